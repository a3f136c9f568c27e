# The row pointers of the peaking amplitude line must equal the rows that write_row and the
# peak_amp_* registers give, in every state reached through a reset from any start. The proof
# takes the configuration unit and the line wired as in its own top, so the top must wire every
# term, the load and its enable from the unit's port of the same name to the line, with nothing
# between, and give the line the harness's parameters. Without a reset the pointers start free,
# so the no_reset task must fail.
ALIGN_POINTERS_DIR ?= $(CHECKS_DIR)/align_pointers
ALIGN_POINTERS_SBY := tests/align_pointers/align_pointers.sby
ALIGN_POINTERS_HARNESS := tests/align_pointers/align_pointers.sv
ALIGN_POINTERS_SOURCES := $(shell sed -n '/^\[files\]/,/^\[/{/^[^[]/p}' $(ALIGN_POINTERS_SBY))
ALIGN_POINTERS_MUTANTS := tests/cases/mutants/align_pointers_mutants.txt
ALIGN_POINTERS_TREE := $(sort $(ALIGN_POINTERS_SBY) $(ALIGN_POINTERS_SOURCES) $(RTL_FILES) sim/asap7_cells.sv sim/fakeram_256x64.sv)
ALIGN_POINTERS_PORTS := bypass lanes beats near_wrap far_wrap next_load next_enable next_beats next_near_wrap next_far_wrap

.PHONY: align-pointer-proof align-pointer-mutants

# the hierarchy is kept, so that each port shows its whole net; run in the tree's top
ALIGN_POINTERS_WIRING = yosys -q -p 'read_slang --keep-hierarchy --top okabena_dtx \
  $(addprefix --blackboxed-module ,ICGx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L fakeram_256x64) \
  sim/asap7_cells.sv sim/fakeram_256x64.sv $(RTL_FILES); hierarchy -top okabena_dtx; \
  select -assert-count 2 dtx_align$$okabena_dtx.peak_amp_line/w:row_pointers.near_pointer \
    dtx_align$$okabena_dtx.peak_amp_line/w:row_pointers.far_pointer; \
  select -assert-none dtx_align$$okabena_dtx.main_amp_line/w:row_pointers.* dtx_align$$okabena_dtx.peak_phase_line/w:row_pointers.*; \
  $(foreach port,clk reset_in, \
    select -assert-count 1 okabena_dtx/c:config_unit %x:+[$(port)] okabena_dtx/c:peak_amp_line %x:+[$(port)] %i;) \
  $(foreach port,$(ALIGN_POINTERS_PORTS), \
    select -assert-count 1 okabena_dtx/c:config_unit %x:+[peak_amp_$(port)] okabena_dtx/c:peak_amp_line %x:+[$(port)] %i;)'

define align_pointers_parameters
import re, sys
def line(path):
    text = open(path).read()
    depth = re.search(r"param(?:eter)? int ALIGN_DEPTH = (\d+)", text)
    block = re.search(r"dtx_align #\(([^;]*?)\) peak_amp_line \(", text)
    return (depth and depth.group(1), block and dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", block.group(1))))
top, harness = line(sys.argv[1]), line(sys.argv[2])
if None in top or top != harness:
    sys.exit(f"peak_amp_line: ALIGN_DEPTH and parameters {top} in the top, {harness} in the harness")
print(f"peak_amp_line: ALIGN_DEPTH {top[0]} and parameters {top[1]} in the top and the harness")
endef

export ALIGN_POINTERS_PARAMETERS = $(align_pointers_parameters)

align-pointer-proof: $(ALIGN_POINTERS_TREE)
	@rm -rf $(ALIGN_POINTERS_DIR)/proof
	@mkdir -p $(ALIGN_POINTERS_DIR)/proof
	@failed=0; run=$(ALIGN_POINTERS_DIR)/proof; \
	python3 -c "$$ALIGN_POINTERS_PARAMETERS" rtl/okabena_dtx.sv $(ALIGN_POINTERS_HARNESS) || failed=1; \
	if $(ALIGN_POINTERS_WIRING) > $$run/wiring.log 2>&1; then \
	  echo "row pointer wiring: every term, the load and its enable go straight from config_unit to peak_amp_line"; \
	else \
	  echo "row pointer wiring: FAIL"; tail -n 5 $$run/wiring.log; failed=1; \
	fi; \
	for task in reset cover no_reset; do \
	  sby -f -d $$run/$$task $(ALIGN_POINTERS_SBY) $$task < /dev/null > $$run/$$task.log 2>&1; \
	  status=; seconds=; read -r status code seconds < $$run/$$task/status 2>/dev/null; \
	  expected=PASS; [ $$task != no_reset ] || expected=FAIL; \
	  echo "row pointers $$task: $${status:-no status} in $${seconds:-?} s (expected $$expected)"; \
	  [ "$$status" = $$expected ] || { tail -n 20 $$run/$$task.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# one mutant a line: file, text, replacement and description, split by tabs, with \n for a line
# break. A mutant is caught when the wiring check or the parameter check fails, or when the
# proof from reset ends in FAIL. A copy that can't be read is not caught.
align-pointer-mutants: $(ALIGN_POINTERS_TREE) $(ALIGN_POINTERS_MUTANTS) tests/survivors/change.py
	@rm -rf $(ALIGN_POINTERS_DIR)/mutants
	@mkdir -p $(ALIGN_POINTERS_DIR)/mutants
	@tab="$$(printf '\t')"; count=0; missed=0; \
	while IFS="$$tab" read -r file find replacement description; do \
	  [ -n "$$file" ] || continue; \
	  count=$$((count + 1)); \
	  tree=$(abspath $(ALIGN_POINTERS_DIR))/mutants/$$count; \
	  mkdir -p $$tree; \
	  cp --parents $(ALIGN_POINTERS_TREE) $$tree; \
	  if ! python3 tests/survivors/change.py $$tree/$$file $$tree/$$file "$$find" "$$replacement" < /dev/null; then \
	    echo "mutant $$count ($$description): not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if (cd $$tree && python3 -c "$$ALIGN_POINTERS_PARAMETERS" rtl/okabena_dtx.sv $(ALIGN_POINTERS_HARNESS) < /dev/null > parameters.log 2>&1); \
	  then parameters=PASS; else parameters=FAIL; fi; \
	  if (cd $$tree && $(ALIGN_POINTERS_WIRING) < /dev/null > wiring.log 2>&1); then wiring=PASS; \
	  elif grep -q 'Assertion failed: selection' $$tree/wiring.log; then wiring=FAIL; else wiring=ERROR; fi; \
	  (cd $$tree && sby -f -d reset $(ALIGN_POINTERS_SBY) reset < /dev/null > reset.log 2>&1); \
	  status=; seconds=; read -r status code seconds < $$tree/reset/status 2>/dev/null; \
	  result="parameters $$parameters, wiring $$wiring, proof $${status:-no status} in $${seconds:-?} s"; \
	  if [ $$parameters = FAIL ] || [ $$wiring = FAIL ] || [ "$$status" = FAIL ]; then \
	    echo "mutant $$count ($$description): $$result"; \
	  else \
	    echo "mutant $$count ($$description): $$result, not caught (see $$tree)"; missed=$$((missed + 1)); \
	  fi; \
	done < $(ALIGN_POINTERS_MUTANTS); \
	[ $$count -gt 0 ] || { echo "no mutant in $(ALIGN_POINTERS_MUTANTS)"; exit 1; }; \
	echo "$$((count - missed)) of $$count mutants make the row pointer check fail"; \
	[ $$missed -eq 0 ]
