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

![Placed cells of the final layout](doc/layout.png)

Every cell of release 4.0's final layout is filled in the colour of its unit:
the eight tables (pale yellow) along the south edge, the amplitude lines and
output registers (red) in the east column and above the main pairs, the phase
lines and sums (orange), the CORDIC lanes (blue) in the northwest arm, the
split and interpolators (green), ingress, configuration, NCO and egress
(purple), and other logic and buffers (grey), with the 44 spare groups as cyan
marks and the northeast notch empty (`make picture`).

## Targets and results

Release 4.0 is commit 95f03d4, revision 3 of the function written in the RTL
and laid out as a new base, cycle for cycle with release 3.2 at the ports.
Its figures come from run 4.0-L, which the release run (run release-4.0)
reproduced on a clean clone of 95f03d4 with the same final layout, and which
run 4.0-N reproduced again on commit 89eef3b, where the project's own targets
are steps of `make signoff`.
Release 3.2 (commit 06727e2) made revision 3 in metal only on release 3.1's
layout, and its figures come from run 3.2-C.
Sign-off is sign-off's report of the run, the interface table is the hand-off
table of the integration notes, and the other sources are the project's own
checks.

| Target | Limit or goal | Release 4.0 | Release 3.2 | Source | Verdict |
|---|---|---|---|---|---|
| Clock, func mode | 678.16 ps at SS, 0.63 V, 100 C | setup +10.0 ps (SS), hold +5.5 ps (FF) | +10.0 ps, +5.7 ps | sign-off | met |
| Scan shift mode | 10 ns | worst check +280.8 ps (SS, `rst_n` recovery), hold +5.5 ps (FF) | +277.9 ps, +5.7 ps | sign-off | met |
| Port paths | 10 ps at SS, scan ports in func included | +20.3 ps (`scan_in[10]`), outputs +52.5 ps | +0.2 ps (`scan_out[8]`, interface table) | sign-off | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | pass | pass | sign-off | met |
| Power, full load | at most 27.5 mW (goal) | 27.152 mW | 26.686 mW | power check | met |
| Back-off power | at most 79.0% (goal), 80% of full load | 78.7% | 78.93% | power check | met |
| Idle power | at most 15% of full load | 11.4% | 11.2% | power check | met |
| Standard-cell power | at most 27.23 mW (goal) | 26.879 mW | 26.418 mW | sign-off | met |
| Static IR drop | at most 2.5% per rail, 2.0% (goal) | VDD 1.57%, VSS 1.68% | 1.58%, 1.71% | sign-off | met |
| Throughput | 4 samples per cycle per branch | 4 | 4 | sign-off (bench) | met |
| Latency, zero alignment | at most 26 cycles | 19 | 19 | sign-off (bench) | met |
| PEAK_SEEN | set at edge n + 13, sticky, set wins | bench, collision top, 25 mutants caught and 5 proved by miters | metal fix, 4 mutants by reasoning | sign-off (bench), mutants, miters | met |
| Clock insertion, mean over the registers | at most 370 / 280 / 230 ps at SS / TT / FF | 349.1 / 252.4 / 198.2 ps | 353.1 ps at SS | clock report | met |
| Skew over the registers | at most 80 / 60 / 50 ps at SS / TT / FF | 86.1 / 66.1 / 54.8 ps, 35.8 ps at SS without the spare flops | 48.6 ps at SS | clock report | open |
| Port registers around their mean | at most 20 / 15 / 15 ps at SS / TT / FF | 18.0 / 11.8 / 9.2 ps | 21.6 ps at SS | clock report | met |
| Port registers' mean arrival, the parent's balance | within 5 ps of release 3.2's | 350.3 ps (SS), 199.2 ps (FF) | 349.1 ps, 199.0 ps | interface table | met |
| Clock cells of the spare gates | fewer than 17 | 9 | 17 | clock report | met |
| Clock tree stability | every figure within 5 ps when rebuilt | fails: main tables' SRAM advance at FF moves +14.0 to +20.0 ps, every other figure within 4.8 ps (run 4.0-M); the designed top passes (run 4.0-S) but costs 0.59 mW | none | clock stability rule | open |
| Flops behind clock gates | at least 85% | 96.89% (96.87% without the spare flops) | 96.88% | gating check | met |
| SLVT share | at most 25% of cells | 3.57% | 5.11% | Vt check | met |
| Utilization at the floorplan | 54% +/- 1 over the L, spares counted | 54.98% (54.69% without) | 54.93% | floorplan check | met |
| Spares | release 3.1's rules of count, place, kinds, Vt and tracks | 44 groups, 616 cells, 58.38 um2 | 42 groups, 20 cells used | floorplan check | met |
| Fix-site reserve | 40 ps at SS for one spare level | 158 of 165 groups, worst +18.8 ps | 153 of 158, worst +37.5 ps | fix-site table | open |
| Table channel mouths | no full GCell in global route | none on any layer | M6 at 107 to 110% | channel mouth check | met |
| Chain ends | at a register beside each `scan_out` pin | every chain, no spare flop | up to 62 um, one spare flop | scan check, floorplan check | met |
| Standard cells | about 48,000 (estimate) | 42,885 and 616 spare cells | 42,886 and 588 spare cells | final DEF | below the estimate |
| Outline, pins, macros | frozen L, 204.768 x 127.980 um box, NE notch a quarter of the box | unchanged | unchanged | sign-off, floorplan check | met |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | same | floorplan check | met |
| DRC and LVS | clean | pass | pass | sign-off | met |

The drop holds under the feed rule of the integration notes (section Power).
The clock report times the final layout on the flow's own extraction, and the
interface table on sign-off's, which the hand-off views carry (integration
notes, section Clock and reset).

## Closed and open

The sign-off command gives SIGNOFF PASS on release 4.0's layout: it passed
run 4.0-L once `make record` had written its figures, and the release run
gave SIGNOFF PASS again on the same layout (release notes, section Release
4.0).
Three of the project's own targets are missed, so release 4.0 is not signed
off in full.
Each stands open as a row of `signoff/pending` under its key, and `make
signoff` counts its step open (release notes, section Open items of release
4.0):

- `fix-site-reserve`: seven fix-site groups hold less than the 40 ps reserve,
  the worst the peaking amplitude line's flags one edge ahead at +18.8 ps
- `spare-clock-skew`: the latest spare flop arrives 58 ps after the
  registers' mean, which puts the skew over the registers over its target at
  every corner, while the design's own registers meet it
- `clock-top`: the tree builder's own tree, which release 4.0 ships, fails
  the clock stability rule on the main tables' SRAM clock advance at FF
  (+14.0 to +20.0 ps, run 4.0-M), and the designed clock top, which passes
  it, draws 0.59 mW more and breaks the full-load goal

Everything else in the table above is closed.

## Build and sign-off

| Command | What it does |
|---|---|
| `make ci` | The test command: function and simulations, miters, proofs and layout, in four lanes side by side (26 steps in 6 min 1 s on an idle machine, commit 89eef3b) |
| `make signoff` | Builds release 4.0's layout from a clean checkout, runs sign-off and every project check on the final layout, and counts a check open only where `signoff/pending` holds a row for each target it missed (SIGNOFF PASS and "13 passed, 0 failed, 3 open" in 21 min 9 s, run 4.0-N) |
| `signoff run signoff/okabena_dtx.toml --release` | The release run, after `make signoff` in the same work tree |
| `make views` | The hand-off views, read back against sign-off |

Every release is rebuilt from its own commit with its own locked files, and
its hand-off made after the rebuild, with the commands of the
[release notes](doc/release.rst) (section Rebuild and hand-off), which also
list the other make targets (section Make targets).
`build/` is a working folder and is never committed.

## Tools

The project needs the sign-off command `signoff`, and only its SIGNOFF PASS
signs the block off.
Synthesis, place and route, simulation and equivalence checking run on the
tools listed with their versions in [tools/](tools/README.rst), and open tools
do the rest (release notes, section Make targets).

## Documents and folders

| Folder | Content |
|---|---|
| `doc/` | The specification, the interface, the integration notes, the release notes and the design review |
| `runs/` | Records of the runs that decided something, and every run in [runs/index.rst](runs/index.rst) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the SRAM and of two kit cells |
| `tb/` | Reference model, testbench and the model's self-check, the locked copies |
| `constraints/` | Functional and scan-shift SDC |
| `flow/` | Floorplan, grid, placement, scan, clock, routing, ECO and view scripts |
| `tools/` | Tool-specific make include, synthesis script and hooks |
| `scripts/` | The project's own checks |
| `tests/` | Testbenches, miters and proof scripts of the checks, with the project's own test inputs in `tests/cases/` ([tests/README.rst](tests/README.rst)) |
| `signoff/` | Sign-off configuration, locked limits, open items |
