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

Main holds release 2.0 in progress: the clip monitor of release 1.1 is now
part of the RTL, and the block is being brought to less power with the same
function cycle for cycle (the specification, section Power recovery).
Nothing on main is signed off yet. The last signed-off release is 1.1, and the
table gives its figures.

Release 2.0 stands at its plan.
Run 2.0-base, the folded RTL through the unchanged flow at commit 45477de,
draws 23.015 mW at full load and 18.447 mW in back-off (80.2%), so it fails
the project's power check on the back-off share and the release goals of
21.5 mW and 79.0% (run record Release 2.0 power recovery, section Baseline).
The specification's section Power recovery gives the cuts and their
predictions, which reach about 21.7 mW and 79.1% unless the threshold swap
outside the peaking branch (cut V) gets more than 60% of its bound.
No cut is made yet. The first attempt at V changed no cell, and the
independent review of the plan returned 15 findings (design review, section
Power recovery), which amend the plan before any RTL of the cuts is written.

Earlier releases are rebuilt from their own commits, each with the commands
it was released with, on a clean checkout:

| Release | Commit | Rebuild |
|---|---|---|
| 1.1, clip monitor by ECO | 3ba6f1f | `git checkout 3ba6f1f && make signoff && signoff run signoff/okabena_dtx_eco.toml --release` |
| 1.0 | 0b1a9f5 | `git checkout 0b1a9f5 && make signoff && signoff run signoff/okabena_dtx.toml --release` |

Release 1.1 added the amplitude clip monitor (ERROR bits 4 and 5, ID revision
2) to release 1.0 as an ECO on its routed database (run record ECO of release
1.1).
Figures come from run eco-1, the ECO on the layout of release 1.0, and from
run release-1.1, which rebuilt both releases from a clean checkout of
3ba6f1f (run record Sign-off, section Release 1.1).
Timing is sign-off's, on its own extraction, with 5% derates and the
specification's uncertainties.

| Target | Limit | Release 1.1 | Release 1.0 | Verdict |
|---|---|---|---|---|
| Clock, func mode | 813.8 ps at SS, 0.63 V, 100 C | setup +47.5 ps (SS), hold +5.6 ps (FF) | +47.0 ps, +5.6 ps | met |
| Scan shift mode | 10 ns | setup +460.5 ps (SS), hold +5.6 ps (FF) | +461.8 ps, +5.6 ps | met |
| Throughput | 4 samples per cycle per branch | 4 | 4 | met |
| Latency, zero alignment | at most 26 cycles | 19 | 19 | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | sign-off sdc and slack pass | pass | met |
| Port registers around the mean clock arrival | within 30 ps | 16.2 ps at SS, 7.5 ps at FF | 11.5 ps, 5.3 ps | met |
| Idle power | at most 15% of full load | 8.7% (1.99 of 22.91 mW) | 8.5% | met |
| Back-off power | at most 80% of full load | 79.9% (18.30 of 22.91 mW) | 79.8% | met |
| Flops behind clock gates | at least 85% | 97.0% (8,396 of 8,658) | 97.0% | met |
| SLVT share | at most 25% of cells | 0.7% | 0.7% | met |
| Static IR drop | at most 2.5% per rail | VDD 2.05%, VSS 2.13% | 1.68%, 1.76% | met, under the feed rule of the integration notes |
| Standard cells | about 48,000 (estimate) | 35,911 synthesized, 40,988 placed | 36,380, 40,874 | below the estimate |
| Utilization at the floorplan | 54% over the L | 53.9% | 53.9% | met |
| Outline | frozen L, 204.768 x 127.980 um box, NE notch a quarter of the box | unchanged | as frozen | met |
| East column | column and free band hold the amplitude lines and output registers at 55% | 1,151.0 of 1,585.0 um2 | 1,150.7 of 1,585.1 um2 | met |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | same | met |
| DRC and LVS | clean | pass; the router ends with no marker | pass | met |
| ECO size (release 1.1's own goals) | at most 180 cells added, 40 removed | 137 added, 23 removed | | met |

Power counts standard cells only, at the typical corner, on the final netlist
with extracted parasitics and the bench's activity.
The ECO adds 0.04 mW to each workload, mostly in the twelve clock buffers that
bring its two gates to the arrival of the tree, so back-off keeps 0.1 points in
hand; the CORDIC lanes set its floor (run record First placement and power,
section Fourth attempt).
Sign-off's power check of release 1.1 reads the bench's sustained window and
gives 22.69 mW of standard cells; that of release 1.0 read the whole run,
configuration and drain included, and gave 16.60 mW (run record Power window
of the sign-off check).
That window also raises sign-off's IR figure from the release 1.0 figures
above.
The drop assumes the parent's grid reaches every M9 strap through V9 from Pad
in rows 43.2 um apart (integration notes, section Power).

## State

Release 1.1 is commit 3ba6f1f; release 1.0 is commit 0b1a9f5.
On a clean checkout of 3ba6f1f (run release-1.1), `make signoff` rebuilt
release 1.0 to its released layout with SIGNOFF PASS and its twelve project
steps passing, then the ECO to the layout of run eco-1 with SIGNOFF PASS on
the ECO's configuration and its thirteen project steps passing, and
`signoff run signoff/okabena_dtx_eco.toml --release` gave SIGNOFF PASS (run
record Sign-off, section Release 1.1).
Both releases are signed off by the sign-off command.

On main, the ECO's patches, script and configuration are gone: `rtl/`, `tb/`
and the four-state test are the patched files of release 1.1, the bench runs
`test=clip`, and the sign-off configuration reads the bench's sustained power
window as release 1.1's did.
`make signoff` on main builds the folded RTL through the whole flow.

The east column is closed: the specification now holds the column and what the
main phase output registers leave of the band above the main pairs together
to both amplitude lines, as the placement has always used them.

The block synthesizes to about 25% fewer cells than the estimated 48,000 (15%
fewer placed) at the largest allowed alignment depth; nothing was added to reach
that size.
The RTL of release 1.0 was frozen at commit abec3da (the specification, section
RTL freeze); release 1.1 changed it only through a patch set, which main now
carries in the RTL itself.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench (with the clip run), mutants, coverage, model self-check, flow through global placement, early sign-off, equivalence and the floorplan check |
| `make signoff` | Builds the RTL from a clean checkout to GDS and runs sign-off and every project check on the final layout |
| `make views` | Hand-off views in `build/handoff`: GDS, abstract LEF, Liberty and SDC per corner, netlist, SPEF, read back and checked |
| `make views-selftest` | Shows the views check failing on eleven views with one fault each |
| `make handoff-reports` | Interface timing, worst paths and power for the parent, as run records |
| `make picture` | The picture above, from the final DEF |
| `make place`, `make final`, `make eco` | Flow stages, each redone only when the content of its inputs changes |

`build/` is a working folder and is never committed.

## Tools

The project needs the `signoff` command, which is the sign-off of record:
only its SIGNOFF PASS signs the block off.
Synthesis, place and route, simulation and equivalence checking run on the
tools listed, with versions and steps, in [tools/README.rst](tools/README.rst).
OpenROAD draws the pictures and reads the views, Yosys builds simulation cell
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
