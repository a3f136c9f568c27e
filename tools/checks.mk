CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 3
CHECK_SIM := poppy sim --threads $(CHECK_THREADS)
CHECK_PNR := laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)

CHECK_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR := $(CHECK_PLATFORM_DIR)/lib/NLDM
CHECK_LIBERTY := $(foreach vt,LVT SLVT RVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib)) $(CHECK_LIB_DIR)/fakeram_256x64.lib

CHECK_DESIGN = python3 -c 'import json; design = json.load(open("design.json")); print($(1))'
CHECK_PERIOD_NS := $(shell $(call CHECK_DESIGN,design["clocks"][0]["period_ns"]))
CHECK_RTL := $(shell $(call CHECK_DESIGN," ".join(design["files"])))
CHECK_BENCH := $(shell $(call CHECK_DESIGN," ".join(design["bench"]["files"])))
CHECK_BENCH_INC := $(shell $(call CHECK_DESIGN," ".join("+incdir+" + folder for folder in design["bench"]["inc"])))
CHECK_CELLS := sim/asap7_cells.sv sim/fakeram_256x64.sv

.PHONY: check-power check-gating check-vt check-xcheck check-scan

# the fix stage's list of the spares that a metal-only fix rewired (instance, master, use); empty
# for a layout without a fix
SPARES_USED ?=
SPARES_USED_OPTION = $(if $(SPARES_USED),--used-spares $(SPARES_USED))

# a run passes on its own last line, whatever its exit status
define expect_last_line
	@tail -n 1 $(1) | grep -qx '$(2)' || { tail -n 20 $(1); echo "$(1) does not end in $(2)"; exit 1; }
endef

# cell models for netlist simulation, from Liberty. Liberty gives the clock gate and the
# synchronizer flop no plain function, so these two come from sim/asap7_cells.sv.
CELL_MODELS := $(CHECKS_DIR)/models/asap7_cells.v
CELL_LIBERTY := $(filter-out %/fakeram_256x64.lib,$(CHECK_LIBERTY))

$(CELL_MODELS):
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p 'read_liberty -overwrite -ignore_miss_func $(CELL_LIBERTY); delete DFFASRHQN*; write_verilog -noattr $@'

# taps and fill have no pins and no model
define simulation_netlist
	@mkdir -p $(@D)
	sed -E '/^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*\)\s*;\s*$$/d' $< > $@
endef

# power of the three workloads, on the placed layout by default. The routed layout takes
# POWER_NETLIST=build/pnr/6_final.v POWER_DEF= POWER_SPEF=build/pnr/6_final.spef
POWER_NETLIST ?= build/pnr/2_place.v
POWER_DEF ?= build/pnr/2_place.def
POWER_SPEF ?=
POWER_DIR ?= $(CHECKS_DIR)/power/$(basename $(notdir $(POWER_NETLIST)))
POWER_TESTS := workload backoff idle

$(POWER_DIR)/netlist.v: $(POWER_NETLIST)
	$(simulation_netlist)

$(POWER_DIR)/%.vcd: $(POWER_DIR)/netlist.v $(CELL_MODELS) $(CHECK_CELLS) $(CHECK_BENCH) tests/power/power_dump.sv
	$(CHECK_SIM) -nospecify $(POWER_DIR)/netlist.v $(CELL_MODELS) sim/asap7_cells.sv $(CHECK_BENCH) \
	  tests/power/power_dump.sv $(CHECK_BENCH_INC) --top power_dump \
	  +test=$* +period_ns=$(CHECK_PERIOD_NS) +vcd=$@ > $(POWER_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*.log; exit 1; }
	$(call expect_last_line,$(POWER_DIR)/$*.log,BENCH PASS)

$(POWER_DIR)/%.json: $(POWER_DIR)/%.vcd scripts/power.tcl scripts/power.py constraints/func.sdc $(POWER_DEF) $(POWER_SPEF)
	window="$$(python3 scripts/power.py window $(POWER_DIR)/$*.log $<)" && \
	PLATFORM_DIR=$(CHECK_PLATFORM_DIR) SDC=constraints/func.sdc POWER_WORKLOAD=$* \
	  POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	  POWER_VCD=$< POWER_SCOPE=power_dump/tb/dut POWER_WINDOW_PS="$$window" POWER_JSON=$@ \
	  $(CHECK_PNR) scripts/power.tcl > $(POWER_DIR)/$*_power.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*_power.log; exit 1; }
	@tail -n 1 $(POWER_DIR)/$*_power.log

check-power: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).json)
	python3 scripts/power.py judge $(POWER_DIR)

# power by unit and by class, from the same dumps and windows as check-power
.PHONY: power-breakdown

$(POWER_DIR)/%_cells.json: $(POWER_DIR)/%.vcd scripts/power.tcl scripts/power_breakdown.tcl constraints/func.sdc $(POWER_DEF) $(POWER_SPEF)
	window="$$(python3 scripts/power.py window $(POWER_DIR)/$*.log $<)" && \
	PLATFORM_DIR=$(CHECK_PLATFORM_DIR) SDC=constraints/func.sdc POWER_WORKLOAD=$* \
	  POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	  POWER_VCD=$< POWER_SCOPE=power_dump/tb/dut POWER_WINDOW_PS="$$window" \
	  POWER_JSON=$(POWER_DIR)/$*_total.json POWER_INSTANCES_JSON=$@ \
	  $(CHECK_PNR) scripts/power_breakdown.tcl > $(POWER_DIR)/$*_breakdown.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*_breakdown.log; exit 1; }
	@tail -n 1 $(POWER_DIR)/$*_breakdown.log

power-breakdown: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test)_cells.json)
	python3 scripts/power_breakdown.py $(POWER_DIR) --netlist $(POWER_NETLIST) --liberty $(CELL_LIBERTY) \
	  --macro-liberty $(filter %/fakeram_256x64.lib,$(CHECK_LIBERTY)) --json $(POWER_DIR)/breakdown.json \
	  $(SPARES_USED_OPTION) | tee $(POWER_DIR)/breakdown.txt

# the dumps of a breakdown stay for a second look
ifneq ($(filter power-breakdown,$(MAKECMDGOALS)),)
.SECONDARY: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).vcd)
endif

# clock gating and Vt mix
GATING_NETLIST ?= build/pnr/2_place.v
VT_DESIGN ?= build/pnr/2_place.def

check-gating: $(GATING_NETLIST)
	python3 scripts/gated_flops.py $< --liberty $(CHECK_LIBERTY) $(SPARES_USED_OPTION)

check-vt: $(VT_DESIGN)
	python3 scripts/vt_share.py $<

# four-state run from an unknown start, on the RTL and on a netlist
XCHECK_NETLIST ?= build/synth/okabena_dtx.v
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_PLUSARGS ?=
# the slot rings' own registers, which the ports cannot show; the names are the RTL's
XCHECK_RTL_PROBES := tests/xcheck/transport_slots.sv tests/xcheck/egress_slots.sv

$(XCHECK_DIR)/netlist.v: $(XCHECK_NETLIST)
	$(simulation_netlist)

# every flip-flop of the netlist, read at the end of the netlist run. The probe is written on
# every run, because the list of used spares decides which flops it holds known.
$(XCHECK_DIR)/registers.sv: $(XCHECK_DIR)/netlist.v tests/xcheck/registers.py scripts/gated_flops.py scripts/spare_rules.py FORCE
	python3 tests/xcheck/registers.py $< --liberty $(CHECK_LIBERTY) --out $@ $(SPARES_USED_OPTION)

check-xcheck: $(XCHECK_DIR)/netlist.v $(XCHECK_DIR)/registers.sv $(CELL_MODELS)
	$(CHECK_SIM) $(CHECK_RTL) $(CHECK_CELLS) tests/xcheck/xcheck_tb.sv $(XCHECK_RTL_PROBES) --top xcheck_tb \
	  +period_ns=$(CHECK_PERIOD_NS) > $(XCHECK_DIR)/rtl.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/rtl.log; exit 1; }
	$(call expect_last_line,$(XCHECK_DIR)/rtl.log,XCHECK PASS)
	@tail -n 2 $(XCHECK_DIR)/rtl.log | head -n 1
	$(CHECK_SIM) -nospecify $(XCHECK_DIR)/netlist.v $(CELL_MODELS) $(CHECK_CELLS) tests/xcheck/xcheck_tb.sv \
	  $(XCHECK_DIR)/registers.sv +define+XCHECK_REGISTERS --top xcheck_tb +period_ns=$(CHECK_PERIOD_NS) $(XCHECK_PLUSARGS) \
	  > $(XCHECK_DIR)/netlist.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/netlist.log; exit 1; }
	$(call expect_last_line,$(XCHECK_DIR)/netlist.log,XCHECK PASS)
	@grep '^registers: ' $(XCHECK_DIR)/netlist.log || { echo "$(XCHECK_DIR)/netlist.log reads no register"; exit 1; }
	@tail -n 2 $(XCHECK_DIR)/netlist.log | head -n 1

# shift through every scan chain of the stitched netlist
SCAN_NETLIST ?= build/pnr/2_place.v
SCAN_CHAINS ?= build/pnr/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan

$(SCAN_DIR)/netlist.v: $(SCAN_NETLIST)
	$(simulation_netlist)

check-scan: $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) $(CELL_MODELS)
	python3 scripts/scan_shift.py $(SCAN_CHAINS) $(SCAN_NETLIST) --liberty $(CHECK_LIBERTY) \
	  --plusargs $(SCAN_DIR)/chains.f $(SPARES_USED_OPTION) > $(SCAN_DIR)/chains.log || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@tail -n 1 $(SCAN_DIR)/chains.log
	$(CHECK_SIM) -nospecify $(SCAN_DIR)/netlist.v $(CELL_MODELS) $(CHECK_CELLS) tests/scan/scan_shift_tb.sv \
	  --top scan_shift_tb -f $(SCAN_DIR)/chains.f > $(SCAN_DIR)/shift.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/shift.log; exit 1; }
	$(call expect_last_line,$(SCAN_DIR)/shift.log,SCAN PASS)
	@echo "scan shift: $$(grep -c ' shifted through' $(SCAN_DIR)/shift.log) chains pass"

# clock tree of the routed layout, in one session for each mode and corner
CLOCKS_NETLIST ?= build/pnr/6_final.v
CLOCKS_SPEF ?= build/pnr/6_final.spef
CLOCKS_DIR ?= $(CHECKS_DIR)/clocks
CLOCKS_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

.PHONY: check-clocks

# the report stays beside the log when a run fails, so the log is the target
$(CLOCKS_DIR)/%.log: $(CLOCKS_NETLIST) $(CLOCKS_SPEF) scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM_DIR) CLOCK_MODE=$(firstword $(subst _, ,$*)) CLOCK_CORNER=$(lastword $(subst _, ,$*)) \
	  CLOCK_SDC=constraints/$(firstword $(subst _, ,$*)).sdc CLOCK_NETLIST=$(CLOCKS_NETLIST) CLOCK_SPEF=$(CLOCKS_SPEF) \
	  CLOCK_REPORT=$(CLOCKS_DIR)/$*.txt $(CHECK_PNR) scripts/clock_report.tcl > $@ 2>&1 \
	  || { grep -E '^(FAIL|MISS|Error|CLOCKS)' $@ || tail -n 20 $@; exit 1; }
	@tail -n 1 $@ | grep -qE '^CLOCKS (PASS|MISS) $(subst _, ,$*)(:|$$)' \
	  || { tail -n 20 $@; echo "$@ ends in neither CLOCKS PASS nor CLOCKS MISS"; exit 1; }

check-clocks: $(foreach run,$(CLOCKS_RUNS),$(CLOCKS_DIR)/$(run).log)
	cat $(foreach run,$(CLOCKS_RUNS),$(CLOCKS_DIR)/$(run).txt) > $(CLOCKS_DIR)/clock_report.txt
	@printf '%-6s %-6s %10s %8s %11s %12s %11s %8s %s\n' mode corner latency skew port_offset from_flops sram_advance slew verdict
	@sed -n 's/^TABLE //p' $(CLOCKS_DIR)/clock_report.txt
	@grep -h -E '^(spare flops|clock cells (that serve|behind))' $(CLOCKS_DIR)/func_SS.txt
	@grep -c '^FIGURE' $(CLOCKS_DIR)/clock_report.txt | xargs printf '%s figures in $(CLOCKS_DIR)/clock_report.txt\n'
	@! grep -h '^MISS ' $(CLOCKS_DIR)/clock_report.txt \
	  || { echo "MISSED $$(sed -n 's/^MISS \([^:]*\):.*/\1/p' $(CLOCKS_DIR)/clock_report.txt | sort -u | tr '\n' ' ')"; exit 1; }

# pin rules of the clock gates and SRAMs around every run of the testbench. The sign-off
# bench may not reach inside the design, so these run in a top of their own.
PINS_DIR ?= $(CHECKS_DIR)/pins

.PHONY: check-pins

check-pins: tb/dtx_pin_checks.sv
	@mkdir -p $(PINS_DIR)
	python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  $(CHECK_SIM) $(CHECK_RTL) $(CHECK_CELLS) $(filter-out $(CHECK_CELLS),$(CHECK_BENCH)) tb/dtx_pin_checks.sv \
	    $(CHECK_BENCH_INC) --top dtx_pin_check_tb $$args +period_ns=$(CHECK_PERIOD_NS) > $(PINS_DIR)/$$name.log 2>&1; \
	  grep -qx 'BENCH PASS' $(PINS_DIR)/$$name.log && tail -n 1 $(PINS_DIR)/$$name.log | grep -qx 'PIN CHECKS PASS' \
	    || { tail -n 20 $(PINS_DIR)/$$name.log; echo "$(PINS_DIR)/$$name.log does not end in PIN CHECKS PASS"; exit 1; }; \
	  echo "$$name: $$(tail -n 2 $(PINS_DIR)/$$name.log | head -n 1)"; \
	done

# the reference model's CORDIC against exact arithmetic
MODEL_DIR ?= $(CHECKS_DIR)/model

.PHONY: check-model

check-model: tb/model_selfcheck_tb.sv tb/dtx_model.sv
	@mkdir -p $(MODEL_DIR)
	$(CHECK_SIM) tb/dtx_model.sv tb/model_selfcheck_tb.sv +incdir+tb --top model_selfcheck_tb \
	  > $(MODEL_DIR)/selfcheck.log 2>&1 || { tail -n 20 $(MODEL_DIR)/selfcheck.log; exit 1; }
	@grep -E '^[0-9]+ passed, 0 failed$$' $(MODEL_DIR)/selfcheck.log || { tail -n 5 $(MODEL_DIR)/selfcheck.log; exit 1; }

# the current top beside release 4.0's and release 3.2's, cycle for cycle at the ports, for each
# seed once in four states and once from a random two-state start of every top
CYCLE_MATCH_DIR ?= $(CHECKS_DIR)/cycle_match
CYCLE_MATCH_SOURCES := $(CHECK_RTL) $(CHECK_CELLS) $(wildcard tests/cases/released_40/*.sv) $(wildcard tests/cases/released_r32/*.sv) \
  tests/cycle_match/cycle_match_tb.sv
CYCLE_MATCH_RUNS := $(foreach seed,1 2 3,cycle-match-seed-$(seed))

.PHONY: check-cycle-match $(CYCLE_MATCH_RUNS)

$(CYCLE_MATCH_RUNS): cycle-match-seed-%: $(CYCLE_MATCH_SOURCES)
	@mkdir -p $(CYCLE_MATCH_DIR)
	$(CHECK_SIM) $(CYCLE_MATCH_SOURCES) --top cycle_match_tb +seed=$* > $(CYCLE_MATCH_DIR)/seed_$*.log 2>&1 \
	  || { tail -n 20 $(CYCLE_MATCH_DIR)/seed_$*.log; exit 1; }
	$(call expect_last_line,$(CYCLE_MATCH_DIR)/seed_$*.log,CYCLE MATCH PASS)
	@tail -n 2 $(CYCLE_MATCH_DIR)/seed_$*.log | head -n 1
	$(CHECK_SIM) --two-state=random:$* --two-state-module okabena_dtx --two-state-module okabena_dtx_r40 --two-state-module okabena_dtx_r32 \
	  $(CYCLE_MATCH_SOURCES) --top cycle_match_tb +seed=$* +phase=start > $(CYCLE_MATCH_DIR)/start_$*.log 2>&1 \
	  || { tail -n 20 $(CYCLE_MATCH_DIR)/start_$*.log; exit 1; }
	$(call expect_last_line,$(CYCLE_MATCH_DIR)/start_$*.log,CYCLE MATCH PASS)
	@tail -n 2 $(CYCLE_MATCH_DIR)/start_$*.log | head -n 1

check-cycle-match: $(CYCLE_MATCH_RUNS)

# timing and power of the final layout for the parent level. The layout, the power results and
# the sign-off report are not prerequisites, because make would rebuild the layout through the
# flow's stage rules. The scripts fail on any input that is missing, and the sessions always run.
HANDOFF_REPORTS_DIR ?= build/handoff_reports
HANDOFF_REPORTS_NETLIST ?= build/pnr/7_eco.v
HANDOFF_REPORTS_DEF ?= build/pnr/7_eco.def
# the parasitics are those that sign-off extracted and timed, one file a corner
HANDOFF_REPORTS_SPEF_DIR ?= build/signoff_run/full/parasitics
HANDOFF_REPORTS_SPEF_SS ?= $(HANDOFF_REPORTS_SPEF_DIR)/SS.spef
HANDOFF_REPORTS_SPEF_TT ?= $(HANDOFF_REPORTS_SPEF_DIR)/TT.spef
HANDOFF_REPORTS_SPEF_FF ?= $(HANDOFF_REPORTS_SPEF_DIR)/FF.spef
HANDOFF_REPORTS_POWER ?= $(CHECKS_DIR)/power/final
HANDOFF_REPORTS_SIGNOFF ?= build/signoff_run/full/report.json
# the same run's constraints as read, which name the budgets' reference register of each session
HANDOFF_REPORTS_SIGNOFF_TIMING ?= $(patsubst %/report.json,%,$(HANDOFF_REPORTS_SIGNOFF))/timing
HANDOFF_REPORTS_RUNS ?= runs
HANDOFF_REPORTS_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(HANDOFF_REPORTS_DIR)/$(mode)_$(corner).txt))
HANDOFF_TABLES := python3 scripts/handoff_tables.py
HANDOFF_RUN_NAME = --run $(or $(HANDOFF_REPORTS_RUN),$(error name the run of the table in HANDOFF_REPORTS_RUN))

.PHONY: handoff-reports handoff-timing handoff-interface handoff-paths handoff-power

# one timer session a mode and corner, because latencies mix when corners share a session
$(HANDOFF_REPORTS_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM_DIR) TIMING_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	  TIMING_SDC=constraints/$(firstword $(subst _, ,$*)).sdc TIMING_NETLIST=$(HANDOFF_REPORTS_NETLIST) \
	  TIMING_SPEF=$(HANDOFF_REPORTS_SPEF_$(lastword $(subst _, ,$*))) TIMING_POWER_JSON=$(@D)/$*_power.json \
	  TIMING_SIGNOFF_SDC=$(HANDOFF_REPORTS_SIGNOFF_TIMING)/$(firstword $(subst _, ,$*))/$(lastword $(subst _, ,$*))/effective.sdc \
	  TIMING_RESULT=$@ $(CHECK_PNR) scripts/interface_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }
	@tail -n 1 $(@D)/$*.log

handoff-timing: $(HANDOFF_REPORTS_SESSIONS)

handoff-interface: handoff-timing
	$(HANDOFF_TABLES) interface --results $(HANDOFF_REPORTS_DIR) --signoff $(HANDOFF_REPORTS_SIGNOFF) \
	  --layout $(HANDOFF_REPORTS_DEF) --output $(HANDOFF_REPORTS_RUNS)/interface_timing.rst $(HANDOFF_RUN_NAME)

handoff-paths: handoff-timing
	$(HANDOFF_TABLES) paths --results $(HANDOFF_REPORTS_DIR) --output $(HANDOFF_REPORTS_RUNS)/paths.rst $(HANDOFF_RUN_NAME)

handoff-power: handoff-timing
	$(HANDOFF_TABLES) power --results $(HANDOFF_REPORTS_DIR) --power $(HANDOFF_REPORTS_POWER) \
	  --output $(HANDOFF_REPORTS_RUNS)/top_power.rst $(HANDOFF_RUN_NAME)

handoff-reports: handoff-interface handoff-paths handoff-power

# the assertion of rst_n through the synchronizer's preset and clear arcs to every endpoint that
# the synchronizer reaches, on sign-off's parasitics, one timer session a mode and corner.
# RESET_ARCS=0 times it as the timer does by default, with those arcs left out, which must fail.
RESET_NETLIST ?= build/pnr/7_eco.v
RESET_SIGNOFF_DIR ?= build/signoff_run/full
RESET_ARCS ?= 1
RESET_MARGIN ?= 0
RESET_DIR ?= $(CHECKS_DIR)/reset_assertion
RESET_TABLE ?=
RESET_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(RESET_DIR)/$(mode)_$(corner).txt))
RESET_JUDGE = python3 scripts/reset_assertion.py --results $(RESET_DIR) --margin $(RESET_MARGIN) \
  $(if $(RESET_TABLE),--table $(RESET_TABLE) --run $(or $(RESET_RUN),$(error name the run of the table in RESET_RUN)))

.PHONY: reset-assertion reset-assertion-sessions reset-assertion-selftest

$(RESET_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM_DIR) RESET_MODE=$(firstword $(subst _, ,$*)) RESET_CORNER=$(lastword $(subst _, ,$*)) \
	  RESET_SDC=constraints/$(firstword $(subst _, ,$*)).sdc RESET_NETLIST=$(RESET_NETLIST) \
	  RESET_SPEF=$(RESET_SIGNOFF_DIR)/parasitics/$(lastword $(subst _, ,$*)).spef RESET_ARCS=$(RESET_ARCS) \
	  RESET_SIGNOFF_SDC=$(RESET_SIGNOFF_DIR)/timing/$(firstword $(subst _, ,$*))/$(lastword $(subst _, ,$*))/effective.sdc \
	  RESET_RESULT=$@ $(CHECK_PNR) scripts/reset_assertion.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }
	@tail -n 1 $(@D)/$*.log

reset-assertion-sessions: $(RESET_SESSIONS)

reset-assertion: reset-assertion-sessions
	$(RESET_JUDGE)

# the check on two bad inputs: the arcs left out, and a bound 1 ns tighter than the constraints'
reset-assertion-selftest:
	$(MAKE) reset-assertion-sessions RESET_ARCS=0 RESET_DIR=$(CHECKS_DIR)/reset_assertion_no_arcs
	! python3 scripts/reset_assertion.py --results $(CHECKS_DIR)/reset_assertion_no_arcs
	! python3 scripts/reset_assertion.py --results $(RESET_DIR) --margin 1000

# stage budget of a layout at SS: failing endpoints by unit and slack bin, and the worst path of
# every endpoint group split into clock, start, logic and check. A placed layout is timed with
# ideal clocks (BUDGET_PROPAGATED=0), a layout with its tree with propagated ones.
BUDGET_DB ?= build/pnr/3_cts.odb
BUDGET_PROPAGATED ?= 1
BUDGET_SPEF ?=
BUDGET_DIR ?= $(CHECKS_DIR)/budget/$(basename $(notdir $(BUDGET_DB)))
BUDGET_TITLE ?= $(basename $(notdir $(BUDGET_DB)))
BUDGET_SHOW_ABOVE ?= 100

.PHONY: stage-budget

stage-budget: $(BUDGET_DB) scripts/stage_budget.tcl scripts/stage_budget.py
	@mkdir -p $(BUDGET_DIR)
	BUDGET_CORNER=SS BUDGET_DIR=$(BUDGET_DIR) BUDGET_DB=$(BUDGET_DB) BUDGET_PROPAGATED=$(BUDGET_PROPAGATED) \
	  BUDGET_SPEF=$(BUDGET_SPEF) PLATFORM_DIR=$(CHECK_PLATFORM_DIR) SDC=constraints/func.sdc \
	  $(CHECK_PNR) scripts/stage_budget.tcl > $(BUDGET_DIR)/budget.log 2>&1 \
	  || { tail -n 20 $(BUDGET_DIR)/budget.log; exit 1; }
	@tail -n 1 $(BUDGET_DIR)/budget.log
	python3 scripts/stage_budget.py $(BUDGET_DIR) --rst --title "$(BUDGET_TITLE)" \
	  --show-above $(BUDGET_SHOW_ABOVE) > $(BUDGET_DIR)/budget.rst

# slack at the worst endpoints on the flow's extraction against sign-off's, for a layout that
# sign-off has timed. As with the hand-off reports, the layout and the sign-off run are not
# prerequisites, and the script fails on any input that is missing.
CORRELATION_NETLIST ?= build/pnr/7_eco.v
CORRELATION_FLOW_SPEF ?= build/pnr/7_eco.spef
CORRELATION_SIGNOFF_DIR ?= build/signoff_run/full
CORRELATION_DIR ?= $(CHECKS_DIR)/correlation
CORRELATION_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(CORRELATION_DIR)/$(mode)_$(corner).tsv))
CORRELATION_RUN_NAME = --run $(or $(CORRELATION_RUN),$(error name the run of the table in CORRELATION_RUN))

.PHONY: slack-correlation

# one timer session a mode and corner, in which each extraction gets a design of its own
$(CORRELATION_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM_DIR) TIMING_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	  TIMING_SDC=constraints/$(firstword $(subst _, ,$*)).sdc TIMING_NETLIST=$(CORRELATION_NETLIST) \
	  CORRELATION_FLOW_SPEF=$(CORRELATION_FLOW_SPEF) \
	  CORRELATION_SIGNOFF_SPEF=$(CORRELATION_SIGNOFF_DIR)/parasitics/$(lastword $(subst _, ,$*)).spef \
	  TIMING_RESULT=$@ $(CHECK_PNR) scripts/slack_correlation.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }
	@tail -n 1 $(@D)/$*.log

slack-correlation: $(CORRELATION_SESSIONS)
	python3 scripts/slack_correlation.py --results $(CORRELATION_DIR) --signoff $(CORRELATION_SIGNOFF_DIR)/report.json \
	  --output $(CORRELATION_DIR)/correlation.rst $(CORRELATION_RUN_NAME)

# setup slack where a metal-only fix lands (configuration and status registers, valid and active
# flags, gate enables and the registers that feed them, output selects), on a final layout at SS
# with propagated clocks, against the reserve of one spare level and its wire. As with the
# hand-off reports, the layout and the sign-off run are not prerequisites, and the session fails
# on any input that is missing.
FIX_RESERVE_PS ?= 40
FIX_SITES_DB ?= build/pnr/7_eco.odb
FIX_SITES_SPEF ?= build/signoff_run/full/parasitics/SS.spef
FIX_SITES_PROPAGATED ?= 1
# the ports are timed against the reference register that sign-off names in its constraints as read
FIX_SITES_SIGNOFF_SDC ?= build/signoff_run/full/timing/func/SS/effective.sdc
FIX_SITES_DIR ?= $(CHECKS_DIR)/fix_sites
FIX_SITES_TITLE ?= $(basename $(notdir $(FIX_SITES_DB)))
FIX_SITES_OUTPUT ?= $(FIX_SITES_DIR)/fix_reserve.rst
# --fail-short makes a group short of the reserve fail the table
FIX_SITES_FAIL_SHORT ?=

.PHONY: fix-sites spare-reserve spare-report

fix-sites: scripts/fix_sites.tcl scripts/fix_site_classes.tcl scripts/signoff_reference.tcl scripts/fix_sites.py scripts/recovery_cells.py \
  scripts/stage_budget.py
	@mkdir -p $(FIX_SITES_DIR)
	python3 scripts/fix_sites.py patterns > $(FIX_SITES_DIR)/patterns.tsv
	FIX_CORNER=SS FIX_DIR=$(FIX_SITES_DIR) FIX_DB=$(FIX_SITES_DB) FIX_SPEF=$(FIX_SITES_SPEF) \
	  FIX_PROPAGATED=$(FIX_SITES_PROPAGATED) FIX_PATTERNS=$(FIX_SITES_DIR)/patterns.tsv FIX_SIGNOFF_SDC=$(FIX_SITES_SIGNOFF_SDC) \
	  PLATFORM_DIR=$(CHECK_PLATFORM_DIR) SDC=constraints/func.sdc \
	  $(CHECK_PNR) scripts/fix_sites.tcl > $(FIX_SITES_DIR)/fix_sites.log 2>&1 \
	  || { tail -n 20 $(FIX_SITES_DIR)/fix_sites.log; exit 1; }
	@tail -n 1 $(FIX_SITES_DIR)/fix_sites.log
	python3 scripts/fix_sites.py table $(FIX_SITES_DIR) --reserve $(FIX_RESERVE_PS) --title "$(FIX_SITES_TITLE)" \
	  --output $(FIX_SITES_OUTPUT) $(FIX_SITES_FAIL_SHORT)

# cost of one spare level and the wire of the near rule at SS, on a netlist of its own, with the
# median input slew of the fix-site session. The driver is a spare kind. The reserve is set by
# one NAND2 level, and the other kinds are timed and listed beside it (RESERVE_KINDS adds them
# to the judged ones; an AOI22 into a gate enable takes up to 46 ps).
RESERVE_DIR ?= $(CHECKS_DIR)/spare_reserve
RESERVE_DRIVER ?= nand2
RESERVE_KINDS ?= nand2
RESERVE_WIRE_UM = $(shell python3 -c 'import sys; sys.path.insert(0, "scripts"); from spare_rules import NEAR_UM; print(NEAR_UM)')

spare-reserve: fix-sites scripts/spare_reserve.tcl
	@mkdir -p $(RESERVE_DIR)
	python3 scripts/fix_sites.py spares > $(RESERVE_DIR)/spares.tsv
	RESERVE_CORNER=SS RESERVE_DIR=$(RESERVE_DIR) RESERVE_PS=$(FIX_RESERVE_PS) RESERVE_WIRE_UM=$(RESERVE_WIRE_UM) \
	  RESERVE_SLEW_FILE=$(FIX_SITES_DIR)/slew.txt RESERVE_SPARES=$(RESERVE_DIR)/spares.tsv \
	  RESERVE_DRIVER=$(RESERVE_DRIVER) RESERVE_KINDS="$(RESERVE_KINDS)" PLATFORM_DIR=$(CHECK_PLATFORM_DIR) \
	  SDC=constraints/func.sdc $(CHECK_PNR) scripts/spare_reserve.tcl > $(RESERVE_DIR)/reserve.log 2>&1 \
	  || { cat $(RESERVE_DIR)/reserve.txt 2>/dev/null; grep -E '^(RESERVE|Error)' $(RESERVE_DIR)/reserve.log \
	  || tail -n 20 $(RESERVE_DIR)/reserve.log; exit 1; }
	@cat $(RESERVE_DIR)/reserve.txt
	@tail -n 1 $(RESERVE_DIR)/reserve.log

# place, nearest registers, free tracks and nearby slack of every spare group, and with
# SPARES_USED the cells of each that a fix used. The track table comes from the floorplan check,
# and the report fails when it is missing.
SPARE_REPORT_DB ?= build/pnr/7_eco.odb
SPARE_REPORT_SPEF ?= build/signoff_run/full/parasitics/SS.spef
SPARE_REPORT_PROPAGATED ?= 1
SPARE_REPORT_TRACKS ?= $(CHECKS_DIR)/floorplan/spare_tracks.tsv
SPARE_REPORT_DIR ?= $(CHECKS_DIR)/spare_report
SPARE_REPORT_TITLE ?= $(basename $(notdir $(SPARE_REPORT_DB)))
SPARE_REPORT_OUTPUT ?= $(SPARE_REPORT_DIR)/spare_groups.rst

spare-report: scripts/spare_report.tcl scripts/spare_report.py scripts/spare_rules.py
	@mkdir -p $(SPARE_REPORT_DIR)
	@test -f $(SPARE_REPORT_TRACKS) || { echo "spare report: FAIL, track table $(SPARE_REPORT_TRACKS) is missing"; exit 1; }
	SPARE_CORNER=SS SPARE_DIR=$(SPARE_REPORT_DIR) SPARE_DB=$(SPARE_REPORT_DB) SPARE_SPEF=$(SPARE_REPORT_SPEF) \
	  SPARE_PROPAGATED=$(SPARE_REPORT_PROPAGATED) SPARE_USED=$(SPARES_USED) PLATFORM_DIR=$(CHECK_PLATFORM_DIR) \
	  SDC=constraints/func.sdc $(CHECK_PNR) scripts/spare_report.tcl > $(SPARE_REPORT_DIR)/spare_report.log 2>&1 \
	  || { tail -n 20 $(SPARE_REPORT_DIR)/spare_report.log; exit 1; }
	@tail -n 1 $(SPARE_REPORT_DIR)/spare_report.log
	python3 scripts/spare_report.py $(SPARE_REPORT_DIR) --tracks $(SPARE_REPORT_TRACKS) --title "$(SPARE_REPORT_TITLE)" \
	  --output $(SPARE_REPORT_OUTPUT) $(SPARES_USED_OPTION)

# PEAK_SEEN: the collision top, which forces the transmit-off window open so that a set and a
# clear meet in one edge, and the mutants of the logic, each through the bench and the collision
# top. A mutant that no run catches must have its miter in the proof list, and the proofs run
# first.
PEAK_DIR ?= $(CHECKS_DIR)/peak_seen
PEAK_COLLISION ?= tests/peak_seen/peak_collision_tb.sv
PEAK_PROOF_LIST ?= tests/cases/proofs/peak_gate.txt

.PHONY: peak-collision peak-mutants

peak-collision: $(PEAK_COLLISION)
	@mkdir -p $(PEAK_DIR)
	$(CHECK_SIM) $(CHECK_RTL) $(CHECK_CELLS) $(filter-out $(CHECK_CELLS) tb/okabena_dtx_tb.sv,$(CHECK_BENCH)) $(PEAK_COLLISION) \
	  $(CHECK_BENCH_INC) --top peak_collision_tb +period_ns=$(CHECK_PERIOD_NS) > $(PEAK_DIR)/collision.log 2>&1 \
	  || { tail -n 20 $(PEAK_DIR)/collision.log; exit 1; }
	$(call expect_last_line,$(PEAK_DIR)/collision.log,COLLISION PASS)
	@grep -E '^(FIGURE|collision:)' $(PEAK_DIR)/collision.log

peak-mutants: peak-gate-proofs
	python3 scripts/peak_mutants.py --design design.json --collision $(PEAK_COLLISION) --collision-top peak_collision_tb \
	  --proofs $(PEAK_PROOF_LIST) --work $(PEAK_DIR)/mutants --jobs 2 --top-option=--top -- poppy sim --threads 2

# The stages apply the fix-site reserve before every repair and timing-driven placement, and no
# constraint, view, table or sign-off file carries it. On a database every fix-site end must
# lose exactly the reserve, every other end keep its slack, and taking it off restore them all.
RESERVE_CHECK_DB ?= build/pnr/2_place.odb
RESERVE_CHECK_SPEF ?=
RESERVE_CHECK_PROPAGATED ?= 0
RESERVE_CHECK_DIR ?= $(CHECKS_DIR)/reserve
RESERVE_TCL ?= flow/reserve.tcl
# a class whose registers the session renames first, which must fail it
RESERVE_DROP_CLASS ?=

.PHONY: reserve-check reserve-check-static reserve-check-session reserve-check-selftest reserve-check-mutants

reserve-check: reserve-check-static reserve-check-session

reserve-check-static:
	python3 scripts/reserve_check.py static

reserve-check-session: scripts/reserve_check.tcl flow/reserve.tcl scripts/fix_site_classes.tcl scripts/fix_sites.py
	@mkdir -p $(RESERVE_CHECK_DIR)
	RESERVE_DB=$(RESERVE_CHECK_DB) RESERVE_SPEF=$(RESERVE_CHECK_SPEF) RESERVE_PROPAGATED=$(RESERVE_CHECK_PROPAGATED) \
	  RESERVE_TCL=$(RESERVE_TCL) RESERVE_DROP_CLASS="$(RESERVE_DROP_CLASS)" RESERVE_FAULTS=$(RESERVE_CHECK_DIR)/faults.txt \
	  PLATFORM_DIR=$(CHECK_PLATFORM_DIR) SDC=constraints/func.sdc \
	  $(CHECK_PNR) scripts/reserve_check.tcl > $(RESERVE_CHECK_DIR)/session.log 2>&1 \
	  || { tail -n 20 $(RESERVE_CHECK_DIR)/session.log; exit 1; }
	@grep -E '^reserve' $(RESERVE_CHECK_DIR)/session.log

# the static check on copies of the tree with one fault each
reserve-check-mutants:
	python3 scripts/reserve_check.py selftest --work $(RESERVE_CHECK_DIR)/mutants

# the session on a database without one class and with a reserve that leaks past the gates
reserve-check-selftest: reserve-check-mutants
	python3 scripts/reserve_check.py session-selftest --work $(RESERVE_CHECK_DIR)/sessions -- \
	  $(MAKE) --no-print-directory reserve-check-session RESERVE_CHECK_DB=$(RESERVE_CHECK_DB)
