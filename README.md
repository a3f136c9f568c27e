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

Figures come from run signoff-3, `make signoff` on a clean checkout of commit
b94723f (RTL frozen at commit abec3da), reports under `build/signoff_run/full`
and `build/checks` (run records Sign-off, First placement and power); run
release-1.0 on the release commit 0b1a9f5 rebuilt the same layout.
Timing is sign-off's, on its own extraction, with 5% derates and the
specification's uncertainties.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Clock, func mode | 813.8 ps at SS, 0.63 V, 100 C | setup slack +47.0 ps (SS), hold slack +5.6 ps (FF) | met |
| Scan shift mode | 10 ns | setup slack +461.8 ps (SS), hold slack +5.6 ps (FF) | met |
| Throughput | 4 samples per cycle per branch | 4 (bench, full load) | met |
| Latency, zero alignment | at most 26 cycles | 19 | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | sign-off sdc and slack checks pass | met |
| Port registers around the mean clock arrival | within 30 ps | 11.5 ps at SS, 5.3 ps at FF | met |
| Idle power | at most 15% of full load | 8.5% (1.94 of 22.85 mW) | met |
| Back-off power | at most 80% of full load | 79.8% (18.25 of 22.85 mW) | met |
| Flops behind clock gates | at least 85% | 97.0% (8,392 of 8,653) | met |
| SLVT share | at most 25% of cells | 0.7% | met |
| Static IR drop | at most 2.5% per rail | VDD 1.68%, VSS 1.76% | met, under the feed rule of the integration notes |
| Standard cells | about 48,000 (estimate) | 36,380 synthesized, 40,874 placed | below the estimate |
| Utilization at the floorplan | 54% over the L | 53.9% | met |
| Outline | frozen L, 204.768 x 127.980 um box, NE notch a quarter of the box | 204.768 x 127.980 um box, 102.384 x 63.990 um notch | met |
| East column | holds the amplitude lines and output registers at 55% | 22.47 um wide, 23.34 um needed | **open** |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | met |
| DRC and LVS | clean | pass; the router ends with no marker | met |

Power counts standard cells only, at the typical corner, on the final netlist
with extracted parasitics and the bench's activity.
The back-off ratio passes with 0.2 points in hand, short of the 79% aimed at;
the CORDIC lanes, busy in every workload, set its floor (run record First
placement and power, section Fourth attempt).
The drop assumes the parent's grid reaches every M9 strap through V9 from Pad
in rows 43.2 um apart (integration notes, section Power).

## State

Release 1.0 is commit 0b1a9f5.
On a clean checkout of it, `make signoff` gives SIGNOFF PASS with all twelve
project steps passing, `signoff run signoff/okabena_dtx.toml --release` gives
SIGNOFF PASS, and `make views` builds and reads back the hand-off views (run
release-1.0, run record Sign-off, section Release 1.0; same layout as
signoff-3).
The block is signed off by the sign-off command.
Every project check passes, and the floorplan check carries one open item in
`signoff/pending`:

- The frozen outline leaves a 22.47 um east column, and the amplitude lines and
  output registers need 23.34 um at the region density of 55%, with the main
  amplitude line counted in the band above the main pairs (the specification,
  section East column). The placement puts most of the peaking amplitude line
  into that band as well, and timing, routing and sign-off pass with it there.

The block synthesizes to about 24% fewer cells than the estimated 48,000 (15%
fewer placed) at the largest allowed alignment depth; nothing was added to reach
that size.
The RTL is frozen at commit abec3da (the specification, section RTL freeze).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, mutants, model self-check, flow through global placement, early sign-off, equivalence and the floorplan check |
| `make signoff` | Rebuilds the layout from a clean checkout to GDS with the ECO, runs the whole sign-off and every project check |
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
