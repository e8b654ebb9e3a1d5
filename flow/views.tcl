# Hand-off views of the final layout, one corner a session

source flow/extract.tcl

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set design $::env(DESIGN_TOP)
set dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
if {$step ni {layout constraints model}} {
  error "views: VIEW_STEP is $step, not layout, constraints or model"
}

# Libraries
# Both macros are read from the kit's own Liberty. The platform's copy of the store macro gives A_DOUT a
# max_capacitance of "6.4e-14" in a library whose unit is 1 pF, where the kit has 0.064. Its tables are the same.
define_corners $corner
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cells ring store
read_liberty $platform/lib/$cells.lib
read_liberty $sram/lib/$ring.lib
read_liberty $sram/lib/$store.lib

read_db $::env(VIEW_DB)
source $platform/setRC.tcl

if {$step eq "layout"} {
  # Supply taps
  # The abstract takes its supply pins from the taps of the grid, so they are counted here first: five
  # TopMetal2 pins a rail, three on the north edge and two on the south edge.
  set block [ord::get_db_block]
  set die_height [[$block getDieArea] yMax]
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "views: $net has no pin, the grid has no supply taps"
    }
    set edges {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          error "views: a $net tap lies on [[$box getTechLayer] getName], not TopMetal2"
        }
        if {[$box yMax] == $die_height} {
          lappend edges north
        } elseif {[$box yMin] == 0} {
          lappend edges south
        } else {
          error "views: a $net tap at y = [$box yMin] does not touch the north or south edge"
        }
      }
    }
    if {[llength [lsearch -all $edges north]] != 3 || [llength [lsearch -all $edges south]] != 2} {
      error "views: $net has taps on [lsort $edges], where three north and two south are planned"
    }
    puts "views: $net taps [lsort $edges]"
  }

  # Abstract
  # Every layer from Metal1 to TopMetal2 is blocked over the whole block, pins aside.
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef

  # Netlists
  write_verilog $dir/$design.v
  write_verilog -include_pwr_gnd $dir/${design}_pg.v
  exit
}

if {$step eq "constraints"} {
  # Constraints of one mode as read
  # The port budgets are placed at the mean clock arrival of this layout, so the written file names the
  # register that the timer chose and needs nothing of the project's to be read.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_corner_spef $dir/spef $corner
  write_sdc -digits 6 $dir/${design}_$::env(VIEW_MODE).sdc
  exit
}

# Timing model
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $dir/spef $corner
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib

# Port timing for the view check
# The figures are taken as the model takes them: no driver at the inputs, setup with the constraints'
# derates, and the clock-to-output delays with no derate and no load outside the port.
proc time_ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

proc input_figures {port} {
  set figures {}
  foreach edge {rise fall} {
    set worst {}
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1]
    foreach end $ends {
      # A budget at the mean clock arrival starts the path on the clock tree, and a path between the two
      # clocks may start a period late, so the data path is counted between its own points.
      set points [get_property $end points]
      set start ""
      foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $port} {
          set start [get_property $point arrival]
        }
      }
      if {$start eq ""} {
        error "views: the path from $port to [get_full_name [$end pin]] does not pass the port"
      }
      set data [expr {[get_property [lindex $points end] arrival] - $start}]
      if {[$end is_output_delay]} {
        set key [list through [get_full_name [$end pin]] - $edge]
        set value $data
      } elseif {[$end target_clk] eq "NULL"} {
        set key [list unclocked - - $edge]
        set value $data
      } else {
        set capture [expr {[[$end target_clk_path] edge] eq "^" ? "rise" : "fall"}]
        set latency [expr {[time_ns [$end target_clk_arrival]] - [time_ns [$end target_clk_time]]}]
        set key [list setup [get_name [$end target_clk]] $capture $edge]
        set value [expr {$data - $latency + [time_ns [$end margin]]}]
      }
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value [get_full_name [$end pin]]]
      }
    }
    dict for {key figure} $worst {
      lappend figures [list [lindex $key 0] [lrange $key 1 end] {*}$figure]
    }
  }
  return $figures
}

set report [open $dir/ports_$corner.rpt w]
puts $report "# Port timing of $design at the $corner corner"
puts $report "# kind port clock clock_edge data_edge ns endpoint"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
set inputs [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]
set data_inputs [lmap port $inputs {expr {[dict exists $clock_ports $port] ? [continue] : $port}}]

# Other inputs as characterized
# The model writer times each input with every other input at the last point of its transition axis, which
# is that pin's max_transition in the model. Where inputs meet in one gate, as the read address bits do in
# the register decode, the timer's slew merge takes the slow edges of the others, and the model's setup reads
# up to 15 ps above the block's with quiet neighbours. The check's figures are taken the same way.
set model [open $dir/${design}_$corner.lib]
set text [read $model]
close $model
set axis_end {}
foreach {match pin slew} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;[^\}]*?max_transition : ([0-9.eE+-]+);} $text] {
  dict set axis_end $pin $slew
}
foreach port $data_inputs {
  if {![dict exists $axis_end $port]} {
    error "views: no max_transition for input $port in $dir/${design}_$corner.lib"
  }
  set_input_transition [dict get $axis_end $port] [get_ports $port]
}

foreach port $inputs {
  if {[dict exists $clock_ports $port]} {
    puts $report "clock $port [dict get $clock_ports $port]"
    continue
  }
  set_input_transition 0 [get_ports $port]
  set figures [input_figures $port]
  set_input_transition [dict get $axis_end $port] [get_ports $port]
  foreach figure $figures {
    lassign $figure kind key value endpoint
    puts $report [format "%s %s %s %s %s %.5f %s" $kind $port {*}$key $value $endpoint]
  }
  if {![llength $figures]} {
    puts $report "none $port"
  }
}

# Other inputs quiet
# The same setup figures with no transition at any input, which the model must not undercut.
set_input_transition 0 [get_ports $data_inputs]
foreach port $data_inputs {
  foreach figure [input_figures $port] {
    lassign $figure kind key value endpoint
    if {$kind eq "setup"} {
      puts $report [format "alone %s %s %s %s %.5f %s" $port {*}$key $value $endpoint]
    }
  }
}

set_load 0 [all_outputs]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  set found 0
  foreach edge {rise fall} {
    set worst {}
    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000000]
    foreach end $ends {
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$end path] tag] -> clock mark]} {
        error "views: no launch clock in the path tag '[[$end path] tag]' of $port"
      }
      set waveform [[lindex [get_clocks $clock] 0] waveform]
      set launch [expr {$mark eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
      set value [expr {[get_property [lindex [get_property $end points] end] arrival] - [time_ns $launch]}]
      set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value [get_full_name [get_property $end startpoint]]]
      }
    }
    dict for {key figure} $worst {
      lassign $figure value startpoint
      puts $report [format "clock_to_output %s %s %s %s %.5f %s" $port {*}$key $edge $value $startpoint]
      incr found
    }
  }
  if {!$found} {
    puts $report "none $port"
  }
}
puts $report "end"
close $report
