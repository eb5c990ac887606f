# ======================================================================
# checks.mk
# Four-state reset and scan shift simulations
# ======================================================================

BUILD  ?= build/flow
CHECKS := build/checks

.PHONY: fourstate scan-sim

# ======================================================================
# Four-state reset simulation of the RTL
# ======================================================================

FOURSTATE_INPUTS := $(wildcard design.json rtl/*.sv) tests/fourstate/fourstate_tb.sv scripts/fourstate.sh

fourstate: $(CHECKS)/fourstate.pass

$(CHECKS)/fourstate.pass: $(FOURSTATE_INPUTS)
	@rm -f $@
	FOURSTATE_DIR=$(CHECKS)/fourstate scripts/fourstate.sh
	@touch $@

# ======================================================================
# Scan shift through every chain
# ======================================================================

# The stitched database by default. A later one (SCAN_DB=build/flow/final.odb)
# is checked against the same chain report.
SCAN_DB     ?= $(BUILD)/stitch.odb
SCAN_INPUTS := tests/scan/scan_tb.sv tests/scan/scan_chains.py scripts/scan_shift.sh \
               tb/tbaq_tb_fault_pkg.sv tb/cells/sg13g2_slgcp_1.v $(wildcard tb/models/*.sv)

SCAN_STAGE  := $(basename $(notdir $(SCAN_DB)))

scan-sim: $(CHECKS)/scan_$(SCAN_STAGE).pass

$(CHECKS)/scan_$(SCAN_STAGE).pass: $(SCAN_DB) $(SCAN_INPUTS)
	@rm -f $@
	SCAN_DIR=$(CHECKS)/scan_$(SCAN_STAGE) SCAN_REPORT=$(BUILD)/reports/scan_chains.txt scripts/scan_shift.sh $(SCAN_DB)
	@touch $@
