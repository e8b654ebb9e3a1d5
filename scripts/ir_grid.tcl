# Static IR drop of both rails from a placed or routed DEF, with activity from simulation

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(IR_OUT)

# Typical corner
# The limit is a share of the typical 1.2 V supply.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)

# Layer resistances
# The platform's set_layer_rc values are fitted to signal wires and would override the technology LEF here:
# Metal1 ten times more resistive and the lower vias ten times less. The grid is judged with the kit's own
# sheet and cut resistances, as sign-off judges it, so no set_layer_rc is read.

# Activity
# Flip-flops and inputs take the simulated toggle rates, and the timer carries them through the logic.
source $::env(IR_ACTIVITY)
report_power > $out/power.rpt

source scripts/grid_without_decap.tcl

# Grid
# The supply pins of each rail are its ten TopMetal2 taps, which are the only feed points.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.csv -error_file $out/$net.errors
}
