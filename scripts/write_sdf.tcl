# SDF of the routed netlist at one corner, and the timing of the testbench's input drive

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(SDF_OUT)

# Corner
# The kit characterizes its SRAMs at -55 C for the fast corner, against -40 C for the cells.
set corner typical
if {[info exists ::env(SDF_CORNER)]} {
  set corner $::env(SDF_CORNER)
}
switch $corner {
  typical {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "write_sdf: no corner $corner"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_verilog $::env(SDF_NETLIST)
link_design xcorr

# The parasitics come before the constraints, so that the port budgets take the same reference pin as sign-off.
read_spef $::env(SDF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/xcorr_func.sdc
set_propagated_clock [all_clocks]

# Delays and timing checks
write_sdf -digits 4 -include_typ $out

# Input drive of the timed testbench
# The testbench changes its inputs 1 ps after the clock edge at the ports, which the clock tree's 2.3 ns would
# turn into hold failures, so the timed run delays every input but the clocks by a fixed time. These paths
# time that drive: every input changes exactly that long after its clock's edge at the port.
set drive_ns $::env(SDF_INPUT_DELAY_NS)
set lite_ports [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
  s_axil_araddr[*] s_axil_arvalid s_axil_rready tc_integ tc_cal}]
set core_ports [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_in[*]}]
set_input_delay -clock clk $drive_ns $core_ports
set_input_delay -clock lite_clk $drive_ns $lite_ports
set_clock_uncertainty 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -from [concat $core_ports $lite_ports] -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    error "write_sdf: no $kind path from the inputs"
  }
  puts [format "DRIVE %-5s %6.3f ns after the edge, worst slack %7.3f ns at %s" $kind $drive_ns \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
