Release 3.0 targets and views
=============================

Release 3.0 is the 1474.56 MHz speed grade of revision 2.
Its figures of record come from run 3.0-C and its hand-off tables from run
release-3.0, the release run on a clean clone of 2a41620 (run record
Sign-off, section Release 3.0).
What changed and what stayed open are in the release notes (section Release
3.0).

Targets of release 3.0
----------------------

Figures of run 3.0-C, whose layout the checkout recorded (run record Release
3.0 speed grade).
Slack is sign-off's on its own extraction.
Power is the project's power check, standard cells at the typical corner with
the bench's activity, each at its release's clock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or goal
     - Release 3.0
     - Release 2.0
   * - Clock period
     - 678.16 ps (3.0), 813.8 ps (2.0)
     - 678.16 ps
     - 813.8 ps
   * - Setup at SS, hold at FF, func
     - 0 ps
     - +10.1 ps, +6.9 ps
     - +10.0 ps, +6.9 ps
   * - Setup at SS, shift
     - 0 ps
     - +330.8 ps
     - +446.7 ps
   * - Power, full load
     - at most 27.5 mW (3.0), 21.5 mW (2.0)
     - 26.603 mW
     - 21.334 mW
   * - Back-off against full load
     - at most 79.0%, and 80%
     - 78.4% (20.854 mW)
     - 78.7% (16.781 mW)
   * - Idle against full load
     - at most 15%
     - 10.9% (2.898 mW)
     - 11.1% (2.372 mW)
   * - Sign-off's standard-cell power
     - at most 27.23 mW (3.0), 21.30 mW (2.0)
     - 26.336 mW
     - 21.116 mW
   * - Static drop, VDD and VSS
     - at most 2.5%, 2.0% (3.0)
     - 1.74%, 1.88%
     - 1.87%, 1.98%
   * - SLVT share
     - at most 25% of cells
     - 5.48%
     - 1.07%
   * - Flops behind clock gates
     - at least 85%
     - 96.9%
     - 96.9%
   * - Port registers from the mean clock arrival, SS
     - at most 30 ps
     - 12.9 ps
     - 24.3 ps
   * - Synthesized and placed cells (sign-off)
     - about 48,000 (estimate)
     - 38,078, 42,681
     - 36,110, 40,872
   * - Utilization at the floorplan
     - 54% +/- 1
     - 54.65%
     - within 54% +/- 1

Hand-off views of release 3.0
-----------------------------

``make views`` wrote GDS, abstract, netlist, and per corner the SPEF, Liberty
and SDC into ``build/handoff`` on the layout of run release-3.0 and read them
back.
``make views-selftest`` caught 11 of 11 faulty views.
The SPEF, Liberty and SDC come from sign-off's extraction of that run, which
is the same file at the three corners, so the views carry the parasitics on
which sign-off passed the layout.
The interface timing, worst paths and power tables for the parent were made
from run release-3.0, whose verdict was SIGNOFF PASS (``make handoff-reports
HANDOFF_REPORTS_RUN=release-3.0``, with that run's report and parasitics).
The views come from the release commit itself.
The tables need the scripts of b79dac9, which time the layout on the release
run's own extraction, where those of 2a41620 read the router's.
Release 2.0's figures beside them are those of its own tables, on the
router's extraction at 813.8 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS and hold at FF, func (ps)
     - Release 3.0
     - Release 2.0
   * - Baseband in (``bb_*``)
     - +61.2, +12.3
     - +47.2, +37.5
   * - Status out (``st_*``)
     - +59.5, +27.8
     - +101.9, +45.1
   * - Amplitude codes out (``am_*``)
     - +112.7, +22.8
     - +201.5, +23.7
   * - Phase codes out (``pm_*``)
     - +110.2, +22.9
     - +55.4, +19.1
   * - Register to register
     - +10.1, +6.9
     - -2.6, +7.1
   * - Clock at the registers, SS (min, mean, max)
     - 289.8, 302.8, 322.2
     - 301.0, 317.1, 341.7
   * - Instance power, full load, with the SRAMs
     - 59.15 mW
     - 48.84 mW
   * - Instance power, back-off, with the SRAMs
     - 41.30 mW
     - 34.18 mW
   * - Leakage of cells and SRAMs at SS
     - 1.416 mW
     - 1.306 mW

The parent's port budgets in picoseconds are unchanged, so its constraints
stand but for the clock period, and every port keeps positive slack.
The instance power of the table is the power check's on sign-off's
extraction (26.33 mW of cells at full load), 0.27 mW under the figure of the
power check on the router's extraction that the goals are judged on.
