Reset assertion
===============

The constraints bound every path from ``rst_n`` by one period (678.16 ps,
``set_max_delay -ignore_clock_latency``), so that its fall reaches the
synchronizer and, through it, the valid masks and ``st_valid`` before the next
edge (interface, section Reset).
From the synchronizer on, the assertion travels only through the preset and
clear arcs of ``reset_sync.stage3`` (SETN to QN), and the timer leaves those
arcs out unless ``sta_preset_clear_arcs_enabled`` is set.
Neither sign-off nor any session of the flow, the checks or the views set it,
so the bound ended at the three synchronizer pins (sign-off's 12 excepted
endpoints), and nothing from ``rst_sync_n`` onward was timed or reported as
unconstrained.

The check
---------

``make final-reset-assertion``, a step of ``make signoff``, times the final
netlist on sign-off's parasitics and reference register, one session a mode
and corner, with the arcs on.
It lists every endpoint that the synchronizer's outputs reach under the mode's
constants (14 in both modes: ``st_valid``, the ingress masks ``sample_valid``,
``cfg_valid`` and ``cfg_accept``, the seven bits of ``idle_count``, ``reset_in``
and the second and third synchronizer stages), and fails where one has no path
from ``rst_n`` or a path over its bound.
It also fails where an endpoint that the outputs reach structurally is timed in
neither mode.

Run 4.1-N rebuilt release 4.1's layout on commit da349d7 (the same final DEF,
sha256 7d4096f5b8df) and ran the check on it, once as the timer runs by
default and once with the arcs on.
With the arcs left out, each of the 14 endpoints has no path in every session
(96 faults).
With them on, one endpoint is over its bound at SS in both modes:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: ingress.idle_count[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                          0.0  378.6 v input external delay
        3    3.2   17.7   33.3  412.0 v rst_n_port_buffer3/Y (BUFx4_ASAP7_75t_L)
        2    2.7   41.0   48.0  460.3 v reset_sync.stage3/QN (DFFASRHQNx1_ASAP7_75t_SL)
        3    5.6   74.4   45.3  505.9 ^ _39943_/Y (INVx1_ASAP7_75t_L)
        4    2.7   37.2   39.5  546.1 ^ _68155_/Y (OR3x1_ASAP7_75t_L)
        5    2.7   62.4   41.0  587.3 v _68156_/Y (NAND2xp5_ASAP7_75t_R)
        2    1.2   25.0   61.2  648.9 v _68161_/Y (OR3x1_ASAP7_75t_R)
        1    0.6   52.2   31.3  680.2 ^ _68162_/Y (AOI211xp5_ASAP7_75t_R)
                               680.3   data arrival time
                        678.2  678.2   max_delay
                        -42.4  635.8   library setup time
                               -44.5   slack (VIOLATED)

   reset assertion: func SS: rst_n to ingress.idle_count[1]$_DFFE_PP_/D at -44.53 ps, over its bound
   reset assertion: shift SS: rst_n to ingress.idle_count[1]$_DFFE_PP_/D at -44.53 ps, over its bound
   reset assertion: FAIL, 2 faults

The input arrives at the reference register's clock arrival (378.6 ps at SS),
so the path has about 257 ps after the port.
TT (+155.2 ps) and FF (+182.5 ps) pass, with ``st_valid`` the worst endpoint
there.

Cause
-----

The ECO's threshold recovery moves cells with spare setup slack to RVT.
Untimed, the gates behind ``stage3`` looked unconstrained, and three of the
five on the path above went to RVT.
On the routed layout before the ECO, timed the same way on the parasitics that
the ECO starts from, the path read -0.4 ps with every gate at LVT, so keeping
them at LVT alone would not have closed it.

Tries and fix
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 4.2-A
     - The arcs on in every session of the flow
     - Placement moved (another 2_place.def). The flow reads the ``st_valid``
       budget from its own reference register without the latency credit that
       sign-off's reading gives, so the assertion to ``st_valid`` reads
       -264.1 ps there, a path that no repair can close; stopped after route.
   * - 4.2-B
     - The arcs on in the ECO only
     - Repair set ``st_valid`` apart at -264.1 ps and changed nothing; the
       recovery's port margin kept the gates at LVT, and the check read
       ``idle_count[1]`` at -2.9 ps on the flow's extraction.
   * - 4.2-C
     - The ECO puts every cell between ``rst_n`` and the synchronizer's
       endpoints on SLVT and keeps them out of the recovery
     - 15 cells to SLVT, same pin shapes, no wire moved; ``idle_count[1]``
       +24.5 ps on the flow's extraction, the flow's own worst setup and hold
       unchanged (+3.0 ps and +7.5 ps in its reading)

Run 4.2-C is the fix, and the ECO stage keeps it (``flow/eco.tcl``).
The flow's other sessions leave the arcs out, and the check at sign-off judges
the result.
The timing views are now written with the arcs on, so every Liberty view
carries the arc from ``rst_n`` to ``st_valid``; the views check requires it,
and the views self-test drops it from one view and sees the check fail.

After the fix
-------------

Run 4.2-D, ``make signoff`` on commit 86baad6, rebuilt the same routed layout
as release 4.1 (final DEF before the ECO sha256 48f54cd88357) and the ECO of
run 4.2-C (final DEF sha256 5d74834d0824).
The check passes in every session, and the table of each session is in the
run record Reset assertion paths.
``make reset-assertion-selftest`` on the same layout fails as it must, with
96 faults with the arcs left out and 84 with a bound 1 ns tighter.

.. code-block:: text

   eco: 15 cells of the reset assertion, 15 moved to SLVT
   reset assertion func SS: 14 endpoints, worst +26.84 ps at ingress.idle_count[1]$_DFFE_PP_/D, rst_n to st_valid 155.40 ps
   reset assertion func TT: 14 endpoints, worst +158.12 ps at st_valid, rst_n to st_valid 108.69 ps
   reset assertion func FF: 14 endpoints, worst +184.09 ps at st_valid, rst_n to st_valid 82.98 ps
   reset assertion: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4.1-N (release 4.1)
     - Run 4.2-D
   * - Worst assertion slack at SS, both modes
     - -44.5 ps (``idle_count[1]``)
     - +26.8 ps (``idle_count[1]``)
   * - Worst at TT and FF
     - +155.2 ps, +182.5 ps (``st_valid``)
     - +158.1 ps, +184.1 ps (``st_valid``)
   * - Fall of ``rst_n`` to ``st_valid`` low, SS / TT / FF
     - 160.6 / 111.7 / 84.6 ps
     - 155.4 / 108.7 / 83.0 ps
   * - Endpoints without a path, arcs left out
     - 14 of 14 in every session
     - 14 of 14 in every session (``make reset-assertion-selftest``)

The hand-off tables
-------------------

Run 4.2-F turned the arcs on in the interface table's sessions and in the
views' read-back as well, and the views check failed:

.. code-block:: text

   ports: func SS setup rst_n: sign-off none, table +26.8, read-back -265.9 ps
   ports: func SS setup st_valid: sign-off +110.9, table +110.9, read-back -265.9 ps
   ports: shift SS setup st_valid: sign-off +9432.7, table +110.9, read-back -265.9 ps

The read-back reads the hand-off SDC as written, with every port delay counted
from the reference register.
Under ``set_max_delay -ignore_clock_latency`` the timer then drops that
register's latency from the output delay of ``st_valid`` and keeps it in the
input delay of ``rst_n``, the reading of the flow in run 4.2-A, where
sign-off's reading, which the interface table and the reset assertion check
follow, takes the output delay as a plain number and gives +110.9 ps.
In shift mode the assertion path becomes the worst path to ``st_valid``,
against the 10 ns of every other path there.
The interface table and the read-back therefore stay as sign-off times
``rst_n``, up to the synchronizer's pins (+276.6 ps in the table's reset row),
and the assertion figures for the parent are those of the integration notes
(section Clock and reset) and the Liberty views' arc.

What was not checked
--------------------

The check times the assertion against the constraints' bound only.
The hold side stays a false path, as the constraints make it, and the release
of the reset is timed as before from the synchronizer's clock.
The flow's placement, tree and route do not see these paths, so a later layout
can again leave them short until its ECO, and only the check of ``make
signoff`` would show it.
A parent that reads the hand-off SDC with the arcs on sees ``rst_n`` to
``st_valid`` at -265.9 ps at SS, a reading of the constraints' form that no
fix of the layout can meet; the constraints were left as they are.
