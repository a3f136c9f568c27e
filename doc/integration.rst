Integration notes
=================

Okabena-DTX is delivered as a hard macro for one transmit chain.
Four instances serve the four chains of the transceiver.
This document gives what the parent level needs to place, connect, time and
power the macro.
The port behaviour is in the interface document, and the sizes and their
derivation in the specification (section Floorplan).

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/handoff``.
On a checkout of the commit that the release notes (section Rebuild and
hand-off) name for a release's hand-off, they are that release's views.
Releases 1.0 to 3.0 have the same ports, signal pins and outline, and the
abstract of release 3.0 differs only in its M9 supply straps, twice as many.
Release 1.1 added ERROR bits 5:4 and the ID revision 2 (interface document,
section Clip monitor), so a parent built on release 1.0 takes a later release
with new timing views and no other change.
Release 3.0 runs the same function at 1474.56 MHz. A parent built on release
2.0 takes it with its new timing views, a clock of 678.16 ps and the supply
current of section Power, on the same feed rows.
Release 3.1 is release 3.0 with spare cells inside the core, with the same
ports, pins, outline and clock, so a parent built on release 3.0 takes it with
its new views and its clock balanced to the new arrival at the port registers
(section Clock and reset).
Release 3.2 is release 3.1 with revision 3 made in metal only: ERROR reads
PEAK_SEEN in bit 6 and ID reads revision 3 (interface document, section Peak
monitor), and the ports, pins, outline, cells and clock tree are release
3.1's, so a parent built on release 3.1 takes it with its new views alone.
The clock report of the fixed layout gives the port registers' mean arrival
of release 3.1 at every corner, and their latest within 0.1 ps (run record
Release 3.2 metal-only fix).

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
     - One timing view per corner, each written in a session of its own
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
Release 3.0 handed off the same extraction under three corner names
(``okabena_dtx_SS.spef``, ``okabena_dtx_TT.spef`` and ``okabena_dtx_FF.spef``,
identical byte for byte), and a parent that read those files reads
``okabena_dtx.spef`` in their place.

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
The reference register of each corner, the mean over all registers that the
budgets count from and the mean at the port registers that the parent balances
to are in the run record Interface timing (section Clock insertion delay).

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
The outline is frozen with the RTL (the specification, section RTL freeze).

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
Spans give the pin centres from the macro's origin, as written in the abstract
of the final layout of run signoff-3.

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
The parent balances its clock to the mean arrival at the port registers, a
few ps earlier (release 3.1 at SS: 349.0 ps at the port registers against
353.8 ps over all registers), and must allow for that difference when it
applies the budgets.
Both means and the spread of the port registers at each corner are in the run
record Interface timing (section Clock insertion delay).
In release 3.1 the port registers' arrival is 46 ps later than in release 3.0,
so a parent balanced to release 3.0 must balance its clock again.

In release 3.1 the port registers' mean arrival moved to 349.0 ps at SS, 46 ps
later than in release 3.0, because the tree builder put one more buffer at
the root of the tree, a choice that small changes of its input flipped
(release notes, section Clock arrival of release 3.1).
Release 3.2 kept that arrival.
From release 4.0 a chain at the ``clk`` pin, chosen at the clock tree stage,
sets the port registers' mean arrival to release 3.2's at SS and at FF
whatever form the tree builder gives the tree below it (specification, section
Clock tree targets), so that a parent balanced to release 3.2 needs no new
balance.
In release 4.0 the port registers' mean arrival is 350.3 ps at SS and 199.2 ps
at FF (release 3.2: 349.0 and 199.0 ps), and the mean over all registers,
which the budgets count from, 350.0 and 199.3 ps in sign-off's reading; the
reference register of each corner is named in the run record Interface timing.
The chain moves every register alike, so it does not move the budgets.
The builder's own tree can still change its shape on small changes of its
input, and the chain absorbs that only in the port registers' mean, not in
their spread, which the clock report bounds at 20 ps at SS.

``rst_n`` is asserted asynchronously and must stay low across at least three
rising edges of ``clk``.
Its release is retimed inside the macro, and the first beat or packet that is
taken is the one at the sixth rising edge after ``rst_n`` rises.
The interface document (section Reset) gives what happens in between.

Scan
----

The macro holds 16 scan chains of SDFH flops, stitched along the clock tree's leaves and
balanced to within one flop.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
The chains are 544 and 545 flops long in release 3.1, the 42 spare flops among them (run 3.1-F), and 541 and 542 in release 3.0 (run 3.0-C; 540 and 541 at run signoff-3, run record Scan chains after the clock tree).
The SRAMs and the three flops of the reset synchronizer are outside the
chains.
Each chain ends on one of the 16 flops nearest the ``scan_out`` pins at the
west edge, none of them a spare flop, a flop that drives another output or a
flop that takes a synchronizer output, so that the tail lies within a few um
of its pin (release 3.1 ended chains up to 62 um from their pins, chain 8 on
the unused spare flop ``spare_18_flop_0``).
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

Power
-----

The supplies are VDD and VSS, with their pins on the M9 straps of the macro.
The straps are 1.6 um wide and run north to south, and the straps of each
rail are 5.4 um apart, with each VSS strap 2.7 um east of a VDD strap
(release 2.0: 10.8 um apart, 2.6 um east).
The first VDD strap lies at the west edge (x from 1.24 to 2.84 um).
Straps that lie wholly west of the notch run the full height of the
northwest arm, and the others stop 1 um below the notch.
Below M9 the grid holds M8 and sparse M5 and M6 straps over the M1 and M2
rails (the specification, section Power grid).

The drop of each rail is analysed with the parent's grid crossing the macro
in rows 43.2 um apart, the same rows over the whole L, and reaching every M9
strap of both rails where a row crosses it.
For the final layouts of run signoff-3 and run 3.0-C the rows lie at y = 19.451, 62.651 and 105.851 um from
the macro's origin, so that no point of a strap is more than 21.6 um from a
feed.
``make feed-points`` places the rows from the straps of the routed layout and
writes the feed points that sign-off reads.

The only layer above M9 in the ASAP7 technology LEF is Pad, a horizontal
layer reached through V9.
The parent's rows must therefore be a VDD and a VSS strap on Pad at each row,
with V9 cuts on every M9 strap of their own rail.
The abstract leaves V9 and Pad free of obstructions for these rows.

The drop budget is 2.5% of 0.70 V (17.5 mV) per rail, from the parent's supply
to the cells, and the macro shares it with the levels above it.
The drop from the feed points to the cells was measured by sign-off under the
rule above, with each SRAM at its Liberty power plus 2.4 mW (2.0 mW at
release 2.0's clock):

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 3.1, 1474.56 MHz
     - Release 3.0, 1474.56 MHz
     - Release 2.0, 1228.8 MHz
   * - VDD
     - 11.1 mV (1.58%)
     - 12.2 mV (1.74%)
     - 13.1 mV (1.87%)
   * - VSS
     - 12.0 mV (1.71%)
     - 13.2 mV (1.88%)
     - 13.9 mV (1.98%)

Releases 3.0 and 3.1 keep its own drop at 2.0% or less on each rail, so the parent
keeps at least 0.5% of the budget for its grid from the supply to the feed
points, at the same feed rows as release 2.0.
Each rail carries the block's whole current in the full-load workload, at the
typical corner:

.. list-table::
   :header-rows: 1

   * - Current per rail
     - Release 3.1
     - Release 3.0
     - Release 2.0
   * - Standard cells
     - 37.7 mA (26.42 mW)
     - 37.6 mA (26.34 mW)
     - 30.2 mA (21.12 mW)
   * - SRAMs, Liberty power and allowance
     - 74.3 mA (52.03 mW)
     - 74.3 mA (52.03 mW)
     - 62.2 mA (43.51 mW)
   * - Block
     - 112.1 mA (78.44 mW)
     - 111.9 mA (78.36 mW)
     - 92.3 mA (64.62 mW)

The figures are sign-off's power at 0.70 V, from runs 3.1-F, 3.0-C and 2.0-R.

What remains of 2.5% on each rail is left for the parent's grid from its
supply to the feed points.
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
every corner.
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
