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
close_store_macros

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
if {[file exists $dir/congestion.rpt] && [file size $dir/congestion.rpt] > 0} {
  write_db $dir/overflow.odb
  error "route: global route overflows after repair, see $dir/congestion.rpt and $dir/overflow.odb"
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

# The database is written ahead of extraction, which drops the router's patches.
save_stage

# Timing on the detailed routes
# Each corner with its own parasitics, as sign-off reads them
set platform $::env(PLATFORM_DIR)
layout_corner_spef $platform/rcx_patterns.rules $dir {slow fast}
read_scene_spef $dir
read_constraints
timing_summary detailed_route $dir/timing.rpt
