# Timing of every pin, or power of every instance on simulated activity, at one corner

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(DYNAMIC_OUT)

# Corner
set cell_corner [dict get {typical typ_1p20V_25C fast fast_1p32V_m40C} $::env(DYNAMIC_CORNER)]
set sram_corner [dict get {typical typ_1p20V_25C fast fast_1p32V_m55C} $::env(DYNAMIC_CORNER)]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_def $::env(DYNAMIC_DEF)

# The clocks are propagated, as in the SDF of the timed runs, so that every clock pin has the slew of its tree.
read_spef $::env(DYNAMIC_SPEF)
read_sdc $::env(DYNAMIC_SDC)
set_propagated_clock [all_clocks]

# The SDF of the timed runs has no on-chip variation, so neither have these arrivals.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {$::env(DYNAMIC_MODE) eq "timing"} {
  # Slews of every pin, the clock's arrivals at every register and macro clock pin, and the latest arrival at
  # every output
  set handle [open $out/pins.tsv w]
  puts $handle "pin\tslew_rise\tslew_fall\tarrival_early\tarrival_late\tfall_early\tfall_late"
  foreach pin [get_pins *] {
    set name [get_full_name $pin]
    set arrivals "\t\t\t"
    if {[get_property $pin is_register_clock]} {
      set arrivals "[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
      append arrivals "\t[get_property $pin arrival_min_fall]\t[get_property $pin arrival_max_fall]"
    } elseif {[get_property $pin direction] eq "output"} {
      set arrivals "\t[get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]\t\t"
    }
    puts $handle "$name\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]\t$arrivals"
  }
  close $handle
} else {
  # Simulated activity of the reported cycles
  source $::env(DYNAMIC_ACTIVITY)
  report_power -digits 6 > $out/power.rpt
  report_power -instances [get_cells *] -digits 6 > $out/instances.rpt
}
puts "DYNAMIC SESSION DONE"
