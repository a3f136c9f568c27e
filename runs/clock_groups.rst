Release 4.1 clock tree
======================

Release 4.1 keeps the tree builder's own tree from the ``clk`` pin with the
chain at the pin, and changes three things around it: the table group gates
drive their branches through drivers, the SRAM pairs hang from those drivers
with chains trimmed to one advance, and the spare gates are hooked up by
timing at every corner.
Runs 4.1-B to 4.1-F built the clock tree stage alone on release 4.0's
placement (run 4.0-L's ``2_place.odb``), with parasitics estimated from
placement, and ran the stability rule of release 4.1 on each (run record Clock
stability of the shipped tree, section The rule of release 4.1).
Runs 4.1-H to 4.1-L are full layouts of release 4.1's netlist.

Group drivers and the SRAM advance
----------------------------------

On release 4.0 each pair's SRAM buffer hung from the first net behind its
group gate, and the advance at FF came out at 26.6 to 33.8 ps, whatever the
builder's levels gave.
The read paths into ``amp_14`` gain the advance one for one at SS, and the
main and peaking ``amp_14`` groups held +23.8 and +30.1 ps of the 40 ps
reserve, so release 4.1 trims every pair to one advance of 39 ps at FF
(specification, section SRAM clock advance).

A trim can only add delay, so the pairs must start above 39 ps.
Run 4.1-B placed a BUFx12f driver beside each table group gate before the
build and hung the pairs from it: 26.9 to 34.7 ps at FF, short of the aim.
One BUFx4f stage below each driver holds the group's registers later behind
it, and in run 4.1-C the pairs started at 58.5 to 78.3 ps and were trimmed to
37.5 to 40.7 ps.
The trim times the chain, its last cell and the pair's buffer size together,
and takes its aim again once the chain stands, because the chain and the
group's registers hang on the same driver: a first form aimed once and left
one pair at 36.2 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Advance at FF before the trim (ps)
     - After the trim (ps)
   * - 4.0-L
     - pair buffer on the first net behind the gate, no trim
     - 26.6 to 33.8
     -
   * - 4.1-B
     - group driver, pairs on it
     - 26.9 to 34.7
     - not trimmed (below the aim)
   * - 4.1-C
     - group driver and one BUFx4f stage
     - 58.5 to 78.3
     - 37.5 to 40.7

Spare gate hookups
------------------

Release 4.0 ranked each spare gate's nets at SS alone by the distance of its
flops from the registers' mean, and its latest spare flop came 58 ps after
the mean at SS, 86.1 / 66.1 / 54.8 ps of skew at SS / TT / FF.
The skew scales by about 0.77 from SS to TT and 0.64 to FF, so release 4.1
times every tried hookup at all three corners against a window per corner:
no earlier than the latest design register less the corner's target, and no
later than the earliest design register plus the target or the mean plus an
aim of 50 / 38.5 / 32 ps, whichever is earlier.

On release 4.0's placement the first form left one east-edge gate at +69 ps,
because two gates with other choices had taken both places on the one early
leaf beside it.
Gates now choose in order of the hookups that keep 10 ps inside the window
when timed alone, fewest first, and the limit of two gates a net counts only
gates wired directly, which the 8 ps limit on the net's own registers bounds
as well.
Every spare flop then landed within -10 to +30 ps of the mean at SS, with 14
taps (run 4.1-C).

On release 4.1's own placement (run 4.1-H) the gates at the table row's east
end found no net of ungated registers within 80 um, took the early nets that
feed the group gates and clocked their flops up to 122 ps ahead of the mean,
and the last gate found no tap left under the limit of 16.
A gate whose nets within 80 um give no hookup 10 ps inside the window now
looks within 160 um, a tap may sit at the net or halfway to the gate, and a
tap that serves other spare gates takes a new one where their flops stay
10 ps inside the window.
On run 4.1-H's placement every spare flop but one then lands within -38 to
+35 ps of the mean at SS, one at +52 ps, with 6 clock cells serving spare
gates alone, against 16.

Sharing without bounds went too far on run 4.1-J: one tap fed five spare gates
over 160 um, with a 153 ps edge at its output and 180 ps at
``spare_gate_11/CLK``, and the six taps drew 0.147 mW, above the 0.114 mW of
release 3.1's 17 buffers.
A tap is now shared only within 80 um and by at most three gates; on run
4.1-K's placement every spare flop then landed within -16 to +31 ps of the
mean at SS, again with 6 taps.

A net with port registers or the ingress flags ``sample_ahead`` and
``cfg_ahead`` below it is never wired directly, and no hookup may move such a
register by more than 0.5 ps at any corner.
The stage prints each gate's hookup with its latest flop at SS / TT / FF, its
margin inside the window, the move of the net's own registers and the move of
the guarded registers.

Run 4.1-H also put a spare flop first in scan chain 4, where the clock report
counts it among the port registers behind ``scan_in``, 25.0 ps from their mean
at SS against the 20 ps window.
The restitch now starts every chain at a design flop.

Stability tries
---------------

The builder sets each table group gate at another level in each build and
evens that out below the gate, so the group's registers keep their arrival
while everything hung above those levels moves with the gate.
In run 4.1-C the main group gate's clock pin read 145.3 ps at SS in the
stage's build and 168.0 ps with the spares deleted, and the main group had 6
levels below its stage and 5 in both rebuilds.
The tries, each with the rebuilds replaying the stage's pin chain and SRAM
trims:

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Faults
     - Largest move (ps)
     - Note
   * - 4.1-C
     - pairs on the driver, one stage
     - 44
     - +23.9 (main SRAM clock, SS)
     - group means within 3.0 ps
   * - 4.1-D
     - pairs on the driver, two and three stages
     - 53, 49
     - -23.0 (rest of the design, SS), +26.6 (main SRAM clock, SS)
     - with two stages the spares rebuild moved the whole tree by 21 to 23 ps at
       SS, and three stages leave the gate's level to the builder as before
   * - 4.1-E
     - pairs 3, 4 and 5 cells above their input registers
     - 10, 8, 35
     - +6.3, +7.4, +32.8
     - 3 and 4 cells give 11 to 15 and 26 to 29 ps of advance at FF before a
       trim, short of 39 ps; 5 cells hung the chains on the driver's net in the
       rebuilds and moved the main group by 17.8 ps at SS
   * - 4.1-F
     - each group's tree built as a clock of its own, its gate fed from the
       root through a trimmed chain
     - 36
     - -48.2 (rest of the design, SS)
     - the SRAM advance held within 0.2 ps with the spares deleted, but the
       builder's insertion for the rest moved by 48 ps there and the peaking
       group by 34.2 ps with leaves of 20

A build of the groups' trees with ``-clk_nets`` in calls of their own was also
tried: the builder balanced nothing across the nets of one call (registers
from 270 to 603 ps at SS) and left 507 ps slews behind the group gates, and
it was dropped.

No form both reaches the advance and keeps every figure within 5 ps.
Release 4.1 ships run 4.1-C's form, which meets the advance, and the rule
stands open under the row ``clock-top`` (specification, section Stability).
