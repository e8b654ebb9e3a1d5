# ECO round on the routed database: last setup, hold, slew and router violations

set ::clock_tree_built 1
source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl
source flow/extract.tcl

set dir $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
close_store_macros

# Timing on extracted wires
# Repairs see the slow corner's capacitance and the kit's via resistance, as sign-off reads them, with the
# layout tool's capacitance brought to sign-off's extractor.
kit_via_resistance
set rules $dir/slow.rules
scaled_rules $platform/rcx_patterns.rules [expr {[dict get $capacitance_scale slow] * $layout_capacitance_scale}] $rules
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
timing_summary eco_start $dir/timing_start.rpt

# Clock-pin slew
# Routed clock wires can come out longer than the tree's estimate. A clock net whose loads see slow edges gets
# a larger driver, or, behind a driver of the largest size, a buffer beside each slow load.
remove_fillers
proc clock_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slow_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [clock_slew $load] > $clock_pin_slew} {
      lappend slow_loads $load
    }
  }
}
global_route -start_incremental
set resized {}
foreach load $slow_loads {
  set net [$load getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set index [expr {$driver eq "" ? -1 : [lsearch $sizes [[$driver getMaster] getName]]}]
  if {$index >= 0 && $index < [llength $sizes] - 1} {
    if {$driver ni $resized} {
      $driver swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
      lappend resized $driver
    }
  } else {
    lassign [$load getAvgXY] found x y
    insert_buffer -load_pins [list "[[$load getInst] getName]/[[$load getMTerm] getName]"] -buffer_cell $clock_buffer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4}]] -buffer_name clock_slew_eco -net_name clock_slew_eco
  }
}
detailed_placement
global_route -end_incremental
puts "eco: [llength $slow_loads] clock loads over [format %.3f $clock_pin_slew] ns, [llength $resized] drivers sized up"

# Repair and reroute
# The repair sizes and buffers on the extracted wires, legalizes, rips up the touched nets and routes them
# again.
extract_parasitics -for_timing -ext_model_file $rules
repair_design
repair_routed $rules $routed_setup_margin
detailed_route -output_drc $dir/drc.rpt -verbose 1
source flow/fill.tcl
check_placement

# Checks
check_antennas -report_file $dir/antenna.rpt
drt::check_drc -output_file $dir/drc_check.rpt

# The database is written ahead of extraction, which drops the router's patches.
save_stage

# Timing after the ECO
# The repair moved clock arrivals (clock-pin slew buffers), so the port budgets are placed again on the new
# parasitics before each summary. The ECO's own summary reads the layout tool's extraction brought net by net to
# sign-off's extractor; the final one reads OpenROAD's extraction of the saved DEF, as sign-off and the views
# read it.
layout_corner_spef $platform/rcx_patterns.rules $dir {slow fast}
read_scene_spef $dir
read_constraints
timing_summary eco $dir/timing_eco.rpt

file mkdir $dir/rc
exec env SPEF_DEF=$dir/$::env(DESIGN_TOP).def SPEF_DIR=$dir/rc \
  openroad -threads $::env(LAYOUT_THREADS) -no_init -exit flow/spef.tcl > $dir/spef.log 2>@1
read_scene_spef $dir/rc
read_constraints
timing_summary final $dir/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $dir/hold_paths.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 20 -digits 3 > $dir/shift_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
report_worst_slack -max -digits 3 > $dir/summary.rpt
report_tns -max -digits 3 >> $dir/summary.rpt
report_worst_slack -min -digits 3 >> $dir/summary.rpt
foreach corner [concat {*}[lmap mode [dict keys $mode_sdc] {mode_scenes $mode}]] {
  set summary [open $dir/summary.rpt a]
  puts $summary "corner $corner"
  close $summary
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3 >> $dir/summary.rpt
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3 >> $dir/summary.rpt
}
report_design_area >> $dir/summary.rpt

# OpenROAD's extraction is read; the views write their own.
file delete -force $dir/rc
