# Okabena-DTX

Okabena-DTX is the Doherty digital-RF polar modulator of one transmit chain of a
5G transceiver.
On every cycle of the 1474.56 MHz transmit sample clock (period 678.16 ps)
it takes four baseband I/Q samples, converts each to a 12-bit amplitude and
phase with a pipelined CORDIC, splits the amplitude between a main and a
peaking branch at a programmable transition, corrects each branch through its
own AM-AM/AM-PM tables in eight 256x64 SRAMs, adds the carrier phase of a
32-bit offset NCO, aligns amplitude against phase and peaking against main by
up to 64 samples, and drives amplitude codes east to the amplifier row drivers
and phase codes to the phase modulator in the notch of its L-shaped outline.
It is hardened flat on ASAP7.
Release 2.0 and the releases before it run at 1228.8 MHz.

![Placed cells of the final layout](doc/layout.png)

The picture shows every cell of the final layout filled in the colour of its
unit: the eight tables (pale yellow) along the south edge, the amplitude lines
and output registers (red) in the east column and the band above the main
pairs, the phase lines and sums (orange), the CORDIC lanes (blue) in the
northwest arm, the split and interpolators (green), ingress, configuration,
NCO and egress (purple), unnamed logic and buffers (grey), and the empty
northeast notch.
The small cyan marks are the 42 spare-cell groups of release 3.1.
It is drawn by `make picture` from the final layout of run 3.1-F.

## Targets and results

Release 3.1 is release 3.0, the 1474.56 MHz speed grade of revision 2, with
spare cells in its base layers so that a later functional fix can be made in
metal only (the specification, section Spare cells;
[doc/release.rst](doc/release.rst)).
Its RTL, clock, outline, pins, SRAM placement, grid, modes, limits and goals
are release 3.0's.
Each pair of its 42 groups shares a spare clock gate that the tree balances
and that closes on its first edge, the groups reach every register within
25 um and the units where fixes land within 15 um, and the logic where fixes
land is kept LVT so that 153 of its 158 path groups hold a 40 ps reserve for
one spare level.
Release 3.0 stays the part without spares and is rebuilt from its own
commit.

Release 3.1's figures come from run 3.1-F, `make signoff` and `make record`
in the checkout (run record Release 3.1 spare cells), whose layout the
release run rebuilt exactly.
Release 3.0's figures come from run 3.0-C (run record Release 3.0 speed
grade).
Each figure names its source: sign-off means sign-off's report of the run,
on its own extraction with 5% derates and the specification's
uncertainties; the power check, the clock report, the gating and Vt checks
and the floorplan check are the project's own.

| Target | Limit or goal | Release 3.1 | Release 3.0 | Source | Verdict |
|---|---|---|---|---|---|
| Clock, func mode | 678.16 ps at SS, 0.63 V, 100 C | setup +10.0 ps (SS), hold +5.7 ps (FF) | +10.1 ps, +6.9 ps | sign-off | met |
| Scan shift mode | 10 ns | worst check +275.5 ps (SS, `rst_n` recovery), hold +5.7 ps (FF) | +330.8 ps, +6.9 ps | sign-off | met |
| Power, full load | at most 27.5 mW (goal) | 26.685 mW | 26.603 mW | power check | met |
| Back-off power | at most 79.0% (goal), 80% of full load | 78.93% (21.061 mW) | 78.4% (20.854 mW) | power check | met |
| Idle power | at most 15% of full load | 11.2% (2.984 mW) | 10.9% (2.898 mW) | power check | met |
| Standard-cell power | at most 27.23 mW (goal) | 26.416 mW | 26.336 mW | sign-off | met |
| Static IR drop | at most 2.5% per rail; 2.0% (goal) | VDD 1.58%, VSS 1.71% | 1.74%, 1.88% | sign-off | met, under the feed rule of the integration notes |
| Throughput | 4 samples per cycle per branch | 4 | 4 | sign-off (bench) | met |
| Latency, zero alignment | at most 26 cycles | 19 | 19 | sign-off (bench) | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | pass | pass | sign-off (sdc, slack) | met |
| Port registers around the mean clock arrival | within 30 ps | 21.5 ps at SS, 14.0 ps at FF | 12.9 ps, 6.5 ps | clock report | met |
| Flops behind clock gates | at least 85% | 96.88% (96.86% without the spare flops) | 96.86% | gating check | met |
| SLVT share | at most 25% of cells | 5.11% | 5.48% | Vt check | met |
| Utilization at the floorplan | 54% +/- 1 over the L, spares counted | 54.93% (54.65% without the spares) | 54.65% | floorplan check | met |
| Spare groups | every register within 25 um, fix sites within 15 um, at most 60 um2 | 42 groups, 21 spare gates, 55.72 um2; worst margins 3.75 um (25 um rule) and 3.25 um (15 um rule) | none | floorplan check | met |
| Fix-site reserve | 40 ps at SS for one spare level | 153 of 158 groups; 5 at +37.5 to +37.9 ps, long even at LVT | none | fix-site table | 5 named in the specification |
| Standard cells | about 48,000 (estimate) | 38,078 synthesized, 42,886 in the final layout and 588 spare cells | 38,078, 42,681 | sign-off, final DEF | below the estimate |
| Outline, pins, macros | frozen L, 204.768 x 127.980 um box, NE notch a quarter of the box | unchanged | unchanged | floorplan check | met |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | same | floorplan check | met |
| DRC and LVS | clean | pass | pass | sign-off | met |

Power counts standard cells only, at the typical corner, on the final netlist
with extracted parasitics and the bench's activity, in the sustained windows
of the three workloads.
The spares draw 0.127 mW in every workload, nearly all of it in the clock
buffers that the tree builder gave the spare gates, and keeping the fix sites
LVT costs 0.034 mW at full load and 0.07 points of back-off against release
3.0's recovery rules on the same layout (run 3.1-F0); back-off holds its goal
with 0.07 points.
Setup slack is 10 ps by design, because the threshold recovery spends slack
down to that margin on sign-off's parasitics, outside the fix sites.
The drop assumes the parent's grid reaches every M9 strap through V9 from Pad
in rows 43.2 um apart (integration notes, section Power).

Every release is rebuilt from its own commit, with the commands it was
released with, on a clean checkout.
Its hand-off, the views and the tables for the parent, is made after the
rebuild in the same work tree, on the layout and sign-off runs that the
rebuild leaves in `build/`, from the commit and with the commands of the last
column:

| Release | Clock | Commit | Rebuild | Hand-off rebuilt from |
|---|---|---|---|---|
| 3.1, spare cells | 1474.56 MHz | 328e707 | `git checkout 328e707 && make signoff && signoff run signoff/okabena_dtx.toml --release --out build/signoff_release` | 328e707: `make views && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_release/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-reports HANDOFF_REPORTS_RUN=release-3.1 HANDOFF_REPORTS_SPEF_DIR=build/signoff_release/parasitics HANDOFF_REPORTS_SIGNOFF=build/signoff_release/report.json HANDOFF_REPORTS_POWER=build/checks/power/handoff` |
| 3.0, speed grade | 1474.56 MHz | 2a41620 | `git checkout 2a41620 && make signoff && signoff run signoff/okabena_dtx.toml --release` | b79dac9: `git checkout b79dac9 && make views && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_release/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-reports HANDOFF_REPORTS_RUN=release-3.0 HANDOFF_REPORTS_SPEF_DIR=build/signoff_release/parasitics HANDOFF_REPORTS_SIGNOFF=build/signoff_release/report.json HANDOFF_REPORTS_POWER=build/checks/power/handoff` |
| 2.0, power recovery | 1228.8 MHz | de4c903 | `git checkout de4c903 && make signoff && signoff run signoff/okabena_dtx.toml --release` | de4c903: `make views handoff-reports HANDOFF_REPORTS_RUN=2.0-R` |
| 1.1, clip monitor by ECO | 1228.8 MHz | 3ba6f1f | `git checkout 3ba6f1f && make signoff && signoff run signoff/okabena_dtx_eco.toml --release` | 3ba6f1f: `make eco-views eco-handoff-reports HANDOFF_REPORTS_RUN=eco-1` |
| 1.0 | 1228.8 MHz | 0b1a9f5 | `git checkout 0b1a9f5 && make signoff && signoff run signoff/okabena_dtx.toml --release` | 0b1a9f5: `make views handoff-reports HANDOFF_REPORTS_RUN=release-1.0` |

Release 3.0's hand-off comes from b79dac9 rather than its release commit
because its tables were made with the scripts of b79dac9, which time the final
layout on the release run's own sign-off extraction where those of 2a41620
read the router's, and b79dac9 changes no file that builds the layout or the
views.

## State

Release 3.1 is closed at run 3.1-F: sign-off passed every check on its
layout once its figures were recorded (SIGNOFF PASS in `make record`), and
every project check passed on it (model, pins, floorplan with the spares,
the spare checks of the final layout with their free tracks, notch top,
power with the release goals, gating, Vt share, four-state on the RTL and the
final netlist, scan shift, clock report).
`signoff/pending` is empty.
Release 3.1 is commit 328e707, whose message begins "Release 3.1:".
On a clean clone of it with an empty `HOME` and the locked limits beside it
(run release-3.1), `make signoff` rebuilt run 3.1-F's layout (same final DEF)
with SIGNOFF PASS, the lock and the record included, and its thirteen project
steps passing, and `signoff run signoff/okabena_dtx.toml --release` gave
SIGNOFF PASS (run record Sign-off, section Release 3.1).
The hand-off views and the tables for the parent were made from that run with
the release commit's own scripts.

The clock reaches the port registers 46 ps later than in release 3.0 (349.0 ps
at SS, inside the tree's target), so a parent balanced to release 3.0 balances
its clock again from the new views (release notes, section Hand-off views of
release 3.1).
Open, and not hidden by any figure above: five fix-site groups hold 37.5 to
37.9 ps where the reserve asks 40 ps, because their logic is long even at
LVT (the specification, section Slack reserve); the back-off goal holds with
0.07 points and the setup margin is the recovery's 10 ps; the spare gates
keep 17 clock buffers of their own (0.114 mW), because moving the gates onto
the design's leaves overflowed M6 at a table channel (run 3.1-E); no
metal-only fix has yet been made on this base.
The block synthesizes to about 21% fewer cells than the estimated 48,000 (11%
fewer placed) at the largest allowed alignment depth; nothing was added to
reach that size.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench (with the clip run), mutants, coverage, model self-check, pin checks, the cycle-match testbench, the miters of release 2.0 and their mutants, flow through global placement with the spare groups, early sign-off, equivalence, the floorplan check and the spare checks' self-test |
| `make signoff` | Builds the RTL from a clean checkout to GDS and runs sign-off and every project check on the final layout |
| `make views` | Hand-off views in `build/handoff`: GDS, abstract LEF, netlist, one SPEF from sign-off's extraction (the kit has one RC corner), and Liberty and SDC per corner, read back and checked |
| `make views-selftest` | Shows the views check failing on twelve copies of the views with one fault each |
| `make handoff-reports` | Interface timing, worst paths and power for the parent, as run records |
| `make picture` | The picture above, from the final DEF |
| `make stage-budget` | Failing endpoints by unit and slack bin, and the worst path of every endpoint group split into clock-to-output, logic, check and skew |
| `make slack-correlation` | Slack of the final layout on the flow's extraction against sign-off's, for each mode and corner |
| `make place`, `make final`, `make eco` | Flow stages, each redone only when the content of its inputs changes; the ECO holds the threshold recovery |
| `make spare-check-selftest` | Shows the spare checks failing on seven copies of a layout with one fault each |
| `make check-spares-final` | The spare checks and the free tracks beside each group on the final layout |
| `make fix-sites`, `make spare-reserve` | Slack of the fix sites against the 40 ps reserve, and the timing of one spare level that derives it |
| `make spare-report` | Each spare group's place, nearest registers, free tracks and nearby slack |
| `make record` | Writes sign-off's figures of record into `runs/signoff.csv` |

`build/` is a working folder and is never committed.

## Tools

The project needs the `signoff` command, which is the sign-off of record:
only its SIGNOFF PASS signs the block off.
Synthesis, place and route, simulation and equivalence checking run on the
tools listed, with versions and steps, in [tools/README.rst](tools/README.rst).
OpenROAD draws the pictures and reads the views, SymbiYosys with Yices proves the miters
of release 2.0 (the equivalence checker matches registers and refused the
re-pipelined units), Yosys builds simulation cell
models and port lists, Verilator runs the bench inside sign-off, and Python 3
with NumPy runs the project's own checks and picks the spare sites.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the SRAM and of two kit cells |
| `tb/` | Reference model, testbench and the model's self-check |
| `constraints/` | Functional and scan-shift SDC |
| `flow/` | Floorplan, grid, placement, scan, clock, routing, ECO and view scripts |
| `tools/` | Tool-specific make include, synthesis script and hooks |
| `scripts/` | The project's own checks |
| `tests/` | Harnesses of the checks, the notch test top |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and records of the runs that decided something |
