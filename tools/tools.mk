# the including Makefile keeps its own default goal
tools_default_goal := $(.DEFAULT_GOAL)

TOP := okabena_dtx
comma := ,
space := $(subst ,, )
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := $(foreach vt,LVT SLVT RVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_PARAMETERS ?=

# activity for synthesis: the ports of the RTL in the back-off run of the testbench
SYNTH_ACTIVITY ?= $(SYNTH_DIR)/activity/backoff.vcd
SYNTH_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SYNTH_BENCH_INC := $(shell python3 -c 'import json; print(" ".join("+incdir+" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
SYNTH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# both synthesis steps follow their inputs' content, not their dates, since every checkout gives
# the files new dates
SYNTH_ACTIVITY_INPUTS := design.json $(RTL_FILES) $(SYNTH_BENCH) sim/asap7_cells.sv tests/power/power_dump.sv
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk design.json constraints/func.sdc $(RTL_FILES) $(SYNTH_ACTIVITY_INPUTS) \
  scripts/fix_sites.py scripts/recovery_cells.py scripts/fix_site_classes.tcl

# setup slack in ps that synthesis keeps at the fix sites for a metal-only fix; 0 leaves it out
SYNTH_RESERVE_PS ?= 40

$(SYNTH_DIR)/activity.sum: FORCE
	$(call content_stamp,$(SYNTH_ACTIVITY_INPUTS))

$(SYNTH_DIR)/synth.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(SYNTH_INPUTS)); echo "reserve $(SYNTH_RESERVE_PS) ps"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_ACTIVITY): $(SYNTH_DIR)/activity.sum
	@mkdir -p $(@D)
	poppy sim --threads 4 $(RTL_FILES) sim/asap7_cells.sv $(SYNTH_BENCH) tests/power/power_dump.sv $(SYNTH_BENCH_INC) \
	  --top power_dump +test=backoff +period_ns=$(SYNTH_PERIOD_NS) +vcd=$@ > $(@D)/backoff.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/backoff.log; exit 1; }
	@tail -n 1 $(@D)/backoff.log | grep -qx 'BENCH PASS' || { rm -f $@; tail -n 20 $(@D)/backoff.log; exit 1; }

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum | $(SYNTH_ACTIVITY)
	@mkdir -p $(@D)
	python3 scripts/fix_sites.py patterns > $(@D)/fix_site_patterns.tsv
	SYNTH_ACTIVITY=$(SYNTH_ACTIVITY) SYNTH_RESERVE_PS=$(SYNTH_RESERVE_PS) SYNTH_FIX_PATTERNS=$(@D)/fix_site_patterns.tsv \
	  gatesyn tools/synth.tcl $@ $(SYNTH_PARAMETERS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_summary.txt

# place and route
PNR := laypnr -no_init -no_splash -exit -threads 8

# simulation
SIM := poppy sim --threads 4

# equivalence of the last netlist of the flow with the RTL
EQUIV_NETLIST ?= build/pnr/2_place.v
EQUIV_DIR ?= build/eqcheck

.PHONY: equivalence eqcheck
equivalence: eqcheck

eqcheck: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SS)) --unit-per-file --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/drop_port.py $(EQUIV_NETLIST) $(TOP) scan_out $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(LIBERTY_SS)))|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(cd $(EQUIV_DIR) && pwd -P) && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
	tail -n 1 $(EQUIV_DIR)/run.log

.DEFAULT_GOAL := $(tools_default_goal)
