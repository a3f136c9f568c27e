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

![Routed layout](doc/layout.png)

The picture is the routed layout of the run below (signal wires, cells, the
eight tables along the south edge and the empty northeast notch), drawn by
`make picture`.

## Targets and results

Figures come from `make signoff` on commit 38bff60 (RTL frozen at commit
abec3da), reports under `build/signoff_run/full` and `build/checks`.
Timing is sign-off's, on its own extraction, with 5% derates and the
specification's uncertainties.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Clock, func mode | 813.8 ps at SS, 0.63 V, 100 C | setup slack +38.9 ps (SS), hold slack +5.7 ps (FF) | met |
| Scan shift mode | 10 ns | setup slack +504 ps (SS), hold slack +5.7 ps (FF) | met |
| Throughput | 4 samples per cycle per branch | 4 (bench, full load) | met |
| Latency, zero alignment | at most 26 cycles | 19 | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | sign-off sdc and slack checks pass | met |
| Port registers around the mean clock arrival | within 30 ps | 12.5 ps at SS, 5.3 ps at FF | met |
| Idle power | at most 15% of full load | 10.6% (2.73 of 25.78 mW) | met |
| Back-off power | at most 80% of full load | 80.4% (20.73 of 25.78 mW) | **open** |
| Flops behind clock gates | at least 85% | 97.0% (8,392 of 8,653) | met |
| SLVT share | at most 25% of cells | 1.6% | met |
| Static IR drop | at most 2.5% per rail | VDD 1.63%, VSS 1.85% | met, under the feed rule of the integration notes |
| Standard cells | about 48,000 (estimate) | 35,513 synthesized, 41,817 placed | below the estimate |
| Utilization at the floorplan | 54% over the L | 53.8% | met |
| Outline | L, 1.6:1 box, NE notch a quarter of the box | 204.8 x 128.0 um box, 102.4 x 64.0 um notch | met |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | met |
| DRC and LVS | clean | pass | met |

Power counts standard cells only, at the typical corner, on the final netlist
with extracted parasitics and the bench's activity.
The drop assumes the parent's grid reaches every M9 strap in rows 43.2 um
apart; with one feed point in the middle of each strap the same grid reads
about 3.0% and 3.4% (run record Static IR drop in `runs/`).

## State

The block is **not signed off**, because the back-off power ratio misses its
limit.
The sign-off command itself gave SIGNOFF PASS on this layout (`make record`,
run record Sign-off), but the project's own power check leaves the back-off ratio
open.
Open items and their figures stand in `signoff/pending`:

- Back-off power is 80.4% of full load against 80%, after three changes aimed
  at it (run record First placement and power).
- The 54% outline gives a 102.4 x 64.0 um notch and a 22.5 um east column,
  smaller than the plan's 109 x 68 um stand-in and 37 um column, which came from
  an area estimate.

The block is also about 13% below the estimated 48,000 cells at the largest
allowed alignment depth; nothing was added to reach that size.
The RTL is frozen at commit abec3da (the specification, section RTL freeze).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants, model self-check, flow through global placement, early sign-off, equivalence and the floorplan check |
| `make signoff` | Rebuilds the layout from a clean checkout to GDS with the ECO, runs the whole sign-off and every project check |
| `make views` | Hand-off views in `build/handoff`: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC |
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
