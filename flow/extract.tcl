# Parasitics of the routed layout, by corner as sign-off reads them

# Sign-off extracts once with the kit's pattern rules and scales the capacitance by corner, 1.12 for max RC at
# the slow corner and 0.88 for min RC at the fast one, leaving resistance as extracted. We do the same, so
# that the flow's slack follows sign-off's (runs record of the correlation).
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Layout tool's extractor
# On one routed DEF the layout tool's extractor gives the nets more capacitance than OpenROAD's, which sign-off
# uses: 5.7% at the median over the nets above 2 fF of the release 2.4 layout, 9% at 2 to 4 fF and under 1%
# above 64 fF. A long path of small nets then read 0.10 ns slower in the ECO than at sign-off. The stages that
# extract in the layout tool scale its capacitance down by that median.
set layout_capacitance_scale 0.946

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
