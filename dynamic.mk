# Dynamic supply drop: the current in time of the routed netlist over the window's heaviest cycles

DYNAMIC := $(CHECKS)/ir_dynamic
DYNAMIC_CORNERS := typical fast
DYNAMIC_SDF_typical := $(GLITCH_SDF)
DYNAMIC_SDF_fast := $(DYNAMIC)/$(DESIGN)_fast.sdf
DYNAMIC_SPEF_fast := $(BUILD)/views/$(DESIGN)_fast.spef

# Delays of the layout at the fast corner, written as the typical SDF is
$(DYNAMIC_SDF_fast): glitch-inputs scripts/write_sdf.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@if $(call glitch_stale,$@,$(POWER_NETLIST) $(DYNAMIC_SPEF_fast) scripts/write_sdf.tcl $(SDC_FILES)); then \
	  echo "writing $@"; \
	  SDF_CORNER=fast SDF_OUT=$@.new SDF_NETLIST=$(POWER_NETLIST) SDF_SPEF=$(DYNAMIC_SPEF_fast) \
	    SDF_INPUT_DELAY_NS=$(GLITCH_INPUT_DELAY_NS) \
	    sta -no_splash -threads $(CHECK_THREADS) -exit scripts/write_sdf.tcl > $(DYNAMIC)/sdf_fast.log 2>&1 \
	    || { tail -20 $(DYNAMIC)/sdf_fast.log; exit 1; }; \
	  test $$(grep -c '^DRIVE' $(DYNAMIC)/sdf_fast.log) -eq 2 || { tail -20 $(DYNAMIC)/sdf_fast.log; exit 1; }; \
	  mv $@.new $@; \
	fi
	@grep '^DRIVE' $(DYNAMIC)/sdf_fast.log

$(GLITCH_SDF) $(DYNAMIC_SDF_fast): CHECK_THREADS := 2

# Timed runs
# Every run is the timed run of make glitch-power with a module of its own beside the testbench. The selection
# run measures every cycle of the first glitch window, and the event runs dump every net of the netlist in
# two-cycle stretches: a warm-up cycle and a candidate cycle.
DYNAMIC_RUNS := virus workload
dynamic_case_virus := virus
dynamic_case_workload := sustained
DYNAMIC_WINDOW_PS = $(call glitch_ps,$(activity_start_$(1)))
DYNAMIC_PERIOD_PS := $(shell awk 'BEGIN { printf "%.0f", $(ACTIVITY_PERIOD_NS) * 1000 }')
DYNAMIC_LIBERTY_typical := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
DYNAMIC_LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# $(1) run, $(2) corner's SDF, $(3) dump file, $(4) starts in ps, $(5) length in ps, $(6) end in ps, $(7) more options
dynamic_sim = $(call check_sim_timed,$(2),$(GLITCH_SCOPE),$(GLITCH_MACROS),$(3:.vcd=.tchk)) $(call glitch_bench,$(1)) \
  $(call check_sim_dump,$(6)) +dump_file=$(3) +dump_starts_ps=$(4) +dump_length_ps=$(5) $(7) > $(3:.vcd=.log) 2>&1 \
  || test $$? -eq $(check_sim_dump_stopped)
dynamic_sim_checks = ! $(call check_sim_errors,$(1:.vcd=.log)) && $(call check_sim_sdf_applied,$(1:.vcd=.log)) \
  && ! grep "^BENCH FAIL" $(1:.vcd=.log) && grep -q "^DUMP DONE" $(1:.vcd=.log) && test -s $(1) \
  || { tail -20 $(1:.vcd=.log); echo "the timed run of $(1) failed"; rm -f $(1); exit 1; }

$(DYNAMIC)/%.vcd: CHECK_THREADS := 1

# Timing of every pin at each corner: slews for the power tables, clock arrivals for the peak check
DYNAMIC_TIMER := openroad -threads 2 -no_init -exit
dynamic_timer = DYNAMIC_MODE=$(1) DYNAMIC_CORNER=$(2) DYNAMIC_OUT=$(3) DYNAMIC_DEF=$(POWER_DEF) DYNAMIC_SPEF=$(DYNAMIC_SPEF_$(2)) \
  DYNAMIC_SDC=$(FUNC_SDC) $(4) $(DYNAMIC_TIMER) scripts/dynamic_current.tcl > $(3)/session.log 2>&1 \
  && grep -q "^DYNAMIC SESSION DONE" $(3)/session.log && ! grep -E "^\[(WARNING|ERROR) (STA|ORD)-[0-9]+\]|^Error" $(3)/session.log \
  || { tail -20 $(3)/session.log; echo "the timer session in $(3) failed"; exit 1; }
DYNAMIC_SPEF_typical := $(POWER_SPEF)

# The views are compared by date and never named as prerequisites, as for the SDF.
$(DYNAMIC)/timing_%/pins.tsv: glitch-inputs scripts/dynamic_current.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@if $(call glitch_stale,$@,$(POWER_DEF) $(DYNAMIC_SPEF_$*) scripts/dynamic_current.tcl $(SDC_FILES)); then \
	  echo "timing the pins at the $* corner"; rm -f $@; \
	  $(call dynamic_timer,timing,$*,$(@D)); \
	fi

# Candidate cycles
# The selection run adds, in every cycle of the glitch window, each register's toggles weighted by the power of
# the logic that it drives (from the timer's instance report of make ir-simulated on the same workload) and each
# macro's access energy in the state that its pins hold at its clock edge. A rule whose result is unchanged
# keeps the file's date, so that the long runs after it are not redone.
DYNAMIC_EDGE_PS := $(shell awk 'BEGIN { period = $(DYNAMIC_PERIOD_PS); printf "%d", period - int(period / 2) - $(GLITCH_OFFSET_PS) }')
dynamic_power_run_virus := virus
dynamic_power_run_workload := sustained

define dynamic_measure
$$(DYNAMIC)/selection/$(1)/measure.svh: glitch-inputs scripts/dynamic_current.py \
  $$(CHECKS)/ir_simulated/$$(dynamic_power_run_$(1))/simulated_instances.rpt
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/dynamic_current.py measure --netlist $$(POWER_NETLIST) \
	  $$(addprefix --liberty ,$$(DYNAMIC_LIBERTY_typical)) --scope $$(GLITCH_SCOPE) \
	  --instance-power $$(CHECKS)/ir_simulated/$$(dynamic_power_run_$(1))/simulated_instances.rpt \
	  --pin-activity $$(CHECKS)/ir_simulated/$$(dynamic_power_run_$(1))/simulated_pins.tsv --out $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

endef
$(foreach run,$(DYNAMIC_RUNS),$(eval $(call dynamic_measure,$(run))))

$(DYNAMIC)/selection/%/measure.txt: $(DYNAMIC)/selection/%/measure.svh $(GLITCH)/files.f $(GLITCH_SDF) tb/xcorr_tb.sv \
  tb/timed_ports.sv tb/dynamic_measure.sv tests/cases/%/sets.hex
	@rm -f $@
	start=$(call DYNAMIC_WINDOW_PS,$*); \
	  $(call check_sim_timed,$(GLITCH_SDF),$(GLITCH_SCOPE),$(GLITCH_MACROS),$(@:.txt=.tchk)) $(call glitch_bench,$*) \
	  $(call check_sim_measure,$$(( start + $(GLITCH_CYCLES) * $(DYNAMIC_PERIOD_PS) + 1000 )),$(@D)) \
	  +measure_file=$@.part +measure_start_ps=$$start +measure_period_ps=$(DYNAMIC_PERIOD_PS) \
	  +measure_cycles=$(GLITCH_CYCLES) tb/dynamic_measure.sv > $(@:.txt=.log) 2>&1 || test $$? -eq $(check_sim_dump_stopped)
	@! $(call check_sim_errors,$(@:.txt=.log)) && $(call check_sim_sdf_applied,$(@:.txt=.log)) \
	  && ! grep "^BENCH FAIL" $(@:.txt=.log) && grep -q "^MEASURE DONE" $(@:.txt=.log) \
	  || { tail -20 $(@:.txt=.log); echo "the selection run of $* failed"; exit 1; }
	@mv $@.part $@

$(DYNAMIC)/selection/%/measure.txt: CHECK_THREADS := 1

$(DYNAMIC)/selection/%.json: $(DYNAMIC)/selection/%/measure.txt scripts/dynamic_current.py
	$(PYTHON) scripts/dynamic_current.py select --measure $< --start-ps $(call DYNAMIC_WINDOW_PS,$*) \
	  --period-ps $(DYNAMIC_PERIOD_PS) --cycles $(GLITCH_CYCLES) --out $@.new > $(@:.json=.log) 2>&1 \
	  || { cat $(@:.json=.log); exit 1; }
	@cat $(@:.json=.log)
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Every candidate at each corner, every net in two-cycle stretches
dynamic_field = $$($(PYTHON) -c 'import json; import sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])' $(1) $(2))
define dynamic_candidates
$$(DYNAMIC)/$(1)_$(2).vcd: $$(DYNAMIC)/selection/$(1).json $$(GLITCH)/files.f $$(DYNAMIC_SDF_$(2)) tb/xcorr_tb.sv \
  tb/timed_ports.sv tb/dynamic_dump.sv tests/cases/$(1)/sets.hex
	@rm -f $$@
	$$(call dynamic_sim,$(1),$$(DYNAMIC_SDF_$(2)),$$@,$$(call dynamic_field,$$<,dump_starts_ps),$$(strip \
	  $$(call dynamic_field,$$<,dump_length_ps)),$$(strip $$(call dynamic_field,$$<,dump_end_ps)),tb/dynamic_dump.sv)
	@$$(call dynamic_sim_checks,$$@)

endef
$(foreach run,$(DYNAMIC_RUNS),$(foreach corner,$(DYNAMIC_CORNERS),$(eval $(call dynamic_candidates,$(run),$(corner)))))

# Charge of every pin event, checked against the timer's power of the same cycles
# The typical corner keeps the heaviest cycles, and the fast corner takes the same cycles. Where a check fails,
# the charges are kept as events.failed.npz beside the report.
dynamic_events = $(PYTHON) scripts/dynamic_current.py events --netlist $(POWER_NETLIST) \
  $(addprefix --liberty ,$(DYNAMIC_LIBERTY_$(2))) --def $(POWER_DEF) --spef $(DYNAMIC_SPEF_$(2)) --sdc $(FUNC_SDC) \
  --pin-timing $(DYNAMIC)/timing_$(2)/pins.tsv --scope $(GLITCH_SCOPE) --vcd $(DYNAMIC)/$(1)_$(2).vcd \
  --candidates $(DYNAMIC)/selection/$(1).json --corner $(2) --workload $(dynamic_case_$(1)) --edge-ps $(DYNAMIC_EDGE_PS) \
  --openroad "$(DYNAMIC_TIMER)" $(3)

define dynamic_case
$$(DYNAMIC)/$$(dynamic_case_$(1))_$(2)/events.npz: $$(DYNAMIC)/$(1)_$(2).vcd $$(DYNAMIC)/timing_$(2)/pins.tsv \
  $(if $(filter fast,$(2)),$$(DYNAMIC)/$$(dynamic_case_$(1))_typical/events.npz) scripts/dynamic_current.py \
  scripts/dynamic_current.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	$$(call dynamic_events,$(1),$(2),$(if $(filter fast,$(2)),--cycles-from $$(DYNAMIC)/$$(dynamic_case_$(1))_typical/cycles.json) \
	  --out $$(@D) $$(DYNAMIC_FLAGS)) > $$(@D)/events.log 2>&1; status=$$$$?; cat $$(@D)/events.rpt 2>/dev/null \
	  || tail -5 $$(@D)/events.log; test $$$$status -eq 0 || { mv -f $$@ $$(@D)/events.failed.npz 2>/dev/null; exit 1; }

endef
$(foreach run,$(DYNAMIC_RUNS),$(foreach corner,$(DYNAMIC_CORNERS),$(eval $(call dynamic_case,$(run),$(corner)))))
DYNAMIC_FLAGS ?=

DYNAMIC_EVENTS := $(foreach run,$(DYNAMIC_RUNS),$(foreach corner,$(DYNAMIC_CORNERS),$(DYNAMIC)/$(dynamic_case_$(run))_$(corner)/events.npz))

# The peak check on a bad input
# The kept virus cycles without delays put every event at the port's clock edge, and the check must fail there.
$(DYNAMIC)/virus_zero.vcd: $(DYNAMIC)/virus_typical/events.npz $(GLITCH)/files.f tb/dynamic_dump.sv
	@rm -f $@
	$(check_sim) $(call glitch_bench,virus) $(call check_sim_dump,$(call dynamic_field,$(DYNAMIC)/virus_typical/cycles.json,dump_end_ps)) \
	  +dump_file=$@ +dump_starts_ps=$(call dynamic_field,$(DYNAMIC)/virus_typical/cycles.json,dump_starts_ps) \
	  +dump_length_ps=$(call dynamic_field,$(DYNAMIC)/virus_typical/cycles.json,dump_length_ps) tb/dynamic_dump.sv \
	  > $(@:.vcd=.log) 2>&1 || test $$? -eq $(check_sim_dump_stopped)
	@! $(call check_sim_errors,$(@:.vcd=.log)) && grep -q "^DUMP DONE" $(@:.vcd=.log) && test -s $@ \
	  || { tail -20 $(@:.vcd=.log); rm -f $@; exit 1; }

$(DYNAMIC)/virus_zero/events.rpt: $(DYNAMIC)/virus_zero.vcd
	@mkdir -p $(@D)
	@rm -f $@
	$(call dynamic_events,virus,typical,--cycles-from $(DYNAMIC)/virus_typical/cycles.json --peak-only --unknown-limit 1 \
	  --vcd $< --out $(@D)) > $(@D)/events.log 2>&1; test $$? -eq 1 && grep -q "outside the clock arrivals" $(@D)/events.rpt \
	  || { tail -20 $(@D)/events.log; echo "the run without delays did not fail the peak check, as it must"; rm -f $@; exit 1; }
	@grep -A8 "^Peaks" $@

.PHONY: ir-dynamic-current
ir-dynamic-current: $(DYNAMIC_EVENTS) $(DYNAMIC)/virus_zero/events.rpt

# Solver networks of both rails, on the layout that is judged
# The grid analysis writes each rail's network only after a solve of its own, whose default currents are not
# used: the transient solve injects the currents in time.
IR_DYNAMIC := $(DYNAMIC)
IR_DYNAMIC_MAPS ?= doc/ir
IR_DYNAMIC_CASES := virus_typical virus_fast sustained_typical sustained_fast
IR_DYNAMIC_CAPACITANCE := $(CHECKS)/capacitance/capacitance.csv
IR_DYNAMIC_PYTHON ?= /usr/bin/python3
IR_DYNAMIC_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
IR_DYNAMIC_NETWORK := $(IR_DYNAMIC)/network/VDD.sp $(IR_DYNAMIC)/network/VSS.sp
IR_DYNAMIC_MODEL := $(BUILD)/views/$(DESIGN)_power_model.txt
ir_dynamic_run = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(IR_DYNAMIC_PYTHON) scripts/ir_dynamic.py
ir_dynamic_inputs = --def $(POWER_DEF) --lef $(IR_DYNAMIC_LEFS) --network $(IR_DYNAMIC_NETWORK) \
  --capacitance $(IR_DYNAMIC_CAPACITANCE)

$(IR_DYNAMIC_NETWORK) &: glitch-inputs scripts/ir_dynamic.tcl
	@mkdir -p $(IR_DYNAMIC)/network
	@if $(call glitch_stale,$(IR_DYNAMIC)/network/VSS.sp,$(POWER_DEF) scripts/ir_dynamic.tcl); then \
	  echo "writing the networks of $(POWER_DEF)"; \
	  IR_DEF=$(POWER_DEF) IR_OUT=$(IR_DYNAMIC)/network openroad -threads 1 -no_init -exit scripts/ir_dynamic.tcl \
	    > $(IR_DYNAMIC)/network/network.log 2>&1 || { tail -20 $(IR_DYNAMIC)/network/network.log; exit 1; }; \
	  ! grep -E "^\[(ERROR|WARNING) (PSM|ORD|ODB)-" $(IR_DYNAMIC)/network/network.log \
	    || { echo "ir-dynamic: the network session reported the lines above"; exit 1; }; \
	  for file in $(IR_DYNAMIC_NETWORK); do grep -qx .END $$file \
	    || { echo "ir-dynamic: $$file was not written to its end"; exit 1; }; done; \
	fi

# Cell capacitance and decap by region
$(IR_DYNAMIC_CAPACITANCE): spice/cell_capacitance.py $(wildcard spice/*.cir)
	$(MAKE) --no-print-directory cell-capacitance

decap-report: $(IR_DYNAMIC_CAPACITANCE) glitch-inputs scripts/decap_report.py scripts/ir_regions.py
	@mkdir -p $(IR_DYNAMIC)
	$(PYTHON) scripts/decap_report.py --def $(POWER_DEF) --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --capacitance $(IR_DYNAMIC_CAPACITANCE) --out $(IR_DYNAMIC)/decap_regions.csv

# One solve a case, with and without the decap cells
# The virus is judged at 1.25 times its current, and its typical case also runs at half the time step.
define ir_dynamic_solve
$$(IR_DYNAMIC)/$(1)_$(2)_decap.json: $$(IR_DYNAMIC)/$(1)/events.npz $$(IR_DYNAMIC_NETWORK) $$(IR_DYNAMIC_CAPACITANCE) \
  scripts/ir_dynamic.py scripts/ir_regions.py
	$$(ir_dynamic_run) solve $$(ir_dynamic_inputs) --events $$< --case $(1) --decap $(2) \
	  $$(if $$(filter virus_typical_with,$(1)_$(2)),--halve) --out $$(IR_DYNAMIC) > $$(IR_DYNAMIC)/$(1)_$(2)_decap.log 2>&1; \
	  status=$$$$?; tail -16 $$(IR_DYNAMIC)/$(1)_$(2)_decap.log; exit $$$$status

endef
$(foreach case,$(IR_DYNAMIC_CASES),$(foreach decap,with without,$(eval $(call ir_dynamic_solve,$(case),$(decap)))))

IR_DYNAMIC_SOLVES := $(foreach case,$(IR_DYNAMIC_CASES),$(IR_DYNAMIC)/$(case)_with_decap.json $(IR_DYNAMIC)/$(case)_without_decap.json)

.PHONY: decap-report ir-dynamic-solves ir-dynamic-proofs ir-dynamic-split ir-dynamic
ir-dynamic-solves: $(IR_DYNAMIC_SOLVES)

# Where the drop is taken
# Each layer's share of the effective drop at the worst cell of the block and of each region, at the bin of
# that cell's peak (static, without the decap), from the same networks and events as the solves.
IR_SPLIT_CASES := virus_typical virus_fast
ir_split_lefs = $(filter %.lef,$(IR_DYNAMIC_LEFS))
ir-dynamic-split: $(foreach case,$(IR_SPLIT_CASES),$(IR_DYNAMIC)/$(case)_split.json)

$(IR_DYNAMIC)/%_split.json: $(IR_DYNAMIC)/%_with_decap.json $(IR_DYNAMIC)/%/events.npz $(IR_DYNAMIC_NETWORK) \
  scripts/ir_attribution.py scripts/ir_dynamic.py
	OMP_NUM_THREADS=1 $(IR_DYNAMIC_PYTHON) scripts/ir_attribution.py --def $(POWER_DEF) --lef $(ir_split_lefs) \
	  --network $(IR_DYNAMIC_NETWORK) --events $(IR_DYNAMIC)/$*/events.npz --result $< --out $@.new \
	  > $(IR_DYNAMIC)/$*_split.log 2>&1 || { tail -20 $(IR_DYNAMIC)/$*_split.log; exit 1; }
	@mv $@.new $@; grep -E "^worst|^ir-attribution" $(IR_DYNAMIC)/$*_split.log

ir-dynamic-proofs: $(IR_DYNAMIC_NETWORK) $(IR_DYNAMIC)/virus_typical/events.npz $(IR_DYNAMIC_CAPACITANCE) scripts/ir_dynamic.py
	$(ir_dynamic_run) prove $(ir_dynamic_inputs) --events $(IR_DYNAMIC)/virus_typical/events.npz \
	  --out $(IR_DYNAMIC)/proofs

# The currents first, with the simulations four at a time, then the eight solves three at a time. Every part
# runs even after a failure, and the target fails if any did.
ir-dynamic:
	@mkdir -p $(IR_DYNAMIC)
	@status=0; \
	$(MAKE) --no-print-directory -j4 ir-dynamic-current || status=1; \
	$(MAKE) --no-print-directory decap-report || status=1; \
	$(MAKE) --no-print-directory -j3 -k ir-dynamic-solves || status=1; \
	$(MAKE) --no-print-directory ir-dynamic-proofs || status=1; \
	$(MAKE) --no-print-directory -j2 ir-dynamic-split || status=1; \
	$(ir_dynamic_run) report --results $(IR_DYNAMIC) --def $(POWER_DEF) --maps $(IR_DYNAMIC_MAPS) \
	  --model $(IR_DYNAMIC_MODEL) > $(IR_DYNAMIC)/report.rpt || status=1; cat $(IR_DYNAMIC)/report.rpt; \
	$(PYTHON) scripts/check_power_model.py $(IR_DYNAMIC_MODEL) || status=1; \
	$(PYTHON) scripts/charge_budget.py --def $(POWER_DEF) --results $(IR_DYNAMIC) --cases $(IR_DYNAMIC_CASES) \
	  --out $(IR_DYNAMIC)/charge_budget.csv || status=1; \
	exit $$status
