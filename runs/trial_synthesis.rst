Trial synthesis and depth
=========================

The first synthesis of the full RTL set the alignment depth.
Synthesis ran at the slow corner with the functional constraints and four
threads, and each depth was passed to synthesis as a parameter.

.. list-table::
   :header-rows: 1

   * - ALIGN_DEPTH
     - Cells
     - Flops
     - Cell area (um2)
     - Estimated setup slack (ps)
   * - 32
     - 36,224
     - 7,492
     - 4,733
     - +2.1
   * - 48
     - 39,914
     - 8,324
     - 5,165
     - +4.6
   * - 64
     - 42,848
     - 9,168
     - 5,644
     - +5.8

Depth 64 came nearest the planned 48,000 cells and was chosen.
The block is still short of that figure, and the gap grew when the CORDIC was
trimmed for power (see First placement and power): the netlist of route-9 has
35,221 cells after synthesis and 41,749 placed cells with scan, tree and
repair buffers.
No logic was added to reach the planned size.

The worst paths were the CORDIC's two-iteration stages, where the sign of y
after the first iteration selects the adders of the second
(``g_iteration[4].g_y.y_stage[23]`` to ``g_iteration[5].x_stage[23]``, +4.6 ps
by the estimate, -123 ps with wires estimated by fan-out alone).
Placement met them with 60 ps to spare, so no spare latency cycle was spent.

RTL freeze
----------

The RTL was first frozen at commit abec3da, after which a change needed a
reason from a report, a review or a failing test, named in its commit
message.
The frozen RTL synthesized to 35,513 cells and placed to 41,828 with scan,
clock tree and repair buffers, about 13% below the planned size (run
signoff-1).
Its 4,960.7 um2 of synthesized cells and the 5,617.9 um2 of the SRAMs gave the
outline at the starting utilization of 54% (specification, section Outline):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area
     - 4,960.7 um2
   * - SRAM area
     - 5,617.9 um2
   * - L area
     - 19,654.7 um2
   * - Bounding box
     - 204.768 x 127.980 um
   * - Notch
     - 102.384 x 63.990 um
   * - Utilization at the floorplan
     - 53.82%

The notch and the east column (22.5 um) came out smaller than the 109 x 68 um
stand-in and the 37 um column of the design review, which were derived from
an estimate of 6,500 um2 of cells, because the starting utilization of 54%
binds.
The stand-in of the notch test top is therefore the notch itself, and the
east column is checked together with the band above the main pairs.
