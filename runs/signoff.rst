Sign-off
========

``make signoff`` on commit 38bff60 rebuilt the layout from the floorplan, took
sign-off's parasitics into the ECO (which found nothing to mend), and ran the
whole sign-off and the project's checks.
The sign-off run failed only on record, because no figures of record existed.
``make record`` then ran the whole sign-off again on the same layout and wrote
runs/signoff.csv.
Its report, in part:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  crossings    3 of 3 items passed, 89 s
   PASS  macros       7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  bench        14 of 14 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 129 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  corners      11 of 11 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  exceptions   3 of 3 items passed, 299 s
   PASS  clocks       10 of 10 items passed, 299 s
   PASS  constrained  19 of 19 items passed, 299 s
   PASS  sdc          20 of 20 items passed, 300 s
   PASS  routing      6 of 6 items passed, 320 s
   PASS  gatesim      22 of 22 items passed, 342 s
   PASS  rtl          7 of 7 items passed, 379 s
   PASS  power        3 of 3 items passed, 387 s
   PASS  drc          3 of 3 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 457 s
   PASS  ir           2 of 2 items passed, 475 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS okabena_dtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fau

Items of note in that run:

- ir: 1.6257% on VDD, 11.4 mV at a peaking table's amplitude register;
  1.8544% on VSS, 13 mV at a hold buffer on the west edge, both at the 48 and
  47 feed points of the integration notes.
- rtl: 380 of 26,786 compare points rest on 20,000 random cycles rather than a
  proof (CORDIC x and y stages).
- drc: the deck is run on a sample of the die's windows (110 of 273 in the
  drop run); markers of the classes that stock blocks also have are counted
  apart (16,413).

The project's checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Model self-check
     - 201,094 passed, 0 failed
   * - Floorplan targets
     - pass, east column open (22.5 um against 37)
   * - Notch test top
     - check_placement passes, notch size open (102.4 x 64.0 um against 109 x 68)
   * - Power
     - full 25.78 mW, back-off 20.73 mW (80.4%, open), idle 2.73 mW (10.6%)
   * - Gated flops
     - 96.98%
   * - SLVT share
     - 1.61%
   * - Four-state reset check
     - 1,740 cycles, no unknown output, RTL and synthesized netlist
   * - Scan shift
     - 16 chains of 540 to 541 flops pass
   * - Clock report
     - SS latency 260.8 ps, skew 17.9 ps, port registers within 12.5 ps, SRAM advance 55.2 ps (33.5 ps at FF), worst clock slew 63.8 ps

The block is not signed off while the back-off ratio misses its limit.
