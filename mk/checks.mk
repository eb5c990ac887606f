# ======================================================================
# checks.mk
# Own simulations, layout checks and proofs
# ======================================================================

BUILD  ?= build/flow
CHECKS := build/checks

.PHONY: fourstate fourstate-final scan-sim grt-probe

# ======================================================================
# Four-state reset simulation of the RTL and of the final netlist
# ======================================================================

FOURSTATE_INPUTS := $(wildcard design.json rtl/*.sv) tests/fourstate/fourstate_tb.sv scripts/fourstate.sh

fourstate: $(CHECKS)/fourstate.pass

$(CHECKS)/fourstate.pass: $(FOURSTATE_INPUTS)
	@rm -f $@
	FOURSTATE_DIR=$(CHECKS)/fourstate scripts/fourstate.sh
	@touch $@

# The same bench on the final netlist, which make signoff runs. An RTL
# simulation resolves an unknown select to one branch, where the netlist
# carries the unknown on.
fourstate-final: $(CHECKS)/fourstate_final.pass

$(CHECKS)/fourstate_final.pass: $(BUILD)/final.odb tests/fourstate/fourstate_tb.sv scripts/fourstate.sh
	@rm -f $@
	FOURSTATE_DIR=$(CHECKS)/fourstate_final scripts/fourstate.sh $(BUILD)/final.v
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

# ======================================================================
# Global-router model of Metal5 over a buffer SRAM
# ======================================================================

# The flow's layer range (TopMetal1 on top with no capacity) must leave
# Metal5 over the macro open to every net and put no guide on TopMetal1.
# The probe with Metal5 on top is run for the record; it is expected to
# find Metal5 closed, which is why the flow takes TopMetal1 into its range.
grt-probe:
	@mkdir -p $(CHECKS)
	PROBE_TOP=TopMetal1 openroad -no_init -exit scripts/grt_macro_probe.tcl > $(CHECKS)/grt_probe_topmetal1.log 2>&1 \
		|| (tail -5 $(CHECKS)/grt_probe_topmetal1.log; exit 1)
	@grep -h "^PROBE" $(CHECKS)/grt_probe_topmetal1.log
	@PROBE_TOP=Metal5 openroad -no_init -exit scripts/grt_macro_probe.tcl > $(CHECKS)/grt_probe_metal5.log 2>&1; \
		grep -h "^PROBE" $(CHECKS)/grt_probe_metal5.log || (tail -5 $(CHECKS)/grt_probe_metal5.log; exit 1)

# ======================================================================
# No TopMetal2 in the GDS
# ======================================================================

# The check on the final GDS, and its run on a case with one TopMetal2 box
# in a child cell, where it must fail
.PHONY: check-topmetal2 topmetal2-selftest

check-topmetal2: $(BUILD)/final.gds
	klayout -zz -r scripts/check_no_topmetal2.py -rd gds=$(BUILD)/final.gds

topmetal2-selftest:
	@mkdir -p $(CHECKS)
	klayout -zz -r tests/cases/topmetal2_case.py -rd gds=$(CHECKS)/topmetal2_case.gds
	@out=$$(klayout -zz -r scripts/check_no_topmetal2.py -rd gds=$(CHECKS)/topmetal2_case.gds); rc=$$?; echo "$$out"; \
	if [ $$rc -ne 0 ] && echo "$$out" | grep -q "^TOPMETAL2 FAIL 1 shapes on layer 134"; then \
		echo "topmetal2-selftest: the check fails on the case, as it must"; \
	else echo "topmetal2-selftest: the check did not find the case's TopMetal2 box"; exit 1; fi

# ======================================================================
# Keep-out in the LEF abstract
# ======================================================================

# The abstract check's run on a case where it must fail: the placed
# database's abstract with every layer that the block uses drawn over the
# whole die, the keep-out included
.PHONY: abstract-selftest

abstract-selftest: $(BUILD)/place.odb
	@mkdir -p $(CHECKS)
	CASE_DB=$(BUILD)/place.odb CASE_LEF=$(CHECKS)/abstract_case.lef openroad -no_init -exit tests/cases/abstract_case.tcl \
		> $(CHECKS)/abstract_case.log 2>&1 || (tail -5 $(CHECKS)/abstract_case.log; exit 1)
	@out=$$(CHECK_DB=$(BUILD)/place.odb CHECK_LEF=$(CHECKS)/abstract_case.lef openroad -no_init -exit scripts/check_abstract.tcl 2>&1); \
	rc=$$?; echo "$$out" | grep "^FAIL\|CHECK"; \
	if [ $$rc -ne 0 ] && echo "$$out" | grep -q "^FAIL  keepout_abstract"; then \
		echo "abstract-selftest: the check fails on the case, as it must"; \
	else echo "abstract-selftest: the check did not find the case's obstructions in the keep-out"; exit 1; fi

# ======================================================================
# Scan arcs in the shift-mode timing views
# ======================================================================

# The stitched database's functional and shift views at the slow corner,
# with ideal wires, written by flow/views.tcl as it writes the final ones.
# The check must pass on the shift view and fail on the functional view,
# which holds the scan controls by case analysis. make views runs the same
# check on the final shift views of every corner.
.PHONY: check-views

STITCH_VIEWS := $(BUILD)/stitch_views

check-views: $(BUILD)/stitch.odb flow/views.tcl scripts/check_views.py $(SDC)
	$(call run,stitch_view_func,env VIEW=func VIEW_CORNER=slow VIEW_DB=$(BUILD_DIR)/stitch.odb \
		VIEW_DIR=$(BUILD_DIR)/stitch_views VIEW_SPEF= $(OPENROAD) flow/views.tcl)
	$(call run,stitch_view_shift,env VIEW=shift VIEW_CORNER=slow VIEW_DB=$(BUILD_DIR)/stitch.odb \
		VIEW_DIR=$(BUILD_DIR)/stitch_views VIEW_SPEF= $(OPENROAD) flow/views.tcl)
	python3 scripts/check_views.py $(STITCH_VIEWS)/tbaq_shift_slow.lib
	@out=$$(python3 scripts/check_views.py $(STITCH_VIEWS)/tbaq_slow.lib 2>&1); rc=$$?; echo "$$out" | head -4; \
	if [ $$rc -ne 0 ] && echo "$$out" | grep -q "scan_in\[0\]: no setup or recovery check"; then \
		echo "check-views: the check fails on the functional view, as it must"; \
	else echo "check-views: the check did not find the functional view's missing scan arcs"; exit 1; fi

# ======================================================================
# Kit DRC of the fill at macro and die edges
# ======================================================================

# The sign-off's DRC takes the kit's SRAMs as black boxes, so it cannot see
# fill too close to their inner shapes. scripts/check_fill.py cuts windows
# round every SRAM, the die and the keep-out, and runs the kit's main and
# extra rules on them with and without the fill. CI runs it on the placed
# block, streamed and filled as the final stage does, and on a case where
# it must fail; make signoff runs it on the final GDS.
.PHONY: fill-drc fill-drc-selftest check-fill

FILL_DRC_JOBS ?= 7
FILL_PLACE    := $(CHECKS)/fill_place

fill-drc: $(BUILD)/place.odb
	@mkdir -p $(FILL_PLACE)
	env AREAS_DB=$(BUILD_DIR)/place.odb AREAS_FILE=$(abspath $(FILL_PLACE))/areas.txt \
		$(OPENROAD) flow/fill_areas.tcl > $(FILL_PLACE)/areas.log 2>&1 || (tail -5 $(FILL_PLACE)/areas.log; exit 1)
	klayout -zz -r flow/gds.py -rd routed=$(BUILD_DIR)/place.def -rd gds=$(abspath $(FILL_PLACE))/unfilled.gds \
		-rd tech=$(KIT_TECH) -rd lefs="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" > $(FILL_PLACE)/gds.log 2>&1 \
		|| (tail -5 $(FILL_PLACE)/gds.log; exit 1)
	klayout -zz -r flow/fill.py -rd gds=$(FILL_PLACE)/unfilled.gds -rd filled=$(FILL_PLACE)/filled.gds \
		-rd areas=$(FILL_PLACE)/areas.txt > $(FILL_PLACE)/fill.log 2>&1 || (tail -5 $(FILL_PLACE)/fill.log; exit 1)
	python3 scripts/check_fill.py --gds $(FILL_PLACE)/filled.gds --areas $(FILL_PLACE)/areas.txt \
		--out $(FILL_PLACE)/drc --jobs $(FILL_DRC_JOBS)

fill-drc-selftest:
	@mkdir -p $(CHECKS)/fill_case
	klayout -zz -r tests/cases/fill_case.py -rd gds=$(CHECKS)/fill_case/case.gds -rd areas=$(CHECKS)/fill_case/areas.txt \
		-rd sram=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds
	@out=$$(python3 scripts/check_fill.py --gds $(CHECKS)/fill_case/case.gds --areas $(CHECKS)/fill_case/areas.txt \
		--out $(CHECKS)/fill_case/drc --jobs $(FILL_DRC_JOBS) 2>&1); rc=$$?; echo "$$out"; \
	if [ $$rc -ne 0 ] && echo "$$out" | grep -q "^FILL-DRC FAIL .* rules AFil.c AFil.d$$"; then \
		echo "fill-drc-selftest: the check fails on the case, as it must"; \
	else echo "fill-drc-selftest: the check did not find the case's AFil.c and AFil.d markers"; exit 1; fi

check-fill: $(BUILD)/final.gds
	python3 scripts/check_fill.py --gds $(BUILD)/final.gds --areas $(BUILD)/final_fill_areas.txt \
		--out $(CHECKS)/fill_final --jobs $(FILL_DRC_JOBS)

# ======================================================================
# Proofs on the BIST: the compare's region rule (review R24), and that the
# mutant check's survivor 91 changes only the SRAM buses of idle ports
# ======================================================================

.PHONY: formal formal-region formal-next-macro

FORMAL_RTL := rtl/tbaq_mbist_pkg.sv rtl/tbaq_mbist_pattern.sv rtl/tbaq_mbist_diag.sv

formal: formal-region formal-next-macro

formal-region: $(CHECKS)/formal_region.pass

$(CHECKS)/formal_region.pass: $(FORMAL_RTL) tests/formal/mbist_region_miter.sv scripts/formal_region.sh
	@rm -f $@
	FORMAL_DIR=$(CHECKS)/formal_region scripts/formal_region.sh
	@touch $@

formal-next-macro: $(CHECKS)/formal_next_macro.pass

$(CHECKS)/formal_next_macro.pass: $(FORMAL_RTL) rtl/tbaq_mbist_seq.sv rtl/tbaq_mbist.sv                                   tests/formal/mbist_next_macro_miter.sv scripts/formal_next_macro.sh
	@rm -f $@
	FORMAL_DIR=$(CHECKS)/formal_next_macro scripts/formal_next_macro.sh
	@touch $@
