Okabena-DTX releases
====================

Rebuild and hand-off
--------------------

Each release is rebuilt from its own commit with the commands it was released
with, on a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Release
     - Clock
     - Commit
     - Rebuild
   * - 4.0, revision 3 in a new base
     - 1474.56 MHz
     - 95f03d4
     - ``make signoff && signoff run signoff/okabena_dtx.toml --release --out build/signoff_release``
   * - 3.2, revision 3 by a metal-only fix
     - 1474.56 MHz
     - 06727e2
     - ``git checkout 06727e2 && make signoff && signoff run signoff/okabena_dtx_r32.toml --release --out build/r32/signoff_release``
   * - 3.1, spare cells
     - 1474.56 MHz
     - 328e707
     - ``git checkout 328e707 && make signoff && signoff run signoff/okabena_dtx.toml --release --out build/signoff_release``
   * - 3.0, speed grade
     - 1474.56 MHz
     - 2a41620
     - ``git checkout 2a41620 && make signoff && signoff run signoff/okabena_dtx.toml --release``
   * - 2.0, power recovery
     - 1228.8 MHz
     - de4c903
     - ``git checkout de4c903 && make signoff && signoff run signoff/okabena_dtx.toml --release``
   * - 1.1, clip monitor by ECO
     - 1228.8 MHz
     - 3ba6f1f
     - ``git checkout 3ba6f1f && make signoff && signoff run signoff/okabena_dtx_eco.toml --release``
   * - 1.0
     - 1228.8 MHz
     - 0b1a9f5
     - ``git checkout 0b1a9f5 && make signoff && signoff run signoff/okabena_dtx.toml --release``

A release's hand-off, the views and the tables for the parent, is made after
the rebuild in the same work tree, on the layout and sign-off runs that the
rebuild leaves in ``build/``, from the commit and with the commands below:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Release
     - Commit
     - Hand-off
   * - 4.0
     - 95f03d4
     - ``make views && make views-selftest && make handoff-interface handoff-paths HANDOFF_REPORTS_RUN=release-4.0 && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_run/full/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-power HANDOFF_REPORTS_RUN=release-4.0 HANDOFF_REPORTS_POWER=build/checks/power/handoff``
   * - 3.2
     - the commit whose message begins "Release 3.2 run record"
     - ``make r32-views R32_VIEWS_SPEF_DIR=build/r32/signoff_release/parasitics && make r32-handoff-reports HANDOFF_REPORTS_RUN=release-3.2``
   * - 3.1
     - 328e707
     - ``make views && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_release/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-reports HANDOFF_REPORTS_RUN=release-3.1 HANDOFF_REPORTS_SPEF_DIR=build/signoff_release/parasitics HANDOFF_REPORTS_SIGNOFF=build/signoff_release/report.json HANDOFF_REPORTS_POWER=build/checks/power/handoff``
   * - 3.0
     - b79dac9
     - ``git checkout b79dac9 && make views && make check-power POWER_NETLIST=build/pnr/7_eco.v POWER_DEF= POWER_SPEF=build/signoff_release/parasitics/TT.spef POWER_DIR=build/checks/power/handoff && make handoff-reports HANDOFF_REPORTS_RUN=release-3.0 HANDOFF_REPORTS_SPEF_DIR=build/signoff_release/parasitics HANDOFF_REPORTS_SIGNOFF=build/signoff_release/report.json HANDOFF_REPORTS_POWER=build/checks/power/handoff``
   * - 2.0
     - de4c903
     - ``make views handoff-reports HANDOFF_REPORTS_RUN=2.0-R``
   * - 1.1
     - 3ba6f1f
     - ``make eco-views eco-handoff-reports HANDOFF_REPORTS_RUN=eco-1``
   * - 1.0
     - 0b1a9f5
     - ``make views handoff-reports HANDOFF_REPORTS_RUN=release-1.0``

Release 3.0's hand-off comes from b79dac9 rather than its release commit,
because its tables were made with the scripts of b79dac9, which time the final
layout on the release run's own sign-off extraction where those of 2a41620
read the router's, and b79dac9 changes no file that builds the layout or the
views.

Sign-off's lock check compares the bench, the model, the model's self-check
and the limits with the locked copies beside the checkout, and the lock moved
to revision 3 with release 4.0.
A rebuild of an earlier release therefore puts that release's own locked files
in the lock beside its checkout, copied from its commit, which the table gives
by sha256 (bench ``tb/okabena_dtx_tb.sv``, model ``tb/dtx_model.sv``,
self-check ``tb/model_selfcheck_tb.sv`` and limits
``signoff/okabena_dtx.limits.toml``).
Release 3.2's bench of record is revision 3 applied to a copy by its patch set,
and its lock is release 3.1's.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Releases
     - Bench
     - Model
     - Model self-check
     - Limits
   * - 4.0
     - 872b2f9108734c8b4cb2b1461b801588ae79d3cf9a8a14572a2974ff68fcf609
     - a97ee8d1e7a22268ceca2d8d9d7202e8505f2708171c6da7b07cc2a8bd496c37
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - bc672763f91744ea90d50c6a2e1313de14d51206d68e2db73fd8cbfd26311afe
   * - 3.0, 3.1, 3.2
     - 653762acc19780e0fa3718771f6e73df1b13bf3fddda5c20f3b56cab6c7b9192
     - ffb7f30f3c7fb50626f09df2c7b64c66789f09a58098e6d0031b99560d19c8b0
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - bc672763f91744ea90d50c6a2e1313de14d51206d68e2db73fd8cbfd26311afe
   * - 2.0
     - 653762acc19780e0fa3718771f6e73df1b13bf3fddda5c20f3b56cab6c7b9192
     - ffb7f30f3c7fb50626f09df2c7b64c66789f09a58098e6d0031b99560d19c8b0
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - beac785cf1fb2ff16eb805a2cebbe7cae913c95549fbb2e9ba78270b8b36615e
   * - 1.0, 1.1
     - 8588e432af0f5fe3ab9fb9d68daf277955dddae366a753aee8366740bbe0808d
     - 1ffa2a1c59ef299545fac201eec99ce761ff69e813a000be6a6fa9cfcf9ebbaf
     - a5e4e6831bda33eaf77dcbd7189eff4e40bf98a91bfb470719bd66f23c396552
     - beac785cf1fb2ff16eb805a2cebbe7cae913c95549fbb2e9ba78270b8b36615e

For release 3.2, a clean clone of 06727e2 with release 3.1's files in its lock
passes ``signoff lock`` (4 of 4 files), and with release 4.0's lock it fails on
the bench and the model.

Since release 1.1, main carries the clip monitor in the RTL, the model and the
bench, and the ECO's patches, script and configuration are left in 3ba6f1f.
The ``make`` targets named in the sections below are those of each release's
commit.

Make targets
------------

Beside ``make ci``, the test command, and ``make signoff``, which builds
release 4.0's layout from a clean checkout and runs its sign-off and every
project check on the final layout, main (release 4.0) has these targets:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - What it does
   * - ``make views``
     - Hand-off views in ``build/handoff``: GDS, abstract LEF, netlist, one SPEF from sign-off's extraction (the kit has one RC corner), and Liberty and SDC per corner, read back and checked; prints sign-off's, the interface table's and the read-back's slack of every port and fails on a difference over 2 ps
   * - ``make views-selftest``
     - Shows the views check failing on copies of the views with one fault each
   * - ``make handoff-reports``
     - Interface timing, worst paths and power for the parent, as run records
   * - ``make picture``
     - The README's picture, from the final DEF
   * - ``make stage-budget``
     - Failing endpoints by unit and slack bin, and the worst path of every endpoint group split into clock-to-output, logic, check and skew
   * - ``make slack-correlation``
     - Slack of the final layout on the flow's extraction against sign-off's, for each mode and corner
   * - ``make place``, ``make final``, ``make eco``
     - Flow stages, each redone only when the content of its inputs changes; the ECO holds the threshold recovery
   * - ``make spare-check-selftest``
     - Shows the spare checks failing on copies of a layout with one fault each
   * - ``make check-spares-final``
     - The spare checks and the free tracks beside each group on the final layout
   * - ``make fix-sites``, ``make spare-reserve``
     - Slack of the fix sites against the 40 ps reserve, the ports against sign-off's reference register, and the timing of one spare level that derives it
   * - ``make spare-report``
     - Each spare group's place, nearest registers, free tracks and nearby slack
   * - ``make check-channel-mouths``
     - Fails if any GCell over the tables beside a table channel is full on any layer in the route stage's last global route
   * - ``make clock-stability``
     - Builds the clock tree again on the same placement without the spare cells and with leaves of 20 sinks, and fails if a region's mean, the port registers' mean or window or an SRAM clock advance at FF moves by more than 5 ps
   * - ``make miter-config-r32``, ``make miter-align-r32``
     - Miters of the configuration unit and the alignment lines against release 3.2's units, with their mutants
   * - ``make peak-collision``, ``make peak-mutants``, ``make peak-gate-proofs``
     - The collision top of PEAK_SEEN, the mutants of its logic through the bench and the collision top, and the miters of the gate mutants that no run can see
   * - ``make record``
     - Writes sign-off's figures of record into ``runs/signoff.csv``

The synthesis tool, the router, the simulator and the equivalence checker are
listed with their versions and steps in Tools, the notes in ``tools/``, and
open tools do the rest.
OpenROAD draws the pictures and reads the views, SymbiYosys with Yices proves
the miters of release 2.0 (the equivalence checker matches registers and
refused the re-pipelined units), Yosys builds simulation cell models and port
lists, Verilator runs the bench inside sign-off, and Python 3 with NumPy runs
the project's own checks and picks the spare sites.
The ASAP7 platform is read in place from ``$FLOW_HOME/platforms/asap7``.

Release 4.0
-----------

Release 4.0 is the next full-layer base: revision 3 of the function written in
the RTL, laid out again at 1474.56 MHz in the frozen outline with the same
pins, SRAM placement, modes and locked limits, and cycle for cycle with
release 3.2 at the ports.
ERROR bit 6 (PEAK_SEEN) and ID revision 3 behave exactly as in release 3.2
(the interface, section Peak monitor), and the register interface does not
change.
Spare cells are again in the base layers, and none is used.
A parent built on release 3.2 takes release 4.0 with new views and the same
clock arrival at the port registers.

What changed, and why:

- Revision 3 is ordinary logic of the configuration unit. The lock moved to
  release 3.2's revision 3 bench and model, release 3.2's patch set and fix
  stage left main, and the collision top, the PEAK_SEEN mutants with miter
  proofs of the five gate mutants that no run can observe, and the cycle-match
  testbench against release 3.2's top run in CI.
- The five fix-site groups that release 3.1 left short of the 40 ps reserve
  are mended at their cause: the peaking amplitude line's delay is decoded in
  registers of the configuration unit, loaded with the alignment registers,
  the one-term lines are decoded at the top, every line forms its near and far
  rows side by side, and the peaking lines' flags one edge ahead take their
  clock one buffer late. Miters prove both changed units equal to release
  3.2's (specification, section Fix-site reserve of release 4.0). Registers
  for all three lines had put the utilization at 55.10% (run 4.0-B).
- The clock tree is the builder's own tree from the ``clk`` pin, and a chain
  at the pin, chosen by timing at the clock tree stage, sets the port
  registers' mean arrival to release 3.2's at SS and FF. The spare gates take
  their clock after the build from nearby ungated branches, so their flops
  see the clock near the registers' mean and fewer clock cells serve them
  alone. The designed top (a fixed trunk to five region heads, with chains
  trimmed by timing) held every stability figure within 5 ps but drew 0.6 mW
  more at full load and broke the 27.5 mW goal (run record Clock top, section
  Power); it stays in the flow for the next base.
- The table pairs' pin-side logic is held in its channel and the read capture
  registers a quarter to half way up, so the channel mouths keep a free track
  on every layer in global route (run record Table channel mouths).
- Each scan chain ends on a flop beside its ``scan_out`` pin, and every port
  reading, the views' constraints, the interface table, the views' read-back
  and the fix-site table, takes sign-off's reference register and arrival
  convention.
- Synthesis and its activity run follow the content of their inputs.

Targets of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

Figures of run 4.0-L, ``make signoff`` on a clean clone of the commit before
the release commit (run record index), beside release 3.2's of run 3.2-C.
Sign-off passed every check but the record, whose figures ``make record`` then
wrote from the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 4.0
     - Release 3.2
   * - Setup at SS, hold at FF
     - +10.0 ps, +5.5 ps
     - +10.0 ps, +5.7 ps
   * - Worst port path at SS, func (sign-off)
     - +20.3 ps (``scan_in[10]``), outputs +52.5 ps
     - +0.2 ps in the interface table (``scan_out[8]``)
   * - Full load, back-off, idle
     - 27.152 mW, 78.7%, 11.4%
     - 26.686 mW, 78.93%, 11.2%
   * - Standard-cell power (sign-off)
     - 26.879 mW
     - 26.418 mW
   * - Drop, VDD and VSS
     - 1.57%, 1.68%
     - 1.58%, 1.71%
   * - Port registers' mean arrival, SS and FF (clock report)
     - 348.6 ps, 197.7 ps
     - 347.0 ps, 197.2 ps
   * - Port registers around their mean, SS
     - 18.0 ps
     - 21.6 ps
   * - Skew over the registers, SS (design registers alone)
     - 86.1 ps (35.8 ps)
     - 48.6 ps
   * - Clock cells serving spare gates alone
     - 9
     - 17 (0.114 mW)
   * - Gated flops, SLVT share
     - 96.89%, 3.57%
     - 96.88%, 5.11%
   * - Utilization at the floorplan with the spares
     - 54.98% (54.69% without)
     - 54.93%
   * - Spare groups
     - 44 groups, 616 cells, 58.38 um2, none used
     - 42 groups, 20 cells used
   * - Fix-site groups at 40 ps or more, SS
     - 158 of 165, worst +18.8 ps
     - 153 of 158, worst +37.5 ps
   * - Table channel mouths in global route
     - no full GCell on any layer
     - M6 at 107 to 110%
   * - Chain ends from their ``scan_out`` pins
     - within a few um, no spare flop
     - up to 62 um, chain 8 on a spare flop
   * - Standard cells
     - 42,885 and 616 spare cells
     - 42,886 and 588 spare cells

The SLVT share fell because the synthesized netlist of the frozen RTL took
fewer SLVT cells (3.76%) and the fix sites stay LVT.

Hand-off views of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is commit 95f03d4, whose message begins "Release 4.0:".
On a clean clone of it with an empty ``HOME`` and the locked files beside it,
``make signoff`` built run 4.0-L's final layout exactly (same DEF) with
SIGNOFF PASS, the lock and the record included, and its fourteen project
steps passing, in 20 min 6 s, and ``signoff run signoff/okabena_dtx.toml
--release`` gave SIGNOFF PASS (run release-4.0, run record Sign-off, section
Release 4.0).
``make ci`` passed its 24 steps in 21 min 10 s on a clean clone of 95f03d4
with an empty ``HOME``, with the release run sharing the machine.

``make views`` then wrote GDS, abstract, netlist, one SPEF, and per corner the
Liberty and SDC into ``build/handoff`` from the final layout and the release
run's extraction, read them back, and printed sign-off's, the interface
table's and the read-back's slack of every port: the three agree within
0.26 ps over 4,650 port checks.
``make views-selftest`` caught every faulty copy and passed the views
themselves (15 of 15 cases).
The interface timing, worst paths and power tables for the parent are the run
records Interface timing, Worst paths and Power of the top, made from run
release-4.0.
Release 3.2's figures beside them are those of its own tables, read on the
router's own reference register, so its port rows are not read the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS and hold at FF, func (ps)
     - Release 4.0
     - Release 3.2
   * - Baseband in (``bb_*``)
     - +36.4, +15.0
     - +54.4, +11.3
   * - Status out (``st_*``)
     - +81.8, +52.6
     - +49.5, +28.4
   * - Amplitude codes out (``am_*``)
     - +144.8, +40.2
     - +103.8, +24.8
   * - Phase codes out (``pm_*``)
     - +129.7, +43.7
     - +91.0, +26.1
   * - Scan out (``scan_out``)
     - +52.5, +56.7
     - +0.2, +29.1
   * - Scan in (``scan_in``), func
     - +20.3, +19.1
     - 
   * - Register to register
     - +10.0, +5.5
     - +10.0, +5.7
   * - Instance power, full load, with the SRAMs
     - 59.68 mW
     - 59.23 mW
   * - Instance power, back-off, with the SRAMs
     - 41.78 mW
     - 41.50 mW
The rows differ with the new layout and with the reading: every reading now
takes sign-off's reference register and its late arrival for an output's
setup, where release 3.2's table took the router's own pick and its early
arrival, and the inputs no longer take that early arrival.

Open items of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The rows of ``signoff/pending`` hold these, each with its figure:

- Fix-site reserve (step 2 of the plan). 7 of 165 groups hold less than
  40 ps at SS, against 5 of 158 in release 3.1. The worst are the peaking
  amplitude line's flags one edge ahead (+18.8 ps, with two hold buffers at
  their data pins behind their late clock, and +19.0 and +19.4 ps out of the
  ``peak_amp_near_wrap`` and ``peak_amp_beats`` registers to them), the
  interpolators' ``amp_14`` registers (+23.8 ps in the main tables, +30.1 ps
  in the peaking tables) and ``ingress.sample_ahead`` from ``bb_valid``
  (+36.5 ps). The decode taken out of the paths mended the groups out of
  the alignment registers (+45.0 to +188.8 ps, against +37.7 and +37.9 ps in
  release 3.1), but the row logic from ``write_row`` stayed long, and the late clock at the flags drew hold
  buffers onto the same data pins. Three changes were tried: registers for
  every line's decode, for the peaking amplitude line's alone, and the late
  clock. A metal fix at the short groups takes one NAND2xp5 level or none.
- Designed clock top (step 3). The designed top, a fixed trunk to five region
  heads with chains trimmed by timing, passed the stability rule (every
  figure within 4.9 ps, run 4.0-S) but drew 0.59 mW more at full load than
  the builder's tree and broke the 27.5 mW goal (run 4.0-F, 27.824 mW), with
  every variant tried 0.5 mW or more above the builder's tree (run record
  Clock top, section Power). Release 4.0 builds the builder's tree and holds
  the port registers' mean with the chain at the pin, which closes findings
  B1 and B5 and leaves B3 open: the builder's tree may still change its shape
  on a small change of its input, and only the port registers' mean is held
  against it.
- Spare flops' clock. The latest spare flop arrives 58 ps after the
  registers' mean, so the skew over all registers, the spare flops included,
  is 86.1 ps at SS and 54.8 ps at FF against the targets of 80 and 50 ps. The
  design's own registers span 35.8 ps at SS, and the spare flops carry no
  data until a metal fix uses them.

Noticed and left as they are:

- The back-off margin is 0.3 points (78.7% against 79.0%), and full load
  holds 0.35 mW under its goal.
- ``make ci`` took 21 min 10 s for its 24 steps with the release run sharing
  the machine, against the 20 minutes that CI is to stay under; it was not
  timed alone before the release.
- The stage estimate of the builder's tree reads 24.5 and 14.5 ps above the
  routed clock report at SS and FF; the chain at the pin takes those offsets
  from runs 4.0-A and 4.0-B, and run 4.0-L lands at +1.6 and +0.5 ps from the
  targets.
- The gate proofs of PEAK_SEEN assume the ingress protocol (``cfg_valid`` only
  in the cycle after ``cfg_ahead``), which they model and do not prove on
  ``dtx_ingress``.
- Sign-off picks its reference register per layout, so the port rows of two
  layouts can differ by a few ps with no port path changed; every reading of
  one layout takes the same register.


Release 3.2
-----------

Release 3.2 is revision 3 of the function, made in metal only on release
3.1's final layout (the specification, sections Peak monitor (revision 3) and
Metal-only fix).
ERROR gains bit 6, PEAK_SEEN, set at edge n + 13 by any peak-active sample of
edge n on any lane, sticky until a write of ERROR with bit 6 at 1, with the
set winning over a clear in the same edge, and ID reads revision 3 (the
interface, section Peak monitor).
The front end reads it in transmit-off to learn whether the peaking amplifier
was driven during the last interval, which places the Doherty transition
during power calibration without reading the tables.
A revision 2 part reads the bit as 0.
Cells, their places, fill, clock tree, outline, pins, SRAM placement, grid,
modes, limits and goals are release 3.1's, so the parent takes new views with
the same clock arrival.

What changed, and why:

- The revision 3 RTL, model and bench are a patch set in ``eco/`` that make
  applies to a copy, so that release 3.1 still builds exactly from this commit
  and the locked bench still passes on it.
- A scripted stage on release 3.1's final database finds the source nets by
  function and the spares by place, rewires 20 spares (the pair of gate 10,
  its gate and enable cell, and 16 logic cells of groups 11, 20 and 21), and
  writes the list of used spares. The trial netlist is proved with sign-off's
  equivalence check before anything is routed.
- The 37 changed nets are routed on M2 to M5 in a scratch session that holds
  every other net as special wiring, and spliced into release 3.1's DEF; the
  stage stops if any other net's wiring differs from release 3.1's. The
  router's own incremental mode moves neighbouring nets and clock trunks, and
  a moved clock wire at FF would be a hold miss that no metal-only fix mends.
- The spare checks read the list of used spares, so that unused spares keep
  release 3.1's rules and the used ones are counted as the fix's logic.
- Release 3.2 has its own sign-off configuration, with the locked limits, a
  frozen table keeping base_layers, pins and outline against release 3.1's
  final DEF, and a goal of at most 40 rerouted nets.

Targets of release 3.2
~~~~~~~~~~~~~~~~~~~~~~

Figures of run 3.2-C, ``make fix``, ``make r32-signoff-full`` with
``--record`` and ``make r32-checks`` in the checkout (run record Release 3.2
metal-only fix), beside release 3.1's of run 3.1-F.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 3.2
     - Release 3.1
   * - Setup at SS, hold at FF
     - +10.0 ps, +5.7 ps
     - +10.0 ps, +5.7 ps
   * - The fix's new paths, setup at SS and hold at FF
     - +40.9 ps, +42.3 ps
     - none
   * - Full load, back-off, idle
     - 26.686 mW, 78.93%, 11.2%
     - 26.685 mW, 78.93%, 11.2%
   * - Standard-cell power (sign-off)
     - 26.418 mW
     - 26.416 mW
   * - Drop, VDD and VSS
     - 1.58%, 1.71%
     - 1.58%, 1.71%
   * - Port registers around the mean arrival, SS
     - 21.6 ps
     - 21.5 ps
   * - Gated flops, SLVT share
     - 96.88%, 5.11%
     - 96.88%, 5.11%
   * - Base layers, pins, outline
     - 0 changes (sign-off's frozen check)
     - base
   * - Rerouted nets
     - 37 (goal at most 40)
     - none
   * - Spares used
     - 20 of 588, in groups 11, 20 and 21
     - none

Release 3.2 was closed at run 3.2-C with SIGNOFF PASS (29 checks) and the
project's 14 checks on the fixed layout passing.

Hand-off views of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 is commit 06727e2, whose message begins "Release 3.2:".
On a clean clone of it with an empty ``HOME`` and the locked limits beside it,
``make signoff`` rebuilt release 3.1's final layout (same DEF) and the fixed
layout of run 3.2-C (same DEF) with SIGNOFF PASS, the lock, the frozen base
layers and the record included, and its sixteen project steps passing, in 29
min 35 s, and ``signoff run signoff/okabena_dtx_r32.toml --release`` gave
SIGNOFF PASS (run release-3.2, run record Sign-off, section Release 3.2).
``make ci`` passed its 20 steps in 16 min 6 s on a clean clone of 06727e2
with an empty ``HOME``, the revision 3 bench, its mutants and the collision
top among them.

``make r32-views`` then wrote GDS, abstract, netlist, one SPEF, and per
corner the Liberty and SDC into ``build/r32/handoff`` from the fixed layout
and the release run's extraction, and read them back; ``make views-selftest``
on them caught all 12 faulty copies and passed the views themselves.
The interface timing, worst paths and power tables for the parent are the run
records Interface timing, Worst paths and Power of the top, made from run
release-3.2, whose verdict was SIGNOFF PASS.
The interface and paths tables came from the release commit's scripts; its
power table stopped there, because the power run names its files from the
patched copy's folder and the table compared the names rather than the files,
so the power table was made with the commit that compares the files (the hand-off
table of section Rebuild and hand-off names it).
Release 3.1's figures beside them are those of its own tables:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS and hold at FF, func (ps)
     - Release 3.2
     - Release 3.1
   * - Baseband in (``bb_*``)
     - +54.4, +11.3
     - +58.6, +11.5
   * - Status out (``st_*``)
     - +49.5, +28.4
     - +66.7, +31.7
   * - Amplitude codes out (``am_*``)
     - +103.8, +24.8
     - +101.9, +19.2
   * - Phase codes out (``pm_*``)
     - +91.0, +26.1
     - +89.1, +20.4
   * - Scan out (``scan_out``)
     - +0.2, +29.1
     - +10.2, +34.4
   * - Register to register
     - +10.0, +5.7
     - +10.0, +5.8
   * - Clock at the registers, SS (min, mean, max)
     - 331.0, 353.7, 378.9
     - 331.0, 353.7, 378.9
   * - Instance power, full load, with the SRAMs
     - 59.23 mW
     - 59.23 mW
   * - Instance power, back-off, with the SRAMs
     - 41.50 mW
     - 41.50 mW

The port rows moved although no port path changed: the status nets and their
parasitics are release 3.1's, and register to register, the clock and the
power are unchanged.
The constraints take the port budgets against the register nearest the mean
clock arrival, which the sign-off installation's Tcl procedure picks on each
layout, and the arrivals moved by hundredths of a ps, so the project's timer
session picked ``main_amp_line.line_row[3].data[32]`` in the east column at SS
where release 3.1's picked ``lane_path[1].split.g_slot[0].phase[9]`` in the
west.
The budgets then hang on a clock path that shares less of the tree with the
west-edge ports, which shifts the inputs by 4.2 ps, the status outputs by
17.2 ps and the code outputs by 1.9 ps.
Sign-off, which takes the budgets against its own mean arrival, passed every
port in both releases.
The worst functional scan-out path starts at the unused spare flop
``spare_18_flop_0``, which holds 1 from its first edge in function, and reads
+0.2 ps. The read-back of the views in OpenSTA, with the hand-off's own SDC
at SS, reads it at -10.6 ps in function (release 3.1's views: -6.4 ps), so a
parent that times ``scan_out`` in function sees that path at its budget; the
path carries no data in function.

Open items of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
These stay open, and no figure of the targets hides them:

- Release 3.1's open items stand, since a metal-only fix changes no cell: the
  five fix-site groups under the reserve, the back-off margin of 0.07 points,
  the spare gates' 17 clock buffers, the table channels' M6 mouths at 107 to
  110% in global route, and the clock 46 ps later at the port registers than
  in release 3.0.
- The worst functional scan-out path, from the unused spare flop
  ``spare_18_flop_0``, reads +0.2 ps in the hand-off's interface table and
  -10.6 ps in the views' read-back at SS (release 3.1: +10.2 and -6.4 ps), a
  path that carries no data in function (section Hand-off views of release 3.2).
- A clear cannot meet a set of PEAK_SEEN through the ports, because no
  packet is accepted within B cycles of a sample beat. The set's priority is
  shown by a test top that forces the transmit-off window open, which runs with
  the project's mutants, and sign-off's own mutants draw sees only the bench.
- Four mutants of the gate enable that only open the gate more often change
  no output; they are named as equivalent by reasoning and passing runs, not
  by a proof.
- The fix used the configuration unit's groups 11, 20 and 21. Group 21 keeps
  only its XOR2 and buffer and group 20 its NAND2s, NOR2s, XOR2 and buffer, so
  a later fix at the configuration unit takes groups further away.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in its base layers, so that a
later functional fix can be made in metal only and signed off with the base
layers frozen (the specification, section Spare cells).
Function, ports, clock, outline, pins, SRAM placement, grid, modes, limits
and goals are release 3.0's, and a parent built on release 3.0 takes it with
new views and its clock balanced again to the later arrival at the port
registers (section Clock arrival of release 3.1).
Release 3.0 stays the part without spares and is rebuilt from its own commit.

What changed, and why:

- 42 spare groups (two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an
  XOR2, a buffer, a scan flop, TIELO and TIEHI, all LVT) are placed after the
  placement stage by a set cover of the registers, so that every register has
  one within 25 um and the units where fixes land within 15 um, against radii
  reduced by the register displacement measured on release 3.0. They take
  55.72 um2 and leave the utilization at the floorplan at 54.93%.
- Each pair of groups shares a spare clock gate on the tree, whose enable is
  the OR of the pair's QN with the flops' D tied high. The gate closes on its
  first edge, so the spare flops draw no clock power, shift in the chains and
  are timed and proved like any register. A gate tied closed failed sign-off's
  constrained check, and one flop's QN alone its equivalence check.
- The threshold recovery leaves the fix sites LVT (configuration and status,
  the valid and active flags, every gate enable with the registers that feed
  it, the output selects), so that 153 of their 158 groups keep the 40 ps that
  one spare level takes.
- The floorplan, scan, four-state, gating and power checks know the spares,
  and a group report lists each group for the next fix.
- The hand-off holds one SPEF file, because the kit's extraction has one RC
  corner, and the hand-off table (section Rebuild and hand-off) names the
  commit that rebuilds each release's hand-off.

Targets of release 3.1
~~~~~~~~~~~~~~~~~~~~~~

Figures of run 3.1-F, ``make signoff`` and ``make record`` in the checkout
(run record Release 3.1 spare cells), whose layout the release run rebuilt
exactly, beside release 3.0's of run 3.0-C.
Slack is sign-off's, on its own extraction with 5% derates and the
specification's uncertainties.
Power is the project's power check, which counts standard cells only, at the
typical corner, on the final netlist with extracted parasitics and the bench's
activity, in the sustained windows of the three workloads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or goal
     - Release 3.1
     - Release 3.0
   * - Setup at SS, hold at FF, func
     - 0 ps
     - +10.0 ps, +5.7 ps
     - +10.1 ps, +6.9 ps
   * - Worst check at SS, shift
     - 0 ps
     - +275.5 ps
     - +330.8 ps
   * - Power, full load
     - at most 27.5 mW
     - 26.685 mW
     - 26.603 mW
   * - Back-off against full load
     - at most 79.0%, and 80%
     - 78.93% (21.061 mW)
     - 78.4% (20.854 mW)
   * - Idle against full load
     - at most 15%
     - 11.2% (2.984 mW)
     - 10.9% (2.898 mW)
   * - Sign-off's standard-cell power
     - at most 27.23 mW
     - 26.416 mW
     - 26.336 mW
   * - Static drop, VDD and VSS
     - at most 2.5%; 2.0% (goal)
     - 1.58%, 1.71%
     - 1.74%, 1.88%
   * - SLVT share
     - at most 25% of cells
     - 5.11%
     - 5.48%
   * - Flops behind clock gates
     - at least 85%
     - 96.88% (96.86% without the spare flops)
     - 96.86%
   * - Port registers from the mean clock arrival, SS
     - at most 30 ps
     - 21.5 ps
     - 12.9 ps
   * - Utilization at the floorplan
     - 54% +/- 1, spares counted
     - 54.93% (54.65% without the spares)
     - 54.65%
   * - Spare groups and area
     - at most 60 um2
     - 42 and 21 gates, 55.72 um2
     - none
   * - Cells, final layout
     - about 48,000 (estimate)
     - 42,886 and 588 spare cells
     - 42,681

The spares draw 0.127 mW in every workload, nearly all of it in the clock
buffers that the tree builder gave the spare gates.
Keeping the fix sites LVT costs 0.034 mW at full load and 0.07 points of
back-off against release 3.0's recovery rules on the same layout (run
3.1-F0), and back-off holds its goal with 0.07 points.
Setup slack is 10 ps by design, because the threshold recovery spends slack
down to that margin on sign-off's parasitics, outside the fix sites.
The block synthesizes to about 21% fewer cells than the estimated 48,000 (11%
fewer placed) at the largest allowed alignment depth, and nothing was added to
reach that size.

Hand-off views of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` wrote GDS, abstract, netlist, one SPEF, and per corner the
Liberty and SDC into ``build/handoff`` on the layout of run release-3.1 and
read them back; ``make views-selftest`` caught all 12 faulty copies and passed
the views themselves.
The SPEF is sign-off's extraction of that run, which the kit makes with one RC
corner, so one file stands for SS, TT and FF, and the views stop if the
corner files ever differ.
The interface timing, worst paths and power tables for the parent are the run
records Interface timing, Worst paths and Power of the top, made from run
release-3.1, whose verdict was SIGNOFF PASS, with the release commit's own
scripts (the command is in section Rebuild and hand-off).
Release 3.0's figures beside them are those of its own tables:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS and hold at FF, func (ps)
     - Release 3.1
     - Release 3.0
   * - Baseband in (``bb_*``)
     - +58.6, +11.5
     - +61.2, +12.3
   * - Status out (``st_*``)
     - +66.7, +31.7
     - +59.5, +27.8
   * - Amplitude codes out (``am_*``)
     - +101.9, +19.2
     - +112.7, +22.8
   * - Phase codes out (``pm_*``)
     - +89.1, +20.4
     - +110.2, +22.9
   * - Scan out (``scan_out``)
     - +10.2, +34.4
     - +24.4, +36.3
   * - Register to register
     - +10.0, +5.8
     - +10.1, +6.9
   * - Clock at the registers, SS (min, mean, max)
     - 331.0, 353.7, 378.9
     - 289.8, 302.8, 322.2
   * - Instance power, full load, with the SRAMs
     - 59.23 mW
     - 59.15 mW
   * - Instance power, back-off, with the SRAMs
     - 41.50 mW
     - 41.30 mW
   * - Leakage of cells and SRAMs at SS
     - 1.453 mW
     - 1.416 mW

The clock reaches the registers about 51 ps later than in release 3.0 at SS
(mean 353.7 against 302.8 ps), inside the specification's target of 370 ps,
so a parent that balances its clock to the mean of the port registers takes
the new arrival from the views (349.0 ps at SS for the port registers).
Its cause is in section Clock arrival of release 3.1.
The worst functional scan-out path now starts at a spare flop at a chain's end
(``spare_18_flop_0`` to ``scan_out[8]``), with +10.2 ps against the status
budget that the scan ports share in functional mode.

Release 3.1 was closed at run 3.1-F.
Sign-off passed every check on its layout once its figures were recorded
(SIGNOFF PASS in ``make record``), and every project check passed on it:
model, pins, floorplan with the spares, the spare checks of the final layout
with their free tracks, notch top, power with the release goals, gating, Vt
share, four-state on the RTL and the final netlist, scan shift and clock
report.
Release 3.1 is commit 328e707, whose message begins "Release 3.1:".
On a clean clone of it with an empty ``HOME`` and the locked limits beside it,
``make signoff`` rebuilt the layout of run 3.1-F (same final DEF) with SIGNOFF
PASS, the lock and the record included, and its thirteen project steps
passing, and ``signoff run signoff/okabena_dtx.toml --release`` gave SIGNOFF
PASS (run release-3.1, run record Sign-off, section Release 3.1).
``make ci`` then passed its 17 steps in 14 min 39 s on a clean clone of
main at 086de4b with an empty ``HOME``.

Clock arrival of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock reaches the registers later than in release 3.0 because the tree
builder put one more buffer at the root of the tree.
In run 3.1-F the root buffer drives a single BUFx4f 54 um to its east, which
drives the two halves of the die through two BUFx8, where in run 3.0-C the
root drove the two halves directly through two BUFx16f.
The clock reaches the heads of the halves 45.3 ps later at SS, and 7,362 of
the 8,668 registers of release 3.0 are one or two cells further from ``clk``.
All of the difference lies in the tree of ``clk`` itself, above the first
clock gate of each path.
The gated registers see the clock at their first gate 53.2 ps later on
average, the rest of their path is 1.8 ps shorter, and the 272 registers that
no gate serves see it 36.8 ps later.
Each of the 45 gates that ``clk`` drives in both releases is reached 26.1 to
72.6 ps later.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Clock tree, at SS on sign-off's extraction
     - Run 3.0-C
     - Run 3.1-F
   * - Cells from ``clk`` to a register, fewest to most, and mean
     - 9 to 12, 10.35
     - 10 to 12, 11.27
   * - Buffers above the first clock gate, mean over the registers
     - 4.17
     - 5.18
   * - Loads of the root buffer (BUFx6f), and its wire
     - two BUFx16f, 102.7 um
     - one BUFx4f, 60.1 um
   * - Heads of the two halves, their fanout and wire
     - the two BUFx16f (5 and 4, 180.8 and 128.9 um)
     - two BUFx8 (2 and 3, 79.2 and 112.6 um)
   * - Clock at the heads of the halves
     - 94.0 ps
     - 139.4 ps
   * - Clock at the first gate of a gated register, mean
     - 143.1 ps
     - 196.3 ps
   * - First gate to the register, mean
     - 159.7 ps
     - 157.9 ps
   * - Registers that no gate serves (272), mean
     - 304.2 ps
     - 341.1 ps
   * - Sinks, leaves, buffers and wire of the tree of ``clk``
     - 317, 55, 103, 1,800 um
     - 338, 70, 93, 2,404 um
   * - Tree builder's latency at the clock tree stage
     - 318.6 to 341.9 ps
     - 374.5 to 398.1 ps

The structure and wire come from each final DEF.
The times are midpoints of the early and late rising arrival, from the timer
reading each final netlist with sign-off's SS extraction and the clock
constraints of the functional mode, and give the registers' minimum, mean and
maximum within 0.2 ps of the hand-off tables.
The builder's latency is its own estimate in the clock tree stage's log, so
the form was set when the tree was built and the router did not change it.

The 21 spare gates are sinks of the tree of ``clk``, beside the 317 sinks of
release 3.0, which are in the same places on the placement of both releases.
They take 15 leaves more and 17 buffers of their own, but they do not by
themselves give the root a single load.
Built again from the placement of each release with the flow's settings, the
tree builder repeated both trees (the same buffers, fanout, depth and latency
in its log), and on the placement of run 3.1-F it gave these trees:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Tree builder's input
     - Loads of the root
     - Latency at the builder
   * - As in run 3.1-F, 21 spare gates on ``clk``
     - one
     - 374.5 to 398.1 ps
   * - Every spare gate taken off ``clk``
     - one
     - 359.2 to 381.5 ps
   * - The 14 spare gates north of y = 44 um alone
     - two
     - 320.6 to 344.4 ps
   * - The 7 spare gates south of y = 44 um alone
     - two
     - 326.6 to 351.4 ps
   * - Every spare cell deleted after legalizing
     - two
     - 331.6 to 355.4 ps
   * - 21 spare gates, legalized with the SRAM clock pins already off the tree
     - two
     - 334.4 to 358.4 ps

The form of the root is thus a choice of the tree builder that small changes
of its input flip.
With all 21 spare gates on ``clk``, the tree whose root split was 40.1 ps
earlier at the builder than run 3.1-F's.
Every tree whose root split came within 16 ps of release 3.0's 318.6 ps, with
or without the spare gates, so their own cost is smaller than what the builder
varies by.
The tree cannot change in a metal-only fix, so a fix on this base keeps the
arrival.
For the next base layout, the clock tree stage can check that the root buffer
drives two branches and stop when it does not.

Open items of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
These stay open, and no figure of the targets hides them:

- Five fix-site groups hold 37.5 to 37.9 ps, under the 40 ps reserve, because
  their logic is long even at LVT (the specification, section Slack reserve).
- The back-off goal holds with 0.07 points, and the setup margin is the
  recovery's 10 ps.
- The spare gates keep 17 clock buffers of their own (0.114 mW in every
  workload), because moving the gates onto the design's leaves overflowed M6
  at a table channel (run 3.1-E).
- The clock reaches the port registers 46 ps later than in release 3.0
  (349.0 ps at SS, inside the tree's target), so a parent balanced to release
  3.0 balances its clock again from the new views.
- No metal-only fix has yet been made on this base.

Release 3.0
-----------

Release 3.0 is the 1474.56 MHz speed grade: revision 2 of the block, cycle for
cycle as release 2.0, in the same outline and with the same signal pins, at
48 times the NR rate (the specification, section Speed grade).
A parent built on release 2.0 takes it with new timing views, a clock of
678.16 ps and the supply current of the integration notes, on the same feed
rows.
Release 2.0 stays the 1228.8 MHz part.

What changed, and why:

- The constraints and design.json take the period as 678.16 ps, since the
  exact period of 678.168 ps may not be exceeded. The port budgets stay in
  picoseconds, so the internal budgets are 283, 243 and 323 ps.
- Synthesis runs at the new period with SLVT priced in, and at its longest
  search, which keeps the frozen outline at 54.65% at the floorplan. The trial
  (run 3.0-T) showed that release 2.0's RTL meets the clock this way: its own
  netlist of 813.8 ps had failed by 100.8 ps at 1,142 endpoints. No RTL
  changed.
- The threshold recovery runs again at the new period, and the port registers,
  the logic to their pins and the enables of the input registers' gates stay
  LVT.
- The M9 supply straps are twice as dense (5.4 um), which holds sign-off's
  drop at 1.74% on VDD and 1.88% on VSS at the new current, under release
  3.0's goal of 2.0%, with the feed rows unchanged.
- The hand-off SPEF, Liberty and SDC come from sign-off's extraction of each
  corner, and the hand-off tables only from a sign-off run that passed.
- Cut T was measured alone (0.578 mW at b = 0.86) and stays.

Targets of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

Figures of run 3.0-C, whose layout the checkout recorded (run record Release
3.0 speed grade); slack is sign-off's on its own extraction, power is the
project's power check, standard cells at the typical corner with the bench's
activity, each at its release's clock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or goal
     - Release 3.0
     - Release 2.0
   * - Clock period
     - 678.16 ps (3.0), 813.8 ps (2.0)
     - 678.16 ps
     - 813.8 ps
   * - Setup at SS, hold at FF, func
     - 0 ps
     - +10.1 ps, +6.9 ps
     - +10.0 ps, +6.9 ps
   * - Setup at SS, shift
     - 0 ps
     - +330.8 ps
     - +446.7 ps
   * - Power, full load
     - at most 27.5 mW (3.0), 21.5 mW (2.0)
     - 26.603 mW
     - 21.334 mW
   * - Back-off against full load
     - at most 79.0%, and 80%
     - 78.4% (20.854 mW)
     - 78.7% (16.781 mW)
   * - Idle against full load
     - at most 15%
     - 10.9% (2.898 mW)
     - 11.1% (2.372 mW)
   * - Sign-off's standard-cell power
     - at most 27.23 mW (3.0), 21.30 mW (2.0)
     - 26.336 mW
     - 21.116 mW
   * - Static drop, VDD and VSS
     - at most 2.5%; 2.0% (3.0)
     - 1.74%, 1.88%
     - 1.87%, 1.98%
   * - SLVT share
     - at most 25% of cells
     - 5.48%
     - 1.07%
   * - Flops behind clock gates
     - at least 85%
     - 96.9%
     - 96.9%
   * - Port registers from the mean clock arrival, SS
     - at most 30 ps
     - 12.9 ps
     - 24.3 ps
   * - Synthesized and placed cells (sign-off)
     - about 48,000 (estimate)
     - 38,078, 42,681
     - 36,110, 40,872
   * - Utilization at the floorplan
     - 54% +/- 1
     - 54.65%
     - within 54% +/- 1

Hand-off views of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` wrote GDS, abstract, netlist, and per corner the SPEF, Liberty
and SDC into ``build/handoff`` on the layout of run release-3.0 and read them
back; ``make views-selftest`` caught 11 of 11 faulty views.
The SPEF, Liberty and SDC come from sign-off's extraction of that run, which
is the same file at the three corners, so the views carry the parasitics on
which sign-off passed the layout.
The interface timing, worst paths and power tables for the parent are the run
records Interface timing, Worst paths and Power of the top, made from run
release-3.0, whose verdict was SIGNOFF PASS (``make handoff-reports
HANDOFF_REPORTS_RUN=release-3.0``, with that run's report and parasitics).
The views come from the release commit itself; the tables need the scripts of
b79dac9, which time the layout on the release run's own extraction, where
those of 2a41620 read the router's.
Release 2.0's figures beside them are those of its own tables, on the
router's extraction at 813.8 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS and hold at FF, func (ps)
     - Release 3.0
     - Release 2.0
   * - Baseband in (``bb_*``)
     - +61.2, +12.3
     - +47.2, +37.5
   * - Status out (``st_*``)
     - +59.5, +27.8
     - +101.9, +45.1
   * - Amplitude codes out (``am_*``)
     - +112.7, +22.8
     - +201.5, +23.7
   * - Phase codes out (``pm_*``)
     - +110.2, +22.9
     - +55.4, +19.1
   * - Register to register
     - +10.1, +6.9
     - -2.6, +7.1
   * - Clock at the registers, SS (min, mean, max)
     - 289.8, 302.8, 322.2
     - 301.0, 317.1, 341.7
   * - Instance power, full load, with the SRAMs
     - 59.15 mW
     - 48.84 mW
   * - Instance power, back-off, with the SRAMs
     - 41.30 mW
     - 34.18 mW
   * - Leakage of cells and SRAMs at SS
     - 1.416 mW
     - 1.306 mW

The parent's port budgets in picoseconds are unchanged, so its constraints
stand but for the clock period; every port keeps positive slack.
The instance power of the table is the power check's on sign-off's
extraction (26.33 mW of cells at full load), 0.27 mW under the figure of the
power check on the router's extraction that the goals are judged on.

Release 3.0 is commit 2a41620.
On a clean clone of it with an empty ``HOME``, ``make signoff`` rebuilt the
layout of run 3.0-C (same final DEF) with SIGNOFF PASS and its twelve project
steps passing, and ``signoff run signoff/okabena_dtx.toml --release`` gave
SIGNOFF PASS (run release-3.0, run record Sign-off, section Release 3.0).

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
The setup margin is the threshold recovery's 10 ps on sign-off's parasitics;
the router's extraction reads the same layout 17 ps slower (run record Slack
correlation).
The goals hold with 0.9 mW at full load, 0.6 points in back-off and 0.12
points of drop on VSS, and the back-off margin is larger than the 0.4 mW by
which layouts of one netlist differ.
``make ci`` took 16.5 minutes on a clean clone with an empty ``HOME`` (16
steps passed), under its 20-minute aim with little to spare, most of it
synthesis at its longest search and the survivor proofs.

Review of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Four faults of release 2.0's records were mended on the way.
Its hand-off tables named run 2.0-R, whose sign-off verdict was FAIL on the
record check alone; the table script now refuses a run that did not pass, and
release 3.0's tables come from its release run.
The README gave 36,118 synthesized cells, the synthesis report's count, where
sign-off read 36,110 on the same run; each figure of the README now names its
source.
``runs/signoff.csv`` still held the figures of the ECO configuration of
release 1.1, which left main with release 2.0; they were removed.
Mutant survivors 30, 34 and 90 (and 101) were output-neutral by reasoning
only; each now has a formal proof in ``make ci``, seen to fail on twelve
changes that do show at the outputs (run record Mutants, section Proofs of the
survivors).

Release 2.0
-----------

Release 2.0 is revision 2 of the block, the clip monitor of release 1.1 now
in the RTL, at less power.
Every port, register and output code is as in release 1.1, cycle for cycle;
the outline, pins and macro placement are unchanged.
Five cuts make it (the specification, section Power recovery):

- V, in the timing ECO: flops, logic and hold buffers outside the peaking
  branch move from LVT to RVT where setup slack allows, keeping 10 ps on
  sign-off's parasitics. 19,856 cells moved.
- T, a ring of four phase slots in the split in place of the phase registers
  of stages 10 to 13.
- E, a ring of three main phase slots in egress in place of phase stages 16
  to 18.
- Q, the quiet bypass of the main amplitude line: a line gate in front of the
  row gates and the rows' data inputs held at 0 while the line is in bypass.
- C, leaves of up to 24 sinks within 40 um in the clock tree.

T, E and Q are proven equal to the released units by miters, each seen to fail
on every mutant of its list, and a cycle-match testbench runs the current top
beside the released one.
The reasons, the trials and the measured gain of each cut, including those
dropped (K, the tree at RVT; a quiet bypass and a Vt swap of the peaking
branch), are in the run record Release 2.0 power recovery.

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Figures of run 2.0-R (``make signoff`` on commit 11fc2f3, whose flow and RTL
are those of the release commit); slack is sign-off's on its own extraction,
and power counts standard cells at the typical corner with the bench's
activity.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or goal
     - Release 2.0
     - Release 1.1
   * - Power, full load
     - at most 21.5 mW (release 2.0)
     - 21.334 mW
     - 22.91 mW
   * - Back-off against full load
     - at most 79.0% (release 2.0), 80% (specification)
     - 78.7% (16.781 mW)
     - 79.9% (18.30 mW)
   * - Idle against full load
     - at most 15%
     - 11.1% (2.372 mW)
     - 8.7% (1.99 mW)
   * - Sign-off's standard-cell power
     - at most 21.30 mW (release 2.0)
     - 21.116 mW
     - 22.69 mW
   * - Setup slack, functional mode, SS
     - at least 0 ps, period 813.8 ps
     - +10.0 ps
     - +47.5 ps
   * - Hold slack, functional mode, FF
     - at least 0 ps
     - +6.9 ps
     - +5.6 ps
   * - Setup slack, shift mode, SS
     - at least 0 ps, period 10 ns
     - +446.7 ps
     - +460.5 ps
   * - Static IR drop, VDD and VSS
     - at most 2.5%
     - 1.87% and 1.98%
     - 2.05% and 2.13%
   * - Flops behind clock gates
     - at least 85%
     - 96.9%
     - 97.0%
   * - SLVT share of cells
     - at most 25%
     - 1.07% (RVT 48.6%)
     - 0.7%
   * - Port registers around the mean clock arrival, SS
     - within 30 ps
     - 24.3 ps
     - 16.2 ps
   * - Clock skew, sign-off
     -
     - 40.5 ps
     -
   * - Cells, synthesized and placed
     - about 48,000 (estimate)
     - 36,118 and 40,872
     - 35,911 and 40,988
   * - Mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - 28 of 30, 16 of 20
     - 27 of 30, 15 of 20

Against run 2.0-base (the folded RTL through the flow of release 1.1), the
cuts take 1.681 mW from full load and 1.666 mW from back-off; the plan
predicted 1.33 and 1.29 mW.
Setup slack is smaller by design: cut V spends the slack that release 1.1 left
on paths outside the peaking branch, down to its margin.
The flow's own timing on the router's extraction reads -2.6 ps at SS on the
same layout (run record Interface timing), against sign-off's +10.0 ps on its
own extraction, which is the figure of record.

Hand-off views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes GDS, abstract, Liberty per corner (each in a session of
its own), netlist, SPEF and SDC per corner and mode into ``build/handoff``
and reads them back; it passed on run 2.0-R's layout.
The interface timing, worst paths and power tables for the parent are the run
records Interface timing, Worst paths and Power at the top level, made again
for run 2.0-R (``make handoff-reports HANDOFF_REPORTS_RUN=2.0-R``).
Release 1.1's figures beside them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow STA, setup SS and hold FF (ps)
     - Release 2.0
     - Release 1.1
   * - Baseband in (``bb_*``)
     - +47.2, +37.5
     - +146.1, +26.9
   * - Status out (``st_*``)
     - +101.9, +45.1
     - +171.4, +32.9
   * - Amplitude codes out (``am_*``)
     - +201.5, +23.7
     - +245.4, +16.8
   * - Phase codes out (``pm_*``)
     - +55.4, +19.1
     - +229.5, +19.3
   * - Register to register
     - -2.6, +7.1
     - +42.8, +6.3
   * - Clock at the registers, SS (min, mean, max)
     - 301.0, 317.1, 341.7
     - 285.9, 303.8, 319.9
   * - Instance power, full load, with the SRAMs
     - 48.84 mW
     - 50.42 mW
   * - Instance power, back-off, with the SRAMs
     - 34.18 mW
     - 35.68 mW
   * - Leakage of cells and SRAMs at SS
     - 1.306 mW
     - 1.465 mW

The parent's port budgets are unchanged, so its constraints stand; the ports
keep less setup slack than in release 1.1, all of it positive.

Release 2.0 is commit de4c903.
On a clean clone of it with an empty ``HOME``, ``make signoff`` rebuilt the
layout of run 2.0-R with SIGNOFF PASS and its twelve project steps passing,
and ``signoff run signoff/okabena_dtx.toml --release`` gave SIGNOFF PASS (run
release-2.0, run record Sign-off, section Release 2.0).
``make views-selftest`` caught 11 of 11 faulty views.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``.
The power goals hold with 0.17 mW and 0.3 points in hand, less than the
0.4 mW by which two layouts of one netlist can differ, so any later layout
must measure power again.
The four-state check reads the new slot registers in the RTL run; its netlist
run reads the ports only.
The miters are bounded checks of the pipeline depth whose kept registers
share their start values; they are not unbounded proofs.

Release 1.1
-----------

Release 1.1 adds the amplitude clip monitor of revision 2 to release 1.0:
ERROR bit 4 (MAIN_CLIP) and bit 5 (PEAK_CLIP) report a saturating amplitude
interpolation in either branch, and ID reads revision 2 (interface document,
section Clip monitor).
Nothing else that a port or register shows changes, and ports, pins, outline
and abstract are those of release 1.0.
The change is an ECO on the routed database of release 1.0: the patches in
``eco/`` change a copy of the RTL, model and testbench, the frozen synthesis
script synthesizes the patched RTL, and ``flow/eco_clip.tcl`` copies the
changed registers' fan-in cones into the released layout (run record ECO of
release 1.1).
Release 1.1 is commit 3ba6f1f, and release 1.0 is commit 0b1a9f5.
On a clean checkout of 3ba6f1f, ``make signoff`` and ``signoff run
signoff/okabena_dtx_eco.toml --release`` gave SIGNOFF PASS on both releases
with every project step passing (run release-1.1, run record Sign-off,
section Release 1.1).
``make signoff`` on a clean checkout rebuilds release 1.0 exactly, then the
ECO, and runs both sign-offs and every project check on each.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make eco-views`` writes the views of release 1.1 into
``build/eco/handoff``, under the names of those of release 1.0 below, and
reads them back; ``make eco-views-selftest`` shows the check failing on eleven
views with one fault each.
The interface timing, worst paths and power tables of the integration notes
are those of release 1.1.

Figures of record of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack is sign-off's, on its own extraction, on the ECO's configuration
``signoff/okabena_dtx_eco.toml``.
Power counts standard cells at the typical corner with the bench's activity.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Value
   * - Setup slack, functional mode, SS
     - at least 0 ps, period 813.8 ps
     - +47.5 ps
   * - Hold slack, functional mode, FF
     - at least 0 ps
     - +5.6 ps
   * - Setup slack, shift mode, SS
     - at least 0 ps, period 10 ns
     - +460.5 ps
   * - Hold slack, shift mode, FF
     - at least 0 ps
     - +5.6 ps
   * - Static IR drop, VDD
     - at most 2.5%
     - 2.05% (14.3 mV)
   * - Static IR drop, VSS
     - at most 2.5%
     - 2.13% (14.9 mV)
   * - Power, full load
     -
     - 22.91 mW
   * - Power, back-off
     -
     - 18.30 mW
   * - Power, idle
     -
     - 1.99 mW
   * - Back-off against full load
     - at most 80%
     - 79.9%
   * - Idle against full load
     - at most 15%
     - 8.7%
   * - Flops behind clock gates
     - at least 85%
     - 97.0% (8,396 of 8,658)
   * - SLVT share of cells
     - at most 25%
     - 0.7%
   * - Port registers around the mean clock arrival, SS
     - within 30 ps
     - 16.2 ps
   * - Cells added and removed by the ECO
     - at most 180 and 40
     - 137 and 23
   * - Mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - 27 of 30, 15 of 20

The drop is higher than in release 1.0 because sign-off's power check now
reads the sustained window of the full-load run, 22.69 mW of standard cells
against 16.60 mW over the whole run (run record Power window of the sign-off
check), not because of the ECO.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

None: ``signoff/pending`` is empty.
The back-off ratio passes at 79.9%, with 0.1 points in hand.
The east column item of release 1.0 is closed by the corrected rule.
The checks that release 1.0 lists below as not run or resting on estimates
stand for release 1.1 as well.
The pin checks of the clock gates and SRAMs run around the patched testbench
(``make eco-check-pins``), outside sign-off's bench, and the hand-made mutants
of the clip logic are recorded in the run record Mutants.

Release 1.0
-----------

Release 1.0 of the Okabena-DTX macro is the commit on main whose message
begins "Release 1.0".
Its figures come from run signoff-3 and its release run, ``make signoff`` and
``signoff run signoff/okabena_dtx.toml --release`` on a clean checkout, which
the run record Sign-off names by commit.
How the parent places, connects, times and powers the macro is given in the
integration notes.

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

``make views`` writes the views into ``build/handoff``.
Its read-back check passes on them, and ``make views-selftest`` shows the
check failing on eleven views with one fault each.

- ``okabena_dtx.gds``, the layout
- ``okabena_dtx.lef``, the abstract
- ``okabena_dtx.v``, the routed netlist with the scan chains
- ``okabena_dtx.spef``, the extracted parasitics
- ``okabena_dtx_SS.lib``, ``okabena_dtx_TT.lib`` and ``okabena_dtx_FF.lib``,
  the timing views
- ``okabena_dtx_SS.func.sdc``, ``okabena_dtx_TT.func.sdc`` and
  ``okabena_dtx_FF.func.sdc``, the functional constraints
- ``okabena_dtx_SS.shift.sdc``, ``okabena_dtx_TT.shift.sdc`` and
  ``okabena_dtx_FF.shift.sdc``, the scan-shift constraints

Figures of record of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack is sign-off's, on its own extraction.
Power counts standard cells at the typical corner with the bench's activity.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Value
   * - Setup slack, functional mode, SS
     - at least 0 ps, period 813.8 ps
     - +47.0 ps
   * - Hold slack, functional mode, FF
     - at least 0 ps
     - +5.6 ps
   * - Setup slack, shift mode, SS
     - at least 0 ps, period 10 ns
     - +461.8 ps
   * - Hold slack, shift mode, FF
     - at least 0 ps
     - +5.6 ps
   * - Static IR drop, VDD
     - at most 2.5%
     - 1.68% (11.7 mV)
   * - Static IR drop, VSS
     - at most 2.5%
     - 1.76% (12.3 mV)
   * - Power, full load
     -
     - 22.85 mW
   * - Power, back-off
     -
     - 18.25 mW
   * - Power, idle
     -
     - 1.94 mW
   * - Back-off against full load
     - at most 80%
     - 79.8%
   * - Idle against full load
     - at most 15%
     - 8.5%
   * - Flops behind clock gates
     - at least 85%
     - 97.0% (8,392 of 8,653)
   * - SLVT share of cells
     - at most 25%
     - 0.7%
   * - Standard cells, synthesized and placed
     - about 48,000 (estimate)
     - 36,380 synthesized, 40,874 placed
   * - Utilization at the floorplan
     - 54%
     - 53.9%

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The east column of the frozen outline is 22.47 um wide, and the amplitude
  lines and output registers need 23.34 um at the region density of 55%, with
  only the main amplitude line counted in the band above the main pairs. The
  placement puts most of the peaking amplitude line into that band, where
  timing, routing and sign-off pass. The rule was corrected after the release
  (design review, section Corrections after release 1.0), and the released
  layout passes it.

The back-off ratio passes at 79.8%, with 0.2 points in hand.

Checks not run or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- fakeram_256x64 has a typical view only, derated by 10% at every corner.
  Every timing and power figure that rests on the SRAMs is an estimate.
- Sign-off's power and drop checks add 2.0 mW to the Liberty power of each
  SRAM, an allowance rather than a characterized figure.
- The drop is static only, under the feed rule of the integration notes
  (section Power), with the feed taken at the M9 straps.
  The parent's rows on Pad and their V9 cuts are not part of the analysis.
- Sign-off's DRC runs the deck on a sample of the die's windows (55 of 273
  in signoff-3), and does not judge the 16,656 markers of 14 rules that stock
  blocks break too.
- The kit has no antenna rules, so no antenna check ran.
- Sign-off's RTL check rests 390 of 26,786 compare points (the CORDIC x and y
  stages) on 20,000 random cycles rather than a proof.
- The clock gate and SRAM pin rules are checked by the project's pin checks
  around the bench, outside sign-off's bench.
- Mutants that survive the bench are listed with their reasons in the run
  record Mutants.
- The notch test places a stand-in of exactly the notch's size, not a view of
  the phase modulator.
- Power is measured at the typical corner from activity of a simulation without
  cell delays, so glitch power is left out.
