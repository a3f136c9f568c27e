Okabena-DTX releases
====================

Each release of Okabena-DTX is a commit on main whose layout passed sign-off
and the project's own checks, rebuilt once more on a clean clone of that
commit (the release run) before its views were handed off.
Release 4.2 is the current part.
Releases 3.0 to 4.1 run at the same clock, releases 1.0 to 2.0 are the
1228.8 MHz parts, and each can be rebuilt from its own commit for a parent
built on it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Release
     - Clock
     - Commit
     - Content
   * - 4.2
     - 1474.56 MHz
     - b1f8ace
     - Release 4.1 with the assertion of ``rst_n`` timed through the synchronizer and mended in the ECO
   * - 4.1
     - 1474.56 MHz
     - 7c3a901
     - Release 4.0's function in a new base, with the fix-site reserve and the skew closed at their causes
   * - 4.0
     - 1474.56 MHz
     - 95f03d4
     - Revision 3 in a new base, cycle for cycle with release 3.2
   * - 3.2
     - 1474.56 MHz
     - 06727e2
     - Revision 3 (PEAK_SEEN) by a metal-only fix of release 3.1
   * - 3.1
     - 1474.56 MHz
     - 328e707
     - Release 3.0 with spare cells
   * - 3.0
     - 1474.56 MHz
     - 2a41620
     - Revision 2 at the speed grade
   * - 2.0
     - 1228.8 MHz
     - de4c903
     - Revision 2 at less power
   * - 1.1
     - 1228.8 MHz
     - 3ba6f1f
     - The clip monitor (revision 2) by an ECO of release 1.0
   * - 1.0
     - 1228.8 MHz
     - 0b1a9f5
     - First release

Section Rebuild and hand-off gives every release's rebuild and hand-off
commands and the sha256 of its locked files.
The figures of each earlier release, its targets and its hand-off tables, are
kept in a run record of its own, named in its section below.

Release 4.2
-----------

Release 4.2 is release 4.1 with the assertion of ``rst_n`` timed to every
register and output behind the reset synchronizer.
Function, outline, pins, SRAM placement, modes, locked limits, goals and the
routed layout before the ECO are release 4.1's, and a parent built on release
4.1 takes the new views without a new balance (integration notes, section
Earlier releases).

What changed, and why:

- The bound on ``rst_n`` reached only the synchronizer's SETN and RESETN pins,
  because the timer leaves preset and clear arcs out unless
  ``sta_preset_clear_arcs_enabled`` is set, and nothing set it.
  ``make final-reset-assertion``, a new step of ``make signoff``, times every
  endpoint that the synchronizer's outputs reach, in both modes at SS, TT and
  FF on sign-off's parasitics, and fails on a path over the bound or an
  endpoint without a path.
  On release 4.1's layout it failed at ``ingress.idle_count[1]``, -44.5 ps at
  SS (run 4.1-N, run record Reset assertion).
- The ECO puts the 15 cells between ``rst_n`` and those endpoints on SLVT and
  keeps them out of the threshold recovery, which had moved three of them to
  RVT (specification, section Threshold voltages).
  The worst assertion path now has +26.8 ps at SS.
- The timing views are written with the preset and clear arcs on, so each
  Liberty view carries the arc from ``rst_n`` to ``st_valid``, and the views
  check requires it.
  The interface table and the views' read-back keep sign-off's reading of
  ``rst_n``, up to the synchronizer's pins, because OpenSTA reads the hand-off
  SDC's bound to ``st_valid`` at -265.9 ps at SS once the arcs are on (run
  4.2-F, run record Reset assertion, section The hand-off tables).
- The interface document now gives ``st_data`` as unspecified between the
  fall of ``rst_n`` and the third edge, which packets are in flight at a
  reset, that unused packet fields and ``scan_in`` in functional mode are
  ignored, and that scan shift leaves the tables undefined.

Release 4.2 is commit b1f8ace.
Its locked files are release 4.1's, unchanged, and its rebuild and hand-off
commands are in section Rebuild and hand-off.

Targets of release 4.2
~~~~~~~~~~~~~~~~~~~~~~

Figures of run 4.2-D beside release 4.1's of run 4.1-L.
Every figure that the table of release 4.1 gives and this table leaves out is
the same on run 4.2-D.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 4.2
     - Release 4.1
   * - Setup at SS, hold at FF
     - +10.1 ps, +7.1 ps
     - +10.1 ps, +7.1 ps
   * - Reset assertion, worst at SS / TT / FF
     - +26.8 / +158.1 / +184.1 ps
     - -44.5 / +155.2 / +182.5 ps (run 4.1-N)
   * - Fall of ``rst_n`` to ``st_valid`` low, SS / TT / FF
     - 155.4 / 108.7 / 83.0 ps
     - 160.6 / 111.7 / 84.6 ps (run 4.1-N)
   * - Full load, back-off, idle
     - 26.868 mW, 78.43%, 11.3%
     - 26.868 mW, 78.42%, 11.3%
   * - Standard-cell power (sign-off), drop VDD and VSS
     - 26.602 mW, 1.24%, 1.39%
     - 26.602 mW, 1.24%, 1.39%
   * - SLVT share
     - 6.60%
     - 6.56%
   * - Clock stability rule
     - fails, 60 faults, the largest -29.6 ps at SS
     - fails, 60 faults, the largest -29.6 ps at SS
   * - Final DEF sha256
     - 5d74834d0824
     - 7d4096f5b8df

Hand-off views of release 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 4.2-E, ``make signoff`` on a clean clone of b1f8ace with an empty
``HOME`` and the locked files beside it, builds the final layout (sha256 of the
final DEF beginning 5d74834d0824) and ends with "signoff: 15 passed, 0 failed,
2 open" in 32 min 18 s, and the release run gives SIGNOFF PASS in 9 min 59 s
(run record Sign-off, section Release 4.2).
The views and the tables for the parent were made with the hand-off commands
of section Rebuild and hand-off from run 4.2-D's layout, which run 4.2-E built
again with the same final DEF.
Their three readings of every port agree within 0.33 ps, and each Liberty
view carries the arc from ``rst_n`` to ``st_valid``.
``make views-selftest`` sees each of its 15 faulty copies fail, the copy
without that arc included.
The run record Power of the top was made again, from the power check on
sign-off's parasitics of run 4.2-D.

Open items of release 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The rows ``clock-top`` and ``channel-mouths`` stand open as in release 4.1
(section Open items of release 4.1), with the same figures, because the
layout before the ECO is the same.

Release 4.1
-----------

Release 4.1 is a new base of release 4.0's function, cycle for cycle with
release 4.0 at the ports, in the same outline with the same pins, SRAM
placement, modes, locked limits and goals.
It closes two of the project's own targets that release 4.0 left open, the
fix-site reserve and the skew with the spare flops, at their causes.
The clock stability rule stays open.
A parent built on release 4.0 takes release 4.1 with new views (integration
notes, section Earlier releases).

What changed, and why:

- The peaking amplitude line holds its near and far rows in row pointer
  registers, so no sum on ``write_row`` lies in front of its flags one edge
  ahead, which held +18.8 ps of the 40 ps reserve in release 4.0 and no longer
  take a late clock.
  ``make align-pointer-proof`` proves the pointers equal to their rows from
  reset, ``make align-pointer-mutants`` sees each of 19 mutants fail, and the
  cycle-match testbench runs the new top beside release 4.0's and release
  3.2's (specification, sections Alignment lines and Testbench).
- Synthesis and the repair of every layout stage keep the fix-site reserve as
  a constraint at the fix-site ends, so that they no longer spend slack there
  that a later run cannot win back.
  The hand-off constraints, the fix-site table, the clock report and sign-off
  never carry it, and ``make reserve-check`` fails where one of them does
  (specification, section Fix-site reserve).
- Each table group gate drives its branch through a BUFx12f driver beside it
  and one BUFx4f stage, and each SRAM pair hangs from the driver through a
  chain trimmed after the build to one advance of 39 ps at FF, which gives the
  read paths into ``amp_14`` their reserve (specification, section SRAM clock
  advance).
  The chain at the ``clk`` pin keeps the port registers' mean within 5 ps of
  release 3.2's.
- The spare gates' hookups are timed at SS, TT and FF against each corner's
  window, with taps at the net or halfway to the gate, taps shared between
  gates, a reach of 160 um for gates with no usable net within 80 um, and no
  hookup that moves a port register or the ingress flags ``sample_ahead`` and
  ``cfg_ahead`` by more than 0.5 ps.
  Release 4.0's latest spare flop had arrived 58 ps after the registers' mean
  (specification, section Spare gate clocks).
  Scan chains start at a design flop.
- The stability rule reads the registers below each table group gate and the
  rest, each SRAM clock pin's arrival and advance, and the port registers'
  mean and window at SS and FF, and its rebuilds replay the clock tree stage's
  pin chain and SRAM trims.
  Release 4.0's single mean over the design had hidden a move of the main
  table group (run 4.1-A, run record Clock stability of the shipped tree,
  section The rule of release 4.1).
- The M5 straps are 5.4 um apart in place of 10.8 um, because the drop in the
  table channels read 2.27% on VSS against the 2.0% goal on run 4.1-I, and
  1.39% with the new pitch on run 4.1-G (specification, section Power grid).
- The threshold recovery keeps 20 ps on port paths in place of 10, because
  its session picks its own reference register for the port budgets
  (specification, section Threshold voltages).

Release 4.1 is commit 7c3a901.
Its locked files (bench, model, model self-check and limits) are release
4.0's, unchanged, and its rebuild and hand-off commands are in section Rebuild
and hand-off.

Targets of release 4.1
~~~~~~~~~~~~~~~~~~~~~~

Figures of run 4.1-L beside release 4.0's of run 4.0-L.
The clock report (``make final-clocks``) times the final netlist on the flow's
own extraction, and the hand-off interface table on sign-off's.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 4.1
     - Release 4.0
   * - Setup at SS, hold at FF
     - +10.1 ps, +7.1 ps
     - +10.0 ps, +5.5 ps
   * - Scan shift, worst check
     - +276.6 ps
     - +280.8 ps
   * - Worst port path at SS, func (sign-off)
     - +13.4 ps (``scan_in[13]``), outputs +90.1 ps (``scan_out[8]``)
     - +20.3 ps (``scan_in[10]``), outputs +52.5 ps
   * - Full load, back-off, idle
     - 26.868 mW, 78.42%, 11.3%
     - 27.152 mW, 78.7%, 11.4%
   * - Standard-cell power (sign-off)
     - 26.602 mW
     - 26.879 mW
   * - Drop, VDD and VSS
     - 1.24%, 1.39%
     - 1.57%, 1.68%
   * - Insertion, SS / TT / FF (clock report)
     - 347.6 / 251.5 / 197.4 ps
     - 349.1 / 252.4 / 198.2 ps
   * - Skew over the registers, SS / TT / FF (clock report)
     - 68.3 / 56.1 / 49.2 ps, and 24.2 / 20.7 / 20.8 ps without the spare flops
     - 86.1 / 66.1 / 54.8 ps, and 35.8 / 28.2 / 26.6 ps without the spare flops
   * - Port registers around their mean, SS / TT / FF (clock report)
     - 9.0 / 8.8 / 8.9 ps
     - 18.0 / 11.8 / 9.2 ps
   * - Port registers' mean arrival, SS / TT / FF (interface table)
     - 348.0 / 252.2 / 198.1 ps
     - 350.3 / 253.7 / 199.2 ps
   * - SRAM clock advance at FF (clock report)
     - 36.1 to 39.1 ps
     - least 26.8 ps
   * - Clock cells serving spare gates alone
     - 8
     - 9
   * - Clock stability rule
     - fails, 60 faults, the largest -29.6 ps at SS (a main SRAM clock pin without the spares)
     - fails, 34 faults by release 4.1's rule (run 4.1-A)
   * - Gated flops, SLVT share
     - 96.89%, 6.56%
     - 96.89%, 3.57%
   * - Utilization at the floorplan with the spares
     - 54.98% (54.69% without)
     - 54.98% (54.69% without)
   * - Spare groups
     - 42 groups, 588 cells, 55.72 um2, none used
     - 44 groups, 616 cells, 58.38 um2, none used
   * - Fix-site groups short of 40 ps at SS
     - 0 of 164, worst +51.1 ps
     - 7 of 165, worst +18.8 ps
   * - Standard cells
     - 42,645 and 588 spare cells
     - 42,885 and 616 spare cells

Hand-off views of release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 4.1-M, ``make signoff`` on a clean clone with an empty ``HOME`` and the
locked files beside it, builds the final layout (sha256 of the final DEF
beginning 7d4096f5b8df) and ends with "signoff: 14 passed, 0 failed, 2 open" in
25 min 20 s.
``make ci`` took 19 min 44 s on commit b583e6a, on a machine shared with a
layout run, and 18 min 19 s on commit 5ffaa8f on an idle machine, 30 steps
passed.
The views and the tables for the parent were made with the hand-off commands
of section Rebuild and hand-off from run 4.1-L's layout, which run 4.1-M built
again with the same final DEF; their three readings of every port agree
within 0.33 ps.
The run record Power of the top was not made again, because its generator
needs the power check on sign-off's parasitics, which was not run for release
4.1, and it still holds release 4.0's figures.
The integration notes give the parent's balance against release 4.0 (section
Clock and reset).

Open items of release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clock-top``. The tree fails the stability rule (60
  faults on run 4.1-L, the largest -29.6 ps at SS (a main SRAM clock pin without the spares)).
  The builder sets each table group gate at another level in each build and
  evens that out below the gate, so the SRAM chains hung from the group
  drivers move with the gate.
  More stages below the drivers, the pairs hung 3 to 5 cells above their input
  registers and the groups' trees built as clocks of their own were tried, and
  none both reaches the SRAM clock advance and keeps every figure within 5 ps
  (runs 4.1-C to 4.1-F, run record Release 4.1 clock tree).
  Without the spare cells the builder's insertion itself moved by up to
  18.8 ps at SS.
  The row stands in ``signoff/pending``.
- ``channel-mouths``. One GCell of the second table channel's mouth, at
  (75.8, 42.2) um, is full on M5 in the route stage's global route (11 of 11
  tracks, run 4.1-L), where M5 carries straps every 5.4 um to hold the drop in
  the channels under its goal.
  Run 4.1-G's route of the same netlist left every mouth GCell below full; no
  further route was tried in this release.
  The row stands in ``signoff/pending``.
- The clock cells that serve spare gates alone number 8 and draw 0.163 mW,
  above the 0.114 mW of release 3.1's 17 buffers, mostly in the taps that
  reach the table row's east end from up to 158 um away; the count is the
  target, and the power is stated here.

The checks not run or resting on estimates are those of release 4.0 (section
Checks not run or resting on estimates), but for the clock stability rule,
which now runs on the shipped tree as a step of ``make signoff``.

Release 4.0
-----------

Release 4.0 is the next full-layer base: revision 3 of the function written in
the RTL, laid out again at 1474.56 MHz in the frozen outline with the same
pins, SRAM placement, modes and locked limits, and cycle for cycle with
release 3.2 at the ports.
ERROR bit 6 (PEAK_SEEN) and ID revision 3 behave exactly as in release 3.2
(the interface, section Peak monitor), and the register interface does not
change.
Spare cells are again in the base layers, and none is used.
A parent built on release 3.2 takes release 4.0 with new views and the same
clock arrival at the port registers (integration notes, section Clock and
reset).

What changed, and why:

- Revision 3 is ordinary logic of the configuration unit. The lock moved to
  release 3.2's revision 3 bench and model, release 3.2's patch set and fix
  stage left main, and the collision top, the PEAK_SEEN mutants with miter
  proofs of the five gate mutants that no run can observe, and the cycle-match
  testbench against release 3.2's top run in CI.
- The five fix-site groups that release 3.1 left short of the 40 ps reserve
  are mended at their cause. The peaking amplitude line's delay is decoded in
  registers of the configuration unit, loaded with the alignment registers,
  the one-term lines are decoded at the top, every line forms its near and far
  rows side by side, and the peaking lines' flags one edge ahead take their
  clock one buffer late. Miters prove both changed units equal to release
  3.2's (specification, section Equivalence). Registers for all three lines
  had put the utilization at 55.10% (run 4.0-B).
- The clock tree is the builder's own tree from the ``clk`` pin, and a chain
  at the pin, chosen by timing at the clock tree stage, sets the port
  registers' mean arrival to release 3.2's at SS and FF (specification,
  section Tree). The spare gates take
  their clock after the build from nearby ungated branches, so their flops
  see the clock near the registers' mean and fewer clock cells serve them
  alone. The designed top (a fixed trunk to five region heads, with chains
  trimmed by timing) held every stability figure within 5 ps but drew 0.6 mW
  more at full load and broke the 27.5 mW goal (run record Clock top, section
  Power). It stays in the flow for the next base.
- The table pairs' pin-side logic is held in its channel and the read capture
  registers a quarter to half way up, so the channel mouths keep a free track
  on every layer in global route (run record Table channel mouths).
- Each scan chain ends on a flop beside its ``scan_out`` pin, and every port
  reading (the views' constraints, the interface table, the views' read-back
  and the fix-site table) takes sign-off's reference register and arrival
  convention.
- Synthesis and its activity run follow the content of their inputs.

Release 4.0 is commit 95f03d4, whose message begins "Release 4.0:".
Its locked files, its rebuild and its hand-off commands are in section Rebuild
and hand-off.
Its release run is recorded in the commits 5ec4a0c and 483f0fe.

Targets of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

Figures of run 4.0-L, ``make signoff`` on a clean clone of the commit before
the release commit (run record Runs), beside release 3.2's of run 3.2-C.
Sign-off passed every check but the record, whose figures ``make record`` then
wrote from the same layout.
The release run built the same final DEF, so its reports give the same
figures.
The clock report (``make final-clocks``) times the final netlist on the flow's
own extraction, and the hand-off interface table on sign-off's (integration
notes, section Clock and reset).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 4.0
     - Release 3.2
   * - Setup at SS, hold at FF
     - +10.0 ps, +5.5 ps
     - +10.0 ps, +5.7 ps
   * - Worst port path at SS, func (sign-off)
     - +20.3 ps (``scan_in[10]``), outputs +52.5 ps
     - +0.2 ps in the interface table (``scan_out[8]``)
   * - Full load, back-off, idle
     - 27.152 mW, 78.7%, 11.4%
     - 26.686 mW, 78.93%, 11.2%
   * - Standard-cell power (sign-off)
     - 26.879 mW
     - 26.418 mW
   * - Drop, VDD and VSS
     - 1.57%, 1.68%
     - 1.58%, 1.71%
   * - Insertion, mean over the registers, SS / TT / FF (clock report)
     - 349.1 / 252.4 / 198.2 ps
     - 353.1 ps at SS
   * - Skew over the registers, SS / TT / FF (clock report)
     - 86.1 / 66.1 / 54.8 ps, and 35.8 / 28.2 / 26.6 ps without the spare flops
     - 48.6 ps at SS
   * - Port registers' mean arrival, SS and FF (interface table)
     - 350.3 ps, 199.2 ps
     - 349.1 ps, 199.0 ps
   * - Port registers around their mean, SS (clock report)
     - 18.0 ps
     - 21.6 ps
   * - Clock cells serving spare gates alone
     - 9
     - 17 (0.114 mW)
   * - Gated flops, SLVT share
     - 96.89%, 3.57%
     - 96.88%, 5.11%
   * - Utilization at the floorplan with the spares
     - 54.98% (54.69% without)
     - 54.93%
   * - Spare groups
     - 44 groups, 616 cells, 58.38 um2, none used
     - 42 groups, 20 cells used
   * - Fix-site groups at 40 ps or more, SS
     - 158 of 165, worst +18.8 ps
     - 153 of 158, worst +37.5 ps
   * - Table channel mouths in global route
     - no full GCell on any layer
     - M6 at 107 to 110%
   * - Chain ends from their ``scan_out`` pins
     - within a few um, no spare flop
     - up to 62 um, chain 8 on a spare flop
   * - Standard cells
     - 42,885 and 616 spare cells
     - 42,886 and 588 spare cells

The SLVT share fell because the synthesized netlist of the frozen RTL took
fewer SLVT cells (3.76%) and the fix sites stay LVT.

Hand-off views of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a clean clone of 95f03d4 with an empty ``HOME`` and the locked files
beside it, ``make signoff`` built run 4.0-L's final layout exactly (same DEF)
with SIGNOFF PASS, the lock and the record included, and its fourteen project
steps passing, in 20 min 6 s.
``signoff run signoff/okabena_dtx.toml --release`` then gave SIGNOFF PASS
(run release-4.0, run record Sign-off, section Release 4.0).
``make ci`` passed its 24 steps in 21 min 10 s on a clean clone of 95f03d4
with an empty ``HOME``, with the release run sharing the machine.

``make views`` then wrote GDS, abstract, netlist, one SPEF, and per corner the
Liberty and SDC into ``build/handoff`` from the final layout and the release
run's extraction, and read them back.
It printed sign-off's, the interface table's and the read-back's slack of
every port, and the three agree within 0.26 ps over 4,650 port checks.
``make views-selftest`` caught every faulty copy and passed the views
themselves (15 of 15 cases).
The interface timing, worst paths and power tables for the parent are the run
records Interface timing, Worst paths and Power of the top, made from run
release-4.0.
Release 3.2's figures beside them are those of its own tables, read on the
router's own reference register, so its port rows are not read the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS and hold at FF, func (ps)
     - Release 4.0
     - Release 3.2
   * - Baseband in (``bb_*``)
     - +36.4, +15.0
     - +54.4, +11.3
   * - Status out (``st_*``)
     - +81.8, +52.6
     - +49.5, +28.4
   * - Amplitude codes out (``am_*``)
     - +144.8, +40.2
     - +103.8, +24.8
   * - Phase codes out (``pm_*``)
     - +129.7, +43.7
     - +91.0, +26.1
   * - Scan out (``scan_out``)
     - +52.5, +56.7
     - +0.2, +29.1
   * - Scan in (``scan_in``), func
     - +20.3, +19.1
     -
   * - Register to register
     - +10.0, +5.5
     - +10.0, +5.7
   * - Instance power, full load, with the SRAMs
     - 59.68 mW
     - 59.23 mW
   * - Instance power, back-off, with the SRAMs
     - 41.78 mW
     - 41.50 mW

The rows differ with the new layout and with the reading.
Every reading now takes sign-off's reference register and its late arrival
for an output's setup, where release 3.2's table took the router's own pick
and its early arrival, and the inputs no longer take that early arrival.

Open items of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Each open item is a row of ``signoff/pending`` under the key that the
project's checks print when they miss it:

- ``fix-site-reserve``. 7 of 165 groups hold less than 40 ps at SS, against
  5 of 158 in release 3.1. The worst are the peaking amplitude line's flags
  one edge ahead (+18.8 ps, with two hold buffers at their data pins behind
  their late clock, and +19.0 and +19.4 ps out of the ``peak_amp_near_wrap``
  and ``peak_amp_beats`` registers to them), the interpolators' ``amp_14``
  registers (+23.8 ps in the main tables, +30.1 ps in the peaking tables) and
  ``ingress.sample_ahead`` from ``bb_valid`` (+36.5 ps). The decode taken out
  of the paths mended the groups out of the alignment registers (+45.0 to
  +188.8 ps, against +37.7 and +37.9 ps in release 3.1), but the row logic
  from ``write_row`` stayed long, and the late clock at the flags drew hold
  buffers onto the same data pins. Three changes were tried: registers for
  every line's decode, for the peaking amplitude line's alone, and the late
  clock. A metal fix at the short groups takes one NAND2xp5 level or none.
- ``spare-clock-skew``. The latest spare flop arrives 58 ps after the
  registers' mean, so the skew over all registers, the spare flops included,
  is 86.1, 66.1 and 54.8 ps at SS, TT and FF, over the targets of the
  specification (section Clock tree targets). The design's own registers span
  35.8 ps at SS, and the spare flops carry no data until a metal fix uses
  them.
- ``clock-top``. The designed top, a fixed trunk to five region heads with
  chains trimmed by timing, passed the stability rule (every figure within
  4.9 ps, run 4.0-S) but drew 0.59 mW more at full load than the builder's
  tree and broke the 27.5 mW goal (run 4.0-F, 27.824 mW). Every variant tried
  was 0.5 mW or more above the builder's tree (run record Clock top, section
  Power). Release 4.0 builds the builder's tree and holds the port registers'
  mean with the chain at the pin, which closes findings B1 and B5 of the
  design review. Finding B3 stays open: rebuilt on the same placement without
  the spare cells and with leaves of 20 sinks, the builder's tree fails the
  stability rule on the main tables' SRAM clock advance at FF, which moves by
  +14.0 to +20.0 ps while every other figure stays within 4.8 ps (run 4.0-M,
  run record Clock stability of the shipped tree). The advance stays above
  its 20 ps target in every build.

Noticed and left as they are:

- The back-off margin is 0.3 points (78.7% against 79.0%), and full load
  holds 0.35 mW under its goal.
- ``make ci`` took 21 min 10 s for its 24 steps with the release run sharing
  the machine, against the 20 minutes that CI is to stay under, and it was
  not timed alone before the release (section Main after release 4.0 gives
  its time in lanes).
- The stage estimate of the builder's tree reads 24.5 and 14.5 ps above the
  routed clock report at SS and FF. The chain at the pin takes those offsets
  from runs 4.0-A and 4.0-B.
- The gate proofs of PEAK_SEEN assume the ingress protocol (``cfg_valid`` only
  in the cycle after ``cfg_ahead``). After the release, ``make
  ingress-order-proof`` proved it on ``dtx_ingress`` from reset and from any
  start after two edges (specification, section Testbench).
- Sign-off picks its reference register per layout, so the port rows of two
  layouts can differ by a few ps with no port path changed. Every reading of
  one layout takes the same register.

Checks not run or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- fakeram_256x64 has a typical view only, derated by 10% at every corner.
  Every timing and power figure that rests on the SRAMs is an estimate.
- Sign-off's power and drop checks add 2.4 mW to the Liberty power of each
  SRAM (the locked limits), an allowance rather than a characterized figure.
- The drop is static only, under the feed rule of the integration notes
  (section Power), with the feed taken at the M9 straps.
  The parent's rows on Pad and their V9 cuts are not part of the analysis.
- Sign-off's DRC ran the deck on 55 of the die's 273 windows in run
  release-4.0, and does not judge the 18,518 markers of 11 rules that stock
  blocks break too.
- The kit has no antenna rules, so no antenna check ran.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- Sign-off's RTL check rests 485 of 26,935 compare points (the CORDIC stages)
  on 64 random runs of 20,000 cycles rather than a proof.
- The clock gate and SRAM pin rules are checked by the project's pin checks
  around the bench, outside sign-off's bench.
- Sign-off's mutation analysis set aside mutants 11 and 13 by its own rule,
  without proof. The survivors of the bench are listed with their reasons in
  the run record Mutants (section Release 4.0).
- The notch test places a stand-in of exactly the notch's size, not a view of
  the phase modulator.
- Power is measured at the typical corner from activity of a simulation without
  cell delays, so glitch power is left out.
- The clock stability rule ran on the designed form of the tree (run 4.0-S)
  before the release and on the builder's tree that release 4.0 ships after
  it (run 4.0-M, which fails).

Main after release 4.0
~~~~~~~~~~~~~~~~~~~~~~

The commits from 95f03d4 to 89eef3b change no RTL, constraint, floorplan,
clock or routing script and no figure of release 4.0's layout, and release
4.0's views stand.
They make the project's checks fail where the specification's own targets are
missed and run the two checks that the release left unrun:

- The clock report judges insertion, skew, the port registers' window and
  mean and the SRAM clock advance at each corner, and the fix-site table and
  the clock stability rule are steps of ``make signoff``. A step that misses
  only targets with a row in ``signoff/pending`` stands open, and a row with
  no miss fails (run record Own targets in make signoff). The skew was also
  missed at TT, which the row of release 4.0 left out.
- The stability rule on the shipped tree fails on the main tables' SRAM clock
  advance at FF (run 4.0-M), which stands open under ``clock-top``.
- ``make ingress-order-proof`` proves on ``dtx_ingress`` the packet order
  that the PEAK_SEEN gate miters assume, with nine mutants, in CI.
- The project's own test inputs sit in ``tests/cases/`` (``tests/README.rst``).
- CI runs in four lanes: 26 steps in 6 min 1 s on an idle machine (commit
  89eef3b).

Run 4.0-N, ``make signoff`` on a clean clone of 89eef3b, built release 4.0's
final layout again with the same DEF and SIGNOFF PASS, and ended "signoff: 13
passed, 0 failed, 3 open" (run record Sign-off, section Closing run after
release 4.0).

Rebuild and hand-off
--------------------

Each release is rebuilt from its own commit with the commands it was released
with, on a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Release
     - Commit
     - Rebuild
   * - 4.2
     - b1f8ace
     - ``make signoff && signoff run signoff/okabena_dtx.toml --release --out build/signoff_release``
   * - 4.1
     - 7c3a901
     - ``git checkout 7c3a901 && make signoff && signoff run signoff/okabena_dtx.toml --release --out build/signoff_release``
   * - 4.0
     - 95f03d4
     - ``git checkout 95f03d4 && make signoff && signoff run signoff/okabena_dtx.toml --release --out build/signoff_release``
   * - 3.2
     - 06727e2
     - ``git checkout 06727e2 && make signoff && signoff run signoff/okabena_dtx_r32.toml --release --out build/r32/signoff_release``
   * - 3.1
     - 328e707
     - ``git checkout 328e707 && make signoff && signoff run signoff/okabena_dtx.toml --release --out build/signoff_release``
   * - 3.0
     - 2a41620
     - ``git checkout 2a41620 && make signoff && signoff run signoff/okabena_dtx.toml --release``
   * - 2.0
     - de4c903
     - ``git checkout de4c903 && make signoff && signoff run signoff/okabena_dtx.toml --release``
   * - 1.1
     - 3ba6f1f
     - ``git checkout 3ba6f1f && make signoff && signoff run signoff/okabena_dtx_eco.toml --release``
   * - 1.0
     - 0b1a9f5
     - ``git checkout 0b1a9f5 && make signoff && signoff run signoff/okabena_dtx.toml --release``

A release's hand-off, the views and the tables for the parent, is made after
the rebuild in the same work tree, on the layout and sign-off runs that the
rebuild leaves in ``build/``, from the commit and with the commands below:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Release
     - Commit
     - Hand-off
   * - 4.2
     - b1f8ace
     - ``make views && make views-selftest && make handoff-interface handoff-paths HANDOFF_REPORTS_RUN=4.2-D && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_run/full/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-power HANDOFF_REPORTS_RUN=4.2-D HANDOFF_REPORTS_POWER=build/checks/power/handoff``
   * - 4.1
     - 7c3a901
     - ``make views && make views-selftest && make handoff-interface handoff-paths HANDOFF_REPORTS_RUN=release-4.1 && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_run/full/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-power HANDOFF_REPORTS_RUN=release-4.1 HANDOFF_REPORTS_POWER=build/checks/power/handoff``
   * - 4.0
     - 95f03d4
     - ``make views && make views-selftest && make handoff-interface handoff-paths HANDOFF_REPORTS_RUN=release-4.0 && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_run/full/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-power HANDOFF_REPORTS_RUN=release-4.0 HANDOFF_REPORTS_POWER=build/checks/power/handoff``
   * - 3.2
     - 43dd297
     - ``make r32-views R32_VIEWS_SPEF_DIR=build/r32/signoff_release/parasitics && make r32-handoff-reports HANDOFF_REPORTS_RUN=release-3.2``
   * - 3.1
     - 328e707
     - ``make views && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_release/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-reports HANDOFF_REPORTS_RUN=release-3.1 HANDOFF_REPORTS_SPEF_DIR=build/signoff_release/parasitics HANDOFF_REPORTS_SIGNOFF=build/signoff_release/report.json HANDOFF_REPORTS_POWER=build/checks/power/handoff``
   * - 3.0
     - b79dac9
     - ``git checkout b79dac9 && make views && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_release/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-reports HANDOFF_REPORTS_RUN=release-3.0 HANDOFF_REPORTS_SPEF_DIR=build/signoff_release/parasitics HANDOFF_REPORTS_SIGNOFF=build/signoff_release/report.json HANDOFF_REPORTS_POWER=build/checks/power/handoff``
   * - 2.0
     - de4c903
     - ``make views handoff-reports HANDOFF_REPORTS_RUN=2.0-R``
   * - 1.1
     - 3ba6f1f
     - ``make eco-views eco-handoff-reports HANDOFF_REPORTS_RUN=eco-1``
   * - 1.0
     - 0b1a9f5
     - ``make views handoff-reports HANDOFF_REPORTS_RUN=release-1.0``

Release 3.2's hand-off comes from 43dd297, the commit of its release run
record, because the power table of the release commit compared file names
that the patched copy changes.
Release 3.0's hand-off comes from b79dac9, because its tables were made with
the scripts of b79dac9, which time the final layout on the release run's own
sign-off extraction where those of 2a41620 read the router's.
Neither commit changes a file that builds the layout or the views.

Sign-off's lock check compares the bench, the model, the model's self-check
and the limits with the locked copies beside the checkout, and the lock moved
to revision 3 with release 4.0.
Releases 4.1 and 4.2 keep release 4.0's four locked files unchanged.
A rebuild of an earlier release therefore puts that release's own locked files
in the lock beside its checkout, copied from its commit.
They are the bench ``tb/okabena_dtx_tb.sv``, the model ``tb/dtx_model.sv``,
the self-check ``tb/model_selfcheck_tb.sv`` and the limits
``signoff/okabena_dtx.limits.toml``, with these sha256 sums:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Release
     - Bench
     - Model
     - Model self-check
     - Limits
   * - 4.2
     - 872b2f9108734c8b4cb2b1461b801588ae79d3cf9a8a14572a2974ff68fcf609
     - a97ee8d1e7a22268ceca2d8d9d7202e8505f2708171c6da7b07cc2a8bd496c37
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - bc672763f91744ea90d50c6a2e1313de14d51206d68e2db73fd8cbfd26311afe
   * - 4.1
     - 872b2f9108734c8b4cb2b1461b801588ae79d3cf9a8a14572a2974ff68fcf609
     - a97ee8d1e7a22268ceca2d8d9d7202e8505f2708171c6da7b07cc2a8bd496c37
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - bc672763f91744ea90d50c6a2e1313de14d51206d68e2db73fd8cbfd26311afe
   * - 4.0
     - 872b2f9108734c8b4cb2b1461b801588ae79d3cf9a8a14572a2974ff68fcf609
     - a97ee8d1e7a22268ceca2d8d9d7202e8505f2708171c6da7b07cc2a8bd496c37
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - bc672763f91744ea90d50c6a2e1313de14d51206d68e2db73fd8cbfd26311afe
   * - 3.2
     - 653762acc19780e0fa3718771f6e73df1b13bf3fddda5c20f3b56cab6c7b9192
     - ffb7f30f3c7fb50626f09df2c7b64c66789f09a58098e6d0031b99560d19c8b0
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - bc672763f91744ea90d50c6a2e1313de14d51206d68e2db73fd8cbfd26311afe
   * - 3.1
     - 653762acc19780e0fa3718771f6e73df1b13bf3fddda5c20f3b56cab6c7b9192
     - ffb7f30f3c7fb50626f09df2c7b64c66789f09a58098e6d0031b99560d19c8b0
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - bc672763f91744ea90d50c6a2e1313de14d51206d68e2db73fd8cbfd26311afe
   * - 3.0
     - 653762acc19780e0fa3718771f6e73df1b13bf3fddda5c20f3b56cab6c7b9192
     - ffb7f30f3c7fb50626f09df2c7b64c66789f09a58098e6d0031b99560d19c8b0
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - bc672763f91744ea90d50c6a2e1313de14d51206d68e2db73fd8cbfd26311afe
   * - 2.0
     - 653762acc19780e0fa3718771f6e73df1b13bf3fddda5c20f3b56cab6c7b9192
     - ffb7f30f3c7fb50626f09df2c7b64c66789f09a58098e6d0031b99560d19c8b0
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - beac785cf1fb2ff16eb805a2cebbe7cae913c95549fbb2e9ba78270b8b36615e
   * - 1.1
     - 8588e432af0f5fe3ab9fb9d68daf277955dddae366a753aee8366740bbe0808d
     - 1ffa2a1c59ef299545fac201eec99ce761ff69e813a000be6a6fa9cfcf9ebbaf
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - beac785cf1fb2ff16eb805a2cebbe7cae913c95549fbb2e9ba78270b8b36615e
   * - 1.0
     - 8588e432af0f5fe3ab9fb9d68daf277955dddae366a753aee8366740bbe0808d
     - 1ffa2a1c59ef299545fac201eec99ce761ff69e813a000be6a6fa9cfcf9ebbaf
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - beac785cf1fb2ff16eb805a2cebbe7cae913c95549fbb2e9ba78270b8b36615e

Release 3.2's bench of record is revision 3 applied to a copy by its patch
set, so its lock is release 3.1's.
A clean clone of 06727e2 with release 3.1's files in its lock passes
``signoff lock`` (4 of 4 files), and with release 4.0's lock it fails on the
bench and the model.
Release 1.1's bench of record is likewise its patched copy, and its lock is
release 1.0's.
The ``make`` targets named in the sections of earlier releases are those of
each release's commit.

Make targets
------------

``make ci`` is the test command.
It runs its 30 steps in four lanes side by side (function and simulations,
miters, proofs, layout), each step in a make of its own with every tool at its
pinned thread count, and each must pass.

``make signoff`` builds the layout of main from a clean checkout, runs its
sign-off and runs every project check on the final layout as a step of its
own.
The clock report (``make final-clocks``) judges the insertion, the skew over
the registers, the port registers' window and mean and the SRAM clock advance
at each corner against the specification's targets (section Clock tree
targets), besides the port registers' limit, the clock cells of the spare
gates and the slew.
A skew miss is named ``spare-clock-skew`` when the registers without the
spare flops meet the target, and ``clock-skew`` otherwise.
The fix-site table of the final layout (``make final-fix-sites``) fails as
``fix-site-reserve`` when a group holds less than the reserve at SS
(specification, section Fix-site reserve), and ``make clock-stability`` fails
as ``clock-top`` on the stability rule.
The reset assertion check (``make final-reset-assertion``) times ``rst_n``
through the synchronizer's preset and clear arcs to every endpoint behind it
and fails on a path over its bound or an endpoint without a path.
A step that fails only because it missed the project's own targets prints the
keys of those targets.
``make signoff`` counts such a step open when every key has a row in
``signoff/pending`` and prints the row.
It fails on any other failure and on a row of ``signoff/pending`` under which
nothing fails, and it ends with the line ``signoff: N passed, N failed, N
open``.

Main (release 4.2) also has these targets:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - What it does
   * - ``make views``
     - Hand-off views in ``build/handoff``: GDS, abstract LEF, netlist, one SPEF from sign-off's extraction (the kit has one RC corner), and Liberty and SDC per corner, read back and checked. Prints sign-off's, the interface table's and the read-back's slack of every port and fails on a difference over 2 ps
   * - ``make views-selftest``
     - Shows the views check failing on copies of the views with one fault each
   * - ``make handoff-reports``
     - Interface timing, worst paths and power for the parent, as run records
   * - ``make picture``
     - The README's picture, from the final DEF
   * - ``make stage-budget``
     - Failing endpoints by unit and slack bin, and the worst path of every endpoint group split into clock-to-output, logic, check and skew
   * - ``make slack-correlation``
     - Slack of the final layout on the flow's extraction against sign-off's, for each mode and corner
   * - ``make place``, ``make final``, ``make eco``
     - Flow stages, each redone only when the content of its inputs changes. The ECO holds the threshold recovery
   * - ``make spare-check-selftest``
     - Shows the spare checks failing on copies of a layout with one fault each
   * - ``make check-spares-final``
     - The spare checks and the free tracks beside each group on the final layout
   * - ``make fix-sites``, ``make spare-reserve``
     - Slack of the fix sites against the 40 ps reserve, the ports against sign-off's reference register, and the timing of one spare level that derives the reserve
   * - ``make spare-report``
     - Each spare group's place, nearest registers, free tracks and nearby slack
   * - ``make check-channel-mouths``
     - Fails if any GCell over the tables beside a table channel is full on any layer in the route stage's last global route
   * - ``make clock-stability``
     - Builds the clock tree again on the same placement without the spare cells and with leaves of 20 sinks, each rebuild with the clock tree stage's chain at the ``clk`` pin and SRAM trims, and reads at SS and FF the registers below each table group gate and the rest, each SRAM clock pin's arrival and advance, and the port registers' mean and window. Fails as ``clock-top`` on the specification's stability rule (section Stability)
   * - ``make reserve-check``
     - Fails where a layout stage repairs without the fix-site reserve or a constraint, view, table or sign-off file carries it, and times a database with and without the reserve (every fix-site end loses exactly 40 ps, every other end keeps its slack)
   * - ``make reserve-check-mutants``
     - Shows the static part of the reserve check failing on six copies of the tree with one fault each
   * - ``make align-pointer-proof``, ``make align-pointer-mutants``
     - The proof that the peaking amplitude line's row pointers equal the rows of ``write_row`` and the ``peak_amp_*`` registers from reset, with the top's wiring and parameters, and its 19 mutants
   * - ``make check-cycle-match``
     - The current top beside release 4.0's and release 3.2's, cycle for cycle at the ports
   * - ``make miter-config-r32``, ``make miter-align-r32``
     - Miters of the configuration unit and the alignment lines against release 3.2's units, with their mutants
   * - ``make peak-collision``, ``make peak-mutants``, ``make peak-gate-proofs``
     - The collision top of PEAK_SEEN, the mutants of its logic through the bench and the collision top, and the miters of the gate mutants that no run can see
   * - ``make ingress-order-proof``, ``make ingress-order-mutants``
     - The proof that the ingress gives ``cfg_valid`` only in the cycle after ``cfg_ahead``, which the gate miters assume, and its nine mutants
   * - ``make reset-assertion``, ``make reset-assertion-selftest``
     - The reset assertion check on any final netlist and sign-off run (``RESET_NETLIST``, ``RESET_SIGNOFF_DIR``), its table for a run record (``RESET_TABLE``, ``RESET_RUN``), and the check failing on the same layout with the preset and clear arcs left out and with a bound 1 ns tighter
   * - ``make record``
     - Writes sign-off's figures of record into ``runs/signoff.csv``

The synthesis tool, the router, the simulator and the equivalence checker are
listed with their versions and steps in the notes in ``tools/``, and open
tools do the rest.
OpenROAD draws the pictures and reads the views, SymbiYosys with Yices proves
the miters (the equivalence checker matches registers and refused the
re-pipelined units of release 2.0), Yosys builds simulation cell models and
port lists, Verilator runs the bench inside sign-off, and Python 3 with NumPy
runs the project's own checks and picks the spare sites.
The ASAP7 platform is read in place from ``$FLOW_HOME/platforms/asap7``.

Release 3.2
-----------

Release 3.2 is revision 3 of the function, made in metal only on release
3.1's final layout (specification, section Peak monitor (revision 3), and the
run record Release 3.2 metal-only fix).
ERROR gains bit 6, PEAK_SEEN, which the front end reads in transmit-off to
learn whether the peaking amplifier was driven during the last interval, so
that it places the Doherty transition during power calibration without
reading the tables.
ID reads revision 3, and a revision 2 part reads the bit as 0.
Cells, their places, fill, clock tree, outline, pins, SRAM placement, grid,
modes, limits and goals are release 3.1's, so the parent takes new views with
the same clock arrival.

What changed, and why:

- The revision 3 RTL, model and bench are a patch set in ``eco/`` that make
  applies to a copy, so that release 3.1 still builds exactly from this commit
  and the locked bench still passes on it.
- A scripted stage on release 3.1's final database rewires 20 spares and
  routes the 37 changed nets on M2 to M5 with every other net held, because
  the router's own incremental mode moves neighbouring nets and clock trunks,
  and a moved clock wire at FF would be a hold miss that no metal-only fix
  mends. The trial netlist is proved with sign-off's equivalence check before
  anything is routed.
- Release 3.2 has its own sign-off configuration, which keeps the base layers,
  pins and outline frozen against release 3.1's final DEF.

Release 3.2 is commit 06727e2, closed at run 3.2-C with SIGNOFF PASS.
Its release run on a clean clone (run release-3.2, run record Sign-off,
section Release 3.2) rebuilt release 3.1's layout and the fixed layout with
the same DEFs and passed sign-off and its sixteen project steps.
Its figures and hand-off tables are in the run record Release 3.2 targets and
views (sections Targets of release 3.2 and Hand-off views of release 3.2).

Open items of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
These stayed open:

- Release 3.1's open items stand, since a metal-only fix changes no cell.
- The worst functional scan-out path, from the unused spare flop
  ``spare_18_flop_0``, reads +0.2 ps in the hand-off's interface table and
  -10.6 ps in the views' read-back at SS, a path that carries no data in
  function.
- A clear cannot meet a set of PEAK_SEEN through the ports, because no packet
  is accepted within B cycles of a sample beat. The set's priority is shown by
  a test top that forces the transmit-off window open.
- Four mutants of the gate enable that only open the gate more often change
  no output. They are named as equivalent by reasoning and passing runs, not
  by a proof.
- The fix used the configuration unit's groups 11, 20 and 21, so a later fix
  at the configuration unit takes groups further away.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in its base layers, so that a
later functional fix can be made in metal only and signed off with the base
layers frozen (specification, section Spare cells).
Function, ports, clock, outline, pins, SRAM placement, grid, modes, limits
and goals are release 3.0's.
A parent built on release 3.0 takes it with new views and its clock balanced
again to the later arrival at the port registers.

What changed, and why:

- 42 spare groups are placed after the placement stage by a set cover of the
  registers, so that every register has one within 25 um and the units where
  fixes land within 15 um.
- Each pair of groups shares a spare clock gate on the tree, which closes on
  its first edge, so the spare flops draw no clock power, shift in the chains
  and are timed and proved like any register.
- The threshold recovery leaves the fix sites LVT, so that 153 of their 158
  groups keep the 40 ps that one spare level takes.
- The floorplan, scan, four-state, gating and power checks know the spares.
- The hand-off holds one SPEF file, because the kit's extraction has one RC
  corner.

Release 3.1 is commit 328e707, closed at run 3.1-F.
Its release run on a clean clone (run release-3.1, run record Sign-off,
section Release 3.1) rebuilt that layout (same final DEF) with SIGNOFF PASS
and its thirteen project steps passing.
Its figures, hand-off tables and the cause of its later clock are in the run
record Release 3.1 targets and views (sections Targets of release 3.1,
Hand-off views of release 3.1 and Clock arrival of release 3.1).

Open items of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
These stayed open:

- Five fix-site groups hold 37.5 to 37.9 ps, under the 40 ps reserve, because
  their logic is long even at LVT (specification, section Slack reserve).
- The back-off goal holds with 0.07 points, and the setup margin is the
  recovery's 10 ps.
- The spare gates keep 17 clock buffers of their own (0.114 mW in every
  workload), because moving the gates onto the design's leaves overflowed M6
  at a table channel (run 3.1-E).
- The table channels' mouths reach 107 to 110% on M6 in global route.
- The tree builder put one more buffer at the root of the tree, so the clock
  reaches the port registers 46 ps later than in release 3.0, and a parent
  balanced to release 3.0 balances its clock again from the new views.

Release 3.0
-----------

Release 3.0 is the 1474.56 MHz speed grade: revision 2 of the block, cycle for
cycle as release 2.0, in the same outline and with the same signal pins, at
48 times the NR rate (run record Release 3.0 speed grade).
A parent built on release 2.0 takes it with new timing views, a clock of
678.16 ps and the supply current of the integration notes, on the same feed
rows.
Release 2.0 stays the 1228.8 MHz part.

What changed, and why:

- The constraints and design.json take the period as 678.16 ps, since the
  exact period of 678.168 ps may not be exceeded. The port budgets stay in
  picoseconds.
- Synthesis runs at the new period with SLVT priced in, and at its longest
  search, which keeps the frozen outline at 54.65% at the floorplan. No RTL
  changed.
- The threshold recovery runs again at the new period, and the port registers,
  the logic to their pins and the enables of the input registers' gates stay
  LVT.
- The M9 supply straps are twice as dense (5.4 um), which holds sign-off's
  drop under release 3.0's goal of 2.0% at the new current, with the feed rows
  unchanged.
- The hand-off SPEF, Liberty and SDC come from sign-off's extraction, and the
  hand-off tables only from a sign-off run that passed.

Release 3.0 is commit 2a41620, closed at run 3.0-C.
Its release run on a clean clone (run release-3.0, run record Sign-off,
section Release 3.0) rebuilt that layout (same final DEF) with SIGNOFF PASS
and its twelve project steps passing.
Its figures and hand-off tables are in the run record Release 3.0 targets and
views (sections Targets of release 3.0 and Hand-off views of release 3.0).

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
The setup margin is the threshold recovery's 10 ps on sign-off's parasitics,
and the router's extraction reads the same layout 17 ps slower (run record
Slack correlation).
The goals hold with 0.9 mW at full load, 0.6 points in back-off and 0.12
points of drop on VSS, and the back-off margin is larger than the 0.4 mW by
which layouts of one netlist differ.
``make ci`` took 16.5 minutes on a clean clone with an empty ``HOME`` (16
steps passed), most of it synthesis at its longest search and the survivor
proofs.

Release 2.0
-----------

Release 2.0 is revision 2 of the block, the clip monitor of release 1.1 now
in the RTL, at less power.
Every port, register and output code is as in release 1.1, cycle for cycle,
and the outline, pins and macro placement are unchanged.
Five cuts make it (run record Release 2.0 power recovery, section Cuts):

- V, in the timing ECO. Flops, logic and hold buffers outside the peaking
  branch move from LVT to RVT where setup slack allows, keeping 10 ps on
  sign-off's parasitics.
- T, a ring of four phase slots in the split in place of the phase registers
  of stages 10 to 13.
- E, a ring of three main phase slots in egress in place of phase stages 16
  to 18.
- Q, the quiet bypass of the main amplitude line.
- C, leaves of up to 24 sinks within 40 um in the clock tree.

T, E and Q are proven equal to the released units by miters, each seen to fail
on every mutant of its list, and a cycle-match testbench runs the current top
beside the released one.

Release 2.0 is commit de4c903, closed at run 2.0-R.
Its release run on a clean clone (run release-2.0, run record Sign-off,
section Release 2.0) rebuilt that layout with SIGNOFF PASS and its twelve
project steps passing.
Its figures, hand-off tables and the faults of its records mended with
release 3.0 are in the run record Release 2.0 targets and views (sections
Targets of release 2.0, Hand-off views of release 2.0 and Review of release
2.0).

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
The power goals hold with 0.17 mW and 0.3 points in hand, less than the
0.4 mW by which two layouts of one netlist can differ, so any later layout
must measure power again.
The four-state check reads the new slot registers in the RTL run, and its
netlist run reads the ports only.
The miters are bounded checks of the pipeline depth whose kept registers
share their start values, not unbounded proofs.

Release 1.1
-----------

Release 1.1 adds the amplitude clip monitor of revision 2 to release 1.0.
ERROR bit 4 (MAIN_CLIP) and bit 5 (PEAK_CLIP) report a saturating amplitude
interpolation in either branch, and ID reads revision 2 (the interface,
section Clip monitor).
Nothing else that a port or register shows changes, and ports, pins, outline
and abstract are those of release 1.0.
The change is an ECO on the routed database of release 1.0.
The patches in ``eco/`` change a copy of the RTL, model and testbench, the
frozen synthesis script synthesizes the patched RTL, and
``flow/eco_clip.tcl`` copies the changed registers' fan-in cones into the
released layout (run record ECO of release 1.1).
Since release 1.1, main carries the clip monitor in the RTL, the model and the
bench, and the ECO's patches, script and configuration are left in 3ba6f1f.

Release 1.1 is commit 3ba6f1f.
On a clean checkout of it, ``make signoff`` rebuilds release 1.0 exactly,
then the ECO, and runs both sign-offs and every project check on each, and
with ``signoff run signoff/okabena_dtx_eco.toml --release`` it gave SIGNOFF
PASS on both releases (run release-1.1, run record Sign-off, section Release
1.1).
Its views and figures are in the run record Release 1.1 figures of record.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
The back-off ratio passes at 79.9%, with 0.1 points in hand.
The east column item of release 1.0 is closed by the corrected rule.
The pin checks of the clock gates and SRAMs run around the patched testbench
(``make eco-check-pins``), outside sign-off's bench, and the hand-made mutants
of the clip logic are recorded in the run record Mutants.

Release 1.0
-----------

Release 1.0 is commit 0b1a9f5, the layout of run signoff-3.
Its release run, ``make signoff`` and ``signoff run signoff/okabena_dtx.toml
--release`` on a clean checkout, is run release-1.0 (run record Sign-off,
section Release 1.0).
Its views and figures are in the run record Release 1.0 figures of record.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The east column of the frozen outline is 22.47 um wide, and the amplitude
  lines and output registers need 23.34 um at the region density of 55%, with
  only the main amplitude line counted in the band above the main pairs. The
  placement puts most of the peaking amplitude line into that band, where
  timing, routing and sign-off pass. The rule was corrected after the release
  (design review, section Corrections after release 1.0), and the released
  layout passes it.
- The back-off ratio passes at 79.8%, with 0.2 points in hand.
