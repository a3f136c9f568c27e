SURVIVOR_DIR ?= build/survivors
SURVIVOR_LIST := tests/cases/proofs/survivors.txt
SURVIVOR_TOP ?= rtl/okabena_dtx.sv
SURVIVOR_SOURCES := sim/asap7_cells.sv rtl/dtx_clock_gate.sv rtl/dtx_align.sv rtl/dtx_align_decode.sv rtl/dtx_config.sv rtl/dtx_table.sv \
  rtl/dtx_table_ram.sv $(filter-out %.mk %.rst,$(wildcard tests/survivors/*))

.PHONY: survivor-parameters survivor-proofs survivor-proofs-mutants

# The row pointer miter stands for peak_amp_line, so both of its lines must take the parameters
# that the top gives that instance, and every port but the samples must be driven by the same
# net, from the same port of the configuration unit, as in the top.
define survivor_parameters
import re, sys
top, miter = sys.argv[1:3]

def instance(text, module, name):
    header = re.search(rf"\)\s*{name}\s*\(", text)
    start = text.rfind(f"{module} #(", 0, header.start()) if header else -1
    if start < 0:
        print(f"no {module} {name}")
        return {}, {}
    blocks = (text[start:header.start()], text[header.end():text.index(");", header.end())])
    return [dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", block)) for block in blocks]

def resolved(text, given):
    values = dict(re.findall(r"(?:local)?param(?:eter)? int (\w+) = (\d+)", text))
    return {name: values.get(value.strip(), value.strip()) for name, value in given.items()}

def driven(text, ports):
    config = instance(text, "dtx_config", "config_unit")[1]
    sources = {net.strip(): port for port, net in config.items()}
    return {port: (ports[port].strip(), sources.get(ports[port].strip())) for port in ports
            if port not in ("scan_en", "in_flags", "in_data", "out_flags", "out_data")}

top_text, miter_text = open(top).read(), open(miter).read()
parameters, ports = instance(top_text, "dtx_align", "peak_amp_line")
expected = (resolved(top_text, parameters), driven(top_text, ports))
failed = False
for module, name in (("dtx_align", "original"), ("dtx_align_survivor", "survivor")):
    line_parameters, line_ports = instance(miter_text, module, name)
    found = (resolved(miter_text, line_parameters), driven(miter_text, line_ports))
    for index, what in enumerate(("parameter", "port")):
        for key in sorted(set(found[index]) | set(expected[index])):
            if found[index].get(key) != expected[index].get(key):
                print(f"{name}: {what} {key} {found[index].get(key)}, in peak_amp_line {expected[index].get(key)}")
                failed = True
if failed:
    sys.exit("the row pointer miter does not match peak_amp_line of the top")
print(f"peak_amp_line as in the miter: {expected[0]}, {len(expected[1])} ports driven alike")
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
