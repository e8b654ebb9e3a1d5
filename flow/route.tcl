# Global route, antennas, detailed route and fill

set ::clock_tree_built 1
source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl
source flow/extract.tcl

set dir $::env(STAGE_DIR)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# The router reports overflow without failing, so the stage stops here on any congested gcell, and detailed
# routing never starts on an overflowing route.
file delete -force $dir/congestion.rpt
global_route -congestion_report_file $dir/congestion.rpt -verbose
if {[file exists $dir/congestion.rpt] && [file size $dir/congestion.rpt] > 0} {
  error "route: global route overflows, see $dir/congestion.rpt"
}

# Repair on global routes
# Only the nets that the repair touches are routed again.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete -force $dir/congestion.rpt
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# Wires at macro edges
# A cell in a row beside a macro can have its pin reached over the macro on Metal5, across a gcell edge that
# the macro leaves without capacity in the router's grid. Such single wires are left to the detailed router,
# which must then end without violations. Any other entry stops the stage.
set macro_edge_wires 0
if {[file exists $dir/congestion.rpt] && [file size $dir/congestion.rpt] > 0} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set report [open $dir/congestion.rpt]
  set entries [lrange [split [string map {"violation type:" "\x01"} [read $report]] "\x01"] 1 end]
  close $report
  foreach entry $entries {
    set edge_wire 0
    if {[regexp {capacity:0 usage:1 } $entry] \
        && [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $entry -> x1 y1 x2 y2]} {
      foreach macro $macro_boxes {
        lassign $macro mx1 my1 mx2 my2
        if {$x1 < $mx2 && $x2 > $mx1 && $y1 < $my2 && $y2 > $my1} {
          set edge_wire 1
        }
      }
    }
    if {!$edge_wire} {
      write_db $dir/overflow.odb
      error "route: global route overflows after repair, see $dir/congestion.rpt and $dir/overflow.odb"
    }
    incr macro_edge_wires
  }
  puts "route: $macro_edge_wires single wires across macro edges without capacity, left to the detailed router"
}
# The router writes no report for a route without congestion. An empty one is left in its place, so that the
# overflow report reads zero from it rather than fail on a missing file.
close [open $dir/congestion.rpt a]

estimate_parasitics -global_routing
timing_summary global_route $dir/timing_global_route.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_connect

# Detailed route
detailed_route -output_drc $dir/drc.rpt -verbose 1

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Checks
check_antennas -report_file $dir/antenna.rpt
drt::check_drc -output_file $dir/drc_check.rpt
if {$macro_edge_wires > 0} {
  foreach name {drc.rpt drc_check.rpt} {
    set report [open $dir/$name]
    set text [read $report]
    close $report
    if {[regexp {violation type} $text]} {
      error "route: violations in $dir/$name after wires across macro edges were left to the detailed router"
    }
  }
}

# The database is written ahead of extraction, which drops the router's patches.
save_stage

# Timing on the detailed routes
# Each corner with its own parasitics, as sign-off reads them
set platform $::env(PLATFORM_DIR)
corner_spef $platform/rcx_patterns.rules $dir {slow fast} $layout_capacitance_scale
read_scene_spef $dir
read_constraints
timing_summary detailed_route $dir/timing.rpt
