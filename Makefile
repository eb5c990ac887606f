# ======================================================================
# Makefile
# Implementation flow of Tickhill-TBAQ by stage
# ======================================================================

THREADS  ?= 8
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

.PHONY: all synth scan floorplan pdn place image check-floorplan early ci-flow clean-flow

all: place

# ======================================================================
# Stages, each from the database that the one before saved
# ======================================================================

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(RTL) flow/synth.tcl flow/settings.tcl
	$(call run,synth,$(YOSYS) flow/synth.tcl)

$(BUILD)/scan.odb: $(BUILD)/synth.v flow/scan.tcl $(SETTINGS) $(SDC)
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/scan.odb flow/floorplan.tcl $(SETTINGS)
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl $(SETTINGS)
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl flow/report.tcl $(SETTINGS)
	$(call run,place,$(OPENROAD) flow/place.tcl)

# Layout picture of the placed block
KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

image: $(BUILD)/reports/place.png

$(BUILD)/reports/place.png: $(BUILD)/place.odb flow/image.py
	$(call run,image,klayout -zz -r flow/image.py -rd placed=$(BUILD)/place.def -rd png=$@ -rd lefs="$(KIT_LEFS)")

# ======================================================================
# Checks
# ======================================================================

# Floorplan and scan targets, before placement and on the placed database
check-floorplan: $(BUILD)/place.odb
	$(call run,check_pdn,env CHECK_DB=$(BUILD_DIR)/pdn.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call run,check_place,env CHECK_DB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -h "CHECK" $(LOGS)/check_pdn.log $(LOGS)/check_place.log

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
