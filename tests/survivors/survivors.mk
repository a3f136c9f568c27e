SURVIVOR_DIR ?= build/survivors
SURVIVOR_LIST := tests/cases/proofs/survivors.txt
SURVIVOR_TOP ?= rtl/okabena_dtx.sv
SURVIVOR_SOURCES := sim/asap7_cells.sv rtl/dtx_clock_gate.sv rtl/dtx_align.sv rtl/dtx_align_decode.sv rtl/dtx_config.sv rtl/dtx_table.sv \
  rtl/dtx_table_ram.sv $(filter-out %.mk %.rst,$(wildcard tests/survivors/*))

.PHONY: survivor-parameters survivor-proofs survivor-proofs-mutants

# A line miter stands for one alignment line of the top, so both of its lines must take the
# parameters that the top gives that instance, and every port but the samples must be driven
# as in the top: by the same port of a unit that drives it there, or by the same constant.
# The configuration unit is shared by both lines, keeps its name and is checked for its
# parameters. A unit of the line's own, given as TOP_NAME=ROLE, stands in the miter as
# original_ROLE and survivor_ROLE, and its parameters and inputs are checked in the same way.
define survivor_parameters
import re, sys
top, miter, line, *units = sys.argv[1:]
samples = ("scan_en", "in_flags", "in_data", "out_flags", "out_data")

def instance(text, name):
    header = re.search(rf"\)\s*{name}\s*\(", text)
    starts = list(re.finditer(r"\b(\w+) #\(", text[:header.start()])) if header else []
    if not starts:
        sys.exit(f"no instance {name}")
    blocks = (text[starts[-1].end():header.start()], text[header.end():text.index(");", header.end())])
    return (starts[-1].group(1), *[dict((port, net.strip()) for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", block)) for block in blocks])

def resolved(text, given):
    values = dict(re.findall(r"(?:local)?param(?:eter)? int (\w+) = (\d+)", text))
    return {name: values.get(value, value) for name, value in given.items()}

def inputs(module):
    source = open(f"rtl/{module.removesuffix('_survivor')}.sv").read()
    return set(re.findall(r"input\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", source))

def driven(text, ports, drivers):
    sources = {}
    for role, name in drivers:
        for port, net in instance(text, name)[2].items():
            if not re.match(r"[\d'(]", net):
                sources.setdefault(net, f"{role}.{port}")
    return {port: sources.get(net, net) for port, net in ports.items() if port not in samples}

def described(text, name, drivers):
    module, parameters, ports = instance(text, name)
    drivers = [(role, driver) for role, driver in drivers if driver != name]
    if name == "config_unit":
        ports = {}
    elif module and module.removesuffix("_survivor") != "dtx_align":
        ports = {port: net for port, net in ports.items() if port in inputs(module)}
    return resolved(text, parameters), driven(text, ports, drivers)

top_text, miter_text = open(top).read(), open(miter).read()
own = [unit.split("=") for unit in units if "=" in unit]
top_drivers = [("config_unit", "config_unit")] + [(role, name) for name, role in own]
pairs = [(line, "original", "original"), (line, "survivor", "survivor"), ("config_unit", "config_unit", "original")]
for name, role in own:
    pairs += [(name, f"original_{role}", "original"), (name, f"survivor_{role}", "survivor")]
failed = False
for top_name, miter_name, copy in pairs:
    miter_drivers = [("config_unit", "config_unit")] + [(role, f"{copy}_{role}") for _, role in own]
    expected = described(top_text, top_name, top_drivers)
    found = described(miter_text, miter_name, miter_drivers)
    for index, what in enumerate(("parameter", "port")):
        for key in sorted(set(found[index]) | set(expected[index])):
            if found[index].get(key) != expected[index].get(key):
                print(f"{miter_name}: {what} {key} {found[index].get(key)}, in {top_name} {expected[index].get(key)}")
                failed = True
if failed:
    sys.exit(f"{miter} does not match {line} of the top")
print(f"{line} as in {miter}: {len(pairs)} instances with the parameters and drivers of the top")
endef

survivor-parameters: export SURVIVOR_PARAMETERS = $(survivor_parameters)
survivor-parameters: $(SURVIVOR_TOP) tests/survivors/write_row_miter.sv tests/survivors/phase_bypass_miter.sv
	@python3 -c "$$SURVIVOR_PARAMETERS" $(SURVIVOR_TOP) tests/survivors/write_row_miter.sv peak_amp_line
	@python3 -c "$$SURVIVOR_PARAMETERS" $(SURVIVOR_TOP) tests/survivors/phase_bypass_miter.sv peak_phase_line peak_phase_decode=decode

# One miter a line of the list: name, sby file, source, module, text, replacement and
# description, split by tabs, with \n for a line break and - for no change. Each run gets a
# tree of its own under SURVIVOR_DIR, in which the copy of the module is generated as
# survivor/MODULE_survivor.sv. sby takes the paths of its [files] from that tree. Every task of
# the sby file but mutants is run, a proof and a cover task at least, and a run passes only on
# PASS in the status file of each, so a proof whose properties are never reached fails as well.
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
	  tasks=$$(sby --dumptasks tests/survivors/$$sby < /dev/null | grep -vx mutants); \
	  for required in prove cover; do \
	    echo "$$tasks" | grep -qx $$required || { echo "$$name ($$description): no $$required task in $$sby"; failed=1; }; \
	  done; \
	  for task in $$tasks; do \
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
# because the base case of its induction covers only four, and for the peaking phase line one
# over 80 steps, which compares all twelve data bits at once.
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
