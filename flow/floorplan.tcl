# Die, rows, tracks, macros and keep-outs

source flow/settings.tcl
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Macros in index order
# Macros are told apart by the numbers in their instance names (generate indices), so that ring macro k and
# store macro k land where the data flow expects them whatever the hierarchy is called.
proc index_key {name} {
  set key {}
  foreach number [regexp -all -inline {[0-9]+} $name] {
    lappend key [format %06d $number]
  }
  return [join $key .]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [index_key [$inst getName]] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

set ring [macros_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
set store [macros_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $ring] != 8 || [llength $store] != 16} {
  error "floorplan: found [llength $ring] ring and [llength $store] store macros, expected 8 and 16"
}

# Area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die
# The outline was fixed at RTL freeze, sized for 62% utilization. The margins are whole sites and rows, so
# the core is too.
set mx $core_margin_x
set my $core_margin_y
set die_width $frozen_die_width
set die_height $frozen_die_height

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$die_width - $mx}] [expr {$die_height - $my}]]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks
# Metal1 to Metal5 follow the cells' grid, which the kit's own track pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc row_up {y} {
  global core_ly row_height
  return [expr {$core_ly + ceil(($y - $core_ly) / $row_height - 1e-9) * $row_height}]
}
proc row_down {y} {
  global core_ly row_height
  return [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-9) * $row_height}]
}
proc site_down {x} {
  global core_lx site_width
  return [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-9) * $site_width}]
}

# Ring column
# Four face-to-face pairs against the west core edge, centred in height. The lower macro of a pair is
# mirrored (MX) so that its pins face up, the upper one stays R0 with its pins down, and the pair's logic
# channel lies between the two pin edges.
set ring_master [[lindex $ring 0] getMaster]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
proc whole_rows {length} {
  global row_height
  return [expr {ceil($length / $row_height - 1e-9) * $row_height}]
}
set pair_pitch [expr {[whole_rows [expr {$ring_height + $ring_channel}]] + [whole_rows [expr {$ring_height + $back_gap}]]}]
set column_height [expr {3 * $pair_pitch + [whole_rows [expr {$ring_height + $ring_channel}]] + $ring_height}]
set pair_y [row_down [expr {$core_ly + ($core_height - $column_height) / 2}]]
set channels {}
foreach {lower upper} $ring {
  place_macro -macro_name [$lower getName] -location [list $core_lx $pair_y] -orientation MX -exact
  set upper_y [expr {$pair_y + [whole_rows [expr {$ring_height + $ring_channel}]]}]
  place_macro -macro_name [$upper getName] -location [list $core_lx $upper_y] -orientation R0 -exact
  lappend channels [list ring [expr {$pair_y + $ring_height}] $upper_y]
  set pair_y [expr {$pair_y + $pair_pitch}]
}

# Store blocks
# Bank 0 (macros 0 to 7) in the north-east corner and bank 1 (8 to 15) in the south-east, each two macros wide
# and four high. Rows pair face to face with a logic channel between them, and back to back otherwise, so no
# pin edge faces the die edge or the middle of the die.
set store_master [[lindex $store 0] getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set east_x [site_down [expr {$core_ux - $store_width}]]
set west_x [site_down [expr {$east_x - $side_gap - $store_width}]]

# A store macro's n-well reaches 0.225 um past its pin edge. If the first cell row above a pin-up (MX) macro
# is flipped, that row's n-well faces the macro's across about 1.6 um of p-well, under the kit's 1.8 um (NW.b1).
# Such a macro is moved by one row, together with the macros built after it, so that the row above its pin
# edge is an unflipped one with its VSS rail and p-well towards the macro. Every channel keeps its height.
proc flipped_row_above {y} {
  global block dbu
  set edge [expr {round($y * $dbu)}]
  set nearest ""
  foreach row [$block getRows] {
    set bottom [[$row getBBox] yMin]
    if {$bottom >= $edge && ($nearest eq "" || $bottom < [[$nearest getBBox] yMin])} {
      set nearest $row
    }
  }
  return [expr {$nearest ne "" && [$nearest getOrient] ne "R0"}]
}

set north_rows {}
set y [row_down [expr {$core_uy - $store_height}]]
foreach {orient gap} [list R0 $store_channel MX $back_gap R0 $store_channel MX 0] {
  if {$orient eq "MX" && [flipped_row_above [expr {$y + $store_height}]]} {
    set y [expr {$y - $row_height}]
  }
  lappend north_rows [list $y $orient]
  set y [row_down [expr {$y - $gap - $store_height}]]
}
set south_rows {}
set y $core_ly
foreach {orient gap} [list MX $store_channel R0 $back_gap MX $store_channel R0 0] {
  if {$orient eq "MX" && [flipped_row_above [expr {$y + $store_height}]]} {
    set y [expr {$y + $row_height}]
  }
  lappend south_rows [list $y $orient]
  set y [row_up [expr {$y + $store_height + $gap}]]
}
puts "floorplan: store rows north [lmap row $north_rows {format %.2f [lindex $row 0]}], south [lmap row $south_rows {format %.2f [lindex $row 0]}]"

foreach bank {0 1} rows [list $north_rows $south_rows] {
  for {set k 0} {$k < 8} {incr k} {
    lassign [lindex $rows [expr {$k / 2}]] y orient
    set x [expr {$k % 2 ? $east_x : $west_x}]
    place_macro -macro_name [[lindex $store [expr {8 * $bank + $k}]] getName] -location [list $x $y] -orientation $orient -exact
  }
  foreach {first second} $rows {
    lassign $first y_first
    lassign $second y_second
    if {$y_first < $y_second} {
      lappend channels [list store [expr {$y_first + $store_height}] $y_second]
    } else {
      lappend channels [list store [expr {$y_second + $store_height}] $y_first]
    }
  }
}

foreach inst [concat $ring $store] {
  $inst setPlacementStatus FIRM
}

# Rows off the macros
cut_rows

# Rows cut out of a region, keeping whole sites on either side
proc cut_rows_in {x1 y1 x2 y2} {
  global block dbu
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {max(0, ($x1 - [$box xMin]) / $step)}]
    set right_x [expr {[$box xMin] + (($x2 - [$box xMin] + $step - 1) / $step) * $step}]
    set right [expr {max(0, ([$box xMax] - $right_x) / $step)}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x [$box yMin] $orient HORIZONTAL $right $step
    }
  }
}

# Halos
# Cells stay 20 um clear of every macro edge but the pin edge, which opens onto a channel where the capture
# flip-flops must sit beside the DOUT pins.
proc keep_out {x1 y1 x2 y2} {
  global core_lx core_ly core_ux core_uy
  set x1 [expr {max($x1, $core_lx)}]
  set y1 [expr {max($y1, $core_ly)}]
  set x2 [expr {min($x2, $core_ux)}]
  set y2 [expr {min($y2, $core_uy)}]
  if {$x2 - $x1 > 0.01 && $y2 - $y1 > 0.01} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# The halos hold no rows either. A rail there would only join a TopMetal1 strap through a via stack, whose
# pads take the tracks that run along the macro's edge.
proc halo {x1 y1 x2 y2} {
  keep_out $x1 $y1 $x2 $y2
  cut_rows_in $x1 $y1 $x2 $y2
}

foreach inst [concat $ring $store] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set h $macro_halo
  set east_halo [expr {$inst in $ring ? $ring_face_halo : $h}]
  halo [expr {$x1 - $h}] $y1 $x1 $y2
  halo $x2 $y1 [expr {$x2 + $east_halo}] $y2
  if {[$inst getOrient] eq "R0"} {
    halo [expr {$x1 - $h}] $y2 [expr {$x2 + $h}] [expr {$y2 + $h}]
  } else {
    halo [expr {$x1 - $h}] [expr {$y1 - $h}] [expr {$x2 + $h}] $y1
  }
}

# Store corridors
# The gap between the two macro columns of a bank is kept free of cells over the bank's whole height, and a
# little beyond it into the logic between the banks, so that the nets of both channels run straight between
# the channels and that logic without crowding at the corridor's mouth.
# The rows are cut out of the corridor as well, because their rails would join TopMetal1 through via stacks
# that take Metal2 and Metal4 tracks from it.

foreach rows [list $north_rows $south_rows] {
  set ys [lmap row $rows {lindex $row 0}]
  set corridor [list [expr {$west_x + $store_width}] [expr {[tcl::mathfunc::min {*}$ys] - $corridor_mouth}] \
    $east_x [expr {[tcl::mathfunc::max {*}$ys] + $store_height + $corridor_mouth}]]
  keep_out {*}$corridor
  lassign $corridor x1 y1 x2 y2
  cut_rows_in [expr {$x1 - $corridor_row_margin}] $y1 [expr {$x2 + $corridor_row_margin}] $y2
}

# Channel density
# The placer would pack the channels as full as the open die, and their mouths then overflow in global
# routing. Half a ring channel's area is left to the wires, and more of a store channel's, whose wires all
# turn into the corridor at one end.
set ring_east [expr {$core_lx + [$ring_master getWidth] / double($dbu)}]
foreach channel $channels {
  lassign $channel kind y1 y2
  if {$kind eq "ring"} {
    create_blockage -region [list $core_lx $y1 $ring_east $y2] -max_density $ring_channel_density
  } else {
    create_blockage -region [list $west_x $y1 $core_ux $y2] -max_density $store_channel_density
  }
}

save_stage
