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

``make views`` writes the hand-off views of the final layout, after the ECO,
into ``build/handoff``.

.. list-table::
   :header-rows: 1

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
     - Parasitics extracted from the routed design
   * - Abstract LEF
     - ``okabena_dtx.lef``
     - L-shaped outline as overlap geometry, pins, obstructions cut to the L
   * - Liberty
     - ``okabena_dtx_SS.lib``, ``okabena_dtx_TT.lib``, ``okabena_dtx_FF.lib``
     - One timing view per corner, each written in a session of its own
   * - SDC
     - ``okabena_dtx.func.sdc``, ``okabena_dtx.shift.sdc``
     - The functional and scan-shift constraints

The timing views are written in functional mode from the extracted
parasitics with the clock propagated, so their clock-to-output arcs include
the macro's insertion delay.
They are written without the drivers of the constraints, because the writer
would count the clock driver into every arc, and the parent times ``clk``
with its own driver.
``scan_en`` is held at 0 there and has no arc, so scan shift is timed with
the shift constraints.
The target reads the abstract and the timing views back, and fails unless
every port of the RTL is present with its direction and the clock-to-output
and minimum period fall from SS to TT to FF.
The ``abstract`` target writes the same abstract from the placed layout for
the notch test.

Outline and notch
-----------------

The macro is an L.
Its bounding box is 1.6 times as wide as it is tall, and the notch at the
northeast corner, half the box in each direction, is kept free for the phase
modulator's hard macro.
No cell, wire, grid shape or obstruction of the macro lies in the notch.
The abstract LEF marks the L with an OVERLAP layer.
The ASAP7 technology LEF shipped with the platform has that layer commented
out, so the parent must define it in its own technology LEF, as the notch test
top does with a run-time copy.

The phase codes leave on the notch's two inner edges (``pm_main_code`` on the
south inner edge, ``pm_peak_code`` on the west inner edge), so the phase
modulator's pins should face them.
The amplitude codes leave on the east edge below the notch, main above
peaking, toward the amplifier row drivers.

Clock and reset
---------------

``clk`` enters in the middle of the west edge and must be driven like a
BUFx4_ASAP7_75t_L.
Every port budget counts from the mean clock arrival at the macro's port
registers, so the parent must balance its clock to that arrival.
The insertion delay at each corner is given by the clock report of the routed
macro.
``rst_n`` is asynchronous, must stay low for at least three clock edges, and
the first beat is taken at the sixth rising edge after it rises.
Scan shift runs at 10 ns with ``scan_en`` high, and leaving shift mode needs a
reset.

Power
-----

The supplies are VDD and VSS, with their pins on the M9 straps of the macro
(1.6 um wide, each rail at a 10.8 um pitch, running north to south).
The static drop of each rail is analysed with the parent's grid crossing the
macro in rows 43.2 um apart, the same rows over the whole L, and reaching
every M9 strap of both rails where a row crosses it.
The rows lie at y = 19.45 + 43.2 k um from the macro's origin, so that no
point of a strap is more than 21.6 um from a feed.
Each SRAM is taken at its Liberty power plus 2.0 mW, about 4.7 mW, in that
analysis.
A parent whose feed is sparser, or does not reach every strap along those
rows, must run the drop analysis again, because the macro's budget of 2.5% is
shared with the levels above it.

SRAM views
----------

fakeram_256x64 has a typical view only.
Sign-off derates it by 10% at every corner, and every timing and power figure
that rests on it is an estimate.
