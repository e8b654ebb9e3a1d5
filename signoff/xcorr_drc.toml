# The kit's whole DRC deck, extra rules included, on the layout that sign-off reads
include = "signoff/xcorr.limits.toml"
name = "xcorr-drc"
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

[decks]
extra_rules = true
