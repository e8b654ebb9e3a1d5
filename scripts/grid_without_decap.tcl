# Decap cells out of a static grid analysis
# The grid analysis joins each decap cell's supply pins to the rails as a network of their own and then reads
# more drop than on the rails alone, although the cells draw nothing and their metal only adds to the rails'.
# The static analyses therefore take them out, so that the grid is the routed supply shapes alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
