Clock stability of the shipped tree
===================================

Run 4.0-M applies the clock stability rule to the tree that release 4.0
ships: the tree builder's own tree from the ``clk`` pin with the chain at the
pin, on run 4.0-L's placement.
The rule had been run only on the designed top (run 4.0-S, run record Clock
top, section Stability), which release 4.0 does not use.
The tree itself was not changed.

``make clock-stability`` now takes the clock tree stage's own database
(``build/pnr/3_cts.odb``) as the reference and builds the tree twice more on
the same placement, once with every spare cell deleted and once with leaves
of 20 sinks in place of 24.
A tree built from the pin has no region heads, so its one region (``none``)
holds every register of the design, and the rule compares that region's mean
arrival with the port registers' mean and window and the SRAM clock advance
at FF.
A first run with the earlier form of the rule, which built the base tree
again on the same placement, reproduced run 4.0-L's ``3_cts.def`` byte for
byte (sha256 542ae89195f369af...), so the stage's database stands for that
build.

Result
------

The shipped tree fails the rule.
The main tables' SRAM clock advance at FF moves by +14.0 to +20.0 ps, and
every other figure stays within 4.8 ps:

.. code-block:: text

   figure_ps                    stage             spares            cluster
   port_mean_SS                 374.6     370.7 (  -3.9)     371.7 (  -2.9)
   port_window_FF                10.4       6.1 (  -4.3)       5.6 (  -4.8)
   region_none_mean_SS          371.8     371.8 (  +0.0)     370.7 (  -1.1)
   sram_advance_main_0_FF        28.9      48.9 ( +20.0)      45.8 ( +16.9)
   sram_advance_main_3_FF        27.5      41.5 ( +14.0)      44.6 ( +17.1)
   FAIL spares: sram_advance_main_0_FF moved +20.0 ps
   CLOCK STABILITY FAIL: 8 fault(s), limit 5.0 ps
   MISSED clock-top

Every figure beside run 4.0-S's, in ps at the clock tree stage with
parasitics estimated from placement.
The stage column is the figure, and the other two are its move.
Run 4.0-S was on run 4.0-C's placement, with the designed top and its five
regions.

.. list-table::
   :header-rows: 1

   * - Figure, SS / FF
     - 4.0-M stage
     - 4.0-M spares
     - 4.0-M leaves of 20
     - 4.0-S base
     - 4.0-S spares
     - 4.0-S leaves of 20
   * - Port registers' mean
     - 374.6 / 212.6
     - -3.9 / -3.3
     - -2.9 / -0.7
     - 365.6 / 209.4
     - -0.9 / -2.1
     - +1.6 / -0.6
   * - Port registers' window
     - 9.8 / 10.4
     - -4.4 / -4.3
     - +0.0 / -4.8
     - 9.0 / 4.4
     - +0.0 / +4.5
     - +4.9 / +4.5
   * - Design registers (region none)
     - 371.8 / 211.6
     - +0.0 / -2.4
     - -1.1 / -0.3
     - 
     - 
     - 
   * - west
     - 
     - 
     - 
     - 365.9 / 210.4
     - +0.0 / -0.6
     - -0.1 / -1.0
   * - arm
     - 
     - 
     - 
     - 365.7 / 211.0
     - -0.2 / -0.1
     - -0.2 / -0.5
   * - phase
     - 
     - 
     - 
     - 366.4 / 208.1
     - -0.5 / +0.2
     - -1.3 / +0.0
   * - tables
     - 
     - 
     - 
     - 364.7 / 208.2
     - +0.9 / -0.3
     - +0.3 / -0.1
   * - east
     - 
     - 
     - 
     - 366.3 / 210.2
     - -0.2 / -0.7
     - -0.1 / -1.5
   * - SRAM advance at FF, main 0 / 1 / 2 / 3
     - 28.9 / 26.8 / 26.6 / 27.5
     - +20.0 / +20.0 / +15.0 / +14.0
     - +16.9 / +16.8 / +14.8 / +17.1
     - 30.4 / 28.0 / 28.3 / 28.6
     - -0.2 / +1.8 / +3.9 / +0.7
     - +0.0 / +0.1 / +0.0 / -0.1
   * - SRAM advance at FF, peaking 0 / 1 / 2 / 3
     - 30.9 / 33.8 / 32.0 / 33.4
     - -2.1 / -1.5 / -1.6 / -1.5
     - -1.8 / -2.8 / -1.6 / -1.6
     - 29.2 / 29.2 / 30.0 / 30.8
     - +2.7 / -1.8 / -1.9 / -1.9
     - +0.0 / +0.0 / +0.0 / +0.0

Cause
-----

Each pair of main tables takes its clock from a buffer on the first net
behind the main table group gate (``clknet_0__09211_`` in the stage's and the
spares build, ``clknet_2_0_0__09211_`` with leaves of 20).
With the designed top, the SRAM buffer chains are then trimmed by timing to an
advance of 30 ps at FF.
The builder's form has no such trim, so the advance is whatever the builder's
levels under the group gate give.
A probe of the same three databases read the arrivals at FF behind the
advance of ``main_0``:

.. list-table::
   :header-rows: 1

   * - Build
     - SRAM clock (ps)
     - Its input registers (ps)
     - Advance (ps)
   * - stage
     - 179.6
     - 208.5
     - 28.9
   * - spares deleted
     - 164.9
     - 213.8
     - 48.9
   * - leaves of 20
     - 173.6
     - 219.4
     - 45.8

The SRAM clock comes 6 to 15 ps earlier and the registers 5 to 11 ps later,
because the builder splits the group gate's tree differently when the rows
hold other cells or the leaves fewer sinks.
The peaking pairs hang on the peaking group gate's net and stay within
2.8 ps.

The advance stays above its target of 20 ps at FF in every build, and more
advance gives the read path more time, so no timing target moves with it.
The rule still fails, because a small change of the builder's input moves
the main tables' read timing by up to 20 ps.

Not done
--------

The SRAM buffer trim of the designed top was not tried on the builder's
tree, because the tree is not changed in this release.
The miss stands open under the row ``clock-top`` of ``signoff/pending``, and
``make signoff`` reports the step open under it.

The rule of release 4.1
=======================

Run 4.0-M read one region over the whole design, and that mean moved by
-0.3 ps while ``main_0``'s input registers moved by +10.9 ps at FF.
Release 4.1's rule reads the registers below each table group gate (groups
``main`` and ``peak``) apart from the rest, every SRAM clock pin's arrival and
its advance, and the port registers' mean and window, all at SS and FF, and a
rebuild replays the stage's chain at the pin and SRAM trims instead of
choosing them again (specification, section Stability).

Run 4.1-A reads run 4.0-M's three databases (the stage's build and the two
rebuilds) with the new figures.
The rule fails with 34 faults, and the group of the main table gate now shows
the move that the one region hid:

.. code-block:: text

   figure_ps                    stage             spares            cluster
   group_main_mean_FF           210.8     212.9 (  +2.1)     217.4 (  +6.6)
   group_main_mean_SS           373.3     382.8 (  +9.5)     372.8 (  -0.5)
   group_rest_mean_SS           371.1     370.4 (  -0.7)     370.1 (  -1.0)
   sram_advance_main_0_FF        28.9      48.9 ( +20.0)      45.8 ( +16.9)
   sram_clock_main_2_SS         329.2     308.9 ( -20.3)     297.5 ( -31.7)
   sram_clock_peak_0_FF         188.4     185.2 (  -3.2)     188.1 (  -0.3)
   CLOCK STABILITY FAIL: 34 fault(s), limit 5.0 ps
   MISSED clock-top

Every fault lies in the main table group: its registers' mean, its four SRAM
clock pins and their advance.
The peaking group and the rest stay within 4.1 ps.
