# Clock trees, macro clock lead, lite_clk balance and timing repair

source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl

set dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# Trees
# No non-default rule on the clock nets, because the lane array has no spare tracks for double spacing.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none \
  {*}[tree_limits $clock_max_skew $clock_max_slew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc clock_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Macro clock lead
# The tree balances the macros' clock pins with the flip-flops. The macros are then taken off it and fed by
# their own branch from the clock port: a buffer at the port, a chain to each group of macros (ring column,
# north bank, south bank) and a chain on to each macro, with a buffer every 600 um. A branch of a few long
# stages arrives well ahead of the tree, so the flip-flops' tree is delayed at its root until the least lead
# is reached, and macros that lead by too much get buffers added in front of their pins.
proc capture_clocks {net depth} {
  set clocks {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set cell [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "D"} {
      lappend clocks [clock_arrival [$cell findITerm CLK]]
    } elseif {$pin eq "A" && $depth < 3 && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clocks {*}[capture_clocks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $clocks
}

proc macro_lead {inst pins} {
  set captures {}
  foreach iterm [$inst getITerms] {
    if {[regexp {DOUT} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend captures {*}[capture_clocks [$iterm getNet] 0]
    }
  }
  return [expr {[mean $captures] - [tcl::mathfunc::max {*}[lmap iterm $pins {clock_arrival $iterm}]]}]
}

proc add_buffer {name net x y} {
  global block db clock_buffer
  set cell [odb::dbInst_create $block [$db findMaster $clock_buffer] $name]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$cell findITerm X] connect $out
  return $out
}

# A chain from one point to another, its last buffer at the far end; returns the net that it drives.
proc chain {name net from to} {
  global macro_chain_pitch dbu
  lassign $from x1 y1
  lassign $to x2 y2
  set count [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $dbu / $macro_chain_pitch)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [add_buffer ${name}_$index $net [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
  }
  return $net
}

set macro_chain_pitch 600.0
set port [$block findBTerm clk]
set port_net [$port getNet]
# Loads of the clock port other than the macros' branch
proc tree_roots {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne "macro_clock_root"} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
set tree_roots [tree_roots $port_net]
set port_box [$port getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + 10 * $dbu}]]
set root_net [add_buffer macro_clock_root $port_net {*}$port_point]

set core [$block getCoreArea]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[regexp {CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set group ring
  } else {
    set group [expr {[mean $ys] > $die_middle ? "north" : "south"}]
  }
  dict lappend groups $group [list $inst $pins [mean $xs] [mean $ys]]
}

set macros {}
foreach group [dict keys $groups] {
  set members [dict get $groups $group]
  set centre [list [mean [lmap member $members {lindex $member 2}]] [mean [lmap member $members {lindex $member 3}]]]
  set group_net [chain macro_clock_$group $root_net $port_point $centre]
  foreach member $members {
    lassign $member inst pins x y
    set name macro_clock_[llength $macros]
    set net [chain $name $group_net $centre [list $x $y]]
    set old [[lindex $pins 0] getNet]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    # Tree cells left driving nothing are taken out.
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [driver_of $old]
      if {$driver eq ""} break
      set cell [$driver getInst]
      set next [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old
      set old $next
    }
    lappend macros [list $inst $pins $name $x $y]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

proc least_lead {} {
  global macros
  return [tcl::mathfunc::min {*}[lmap macro $macros {macro_lead [lindex $macro 0] [lindex $macro 1]}]]
}

# Root delay of the flip-flops' tree
set root_delays 0
while {[least_lead] < $macro_clock_lead && $root_delays < 12} {
  insert_buffer -load_pins $tree_roots -buffer_cell $clock_buffer -location [lmap value $port_point {expr {$value / $dbu}}] \
    -buffer_name clock_root_delay -net_name clock_root_delay
  incr root_delays
  set tree_roots [tree_roots $port_net]
  detailed_placement
  estimate_parasitics -placement
}

# Padding of macros that lead by too much
set pads 0
for {set round 0} {$round < 8} {incr round} {
  set padded 0
  foreach macro $macros {
    lassign $macro inst pins name x y
    if {[macro_lead $inst $pins] > $macro_clock_lead + 0.1} {
      set net [add_buffer ${name}_pad$round [[lindex $pins 0] getNet] [expr {$x + 4 * $dbu}] $y]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr padded
    }
  }
  if {!$padded} break
  incr pads $padded
  detailed_placement
  estimate_parasitics -placement
}
set leads [lsort -real [lmap macro $macros {macro_lead [lindex $macro 0] [lindex $macro 1]}]]
puts [format "cts: %d macros on their own clock branch, flip-flop tree delayed by %d buffers, %d pad buffers, lead %.3f to %.3f ns" \
  [llength $macros] $root_delays $pads [lindex $leads 0] [lindex $leads end]]

# Clock-pin slew
# The tree aims its slew at register pins only, so the drivers of clock nets whose loads see slow edges,
# clock gates' inputs among them, are sized up.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    set index [lsearch $sizes [$master getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set slow 0
    foreach load [$net getITerms] {
      if {$load ne $driver && [clock_slew $load] > $clock_pin_slew} {
        set slow 1
        break
      }
    }
    if {$slow} {
      [$driver getInst] swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    }
  }
  if {!$resized} break
  detailed_placement
  estimate_parasitics -placement
}

# A load that is still slow, behind a driver of the largest size, gets a buffer of its own beside it.
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [clock_slew $load] <= $clock_pin_slew} continue
    lassign [$load getAvgXY] found x y
    insert_buffer -load_pins [list "[[$load getInst] getName]/[[$load getMTerm] getName]"] -buffer_cell $clock_buffer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4}]] -buffer_name clock_slew -net_name clock_slew
    incr isolated
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $isolated slow clock loads buffered on their own"

# lite_clk balance
# The lite_clk tree is small and arrives early. Buffers at its root bring its mean insertion delay to that of
# clk, because the setup and hold of every crossing count from both. Routing adds more delay to the large clk
# tree than to lite_clk's short one (lite_clock_lead in flow/settings.tcl), so on the estimated wires the
# root chain aims that much past clk's mean, and stops within half a buffer's step of it.
proc sink_mean {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *u_macro* [get_full_name $pin]]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [mean $values]
}
set lite_net [[$block findBTerm lite_clk] getNet]
set core_mean [sink_mean clk]
set lite_target [expr {$core_mean + $lite_clock_lead}]
set lite_mean [sink_mean lite_clk]
set lite_step 0.06
set added 0
while {$lite_mean < $lite_target - $lite_step / 2 && $added < $lite_clock_buffers} {
  set pin_box [[$block findBTerm lite_clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[$pin_box yMax] / double($dbu) + 10.0}]
  insert_buffer -net [$lite_net getName] -buffer_cell $clock_buffer -location [list $x $y] \
    -buffer_name lite_clock_delay -net_name lite_clock_delay
  incr added
  detailed_placement
  estimate_parasitics -placement
  set before $lite_mean
  set lite_mean [sink_mean lite_clk]
  set lite_step [expr {max($lite_mean - $before, 0.01)}]
}
puts [format "cts: lite_clk root delayed by %d buffers, mean insertion %.3f ns against %.3f ns on clk (aim %.3f)" \
  $added $lite_mean $core_mean $lite_target]
if {$lite_mean < $lite_target - $lite_step / 2} {
  error "cts: lite_clk falls short of its aim after $added buffers"
}

# Constraints behind the tree
# Port budgets count from the mean clock arrival, which exists only now, and is read on the estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Repair
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
timing_summary cts $dir/timing.rpt
report_clock_latency -digits 3 > $dir/latency.rpt
report_clock_skew -digits 3 > $dir/skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $dir/hold_paths.rpt
report_worst_slack -max -digits 3 > $dir/summary.rpt
report_tns -max -digits 3 >> $dir/summary.rpt
report_worst_slack -min -digits 3 >> $dir/summary.rpt
report_design_area >> $dir/summary.rpt

save_stage
