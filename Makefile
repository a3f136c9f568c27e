include tools/tools.mk
include tools/checks.mk
include tests/equivalence/transport.mk
include tests/equivalence/egress.mk
include tests/equivalence/align.mk
include tests/equivalence/r32.mk
include tests/survivors/survivors.mk
include tests/peak_seen/peak_seen.mk
include tests/align_pointers/pointers.mk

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

.PHONY: synth floorplan place cts route final eco check-floorplan abstract notch-top ci signoff feed-points FORCE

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

# the fix-site reserve and the class rules that it shares with the fix-site table
RESERVE_INPUTS := flow/reserve.tcl scripts/fix_site_classes.tcl scripts/fix_sites.py scripts/recovery_cells.py

PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(SDC) tools/tools.mk $(PNR_HOOKS) \
  $(addprefix flow/,config.tcl setup.tcl checks.tcl place.tcl scan.tcl regions.tcl report.tcl spares.tcl) \
  scripts/spare_sites.py scripts/spare_rules.py $(RESERVE_INPUTS)

STAGE_INPUTS := $(SDC) tools/tools.mk $(PNR_HOOKS) $(addprefix flow/,config.tcl setup.tcl checks.tcl report.tcl) $(RESERVE_INPUTS)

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
	$(call content_stamp,$(PNR_DIR)/2_place.odb $(STAGE_INPUTS) flow/cts.tcl flow/clock_top.tcl flow/clock_trim.tcl flow/scan.tcl \
	  flow/spares.tcl)

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def $(PNR_DIR)/3_cts_scan_chains.txt $(PNR_DIR)/3_cts_clock_choices.txt &: $(PNR_DIR)/3_cts.sum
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
ECO_SPEF_DIR ?= build/signoff_run/pre/parasitics
export ECO_SPEF_DIR

# cells that the threshold recovery may move to RVT, by unit and class of the final netlist
RECOVERY_CELLS := $(PNR_DIR)/recovery_cells.txt
export RECOVERY_CELLS

$(RECOVERY_CELLS): $(PNR_DIR)/6_final.v scripts/recovery_cells.py scripts/power_breakdown.py scripts/gated_flops.py
	$(PYTHON) scripts/recovery_cells.py $< --liberty $(CELL_LIBERTY) \
	  --macro-liberty $(filter %/fakeram_256x64.lib,$(CHECK_LIBERTY)) --out $@

$(PNR_DIR)/7_eco.sum: $(PNR_DIR)/6_final.odb $(RECOVERY_CELLS) FORCE
	$(call content_stamp,$(PNR_DIR)/6_final.odb $(wildcard $(ECO_SPEF_DIR)/*.spef) $(RECOVERY_CELLS) $(STAGE_INPUTS) \
	  flow/eco.tcl flow/vt_recovery.tcl)

$(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.def $(PNR_DIR)/7_eco.v $(PNR_DIR)/7_eco.gds $(PNR_DIR)/7_eco.spef &: $(PNR_DIR)/7_eco.sum
	$(PNR) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/7_eco.log

# The tree built again on the same placement, once without the spare cells and once with
# leaves of 20 sinks in place of 24, beside the clock tree stage's own build. Each rebuild takes
# the stage's chain at the clock pin and its SRAM trims as they were chosen. The mean arrival of
# each region and of the registers below each table group gate and of the rest, each SRAM clock
# pin's arrival and advance, and the port registers' mean and window must stay within 5 ps of
# the stage's build at SS and FF.
STABILITY_DIR := build/clock_stability
STABILITY_BUILDS := spares cluster
STABILITY_KEY := clock-top

.PHONY: clock-stability
.PRECIOUS: $(STABILITY_DIR)/%/2_place.odb $(STABILITY_DIR)/%/3_cts.odb

$(STABILITY_DIR)/%/2_place.odb: $(PNR_DIR)/2_place.odb
	@mkdir -p $(@D)/logs
	if [ $* = spares ]; then \
	  CLOCK_STEP=strip CLOCK_DB=$< CLOCK_STRIPPED=$@ $(PNR) scripts/clock_stability.tcl > $(@D)/logs/strip.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/strip.log; exit 1; }; \
	else cp $< $@; fi

$(STABILITY_DIR)/%/3_cts.odb: $(STABILITY_DIR)/%/2_place.odb $(PNR_DIR)/3_cts.odb flow/cts.tcl flow/clock_top.tcl flow/clock_trim.tcl $(RESERVE_INPUTS) \
  flow/config.tcl $(PNR_HOOKS)
	echo 'source $(PNR_HOOKS)' > $(@D)/hooks.tcl
	if [ $* = cluster ]; then echo 'set clock_cluster_size 20' >> $(@D)/hooks.tcl; fi
	CLOCK_REPLAY=$(PNR_DIR)/3_cts_clock_choices.txt RESULTS=$(@D) PNR_HOOKS=$(@D)/hooks.tcl $(PNR) flow/cts.tcl > $(@D)/logs/3_cts.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/3_cts.log; exit 1; }

define stability_figures
	@mkdir -p $(@D)/logs
	CLOCK_DB=$< CLOCK_FIGURES=$@ $(PNR) scripts/clock_stability.tcl > $(@D)/logs/figures.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/logs/figures.log; exit 1; }
endef

$(STABILITY_DIR)/stage/figures.txt: $(PNR_DIR)/3_cts.odb scripts/clock_stability.tcl
	$(stability_figures)

$(STABILITY_DIR)/%/figures.txt: $(STABILITY_DIR)/%/3_cts.odb scripts/clock_stability.tcl
	$(stability_figures)

clock-stability: $(STABILITY_DIR)/stage/figures.txt $(STABILITY_BUILDS:%=$(STABILITY_DIR)/%/figures.txt)
	$(PYTHON) scripts/clock_stability.py $< $(foreach build,$(STABILITY_BUILDS),$(build)=$(STABILITY_DIR)/$(build)/figures.txt) \
	  --key $(STABILITY_KEY) | tee $(STABILITY_DIR)/stability.txt

# pictures of a stage's DEF
.PRECIOUS: $(PNR_DIR)/%_image.sum
$(PNR_DIR)/%_image.sum: $(PNR_DIR)/%.def FORCE
	$(call content_stamp,$< flow/config.tcl flow/image.tcl)

$(PNR_DIR)/%.png: $(PNR_DIR)/%_image.sum
	IMAGE_DEF=$(PNR_DIR)/$*.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	  2>&1 | tee $(PNR_DIR)/logs/$*_image.log

check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/2_place.def --config flow/config.tcl \
	  --pending signoff/pending $(SPARE_USE_OPTIONS)

# the table channels' mouths on the route stage's last global route; MOUTH_DB takes another
# global-routed database, such as a copy of an earlier release's 4_groute.odb
MOUTH_DB ?= $(PNR_DIR)/4_groute.odb
MOUTH_DIR ?= $(CHECKS_DIR)/channel_mouths

.PHONY: check-channel-mouths

check-channel-mouths: $(MOUTH_DB) scripts/channel_mouths.tcl scripts/channel_mouths.py
	@mkdir -p $(MOUTH_DIR)
	MOUTH_DB=$(MOUTH_DB) MOUTH_MAP=$(MOUTH_DIR)/gcells.txt MOUTH_GUIDES=$(MOUTH_DIR)/route.guide \
	  $(PNR) scripts/channel_mouths.tcl > $(MOUTH_DIR)/map.log 2>&1 || { tail -n 20 $(MOUTH_DIR)/map.log; exit 1; }
	$(PYTHON) scripts/channel_mouths.py $(MOUTH_DIR)/gcells.txt $(MOUTH_DIR)/route.guide --png $(MOUTH_DIR)/mouths.png \
	  | tee $(MOUTH_DIR)/mouths.txt

abstract: $(PNR_DIR)/okabena_dtx.lef

$(PNR_DIR)/abstract.sum: $(PNR_DIR)/2_place.odb FORCE
	$(call content_stamp,$(PNR_DIR)/2_place.odb flow/config.tcl flow/abstract.tcl)

$(PNR_DIR)/okabena_dtx.lef: $(PNR_DIR)/abstract.sum
	ABSTRACT_DB=$(PNR_DIR)/2_place.odb ABSTRACT_LEF=$@ $(PNR) flow/abstract.tcl 2>&1 | tee $(PNR_DIR)/logs/abstract.log


# continuous integration: function, the flow through global placement, early sign-off,
# equivalence of the placed netlist and the floorplan targets
SIGNOFF_CONFIG := signoff/okabena_dtx.toml
CI_DIR := build/ci
# Four lanes run side by side, each step in its own make and each tool at its pinned thread
# count: the function run and the simulations, the miters of earlier releases' units and their
# mutants, the survivor and gate proofs with the PEAK_SEEN runs, and the flow through global
# placement with its checks. The miters prove the re-pipelined transports of release 2.0 equal
# to the released units, and each is seen to fail on every mutant of its list.
CI_LANES := function miters proofs layout
CI_LANE_function := ci-function check-model check-pins check-cycle-match
CI_LANE_miters := miter-transport miter-transport-mutants miter-egress miter-egress-mutants miter-align miter-align-mutants \
  miter-config-r32 miter-config-r32-mutants miter-align-r32 miter-align-r32-mutants
CI_LANE_proofs := survivor-proofs survivor-proofs-mutants peak-collision peak-mutants peak-gate-proofs-mutants ingress-order-proof \
  ingress-order-mutants align-pointer-proof align-pointer-mutants
CI_LANE_layout := place ci-early ci-equivalence check-floorplan spare-check-selftest reserve-check reserve-check-mutants
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

.PHONY: ci-function ci-early ci-equivalence

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-early: $(PNR_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out $(CI_DIR)/early

ci-equivalence: $(PNR_DIR)/2_place.v
	$(MAKE) equivalence EQUIV_NETLIST=$(PNR_DIR)/2_place.v EQUIV_DIR=$(CI_DIR)/equivalence

ci:
	@rm -rf $(CI_DIR)/steps
	$(PYTHON) scripts/ci_lanes.py --logs $(CI_DIR)/steps --make "$(MAKE)" \
	  $(foreach lane,$(CI_LANES),--lane $(lane) $(CI_LANE_$(lane)))

# sign-off from a clean checkout: the routed layout, sign-off's parasitics for the ECO, the
# ECO, the whole sign-off run and the project's own checks on the final layout
SIGNOFF_DIR := build/signoff_run
RELEASE_FINAL := $(PNR_DIR)/7_eco
FINAL := $(RELEASE_FINAL)
SIGNOFF_CHECKS := check-model check-pins check-floorplan check-spares-final check-channel-mouths notch-top final-power final-gating \
  final-vt check-xcheck final-xcheck final-scan final-clocks final-fix-sites final-reset-assertion clock-stability

.PHONY: signoff-pre signoff-full final-power final-gating final-vt final-xcheck final-scan final-clocks final-fix-sites \
  final-reset-assertion

signoff-pre: $(PNR_DIR)/6_final.def
	signoff run $(SIGNOFF_CONFIG) -D stage=6_final --only parasitics --out $(SIGNOFF_DIR)/pre

signoff-full:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/full

# the breakdown names the spares as a class, and the spares that a fix used as another, and fails
# if an unused spare output switches in function
final-power:
	$(MAKE) check-power POWER_NETLIST=$(FINAL).v POWER_DEF= POWER_SPEF=$(FINAL).spef POWER_DIR=$(CHECKS_DIR)/power/final
	$(MAKE) power-breakdown POWER_NETLIST=$(FINAL).v POWER_DEF= POWER_SPEF=$(FINAL).spef POWER_DIR=$(CHECKS_DIR)/power/final \
	  SPARES_USED=$(SPARES_USED)

final-gating:
	$(MAKE) check-gating GATING_NETLIST=$(FINAL).v

final-vt:
	$(MAKE) check-vt VT_DESIGN=$(FINAL).def

final-xcheck:
	$(MAKE) check-xcheck XCHECK_NETLIST=$(FINAL).v XCHECK_DIR=$(CHECKS_DIR)/xcheck_final XCHECK_PLUSARGS=+chains_stitched

final-scan:
	$(MAKE) check-scan SCAN_NETLIST=$(FINAL).v SCAN_CHAINS=$(PNR_DIR)/3_cts_scan_chains.txt SCAN_DIR=$(CHECKS_DIR)/scan_final

final-clocks:
	$(MAKE) check-clocks CLOCKS_NETLIST=$(FINAL).v CLOCKS_SPEF=$(FINAL).spef CLOCKS_DIR=$(CHECKS_DIR)/clocks_final

# the fix sites of the final layout on sign-off's parasitics, against the reserve
final-fix-sites:
	$(MAKE) fix-sites FIX_SITES_DB=$(FINAL).odb FIX_SITES_SPEF=$(SIGNOFF_DIR)/full/parasitics/SS.spef \
	  FIX_SITES_SIGNOFF_SDC=$(SIGNOFF_DIR)/full/timing/func/SS/effective.sdc FIX_SITES_FAIL_SHORT=--fail-short

# the assertion of rst_n to the masks, st_valid and every other endpoint of the synchronizer, on
# sign-off's parasitics, in both modes at SS, TT and FF
final-reset-assertion:
	$(MAKE) reset-assertion RESET_NETLIST=$(FINAL).v RESET_SIGNOFF_DIR=$(SIGNOFF_DIR)/full

# feed points of the drop analysis on the final straps, committed with their generator
feed-points: $(FINAL).def
	$(PYTHON) scripts/feed_points.py $< signoff/okabena_dtx.feed.toml

# the routed layout, sign-off's parasitics for the timing ECO, the ECO, and the whole sign-off
# run with every project check on the final layout
.PHONY: layout

layout:
	$(MAKE) final
	$(MAKE) signoff-pre
	$(MAKE) eco
	$(MAKE) feed-points

# a step that misses only targets with a row in signoff/pending stands open, and a row with no
# miss under it fails
signoff: layout
	$(PYTHON) scripts/signoff_steps.py --pending signoff/pending --logs $(SIGNOFF_DIR)/steps --make "$(MAKE)" \
	  signoff-full $(SIGNOFF_CHECKS)

# hand-off views of the final layout, each timing view and SDC written in a session of its own
HANDOFF_DIR := build/handoff
HANDOFF := $(HANDOFF_DIR)/$(TOP)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
HANDOFF_SDC := $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODES:%=$(HANDOFF)_$(corner).%.sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF),.gds .v .lef .spef $(VIEW_CORNERS:%=_%.lib)) $(HANDOFF_SDC)
# the parasitics are those that sign-off extracted and timed, in its file for each corner, and the
# budgets count from the register that its session of each mode and corner named as reference
VIEWS_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/full
VIEWS_SPEF_DIR ?= $(VIEWS_SIGNOFF_DIR)/parasitics
VIEWS_SIGNOFF_SDC := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_SIGNOFF_DIR)/timing/$(mode)/%/effective.sdc))
VIEWS_INPUTS := $(addprefix $(FINAL),.odb .v .gds) $(VIEW_CORNERS:%=$(VIEWS_SPEF_DIR)/%.spef) $(VIEWS_SIGNOFF_SDC) \
  constraints/func.sdc constraints/shift.sdc tools/tools.mk $(PNR_HOOKS) $(addprefix flow/,config.tcl checks.tcl abstract.tcl views.tcl)

# the router's sessions take eight threads each, so they run one at a time
.PHONY: views views-check views-selftest
.NOTPARALLEL: views views-selftest

$(HANDOFF_DIR)/views.sum: $(FINAL).odb FORCE
	$(call content_stamp,$(VIEWS_INPUTS))

$(HANDOFF).gds $(HANDOFF).v: $(HANDOFF)%: $(HANDOFF_DIR)/views.sum
	cp $(FINAL)$* $@

# the kit's extraction has one RC corner, so sign-off writes the same parasitics for every corner
# and one file is handed off. Corner files that differ stop the views, because a kit with RC
# corners of its own needs a SPEF a corner.
$(HANDOFF).spef: $(HANDOFF_DIR)/views.sum
	@for corner in $(VIEW_CORNERS); do \
	  cmp $(VIEWS_SPEF_DIR)/$(firstword $(VIEW_CORNERS)).spef $(VIEWS_SPEF_DIR)/$$corner.spef \
	    || { echo "views: the $$corner parasitics in $(VIEWS_SPEF_DIR) are not those of $(firstword $(VIEW_CORNERS)), so one SPEF can't stand for every corner"; exit 1; }; \
	done
	cp $(VIEWS_SPEF_DIR)/$(firstword $(VIEW_CORNERS)).spef $@

$(HANDOFF).lef: $(HANDOFF_DIR)/views.sum
	@mkdir -p $(HANDOFF_DIR)/logs
	ABSTRACT_DB=$(FINAL).odb ABSTRACT_LEF=$@ $(PNR) flow/abstract.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/abstract.log

# the constraints count port budgets from a procedure of the sign-off installation, so the SDC
# handed off names sign-off's reference register of each mode and corner (the stem is CORNER.MODE)
$(HANDOFF)_%.sdc: $(HANDOFF).spef $(HANDOFF_DIR)/views.sum
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEWS_STEP=sdc VIEW_CORNER=$(basename $*) VIEW_SOURCE_SDC=constraints/$(subst .,,$(suffix $*)).sdc \
	  VIEW_SIGNOFF_SDC=$(VIEWS_SIGNOFF_DIR)/timing/$(subst .,,$(suffix $*))/$(basename $*)/effective.sdc \
	  VIEW_DB=$(FINAL).odb VIEW_SPEF=$< VIEW_SDC_OUT=$@ \
	  $(PNR) flow/views.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$*.log

# write_timing_model counts the clock port's driving cell into every arc, so the timing
# views are written without the drivers
$(HANDOFF_DIR)/work/timing.sdc: $(HANDOFF_DIR)/views.sum
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $(SDC) > $@
	! grep -q set_driving_cell $@

$(HANDOFF)_%.lib: $(HANDOFF_DIR)/work/timing.sdc $(HANDOFF).spef $(HANDOFF_DIR)/views.sum
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEWS_STEP=timing VIEW_CORNER=$* VIEW_DB=$(FINAL).odb VIEW_SPEF=$(HANDOFF).spef VIEW_SDC=$< VIEW_LIBERTY=$@ \
	  $(PNR) flow/views.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/timing_$*.log

# the views are read back against the ports of the RTL. The cell models stay black boxes
# there, because the reader can't elaborate them.
RTL_READ := read_slang --top $(TOP) $(addprefix --blackboxed-module ,ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L fakeram_256x64) \
  sim/asap7_cells.sv sim/fakeram_256x64.sv $(RTL_FILES)
VIEWS_PORTS := $(HANDOFF_DIR)/work/ports.txt

$(VIEWS_PORTS): design.json $(RTL_FILES) sim/asap7_cells.sv sim/fakeram_256x64.sv
	@mkdir -p $(@D)
	yosys -q -p '$(RTL_READ); tee -q -o $@ portlist $(TOP)'

# checks the views in VIEWS_CHECK_DIR, which holds them under the names of HANDOFF_VIEWS. The
# slack of every port in the read-back must agree with sign-off's and the interface table's.
VIEWS_CHECK_DIR := $(HANDOFF_DIR)

views-check: $(VIEWS_PORTS)
	@mkdir -p $(VIEWS_CHECK_DIR)/check
	$(PYTHON) scripts/liberty_corners.py --ports $(VIEWS_PORTS) --delay-arc st_valid:rst_n:fall \
	  $(VIEW_CORNERS:%=$(VIEWS_CHECK_DIR)/$(TOP)_%.lib)
	VIEWS_STEP=check VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_PORTS=$(VIEWS_PORTS) VIEWS_WORK=$(VIEWS_CHECK_DIR)/check \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/check/check.log
	$(PYTHON) scripts/handoff_tables.py ports --results $(HANDOFF_REPORTS_DIR) --signoff $(VIEWS_SIGNOFF_DIR) \
	  --views $(VIEWS_CHECK_DIR) --readback $(VIEWS_CHECK_DIR)/check --output $(VIEWS_CHECK_DIR)/check/ports.tsv \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/check/ports.log

# the interface table's sessions are timed on the same layout, parasitics and reference
views: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-timing HANDOFF_REPORTS_NETLIST=$(FINAL).v HANDOFF_REPORTS_SPEF_DIR=$(VIEWS_SPEF_DIR) \
	  HANDOFF_REPORTS_SIGNOFF_TIMING=$(VIEWS_SIGNOFF_DIR)/timing
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(HANDOFF_DIR)

# copies of the views with one fault each must all fail the check, and the views themselves pass
views-selftest: $(VIEWS_PORTS)
	$(PYTHON) scripts/views_selftest.py --views $(HANDOFF_DIR) --top $(TOP) --work $(HANDOFF_DIR)/selftest -- \
	  $(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=@DIR@

# the notch test top places the released abstract
NOTCH_DIR ?= build/notch_top

notch-top: $(HANDOFF).lef
	@mkdir -p $(NOTCH_DIR)
	BLOCK_LEF=$< NOTCH_DIR=$(NOTCH_DIR) $(PNR) tests/notch_top/notch_top.tcl 2>&1 | tee $(NOTCH_DIR)/notch_top.log

# the README's picture of the final layout, committed with this rule as its generator
.PHONY: picture

# cells are filled in the colour of their unit, so the table row, the east column and the
# empty notch stand apart; the routed picture shows mostly wires
PICTURE_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef)

PICTURE_DEF := $(FINAL).def

picture: $(PICTURE_DEF)
	$(PYTHON) scripts/layout_picture.py $< doc/layout.png --lef $(PICTURE_LEF) --macros fakeram_256x64 --scale 0.4

# the figures of record that sign-off's record check compares with; CI cannot record
.PHONY: record

record:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_DIR)/record

# spare groups: the spare checks and the free tracks beside each group on the final layout,
# and the spare checks seen to fail on copies of a layout with one fault each
.PHONY: check-spares-final spare-check-selftest

SPARES_DIR := $(CHECKS_DIR)/spares
# the spare report reads the track table from here
SPARE_TRACKS := $(CHECKS_DIR)/floorplan/spare_tracks.tsv
# the used spares of a fix (SPARES_USED) keep the places that the base layout's placement gave them
SPARE_BASE_SITES ?= $(PNR_DIR)/spares/sites.txt
SPARE_USE_OPTIONS = $(if $(SPARES_USED),--used-spares $(SPARES_USED) --base-sites $(SPARE_BASE_SITES))

check-spares-final: $(FINAL).def $(PNR_DIR)/1_floorplan.def
	@mkdir -p $(dir $(SPARE_TRACKS))
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --final $(FINAL).def --config flow/config.tcl \
	  --pending signoff/pending --tracks-out $(SPARE_TRACKS) $(SPARE_USE_OPTIONS)

# CI takes the placed design; SPARE_SELFTEST_STAGE=final SPARE_SELFTEST_DEF=$(FINAL).def takes the final layout.
# The faults are made once in the layout and once in a copy with one more spare wired in.
SPARE_SELFTEST_STAGE ?= placed
SPARE_SELFTEST_DEF ?= $(PNR_DIR)/2_place.def

spare-check-selftest: $(SPARE_SELFTEST_DEF) $(PNR_DIR)/1_floorplan.def
	$(PYTHON) scripts/spare_check_selftest.py --floorplan $(PNR_DIR)/1_floorplan.def --$(SPARE_SELFTEST_STAGE) $(SPARE_SELFTEST_DEF) \
	  --config flow/config.tcl --pending signoff/pending --base-sites $(SPARE_BASE_SITES) $(SPARES_USED_OPTION) \
	  --work $(SPARES_DIR)/selftest_$(SPARE_SELFTEST_STAGE)
