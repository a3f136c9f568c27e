First placement and power
=========================

The three workloads of the specification (section Power workloads) were first
measured on the placed netlist at ALIGN_DEPTH 48, with placement parasitics and
an ideal clock, by ``make check-power``.

.. code-block:: text

   FIGURE power_full_mw 22.193
   FIGURE power_backoff_mw 18.325
   FIGURE power_idle_mw 1.577
   power: FAIL, back-off at 82.6% of full load against at most 80%

Idle met its limit at 7.1%.
A breakdown by instance showed why back-off did not: the CORDIC lanes, which
are busy on every sample of both workloads, drew 6.6 of 22.2 mW, and their
2,124 flops are clocked on every cycle whatever the data.
The peaking branch stopped as planned (its lines, tables and phase sums fell to
15 to 17% of their full-load power), but it held only about a fifth of the
full-load power.
The main branch drew more in back-off than at full load, because at full load
every amplitude lies above T, so the main code is T on every sample and its
tables and line see constant data.
A full load with T = 0 and amplitudes over the whole range gave 0.5% more
power, so the workload of the specification is within that of the highest.

Three changes followed, each aimed at power that both workloads draw.

.. list-table::
   :header-rows: 1

   * - Change
     - Netlist measured
     - Full (mW)
     - Back-off (mW)
     - Back-off ratio
   * - None (first placement)
     - placed, depth 48
     - 22.19
     - 18.33
     - 82.6%
   * - CORDIC angle as direction bits and y trimmed (122 flops fewer per lane)
     - synthesized, pin loads only
     - 19.44 to 16.83
     - 16.09 to 13.82
     - 82.8% to 82.1%
   * - Same, routed with the clock tree, depth 48
     - routed, extracted
     - 25.64
     - 20.95
     - 81.7%
   * - NCO word and offsets gated on load, CORDIC valid chain and egress flags gated on change (ungated flops 422 to 261)
     - synthesized, pin loads only
     - 17.01 to 17.09
     - 13.72 to 13.78
     - 80.7% to 80.6%
   * - All three, routed, depth 64 (``make signoff``, commit a4f479a)
     - routed, extracted
     - 25.90
     - 20.83
     - 80.4%

The last change saved 0.37 mW of flop and clock-gate power in both workloads,
but synthesis remapped the CORDIC at the same time and added about 0.4 mW of
logic power, which is of the same size as the saving.
The clock tree's buffers drew about 5.9 mW at full load on the routed layout of
route-2, and about 4.5 mW of that still toggled in back-off.
About 3,700 hold buffers sit on the scan-in hops of the chains, which were
stitched before the tree; they toggle with the data in functional mode and cost
0.86 mW at full load and 0.65 mW in back-off.
Restitching the chains after the tree along its leaves was not tried.
Reaching 80% from the routed figures needs about 2.2 mW less of the power that
both workloads draw equally.
The back-off ratio stays open at 80.4%.

Fourth attempt
--------------

The breakdown of the final netlist of signoff-2 (run record Power breakdown of
the final netlist) put the four CORDIC lanes at 12.0 of 25.8 mW, busy in both
workloads, the main tables and main amplitude line at half as much again in
back-off as at full load, and the always-on tree at 0.98 mW.
Two assumptions of the last note were wrong there: only about 1,900 of the
hold buffers sat on scan-in hops (the rest on the baseband inputs and on data
paths), and the needed cut was 1.75 mW for 79%, not 2.2 mW.

Each candidate was tried on one placement of the netlist synthesized for power
and judged after the clock tree with placement parasitics, where the ratio of
signoff-2 read the same 80.4% as on its final layout.
The figures below come from ``make power-breakdown`` on each trial's netlist.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Change, after the clock tree
     - Full (mW)
     - Back-off (mW)
     - Ratio
     - Kept
   * - None (the tree stage of signoff-2)
     - 25.11
     - 20.19
     - 80.4%
     -
   * - Synthesis weighted for power on the back-off port activity
     - 24.70
     - 19.90
     - 80.6%
     - yes
   * - Same, and the HB delay cells freed for hold repair
     - 24.15
     - 19.48
     - 80.7%
     - yes
   * - Same, tree cells from BUFx4f up above the leaves, BUFx12f leaves
     - 23.51
     - 18.93
     - 80.5%
     - no
   * - Same, every tree cell sized from BUFx4f up
     - 23.14
     - 18.53
     - 80.1%
     - yes
   * - Same, with BUFx2 and BUFx3 as well
     - 22.67
     - 18.17
     - 80.2%
     - no
   * - Same as sized from BUFx4f, with clusters of 24 registers
     - 23.18
     - 18.56
     - 80.1%
     - no
   * - Same as sized from BUFx4f, with a BUFx6f root (also behind every gate)
     - 22.47
     - 18.00
     - 80.1%
     - yes

Synthesis for power took 0.28 mW of logic out of full load and 0.31 mW out of
back-off, but a new placement moved the tree's share the other way, so the
ratio rose by 0.2 points.
The delay cells cut hold buffer power from 0.59 to 0.19 mW, and the hold cells
on the baseband inputs, which toggle in every workload, fell from 557 to 261.
The tree had a BUFx16f at the head of each of the 292 branches behind a clock
gate, whatever the branch drove.
Sized by load, the tree fell from 6.57 to 4.70 mW at full load, and more of
the saving fell in the CORDIC and main branches than in the peaking branch.

Two ideas failed.
Moving the leaves of the input registers one level up the tree, so that they
lead the mean arrival by 11, 6 and 3 ps at SS, TT and FF, took no hold buffers
out (606 on the inputs against 557), and a second level would have put them
36 ps ahead at SS, outside the 30 ps window of the port registers.
Power recovery with 60 ps of setup kept in hand changed no cell.

The chains restitched after the tree (run record Scan chains after the clock
tree) followed in the same run, and the layout was routed to sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - signoff-2
     - signoff-3
     - Change
   * - Full load (mW)
     - 25.78
     - 22.85
     - -2.93
   * - Back-off (mW)
     - 20.73
     - 18.25
     - -2.48
   * - Idle (mW)
     - 2.73
     - 1.94
     - -0.79
   * - Back-off ratio
     - 80.4%
     - 79.8%
     - -0.6 points
   * - Idle ratio
     - 10.6%
     - 8.5%
     - -2.1 points

``make final-power`` on signoff-3 reads:

.. code-block:: text

   FIGURE power_full_mw 22.853
   FIGURE power_backoff_mw 18.245
   FIGURE power_idle_mw 1.944
   power: PASS, idle at 8.5% of full load against at most 15%
   power: PASS, back-off at 79.8% of full load against at most 80%

The ratio passes with 0.2 points in hand, short of the 79% that was aimed at.
The CORDIC lanes draw 11.2 of 22.9 mW at full load and 92.5% of that in
back-off, and set the floor.

One waste was found and left.
The rows of every alignment line take their data from the staged register of
the line, so in bypass, which every workload uses, the data inputs of all row
flops toggle with each sample although no row is written.
That costs about 0.2 mW in back-off on the main amplitude line, and about
0.8 mW at full load and 0.1 mW in back-off on the two peaking lines.
Holding the row data still in bypass would save both, but would raise the
ratio to about 81.6%, because most of the saving falls at full load.
It is an RTL change after freeze and was not made.
