MITER_DIR ?= build/miters
TRANSPORT_MUTANTS := tests/cases/mutants/transport_mutants.txt
TRANSPORT_SOURCES := rtl/dtx_clock_gate.sv rtl/dtx_cordic.sv rtl/dtx_split.sv sim/asap7_cells.sv \
  tests/cases/released/dtx_clock_gate_released.sv tests/cases/released/dtx_cordic_released.sv tests/cases/released/dtx_split_released.sv \
  tests/equivalence/transport_miter.sv tests/equivalence/transport.sby

.PHONY: miter-transport miter-transport-mutants

# sby takes the paths of its [files] from the folder it runs in, and a run
# passes only on PASS in its status file: FAIL, ERROR, TIMEOUT and UNKNOWN fail
miter-transport: $(TRANSPORT_SOURCES)
	@mkdir -p $(MITER_DIR)
	@start=$$(date +%s); \
	cd tests/equivalence && sby -f -d $(abspath $(MITER_DIR))/transport transport.sby > $(abspath $(MITER_DIR))/transport.log 2>&1; \
	status=$$(cut -d ' ' -f 1 $(abspath $(MITER_DIR))/transport/status 2>/dev/null); \
	echo "miter-transport: $${status:-no status} after $$(( $$(date +%s) - start )) s"; \
	test "$$status" = PASS || { tail -n 20 $(abspath $(MITER_DIR))/transport.log; exit 1; }

# each mutant is one exact text, \n for a line break, replaced in a copy of the sources.
# A text that is missing or found twice stops the run, and every mutant must end in FAIL.
TRANSPORT_MUTANT_DIR := $(MITER_DIR)/transport_mutants

miter-transport-mutants: $(TRANSPORT_SOURCES) $(TRANSPORT_MUTANTS)
	@rm -rf $(TRANSPORT_MUTANT_DIR)
	@mkdir -p $(TRANSPORT_MUTANT_DIR)
	@tab=$$(printf '\t'); number=0; missed=0; \
	while IFS="$$tab" read -r file find replacement description; do \
	  number=$$((number + 1)); \
	  tree=$(abspath $(TRANSPORT_MUTANT_DIR))/$$number; \
	  mkdir -p $$tree; \
	  cp --parents $(TRANSPORT_SOURCES) $$tree; \
	  python3 -c 'import sys; path, find, replacement = sys.argv[1:]; find = find.replace("\\n", "\n"); \
	    text = open(path).read(); count = text.count(find); \
	    sys.exit(f"{path}: {count} matches of {find!r}") if count != 1 else \
	    open(path, "w").write(text.replace(find, replacement.replace("\\n", "\n")))' \
	    $$tree/$$file "$$find" "$$replacement" || exit 1; \
	  start=$$(date +%s); \
	  (cd $$tree/tests/equivalence && sby -f -d $$tree/run transport.sby > $$tree/run.log 2>&1); \
	  status=$$(cut -d ' ' -f 1 $$tree/run/status 2>/dev/null); \
	  echo "mutant $$number ($$description): $${status:-no status} after $$(( $$(date +%s) - start )) s"; \
	  test "$$status" = FAIL || missed=$$((missed + 1)); \
	done < $(TRANSPORT_MUTANTS); \
	echo "miter-transport-mutants: $$((number - missed)) of $$number mutants fail the miter"; \
	test $$number -gt 0 && test $$missed -eq 0
