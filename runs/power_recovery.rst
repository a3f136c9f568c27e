Release 2.0 power recovery
==========================

Release 2.0 cuts the standard-cell power of the block with the function of
revision 2 unchanged (the specification, section Power recovery).
This record gives the baseline, the trials behind the plan and each cut with
its predicted and measured gain.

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
