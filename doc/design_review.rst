Design review
=============

The plan was reviewed against the requirements in three independent readings:
ordinary operation, limits and mode changes, and the budgets.
Each row gives the failing case that the review worked through, its severity,
the change to the plan, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Amplitude 30 samples behind phase in both branches and peaking 30 behind main needs 60 samples of peaking amplitude delay against main phase, beyond a single 48-sample line; at 48 and 48 it needs 96.
     - high
     - Three registers (ALIGN_MAIN_AP, ALIGN_PEAK_AP, ALIGN_PEAK_MAIN), each 0 to ALIGN_DEPTH, and a peaking amplitude line of ALIGN_DEPTH / 2 + 1 beats.
     - Bench run ``test=align``: all three at ALIGN_DEPTH together, and values that are not multiples of four.
   * - R2
     - From a random start the enable registers latch closed at the first reset edge, so valids, row flags and the NCO behind those gates never see reset.
     - high
     - Every gate enable is forced high while the local reset is asserted, and the minimum reset length covers the distribution stages and one edge with the gates open.
     - Bench run ``test=reset`` at the minimum length; gate-level simulation from random and all-ones starts in sign-off; the four-state simulation after reset.
   * - R3
     - A reset in mid-burst with ALIGN_MAIN_AP at 48 leaves old codes near 3000 in unflagged rows and ungated output registers, which reach ``am_main_code`` for 48 samples after reset.
     - high
     - Every line row has per-lane flags reset to empty, and the output code registers reset to 0.
     - Bench run ``test=reset``: mid-traffic reset with nonzero alignment, checked from the third edge after the fall.
   * - R4
     - With a purely synchronous synchronizer a table write offered one cycle after ``rst_n`` falls still reaches the SRAM, and a status word leaves while ``rst_n`` is low.
     - medium
     - dtx_reset_sync asserts asynchronously, and its output masks the captured valid and packet flags and ``st_valid`` at once.
     - Bench run ``test=reset``: beats and packets offered in each of the first cycles after the fall.
   * - R5
     - A table write long after a burst finds the table group and address register gates closed, so the writes are lost and a later read returns X.
     - medium
     - A configuration access raises its own gate enable one cycle ahead (``cfg_tab_open``).
     - Bench run ``test=config``: read-back of every entry of every lane copy after every gate has closed.
   * - R6
     - A 50 ps SRAM clock advance made of cell delay at SS shrinks to about 28 ps at FF, and hold at the 592 SRAM input pins comes out near -9 ps after the 8 ps uncertainty.
     - medium
     - The advance is sized at FF (about 45 ps there and 85 ps at SS), with setup rechecked at SS.
     - Sign-off hold at FF, and the project's clock report of the SRAM advance at each corner.
   * - R7
     - At a 100 MHz offset one missing beat leaves every later carrier phase 333 LSB behind a time-continuous carrier, and a model with the same rule cannot see it.
     - medium
     - The NCO advances on every cycle after reset or an NCO_PHASE write.
     - Bench run ``test=gaps``: gaps in the beat stream, checked against a carrier computed from the cycle count.
   * - R8
     - At zero input the CORDIC ends near 1136 LSB, and below magnitude 16 the phase error reaches tens of LSB with few guard bits.
     - medium
     - Six guard bits; the one-LSB bound holds from magnitude 64 on, and zero input has the defined phase 1136.
     - Model self-check against exact arithmetic; bench run ``test=arith`` with zero and small inputs.
   * - R9
     - At ALIGN_DEPTH 50 the line holds 13 rows, and a delay of 49 reads lane 3 of a beat that was overwritten in the same cycle.
     - medium
     - ALIGN_DEPTH is a multiple of four, so a line holds ALIGN_DEPTH / 4 + 1 beats exactly.
     - Bench run ``test=align`` at the largest delay and the three delays below it.
   * - R10
     - With peak-active stopping only the table read and interpolators, about 7% of clocked flops stop, and back-off comes to about 93% of full load.
     - medium
     - Peak-active stops every peaking stage through the output register, all-inactive peaking rows write only their flags, the back-off stimulus is fixed, and the three workloads are measured from the first placement.
     - The project's power script on the placed netlist and on the final netlist.
   * - R11
     - With the die as the bounding box a 109 by 68 um phase modulator in the notch overlaps the block in the parent's placement check, and obstructions over the notch would block the phase pins.
     - high
     - The L is the outline in the database and in the abstract LEF; utilization is counted over the L.
     - The notch test top with a stand-in macro and check_placement, and the CI floorplan check of the notch.
   * - R12
     - A 182 um table row starting 22 um from the west edge leaves a 15 um east column, which the amplitude lines and output registers fill to 73% before growth and past 100% at ALIGN_DEPTH 64.
     - medium
     - The row starts at the west edge, the east column is about 37 um wide and sized for ALIGN_DEPTH 64, and status and scan logic sit above the westmost table.
     - The first placement's density map and the per-region utilization report.

The IR budget could not be settled by reading, because the parent's feed pitch
was not stated.
The feed points are therefore a stated assumption in the integration notes,
and the first routed run's drop decides the mesh.

Corrections after the first full pass
-------------------------------------

Three figures of the plan came from the estimate of 6,500 um2 of cells, which
the frozen netlist's 4,961 um2 replaced, and they were corrected rather than the
design.

- R11: the stand-in of the phase modulator is the notch itself, W / 2 by H / 2
  of the frozen box (102.384 by 63.990 um). The notch test top places it from
  the released abstract and passes only when check_placement accepts it in the
  notch and refuses it 1 um west or south into the L.
- R12: the east column of the frozen box is 22.47 um. It is checked against
  the placed area of the amplitude lines and output registers at the region
  density of 55%, with the main amplitude line allowed into the band above the
  main pairs (the specification, section East column). The check needs
  23.34 um and stays open; the placement puts most of the peaking amplitude
  line into that band as well.
- IR: the parent's grid is taken to reach every M9 strap of both rails in rows
  43.2 um apart over the whole L, through V9 from Pad. The final layout reads
  1.68% on VDD and 1.76% on VSS under that rule.

Corrections after release 1.0
-----------------------------

- R12: the plan let only the main amplitude line use the band above the main
  pairs, while the placement regions put both lines there and the released
  layout met timing, routing and sign-off with them in it. The floorplan check
  therefore failed on the rule, with a 22.47 um column against 23.34 um
  required, and not on the layout. The column and what the main phase output
  registers leave of the band are now checked together against both lines and
  the amplitude output registers at 55% (the specification, section East
  column). The floorplan check passes on the layout of release-1.0 with
  1,150.7 um2 against 1,585.1 um2, and the same check fails with the column
  narrowed by 13 um to 9.47 um (1,150.7 um2 against 1,135.3 um2).

Release 1.1 ECO (clip monitor)
------------------------------

The plan of the clip monitor was read against the requirements, the released
RTL and the specification, for faults at limits, errors and mode changes, and
against the budgets.
Five faults were shown, and the plan was changed before the patch was written.
The covering runs are the bench run ``test=clip``, on the patched RTL in
release 1.1 and on the RTL itself since release 2.0, and runs eco-1 and
release-1.1 (run records ECO of release 1.1 and Sign-off, section Release 1.1).
The ECO's patches, script and configuration stay in release 1.1's commit
3ba6f1f; since release 2.0 the clip monitor is part of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ERROR is clocked through the configuration unit's gate, which opens only around packets. A clip at edge 1500 of a burst from 1000 to 1999 never reaches ERROR, and the REG_READ after the window returns bit 4 at 0.
     - high
     - ``clip_bits`` has its own register and gate in dtx_config, enabled by the local reset, an arriving pulse or the unit enable, and its sticky update lies outside the packet condition.
     - Bench run ``test=clip``: clips in mid-burst on every lane of both branches, read after the window.
   * - E2
     - A transport register that stops with the branch holds the clip of the burst's last sample. A clear with 0x10 after the window then meets a standing set, the set wins, and the next read returns 1.
     - high
     - ``clip_pulse`` carries a one-cycle pulse. It is reset, and gated on a change of its value (its input or its output).
     - Bench run ``test=clip``: a clear after a burst whose last sample clipped.
   * - E3
     - The saturation terms are not qualified by the lane's active flag. A peaking lane that clipped in one burst keeps ``amp_14`` at 4300 and sets PEAK_CLIP again in a later burst that does not clip, and after reset ``amp_14`` is unknown, so ERROR goes X.
     - high
     - Each lane's condition is qualified by ``active_14`` before the OR.
     - Bench run ``test=clip``: a clear, then a burst that does not clip, and a table write after a clear; the four-state check reads ERROR after reset.
   * - E4
     - The cones come from a netlist without scan flops, so the four new flops would be on no chain and the project's scan check fails.
     - medium
     - The ECO makes them scan flops and splices each into a chain that is one flop short, ahead of a nearby flop on the same leaf of the clock tree as the new flop's gate.
     - The scan check and the scan shift simulation on the ECO's final netlist, run release-1.1 (run record Sign-off, section Release 1.1, and run record ECO of release 1.1, at commit 3ba6f1f).
   * - E5
     - Copying the changed ID and ERROR read cones leaves old gates without a load. Removing them fails "no start cell removed", and keeping them leaves dead cells.
     - medium
     - They are removed, listed under the [frozen] exceptions with the reason, and the ECO's goals bound ``cells_removed`` and ``cells_added``.
     - Sign-off's frozen check and goals on the ECO's configuration, run release-1.1 (run record Sign-off, section Release 1.1, at commit 3ba6f1f).

The plan also gave the interpolation result 14 bits.
The sum needs 15 bits (-15,872 to 15,870), and a 14-bit test misses every sum
from -15,872 to -12,289, so the specification gives 15 bits and the bench
drives sums down to -15,872.

Power recovery (release 2.0)
----------------------------

P1 to P3 were taken into the plan of release 2.0 (run record Release 2.0 power
recovery, section Cuts) as it was drafted.
The Q rows come from an independent reading of the finished plan, the RTL of
the units that the cuts touch and the first recovery step of the flow, by a
reader with no part in them.
The plan was amended by each fix before the RTL of cuts T and E was
written, and the runs named below are recorded in the run record Release 2.0
power recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A test that a cut lowers the share wherever its b lies above B / F lets a cut at b = 0.85 pass, which ends at 79.4%. A cut of 1.91 mW from the CORDIC lanes (b = 0.93) reaches 21.0 mW but leaves back-off at 78.7%, above a first draft's 78.5%.
     - high
     - Both goals hold only when F - x is at most 21.5 mW and x (b - 0.79) is at least B - 0.79 F, 0.265 mW from run 2.0-base. Each cut's prediction gives its x, b and share of that sum.
     - The table of predicted against measured cuts (run record Release 2.0 power recovery), and the power check on the final netlist.
   * - P2
     - A cut that adds an enable or operand isolation to registers that keep their place fails register-matched equivalence although the outputs agree. A re-pipelined CORDIC that truncates wrongly on a rare input (the quadrant fold of I = -32768) passes the locked testbench, the mutants and the coverage.
     - medium
     - Register-matched equivalence only where registers and their load conditions stay. A re-pipelined or newly gated unit is proven equal to the released one at its valid-qualified outputs by a miter over the pipeline depth from any start state. A newly held register is shown known after reset in the four-state check.
     - The miter proofs of cuts T and E, and the four-state check.
   * - P3
     - A data-dependent enable built like the data arrives 690 ps after launch. That meets the data's 700 ps stage but fails the clock-gating check, whose clock pin leads the flops by the gate and the buffers below it.
     - medium
     - Every new enable comes from registers with at most a compare before the gate, and each cut lists its gates' clock-gating slack at SS with the derates.
     - Sign-off's timing and ``scripts/gating_slack.tcl`` on the layout of each cut.
   * - Q1
     - With one beat and no other within 14 cycles, a slot counter on the CORDIC unit clock reads slot c + 3 instead of c, and one on the split unit clock reads c + 2. For E a counter on the main flags clock stops under steady traffic and returns a sample two beats late.
     - high
     - T's slot counter runs on the free clock. E's counter runs on the free clock or the egress unit clock.
     - Miters of T and E (a counter on a gated clock is among the mutants that fail each), and the cycle-match testbench, whose single-beat phase has 14 to 60 idle cycles on each side.
   * - Q2
     - The E miter as written fails on two equal designs, because their output registers start from independent free values and a modulo-3 counter can start at 3.
     - high
     - The registers that both versions keep share their start values, the comparison is qualified, and the counter settles from any value within one edge.
     - Miter of E, which shares the kept registers' start values and fails on a read one slot off and on a count that stays at 3.
   * - Q3
     - A miter that abstracts the clock gates or lets scan_en move proves the wrong circuit, and a depth too short leaves samples in flight unchecked.
     - medium
     - The gate model is a latch and an AND, scan_en is held at 0 (shift mode is covered by the scan checks), and the depth is 13 edges for T and 4 for E. Each miter is seen to fail on a mutant.
     - ``make miter-transport miter-egress`` and their mutant targets in CI (9 of 9 mutants fail each).
   * - Q4
     - Slot registers reset to 0 hide a wrong-slot read from the four-state check, which reads only the ports.
     - medium
     - The four-state check reads the slots themselves after reset, and the miter, not the four-state check, covers the slot choice.
     - Four-state check of the RTL with the slot probes of T and E, each seen to fail with the slot reset removed. The netlist run reads the ports only.
   * - Q5
     - Two layouts of the same netlist differed by 0.4 mW, more than any single cut and more than the plan's shortfall.
     - high
     - Cuts are compared at the flow's eight threads on whole layouts, and a cut is judged by its own cells in the breakdown as well as by the totals.
     - Predicted against measured table with per-unit figures; every run of release 2.0 used eight threads.
   * - Q6
     - V must reach about 84% of its bound, not 60%. The barred XOR and XNOR cells and the hold cells added after the step are out of its reach, later setup repair can swap cells back, and run 2.0-base lost 24.8 ps on one path between clock tree synthesis and global route against a 25 ps margin. The installed Liberty holds A to Y arcs for the four XOR and XNOR cells at all three corners, so the stated reason for the bar does not explain the timer's warning.
     - high
     - V's prediction is restated against its reachable bound, its margin is set from the measured loss, the bar on the four cells is kept only with the warning's cause found, and the share of V left after routing is measured.
     - Breakdown of the routed layout of V. The timer's warning comes from the FF view of the RVT SIMPLE library, a later issue that splits the XOR, XNOR and half-adder arcs by condition; those seven cells stay LVT. V runs after routing on sign-off's parasitics, so the CTS-to-route loss does not apply, and it keeps 10 ps.
   * - Q7
     - The peaking-branch selection misses escaped names such as am_peak_lane, depends on scan-chain order (33 of 96 egress peaking output flops fall outside), and its release of held cells lifts the hold on 182 scan_en buffers that placement set.
     - medium
     - Names are matched after unescaping, scan connections are left out of the load walk, and only the cells held by the step are released.
     - The selection is the breakdown's own attribution (``scripts/recovery_cells.py``), which follows functional loads only, and the held cells keep their master.
   * - Q8
     - The recovery step unbarred every RVT cell, the clock gate and the synchronizer flop among them, which have no RVT simulation models in the project.
     - medium
     - The clock gates, synchronizer flops and scan flops keep their flavour, or get models first.
     - Clock gates and synchronizer flops stay LVT; the scan flops have RVT models from Liberty. Netlist simulations of the final layout (power, four-state, scan shift).
   * - Q9
     - Of L's 0.263 mW tree in the main line only 0.080 mW serves the row gates alone, C alone leaves 22.458 mW, and L's gate without the local reset term leaves rows unknown after power-up.
     - medium
     - L's prediction is 0.08 mW in the main line, and its enable carries the local reset.
     - L is taken for the main line alone as part of the quiet bypass, with the local reset in its enable; its miter fails without that term.
   * - Q10
     - K has no mechanism. RVT buffers are 20 to 27% slower, so a swap after the tree is built unbalances it and splits the port registers between flavours.
     - medium
     - K is built by the tree builder from an RVT list for the branches outside the peaking branch, or dropped.
     - K was tried after routing (every tree buffer at RVT) and dropped: 30.9 ps setup miss at the peaking group gate, and 87 ps more latency against every output budget.
   * - Q11
     - Part of T's and E's saving lies in clock buffers outside their baseline rows, which a placement estimate cannot see.
     - low
     - T and E are judged after clock tree synthesis.
     - Predicted against measured table.
   * - Q12
     - The new enables go beyond the P3 form, and the existing gates, peak_group_gate at 68.9 ps among them, are not measured again after V.
     - low
     - Every gate group is measured on each cut's layout.
     - Gating slack of every gate group on the final layout.
   * - Q13
     - The interface tables are not yet due for a change, the trial of a Vt swap of the peaking branch gives 0.33 mW rather than 0.5, and the 21.5 mW and 79.0% goals stand in no check yet.
     - low
     - The plan's figure is corrected, and the goals go into the power check and the sign-off configuration.
     - Power check, seen to fail on run 2.0-base and run 2.0-A, and the sign-off goal on its standard-cell figure.
   * - Q14
     - The project's equivalence run takes a netlist written before V's cells exist.
     - low
     - Equivalence runs on the final netlist of each cut.
     - Sign-off's equivalence and the project's of the final netlist.
   * - Q15
     - The withdrawn call could also rebuild logic and move cells, and its margin sat above the design's worst slack, which may be why it changed nothing.
     - low
     - The next attempt swaps cells by its own script with the margin below the worst slack.
     - Cut V's own script with the margin under the worst slack, run 2.0-A and the final run.

Speed grade (release 3.0)
-------------------------

S1 to S5 come from a reading of the first draft of the plan against a timing
report of release 2.0's routed layout at 678.17 ps, before the trial.
The T rows come from an independent reading of the finished plan (run record
Release 3.0 speed grade, section Plan) and the trial's stage budgets, by a
reader with no part in either.
The plan was amended by each fix before the final runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The power base of 21.33 mW and 78.7% includes the threshold recovery, which saved 0.557 and 0.579 mW on slack that the new clock takes away. Without it the base is about 26.27 mW and 79.3% at 1474.56 MHz, so 1.2 mW of speed cost in the CORDIC lanes at b = 0.93 would end near 79.9%.
     - high
     - The base is release 2.0's routed layout before its recovery, measured at the new clock (run 3.0-base, 26.171 mW and 79.04%). Every fix is budgeted in x and x (b - 0.79).
     - Power check of runs 3.0-base, 3.0-T and the final run; the plan's budget table.
   * - S2
     - Sign-off's drop grows about 1.2 times with the current, from 1.98% to about 2.4% on VSS, which passes the block's 2.5% but leaves the parent almost none of its share.
     - high
     - Release 3.0's own goal of at most 2.0% per rail, fixed where the drop map shows the loss (M9 pairs every 5.4 um, the feed rows unchanged). The integration notes give each rail's current.
     - Sign-off's drop on run 3.0-T (2.51%) and on the final run; the sign-off goal ``ir_drop_pct`` at most 2.0.
   * - S3
     - Ingress's ``cfg_ahead`` (``bb_valid`` and ``bb_cfg``, the enable of an ingress gate) failed by 17.8 ps against the 283 ps input budget after release 2.0's recovery had taken 70.6 ps from it.
     - medium
     - A row for each port interface in the stage budget. The port registers, the logic to their pins and the enables of the input registers' gates stay out of the threshold recovery.
     - Stage budget of run 3.0-T (``cfg_ahead`` +71.0 ps after the tree); 1,035 cells left out of the recovery; the interface timing table of the final run.
   * - S4
     - Sixteen failing endpoints of release 2.0's netlist at the new clock were gate enables or registers that feed one, among them the egress unit gate (-47.0 ps) and twelve ``ahead_flags`` (down to -96.3 ps) behind the sum of the two delay registers.
     - medium
     - Every enable pin and every register that feeds an enable is a row of the stage budget. Decoding the delay registers a stage ahead stands ready if a routed layout needs it.
     - Stage budgets of run 3.0-T (``ahead_flags`` +27.2 ps and the egress unit gate +44.5 ps after the tree) and of the final layout on sign-off's extraction (``ahead_flags`` +10.9 ps, the egress unit gate +15.8 ps); no decode was needed.
   * - S5
     - The split's 120 failing endpoints were all slot writes of cut T, whose gain was never measured alone.
     - medium
     - Cut T is measured alone before it is kept, reworked or dropped.
     - Run 3.0-T-off: T saves 0.578 mW at b = 0.86 and its slot writes have +61.9 ps where the released phase register has +32.0 ps, so it stays.
   * - T1
     - The draft's advance window of 40 to 70 ps at SS allows only about 21 to 37 ps at FF at release 2.0's ratio, less than the SRAM hold at FF needs, and its ceiling protects nothing, since the address path has about 300 ps of setup.
     - medium
     - The advance is bounded below by the SRAM inputs' hold at FF (5 ps or more) and has no upper target.
     - Clock report of the final run (advance 51.9 to 57.6 ps at SS, 28 to 33 ps at FF); the flow's SRAM input hold figure.
   * - T2
     - The targets were not stated as one kind of figure: derated path figures of run 3.0-T exceed the insertion target (386.1 ps) and the advance ceiling, while nominal ones pass.
     - medium
     - The targets are figures of the clock report (the middle of early and late arrival with the derates), and each run is read against them at every corner.
     - Clock report of the final run in both modes at SS, TT and FF.
   * - T3
     - The stage budget's input rows include starts at the scan inputs, timed in functional mode with the baseband budget, and the logic of the port registers grows from placement to the tree, so the input slack may not be that of the baseband ports.
     - medium
     - None to the constraints: the scan ports keep the baseband and status budgets in functional mode by design (interface document). The rows were read: ``cfg_captured`` starts at ``bb_cfg``, and the logic added after placement is the hold buffers that the input's minimum delay of 0 needs against a clock arriving about 320 ps late.
     - Stage budget rows with their start points (``endpoints.tsv`` of each run); the interface timing table.
   * - T4
     - The grid change was judged by a drop analysis, with no routed layout to show its cost to routing and timing.
     - medium
     - The change was routed before it was taken.
     - Run record Release 3.0 speed grade, section Power grid (routed, +15.3 ps, no overflow), and the final run.
   * - T5
     - The draft budgeted T a second time although it is in the base, and printed x (b - 0.79) with the sign of a cost.
     - low
     - x is a saving, T is marked as in the base, and the synthesis cost's b is measured (0.78).
     - The plan's table; predicted against measured in the run record.
   * - T6
     - The peaking group gate's enable is the block's tightest gating check and is not protected from the recovery.
     - low
     - None beyond the recovery's margin, which counts the clock-gating checks among the late checks it keeps at 10 ps.
     - Stage budget of the final layout on sign-off's extraction at SS (run record Run 3.0-C, final layout on sign-off's extraction): the peaking group gate at +13.1 ps, every enable at +12.8 ps or more.
   * - T7
     - The reset synchronizer's rows of the stage budget do not follow the formula slack = 653.16 - start - logic - check + skew.
     - low
     - Those paths are timed against the written maximum delay of ``rst_n`` (one period, without the uncertainty), which the generated tables now state.
     - Header of the generated stage budgets.
   * - T8
     - A quasi-static register decoded a stage ahead, named as a fallback, would be a new register that the register-matched proof cannot pair.
     - low
     - If it is used, it gets a miter against the released unit as cuts T and E did.
     - Not used in release 3.0.
   * - T9
     - The netlist grows by about 3,100 cells in the frozen outline, which can move the utilization at the floorplan out of 54% +/- 1.
     - low
     - The utilization is measured on each run against the floorplan check.
     - Floorplan check: 55.06% on run 3.0-A, then 54.65% on run 3.0-C with synthesis at its longest search.
   * - T10
     - The power workloads are not restated for the new clock: the same samples a cycle, or the same signal in time.
     - low
     - The same samples and packets a cycle, at the new period, as the testbench drives them.
     - The specification, section Power workloads; every power run at 0.67816 ns.
   * - T11
     - The SRAM's minimum period and pulse width at 678.16 ps are not addressed.
     - low
     - fakeram_256x64 states a minimum period of 157 ps, and sign-off checks pulse width with the setup and hold.
     - Sign-off's slack check (pulse width included) on the final run.

Spare cells (release 3.1)
-------------------------

U1 to U5 come from a reading of the plan of release 3.1 against the
requirements, release 3.0's plan and records, the flow's scripts and the
kit's cell views, in ordinary operation, at limits and mode changes (scan
shift, reset, a fix that later uses a spare, a spare never used) and against
the budgets.
The plan was amended by each fix before the runs.
U6 to U9 were found by the runs of the spare flow, and each changed the
design before the final run; U10 was found by the first hand-off of the
release commit and fixed before the release.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - The first draft tied every spare input, the clock pin of the spare gate and of a tied-off flop included. The gate's enables then have setup checks with no clock, which the flow's constraint check after placement and sign-off's constrained check both fail, and the chain stitching stops on a scan flop with no rising clock edge.
     - high
     - No clock pin is tied. The spare flops sit behind spare gates that are sinks of the tree.
     - The flow's constraint check after placement, sign-off's constrained check and the chain stitching on the final run (run 3.1-F).
   * - U2
     - A spare has no load, so the threshold recovery reads its slack as unbounded and moves it, tie cells included, to RVT in its first band. A fix cannot swap it back under frozen base layers, and an RVT NAND2xp5 is about 8 ps slower at SS than LVT.
     - medium
     - Spares are a class of their own that the recovery, repair and the timing ECO leave untouched, and the floorplan check compares each spare's master, Vt included, on the final layout.
     - The floorplan check on the final layout, seen failing on a spare moved to RVT (``make spare-check-selftest``).
   * - U3
     - The first draft placed groups after the first global placement, where no global route exists to judge overflow and the placement after it moves the registers, so a 15 um or 25 um rule met at placement can fail on the final layout. Each table channel needs a group inside its own 9.84 um of rows, where run 3.0-B overflowed.
     - medium
     - Groups are placed on the last placement of the stage against radii reduced by the measured register displacement, judged with a trial global route, and the final layout leaves a stated number of free tracks beside each group.
     - The floorplan check in CI and on the final layout, and the group report.
   * - U4
     - With the recovery spending slack down to 10 ps, the paths where fixes land read 10.9 to 15.8 ps on run 3.0-C, while one spare level and 15 um of wire cost 27 to 33 ps at SS, and frozen base layers forbid resizing or buffering.
     - high
     - The logic where fixes land stays out of the threshold recovery, and the specification lists those paths with their final slack against a reserve of about 40 ps, naming any that cannot hold it at LVT.
     - The slack table of the fix sites on the final layout (run record Release 3.1 spare cells) and the power check.
   * - U5
     - A spare flop clocked from its nearest leaf near the configuration unit sits behind that unit's gate, which opens only around packets, so it cannot hold a sticky bit as release 1.1's fix needed. A tied spare gate hung on a leaf later cost release 1.1 twelve clock buffers, which frozen base layers forbid, and SDFH has only QN.
     - high
     - Every spare flop sits behind a spare gate that the tree balances, whose functional enable is closed in function and whose test enable is ``scan_en``, so the flops shift in the chains and draw no clock power. A fix rewires the gate's enable and the flops' D and QN.
     - The scan shift simulation through the spare flops, the four-state check naming them, and the gating figure with and without the spares.
   * - U6
     - With the spare gates' functional enable tied low as planned, the timer propagates the tie's constant through the gate in both modes, since ``scan_en`` is held at 0 in function and the gate passes no edge with the enable held. The 42 spare flops were unclocked, and sign-off's constrained check failed in both modes on 42 scan inputs after them.
     - high
     - The enable is the OR of the pair's two QN, with the flops' data tied high, so the gate is closed in function from the first edge on but is not a constant for the timer.
     - Early sign-off on the first placement with spares (constrained failed, 17 of 19 items); the flow's constraint check; the final run's constrained check.
   * - U7
     - With the enable on the QN of the pair's first flop alone, the gate closes after one edge, but sign-off's equivalence check left the next state of ten second flops undecided, which fails it.
     - high
     - The OR of both QN makes every spare flop's next state 1 from any state.
     - Sign-off's equivalence check on the run with the single enable (undecided, ten registers) and on the final run.
   * - U8
     - Groups at the foot of a table channel, where the tables' pin nets meet the south edge, overflowed M6 by one track at a channel's mouth in two runs, at (152.8, 5.7) um and (119.7, 3.4) um.
     - medium
     - No group centre in the lowest 8 um of a channel, and each group moves to the least crowded centre that still covers its registers.
     - The route stage's global route of the final run without overflow.
   * - U9
     - Sited on the first placement, the groups left 280 registers out of reach after the incremental placement that follows the stitching, which moved registers 7.4 um at the median. Sited on the last placement, the greedy pairing left one gate with groups 194 um apart, and the spare flops lengthened some chains by up to four.
     - medium
     - The groups are sited on the last placement of the stage, pairs swap partners while the sum of squared lengths falls, with pairs bound to 50 um, and the spare flops join the chains so that the chains stay within one flop of each other.
     - The floorplan check on the placed and the final layout.
   * - U10
     - The views check reads the parasitic annotation of every driver in a timer session of its own, and a spare cell's open output has no net, so the session warned on each of them and the check failed 5,040 times on the views of release 3.1.
     - medium
     - A driver on no net is passed over, as a driver without a load already was.
     - ``make views`` and ``make views-selftest`` (13 of 13 cases) on the release run's layout.

Metal-only fix (release 3.2)
----------------------------

M1 to M4 come from a reading of the plan of release 3.2 against the
requirements, the interface, the specification's section on spare cells,
release 3.1's group report and fix-site table, the configuration unit's RTL
and sign-off's notes on the frozen, equivalence and RTL checks and on ECOs, in
ordinary operation, at limits and mode changes (reset, a set and a clear
meeting, scan shift) and against the budgets.
The plan was amended by each fix before the runs.
M5 to M8 were found while the fix was built, and each changed the design or
the flow before the final run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The fix moves the pair gate's enable off the OR onto the bit's load condition. The pair's other flop keeps D on its tie-high, so while the gate is closed it holds its state, and from a start state of 0 its next state is undecided, which fails sign-off's equivalence check as finding U7 did.
     - high
     - Both flops of the pair take the bit's D net and are clones of one register. The fix is proved on a trial netlist before routing.
     - Sign-off's equivalence check on the trial netlist (``make fix`` stops before routing unless it passes) and on the fixed layout.
   * - M2
     - Release 3.1's spare checks reject a wired spare by construction: the floorplan check wants every spare input on its tie and every spare gate on its OR, the gating check wants that OR, and the power breakdown fails on a spare output that switches. A correct fix would fail make signoff.
     - medium
     - The fix stage writes the list of spares that it used (empty for release 3.1). Unused spares keep release 3.1's rules and used ones are counted as the fix's logic, with their base master, Vt and place checked. The self-test gains a copy with a used spare left off the list.
     - The spare checks and their self-test on the fixed layout (``make r32-check-spares``, ``make r32-spare-selftest``), the gating, power, four-state and scan checks with the list.
   * - M3
     - Incremental routing of the fix's nets also moves neighbouring nets and clock trunks, which holding them as fixed or dont_touch does not stop. Release 3.1 holds +5.7 ps of hold at FF and its channel mouths run at 107 to 110% on M6, and a metal-only fix cannot add a hold buffer, so a moved clock wire could leave a miss with no remedy.
     - high
     - The changed nets are routed in a scratch session from the DEF with every unchanged net held as special wiring, and spliced into release 3.1's DEF. The stage compares every unchanged net's wiring with release 3.1's and stops on a difference, and the goals bound nets_rerouted.
     - The stage's wiring comparison and its self-test (``make fix-wiring-selftest``), sign-off's frozen check, hold at FF on the fixed layout.
   * - M4
     - The first draft put the set, the clear decode and the reset into the spare gate's enable. The decode reaches D pins with 101 to 134 ps, but a gate enable captures earlier and each spare level costs 38 to 71 ps there, so setup at SS is near zero. It also breaks the block's rule that an enable comes from registers, and with the set in the enable the gate opens on every peak-active beat.
     - medium
     - The clear and the set go into D as NOT reset AND (set OR (Q AND NOT clear)), so the set wins, and the gate's enable is reset OR the configuration unit's enable OR (set AND NOT Q), as the clip bits are built.
     - Setup at SS on the fixed layout, the power check with the used spares' class, and the collision test where a clear meets a set.
   * - M5
     - The first plan took ``~reg_read`` into a NOR2 ahead of the read bits' AOI22. ``reg_read`` settles last in the read decode (about 776 ps at SS), and three cells behind it left ``status_register_data[8]`` 32 ps and ``[6]`` 21 ps short at SS on the flow's extraction (run 3.2-A).
     - high
     - The new read terms are built from the early nets (address decodes, ``half``, the bit) and meet ``reg_read`` only at the final AOI22.
     - The fix's path report on the flow's and on sign-off's extraction (run 3.2-B and the final run).
   * - M6
     - The spares and their tie nets carry dont_touch against the flow's repairs, and the database refused to disconnect their pins (ODB-0370, ODB-0372).
     - low
     - The fix stage lifts dont_touch for each edit and sets it again after.
     - The fix stage's log.
   * - M7
     - A clear can never meet a set through the ports, because no packet is accepted within B cycles of a sample beat, so the bench alone cannot show that the set wins, and sign-off's mutants draw could leave that order as a survivor.
     - medium
     - A collision top forces the transmit-off window open and lands a clear and a set in one edge, checked against k = 13. It runs with the project's mutants of the new logic in CI.
     - ``make r32-mutants`` (19 caught, 4 equivalent enable mutants named, the set-wins mutant caught by the collision top).
   * - M8
     - Read from DEF, the die's notch becomes an obstruction, and the router marks 192 spacing and short faults on the 96 code pins at the notch edge; release 3.1's own DEF read back shows the same 192. Judged on the count alone, no fix could ever pass the scratch route.
     - low
     - The scratch session checks the held layout before routing and fails on any marker that the route adds or that names a changed net. The read-back check of the fixed DEF fails on any marker on a changed net.
     - ``make fix`` and ``make fix-check`` on the final run; sign-off's DRC and routing checks on the fixed GDS.

New base (release 4.0)
----------------------

B1 to B5 come from a reading of the plan of release 4.0 against the
requirements, the plans of releases 3.0 to 3.2, the specification's clock
tree targets, spare cells and fix sites, release 3.1's clock arrival record,
release 3.2's hand-off tables, the clock tree, spare and scan scripts, the
functional constraints and sign-off's notes on timing and layout, in ordinary
operation, at limits and mode changes (scan shift, reset, a later metal fix on
this base) and against the budgets.
The plan was amended by each fix before the runs.
B6 to B12 were found in the runs of release 4.0 (run record index, runs 4.0-A
to 4.0-L), and each changed the design or the flow before the final run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - Hung on the regional trees with no buffer of their own, the spare gates would clock their flops about 125 to 160 ps ahead of the registers, because the design's gates see the clock at 143 to 196 ps at SS against the registers' 303 to 354 ps. Skew over the registers would reach about 144 ps against 80, and release 3.1's tree, which clustered the gates apart, spent 17 buffers and 0.114 mW on them.
     - high
     - The spare gates leave the clock before the tree is built and take it afterwards from a nearby branch of ungated registers, directly or through one tap buffer, the hookup that brings their flops nearest the registers' mean at SS.
     - The clock report on the final layout lists the spare flops' arrival and the clock cells that serve spare gates alone; the power breakdown's spare class.
   * - B2
     - The interface table, the views' read-back and sign-off read scan_out[8] at +0.2, -10.6 and at least +10.0 ps, because the views' constraints carry plain numbers that lose the reconvergence credit shared with the reference register, and the project's timer takes the reference's early arrival where sign-off takes the late one.
     - medium
     - One reference for every reading: the register that sign-off names in its constraints as read, as the reference pin of the views' constraints, and sign-off's arrival convention in the interface table and the fix-site table. ``make views`` prints the three readings of each port and fails on a difference over 2 ps.
     - ``make views`` and ``make views-selftest`` on the release run's layout; the interface table.
   * - B3
     - A stability run that bounds only the heads and the mean over all registers passes a two-level flip in the ingress and configuration region, which moves the port registers' mean by about 17 ps.
     - medium
     - The stability rule bounds each region's mean, the port registers' mean and window and the SRAM clock advance at FF within 5 ps, with the spares removed and with leaves of 20 sinks.
     - ``make clock-stability``, a step of ``make signoff``: passes on the designed form (run 4.0-S) and fails on the tree that release 4.0 ships, on the main tables' SRAM advance at FF (run 4.0-M, run record Clock stability of the shipped tree); open under the row ``clock-top``.
   * - B4
     - With the lock at revision 3, a rebuild of releases 3.1 and 3.2 from their commits fails the lock check and cannot repeat its recorded verdict.
     - medium
     - The release notes give each release's locked bench, model, self-check and limits by sha256, and a rebuild of an earlier release puts that release's own files in the lock beside the checkout.
     - ``signoff lock`` on a clean clone of 06727e2 with release 3.1's files (LOCK PASS) and with release 4.0's (LOCK FAIL on the bench and the model).
   * - B5
     - A tree aimed at release 3.0's 302.8 ps would cost a parent balanced to releases 3.1 and 3.2 about 28 ps of hold at FF on the codes and 46 ps of baseband setup.
     - medium
     - A chain at the clock pin, chosen at the clock tree stage from one to three cells, sets the port registers' mean arrival to release 3.2's at SS and FF.
     - The clock report at SS and FF on the final layout; the interface table against release 3.2's.
   * - B6
     - Registers for the decoded delays of all three alignment lines added 54 um2 to the synthesized netlist and put the utilization at the floorplan at 55.10% with the spares, outside 54% +/- 1 (run 4.0-B).
     - medium
     - Only the peaking amplitude line's decode is held in registers, where the two-term sum made both short groups of release 3.1; the one-term lines are decoded at the top, where they kept the reserve.
     - The floorplan check on the placed design in CI and on the final layout; the config and line miters against release 3.2's units.
   * - B7
     - The status registers pack against the west pins above the first table, and with the registers' displacement margin added to the output keepout no site reached three of them, so placement stopped (run 4.0-A). Without any margin a group ended 1.35 um from an output register on the final layout.
     - medium
     - Output registers keep the check's 1.5 um plus their own measured displacement, at most 0.87 um in run 4.0-A, so 1 um.
     - The floorplan check's spare placement on the placed and final layout.
   * - B8
     - With the channels held, the greedy pairing left two groups 53.7 um apart, over the 50 um bound, and placement stopped (run 4.0-C).
     - low
     - The pairing swaps partners by the fourth power of the lengths and starts again from 200 matchings drawn with the run's seed, keeping the one with the shortest longest pair (37.6 um there).
     - The floorplan check's spare ties on the placed and final layout.
   * - B9
     - The fix-site table timed the ports on the router's own reference pick and early edge, and read the status outputs at +28.6 ps where sign-off's convention gives +82.0 ps (run 4.0-C).
     - medium
     - The fix-site table times the ports against the reference register that sign-off names, with its convention, through the same procedure as the interface table.
     - ``make final-fix-sites``, a step of ``make signoff`` on the final layout.
   * - B10
     - The designed clock top drew 0.59 mW more at full load than the builder's own tree, all of it in the branches behind the clock gates (175 more buffers), and put the block at 27.824 mW against its 27.5 mW goal (run 4.0-F); no variant that held its arrivals came within 0.5 mW.
     - high
     - Release 4.0 builds the builder's tree from the pin and sets its insertion with a chain at the pin; the designed form stays in the flow (release notes, section Open items of release 4.0).
     - The power check and sign-off's power goal on the final layout; the run record Clock top, section Power.
   * - B11
     - The clock gates' CLK to GCLK arc carries a condition on SE, which the timer disables in shift mode, so no rising edge reached the gated registers in the views' read-back of shift mode, and release 3.1's read-back gave +30.0 ps of hold where sign-off gives +5.7 ps.
     - medium
     - The read-back takes a copy of the sequential libraries without that condition, as sign-off does.
     - ``make views`` and ``make views-selftest`` on the release run's layout.
   * - B12
     - The clock tree stage moved the main group gate 20.6 um toward its registers, 15.74 um from its nearest spare group (run 4.0-J), and an output AND2 3.4 um, to 0.27 um from group 20 (run 4.0-K), after the groups had been sited.
     - medium
     - The two group gates, the output registers and their pin logic keep the places that placement gave them from the clock tree stage on.
     - The spare checks on the final layout.

Open targets closed (release 4.1)
---------------------------------

K1 to K6 come from a reading of the plan of release 4.1 against the
requirements, the specification's clock tree, stability, spare cell and
fix-site sections, the run records of the shipped tree's stability, the
designed clock top and the fix sites of run 4.0-L, the configuration,
alignment and table RTL and the clock tree, spare and configuration scripts,
in ordinary operation, at limits and mode changes (the stability rebuilds,
scan shift, reset, a later metal fix) and against the budgets.
The plan was amended by each fix before the runs.
K7 to K15 were found in the runs of release 4.1 (run record index, runs 4.1-A
to 4.1-L), and each changed the design or the flow before the final run, or
stands open where no fix was found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - Computing the quasi-static terms at the configuration write gains nothing, because the ``peak_amp_*`` registers already load there; the 547 ps left in the peaking amplitude line's flag path depend on ``write_row``, which steps every active cycle, and synthesis spent an earlier gain on this path again elsewhere (512 ps at 12 SLVT became 511 ps at 5 SLVT).
     - high
     - Near and far row pointer registers step with ``write_row`` and load at reset and at the accepted write, so the flag path takes no arithmetic on ``write_row``. The fix-site reserve is a constraint that synthesis and the flow's repair see at the fix-site endpoints, outside the hand-off constraints.
     - ``make align-pointer-proof`` (the invariant from reset and after any start with reset, and a run from any start without reset that must fail) and ``make align-pointer-mutants`` (19 of 19 caught); ``make check-cycle-match`` against releases 4.0 and 3.2; ``make reserve-check`` and ``make reserve-check-mutants``; the fix-site table on the final layout (``make final-fix-sites``, run 4.1-L).
   * - K2
     - Trimmed in every build, the SRAM chains read their target advance in each stability rebuild by construction, and one region over about 9,000 registers hid the +10.9 ps move of ``main_0``'s input registers at FF in run 4.0-M.
     - high
     - Rebuilds replay the stage's pin chain and SRAM trims from ``3_cts_clock_choices.txt``. The rule reads one group per table group gate and the rest, each SRAM clock pin's arrival and advance, and the port registers' mean and window, at SS and FF.
     - ``make clock-stability``: fails on release 4.0's tree with the main group's move shown (run 4.1-A, 34 faults, +9.5 ps at SS), and on release 4.1's tree (run 4.1-L), open under the row ``clock-top`` (K7).
   * - K3
     - Hung from the table group gate's own output, the pair buffers' wire slowed every register behind the gate by about 50 ps, which would take ``main_table.amp_active`` from +82.5 to about +32.5 ps and two more fix-site groups under 40 ps.
     - high
     - A BUFx12f placed beside each table group gate before the build drives the branch through one BUFx4f stage, and the pair chains hang from the driver.
     - The clock report (``make final-clocks``) and the fix-site table on the final layout (run 4.1-L).
   * - K4
     - The read paths into ``amp_14`` gain the advance one for one at SS; an advance of 30 ps at FF would leave the main ``amp_14`` group about 10 ps short of the reserve.
     - medium
     - One advance of 39 ps at FF for every pair, derived from the read paths in the specification (section SRAM clock advance), set by the trim of each pair's chain, last cell and buffer size.
     - The clock tree stage's trim (37.8 to 40.0 ps at FF, run 4.1-I) and the clock report's advance per pair; the fix-site table for both ``amp_14`` groups; the SRAM inputs' hold at FF in the clock report.
   * - K5
     - The skew shortfall was sized at SS, but the skew scales by about 0.77 to TT and 0.64 to FF, so a 6.1 ps gain at SS gives 80.0 / 61.4 / 50.9 ps and misses TT and FF.
     - medium
     - Every tried hookup is timed at SS, TT and FF against each corner's window, with the latest spare flop aimed at most 50 ps after the mean at SS.
     - The clock report at SS, TT and FF on the flow's extraction (``make final-clocks``) and on sign-off's (run 4.1-L).
   * - K6
     - A direct hookup may hold its net back by 8 ps, but the spares rebuild already moves the port window by 4.4 ps of its 5, and four spare gates on one net once left the ``bb_cfg`` input path at +1.5 ps.
     - medium
     - A net with port registers or the ingress flags ``sample_ahead`` and ``cfg_ahead`` below it takes a tap, and no hookup moves such a register by more than 0.5 ps at any corner.
     - The clock tree stage's log of each hookup with the guarded registers' move; ``make clock-stability``; the port paths in sign-off's slack check and the ingress groups in the fix-site table (run 4.1-L).
   * - K7
     - The tree builder sets each table group gate at another level in each build and evens that out below the gate, so the SRAM clocks, hung above those levels, moved by up to 26 ps at SS in the rebuilds while the groups' registers kept their arrival, and the builder's insertion itself moved by up to 12 ps without the spares.
     - medium
     - None found: more stages below the drivers, the pairs hung 3 to 5 cells above their input registers and the groups' trees built as clocks of their own each failed the rule (runs 4.1-C to 4.1-F, run record Release 4.1 clock tree). The miss stands open under the row ``clock-top``.
     - ``make clock-stability`` on each form and on run 4.1-L.
   * - K8
     - The nets of the group drivers and of the SRAM chain stages carried the names of their cells, and sign-off's extraction left those 12 nets without parasitics (run 4.1-H).
     - medium
     - The stage names its nets apart from their cells.
     - Sign-off's parasitics check on runs 4.1-I and 4.1-L.
   * - K9
     - At the table row's east end no net of ungated registers lies within 80 um of the spare gates, which took the early nets that feed the group gates and clocked their flops up to 122 ps ahead of the mean, and the tap budget ran out before the last gate chose (run 4.1-H).
     - medium
     - A gate with no hookup inside the window within 80 um looks within 160 um, a tap may sit at the net or halfway, and a tap that serves other spare gates takes one more where their flops stay inside the window.
     - The clock report's spare flops and spare-only clock cells on runs 4.1-I and 4.1-L.
   * - K10
     - The restitch put a spare flop first in a scan chain, where the clock report counts it among the port registers behind ``scan_in``, 25.0 ps from their mean at SS (run 4.1-H).
     - medium
     - Every chain starts at a design flop.
     - The clock report's port registers' window and the scan check on runs 4.1-I and 4.1-L.
   * - K11
     - The peaking group's clock cells in the table channels, at row ends up to 6 um of rail from the channel's one M5 pair, took the static drop to 2.27% on VSS and 2.02% on VDD against the 2.0% goal (run 4.1-I).
     - high
     - M5 straps every 5.4 um.
     - Sign-off's drop check and goal (1.39% on run 4.1-G, and run 4.1-L); the channel mouth and spare checks on run 4.1-G.
   * - K12
     - After the threshold recovery moved two hold buffers of ``scan_in[13]`` to RVT, sign-off read that port path at +8.6 ps against the 10 ps of every port path, because the ECO's session counts the port budgets from a reference register of its own (run 4.1-G).
     - medium
     - Port paths keep 20 ps in the recovery.
     - Sign-off's setup slack on run 4.1-G after the fix (+10.3 ps) and on run 4.1-L.
   * - K13
     - Outside every fix-site class, the row pointers took the path from ``staged_flags`` through ``line_active`` and ``write_row``'s next value into their load value without the reserve, and ``peak_amp_line.staged_flags`` ended 4.4 ps short of it (+35.6 ps, run 4.1-J).
     - medium
     - Tried: the row pointers as output selects, like the lines' row selects, which put the reserve on that path in synthesis and repair and left no group short (run 4.1-K); synthesis then grew by 1,376 cells and the utilization at the floorplan read 55.08% without the spares, over 54% +/- 1, so the change went back. On the final layout the group holds the reserve without it (run 4.1-L), but the path stays outside the reserve that synthesis and repair keep.
     - The fix-site table on runs 4.1-J, 4.1-K and 4.1-L; the floorplan check on run 4.1-K.
   * - K14
     - One spare tap shared over 160 um drove five spare gates with a 153 ps edge at its output (180 ps at ``spare_gate_11/CLK``), and the six taps drew 0.147 mW, above the 0.114 mW of release 3.1's 17 buffers (run 4.1-J).
     - medium
     - A tap is shared only within 80 um and by at most three gates. The worst spare gate clock edge fell to 144 ps at SS, but the eight taps draw 0.163 mW, mostly those that reach the table row's east end from up to 158 um away; the count stays the target, and the power is stated in the release notes.
     - The clock report's slew by class and the power breakdown's class of clock cells that serve spare gates alone (run 4.1-L).
   * - K15
     - With M5 straps every 5.4 um, the route of the final layout left one GCell of the second table channel's mouth full on M5 (11 of 11 tracks at (75.8, 42.2) um, run 4.1-L), where run 4.1-G's route of the same netlist had left every mouth GCell below full.
     - medium
     - None in this release; the miss stands open under the row ``channel-mouths``.
     - ``make check-channel-mouths``, a step of ``make signoff`` (run 4.1-L).

Reset assertion timing (release 4.2)
------------------------------------

T1 was found on release 4.1's layout after its release, by timing the bound on
``rst_n`` through the synchronizer's preset and clear arcs, which the timer
leaves out by default (run record Reset assertion).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The bound of one period on ``rst_n`` ended at the synchronizer's SETN and RESETN pins, so nothing from ``reset_sync.stage3/QN`` to the valid masks, the idle count, ``reset_in`` or ``st_valid`` was timed, and the threshold recovery had moved three gates of that cone to RVT. ``ingress.idle_count[1]`` missed the bound by 44.5 ps at SS in both modes (run 4.1-N).
     - high
     - The reset assertion check times every endpoint of the synchronizer with the arcs on, as a step of ``make signoff``. The ECO puts the 15 cells between ``rst_n`` and those endpoints on SLVT and keeps them out of the recovery, and the timing views carry the arc from ``rst_n`` to ``st_valid``.
     - ``make final-reset-assertion`` on runs 4.1-N (fails) and 4.2-D; ``make reset-assertion-selftest``; ``make views-selftest`` (the view without the arc fails).
