Release 3.0 speed grade
=======================

Release 3.0 closes the block of release 2.0 at 1474.56 MHz (678.16 ps),
48 times the NR rate, with the same function cycle for cycle and in the same
outline and pins.
Every target stood, the port budgets included in picoseconds, and release 3.0
set the power goals that later releases keep (specification, section Power
goals).
This record gives the base, the trial that decided the plan, cut T measured
alone, the plan, the power grid at the new current and each run that
followed, with the predicted and measured effect of every fix.
Power is the project's power check on the routed netlist with the flow's
extraction, at the new period, unless a row says otherwise.

Base
----

Run 3.0-base is release 2.0's routed layout before its threshold recovery
(run 2.0-R, stage 6_final), timed and measured at 678.16 ps without any
change.
The flow's timer with the router's extraction reads a worst setup slack of
-100.8 ps at SS and 1,142 failing endpoints (run record Run 3.0-base, release
2.0's routed layout at 678.16 ps):

.. code-block:: text

   unit                               failing   below -50  -50 to -25    -25 to 0
   lane_path[*].cordic                    696         426         164         106
   lane_path[*].split                     120          70          37          13
   nco                                     93          46          22          25
   lane_path[*].main_table                 90          33          24          33
   lane_path[*].peak_table                 72          26          23          23
   peak_amp_line                           40           4           5          31

Power at the new clock:

.. code-block:: text

   FIGURE power_full_mw 26.171
   FIGURE power_backoff_mw 20.685
   FIGURE power_idle_mw 2.949
   power: FAIL, back-off at 79.04% of full load against the goal of at most 79.0%

Trial
-----

Run 3.0-T took release 2.0's RTL and flow (commit 690113e) through synthesis
and the whole layout at 678.16 ps, with no timing ECO.
Synthesis met the clock on its own estimate (+0.9 ps) with 39,218 cells and
4.4% SLVT, against 36,110 cells at 813.8 ps.
The layout then failed at one endpoint after placement and at four before the
tree's repair, and at none afterwards:

.. code-block:: text

   worst setup slack at SS: -73.8 ps
      -73.8  peak_table[1]      peak_phase_sum[1]  lane_path[1].peak_table.phase_correction[1]$_DFF_P_/QN -> lane_path[1].peak_phase_sum.phase[11]$_DFF_P_/D
      -28.5  cordic[1]          peak_group_gate    lane_path[1].cordic.out_amp[0]$_DFF_P_/QN -> peak_group_gate.icg/ENA
          1s |       0 |    2205 |        0 |      0 |    19 |    +0.1% |   16.904 |        0.0 |      0 | ...
   [INFO RSZ-0051] Resized 4316 instances: 758 up, 0 up match, 535 down, 3023 VT
   worst setup slack at SS: 20.3 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS
     - Failing
     - Cells
     - SLVT
   * - Synthesis (estimate with layout)
     - +0.9 ps
     - 0
     - 39,218
     - 4.4%
   * - Placement
     - -14.4 ps
     - 1
     -
     -
   * - Clock tree, after repair
     - +20.3 ps
     - 0
     -
     -
   * - Global route, after repair
     - +11.7 ps
     - 0
     -
     -
   * - Routed, router's extraction
     - +17.5 ps
     - 0
     - 43,541
     - 5.2%
   * - Routed, sign-off (SS setup, FF hold)
     - +20.8 ps, +5.8 ps
     - 0
     -
     -

The stage budgets of the trial are generated files (run records Run 3.0-T at
placement and Run 3.0-T after clock tree synthesis).
The worst path of each unit after the tree:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Unit or interface
     - Slack
     - Worst path (start, logic, check, skew in ps)
   * - CORDIC lanes
     - +20.3
     - stage 3 x to stage 4 x, two iterations (71.0, 524.8, 25.4, -11.7)
   * - NCO
     - +22.9
     - carrier from the accumulator (106.6, 462.4, 23.4, -37.9)
   * - Phase sums
     - +25.8
     - peaking phase from the NCO carrier (101.9, 454.4, 30.4, -40.6)
   * - Alignment flags
     - +27.2
     - ``ahead_flags`` of the peaking amplitude line, behind the sum of the delay registers
   * - Input ports (283 ps inside)
     - +34.7
     - ``cfg_captured`` from ``bb_cfg``; ``cfg_ahead`` (``bb_valid`` and ``bb_cfg``) +71.0, ``sample_ahead`` +46.8
   * - Interpolators at edge 14
     - +36.5
     - peaking ``amp_14``; from the SRAM read (access 239.8 ps) +46.9 on ``phase_correction``
   * - Gate enables
     - +38.6
     - peaking group gate; egress unit gate +44.5, main group gate +49.1
   * - Status outputs (243 ps inside)
     - +41.5
     - ``st_data``
   * - Split
     - +61.9
     - slot writes of the phase ring, from the CORDIC's stage-9 registers
   * - Code outputs (323 ps inside)
     - +65.0
     - ``pm_main_code``
   * - SRAM address register
     - +72.9
     - peaking ``ram_addr`` from the split's code

SLVT by unit on the routed layout, against a plan ceiling of 20% of cells
(the limit is 25%):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
   * - CORDIC lanes
     - 16,991
     - 8.6%
   * - Phase sums
     - 554
     - 14.8%
   * - Configuration, split, NCO
     - 4,353
     - 6.5%
   * - Tables
     - 6,560
     - 3.1%
   * - Alignment lines, egress, ingress
     - 14,430
     - 1.7%
   * - Whole block
     - 43,541
     - 5.2%

Sign-off's partial run on the routed layout (parasitics, slack, clocks,
power, ir) passed all but the drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 297 s
           fail drop/VSS: 2.507 % (at most 2.5), 17.5 mV at clkbuf_leaf_1__09189_ (117.828, 34.56)

Power of the trial:

.. code-block:: text

   FIGURE power_full_mw 26.970
   FIGURE power_backoff_mw 21.309
   FIGURE power_idle_mw 2.882
   power: FAIL, back-off at 79.01% of full load against the goal of at most 79.0%

Against run 3.0-base the new netlist costs x = +0.799 mW at full load and
+0.624 mW in back-off (b = 0.78), which leaves the ratio nearly where it was.
Sign-off read 26.711 mW of standard cells on this layout, 0.9904 times the
power check's figure, which sets the sign-off goal of 27.23 mW.

Cut T alone
-----------

Run 3.0-T-off is run 3.0-T with cut T taken out of the RTL alone (the phase
registers of stages 10 to 13 back in the CORDIC and the split, cuts E, Q, V
and C kept), through the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - With T (3.0-T)
     - Without T (3.0-T-off)
   * - Full load
     - 26.970 mW
     - 27.548 mW
   * - Back-off
     - 21.309 mW (79.01%)
     - 21.808 mW (79.16%)
   * - Idle
     - 2.882 mW
     - 2.686 mW
   * - Synthesized cells
     - 39,218
     - 38,067
   * - Worst path of the phase transport after the tree
     - +61.9 ps (slot writes)
     - +32.0 ps (``cordic.phase_code``)
   * - Routed worst setup, router's extraction
     - +17.5 ps
     - +11.7 ps

T saves 0.578 mW at full load and 0.499 mW in back-off (b = 0.86, x (b - 0.79)
= 0.04 mW) and its paths have more slack than the registers it replaced, so
it stays.
The slot writes had failed on release 2.0's netlist only because that netlist
was synthesized for 813.8 ps.
T costs 0.196 mW in idle, where the sixteen slot gates still see every edge.

Plan
----

The trial decided the plan.
No unit had a stage whose logic was too deep once synthesis met the new
clock, so no work moved across a register and no arithmetic was restructured,
and the RTL of release 2.0 stood.
Each fix was budgeted in power as the cuts of release 2.0 were: x is the
saving at full load in mW at 1474.56 MHz (negative for a cost), b the ratio of
its back-off saving to x, and x (b - 0.79) the amount by which it lowers the
back-off ratio times full load.
The base is run 3.0-base, with 26.171 mW at full load and 20.685 mW in
back-off (79.04%), cuts T, E, Q and C already in it, so the goals needed
x (b - 0.79) of at least 0.010 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 14 22

   * - Fix
     - Change
     - Predicted timing
     - Predicted power, x and x (b - 0.79)
     - Equivalence
   * - Synthesis at the new period
     - SLVT where synthesis prices it in; repair after the tree and after global routing as before
     - from -100.8 to +20 ps at SS
     - -0.80 mW at b = 0.78, -0.01 mW (run 3.0-T against run 3.0-base)
     - register-matched proof of the final netlist against the RTL
   * - Threshold recovery at the new period
     - As in release 2.0, with the port registers, the logic to their pins and the enables of the input registers' gates left LVT
     - every path kept at 10 ps or more
     - 0.45 mW at b = 1.04, 0.11 mW
     - register-matched proof
   * - Power grid
     - M9 pairs every 5.4 um in place of 10.8, the feed rows unchanged (section Power grid)
     - none measurable (+15.3 against +17.5 ps routed)
     - none
     - none
   * - Clock tree
     - Unchanged builder settings, held to the clock tree targets set from this trial
     - none
     - none
     - none

Together the plan predicted full load of about 26.5 mW and back-off of about
78.6%, with the recovery alone carrying the back-off goal.
A path that the recovery's margin could not cover was to be fixed in its unit
and judged at placement (a quasi-static register decoded a stage ahead for the
alignment flags, the SRAM clock advance for the read path, a wider SLVT share
for the CORDIC lanes), and no such fix reached the RTL.
The power workloads stayed the testbench's, cycle for cycle, at the new
period, so that the NCO's offset and the signal's bandwidth scale with the
clock (100 MHz of offset becomes 120 MHz) and power per cycle stays
comparable.

No run of release 3.0 called for an RTL change, so the RTL of release 3.0 is
that of release 2.0 at commit 11fc2f3, and only the constraints, the synthesis
settings and the layout changed.
The miters of cuts T, E and Q, their mutants and the cycle-match testbench ran
unchanged, the last at the new period.

Power grid
----------

Each layer group of run 3.0-T's grid was made nearly ideal in turn, in a copy
of sign-off's drop analysis that reproduced its figure on VSS (17.5 mV):

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Worst drop left on VSS
   * - none
     - 17.5 mV
   * - M9
     - 12.4 mV
   * - M1 to M4 with their vias
     - 13.4 mV
   * - M5, V5 and M6
     - 14.3 mV
   * - M7 and the V6 to V8 stacks
     - 14.4 mV
   * - M8
     - 17.1 mV

The drop was worst in the table row between the SRAMs (map of the worst drop
per 10.8 um square, mV):

.. code-block:: text

    43.2  6.2  8.5  9.6 10.0 11.2 14.2 14.0  9.7  9.5  9.9  9.0  8.9  8.6  9.9 10.9 10.7  6.5  5.8  6.1
    32.4   .  12.1 12.0   .    .  14.1 16.6   .    .    .  17.5 17.5   .    .  12.7 12.7  9.2  9.2  8.0
    21.6   .  13.3 15.6   .    .  13.2 13.2   .    .    .  16.4 16.3   .    .   9.5  8.3  8.6  8.6  7.0
    10.8 15.5 13.4 13.2 16.2   .  16.6 13.4 16.2   .  16.0 12.8 14.8   .  14.9 10.1 10.2 12.2  7.0  6.1
     0.0   .  12.4 12.4   .    .  13.9 14.2   .    .    .  15.4 15.4   .    .  12.1 12.2  9.4  9.4  6.9

M9 carries the largest share, so M9 was changed first.
Two variants of run 3.0-T's layout went through the flow:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - M9 pairs 3.2 um wide at 10.8 um
     - global routing overflowed at one M6 edge at the south edge after repair; not carried on
   * - M9 pairs 1.6 um wide at 5.4 um
     - routed, +15.3 ps at SS with the router's extraction; sign-off's drop 11.9 mV on VDD (1.70%) and 13.2 mV on VSS (1.88%)

The second variant became the grid of release 3.0 (commit a09163f).
The feed rows stay 43.2 um apart at the same heights and reach every strap
they cross, 95 points on VDD and 92 on VSS in place of 48 and 47.
Sign-off's power of the two layouts differs by 0.02 mW.

Run 3.0-A
---------

Run 3.0-A is ``make signoff`` on commit 4d5b069: release 2.0's RTL
synthesized at 678.16 ps, the M9 pairs every 5.4 um, and the threshold
recovery at the new period with the port registers left out.
The recovery moved 18,930 of 23,987 candidates to RVT and kept 10.1 ps on
sign-off's parasitics; 993 cells at the ports stayed LVT.
Sign-off passed every check but its record, whose figures were those of
release 2.0:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 138 s
   PASS  ir           2 of 2 items passed, 562 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       13 of 21 items passed, 0 s
   SIGNOFF FAIL okabena_dtx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Two project checks failed.
The clock report read no rising edge at 6,683 clock pins, because its test
took an arrival beyond half the period for one of the falling edge, and the
tree's insertion (about 320 ps at SS) now comes near 339 ps; the report takes
the edge that the timer names since commit 8bd29bd, and then passed in both
modes at every corner.
The floorplan check failed on the utilization over the L:

.. code-block:: text

   FAIL utilization at the floorplan: 1 finding(s)
     utilization over the L is 55.06%, not 54% +/- 1

The netlist of the new period has 39,210 cells against 36,110 at 813.8 ps,
and the outline is frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3.0-A
   * - Setup, func, SS (sign-off)
     - +10.2 ps
   * - Hold, FF (sign-off)
     - +5.3 ps
   * - Setup, shift, SS (sign-off)
     - +308.3 ps
   * - Full load, back-off, idle
     - 26.544 mW, 20.871 mW (78.63%), 2.813 mW (10.6%)
   * - Sign-off's standard-cell power
     - 26.281 mW
   * - Drop, VDD and VSS
     - 11.8 mV (1.69%), 13.2 mV (1.88%)
   * - SLVT, gated flops
     - 5.35%, 96.86%
   * - Clock skew, port registers from their mean (SS)
     - 30.1 ps, 12.2 ps

Run 3.0-B
---------

Run 3.0-B priced SLVT at 20% over LVT in synthesis in place of 30%, since
upsizing for speed costs area in the frozen outline where SLVT costs none.
Synthesis gave 37,931 cells and 6.4% SLVT, and the floorplan 54.60%.
The interpolators at edge 14, though, came out much slower after placement
(-292.9 ps at placement, -250.2 ps before the tree's repair, from the SRAM
read into ``phase_correction``), and the repair's buffers in the table
channels overflowed global routing at three M6 edges near (75, 3) um, so the
run stopped there.
The price of 30% stands.

Run 3.0-C
---------

Run 3.0-C is run 3.0-A with synthesis at its longest search on the sized
cells (commit 657c89b), which builds at high and medium effort as well and
keeps the best.
It gave 38,078 cells and 54.65% over the L at the floorplan, so the frozen
outline holds the starting utilization again.
The slower placement (-131.9 ps at placement, -95.1 ps before the tree's
repair, +17.4 ps after it) routed without overflow, at +10.5 ps with the
router's extraction before the recovery.
The recovery moved 18,291 of 23,365 candidates and kept 10.1 ps on sign-off's
parasitics; 924 cells at the ports stayed LVT.
Sign-off passed every check but its record, and every project check passed:

.. code-block:: text

   FAIL  record       13 of 21 items passed, 0 s
   SIGNOFF FAIL okabena_dtx (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS utilization at the floorplan: 54.65% (5123.6 um2 of cells and 5617.9 um2 of macros over 19654.7 um2)
   power: PASS, full load at 26.603 mW against the goal of at most 27.5 mW
   power: PASS, back-off at 78.39% of full load against the goal of at most 79.0%
   signoff: 11 passed, 1 failed

The lock check was N/A because the run stood in a work tree beside the
checkout; the same layout was then recorded in the checkout (section Run of
record).

Clock tree of run 3.0-C against its targets (clock report, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, mean and largest
     - Skew
     - Port registers from their mean
     - SRAM clock advance, least
   * - SS
     - 302.2, 321.9 (target 370)
     - 32.6 (80)
     - 12.9 (20)
     - 67.5
   * - TT
     - 218.3
     - 24.1 (60)
     - 8.2 (15)
     - 48.9
   * - FF
     - 171.5, 183.9 (target 230)
     - 19.9 (50)
     - 6.5 (15)
     - 38.4 (20), SRAM input hold +16.5

Predicted against measured
--------------------------

Power in mW at full load and in back-off, x a saving (negative for a cost).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Fix
     - Predicted
     - Measured
     - Runs
   * - Synthesis at the new period
     - x = -0.80, b = 0.78; from -100.8 to about +20 ps at SS
     - x = -0.799, b = 0.78; -100.8 to +20.8 ps at SS (sign-off)
     - 3.0-T against 3.0-base
   * - Threshold recovery, ports kept LVT
     - x = 0.45, b = 1.04; 10 ps kept
     - x = 0.426, b = 1.03; 10.2 ps kept on sign-off's slack
     - 3.0-A against 3.0-T (the grid also differs)
   * - Cut T, kept
     - in the base
     - x = 0.578, b = 0.86 against T taken out; slot writes +61.9 ps against +32.0 ps
     - 3.0-T against 3.0-T-off
   * - M9 pairs every 5.4 um
     - drop under 2.0%, no power or timing effect
     - VSS 2.51% to 1.88%; sign-off's power +0.02 mW; routed -2.2 ps (flow's extraction)
     - 3.0-grid-dense against 3.0-T
   * - Synthesis at its longest search
     - utilization back within 54% +/- 1
     - 55.06% to 54.65%; full load 0.06 mW more and back-off 0.02 mW less, within the 0.4 mW by which layouts of one netlist differ
     - 3.0-C against 3.0-A
   * - Dropped: SLVT priced at 20%
     - less area at the same timing
     - 54.60%, but global routing overflowed
     - 3.0-B
   * - Dropped: M9 pairs 3.2 um wide
     - about half the M9 loss
     - global routing overflowed at one edge
     - 3.0-grid-wide

From run 3.0-base (26.171 mW, 79.04%) to run 3.0-C (26.603 mW, 78.39%),
full load rose by 0.43 mW for the speed and the back-off ratio fell by 0.65
points, against a prediction of about 26.5 mW and 78.6%.
No RTL change was predicted or made.

Run of record
-------------

The checkout was given run 3.0-C's build, and ``make record`` ran sign-off on
that layout and wrote its figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS okabena_dtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 3.0-C's (setup +10.1 ps, hold +6.9 ps, 78.364 mW in
all, 38,078 synthesized cells).
