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

# Timing model against the block at each corner
# The block with its parasitics and the model in a wrapper are timed in
# sessions of their own, and every difference over the tolerance fails.
HANDOFF_TOLERANCE ?= 0.050
HANDOFF_COMPARE_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_COMPARE_MODELS ?= $(HANDOFF_DIR)
HANDOFF_COMPARE_DIR ?= $(HANDOFF_DIR)/compare

.PHONY: handoff-compare handoff-compare-bad
OWN_CHECKS += handoff-compare handoff-compare-bad

handoff-compare: $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	@rm -rf $(HANDOFF_COMPARE_DIR) && mkdir -p $(HANDOFF_COMPARE_DIR)
	@for corner in $(HANDOFF_COMPARE_CORNERS); do for side in block model; do echo $$side $$corner; done; done | \
	  xargs -P 3 -L 1 sh -c 'echo "Session $$0 $$1 started"; \
	    HANDOFF_SIDE=$$0 CHECK_CORNER=$$1 CHECK_OUT=$(HANDOFF_COMPARE_DIR)/$${0}_$$1.txt \
	    CHECK_LAYOUT=$(HANDOFF_LAYOUT) CHECK_PARASITICS=extract CHECK_SPEF_DIR=$(HANDOFF_DIR)/spef \
	    HANDOFF_MODEL=$(HANDOFF_COMPARE_MODELS)/$(DESIGN)_$$1.lib HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	    HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_func.sdc \
	    openroad -no_init -no_splash -exit flow/handoff_compare.tcl > $(HANDOFF_COMPARE_DIR)/$${0}_$$1.log 2>&1; \
	    echo "Session $$0 $$1 ended with status $$?"; grep "^Session" $(HANDOFF_COMPARE_DIR)/$${0}_$$1.log' || true
	@tclsh flow/handoff_compare.tcl $(HANDOFF_TOLERANCE) $(HANDOFF_COMPARE_DIR)/table.txt \
	  $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_COMPARE_DIR)/block_$(corner).txt $(HANDOFF_COMPARE_DIR)/model_$(corner).txt)

# Pass only when a model that asks 200 ps more setup at one port is caught
handoff-compare-bad: $(HANDOFF_DIR)/$(DESIGN)_slow.lib
	@mkdir -p $(HANDOFF_DIR)/bad_model
	tclsh tests/cases/handoff_late_model.tcl $< $(HANDOFF_DIR)/bad_model/$(DESIGN)_slow.lib
	tests/checks/expect_fail.sh '^FAIL slow ring port A setup clk_core at rmii_a_rxd\[0\]: model .* \+200 ps' -- \
	  $(MAKE) --no-print-directory handoff-compare HANDOFF_COMPARE_CORNERS=slow \
	  HANDOFF_COMPARE_MODELS=$(HANDOFF_DIR)/bad_model HANDOFF_COMPARE_DIR=$(HANDOFF_DIR)/bad_compare
