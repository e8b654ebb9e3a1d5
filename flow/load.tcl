# Libraries, checkpoint and constraints for a stage

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
source $::env(LAYOUT_HOOKS)

# Corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# Design
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}
# The functional mode is named, so that the ECO can time the shift mode beside it.
set_mode func
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Cells kept out of repairs
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# Free sites beside the strong drivers (flow/settings.tcl), for every legalisation of the stage
set_placement_padding -masters $strong_drivers -right $strong_driver_padding

proc save_stage {} {
  set path $::env(STAGE_DIR)/$::env(DESIGN_TOP)
  write_db $path.odb
  write_def $path.def
}

# Store macros closed to global routes
# A store macro leaves Metal2 to Metal4 without capacity in the router's grid, but Metal5 between its grid
# straps open. A route that ran over a macro on Metal5 to a pin in the row beside it then crossed the macro's
# edge through a gcell edge without capacity, one wire over (four such edges in the first release 2.4 layout).
# Routing and the ECO close the store macros on Metal4 and Metal5 to global routes; on the first release 2.4
# layout that changed the global route's wire length by under 0.1%.
proc close_store_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set closed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach layer {Metal4 Metal5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr closed
  }
  puts "$closed store macros closed to global routes on Metal4 and Metal5"
}
