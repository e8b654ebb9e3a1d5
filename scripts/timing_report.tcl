# Worst setup and hold slack of the final layout in one mode at one corner, as sign-off times them

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

# One corner loaded
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach name [dict get $corner_libs $corner] {
  if {[file exists $sram/lib/$name.lib]} {
    read_liberty $sram/lib/$name.lib
  } else {
    read_liberty $platform/lib/$name.lib
  }
}
read_db $::env(TIMING_DB)

# Parasitics before the constraints
# The port budgets count from the register clock pin nearest the mean clock arrival, which the SDC picks when
# it is read. Read before the SPEF, it picked by wires without parasitics, here a pin 0.12 ns later than the
# one that sign-off picks.
if {![file exists $::env(TIMING_SPEF)]} {
  error "timing: no parasitics at $::env(TIMING_SPEF)"
}
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/xcorr_$mode.sdc
set_propagated_clock [all_clocks]

# Worst path of each kind
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "timing: no $kind path in mode $mode at the $corner corner"
  }
  puts [format "TIMING %-6s %-8s %-5s %8.3f  %s" $mode $corner $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
