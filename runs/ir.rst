Static IR drop
==============

The first ``make signoff`` (commit a4f479a) read a static drop of 4.55% on VDD
and 4.75% on VSS against 2.5% per rail.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 485 s
           fail drop/VDD: 4.5487 % (at most 2.5), 31.8 mV at lane_path[3].peak_table.ram.ram (83.06, 21.744)
           fail drop/VSS: 4.7516 % (at most 2.5), 33.3 mV at clkbuf_0__09174_ (117.99, 22.14)

The analysis carried 56.5 mW, of which the eight SRAMs drew 37.6 mW (their
Liberty power plus the 2.0 mW each that the specification's limits add).
The worst drop lay along the table row.
Each layer group was made nearly ideal in turn, in a copy of the drop analysis
that reproduced sign-off's figures on this layout:

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Worst drop left, VDD / VSS
   * - none
     - 31.8 / 33.3 mV
   * - M9
     - 13.0 / 12.9 mV
   * - M8
     - 30.2 / 31.5 mV
   * - M6 to M9 stacks
     - 23.9 / 25.1 mV
   * - M5, V5 and M6
     - 14.6 / 15.9 mV
   * - M1 to M4 with their vias and the SRAM pins
     - 27.3 / 27.6 mV

Most of the loss ran along M9.
The feed points then sat at the middle of each strap, up to 42 um from its
ends, and the short south-arm straps had one point each.
The M6 runs to the sparse stacks added most of the rest, since the stacks had
been cut to two columns of cuts to keep M7 landings within M7.W.2.

The fix doubled the M8/M9 mesh to 10.8 um per rail, which doubles the stacks
(342 instead of 180) without wider landings, and put the first M9 pair at the
west edge beside the input registers.
The feed assumption changed to rows 43.2 um apart that cross the whole L and
reach every M9 strap, so that no point of a strap is more than 21.6 um from a
feed; the integration notes state it.
Extra M6 straps over the SRAMs would also have helped, but M6 is the only
horizontal signal layer there, and that grid overflowed in global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop, VDD
     - 31.8 mV (4.55%)
     - 11.4 mV (1.63%)
   * - Drop, VSS
     - 33.3 mV (4.75%)
     - 13.0 mV (1.85%)
   * - Setup slack, SS
     - +41.2 ps
     - +38.9 ps
   * - Hold slack, FF
     - +5.7 ps
     - +5.7 ps

Under the old feed rule the new grid reads about 3.0% and 3.4% in the copy of
the analysis; that figure was not confirmed by a sign-off run.
DRC, LVS and the grid check pass on the new layout.

Table channels of release 4.1
-----------------------------

Run 4.1-I read 2.27% on VSS (15.9 mV) and 2.02% on VDD against the 2.0% goal,
so sign-off's goals check failed.
The worst points lay in the peaking table channels, at (72.9, 28.6) and about
(18, 20) um, where release 4.0 read under 11 mV.
The largest local draws there were the peaking group's clock buffers
(``clkbuf_leaf_1_clock_group_peak_stage_1_net``, a BUFx16f at a row end, 39 uW,
and a BUFx12f leaf, 34 uW, both mostly the switching of their wires), against
26 and 16 uW for the corresponding buffers of release 4.0; the 10 by 10 um
window around the first drew 467 uW in all, against 455 uW on release 4.0.
A channel holds about 10 um of row between the macros' halos, and with M5
straps every 10.8 um one pair served each channel, up to 6 um of M1 and M2
rail from the cells at its ends.

Two layouts of the same netlist were made in run 4.1-G, each with
``make layout`` and sign-off's power, drop and goals checks:

.. list-table::
   :header-rows: 1

   * - Layout
     - Drop (worst rail)
     - Standard-cell power
   * - Run 4.1-I, M5 every 10.8 um
     - 2.27%
     - 26.525 mW
   * - M5 every 5.4 um
     - 1.39%
     - 26.679 mW
   * - Leaves within 30 um in place of 40 um
     - 1.70%
     - 27.045 mW

The grid with M5 every 5.4 um was kept.
On its layout the router left no violation, the channel mouths stayed below a
full GCell on every layer, and the floorplan and spare checks passed.
The goals check of that partial run also failed on figures that a partial run
does not measure (the bench's, the die area); it was read for the drop alone.
Smaller leaves cost 0.37 mW of standard-cell power and were not kept.
The final layout (run 4.1-L) reads 1.24% on VDD and 1.39% on VSS, but its
global route left one GCell of the second table channel's mouth full on M5,
which stands open under the row ``channel-mouths``.
