include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PNR_DIR := build/pnr
SDC := constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

PNR_HOOKS ?= tools/pnr_hooks.tcl
export PLATFORM_DIR SDC PNR_HOOKS
export NETLIST := $(SYNTH_NETLIST)
export RESULTS := $(PNR_DIR)

.PHONY: synth floorplan place cts route final eco check-floorplan abstract notch-top FORCE

synth: $(SYNTH_NETLIST)

floorplan: $(PNR_DIR)/1_floorplan.odb

place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.png

cts: $(PNR_DIR)/3_cts.odb

route: $(PNR_DIR)/5_route.odb

final: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.png

eco: $(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.png

# stage stamps hold the checksums of a stage's inputs and change only with them,
# because every checkout gives the files new dates
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) tools/tools.mk $(PNR_HOOKS) \
  $(addprefix flow/,config.tcl setup.tcl checks.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl)

PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(SDC) tools/tools.mk $(PNR_HOOKS) \
  $(addprefix flow/,config.tcl setup.tcl checks.tcl place.tcl scan.tcl regions.tcl report.tcl)

STAGE_INPUTS := $(SDC) tools/tools.mk $(PNR_HOOKS) $(addprefix flow/,config.tcl setup.tcl checks.tcl report.tcl)

$(PNR_DIR)/1_floorplan.sum: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.sum
	@mkdir -p $(PNR_DIR)/logs
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/1_floorplan.log

$(PNR_DIR)/2_place.sum: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/2_place.sum
	@mkdir -p $(PNR_DIR)/logs
	$(PNR) flow/place.tcl 2>&1 | tee $(PNR_DIR)/logs/2_place.log

$(PNR_DIR)/3_cts.sum: $(PNR_DIR)/2_place.odb FORCE
	$(call content_stamp,$(PNR_DIR)/2_place.odb $(STAGE_INPUTS) flow/cts.tcl)

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def &: $(PNR_DIR)/3_cts.sum
	$(PNR) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/3_cts.log

$(PNR_DIR)/5_route.sum: $(PNR_DIR)/3_cts.odb FORCE
	$(call content_stamp,$(PNR_DIR)/3_cts.odb $(STAGE_INPUTS) flow/route.tcl)

$(PNR_DIR)/4_groute.odb $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def &: $(PNR_DIR)/5_route.sum
	$(PNR) flow/route.tcl 2>&1 | tee $(PNR_DIR)/logs/5_route.log

$(PNR_DIR)/6_final.sum: $(PNR_DIR)/5_route.odb FORCE
	$(call content_stamp,$(PNR_DIR)/5_route.odb $(STAGE_INPUTS) flow/final.tcl)

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.spef &: $(PNR_DIR)/6_final.sum
	$(PNR) flow/final.tcl 2>&1 | tee $(PNR_DIR)/logs/6_final.log

# the ECO starts from the parasitics of the last sign-off run
ECO_SPEF_DIR ?= build/signoff/okabena_dtx/parasitics
export ECO_SPEF_DIR

$(PNR_DIR)/7_eco.sum: $(PNR_DIR)/6_final.odb FORCE
	$(call content_stamp,$(PNR_DIR)/6_final.odb $(wildcard $(ECO_SPEF_DIR)/*.spef) $(STAGE_INPUTS) flow/eco.tcl)

$(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.def $(PNR_DIR)/7_eco.v $(PNR_DIR)/7_eco.gds $(PNR_DIR)/7_eco.spef &: $(PNR_DIR)/7_eco.sum
	$(PNR) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/7_eco.log

# pictures of a stage's DEF
.PRECIOUS: $(PNR_DIR)/%_image.sum
$(PNR_DIR)/%_image.sum: $(PNR_DIR)/%.def FORCE
	$(call content_stamp,$< flow/config.tcl flow/image.tcl)

$(PNR_DIR)/%.png: $(PNR_DIR)/%_image.sum
	IMAGE_DEF=$(PNR_DIR)/$*.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	  2>&1 | tee $(PNR_DIR)/logs/$*_image.log

check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/2_place.def --config flow/config.tcl \
	  --pending signoff/pending

abstract: $(PNR_DIR)/okabena_dtx.lef

$(PNR_DIR)/abstract.sum: $(PNR_DIR)/2_place.odb FORCE
	$(call content_stamp,$(PNR_DIR)/2_place.odb flow/config.tcl flow/abstract.tcl)

$(PNR_DIR)/okabena_dtx.lef: $(PNR_DIR)/abstract.sum
	ABSTRACT_DB=$(PNR_DIR)/2_place.odb ABSTRACT_LEF=$@ $(PNR) flow/abstract.tcl 2>&1 | tee $(PNR_DIR)/logs/abstract.log

notch-top: $(PNR_DIR)/okabena_dtx.lef
	BLOCK_LEF=$< NOTCH_DIR=build/notch_top $(PNR) tests/notch_top/notch_top.tcl 2>&1 | tee $(PNR_DIR)/logs/notch_top.log
