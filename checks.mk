# Netlist checks: scan shift and capture, reset, memory BIST, equivalence, static IR, electromigration of the
# grid and the signal nets, and TopMetal2 spacing, and RTL checks of the clock gates and the memory BIST

include tools/checks.mk

CHECKS ?= build/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Last layout of the flow
LAYOUT_STAGE := $(lastword $(foreach stage,place cts route final,$(if $(wildcard $(BUILD)/$(stage)/$(DESIGN).odb),$(stage))))
LAYOUT_DB := $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb
LAYOUT_DEF := $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).def
LAYOUT_NETLIST := $(CHECKS)/netlist/$(LAYOUT_STAGE).v
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
SYNTH_STAGES ?= $(BUILD)/synth/stages

.PHONY: power-inputs checks gate-check bist-rtl tracker-range scan-check scan-capture reset-check bist-check equiv-check \
  ir-sustained ir-simulated tm2-check activity-classes layout-stage overrun-allowance frames-count em-signal em-grid \
  framing-burst loop-gain-update bist-reset
checks: gate-check bist-rtl tracker-range overrun-allowance frames-count framing-burst loop-gain-update bist-reset scan-check scan-capture reset-check bist-check equiv-check \
  activity-classes frame-pacing ir-sustained ir-simulated tm2-check

# The checks read the flow's results as they stand and never rebuild them.
layout-stage:
	@test -n "$(LAYOUT_STAGE)" || (echo "no placed layout in $(BUILD): run make place first"; exit 1)
	@test -f $(SYNTH_NETLIST) || (echo "no synthesized netlist in $(BUILD): run make synth first"; exit 1)
	@echo "checks on the $(LAYOUT_STAGE) layout"

$(CHECKS)/netlist/%.v: layout-stage scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(BUILD)/$*/$(DESIGN).odb -nt $@ ] || [ scripts/write_netlist.tcl -nt $@ ]; then \
	  echo "writing $@"; \
	  NETLIST_DB=$(BUILD)/$*/$(DESIGN).odb NETLIST_OUT=$@ $(run_layout) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || (tail -20 $(@:.v=.log); rm -f $@; exit 1); \
	fi

# Scan shift
# The chains are traced in the netlist, and each must pass a random pattern after exactly its own length.
scan-check: layout-stage $(LAYOUT_NETLIST) scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_chains.py $(LAYOUT_NETLIST) --lengths $(CHECKS)/scan/chains.hex > $(CHECKS)/scan/chains.rpt \
	  || (cat $(CHECKS)/scan/chains.rpt; exit 1)
	@cat $(CHECKS)/scan/chains.rpt
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT_NETLIST) tb/scan_shift_tb.sv > $(CHECKS)/scan/files.f
	$(check_sim) -f $(CHECKS)/scan/files.f --top scan_shift_tb --seed 1 +chains=$(CHECKS)/scan/chains.hex \
	  > $(CHECKS)/scan/shift.log 2>&1 && grep -q "^SCAN PASS" $(CHECKS)/scan/shift.log \
	  || (grep -v warning $(CHECKS)/scan/shift.log | tail -25; exit 1)
	@sed -n '/^chain  length/,$$p' $(CHECKS)/scan/shift.log

# Scan capture
# Seeded random patterns are shifted in, captured with one edge on both clocks and shifted out of the layout
# netlist. The expected bits come from the synthesized netlist, which has no scan: each pattern is forced onto
# its flip-flops by instance name, and the same inputs, macro read data and capture edge follow. The last two
# patterns hold rst_n and then lite_rst_n low at capture, and every clock gate must open in some pattern. This
# compares the layout with synthesis for these patterns only, with the same kit cell models in both.
CAPTURE_PATTERNS := 12
CAPTURE_SEED := 1

scan-capture: layout-stage $(LAYOUT_NETLIST) scripts/scan_capture_map.py scripts/scan_chains.py tb/scan_capture_tb.sv
	@mkdir -p $(CHECKS)/capture
	@rm -f $(CHECKS)/capture/expected.mem
	$(PYTHON) scripts/scan_capture_map.py $(LAYOUT_NETLIST) $(SYNTH_NETLIST) --out $(CHECKS)/capture \
	  --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) > $(CHECKS)/capture/map.log \
	  || (cat $(CHECKS)/capture/map.log; echo "scan-capture: FAIL"; exit 1)
	@cat $(CHECKS)/capture/map.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST) tb/scan_capture_tb.sv > $(CHECKS)/capture/reference.f
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT_NETLIST) tb/scan_capture_tb.sv > $(CHECKS)/capture/layout.f
	$(check_sim) $(call check_sim_incdir,$(CHECKS)/capture) -f $(CHECKS)/capture/reference.f --top scan_capture_reference \
	  --seed 1 +capture_dir=$(CHECKS)/capture > $(CHECKS)/capture/reference.log 2>&1 \
	  && grep -q "^REFERENCE PASS" $(CHECKS)/capture/reference.log \
	  || (grep -v warning $(CHECKS)/capture/reference.log | tail -15; echo "scan-capture: FAIL"; exit 1)
	@grep -E "^(pattern [0-9]+:|REFERENCE PASS)" $(CHECKS)/capture/reference.log
	$(check_sim) $(call check_sim_incdir,$(CHECKS)/capture) -f $(CHECKS)/capture/layout.f --top scan_capture_tb \
	  --seed 1 +capture_dir=$(CHECKS)/capture > $(CHECKS)/capture/layout.log 2>&1 \
	  && grep -q "^SCAN CAPTURE PASS" $(CHECKS)/capture/layout.log \
	  || (grep -v warning $(CHECKS)/capture/layout.log | tail -25; echo "scan-capture: FAIL"; exit 1)
	@sed -n '/^chain  length/,$$p' $(CHECKS)/capture/layout.log

# Reset
# The RTL and the layout netlist from X and from random two-state starts, and the synthesized netlist from X.
RESET_SEEDS := 1 2 3
define reset_run
	$(check_sim) -f $(CHECKS)/reset/$(1).f --top reset_check_tb --seed 1 $(2) > $(CHECKS)/reset/$(3).log 2>&1 \
	  && grep -q "^RESET PASS" $(CHECKS)/reset/$(3).log \
	  || (grep -v warning $(CHECKS)/reset/$(3).log | tail -15; echo "reset-check: $(3) FAIL"; exit 1)
	@echo "reset-check: $(3) PASS"

endef

reset-check: layout-stage $(LAYOUT_NETLIST) tb/reset_check_tb.sv $(RTL_FILES)
	@mkdir -p $(CHECKS)/reset
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/reset_check_tb.sv > $(CHECKS)/reset/rtl.f
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST) tb/reset_check_tb.sv > $(CHECKS)/reset/synth.f
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT_NETLIST) tb/reset_check_tb.sv > $(CHECKS)/reset/layout.f
	$(call reset_run,rtl,,rtl)
	$(foreach seed,$(RESET_SEEDS),$(call reset_run,rtl,$(call check_sim_two_state,$(seed)),rtl_random_$(seed)))
	$(call reset_run,synth,,synth)
	$(call reset_run,layout,,$(LAYOUT_STAGE))
	$(foreach seed,$(RESET_SEEDS),$(call reset_run,layout,$(call check_sim_two_state,$(seed)),$(LAYOUT_STAGE)_random_$(seed)))

# RTL checks inside the design
# These look at internal clocks and macros, which the top-level bench cannot reach from the ports. RTL_DIR
# can name a patched copy of rtl/ to run them on instead.
RTL_DIR ?= rtl
INSIDE_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(RTL_FILES))

# Clock gates
# In reset only the tracker gate runs, in idle functional mode none does, and in scan mode every gate rises
# on every clk edge. The bench must probe every clock_gate instance that the RTL holds.
gate-check: tb/clock_gate_check_tb.sv $(INSIDE_RTL)
	@mkdir -p $(CHECKS)/gates
	@names=$$(sed -n 's/^ *clock_gate *\(u_[a-z_]*\).*/\1/p' $(INSIDE_RTL)); \
	test -n "$$names" || { echo "gate-check: no clock_gate instance in $(RTL_DIR)"; exit 1; }; \
	for name in $$names; do grep -q "\.$$name\.gated_clk" tb/clock_gate_check_tb.sv \
	  || { echo "gate-check: the bench does not probe clock gate $$name"; exit 1; }; done
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(INSIDE_RTL) tb/clock_gate_check_tb.sv > $(CHECKS)/gates/files.f
	$(check_sim) -f $(CHECKS)/gates/files.f --top clock_gate_check_tb --seed 1 > $(CHECKS)/gates/gates.log 2>&1 \
	  && grep -q "^GATE PASS" $(CHECKS)/gates/gates.log \
	  || (grep -v warning $(CHECKS)/gates/gates.log | tail -30; echo "gate-check: FAIL"; exit 1)
	@grep -E "^(reset|idle|scan|GATE)" $(CHECKS)/gates/gates.log

# Memory BIST
# The BIST runs with the kit's SRAM models, once clean, once for each fault in BIST_FAULTS, which the bench
# injects into one macro's model (1 a stuck cell of a store macro, 2 a stuck bit of a ring macro's port B read
# data), and once clean after each of two early exits from the March. Every whole run must raise bist_done
# 5,376 to 5,408 cycles after bist_mode, the clean ones with bist_fail low and the others with bist_fail
# high. bist-check runs the layout netlist and bist-rtl the RTL.
BIST_FAULTS := 1 2
define bist_run
	$(check_sim) -f $(CHECKS)/$(1)/files.f --top $(2) --seed 1 $(4) > $(CHECKS)/$(1)/$(3).log 2>&1 \
	  && grep -q "^BIST PASS" $(CHECKS)/$(1)/$(3).log \
	  || (grep -v warning $(CHECKS)/$(1)/$(3).log | tail -15; echo "$@: $(3) FAIL"; exit 1)
	@grep -E "^(fault:|wrapper|bist_done|BIST)" $(CHECKS)/$(1)/$(3).log

endef

bist-check: layout-stage $(LAYOUT_NETLIST) tb/bist_netlist_tb.sv
	@mkdir -p $(CHECKS)/bist
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT_NETLIST) tb/bist_netlist_tb.sv > $(CHECKS)/bist/files.f
	$(foreach fault,0 $(BIST_FAULTS),$(call bist_run,bist,bist_netlist_tb,fault_$(fault),+bist_fault=$(fault)))
	$(call bist_run,bist,bist_netlist_tb,abort,+bist_abort)

bist-rtl: tb/bist_netlist_tb.sv $(INSIDE_RTL)
	@mkdir -p $(CHECKS)/bist_rtl
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(INSIDE_RTL) tb/bist_netlist_tb.sv > $(CHECKS)/bist_rtl/files.f
	$(foreach fault,0 $(BIST_FAULTS),$(call bist_run,bist_rtl,bist_rtl_tb,fault_$(fault),+bist_fault=$(fault)))
	$(call bist_run,bist_rtl,bist_rtl_tb,abort,+bist_abort)

# Overrun allowance
# One set every 60 cycles with one-batch integrations, and three holds made by low m_axis_tready. After
# the first two the source must see only the prefetch drops, after the third the ring bound before every
# batch end.
overrun-allowance: tb/overrun_allowance_tb.sv $(INSIDE_RTL)
	@mkdir -p $(CHECKS)/overrun
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(INSIDE_RTL) tb/overrun_allowance_tb.sv > $(CHECKS)/overrun/files.f
	$(check_sim) -f $(CHECKS)/overrun/files.f --top overrun_allowance_tb --seed 1 > $(CHECKS)/overrun/overrun.log 2>&1 \
	  && grep -q "^OVERRUN ALLOWANCE PASS" $(CHECKS)/overrun/overrun.log \
	  || (grep -v warning $(CHECKS)/overrun/overrun.log | tail -25; echo "overrun-allowance: FAIL"; exit 1)
	@grep -E "^(allowance|hold|holds|sets ahead|inside|batch end|OVERRUN)" $(CHECKS)/overrun/overrun.log

# Tracker range
# The tracker alone takes drains and beacon tables from the reference model's cases, over every BEACON
# value and full-scale lag-0 words, and must match the model's phases and phasors after every update.
TRACKER_RANGE_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,rtl/xcorr_pkg.sv rtl/clock_gate.sv rtl/fringe_tracker.sv)

tracker-range: tb/tracker_range_tb.sv scripts/tracker_range_cases.py model/xcorr_model.py $(TRACKER_RANGE_RTL)
	@mkdir -p $(CHECKS)/tracker_range
	@rm -f $(CHECKS)/tracker_range/cases.hex $(CHECKS)/tracker_range/expected.hex $(CHECKS)/tracker_range/tracker.log
	$(PYTHON) scripts/tracker_range_cases.py --out $(CHECKS)/tracker_range > $(CHECKS)/tracker_range/cases.log \
	  || (cat $(CHECKS)/tracker_range/cases.log; echo "tracker-range: FAIL"; exit 1)
	@tail -1 $(CHECKS)/tracker_range/cases.log
	@for name in cases expected; do test -s $(CHECKS)/tracker_range/$$name.hex \
	  || { echo "tracker-range: no $$name.hex in $(CHECKS)/tracker_range"; echo "tracker-range: FAIL"; exit 1; }; done
	printf '%s\n' $(CELL_MODELS) $(TRACKER_RANGE_RTL) tb/tracker_range_tb.sv > $(CHECKS)/tracker_range/files.f
	$(check_sim) -f $(CHECKS)/tracker_range/files.f --top tracker_range_tb --seed 1 +vectors=$(CHECKS)/tracker_range \
	  > $(CHECKS)/tracker_range/tracker.log 2>&1 && grep -q "^TRACKER RANGE PASS" $(CHECKS)/tracker_range/tracker.log \
	  || (grep -v warning $(CHECKS)/tracker_range/tracker.log | tail -25; \
	      first=$$(sed -n 's/^first failing update //p' $(CHECKS)/tracker_range/tracker.log); \
	      test -z "$$first" || awk -v n="$$first" '$$1 == n { print "first failing case:", $$0 }' \
	        $(CHECKS)/tracker_range/cases.log; \
	      echo "tracker-range: FAIL"; exit 1)
	@grep -E "^(updates|TRACKER)" $(CHECKS)/tracker_range/tracker.log

# FRAMES count
# The csr alone counts frames through every power of two up to one past the 2^16 wrap, and again
# from each reset, alone and together. The top-level bench reaches only the lower ten bits.
FRAMES_COUNT_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,rtl/xcorr_pkg.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/csr.sv)

frames-count: tb/frames_count_tb.sv $(FRAMES_COUNT_RTL)
	@mkdir -p $(CHECKS)/frames_count
	@rm -f $(CHECKS)/frames_count/frames.log
	printf '%s\n' $(FRAMES_COUNT_RTL) tb/frames_count_tb.sv > $(CHECKS)/frames_count/files.f
	$(check_sim) -f $(CHECKS)/frames_count/files.f --top frames_count_tb --seed 1 > $(CHECKS)/frames_count/frames.log 2>&1 \
	  && grep -q "^FRAMES COUNT PASS" $(CHECKS)/frames_count/frames.log \
	  || (grep -v warning $(CHECKS)/frames_count/frames.log | tail -25; echo "frames-count: FAIL"; exit 1)
	@grep -E "^(count (1023|1024|1025|2047|2048|2049|65535|65536|65537):|power-on|lite_rst_n|rst_n|both|after|frames sent|FRAMES COUNT)" \
	  $(CHECKS)/frames_count/frames.log

# Framing bursts
# Bursts of one-beat sets, and of short, long and good sets mixed, after the dropped first set. Every
# short or long set must count once, and the count and the interrupt must follow within their limits.
framing-burst: tb/framing_burst_tb.sv $(INSIDE_RTL)
	@mkdir -p $(CHECKS)/framing_burst
	@rm -f $(CHECKS)/framing_burst/framing.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(INSIDE_RTL) tb/framing_burst_tb.sv > $(CHECKS)/framing_burst/files.f
	$(check_sim) -f $(CHECKS)/framing_burst/files.f --top framing_burst_tb --seed 1 > $(CHECKS)/framing_burst/framing.log 2>&1 \
	  && grep -q "^FRAMING BURST PASS" $(CHECKS)/framing_burst/framing.log \
	  || (grep -v warning $(CHECKS)/framing_burst/framing.log | tail -25; echo "framing-burst: FAIL"; exit 1)
	@grep -E "^([0-9]+ one-beat|mixed|alternating|cases|FRAMING BURST)" $(CHECKS)/framing_burst/framing.log

# LOOP_GAIN in an update
# One calibration integration of the tracker case from reset, at gains 16, 3 and 8, then with a write of 3
# or a lite_rst_n pulse swept over the drain and the update. Every run must give the phases of one gain
# throughout. The trials are dealt out to LOOP_GAIN_SHARES runs side by side, which share the threads.
LOOP_GAIN_SHARES := 4
LOOP_GAIN_THREADS = $(shell threads=$$(($(CHECK_THREADS) / $(LOOP_GAIN_SHARES))); echo $$((threads > 0 ? threads : 1)))
LOOP_GAIN_CASE := tests/cases/tracker

loop-gain-update: tb/loop_gain_update_tb.sv $(INSIDE_RTL) $(LOOP_GAIN_CASE)/sets.hex $(LOOP_GAIN_CASE)/beacon.hex
	@mkdir -p $(CHECKS)/loop_gain
	@rm -f $(CHECKS)/loop_gain/share_*.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(INSIDE_RTL) tb/loop_gain_update_tb.sv > $(CHECKS)/loop_gain/files.f
	@echo "loop-gain-update: $(LOOP_GAIN_SHARES) runs side by side, CHECK_THREADS $(LOOP_GAIN_THREADS) each, logs in $(CHECKS)/loop_gain"
	@runs=""; for share in $$(seq 0 $$(($(LOOP_GAIN_SHARES) - 1))); do \
	  $(let CHECK_THREADS,$(LOOP_GAIN_THREADS),$(check_sim)) -f $(CHECKS)/loop_gain/files.f --top loop_gain_update_tb --seed 1 \
	    +case_dir=$(LOOP_GAIN_CASE) +share=$$share +shares=$(LOOP_GAIN_SHARES) > $(CHECKS)/loop_gain/share_$$share.log 2>&1 & \
	  runs="$$runs $$!"; \
	done; \
	failed=0; share=0; for run in $$runs; do \
	  wait $$run && grep -q "^LOOP GAIN UPDATE PASS" $(CHECKS)/loop_gain/share_$$share.log \
	    || { grep -v warning $(CHECKS)/loop_gain/share_$$share.log | tail -15; failed=1; }; \
	  share=$$((share + 1)); \
	done; \
	test $$failed -eq 0 || { echo "loop-gain-update: FAIL"; exit 1; }
	@grep -hE "^(gain|write sweep|lite_rst_n sweep)" $(CHECKS)/loop_gain/share_0.log
	@grep -hE "^(share|LOOP GAIN UPDATE)" $(CHECKS)/loop_gain/share_*.log

# rst_n during memory BIST
# rst_n pulses at the minimum length at points of the March, with bist_mode held high. The bench's own
# monitor holds every macro's BIST_EN pins to the rule of the memory BIST section, the wrappers' assertions
# must stay quiet, and each run must end clean as long after the release as a run from reset does.
bist-reset: tb/bist_reset_tb.sv $(INSIDE_RTL)
	@mkdir -p $(CHECKS)/bist_reset
	@rm -f $(CHECKS)/bist_reset/bist_reset.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(INSIDE_RTL) tb/bist_reset_tb.sv > $(CHECKS)/bist_reset/files.f
	$(check_sim) -f $(CHECKS)/bist_reset/files.f --top bist_reset_tb --seed 1 > $(CHECKS)/bist_reset/bist_reset.log 2>&1 \
	  && grep -q "^BIST RESET PASS" $(CHECKS)/bist_reset/bist_reset.log \
	  || (grep -v warning $(CHECKS)/bist_reset/bist_reset.log | grep -vE "^(clean|from reset|pulse|after|in the|in an|monitor|runs)" | head -6; \
	      grep -E "^(clean|from reset|pulse|after|in the|in an|monitor: u_|runs|BIST RESET)" $(CHECKS)/bist_reset/bist_reset.log; \
	      echo "bist-reset: FAIL"; exit 1)
	@grep -E "^(clean|from reset|pulse|after|in the|in an|runs|BIST RESET)" $(CHECKS)/bist_reset/bist_reset.log

# Equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder of
# the build with its inputs one folder below.
equiv-check: layout-stage $(LAYOUT_NETLIST) scripts/drop_ports.py tools/equiv_job.yaml
	@test -d $(SYNTH_STAGES) || (echo "equiv-check: $(SYNTH_STAGES) is missing, synthesis must write it"; exit 1)
	@dir=$$(realpath -m $(CHECKS)/equiv); rm -rf $$dir/in; mkdir -p $$dir/in; \
	$(call check_reference,$$dir/in/ref.v) > $$dir/ref.log 2>&1 || (tail -20 $$dir/ref.log; exit 1); \
	cp -r $(SYNTH_STAGES) $$dir/in/stages; \
	$(PYTHON) scripts/drop_ports.py $(SYNTH_NETLIST) $$dir/in/synth.v scan_out || exit 1; \
	$(PYTHON) scripts/drop_ports.py $(LAYOUT_NETLIST) $$dir/in/$(LAYOUT_STAGE).v scan_out || exit 1; \
	for name in synth $(LAYOUT_STAGE); do \
	  $(call check_equiv_job,$$name) > $$dir/$$name.yaml; \
	  start=$$(date +%s); \
	  (cd $$dir && $(call check_equiv,$$name.yaml) > $$name.out 2>&1); status=$$?; \
	  grep -h "Verdict" $$dir/$$name.out | sed 's/^.*Verdict/Verdict/' | cut -c1-200; \
	  echo "equiv-check: $$name exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || exit 1; \
	done

# Static IR drop
# Activity comes from the windows of the register-switching comparison (activity.mk): one batch time of the
# sustained workload and of the power virus, each with the drain of a calibration integration and the
# tracker update after it.
# The virus map is also scaled to 1.25 times the virus power of the last sign-off run (SIGNOFF_REPORT).
ir-sustained: layout-stage $(CHECKS)/activity/workload.vcd $(CHECKS)/activity/virus.vcd scripts/ir_sustained.py scripts/ir_grid.tcl
	@test -f $(SIGNOFF_REPORT) || (echo "ir-sustained: no sign-off report at $(SIGNOFF_REPORT) for the virus power"; exit 1)
	@echo "virus power from $(SIGNOFF_REPORT)"
	$(PYTHON) scripts/ir_sustained.py $(LAYOUT_DEF) $(CHECKS)/activity/workload.vcd --virus-vcd $(CHECKS)/activity/virus.vcd \
	  --signoff-power-mw $$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(SIGNOFF_REPORT)) \
	  --out $(CHECKS)/ir/$(LAYOUT_STAGE)

# Static IR drop on simulated activity
# The routed netlist runs the sustained workload and the virus in the testbench, each twice with the same seed:
# once whole, where it must pass the bench's own checks, and once up to the end of its activity window, where
# every net's toggles are counted from the window's start. Power then comes from the simulated toggles of every
# pin, clock pins included, on the typical parasitics of the views, and the propagated estimate of the same
# windows is reported beside it. The target fails on a rail over 2% under the sustained workload or at 1.25
# times the simulated virus power, and where fewer than 95% of the pins take their simulated activity.
POWER_SIM := $(CHECKS)/power_sim
POWER_NETLIST := $(BUILD)/views/$(DESIGN).v
POWER_SPEF := $(BUILD)/views/$(DESIGN)_typical.spef
POWER_DEF := $(BUILD)/final/$(DESIGN).def

power-inputs: layout-stage
	@for file in $(POWER_DEF) $(POWER_NETLIST) $(POWER_SPEF); do test -f $$file \
	  || { echo "ir-simulated: no $$file, which needs the final layout and its views"; exit 1; }; done

$(POWER_SIM)/files.f: power-inputs
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL_PACKAGE) $(POWER_NETLIST) tb/xcorr_tb.sv > $@

$(POWER_SIM)/%.log: $(POWER_SIM)/files.f tb/xcorr_tb.sv tests/cases/%/sets.hex
	$(check_sim) -f $< --top xcorr_tb --seed 1 $(activity_args_$*) +period_ns=$(ACTIVITY_PERIOD_NS) > $@.run 2>&1 \
	  || (tail -20 $@.run; exit 1)
	@grep -q "^BENCH PASS" $@.run || (tail -20 $@.run; echo "the $* run of the routed netlist failed its own checks"; exit 1)
	@mv $@.run $@

$(POWER_SIM)/%.saif: $(POWER_SIM)/files.f tb/xcorr_tb.sv tests/cases/%/sets.hex
	@rm -f $@
	$(check_sim) -f $< --top xcorr_tb --seed 1 $(activity_args_$*) +period_ns=$(ACTIVITY_PERIOD_NS) \
	  $(call check_sim_window,$@,xcorr_tb.dut,$(call activity_ps,$(activity_start_$*)),$(call activity_ps,$(activity_start_$*) + $(ACTIVITY_CYCLES))) \
	  > $(@:.saif=_window.log) 2>&1 || test $$? -eq $(check_sim_window_stopped)
	@! grep -E "^BENCH FAIL|error" $(@:.saif=_window.log) || (rm -f $@; exit 1)
	@test -s $@ || (tail -20 $(@:.saif=_window.log); echo "the $* window run wrote no activity"; exit 1)

ir-simulated: power-inputs $(foreach run,workload virus,$(POWER_SIM)/$(run).log $(POWER_SIM)/$(run).saif $(CHECKS)/activity/$(run).vcd) \
  scripts/ir_simulated.py scripts/ir_simulated.tcl scripts/pin_activity.py
	$(PYTHON) scripts/ir_simulated.py --def $(POWER_DEF) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	  --sustained-saif $(POWER_SIM)/workload.saif --sustained-vcd $(CHECKS)/activity/workload.vcd \
	  --virus-saif $(POWER_SIM)/virus.saif --virus-vcd $(CHECKS)/activity/virus.vcd \
	  --window-ps $(call activity_ps,$(ACTIVITY_CYCLES)) --period-ps $(call activity_ps,1) \
	  $(if $(wildcard $(SIGNOFF_REPORT)),--signoff-report $(SIGNOFF_REPORT)) --out $(CHECKS)/ir_simulated

# Electromigration of the signal and clock nets
# Each routed net's switched capacitance (slow parasitics of the views and the slow Liberty's pin loads) is
# charged at 1.2 V as often as the SAIF counts its transitions, and that average current must stay within the
# limit of the net's narrowest wire and smallest via. EM_SAIF can name another activity of the same netlist,
# such as a timed run's, with its own EM_SIGNAL folder. EM_LIMIT_SCALE only serves to show the check failing.
# The virus SAIF is simulated here only when it is missing, because its rule simulates again on every call,
# and make signoff has made it in ir-simulated just before.
EM_SAIF ?= $(POWER_SIM)/virus.saif
EM_SCOPE ?= xcorr_tb/dut
EM_SIGNAL ?= $(CHECKS)/em_signal
EM_LIMIT_SCALE ?= 1
EM_DB := $(BUILD)/final/$(DESIGN).odb
EM_DEF := $(BUILD)/final/$(DESIGN).def
EM_SPEF := $(BUILD)/views/$(DESIGN)_slow.spef

em-signal: $(if $(wildcard $(EM_SAIF)),,$(EM_SAIF)) scripts/em_signal.py scripts/em_signal.tcl scripts/em_limits.py
	@for file in $(EM_DB) $(EM_DEF) $(EM_SPEF) $(EM_SAIF); do test -f $$file \
	  || { echo "em-signal: no $$file, which needs the final layout, its views and the activity"; exit 1; }; done
	@mkdir -p $(EM_SIGNAL)
	EM_DB=$(EM_DB) EM_SDC=$(FUNC_SDC) EM_SPEF=$(EM_SPEF) EM_OUT=$(EM_SIGNAL) $(check_timer) scripts/em_signal.tcl \
	  > $(EM_SIGNAL)/timer.log 2>&1 || (tail -20 $(EM_SIGNAL)/timer.log; echo "em-signal: FAIL"; exit 1)
	$(PYTHON) scripts/em_signal.py --def $(EM_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --spef $(EM_SPEF) \
	  --saif $(EM_SAIF) --scope $(EM_SCOPE) --timer $(EM_SIGNAL) --plan doc/plan.rst --limit-scale $(EM_LIMIT_SCALE) --out $(EM_SIGNAL)

# Electromigration of the grid
# Every segment and via current of both rails against the specification's limits: sign-off's at its virus
# power times 1.25, the IR target's load, and the simulated sustained workload's. The routed layout gives
# each segment's width and each via's cuts, and the sustained run's network of the solver the cuts that each
# via connection holds. EM_GRID_LOADS adds loads (--load NAME VDD_CSV VSS_CSV POWER FACTOR), and
# EM_LIMIT_SCALE scales every limit here too.
EM_GRID := $(CHECKS)/em_grid
EM_GRID_LOADS ?=
SIGNOFF_IR = $(dir $(SIGNOFF_REPORT))ir
SUSTAINED_IR := $(CHECKS)/ir_simulated/sustained
SUSTAINED_GRID := $(addprefix $(SUSTAINED_IR)/,VDD.current.csv VSS.current.csv VDD.sp VSS.sp simulated_power.rpt)

$(SUSTAINED_GRID) &: $(POWER_DEF) scripts/ir_simulated.tcl
	$(MAKE) --no-print-directory ir-simulated

$(EM_GRID)/shapes.txt: $(POWER_DEF) scripts/em_grid.tcl
	@mkdir -p $(@D)
	EM_DEF=$(POWER_DEF) EM_SHAPES=$@.new openroad -threads 1 -no_init -exit scripts/em_grid.tcl > $(@D)/shapes.log 2>&1 \
	  || (tail -20 $(@D)/shapes.log; exit 1)
	@tail -1 $@.new | grep -qx end || (tail -20 $(@D)/shapes.log; echo "em-grid: $@ was not written to its end"; exit 1)
	@mv $@.new $@

em-grid: $(EM_GRID)/shapes.txt $(SUSTAINED_GRID) scripts/em_grid.py scripts/em_limits.py doc/plan.rst
	@test -f $(SIGNOFF_REPORT) || (echo "em-grid: no sign-off report at $(SIGNOFF_REPORT) for the virus currents"; exit 1)
	$(PYTHON) scripts/em_grid.py --plan doc/plan.rst --shapes $(EM_GRID)/shapes.txt \
	  --network $(SUSTAINED_IR)/VDD.sp $(SUSTAINED_IR)/VSS.sp \
	  --load "virus x1.25" $(SIGNOFF_IR)/VDD.current.csv $(SIGNOFF_IR)/VSS.current.csv $(SIGNOFF_REPORT) 1.25 \
	  --load sustained $(SUSTAINED_IR)/VDD.current.csv $(SUSTAINED_IR)/VSS.current.csv \
	  $(SUSTAINED_IR)/simulated_power.rpt 1 $(EM_GRID_LOADS) --limit-scale $(EM_LIMIT_SCALE) --out $(EM_GRID)

# TopMetal2 spacing
# The DEF of the last layout, and the GDS once it exists.
tm2-check: layout-stage
	$(PYTHON) scripts/check_topmetal2.py $(LAYOUT_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	@if [ -f $(BUILD)/final/$(DESIGN).gds ]; then \
	  $(PYTHON) scripts/check_topmetal2.py $(BUILD)/final/$(DESIGN).gds --gds --cell $(DESIGN); fi

# Cell capacitance between the rails
# The decks in spice/ are written by its generator, which must still write exactly them, and ngspice then
# runs them with a copy of the kit's .spiceinit in the run folder.
CAPACITANCE := $(CHECKS)/capacitance

.PHONY: cell-capacitance
cell-capacitance: spice/cell_capacitance.py $(wildcard spice/*.cir)
	@rm -rf $(CAPACITANCE)/decks
	$(PYTHON) spice/cell_capacitance.py decks $(CAPACITANCE)/decks
	@diff -r -x '*.py' -x __pycache__ spice $(CAPACITANCE)/decks \
	  || (echo "cell-capacitance: the decks in spice/ differ from the generator's, rewrite them with its decks command"; \
	      exit 1)
	$(PYTHON) spice/cell_capacitance.py measure $(CAPACITANCE)/decks --out $(CAPACITANCE)
	@cat $(CAPACITANCE)/capacitance.rpt
