# miters of the PEAK_SEEN gate mutants that no run can catch. They run through the rules of the
# survivor proofs, with a list, sources and folder of their own. The parameter check of those
# rules concerns the alignment miter alone, so it is left out here.
PEAK_GATE_DIR ?= $(CHECKS_DIR)/peak_seen/gate
PEAK_GATE_SOURCES := sim/asap7_cells.sv rtl/dtx_clock_gate.sv rtl/dtx_config.sv rtl/dtx_align.sv rtl/dtx_align_decode.sv tests/survivors/change.py \
  $(wildcard tests/survivors/peak_gate*)

.PHONY: peak-gate-proofs peak-gate-proofs-mutants

peak-gate-proofs peak-gate-proofs-mutants: peak-gate-%:
	$(MAKE) --no-print-directory -o survivor-parameters survivor-$* SURVIVOR_LIST=tests/cases/proofs/peak_gate.txt \
	  SURVIVOR_SOURCES="$(PEAK_GATE_SOURCES)" SURVIVOR_DIR=$(PEAK_GATE_DIR)

# The miter of the peak gate assumes that cfg_valid is high only in the cycle after cfg_ahead.
# The ingress proves that order from its reset state and from any start after two edges, and the
# top must wire both flags from the ingress to the configuration unit with nothing between.
# From any start the order holds only from the second edge, so the first_edge task must fail.
INGRESS_ORDER_DIR ?= $(CHECKS_DIR)/peak_seen/ingress_order
INGRESS_ORDER_SBY := tests/peak_seen/ingress_order.sby
INGRESS_ORDER_SOURCES := $(shell sed -n '/^\[files\]/,/^\[/{/^[^[]/p}' $(INGRESS_ORDER_SBY))
INGRESS_ORDER_MUTANTS := tests/cases/mutants/ingress_order_mutants.txt
INGRESS_ORDER_TREE := $(sort $(INGRESS_ORDER_SBY) $(INGRESS_ORDER_SOURCES) $(RTL_FILES) sim/asap7_cells.sv sim/fakeram_256x64.sv)

.PHONY: ingress-order-proof ingress-order-mutants

# each flag must be one net from the ingress's output to the unit's input; run in the tree's top
INGRESS_WIRING = yosys -q -p 'read_slang --top okabena_dtx \
  $(addprefix --blackboxed-module ,dtx_ingress dtx_config ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L fakeram_256x64) \
  sim/asap7_cells.sv sim/fakeram_256x64.sv $(RTL_FILES); hierarchy -top okabena_dtx; proc; opt_clean; \
  select -assert-count 2 okabena_dtx/c:ingress okabena_dtx/t:dtx_ingress %i okabena_dtx/c:config_unit okabena_dtx/t:dtx_config %i %u; \
  select -assert-count 1 okabena_dtx/c:ingress %x:+[cfg_ahead] okabena_dtx/c:config_unit %x:+[cfg_ahead] %i; \
  select -assert-count 1 okabena_dtx/c:ingress %x:+[cfg_valid] okabena_dtx/c:config_unit %x:+[cfg_valid] %i'

ingress-order-proof: $(INGRESS_ORDER_TREE)
	@rm -rf $(INGRESS_ORDER_DIR)/proof
	@mkdir -p $(INGRESS_ORDER_DIR)/proof
	@failed=0; run=$(INGRESS_ORDER_DIR)/proof; \
	if $(INGRESS_WIRING) > $$run/wiring.log 2>&1; then \
	  echo "ingress order wiring: cfg_ahead and cfg_valid go straight from ingress to config_unit"; \
	else \
	  echo "ingress order wiring: FAIL"; tail -n 5 $$run/wiring.log; failed=1; \
	fi; \
	for task in reset any_start cover first_edge; do \
	  sby -f -d $$run/$$task $(INGRESS_ORDER_SBY) $$task < /dev/null > $$run/$$task.log 2>&1; \
	  status=; seconds=; read -r status code seconds < $$run/$$task/status 2>/dev/null; \
	  expected=PASS; [ $$task != first_edge ] || expected=FAIL; \
	  echo "ingress order $$task: $${status:-no status} in $${seconds:-?} s (expected $$expected)"; \
	  [ "$$status" = $$expected ] || { tail -n 20 $$run/$$task.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# one mutant a line: file, text, replacement and description, split by tabs, with \n for a line
# break. A mutant is caught when a net of the wiring check is missing, when both proofs end in
# FAIL, or when the cover fails, as for a cfg_valid that is never set. A copy that can't be read
# is not caught.
ingress-order-mutants: $(INGRESS_ORDER_TREE) $(INGRESS_ORDER_MUTANTS) tests/survivors/change.py
	@rm -rf $(INGRESS_ORDER_DIR)/mutants
	@mkdir -p $(INGRESS_ORDER_DIR)/mutants
	@tab="$$(printf '\t')"; count=0; missed=0; \
	while IFS="$$tab" read -r file find replacement description; do \
	  [ -n "$$file" ] || continue; \
	  count=$$((count + 1)); \
	  tree=$(abspath $(INGRESS_ORDER_DIR))/mutants/$$count; \
	  mkdir -p $$tree; \
	  cp --parents $(INGRESS_ORDER_TREE) $$tree; \
	  if ! python3 tests/survivors/change.py $$tree/$$file $$tree/$$file "$$find" "$$replacement" < /dev/null; then \
	    echo "mutant $$count ($$description): not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if (cd $$tree && $(INGRESS_WIRING) < /dev/null > wiring.log 2>&1); then wiring=PASS; \
	  elif grep -q 'Assertion failed: selection' $$tree/wiring.log; then wiring=FAIL; else wiring=ERROR; fi; \
	  result="wiring $$wiring"; caught=$$([ $$wiring = FAIL ] && echo 1 || echo 0); failures=0; \
	  for task in reset any_start cover; do \
	    (cd $$tree && sby -f -d $$task $(INGRESS_ORDER_SBY) $$task < /dev/null > $$task.log 2>&1); \
	    status=; seconds=; read -r status code seconds < $$tree/$$task/status 2>/dev/null; \
	    result="$$result, $$task $${status:-no status} in $${seconds:-?} s"; \
	    [ "$$status" != FAIL ] || case $$task in cover) caught=1;; *) failures=$$((failures + 1));; esac; \
	  done; \
	  [ $$failures -lt 2 ] || caught=1; \
	  if [ $$caught = 1 ]; then \
	    echo "mutant $$count ($$description): $$result"; \
	  else \
	    echo "mutant $$count ($$description): $$result, not caught (see $$tree)"; missed=$$((missed + 1)); \
	  fi; \
	done < $(INGRESS_ORDER_MUTANTS); \
	[ $$count -gt 0 ] || { echo "no mutant in $(INGRESS_ORDER_MUTANTS)"; exit 1; }; \
	echo "$$((count - missed)) of $$count mutants make the ingress order check fail"; \
	[ $$missed -eq 0 ]
