# Timing summary of a stage's database with the constraints read before and after its parasitics

set ::clock_tree_built 1
source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl
source flow/extract.tcl

set dir $::env(ORDER_OUT)
set stage $::env(ORDER_STAGE)
set platform $::env(PLATFORM_DIR)
set_propagated_clock [all_clocks]
foreach mode {shift bist} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Parasitics of the stage
# Placement estimates before routing, each corner's extraction of the routed wires after it, or the SPEF of
# each corner in a folder.
switch -- $::env(ORDER_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  extracted {
    corner_spef $platform/rcx_patterns.rules $dir {slow fast}
    read_scene_spef $dir
  }
  default {
    read_scene_spef $::env(ORDER_PARASITICS)
  }
}

# Constraints as read when the stage loaded, then again on its parasitics
timing_summary ${stage}_before $dir/before.rpt
read_constraints
timing_summary ${stage}_after $dir/after.rpt
