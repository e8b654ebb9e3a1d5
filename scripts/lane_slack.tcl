# Worst setup slack of each lane-group data path, at the slow corner in functional mode

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(LANE_DB)

# Parasitics before the constraints, so that the port reference is picked on extracted wires
if {![file exists $::env(LANE_SPEF)]} {
  error "lane slack: no parasitics at $::env(LANE_SPEF)"
}
read_spef $::env(LANE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/xcorr_func.sdc
set_propagated_clock [all_clocks]

# Registers by role
set patterns {
  ring      {^u_ring_buffer\.}
  pick      {^u_crossbar\.pick_}
  delivery  {^u_crossbar\.group_}
  collector {^u_sum_collector\.}
  store     {^u_vis_store\.}
}
for {set group 0} {$group < 4} {incr group} {
  lappend patterns input$group "^g_group\\\[$group\\\]\\.u_lane_group\\.local_"
  lappend patterns product$group "^g_group\\\[$group\\\]\\.u_lane_group\\.g_lane\\\[\\d+\\\]\\.u_lane\\.product_"
  lappend patterns group$group "^g_group\\\[$group\\\]\\."
}
set roles [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  dict for {role pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict lappend roles $role $cell
    }
  }
}
dict for {role pattern} $patterns {
  if {![dict exists $roles $role]} {
    error "lane slack: no cells match $pattern"
  }
}

# Worst path of each kind
proc worst {label from to} {
  global roles
  set path [lindex [find_timing_paths -from [dict get $roles $from] -to [dict get $roles $to] -path_delay max \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "lane slack: no path from $from to $to"
  }
  puts [format "SLACK %-26s %7.3f ns  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst "ring to crossbar pick" ring pick
worst "pick to delivery" pick delivery
for {set group 0} {$group < 4} {incr group} {
  worst "delivery to group $group" delivery group$group
  worst "group $group input to products" input$group product$group
  worst "group $group to collector" group$group collector
}
worst "collector to store" collector store
