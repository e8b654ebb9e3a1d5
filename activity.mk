# Register switching by class: the power virus against random full-scale data and the sustained workload

ACTIVITY_DIR := $(CHECKS)/activity
ACTIVITY_PERIOD_NS := 6.667

# Windows
# Each window is one batch time (5,760 cycles at 32 lanes) that holds the drain of a calibration integration
# and the tracker update after it. In this testbench batch n starts at cycle 1,056 + 5,760 n, so the windows
# open 16 cycles before batch 3 of the virus and random cases and before batch 6 of the workload, whose first
# calibration integration is batches 3 to 5. The script checks that each window holds both.
ACTIVITY_CYCLES := 5760
activity_start_virus := 18320
activity_start_random := 18320
activity_start_workload := 35600
activity_args_virus := +test=virus
activity_args_random := +test=virus +case=random
activity_args_workload := +test=workload

activity_ns = $$(awk 'BEGIN { printf "%.3f", $(1) * $(ACTIVITY_PERIOD_NS) }')
activity_ps = $$(awk 'BEGIN { printf "%.0f", ($(1)) * $(ACTIVITY_PERIOD_NS) * 1000 }')

.PHONY: activity-classes frame-pacing

$(ACTIVITY_DIR)/%.vcd: tb/xcorr_tb.sv tb/activity_dump.sv $(RTL_FILES) tests/cases/%/sets.hex tests/cases/%/expected.hex
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/xcorr_tb.sv tb/activity_dump.sv > $(@D)/bench.f
	$(check_sim) -f $(@D)/bench.f --top xcorr_tb --top activity_dump --seed 1 $(activity_args_$*) \
	  +period_ns=$(ACTIVITY_PERIOD_NS) +dump_file=$@ +dump_start_ns=$(call activity_ns,$(activity_start_$*)) \
	  +dump_ns=$(call activity_ns,$(ACTIVITY_CYCLES)) > $(@:.vcd=.log) 2>&1 \
	  || (tail -20 $(@:.vcd=.log); rm -f $@; exit 1)
	@grep -q "^BENCH PASS" $(@:.vcd=.log) || (tail -20 $(@:.vcd=.log); echo "the $* run failed its own checks"; rm -f $@; exit 1)

activity-classes: $(ACTIVITY_DIR)/virus.vcd $(ACTIVITY_DIR)/random.vcd $(ACTIVITY_DIR)/workload.vcd scripts/activity_classes.py
	@$(PYTHON) scripts/activity_classes.py $(ACTIVITY_DIR)/virus.vcd --against random=$(ACTIVITY_DIR)/random.vcd \
	  --against workload=$(ACTIVITY_DIR)/workload.vcd --period-ps $(call activity_ns,1000) > $(ACTIVITY_DIR)/classes.rpt; \
	  status=$$?; cat $(ACTIVITY_DIR)/classes.rpt; exit $$status

# Pace of the east stream
# The same windows hold one whole frame each, sent while m_axis_tready stays high. After the header the first
# visibility must follow within three cycles, and every later word in the cycle after the one before.
frame-pacing: $(ACTIVITY_DIR)/virus.vcd $(ACTIVITY_DIR)/random.vcd $(ACTIVITY_DIR)/workload.vcd scripts/frame_pacing.py
	$(PYTHON) scripts/frame_pacing.py $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/virus.vcd $(ACTIVITY_DIR)/random.vcd
