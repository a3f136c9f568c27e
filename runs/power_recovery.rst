Release 2.0 power recovery
==========================

Release 2.0 cuts the standard-cell power of the block with the function of
revision 2 unchanged, cycle for cycle.
Its goals were full load at most 21.5 mW of standard cells and back-off at
most 79.0% of full load, with idle within 15% and every other target as at
release 1.1.
This record gives the baseline, the cuts, the trials behind them and each cut
with its predicted and measured gain.

Baseline
--------

Run 2.0-base is ``make signoff`` on commit 45477de, the RTL with the clip
monitor folded in, through the unchanged flow to the routed layout and its
timing ECO.
Sign-off failed only its record check, because the recorded power of release
1.1 no longer matches, and the project's power check failed on the back-off
share:

.. code-block:: text

   FIGURE power_full_mw 23.015
   FIGURE power_backoff_mw 18.447
   FIGURE power_idle_mw 2.066
   power: PASS, idle at 9.0% of full load against at most 15%
   power: FAIL, back-off at 80.2% of full load against at most 80%

The other ten project checks passed.
Sign-off's figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2.0-base
     - Release 1.1
   * - Setup slack, func, SS
     - +50.7 ps
     - +47.5 ps
   * - Hold slack, FF
     - +5.8 ps
     - +5.6 ps
   * - Setup slack, shift, SS
     - +479.0 ps
     - +460.5 ps
   * - Clock skew
     - 30.9 ps
     -
   * - Placed cells
     - 40,317
     -
   * - Sign-off power, standard cells (power_mw less macro_power_mw)
     - 22.798 mW
     -
   * - Sign-off clock power
     - 5.693 mW
     -

From F = 23.015 mW and B = 18.447 mW the cuts must total x of at least
1.515 mW with x (b - 0.79) of at least 0.265 mW.
Release 1.1's figures gave 1.41 mW and 0.20 mW.
The layout made from RTL places the clip logic normally and has no balancing
buffers of an ECO, and draws 0.10 mW more than release 1.1 at full load.

The breakdown by unit and class (``make power-breakdown
POWER_DIR=build/breakdown_base/power POWER_NETLIST=build/pnr/7_eco.v
POWER_DEF= POWER_SPEF=build/pnr/7_eco.spef``, netlist sha256 937900130f37...)
matched report_power to the fourth decimal in all three workloads.
Its unit table:

.. code-block:: text

                                            full mW  back-off mW   idle mW  back-off/full
   ingress (968)                              1.094        0.991     0.691          90.6%
   NCO (1539)                                 0.536        0.536     0.535         100.1%
   CORDIC lane 0 (3900)                       2.778        2.571     0.009          92.6%
   CORDIC lane 1 (3903)                       2.813        2.605     0.024          92.6%
   CORDIC lane 2 (3869)                       2.794        2.583     0.017          92.4%
   CORDIC lane 3 (3854)                       2.802        2.598     0.019          92.7%
   split (449)                                0.776        0.717     0.070          92.4%
   main tables (3052)                         1.083        1.779     0.011         164.3%
   peak tables (2920)                         1.789        0.328     0.010          18.3%
   main phase sums (245)                      0.260        0.261     0.105         100.4%
   peak phase sums (247)                      0.279        0.119     0.098          42.6%
   main_amp_line (3139)                       0.703        1.126     0.020         160.2%
   peak_amp_line (5521)                       1.946        0.319     0.012          16.4%
   peak_phase_line (3288)                     1.323        0.244     0.013          18.4%
   egress (1193)                              1.609        1.242     0.008          77.2%
   shared clock trunk (42)                    0.357        0.357     0.357         100.0%
   total (40317)                             23.015       18.447     2.066          80.2%

and by class:

.. code-block:: text

   clock tree to the gates (98)               0.700        0.700     0.700         100.0%
   clock gates and gated branches (1567)      4.913        3.575     0.019          72.8%
   SRAM clock buffers (4)                     0.153        0.095     0.000          61.7%
   flops (8658)                              10.275        8.125     0.848          79.1%
   logic (27747)                              6.756        5.771     0.388          85.4%
   hold buffers (1697)                        0.216        0.180     0.111          83.5%

Every flop is a scan flop: 7,808 SDFHx1, 726 SDFHx2 (2.14 mW, about 3 uW
each), 118 SDFHx3 and SDFHx4.
Each clock gate draws about 2.2 uW and each flop clocked on every edge about
1.7 uW at its clock pin.
Behind the CORDIC stage gates lie 156 leaf buffers (1.21 mW).
The main amplitude line, in bypass in every workload, spends 0.263 mW on the
tree from its unit gate to its 47 gates, 34 of which stay closed.
The leaf buffers follow the number of clock pins, so a gate removed from in
front of flops that stay clocked saves only its own 2.2 uW.

A cut of b = 1 adds 0.21 x to the second sum, and a cut in the peaking branch,
whose b lies between 0.15 and 0.43, takes 0.4 x to 0.6 x from it.
The power that a cut could reach, grouped from the tables above (mW):

.. list-table::
   :header-rows: 1

   * - Unit and class
     - Full
     - Back-off
     - b
   * - CORDIC lanes, clock branches behind the stage gates (156 buffers)
     - 1.210
     - 1.210
     - 1.00
   * - CORDIC lanes, flops (1,612)
     - 4.678
     - 4.376
     - 0.94
   * - CORDIC lanes, logic
     - 4.946
     - 4.426
     - 0.89
   * - phase transport, CORDIC stages 10 and 11 and split stages 12 and 13 (192 flops)
     - 0.502
     - 0.445
     - 0.89
   * - main phase stages 16 to 18 in egress (144 flops)
     - 0.381
     - 0.375
     - 0.98
   * - main tables, main phase sums and main amplitude line
     - 2.046
     - 3.166
     - 1.55
   * - peaking tables, phase sums and lines
     - 5.337
     - 1.010
     - 0.19
   * - always-on tree and shared trunk
     - 1.057
     - 1.057
     - 1.00

Cuts
----

Five cuts make release 2.0.
Three change the RTL, and two change only the layout.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Cut
     - Change
     - Equivalence
   * - V, threshold recovery
     - In the timing ECO, flops, logic and hold buffers outside the peaking branch move from LVT to RVT in bands of setup slack at SS on sign-off's parasitics, keeping 10 ps. Clock gates, synchronizer flops, held cells and seven RVT cells whose FF view the timer cannot map stay LVT.
     - Registers and load conditions stay, so the register-matched proof of the final netlist against the RTL covers it.
   * - T, phase transport ring
     - The phase of a sample waits in one of four slots of the split, written at the CORDIC's stage-10 edge and read into ``modulation_phase`` at stage 14, in place of the phase registers of stages 10 to 13.
     - Miter of one lane against the released CORDIC and split, 13 edges.
   * - E, main phase ring
     - The main phase waits in one of three slots of egress and is read into ``pm_main_code``, in place of phase stages 16 to 18.
     - Miter of egress against the released unit, 4 edges.
   * - Q, quiet bypass of the main amplitude line
     - In bypass a line gate stops the clock to the row gates, and the rows' data inputs are held at 0.
     - A register-pair miter of one edge against the released line.
   * - C, sink clustering
     - The tree builder gathers up to 24 sinks within 40 um into a leaf.
     - Clock tree only.

The prediction for T and E (0.42 and 0.30 mW) assumed that a slot costs only
its own clock edge.
The slot read multiplexer changes with the count in every cycle, and T's
sixteen slot gates see every edge of the free clock, so both gained less than
predicted (section Predicted against measured).
The quiet bypass was found in the breakdown of the first trial of V: the idle
rows' data pins of the main line drew 0.171 mW in back-off, where the main
amplitude changes with every beat, and nothing at full load, where it stays
at the transition.

Dropped after trials:

- K, clock buffers at RVT. Every buffer of the tree at RVT cut 0.214 mW at
  full load at b = 0.76, made the tree 87 ps later at SS and broke the
  peaking group gate's enable by 30.9 ps. A later tree costs every output
  port as much of its budget.
- Quiet bypass of the two peaking lines. Their idle rows drew 0.78 mW at
  full load and 0.108 mW in back-off, so the cut would lift the back-off share
  above 80%.
- A Vt swap of the peaking branch, about 0.33 mW at b = 0.19, for the same
  reason.
- Merging the CORDIC stage gates into the unit gate, and rings for the
  negative-iteration bits of the CORDIC.

The RTL of release 2.0 was frozen at commit 11fc2f3, the RTL of run 2.0-R.
From there only the layout could change, unless a miss of the function was
found.

Trials for the plan
-------------------

Each trial changed the cells of the final netlist of run 2.0-base and measured
the power again on its own simulation dumps and parasitics, so it bounds a cut
without timing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Full (mW)
     - Back-off (mW)
     - Share
     - b of the cut
   * - Run 2.0-base
     - 23.015
     - 18.447
     - 80.2%
     -
   * - Every cell at RVT
     - 21.752
     - 17.430
     - 80.1%
     - 0.81
   * - Every flop at RVT
     - 22.510
     - 18.062
     - 80.2%
     - 0.76
   * - Every cell outside the peaking branch at RVT
     - 22.083
     - 17.511
     - 79.3%
     - 1.00
   * - Flops, logic and hold cells outside the peaking branch at RVT
     - 22.260
     - 17.686
     - 79.5%
     - 1.01
   * - Clock buffers outside the peaking branch at RVT
     - 22.854
     - 18.288
     - 80.0%
     - 0.99

RVT draws 16 to 45% less internal power than LVT in the typical tables of the
kit, so a change of threshold buys dynamic power here, where leakage alone
would buy nothing.
Two clock-tree trials on the routed flow of run 2.0-base: sink clustering at a
40 um diameter and 24 sinks cut full load to 22.458 mW and back-off to
18.043 mW (b = 0.725, 80.3%), and at 60 um and 32 sinks the global route
overflowed on one edge.
Slew limits of 70 and 90 ps left the tree unchanged.

The clock-gating slack at SS on the final layout of run 2.0-base, from
``scripts/gating_slack.tcl``, for the gates whose enables the new gates
copy:

.. code-block:: text

   gating: *split*stage_1*gate*        12 gates, worst 411.2 ps
   gating: *egress*stage_1*gate*       12 gates, worst 280.1 ps
   gating: *egress*pm_main_gate*        4 gates, worst 294.2 ps
   gating: *cordic*g_stage_gate*       40 gates, worst 338.0 ps
   gating: *                          332 gates, worst 68.9 ps at peak_group_gate.icg

Cut V, first attempt
--------------------

The first attempt loaded the RVT libraries in every stage, barred RVT from
every step but power recovery, barred the four RVT XOR and XNOR cells on which the
timer warned of a missing A to Y group at FF (the Liberty holds those arcs, so
the warning's cause is still open), and called the router's power recovery after
setup repair at clock tree synthesis, with the 11,452 cells of the peaking
branch held (3,909 of them named for it, the rest found by their loads).
It ran from the floorplan at four threads.
Power recovery changed no cell:

.. code-block:: text

   power recovery: before power recovery: 38212 LVT, 2996 RVT, 522 SLVT cells
   power recovery: after power recovery: 38212 LVT, 2996 RVT, 522 SLVT cells

The 2,996 RVT cells are the taps.
Its table shows setup repair passes at 28.8 to 37.5 ps of WNS with nothing
resized, so the step did not act as a threshold swap on this design.
A loaded RVT library without the bar let timing-driven placement put 19,397
cells on RVT, the peaking branch among them, which is why RVT stays barred
outside the recovery step.

The same run's final netlist measured 22.628 mW at full load and 18.124 mW in
back-off (80.1%), against 23.015 and 18.447 mW for run 2.0-base, with no cell
on RVT.
The difference comes from the four threads, which give another placement and
tree: two layouts of the same netlist differ by about 0.4 mW, so every cut is
compared at the thread count of the flow, eight.
The next attempt swaps cells by a script of its own, one at a time on the
timed netlist after clock tree synthesis, keeping the margin on every path
through the cell.
The cut is not made, and V's prediction stands unmeasured.

Trials on run 2.0-base's routed layout
--------------------------------------

Cut V as built swaps cells in the timing ECO, after routing, on sign-off's own
parasitics.
RVT and LVT cells of one function share their pin shapes and differ only in
the implant layer, so a swap needs no new wire.
The candidates are the flops, logic and hold buffers outside the peaking branch,
by the units of the power breakdown (``scripts/recovery_cells.py``), without
the clock gates, the synchronizer flops, the cells the flow holds and seven
RVT cells whose FF view the timer cannot map (below).
The script moves the candidates to RVT in bands of setup slack at SS, from
250 ps down to 15 ps above a margin of 10 ps, and moves back every cell of a
band that lies on, or loads a net of, a path left under the margin, the leaf
clock nets at both ends included.

On run 2.0-base's final layout it moved 21,350 of 26,257 candidates in 108 s.
Worst setup slack fell from 50.6 to 10.0 ps and hold at FF rose from 5.8 to
6.6 ps, with no slew or load violation.
On run 2.0-base's own dumps and parasitics the netlist drew 22.458 mW at full
load and 17.868 mW in back-off (79.6%), a cut of 0.557 and 0.579 mW
(b = 1.04), 74% of the bound of 0.755 mW that all candidates at RVT would give.
The 4,900 cells left at LVT lie on paths within about 25 ps of the margin.

The FF view of the RVT SIMPLE library on this machine is a later issue than
the SS and TT views (its library name ends in 250407).
It splits the A and B arcs of XOR2xp5, XOR2x1, XOR2x2, XNOR2xp5, XNOR2x1,
XNOR2x2 and HAxp5 by condition, where SS and TT have one arc each, and with
the three corners loaded the timer passes the FF arcs by:

.. code-block:: text

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x1_ASAP7_75t_R.
   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2xp5_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.

Those seven cells stay LVT, so that the flow's hold repair sees every path.
This is the cause that design review row Q6 asked for.

A second trial moved every clock buffer of that layout to RVT after the swap
(1,337 buffers).
It cut a further 0.214 mW at full load and 0.163 mW in back-off (b = 0.76), and
broke setup at the peaking group gate's enable by 30.9 ps, because the tree's
latency rose from 328 to 415 ps at SS while the gate, near the root, gained
only 25 ps.
With the tree later by 87 ps every output port also loses that much of its
budget, so cut K is not made.

Cut E alone
-----------

Run 2.0-E took run 2.0-base's RTL with cut E alone through the flow at eight
threads, with cut V in the ECO.
Its first ECO stopped in the last band, where a path had slowed with no cell
of the band on it: a swapped flop changes the load of its leaf clock net and
so the clock of its neighbours.
The script now also moves back the band's cells that load a net of such a path,
the leaf clock nets at both ends included.
The run then drew 22.499 mW at full load and 17.906 mW in back-off (79.6%).
Against the trial of V on run 2.0-base the egress unit drew 0.040 mW less at
full load: its flops drew 0.199 mW less, but its gates and branches 0.056 mW
and its logic 0.102 mW more, because the slot read multiplexer changes with
the count in every cycle.
The other units moved by up to 0.14 mW between the two layouts (the shared
trunk alone by 0.144 mW), so the totals alone cannot judge a cut of this size.

Sink clustering at 40 um and 24 sinks on run 2.0-E's placement left one gcell
edge at the south edge over capacity after global routing (capacity 7, usage
8, at x = 153 um), so the run stopped there.

Runs 2.0-A and 2.0-B
--------------------

Run 2.0-A is ``make signoff`` on the tree of commit 103761d without cut C and
with the main line's rows isolated in bypass but no line gate, cuts V, T and E
in.
Its ECO moved 20,110 of 25,132 candidates to RVT; a band at 15 ps went back
whole when two paths slowed with none of its cells near them.
Sign-off failed only its goals (the full-load goal) and its record:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
   FAIL  record       17 of 20 items passed, 0 s
   SIGNOFF FAIL okabena_dtx (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
   power: FAIL, full load at 22.007 mW against the goal of at most 21.5 mW
   power: PASS, back-off at 77.95% of full load against the goal of at most 79.0%

The back-off share fell from 80.2% to 77.95%: the isolated rows of the main
line took 0.289 mW from back-off and nothing from full load, and V took about
as much from each.
That left room in the share for cut C, whose b lies below 0.79.
Run 2.0-B is run 2.0-A's tree with cut C and the main line's line gate, at
commit 11fc2f3's flow and RTL (the files were compared).
It routed without overflow and drew 21.334 mW at full load and 16.781 mW in
back-off (78.7%), idle 2.372 mW (11.1%).
Against run 2.0-A the gates and gated branches drew 0.650 mW less at full load
and 0.389 mW less in back-off, the main line 0.156 and 0.167 mW less.

Run 2.0-R
---------

Run 2.0-R is ``make signoff`` on commit 11fc2f3, whose flow and RTL are those
of run 2.0-B; it repeated run 2.0-B's layout and figures exactly.
Sign-off passed every check but its record, whose figures were those of
release 1.1 until ``make record`` wrote the new ones; every project check
passed:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       16 of 20 items passed, 0 s
   SIGNOFF FAIL okabena_dtx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   power: PASS, idle at 11.1% of full load against at most 15.0%
   power: PASS, back-off at 78.7% of full load against at most 80.0%
   power: PASS, full load at 21.334 mW against the goal of at most 21.5 mW
   power: PASS, back-off at 78.66% of full load against the goal of at most 79.0%

Sign-off read 21.116 mW of standard cells against its goal of 21.30 mW, a
ratio of 0.9898 to the project's figure, against 0.9906 on run 2.0-base.
Setup is +10.0 ps at SS in func mode, hold +6.9 ps at FF, shift setup
+446.7 ps; clock skew 40.5 ps, port skew 18.4 ps, IR drop 1.98%.
The threshold recovery moved 19,856 of 24,642 candidates to RVT and left
10.0 ps on sign-off's parasitics, which sign-off's own timing repeated.
Cell mix of the final layout: 48.6% RVT, 1.07% SLVT, the rest LVT.
96.86% of the flops sit behind clock gates.

Gating
~~~~~~

Clock-gating slack at SS in func mode on run 2.0-R, from
``scripts/gating_slack.tcl`` on sign-off's SS parasitics:

.. code-block:: text

   pattern                     gates  worst_ps  gate
   *split*slot_gate*              16     370.0  lane_path[3].split.g_slot[1].slot_gate.icg
   *egress*slot_gate*             12     362.2  egress.lane_stage[0].ring[2].slot_gate.icg
   *main_amp_line*line_gate*       1      80.1  main_amp_line.quiet_bypass.line_gate.icg
   *split*stage_14_gate*           4     476.3  lane_path[1].split.stage_14_gate.icg
   *egress*pm_main_gate*           4     236.3  egress.lane_stage[0].pm_main_gate.icg
   *cordic*g_stage_gate*          40     231.9  lane_path[2].cordic.g_stage_gate[2].u_gate.icg
   *                             341      11.9  egress.unit_gate.icg

The line gate's enable passes the adder and compare of the two delay
registers, so it keeps the least slack of the new gates.
The worst gate of the block is egress's unit gate, whose enable ORs ten flag
groups; the threshold recovery brought it from 68.9 ps on run 2.0-base's
worst gate down to its margin.

Predicted against measured
--------------------------

Figures in mW at full load and in back-off.
Two layouts of one netlist differ by up to 0.4 mW in total and by about
0.1 mW in a unit, so a cut measured by units of different layouts carries
that much doubt.
Cuts measured together in one run are split by their units and classes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Cut
     - Predicted
     - Measured
     - Where
   * - V
     - 0.45, 0.46
     - 0.557, 0.579 (74% of its bound)
     - Trial on run 2.0-base's layout and dumps
   * - T
     - 0.42, 0.38
     - Not measured alone. The CORDIC lanes and the split drew 0.846 and 0.745 less than in run 2.0-base, of which V's trial accounted for about 0.41 and 0.38.
     - Run 2.0-A against run 2.0-base, units
   * - E
     - 0.30, 0.29
     - 0.040, 0.039
     - Run 2.0-E against V's trial, egress unit
   * - Q, row isolation
     - none (found after the plan)
     - 0.021, 0.289
     - Run 2.0-A against run 2.0-base, main line
   * - Q, line gate (L of the plan)
     - 0.08, 0.08 (reserve)
     - with C: main line 0.156, 0.167
     - Run 2.0-B against run 2.0-A
   * - C
     - 0.557, 0.404 (reserve)
     - gates and gated branches 0.650, 0.389; total with the line gate 0.673, 0.373
     - Run 2.0-B against run 2.0-A
   * - K
     - 0.16, 0.16
     - dropped; every tree buffer at RVT gave 0.214, 0.163 and broke setup by 30.9 ps
     - Trial on run 2.0-base's layout
   * - All
     - 1.33, 1.29
     - 1.681, 1.666
     - Run 2.0-R against run 2.0-base

Run 2.0-R draws 21.334 mW at full load and 16.781 mW in back-off (78.7%),
against the goals of 21.5 mW and 79.0%.
The margins are 0.17 mW and 0.3 points, below the 0.4 mW that another layout
of the same netlist can move, so a later change of the layout must measure
power again.
