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

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Full (mW)
     - Back-off (mW)
     - Idle (mW)
     - Back-off / full
   * - ingress
     - 1,322
     - 1.597
     - 1.423
     - 1.145
     - 89.1%
   * - config
     - 1,645
     - 0.037
     - 0.033
     - 0.030
     - 88.3%
   * - NCO
     - 1,625
     - 0.639
     - 0.639
     - 0.638
     - 100.0%
   * - CORDIC lane 0
     - 3,836
     - 3.053
     - 2.842
     - 0.010
     - 93.1%
   * - CORDIC lane 1
     - 3,794
     - 2.979
     - 2.767
     - 0.010
     - 92.9%
   * - CORDIC lane 2
     - 3,814
     - 2.999
     - 2.786
     - 0.018
     - 92.9%
   * - CORDIC lane 3
     - 3,777
     - 2.983
     - 2.776
     - 0.018
     - 93.1%
   * - split
     - 445
     - 0.914
     - 0.850
     - 0.060
     - 93.0%
   * - main tables and interpolators
     - 3,137
     - 1.229
     - 1.924
     - 0.025
     - 156.5%
   * - peak tables and interpolators
     - 3,123
     - 1.988
     - 0.372
     - 0.011
     - 18.7%
   * - main phase sums
     - 243
     - 0.283
     - 0.285
     - 0.106
     - 100.7%
   * - peak phase sums
     - 247
     - 0.296
     - 0.123
     - 0.099
     - 41.7%
   * - main_amp_line
     - 3,448
     - 0.866
     - 1.305
     - 0.009
     - 150.7%
   * - peak_amp_line
     - 5,924
     - 2.017
     - 0.347
     - 0.014
     - 17.2%
   * - peak_phase_line
     - 3,463
     - 1.486
     - 0.276
     - 0.009
     - 18.6%
   * - egress
     - 1,366
     - 1.884
     - 1.462
     - 0.004
     - 77.6%
   * - reset synchronizer
     - 9
     - 0.007
     - 0.007
     - 0.006
     - 95.3%
   * - scan_en tree
     - 546
     - 0.001
     - 0.001
     - 0.001
     - 100.0%
   * - shared clock trunk
     - 37
     - 0.503
     - 0.503
     - 0.503
     - 100.0%
   * - other (scan_out drivers)
     - 16
     - 0.013
     - 0.011
     - 0.013
     - 85.3%
   * - total
     - 41,817
     - 25.775
     - 20.730
     - 2.727
     - 80.4%

The four CORDIC lanes draw 12.0 mW at full load and 11.2 mW in back-off, which
is 54% of the back-off total.
The main branch (tables, phase sums and main_amp_line) draws more in back-off
than at full load, because the full-load amplitudes all lie above the
transition and hold the main code constant.
The peaking branch falls to 17 to 42% of its full-load power.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Full (mW)
     - Back-off (mW)
     - Idle (mW)
     - Back-off / full
   * - clock tree to the gates
     - 78
     - 0.980
     - 0.980
     - 0.980
     - 100.0%
   * - clock gates and gated branches
     - 1,300
     - 6.494
     - 4.774
     - 0.022
     - 73.5%
   * - SRAM clock buffers
     - 4
     - 0.153
     - 0.094
     - 0.000
     - 61.7%
   * - flops
     - 8,653
     - 10.229
     - 8.085
     - 0.853
     - 79.0%
   * - logic
     - 27,406
     - 7.131
     - 6.177
     - 0.403
     - 86.6%
   * - hold buffers
     - 3,830
     - 0.787
     - 0.618
     - 0.468
     - 78.6%
   * - scan_en buffers
     - 546
     - 0.001
     - 0.001
     - 0.001
     - 100.0%

Of the 1,052 clock buffers, 78 form the always-on tree (38 BUFx12f and 40
BUFx16f), 970 sit behind the 330 clock gates (662 BUFx12f and 308 BUFx16f), and
4 drive the SRAM clocks (BUFx12f).
The always-on tree draws 0.980 mW in every workload, 36% of the idle total.
Of it, 0.503 mW is the shared trunk, and the rest feeds the ungated flops and
the gates of single units, mostly ingress (0.258 mW) and the NCO (0.115 mW).
The idle figure of ingress (1.145 mW) comes from its ungated flops (0.420 mW)
and its 774 hold buffers (0.414 mW), which toggle with the filler data that
the bench drives on ``bb_data`` between beats.

The ten largest unit and class pairs whose back-off draw is at least 80% of
their full-load draw are:

.. list-table::
   :header-rows: 1

   * - Unit, class
     - Cells
     - Full (mW)
     - Back-off (mW)
     - Back-off / full
   * - CORDIC lanes 0 to 3, logic
     - 3,288 to 3,322 each
     - 1.328 to 1.332 each
     - 1.195 to 1.201 each
     - 90.0 to 90.3%
   * - CORDIC lanes 0 to 3, flops
     - 403 each
     - 1.153 to 1.167 each
     - 1.078 to 1.087 each
     - 93.1 to 93.6%
   * - ingress, flops
     - 343
     - 0.735
     - 0.661
     - 89.9%
   * - main tables, clock gates and gated branches
     - 121
     - 0.681
     - 0.681
     - 100.0%

The largest single cells of that kind are clock buffers of 0.024 to 0.038 mW
each (the two main-table SRAM clock buffers, the roots of the gated branches of
the main tables and of CORDIC lanes 1 to 3, and the root and first leaves of the
always-on tree).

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
