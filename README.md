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

Every cell of the final layout of run 3.1-F, whose cells and places release
3.2 keeps, is filled in the colour of its unit: the eight tables (pale yellow)
along the south edge, the amplitude lines and output registers (red) in the
east column and above the main pairs, the
phase lines and sums (orange), the CORDIC lanes (blue) in the northwest arm,
the split and interpolators (green), ingress, configuration, NCO and egress
(purple), and other logic and buffers (grey), with the 42 spare groups as
cyan marks and the northeast notch empty (`make picture`).

## Targets and results

Release 3.2 is revision 3 of the function, which adds ERROR bit 6 (PEAK_SEEN)
and reads revision 3 in ID, made in metal only on release 3.1's final layout:
20 of its 588 spare cells are rewired, and its cells, their places and its fill
are exactly release 3.1's (the specification, section Metal-only fix).
Release 3.1 is release 3.0, the 1474.56 MHz speed grade of revision 2, with
spare cells in its base layers.
Release 3.2's figures come from run 3.2-C and release 3.1's from run 3.1-F
(release notes, sections Targets of release 3.2 and 3.1), where sign-off is
sign-off's report of the run and the other sources are the project's own
checks.

| Target | Limit or goal | Release 3.2 | Release 3.1 | Source | Verdict |
|---|---|---|---|---|---|
| Clock, func mode | 678.16 ps at SS, 0.63 V, 100 C | setup +10.0 ps (SS), hold +5.7 ps (FF) | +10.0 ps, +5.7 ps | sign-off | met |
| New paths of the fix | setup at SS, hold at FF with 8 ps | setup +40.9 ps, hold +42.3 ps | none | timer on sign-off's extraction | met |
| Scan shift mode | 10 ns | worst check +277.9 ps (SS, `rst_n` recovery), hold +5.7 ps (FF) | +275.5 ps, +5.7 ps | sign-off | met |
| Power, full load | at most 27.5 mW (goal) | 26.686 mW | 26.685 mW | power check | met |
| Back-off power | at most 79.0% (goal), 80% of full load | 78.93% | 78.93% (21.061 mW) | power check | met |
| Idle power | at most 15% of full load | 11.2% (2.985 mW) | 11.2% (2.984 mW) | power check | met |
| Standard-cell power | at most 27.23 mW (goal) | 26.418 mW | 26.416 mW | sign-off | met |
| Static IR drop | at most 2.5% per rail; 2.0% (goal) | VDD 1.58%, VSS 1.71% | 1.58%, 1.71% | sign-off | met, under the feed rule of the integration notes |
| Throughput | 4 samples per cycle per branch | 4 | 4 | sign-off (bench) | met |
| Latency, zero alignment | at most 26 cycles | 19 | 19 | sign-off (bench) | met |
| PEAK_SEEN | set at edge n + 13 by a peak-active sample of edge n, sticky, set wins | bench and collision test pass; 19 of 23 mutants caught, 4 named equivalent | none | sign-off (bench), mutants | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | pass | pass | sign-off (sdc, slack) | met |
| Port registers around the mean clock arrival | within 30 ps | 21.6 ps at SS, 14.0 ps at FF | 21.5 ps, 14.0 ps | clock report | met |
| Flops behind clock gates | at least 85% | 96.88% (96.86% without the spare flops) | 96.88% (96.86%) | gating check | met |
| SLVT share | at most 25% of cells | 5.11% | 5.11% | Vt check | met |
| Base layers | cells, places and fill of release 3.1 | 0 changes, 0 cells added, removed, resized or moved | base | sign-off (frozen) | met |
| Rerouted nets | at most 40 (goal) | 37, on M2 to M5; M7 to M9 and the grid unchanged | none | sign-off (frozen), wiring comparison | met |
| Spares | fix on spares alone | 20 used in groups 11, 20 and 21, 39 of 42 groups whole | 42 groups, 21 spare gates, 55.72 um2 | floorplan check | met |
| Utilization at the floorplan | 54% +/- 1 over the L, spares counted | 54.93% | 54.93% (54.65% without the spares) | floorplan check | met |
| Fix-site reserve | 40 ps at SS for one spare level | as release 3.1 | 153 of 158 groups; 5 at +37.5 to +37.9 ps, long even at LVT | fix-site table | 5 named in the specification |
| Standard cells | about 48,000 (estimate) | 42,886 and 588 spare cells in the final layout | 38,078 synthesized, 42,886 and 588 spare cells | sign-off, final DEF | below the estimate |
| Outline, pins, macros | frozen L, 204.768 x 127.980 um box, NE notch a quarter of the box | unchanged | unchanged | sign-off (frozen), floorplan check | met |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | same | floorplan check | met |
| DRC and LVS | clean | pass | pass | sign-off | met |

## Releases

| Release | Commit | Clock |
|---|---|---|
| 3.2, revision 3 by a metal-only fix | 06727e2 | 1474.56 MHz |
| 3.1, spare cells | 328e707 | 1474.56 MHz |
| 3.0, speed grade | 2a41620 | 1474.56 MHz |
| 2.0, power recovery | de4c903 | 1228.8 MHz |
| 1.1, clip monitor by ECO | 3ba6f1f | 1228.8 MHz |
| 1.0 | 0b1a9f5 | 1228.8 MHz |

Each release is rebuilt from its own commit on a clean checkout, and its
hand-off made after the rebuild, with the commands of the
[release notes](doc/release.rst) (section Rebuild and hand-off).

## Build and test

| Command | What it does |
|---|---|
| `make ci` | The test command: bench (with the clip run), mutants, coverage, model self-check, pin checks, the cycle-match testbench, the miters of release 2.0 and their mutants, flow through global placement with the spare groups, early sign-off, equivalence, the floorplan check, the spare checks' self-test, and revision 3's patched bench and mutants |
| `make signoff` | Builds release 3.1's layout from a clean checkout, makes release 3.2's metal-only fix on it, and runs release 3.2's sign-off and every project check on the fixed layout |

The other targets are listed in the release notes (section Make targets).
`build/` is a working folder and is never committed.

## State

Release 3.2 is closed at run 3.2-C with SIGNOFF PASS, the base layers frozen
against release 3.1's final DEF, and every project check on the fixed layout
passing; its release run on a clean clone of commit 06727e2 rebuilt release
3.1's layout and the same fixed layout, and passed `make signoff` and
`signoff run --release`.
Open, and not hidden by any figure above (release notes, section Open items
of release 3.2):

- five fix-site groups of the base hold 37.5 to 37.9 ps where the reserve asks
  40 ps; the fix used none of them
- the back-off goal holds with 0.07 points and the setup margin is 10 ps
- the spare gates keep 17 clock buffers of their own (0.114 mW), and the table
  channels' M6 mouths run at 107 to 110% in global route; both wait for the
  next base layout
- the clock reaches the port registers 46 ps later than in release 3.0,
  through one more buffer at the root of the tree, so a parent balanced to
  release 3.0 balances its clock again
- the worst functional scan-out path, from an unused spare flop that carries
  no data in function, reads +0.2 ps in the hand-off's interface table and
  -10.6 ps in the views' read-back at SS
- a clear cannot meet a set of PEAK_SEEN through the ports, so the set's
  priority is shown by a test top that forces the transmit-off window, not by
  the bench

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
