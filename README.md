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

Every cell of release 4.2's final layout is filled in the colour of its unit:
the eight tables (pale yellow) along the south edge, the amplitude lines and
output registers (red) in the east column and above the main pairs, the phase
lines and sums (orange), the CORDIC lanes (blue) in the northwest arm, the
split and interpolators (green), ingress, configuration, NCO and egress
(purple), and other logic and buffers (grey), with the 42 spare
groups as cyan marks and the northeast notch empty (`make picture`).

## Targets and results

Release 4.2 is commit b1f8ace, release 4.1's layout with the assertion of
`rst_n` timed to every register and output behind the reset synchronizer and
mended in the ECO, which puts the 15 cells of those paths on SLVT, and with
timing views that carry the arc from `rst_n` to `st_valid`.
Function, outline, pins, SRAM placement, modes, locked limits and the routed
layout before the ECO are release 4.1's.
Its figures come from run 4.2-D, which its release run reproduced on a clean
clone with the same final layout.
Release 4.1 is commit 7c3a901, and its figures come from run 4.1-L, which its
release run reproduced on a clean clone with the same final layout; its
reset assertion figure comes from run 4.1-N, which rebuilt that layout.
Sign-off is sign-off's report of the run, the interface table is the hand-off
table of the integration notes, and the other sources are the project's own
checks.
The verdicts are release 4.2's.

| Target | Limit or goal | Release 4.2 | Release 4.1 | Source | Verdict |
|---|---|---|---|---|---|
| Clock, func mode | 678.16 ps at SS, 0.63 V, 100 C | setup +10.1 ps (SS), hold +7.1 ps (FF) | setup +10.1 ps (SS), hold +7.1 ps (FF) | sign-off | met |
| Scan shift mode | 10 ns | worst check +276.6 ps (SS) | worst check +276.6 ps (SS) | sign-off | met |
| Port paths | 10 ps at SS, scan ports in func included | +13.4 ps (`scan_in[13]`), outputs +90.1 ps (`scan_out[8]`) | +13.4 ps (`scan_in[13]`), outputs +90.1 ps (`scan_out[8]`) | sign-off | met |
| Port budgets | 370 ps in, 410 ps status, 330 ps codes | pass | pass | sign-off | met |
| Reset assertion | every register and output behind the synchronizer within the bound on `rst_n`, both modes at SS, TT and FF | worst +26.8 ps (SS, `ingress.idle_count[1]`) | -44.5 ps there, not timed at release (run 4.1-N) | reset assertion check | met |
| Power, full load | at most 27.5 mW (goal) | 26.868 mW | 26.868 mW | power check | met |
| Back-off power | at most 79.0% (goal), 80% of full load | 78.43% | 78.42% | power check | met |
| Idle power | at most 15% of full load | 11.3% | 11.3% | power check | met |
| Standard-cell power | at most 27.23 mW (goal) | 26.602 mW | 26.602 mW | sign-off | met |
| Static IR drop | at most 2.5% per rail, 2.0% (goal) | VDD 1.24%, VSS 1.39% | VDD 1.24%, VSS 1.39% | sign-off | met |
| Throughput | 4 samples per cycle per branch | 4 | 4 | sign-off (bench) | met |
| Latency, zero alignment | at most 26 cycles | 19 | 19 | sign-off (bench) | met |
| PEAK_SEEN | set at edge n + 13, sticky, set wins | bench, collision top, mutants and miters | bench, collision top, mutants and miters | sign-off (bench), mutants, miters | met |
| Clock insertion, mean over the registers | at most 370 / 280 / 230 ps at SS / TT / FF | 347.6 / 251.5 / 197.4 ps | 347.6 / 251.5 / 197.4 ps | clock report | met |
| Skew over the registers | at most 80 / 60 / 50 ps at SS / TT / FF | 68.3 / 56.1 / 49.2 ps | 68.3 / 56.1 / 49.2 ps | clock report | met |
| Port registers around their mean | at most 20 / 15 / 15 ps at SS / TT / FF | 9.0 / 8.8 / 8.9 ps | 9.0 / 8.8 / 8.9 ps | clock report | met |
| Port registers' mean arrival, the parent's balance | within 5 ps of release 3.2's | 348.0 ps (SS), 198.1 ps (FF) | 348.0 ps (SS), 198.1 ps (FF) | interface table | met |
| SRAM clock advance | at least 20 ps at FF | 36.1 to 39.1 ps at FF | 36.1 to 39.1 ps at FF | clock report | met |
| Clock cells of the spare gates | fewer than 17 | 8 | 8 | clock report | met |
| Clock tree stability | every figure within 5 ps when rebuilt | fails, 60 faults, the largest -29.6 ps at SS (a main SRAM clock pin without the spares) | fails, 60 faults, the largest -29.6 ps at SS (a main SRAM clock pin without the spares) | clock stability rule | open |
| Flops behind clock gates | at least 85% | 96.89% (96.87% without the spare flops) | 96.89% (96.87% without the spare flops) | gating check | met |
| SLVT share | at most 25% of cells | 6.60% | 6.56% | Vt check | met |
| Utilization at the floorplan | 54% +/- 1 over the L, spares counted | 54.98% (54.69% without) | 54.98% (54.69% without) | floorplan check | met |
| Spares | release 3.1's rules of count, place, kinds, Vt and tracks | 42 groups, 588 cells, 55.72 um2 | 42 groups, 588 cells, 55.72 um2 | floorplan check | met |
| Fix-site reserve | 40 ps at SS for one spare level | 0 of 164 groups short, worst +51.1 ps | 0 of 164 groups short, worst +51.1 ps | fix-site table | met |
| Table channel mouths | no full GCell in global route | one full GCell, M5 in the second channel's mouth | one full GCell, M5 in the second channel's mouth | channel mouth check | open |
| Chain ends | at a register beside each `scan_out` pin | every chain, no spare flop | every chain, no spare flop | scan check, floorplan check | met |
| Standard cells | about 48,000 (estimate) | 42,645 and 588 spare cells | 42,645 and 588 spare cells | final DEF | below the estimate |
| Outline, pins, macros | frozen L, 204.768 x 127.980 um box, NE notch a quarter of the box | unchanged | unchanged | sign-off, floorplan check | met |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | signals M2 to M7, supply pins on M9 | floorplan check | met |
| DRC and LVS | clean | pass | pass | sign-off | met |

The drop holds under the feed rule of the integration notes (section Power).
The clock report times the final layout on the flow's own extraction, and the
interface table on sign-off's, which the hand-off views carry (integration
notes, section Clock and reset).

## Closed and open

Sign-off gives SIGNOFF PASS on release 4.2's layout, and `make signoff` ends
with "signoff: 15 passed, 0 failed, 2 open" (runs 4.2-D and 4.2-E).
Release 4.2 adds the reset assertion check to `make signoff` and closes the
miss that it found on release 4.1's layout (release notes, section Release
4.2).
Two of the project's own targets are missed, so release 4.2 is not signed off
in full.
Each stands open as a row of `signoff/pending`, and `make signoff` counts its
step open:

- `clock-top`: the tree builder sets each table group gate at another level in
  each build, and its insertion moves with the spare cells, so the SRAM clocks
  hung from the group drivers move against their registers and the tree fails
  the clock stability rule
- `channel-mouths`: one GCell of the second table channel's mouth is full on
  M5 in global route, where M5 now carries straps every 5.4 um to hold the
  drop in the channels under its goal

Everything else in the table above is closed.

## Build and sign-off

| Command | What it does |
|---|---|
| `make ci` | The test command: function and simulations, miters, proofs and layout, in four lanes side by side (30 steps in 18 min 19 s on an idle machine, commit 5ffaa8f) |
| `make signoff` | Builds the layout of main from a clean checkout, runs sign-off and every project check on the final layout, and counts a check open only where `signoff/pending` holds a row for each target it missed ("signoff: 15 passed, 0 failed, 2 open" in 32 min 18 s on a clean clone, run 4.2-E) |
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
