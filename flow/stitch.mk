# Gabbro-MRP scan chains and the shift simulation

.PHONY: stitch check-scan check-scan-bad check-scan-final check-scan-final-bad check-chains check-chains-bad
OWN_CHECKS += check-scan check-scan-bad check-scan-final check-scan-final-bad check-chains check-chains-bad

# Stage
stitch: $(BUILD)/7_stitch.odb

$(BUILD)/7_stitch.stamp: $(BUILD)/6_place.odb FORCE
	@$(STAMP) $@ "" flow/stitch.tcl $(SETTINGS) $(SDC) $(wildcard constraints/electrical.sdc) $<

$(BUILD)/7_stitch.v $(BUILD)/reports/7_scan_chains.txt: $(BUILD)/7_stitch.odb ;

# Shift simulation, on the stitched netlist unless another is named
SCAN_NETLIST ?= $(BUILD)/7_stitch.v
SCAN_CHAIN_LIST ?= $(BUILD)/reports/7_scan_chains.txt

check-scan: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	tests/scan/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) build/scan/good

# Pass only when the simulation catches two swapped chain links
check-scan-bad: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	@mkdir -p build/scan
	@if tests/scan/scan_shift.sh --swap tests/cases/scan_swapped_links.txt \
	    $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) build/scan/bad 2>&1 | tee build/scan/bad.log; then \
	  echo "check-scan-bad: FAIL, the shift simulation passed on swapped links"; exit 1; \
	elif ! grep -q '^SCAN FAIL chain' build/scan/bad.log; then \
	  echo "check-scan-bad: FAIL, the shift simulation stopped without a chain mismatch"; exit 1; \
	else \
	  echo "check-scan-bad: PASS, the swapped links were caught"; \
	fi

# Shift simulation of the delivered netlist
# The clock tree, hold buffers and ECO edits come after the stitch, so the
# chains are shifted again on the netlist that make handoff writes from the
# final layout, against the stitched chain list.
SCAN_FINAL_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN).v

check-scan-final: $(SCAN_FINAL_NETLIST) $(SCAN_CHAIN_LIST)
	tests/scan/scan_shift.sh $(SCAN_FINAL_NETLIST) $(SCAN_CHAIN_LIST) build/scan/final

# Pass only when the simulation of that netlist catches two swapped links, one
# of them behind a lockup latch
check-scan-final-bad: $(SCAN_FINAL_NETLIST) $(SCAN_CHAIN_LIST)
	tests/checks/expect_fail.sh '^SCAN FAIL chain [0-9]+ (flop|bit)' -- \
	  tests/scan/scan_shift.sh --swap tests/cases/scan_final_swapped_links.txt \
	  $(SCAN_FINAL_NETLIST) $(SCAN_CHAIN_LIST) build/scan/final_bad

# Chain part of the floorplan check on the stitched database
check-chains: $(BUILD)/7_stitch.odb $(BUILD)/reports/7_scan_chains.txt
	openroad -python -no_splash -exit scripts/check_floorplan.py --start $(BUILD)/3_scan.odb \
	  $(BUILD)/7_stitch.odb flow/settings.tcl --chains $(BUILD)/reports/7_scan_chains.txt

# Pass only when the floorplan check finds the swapped links in the database
check-chains-bad: $(BUILD)/7_stitch.odb $(BUILD)/reports/7_scan_chains.txt
	@mkdir -p build/scan
	openroad -no_init -no_splash -exit tests/cases/scan_bad_chains.tcl
	@if openroad -python -no_splash -exit scripts/check_floorplan.py --start $(BUILD)/3_scan.odb \
	    build/scan/bad_chains/7_stitch.odb flow/settings.tcl --chains $(BUILD)/reports/7_scan_chains.txt \
	    2>&1 | tee build/scan/bad_chains.log; then \
	  echo "check-chains-bad: FAIL, the floorplan check passed on swapped links"; exit 1; \
	elif ! grep -q '^FAIL scan chains: .*differs from the list' build/scan/bad_chains.log; then \
	  echo "check-chains-bad: FAIL, the floorplan check failed without naming the swapped links"; exit 1; \
	else \
	  echo "check-chains-bad: PASS, the swapped links were caught"; \
	fi
