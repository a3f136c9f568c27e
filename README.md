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

Every cell of the final layout of run 4.0-L is filled in the colour of its
unit: the eight tables (pale yellow) along the south edge, the amplitude lines
and output registers (red) in the east column and above the main pairs, the
phase lines and sums (orange), the CORDIC lanes (blue) in the northwest arm,
the split and interpolators (green), ingress, configuration, NCO and egress
(purple), and other logic and buffers (grey), with the 44 spare groups
as cyan marks and the northeast notch empty (`make picture`).

## Targets and results

Release 4.0 is revision 3 of the function, which reads PEAK_SEEN in ERROR bit
6 and revision 3 in ID, written in the RTL and laid out as a new base, cycle
for cycle with release 3.2 at the ports, with spare cells in its base layers
and none of them used.
Release 3.2 made revision 3 in metal only on release 3.1's layout.
Release 4.0's figures come from run 4.0-L and release 3.2's from run 3.2-C
(release notes, sections Targets of release 4.0 and 3.2), where sign-off is
sign-off's report of the run and the other sources are the project's own
checks.

| Target | Limit or goal | Release 4.0 | Release 3.2 | Source | Verdict |
|---|---|---|---|---|---|
| Clock, func mode | 678.16 ps at SS, 0.63 V, 100 C | setup +10.0 ps (SS), hold +5.5 ps (FF) | +10.0 ps, +5.7 ps | sign-off | met |
| Scan shift mode | 10 ns | worst check +280.8 ps (SS, `rst_n` recovery), hold +5.5 ps (FF) | +277.9 ps, +5.7 ps | sign-off | met |
| Port paths | 10 ps at SS, scan ports in func included | +20.3 ps (`scan_in[10]`), outputs +52.5 ps | +0.2 ps (`scan_out[8]`, interface table) | sign-off | met |
| Power, full load | at most 27.5 mW (goal) | 27.152 mW | 26.686 mW | power check | met |
| Back-off power | at most 79.0% (goal), 80% of full load | 78.7% | 78.93% | power check | met |
| Idle power | at most 15% of full load | 11.4% | 11.2% | power check | met |
| Standard-cell power | at most 27.23 mW (goal) | 26.879 mW | 26.418 mW | sign-off | met |
| Static IR drop | at most 2.5% per rail; 2.0% (goal) | VDD 1.57%, VSS 1.68% | 1.58%, 1.71% | sign-off | met, under the feed rule of the integration notes |
| Throughput | 4 samples per cycle per branch | 4 | 4 | sign-off (bench) | met |
| Latency, zero alignment | at most 26 cycles | 19 | 19 | sign-off (bench) | met |
| PEAK_SEEN | set at edge n + 13, sticky, set wins | bench, collision top, 25 mutants caught and 5 proved by miters | metal fix, 4 mutants by reasoning | sign-off (bench), mutants, miters | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | pass | pass | sign-off (sdc, slack) | met |
| Port registers' mean arrival | within 5 ps of 347.0 ps (SS) and 197.2 ps (FF) | 348.6 ps, 197.7 ps | 347.0 ps, 197.2 ps | clock report | met |
| Port registers around their mean | within 20 ps at SS (limit 30) | 18.0 ps | 21.6 ps | clock report | met |
| Skew over the registers | at most 80 ps at SS, 50 ps at FF | 86.1 ps, 54.8 ps with the spare flops; 35.8 ps at SS without | 48.6 ps, 23.1 ps | clock report | open (spare flops) |
| Clock cells of the spare gates | fewer than 17 | 9 | 17 | clock report | met |
| Clock tree stability | every region within 5 ps when rebuilt | builder's tree; the designed top passes (run 4.0-S) and costs 0.59 mW | none | clock stability rule | open |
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

## Releases

| Release | Commit | Clock |
|---|---|---|
| 4.0, revision 3 in a new base | 95f03d4 | 1474.56 MHz |
| 3.2, revision 3 by a metal-only fix | 06727e2 | 1474.56 MHz |
| 3.1, spare cells | 328e707 | 1474.56 MHz |
| 3.0, speed grade | 2a41620 | 1474.56 MHz |
| 2.0, power recovery | de4c903 | 1228.8 MHz |
| 1.1, clip monitor by ECO | 3ba6f1f | 1228.8 MHz |
| 1.0 | 0b1a9f5 | 1228.8 MHz |

Each release is rebuilt from its own commit on a clean checkout, with its own
locked files beside it, and its hand-off made after the rebuild, with the
commands of the [release notes](doc/release.rst) (section Rebuild and
hand-off).

## Build and test

| Command | What it does |
|---|---|
| `make ci` | The test command: bench (with the clip run), mutants, coverage, model self-check, pin checks, the cycle-match testbench against release 3.2's top, the miters of releases 2.0 and 4.0 and their mutants, the PEAK_SEEN collision top, mutants and gate proofs, flow through global placement with the spare groups, early sign-off, equivalence, the floorplan check and the spare checks' self-test |
| `make signoff` | Builds release 4.0's layout from a clean checkout and runs its sign-off and every project check on the final layout |

The other targets are listed in the release notes (section Make targets).
`build/` is a working folder and is never committed.

## State

Release 4.0 is signed off at run 4.0-L, with every sign-off check passing
(SIGNOFF PASS with the record) and every project check on the final layout
passing; its release run on a clean clone of the release commit is recorded
in the commit "Release 4.0 run record" and in the run record Sign-off.
Open, and not hidden by any figure above (release notes, section Open items
of release 4.0, and `signoff/pending`):

- seven fix-site groups hold less than the 40 ps reserve, the worst the
  peaking amplitude line's flags one edge ahead at +18.8 ps, where release 3.1
  had five at +37.5 to +37.9 ps
- the designed clock top passes its stability rule but draws 0.59 mW more than
  the tree builder's own tree and breaks the full-load goal, so release 4.0
  builds the builder's tree and holds only the port registers' mean arrival
  with a chain at the clock pin
- the latest spare flop arrives 58 ps after the registers' mean, which puts
  the skew with the spare flops at 86.1 ps at SS against 80
- the back-off goal holds with 0.3 points and full load with 0.35 mW

## Tools

The project's sign-off is the `signoff` command, and only its SIGNOFF PASS
signs the block off.
Synthesis, place and route, simulation and equivalence checking run on the
tools in [tools/](tools/README.rst), and open tools do the rest (release
notes, section Make targets).

## Documents and folders

| Folder | Content |
|---|---|
| `doc/` | The specification, the interface, the integration notes, the release notes and the design review |
| `runs/` | Records of the runs that decided something, and every run in [runs/index.rst](runs/index.rst) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the SRAM and of two kit cells |
| `tb/` | Reference model, testbench and the model's self-check |
| `constraints/` | Functional and scan-shift SDC |
| `flow/` | Floorplan, grid, placement, scan, clock, routing, ECO and view scripts |
| `tools/` | Tool-specific make include, synthesis script and hooks |
| `scripts/` | The project's own checks |
| `tests/` | Harnesses of the checks, the notch test top |
| `signoff/` | Sign-off configuration, locked limits, open items |
