# Hand-off views of the final layout

VIEWS := $(BUILD)/views
VIEW_DB := $(BUILD)/final/$(DESIGN).odb
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift bist
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_LAYOUT := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/$(corner).spef)

.PHONY: views check-views
views: $(VIEWS)/$(DESIGN).gds $(VIEW_LAYOUT) $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_PARASITICS) $(VIEW_CONSTRAINTS)

view_session = VIEW_DIR=$(VIEWS) VIEW_DB=$(VIEW_DB) $(1) $(run_layout) flow/views.tcl > $(VIEWS)/$(2).log 2>&1 \
  || (tail -20 $(VIEWS)/$(2).log; exit 1)

# GDS
# The merged GDS of the final stage, linked so that the views folder holds the whole hand-off.
$(VIEWS)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	ln -f $< $@

# Abstract and netlists
$(VIEW_LAYOUT) &: $(VIEW_DB) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call view_session,VIEW_STEP=layout VIEW_CORNER=typical,layout)

# Parasitics
# One extraction of the routed DEF serves every corner, with the capacitance scaled as sign-off scales it.
$(VIEW_SPEF) &: $(BUILD)/final/$(DESIGN).def flow/spef.tcl flow/extract.tcl
	@mkdir -p $(VIEWS)/spef
	SPEF_DEF=$(BUILD)/final/$(DESIGN).def SPEF_DIR=$(VIEWS)/spef openroad -threads $(LAYOUT_THREADS) -no_init -exit \
	  flow/spef.tcl > $(VIEWS)/spef.log 2>&1 || (tail -20 $(VIEWS)/spef.log; exit 1)

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/spef/%.spef
	ln -f $< $@

# Timing models
# Each corner's model is made in a session of its own, from a copy of the functional constraints without
# set_driving_cell, which would count the outside driver into every arc. The session also writes the port
# timing that the view check compares with the model.
MODEL_SDC_DIR := $(VIEWS)/model_sdc

$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/ports_%.rpt: $(VIEW_DB) $(VIEWS)/spef/%.spef flow/views.tcl \
  $(addprefix $(MODEL_SDC_DIR)/,$(notdir $(SDC_FILES)))
	$(call view_session,VIEW_STEP=model VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC_DIR)/$(notdir $(FUNC_SDC)),model_$*)

# Constraints by mode
# Each mode's constraints are read unchanged at the typical corner and written out as the timer holds them.
$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(SDC_FILES) $(VIEW_DB) $(VIEWS)/spef/typical.spef flow/views.tcl
	$(call view_session,VIEW_STEP=constraints VIEW_CORNER=typical VIEW_MODE=$* VIEW_SDC=$<,constraints_$*)

# View check
# The block power model is written by make ir-dynamic, which runs outside CI. CI therefore calls this with
# POWER_MODEL_REQUIRED=0, and the report then says in a line of its own that the model was not checked.
# Everywhere else a missing model fails.
POWER_MODEL_REQUIRED ?= 1

check-views: views scripts/check_views.py scripts/check_power_model.py
	@$(PYTHON) scripts/check_views.py $(VIEWS) --design $(DESIGN) --def $(BUILD)/final/$(DESIGN).def \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) > $(VIEWS)/check.rpt; status=$$?; \
	  cat $(VIEWS)/check.rpt; \
	if test -f $(IR_DYNAMIC_MODEL) -o "$(POWER_MODEL_REQUIRED)" = 1; then \
	  $(PYTHON) scripts/check_power_model.py $(IR_DYNAMIC_MODEL) > $(VIEWS)/power_model.rpt || status=1; \
	  cat $(VIEWS)/power_model.rpt; \
	else \
	  echo "power model: NOT CHECKED, make ir-dynamic writes $(IR_DYNAMIC_MODEL) outside CI" | tee $(VIEWS)/power_model.rpt; \
	fi; \
	exit $$status
