# Solver networks of both rails on the layout whose dynamic drop is judged

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(IR_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_def $::env(IR_DEF)

# Networks
# The ten TopMetal2 taps are the only sources, as in the static analysis. The deck is written only after a
# solve, because the writer looks up every sink's current. Those currents rest on default activity and are
# not used, since the transient solver injects its own.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.csv -error_file $out/$net.errors
  write_pg_spice -net $net $out/$net.sp.new
  file rename -force $out/$net.sp.new $out/$net.sp
}
