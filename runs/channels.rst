Table channel mouths
====================

The eight tables stand in four pairs along the south edge, each pair facing a
12 um channel across its pin edges.
Over the SRAMs M1 to M4 are blocked, so every net that leaves a channel
sideways, or crosses the row from one channel to another, runs on M6, the only
horizontal signal layer left there.
Release 3.1's global routes filled M6 at the foot of the row, and the router
put its tightest areas there:

.. code-block:: text

   [INFO GRT-9011] Tightest area (31.9, 0.0) (34.2, 2.3) um: 109% of what detailed routing can fill; 1.0% of the die is above 100%.
   [INFO GRT-9011] Tightest area (145.9, 0.0) (148.2, 2.3) um: 110% of what detailed routing can fill; 1.1% of the die is above 100%.

The first line is the route stage's first global route, the second its last,
after the repairs.
With the release 4.0 netlist and the flow before the fix, the first global
route once overflowed at the same place and stopped the route stage:

.. code-block:: text

   global route overflow: capacity:7 usage:8 at (152.7600, 3.4200) - (153.3300, 3.9900) on Layer -

After the later change of the spare siting it routes, but with the tightest
area at 108% (29.6, 0.0) and 1.3% of the die above 100%.

Mouths and the check
--------------------

The nets of a pair's pins leave the channel across the pin edges, over the two
tables.
The mouth of a channel is therefore the area of those two tables, from each
pin edge to the table's far edge, and from the core's south edge to the top of
the tables' halo (43.62 um).
The four mouths cover the whole table row apart from the channels themselves.

``make check-channel-mouths`` reads the GCell map that the router saves with
the route stage's last global route (``4_groute.odb``) and the route guides of
the same route.
For each GCell and layer the map gives the tracks and the usage, which counts
the wires and the tracks that the router withholds for blockages and for the
layer adjustment.
A GCell is full when its usage reaches its tracks while a wire uses it, that
is, when no track is left.
The router never goes beyond that in a route without overflow, so the check
fails at 100% rather than above it.
A GCell in which blockages (an SRAM, a grid strap, a via stack) take more than
half of the tracks is not judged on that layer, because the few tracks left
there are pin access or a wire past the shape.
The check fails if any judged GCell of a mouth is full on any layer, and also
when the map, the guides, the SRAM pairs or a layer are missing.
``MOUTH_DB`` takes another global-routed database, and the script's
``--channels`` judges the channels between the pin edges as well.

On a copy of release 3.1's ``4_groute.odb`` the check fails:

.. code-block:: text

   mouth      layer   judged  blocked   worst  full
   channel 2  M5        3897      587     75%     0
   channel 2  M6        4130      354    100%   530
   channel 2  M7        4372      112     89%     0
   channel 3  M6        4130      354    100%   361
   full: channel 0 M6 (29.07, 1.71) to (29.64, 2.28) um, usage 9 of 9 with 7 wires
   channel mouths: FAIL, 1271 full GCells in the mouths

It also fails on a database without a global route (``3_cts.odb``), on a map
without M6, on an empty guide file, on a map without the SRAMs, and on the
fixed map with one M6 GCell over table 5 raised to its tracks:

.. code-block:: text

   full: channel 2 M6 (134.52, 29.64) to (135.09, 30.21) um, usage 9 of 9 with 4 wires
   channel mouths: FAIL, 1 full GCells in the mouths

Cause
-----

All 1,271 full GCells of release 3.1's last global route are on M6, between
0.57 and 10.26 um above the die's south edge.
168 of them lie in the GCell row from 0.57 to 1.14 um, which the grid's lowest
M6 pair (1.04 to 1.71 um) shares.
The 194 nets through them are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
   * - Table pin access (read data to capture registers and interpolators in another channel)
     - 84
   * - Readback multiplexer (capture registers to ``config_unit.read_data``)
     - 80
   * - Table logic between channels (interpolation and phase correction)
     - 12
   * - Configuration select (``status_lane``, ``status_half``, ``status_branch``)
     - 9
   * - Scan enable
     - 5
   * - Clock
     - 4
   * - Feed-throughs with no pin in the table row
     - 0

The placement explains both large groups.
The capture registers (``read_data`` of each table, 448 flops) sat near the
read pins at the foot, at a median of 7.3 um, and 79 of them outside their own
channel.
The logic of the eastmost channel (main tables 2 and 3) slid west toward the
phase sums, with 59 of its 112 capture registers and 22 of its 24 phase
correction registers in channels 2 and 1.
The configuration unit's read register, the root of the readback multiplexer,
sat at the foot of channel 0 (median 3.1 um), so the multiplexer ran along the
foot of the row from channel 3 to channel 0.
Over the tables between channels 2 and 3, 110 nets crossed on M6 below
10.8 um (67 table pin nets, 23 of the readback multiplexer).

The grid takes 11 tracks at the foot, but moving the M6 pairs was no remedy.
With an offset of 3.2 um instead of 0.5 um the grid lost its joins to the
SRAMs and 2,996 cells (``PDN-0179``), and the full GCells reached 10 um, well
above the pair.

Fix
---

The place stage (``flow/place.tcl``) now holds the logic at each pair's pins
in the pair's channel through the first and the incremental global placement:
the capture, interpolation, amplitude, phase correction and write data
registers of its two tables, with the logic in front of them.
The capture registers are held between a quarter and half of the channel's
height (11.04 to 21.54 um), and ``config_unit.read_data`` in the same band of
channel 0, so that the readback multiplexer crosses the tables there, where M6
is free.
Each table's address side (address, enables and the activity pipeline) is fed
from the split and stays free.
The regions are dropped after the incremental placement, before the spare
groups are sited.
The grid, the SRAM placement and the outline are unchanged.

On the release 3.1 netlist the capture registers now sit at a median of
16.5 um, all in their own channel, and the configuration read register at
13.0 um.
Over the tables between channels 2 and 3, 39 nets cross on M6 below 10.8 um
(29 of the readback multiplexer, none to table pins).

The tries on the release 3.1 netlist, judged on the last global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Full mouth GCells
     - Worst slack
     - Outcome
   * - none (release 3.1)
     - 1,271 (M6, 0.6 to 10.3 um)
     - +22.9 ps
     -
   * - every table register held in its channel, first placement only
     - 965 (M6, 0.6 to 5.1 um)
     - +17.3 ps
     - the readback multiplexer stayed at the foot
   * - capture registers in the upper half, read register above the westmost table, first placement only
     - 317 (M6 and M2, 37.6 to 43.3 um)
     - +11.5 ps
     - the crossing moved to the top edge of the row
   * - capture registers in the middle third, first placement only
     - 448 (M6, 0.6 to 2.9 um)
     - +8.9 ps
     - the incremental placement took them back to the foot (median 10.8 um)
   * - middle third, held through both placements
     - 23 (M6 and M7, 32.5 to 43.3 um)
     - +14.2 ps
     -
   * - as above, read register above the westmost table
     - 150
     - -13.0 ps
     - dropped for timing
   * - a quarter to half, every table register held
     - 61 (M6 and M7, 21.7 to 42.8 um)
     - +21.1 ps
     - the address side crowded the top edge over the main tables
   * - a quarter to half, address side free (the fix)
     - 0
     - +20.9 ps
     -

Figures
-------

The route stage's two global routes, at SS for setup and FF for hold, on the
flow of this record's commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Fix, release 3.1 netlist
     - Release 4.0 netlist, before the fix
     - Fix, release 4.0 netlist
   * - Full mouth GCells, first global route
     - 1,207
     - 0
     - 1,461
     - 0
   * - Full mouth GCells, last global route
     - 1,271
     - 0
     - 1,414
     - 0
   * - Worst M6 usage in the mouths, last global route
     - 100%
     - 89%
     - 100%
     - 89%
   * - Tightest area of the router, last global route
     - 110% at (145.9, 0.0)
     - 98% at (145.9, 49.0)
     - 108% at (29.6, 0.0)
     - 101% at (117.4, 61.6)
   * - Share of the die above 100%
     - 1.1%
     - 0.0%
     - 1.3%
     - 0.0%
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - WNS and TNS, first global route
     - -40.6 ps, -89.5 ps
     - +15.4 ps, 0
     - -43.4 ps, -71.6 ps
     - +19.6 ps, 0
   * - WNS and TNS, last global route
     - +22.9 ps, 0
     - +17.1 ps, 0
     - +11.0 ps, 0
     - +19.7 ps, 0
   * - Hold, last global route
     - +7.1 ps
     - +7.5 ps
     - +7.4 ps
     - +7.5 ps

The release 3.1 column comes from release 3.1's own ``3_cts.odb``, routed again
with the route stage's commands, which reproduces its log.
The fix gains 56 ps and 63 ps at the first global route and loses 5.8 ps
against release 3.1 at the last, on the same netlist, and gains 8.7 ps on the
release 4.0 netlist.
Placement seeds move these figures by that much: with the seed at 2 and the
spare siting before its last change, the fix on the release 4.0 netlist left
no full mouth GCell where the flow before it left 984, and ended at +7.2 ps
against +12.5 ps.

The release 4.0 column of the fix needs the spare groups paired by an exact
matching (section Open).
With that, the route stage's detailed route ended with 0 violations and
``make check-floorplan`` passed its 12 checks, with 42 groups and pairs at
most 32.0 um apart.

The tries of section Fix ran before the last change of the spare siting.
That change moves the spare groups, and with them the clock tree and the
repairs, so the slacks of the tries differ from those above by a few
picoseconds; the fix itself is the same.

The pictures show the GCell usage over the table row, M6 above and the worst
judged layer below, from green through red to full in magenta, with the
tables in white and the mouths in cyan (``make check-channel-mouths``, which
writes ``mouths.png``, on release 3.1's ``4_groute.odb`` and on the fix with
the release 3.1 netlist).

.. image:: channels_before.png

.. image:: channels_after.png

Open
----

- On the release 4.0 netlist the fixed placement stops the place stage at the
  spare siting:

  .. code-block:: text

     spare_sites: 47 groups from the greedy cover, 41 after 30 rounds
     spare_sites: one group added for an even count
     spare_sites: a pair of groups is 73.2 um apart, over 50 um

  The long pair lies in the northwest arm, (28.0, 116.4) to (98.0, 119.6) um.
  The same 42 group centres admit a perfect matching with every pair within
  40 um, which the nearest-neighbour pairing with swaps in
  ``scripts/spare_sites.py`` does not find.
  A copy that pairs the groups by an exact matching of least squared length
  under the smallest bound that leaves no group alone gave the release 4.0
  column above; that script belongs to the spare groups and is not changed
  here.

- Inside the channels, between the pin edges, the fix leaves 30 full GCells
  on the release 3.1 netlist (``--channels``), 4 on M3 and 26 on M7, where
  release 3.1 had 21, 19 of them on M6.
  They sit in the columns of the M5 straps' vias and at the M6 to M9 stacks,
  with 9 or 10 wires on M3 and 4 or 5 on M7; the detailed route of the
  release 4.0 netlist ended with no violation.
- The router's tightest area now lies in the band above the row, at 98% over
  the main pairs (145.9, 49.0) um on the release 3.1 netlist and 101% near
  the notch corner (117.4, 61.6) um on release 4.0's, and reached 108% at
  (122.0, 62.7) um with seed 2.
  These lie outside the mouths and are not judged.
- The GCells that blockages fill to more than half are not judged, so a mouth
  GCell filled mostly by a strap with one or two wires passes.
- Neither the drop analysis nor sign-off ran on a layout with the fix.
  The grid is unchanged, but the channels now hold all of their pin-side logic
  and the capture registers higher up, and the drop analysis has to confirm
  the current along them.
