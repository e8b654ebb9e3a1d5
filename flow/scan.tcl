# Scan flip-flops in place of plain ones, before the die is sized

source flow/settings.tcl
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap by master
# Each plain flip-flop sg13g2_dfrbp*_N has a scan twin sg13g2_sdfrbp*_N with the same pins plus SCD and SCE.
# The twin is a new instance under the old name, because the masters' pin lists differ. SCE joins scan_en
# now, and SCD stays open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> base]} continue
  set scan_master [$db findMaster sg13g2_s$base]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped for their scan twins"

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_dfrbp}]]
if {$plain > 0} {
  error "scan: $plain plain flip-flops left"
}

# Synthesis buffer trees
# The placer removes the fan-out trees that synthesis builds and buffers by place, so they go before the die
# is sized and count in no utilization figure.
set before [llength [$block getInsts]]
remove_buffers
puts "scan: [expr {$before - [llength [$block getInsts]]}] synthesis buffers removed"

save_stage
