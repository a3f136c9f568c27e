Release 3.2 targets and views
=============================

Release 3.2 made revision 3 in metal only on release 3.1's final layout.
Its figures of record come from run 3.2-C and its hand-off tables from run
release-3.2, the release run on a clean clone of 06727e2 (run record
Sign-off, section Release 3.2).
What changed and what stayed open are in the release notes (section Release
3.2).

Targets of release 3.2
----------------------

Figures of run 3.2-C, ``make fix``, ``make r32-signoff-full`` with
``--record`` and ``make r32-checks`` in the checkout (run record Release 3.2
metal-only fix), beside release 3.1's of run 3.1-F.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 3.2
     - Release 3.1
   * - Setup at SS, hold at FF
     - +10.0 ps, +5.7 ps
     - +10.0 ps, +5.7 ps
   * - The fix's new paths, setup at SS and hold at FF
     - +40.9 ps, +42.3 ps
     - none
   * - Full load, back-off, idle
     - 26.686 mW, 78.93%, 11.2%
     - 26.685 mW, 78.93%, 11.2%
   * - Standard-cell power (sign-off)
     - 26.418 mW
     - 26.416 mW
   * - Drop, VDD and VSS
     - 1.58%, 1.71%
     - 1.58%, 1.71%
   * - Port registers around the mean arrival, SS
     - 21.6 ps
     - 21.5 ps
   * - Gated flops, SLVT share
     - 96.88%, 5.11%
     - 96.88%, 5.11%
   * - Base layers, pins, outline
     - 0 changes (sign-off's frozen check)
     - base
   * - Rerouted nets
     - 37 (goal at most 40)
     - none
   * - Spares used
     - 20 of 588, in groups 11, 20 and 21
     - none

Release 3.2 was closed at run 3.2-C with SIGNOFF PASS (29 checks) and the
project's 14 checks on the fixed layout passing.

Hand-off views of release 3.2
-----------------------------

``make r32-views`` wrote GDS, abstract, netlist, one SPEF, and per corner the
Liberty and SDC into ``build/r32/handoff`` from the fixed layout and the
release run's extraction, and read them back.
``make views-selftest`` on them caught all 12 faulty copies and passed the
views themselves.
The interface timing, worst paths and power tables for the parent were made
from run release-3.2, whose verdict was SIGNOFF PASS.
The interface and paths tables came from the release commit's scripts.
Its power table stopped there, because the power run names its files from the
patched copy's folder and the table compared the names rather than the files,
so the power table was made with the commit that compares the files (release
notes, section Rebuild and hand-off).
Release 3.1's figures beside them are those of its own tables:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS and hold at FF, func (ps)
     - Release 3.2
     - Release 3.1
   * - Baseband in (``bb_*``)
     - +54.4, +11.3
     - +58.6, +11.5
   * - Status out (``st_*``)
     - +49.5, +28.4
     - +66.7, +31.7
   * - Amplitude codes out (``am_*``)
     - +103.8, +24.8
     - +101.9, +19.2
   * - Phase codes out (``pm_*``)
     - +91.0, +26.1
     - +89.1, +20.4
   * - Scan out (``scan_out``)
     - +0.2, +29.1
     - +10.2, +34.4
   * - Register to register
     - +10.0, +5.7
     - +10.0, +5.8
   * - Clock at the registers, SS (min, mean, max)
     - 331.0, 353.7, 378.9
     - 331.0, 353.7, 378.9
   * - Port registers' mean arrival, SS and FF
     - 349.1, 199.0
     - 349.0, 199.0
   * - Instance power, full load, with the SRAMs
     - 59.23 mW
     - 59.23 mW
   * - Instance power, back-off, with the SRAMs
     - 41.50 mW
     - 41.50 mW

The port rows moved although no port path changed.
The status nets and their parasitics are release 3.1's, and register to
register, the clock and the power are unchanged.
The constraints then took the port budgets against the register nearest the
mean clock arrival, which the sign-off installation's Tcl procedure picks on
each layout.
The arrivals moved by hundredths of a ps, so the project's timer session
picked ``main_amp_line.line_row[3].data[32]`` in the east column at SS where
release 3.1's picked ``lane_path[1].split.g_slot[0].phase[9]`` in the west.
The budgets then hang on a clock path that shares less of the tree with the
west-edge ports, which shifts the inputs by 4.2 ps, the status outputs by
17.2 ps and the code outputs by 1.9 ps.
Sign-off, which takes the budgets against its own mean arrival, passed every
port in both releases.
From release 4.0 every reading takes sign-off's reference register instead
(integration notes, section Views).

The worst functional scan-out path starts at the unused spare flop
``spare_18_flop_0``, which holds 1 from its first edge in function, and reads
+0.2 ps.
The read-back of the views in OpenSTA, with the hand-off's own SDC at SS,
reads it at -10.6 ps in function (release 3.1's views: -6.4 ps), so a parent
that times ``scan_out`` in function sees that path at its budget.
The path carries no data in function.
