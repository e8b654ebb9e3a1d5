# Power grid and the ten supply taps

source flow/settings.tcl
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc grid_value {x} {
  return [expr {round($x * 100) / 100.0}]
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 carries no signals, so its straps are wide, with 16 um between a VDD and a VSS strap where TM2.bR
# asks for 5 um.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch -offset [expr {$topmetal2_pitch / 4}]

# TopMetal1 feeders
# Every VDD tap lies at a multiple of W/6 and its VSS tap 60 um east, so one pair of 30 um straps at a pitch of
# W/6 carries all ten taps from the die edge into the grid.
set period [expr {$die_width / 6}]
# The offset places a strap's centre line, so the VDD feeder lies centred under its tap.
add_pdn_stripe -grid core -layer TopMetal1 -width $tap_width -spacing [expr {$tap_offset - $tap_width}] \
  -pitch [grid_value $period] -offset [grid_value [expr {$period - $core_lx}]] \
  -number_of_straps 5 -extend_to_boundary

# TopMetal1 straps
# Six slots of VDD and VSS straps lie between two feeder pairs, filled across the core, so that a rail meets a
# stack of each net every 71 um (the odd slots alone, east of the lane array up to release 2.3, left store
# channels and the tracker 142 um apart, and their rails took up to 92 mV at the fast corner's peak).
# The VDD straps keep the places of the first routed grid, whose via stacks the channels were routed around.
# Each VSS strap lies near the middle between two VDD straps, so that no rail runs much further to one net than
# to the other. Exactly in the middle, two VSS straps crossed the east edge of a ring macro and of a store
# macro, where the macro grid's TopVia1 cuts overlapped the rail stacks' own.
set free_start [expr {$tap_offset + $tap_width / 2}]
set free_length [expr {$period - $tap_offset - $tap_width}]
set slot_gap [expr {($free_length - 6 * $topmetal1_pair) / 7}]
set spacing [expr {$topmetal1_stagger - $topmetal1_width}]

# The corridor between the two store columns carries their vertical wiring, and the global route once
# overflowed at its east side, so the even slots leave it out. They also keep clear of the east pair.
set store_west $core_ux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set store_west [expr {min($store_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set corridor_west $store_west
set corridor_east $core_ux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set box [$inst getBBox]
    if {[$box xMin] / double($dbu) < $store_west + 1} {
      set corridor_west [expr {max($corridor_west, [$box xMax] / double($dbu))}]
    } else {
      set corridor_east [expr {min($corridor_east, [$box xMin] / double($dbu))}]
    }
  }
}
set east_pair_x [expr {$core_ux - 2 * $topmetal1_edge_width - $topmetal1_east_spacing}]
set east_edge_west [expr {$east_pair_x - $topmetal1_edge_width / 2}]
set even_straps {}
for {set slot 1} {$slot <= 6} {incr slot} {
  set first [expr {$free_start + $slot * $slot_gap + ($slot - 1) * $topmetal1_pair}]
  if {$slot % 2} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $spacing \
      -pitch [grid_value $period] -offset [grid_value [expr {$first - $core_lx}]]
  } else {
    for {set k 0} {$k < 6} {incr k} {
      set x [expr {$first + $k * $period}]
      set west [expr {$x - $topmetal1_width / 2}]
      set east [expr {$x + $topmetal1_stagger + $topmetal1_width / 2}]
      if {$west < $core_lx || $east > $east_edge_west - $topmetal1_edge_spacing} continue
      if {$east > $corridor_west && $west < $corridor_east} continue
      add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $spacing \
        -pitch [grid_value $period] -offset [grid_value [expr {$x - $core_lx}]] -number_of_straps 1
      lappend even_straps [grid_value $x]
    }
  }
}
puts "pdn: even slots at [join $even_straps {, }] um (corridor [grid_value $corridor_west] to [grid_value $corridor_east] um left out)"

# Edge pairs
# Without them the rails west of the first slot ran 70 um to a VDD strap and 120 um to a VSS strap, and the
# north end of the ring column took the worst drop of the block. The two straps of an edge pair lie side by
# side, so that both nets reach the core edge.
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_edge_spacing \
  -pitch [grid_value $period] -offset [grid_value [expr {$topmetal1_width / 2}]] -number_of_straps 1
# The east pair is narrower, with VSS inside and VDD outside. With a VDD strap of 20 um 44 um from the core
# edge, the correction's output registers there took the block's worst dynamic drop on the VDD rail ends
# beyond it (Metal1 alone 170 mV of 358 mV at the fast corner's peak); the VDD strap now ends 5 um from the
# edge. It stops half a strap short of the edge, because the grid counts an offset to a strap's centre but
# checks it against the core width as if it were the edge. The grid's -nets option, which would add a lone
# VDD strap at the edge, draws nothing in this tool.
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_edge_width -spacing $topmetal1_east_spacing \
  -pitch [grid_value $period] -offset [grid_value [expr {$east_pair_x - $core_lx}]] -number_of_straps 1 \
  -starts_with GROUND

# The rails run east to west like Metal5, so they join TopMetal1 straight through a via stack. Metal5 carries
# supply only over the macros.
# A stack as wide as its strap would wall off the vertical tracks of Metal2 and Metal4 under every strap, so
# the stack is eight cuts wide (3.3 um of a 20 um strap). Up to release 2.3 it was four: eight then took a
# quarter off the static drop at placement, but the global route of that flow overflowed by one track at the
# west edge of the east store column. At four cuts the stacks took about half of the lane groups' dynamic
# drop at the fast corner's peak; at eight the routes of this flow close with no overflow or violation.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grids
# Metal5 straps cross the macros' Metal4 supply pins and stop at each macro's outline, so the channels keep
# their Metal5 tracks for signals.
foreach {name master} {ring RM_IHPSG13_2P_256x32_c2_bm_bist store RM_IHPSG13_1P_256x64_c2_bm_bist} {
  define_pdn_grid -name $name -macro -cells $master -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid $name -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
    -offset [expr {$macro_metal5_pitch / 4}]
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen -dont_add_pins -failed_via_report $::env(STAGE_DIR)/failed_vias.rpt

# Supply taps
# Each tap is a TopMetal2 pin 30 um wide from the die edge to just outside the core, joined to the feeder
# strap under it by an array of TopVia2 cuts. These ten pins are the only feed points of each rail.
set topmetal2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set via_pitch 1.96
set edge_gap 3.0
proc add_tap {net_name x y1 y2} {
  global block dbu topmetal2 via via_pitch tap_width
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set x1 [expr {round(($x - $tap_width / 2) * $dbu)}]
  set x2 [expr {round(($x + $tap_width / 2) * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire $topmetal2 $x1 $y1 $x2 $y2 STRIPE
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $topmetal2 $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  set step [expr {round($via_pitch * $dbu)}]
  set margin [expr {round(1.5 * $dbu)}]
  for {set vx [expr {$x1 + $margin}]} {$vx <= $x2 - $margin} {incr vx $step} {
    for {set vy [expr {$y1 + $margin}]} {$vy <= $y2 - $margin} {incr vy $step} {
      odb::dbSBox_create $wire $via $vx $vy STRIPE
    }
  }
}

set north_low [expr {$core_uy + $edge_gap}]
set south_high [expr {$core_ly - $edge_gap}]
foreach k {1 3 5} {
  set x [expr {[grid_value [expr {$k * $period - $tap_width / 2}]] + $tap_width / 2}]
  add_tap VDD $x $north_low $die_height
  add_tap VSS [expr {$x + $tap_offset}] $north_low $die_height
}
foreach k {2 4} {
  set x [expr {[grid_value [expr {$k * $period - $tap_width / 2}]] + $tap_width / 2}]
  add_tap VDD $x 0 $south_high
  add_tap VSS [expr {$x + $tap_offset}] 0 $south_high
}

save_stage
