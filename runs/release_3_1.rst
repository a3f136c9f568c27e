Release 3.1 targets and views
=============================

Release 3.1 is release 3.0 with spare cells in its base layers.
Its figures of record come from run 3.1-F and its hand-off tables from run
release-3.1, the release run on a clean clone of 328e707 (run record
Sign-off, section Release 3.1).
What changed and what stayed open are in the release notes (section Release
3.1).

Targets of release 3.1
----------------------

Figures of run 3.1-F, ``make signoff`` and ``make record`` in the checkout
(run record Release 3.1 spare cells), whose layout the release run rebuilt
exactly, beside release 3.0's of run 3.0-C.
Slack is sign-off's, on its own extraction with 5% derates and the
specification's uncertainties.
Power is the project's power check, which counts standard cells only, at the
typical corner, on the final netlist with extracted parasitics and the bench's
activity, in the sustained windows of the three workloads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or goal
     - Release 3.1
     - Release 3.0
   * - Setup at SS, hold at FF, func
     - 0 ps
     - +10.0 ps, +5.7 ps
     - +10.1 ps, +6.9 ps
   * - Worst check at SS, shift
     - 0 ps
     - +275.5 ps
     - +330.8 ps
   * - Power, full load
     - at most 27.5 mW
     - 26.685 mW
     - 26.603 mW
   * - Back-off against full load
     - at most 79.0%, and 80%
     - 78.93% (21.061 mW)
     - 78.4% (20.854 mW)
   * - Idle against full load
     - at most 15%
     - 11.2% (2.984 mW)
     - 10.9% (2.898 mW)
   * - Sign-off's standard-cell power
     - at most 27.23 mW
     - 26.416 mW
     - 26.336 mW
   * - Static drop, VDD and VSS
     - at most 2.5%, 2.0% (goal)
     - 1.58%, 1.71%
     - 1.74%, 1.88%
   * - SLVT share
     - at most 25% of cells
     - 5.11%
     - 5.48%
   * - Flops behind clock gates
     - at least 85%
     - 96.88% (96.86% without the spare flops)
     - 96.86%
   * - Port registers from the mean clock arrival, SS
     - at most 30 ps
     - 21.5 ps
     - 12.9 ps
   * - Utilization at the floorplan
     - 54% +/- 1, spares counted
     - 54.93% (54.65% without the spares)
     - 54.65%
   * - Spare groups and area
     - at most 60 um2
     - 42 and 21 gates, 55.72 um2
     - none
   * - Cells, final layout
     - about 48,000 (estimate)
     - 42,886 and 588 spare cells
     - 42,681

The spares draw 0.127 mW in every workload, nearly all of it in the clock
buffers that the tree builder gave the spare gates.
Keeping the fix sites LVT costs 0.034 mW at full load and 0.07 points of
back-off against release 3.0's recovery rules on the same layout (run
3.1-F0), and back-off holds its goal with 0.07 points.
Setup slack is 10 ps by design, because the threshold recovery spends slack
down to that margin on sign-off's parasitics, outside the fix sites.
The block synthesizes to about 21% fewer cells than the estimated 48,000 (11%
fewer placed) at the largest allowed alignment depth, and nothing was added to
reach that size.

Release 3.1 was closed at run 3.1-F.
Sign-off passed every check on its layout once its figures were recorded
(SIGNOFF PASS in ``make record``), and every project check passed on it:
model, pins, floorplan with the spares, the spare checks of the final layout
with their free tracks, notch top, power with the release goals, gating, Vt
share, four-state on the RTL and the final netlist, scan shift and clock
report.

Hand-off views of release 3.1
-----------------------------

``make views`` wrote GDS, abstract, netlist, one SPEF, and per corner the
Liberty and SDC into ``build/handoff`` on the layout of run release-3.1 and
read them back.
``make views-selftest`` caught all 12 faulty copies and passed the views
themselves.
The SPEF is sign-off's extraction of that run, which the kit makes with one RC
corner, so one file stands for SS, TT and FF, and the views stop if the
corner files ever differ.
The interface timing, worst paths and power tables for the parent were made
from run release-3.1, whose verdict was SIGNOFF PASS, with the release
commit's own scripts (release notes, section Rebuild and hand-off).
Release 3.0's figures beside them are those of its own tables:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS and hold at FF, func (ps)
     - Release 3.1
     - Release 3.0
   * - Baseband in (``bb_*``)
     - +58.6, +11.5
     - +61.2, +12.3
   * - Status out (``st_*``)
     - +66.7, +31.7
     - +59.5, +27.8
   * - Amplitude codes out (``am_*``)
     - +101.9, +19.2
     - +112.7, +22.8
   * - Phase codes out (``pm_*``)
     - +89.1, +20.4
     - +110.2, +22.9
   * - Scan out (``scan_out``)
     - +10.2, +34.4
     - +24.4, +36.3
   * - Register to register
     - +10.0, +5.8
     - +10.1, +6.9
   * - Clock at the registers, SS (min, mean, max)
     - 331.0, 353.7, 378.9
     - 289.8, 302.8, 322.2
   * - Instance power, full load, with the SRAMs
     - 59.23 mW
     - 59.15 mW
   * - Instance power, back-off, with the SRAMs
     - 41.50 mW
     - 41.30 mW
   * - Leakage of cells and SRAMs at SS
     - 1.453 mW
     - 1.416 mW

The clock reaches the registers about 51 ps later than in release 3.0 at SS
(mean 353.7 against 302.8 ps), inside the specification's target of 370 ps.
A parent that balances its clock to the mean of the port registers takes the
new arrival from these tables (349.0 ps at SS and 199.0 ps at FF for the port
registers).
The cause is in section Clock arrival of release 3.1.
The worst functional scan-out path now starts at a spare flop at a chain's end
(``spare_18_flop_0`` to ``scan_out[8]``), with +10.2 ps against the status
budget that the scan ports share in functional mode.

Clock arrival of release 3.1
----------------------------

The clock reaches the registers later than in release 3.0 because the tree
builder put one more buffer at the root of the tree.
In run 3.1-F the root buffer drives a single BUFx4f 54 um to its east, which
drives the two halves of the die through two BUFx8, where in run 3.0-C the
root drove the two halves directly through two BUFx16f.
The clock reaches the heads of the halves 45.3 ps later at SS, and 7,362 of
the 8,668 registers of release 3.0 are one or two cells further from ``clk``.
All of the difference lies in the tree of ``clk`` itself, above the first
clock gate of each path.
The gated registers see the clock at their first gate 53.2 ps later on
average, the rest of their path is 1.8 ps shorter, and the 272 registers that
no gate serves see it 36.8 ps later.
Each of the 45 gates that ``clk`` drives in both releases is reached 26.1 to
72.6 ps later.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Clock tree, at SS on sign-off's extraction
     - Run 3.0-C
     - Run 3.1-F
   * - Cells from ``clk`` to a register, fewest to most, and mean
     - 9 to 12, 10.35
     - 10 to 12, 11.27
   * - Buffers above the first clock gate, mean over the registers
     - 4.17
     - 5.18
   * - Loads of the root buffer (BUFx6f), and its wire
     - two BUFx16f, 102.7 um
     - one BUFx4f, 60.1 um
   * - Heads of the two halves, their fanout and wire
     - the two BUFx16f (5 and 4, 180.8 and 128.9 um)
     - two BUFx8 (2 and 3, 79.2 and 112.6 um)
   * - Clock at the heads of the halves
     - 94.0 ps
     - 139.4 ps
   * - Clock at the first gate of a gated register, mean
     - 143.1 ps
     - 196.3 ps
   * - First gate to the register, mean
     - 159.7 ps
     - 157.9 ps
   * - Registers that no gate serves (272), mean
     - 304.2 ps
     - 341.1 ps
   * - Sinks, leaves, buffers and wire of the tree of ``clk``
     - 317, 55, 103, 1,800 um
     - 338, 70, 93, 2,404 um
   * - Tree builder's latency at the clock tree stage
     - 318.6 to 341.9 ps
     - 374.5 to 398.1 ps

The structure and wire come from each final DEF.
The times are midpoints of the early and late rising arrival, from the timer
reading each final netlist with sign-off's SS extraction and the clock
constraints of the functional mode, and give the registers' minimum, mean and
maximum within 0.2 ps of the hand-off tables.
The builder's latency is its own estimate in the clock tree stage's log, so
the form was set when the tree was built and the router did not change it.

The 21 spare gates are sinks of the tree of ``clk``, beside the 317 sinks of
release 3.0, which are in the same places on the placement of both releases.
They take 15 leaves more and 17 buffers of their own, but they do not by
themselves give the root a single load.
Built again from the placement of each release with the flow's settings, the
tree builder repeated both trees (the same buffers, fanout, depth and latency
in its log), and on the placement of run 3.1-F it gave these trees:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Tree builder's input
     - Loads of the root
     - Latency at the builder
   * - As in run 3.1-F, 21 spare gates on ``clk``
     - one
     - 374.5 to 398.1 ps
   * - Every spare gate taken off ``clk``
     - one
     - 359.2 to 381.5 ps
   * - The 14 spare gates north of y = 44 um alone
     - two
     - 320.6 to 344.4 ps
   * - The 7 spare gates south of y = 44 um alone
     - two
     - 326.6 to 351.4 ps
   * - Every spare cell deleted after legalizing
     - two
     - 331.6 to 355.4 ps
   * - 21 spare gates, legalized with the SRAM clock pins already off the tree
     - two
     - 334.4 to 358.4 ps

The form of the root is thus a choice of the tree builder that small changes
of its input flip.
With all 21 spare gates on ``clk`` and the SRAM clock pins off the tree
before legalizing, the root split in two, 40.1 ps earlier at the builder than
in run 3.1-F.
Every tree whose root split came within 16 ps of release 3.0's 318.6 ps, with
or without the spare gates, so their own cost is smaller than what the builder
varies by.
The tree cannot change in a metal-only fix, so a fix on this base keeps the
arrival.
Release 4.0 holds the port registers' mean arrival with a chain at the clock
pin instead (release notes, section Release 4.0).
