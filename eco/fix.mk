# release 3.2: revision 3 made in metal only, by rewiring spares of release 3.1's final layout.
# Each step is content-stamped, so a step runs again only when its inputs' content changes.
FIX_DIR := $(R32_DIR)/pnr
FIX := $(FIX_DIR)/8_fix
FIX_RELEASE := $(RELEASE_FINAL)
FIX_RELEASE_SHA256 := d6f7e43f7a5c
FIX_USED := $(FIX_DIR)/spares_used.tsv
FIX_CHANGED_NETS := $(FIX_DIR)/changed_nets.txt
FIX_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FIX_WIRING_ARGS = --changed $(FIX_CHANGED_NETS) --tech-lef $(FIX_TECH_LEF) --config flow/config.tcl
FIX_TRIAL_DIR := $(R32_DIR)/signoff_trial

.PHONY: fix fix-plan fix-check fix-wiring-selftest

fix: $(FIX).odb $(FIX_DIR)/wiring_summary.txt

# source nets by function and spares by place, on the released netlist and DEF
$(FIX_DIR)/plan.sum: FORCE | $(FIX_RELEASE).odb $(FIX_RELEASE).def $(FIX_RELEASE).v
	$(call content_stamp,$(FIX_RELEASE).v $(FIX_RELEASE).def $(PNR_DIR)/spares/sites.txt scripts/fix_plan.py \
	  scripts/gated_flops.py scripts/spare_rules.py)

$(FIX_DIR)/connections.tsv $(FIX_USED) $(FIX_DIR)/plan.tsv &: $(FIX_DIR)/plan.sum
	$(PYTHON) scripts/fix_plan.py $(FIX_RELEASE).v --def $(FIX_RELEASE).def --sites $(PNR_DIR)/spares/sites.txt \
	  --liberty $(CELL_LIBERTY) --connections $(FIX_DIR)/connections.tsv --used $(FIX_USED) --report $(FIX_DIR)/plan.tsv

fix-plan: $(FIX_DIR)/connections.tsv

# the connections on release 3.1's database, with the changed nets left unrouted
$(FIX_DIR)/8_fix_patched.sum: $(FIX_DIR)/connections.tsv FORCE
	$(call content_stamp,$(FIX_RELEASE).odb $(FIX_DIR)/connections.tsv $(STAGE_INPUTS) flow/fix.tcl)

$(FIX_DIR)/8_fix_patched.def $(FIX_DIR)/8_fix_trial.v $(FIX_CHANGED_NETS) &: $(FIX_DIR)/8_fix_patched.sum
	@mkdir -p $(FIX_DIR)/logs
	FIX_START_DB=$(FIX_RELEASE).odb FIX_CONNECTIONS=$(FIX_DIR)/connections.tsv FIX_CHANGED_NETS=$(FIX_CHANGED_NETS) \
	  FIX_PATCHED_DEF=$(FIX_DIR)/8_fix_patched.def FIX_TRIAL_NETLIST=$(FIX_DIR)/8_fix_trial.v \
	  $(PNR) flow/fix.tcl 2>&1 | tee $(FIX_DIR)/logs/8_fix_patched.log

# the trial netlist is proved against the resynthesized revision 3 before anything is routed
$(FIX_DIR)/trial_equiv.sum: $(FIX_DIR)/8_fix_patched.def $(R32_SYNTH) FORCE
	$(call content_stamp,$(FIX_DIR)/8_fix_patched.def $(R32_SYNTH) $(R32_CONFIG) signoff/okabena_dtx_r32.frozen.toml)

$(FIX_DIR)/trial_equiv.pass: $(FIX_DIR)/trial_equiv.sum
	signoff run $(R32_CONFIG) -D fix=$(FIX_DIR)/8_fix_patched --only equiv --out $(FIX_TRIAL_DIR)
	python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["equiv"]["status"]; \
	  print("trial equivalence:", status); sys.exit(status != "pass")' $(FIX_TRIAL_DIR)/report.json
	cp $< $@

# the changed nets routed in a scratch session that holds every other net as special wiring
$(FIX_DIR)/8_fix_scratch.sum: $(FIX_DIR)/trial_equiv.pass FORCE
	$(call content_stamp,$(FIX_DIR)/8_fix_patched.def $(FIX_CHANGED_NETS) $(FIX_DIR)/trial_equiv.pass \
	  flow/fix_route.tcl flow/config.tcl flow/checks.tcl tools/tools.mk)

$(FIX_DIR)/8_fix_scratch.def: $(FIX_DIR)/8_fix_scratch.sum
	FIX_PATCHED_DEF=$(FIX_DIR)/8_fix_patched.def FIX_CHANGED_NETS=$(FIX_CHANGED_NETS) FIX_SCRATCH_DEF=$@ RESULTS=$(FIX_DIR) \
	  $(PNR) flow/fix_route.tcl 2>&1 | tee $(FIX_DIR)/logs/8_fix_scratch.log

# their wiring spliced into the patched DEF; every other net must equal release 3.1's
$(FIX).def $(FIX_DIR)/wiring_summary.txt &: $(FIX_DIR)/8_fix_scratch.def $(FIX_RELEASE).def scripts/def_wiring.py
	$(PYTHON) scripts/def_wiring.py splice --patched $(FIX_DIR)/8_fix_patched.def --scratch $< --out $(FIX).def \
	  $(FIX_WIRING_ARGS)
	$(PYTHON) scripts/def_wiring.py summary --release $(FIX_RELEASE).def --release-sha256 $(FIX_RELEASE_SHA256) \
	  --fixed $(FIX).def --out $(FIX_DIR)/wiring_summary.txt $(FIX_WIRING_ARGS)

$(FIX).sum: $(FIX).def FORCE
	$(call content_stamp,$(FIX).def $(FIX_CHANGED_NETS) $(STAGE_INPUTS) flow/fix_final.tcl)

$(FIX).odb $(FIX).v $(FIX).gds $(FIX).spef &: $(FIX).sum
	FIX_DEF=$(FIX).def FIX_FINAL=$(FIX) FIX_CHANGED_NETS=$(FIX_CHANGED_NETS) \
	  $(PNR) flow/fix_final.tcl 2>&1 | tee $(FIX_DIR)/logs/8_fix.log

# the fixed DEF read back, with no violation on a changed net and no wiring fault
fix-check: $(FIX_DIR)/wiring_summary.txt
	FIX_CHECK_DEF=$(FIX).def FIX_CHANGED_NETS=$(FIX_CHANGED_NETS) RESULTS=$(FIX_DIR) \
	  $(PNR) flow/fix_route.tcl 2>&1 | tee $(FIX_DIR)/logs/fix_check.log

# the wiring comparison seen to fail on copies with one fault each
fix-wiring-selftest: $(FIX_DIR)/wiring_summary.txt
	$(PYTHON) scripts/def_wiring_selftest.py --release $(FIX_RELEASE).def --patched $(FIX_DIR)/8_fix_patched.def \
	  --scratch $(FIX_DIR)/8_fix_scratch.def --fixed $(FIX).def --work $(FIX_DIR)/selftest $(FIX_WIRING_ARGS)

# sign-off of release 3.2 and the project's checks on the fixed layout. The checks that simulate
# run in the patched copy, so that they take revision 3's model, testbench and four-state test.
R32_SIGNOFF_DIR := $(R32_DIR)/signoff_run
R32_CHECKS_DIR := $(abspath $(R32_DIR)/checks)
R32_HANDOFF_DIR := $(R32_DIR)/handoff
FIX_PATH := $(abspath $(FIX))
FIX_USED_PATH := $(abspath $(FIX_USED))
R32_MAKE := $(MAKE) --no-print-directory -C $(R32_SRC) CHECKS_DIR=$(R32_CHECKS_DIR) SPARES_USED=$(FIX_USED_PATH)
R32_VIEWS_SPEF_DIR ?= $(R32_SIGNOFF_DIR)/full/parasitics
R32_LAYOUT_MAKE := $(MAKE) --no-print-directory FINAL=$(FIX) SPARES_USED=$(FIX_USED) CHECKS_DIR=$(R32_CHECKS_DIR) \
  HANDOFF_DIR=$(R32_HANDOFF_DIR) VIEWS_SPEF_DIR=$(R32_VIEWS_SPEF_DIR)
R32_CHECKS := r32-check-model r32-check-pins r32-check-spares r32-spare-selftest fix-check fix-wiring-selftest \
  r32-notch-top r32-power r32-gating r32-vt r32-xcheck r32-final-xcheck r32-scan r32-clocks

.PHONY: r32-signoff-full r32-record r32-checks r32-views r32-spare-report $(R32_CHECKS)

r32-signoff-full: r32-src fix
	signoff run $(R32_CONFIG) --out $(R32_SIGNOFF_DIR)/full

r32-record: r32-src fix
	signoff run $(R32_CONFIG) --record --out $(R32_SIGNOFF_DIR)/record

r32-check-model r32-check-pins: r32-%: r32-src
	$(R32_MAKE) $*

r32-check-spares: fix
	$(R32_LAYOUT_MAKE) check-spares-final

r32-spare-selftest: fix
	$(R32_LAYOUT_MAKE) spare-check-selftest SPARE_SELFTEST_STAGE=final SPARE_SELFTEST_DEF=$(FIX).def

r32-notch-top: fix
	$(R32_LAYOUT_MAKE) notch-top NOTCH_DIR=$(R32_DIR)/notch_top

r32-power: r32-src fix
	$(R32_MAKE) check-power POWER_NETLIST=$(FIX_PATH).v POWER_DEF= POWER_SPEF=$(FIX_PATH).spef POWER_DIR=$(R32_CHECKS_DIR)/power/final
	$(R32_MAKE) power-breakdown POWER_NETLIST=$(FIX_PATH).v POWER_DEF= POWER_SPEF=$(FIX_PATH).spef \
	  POWER_DIR=$(R32_CHECKS_DIR)/power/final

r32-gating: r32-src fix
	$(R32_MAKE) check-gating GATING_NETLIST=$(FIX_PATH).v

r32-vt: r32-src fix
	$(R32_MAKE) check-vt VT_DESIGN=$(FIX_PATH).def

# the resynthesized netlist has no spares, so it takes no list
r32-xcheck: r32-src $(R32_SYNTH)
	$(R32_MAKE) check-xcheck XCHECK_NETLIST=$(abspath $(R32_SYNTH)) XCHECK_DIR=$(R32_CHECKS_DIR)/xcheck SPARES_USED=

r32-final-xcheck: r32-src fix
	$(R32_MAKE) check-xcheck XCHECK_NETLIST=$(FIX_PATH).v XCHECK_DIR=$(R32_CHECKS_DIR)/xcheck_final \
	  XCHECK_PLUSARGS=+chains_stitched

# a metal-only fix keeps the chains of release 3.1
r32-scan: r32-src fix
	$(R32_MAKE) check-scan SCAN_NETLIST=$(FIX_PATH).v SCAN_CHAINS=$(abspath $(PNR_DIR))/3_cts_scan_chains.txt \
	  SCAN_DIR=$(R32_CHECKS_DIR)/scan_final

r32-clocks: r32-src fix
	$(R32_MAKE) check-clocks CLOCKS_NETLIST=$(FIX_PATH).v CLOCKS_SPEF=$(FIX_PATH).spef CLOCKS_DIR=$(R32_CHECKS_DIR)/clocks_final

r32-checks:
	@passed=0; failed=0; \
	for step in $(R32_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "r32-checks: $$step failed"; fi; \
	done; \
	echo "r32-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# hand-off views of release 3.2 from sign-off's extraction of the fixed layout
r32-views: fix
	$(R32_LAYOUT_MAKE) views

# the group report again, with the groups that the fix used and those left whole
r32-spare-report: fix
	$(R32_LAYOUT_MAKE) spare-report SPARE_REPORT_DB=$(FIX).odb SPARE_REPORT_SPEF=$(R32_SIGNOFF_DIR)/full/parasitics/SS.spef \
	  SPARE_REPORT_TRACKS=$(R32_DIR)/checks/floorplan/spare_tracks.tsv SPARE_REPORT_DIR=$(R32_DIR)/checks/spare_report \
	  SPARE_REPORT_OUTPUT=runs/spare_groups.rst SPARE_REPORT_TITLE="Spare groups of run 3.2-C, fixed layout on sign-off's extraction"

# setup and hold of every path through the fix's new nets, on sign-off's extraction
R32_FIX_PATHS := $(R32_CHECKS_DIR)/fix_paths.tsv

r32-fix-paths: fix
	@mkdir -p $(R32_CHECKS_DIR)
	FIX_DB=$(FIX).odb FIX_SPEF_DIR=$(R32_SIGNOFF_DIR)/full/parasitics FIX_CHANGED_NETS=$(FIX_CHANGED_NETS) \
	  FIX_PATHS=$(R32_FIX_PATHS) $(PNR) scripts/fix_paths.tcl > $(R32_CHECKS_DIR)/fix_paths.log 2>&1 \
	  || { tail -n 20 $(R32_CHECKS_DIR)/fix_paths.log; exit 1; }
	@tail -n 1 $(R32_CHECKS_DIR)/fix_paths.log

# interface timing, worst paths and power of release 3.2 for the parent, from the release run's
# extraction; the power runs in the patched copy on the typical parasitics
R32_RELEASE_DIR := $(R32_DIR)/signoff_release

.PHONY: r32-handoff-reports

r32-handoff-reports: r32-src
	$(R32_MAKE) check-power POWER_NETLIST=$(FIX_PATH).v POWER_DEF= POWER_SPEF=$(abspath $(R32_RELEASE_DIR))/parasitics/TT.spef \
	  POWER_DIR=$(R32_CHECKS_DIR)/power/handoff
	$(MAKE) --no-print-directory handoff-reports HANDOFF_REPORTS_DIR=$(R32_DIR)/handoff_reports \
	  HANDOFF_REPORTS_NETLIST=$(FIX).v HANDOFF_REPORTS_DEF=$(FIX).def HANDOFF_REPORTS_SPEF_DIR=$(R32_RELEASE_DIR)/parasitics \
	  HANDOFF_REPORTS_SIGNOFF=$(R32_RELEASE_DIR)/report.json HANDOFF_REPORTS_POWER=$(R32_CHECKS_DIR)/power/handoff
