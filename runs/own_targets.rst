Own targets in make signoff
===========================

Release 4.0's ``make signoff`` ended "14 passed, 0 failed" while three rows
stood in ``signoff/pending``.
The clock report printed PASS beside a skew of 86.1 ps at SS against the
target of 80 ps, because it judged the port registers' window against its
30 ps limit, the SRAM clock advance against zero and slew, but neither
insertion nor skew.
The fix-site table was made outside ``make signoff`` and failed on nothing,
and the clock stability rule was not a step.

Each of these now fails on a miss and names the missed target by the key of
its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Step
     - Targets judged
     - Key of a miss
   * - ``final-clocks``
     - insertion (mean arrival over the registers), skew over the registers,
       port registers' window, port registers' mean against release 3.2's at
       SS and FF, SRAM clock advance at FF, at each corner of both modes
     - ``clock-insertion``, ``clock-skew`` or ``spare-clock-skew`` (the
       latter when the registers without the spare flops meet the target),
       ``port-clock-window``, ``port-clock-mean``, ``sram-clock-advance``
   * - ``final-fix-sites``
     - 40 ps of setup slack at SS at every fix-site group
     - ``fix-site-reserve``
   * - ``clock-stability``
     - every compared figure within 5 ps of the clock tree stage's build
     - ``clock-top``

A step that fails only on missed targets ends with ``MISSED`` and their keys.
``make signoff`` runs the steps through ``scripts/signoff_steps.py``, which
counts such a step open when every key has a row, prints the row, and fails
on a missed key without a row, on any other failure, and on a row with no
miss under it.
It ends with the steps passed, failed and open counted apart.

Runs on release 4.0's final layout
----------------------------------

The three steps were run on the final layout and sign-off run of the release
run (run 4.0-L's layout, ``7_eco``), with the pending rows of this change:

.. code-block:: text

   func   SS          349.1     86.1        18.0         18.4        46.5     86.6 MISS
   func   TT          252.4     66.1        11.8         12.1        33.8     79.0 MISS
   func   FF          198.2     54.8         9.2          8.8        26.8     76.9 MISS
   MISS spare-clock-skew: func SS, skew over the registers 86.1 ps with the spare flops, over the target of 80 ps (35.8 ps without them)
   MISSED spare-clock-skew
   fix sites: 7 of 165 groups short of the 40 ps reserve, worst peak_amp_line.ahead_flags at 18.8 ps
   MISSED fix-site-reserve
   CLOCK STABILITY FAIL: 8 fault(s), limit 5.0 ps
   MISSED clock-top
   signoff: final-clocks open, row spare-clock-skew open: the latest spare flop arrives 58 ps ...
   signoff: final-fix-sites open, row fix-site-reserve open: 7 of 165 fix-site groups ...
   signoff: clock-stability open, row clock-top open: release 4.0 builds the tree builder's ...
   signoff: 0 passed, 0 failed, 3 open

The skew target is missed at TT as well (66.1 ps against 60 ps), which the
pending row of release 4.0 did not say.
Insertion, the port registers' window (18.0 / 11.8 / 9.2 ps against 20 / 15 /
15 ps), their mean (348.6 and 197.7 ps against release 3.2's 347.0 and
197.2 ps) and the SRAM advance at FF (26.8 ps against 20 ps) are met.
The clock stability figures are in the run record Clock stability of the
shipped tree.

Bad inputs
----------

Each new check was seen to fail:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The final layout (skew, fix sites) and the shipped tree (stability)
     - the three misses above
   * - The functional constraints with ``set_clock_latency -source 60``
       added, through the clock report at SS, TT and FF
     - ``MISS clock-insertion`` at 409.1, 312.4 and 258.2 ps against 370,
       280 and 230 ps, and ``MISS port-clock-mean`` at 408.6 and 257.7 ps
       against 347.0 and 197.2 ps at SS and FF, beside the skew miss
   * - The functional constraints with ``set_assigned_delay`` of 60 ps on
       ``sram_clock_buffer_0`` and 80 ps on ``clkbuf_leaf_36_clk``, the leaf
       of the input register ``ingress.data_captured[0]``, through the clock
       report at FF and SS
     - at FF ``MISS clock-skew`` (87.3 ps, 78.3 ps without the spare flops),
       ``MISS port-clock-window`` (69.2 ps) and ``MISS sram-clock-advance``
       (-11.0 ps), and at SS ``MISS port-clock-window`` (56.1 ps); the port
       register beyond its 30 ps limit and the late SRAM clock are faults, so
       the runs end ``CLOCKS FAIL`` and would fail ``make signoff`` whatever
       the pending rows
   * - A pending list without the row ``spare-clock-skew``, step
       ``final-clocks``
     - ``final-clocks failed, spare-clock-skew missed with no row``
   * - A pending list with an added row ``extra-row``, step ``final-clocks``
     - ``row extra-row ... stands over no miss of this run``, with the two
       rows whose steps were not run

The bad inputs of the clock report change the constraints of release 4.0's
final layout, not the layout, because no layout at hand misses these
targets.
The old pending forms ``check_floorplan ITEM`` and ``check_power ITEM``, which
those checks read themselves and report as OPEN, are counted open by the step
runner from that report; no such row stands at present, so that path was not
run.
