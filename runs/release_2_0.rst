Release 2.0 targets and views
=============================

Release 2.0 is revision 2 of the block at less power, at 1228.8 MHz.
Its figures of record come from run 2.0-R, and its release run on a clean
clone of de4c903 is run release-2.0 (run record Sign-off, section Release
2.0).
What changed and what stayed open are in the release notes (section Release
2.0).

Targets of release 2.0
----------------------

Figures of run 2.0-R (``make signoff`` on commit 11fc2f3, whose flow and RTL
are those of the release commit).
Slack is sign-off's on its own extraction, and power counts standard cells at
the typical corner with the bench's activity.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or goal
     - Release 2.0
     - Release 1.1
   * - Power, full load
     - at most 21.5 mW (release 2.0)
     - 21.334 mW
     - 22.91 mW
   * - Back-off against full load
     - at most 79.0% (release 2.0), 80% (specification)
     - 78.7% (16.781 mW)
     - 79.9% (18.30 mW)
   * - Idle against full load
     - at most 15%
     - 11.1% (2.372 mW)
     - 8.7% (1.99 mW)
   * - Sign-off's standard-cell power
     - at most 21.30 mW (release 2.0)
     - 21.116 mW
     - 22.69 mW
   * - Setup slack, functional mode, SS
     - at least 0 ps, period 813.8 ps
     - +10.0 ps
     - +47.5 ps
   * - Hold slack, functional mode, FF
     - at least 0 ps
     - +6.9 ps
     - +5.6 ps
   * - Setup slack, shift mode, SS
     - at least 0 ps, period 10 ns
     - +446.7 ps
     - +460.5 ps
   * - Static IR drop, VDD and VSS
     - at most 2.5%
     - 1.87% and 1.98%
     - 2.05% and 2.13%
   * - Flops behind clock gates
     - at least 85%
     - 96.9%
     - 97.0%
   * - SLVT share of cells
     - at most 25%
     - 1.07% (RVT 48.6%)
     - 0.7%
   * - Port registers around the mean clock arrival, SS
     - within 30 ps
     - 24.3 ps
     - 16.2 ps
   * - Clock skew, sign-off
     -
     - 40.5 ps
     -
   * - Cells, synthesized and placed
     - about 48,000 (estimate)
     - 36,110 and 40,872
     - 35,911 and 40,988
   * - Mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - 28 of 30, 16 of 20
     - 27 of 30, 15 of 20

Against run 2.0-base (the folded RTL through the flow of release 1.1), the
cuts take 1.681 mW from full load and 1.666 mW from back-off, where the plan
predicted 1.33 and 1.29 mW.
Setup slack is smaller by design, because cut V spends the slack that release
1.1 left on paths outside the peaking branch, down to its margin.
The flow's own timing on the router's extraction reads -2.6 ps at SS on the
same layout (section Hand-off views of release 2.0), against sign-off's
+10.0 ps on its own extraction, which is the figure of record.
The synthesized count is sign-off's (36,110), where the synthesis report of
the same run reads 36,118.

Hand-off views of release 2.0
-----------------------------

``make views`` writes GDS, abstract, Liberty per corner (each in a session of
its own), netlist, SPEF and SDC per corner and mode into ``build/handoff``
and reads them back, and it passed on run 2.0-R's layout.
``make views-selftest`` caught 11 of 11 faulty views.
The interface timing, worst paths and power tables for the parent were made
again for run 2.0-R (``make handoff-reports HANDOFF_REPORTS_RUN=2.0-R``).
Release 1.1's figures beside them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow STA, setup SS and hold FF (ps)
     - Release 2.0
     - Release 1.1
   * - Baseband in (``bb_*``)
     - +47.2, +37.5
     - +146.1, +26.9
   * - Status out (``st_*``)
     - +101.9, +45.1
     - +171.4, +32.9
   * - Amplitude codes out (``am_*``)
     - +201.5, +23.7
     - +245.4, +16.8
   * - Phase codes out (``pm_*``)
     - +55.4, +19.1
     - +229.5, +19.3
   * - Register to register
     - -2.6, +7.1
     - +42.8, +6.3
   * - Clock at the registers, SS (min, mean, max)
     - 301.0, 317.1, 341.7
     - 285.9, 303.8, 319.9
   * - Instance power, full load, with the SRAMs
     - 48.84 mW
     - 50.42 mW
   * - Instance power, back-off, with the SRAMs
     - 34.18 mW
     - 35.68 mW
   * - Leakage of cells and SRAMs at SS
     - 1.306 mW
     - 1.465 mW

The parent's port budgets are unchanged, so its constraints stand.
The ports keep less setup slack than in release 1.1, all of it positive.

Review of release 2.0
---------------------

Four faults of release 2.0's records were mended with release 3.0.
Its hand-off tables named run 2.0-R, whose sign-off verdict was FAIL on the
record check alone.
The table script now refuses a run that did not pass, and release 3.0's
tables come from its release run.
The README gave 36,118 synthesized cells, the synthesis report's count, where
sign-off read 36,110 on the same run, and each figure of the README now names
its source.
``runs/signoff.csv`` still held the figures of the ECO configuration of
release 1.1, which left main with release 2.0, and they were removed.
Mutant survivors 30, 34 and 90 (and 101) were output-neutral by reasoning
only.
Each now has a formal proof in ``make ci``, seen to fail on twelve changes
that do show at the outputs (run record Mutants, section Proofs of the
survivors).
