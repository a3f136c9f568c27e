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
