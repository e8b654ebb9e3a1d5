# Fill of the routed rows: decap cells where they fit, plain fill cells in the gaps left

set dir $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

# Plain fill
# The layout with plain fill only is the release 2.2 layout, which the fill's frozen check starts from.
filler_placement $fill_cells
global_connect
write_def $dir/plain_fill.def

# Decap sites
# Every run of free sites takes the decap cells that give it the most gate area. A decap cell's own Metal1
# reaches to within 0.13 um of its sides, so a site is refused where a Metal1 shape of a signal net lies within
# the clearance.
puts [exec python3 scripts/decap_sites.py --def $dir/plain_fill.def --cell-lef $platform/lef/sg13g2_stdcell.lef \
  --tech-lef $platform/lef/sg13g2_tech.lef --fill {*}$fill_cells --clearance-um $decap_clearance --out $dir/decap.tcl]

# Decap cells, then plain fill in the gaps
remove_fillers
set block [ord::get_db_block]
set db [ord::get_db]
proc place_decap {name master x y orient} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
source $dir/decap.tcl
filler_placement $fill_cells
global_connect
