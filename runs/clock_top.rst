Clock top
=========

Release 4.0 replaces the top of the clock tree, which the tree builder chose
for itself in every earlier release, by a fixed trunk of placed buffers from
the west ``clk`` pin to one head for each region of the floorplan
(specification, section Clock tree targets).
In release 3.1 the builder's root drove a single BUFx4f, the port registers'
mean arrival moved from 302.8 to 349.0 ps at SS, and trees built again on the
same placement came out up to 40 ps apart (release notes, section Clock
arrival of release 3.1).
This record gives the runs that set the trunk, the tree of release 4.0's
placement against release 3.1's, and the stability runs.

Every run here is the clock tree stage (``flow/cts.tcl``) on main's placement of
release 4.0's revision 3 netlist (``build/pnr/2_place.odb``, 11:05 UTC),
followed by ``flow/route.tcl`` and ``flow/final.tcl`` where a routed figure is
given, and the clock report on the final netlist and its extraction.
Figures at the clock tree stage come from ``scripts/clock_stability.tcl``,
which reads the stage's database with parasitics estimated from placement.

Cause and fix
-------------

With ``-clk_nets`` the builder builds only the nets it is given, and leaves the
branches behind the clock gates unbalanced against each other.
Given every gated net and the head nets in one call (on release 3.1's
placement, with a first trunk), it built the heads first, and the port
registers spread from 254 to 415 ps at SS.
Built one gate depth at a time from the deepest gates up (34, 262 and 46 nets)
and the heads last, each build sees the delay behind the gates below it, and
the spread within a region fell to 20 to 55 ps.

Three settings of the builder had to change for the trunk to hold.
It timed the data paths and delayed whole trees to spare hold cells, which
moved the phase region by 67 ps on a change of the delay stages of the other
heads, so every build goes by skew alone, an option that the router's hooks give.
It took the largest buffer it was allowed, and with ``-clk_nets`` it ignored
the list it was given and took BUFx12f of the SLVT library for 1,298 of 1,441
buffers, so every buffer other than BUFx4f and BUFx6f (LVT) is barred
while it builds.
The SLVT tree was also too fast at FF for its SS figures: its regions ran at
1.65 times the FF latency at SS, against 1.76 for release 3.1's tree, and
with LVT cells the ratio came back to 1.72 to 1.75.

The trunk sets each region's start, and the delay stages were counted from the
trees below the heads, which take 185 ps (west), 206 ps (arm), 202 ps (phase),
249 ps (tables) and 265 ps (east) at SS.
The east head first stood in the east column and took the clock through the
hub and a relay, and its region came 26 ps after the others.
Moved to the band between the notch and the end of the table row, where the
gates of both amplitude lines and the egress meet, and fed by a relay of its
own from the root, it came 12 ps before them, and the root's net lost the
150 um wire that had slowed every other head by 14 ps at SS.
An east delay stage added 23 ps, too much, so the east head has none.

The trunk as built (``build/pnr/6_final.odb``, lower left corner in um):

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place
     - Driven by
   * - ``clock_trunk_root``
     - BUFx16f
     - 0.65, 63.99
     - ``clk``
   * - ``clock_trunk_hub``
     - BUFx16f
     - 60.91, 62.10
     - root
   * - ``clock_trunk_relay``
     - BUFx16f
     - 70.25, 53.73
     - root
   * - ``clock_trunk_east``
     - BUFx12f
     - 142.45, 53.73
     - relay
   * - ``clock_trunk_west``
     - BUFx12f
     - 14.63, 59.94
     - hub, through 5 BUFx4f
   * - ``clock_trunk_arm``
     - BUFx12f
     - 40.50, 95.85
     - hub, through 4 BUFx4f
   * - ``clock_trunk_phase``
     - BUFx12f
     - 81.16, 68.04
     - hub, through 5 BUFx4f
   * - ``clock_trunk_tables``
     - BUFx12f
     - 71.17, 43.74
     - hub, through 2 BUFx4f

The heads take 156 (west), 94 (arm), 50 (phase), 10 (tables) and 8 (east)
sinks of ``clk``, and 761, 1,758, 1,425, 1,408 and 3,317 flops through their
gates.

Spare gates
-----------

Release 3.1's 21 spare gates hung on ``clk`` and took 17 buffers of their own.
On a leaf of ungated registers, the first hookup tried, the spare flops came
40 to 60 ps after the leaf's registers, which is the ICGx1's delay into its
pair of flops, and the wire to a gate 50 um away held the leaf's own
registers back by up to 30 ps.
The east column has almost no ungated registers, and with the gates on the
nets above the leaves the nearest net there took eight of them, and the spare
flops reached 464 ps at SS.

Each gate now takes a net of the tree with no gate above it, within 80 um and
at most two gates on a net.
Each hookup, on a net or through a BUFx4f tap at it, is ranked by the net's
arrival plus 45 ps for the gate, 0.4 ps/um of wire and 20 ps for a tap, and
the eight that come nearest the registers' mean are tried.
The one kept brings the gate's flops nearest the mean at SS, counting twice
what it delays the net's own sinks and 20 ps for a tap.
The gates with the fewest nets in reach choose first.
Of 20 gates, 9 hang on a net and 11 on a tap.
A limit of 3 ps on what a hookup may delay the net's own sinks took 19 taps,
more than release 3.1's 17 buffers, and was dropped.

Figures
-------

The routed layout is run 4.0-CT: the stage as committed, routed with the
global route's overflow allowed, because ``flow/route.tcl`` stops at one gcell
over capacity at (152.76, 3.99) um, the foot of the fourth table channel.
Main's own route of the builder's tree stopped at the same channel foot, at
(152.76, 3.42) um.
The detailed route ended with no markers.
Release 3.1 is run 3.1-F's final netlist in the same report.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock report, func
     - Target
     - Release 3.1
     - Run 4.0-CT
   * - Port registers' mean, SS
     - 347.0 +/- 5 ps
     - 347.0 ps
     - 347.6 ps
   * - Port registers' mean, FF
     - 197.2 +/- 5 ps
     - 197.2 ps
     - 200.8 ps
   * - Mean insertion, SS / TT / FF
     - 370 / 280 / 230 ps
     - 353.1 / 254.5 / 198.7 ps
     - 350.8 / 255.7 / 201.7 ps
   * - Skew over the registers, SS / TT / FF
     - 80 / 60 / 50 ps
     - 48.6 / 29.5 / 23.1 ps
     - 64.2 / 45.3 / 34.5 ps
   * - Port registers from their mean, SS / TT / FF
     - 20 / 15 / 15 ps
     - 21.5 / 16.1 / 14.0 ps
     - 22.7 / 16.9 / 13.5 ps
   * - SRAM clock advance, least, SS / FF
     - FF 20 ps
     - 49.4 / 25.8 ps
     - 76.0 / 40.3 ps
   * - SRAM clock advance, main and peak tables, SS
     -
     - 97 to 107, 49 to 54 ps
     - 83 to 97, 76 to 87 ps
   * - Spare flops, SS
     -
     - 330.2 to 360.5 ps
     - 324.9 to 378.1 ps
   * - Clock cells that serve spare gates alone
     - fewer than 17
     - 17
     - 11
   * - Clock buffers
     -
     - 1,320
     - 1,620

Every mode and corner passes the clock report's own limits
(``make check-clocks``, 216 figures):

.. code-block:: text

   mode   corner    latency     skew port_offset   from_flops sram_advance     slew verdict
   func   SS          350.8     64.2        22.7         25.8        76.0     92.0 PASS
   func   TT          255.7     45.3        16.9         18.5        53.1     68.4 PASS
   func   FF          201.7     34.5        13.5         14.5        40.3     57.3 PASS
   spare flops          40     324.9     344.1     378.1      53.1
   clock cells that serve spare gates alone: 11, limit 17 (clock_spare_tap_00, ...)
   clock cells behind the spare gates: 0

The worst port register is a spare flop at a chain's end
(``spare_09_flop_0``, 22.7 ps before the port registers' mean at SS), so the
port window misses its SS and TT targets by 2.7 and 1.9 ps while the design's
own port registers keep inside them.
The regions' means at SS are 349.1 (west), 354.5 (arm), 362.1 (phase),
358.1 (tables) and 341.2 ps (east); the east region is the widest, 313.9 to
363.0 ps, because the amplitude lines' gates drive trees of very different
depth.
The flow's own slack on the final layout is +10.6 ps setup at SS and +6.8 ps
hold at FF, with 19.2 ps of hold at the SRAM inputs.

Stability
---------

``make clock-stability`` builds the tree three times on the same placement:
as it stands (base), with every spare cell deleted and each chain closed over
its spare flop (spares), and with leaves of 20 sinks in place of 24
(cluster).
The trunk holds: every head's arrival stays within 1.7 ps of the base build.
The trees below the heads do not, and the rule fails.

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree stage
     - Base
     - Spares deleted
     - Leaves of 20
   * - Port registers' mean, SS / FF
     - 367.8 / 211.8 ps
     - -11.1 / -5.9 ps
     - -12.2 / -7.5 ps
   * - Port registers' window, SS / FF
     - 11.9 / 7.4 ps
     - +3.5 / -0.5 ps
     - +31.6 / +18.7 ps
   * - west, SS / FF
     - 368.4 / 212.1 ps
     - -7.1 / -4.5 ps
     - -22.2 / -12.8 ps
   * - arm, SS / FF
     - 372.3 / 213.2 ps
     - -5.1 / -2.0 ps
     - -10.9 / -5.4 ps
   * - phase, SS / FF
     - 375.6 / 214.6 ps
     - -4.3 / -2.0 ps
     - +12.6 / +6.8 ps
   * - tables, SS / FF
     - 373.1 / 212.8 ps
     - -20.1 / -10.6 ps
     - +24.0 / +14.0 ps
   * - east, SS / FF
     - 360.2 / 208.5 ps
     - -13.4 / -7.5 ps
     - -2.5 / -1.5 ps
   * - SRAM clock advance at FF, 8 tables
     - 42.8 to 54.6 ps
     - -6.7 to +0.5 ps
     - -6.1 to +14.5 ps

The moves come from the builder's trees, which gain or lose a level on
either change.
The tree behind the peaking group gate (700 flops) had 6 to 7 levels and
175 ps in the base build, 5 to 6 levels and 151 ps with the spares deleted,
and 6 to 8 levels with leaves of 20.
The builder eases its slew aim where the rows lack room, and the spare
groups take room in the table channels, which may explain the first change;
it was not proven.
The spare hookups add to the base build's regions too, by up to 16 ps on the
branches that take a gate directly.
A builder slew aim of 30 ps made the group gates' trees agree
within 1.4 ps, but the east and table regions still moved by 16 and 14 ps, so
it was not kept.

The same stage on release 3.1's placement (revision 2, 21 spare gates), with
the delay stages counted for release 4.0, gave the regions 355.9 (west) to
381.7 ps (phase) at SS, the port registers' mean 363.6 ps at SS and 209.5 ps
at FF against 367.8 and 211.8 ps on release 4.0's, registers from 342.0 to
406.2 ps and 8 taps.

Unchecked
---------

- The stage ran on main's placement of 11:05, not on a placement of the
  table-channel floorplan that a later run of main will bring, and the delay
  stages are counted for this placement: on another the regions will need new
  counts.
- The routed figures come from a route with the overflow allowed, because the
  stage itself stops at the channel foot; sign-off did not run.
- Power was not measured: the tree has 1,620 buffers, most of them BUFx6f,
  against release 3.1's 1,320, most of them BUFx4f.
- The stability rule fails, as above.
