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
