Release 4.0 new base
====================

Runs 4.0-A to 4.0-L built revision 3's RTL as a new base, each from the last
one's paths and reports (run record index).
Figures are sign-off's where it ran, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 9 41 50

   * - Run
     - Change
     - What it showed
   * - 4.0-A
     - Revision 3 in the RTL, release 3.2's flow
     - Placement stopped because no spare site reached three status registers at the west pins (design review, finding B7). With the output margin changed, global route left one M6 edge over capacity at a table channel's foot, the drop reached 2.08% on VSS against the 2.0% goal, and the main group gate ended 15.04 um from its nearest group.
   * - 4.0-B
     - Every line's delay decoded in registers, chains ending at the ``scan_out`` pins
     - Utilization at the floorplan 55.10% with the spares (finding B6). Six fix-site groups short, the worst ``peak_phase_line.ahead_flags`` at +22.3 ps, where ``write_row`` was clocked 55 ps after the flags.
   * - 4.0-C
     - Designed clock top, table channels held
     - No full GCell at the channel mouths. Full load 28.136 mW against 27.5 mW (finding B10). The fix-site table read the status outputs at +28.6 ps on the router's own reference and +82.0 ps on sign-off's (finding B9).
   * - 4.0-E, 4.0-G
     - BUFx4f alone below the heads; the sink clustering flag
     - 28.202 mW and an insertion of 383 ps; the same tree as 4.0-C, since the router clusters sinks in any case.
   * - 4.0-F
     - Frozen RTL (one-term lines decoded at the top), late clock at the peaking lines' flags
     - Sign-off's standard cells 27.542 mW against 27.23 mW and the port registers 44.3 ps from their mean against 33.9 ps.
   * - 4.0-S
     - Trees on 4.0-F's placement priced at the clock tree stage, and the designed top with trimmed chains
     - The stability rule passed on the trimmed designed top on 4.0-C's placement (every figure within 4.9 ps), and on 4.0-F's placement that top drew about 0.8 mW more than the builder's tree in the stage's estimate (run record Clock top, sections Stability and Power).
   * - 4.0-H
     - The builder's tree from the pin, spare gates on ungated branches, chain at the pin
     - Two M7 edges in the third table channel over the capacity left at 85%, with free tracks.
   * - 4.0-J
     - 90% of M7 kept in global route
     - Every sign-off check but the record passed, full load 26.980 mW, and the clock tree stage moved the main group gate to 15.74 um from its nearest group (finding B12).
   * - 4.0-K
     - Group gates kept in place from the clock tree stage
     - An output AND2 moved 3.4 um during the stage's repair, to 0.27 um from group 20 (finding B12).
   * - 4.0-L
     - Output registers and their pin logic kept in place from the clock tree stage
     - Every sign-off check but the record and every project check passed; ``make record`` then wrote its figures.

Run 4.0-L's figures beside release 3.2's are in the release notes (section
Targets of release 4.0).
Its fix-site table is the run record Fix sites of run 4.0-L and its group
report the run record Spare groups of run 4.0-L.
The chain at the pin was one BUFx3 there, which put the port registers' mean
in the clock report at 348.6 ps at SS and 197.7 ps at FF against release
3.2's 347.0 and 197.2 ps in the same report (the interface table's arrival
for the parent is in the integration notes, section Clock and reset).

The runs ran in copies of the checkout, 4.0-A and 4.0-B with the route stages'
overflow check lifted so that the later stages could be read; from 4.0-C on,
every run is the flow as committed.
Power of the runs before 4.0-J was read from the power check and sign-off of
each run, and runs 4.0-E and 4.0-G were stopped once their trees were read.

Fix-site reserve
----------------

Release 3.1 left five fix-site groups short of the 40 ps reserve, all of them
on the alignment lines' row arithmetic.
In release 3.2 each line added its two delays, took the near row as
``write_row`` + ROWS - q modulo ROWS and the far row as the near row less one,
all in the cycle that loads ``ahead_flags``.
The groups out of ``align_peak_main`` and ``align_peak_ap`` both ended at
``peak_amp_line.ahead_flags`` through the sum d2 + d3, while a one-term line
kept the reserve with all of its row arithmetic in front of it (+58.1 ps from
``align_main_ap`` to ``main_amp_line.ahead_flags``).
Release 4.0 therefore takes each line's delay decoded
(specification, section Alignment lines).
Registers for all three decoded sets added 54 um2 to the 10,606.5 um2 that
release 3.2's RTL synthesizes to and put the utilization at the floorplan at
55.10%, outside its bound (run 4.0-B).
With only the peaking amplitude set in registers and the one-term lines
decoded at the top, the RTL synthesizes to 10,634.6 um2.

The synthesized netlists, timed at SS with an ideal clock, give:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Release 3.2 RTL
     - Release 4.0 RTL
   * - Into ``peak_phase_line.ahead_flags``
     - 18 cells, 5 SLVT, 506 ps
     - 18 cells, 0 SLVT, 493 ps
   * - Into ``peak_amp_line.ahead_flags``
     - 20 cells, 12 SLVT, 512 ps
     - 18 cells, 5 SLVT, 511 ps
   * - Into ``main_amp_line.ahead_flags``
     - 17 cells, 5 SLVT, 508 ps
     - 18 cells, 1 SLVT, 484 ps
   * - Out of ``config_unit.align_main_ap``
     - 17 cells, 500 ps, to ``main_amp_line.ahead_flags``
     - 18 cells, 484 ps, to ``main_amp_line.ahead_flags``
   * - Out of ``config_unit.align_peak_main``
     - 18 cells, 500 ps, to ``peak_amp_line.ahead_flags``
     - 15 cells, 505 ps, to ``peak_phase_line.ahead_flags``
   * - Out of ``config_unit.align_peak_ap``
     - 20 cells, 512 ps, to ``peak_amp_line.ahead_flags``
     - 14 cells, 388 ps, to ``peak_amp_far_wrap``
   * - Into the peaking alignment registers, and into the ``peak_amp_*`` set
     - 13 cells, 416 ps
     - 13 cells, 418 ps, and 15 cells, 446 ps

Synthesis spends the time that the shorter logic frees on smaller cells and
fewer SLVT cells, so the arrivals stay near 500 ps.
Out of ``align_peak_main`` the worst path now runs through the one-term decode
into ``peak_phase_line.ahead_flags``, with 15 cells, where registers for all
three lines left 14 cells and 423 ps to ``peak_amp_far_wrap``.
The write path of the ``peak_amp_*`` set, with its adder, is the longest of
the new registers' inputs.

On run 4.0-L's layout the groups out of the alignment registers hold +45.0 to
+188.8 ps, but the row logic from ``write_row`` stayed the longest path into
the peaking amplitude line's flags, and the late clock at the flags drew two
hold buffers onto their data pins, so seven groups fall short (run record Fix
sites of run 4.0-L).
Registers for every line's decode, for the peaking amplitude line's alone,
and the late clock were tried.

RTL freeze
----------

The RTL of release 4.0 is frozen at e39e3f8, the commit that registers the
peaking amplitude decode alone, the last change that a run called for (run
4.0-B put the utilization at 55.10% with registers for all three lines).
The layout, the clock tree, the constraints' readings and the flow changed
after it, and the RTL did not.
