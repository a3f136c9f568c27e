Power window of the sign-off check
==================================

The sign-off power check of release-1.0 reads 54.16 mW, of which 37.56 mW are
the eight SRAMs (their Liberty power plus the 2.0 mW each of the locked
limits), which leaves 16.60 mW of standard cells.
The project's power check (``make final-power``) gives 22.85 mW at full load
on the same final netlist (run record First placement and power, section
Fourth attempt).
Both take their activity from the workload run of the testbench, but they
average it over different spans of that run.

What the check reads
--------------------

The check simulates the final netlist without cell delays in the run
``test=workload``, counts the toggles of every net and annotates them on the
final layout with its own TT extraction, in mode func at the typical corner.
The configuration of release 1.0 names the run and gives no window, so the
count runs from time 0 to the end of the run at 2430.6 ns.
The files were read in ``build/signoff_run/full``, the sign-off run on the
released DEF (sha256 c383136883c7), whose power figures equal those recorded
for release-1.0 in ``runs/signoff.csv``.
Its activity run carries no window, and its report reads:

.. code-block:: text

   run.log.cmd     .../activity/obj/bench +verilator+seed+1 +test=workload +period_ns=0.8138 +so_counts=.../counts.txt
   item total      54.16 mW on the run test=workload, mode func, corner TT
   figures         workload_ns 2430.604, workload_energy_nj 131.650, macro_power_mw 37.563

The annotation agrees, with two transitions of ``rst_n`` in 2430.6 ns.

The project's check reads the dump of the same run only between the times of
the lines ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` that the run
prints, 519.7 ns and 2170.5 ns.
The bench sets them at the edge of the first result and at the edge of the
last beat, so every stage from ingress to egress is busy throughout.

Timeline of the workload run
----------------------------

The clock runs at 0.814 ns in simulation, because the half period is rounded
to the 1 ps precision, and edge k rises at (k - 0.5) x 0.814 ns.
The times come from the bench's FIGURE lines and from a monitor around the
bench in the simulator (``build/power_window/timeline``), which passed with
the same FIGURE lines as the sign-off run.

.. list-table::
   :header-rows: 1

   * - Phase
     - Edges
     - Time (ns)
   * - Reset, then idle until ingress takes input
     - 1 to 9
     - 0 to 6.9
   * - Table writes, 256 packets for each branch
     - 10 to 521
     - 7.7 to 423.7
   * - Register writes of T and NCO_FCW
     - 522 to 523
     - 424.5 to 425.3
   * - Idle for 96 cycles (last status word at 432.6)
     - 524 to 619
     - 426.1 to 503.5
   * - Pipeline fill, 19 cycles of beats without results
     - 620 to 638
     - 504.3 to 518.9
   * - Sustained window, a beat in and results out on every edge
     - 639 to 2667
     - 519.7 to 2170.5
   * - Drain of the last results
     - 2668 to 2686
     - 2171.3 to 2186.0
   * - Idle to the end of the run
     - 2687 to 2986
     - 2186.8 to 2430.6

The sustained window holds 2028 cycles, 1650.8 ns or 67.9% of the run.
Before it lie 519.7 ns, of which about 504 ns are reset, configuration and
idle and 15.5 ns the fill, and after it lie 260.1 ns of drain and idle.

The sign-off figure is therefore diluted.
Of the 40.35 nJ of standard-cell energy in the whole run, 37.37 nJ fall in the
window (22.64 mW for 1650.8 ns, measured below), and the remaining 779.8 ns
draw 3.8 mW on average.

Measurement over the window
---------------------------

A scratch configuration, ``build/power_window/window.toml``, holds
``signoff/okabena_dtx.toml`` unchanged, with its two includes and the released
design, netlist, DEF and GDS, and adds the window to ``[power]``:

.. code-block:: toml

   [power]
   workload = "test=workload"
   from_ns = "window_start_ns"
   to_ns = "window_end_ns"

Its paths resolve from the project's root, so the file did not need to lie in
``signoff/``.
``--only power`` exported the layout and extracted it on its own, so nothing
else had to be named.
The check took the two names from the run and counted over the same span as
the project's check:

.. code-block:: text

   signoff run build/power_window/window.toml --only power --out build/power_window/run
   .../activity/obj/bench ... +test=workload +period_ns=0.8138 ... +so_from_ns=519.7 +so_to_ns=2170.5
   PASS  power        3 of 3 items passed, 182 s
           note: activity is counted from 519.7 to 2170.5 ns of the run's 2430.6
   figures: power_mw=66.143

Three more runs were made on the same files.
``build/power_window/baseline`` (``--only power,ir``, no window) gave
54.164 mW and the release drop figures exactly, so the window is the only
change.
``build/power_window/run_ns``, with the numbers 519.7 and 2170.5 in place of
the names, gave 66.143 mW.
``build/power_window/run_ir`` (``--only power,ir``, window by name) gave the
drop at the window's power.

Standard cells are the sum over ``power/instances.tsv`` less the SRAM
instances, and the project's figures are its full-load report of signoff-3.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0, whole run
     - build/power_window/run, window
     - Project's check, window
   * - Span (ns)
     - 0 to 2430.6
     - 519.7 to 2170.5
     - 519.7 to 2170.5
   * - power_mw, with the SRAM allowance
     - 54.16
     - 66.14
     - 66.36
   * - 8 SRAMs, Liberty (mW)
     - 21.56
     - 27.51
     - 27.51
   * - Standard cells (mW)
     - 16.60
     - 22.64
     - 22.85
   * - Cells, internal (mW)
     - 10.12
     - 13.65
     - 13.65
   * - Cells, switching (mW)
     - 6.43
     - 8.94
     - 9.15
   * - Cells, leakage (mW)
     - 0.05
     - 0.05
     - 0.05
   * - Drop on VDD
     - 1.68% (11.7 mV)
     - 2.05% (14.3 mV)
     -
   * - Drop on VSS
     - 1.76% (12.3 mV)
     - 2.13% (14.9 mV)
     -

The check now reads 0.21 mW (0.9%) below the project's check.
Internal power agrees to 0.01 mW, so the activity is the same, and the whole
gap is switching power.
The check's own extraction gives 34.36 pF of net capacitance in all, against
37.86 pF in the flow's ``build/pnr/7_eco.spef``, while both use the same port
drivers and loads.
Nets were not compared one by one.

The drop check takes each instance's power from the power check, so it
follows the window.
At the window's power the drop rises by about a fifth, to 2.13% on VSS at the
same clock buffer beside the main tables, against the limit of 2.5%.
The margin falls from 5.2 mV to 2.6 mV.

Release 1.1
-----------

The sign-off configuration of release 1.1 should set the window by the names
that the bench prints:

.. code-block:: toml

   [power]
   workload = "test=workload"
   from_ns = "window_start_ns"
   to_ns = "window_end_ns"

The names keep the check on the same span as the project's check if the
stimulus or the period changes.
The numbers 519.7 and 2170.5 give the same figure, but only for the bench and
period of release 1.0.
The FIGURE lines are printed to 0.1 ns, so the window ends 0.03 ns before the
edge of the last beat, and that one edge of 2028 is not counted.

power_mw then reads 66.14 mW, and ``runs/signoff.csv`` still holds 54.1636
with a tolerance of 2%, so the record check fails until ``make record`` has
written the new figure.
The drop figures are not recorded.
The signed-off configuration of release 1.0 is left as it was.

Limits of these runs
--------------------

The folders of the release-1.0 run itself are not on this machine.
The files read belong to the sign-off run of the same layout, whose bench
differs from the release bench only in a message of the back-off run.
The scratch runs ran only power and drop and the steps that these need.
Back-off and idle were not measured by the check, which reads one run.

Release 1.1
-----------

The configuration of release 1.1 takes the window by the FIGURE names.
Its whole sign-off runs (eco-1 and release-1.1, run record Sign-off, section
Release 1.1) read 66.20 mW, of which 43.50 mW are the SRAMs with their
allowance, so 22.69 mW of standard cells against the project's 22.91 mW on the
same netlist.
The drop over that window is 2.05% on VDD and 2.13% on VSS, against 1.68% and
1.76% over the whole run at release 1.0, and ``runs/signoff.csv`` holds the
windowed figure for ``okabena_dtx_eco``.
