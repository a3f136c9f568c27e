Power breakdown of the final netlist
====================================

The standard-cell power of the three workloads (the specification, section
Power workloads) was split by unit and by class on the final netlist
``build/pnr/7_eco.v`` (sha256 2849efbe855c...) with its SPEF
``build/pnr/7_eco.spef``.
The run was made on 2026-12-24 on the working tree at commit 42692e5 by

.. code-block:: text

   make power-breakdown POWER_DIR=build/breakdown/power POWER_NETLIST=build/pnr/7_eco.v \
     POWER_DEF= POWER_SPEF=build/pnr/7_eco.spef

It simulates the netlist for each workload as ``make final-power`` does, reads
the same dump window, libraries and parasitics, and adds a report of the power
of every instance.
Its three group reports are identical to those of the last ``make final-power``
on this layout, so every figure below belongs to that measurement (full 25.77 mW,
back-off 20.73 mW, idle 2.73 mW, back-off at 80.4%).

Attribution
-----------

Flops, clock gates and kept cells carry the hierarchical names of the RTL and
are given to their unit by name.
The two table group gates belong to the main and peak tables.
Every other logic and hold cell goes to the unit that most of its loads reach,
followed through further unnamed cells until a named cell, a table macro or an
output port.
A clock buffer goes to the unit of the flops, gates and macros below it, or to
the shared clock trunk when they belong to more than one unit.
The split and the tables, phase sums and lines are summed over the four lanes.

The classes are the clock tree from ``clk`` to the first gates and to the
ungated flops, the clock gates with the buffers behind them, the four SRAM
clock buffers, flops, logic, the ``hold*`` buffers and the scan_en buffers.
The sum over cells must match report_power's standard-cell total within 0.1%
in every workload, and it matches to the fourth decimal:

.. code-block:: text

   total workload standard cells  attributed   25.7746 mW, report_power   25.7746 mW, difference 0.0000% ok
   total backoff  standard cells  attributed   20.7303 mW, report_power   20.7303 mW, difference 0.0000% ok
   total idle     standard cells  attributed    2.7270 mW, report_power    2.7270 mW, difference 0.0000% ok
   power breakdown: PASS

By unit
-------

Power in mW.
signoff-2 is the layout above; signoff-3 is the final netlist of the closing
run, after synthesis for power, the tree sized by load, the delay cells for
hold repair and the chains restitched along the tree (run record First
placement and power, section Fourth attempt), measured by the same target with
``POWER_NETLIST=build/pnr/7_eco.v POWER_SPEF=build/pnr/7_eco.spef``.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Unit
     - Full, signoff-2
     - Back-off, signoff-2
     - Full, signoff-3
     - Back-off, signoff-3
     - Idle, signoff-3
     - Back-off / full, signoff-3
   * - ingress
     - 1.597
     - 1.423
     - 1.071
     - 0.969
     - 0.670
     - 90.4%
   * - config
     - 0.037
     - 0.033
     - 0.014
     - 0.013
     - 0.012
     - 94.3%
   * - NCO
     - 0.639
     - 0.639
     - 0.521
     - 0.522
     - 0.521
     - 100.1%
   * - CORDIC lane 0
     - 3.053
     - 2.842
     - 2.822
     - 2.615
     - 0.021
     - 92.7%
   * - CORDIC lane 1
     - 2.979
     - 2.767
     - 2.795
     - 2.581
     - 0.008
     - 92.3%
   * - CORDIC lane 2
     - 2.999
     - 2.786
     - 2.795
     - 2.586
     - 0.015
     - 92.5%
   * - CORDIC lane 3
     - 2.983
     - 2.776
     - 2.818
     - 2.610
     - 0.014
     - 92.6%
   * - split
     - 0.914
     - 0.850
     - 0.735
     - 0.675
     - 0.038
     - 91.8%
   * - main tables
     - 1.229
     - 1.924
     - 0.988
     - 1.698
     - 0.017
     - 171.9%
   * - peak tables
     - 1.988
     - 0.372
     - 1.823
     - 0.339
     - 0.019
     - 18.6%
   * - main phase sums
     - 0.283
     - 0.285
     - 0.258
     - 0.258
     - 0.107
     - 100.1%
   * - peak phase sums
     - 0.296
     - 0.123
     - 0.263
     - 0.118
     - 0.098
     - 44.6%
   * - main_amp_line
     - 0.866
     - 1.305
     - 0.691
     - 1.112
     - 0.020
     - 160.9%
   * - peak_amp_line
     - 2.017
     - 0.347
     - 2.004
     - 0.328
     - 0.012
     - 16.4%
   * - peak_phase_line
     - 1.486
     - 0.276
     - 1.293
     - 0.240
     - 0.016
     - 18.6%
   * - egress
     - 1.884
     - 1.462
     - 1.617
     - 1.240
     - 0.009
     - 76.7%
   * - reset synchronizer
     - 0.007
     - 0.007
     - 0.006
     - 0.006
     - 0.006
     - 100.0%
   * - scan_en tree
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 100.0%
   * - shared clock trunk
     - 0.503
     - 0.503
     - 0.326
     - 0.326
     - 0.326
     - 100.0%
   * - other
     - 0.013
     - 0.011
     - 0.012
     - 0.008
     - 0.013
     - 70.9%
   * - total
     - 25.775
     - 20.730
     - 22.853
     - 18.245
     - 1.944
     - 79.8%

On signoff-2 the four CORDIC lanes drew 12.0 mW at full load and 11.2 mW in
back-off, which is 54% of the back-off total.
The main branch (tables, phase sums and main_amp_line) draws more in back-off
than at full load, because the full-load amplitudes all lie above the
transition and hold the main code constant.
The peaking branch falls to 17 to 42% of its full-load power.
On signoff-3 the lanes draw 11.2 and 10.4 mW, 57% of the back-off total.

By class
--------

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Class
     - Full, signoff-2
     - Back-off, signoff-2
     - Full, signoff-3
     - Back-off, signoff-3
     - Idle, signoff-3
     - Back-off / full, signoff-3
   * - clock tree to the gates
     - 0.980
     - 0.980
     - 0.581
     - 0.581
     - 0.581
     - 100.0%
   * - clock gates and gated branches
     - 6.494
     - 4.774
     - 4.845
     - 3.492
     - 0.017
     - 72.1%
   * - SRAM clock buffers
     - 0.153
     - 0.094
     - 0.153
     - 0.095
     - 0.000
     - 61.7%
   * - flops
     - 10.229
     - 8.085
     - 10.196
     - 8.035
     - 0.850
     - 78.8%
   * - logic
     - 7.131
     - 6.177
     - 6.880
     - 5.893
     - 0.391
     - 85.7%
   * - hold buffers
     - 0.787
     - 0.618
     - 0.197
     - 0.148
     - 0.104
     - 75.1%
   * - scan_en buffers
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 100.0%
   * - total
     - 25.775
     - 20.730
     - 22.853
     - 18.245
     - 1.944
     - 79.8%

On signoff-2, of the 1,052 clock buffers, 78 formed the always-on tree (38
BUFx12f and 40 BUFx16f), 970 sat behind the 330 clock gates (662 BUFx12f and
308 BUFx16f), and 4 drove the SRAM clocks (BUFx12f).
The always-on tree drew 0.980 mW in every workload, 36% of the idle total.
Of it, 0.503 mW was the shared trunk, and the rest fed the ungated flops and
the gates of single units, mostly ingress (0.258 mW) and the NCO (0.115 mW).
The idle figure of ingress (1.145 mW) came from its ungated flops (0.420 mW)
and its 774 hold buffers (0.414 mW), which toggle with the filler data that
the bench drives on ``bb_data`` between beats.

On signoff-3, of the 1,226 clock buffers, 68 form the always-on tree (15
BUFx4f, 14 BUFx6f, 27 BUFx8, 9 BUFx12f and 3 BUFx16f), 1,154 sit behind the
gates (579 BUFx4f, 434 BUFx6f, 53 BUFx8, 73 BUFx12f and 15 BUFx16f) and 4
drive the SRAM clocks.
The always-on tree draws 0.581 mW, and the 1,926 hold cells, mostly HB1xp67,
draw 0.197 mW at full load against 0.787 mW for the 3,830 hold buffers of
signoff-2.

What a cut must reach
---------------------

With full-load power F = 25.775 mW and back-off power B = 20.730 mW, a cut of
x mW at full load of which back-off draws a share b gives the ratio
(B - b x) / (F - x).
It lowers the ratio only when b is above B / F = 80.4%, and it reaches a
target ratio t when x = (B - t F) / (b - t).

.. list-table::
   :header-rows: 1

   * - Share b of the cut drawn in back-off
     - x for 80.0% (mW)
     - x for 79.0% (mW)
   * - 100% (common to both workloads)
     - 0.55
     - 1.75
   * - 93% (CORDIC lanes, split)
     - 0.85
     - 2.63
   * - 87% (logic class)
     - 1.68
     - 4.85
   * - 150% (main tables, main_amp_line)
     - 0.16
     - 0.52

The common cut of 0.55 mW for 80.0% and about 1.8 mW for 79% is confirmed.
A cut with b below 80.4% raises the ratio, so every peaking-branch row, the
gated branches as a class (73.5%), the SRAM clock buffers, the flops as a class
(79.0%) and egress (77.6%) are no candidates, whatever their size.

The candidates are the large rows with b of 80% or more:

- the CORDIC lanes, 12.0 mW at 93% (logic 5.3 mW, flops 4.6 mW, gated branches
  2.0 mW),
- the main branch, tables 1.23 mW and main_amp_line 0.87 mW at about 150%,
  where 0.16 mW of cut does what 0.55 mW of common cut does,
- ingress, 1.60 mW at 89%, and the split, 0.91 mW at 93%,
- the always-on clock tree, 0.98 mW, and the NCO, 0.64 mW, both at 100%.

Limits of this run
------------------

The unit of an unnamed cell is a majority over its loads, so a cell that feeds
two units counts wholly to one of them, and the rows carry that uncertainty at
the boundaries between units.
The split is not separated by lane.
Only the typical corner was read, as for the power check.

The check was seen to fail on bad input.
With the back-off group total raised by 0.2% in a copy of the reports it printed

.. code-block:: text

   total backoff  standard cells  attributed   20.7303 mW, report_power   20.8065 mW, difference 0.3663% MISMATCH
   power breakdown: FAIL, the attributed totals differ from report_power's

and exited with 1, and with the idle instance report removed it stopped with
``power breakdown: FAIL`` and the missing file's name.
