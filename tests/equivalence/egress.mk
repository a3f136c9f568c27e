MITER_DIR ?= build/miters
EGRESS_SBY := tests/equivalence/egress.sby
EGRESS_MUTANTS ?= tests/cases/mutants/egress_mutants.txt
EGRESS_SOURCES := $(shell sed -n '/^\[files\]/,/^\[/{/^[^[]/p}' $(EGRESS_SBY))

.PHONY: miter-egress miter-egress-mutants

# sby paths are relative to the folder it runs in, so every run starts at the top of a tree.
# The cover task fails the target as well, because a proof whose compared step is never
# reached passes for any design.
miter-egress: $(EGRESS_SBY) $(EGRESS_SOURCES)
	@mkdir -p $(MITER_DIR)
	sby -f -d $(MITER_DIR)/egress $(EGRESS_SBY) bmc < /dev/null > $(MITER_DIR)/egress.log 2>&1 || true
	sby -f -d $(MITER_DIR)/egress_cover $(EGRESS_SBY) cover < /dev/null > $(MITER_DIR)/egress_cover.log 2>&1 || true
	@failed=0; \
	for run in egress egress_cover; do \
	  status=; seconds=; read -r status code seconds < $(MITER_DIR)/$$run/status 2>/dev/null; \
	  echo "miter $$run: $${status:-no status} in $${seconds:-?} s"; \
	  [ "$$status" = PASS ] || { tail -n 20 $(MITER_DIR)/$$run.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# one mutant a line: file, text, replacement and description, split by tabs, with \n for a line break
define egress_mutate
import sys
path = sys.argv[1]
old = sys.argv[2].replace("\\n", "\n")
new = sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} matches of {sys.argv[2]!r}, not 1")
open(path, "w").write(text.replace(old, new))
endef

miter-egress-mutants: export EGRESS_MUTATE = $(egress_mutate)
miter-egress-mutants: $(EGRESS_SBY) $(EGRESS_SOURCES) $(EGRESS_MUTANTS)
	@rm -rf $(MITER_DIR)/egress_mutants
	@mkdir -p $(MITER_DIR)/egress_mutants
	@count=0; missed=0; tab="$$(printf '\t')"; \
	while IFS="$$tab" read -r file old new description; do \
	  [ -n "$$file" ] || continue; \
	  count=$$((count + 1)); \
	  tree=$(MITER_DIR)/egress_mutants/$$count; \
	  for source in $(EGRESS_SBY) $(EGRESS_SOURCES); do \
	    mkdir -p $$tree/$$(dirname $$source) && cp $$source $$tree/$$source; \
	  done; \
	  if ! python3 -c "$$EGRESS_MUTATE" $$tree/$$file "$$old" "$$new" < /dev/null; then \
	    echo "mutant $$count ($$description): not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  (cd $$tree && sby -f -d run $(EGRESS_SBY) bmc < /dev/null > run.log 2>&1); \
	  status=; seconds=; read -r status code seconds < $$tree/run/status 2>/dev/null; \
	  if [ "$$status" = FAIL ]; then \
	    echo "mutant $$count ($$description): FAIL in $$seconds s"; \
	  else \
	    echo "mutant $$count ($$description): $${status:-no status}, not caught (see $$tree/run.log)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done < $(EGRESS_MUTANTS); \
	[ $$count -gt 0 ] || { echo "no mutant in $(EGRESS_MUTANTS)"; exit 1; }; \
	echo "$$((count - missed)) of $$count egress mutants make the miter fail"; \
	[ $$missed -eq 0 ]
