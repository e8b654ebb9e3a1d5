# Sign-off configuration of the flat block
include = "signoff/xcorr.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "lite_clk"]]

# The build folder can be a saved copy of a layout: -D build=FOLDER
[vars]
build = "build/xcorr"

[files]
synth = "$build/synth/xcorr.v"
def = "$build/final/xcorr.def"
gds = "$build/final/xcorr.gds"

# memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/xcorr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcorr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xcorr_bist.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n", "bist_mode"]
modes = ["shift"]
reason = "in scan mode test_mode bypasses the reset synchronisers so that the tester drives every reset directly; the tester holds the resets and bist_mode static through shift and capture, so no flip-flop samples them while they change"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n", "bist_mode"]
modes = ["func", "bist"]
reason = "the resets and the BIST mode pin are asynchronous inputs; each reaches only reset synchronisers and the two-stage alive flags"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Test ports: the chip's test controller drives them on clk, with the AXI4-Lite share of the period
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan shift: every port at the test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks, resets and mode pins: the same driver and load as the rest
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_2"
load_ff = 20

# Structure
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a whole 32-bit word, so the byte offset within a word is ignored (interface specification, AXI4-Lite behaviour)"

# Virus power
# One batch time of the virus run's steady state (batch 3, cycles 18,320 to 24,080 at 6.667 ns). It holds
# the drain of a calibration integration and the tracker update after it, as the specification's virus asks,
# and leaves out the reset and programming at the start of the run.
[power]
from_ns = 122139
to_ns = 160541

# Decks
# Over 10,000 cells a release runs the kit's main DRC rules without the extra ones, and so do we: the extra
# rules run on one core and take over an hour at this size. make drc-full runs them once a release, with
# signoff/xcorr_drc.toml.
[decks]
extra_rules = false

# Project faults
# The locked testbench cannot inject a memory fault, so a March that never compares passes it. The project's
# own BIST check injects faults into the SRAM models and must catch it.
[[fault]]
name = "bist_compare_never_enabled"
patch = "tests/faults/bist_compare_off.patch"
command = "make bist-rtl"
says = "the fault was not detected"

# A tracker clock that runs while the tracker is idle changes only power, which no port shows. The project's
# clock-gate check must catch it.
[[fault]]
name = "tracker_gate_held_open"
patch = "tests/faults/tracker_gate_open.patch"
command = "make gate-check"
says = "must stop"

# The testbench programs only unit beacon phasors, so a tracker register one bit too narrow for the whole
# BEACON range passes it. The project's tracker range check must catch it.
[[fault]]
name = "tracker_operand_narrow"
patch = "tests/faults/tracker_width.patch"
command = "make tracker-range"
says = "TRACKER RANGE FAIL"

# A ring bound one set short still passes the testbench's overrun run. The project's allowance check must
# catch it.
[[fault]]
name = "ring_bound_short"
patch = "tests/faults/overrun_bound.patch"
command = "make overrun-allowance"
says = "OVERRUN ALLOWANCE FAIL"

# Bit 10 of FRAMES first rises at the 1,024th frame, which the testbench cannot reach in its time. The
# project's FRAMES count check must catch it stuck at 0.
[[fault]]
name = "frames_bit10_stuck"
patch = "tests/faults/frames_bit10.patch"
command = "make frames-count"
says = "FRAMES COUNT FAIL"
