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
