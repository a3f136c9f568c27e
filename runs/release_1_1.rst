Release 1.1 figures of record
=============================

Release 1.1 is release 1.0 with the clip monitor of revision 2, made by an ECO
on release 1.0's routed database (run record ECO of release 1.1).
Its release run on a clean checkout of 3ba6f1f is run release-1.1 (run record
Sign-off, section Release 1.1).
What changed and what stayed open are in the release notes (section Release
1.1).

Views of release 1.1
--------------------

``make eco-views`` writes the views of release 1.1 into
``build/eco/handoff``, under the names of those of release 1.0, and reads them
back.
``make eco-views-selftest`` shows the check failing on eleven views with one
fault each.
The interface timing, worst paths and power tables of the integration notes
of that commit are those of release 1.1.

Figures of record of release 1.1
--------------------------------

Slack is sign-off's, on its own extraction, on the ECO's configuration
``signoff/okabena_dtx_eco.toml``.
Power counts standard cells at the typical corner with the bench's activity.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Value
   * - Setup slack, functional mode, SS
     - at least 0 ps, period 813.8 ps
     - +47.5 ps
   * - Hold slack, functional mode, FF
     - at least 0 ps
     - +5.6 ps
   * - Setup slack, shift mode, SS
     - at least 0 ps, period 10 ns
     - +460.5 ps
   * - Hold slack, shift mode, FF
     - at least 0 ps
     - +5.6 ps
   * - Static IR drop, VDD
     - at most 2.5%
     - 2.05% (14.3 mV)
   * - Static IR drop, VSS
     - at most 2.5%
     - 2.13% (14.9 mV)
   * - Power, full load
     -
     - 22.91 mW
   * - Power, back-off
     -
     - 18.30 mW
   * - Power, idle
     -
     - 1.99 mW
   * - Back-off against full load
     - at most 80%
     - 79.9%
   * - Idle against full load
     - at most 15%
     - 8.7%
   * - Flops behind clock gates
     - at least 85%
     - 97.0% (8,396 of 8,658)
   * - SLVT share of cells
     - at most 25%
     - 0.7%
   * - Port registers around the mean clock arrival, SS
     - within 30 ps
     - 16.2 ps
   * - Cells added and removed by the ECO
     - at most 180 and 40
     - 137 and 23
   * - Mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - 27 of 30, 15 of 20

The drop is higher than in release 1.0 because sign-off's power check now
reads the sustained window of the full-load run, 22.69 mW of standard cells
against 16.60 mW over the whole run (run record Power window of the sign-off
check), not because of the ECO.
