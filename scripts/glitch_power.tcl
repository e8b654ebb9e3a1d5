# Power of the routed layout on one simulated activity window, and static IR drop where asked

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(GLITCH_OUT)

# Typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_def $::env(GLITCH_DEF)

# The parasitics must be read before the first power report, which keeps the loads that it found.
read_spef $::env(GLITCH_SPEF)
read_sdc $::env(GLITCH_SDC)

# Simulated activity
source $::env(GLITCH_ACTIVITY)
report_power -digits 5 > $out/power.rpt
report_power -instances [get_cells *] -digits 5 > $out/instances.rpt

set handle [open $out/pins.tsv w]
foreach pin [get_pins *] {
  puts $handle "[get_full_name $pin]\t[join [get_property $pin activity] \t]\t[get_property $pin direction]"
}
close $handle

# Grid
# The ten TopMetal2 taps are the only sources, as in the other IR checks. Each rail also writes the current
# of every grid segment for the electromigration check.
if {$::env(GLITCH_GRID)} {
  set_pdnsim_net_voltage -net VDD -voltage 1.2
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/$net.csv -error_file $out/$net.errors \
      -enable_em -em_outfile $out/$net.current.csv
  }
}
