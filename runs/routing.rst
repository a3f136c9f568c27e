Routing
=======

Runs route-1 to route-9 took the placed design through the clock tree, routing,
fill, GDS and the ECO stage.
Each row of the run table comes from these runs.

Global-route overflow (route-1)
  Two gcell edges stayed over capacity at the west pin edge of
  ``lane_path[3].peak_table`` and in the strip below the table row, where the
  SRAMs' M4 pins take the horizontal tracks
  (``GRT-9011 Tightest area (125.4, 2.3) (127.7, 4.6) um: 94%``).
  The layer adjustment went from 0.25 to 0.15, and later to 0 on M4, which
  carries the SRAM pins, with 0.15 elsewhere.
  Global routing then ended without overflow.

Scan enable slew and port buffers (route-2)
  Sign-off's electrical check failed on 190 scan-enable pins at 350 ps against
  320 ps: setup repair after the tree had removed 98 of the 546 scan-enable
  buffers, because the net is constant under case analysis.
  rst_n and st_valid also met logic with no buffer.
  The place stage now keeps the scan-enable tree from repair to the end and
  gives every such port a buffer.

Incremental global route (route-3)
  The incremental update after the hold buffers left one edge over capacity
  unreported.
  The route stage now routes globally again in full after the repairs and fails
  before detailed routing if either route has overflow.

SRAM clock advance (route-5, rejected)
  Hanging the SRAM clock buffers on the group gate's own output gave an advance
  of 54 to 59 ps at FF, near the planned 45 ps, but slowed every register behind
  the gate and put port registers 64 ps from the mean arrival.
  The buffers went back to the first branching net behind the gate, where the
  advance is about 34 ps at FF and 55 ps at SS, and hold at the SRAM inputs is
  met by 13 ps without buffers.

Grid DRC (route-7)
  49 markers of M7.W.2 (at most 640 nm) came from the M6-to-M9 via stacks,
  which landed on M7 as wide as the M9 strap.
  The stacks now take at most two columns of cuts.

ECO stage
  With sign-off's parasitics of route-6 and route-9 the ECO found no setup or
  hold miss and rerouted nothing.
  With a hold margin of 5 ps it had added 929 buffers without a miss to mend,
  so the margin is just under zero.
  On a scratch copy with 55 ps setup and 14 ps hold uncertainty it mended setup
  from -0.6 to -0.2 ps and hold from -1.7 to +1.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-9
   * - Setup slack, func SS
     - +39.4 ps
     - +37.4 ps
   * - Hold slack, FF
     - +5.8 ps
     - +2.8 ps
   * - Scan-enable pins over slew
     - 190
     - 0
   * - Port skew
     - 11.4 ps
     - 12.4 ps
   * - Placed cells
     - 38,749
     - 41,749

Markers at the notch
--------------------

Up to signoff-2 the router ended with 192 markers, a short and an end-of-line
spacing marker at each of the 96 phase pins on the notch's inner edges
(``pm_main_code`` on M5, ``pm_peak_code`` on M4), for example

.. code-block:: text

   violation type: Short
           srcs: net:pm_peak_code[0] obstruction:
           bbox = (102.3830, 66.6240) - (102.3850, 66.6480) on Layer M4

Sign-off's routing check found none, because the other side of each marker is
no drawn shape.
Given a polygon die, the floorplan covers the notch with a system-reserved
obstruction on every layer, which the DEF and the abstract leave out.
The router treats it as wide metal, which needs 72 nm of spacing on M4 and M5,
and every pin on an inner edge touches it.
The markers appear on a database with the pins alone, and go when the
obstructions are taken off; moving the pins 1 dbu inward or outward did not
clear them.
The pin step now opens the obstruction by the layer's wide spacing around
each such pin, and the pieces stay system-reserved, so the DEF, the abstract
and the outline are unchanged (the new floorplan DEF is identical to the old
one).
The router's own check on the routed database of signoff-2 falls from 192
markers to 0 with the openings, and the detailed route of signoff-3 ends with
an empty marker report (``5_route_drc.rpt``, 0 lines).
