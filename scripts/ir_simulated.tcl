# Power of the routed layout from propagated and from simulated activity, and static IR drop on the simulated

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(IR_OUT)

# Typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_def $::env(IR_DEF)

# The parasitics must be read before the first power report, which keeps the loads that it found.
read_spef $::env(IR_SPEF)
read_sdc $::env(IR_SDC)

proc write_pin_activity {file} {
  set handle [open $file w]
  foreach pin [get_pins *] {
    puts $handle "[get_full_name $pin]\t[join [get_property $pin activity] \t]\t[get_property $pin direction]"
  }
  close $handle
}

# Propagated activity
# The RTL's register toggle rates on the flip-flops and inputs, carried through the logic by the timer.
source $::env(IR_PROPAGATED)
report_power -digits 5 > $out/propagated_power.rpt
report_power -instances [get_cells *] -digits 5 > $out/propagated_instances.rpt
write_pin_activity $out/propagated_pins.tsv

# Simulated activity
# Every pin takes the toggle rate and duty of its net in the simulation of the routed netlist. Only the pins
# that the propagated activity set are cleared first, because clearing all of them takes minutes. A pin left
# with any other activity shows in the comparison with the simulation that follows.
unset_power_activity -pins [get_pins */Q]
unset_power_activity -input_ports [all_inputs -no_clocks]
source $::env(IR_SIMULATED)
report_power -digits 5 > $out/simulated_power.rpt
report_power -instances [get_cells *] -digits 5 > $out/simulated_instances.rpt
write_pin_activity $out/simulated_pins.tsv

# Grid
# The ten TopMetal2 taps are the only sources, and no set_layer_rc is read, as in the propagated analysis.
# Each segment's current goes to the electromigration check, and so does the solver's own network, whose
# via resistances give the cut count of every via connection.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.csv -error_file $out/$net.errors \
    -enable_em -em_outfile $out/$net.current.csv
  write_pg_spice -net $net $out/$net.sp
}
