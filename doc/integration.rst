Integration notes
=================

Okabena-DTX is delivered as a hard macro for one transmit chain.
Four instances serve the four chains of the transceiver.
This document gives what the parent level needs to place, connect, time and
power release 4.2 of the macro, and what changes for a parent built on an
earlier release (section Earlier releases).
The port behaviour is in the interface document, and the sizes and their
derivation in the specification (section Floorplan).

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/handoff``.
On a checkout of the commit that the release notes (section Rebuild and
hand-off) name for a release's hand-off, they are that release's views.
Release 4.2's views come from run 4.2-D, whose final layout run 4.2-E and
the release run built again.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File
     - Content
   * - GDS
     - ``okabena_dtx.gds``
     - Cells as instances, pins on their layers, fill
   * - Netlist
     - ``okabena_dtx.v``
     - Verilog of the routed design, scan chains included
   * - SPEF
     - ``okabena_dtx.spef``
     - Parasitics of the routed design as sign-off extracted and timed them, one extraction for every corner
   * - Abstract LEF
     - ``okabena_dtx.lef``
     - L-shaped outline as overlap geometry, pins, obstructions cut to the L
   * - Liberty
     - ``okabena_dtx_SS.lib``, ``okabena_dtx_TT.lib``, ``okabena_dtx_FF.lib``
     - One timing view per corner, each written in a session of its own, with the arc from ``rst_n`` to ``st_valid``
   * - SDC
     - ``okabena_dtx_SS.func.sdc``, ``okabena_dtx_SS.shift.sdc`` and the same
       pair for TT and FF
     - Functional and scan-shift constraints, one file per mode and corner

The kit's extraction has a single RC corner, so sign-off writes the same
parasitics for SS, TT and FF.
The timing views at the three corners differ in their cell libraries, and the
parasitics under all of them are the one extraction in ``okabena_dtx.spef``.
``make views`` compares sign-off's three corner files before it hands one of
them off, and stops when they differ, because a kit with RC corners of its
own needs a SPEF for each corner.

The timing views are written in functional mode from sign-off's extraction
with the clock propagated, so their clock-to-output arcs include the macro's
insertion delay.
They are written without the drivers of the constraints, because the writer
would count the clock driver into every arc, and the parent times ``clk``
with its own driver.
``scan_en`` is held at 0 there and has no arc, so scan shift is timed with
the netlist, the SPEF and the shift constraints.

The constraints of the project count every port budget from the mean clock
arrival over all registers, which a Tcl procedure of the sign-off installation
represents by the register nearest it.
Every timer session picks that register again, and two sessions of one layout
can pick different registers, so every reading takes the register that
sign-off picked in its own session of the mode and corner, as its constraints
as read name it.
The hand-off SDC files name that register as the reference pin of every input
and output delay, one file for each mode and corner, so a file is right at its
own corner only.
A timer reading them takes the reference's late arrival for setup and its early
arrival for hold, as sign-off does, and an input path keeps the reconvergence
credit of the clock path that it shares with the reference.
The Liberty views name no reference, since the format has none, and their arcs
count from ``clk`` at the macro's pin.
The parent times the macro through them under its own constraints, and uses
the SDC files to time the macro by itself.
The reference register of each corner and the mean over all registers that
the budgets count from are in section Clock insertion delay below.

The kit's clock gates give their fall arc from CLK to GCLK a condition on the
test enable, and OpenSTA disables that arc when ``scan_en`` holds it at 1, so
that no rising clock reaches a gated register in shift mode.
Sign-off and the views' read-back take copies of the sequential libraries
without that condition, and a parent that times shift mode in OpenSTA must do
the same.

``make views`` reads every view back and fails when any of these holds:

- a view is missing or empty
- the abstract has a reader warning, lacks a port bit of the RTL, has a pin
  that is not one, gives a direction other than the RTL's, has a pin without
  shapes or with shapes off M4 and M5, has supply pins other than VDD and VSS,
  has no L of overlap geometry, or has any shape over the notch
- a Liberty view has a reader warning, lacks the cell or a port bit, gives a
  direction other than the RTL's, has an arc that is faster at a slower corner,
  or its earliest and latest clock-to-output and its minimum period do not
  fall from SS to TT to FF
- an SDC file does not begin by naming its generator, holds a command that is
  not plain SDC, names a file or refers to a variable
- an input or output delay of an SDC file names no reference pin
- the timer, reading an SDC file alone with the hand-off netlist and SPEF at
  the file's corner, stops, reports no slack, or warns of anything but the fill
  and tap cells, which have no timing view
- the worst setup or hold slack at a port bit, so read back, differs by more
  than 2 ps from sign-off's or from that of the interface table's session of
  the same mode and corner, or the three count from different reference
  registers
- the SPEF leaves a net with a load without parasitics (unused SRAM outputs
  and full-adder carries have no load)

``make views`` times the interface table's sessions on the hand-off layout
and parasitics before the check.
``make views-selftest`` runs the same check on copies of the hand-off views
that each carry one fault (a port dropped from the abstract or a Liberty view,
a direction flipped, a pin without shapes, the overlap geometry removed, a
corner missing, two corners swapped, an SDC file that sources a script, an SDC
file missing, an SDC file without reference pins, an SDC file whose reference
is the ``clk`` port, the SPEF missing, a net dropped from the SPEF).
It passes only when every copy fails on its own fault and the views themselves
pass.

Outline and notch
-----------------

The macro is an L.
Its origin is the southwest corner of the bounding box, and the notch at the
northeast corner, half the box in each direction, is kept free for the phase
modulator's hard macro.
The outline is frozen with the RTL (the specification, section Outline).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (um)
   * - Bounding box
     - 204.768 x 127.980
   * - Notch
     - x from 102.384 to 204.768, y from 63.990 to 127.980
   * - Core
     - 0.54 inside the outline

No cell, wire, grid shape or pin of the macro lies in the notch.
The abstract describes the L by two rectangles on the OVERLAP layer (the south
arm over the full width and the northwest arm above it), and its obstructions
cover the same two rectangles on every metal layer from M1 to M9 and on the
implant and well layers.
There is no obstruction over the notch.
The ASAP7 technology LEF has the OVERLAP layer commented out, so the parent
must define it in its own technology LEF (a layer OVERLAP of type OVERLAP).
The notch test top and the views check do the same in a run-time copy.

While the macro is placed and routed, the notch is covered on every layer by
the router's own system obstructions, which the DEF and the abstract leave
out.
A phase pin on an inner edge touches these obstructions, and the router
treats them as wide metal, so each is opened by the layer's wide spacing
(72 nm on M4 and M5) around every such pin.
The openings exist in those hidden obstructions only.
The parent sees a notch without any obstruction.

The notch test top (``make notch-top``) reads the released abstract, the
hand-off LEF, rather than an abstract of the placed layout.
It places a stand-in of exactly the notch's size in the notch of a parent, and
passes only when the placement check accepts it there and refuses it moved
1 um west or 1 um south into the L.

Pins
----

Signal pins sit on the tracks of their layer, inside the outline with one edge
on it.
Pins on vertical edges are on M4 (0.084 um deep, 0.024 um wide) and pins on
horizontal edges on M5 (0.024 um wide, 0.084 um deep).
Spans give the pin centres from the macro's origin, as written in the hand-off
abstract.
The pins are frozen with the outline and have not moved since release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 26 26 8 40

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``st_valid``, ``st_data``
     - West (x = 0)
     - M4
     - ``st_valid`` at y = 45.228, then bit 0 at 45.468 up to bit 31 at 53.388
   * - ``scan_out``
     - West
     - M4
     - Bit 0 at y = 53.676 up to bit 15 at 57.516
   * - ``scan_in``
     - West
     - M4
     - Bit 0 at y = 57.756 up to bit 15 at 61.596
   * - ``scan_en``
     - West
     - M4
     - y = 61.884
   * - ``clk``
     - West, middle
     - M4
     - y = 63.996
   * - ``rst_n``, ``bb_cfg``, ``bb_valid``
     - West
     - M4
     - y = 66.204, 66.684 and 67.116
   * - ``bb_data``
     - West
     - M4
     - Bit 127 at y = 67.596 up to bit 0 at 125.772
   * - ``am_peak_code``
     - East (x = 204.768), below the notch
     - M4
     - Bit 0 at y = 2.316 up to bit 47 at 30.684
   * - ``am_main_code``
     - East, below the notch
     - M4
     - Bit 0 at y = 33.276 up to bit 47 at 61.692
   * - ``pm_main_code``
     - Notch, south inner edge (y = 63.990)
     - M5
     - Bit 0 at x = 105.420 east to bit 47 at 201.756
   * - ``pm_peak_code``
     - Notch, west inner edge (x = 102.384)
     - M4
     - Bit 0 at y = 66.636 up to bit 47 at 125.340

No pin lies on the west edge beside the table row, on the north edge or on
the south edge.
The phase pins are reached from the notch, so the phase modulator's pins
should face the two inner edges.
The amplitude codes leave toward the amplifier row drivers east of the macro.
The supply pins are described under Power.

Clock and reset
---------------

``clk`` must be driven like a BUFx4_ASAP7_75t_L, and every other input like a
BUFx2_ASAP7_75t_L.
Every port budget (the interface document, section Timing at the ports)
counts from the mean clock arrival over all registers of the macro, and the
earliest change of an input and the hold requirement of an output are both
taken at that arrival, with minimum delays of 0.

The parent balances its clock to the mean arrival at the port registers, the
registers that take a data input or drive an output.
For release 4.2 that arrival is 348.0 ps at SS,
252.2 ps at TT and 198.1 ps at FF, the port
registers' mean of the interface table (run 4.2-D, section Clock insertion
delay below), the same as release 4.1's.
A parent balanced to release 4.1 therefore keeps its balance.
The table times the final netlist on sign-off's extraction, the parasitics
that the hand-off SPEF and Liberty views carry, so a parent that times the
macro through its views sees the same insertion.
The same table gives the mean over all registers, from which the budgets
count, and the parent allows for the difference between the two when it
applies the budgets.

A parent balanced to release 4.0 balanced its clock to that release's port
registers' mean in the same table (run release-4.0).
It keeps its balance where release 4.2's arrival lies within 5 ps of release
4.0's at every corner, the bound that the clock tree holds against release
3.2 (specification, section Clock tree targets), and otherwise balances its
clock again to release 4.2's arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 4.2 (ps)
     - Release 4.0 (ps)
     - Difference (ps)
   * - SS
     - 348.0
     - 350.3
     - -2.3
   * - TT
     - 252.2
     - 253.7
     - -1.5
   * - FF
     - 198.1
     - 199.2
     - -1.1

The clock report of the final layout (``make final-clocks``) reads the port
registers' mean at 345.9 ps at SS and 196.3 ps at FF.
It takes the same netlist, the same constraints with their 5% derates, the
same rule for the port registers and the same midpoint of the early and late rising arrival, but it times the netlist on
the flow's own extraction of the final layout (``build/pnr/7_eco.spef``,
which the ECO stage writes), where the interface table reads sign-off's
(``build/signoff_run/full/parasitics``).
Sign-off's reference register plays no part in either figure, because it
sets only the point from which the port budgets count.
Run on sign-off's extraction of run release-4.0, the clock report gives
exactly the interface table's means over the registers and over the port
registers at all three corners, so the difference lies wholly in the two
extractions of the clock nets:

.. code-block:: text

   make check-clocks CLOCKS_NETLIST=build/pnr/7_eco.v \
     CLOCKS_SPEF=build/signoff_run/full/parasitics/SS.spef CLOCKS_DIR=build/checks/clocks_signoff

Sign-off writes one extraction under the three corner names, so its SS file
serves every corner.
The clock report's figures judge the tree against its own targets
(specification, section Clock tree targets) and are not handed off.

The chain at the ``clk`` pin, chosen at the clock tree stage, sets the port
registers' mean arrival to release 3.2's at SS and FF whatever form the tree
builder gives the tree below it (specification, section Tree), so a parent
balanced to release 3.2 needs no new balance (section Earlier releases).
The chain moves every register alike, so it does not move the budgets.
The builder's own tree can still change its shape on small changes of its
input, and the chain absorbs that only in the port registers' mean, not in
their spread, which the clock report bounds at each corner (specification,
section Clock tree targets).

``rst_n`` is asserted asynchronously and must stay low across at least three
rising edges of ``clk``.
Its release is retimed inside the macro, and the first beat or packet that is
taken is the one at the sixth rising edge after ``rst_n`` rises.
The interface document (section Reset) gives what happens in between.

The fall of ``rst_n`` reaches ``st_valid`` through the set arc of the
synchronizer's last stage and the AND behind the status register, so
``st_valid`` falls within 155.4 ps at SS, 108.7 ps at TT and 83.0 ps at FF of
the fall at the pin (late delays with the 5% derate, reset assertion check of
run 4.2-D).
The Liberty views carry that path as an arc from ``rst_n`` to ``st_valid``.
The constraints bound every path from ``rst_n`` by one period, counted from
the mean clock arrival at which the input is taken to change.
Sign-off times that bound up to the synchronizer's pins, and the reset
assertion check (``make final-reset-assertion``) times it on to every register
and output behind the synchronizer, in both modes at SS, TT and FF, reading
the port delays as sign-off does, from the reference register's clock arrival.
OpenSTA given the hand-off SDC and told to time preset and clear arcs drops
that arrival from the output delay of ``st_valid`` under the bound, though not
from the input delay of ``rst_n``, and so reads ``rst_n`` to ``st_valid`` at
about 266 ps short at SS (run record Reset assertion, section The hand-off
tables).
The interface table below and the read-back of the views therefore time
``rst_n`` up to the synchronizer's pins, as sign-off does.

Scan
----

The macro holds 16 scan chains of SDFH flops, stitched along the clock tree's
leaves and balanced to within one flop.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
In release 4.2 the chains are 545 to 546 flops long, the
42 spare flops among them (the scan check of run 4.2-D).
The SRAMs and the three flops of the reset synchronizer are outside the
chains.
Each chain starts at a design flop and ends on one of the 16 flops nearest the
``scan_out`` pins at the west edge, none of them a spare flop, a flop that
drives another output or a flop that takes a synchronizer output, so that the
tail lies within a few um of its pin.
The chains can be traced in the hand-off netlist through the SI pins of the
scan flops.

The chains shift at a 10 ns period while ``scan_en`` is high.
``scan_en`` also opens every clock gate through its test enable, and it has
its own buffer tree inside the macro.
A bit driven on ``scan_in[k]`` before rising edge t reaches ``scan_out[k]``
after edge t + L - 1, where L is the chain's length.
The scan cells have only QN, so every flop inverts, and inverters between
flops add more.
A chain therefore delivers each bit inverted when its count of inversions is
odd, and that count differs from chain to chain.
The scan check of the final netlist (``make final-scan``) prints the length
and the inversion count of every chain and shifts at least 200 bits through
each.

``scan_out`` is not specified while ``scan_en`` is low.
The budget of ``scan_in`` and ``scan_out`` is 4 ns in shift mode.
In functional mode they are timed with the budgets of the baseband inputs and
status outputs, which share the west edge with them.
Shifting overwrites the control state of the macro, so leaving shift mode
needs a reset before the first beat.
Shifting can also write chain data into the SRAMs, which the reset does not
clear, so the tables must be loaded again before the first sample beat.

Power
-----

The supplies are VDD and VSS, with their pins on the M9 straps of the macro.
The straps are 1.6 um wide and run north to south, and the straps of each
rail are 5.4 um apart, with each VSS strap 2.7 um east of a VDD strap.
The first VDD strap lies at the west edge (x from 1.24 to 2.84 um).
Straps that lie wholly west of the notch run the full height of the
northwest arm, and the others stop 1 um below the notch.
Below M9 the grid holds M8, M6 and M5 straps over the M1 and M2 rails, with
the M5 straps 5.4 um apart (the specification, section Power grid).

The drop of each rail is analysed with the parent's grid crossing the macro
in rows 43.2 um apart, the same rows over the whole L, and reaching every M9
strap of both rails where a row crosses it.
The rows lie at y = 19.451, 62.651 and 105.851 um from the macro's origin, so
that no point of a strap is more than 21.6 um from a feed.
``make feed-points`` places the rows from the straps of the routed layout and
writes the feed points that sign-off reads.

The only layer above M9 in the ASAP7 technology LEF is Pad, a horizontal
layer reached through V9.
The parent's rows must therefore be a VDD and a VSS strap on Pad at each row,
with V9 cuts on every M9 strap of their own rail.
The abstract leaves V9 and Pad free of obstructions for these rows.

The drop budget is 2.5% of 0.70 V (17.5 mV) per rail, from the parent's supply
to the cells, and the macro shares it with the levels above it.
Sign-off measured the drop from the feed points to the cells under the rule
above, with each SRAM at its Liberty power plus the allowance of the locked
limits:

.. list-table::
   :header-rows: 1

   * - Rail
     - Releases 4.1 and 4.2
     - Release 4.0
     - Releases 3.1 and 3.2
     - Release 3.0
     - Release 2.0, 1228.8 MHz
   * - VDD
     - 8.7 mV (1.24%)
     - 11.0 mV (1.57%)
     - 11.1 mV (1.58%)
     - 12.2 mV (1.74%)
     - 13.1 mV (1.87%)
   * - VSS
     - 9.8 mV (1.39%)
     - 11.7 mV (1.68%)
     - 12.0 mV (1.71%)
     - 13.2 mV (1.88%)
     - 13.9 mV (1.98%)

The macro keeps its own drop at 2.0% or less on each rail, so the parent
keeps at least 0.5% of the budget for its grid from the supply to the feed
points.
Each rail carries the block's whole current in the full-load workload, at the
typical corner:

.. list-table::
   :header-rows: 1

   * - Current per rail
     - Releases 4.1 and 4.2
     - Release 4.0
     - Releases 3.1 and 3.2
     - Release 3.0
     - Release 2.0
   * - Standard cells
     - 38.0 mA (26.602 mW)
     - 38.4 mA (26.88 mW)
     - 37.7 mA (26.42 mW)
     - 37.6 mA (26.34 mW)
     - 30.2 mA (21.12 mW)
   * - SRAMs, Liberty power and allowance
     - 74.3 mA (52.01 mW)
     - 74.3 mA (52.01 mW)
     - 74.3 mA (52.03 mW)
     - 74.3 mA (52.03 mW)
     - 62.2 mA (43.51 mW)
   * - Block
     - 112.3 mA (78.62 mW)
     - 112.7 mA (78.89 mW)
     - 112.1 mA (78.44 mW)
     - 111.9 mA (78.36 mW)
     - 92.3 mA (64.62 mW)

The figures are sign-off's power at 0.70 V, from runs 4.1-L and 4.2-D (the
same to the last figure given), release-4.0,
3.1-F, 3.0-C and 2.0-R.

A parent whose feed is sparser, or does not reach every strap along those
rows, must run the drop analysis of the macro again.
With one feed point in the middle of each strap, a copy of the analysis read
about 3.0% on VDD and 3.4% on VSS, a figure that no sign-off run confirmed
(run record Static IR drop).

SRAM views
----------

fakeram_256x64 has a typical view only.
Sign-off and the constraints derate its access, setup and hold by 10% at every
corner, and its power is taken from the same view.
Every timing and power figure that rests on the SRAMs is therefore an
estimate.

Timing for the parent
---------------------

The run record Interface timing gives the slack of every interface of the
final layout (baseband, status, amplitude and phase codes, scan, reset and
register to register) in functional and shift mode, setup at SS and hold at
FF, from the project's own timer on sign-off's extraction and from sign-off
itself.
It also gives the clock arrival at the registers and at the port registers at
every corner, which is the arrival that the parent balances to (section Clock
and reset).
``make handoff-interface`` generates it from the final layout and the last
sign-off run, so it holds the figures of the layout that was handed off.
The record follows here as generated, its sections standing as sections of
these notes.

.. include:: ../runs/interface_timing.rst
   :start-line: 4

Power for the parent
--------------------

The run record Power of the top gives the power of one instance and of the
four instances of the transceiver in the three workloads of the
specification (section Power workloads), standard cells and SRAMs apart,
with and without sign-off's SRAM allowance, and the leakage at each corner.
``make handoff-power`` generates it from the power check of the final layout.
Its SRAM figures rest on the typical view and are estimates.
The record follows here as generated.

.. include:: ../runs/top_power.rst
   :start-line: 4

Earlier releases
----------------

Every release has the same ports, signal pins, outline and feed rows, so a
parent moves from one release to another with new views and the changes
below.
A parent built on an older release takes the changes of every row above its
own as well.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - From release
     - To move to release 4.2
   * - 4.1
     - New views alone. The clock tree and the port registers' mean arrival
       are release 4.1's, and the Liberty views gain the arc from ``rst_n``
       to ``st_valid`` (section Clock and reset).
   * - 4.0
     - New views, and the clock balanced again only where release 4.2's port
       registers' mean arrival differs from release 4.0's by more than 5 ps
       (section Clock and reset). ERROR and ID read as in release 4.0.
   * - 3.2
     - New views alone. The port registers' mean arrival in release 3.2's
       interface table (run release-3.2) lies within 1.3 ps of release
       4.0's at SS and FF, and ERROR and ID read as in release 3.2.
   * - 3.1
     - New views. ERROR bit 6 (PEAK_SEEN) and ID revision 3 are new (the
       interface document, section Peak monitor). The port registers' mean
       arrival in release 3.1's interface table (run release-3.1) lies
       within 1.3 ps of release 4.0's at SS and FF.
   * - 3.0
     - New views, and the clock balanced again. In release 3.1 the tree
       builder put one more buffer at the root of the tree, and the port
       registers' mean arrival moved 46 ps later than release 3.0's at SS
       (run record Release 3.1 targets and views, section Clock arrival of
       release 3.1), where releases 3.2 and 4.0 keep it.
   * - 2.0
     - New timing views, a clock of 678.16 ps and the supply current of
       section Power, on the same feed rows. The port budgets stay in
       picoseconds, so the parent's constraints stand but for the clock
       period. Release 3.0's abstract differs only in its M9 supply straps,
       twice as many (release 2.0: 10.8 um apart, each VSS strap 2.6 um east
       of a VDD strap).
   * - 1.0, 1.1
     - As from release 2.0. Release 1.1 added ERROR bits 5:4 and ID revision
       2 (the interface document, section Clip monitor).

Release 3.0 handed off one extraction under three corner names
(``okabena_dtx_SS.spef``, ``okabena_dtx_TT.spef`` and ``okabena_dtx_FF.spef``,
identical byte for byte), and a parent that read those files reads
``okabena_dtx.spef`` in their place.
Releases 3.1 and 3.2 ended chains up to 62 um from their ``scan_out`` pins,
chain 8 on the unused spare flop ``spare_18_flop_0``, and their chains are
544 and 545 flops long (541 and 542 in release 3.0).
Each release's views come from the commit that the release notes name for
its hand-off (section Rebuild and hand-off).
