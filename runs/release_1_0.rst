Release 1.0 figures of record
=============================

Release 1.0 is commit 0b1a9f5, the closed layout of run signoff-3.
Its figures come from run signoff-3 and its release run, ``make signoff`` and
``signoff run signoff/okabena_dtx.toml --release`` on a clean checkout
(run release-1.0, run record Sign-off).
What stayed open is in the release notes (section Release 1.0).

Views of release 1.0
--------------------

``make views`` writes the views into ``build/handoff``.
Its read-back check passes on them, and ``make views-selftest`` shows the
check failing on eleven views with one fault each.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - View
   * - ``okabena_dtx.gds``
     - The layout
   * - ``okabena_dtx.lef``
     - The abstract
   * - ``okabena_dtx.v``
     - The routed netlist with the scan chains
   * - ``okabena_dtx.spef``
     - The extracted parasitics
   * - ``okabena_dtx_SS.lib``, ``okabena_dtx_TT.lib``, ``okabena_dtx_FF.lib``
     - The timing views
   * - ``okabena_dtx_SS.func.sdc``, ``okabena_dtx_TT.func.sdc``, ``okabena_dtx_FF.func.sdc``
     - The functional constraints
   * - ``okabena_dtx_SS.shift.sdc``, ``okabena_dtx_TT.shift.sdc``, ``okabena_dtx_FF.shift.sdc``
     - The scan-shift constraints

Figures of record of release 1.0
--------------------------------

Slack is sign-off's, on its own extraction.
Power counts standard cells at the typical corner with the bench's activity.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Value
   * - Setup slack, functional mode, SS
     - at least 0 ps, period 813.8 ps
     - +47.0 ps
   * - Hold slack, functional mode, FF
     - at least 0 ps
     - +5.6 ps
   * - Setup slack, shift mode, SS
     - at least 0 ps, period 10 ns
     - +461.8 ps
   * - Hold slack, shift mode, FF
     - at least 0 ps
     - +5.6 ps
   * - Static IR drop, VDD
     - at most 2.5%
     - 1.68% (11.7 mV)
   * - Static IR drop, VSS
     - at most 2.5%
     - 1.76% (12.3 mV)
   * - Power, full load
     -
     - 22.85 mW
   * - Power, back-off
     -
     - 18.25 mW
   * - Power, idle
     -
     - 1.94 mW
   * - Back-off against full load
     - at most 80%
     - 79.8%
   * - Idle against full load
     - at most 15%
     - 8.5%
   * - Flops behind clock gates
     - at least 85%
     - 97.0% (8,392 of 8,653)
   * - SLVT share of cells
     - at most 25%
     - 0.7%
   * - Standard cells, synthesized and placed
     - about 48,000 (estimate)
     - 36,380 synthesized, 40,874 placed
   * - Utilization at the floorplan
     - 54%
     - 53.9%
