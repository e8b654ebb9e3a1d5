# Decap cells out of the propagated bound's grid analysis
# The grid analysis joins each decap cell's supply pins to the rails as a network of their own and then reads
# more drop than on the rails alone, although the cells draw nothing and their metal only adds to the rails'.
# The bound takes them out, so that its grid is the routed supply shapes alone. The analyses on simulated
# power keep them as sign-off does, because the grid's electromigration check pairs their networks with
# sign-off's currents.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
