include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PNR_DIR := build/pnr
SDC := constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

export PLATFORM_DIR SDC
export NETLIST := $(SYNTH_NETLIST)
export RESULTS := $(PNR_DIR)

.PHONY: synth floorplan place check-floorplan abstract notch-top FORCE

synth: $(SYNTH_NETLIST)

floorplan: $(PNR_DIR)/1_floorplan.odb

place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.png

# stage stamps hold the checksums of a stage's inputs and change only with them,
# because every checkout gives the files new dates
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) tools/tools.mk \
  $(addprefix flow/,config.tcl setup.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl)

PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(SDC) tools/tools.mk \
  $(addprefix flow/,config.tcl setup.tcl place.tcl scan.tcl regions.tcl report.tcl)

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

$(PNR_DIR)/2_place_image.sum: $(PNR_DIR)/2_place.def FORCE
	$(call content_stamp,$(PNR_DIR)/2_place.def flow/config.tcl flow/image.tcl)

$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place_image.sum
	IMAGE_DEF=$(PNR_DIR)/2_place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	  2>&1 | tee $(PNR_DIR)/logs/2_place_image.log

check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/2_place.def --config flow/config.tcl

abstract: $(PNR_DIR)/okabena_dtx.lef

$(PNR_DIR)/abstract.sum: $(PNR_DIR)/2_place.odb FORCE
	$(call content_stamp,$(PNR_DIR)/2_place.odb flow/config.tcl flow/abstract.tcl)

$(PNR_DIR)/okabena_dtx.lef: $(PNR_DIR)/abstract.sum
	ABSTRACT_DB=$(PNR_DIR)/2_place.odb ABSTRACT_LEF=$@ $(PNR) flow/abstract.tcl 2>&1 | tee $(PNR_DIR)/logs/abstract.log

notch-top: $(PNR_DIR)/okabena_dtx.lef
	BLOCK_LEF=$< NOTCH_DIR=build/notch_top $(PNR) tests/notch_top/notch_top.tcl 2>&1 | tee $(PNR_DIR)/logs/notch_top.log
