# Parasitics of the routed layout, by corner as sign-off reads them

# Sign-off extracts once with the kit's pattern rules and scales the capacitance by corner, 1.12 for max RC at
# the slow corner and 0.88 for min RC at the fast one, leaving resistance as extracted. We do the same, so
# that the flow's slack follows sign-off's (runs record of the correlation).
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Layout tool's extractor
# On one routed DEF the layout tool's extractor gives the nets more capacitance than OpenROAD's, which sign-off
# uses, and the more so the smaller the net: the median ratio over the nets of layout L25-1 runs from 1.24 under
# 0.5 fF to 1.007 above 128 fF (table below). The ECO's repair extracts inside the tool and takes one scale: the
# inverse of the median ratio of the nets from 20 to 90 fF (1.02), which carry the long paths' delay. Smaller nets
# then read up to 20% heavy, on the safe side. The median over the nets above 2 fF (0.946), used before, left
# a path of 50 to 170 fF nets with 0.5 to 1 ns slews 0.14 ns fast in the repair's view (layout L26-0: 0.146 ns
# against sign-off's 0.005 ns), so that the repair left it alone.
set layout_capacitance_scale 0.98
# The timing summaries of the routed stages divide each net's capacitance by the median ratio at its size, in
# SPEF (scripts/spef_scale.py). The table, capacitance in fF and ratio, was written by
# scripts/extractor_ratio.py from sign-off's typical SPEF and the ECO stage's SPEF of layout L25-1 (run F18).
set layout_capacitance_ratio {0.274 1.2395 0.707 1.2152 1.41 1.1554 2.83 1.0953 5.66 1.0678 11.3 1.0573 22.6 1.0335 45.3 1.0189 90.5 1.0099 265 1.0068}

# Via resistance
# The platform's wire estimates set each cut layer's resistance ten times lower than the technology LEF, and
# the extraction reads the database's cut resistance. The LEF's values are put back before every extraction,
# as sign-off uses them.
proc kit_via_resistance {} {
  global platform
  set tech [ord::get_db_tech]
  set lef [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      set cut 0
    }
  }
  close $lef
}

proc corner_spef {rules dir corners {extractor_scale 1.0}} {
  global capacitance_scale
  kit_via_resistance
  extract_parasitics -ext_model_file $rules
  write_spef $dir/extracted.spef
  set source [open $dir/extracted.spef]
  set text [read $source]
  close $source
  foreach corner $corners {
    set scale [format %.6g [expr {[dict get $capacitance_scale $corner] * $extractor_scale}]]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "corner_spef: no '*C_UNIT 1 PF' line in $dir/extracted.spef"
    }
    set file [open $dir/$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

# The layout tool's extraction, brought net by net to sign-off's extractor (layout_capacitance_ratio) and
# scaled by corner
proc layout_corner_spef {rules dir corners} {
  global capacitance_scale layout_capacitance_ratio
  kit_via_resistance
  extract_parasitics -ext_model_file $rules
  write_spef $dir/extracted.spef
  set arguments {}
  foreach corner $corners {
    lappend arguments --corner $corner [dict get $capacitance_scale $corner] $dir/$corner.spef
  }
  puts [exec python3 scripts/spef_scale.py $dir/extracted.spef --table $layout_capacitance_ratio {*}$arguments]
}

proc read_corner_spef {dir corners} {
  foreach corner $corners {
    read_spef -corner $corner $dir/$corner.spef
  }
}

# Rules for the slow corner
# The routed repair extracts inside the tool and takes no SPEF, so it gets a copy of the rules with every
# coupling and fringe capacitance scaled, and resistance left as it is.
proc scaled_rules {rules scale path} {
  set source [open $rules]
  set output [open $path w]
  set capacitance 0
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set capacitance [expr {$kind ne "RESOVER"}]
    } elseif {$capacitance && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    }
    puts $output $line
  }
  close $source
  close $output
}
