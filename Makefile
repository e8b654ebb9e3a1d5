# Mezereon-XCORR build: synthesis and layout of the flat block

include tools/tools.mk

DESIGN := xcorr
BUILD ?= build/$(DESIGN)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PYTHON ?= python3

# Sources
# RTL_PACKAGE may name a copy of the package, to size a trial build with another LANES.
RTL_PACKAGE ?= rtl/xcorr_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out rtl/xcorr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/xcorr_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(LAYOUT_HOOKS) $(SDC_FILES)

export PLATFORM_DIR SRAM_DIR
export DESIGN_TOP := $(DESIGN)

.PHONY: all synth scan floorplan pins pdn place picture check-floorplan lane-placement lane-slack cts route final gds views clocks timing stage-timing overflow final-picture signoff drc-full fill-frozen test clean FORCE
all: gds views

# Content hashes
# Each stage keeps a hash of its inputs and is redone only when that hash changes, so a touched but
# unchanged file, or a rebuilt checkpoint with the same content, costs nothing.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call hash_inputs,$(SYNTH_VERSION) $(SYNTH_THREADS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	SYNTH_DIR=$(@D) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(run_synth) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(PYTHON) scripts/cell_count.py $(@D)/cells.rpt > $(@D)/count.rpt
	@cat $(@D)/count.rpt

# Layout stages
# Each stage reads the checkpoint of the one before and writes its own, as ODB for the next stage and as
# DEF for pictures and checks.
layout_stage = STAGE_DIR=$(@D) SDC_FILE=$(FUNC_SDC) $(1) $(run_layout) flow/$(2).tcl > $(@D)/$(2).log 2>&1 \
	|| (tail -20 $(@D)/$(2).log; exit 1)

scan: $(BUILD)/scan/$(DESIGN).odb

$(BUILD)/scan/inputs.sha: $(BUILD)/synth/$(DESIGN).v flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call hash_inputs,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(call layout_stage,NETLIST=$(BUILD)/synth/$(DESIGN).v,scan)

define stage_rules
$(1): $$(BUILD)/$(1)/$$(DESIGN).odb

$$(BUILD)/$(1)/inputs.sha: $$(BUILD)/$(2)/$$(DESIGN).odb flow/$(1).tcl $$(FLOW_COMMON) FORCE
	$$(call hash_inputs,$$(LAYOUT_VERSION) $$(LAYOUT_THREADS))

$$(BUILD)/$(1)/$$(DESIGN).odb: $$(BUILD)/$(1)/inputs.sha
	$$(call layout_stage,STAGE_INPUT=$$(BUILD)/$(2)/$$(DESIGN).odb,$(1))
endef

$(eval $(call stage_rules,floorplan,scan))
$(eval $(call stage_rules,pins,floorplan))
$(eval $(call stage_rules,pdn,pins))
$(eval $(call stage_rules,place,pdn))

# Placement also stitches the scan chains.
$(BUILD)/place/inputs.sha: flow/stitch.tcl

# The floorplan target takes the die through pins and power grid.
floorplan: pdn

# Picture of the placed layout
# Drawn large, so that the cells show, then scaled down.
picture: $(BUILD)/place/$(DESIGN).png

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_PNG=$(@D)/full.png PICTURE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(LAYOUT_THREADS) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1
	convert $(@D)/full.png -resize 800x -colors 64 $@
	@test $$(stat -c %s $@) -lt 204800 || (echo "$@ is 200 kB or more"; exit 1)

place: picture

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).def flow/settings.tcl \
	  --start $(BUILD)/floorplan/$(DESIGN).def

# Lane groups against the ring and store macros
# Where each group's cells landed, the spread of each group and the register distances along the data flow,
# with a picture of the groups in their own colours.
LANE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

lane-placement: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/lane_placement.py $(BUILD)/place/$(DESIGN).def $(addprefix --lef ,$(LANE_LEFS)) \
	  --picture $(BUILD)/place/lane_groups.png

# Clock trees, routing and the ECO round
$(eval $(call stage_rules,cts,place))
$(eval $(call stage_rules,route,cts))

# Every stage from the clock trees on times all modes, and routing extracts its detailed routes.
$(BUILD)/cts/inputs.sha $(BUILD)/route/inputs.sha: flow/modes.tcl
$(BUILD)/route/inputs.sha: flow/extract.tcl scripts/spef_scale.py

final: $(BUILD)/final/$(DESIGN).odb

$(BUILD)/final/inputs.sha: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl flow/fill.tcl scripts/decap_sites.py flow/extract.tcl flow/modes.tcl \
  flow/spef.tcl scripts/spef_scale.py $(FLOW_COMMON) FORCE
	$(call hash_inputs,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call layout_stage,STAGE_INPUT=$(BUILD)/route/$(DESIGN).odb LAYOUT_THREADS=$(LAYOUT_THREADS),eco)

# GDS
# The final DEF is streamed with the layouts of the kit's cells and macros. The LEFs are named in full,
# because the platform's technology file finds them relative to the DEF's folder.
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $(BUILD)/final/$(DESIGN).def $@ --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --layer-map $(PLATFORM_DIR)/sg13g2.map \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@tail -1 $(@D)/gds.log

# Hand-off views
include views.mk

# Clock figures
# Insertion delay, skew, macro clock lead and clock-pin slew of the final layout, in every mode at every
# corner, on the extracted parasitics of the views. Any figure over its limit fails the target.
CLOCK_MODES := func shift bist

clocks: views
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  CLOCK_DB=$(BUILD)/final/$(DESIGN).odb CLOCK_SPEF=$(BUILD)/views/$(DESIGN)_$$corner.spef CLOCK_MODE=$$mode \
	  CLOCK_CORNER=$$corner $(run_layout) scripts/clock_report.tcl > $(BUILD)/views/clocks_$${mode}_$$corner.log 2>&1 \
	  || status=1; grep -E '^(PASS|FAIL|INFO)' $(BUILD)/views/clocks_$${mode}_$$corner.log; done; done; exit $$status

# Timing by mode and corner
# Worst setup and hold slack of the final layout in every mode at every corner, on the views' parasitics,
# which carry sign-off's capacitance scaling. Where the sign-off report of the same layout exists
# (SIGNOFF_REPORT), the table sets sign-off's figures beside the flow's.
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
TIMING_LOGS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/timing_$(mode)_$(corner).log))

timing: $(TIMING_LOGS) scripts/timing_table.py
	$(PYTHON) scripts/timing_table.py $(TIMING_LOGS) $(if $(wildcard $(SIGNOFF_REPORT)),--signoff $(SIGNOFF_REPORT))

define timing_rule
$$(BUILD)/views/timing_$(1)_$(2).log: $$(BUILD)/final/$$(DESIGN).odb $$(BUILD)/views/$$(DESIGN)_$(2).spef scripts/timing_report.tcl $$(SDC_FILES)
	TIMING_DB=$$(BUILD)/final/$$(DESIGN).odb TIMING_SPEF=$$(BUILD)/views/$$(DESIGN)_$(2).spef TIMING_MODE=$(1) \
	  TIMING_CORNER=$(2) $$(run_layout) scripts/timing_report.tcl > $$@.new 2>&1 || (tail -20 $$@.new; exit 1)
	mv $$@.new $$@
endef
$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_rule,$(mode),$(corner)))))

# Slack of the lane groups' data paths on the final layout, by path class
lane-slack: $(BUILD)/final/$(DESIGN).odb $(BUILD)/views/$(DESIGN)_slow.spef scripts/lane_slack.tcl
	LANE_DB=$(BUILD)/final/$(DESIGN).odb LANE_SPEF=$(BUILD)/views/$(DESIGN)_slow.spef \
	  $(run_layout) scripts/lane_slack.tcl > $(BUILD)/views/lane_slack.log 2>&1 || (tail -20 $(BUILD)/views/lane_slack.log; exit 1)
	@grep '^SLACK' $(BUILD)/views/lane_slack.log

# Stage timing against sign-off
# Each stage from the clock trees on writes its worst setup and hold slack by mode and corner, over all paths and
# over the port paths, as its own timer sees them. The table sets them beside sign-off's timing of the finished
# layout (its timing folder beside SIGNOFF_REPORT) and fails where a routed stage differs by over 30 ps.
STAGE_TIMING := $(BUILD)/cts/timing.rpt $(BUILD)/route/timing_global_route.rpt $(BUILD)/route/timing.rpt \
  $(BUILD)/final/timing_start.rpt $(BUILD)/final/timing_eco.rpt $(BUILD)/final/timing.rpt

stage-timing: $(BUILD)/final/$(DESIGN).odb scripts/stage_timing_table.py
	$(PYTHON) scripts/stage_timing_table.py $(STAGE_TIMING) --signoff $(dir $(SIGNOFF_REPORT))timing \
	  --routed eco final

# Global-route overflow by channel and region, from the routing stage's congestion report
overflow: $(BUILD)/route/$(DESIGN).odb
	$(PYTHON) scripts/overflow_by_region.py $(BUILD)/route/$(DESIGN).def $(BUILD)/route/congestion.rpt \
	  --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Picture of the routed layout
final-picture: $(BUILD)/final/$(DESIGN).png

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_PNG=$(@D)/full.png PICTURE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(LAYOUT_THREADS) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1
	convert $(@D)/full.png -resize 800x -colors 64 $@
	@test $$(stat -c %s $@) -lt 204800 || (echo "$@ is 200 kB or more"; exit 1)

# Sign-off
# The whole flow to GDS and views, the sign-off command, then the project's own checks. Every step runs even
# after a failure, and the target fails if any of them did. The views' power model comes from make ir-dynamic,
# which runs once a release after this, so the view check here checks it only if it is there and says so.
signoff: gds views final-picture
	@status=0; \
	signoff run signoff/xcorr.toml -j $(LAYOUT_THREADS) --record || status=1; \
	for target in fill-frozen clocks timing stage-timing check-views checks check-floorplan em-signal em-grid; do \
	  $(MAKE) --no-print-directory $$target POWER_MODEL_REQUIRED=0 || status=1; done; \
	exit $$status

# The kit's whole DRC deck
# The extra rules run on one core each and take over an hour at this size, so they run once a release,
# outside CI and make signoff. The check is the sign-off command's drc, on a configuration of its own that
# turns the extra rules on. Density is left to the chip, which fills the block's area.
drc-full: gds
	signoff run signoff/xcorr_drc.toml --only drc --out build/signoff/xcorr-drc -j $(LAYOUT_THREADS)

# Fill against plain fill
# The sign-off command's frozen check, on a configuration of its own, holds every cell, pin and wire of the
# decap-filled layout to the layout with plain fill only, which the fill stage writes first.
fill-frozen: gds
	signoff run signoff/xcorr_fill.toml --only frozen --out build/signoff/xcorr-fill -j $(LAYOUT_THREADS)

# Tests
# CI runs this: model tests, the bench through the sign-off command, the flow to placement and its checks.
test:
	bash scripts/test.sh

clean:
	rm -rf $(BUILD)

# Netlist checks: scan shift and capture, reset, BIST, equivalence, static IR, TopMetal2 spacing
include checks.mk

# Register switching of the power virus against random data and the workload
include activity.mk

# Glitch power by timed simulation, once a release
include glitch.mk

# Dynamic supply drop from timed simulation, once a release
include dynamic.mk
