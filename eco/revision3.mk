# release 3.2: revision 3 (ERROR bit 6 PEAK_SEEN, ID revision 3) as patches to a copy of
# release 3.1's sources, which synthesizes and checks itself with the frozen scripts
R32_DIR ?= build/r32
R32_SRC := $(R32_DIR)/src
R32_PATCHES := $(sort $(wildcard eco/*.patch))
R32_COPIED := Makefile design.json constraints flow rtl scripts sim tb tests tools
R32_CONFIG ?= signoff/okabena_dtx_r32.toml
R32_MUTANT_JOBS ?= 4

.PHONY: r32-src r32-synth ci-r32-function r32-mutants

$(R32_DIR)/src.sum: FORCE
	$(call content_stamp,$(R32_PATCHES) $(shell find $(R32_COPIED) -type f -not -path "*/__pycache__/*" | sort))

# The copy is release 3.1's tree, so its Makefile leaves out release 3.2's own rules (this file
# and the fix's), which would otherwise stand again in the copy's own synthesis. The patches
# must apply exactly.
$(R32_DIR)/design.json: $(R32_DIR)/src.sum
	rm -rf $(R32_SRC)
	mkdir -p $(R32_SRC)
	cp -r $(filter-out Makefile,$(R32_COPIED)) $(R32_SRC)/
	grep -vE '^-?include +eco/(revision3|fix)\.mk *$$' Makefile > $(R32_SRC)/Makefile
	for patch in $(R32_PATCHES); do \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(R32_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(R32_SRC)/design.json $(R32_SRC) $@

r32-src: $(R32_DIR)/design.json

# the patched RTL with the frozen synthesis script, on the port activity of release 3.1's
# back-off run, which the patches leave unchanged
R32_SYNTH := $(R32_DIR)/synth/$(TOP).v

$(R32_DIR)/synth.sum: $(R32_DIR)/design.json $(SYNTH_ACTIVITY) FORCE
	$(call content_stamp,$(R32_SRC)/design.json $(R32_SRC)/tools/synth.tcl $(R32_SRC)/tools/tools.mk \
	  $(R32_SRC)/constraints/func.sdc $(addprefix $(R32_SRC)/,$(RTL_FILES)) $(SYNTH_ACTIVITY))

$(R32_SYNTH): $(R32_DIR)/synth.sum
	$(MAKE) -C $(R32_SRC) -B $(abspath $@) SYNTH_DIR=$(abspath $(@D)) SYNTH_NETLIST=$(abspath $@) \
	  SYNTH_ACTIVITY=$(abspath $(SYNTH_ACTIVITY)) -o $(abspath $(SYNTH_ACTIVITY))

r32-synth: $(R32_SYNTH)

# the patched testbench on the patched RTL, through release 3.2's configuration
ci-r32-function: r32-src
	signoff run $(R32_CONFIG) --only lock,design,bench --out $(CI_DIR)/r32_function

CI_STEPS += r32-src ci-r32-function r32-mutants
