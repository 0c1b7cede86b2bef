# Gabbro-MRP hand-off views

# Build the views of another layout into another folder, for example
# make handoff HANDOFF_LAYOUT=build/try/final.odb HANDOFF_DIR=build/try/handoff
HANDOFF_LAYOUT ?= $(BUILD)/final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_LAYOUT)).gds
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/%.spef)
HANDOFF_MODELS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).odb $(HANDOFF_DIR)/$(DESIGN).gds \
  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_powered.v $(HANDOFF_DIR)/$(DESIGN).lef \
  $(HANDOFF_SPEF) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc) $(HANDOFF_MODELS)
HANDOFF_TIMING := flow/handoff_timing.tcl scripts/layout_timing.tcl flow/kit.tcl constraints/electrical.sdc

# Sessions of one corner each read the layout and its parasitics
handoff_session = CHECK_LAYOUT=$(HANDOFF_LAYOUT) CHECK_PARASITICS=extract CHECK_SPEF_DIR=$(HANDOFF_DIR)/spef \
  CHECK_MODE=$(1) CHECK_CORNER=$(2) HANDOFF_OUT=$(3) \
  openroad -no_init -no_splash -exit flow/handoff_timing.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

.PHONY: handoff handoff-commit

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(DESIGN).odb: $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_powered.v $(HANDOFF_DIR)/$(DESIGN).lef &: $(HANDOFF_LAYOUT) flow/handoff_layout.tcl
	@mkdir -p $(@D)
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -no_init -no_splash -exit flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_DIR)/layout.log

# Extract once and scale to each corner
$(HANDOFF_SPEF) &: $(HANDOFF_LAYOUT) scripts/extract_corners.tcl
	@mkdir -p $(HANDOFF_DIR)/spef
	CHECK_LAYOUT=$(HANDOFF_LAYOUT) CHECK_SPEF_DIR=$(HANDOFF_DIR)/spef \
	  openroad -no_init -no_splash -exit scripts/extract_corners.tcl 2>&1 | tee $(HANDOFF_DIR)/spef/extract.log

# Constraints of each mode as read on the built tree, at the slow corner
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_SPEF) $(HANDOFF_TIMING) constraints/%.sdc
	$(call handoff_session,$*,slow,$@)
	@tail -1 $@.log

# Timing model of each corner, in the func mode
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SPEF) $(HANDOFF_TIMING) constraints/handoff_func.sdc constraints/func.sdc
	$(call handoff_session,handoff_func,$*,$@)
	@grep '^Forwarded clock\|^Wrote' $@.log

# Copy the models and the abstract into views/ to commit them
handoff-commit: $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p views
	cp $^ views/
