Scan chains after the clock tree
================================

The 16 chains were stitched by location after the first global placement, when
no clock tree existed.
Neighbours in a chain then often hung on leaves of the tree far apart, and a
shift path between two flops whose clocks differ by more than the clock-to-Q
delay takes hold cells.
On signoff-2 (``make signoff``, commit 38bff60) 2,506 of the 3,830 hold buffers
ended on scan-in pins, and they toggle with the data in functional mode.

The chains are now stitched again in the clock tree stage, after the tree and
the SRAM clock buffers and ahead of timing repair (the specification, section
Scan).
Flops of one leaf stay together, hops between leaves are ordered so that the
capturing flop is not clocked later than the launching one by more than 10 ps
at FF where the order allows, each chain starts and ends near its ports, and
the chains stay balanced to within one flop.
The stage writes the new chains to ``3_cts_scan_chains.txt``, which the scan
check of the final netlist reads.

The clock tree stage of signoff-3 reports:

.. code-block:: text

   scan: restitched 8650 flops under 858 clock leaves into 16 chains of 540 to 541 flops, 3376 hops between leaves
   scan: chain wire 15545 um, was 17266 um; hops with hold skew over 10.0 ps at FF: 293, were 1542
   [INFO RSZ-0032] Inserted 711 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff-2
     - signoff-3
     - Source
   * - Hold cells after the clock tree
     - 2,927
     - 711
     - clock tree stage log
   * - Hold cells in the final netlist
     - 3,830
     - 1,926
     - final netlist
   * - Of those, ending on a scan-in pin
     - 2,506
     - 1,097
     - final netlist
   * - Hold cell power, full load
     - 0.787 mW
     - 0.197 mW
     - power breakdown
   * - Hold cell power, back-off
     - 0.618 mW
     - 0.148 mW
     - power breakdown
   * - Placed standard cells
     - 41,817
     - 40,874
     - sign-off
   * - Scan wire, centre to centre
     - 17,266 um
     - 15,545 um
     - clock tree stage log

The two layouts differ in more than the chains: signoff-3 also has the netlist
synthesized for power, the tree sized by load and the HB delay cells in hold
repair, which take the place of several buffers each.
A trial on the placement of signoff-2, with the hold buffers of that run,
isolates the restitch: hold buffers after the tree fell from 2,927 to 948, of
them those on scan-in pins from 1,927 to 231, and setup at SS after repair
from +28.5 to +19.2 ps.
Route-stage hold repair, on global-route parasitics, adds the rest of the hold
cells of signoff-3.

The 16 hops from the ``scan_in`` ports still take hold cells, because the
ports have a minimum input delay of 0 from the mean clock arrival.

``make final-scan`` on signoff-3 shifts through every chain of the final netlist:

.. code-block:: text

   scan chains: 16 chains of 540 to 541 flops match the netlist
   scan shift: 16 chains pass

The restitch stops the stage if a chain's end has no scan_out buffer to take it
(seen with the buffer deleted), and the scan check fails when the chain list
does not match the netlist (seen with the chains of the placement against the
final netlist).
