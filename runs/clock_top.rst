Clock top
=========

The designed form of the clock tree replaces the top of the tree, which the
tree builder chose for itself in every earlier release, by a fixed trunk of
placed buffers from the west ``clk`` pin to one head for each region of the
floorplan (section Designed form).
Release 4.0 does not use it, because its trees below the heads drew more
power than the full-load goal leaves (section Power), and builds the
builder's tree with a chain at the pin instead.
In release 3.1 the builder's root drove a single BUFx4f, the port registers'
mean arrival moved from 302.8 to 349.0 ps at SS, and trees built again on the
same placement came out up to 40 ps apart (run record Release 3.1 targets and
views, section Clock arrival of release 3.1).
This record gives the runs that set the trunk, the tree of release 4.0's
placement against release 3.1's, and the stability runs.

Every run here is the clock tree stage (``flow/cts.tcl``) on main's placement of
release 4.0's revision 3 netlist (``build/pnr/2_place.odb``, 11:05 UTC),
followed by ``flow/route.tcl`` and ``flow/final.tcl`` where a routed figure is
given, and the clock report on the final netlist and its extraction.
Figures at the clock tree stage come from ``scripts/clock_stability.tcl``,
which reads the stage's database with parasitics estimated from placement.

Designed form
-------------

The designed form (``clock_tree_form designed`` in the flow's settings) is
built in two parts.
A fixed trunk, placed at the clock tree stage from the floorplan's
coordinates alone, takes ``clk`` from a BUFx16f root at the west pin to a hub
west of the notch and through a relay to the east head, and from the hub to
the other four heads.
Each head is a BUFx12f and serves one region, to which every sink of ``clk``
is assigned by its unit, or by its place where the unit names none.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
   * - west
     - ingress, configuration unit, reset synchronizer, clip monitor
   * - arm
     - the four CORDIC lanes, NCO
   * - phase
     - split, phase sums, peaking phase line
   * - tables
     - the two table group gates and the table channels
   * - east
     - both amplitude lines, egress

A clock gate that drives other gates and has at least 200 registers below it
does not hang on its head.
It takes the clock from the hub (the relay in the east region) through a
chain of delay stages of its own.
These are the two table group gates and the unit gates of both amplitude
lines, of egress, of the peaking phase line and of the four CORDIC lanes.
Below the heads and these gates the tree builder builds the nets behind the
clock gates from the deepest gate up, and last the head nets, each build by
skew alone and with BUFx4f and BUFx6f only.
The SRAM clock pins are then hung on the tree ahead of their address
registers.

The delay stages of every head and of every such gate are set by timing at
the clock tree stage, with the stage's estimate of the parasitics from
placement.
Each chain is built again until the mean arrival of the registers behind it
is 366 ps at SS, within 1 ps.
The estimate runs about 17 ps above the clock report of the routed layout at
SS, so this target puts the port registers' mean near release 3.2's.
A chain holds up to 16 stages, BUFx4f except the last two, which may be any
LVT buffer from BUFx2 to BUFx10 and step the delay by 1 to 3 ps.
The chains are set once before the spare gates take their nets and again
after, for the load that the spare gates add.
Each SRAM pair's clock buffer takes up to three stages from the first net
behind its group gate, and a size from BUFx8 to BUFx24, until the mean
advance of the pair at FF over its input registers is 30 ps.
With the chains set by timing, a region's arrival follows its target and not
the levels that the builder adds or drops below it.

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
Each region's mean arrival, the port registers' mean and window and the SRAM
clock advance at FF must stay within 5 ps of the base build.
The runs in this section are on the placement of the table-channel floorplan
(``build/pnr/2_place.odb`` of 12:25 UTC), where the stage as first committed
failed the rule by up to 32 ps, and every figure is the rule's own, at the
clock tree stage with parasitics estimated from placement.

Cause
~~~~~

The trees behind the leaf gates did not move.
Behind each 48-flop row gate of the amplitude lines and each CORDIC stage
gate, the spares build stayed within 3 ps of the base build (row 0 of the
main amplitude line took 96.4 ps from gate to flops in the base build and
93.0 ps without spares).
The clock reached the gates themselves 15 to 40 ps later in the east region
and 13 to 41 ps later in the arm region, while the trunk heads stayed within
2 ps.

The builder's logs show the head nets and the nets behind the unit gates
gaining levels, and on a head's net the builder delays every sink to its
deepest branch:

.. code-block:: text

   net                   base                            spares deleted
   clock_arm             depth 7-9,  200.1 to 230.6 ps   depth 9-12, 230.3 to 249.5 ps
   clock_east            depth 9-12, 249.7 to 276.9 ps   depth 9-13, 266.6 to 306.0 ps
   peak amp. unit gate   depth 6-7,  180.0 to 197.0 ps   depth 6-8,  190.1 to 211.2 ps
   egress unit gate      depth 5-6,  159.1 to 175.6 ps   depth 5-6,  183.9 to 205.6 ps

The builder gets the same sinks in both builds, because the spare gates leave
the tree before it is built, and only the room that the spare cells take in
the rows differs.
It repeats itself on the same input (the base build matched the integration
run's log to 0.1 ps), but its level choice on the large nets flips on small
changes.
The east region's registers sat 160 to 255 ps below their head, and the head
had no delay stage to give back when the region came out 29 ps late.

Attempts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Build
     - Result
   * - Stage as committed
     - Fails 23 figures: west +32.1 ps (cluster), east +28.9 ps (spares), port
       mean +26.2 ps (cluster), port window +30.7 ps (spares), SRAM advance
       -9.2 ps (spares)
   * - Builder slew aim of 30 ps
     - Fails 14 figures against the spares build alone: arm +19.2, west
       +16.4, east +15.3, tables -13.2 ps
   * - Chains of the five heads trimmed to a target, replayed on the base
       build's database
     - Every region within 1.6 ps of its target, but a chain can only add
       delay, and the east region of the spares build came out at 378.6 ps
       with no stage at all, above any target that keeps the port registers'
       mean, so it was not built further
   * - Every gate that drives gates on a chain of its own from the hub or
       relay, all chains trimmed at SS and FF
     - Regions within 2.1 ps and the port mean within 2.5 ps, but the SRAM
       advance moved +7.4 ps, the two-corner aim left misses of 3 ps, and the
       spare flops, hung before the trim, reached 456 ps
   * - Chains only for gates with 200 registers or more, trimmed at SS alone,
       before and after the spare hookups; SRAM buffers trimmed
     - Regions within 1.0 ps, but the port mean moved -6.4 ps and the window
       -5.8 ps, from spare gates wired directly to leaves of port registers,
       which held those registers back by up to 14 ps
   * - Direct hookups limited to 8 ps on the net's registers, a head's own net
       open to the spare gates (kept)
     - Passes, every figure within 4.9 ps
   * - The same with a target of 363 ps, or with four spare gates on a head's
       net
     - Pass against the spares build, but the input path from ``bb_cfg``
       ended at +4.6 and +1.5 ps of setup at the stage, so neither was kept
   * - Spare gates reaching 120 um in place of 80 um (base build only)
     - The latest spare flop came 17 ps earlier (414.8 ps at the stage), but
       the gates took 17 taps, which the limit of fewer than 17 spare-only
       clock cells bars

The kept stage moves no trunk place.
In the base build the heads' chains hold 6 (west, phase) to 13 stages
(tables), and the chains of the nine large gates 2 to 9, so that the trunk
grows from 24 to 111 cells.
The two table pairs of the main line take one stage and a BUFx16f, the
peaking pairs none and a BUFx12f.

Kept stage
~~~~~~~~~~

``make clock-stability`` on the kept stage:

.. code-block:: text

   region_east_mean_SS          366.3     366.1 (  -0.2)     366.2 (  -0.1)
   sram_advance_main_2_FF        28.3      32.2 (  +3.9)      28.3 (  +0.0)
   CLOCK STABILITY PASS: 22 figures within 5.0 ps in 2 builds

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree stage
     - Base
     - Spares deleted
     - Leaves of 20
   * - Port registers' mean, SS / FF
     - 365.6 / 209.4 ps
     - -0.9 / -2.1 ps
     - +1.6 / -0.6 ps
   * - Port registers' window, SS / FF
     - 9.0 / 4.4 ps
     - +0.0 / +4.5 ps
     - +4.9 / +4.5 ps
   * - west, SS / FF
     - 365.9 / 210.4 ps
     - +0.0 / -0.6 ps
     - -0.1 / -1.0 ps
   * - arm, SS / FF
     - 365.7 / 211.0 ps
     - -0.2 / -0.1 ps
     - -0.2 / -0.5 ps
   * - phase, SS / FF
     - 366.4 / 208.1 ps
     - -0.5 / +0.2 ps
     - -1.3 / +0.0 ps
   * - tables, SS / FF
     - 364.7 / 208.2 ps
     - +0.9 / -0.3 ps
     - +0.3 / -0.1 ps
   * - east, SS / FF
     - 366.3 / 210.2 ps
     - -0.2 / -0.7 ps
     - -0.1 / -1.5 ps
   * - SRAM clock advance at FF, main tables 0 to 3
     - 30.4, 28.0, 28.3, 28.6 ps
     - -0.2, +1.8, +3.9, +0.7 ps
     - +0.0, +0.1, +0.0, -0.1 ps
   * - SRAM clock advance at FF, peaking tables 0 to 3
     - 29.2, 29.2, 30.0, 30.8 ps
     - +2.7, -1.8, -1.9, -1.9 ps
     - +0.0, +0.0, +0.0, +0.0 ps

The base build was routed with ``flow/route.tcl`` (no global route overflow,
no detailed route markers) and finished with ``flow/final.tcl``, and the
clock report passes every mode and corner:

.. code-block:: text

   mode   corner    latency     skew port_offset   from_flops sram_advance     slew verdict
   func   FF          202.6     42.8         7.2          8.9        27.4     37.8 PASS
   func   SS          354.0     79.2        15.9         20.4        51.8     73.5 PASS
   func   TT          257.5     55.7        10.4         12.8        36.3     48.3 PASS
   spare flops          42     327.2     349.6     406.4      79.2
   clock cells that serve spare gates alone: 15, limit 17 (clock_spare_tap_00, ...)

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Stage as committed
     - Kept stage
   * - Port registers' mean, SS / FF (clock report)
     - 347.0 / 197.2 +/- 5 ps
     - 331.0 / 190.3 ps
     - 348.5 / 199.9 ps
   * - Skew over the registers, SS (clock report)
     - 80 ps
     - 80.2 ps
     - 79.2 ps
   * - Port registers from their mean, SS (clock report)
     - 20 ps
     - 18.2 ps
     - 15.9 ps
   * - Worst setup slack at the clock tree stage, after repair
     - not below the committed stage
     - +8.4 ps
     - +11.0 ps
   * - Worst hold slack at the clock tree stage, after repair
     - 5 ps margin
     - +6.2 ps
     - +5.6 ps
   * - SRAM input hold at the clock tree stage
     - 5 ps
     - +16.9 ps
     - +13.9 ps
   * - Worst setup and hold slack after ``flow/route.tcl``
     -
     -
     - +7.5 / +6.5 ps
   * - Spare taps
     - fewer than 17 clock cells
     - 11
     - 15

The stage as committed gives the port registers' mean 16 ps below release
3.2's on this placement, because its delay stages were counted on main's
placement of 11:05; the chains now hold the mean whatever the placement.
The skew over all registers, spare flops included, sits 0.8 ps inside its
target at SS, as the stage as committed sat 0.2 ps outside it.
The design's own registers span 353.3 to 380.1 ps at the stage, and the
spread comes from the spare flops: the east column's spare gates reach only
the late nets of the east head's small tree, and the latest spare flop
arrives at 406.4 ps in the clock report.

Power
-----

The designed form costs power below the heads.
On runs of the whole flow (run record index, release 4.0 runs), with the
builder's own tree of earlier releases beside it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Full load (power check)
     - Sign-off's standard cells
     - Clock gates and gated branches
   * - 4.0-B, the builder's tree from the pin
     - 27.237 mW
     - 26.959 mW
     - 5.457 mW (1,551 cells)
   * - 4.0-C, designed form as first built
     - 28.136 mW
     - 27.845 mW
     - 6.102 mW (1,768 cells)
   * - 4.0-E, 4.0-C with BUFx4f alone
     - 28.202 mW
     - 27.898 mW
     - 
   * - 4.0-F, designed form on the frozen RTL
     - 27.824 mW
     - 27.542 mW
     - 6.047 mW (1,747 cells)

The goals are at most 27.5 mW at full load and 27.23 mW in sign-off's figure.
The difference lies almost all in the class of the clock gates and their
branches: run 4.0-F has 175 more buffers behind the gates than run 4.0-B on
the same netlist, 93 of them behind the 109 gates that drive eight registers
or fewer, which the builder gives a root buffer and a leaf where its own tree
from the pin gives one buffer.

Trees built on run 4.0-F's placement and priced at the clock tree stage
(``report_power`` at TT with the placement's parasitics and the default
activity, the clock group) ranked the forms as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tree
     - Clock group
     - Clock buffers
   * - Builder's tree from the pin, spare gates on branches, chain at the pin (kept)
     - 10.8 mW
     - 1,272
   * - Builder's tree from the pin, release 3.1's spare gates (run 4.0-B's placement)
     - 11.2 mW
     - 1,408
   * - Designed form as first built
     - 11.7 mW
     - 1,558
   * - Designed form, chains trimmed by timing (stable)
     - 12.5 mW
     - 1,601
   * - Designed form, leaves of 32 within 50 um
     - 12.3 mW
     - 1,569
   * - Designed form, skew limit 40 ps
     - 12.8 mW
     - 1,585
   * - Designed form, gates of eight registers or fewer left unbuffered
     - 12.7 mW
     - 1,685
   * - Designed form, one call for every net
     - 10.9 mW, with port registers up to 96.8 ps from their mean
     - 1,363

No designed form that holds its arrivals came within 0.5 mW of the builder's
own tree, so release 4.0 builds the builder's tree from the pin and sets its
insertion with a chain at the pin (specification, section Tree).
The designed form, its trims and the stability rule stay in the flow for the
next base.

Unchecked
---------

- Run 4.0-CT ran on main's placement of 11:05, and its delay stages were
  counted for that placement. The stability runs and the routed check of the
  kept stage are on the placement of 12:25 UTC only, where the chains are set
  by timing.
- The routed figures come from a route with the overflow allowed, because the
  stage itself stops at the channel foot; sign-off did not run.
- Power was not measured: the tree has 1,620 buffers, most of them BUFx6f,
  against release 3.1's 1,320, most of them BUFx4f.
- The stage with the chains was routed once, for the clock report and the
  route stage's slack; sign-off, power and the ECO stage did not run on it.
  The power of the chains was not measured.
- The clock report's skew at SS (79.2 ps) holds by 0.8 ps because of four
  spare gates in the east column (up to 67 ps after the registers' mean at
  the stage).
- The stage's setup slack after repair wanders by about 10 ps between
  builds that differ only in the spare hookups, through the hold buffers on
  the input paths from ``bb_cfg`` and ``bb_valid``.
- The specification's section SRAM clock advance then gave the advance of
  earlier releases (about 45 ps at FF); the trim held 30 ps at the stage,
  27.4 ps at the earliest register in the clock report.
