Sign-off
========

Run signoff-3 is ``make signoff`` on a clean checkout of commit b94723f, with
``build/`` empty at the start and an empty ``HOME``.
It synthesized the frozen RTL, built the layout from the floorplan to the ECO
(which found nothing to mend), and ran the whole sign-off and every project
check.
Its layout is identical, file for file, to that of the same flow run in the
working checkout before it (final DEF, netlist and router report compared).

The sign-off run failed only on record, because runs/signoff.csv still held the
figures of signoff-2:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  crossings    3 of 3 items passed, 71 s
   PASS  macros       7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  bench        14 of 14 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  electrical   13 of 13 items passed, 113 s
   PASS  slack        42 of 42 items passed, 115 s
   PASS  corners      11 of 11 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  exceptions   3 of 3 items passed, 277 s
   PASS  clocks       10 of 10 items passed, 277 s
   PASS  constrained  19 of 19 items passed, 277 s
   PASS  sdc          20 of 20 items passed, 278 s
   PASS  routing      6 of 6 items passed, 280 s
   PASS  gatesim      22 of 22 items passed, 299 s
   PASS  power        3 of 3 items passed, 317 s
   PASS  rtl          7 of 7 items passed, 362 s
   PASS  drc          3 of 3 items passed, 400 s
   PASS  ir           2 of 2 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       17 of 20 items passed, 0 s
           fail cell_area_um2: 6087.3, recorded as 6358.8 (within 127)
           fail power_mw: 54.164, recorded as 56.452 (within 1.13)
           fail synth_cells: 36380, recorded as 35513 (within 710)
   SIGNOFF FAIL okabena_dtx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt

``make record`` then ran the whole sign-off again on the same layout and wrote
runs/signoff.csv with the figures of signoff-3.

Items of note:

- slack: setup +46.98 ps at SS (``nco.fcw[1]`` to ``nco.accumulator_high[17]``),
  hold +5.63 ps at FF, shift setup +461.8 ps at SS.
- ir: 1.68% on VDD (11.7 mV) and 1.76% on VSS (12.3 mV), both at a clock
  buffer at (118.4, 5.1) um beside the main tables, with the feed points of the integration
  notes (48 on VDD, 47 on VSS).
- routing: the router's own report ends with no marker (router_violations 0).
- rtl: 390 of 26,786 compare points rest on 20,000 random cycles rather than a
  proof (CORDIC x and y stages).
- drc: the deck ran on 55 of the die's 273 windows, and the 16,656 markers of
  14 rules that stock blocks break too are not judged.
- mutants: 27 of 30 over all modules and 15 of 20 in control logic, with the
  survivors of the run record Mutants.

The project's checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Model self-check
     - 201,094 passed, 0 failed
   * - Pin checks of the clock gates and SRAMs
     - 11 bench runs pass
   * - Floorplan targets
     - 6 passed, east column open (22.47 um against 23.34 um)
   * - Notch test top, on the released abstract
     - 6 passed: the stand-in fills the notch and is refused 1 um west or south
   * - Power
     - full 22.85 mW, back-off 18.25 mW (79.8%), idle 1.94 mW (8.5%)
   * - Gated flops
     - 96.98%
   * - SLVT share
     - 0.71%
   * - Four-state reset check
     - 1,740 cycles, no unknown output, RTL, synthesized and final netlist
   * - Scan shift
     - 16 chains of 540 to 541 flops pass on the final netlist
   * - Clock report
     - SS latency 303.0 ps, skew 22.9 ps, port registers within 11.5 ps, SRAM advance 60.6 ps (35.3 ps at FF), worst clock slew 64.1 ps

The four-state check of the final netlist was added after this run and was run
on the same layout by ``make final-xcheck``.

Release 1.0
-----------

Run release-1.0 is the release commit 0b1a9f5 on a clean checkout, with
``build/`` empty and an empty ``HOME``, in three steps:
``make signoff``, then ``signoff run signoff/okabena_dtx.toml --release``, then
``make views`` and ``make views-selftest``.
Its layout is identical to that of signoff-3 (same final DEF), so the figures
above stand for it.

.. code-block:: text

   make signoff
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 12 passed, 0 failed

   signoff run signoff/okabena_dtx.toml --release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make views-selftest
   views selftest: 11 of 11 cases as expected

The twelve project steps of ``make signoff`` include the four-state check of
the final netlist with the restitched chains (1,740 cycles, no unknown
output) and the floorplan check, which passes with its one open item, the
east column (``signoff/pending``).
The release run judges the sign-off command's own checks, and the project's
pending item does not enter it.
``make views`` wrote the GDS, the abstract, the netlist, the SPEF, three
Liberty views and six SDC files into ``build/handoff`` and read them back
without a finding.

Release 4.2
-----------

Run 4.2-E is ``make signoff`` on a clean clone of the release commit b1f8ace,
with an empty ``HOME`` and the locked files beside it, on a machine that ran
the views self-test and hand-off tables of run 4.2-D beside it for most of its
first 30 minutes.
It synthesized the RTL, built the layout to the ECO, ran sign-off and every
project check, the new reset assertion step included, in 32 min 18 s, and
built run 4.2-D's final layout exactly (final DEF sha256 5d74834d0824...).
Run release-4.2 is ``signoff run signoff/okabena_dtx.toml --release`` in the
same work tree after it, in 9 min 59 s.

.. code-block:: text

   make signoff
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   reset assertion func SS: 14 endpoints, worst +26.84 ps at ingress.idle_count[1]$_DFFE_PP_/D, rst_n to st_valid 155.40 ps
   reset assertion: PASS
   signoff: open check-channel-mouths clock-stability
   signoff: 15 passed, 0 failed, 2 open

   signoff run signoff/okabena_dtx.toml --release
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures are those of run 4.1-L that ``runs/signoff.csv`` holds:
setup +10.1 ps at SS, hold +7.1 ps at FF, standard cells 26.602 mW, drop
1.24% on VDD and 1.39% on VSS, because the ECO's 15 threshold swaps move none
of them by the last digit recorded; ``make record`` was not run again.
The two open steps are the project's own targets under their rows, as in
release 4.1.

Release 4.1
-----------

Run 4.1-M is ``make signoff`` on a clean clone of the release commit 7c3a901,
with an empty ``HOME`` and the locked files beside it.
It synthesized the RTL, built the layout to the ECO, ran sign-off and every
project check in 25 min 20 s, and built run 4.1-L's final layout exactly
(final DEF sha256 7d4096f5b8df...).
Run release-4.1 is ``signoff run signoff/okabena_dtx.toml --release`` in the
same work tree after it, in 8 min 10 s.

.. code-block:: text

   make signoff
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: check-channel-mouths open, row channel-mouths open: on run 4.1-L one GCell of the second table channel's mouth ...
   signoff: clock-stability open, row clock-top open: release 4.1 builds the tree builder's own tree ...
   signoff: open check-channel-mouths clock-stability
   signoff: 14 passed, 0 failed, 2 open

   signoff run signoff/okabena_dtx.toml --release
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 4.1-L, which ``make record`` wrote to
``runs/signoff.csv``: setup +10.1 ps at SS, hold +7.1 ps at FF, standard
cells 26.602 mW, drop 1.24% on VDD and 1.39% on VSS.
The two open steps are the project's own targets under their rows; the
release bars of sign-off have nothing open.

Closing run after release 4.0
-----------------------------

Run 4.0-N is ``make signoff`` on a clean clone of commit 89eef3b, with an
empty ``HOME`` and the locked files beside it, after the documents were
brought into reference form, the project's own targets were made steps of
``make signoff``, the test inputs moved to ``tests/cases/`` and CI ran in
lanes.
No RTL, constraint or flow stage changed since release 4.0.
It took 21 min 9 s and built run 4.0-L's final layout exactly (final DEF
sha256 ca2760f78701...).
Sign-off's report gives the same 97 figures as the release run, all but its
own RTL simulation time equal.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 96 s
   PASS  ir           2 of 2 items passed, 482 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: final-clocks open, row spare-clock-skew open: the latest spare flop arrives 58 ps ...
   signoff: final-fix-sites open, row fix-site-reserve open: 7 of 165 fix-site groups ...
   signoff: clock-stability open, row clock-top open: release 4.0 builds the tree builder's ...
   signoff: open final-clocks final-fix-sites clock-stability
   signoff: 13 passed, 0 failed, 3 open

The figures are run 4.0-L's: setup +10.0 ps at SS and hold +5.5 ps at FF,
scan shift +280.8 ps, drop 1.68%, standard cells 26.879 mW, full load
27.152 mW, back-off 78.7% and idle 11.4% of it, 96.89% of the flops gated and
SLVT on 3.57% of the cells.
The three open steps are the misses of the rows in ``signoff/pending``: skew
over the registers with the spare flops at every corner, seven fix-site groups
short of the reserve, and the clock stability rule on the shipped tree (run
record Own targets in make signoff).

On the same commit, ``make ci`` through ``.ci/run`` on a clean clone with an
empty ``HOME`` and the machine otherwise idle passed its 26 steps in 6 min
1 s, against 21 min 10 s for release 4.0's 24 steps run one after another
with the release run sharing the machine:

.. code-block:: text

   ci: lane function, 4 steps in 187 s
   ci: lane miters, 10 steps in 361 s
   ci: lane proofs, 7 steps in 288 s
   ci: lane layout, 5 steps in 311 s
   ci: 26 passed, 0 failed, in 6 min 1 s

The miters lane is the longest, with 221 s in
``miter-align-r32-mutants``.
The views were not made again, since the layout and sign-off's extraction
are those of the release run.

Release 4.0
-----------

Run release-4.0 is the release commit 95f03d4 on a clean clone, with
``build/`` empty, an empty ``HOME`` and the locked files beside it:
``make signoff`` (20 min 6 s), then ``signoff run signoff/okabena_dtx.toml
--release`` (8 min 36 s).
``make signoff`` built run 4.0-L's final layout exactly (DEF sha256
ca2760f78701), and sign-off, the lock and the record included, and the
fourteen project steps passed:

.. code-block:: text

   make signoff
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  slack        42 of 42 items passed, 100 s
   PASS  clocks       10 of 10 items passed, 320 s
   PASS  bench        15 of 15 items passed, 341 s
   PASS  power        3 of 3 items passed, 463 s
   PASS  drc          3 of 3 items passed, 471 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS spare area: 58.38 um2 of spare cells (at most 60), utilization at the floorplan 54.69% without and 54.98% with them
   channel mouths: PASS, no full GCell in 4 mouths on 6 layers
   power: PASS, full load at 27.152 mW against the goal of at most 27.5 mW
   power: PASS, back-off at 78.68% of full load against the goal of at most 79.0%
   gated flops: PASS, 96.89% with the spare flops (96.87% without) against at least 85%
   registers: 8734 read, 0 unknown: 0 of 44 spare flops and 0 others
   scan shift: 16 chains pass
   signoff: 14 passed, 0 failed

   signoff run signoff/okabena_dtx.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 4.0-L (run record Release 4.0 new base).
The open rows of ``signoff/pending`` are the project's own and name no check
of sign-off.
The hand-off views and tables were then made in the same clone on that
layout (release notes, section Release 4.0).
``make ci`` passed its 24 steps in 21 min 10 s on a clean clone of 95f03d4
with an empty ``HOME``, while the release run shared the machine.

Release 3.2
-----------

Run release-3.2 is the release commit 06727e2 on a clean clone, with
``build/`` empty, an empty ``HOME`` and the locked limits beside it:
``make signoff`` (29 min 35 s), then ``signoff run
signoff/okabena_dtx_r32.toml --release`` (10 min 44 s).
``make signoff`` rebuilt release 3.1's final layout exactly (DEF sha256
d6f7e43f7a5c), made the fix on it with the same fixed DEF as run 3.2-C, and
sign-off of release 3.2, the lock, the frozen base layers and the record
included, and the sixteen project steps passed:

.. code-block:: text

   make signoff
   fix plan: 16 logic spares, pair spare_gate_10 (spare_20_flop_0, spare_21_flop_0), 59 connections, 310.7 um of new wire by half-perimeter
   trial equivalence: pass
   summary: 44815 unchanged nets identical, 37 changed nets, 590.433 um of wire and 545 vias on them
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  rtl          7 of 7 items passed, 457 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx_r32: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS spare use: 20 of 588 spares used (3 aoi22, 1 enable, 2 flop, 1 gate, 5 inv, 3 nand2, 3 nor2, 2 oai22, 2.08 um2), each at its place of the base layout, in groups 11, 20, 21
   spare_check_selftest: 20 passed, 0 failed
   fix check: build/r32/pnr/8_fix.def has 192 violations, 0 on the changed nets
   power: PASS, full load at 26.686 mW against the goal of at most 27.5 mW
   power: PASS, back-off at 78.93% of full load against the goal of at most 79.0%
   gated flops: PASS, 96.88% with the spare flops (96.86% without) against at least 85%
   registers: 8710 read, 0 unknown: 0 of 40 spare flops and 0 others
   scan shift: 16 chains pass
   signoff: 16 passed, 0 failed

   signoff run signoff/okabena_dtx_r32.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 152 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx_r32: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of run 3.2-C (run record Release 3.2 metal-only fix).
The hand-off views and tables were then made in the same clone on that
layout, with the release commit's own scripts (release notes, section
Release 3.2).
``make signoff`` no longer signs off release 3.1's layout itself; ``make
signoff-3.1`` does, and release 3.1 was not signed off again in this run.

Release 3.1
-----------

Run release-3.1 is the release commit 328e707 on a clean clone, with
``build/`` empty, an empty ``HOME`` and the locked limits beside it:
``make signoff`` (21 min 4 s), then ``signoff run signoff/okabena_dtx.toml
--release``.
``make signoff`` synthesized the same netlist and rebuilt the layout of run
3.1-F exactly (final DEF sha256 d6f7e43f7a5c), and sign-off, the lock and the
record included, and the thirteen project steps passed:

.. code-block:: text

   make signoff
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS spare area: 55.72 um2 of spare cells (at most 60), utilization at the floorplan 54.65% without and 54.93% with them
   PASS spare tracks: fewest free tracks beside a group: M2 0 (05, 16, 22, 23, 25, 35); M3 49 (35); M4 15 (15), at least 3 on M3 and M4
   power: PASS, full load at 26.685 mW against the goal of at most 27.5 mW
   power: PASS, back-off at 78.93% of full load against the goal of at most 79.0%
   power breakdown: PASS
   gated flops: PASS, 96.88% with the spare flops (96.86% without) against at least 85%
   registers: 8710 read, 0 unknown: 0 of 42 spare flops and 0 others
   scan shift: 16 chains pass
   signoff: 13 passed, 0 failed

   signoff run signoff/okabena_dtx.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 3.1-F (run record Release 3.1 spare cells).
The hand-off views and tables were then made in the same clone on that
layout, with the release commit's own scripts (run record Release 3.1 targets
and views, section Hand-off views of release 3.1).

Two earlier forms of the release commit were replaced.
The run of the first was stopped at its routed layout, because its power step
did not yet run the breakdown that names the spares.
The second passed ``make signoff`` (24 min 58 s) and ``--release`` on the
same final DEF, and its ``make views`` then failed 5,040 times on the spare
cells' open outputs (design review, finding U10), which the views check of
the release commit passes over.

Release 3.0
-----------

Run release-3.0 is the release commit 2a41620 on a clean clone, with
``build/`` empty and an empty ``HOME``: ``make signoff``, then ``signoff run
signoff/okabena_dtx.toml --release``.
``make signoff`` synthesized, placed, routed and recovered the same final DEF
as run 3.0-C (sha256 25d84aa3a099), and sign-off and the twelve project steps
passed, the record included:

.. code-block:: text

   make signoff
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS utilization at the floorplan: 54.65% (5123.6 um2 of cells and 5617.9 um2 of macros over 19654.7 um2)
   power: PASS, full load at 26.603 mW against the goal of at most 27.5 mW
   power: PASS, back-off at 78.39% of full load against the goal of at most 79.0%
   signoff: 12 passed, 0 failed

   signoff run signoff/okabena_dtx.toml --release
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood where no locked limits lie beside it, so sign-off's lock
check had nothing to compare there; run in the working checkout, whose
locked files are those of the release commit, it passed (``PASS  lock  3 of
3 items passed``).
The figures are those of run 3.0-C (run record Release 3.0 speed grade).
The hand-off views and tables were then made in the same clone on that
layout, with the scripts of the commits after the release that make them
from sign-off's extraction (run record Release 3.0 targets and views, section
Hand-off views of release 3.0).

Release 2.0
-----------

Run release-2.0 is the release commit de4c903 on a clean clone, with
``build/`` empty and an empty ``HOME``: ``make signoff`` (19 min 22 s), then
``signoff run signoff/okabena_dtx.toml --release``.
``make signoff`` rebuilt the layout of run 2.0-R exactly (final DEF sha256
b7e377039083), and sign-off, the record included, and all twelve project
steps passed:

.. code-block:: text

   make signoff
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   power: PASS, full load at 21.334 mW against the goal of at most 21.5 mW
   power: PASS, back-off at 78.66% of full load against the goal of at most 79.0%
   signoff: 12 passed, 0 failed

   signoff run signoff/okabena_dtx.toml --release
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS okabena_dtx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood where no locked limits lie beside it, so sign-off's lock
check had nothing to compare there; run in the working checkout on the same
commit, it passed (``PASS  lock  3 of 3 items passed``).
The figures are those of run 2.0-R (run record Release 2.0 power recovery).

Release 1.1
-----------

Run release-1.1 is the release commit 3ba6f1f on a clean checkout, with
``build/`` empty and an empty ``HOME``: ``make signoff``, then
``signoff run signoff/okabena_dtx_eco.toml --release``.
``make signoff`` rebuilt release 1.0 to the same final DEF as signoff-3
(sha256 c383136883c7), ran its sign-off and its twelve project steps, then
the ECO, which gave the same final DEF as run eco-1 (sha256 de126580c4c3),
the ECO's sign-off and its thirteen project steps in the patched copy.

.. code-block:: text

   make signoff
   SIGNOFF PASS okabena_dtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: release 1.0: 12 passed, 0 failed
   eco: 305 cells added, 519 removed (23 without load), 276 nets routed again, 0 router markers
   SIGNOFF PASS okabena_dtx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 1.1: 13 passed, 0 failed

   signoff run signoff/okabena_dtx_eco.toml --release
   PASS  frozen       7 of 7 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS okabena_dtx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's count of added and removed cells includes fill; sign-off counts 137
and 23 without it.
The thirteen steps of release 1.1 are the model's self-check, the pin checks
around the twelve runs of the patched testbench, the floorplan check, the
notch test top on the abstract of release 1.1, the three power workloads,
the gated-flop and SLVT shares, the four-state check of the patched RTL and
of the final netlist (1,893 cycles with no unknown output, ERROR 0 after both
resets), the scan shift simulation through the sixteen chains of the ECO's
chain list, the clock report, and the views of release 1.1 with their
self-test (11 of 11 faults caught).
The figures are those of run eco-1 (run record ECO of release 1.1).
The sign-off run of release 1.0 in this checkout still reads power over the
whole workload run (54.16 mW), as its configuration was released.
