Runs
====

Each row is a run that reached the stage given.
WNS and TNS are setup at SS (func), hold is the worst hold slack at FF, both from
sign-off's extraction where sign-off ran, else from the flow's own.
Overflow is global-route edges over capacity, DRC is the router's own count of
markers at the end of detailed routing, and area is standard-cell area.
Every routed run before signoff-3 also ended with the 192 markers at the notch
pins that sign-off's routing check does not confirm (run record Routing,
section Markers at the notch); the DRC column of those rows leaves them out.
The targets and hand-off tables of the earlier releases are kept in the run
records Release 3.2, 3.1, 3.0 and 2.0 targets and views and Release 1.1 and
1.0 figures of record.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-depth
     - ALIGN_DEPTH 32, 48, 64
     - synthesis
     - +0.1 to +7.4 (estimate)
     - 0
     -
     -
     -
     - 4,733 to 5,644
     - Trial synthesis and depth
   * - place-1
     - 40,583 cells, depth 48
     - global placement
     - +60.0 (ideal clock)
     - 0
     -
     -
     -
     - 5,279
     - First placement and power
   * - route-1
     - 39,914 cells
     - detailed route
     - +20.7 (global route)
     -
     - +6.9
     - 2 edges
     - 192 (notch pins, router only)
     -
     - Routing
   * - route-2
     - 33,613 cells, CORDIC trimmed
     - final
     - +39.4
     - 0
     - +5.8
     - 0
     - 0
     - 5,844
     - Routing
   * - route-6
     - 33,613 cells
     - final and ECO
     - +29.4
     - 0
     - +4.3
     - 0
     - 0
     - 5,856
     - Routing
   * - route-8
     - 33,955 cells, depth 64
     - final
     - +40.3
     - 0
     - +5.6
     - 0
     - 0
     -
     - Routing
   * - route-9
     - 35,221 cells
     - final and ECO
     - +37.4
     - 0
     - +2.8
     - 0
     - 0
     - 6,352
     - Routing
   * - signoff-1
     - 35,513 cells, frozen RTL
     - sign-off (make signoff, a4f479a)
     - +41.2
     - 0
     - +5.7
     - 0
     - 0
     - 6,372
     - Static IR drop
   * - signoff-2
     - 35,513 cells, 10.8 um mesh
     - sign-off (make signoff, 38bff60)
     - +38.9
     - 0
     - +5.7
     - 0
     - 0
     - 6,359
     - Sign-off
   * - cts-trials
     - 36,388 cells, synthesized for power
     - clock tree (power trials)
     - +16.7 to +37.0 (estimate)
     - 0
     - +5.4 to +5.9
     -
     -
     -
     - First placement and power
   * - signoff-3
     - 36,380 cells, sized tree, chains restitched
     - sign-off (make signoff, clean checkout of b94723f)
     - +47.0
     - 0
     - +5.6
     - 0
     - 0
     - 6,087
     - Sign-off
   * - release-1.0
     - 36,380 cells, the layout of signoff-3
     - sign-off and release run (clean checkout of 0b1a9f5)
     - +47.0
     - 0
     - +5.6
     - 0
     - 0
     - 6,087
     - Sign-off
   * - eco-1
     - release-1.0 and the clip monitor ECO, 137 cells added, 23 removed
     - ECO sign-off (make eco-record) and the project's checks
     - +47.5
     - 0
     - +5.6
     - 0
     - 0
     - 6,098
     - ECO of release 1.1
   * - release-1.1
     - the layout of eco-1, rebuilt with release 1.0
     - make signoff and the release run (clean checkout of 3ba6f1f)
     - +47.5
     - 0
     - +5.6
     - 0
     - 0
     - 6,098
     - Sign-off
   * - 2.0-base
     - 45477de, the clip monitor folded into the RTL, 40,317 cells
     - make signoff (fails the record check and the back-off share)
     - +50.7
     - 0
     - +5.8
     - 0
     - 0
     - 6,059
     - Release 2.0 power recovery
   * - 2.0-E
     - 45477de with cut E, cut V in the ECO
     - routed layout, ECO and power (flow STA, router's extraction)
     - -5.9
     -
     - +6.5
     - 0
     - 0
     -
     - Release 2.0 power recovery
   * - 2.0-A
     - cuts V, T, E and the main line's row isolation, 36,717 cells
     - make signoff (fails the full-load goal and the record check)
     - +10.0 (sign-off's parasitics in the ECO; sign-off's slack check passed, its figure was not kept)
     -
     - +5.6 (same)
     - 0
     - 0
     -
     - Release 2.0 power recovery
   * - 2.0-B
     - 11fc2f3's flow and RTL, in a tree of its own
     - routed layout, ECO and power
     - +10.0 (sign-off's parasitics in the ECO)
     -
     - +6.9
     - 0
     - 0
     -
     - Release 2.0 power recovery
   * - 2.0-R
     - 11fc2f3, 40,872 cells
     - make signoff and make record (every check passes; the record check before the record)
     - +10.0
     - 0
     - +6.9
     - 0
     - 0
     - 6,055
     - Release 2.0 power recovery
   * - release-2.0
     - de4c903 on a clean clone, 40,872 cells
     - make signoff and signoff run --release (SIGNOFF PASS both)
     - +10.0
     - 0
     - +6.9
     - 0
     - 0
     - 6,055
     - Sign-off
   * - 3.0-base
     - run 2.0-R's routed layout before its recovery, timed and measured at 678.16 ps
     - timing and power only
     - -100.8 (flow's extraction)
     -
     -
     -
     -
     -
     - Release 3.0 speed grade
   * - 3.0-T
     - release 2.0's RTL and flow at 678.16 ps, 39,218 cells synthesized, 43,541 placed
     - final, no ECO; sign-off's timing, power and drop
     - +20.8
     - 0
     - +5.8
     - 0
     - 0
     -
     - Release 3.0 speed grade
   * - 3.0-T-off
     - run 3.0-T without cut T
     - final, no ECO; power
     - +11.7 (flow's extraction)
     - 0
     -
     - 0
     - 0
     -
     - Release 3.0 speed grade
   * - 3.0-grid-wide
     - run 3.0-T's netlist, M9 pairs 3.2 um wide
     - global route (overflow after repair)
     -
     -
     -
     - 1 edge
     -
     -
     - Release 3.0 speed grade
   * - 3.0-grid-dense
     - run 3.0-T's netlist, M9 pairs every 5.4 um
     - final; sign-off's power and drop
     - +15.3 (flow's extraction)
     - 0
     -
     - 0
     - 0
     -
     - Release 3.0 speed grade
   * - 3.0-A
     - 4d5b069, 39,210 cells synthesized, 43,555 placed
     - make signoff (fails the record check, the clock report and the utilization at the floorplan)
     - +10.2
     - 0
     - +5.3
     - 0
     - 0
     - 6,267
     - Release 3.0 speed grade
   * - 3.0-B
     - SLVT priced at 20%, 37,931 cells synthesized
     - global route (overflow after repair)
     - +2.6 (before repair, flow's extraction)
     -
     -
     - 3 edges
     -
     -
     - Release 3.0 speed grade
   * - 3.0-C
     - 657c89b's flow and RTL in a tree of its own, 38,078 cells synthesized, 42,681 placed
     - make signoff, then make record on its layout (every check passes; the record check before the record)
     - +10.1
     - 0
     - +6.9
     - 0
     - 0
     - 6,206
     - Release 3.0 speed grade
   * - release-3.0
     - 2a41620 on a clean clone, 42,681 cells
     - make signoff and signoff run --release (SIGNOFF PASS both)
     - +10.1
     - 0
     - +6.9
     - 0
     - 0
     - 6,206
     - Sign-off
   * - 3.1-T0
     - 38,078 cells, 42 spare groups, gate enable tied low
     - placement and early sign-off
     -
     -
     -
     -
     -
     -
     - Release 3.1 spare cells
   * - 3.1-A
     - enable from the first flop's QN
     - make signoff (equivalence undecided on 10 spare flops; two earlier tries overflowed at the channels' feet)
     - +10.2
     - 0
     - +6.0
     - 0
     -
     - 6,271
     - Release 3.1 spare cells
   * - 3.1-B
     - enable from the OR of both QN
     - routed; sign-off's equivalence, structure and constrained checks
     -
     -
     -
     - 0
     -
     -
     - Release 3.1 spare cells
   * - 3.1-C
     - groups sited on the last placement
     - make signoff (all but the record)
     - +10.0
     - 0
     - +5.2
     - 0
     - 0
     - 6,288
     - Release 3.1 spare cells
   * - 3.1-D
     - pairs and chains balanced, first fix-site list
     - make signoff (all but the record)
     - +10.0
     - 0
     - +5.7
     - 0
     - 0
     - 6,279
     - Release 3.1 spare cells
   * - 3.1-E
     - spare gates moved to the design's leaves
     - global route (overflow)
     - +3.3 (tree, flow's extraction)
     -
     -
     - 10 edges
     -
     -
     - Release 3.1 spare cells
   * - 3.1-F0
     - 3.1-F's routed layout with release 3.0's recovery rules
     - ECO and power check (pricing the fix sites)
     - +10.0 (flow, on sign-off's parasitics)
     -
     -
     - 0
     -
     -
     - Release 3.1 spare cells
   * - 3.1-F
     - 3.1-D with the fix-site list extended, 42,886 cells and 588 spare cells
     - make signoff, then make record (every check passes)
     - +10.0
     - 0
     - +5.7
     - 0
     - 0
     - 6,278
     - Release 3.1 spare cells
   * - release-3.1
     - 328e707 on a clean clone, 42,886 cells and 588 spare cells
     - make signoff and signoff run --release (SIGNOFF PASS both)
     - +10.0
     - 0
     - +5.7
     - 0
     - 0
     - 6,278
     - Sign-off
   * - 3.2-A
     - run 3.1-F's final layout with the first fix plan (16 spares, read bits behind ``~reg_read``), routed on M2 to M7
     - fix stage through its timing report (new read paths short)
     - -32.0 (flow, fix paths)
     -
     - +38.8 (flow, fix paths)
     - 0
     - 0
     - 6,278
     - Release 3.2 metal-only fix
   * - 3.2-B
     - 3.2-A with the read terms meeting ``reg_read`` at the final AOI22, 37 nets rerouted on M2 to M7
     - fix stage and a trial sign-off with release 3.1's bench (bench checks fail on revision 3's reads, the rest pass)
     - +10.0 (+41.6 on the fix paths)
     - 0
     - +5.7
     - 0
     - 0
     - 6,278
     - Release 3.2 metal-only fix
   * - 3.2-C
     - 3.2-B routed on M2 to M5, 37 nets rerouted, 20 spares used
     - make fix, make r32-signoff-full with --record, make r32-checks (SIGNOFF PASS, 14 of 14 checks)
     - +10.0 (+40.9 on the fix paths)
     - 0
     - +5.7
     - 0
     - 0
     - 6,278
     - Release 3.2 metal-only fix
   * - release-3.2
     - 06727e2 on a clean clone, release 3.1's layout rebuilt (DEF d6f7e43f7a5c) and the fix made on it, 37 nets rerouted
     - make signoff and signoff run signoff/okabena_dtx_r32.toml --release (SIGNOFF PASS both)
     - +10.0 (+40.9 on the fix paths)
     - 0
     - +5.7
     - 0
     - 0
     - 6,278
     - Sign-off
   * - 4.0-A
     - revision 3 in the RTL, release 3.2's flow, 42,755 cells and 560 spare cells
     - make signoff in a copy whose route stages pass the global route's overflow (1 edge at a table channel's foot); sign-off's drop goal and two spare checks fail
     - +6.8
     - 0
     - +5.6
     - 1 edge
     - 0
     - 6,235
     - Release 4.0 new base
   * - 4.0-B
     - 4.0-A with every alignment line's delay decoded in registers and the chains ending at the scan_out pins
     - as 4.0-A (overflow passed); utilization at the floorplan 55.10%, six fix-site groups short
     - +10.2
     - 0
     - +6.5
     - 1 edge
     - 0
     - 6,313
     - Release 4.0 new base
   * - 4.0-C
     - 4.0-B with the designed clock top and the table channels held
     - make signoff; sign-off's power goal fails (27.845 mW), full load 28.136 mW
     - +10.0
     - 0
     - +6.0
     - 0
     - 0
     - 6,391
     - Release 4.0 new base
   * - 4.0-E
     - 4.0-C with BUFx4f alone below the heads
     - make signoff; insertion 383 ps at SS, full load 28.202 mW
     - +5.0
     - 0
     - +6.5
     - 0
     - 0
     - 6,420
     - Release 4.0 new base
   * - 4.0-G
     - 4.0-C with the builder's sink clustering flag
     - clock tree stage (the same tree as 4.0-C, stopped)
     -
     -
     -
     -
     -
     -
     - Release 4.0 new base
   * - 4.0-F
     - one-term lines decoded at the top (RTL freeze 4.0), designed clock top, useful skew at the peaking lines' flags
     - make signoff; sign-off's power goal (27.542 mW) and port register skew (44.3 ps) fail, full load 27.824 mW
     - +10.1
     - 0
     - +5.5
     - 0
     - 0
     - 6,369
     - Release 4.0 new base
   * - 4.0-S
     - 4.0-F's placement, the designed clock top with chains trimmed by timing, and eight other trees
     - clock tree stage and its power estimate; the stability rule on the trimmed form on 4.0-C's placement (PASS)
     -
     -
     -
     -
     -
     -
     - Clock top
   * - 4.0-H
     - 4.0-F with the builder's tree from the pin, spare gates on branches and the chain at the pin
     - route stage (two M7 gcell edges in the third table channel over the capacity left at 85%)
     -
     -
     -
     - 2 edges
     -
     -
     - Release 4.0 new base
   * - 4.0-J
     - 4.0-H with 90% of M7's tracks in global route
     - make signoff; sign-off passes all but the record, the final spare check finds the main group gate 15.74 um from a group
     - +10.1
     - 0
     - +6.5
     - 0
     - 0
     - 6,294
     - Release 4.0 new base
   * - 4.0-K
     - 4.0-J with the group gates kept in place from the clock tree stage
     - make signoff; sign-off passes all but the record, the final spare check finds an output AND2 0.27 um from group 20
     - +10.0
     - 0
     - +6.3
     - 0
     - 0
     - 6,291
     - Release 4.0 new base
   * - 4.0-L
     - 4.0-K with the output registers and their pin logic kept in place from the clock tree stage, 42,885 cells and 616 spare cells
     - make signoff on a clean clone, then make record (every check passes)
     - +10.0
     - 0
     - +5.5
     - 0
     - 0
     - 6,310
     - Release 4.0 new base
   * - 4.0-M
     - 4.0-L's placement and clock tree stage, the tree built again without the spare cells and with leaves of 20 sinks
     - clock tree stage; the stability rule on the shipped tree (FAIL, main tables' SRAM advance at FF +14.0 to +20.0 ps)
     -
     -
     -
     -
     -
     -
     - Clock stability of the shipped tree
   * - 4.0-N
     - 4.0-L, at commit 89eef3b with the own targets as steps
     - make signoff on a clean clone (SIGNOFF PASS; 13 passed, 0 failed, 3 open)
     - +10.0
     - 0
     - +5.5
     - 0
     - 0
     - 6,310
     - Sign-off
   * - 4.1-A
     - 4.0-M's three databases read by release 4.1's stability rule
     - the rule with one group per table group gate and each SRAM clock pin (FAIL, 34 faults, all in the main table group)
     -
     -
     -
     -
     -
     -
     - Clock stability of the shipped tree
   * - 4.1-B
     - 4.0-L's placement, a driver beside each table group gate with the SRAM pairs on it
     - clock tree stage (advance 26.9 to 34.7 ps at FF, short of 39 ps before any trim)
     -
     -
     -
     -
     -
     -
     - Release 4.1 clock tree
   * - 4.1-C
     - 4.1-B with one BUFx4f stage below each driver, SRAM trims to 39 ps, spare hookups timed at every corner
     - clock tree stage and stability rule (advance 37.5 to 40.7 ps; spare flops -10 to +30 ps of the mean at SS; FAIL, 44 faults, main SRAM clocks +23.9 ps at SS)
     - +4.6
     - 0
     - +5.8
     -
     -
     -
     - Release 4.1 clock tree
   * - 4.1-D
     - 4.1-C with two and with three stages below each driver
     - clock tree stage and stability rule (FAIL, 53 and 49 faults)
     -
     -
     -
     -
     -
     -
     - Release 4.1 clock tree
   * - 4.1-E
     - 4.1-C with the SRAM pairs hung 3, 4 and 5 cells above their input registers
     - clock tree stage and stability rule (FAIL, 10, 8 and 35 faults; 3 and 4 cells short of the advance)
     -
     -
     -
     -
     -
     -
     - Release 4.1 clock tree
   * - 4.1-F
     - 4.1-C with each group's tree built as a clock of its own and its gate fed from the root through a trimmed chain
     - clock tree stage and stability rule (FAIL, 36 faults, the rest of the design -48.2 ps at SS without the spares)
     -
     -
     -
     -
     -
     -
     - Release 4.1 clock tree
   * - 4.1-G
     - 4.1-I's netlist with M5 straps every 5.4 um; a second layout with leaves within 30 um in place of the straps
     - make layout and sign-off's power, drop and goals checks (drop 1.39%, and 1.70% at 0.37 mW more); sign-off's slack check before and after 20 ps on port paths in the threshold recovery (+8.6 and +10.3 ps)
     - +10.3
     - 0
     - +6.0
     - 0
     - 0
     -
     - Static IR drop
   * - 4.1-H
     - release 4.1's netlist: row pointers, the fix-site reserve as a constraint, group drivers, SRAM trims to 39 ps, spare hookups timed at every corner
     - make signoff (signoff-pre failed: 12 nets named like their cells had no parasitics; the clock report read 202 ps of skew, east-end spare gates on early nets, and a spare flop first in chain 4)
     -
     -
     -
     - 0
     - 0
     -
     - Release 4.1 clock tree
   * - 4.1-I
     - 4.1-H with nets named apart, spare gates reaching 160 um with shared taps, chains starting at a design flop
     - make signoff (sign-off failed its drop goal, 2.27% on VSS; skew 43.6 / 39.6 / 36.4 ps, 0 of 164 fix-site groups short; stability open)
     - +10.1
     - 0
     - +6.6
     - 0
     - 0
     - 6,273
     - Static IR drop
   * - 4.1-J
     - 4.1-I with M5 every 5.4 um and 20 ps on port paths in the threshold recovery
     - make signoff (SIGNOFF PASS; 14 passed, 1 failed, 1 open: peak_amp_line.staged_flags at +35.6 ps into the row pointers, and a shared spare tap with a 153 ps edge)
     - +10.3
     - 0
     - +6.0
     - 0
     - 0
     - 6,276
     - Release 4.1 clock tree
   * - 4.1-K
     - 4.1-J with spare taps shared only within 80 um by at most three gates, and the row pointers as output selects
     - make signoff (sign-off failed its record, synthesis at 39,333 cells; the floorplan and spare checks failed the utilization, 55.08% without the spares; 0 of 166 fix-site groups short)
     - +10.2
     - 0
     - +5.7
     - 0
     - 0
     - 6,367
     - Release 4.1 clock tree
   * - 4.1-L
     - 4.1-J with spare taps shared only within 80 um by at most three gates (the row pointers outside the fix-site classes), 42,645 cells and 588 spare cells
     - make signoff (SIGNOFF PASS; 14 passed, 1 failed, 1 open: the channel mouth check, one GCell full on M5, and clock stability), then make record
     - +10.1
     - 0
     - +7.1
     - 0
     - 0
     - 6,276
     - Release 4.1 clock tree
   * - 4.1-M
     - 4.1-L, at the release commit 7c3a901
     - make signoff on a clean clone (SIGNOFF PASS; 14 passed, 0 failed, 2 open), the same final DEF as 4.1-L
     - +10.1
     - 0
     - +7.1
     - 0
     - 0
     - 6,276
     - Sign-off
   * - release-4.1
     - 4.1-M's work tree
     - signoff run --release (SIGNOFF PASS)
     - +10.1
     - 0
     - +7.1
     - 0
     - 0
     - 6,276
     - Sign-off
   * - 4.1-N
     - 4.1-L, rebuilt on commit da349d7
     - make signoff (SIGNOFF PASS; 14 passed, 0 failed, 2 open), the same final DEF as 4.1-L; then the reset assertion check by hand (fails, ``ingress.idle_count[1]`` at -44.5 ps at SS, and no path to any of the 14 endpoints with the preset and clear arcs left out)
     - +10.1
     - 0
     - +7.1
     - 0
     - 0
     - 6,276
     - Reset assertion
   * - 4.2-A
     - 4.1-L's netlist, the preset and clear arcs on in every session of the flow
     - route, stopped before the ECO (placement moved; ``rst_n`` to ``st_valid`` at -279.0 ps in the flow's reading)
     - -279.0 (flow)
     - n/a
     - +7.4 (flow)
     - 0
     - 0
     - n/a
     - Reset assertion
   * - 4.2-B
     - 4.1-N's routed layout, the arcs on in the ECO
     - ECO (repair set ``st_valid`` apart at -264.1 ps; ``idle_count[1]`` at -2.9 ps on the flow's extraction)
     - -264.1 (flow)
     - n/a
     - +7.5 (flow)
     - 0
     - 0
     - n/a
     - Reset assertion
   * - 4.2-C
     - 4.1-N's routed layout, the 15 cells of the reset assertion on SLVT in the ECO
     - ECO (``idle_count[1]`` at +24.5 ps on the flow's extraction)
     - +3.0 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - 0
     - 6,276
     - Reset assertion
   * - 4.2-D
     - 4.2-C, at commit 86baad6
     - make signoff (SIGNOFF PASS; 15 passed, 0 failed, 2 open), the routed layout of 4.1-L and the ECO of 4.2-C (final DEF sha256 5d74834d0824); reset assertion +26.8 ps at SS
     - +10.1
     - 0
     - +7.1
     - 0
     - 0
     - 6,276
     - Reset assertion
   * - 4.2-E
     - 4.2-D, at the release commit b1f8ace
     - make signoff on a clean clone (SIGNOFF PASS; 15 passed, 0 failed, 2 open), the same final DEF as 4.2-D
     - +10.1
     - 0
     - +7.1
     - 0
     - 0
     - 6,276
     - Sign-off
   * - release-4.2
     - 4.2-E's work tree
     - signoff run --release (SIGNOFF PASS)
     - +10.1
     - 0
     - +7.1
     - 0
     - 0
     - 6,276
     - Sign-off
   * - 4.2-F
     - 4.2-D's final layout, the preset and clear arcs on in the interface table's sessions and the views' read-back
     - make views (the views check fails: the read-back gives ``rst_n`` to ``st_valid`` -265.9 ps at SS, and in shift mode the assertion path becomes the worst to ``st_valid``); taken back
     - +10.1
     - 0
     - +7.1
     - 0
     - 0
     - 6,276
     - Reset assertion
