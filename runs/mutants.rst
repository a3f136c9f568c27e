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

Release 1.1 (patched RTL)
-------------------------

The sign-off run of release 1.1 (run eco-1, ``make eco-record``, reports under
``build/eco/signoff_run/record``) ran the patched testbench on the patched
RTL, with coverage and mutants, on the ECO's configuration.
Bench, coverage and mutants passed.
The release 1.0 column is the run of the first section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Bench runs
     - 11
     - 12 (``+test=clip`` added)
   * - Simulation time of all runs
     - 1.32 s
     - 1.37 s (0.17 s in the clip run)
   * - Lines covered
     - 374 of 374
     - 387 of 387
   * - Branches covered
     - 129 of 129
     - 135 of 135
   * - Mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 15 of 20
     - 15 of 20
   * - Proved equivalent and redrawn
     - 4
     - 4
   * - Set aside by the RAM pin rule and redrawn
     - 3 (11, 12, 34)
     - 3 (11, 12, 34)

One mutant of the draw lies in the clip monitor: 91 (control), ``unit_enable``
stuck at 0 in the enable of ``config_unit.u_clip_gate``.
The clip run catches it, because an accepted clear of bit 4 or 5 then never
reaches ``clip_bits`` and the read after the clear returns the bit.

The eight survivors are those of release 1.0 at the same places, four of them
under new numbers.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Mutant
     - Release 1.0
     - Place
     - Caught by
   * - 30
     - 30
     - Reset value of ``peak_amp_line.write_row``, 16 for 0
     - Nothing, no output changes (section Survivors that no input shows)
   * - 33
     - 33
     - ``lane_path[1].peak_table.ram_ce`` stuck at 1
     - Pin checks, SRAM access rule
   * - 36
     - 36
     - Bit 4 of ``peak_phase_line.far_select`` stuck at 0 in the row select of row 12
     - Nothing, no output changes
   * - 90
     - 90
     - Address gate enable of ``lane_path[0].main_table`` stuck at 1
     - Pin checks, SRAM address rule
   * - 94
     - 93
     - ``main_amp_line.bypass`` stuck at 0
     - Nothing, no output changes
   * - 97
     - 96
     - ``lane_path[0].split.stage_14_gate`` not forced open in reset
     - Pin checks, reset window rule
   * - 98
     - 97
     - Reset value of ``lane_path[2].peak_table.read_14``, 1 for 0
     - Pin checks, read capture rule
   * - 108
     - 107
     - ``peak_amp_line.line_row[11].data_gate`` not forced open in reset
     - Pin checks, reset window rule

The five that the pin checks catch change no output either.
Mutant 33 adds SRAM reads in idle cycles, and 90 reloads the address registers
in idle cycles, but every access loads its own address at the edge before it
and every read word is used only after a read of the sample or packet that
needs it.
Mutants 97 and 108 leave closed, in reset, the gates of registers that have no
reset (``modulation_phase`` and the row data), which a sample or a set flag
loads before any output uses them.
Mutant 98 captures read data in the reset cycles, and every table read
captures its own word at p + 5, before the configuration unit takes it.

Each of the five was rebuilt by hand in a copy of the patched RTL, selected by
instance name, and run in the pin check top.
All five pass the bench and are reported by their own checker in the config
run.
On the first version of the patch the pin check top did not pass without a
mutant either: the transport gate ``clip_gate`` was opened by ``reset_in``,
which is released one edge before the local resets, and the reset window rule
failed once per reset.
The patch now gives the transport a local reset of its own, ``clip_reset``,
and ``make eco-check-pins`` passes on all twelve runs.

Clip monitor mutants
~~~~~~~~~~~~~~~~~~~~

Because the draw places only one mutant in the clip monitor, 24 mutants of its
logic were made by hand in copies of the first version of the patch, in which
``reset_in`` stood where ``clip_reset`` now stands, and run in the clip,
config and reset runs.
Those in ``amp_clip`` act on one table instance, chosen by name.
The clip run catches 20 of them:

- bit 14, bit 13 or bit 12 left out of ``amp_clip`` on one lane of either branch
- ``active_14`` left out of ``amp_clip``, or ``amp_clip`` stuck at 1
- the OR of the main lanes missing a lane
- the input or output term left out of the enable of ``clip_gate``
- the pulse or unit term left out of the enable of ``u_clip_gate``
- ``clip_bits`` without its reset
- the clear taken by any REG_WRITE, any packet, always, with bit 4 stuck at 1,
  or with bits 5 and 4 swapped
- bits 5 and 4 swapped in the ERROR read, and revision 1 in ID

The other four change no output:

- the reset term of the ``clip_gate`` enable, because the gate is closed only
  when ``clip_any`` and ``clip_pulse`` are both 0, and the reset then has
  nothing to clear
- ``clip_pulse`` without its reset, because the tables clear ``active_14`` at
  the 3rd edge after the fall, ``clip_pulse`` follows to 0 one edge later, and
  ``clip_bits`` is held in reset from the 3rd edge after the fall to the 5th
  after the rise
- the ``reset_local`` term of the ``u_clip_gate`` enable, because
  ``unit_enable`` registers ``reset_in`` at the same edges
- the clear applied after the set, because an accepted clear acts at p + 2,
  which is after the clip of every earlier sample (edge n + 16, with
  p > n + B) and before the clip of any later one (n > p)

Release 2.0
-----------

Sign-off's mutant check on run 2.0-R caught 28 of 30 in all modules (3 more
proved equivalent, 2 set aside) and 16 of 20 in the control logic, against
bars of 85% and 70%.
The six survivors (``build/signoff_run/full/mutants/mutants.csv``):

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Number
     - Mutant
     - Why no output changes
   * - 30
     - reset value of ``peak_amp_line.write_row``, bit 4 inverted
     - The line reads rows relative to the row it writes, so any start of the pointer serves. Proved (section Proofs of the survivors).
   * - 34
     - ``peak_table.ram_ce`` of lane 1 stuck at 1
     - The SRAM reads in cycles in which nothing uses its word. Proved, with ``busy`` of the table changed but no output of the block (section Proofs of the survivors).
   * - 90
     - the reset term of a main table's address gate enable stuck at 1
     - The address registers then load in every cycle, and the SRAM uses them only under ``ram_ce``. Proved (section Proofs of the survivors).
   * - 91
     - reset value of a split's ``slot_count``, bit 1 inverted
     - The ring reads the slot it wrote four edges before from any count; the transport miter, whose count starts free, proves that.
   * - 96
     - ``main_amp_line.bypass`` stuck at 0
     - At a delay of 0 the line's own path gives the bypass's outputs at the same edges. The cycle-match testbench passed on this mutant (seed 1, 240,631 cycles, random delays including 0); only power changes.
   * - 101
     - reset value of a peaking table's ``read_14``, bit 0 inverted
     - The capture register then loads once after reset, and nothing reads it before the next table read loads it again. Proved, with ``busy`` of the table changed but no output of the block (section Proofs of the survivors).

No testbench run can show them, since no input shows any of them at the ports of the block.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

Survivors 30, 34, 90 and 101 of release 2.0, which sign-off's draw left again on
run 3.0-C, are proved rather than reasoned.
Each has a SymbiYosys miter in ``tests/survivors``, in which the unit as in the
RTL runs beside a copy that make generates from the current RTL file with the
mutant's change and a new module name.
The two units share free inputs and start from any state.
``reset_in`` is held for at least three edges at every reset, as the
synchronizer holds it (the specification, section Reset), and every output is
compared in every cycle after the first release.
``make survivor-proofs`` runs the proof and a cover task of each miter and
passes only when all of them pass.
``make survivor-proofs-mutants`` makes a second change in each copy, twelve in
all, and passes only when every one of them makes its miter fail.

Mutant 30 is proved by k-induction on the peaking amplitude line as the top
builds it in release 4.1, with its row pointers (ALIGN_DEPTH 64, DELAY_TERMS 2,
ROW_POINTERS 1), driven by one configuration unit from free packets.
The make rule checks these parameters against ``peak_amp_line`` of the top,
and checks that every port but the samples takes the same net from the same
port of the configuration unit.
Reset leaves the pointers of both lines at rows 0 and 32 while the mutated
``write_row`` stands at 16, and the line stays in bypass, with every row
holding the same data, until the first accepted write of ALIGN_PEAK_MAIN or
ALIGN_PEAK_AP loads each line's pointers from its own ``write_row``.
From that write on the miter states, register by register, that the mutated
line is the line as in the RTL with every row index moved by 16 modulo 33, the
pointers and selects included, and the induction closes in four steps (85 s,
cover 6 s).
The bound of at most ALIGN_DEPTH on each alignment is asserted on the unit's
registers rather than assumed.
Seven second changes make the miter fail within 24 steps, four of them in the
pointers' load and gate.
None lies in the row arithmetic, because the line with pointers does not read
it.

The table miters give the SRAM of both copies a free read word, and both SRAMs
hold the same contents at the first release.
Two reads of one address at one edge return the same word in both copies, and a
read of the address read last returns the same word until the next write.
The miter asserts that both copies write alike, so that the contents stay equal.
An edge without a read leaves a free word of each copy's own, which stands for
the X of the project's SRAM model.
``read_data``, ``phase_correction`` and ``amp`` are therefore compared while the
original holds a word that a read after the release returned, and ``amp_clip``
while that word is held or ``correction_active`` is low.
In every other cycle these outputs of the original are X in four-state
simulation.
The interpolator sums of the copy are cut from their multipliers and taken from
the original whenever the SRAM word and the fraction agree, because the solver
does not show two multipliers equal within minutes.
PDR (ABC) proves every table miter without a bound.

Mutants 34 and 101 change one output of the table, ``busy``.
With ``ram_ce`` stuck at 1 it never falls, and with ``read_14`` reset to 1 it is
high in the cycle after every release, which the cover tasks reach.
In the top ``busy`` only opens the group gate of its branch, so the peaking
group clock gets extra edges.
A fifth miter pairs a table with a copy as in the RTL whose group clock has
extra edges in free cycles, and proves every output equal, ``busy`` included.
No output of the block therefore changes for 34 or 101, although at the table
ports only 90 leaves every output as it was.

The proofs rely on the length of the reset.
With later resets of a single edge every table miter fails, and with resets of
two edges the miter of 101 still fails.
In each case a short reset leaves a data register of the copy loaded from a word
or a fraction that differs from that of the original, while the register of the
original holds a word that a read returned.
The top never gives a reset shorter than three edges.
Mutant 30 holds for resets of any length.

.. list-table::
   :header-rows: 1
   :widths: 9 24 21 14 18 14

   * - Survivor
     - Claim
     - Method
     - Proof
     - Result
     - Time (proof, cover)
   * - 30
     - Every output equal
     - Line against line moved by 16 rows
     - k-induction, 4 steps
     - Proved
     - 44 s, 10 s
   * - 34
     - Every output but ``busy`` equal
     - Free SRAM words, cut sums
     - PDR, unbounded
     - Proved, ``busy`` differs
     - 18 s, 1 s
   * - 90
     - Every output equal
     - Free SRAM words, cut sums
     - PDR, unbounded
     - Proved
     - 10 s, 1 s
   * - 101
     - Every output but ``busy`` equal
     - Free SRAM words, cut sums
     - PDR, unbounded
     - Proved, ``busy`` differs
     - 11 s, 1 s
   * - 34, 101
     - Extra group clock edges change no output of a table
     - Free SRAM words, cut sums
     - PDR, unbounded
     - Proved
     - 9 s, 1 s

Times are those of one thread on the build machine, 1 min 47 s for the proofs
and covers together and 2 min 7 s for the second changes, each of which makes
its miter fail:

.. code-block:: text

   write_row mutant 1 (row pointer reset outside the line): FAIL in 8 s
   write_row mutant 2 (out_flags reset to 1): FAIL in 8 s
   write_row mutant 3 (far row wraps to the row before the last): FAIL in 26 s
   write_row mutant 4 (output registers skip the bypass): FAIL in 63 s
   ram_ce mutant 1 (table accesses start an interpolation): FAIL in 1 s
   ram_ce mutant 2 (table writes capture the ram output): FAIL in 8 s
   address_gate mutant 1 (address without the table index): FAIL in 1 s
   address_gate mutant 2 (fraction one bit up): FAIL in 2 s
   read_14 mutant 1 (read capture never loads): FAIL in 1 s
   read_14 mutant 2 (active_14 reset to 1): FAIL in 1 s
   group_edges mutant 1 (busy without amp_active): FAIL in 3 s
   group_edges mutant 2 (busy without read_14): FAIL in 6 s
   12 of 12 mutants make their miter fail

The row pointer miter is checked from reset over 24 steps for these, because the
base case of its induction covers only four.
It fails on the pairing of its registers for the first three changes and on
``out_data`` for the fourth.
The table miters fail the PDR proof itself, on an output for every change but
the missing table index, which the check of the writes catches first.

Left unchecked are scan shift, since ``scan_en`` is held at 0, a change inside
the interpolator of the copy, which the cut sums hide, and the netlists.
The SRAM is the free model above and not ``sim/fakeram_256x64.sv``, whose X
values the solver cannot represent.
The step from the tables to the block rests on the RTL of the top, in which
``busy`` feeds only the group gate, and not on a miter of the block.
Nothing is compared before the first release.
``make ci`` runs both targets.

Release 4.0
-----------

Revision 3 now stands in the RTL, so the PEAK_SEEN logic is checked on the
RTL itself rather than on a patched copy of release 3.1's sources.

Sign-off's mutation analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function step of CI,
``signoff run signoff/okabena_dtx.toml --only lock,design,bench,coverage,mutants``,
passed on commit ``41a76da`` in 3 min 26 s (bench 131 s, coverage 142 s,
mutants 205 s).
Coverage reached 397 of 397 lines and 151 of 151 branches.
The draw caught 28 of 30 over all modules (bar 26), with 4, 18 and 21 proved
equivalent and 11 and 12 set aside by the RAM pin rule, and 16 of 20 in control
logic (bar 14).

One mutant of the draw lies in the PEAK_SEEN logic: 102 (control),
``address == ADDR_ERROR`` stuck at 0 in ``peak_clear``, caught by
``test=clip``.
None of the survivors lies in it.
They are release 2.0's six at the same places (section Release 2.0), 95 being
release 2.0's 96:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Place
   * - 30
     - Reset value of ``peak_amp_line.write_row``, bit 4 inverted
   * - 34
     - ``lane_path[1].peak_table.ram_ce`` stuck at 1
   * - 90
     - Reset term of ``lane_path[0].main_table.address_gate`` enable stuck at 1
   * - 91
     - Reset value of ``lane_path[0].split.slot_count``, bit 1 inverted
   * - 95
     - ``main_amp_line.bypass`` stuck at 0
   * - 101
     - Reset value of ``lane_path[2].peak_table.read_14``, bit 0 inverted

Mutants of the PEAK_SEEN logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make peak-mutants`` runs release 3.2's 23 mutants and seven more on the RTL
through the twelve bench runs and the collision top, and the specification
lists them (section Verification).
The seven are the stage-11 flag as the set, the clear on data bit 6 at 0, D
without the clear or without the set, the reset setting the bit, the read
inverted, and the test enable of ``u_peak_gate`` at 0.
The run catches 25, and the other five pass every run and are proved by their
miters, which the rule runs first::

   no mutant: 13 of 13 runs pass
   set_stage_11           rtl/dtx_table.sv     caught by collision
   clear_wins             rtl/dtx_config.sv    caught by collision
   enable_no_reset        rtl/dtx_config.sv    passes every run, proved by miter peak_gate_no_reset
   gate_no_test           rtl/dtx_config.sv    passes every run, proved by miter peak_gate_no_test
   peak mutants: 25 caught, 5 proved, 0 wrong, of 30, in 23 s

The collision top catches the two stage mutants and ``clear_wins``, and
``test=clip`` catches the other 22.

Proofs of the gate mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 named four gate enable mutants equivalent by reasoning.
They are proved now, with the test enable mutant beside them, by one miter
(``tests/survivors/peak_gate_miter.sv``) that runs ``dtx_config`` beside a
copy with the mutant.
Make generates the copy from the current RTL through the rules of the
survivor proofs, with the list ``peak_gate.txt``.
Both units take the same free inputs, ``scan_en`` included, and start from
any state in which every register and gate latch of the copy equals that of
the original.
Every output, the status word among them, and ``peak_seen`` are compared in
every step, and so is every register pair but the peak gate's latch.
k-induction of three steps closes each proof.

Inputs change only at a rising edge, as the registers that drive them do, and
``cfg_valid`` is high only in the cycle after ``cfg_ahead``, as in the
ingress.
The start has ``unit_enable`` high wherever ``reset_local`` or ``cfg_valid``
is.
Every state after the first edge has both, since ``unit_enable`` registers
``reset_in`` and ``cfg_ahead`` at the edges where ``reset_local`` and the
ingress take them, and the miter asserts both in every later step.
Without that start, three of the proofs fail on a start that the unit never
reaches after its first edge, and two hold from any paired start:

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Miter (mutant)
     - Start it needs
     - Proof
     - Time (proof, cover)
   * - ``peak_gate_no_reset`` (``enable_no_reset``)
     - ``reset_local`` implies ``unit_enable``
     - Proved
     - 6 s, 4 s
   * - ``peak_gate_any_set`` (``enable_any_set``)
     - Any paired start
     - Proved
     - 7 s, 6 s
   * - ``peak_gate_while_clear`` (``enable_while_clear``)
     - Any paired start
     - Proved
     - 5 s, 5 s
   * - ``peak_gate_always`` (``enable_always``)
     - ``cfg_valid`` implies ``unit_enable``
     - Proved
     - 6 s, 5 s
   * - ``peak_gate_no_test`` (``gate_no_test``)
     - ``cfg_valid`` implies ``unit_enable``
     - Proved
     - 5 s, 5 s

The cover task of each miter reaches, after a local reset, a status word with
bit 6 set, a clear of PEAK_SEEN by a packet and one by the reset, all after
the two gates have given their edges apart.
Without the reset term the gates never part, so that cover omits the parting.
``make peak-gate-proofs-mutants`` makes two second changes in each copy, and
a bounded check of 16 steps finds each of them::

   peak_gate_no_reset mutant 1 (unit enable without the reset): FAIL in 1 s
   peak_gate_any_set mutant 1 (a set clears a bit at 1): FAIL in 1 s
   peak_gate_always mutant 1 (the bit held only while the unit gate opens): FAIL in 1 s
   peak_gate_no_test mutant 2 (PEAK_SEEN read as 0): FAIL in 1 s
   10 of 10 mutants make their miter fail

The same miter fails on ``clear_wins`` and on ``enable_no_unit`` given as
the change of a miter of their own.

Cycle match against release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-cycle-match`` now runs the current top beside release 3.2's
(``okabena_dtx_r32`` in ``tests/cases/released_r32``) and compares the ports alone,
so that the units behind them can change.
A phase of 200 single beats, each lane above or below T and each beat between
a clear and a read of ERROR, lets a read show which lanes of one beat set
PEAK_SEEN.
Without it a lane left out of the set (``set_lane_0``) passed seeds 1 and 2,
and with it every seed fails on a read of ERROR::

   MISMATCH cycle 116597 st_data current 0x0 released 0x40

Revision byte 0x02 in ID fails at the first read of ID.
On the RTL the three seeds pass, each in four states and from a random
two-state start::

   cycle match: phase all seed 1, 260430 cycles compared of 260430 expected, ... 302 resets, 574 PEAK_SEEN sets, 320 clears

A run fails unless PEAK_SEEN was set, and a whole run also unless it was
cleared, counted on the released top's register.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The mutants script fails when a proved mutant has no miter with the same
change in the list, when the collision top is missing, when a mutant marked
to be caught passes every run (``enable_any_set``), when a mutant with a
proof is caught (``clear_wins`` given a miter), and when a copy does not
compile (``identity_2`` without its semicolon).
A run counts as a catch only when it ends in its fail line, since the
simulator exits with 1 both on a failed run and on a source it cannot read.

CI steps
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``check-cycle-match``
     - 10 s
   * - ``peak-collision``
     - 2 s
   * - ``peak-mutants`` (with the five proofs and covers)
     - 75 s
   * - ``peak-gate-proofs-mutants``
     - 23 s

Left unchecked are the netlists, scan shift beyond the test enable of the
peak gate, and the step from ``dtx_config`` to the block, which rests on the
RTL of the top, where the gate clocks ``peak_seen`` alone.
The miter names the registers of ``dtx_config``, so a register added there
starts free in each copy and fails the proof until it is paired.
The collision top reaches ``config_unit`` and ``ingress`` by name.

Release 4.1
-----------

Survivor 104
~~~~~~~~~~~~

The function step of sign-off
(``signoff run signoff/okabena_dtx.toml --only lock,design,bench,coverage,mutants``)
passed on commit ``0a5c7e1`` and left a new survivor among five:

.. code-block:: text

   survivor 104 (control): rtl/dtx_align_decode.sv:21: peak_phase_decode.bypass stuck at 0

With the mutant, ``peak_phase_line`` runs through its rows at a delay of 0,
where the RTL takes its bypass.
The decode then gives 0 beats and 0 lanes, so ``line_flags`` equals
``staged_flags`` and ``near_row`` equals ``write_row``.
The row written at an edge is selected at that edge and read by the output
register at the next, which is the stage count of the bypass register.
The difference lies in the state.
The mutated line moves ``write_row`` and flushes its rows after every beat,
while the line of the RTL keeps its rows and pointer still.
An alignment write is accepted only in the transmit-off window, when both
lines are empty again.
At a local reset edge the two lines load different ``out_data``, but every flag
is clear then, and the egress takes a lane's peaking phase only under its flag.
Mutant 95 of release 4.0, the same change on ``main_amp_line``, rests on the
same argument without a proof.

The miter ``tests/survivors/phase_bypass_miter.sv`` runs the peaking phase line
and its decode as the top builds them (ALIGN_DEPTH 64, DELAY_TERMS 1, no quiet
bypass, no row pointers) beside a copy whose decode is generated with the
mutant, from any start and with resets of at least three edges.
One configuration unit drives both decoders from free packets.
A packet is accepted only after 24 edges without a flag at the line's input,
while the top gives more than 80: the ingress accepts a packet at p only when
p >= n + 97 for the last beat n, the flags of that beat reach the line at
n + 15, and the write lands at p + 2.
``out_flags`` is compared in every cycle after the first release, and each lane
of ``out_data`` where its flag is set.
The invariants state that at delay 0 the rows of the RTL's line hold no flag
and the mutated line's row under ``near_select`` holds what the bypass register
holds, that at every other delay the mutated line is the RTL's line with every
row moved by the distance between the two write pointers, and that flags,
``flush_count`` and the edges since the last input flag bound each other, so
that both lines are empty when a write lands.

The solver proves the control properties in 30 s, and one data bit beside them
in about 30 s, but it ran past two minutes with four bits and past ten with all
twelve.
The sby file therefore holds a ``prove`` task for the control properties with no
data compared, and twelve tasks ``bit_0`` to ``bit_11``, each of which assumes
the control properties and compares one bit of every lane.
The split is sound, because the ``prove`` task shows the control properties in
every reachable state.
The survivor rule of the make file now runs every task of a miter but
``mutants`` and fails a miter without a ``prove`` or a ``cover`` task.
The cover task reaches a sample through the bypass, a write of a delay of at
least five and a sample through the rows with all four flags set, with no reset
between and the two write pointers apart.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Task
     - Claim
     - Method
     - Result, time
   * - ``prove``
     - Flags, pointers, counters and ``out_flags`` equal or paired
     - k-induction, 2 steps
     - Proved, 30 s
   * - ``bit_0`` to ``bit_11``
     - One bit of rows, selected lanes and ``out_data`` under its flag
     - k-induction, 2 steps
     - Proved, 28 s to 36 s each
   * - ``cover``
     - Bypass, write and line in one run
     - Cover, 120 steps
     - Reached, 41 s

``make survivor-proofs-mutants`` makes four second changes in the copy of the
decode, and a bounded check of 80 steps from reset finds each of them:

.. code-block:: text

   phase_bypass mutant 1 (no lane rotation): FAIL in 24 s
   phase_bypass mutant 2 (bypass at a delay of one beat): FAIL in 28 s
   phase_bypass mutant 3 (near wrap one row long): FAIL in 18 s
   phase_bypass mutant 4 (far wrap one row short): FAIL in 17 s
   19 of 19 mutants make their miter fail

With packets accepted at any time and only ``out_flags`` and ``out_data``
compared, the same check fails on the copy with the mutant alone at step 13:
a sample passes the line at delay 0 and a write of 8 lands behind it, so
``out_data`` of lane 0 differs under its flag.
The transmit-off window is therefore what keeps survivor 104 from the outputs.

With the new miter ``make survivor-proofs`` takes 9 min 54 s, of which the
fourteen tasks of ``phase_bypass`` take 7 min 29 s, and
``make survivor-proofs-mutants`` takes 4 min 7 s, the two run side by side on
one thread each.

The parameter check of the row pointer miter now checks any line miter against
its line in the top, with the decode of the line where it has one of its own.
It fails when the top gives ``peak_phase_line`` two delay terms, when
``peak_phase_decode`` takes ``align_main_ap`` as its second term, when
``peak_phase_line`` takes its bypass from ``peak_amp_bypass`` or is renamed,
when ``peak_amp_line`` has no row pointers, and when the miter's mutated line
takes the bypass of the other decode.

The window itself is not proved here.
It rests on the ingress counter and on the latency of the peak-active flags,
which the bench shows at the outputs.
Left unchecked are scan shift, since ``scan_en`` is held at 0, and the
netlists.
