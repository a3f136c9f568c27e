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
at 348.6 ps at SS and 197.7 ps at FF against release 3.2's 347.0 and 197.2 ps.

The runs ran in copies of the checkout, 4.0-A and 4.0-B with the route stages'
overflow check lifted so that the later stages could be read; from 4.0-C on,
every run is the flow as committed.
Power of the runs before 4.0-J was read from the power check and sign-off of
each run, and runs 4.0-E and 4.0-G were stopped once their trees were read.
