# ======================================================================
# Makefile
# Implementation flow of Tickhill-TBAQ by stage
# ======================================================================

# The thread count is pinned, because the placer, the tree builder and the
# routers give the same result again only at the same count. Every stage
# runs with eight. Per-stage counts set as target variables reached the
# stages that a target rebuilt on its way, so the counts, and with them the
# results, depended on which target was made first (signoff_5 ran every
# stage with eight, signoff_3 its early stages with four).
THREADS ?= 8
BUILD    ?= build/flow
LOGS     := $(BUILD)/logs
PDK_ROOT ?= /opt/pdk

export PDK_ROOT
export THREADS
export BUILD_DIR = $(abspath $(BUILD))

# Yosys's ABC stalls in a long temporary path
export TMPDIR = /tmp

OPENROAD := openroad -no_init -exit
YOSYS    := yosys -c

RTL      := $(wildcard design.json rtl/*.sv)
SETTINGS := flow/settings.tcl flow/load.tcl flow/rc.tcl
SDC      := $(wildcard constraints/*.sdc)

# Run a tool into its log, and show the end of the log when it fails
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

.PHONY: all synth scan floorplan pdn place stitch spares cts groute droute eco eco_spares final views image images \
        check-floorplan check-scan check-spares check-final early ci-flow clean-flow signoff final-spares-map

all: place

# Content stamps. A fresh checkout gives every source a new date, so a
# stage depends on a digest of its sources and reruns only when their
# content changes.
STAMPS := $(BUILD)/stamps

SOURCES_synth     := $(RTL) flow/synth.tcl flow/settings.tcl
SOURCES_scan      := flow/scan.tcl $(SETTINGS) $(SDC)
SOURCES_floorplan := flow/floorplan.tcl $(SETTINGS)
SOURCES_pdn       := flow/pdn.tcl $(SETTINGS)
SOURCES_place     := flow/place.tcl flow/report.tcl $(SETTINGS)
SOURCES_stitch    := flow/stitch.tcl $(SETTINGS)
SOURCES_spares    := flow/spares.tcl $(SETTINGS)
SOURCES_cts       := flow/cts.tcl flow/report.tcl $(SETTINGS)
SOURCES_groute    := flow/groute.tcl flow/report.tcl $(SETTINGS)
SOURCES_droute    := flow/droute.tcl flow/report.tcl $(SETTINGS)
SOURCES_eco       := flow/eco.tcl flow/report.tcl $(SETTINGS)
SOURCES_eco_spares := flow/eco_spares.tcl $(SETTINGS)
SOURCES_final     := flow/final.tcl $(SETTINGS)
SOURCES_gds       := flow/gds.py flow/fill.py flow/fill_areas.tcl flow/settings.tcl

.PHONY: always

$(STAMPS)/%.md5: always
	@mkdir -p $(STAMPS)
	@md5sum $(SOURCES_$*) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# ======================================================================
# Stages, each from the database that the one before saved
# ======================================================================

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(STAMPS)/synth.md5
	$(call run,synth,$(YOSYS) flow/synth.tcl)

$(BUILD)/scan.odb: $(BUILD)/synth.v $(STAMPS)/scan.md5
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/scan.odb $(STAMPS)/floorplan.md5
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(STAMPS)/pdn.md5
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(STAMPS)/place.md5
	$(call run,place,$(OPENROAD) flow/place.tcl)

stitch: $(BUILD)/stitch.odb
spares: $(BUILD)/spares.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
droute: $(BUILD)/droute.odb
eco: $(BUILD)/eco.odb
eco_spares: $(BUILD)/eco_spares.odb
final: $(BUILD)/final.gds

$(BUILD)/stitch.odb: $(BUILD)/place.odb $(STAMPS)/stitch.md5
	$(call run,stitch,$(OPENROAD) flow/stitch.tcl)

$(BUILD)/spares.odb: $(BUILD)/stitch.odb $(STAMPS)/spares.md5
	$(call run,spares,$(OPENROAD) flow/spares.tcl)

$(BUILD)/cts.odb: $(BUILD)/spares.odb $(STAMPS)/cts.md5
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/groute.odb: $(BUILD)/cts.odb $(STAMPS)/groute.md5
	$(call run,groute,$(OPENROAD) flow/groute.tcl)

$(BUILD)/droute.odb: $(BUILD)/groute.odb $(STAMPS)/droute.md5
	$(call run,droute,$(OPENROAD) flow/droute.tcl)


# Port, fanout, slew, capacitance, setup and hold repair on the routed
# database, from the parasitics that the detailed routing stage extracted,
# with one detailed route of the changed nets, in two passes: the second
# repairs what the first pass's routes and new nets left. A third pass
# puts antenna diodes on the second pass's routes, in rounds until its own
# routes leave no gate over its ratio (flow/eco.tcl)
$(BUILD)/eco.odb: $(BUILD)/droute.odb $(STAMPS)/eco.md5
	$(call run,eco_1,env ECO_PASS=all ECO_FROM=droute ECO_TO=eco_1 $(OPENROAD) flow/eco.tcl)
	$(call run,eco_2,env ECO_PASS=all ECO_FROM=eco_1 ECO_TO=eco_2 $(OPENROAD) flow/eco.tcl)
	$(call run,eco,env ECO_PASS=antenna ECO_FROM=eco_2 ECO_TO=eco $(OPENROAD) flow/eco.tcl)

# Single spare-cluster members moved into decap room until every point of
# the core lies within the spare-cell reach, and their tie nets routed
# again (flow/eco_spares.tcl)
$(BUILD)/eco_spares.odb: $(BUILD)/eco.odb $(STAMPS)/eco_spares.md5
	$(call run,eco_spares,$(OPENROAD) flow/eco_spares.tcl)

$(BUILD)/final.odb: $(BUILD)/eco_spares.odb $(STAMPS)/final.md5
	$(call run,final,$(OPENROAD) flow/final.tcl)

# The routed DEF is streamed with the kit's cell layouts, then filled
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
KIT_GDS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/gds.md5
	$(call run,fill_areas,env AREAS_DB=$(BUILD_DIR)/final.odb AREAS_FILE=$(BUILD_DIR)/final_fill_areas.txt $(OPENROAD) flow/fill_areas.tcl)
	$(call run,gds,klayout -zz -r flow/gds.py -rd routed=$(BUILD_DIR)/final.def -rd gds=$(BUILD_DIR)/unfilled.gds \
		-rd tech=$(KIT_TECH) -rd lefs="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)")
	$(call run,fill,klayout -zz -r flow/fill.py -rd gds=$(BUILD_DIR)/unfilled.gds -rd filled=$(BUILD_DIR)/final.gds \
		-rd areas=$(BUILD_DIR)/final_fill_areas.txt)

# Hand-off views. The abstract, checked to leave the keep-out open, and the
# timing view of each mode and corner are each written in a session of
# their own. The shift views are checked to time every scan port.
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typ fast
FUNC_VIEWS   := $(VIEW_CORNERS:%=$(VIEWS)/tbaq_%.lib)
SHIFT_VIEWS  := $(VIEW_CORNERS:%=$(VIEWS)/tbaq_shift_%.lib)

views: $(VIEWS)/tbaq.lef $(FUNC_VIEWS) $(SHIFT_VIEWS) $(VIEWS)/tbaq_mbist.sdc $(VIEWS)/tbaq.spef $(VIEWS)/tbaq.gds
	python3 scripts/check_views.py $(SHIFT_VIEWS)

$(VIEWS)/tbaq.lef: $(BUILD)/final.odb flow/views.tcl scripts/check_abstract.tcl
	$(call run,views_abstract,env VIEW=abstract $(OPENROAD) flow/views.tcl)
	@env CHECK_DB=$(BUILD_DIR)/final.odb CHECK_LEF=$(abspath $@) $(OPENROAD) scripts/check_abstract.tcl > $(LOGS)/check_abstract.log 2>&1 \
		|| (tail -12 $(LOGS)/check_abstract.log; rm -f $@; exit 1)

# The functional views serve the BIST mode too, whose session writes only
# its SDC. The slow sessions write each mode's SDC, and the functional one
# the netlist. A corner's shift view waits for its functional view, since
# both sessions write the same scaled copy of the SPEF.
$(FUNC_VIEWS): $(VIEWS)/tbaq_%.lib: $(BUILD)/final.odb flow/views.tcl $(SDC)
	$(call run,views_func_$*,env VIEW=func VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(SHIFT_VIEWS): $(VIEWS)/tbaq_shift_%.lib: $(BUILD)/final.odb flow/views.tcl $(SDC) | $(VIEWS)/tbaq_%.lib
	$(call run,views_shift_$*,env VIEW=shift VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/tbaq_mbist.sdc: $(BUILD)/final.odb flow/views.tcl $(SDC)
	$(call run,views_mbist,env VIEW=mbist VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)

$(VIEWS)/tbaq.spef: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.spef $@

$(VIEWS)/tbaq.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Layout picture of the placed block
KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

image: $(BUILD)/reports/place.png
images: $(BUILD)/reports/place.png $(BUILD)/reports/spares_map.png $(BUILD)/reports/groute_congestion.png

$(BUILD)/reports/%.png: $(BUILD)/%.odb flow/image.py
	$(call run,image_$*,klayout -zz -r flow/image.py -rd placed=$(BUILD)/$*.def -rd png=$@ -rd lefs="$(KIT_LEFS)")

# Spare-cell clusters with their 150 um reach
$(BUILD)/reports/spares_map.png: $(BUILD)/spares.odb flow/spares_map.py
	$(call run,image_spares,klayout -zz -r flow/spares_map.py -rd placed=$(BUILD)/spares.def \
		-rd clusters=$(BUILD)/reports/spares.txt -rd png=$@ -rd lefs="$(KIT_LEFS)")

# Hand-off spare-cell map: the clusters' centres on the final layout
final-spares-map: $(BUILD)/reports/final_spares_map.png

$(BUILD)/reports/final_spares_map.png: $(BUILD)/final.odb flow/spares_map.py
	$(call run,image_final_spares,klayout -zz -r flow/spares_map.py -rd placed=$(BUILD)/final.def \
		-rd clusters=$(BUILD)/reports/spare_map.txt -rd png=$@ -rd lefs="$(KIT_LEFS)")

# Congested gcells of the first global route over the clock-tree placement.
# The route stage stops on congestion, so this picture follows its report.
$(BUILD)/reports/groute_congestion.png: $(BUILD)/reports/groute_congestion_first.rpt flow/congestion.py
	$(call run,image_congestion,klayout -zz -r flow/congestion.py -rd placed=$(BUILD)/cts.def \
		-rd report=$< -rd png=$@ -rd lefs="$(KIT_LEFS)")

# ======================================================================
# Checks
# ======================================================================

# Floorplan and scan targets, before placement and on the placed database,
# and the keep-out in the placed database's abstract, written as the views
# write the final one
check-floorplan: $(BUILD)/place.odb
	$(call run,check_pdn,env CHECK_DB=$(BUILD_DIR)/pdn.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call run,check_place,env CHECK_DB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call run,place_abstract,env VIEW=abstract VIEW_DB=$(BUILD_DIR)/place.odb VIEW_DIR=$(BUILD_DIR)/place_views $(OPENROAD) flow/views.tcl)
	$(call run,check_place_abstract,env CHECK_DB=$(BUILD_DIR)/place.odb CHECK_LEF=$(BUILD_DIR)/place_views/tbaq.lef \
		$(OPENROAD) scripts/check_abstract.tcl)
	@grep -h "CHECK" $(LOGS)/check_pdn.log $(LOGS)/check_place.log $(LOGS)/check_place_abstract.log

# Chain count, balance, lockup latches and chain ends on the stitched database
check-scan: $(BUILD)/stitch.odb
	$(call run,check_stitch,env CHECK_DB=$(BUILD_DIR)/stitch.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -h "scan\|CHECK" $(LOGS)/check_stitch.log

# Spare-cell contents and reach on the database after the clusters are placed
check-spares: $(BUILD)/spares.odb
	$(call run,check_spares,env CHECK_DB=$(BUILD_DIR)/spares.odb $(OPENROAD) scripts/check_spares.tcl)
	@grep -h "SPARE\|PASS\|FAIL" $(LOGS)/check_spares.log

early: $(BUILD)/place.odb
	signoff run signoff/tbaq.toml --early $(BUILD)/place.odb --out build/signoff-early

# Synthesis through placement. A constraint that names nothing fails here; an
# unconstrained endpoint fails the place stage, an illegal macro or an
# unconnected supply fails the floorplan check.
ci-flow: $(BUILD)/place.odb
	@if grep -h "STA-[0-9]*\].* not found" $(LOGS)/*.log; then \
		echo "ci-flow: a constraint names an object that does not exist"; exit 1; fi
	@$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(BUILD)

# Full sign-off from the filled GDS, then the project's own checks on the
# final database. Every part runs, and the target fails if any part fails.
# SIGNOFF_ARGS passes options to the sign-off run, such as --record after a
# change that moves its figures (runs/signoff.csv). The sign-off runs four
# checks at a time: with eight, its RTL check's reader (16 GB) was killed
# for want of memory twice on this 47 GiB machine (signoff_16).
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final.gds views
	@status=0; \
	signoff run signoff/tbaq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory fourstate-final || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory check-topmetal2 || status=1; \
	$(MAKE) --no-print-directory check-fill || status=1; \
	exit $$status

# Floorplan, scan and spare-cell targets on the final database
check-final: $(BUILD)/final.odb
	$(call run,check_final,env CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call run,check_final_spares,env CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_spares.tcl)
	@grep -h "CHECK\|SPARE" $(LOGS)/check_final.log $(LOGS)/check_final_spares.log

# ======================================================================
# Own simulations and the test command
# ======================================================================

include mk/checks.mk

.PHONY: ci

# Function checks, the flow through placement and scan stitching with the
# floorplan, scan and shift-view checks, the early sign-off run, both own simulations
# and the proofs on the BIST
ci:
	signoff run signoff/tbaq.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory early
	@$(MAKE) --no-print-directory fourstate
	@$(MAKE) --no-print-directory grt-probe
	@$(MAKE) --no-print-directory check-scan
	@$(MAKE) --no-print-directory check-views
	@$(MAKE) --no-print-directory scan-sim
	@$(MAKE) --no-print-directory topmetal2-selftest
	@$(MAKE) --no-print-directory abstract-selftest
	@$(MAKE) --no-print-directory fill-drc-selftest
	@$(MAKE) --no-print-directory fill-drc
	@$(MAKE) --no-print-directory formal
