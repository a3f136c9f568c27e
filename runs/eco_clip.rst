ECO of release 1.1: the clip monitor
====================================

This record belongs to release 1.1, commit 3ba6f1f, which holds the patches,
the ECO script, its configuration and the ``make`` targets named below.
Since release 2.0 the clip monitor is part of the RTL on main.

Release 1.1 adds the clip monitor (specification, section Clip monitor
(revision 2)) to the final routed database of release 1.0 without touching the
frozen RTL, scripts or layout stages.
``make eco-clip`` applies the patches in ``eco/`` to a copy of the sources,
synthesizes the patched RTL with the frozen synthesis script
(35,911 cells against 36,388 for the release RTL, because the synthesis of the
whole block comes out slightly different), and runs ``flow/eco_clip.tcl`` on
``build/pnr/7_eco.odb`` with the parasitics of the release's sign-off run.
The figures below are those of run eco-1, the ECO on the working layout, which
is the layout of release-1.0; run release-1.1 rebuilt it from a clean
checkout (run record Sign-off, section Release 1.1).

Method
------

The changed registers are named in the script: the five new flops
(``clip_reset``, ``clip_pulse[1:0]``, ``config_unit.clip_bits[1:0]``) and the
four bits of the status register's first stage that read ERROR 5:4 and ID 9:8.
Their fan-in cones are copied from the new netlist back to the registers,
ports and SRAM pins that the layout already holds, which gives 119 cells with
the two new clock gates.
Sign-off's equivalence of the final netlist with the resynthesized one shows
that no other register changed.
The old cones of the four bits leave 23 cells without load, which are removed
and listed under the [frozen] exceptions.

The new flops are made scan flops.
Each new gate hangs on the leaf of the tree whose flops in chains one flop
short lie nearest its registers, and each new flop is spliced into one of
those chains ahead of a flop on that leaf.
A gate on a leaf clocked its registers about 170 ps ahead of the gated
branches of the tree, whose flops sit two or three buffers deeper (clock skew
190 ps at SS in the first try, against 22.9 ps at release 1.0).
Clock buffers are therefore added ahead of each new gate until its registers
are clocked within 15 ps of their followers at SS.

Every start cell is locked while the new cells are legalized, and the start
cells are held against repair, so repair adds buffers rather than resizing.
Fill is removed for legalization and put back wherever no new cell landed.
The nets whose pins changed are routed again incrementally.
Hold of the new hops is then read on the routed wires, and a delay cell goes
ahead of any input of a new flop or follower still under 3 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release-1.0)
     - After (eco-1)
   * - Setup slack, SS, flow's timing
     - +46.9 ps
     - +42.8 ps
   * - Hold slack, FF, flow's timing
     - +5.7 ps
     - +6.3 ps
   * - Cells added
     -
     - 137: 119 of the cones (5 scan flops, 2 clock gates), 12 clock buffers, 5 repair buffers, 1 delay cell
   * - Cells removed
     -
     - 23, left without load
   * - Fill cells
     -
     - 496 taken out where new cells landed, 168 new
   * - Nets routed again
     -
     - 276
   * - Router markers
     - 0
     - 0
   * - Scan chains
     - 6 of 540 flops, 10 of 541
     - 1 of 540 flops, 15 of 541

The splices, each ahead of a flop on the same leaf as the new flop's gate:

.. list-table::
   :header-rows: 1

   * - New flop
     - Chain
     - Follower
     - Distance
   * - ``clip_reset``
     - 0
     - ``lane_path[3].peak_table.read_data[45]``
     - 52.4 um
   * - ``clip_pulse[0]``
     - 2
     - ``lane_path[3].peak_table.ram_wdata[44]``
     - 27.6 um
   * - ``clip_pulse[1]``
     - 5
     - ``lane_path[3].peak_table.amp_active``
     - 18.2 um
   * - ``config_unit.clip_bits[0]``
     - 10
     - ``ingress.cfg_word[9]``
     - 6.2 um
   * - ``config_unit.clip_bits[1]``
     - 13
     - ``ingress.cfg_word[58]``
     - 23.9 um

.. image:: eco_clip.png

The picture (``make eco-picture``) frames the added cells in white over the
dimmed layout.
The read cones lie in the configuration unit of the northwest arm, the
transport flops and their gate beside the table row between the branches,
and the OR trees of the lane conditions along the table channels.

Sign-off and checks
-------------------

``make eco-record`` ran sign-off on the ECO's configuration
(``signoff/okabena_dtx_eco.toml``), which includes the locked limits of the
block, the [frozen] table that ``make eco-frozen`` writes from the ECO's
record, and the ECO's own goals.
The run before it failed only the frozen check, on the twelve clock buffers,
which the table did not yet list; ``make eco-signoff-full`` then gave SIGNOFF
PASS (30 checks, reports under ``build/eco/signoff_run/full``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   figures: cells_added=137 cells_removed=23 cells_moved=0 cells_resized=0 nets_rerouted=319
   figures: setup_slack_ns=0.047522 hold_slack_ns=0.005626 power_mw=66.199 ir_drop_pct=2.126

Sign-off counts 319 nets rerouted against the ECO's 276, because it also counts
the nets whose wires the router moved around the new ones.
``make eco-checks`` ran the project's checks on the ECO's final netlist in the
patched copy, and all twelve passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1 (eco-1)
   * - Power, full load, back-off, idle
     - 22.85, 18.25, 1.94 mW
     - 22.91, 18.30, 1.99 mW
   * - Back-off and idle against full load
     - 79.8%, 8.5%
     - 79.9%, 8.7%
   * - Flops behind clock gates
     - 96.98% (8,392 of 8,653)
     - 96.97% (8,396 of 8,658)
   * - SLVT share
     - 0.71%
     - 0.71%
   * - Clock skew and port register offset, SS
     - 22.9 ps, 11.5 ps
     - 34.0 ps, 16.2 ps
   * - Scan shift simulation
     - 16 chains of 540 and 541
     - 16 chains, 1 of 540 and 15 of 541
   * - Four-state check after reset, RTL and final netlist
     - pass
     - pass, with ERROR read and required 0 after both resets
   * - Floorplan, notch test top, views and their self-test
     - pass
     - pass

The ECO adds 0.04 mW to every workload, nearly all of it in the twelve clock
buffers, which is within the 0.187 mW that back-off allowed at release 1.0.
The clock skew grows by the five new registers, which the buffers bring to
within 15 ps of their neighbours but not to the mean of the tree.

The ECO's own scripts were each seen to refuse a bad input:
``scripts/eco_cones.py`` stops on a register name that matches nothing
("no register matches config_unit.no_such_register"), and
``scripts/eco_frozen.tcl`` stops on a removed cell that the record does not
explain ("_99999_ (NAND2xp5_ASAP7_75t_L) was removed, and the record gives
no reason").
Sign-off's equivalence and RTL checks stand for the completeness of the list
of changed registers.

What went wrong on the way
--------------------------

- New register names were first created without the database's escapes of
  their brackets, so sign-off's extraction missed 18 nets on them, and its
  power check could not find them.
- Repair resized one start flop whose load grew, and legalization moved it by
  one site, which the frozen placement check refused. Start cells are now held
  during repair.
- The transport gate first drove its two flops at the two ends of the table
  row, and their clock arrived 180 ps late with 101 ps of slew. The flops now
  sit together at their gate.
- A hold margin of 4 ps for every endpoint padded 2,000 cells onto old scan
  hops, and the placed estimate of the new hops was 6 to 11 ps optimistic
  against the routed wires. The margin is now taken only at the new hops, on
  the routed wires.
- The transport gate was first opened by ``reset_in`` rather than a local
  reset, which the pin checks' reset window rule refused (the specification
  now gives ``clip_reset``).
