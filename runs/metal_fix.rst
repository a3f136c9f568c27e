Release 3.2 metal-only fix
==========================

Release 3.2 makes revision 3 (ERROR bit 6 PEAK_SEEN, ID revision 3) by
rewiring spares of release 3.1's final layout (specification, section Peak
monitor (revision 3)).
Sixteen logic spares, one pair of spare flops with its gate and the gate's
enable cell are rewired.
No cell is added, removed, moved or resized, and no fill moves.
Sign-off's frozen check keeps base_layers, pins and outline against release
3.1's final DEF.
This record gives the three runs of the fix, the final run 3.2-C against
release 3.1's run 3.1-F, and the paths, layers, nets and spares that the fix
changed.
Every run starts from run 3.1-F's final database, whose DEF (sha256
d6f7e43f7a5c) the checkout rebuilt from the committed files.

Runs
----

Run 3.2-A was the first plan, with the read bits built behind ``~reg_read``
and the changed nets routed on M2 to M7.
The flow's extraction of the routed layout gave the new read paths short at
SS, because ``reg_read`` settles last in the read decode and three new cells
stood behind it (design review, finding M5)::

    fix path SS max    -32.0  ingress.cfg_word[13]$_DFF_P_/QN -> config_unit.status_register_data[8]$_SDFF_PP0_/D
    fix path SS max    -21.4  ingress.cfg_word[13]$_DFF_P_/QN -> config_unit.status_register_data[6]$_SDFF_PP0_/D
    fix path SS max     42.9  ingress.cfg_word[12]$_DFF_P_/QN -> spare_21_flop_0/D

Run 3.2-B builds the read terms from the early nets and lets them meet
``reg_read`` only at the final AOI22.
Its worst new path on the flow's extraction was +29.1 ps at SS, and +41.6 ps on
sign-off's.
It was signed off with a trial configuration whose patched sources had the RTL
of revision 3 but release 3.1's bench, so only the bench, coverage, mutants and
netlist simulation failed, on the ID and ERROR reads that revision 2 expects;
frozen, equivalence, the RTL check, slack, DRC, LVS, power and drop passed.
Its route used 145 um of M6 and 25 um of M7.

Run 3.2-C routes the same nets on M2 to M5 alone, because M6 carries the table
channels' mouths at 107 to 110% in release 3.1's global route, and is the final
run (``make fix``, ``make r32-signoff-full``, ``make r32-checks`` in the
checkout).
Sign-off passed with the base layers frozen::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS okabena_dtx_r32: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes to base_layers, pins and outline, with 0 cells
added, removed, resized or moved and 37 nets rerouted, against the goal of 40.

Paths through the fix
---------------------

The worst setup and hold slack of the paths through the fix's new nets, on
sign-off's extraction of run 3.2-C in a timer session with every corner
(``make r32-fix-paths``, build/r32/checks/fix_paths.tsv), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``config_unit.status_register_data[6]`` D (ERROR bit 6)
     - +40.9
     - +237.8
     - +343.1
     - +102.0
     - +66.0
     - +42.3
   * - ``config_unit.status_register_data[8]`` D (ID bit 8)
     - +53.2
     - +244.9
     - +346.6
     - +147.0
     - +102.1
     - +71.2
   * - ``spare_21_flop_0`` D (PEAK_SEEN)
     - +57.1
     - +243.8
     - +347.8
     - +126.1
     - +82.8
     - +58.9
   * - ``spare_20_flop_0`` D (PEAK_SEEN)
     - +58.1
     - +244.8
     - +348.8
     - +125.3
     - +82.1
     - +58.1
   * - ``spare_gate_10`` ENA
     - +199.2
     - +340.4
     - +421.8
     - +175.2
     - +118.6
     - +85.8

The flow's own extraction gave +27.6 ps for the worst setup path at SS and
+44.4 ps for the worst hold path at FF.
Every new path holds hold at FF without a delay spare, so no spare buffer or
inverter pair was spent on hold.

Layers and nets
---------------

The changed nets are the new nets, the source nets that gain a load, the old D
nets and the spare nets that give up pins (ties, QN and the flops' TIEHI
nets).
They are routed in a scratch session from the patched DEF in which every
other net, the clock nets included, is held as special wiring with exactly its
shapes, on M2 to M5, because the table channels' mouths hold M6 near its limit.
Their wiring is spliced into release 3.1's DEF, and the stage compares every
unchanged net's entry with release 3.1's and stops on a difference.

The stage's comparison found 44,815 unchanged nets identical in connections
and wiring, and SPECIALNETS, COMPONENTS, PINS, VIAS, ROWS, TRACKS and the
rest unchanged (build/r32/pnr/wiring_summary.txt).
The changed nets' wiring by layer, in um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 3.1
     - Release 3.2
     - Vias up, 3.1
     - Vias up, 3.2
   * - M1
     - 0
     - 0
     - 133
     - 147
   * - M2
     - 33.6
     - 8.7
     - 92
     - 133
   * - M3
     - 41.9
     - 10.8
     - 37
     - 116
   * - M4
     - 89.5
     - 316.7
     - 12
     - 149
   * - M5
     - 21.6
     - 254.3
     - 6
     - 0
   * - M6
     - 76.1
     - 0
     - 0
     - 0
   * - Total
     - 262.6
     - 590.4
     - 280
     - 545

Wires changed on M1 (vias and pin patches) to M6; on M6 only segments of the
rerouted source nets were removed, and M7 to M9 and the grid are untouched.
The 37 rerouted nets are the 16 new nets (``fix_*``), the 14 source and old D
nets (the four ``active_12`` QN, the QN of ``reset_local`` and
``unit_enable``, ``_13431_``, ``net1490``, ``_12760_``, ``net1931``,
``_12615_``, ``_11408_``, ``_12919_``, ``_12930_``) and seven spare nets
(``spare_11_lo``, ``spare_20_lo``, ``spare_21_lo``, ``spare_20_qn``,
``spare_21_qn``, and ``spare_20_hi`` and ``spare_21_hi``, which lost their only
load and carry no wire).

Spares used
-----------

The fix sits at the configuration unit's registers that it reads and writes
(``reset_local``, ``unit_enable`` and ``status_register_data[6]`` and ``[8]``),
between x = 32 and 55 um and y = 44 and 57 um.
The pair of gate 10 (groups 20 and 21) is the nearest to them, and the four
peaking tables' ``active_12`` registers lie within 10 um of group 11.
Each logic cell is the free spare of its kind that gives the least new wire:
the plan starts at the spares nearest the pair and moves or swaps cells while
the half-perimeter of the new nets and the growth of the source nets shrink.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Spare
     - Role
     - Function
   * - ``spare_20_flop_0``, ``spare_21_flop_0``
     - ``peak_seen``
     - both take ``fix_peak_next`` and are clones of one register; their QN stay in their chains
   * - ``spare_gate_10``
     - ``u_peak_gate``
     - its CLK, SE and ENA keep their release 3.1 nets
   * - ``spare_gate_10_enable`` (OR2)
     - gate enable
     - ``fix_peak_reset | fix_peak_load``
   * - NAND2, NAND2, NOR2
     - ``peak_set_n``
     - ``~(active_12[0] | ... | active_12[3])`` from the four registers' QN
   * - INV
     - ``fix_peak_reset``
     - ``reset_local`` from its QN
   * - INV, INV
     - ``fix_peak_q``, ``fix_peak_q_load``
     - ``peak_seen`` from each flop's QN
   * - OAI22
     - ``fix_peak_hold_n``
     - ``~(Q & (~wr | ~d6))``, that is ``QN | peak_clear``
   * - AOI22
     - ``fix_peak_next`` (D)
     - ``~(reset | (set_n & hold_n))``, that is ``~reset & (set | (Q & ~peak_clear))``
   * - OAI22
     - ``fix_peak_load``
     - ``~(~unit_enable & (set_n | Q))``, that is ``unit_enable | (set & ~Q)``
   * - NAND2, NOR2
     - ``fix_read_peak``
     - ``~half & (address == ERROR) & Q``
   * - AOI22, INV
     - ``fix_read_6`` to ``status_register_data[6]``
     - the old D or ``reg_read & fix_read_peak``
   * - NOR2
     - ``fix_read_id``
     - ``~half & (address == ID)``
   * - AOI22, INV
     - ``fix_read_8`` to ``status_register_data[8]``
     - the old D or ``reg_read & fix_read_id``

The fix used 20 of the 588 spares (build/r32/pnr/spares_used.tsv): the pair of
gate 10 (``spare_20_flop_0``, ``spare_21_flop_0``), ``spare_gate_10`` and its
enable cell, and 16 logic spares from groups 11, 20 and 21 (3 AOI22, 5 INV, 3
NAND2, 3 NOR2, 2 OAI22, 2.08 um2 in all).
39 of 42 groups are left whole; the group report (runs/spare_groups.rst,
``make r32-spare-report``) gives each group's use and its free cells.
Group 20 keeps its NAND2s, NOR2s, XOR2 and buffer, group 21 its XOR2 and buffer, and
group 11 an INV, a NAND2, a NOR2, the OAI22, the XOR2, the buffer and its
flop.

Source nets
-----------

The source nets are found by function, not by name: the fix stage simulates
the released netlist's logic between registers on 4,096 random draws, with the
configuration words drawn so that the addresses and opcodes of interest occur,
and takes a net that equals the wanted function of the registers on every
draw.
Of the nets that qualify, it takes the one whose pins already reach nearest
the fix, and of those the shortest, because each source net is routed again.
The sign-off equivalence check of the trial netlist then proves the choice.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Function
     - Net, driver
     - Why this net
   * - ``~active_12`` of each peaking table
     - the four registers' QN
     - the set's registers, with over 430 ps of setup slack on their own paths; the fix-site table's gate-enable nets are too short
   * - ``~reset_local``, ``~unit_enable``
     - the two registers' QN
     - the registers themselves, so the gate enable comes from registers alone
   * - ``~(reg_write & address == ERROR)``
     - ``_13431_``, the NAND2 of the clip and error clears
     - the clear decode, which already reaches D pins with about 100 ps of slack
   * - ``~data[6]``
     - ``net1490``, an inverter of ``cfg_word[22]``
     - its loads already lie in the configuration unit, while the register itself sits 60 um away at ingress
   * - ``reg_read``
     - ``_12760_``, the AND3 of the read decode
     - it settles last, about 776 ps at SS, so it meets the new terms only at the final AOI22
   * - ``address == ERROR``, ``~(address == ID)``
     - ``_12615_`` and ``_11408_``, the address decodes of the read multiplexer
     - the decodes that the read multiplexer itself uses
   * - ``half``
     - ``net1931``, the copy of ``cfg_word[4]`` that the read multiplexer takes
     - it is driven inside the unit, where the register's own output starts 60 um away
   * - old D of ``status_register_data[6]`` and ``[8]``
     - ``_12919_`` and ``_12930_``
     - the read multiplexer's outputs, ORed with the new bits ahead of the D pins

Figures
-------

Run 3.2-C closes with every limit and release 3.1's goals.
The fix's cells draw 0.001 mW in every workload, because the set terms switch
only with the peaking flags and the gate opens only on a change of the bit or
around packets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 3.1-F)
     - Release 3.2 (run 3.2-C)
     - Source
   * - Setup at SS, func
     - +10.0 ps
     - +10.0 ps
     - sign-off
   * - Hold at FF
     - +5.7 ps
     - +5.7 ps
     - sign-off
   * - Full load
     - 26.685 mW
     - 26.686 mW
     - power check
   * - Back-off
     - 78.93% (21.061 mW)
     - 78.93%
     - power check
   * - Idle
     - 11.2% (2.984 mW)
     - 11.2% (2.985 mW)
     - power check
   * - Fix logic (the 20 used spares)
     - none
     - 0.001 mW in every workload
     - power breakdown
   * - Standard-cell power
     - 26.416 mW
     - 26.418 mW
     - sign-off
   * - Drop, VDD and VSS
     - 1.58%, 1.71%
     - 1.58%, 1.71%
     - sign-off
   * - SLVT share
     - 5.11%
     - 5.11%
     - Vt check
   * - Gated flops
     - 96.88% (96.86% without spare flops)
     - 96.88% (96.86%)
     - gating check
   * - Port registers around the mean arrival, SS
     - 21.5 ps
     - 21.6 ps
     - clock report
   * - Mean clock arrival at the registers, SS
     - 353.1 ps
     - 353.1 ps
     - clock report
   * - Cells
     - 43,466 placed
     - 43,466 placed
     - sign-off
   * - Nets rerouted
     - none
     - 37
     - sign-off (frozen)

The project's checks on the fixed layout (``make r32-checks``) passed 14 of
14 after the four-state check of the resynthesized netlist was given no list
of used spares, which it had refused because that netlist holds none: model
self-check (201,094 passed), pin checks (12 runs), the spare checks with the
list (20 used, 39 groups whole) and their self-test (20 of 20), the stage's
read-back check (192 markers at the notch pins, none on a changed net, 0
wiring faults) and the wiring self-test (11 of 11), the notch top, the three
workloads, gating, Vt share, four-state on the resynthesized revision 3
netlist and on the fixed netlist (8,710 registers, 0 unknown, the 2 used spare
flops held known), scan check and shift (16 chains), and the clock report.
Every spare check read the fix stage's list of used spares, and their
self-test failed on a copy with a used spare left off the list, on a tied
spare listed and on a listed spare moved by one site.
