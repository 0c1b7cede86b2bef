# Wire parasitics of the estimates against the extracted layout

# The layout and its extraction are those of the layout checks, and a missing
# one is left to the script to report, so that neither target starts the flow.
PARASITICS_DIR ?= build/parasitics
PARASITICS_LIMIT ?= 0.2
PARASITICS_ENDPOINTS ?= 100

# Sessions of the correlation, as name:parasitics:estimate, the reference first
PARASITICS_SESSIONS := extracted:extract:- \
  platform_placement:$(PLATFORM_DIR)/setRC.tcl:placement calibrated_placement:flow/parasitics.tcl:placement \
  platform_global_route:$(PLATFORM_DIR)/setRC.tcl:global_routing calibrated_global_route:flow/parasitics.tcl:global_routing

.PHONY: calibrate parasitics-correlation

# Fit the estimates to the slow extraction and write flow/parasitics.tcl
calibrate:
	@mkdir -p $(PARASITICS_DIR)
	PARASITICS_TASK=fit PARASITICS_LAYOUT=$(CHECK_LAYOUT) PARASITICS_SPEF=$(CHECK_SPEF_DIR)/slow.spef \
	  PARASITICS_WORK=$(PARASITICS_DIR) PARASITICS_REPORT=$(PARASITICS_DIR)/calibration.txt \
	  PARASITICS_OUT=flow/parasitics.tcl \
	  openroad -no_init -no_splash -exit scripts/calibrate_parasitics.tcl 2>&1 | tee $(PARASITICS_DIR)/calibrate.log

# Time the worst setup endpoints with the extraction and with each estimate, three sessions at a time
# Each session writes its own table, and the comparison judges them all, so a
# session that stops is seen there.
parasitics-correlation:
	@rm -rf $(PARASITICS_DIR)/correlation && mkdir -p $(PARASITICS_DIR)/correlation
	@printf '%s\n' $(PARASITICS_SESSIONS) | tr : ' ' | \
	  xargs -P 3 -L 1 sh -c 'echo "Session $$0 started"; \
	    PARASITICS_TASK=time PARASITICS_SOURCE=$$1 PARASITICS_ESTIMATE=$$2 PARASITICS_LAYOUT=$(CHECK_LAYOUT) \
	    PARASITICS_SPEF=$(CHECK_SPEF_DIR)/slow.spef PARASITICS_OUT=$(PARASITICS_DIR)/correlation/$$0.txt \
	    openroad -no_init -no_splash -exit scripts/calibrate_parasitics.tcl > $(PARASITICS_DIR)/correlation/$$0.log 2>&1; \
	    status=$$?; echo "Session $$0 ended with status $$status"; [ $$status -eq 0 ] || tail -3 $(PARASITICS_DIR)/correlation/$$0.log' || true
	@tclsh scripts/calibrate_parasitics.tcl $(PARASITICS_LIMIT) $(PARASITICS_ENDPOINTS) \
	  $(foreach session,$(PARASITICS_SESSIONS),$(PARASITICS_DIR)/correlation/$(firstword $(subst :, ,$(session))).txt) \
	  | tee $(PARASITICS_DIR)/correlation.txt
