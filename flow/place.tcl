# Placement and its reports

source flow/settings.tcl
source flow/load.tcl

set dir $::env(STAGE_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read capture flip-flops beside the macros
# A macro's DOUT comes 5.3 ns after its clock at the slow corner, which leaves no time for a wire. Each
# flip-flop that a DOUT pin drives alone is put in front of that pin, in the channel, and held there through
# global placement, so that the placer neither pulls it away nor buffers the net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set facing_up [expr {[$inst getOrient] eq "MX"}]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set flop [[lindex $loads 0] getInst]
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
    set y [expr {$facing_up ? [$box yMax] + $row_height : [$box yMin] - 2 * $row_height}]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend captures $flop
  }
}
puts "place: [llength $captures] read capture flip-flops moved beside their macro pins"

# West stream registers with far readers
# The strobe stamp's batch counter (read by the batch sequencer in the east) and the framing-error toggles
# (read by the csr) are enabled by the west stream's handshake, which leaves 3.67 ns inside the block. Left
# to itself the placer pulls them toward their readers, up to 3 mm from the ports. They are held just east
# of the ring column at the stream's mouth through global placement, and the wires to their readers get the
# whole cycle.
set ring_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set ring_east [expr {max($ring_east, [[$inst getBBox] xMax])}]
  }
}
set stream_ys {}
foreach bterm [$block getBTerms] {
  if {[regexp {^s_axis_(tvalid|tlast|tready|tdata)} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend stream_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set stream_y [expr {round([tcl::mathop::+ {*}$stream_ys] / double([llength $stream_ys]))}]
set stream_held {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress\.(boundary_batch|framing_toggle)\\?\[} [$inst getName]]} {
    lappend stream_held $inst
  }
}
set column_width [expr {round(30 * $dbu)}]
set index 0
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stream_held] {
  set x [expr {$ring_east + round(10 * $dbu) + ($index % 4) * $column_width}]
  set y [expr {$stream_y + (($index / 4) - 2) * $row_height}]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  lappend captures $flop
  incr index
}
puts "place: [llength $stream_held] west stream registers held at the stream's mouth"

# The south-west strip
# The ten supply taps stand on the north edge at a sixth, a half and five sixths of the width and on the south
# edge at a third and two thirds, so the strip south of the lowest ring macro, west of the lane array, is the
# place in the core farthest from any tap (about 1 mm from the nearest). Left to itself the placer filled it
# to 56% in the first release 2.4 layout, with lane group 2's delay and shadow registers (43% of its cell
# area), which switch together on their gated clock, and the block's worst dynamic drop at the fast corner lay
# there; release 2.3's placement had the quiet csr and tracker there at the same density. The strip is held to
# the density below through global placement, whatever lands in it, and the blockage is removed afterwards
# with the channel blockages.
set strip_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set core [$block getCoreArea]
create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {$ring_east / double($dbu)}] [expr {$strip_top / double($dbu)}]] -max_density $corner_strip_density
puts [format "place: south-west strip (x %.1f to %.1f, y %.1f to %.1f um) held to %d%% density" \
  [expr {[$core xMin] / double($dbu)}] [expr {$ring_east / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {$strip_top / double($dbu)}] $corner_strip_density]

# Global placement
# The capacity cuts are set first, so that the placer's own routing estimate sees the tracks that the router
# will have, and spreads cells where the estimate overflows. Timing-driven placement also takes out the
# buffer trees of synthesis and builds them anew.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -density $place_density

foreach flop $captures {
  $flop setPlacementStatus PLACED
}

# Channel blockages off
# The detailed placer takes a partial blockage as a full one and would push the capture flip-flops out of
# the channels, so the density limits serve global placement only.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Scan chains
source flow/stitch.tcl

# Port buffers
# Every port that switches meets a buffer. buffer_ports leaves out the ports under case analysis, scan_en and
# test_mode, which switch in the test modes, so they get theirs by hand.
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} {
  set net [[$block findBTerm $name] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${name}_port -net_name ${name}_port
  }
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Setup repair
# Sizing and buffering on the legal placement show what the RTL itself leaves. The logic keeps its form for
# the equivalence proofs.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $dir/setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 3 > $dir/setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $dir/hold_paths.rpt
report_worst_slack -max -digits 3 > $dir/summary.rpt
report_tns -max -digits 3 >> $dir/summary.rpt
report_worst_slack -min -digits 3 >> $dir/summary.rpt
report_design_area >> $dir/summary.rpt

# Congestion estimate
global_route -allow_congestion -congestion_report_file $dir/congestion.rpt -verbose

save_stage
