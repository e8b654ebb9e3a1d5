# Modes of the stages that time a built tree, and their timing summary

# Scan shift and BIST beside the functional mode
# Each mode gets a scene at both corners, so that every repair sees the paths that sign-off times in that mode:
# in shift mode the live scan_en, whose paths the functional constraints hold off.
set mode_sdc {func constraints/xcorr_func.sdc shift constraints/xcorr_shift.sdc bist constraints/xcorr_bist.sdc}
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach mode {shift bist} {
  read_sdc -mode $mode [dict get $mode_sdc $mode]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
set_mode func

proc mode_scenes {mode} {
  if {$mode eq "func"} {
    return {slow fast}
  }
  return [list ${mode}_slow ${mode}_fast]
}

# Constraints after parasitics
# Port budgets count from the register clock pin nearest the mean clock arrival, which the SDC picks from the
# arrivals at hand when it is read. Every stage that times a built tree therefore reads the constraints of
# each mode again once its own parasitics are in place, and before any repair, or the budgets count from a
# pin picked on wires without parasitics (0.12 ns late on the 2.0 layout).
proc read_constraints {} {
  global mode_sdc
  dict for {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Timing summary
# Worst setup and hold slack of each scene, over all paths and over the port paths alone (inputs with a
# budget to registers, registers to outputs), one line a scene, for the flow's correlation table.
proc worst_slack_of {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

proc timing_summary {stage path} {
  global mode_sdc
  set report [open $path w]
  puts $report "stage mode corner setup hold port_setup port_hold"
  set ports [get_ports {s_axis_* m_axis_* s_axil_* tc_integ tc_cal irq scan_in* scan_out* scan_en bist_done bist_fail}]
  foreach mode [dict keys $mode_sdc] {
    foreach scene [mode_scenes $mode] {
      set corner [lindex [split $scene _] end]
      set line [list $stage $mode $corner]
      foreach delay {max min} {
        lappend line [worst_slack_of -path_delay $delay -scenes $scene]
      }
      foreach delay {max min} {
        set from [worst_slack_of -path_delay $delay -scenes $scene -from $ports]
        set to [worst_slack_of -path_delay $delay -scenes $scene -to $ports]
        set found [lsearch -all -inline -not [list $from $to] none]
        lappend line [expr {[llength $found] ? [lindex [lsort -real $found] 0] : "none"}]
      }
      puts $report [join $line " "]
    }
  }
  close $report
}

# Parasitics of each corner for every mode's scenes
proc read_scene_spef {dir} {
  global mode_sdc
  foreach mode [dict keys $mode_sdc] {
    foreach scene [mode_scenes $mode] {
      read_spef -corner $scene $dir/[lindex [split $scene _] end].spef
    }
  }
}
