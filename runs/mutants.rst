Mutants
=======

Sign-off's mutation analysis
----------------------------

``signoff run signoff/okabena_dtx.toml --only design,bench,coverage,mutants --out build/mutants_new/base``
ran on 2026-12-24 on the working tree on top of commit ``42692e5`` (the two
commits that followed it change only the floorplan scripts).
It caught 27 of 30 mutants over all modules (bar 26) and 15 of 20 in control
logic (bar 14).
Four more were proved equivalent, and three (11, 12 and 34) were set aside by
sign-off's rule for RAM pins and redrawn.
Design, bench and coverage passed.
The eight survivors are the same as in the previous run: 30, 33, 36, 90, 93,
96, 97 and 107.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Mutant
     - Place
   * - 30
     - Reset value of ``peak_amp_line.write_row``, 16 for 0
   * - 33
     - ``lane_path[1].peak_table.ram_ce`` stuck at 1
   * - 36
     - Bit 4 of ``peak_phase_line.far_select`` stuck at 0 in the row select of row 12
   * - 90
     - Address gate enable of ``lane_path[0].main_table`` stuck at 1
   * - 93
     - ``main_amp_line.bypass`` stuck at 0
   * - 96
     - ``lane_path[0].split.stage_14_gate`` not forced open in reset
   * - 97
     - Reset value of ``lane_path[2].peak_table.read_14``, 1 for 0
   * - 107
     - ``peak_amp_line.line_row[11].data_gate`` not forced open in reset

A trial run of 60 resets at random points in bursts and gaps, with read-back of
every lane copy right before and after each reset, caught mutants that the bench
already catches and none of the eight survivors, so it was not added.

Pin checks
----------

Five of the survivors change behaviour that the specification states but that
no output shows.
The checks for them watch the SRAM pins and the clock gate enables, so they
must reach inside the design.
Sign-off fails a bench that does that (design item ``bench/inside``), so the
checks stand in their own top, ``dtx_pin_check_tb`` in ``tb/dtx_pin_checks.sv``,
which instantiates the unchanged bench and binds checkers to every
ICGx1_ASAP7_75t_L and every fakeram_256x64.
These two cells keep their instance names in the RTL and in the netlists, so
the same top runs on both.
The sign-off bench, its file list and the mutation count above are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Rule (the specification)
     - Mutant
   * - Every gate enable is 1 from the 2nd edge after the fall of ``rst_n`` to the 5th edge after its rise
     - Clocking, reset and gating, sections Reset and Clock gating
     - 96, 107
   * - An SRAM is enabled only 13 edges after a beat or 4 edges after a table packet
     - Pipeline, Signals between units and Tables
     - 33
   * - An SRAM address changes only 12 edges after a beat or 3 edges after a table packet
     - Signals between units (address registers take a request at p + 3)
     - 90
   * - A read capture gate opens only 5 edges after a table read packet
     - Signals between units (capture at p + 5) and Clock gating (stage gates follow their valid, which reset clears)
     - 97

Outside the reset window (the fall of ``rst_n`` to the 5th edge after its
rise) the SRAM and capture rules apply, and inside it the enables must be 1.
The rules are one-sided, because a missing read or capture already changes the
outputs.
They do not separate branches or lanes, so a peaking table read on a beat that
is not peak-active passes.
A run fails when a checker is missing (8 SRAM and 8 capture gate checkers are
expected) or when a rule was never sampled, and it passes when its last line
is ``PIN CHECKS PASS``.

Each targeted mutant was rebuilt by hand in a copy of the RTL under
``build/mutants_new_pins/rtl_mut`` with the same change at the same instance,
selected by a plusarg, and all eleven bench runs were simulated with the
checks.
The bench passes every run of every mutant, as sign-off found.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Pin checks
     - First report
   * - none
     - pass in 11 of 11 runs
     -
   * - 33
     - fail in 11 of 11 runs
     - ``access (we 0) with no sample and no table access, ...lane_path[1].peak_table.ram.ram``
   * - 90
     - fail in 4 of 11 runs (config and the three random runs)
     - ``address moved to 0x00 with no load due, ...lane_path[0].main_table.ram.ram``
   * - 96
     - fail in 11 of 11 runs
     - ``gate enable 0 while the local reset is asserted, ...lane_path[0].split.stage_14_gate.icg``
   * - 97
     - fail in 11 of 11 runs
     - ``read capture with no table read, ...lane_path[2].peak_table.capture_gate.icg``
   * - 107
     - fail in 11 of 11 runs
     - ``gate enable 0 while the local reset is asserted, ...peak_amp_line.line_row[11].data_gate.icg``

The checks pass all eleven runs on the RTL in both Verilator and the project's
simulator, and the config and idle runs on the synthesized netlist
(``build/synth/okabena_dtx.v``) in the project's simulator, four-state.
With the SRAM bind taken out, the config run ends in ``PIN CHECKS FAIL``
with ``pin checks did not run``.

A trial with the same checkers bound from inside the sign-off bench
(``--out build/mutants_new/run``) caught 29 of 30 and 19 of 20, with 30 and
93 left, but failed the design check on ``bench/inside``, so it was not kept.
The pin checks are not yet part of ``make ci``.

Survivors that no input shows
-----------------------------

Mutant 30 starts ``peak_amp_line`` at row 16 instead of row 0.
The line has 2 x 64 / 4 + 1 = 33 rows, ``write_row`` counts modulo 33, and
``near_row`` and ``far_row`` are taken modulo 33 relative to it, so the mutant
is the same line with every row index moved by 16.
Reset opens every flags gate and clears every row flag, so both versions start
with 33 empty rows.
A row's data reach an output only through a set flag, a flag is set only at an
edge that also writes that row's data, and ``near_select`` and ``far_select``
are reloaded from the relative rows on every edge of the line's clock before a
set flag can be read.

Mutant 36 changes the compare of row 12 in the ``far_data`` select of
``peak_phase_line`` so that it also matches ``far_select`` = 28.
The line has 17 rows, ``write_row`` stays within 0 to 16, and ``beats`` is at
most 16 because the configuration unit refuses an alignment above ALIGN_DEPTH
(64), so ``near_row`` and ``far_row`` stay within 0 to 16.
``far_select`` is reset to 0 and loads only ``far_row``.
Scan shift could load 28, but leaving shift mode needs a reset, which clears it.

Mutant 93 sends ``main_amp_line`` through its rows at delay 0 instead of the
bypass.
At delay 0, ``beats`` and ``lanes`` are 0, so ``line_flags`` equals
``staged_flags`` as on the bypass, and ``near_row`` equals ``write_row``.
The row written at an edge is therefore selected at that edge and taken by the
output register at the next, the same stage count as the bypass register.
A row's data gate loads all four lanes, where the bypass loads only flagged
ones, but the output gate opens only for a flagged lane.
After the last flagged row the line writes 17 more rows with empty flags, so
every row is empty again well before a packet can change the delay (packets are
refused for B = 96 cycles after a beat).
Without the mutant the rows are not written at delay 0 and stay empty from the
last reset or flush, so a later nonzero delay finds the same empty rows in both
versions.
