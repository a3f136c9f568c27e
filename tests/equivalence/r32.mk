MITER_DIR ?= build/miters
R32_TOP := rtl/okabena_dtx.sv
r32_sby = tests/equivalence/$(1)_r32.sby
r32_sources = $(shell sed -n '/^\[files\]/,/^\[/{/^[^[]/p}' tests/equivalence/$(1)_r32.sby)

.PHONY: miter-align-r32 miter-align-r32-mutants miter-config-r32 miter-config-r32-mutants r32-miter-parameters

# The miters stand for the top's units, so their ALIGN_DEPTH, the parameters of each line pair
# and the decode in front of it must be those that the top gives.
define r32_parameters
import re, sys
top, *miters = sys.argv[1:]
text = open(top).read()
depth = re.search(r"parameter int ALIGN_DEPTH = (\d+)", text)
failed = False
for miter in miters:
    miter_text = open(miter).read()
    given = re.search(r"localparam int ALIGN_DEPTH = (\d+);", miter_text)
    if not depth or not given or depth.group(1) != given.group(1):
        print(f"{miter}: ALIGN_DEPTH {given and given.group(1)}, the top's {depth and depth.group(1)}")
        failed = True
def instances(module, source):
    return {name: (dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", block)), dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", ports)))
            for block, name, ports in re.findall(module + r" #\(([^;]*?)\) (\w+) \(([^;]*?)\);", source)}
lines = {name: found for name, found in instances("dtx_align", text).items() if name.endswith("_line")}
pairs = {name: found for name, found in instances("align_r32_pair", open(miters[0]).read()).items() if name.endswith("_line")}
decodes = instances("dtx_align_decode", text)
config_ports = instances("dtx_config", text).get("config_unit", ({}, {}))[1]
def parameters(found):
    found = dict(found)
    found.setdefault("QUIET_BYPASS", "1'b0")
    found.setdefault("ROW_POINTERS", "1'b0")
    return found
if set(lines) != set(pairs) or not lines:
    print(f"lines of the top {sorted(lines)}, pairs of the miter {sorted(pairs)}")
    failed = True
for name in sorted(set(lines) & set(pairs)):
    if parameters(lines[name][0]) != parameters(pairs[name][0]):
        print(f"{name}: top {parameters(lines[name][0])}, miter {parameters(pairs[name][0])}")
        failed = True
# A line decoded in the top must be decoded as in its pair. A line decoded in the configuration
# unit takes that unit's registers of its own name, which the configuration miter pairs.
decoded = ("bypass", "lanes", "beats", "near_wrap", "far_wrap")
for name in sorted(set(lines) & set(pairs)):
    inputs = {port: lines[name][1].get(port) for port in decoded}
    sources = [found for found in decodes.values() if all(found[1].get(port) == inputs[port] for port in decoded)]
    expected = {key: pairs[name][0][key] for key in ("ALIGN_DEPTH", "DELAY_TERMS")}
    expected.update({key: pairs[name][1].get(key) for key in ("delay_first", "delay_second")})
    if len(sources) == 1:
        given = dict(sources[0][0])
        given.update({key: sources[0][1].get(key) for key in ("delay_first", "delay_second")})
        if given != expected:
            print(f"{name}: decoded in the top from {given}, the miter from {expected}")
            failed = True
    elif sources or any(config_ports.get(name[:-4] + port) != inputs[port] for port in decoded):
        print(f"{name}: takes {inputs}, from neither one decode of the top nor the configuration unit's registers")
        failed = True
# A line with row pointers takes their load, its enable and the next terms from that unit's
# outputs of its own name as well.
loaded = ("next_load", "next_enable", "next_beats", "next_near_wrap", "next_far_wrap")
for name in sorted(set(lines) & set(pairs)):
    if parameters(lines[name][0])["ROW_POINTERS"] != "1'b0":
        inputs = {port: lines[name][1].get(port) for port in loaded}
        if any(config_ports.get(name[:-4] + port) != inputs[port] for port in loaded):
            print(f"{name}: its row pointers take {inputs}, not the configuration unit's outputs of the same name")
            failed = True
if failed:
    sys.exit(1)
print(f"line pairs and their decode as in the top: {', '.join(sorted(lines))}")
endef

r32-miter-parameters: export R32_PARAMETERS = $(r32_parameters)
r32-miter-parameters: $(R32_TOP) tests/equivalence/align_r32_miter.sv tests/equivalence/config_r32_miter.sv
	@python3 -c "$$R32_PARAMETERS" $^

# Both tasks must pass, because a proof whose edge is never reached passes for any design.
# sby takes the paths of its [files] from the top of the tree it runs in.
define r32_miter
	@mkdir -p $(MITER_DIR)
	sby -f -d $(MITER_DIR)/$(1)_r32 $(call r32_sby,$(1)) bmc < /dev/null > $(MITER_DIR)/$(1)_r32.log 2>&1 || true
	sby -f -d $(MITER_DIR)/$(1)_r32_cover $(call r32_sby,$(1)) cover < /dev/null > $(MITER_DIR)/$(1)_r32_cover.log 2>&1 || true
	@failed=0; \
	for run in $(1)_r32 $(1)_r32_cover; do \
	  status=; seconds=; read -r status code seconds < $(MITER_DIR)/$$run/status 2>/dev/null; \
	  echo "miter $$run: $${status:-no status} in $${seconds:-?} s"; \
	  [ "$$status" = PASS ] || { tail -n 20 $(MITER_DIR)/$$run.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]
endef

miter-align-r32: r32-miter-parameters $(call r32_sby,align) $(call r32_sources,align)
	$(call r32_miter,align)

miter-config-r32: r32-miter-parameters $(call r32_sby,config) $(call r32_sources,config)
	$(call r32_miter,config)

# one mutant a line: file, text, replacement and description, split by tabs, with \n for a line break
define r32_mutate
import sys
path = sys.argv[1]
old = sys.argv[2].replace("\\n", "\n")
new = sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} matches of {sys.argv[2]!r}, not 1")
open(path, "w").write(text.replace(old, new))
endef

# Every mutant runs in a copy of the miter's sources and must make the proof fail.
define r32_mutants
	@rm -rf $(MITER_DIR)/$(1)_r32_mutants
	@mkdir -p $(MITER_DIR)/$(1)_r32_mutants
	@count=0; missed=0; tab="$$(printf '\t')"; \
	while IFS="$$tab" read -r file old new description; do \
	  [ -n "$$file" ] || continue; \
	  count=$$((count + 1)); \
	  tree=$(MITER_DIR)/$(1)_r32_mutants/$$count; \
	  for source in $(call r32_sby,$(1)) $(call r32_sources,$(1)); do \
	    mkdir -p $$tree/$$(dirname $$source) && cp $$source $$tree/$$source; \
	  done; \
	  if ! python3 -c "$$R32_MUTATE" $$tree/$$file "$$old" "$$new" < /dev/null; then \
	    echo "mutant $$count ($$description): not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  (cd $$tree && sby -f -d run $(call r32_sby,$(1)) bmc < /dev/null > run.log 2>&1); \
	  status=; seconds=; read -r status code seconds < $$tree/run/status 2>/dev/null; \
	  if [ "$$status" = FAIL ]; then \
	    echo "mutant $$count ($$description): FAIL in $$seconds s"; \
	  else \
	    echo "mutant $$count ($$description): $${status:-no status}, not caught (see $$tree/run.log)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done < tests/cases/mutants/$(1)_r32_mutants.txt; \
	[ $$count -gt 0 ] || { echo "no mutant in tests/cases/mutants/$(1)_r32_mutants.txt"; exit 1; }; \
	echo "$$((count - missed)) of $$count mutants make the $(1) miter fail"; \
	[ $$missed -eq 0 ]
endef

miter-align-r32-mutants miter-config-r32-mutants: export R32_MUTATE = $(r32_mutate)

miter-align-r32-mutants: $(call r32_sby,align) $(call r32_sources,align) tests/cases/mutants/align_r32_mutants.txt
	$(call r32_mutants,align)

miter-config-r32-mutants: $(call r32_sby,config) $(call r32_sources,config) tests/cases/mutants/config_r32_mutants.txt
	$(call r32_mutants,config)
