# The layout with decap fill against the same layout with plain fill, which is release 2.2's
include = "signoff/xcorr.limits.toml"
name = "xcorr-fill"
design = "design.json"

[vars]
build = "build/xcorr"

[files]
synth = "$build/synth/xcorr.v"
def = "$build/final/xcorr.def"
gds = "$build/final/xcorr.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The fill stage writes the plain-fill layout before it places decap cells. Every cell but the fill, and every
# signal, clock and supply wire, must be the same in both. The check leaves fill and decap cells out of its
# cell lists, so nothing is excepted.
[frozen]
start = "$build/final/plain_fill.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
