MITER_DIR ?= build/miters
ALIGN_SBY := tests/equivalence/align.sby
ALIGN_MUTANTS ?= tests/cases/mutants/align_mutants.txt
ALIGN_SOURCES := $(shell sed -n '/^\[files\]/,/^\[/{/^[^[]/p}' $(ALIGN_SBY))

# the miter's line has as many rows as the main amplitude line, which takes the top's ALIGN_DEPTH
ALIGN_DEPTH_TOP := $(shell sed -n 's/^ *parameter int ALIGN_DEPTH = \([0-9][0-9]*\)$$/\1/p' rtl/okabena_dtx.sv)
ALIGN_DEPTH_MITER := $(shell sed -n 's/^ *localparam int ALIGN_DEPTH = \([0-9][0-9]*\);$$/\1/p' tests/equivalence/align_miter.sv)

.PHONY: miter-align miter-align-mutants

# The cover task fails the target as well, because a proof whose edge is never reached passes
# for any design. sby takes the paths of its [files] from the top of the tree it runs in.
miter-align: $(ALIGN_SBY) $(ALIGN_SOURCES)
	@[ -n "$(ALIGN_DEPTH_TOP)" ] && [ "$(ALIGN_DEPTH_TOP)" = "$(ALIGN_DEPTH_MITER)" ] || \
	  { echo "miter ALIGN_DEPTH '$(ALIGN_DEPTH_MITER)' is not the top's '$(ALIGN_DEPTH_TOP)'"; exit 1; }
	@mkdir -p $(MITER_DIR)
	sby -f -d $(MITER_DIR)/align $(ALIGN_SBY) bmc < /dev/null > $(MITER_DIR)/align.log 2>&1 || true
	sby -f -d $(MITER_DIR)/align_cover $(ALIGN_SBY) cover < /dev/null > $(MITER_DIR)/align_cover.log 2>&1 || true
	@failed=0; \
	for run in align align_cover; do \
	  status=; seconds=; read -r status code seconds < $(MITER_DIR)/$$run/status 2>/dev/null; \
	  echo "miter $$run: $${status:-no status} in $${seconds:-?} s"; \
	  [ "$$status" = PASS ] || { tail -n 20 $(MITER_DIR)/$$run.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# one mutant a line: file, text, replacement and description, split by tabs, with \n for a line break
define align_mutate
import sys
path = sys.argv[1]
old = sys.argv[2].replace("\\n", "\n")
new = sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} matches of {sys.argv[2]!r}, not 1")
open(path, "w").write(text.replace(old, new))
endef

miter-align-mutants: export ALIGN_MUTATE = $(align_mutate)
miter-align-mutants: $(ALIGN_SBY) $(ALIGN_SOURCES) $(ALIGN_MUTANTS)
	@rm -rf $(MITER_DIR)/align_mutants
	@mkdir -p $(MITER_DIR)/align_mutants
	@count=0; missed=0; tab="$$(printf '\t')"; \
	while IFS="$$tab" read -r file old new description; do \
	  [ -n "$$file" ] || continue; \
	  count=$$((count + 1)); \
	  tree=$(MITER_DIR)/align_mutants/$$count; \
	  for source in $(ALIGN_SBY) $(ALIGN_SOURCES); do \
	    mkdir -p $$tree/$$(dirname $$source) && cp $$source $$tree/$$source; \
	  done; \
	  if ! python3 -c "$$ALIGN_MUTATE" $$tree/$$file "$$old" "$$new" < /dev/null; then \
	    echo "mutant $$count ($$description): not applied"; missed=$$((missed + 1)); continue; \
	  fi; \
	  (cd $$tree && sby -f -d run $(ALIGN_SBY) bmc < /dev/null > run.log 2>&1); \
	  status=; seconds=; read -r status code seconds < $$tree/run/status 2>/dev/null; \
	  if [ "$$status" = FAIL ]; then \
	    echo "mutant $$count ($$description): FAIL in $$seconds s"; \
	  else \
	    echo "mutant $$count ($$description): $${status:-no status}, not caught (see $$tree/run.log)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done < $(ALIGN_MUTANTS); \
	[ $$count -gt 0 ] || { echo "no mutant in $(ALIGN_MUTANTS)"; exit 1; }; \
	echo "$$((count - missed)) of $$count alignment line mutants make the miter fail"; \
	[ $$missed -eq 0 ]
