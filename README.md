# Okabena-DTX

Okabena-DTX is the Doherty digital-RF polar modulator of one transmit chain of a
5G transceiver.
On every cycle of the 1228.8 MHz transmit sample clock it takes four baseband
I/Q samples, converts each to a 12-bit amplitude and phase with a pipelined
CORDIC, splits the amplitude between a main and a peaking branch at a
programmable transition, corrects each branch through its own AM-AM/AM-PM
tables in eight 256x64 SRAMs, adds the carrier phase of a 32-bit offset NCO,
aligns amplitude against phase and peaking against main by up to 64 samples,
and drives amplitude codes east to the amplifier row drivers and phase codes to
the phase modulator in the notch of its L-shaped outline.
It is hardened flat on ASAP7.

![Placed cells of the final layout](doc/layout.png)

The picture shows every cell of the final layout filled in the colour of its
unit: the eight tables (pale yellow) along the south edge, the amplitude lines
and output registers (red) in the east column and the band above the main
pairs, the phase lines and sums (orange), the CORDIC lanes (blue) in the
northwest arm, the split and interpolators (green), ingress, configuration,
NCO and egress (purple), unnamed logic and buffers (grey), and the empty
northeast notch.
It is drawn by `make picture`.

## Targets and results

Release 2.0 is revision 2 of the block, the clip monitor in the RTL, at less
power with the same function cycle for cycle (the specification, section
Power recovery; [doc/release.rst](doc/release.rst)).
It is commit de4c903, whose message begins "Release 2.0:".
Five cuts make it: a threshold swap to RVT outside the peaking branch in the
timing ECO (V), phase slot rings in the split and in egress in place of
pipeline stages (T and E), a quiet bypass of the main amplitude line (Q) and
fuller clock leaves (C).
The three RTL cuts are proven equal to the released units by miters, and a
cycle-match testbench runs the current top beside the released one.

Figures come from run 2.0-R, `make signoff` on commit 11fc2f3, whose flow and
RTL are those of the release commit; every check of sign-off passed there
but its record, which `make record` then wrote (run record Release 2.0 power
recovery, section Run 2.0-R).
Release 1.1's figures come from runs eco-1 and release-1.1 (run record
Sign-off, section Release 1.1).
Timing is sign-off's, on its own extraction, with 5% derates and the
specification's uncertainties.

| Target | Limit or goal | Release 2.0 | Release 1.1 | Verdict |
|---|---|---|---|---|
| Power, full load (release 2.0 goal) | at most 21.5 mW | 21.334 mW | 22.91 mW | met |
| Back-off power | at most 79.0% (release 2.0 goal), 80% of full load | 78.7% (16.781 mW) | 79.9% | met |
| Idle power | at most 15% of full load | 11.1% (2.372 mW) | 8.7% | met |
| Sign-off's standard-cell power (release 2.0 goal) | at most 21.30 mW | 21.116 mW | 22.69 mW | met |
| Clock, func mode | 813.8 ps at SS, 0.63 V, 100 C | setup +10.0 ps (SS), hold +6.9 ps (FF) | +47.5 ps, +5.6 ps | met |
| Scan shift mode | 10 ns | setup +446.7 ps (SS), hold +6.9 ps (FF) | +460.5 ps, +5.6 ps | met |
| Throughput | 4 samples per cycle per branch | 4 | 4 | met |
| Latency, zero alignment | at most 26 cycles | 19 | 19 | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | sign-off sdc and slack pass | pass | met |
| Port registers around the mean clock arrival | within 30 ps | 24.3 ps at SS, 12.5 ps at FF | 16.2 ps, 7.5 ps | met |
| Flops behind clock gates | at least 85% | 96.9% | 97.0% | met |
| SLVT share | at most 25% of cells | 1.07% (RVT 48.6%) | 0.7% | met |
| Static IR drop | at most 2.5% per rail | VDD 1.87%, VSS 1.98% | 2.05%, 2.13% | met, under the feed rule of the integration notes |
| Standard cells | about 48,000 (estimate) | 36,118 synthesized, 40,872 placed | 35,911, 40,988 | below the estimate |
| Utilization at the floorplan | 54% over the L | unchanged | 53.9% | met |
| Outline, pins, macros | frozen L, 204.768 x 127.980 um box, NE notch a quarter of the box | unchanged | as frozen | met |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | same | met |
| DRC and LVS | clean | pass; the router ends with no marker | pass | met |

Power counts standard cells only, at the typical corner, on the final netlist
with extracted parasitics and the bench's activity, in the sustained windows
of the three workloads.
Against run 2.0-base, the folded RTL through release 1.1's flow (23.015 mW and
80.2%), the cuts take 1.681 mW from full load and 1.666 mW from back-off; the
plan predicted 1.33 and 1.29 mW, and the table of predicted against measured
gains is in the run record Release 2.0 power recovery.
The power goals hold with 0.17 mW and 0.3 points in hand, less than the
0.4 mW by which two layouts of one netlist can differ, so a later layout must
measure power again.
Setup slack is smaller than in release 1.1 by design, because cut V spends
spare slack down to its margin of 10 ps.
The drop assumes the parent's grid reaches every M9 strap through V9 from Pad
in rows 43.2 um apart (integration notes, section Power).

Every release is rebuilt from its own commit, with the commands it was
released with, on a clean checkout:

| Release | Commit | Rebuild |
|---|---|---|
| 2.0, power recovery | de4c903 | `git checkout de4c903 && make signoff && signoff run signoff/okabena_dtx.toml --release` |
| 1.1, clip monitor by ECO | 3ba6f1f | `git checkout 3ba6f1f && make signoff && signoff run signoff/okabena_dtx_eco.toml --release` |
| 1.0 | 0b1a9f5 | `git checkout 0b1a9f5 && make signoff && signoff run signoff/okabena_dtx.toml --release` |

## State

Release 2.0 is closed at run 2.0-R: sign-off passed every check on its
layout once its figures were recorded, and every project check passed
(model, pins, floorplan, notch top, power with the release goals, gating, Vt
share, four-state on the RTL and the final netlist, scan shift, clock report).
The RTL of release 2.0 is frozen (the specification, section RTL freeze 2.0).
`signoff/pending` is empty.
On a clean clone of the release commit de4c903 with an empty `HOME` (run
release-2.0), `make signoff` rebuilt the same layout with SIGNOFF PASS, the
record included, and its twelve project steps passing, and `signoff run
signoff/okabena_dtx.toml --release` gave SIGNOFF PASS (run record Sign-off,
section Release 2.0).

Weaknesses that stay: the four-state check reads the new slot registers in
the RTL run only, and the miters are bounded checks of the pipeline depth
whose kept registers share their start values.
The block synthesizes to about 25% fewer cells than the estimated 48,000 (15%
fewer placed) at the largest allowed alignment depth; nothing was added to
reach that size.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench (with the clip run), mutants, coverage, model self-check, pin checks, the cycle-match testbench, the miters of release 2.0 and their mutants, flow through global placement, early sign-off, equivalence and the floorplan check |
| `make signoff` | Builds the RTL from a clean checkout to GDS and runs sign-off and every project check on the final layout |
| `make views` | Hand-off views in `build/handoff`: GDS, abstract LEF, Liberty and SDC per corner, netlist, SPEF, read back and checked |
| `make views-selftest` | Shows the views check failing on eleven views with one fault each |
| `make handoff-reports` | Interface timing, worst paths and power for the parent, as run records |
| `make picture` | The picture above, from the final DEF |
| `make place`, `make final`, `make eco` | Flow stages, each redone only when the content of its inputs changes; the ECO holds the threshold recovery |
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
runs the project's own checks.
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
