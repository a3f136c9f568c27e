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
