SURVIVOR_DIR ?= build/survivors
SURVIVOR_LIST := tests/cases/proofs/survivors.txt
SURVIVOR_TOP ?= rtl/okabena_dtx.sv
SURVIVOR_SOURCES := sim/asap7_cells.sv rtl/dtx_clock_gate.sv rtl/dtx_align.sv rtl/dtx_align_decode.sv rtl/dtx_table.sv \
  rtl/dtx_table_ram.sv $(filter-out %.mk %.rst,$(wildcard tests/survivors/*))

.PHONY: survivor-parameters survivor-proofs survivor-proofs-mutants

# The row pointer miter stands for peak_amp_line, so its ALIGN_DEPTH and DELAY_TERMS must be
# those that the top gives that instance, and the instance must take no other parameter.
define survivor_parameters
import re, sys
top, miter = sys.argv[1:3]
text = open(top).read()
end = text.find(") peak_amp_line (")
if end < 0:
    sys.exit(f"{top}: no peak_amp_line")
given = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", text[text.rfind("dtx_align #(", 0, end):end]))
depth = re.search(r"parameter int ALIGN_DEPTH = (\d+)", text)
miter_text = open(miter).read()
expected = {name: re.search(rf"localparam int {name} = (\d+);", miter_text).group(1) for name in ("ALIGN_DEPTH", "DELAY_TERMS")}
if given != {"ALIGN_DEPTH": "ALIGN_DEPTH", "DELAY_TERMS": expected["DELAY_TERMS"]} or not depth or depth.group(1) != expected["ALIGN_DEPTH"]:
    sys.exit(f"peak_amp_line takes {given} with ALIGN_DEPTH {depth and depth.group(1)}, the miter {expected}")
print(f"peak_amp_line parameters as in the miter: {expected}")
endef

survivor-parameters: export SURVIVOR_PARAMETERS = $(survivor_parameters)
survivor-parameters: $(SURVIVOR_TOP) tests/survivors/write_row_miter.sv
	@python3 -c "$$SURVIVOR_PARAMETERS" $(SURVIVOR_TOP) tests/survivors/write_row_miter.sv

# One miter a line of the list: name, sby file, source, module, text, replacement and
# description, split by tabs, with \n for a line break and - for no change. Each run gets a
# tree of its own under SURVIVOR_DIR, in which the copy of the module is generated as
# survivor/MODULE_survivor.sv. sby takes the paths of its [files] from that tree. A run passes
# only on PASS in the status file of both its proof and its cover task, so a proof whose
# properties are never reached fails as well.
survivor-proofs: survivor-parameters $(SURVIVOR_LIST) $(SURVIVOR_SOURCES)
	@rm -rf $(SURVIVOR_DIR)/proofs
	@mkdir -p $(SURVIVOR_DIR)/proofs
	@tab="$$(printf '\t')"; count=0; failed=0; \
	while IFS="$$tab" read -r name sby source module find replacement description; do \
	  [ -n "$$name" ] || continue; \
	  count=$$((count + 1)); \
	  tree=$(abspath $(SURVIVOR_DIR))/proofs/$$name; \
	  mkdir -p $$tree/survivor; \
	  cp --parents $(SURVIVOR_SOURCES) $$tree; \
	  [ "$$find" != - ] || { find=; replacement=; }; \
	  if ! python3 tests/survivors/change.py $$tree/$$source $$tree/survivor/$${module}_survivor.sv \
	      "$$find" "$$replacement" $$module $${module}_survivor < /dev/null; then \
	    echo "$$name ($$description): copy not generated"; failed=1; continue; \
	  fi; \
	  for task in prove cover; do \
	    (cd $$tree && sby -f -d $$task tests/survivors/$$sby $$task < /dev/null > $$task.log 2>&1); \
	    status=; seconds=; read -r status code seconds 2>/dev/null < $$tree/$$task/status; \
	    echo "$$name $$task ($$description): $${status:-no status} in $${seconds:-?} s"; \
	    [ "$$status" = PASS ] || { tail -n 20 $$tree/$$task.log; failed=1; }; \
	  done; \
	done < $(SURVIVOR_LIST); \
	[ $$count -gt 0 ] || { echo "no miter in $(SURVIVOR_LIST)"; exit 1; }; \
	[ $$failed -eq 0 ]

# Every line of NAME_mutants.txt (text, replacement and description) is a second change that
# must make the mutants task of miter NAME fail. It is made in the copy after the miter's own
# change, or, for a miter without a change of its own, in the source, so that both tables
# carry it. For the tables the mutants task is the proof itself, whose engine finds a
# counterexample of any length. For the row pointer it is a check from reset over 24 steps,
# because the base case of its induction covers only four.
survivor-proofs-mutants: $(SURVIVOR_LIST) $(SURVIVOR_SOURCES)
	@rm -rf $(SURVIVOR_DIR)/mutants
	@mkdir -p $(SURVIVOR_DIR)/mutants
	@tab="$$(printf '\t')"; count=0; missed=0; \
	while IFS="$$tab" read -r name sby source module own_find own_replacement own_description; do \
	  [ -n "$$name" ] || continue; \
	  list=tests/cases/mutants/$${name}_mutants.txt; \
	  [ -s $$list ] || { echo "$$name: no mutant in $$list"; missed=$$((missed + 1)); continue; }; \
	  number=0; \
	  while IFS="$$tab" read -r find replacement description; do \
	    [ -n "$$find" ] || continue; \
	    number=$$((number + 1)); count=$$((count + 1)); \
	    tree=$(abspath $(SURVIVOR_DIR))/mutants/$$name/$$number; \
	    mkdir -p $$tree/survivor; \
	    cp --parents $(SURVIVOR_SOURCES) $$tree; \
	    copy=$$tree/survivor/$${module}_survivor.sv; \
	    if [ "$$own_find" = - ]; then \
	      python3 tests/survivors/change.py $$tree/$$source $$tree/$$source "$$find" "$$replacement" < /dev/null && \
	      python3 tests/survivors/change.py $$tree/$$source $$copy "" "" $$module $${module}_survivor < /dev/null; \
	    else \
	      python3 tests/survivors/change.py $$tree/$$source $$copy "$$own_find" "$$own_replacement" \
	        $$module $${module}_survivor < /dev/null && \
	      python3 tests/survivors/change.py $$copy $$copy "$$find" "$$replacement" < /dev/null; \
	    fi || { echo "$$name mutant $$number ($$description): not applied"; missed=$$((missed + 1)); continue; }; \
	    (cd $$tree && sby -f -d mutants tests/survivors/$$sby mutants < /dev/null > mutants.log 2>&1); \
	    status=; seconds=; read -r status code seconds 2>/dev/null < $$tree/mutants/status; \
	    if [ "$$status" = FAIL ]; then \
	      echo "$$name mutant $$number ($$description): FAIL in $$seconds s"; \
	    else \
	      echo "$$name mutant $$number ($$description): $${status:-no status}, not caught (see $$tree/mutants.log)"; \
	      missed=$$((missed + 1)); \
	    fi; \
	  done < $$list; \
	done < $(SURVIVOR_LIST); \
	[ $$count -gt 0 ] || { echo "no mutant for the miters of $(SURVIVOR_LIST)"; exit 1; }; \
	echo "$$((count - missed)) of $$count mutants make their miter fail"; \
	[ $$missed -eq 0 ]
