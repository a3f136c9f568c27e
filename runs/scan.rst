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

Chain ends
----------

A chain ended wherever the restitch's route left it, so in release 3.1 the
tails lay 5.4 to 62.0 um from their ``scan_out`` pins, and chains 7 and 8
ended on the spare flops ``spare_20_flop_0`` and ``spare_18_flop_0``, which a
spare gate clocks late and which carry no data in function.
Release 4.0's netlist gave 4.2 to 63.1 um in the same way.

Both stitchings now take as tails the 16 flops nearest the ``scan_out`` pins
that are no spares, drive no other output and take no synchronizer output,
matched to the pins in order of height.
The other flops fill the bands one flop short, and the restitch routes each
band to its tail, whose clock window enters the hold cost of the last hop.
Status output registers were left out after a trial in which placement pulled
them, as tails, toward their chains, and the spare sites then reached no site
near some of the other status registers.
Tails at the first stitching move the placement.
With the two spare rules before the output margin of run 4.0-A, the spare
sites failed on release 4.0's netlist with them, once for status registers out
of reach and once for a pair of groups 53.2 um apart, and the rule with that
margin places them.

Release 4.0's netlist, through the clock tree stage with the router at 4
threads:

.. code-block:: text

   scan: 16 chains of 541 to 542 flops, each ending 3.9 to 12.1 um from its scan_out pin
   spares: 42 groups and 21 spare gates created, 525 cells held
   scan: restitched 8708 flops under 937 clock leaves into 16 chains of 544 to 545 flops, 3668 hops between leaves
   scan: chain wire 16732 um, was 19369 um; hops with hold skew over 10.0 ps at FF: 473, were 1976
   scan: chains end 3.7 to 8.7 um from their scan_out pins, were 3.5 to 10.9 um

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock tree stage, release 4.0's netlist
     - Before
     - Chain ends
     - Source
   * - Tails from their pins
     - 4.2 to 63.1 um
     - 3.2 to 8.2 um
     - stage DEF, placed cells
   * - Tails on spare flops
     - 0
     - 0
     - chain list
   * - Hops with hold skew over 10 ps at FF
     - 369
     - 473
     - stage log
   * - Hold cells
     - 602
     - 617
     - stage log
   * - Chain wire
     - 16,359 um
     - 16,732 um
     - stage log
   * - Setup at SS, hold at FF
     - +21.8, +5.6 ps
     - +20.0, +5.5 ps
     - stage log

The restitch keeps most of its hold gain (473 hops with skew against 1,976
before it), but the placement of the new first chains leaves 104 more such
hops and 15 more hold cells than before.

Release 3.1's netlist on its own floorplan went through the whole layout, with
the tails 1.2 to 5.7 um from their pins after the tree and 808 hold cells in
the tree stage (run 3.1-F: 831).
``signoff run --only timing`` on its finished layout passed every timing check
with setup +29.0 ps and hold +6.5 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off, func at SS
     - Run 3.1-F
     - Chain ends
     - Source
   * - Worst ``scan_out`` setup
     - +49.2 ps (``scan_out[8]``)
     - +66.0 ps (``scan_out[15]``)
     - sign-off timing
   * - Worst ``scan_in`` setup
     - +23.0 ps (``scan_in[11]``)
     - +75.4 ps (``scan_in[13]``)
     - sign-off timing
   * - Worst port setup
     - +23.0 ps (``scan_in[11]``)
     - +45.7 ps (``bb_cfg``)
     - sign-off timing

The scan check of that netlist passed:

.. code-block:: text

   scan chains: 16 chains of 544 to 545 flops match the netlist, 42 spare flops among them behind 21 spare gates that scan_en opens
   scan shift: 16 chains pass

Not checked: that layout skipped the ECO stage, and its first global route
after the tree was allowed one edge over capacity at the foot of a table
channel, where the route stage stops (the detailed router ended with no
violation).
Release 4.0's netlist stops there too, with and without the new chains, so its
chain ends were not routed or signed off.
