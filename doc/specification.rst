Okabena-DTX specification
=========================

Okabena-DTX is the Doherty digital-RF polar modulator of one transmit chain of
a 5G transceiver.
On every cycle of the 1474.56 MHz transmit sample clock it takes four baseband
I/Q samples, converts each to amplitude and phase, splits the amplitude
between a main and a peaking branch, corrects each branch through its own
AM-AM/AM-PM table, adds the carrier phase of an offset NCO, aligns amplitude
against phase and peaking against main, and drives amplitude codes to the
amplifier row drivers on the east edge and phase codes to the phase modulator
in the notch.
The clock is 48 times the 30.72 MHz NR rate, so each branch carries
5.898 GS/s.

The block is hardened flat on ASAP7 as one macro with eight fakeram_256x64
SRAMs in an L-shaped outline.
Release 4.2 holds revision 3 of the function, which adds the peak monitor,
and its final layout (run 4.2-D) has 42,645 standard cells and
588 spare cells.
Release 4.2 keeps release 4.1's routed layout and changes only the threshold
voltage of the cells that carry the assertion of ``rst_n`` (section Reset), so
the figures of run 4.1-L below hold for it wherever the ECO leaves them
alone.
The ports, packet format, registers and reset behaviour are given in the
interface document (Interface).
This document gives the function bit for bit, the microarchitecture, the
clocking, the floorplan, clock tree and spare cells with the derivation of
their sizes and margins, the timing and power budgets, and the checks that
hold the block to them.
Figures name their run, and the runs are listed in the run record index.

Function
--------

Formats
~~~~~~~

All arithmetic is two's complement.
The reference model follows this section bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Definition
   * - Amplitude code a
     - CORDIC magnitude, about round(abs(I + jQ) / 8), saturated to 4095
   * - Modulation phase
     - CORDIC angle, about atan2(Q, I) in units of 2 pi / 4096, modulo 4096
   * - Main code
     - min(a, T)
   * - Peaking code
     - a - T when a > T, else 0
   * - Peak-active PA
     - a > T
   * - Table index, fraction f
     - Code bits 11:4 and bits 3:0
   * - Table entry
     - Amplitude value bits 55:42, amplitude slope 41:28, phase value 27:14, phase slope 13:0
   * - Interpolation
     - value + ((slope * f + 8) >>> 4), with an arithmetic shift; the amplitude sum is 15 bits, -15,872 to 15,870
   * - Amplitude result
     - Amplitude interpolation saturated to 0 to 4095
   * - Carrier phase of lane k
     - Bits 31:20 of A + k F (NCO in the interface document)
   * - Phase result
     - (modulation phase + carrier phase + phase interpolation) modulo 4096

T is the TRANSITION register.
The main branch reads the main tables at the main code and the peaking branch
reads the peaking tables at the peaking code, each through the copy of its own
lane.
MA and MP are the main amplitude and phase results, XA and XP the peaking
ones.
The interface document defines how these reach the outputs.

CORDIC
~~~~~~

The CORDIC works in vectoring mode on x and y of 24 bits with six guard bits,
and on an angle z of 18 bits in units of one turn / 2^18.

1. Fold to the right half plane: if I < 0, then x = -I, y = -Q and
   z = 2^17; otherwise x = I, y = Q and z = 0.
   Then x and y are shifted left by 6.
2. Iterations i = 0 to 12: if y >= 0, then x += y >>> i, y -= x >>> i and
   z += ATAN[i]; otherwise x -= y >>> i, y += x >>> i and z -= ATAN[i].
   The shifts are arithmetic, both updates use the x and y from before the
   iteration, and z wraps modulo 2^18.
3. Phase code: bits 17:6 of (z + 32) modulo 2^18.
4. Amplitude code: min(4095, (x * 9949 + 2^22) >> 23).

ATAN[0..12] is round(atan(2^-i) / (2 pi) * 2^18):
32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10.
The constant 9949 is round(2^14 / K) for the CORDIC gain K = 1.646760 of 13
iterations.
x stays within 0 to 2^23 - 1 and y within -2^23 to 2^23 - 1 for every input,
so no intermediate value overflows.

The pipeline carries only the significant bits.
After iteration i the magnitude of y is below x 2^-i, so y is registered with
22, 20, 19, 17, 15 and 13 bits after stages 3 to 8, and the angle travels as
the fold bit and one direction bit per iteration.
The stage at edge 10 forms z as fold 2^17 plus the sum of ATAN[i] less twice
the sum of ATAN[i] over the iterations that turned the other way, modulo 2^18.
Both are bit-identical to the steps above, which an exhaustive run over all
2^32 inputs confirmed, and they remove 122 flops per lane that would be
clocked on every cycle.

Accuracy against exact arithmetic, from the reference model's self-check over
all quadrants and the full input range:

.. list-table::
   :header-rows: 1

   * - Result
     - Bound
     - Range
   * - Amplitude code
     - within 0.64 LSB of abs(I + jQ) / 8, before saturation
     - every input
   * - Phase code
     - within 1 LSB of atan2(Q, I)
     - abs(I + jQ) >= 64
   * - Phase code
     - 1136, the sum of the angle table
     - I = Q = 0

Below a magnitude of 64 the phase error grows to about 10 LSB at magnitude 1,
because the guard bits run out.
Such samples carry amplitude codes of 8 or less, where the amplifier output is
negligible.
The phase is still defined there, and the block and the model agree on it bit
for bit.

Microarchitecture
-----------------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Module
     - Copies
     - Work
   * - okabena_dtx
     - 1
     - Top level, reset distribution
   * - dtx_ingress
     - 1
     - Input register, beat decode, transmit-off window
   * - dtx_config
     - 1
     - Registers, table write and read, status return
   * - dtx_cordic
     - 4
     - Quadrant fold, vectoring iterations, gain, rounding
   * - dtx_nco
     - 1
     - 32-bit accumulator and four carrier phases
   * - dtx_split
     - 4
     - Main and peaking codes, peak-active flag
   * - dtx_table
     - 8
     - Address register, table RAM, amplitude and phase interpolators
   * - dtx_phase_sum
     - 8
     - Modulation, carrier and AM-PM phase
   * - dtx_align
     - 3
     - Delay lines for main amplitude, peaking phase and peaking amplitude
   * - dtx_align_decode
     - 3
     - A line's delay as beats, lanes and row wraps
   * - dtx_egress
     - 1
     - Output code registers, muting and hold
   * - dtx_table_ram
     - 8
     - Wrapper of fakeram_256x64
   * - dtx_clock_gate
     - many
     - Wrapper of the ICG cell
   * - dtx_reset_sync
     - 1
     - Reset synchronizer

The top-level parameter ALIGN_DEPTH (a multiple of four from 32 to 64) sets the
alignment range.
It is 64, the depth whose synthesis comes nearest the planned size (section
Size).
Each phase code goes through the split and egress in rings of slots rather
than in pipeline registers (section Phase rings).

Pipeline
~~~~~~~~

Edges count from the input register (edge 0) of a beat.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Unit
     - Work
   * - 0
     - ingress
     - Input register
   * - 1
     - ingress
     - Decode and fan-out to the lanes
   * - 2
     - cordic
     - Quadrant fold
   * - 3 to 9
     - cordic
     - Iterations 0 to 12, two a stage
   * - 10
     - cordic
     - Gain product of x, phase rounding
   * - 11
     - cordic
     - Amplitude rounding and saturation
   * - 12
     - split
     - Main and peaking codes and PA, registered at the SRAM pins
   * - 13
     - table
     - SRAM read
   * - 14
     - table
     - Interpolation
   * - 15
     - table, phase sum
     - Amplitude saturation, phase sum
   * - 16
     - align
     - Transport to the delay lines beside the output edges
   * - 17
     - align
     - Line write, or bypass at zero delay
   * - 18
     - align
     - Beat select and lane rotation
   * - 19
     - egress
     - Output code register

The latency is 19 cycles against the limit of 26.
The seven spare cycles are kept for stages that placement shows to be long.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Each signal below is a register output of its source unit, loaded at the edge
given, for a beat at edge n or a packet at edge p.
Every unit also has ``clk``, ``reset_in`` and ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - From, to
     - Signals
     - Edge
   * - ingress, cordic
     - ``sample_ahead``
     - n (input register)
   * - ingress, cordic
     - ``sample_valid``, ``sample_data[127:0]`` (lanes as ``bb_data``)
     - n + 1
   * - ingress, config
     - ``cfg_ahead``
     - p (input register)
   * - ingress, config
     - ``cfg_valid``, ``cfg_accept``, ``cfg_word[71:0]`` (packet bits 71:0)
     - p + 1
   * - cordic, split
     - ``out_ahead``
     - n + 10
   * - cordic, split
     - ``out_angle_valid``, ``out_angle[11:0]`` (formed from the stage-9 registers)
     - n + 9, written into a phase slot of the split at n + 10
   * - cordic, split
     - ``out_valid``, ``out_amp[11:0]``
     - n + 11
   * - nco, phase sum
     - ``carrier[47:0]``, lane k in bits 12k+11:12k
     - n + 14, for the beat at n
   * - config, nco
     - ``nco_fcw_load``, ``nco_phase_load``, ``nco_value[31:0]``
     - p + 2
   * - config, table
     - ``cfg_tab_open[1:0]`` (bit b for branch b), ``cfg_tab_we``, ``cfg_tab_index[7:0]``, ``cfg_tab_wdata[55:0]``
     - p + 2
   * - table, config
     - ``tab_rdata_main[223:0]``, ``tab_rdata_peak[223:0]``, lane k in bits 56k+55:56k
     - p + 5
   * - peaking tables, config
     - ``peak_active_any``, the OR of the four ``stage_12_active`` (revision 3)
     - n + 12
   * - config, split, align, egress
     - ``transition[11:0]``, ``align_main_ap[6:0]``, ``align_peak_ap[6:0]``, ``align_peak_main[6:0]``, ``mute``
     - static while samples flow

``cfg_tab_open[b]`` is high for one cycle for each accepted table access of
branch b.
It opens the branch's table group and address register gates for the next
edge (p + 3), at which the address registers take the request.
The SRAMs write or read at p + 4, and every copy of the branch captures its
read word at p + 5, so that the configuration unit selects the lane copy at
p + 6.
The status register is loaded at p + 8.
``sample_ahead``, ``cfg_ahead`` and ``out_ahead`` let a unit gate open one
cycle before the data arrives, because every gate enable comes from a register.

The NCO accumulator runs two cycles behind the input register, so that a load
from the configuration unit, applied at p + 3, gives exactly A(p + 1) and
F(p + 1).
The carrier of lane k of the beat at edge n is formed at n + 14 from the
accumulator eleven cycles later, as A(n + 11) + (k - 44) F.
This is exact because no packet is accepted within B cycles after a beat, so
no load can fall between n and n + 11.
It saves a twelve-stage delay line of ungated flops.

Phase rings
~~~~~~~~~~~

A phase code waits in two places where its pipeline would otherwise hold it
in registers clocked on every beat.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Ring
     - Function
   * - Split, four slots
     - The CORDIC's phase of a sample is written into one slot at edge n + 10, from the stage-9 registers, and read into ``modulation_phase`` at edge n + 14. It takes the place of phase registers at edges 10 to 13.
   * - Egress, three slots
     - The main phase from the phase sum is written into one slot and read into ``pm_main_code`` as many edges after the phase sum as the main amplitude takes with its line in bypass. It takes the place of main phase registers at edges 16 to 18.

Each slot is a register behind a gate that opens only for the write into it.
The slot counts run on the free clock.
The egress count returns to 0 from any value within one edge.
The slot registers are reset to 0 with their gates open, so that the
four-state check can read them after every reset.
The split's ring saves 0.578 mW at full load against phase registers at
edges 10 to 13 (run 3.0-T against run 3.0-T-off).

Module ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Ports
   * - dtx_ingress
     - ``clk``, ``reset_in``, ``rst_sync_n``, ``scan_en``, ``bb_valid``, ``bb_cfg``, ``bb_data[127:0]``, ``sample_ahead``, ``sample_valid``, ``sample_data[127:0]``, ``cfg_ahead``, ``cfg_valid``, ``cfg_accept``, ``cfg_word[71:0]``
   * - dtx_cordic
     - ``clk``, ``reset_in``, ``scan_en``, ``in_ahead``, ``in_valid``, ``in_i[15:0]``, ``in_q[15:0]``, ``out_ahead``, ``out_valid``, ``out_amp[11:0]``, ``out_angle[11:0]``, ``out_angle_valid``
   * - dtx_nco
     - ``clk``, ``reset_in``, ``scan_en``, ``nco_fcw_load``, ``nco_phase_load``, ``nco_value[31:0]``, ``carrier[47:0]``
   * - dtx_config
     - ``clk``, ``reset_in``, ``rst_sync_n``, ``scan_en``, ``cfg_ahead``, ``cfg_valid``, ``cfg_accept``, ``cfg_word[71:0]``, ``transition[11:0]``, ``mute``, ``align_main_ap[6:0]``, ``align_peak_main[6:0]``, ``peak_amp_bypass``, ``peak_amp_lanes[1:0]``, ``peak_amp_beats[5:0]``, ``peak_amp_near_wrap[5:0]``, ``peak_amp_far_wrap[5:0]``, ``nco_fcw_load``, ``nco_phase_load``, ``nco_value[31:0]``, ``cfg_tab_open[1:0]``, ``cfg_tab_we``, ``cfg_tab_index[7:0]``, ``cfg_tab_wdata[55:0]``, ``tab_rdata_main[223:0]``, ``tab_rdata_peak[223:0]``, ``clip_pulse[1:0]``, ``peak_active_any``, ``st_valid``, ``st_data[31:0]``
   * - dtx_reset_sync
     - ``clk``, ``rst_n``, ``rst_sync_n``
   * - dtx_clock_gate
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - dtx_table_ram
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[55:0]``, ``rdata[55:0]``
   * - dtx_align_decode
     - ``delay_first[6:0]``, ``delay_second[6:0]``, ``bypass``, ``lanes[1:0]``, ``beats``, ``near_wrap``, ``far_wrap``

The modules with ALIGN_DEPTH as a parameter are okabena_dtx, dtx_ingress,
dtx_config and dtx_align.

Alignment lines
~~~~~~~~~~~~~~~

Three dtx_align instances hold the delayed streams: main amplitude (delay d1),
peaking phase (d2) and peaking amplitude (d2 + d3).
Main phase has no line. It waits in a ring of three slots in egress, so that it
reaches ``pm_main_code`` as many edges after the phase sum as the main amplitude
with the line in bypass.
The main amplitude and peaking phase lines hold ALIGN_DEPTH / 4 + 1 beats, and
the peaking amplitude line holds ALIGN_DEPTH / 2 + 1 beats.

Each line is a circular buffer of rows, one beat per row.
At edge 17 it writes the row at its write pointer, and at edge 18 it reads the
two rows q and q + 1 behind the row just written, where the delay is
d = 4q + r, and rotates them by r lanes.
Lane k then takes lane k - r of row q when k >= r, else lane k - r + 4 of
row q + 1.
A delay of zero takes a bypass of the same stage count.
The rows never load in bypass, yet their gates see every edge and their data
pins follow every beat, so the main amplitude line stops both while it is in
bypass and not in reset (parameter ``QUIET_BYPASS``): a line gate in front of
the row gates closes, and the rows' data inputs are held at 0.
The peaking lines keep their rows open, because that saving would fall at full
load alone and lift the back-off share above its bound.

Each line takes its delay decoded by dtx_align_decode, so that neither the
delay sum nor a modulo lies on the paths into its flags.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Signal
     - Value, for a delay d = 4q + r
     - Width
   * - ``bypass``
     - 1 where d is 0
     - 1
   * - ``lanes``
     - r
     - 2
   * - ``beats``
     - q
     - row pointer
   * - ``near_wrap``
     - ROWS - q
     - row pointer
   * - ``far_wrap``
     - ROWS - 1 - q
     - row pointer

ROWS is the line's row count, and the row pointers are 5, 5 and 6 bits wide
for the three lines at an ALIGN_DEPTH of 64.
The set exists three times, as ``main_amp_*``, ``peak_phase_*`` and
``peak_amp_*``, for the delays d1, d2 and d2 + d3.
The top decodes ``align_main_ap`` and ``align_peak_main`` in front of the
main amplitude and peaking phase lines.
The ``peak_amp_*`` set is held in registers of the configuration unit, which
load at the edge that loads ALIGN_PEAK_MAIN or ALIGN_PEAK_AP, from the written
value and the other peaking alignment, and take the decode of 0 in reset.
A write therefore acts at the same edge as in release 3.2, and the alignment
registers read back unchanged.
The wraps are decoded from the two terms rather than from their sum, so that
the write path of the ``peak_amp_*`` registers stays close to that of the
alignment registers.

A line forms the rows q and q + 1 behind its write pointer w side by side, as
w - q and w - q - 1, or as w + ``near_wrap`` and w + ``far_wrap`` where the
difference borrows.
The peaking amplitude line holds these two rows in registers of its own, the
row pointers (parameter ``ROW_POINTERS``), so that its flag select starts at a
register and no sum on w lies in front of ``ahead_flags``.
The near and far selects of its data take the pointers one edge later.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Row pointers at the edge
   * - Local reset
     - Rows 0 and ROWS - 1, those of w = 0 with the decode of 0
   * - Write of ALIGN_PEAK_MAIN or ALIGN_PEAK_AP
     - The rows of the next value of w with the newly decoded terms, at the edge that loads the ``peak_amp_*`` registers
   * - Step of w
     - One row on, with the wrap at ROWS - 1 of w

The configuration unit gives the line its load, the decode that feeds the
``peak_amp_*`` registers and its own unit gate enable.
The pointers have a gate of their own, opened by that enable, the line's local
reset and the line's activity, so that a write reaches them while the line's
unit clock is stopped.
The line then reads neither wrap register, and synthesis removes both.
``make align-pointer-proof`` proves by induction that each pointer equals the
row that w and the ``peak_amp_*`` registers give, in every state after three
edges of reset from any start, and shows that the equality fails from a start
without reset.
``make align-pointer-mutants`` passes only when each mutant of the pointers'
logic fails that proof.

Every row carries one flag per lane, reset to empty.
For the main amplitude line a flag is set when its lane held a sample, and for
the peaking lines when the sample was peak-active.
A slot read with its flag clear gives amplitude code 0 and no phase update.
After the last sample a line goes on writing rows, flags included, until every
row has been overwritten, and only then does its clock stop, so that no old
sample is read again.
In the peaking lines a row whose four lanes are all inactive writes only its
flags.

Tables
~~~~~~

Each dtx_table holds the address register (the split's output register),
one dtx_table_ram, the read capture and the two interpolators of one lane of
one branch.
A main table reads in every cycle in which its lane carries a sample, and a
peaking table only when its lane is peak-active.
A configuration access wins the address register in its cycle.
Writes happen only in transmit-off, so they never meet a read of the datapath.

fakeram_256x64 has a typical view only.
Sign-off derates it by 10%, to an access time of 240 ps and setup and hold of
55 ps, and every figure that rests on that view is an estimate.
The simulation model of the project drives ``rd_out`` unknown in the cycle after
a cycle without a read, so that a stage that uses a word that was never read
shows X in four-state simulation.

Configuration
~~~~~~~~~~~~~

dtx_ingress decides acceptance with a counter of cycles since the last sample
beat, which saturates at B + 1 and is set to B + 1 by reset.
dtx_config handles one packet per cycle in order, so that a read always sees
every earlier write.
Register reads and writes are done at p + 2.
Table reads return through the read capture registers of the tables, and every
status word passes through a delay line of fixed length, so that all status
words leave at p + 8.

Clip monitor (revision 2)
~~~~~~~~~~~~~~~~~~~~~~~~~

The clip monitor sets ERROR bits 5:4 of the interface document (section Clip
monitor).
Its logic is small, and every part of it sits behind a clock gate that opens
only around a clip, a packet or a reset.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Unit
     - Work
   * - 14
     - table
     - ``amp_clip`` of each lane: the interpolation register ``amp_14`` is
       negative or above 4095 and the lane's ``active_14`` is set
   * - 15
     - top
     - ``clip_pulse[1:0]`` (bit 0 main, bit 1 peaking) takes the OR of the
       four lanes of its branch
   * - 16
     - config
     - ``clip_bits[1:0]`` takes ``clip_pulse``, which becomes ERROR bits 5:4

Each lane's condition is qualified by ``active_14``, because ``amp_14`` keeps
its last value while the lane is idle and is unknown after reset.
An unqualified term would set PEAK_CLIP again in a later burst that clips
nothing, and would make ERROR unknown after reset.

``clip_pulse`` is reset by its own local reset ``clip_reset``, a registered
copy of ``reset_in`` like that of every unit, and is clocked through its own
gate, whose enable is the register's input or its output (or the local reset).
It therefore carries a one-cycle pulse per clipping beat and returns to 0 one
edge after the last clip of a burst.
A register that stopped with the branch would hold the last sample's clip and
set the bit again over a later clear.
The hop from the table row to the configuration unit is about 175 um, which
fits in one stage, so no further register is added.

ERROR bits 3:0 are clocked through the configuration unit's gate, which opens
only around packets.
``clip_bits`` therefore has a gate of its own, enabled by the local reset, an
arriving pulse or the unit enable, and its sticky update (clear by an accepted
REG_WRITE to ERROR, then set by ``clip_pulse``) does not wait for a packet.
The ID and ERROR read multiplexers change with it.
The additions are five flip-flops (with the local reset) and two clock gates.

None of the power workloads clips, so the monitor adds almost no power to
them.

Peak monitor (revision 3)
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3 adds PEAK_SEEN, ERROR bit 6 of the interface document (section
Peak monitor).
The logic sits in the configuration unit and is what spare cells can build:
one register behind a clock gate of its own, an OR of four flags and the clear
decode.
It is cycle for cycle that of release 3.2, which made it in metal only from
spare cells (run record Release 3.2 metal-only fix).

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Unit
     - Work
   * - 12
     - table
     - ``active_12`` of each peaking table, the split's peak-active flag registered at the SRAM pins, leaves as ``stage_12_active``
   * - 12
     - top
     - ``peak_active_any`` is the OR of the four peaking tables' ``stage_12_active``, with no register
   * - 13
     - config
     - ``peak_seen`` takes the set, which becomes ERROR bit 6

The set is taken from these flags, and from no other register, because their
paths kept more than 400 ps of setup slack on release 3.1's layout (run
3.1-F), on which release 3.2 built the monitor from spares.
The main tables' ``stage_12_active`` is left open.
The flag follows a > T alone, so MUTE, which acts in egress, and the alignment
lines, which lie behind the tables, cannot change it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Term
     - Function
   * - ``peak_set``
     - ``peak_active_any``
   * - ``peak_clear``
     - ``reg_write && address == ADDR_ERROR && data[6]``, an accepted REG_WRITE to ERROR with packet bit 22 at 1, in the cycle before p + 2
   * - ``peak_seen`` (D)
     - ``~reset_local & (peak_set | (peak_seen & ~peak_clear))``, so the set wins over a clear in the same edge, and the local reset clears the bit synchronously
   * - ``u_peak_gate`` enable
     - ``reset_local | unit_enable | (peak_set & ~peak_seen)``, clocking ``peak_clk``

``reset_local``, ``unit_enable`` and ``reg_write`` are the unit's own signals.
The flags arrive while the unit gate is closed, so ``peak_seen`` has a gate of
its own.
A set opens it only while the bit is 0, so in sustained traffic it opens once
after each clear or reset, and otherwise only around packets through
``unit_enable``, which lets the clear in.
While the gate is closed the unit holds no packet, so ``peak_clear`` is 0, and
either the bit is 1 or the set is 0, so the register would load its own value.
Any change that only opens the gate more often is therefore invisible at the
outputs.
The ``reset_local`` term never opens the gate alone, because ``unit_enable``
is also a registered copy of ``reset_in``, and it is kept because every
gate enable is forced high by its unit's local reset.

An accepted clear cannot meet a set through the ports, because no packet is
accepted within B cycles of a sample beat, so the priority of the set shows
only to a test that forces the transmit-off window open.
The local reset clears ``peak_seen`` at the same edges as the tables'
``active_12``, and both stay cleared until the local resets are released, so
no sample in flight at the reset sets the bit afterwards.
The ERROR read multiplexer takes ``{25'd0, peak_seen, clip_bits, error_bits}``
and the ID's revision byte is 0x03.
The additions are one flip-flop, one clock gate, the OR of four flags, the
clear decode and a wider read multiplexer.

Clocking, reset and gating
--------------------------

Clock
~~~~~

There is one functional clock domain, ``clk`` at 1474.56 MHz.
The exact period is 678.168 ps, and the constraints take it as 678.16 ps, so
that the constrained period is never longer than the specified one.
The scan shift mode runs the same port at 10 ns.
Release 2.0 and earlier ran the same function at 1228.8 MHz (813.8 ps), 40
times the NR rate.

Reset
~~~~~

``rst_n`` is asserted asynchronously and released synchronously by
dtx_reset_sync, three DFFASRHQNx1_ASAP7_75t_L flip-flops outside the scan
chains.
Its output ``rst_sync_n`` masks the captured ``bb_valid`` and ``bb_cfg`` in
dtx_ingress and the status valid in dtx_config with an AND gate, so that no
beat is taken and no status word leaves from the moment ``rst_n`` falls.

The top registers ``rst_sync_n`` once (``reset_in``, active high), and every
unit registers ``reset_in`` again into its own local reset on the free clock.
The local reset clears control state synchronously: valids, row flags,
counters, registers, the NCO and the output code registers.
Datapath registers are not reset, and the tables keep their contents.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge after the change of ``rst_n``
   * - ``reset_in`` asserted
     - 1st edge after the fall
   * - Local resets asserted, every gate enable forced high
     - 2nd
   * - Control state cleared, outputs at 0
     - 3rd
   * - ``rst_sync_n`` released
     - 3rd edge after the rise
   * - ``reset_in`` released
     - 4th
   * - Local resets released
     - 5th
   * - First beat or packet taken
     - 6th

The minimum low time of three edges covers the distribution stages and one
edge with every gate open, from any start state.

The fall of ``rst_n`` reaches the masks, the idle count, ``reset_in`` and
``st_valid`` through the set arc of the synchronizer's last stage, within the
one period that the constraints give every path from ``rst_n``, counted from
the mean clock arrival.
After that arrival (378.6 ps at SS) about 257 ps remain to a register's data
input, and the five gates between ``rst_sync_n`` and the idle count take most
of them, so the ECO puts the 15 cells of these paths on SLVT (section
Threshold voltages).
The timer leaves preset and clear arcs out unless told to, so these paths are
timed by the reset assertion check alone (section Targets and their checks),
on run 4.2-D with +26.8 ps at SS at ``ingress.idle_count[1]``.

Clock gating
~~~~~~~~~~~~

Every gate is a dtx_clock_gate around ICGx1_ASAP7_75t_L, whose test enable is
``scan_en``.
Gating has two levels.
Unit gates stop a whole CORDIC lane, a table group (the four copies of one
branch with their interpolators), an alignment line or the configuration
registers while they hold no sample and no access is pending.
Stage gates at the leaves follow each stage's valid, and in the peaking branch
its peak-active, through every stage from the table read to the output
register.
Every enable comes from a register, with at most a compare between that
register and the gate, and is forced high while the local reset is asserted.
The slot gates of the phase rings take the stage's valid, the main phase flag
and the slot count, and the line gate of the main amplitude line takes the
bypass decode.
The NCO is the one datapath unit without a unit gate, because its carrier phase
must stay continuous in time.
Its accumulator runs on the free clock, while the frequency control word and
the four lane offsets sit behind a gate that opens only on a load.
Registers that hold their value for long stretches of traffic (the CORDIC
valid chain and the egress flags) are gated on a change of their next value,
which compares a register with its own next state.
At least 85% of the flops must sit behind a clock gate.
On run 4.1-L 96.89% do, and 96.87% without the spare
flops.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM clock pins are clocked ahead of their input registers, because the
derated view of fakeram_256x64 asks a long hold (section Tables).
Without the advance, hold buffers would fill the channels at the 592 input
pins of the macros.
The address registers sit beside the pins, so their path keeps far more setup
than the advance takes, and the read path into ``amp_14`` gains the advance
one for one.

Every pair takes one advance of 39 ps at FF over the mean of its input
registers.
The figure is set by the read paths.
With advances of 26.6 ps (main) and 30.9 ps (peaking) at FF, the ``amp_14``
groups held +23.8 and +30.1 ps at SS, 16.2 and 9.9 ps short of the 40 ps
fix-site reserve (section Fix-site reserve).
The advance at SS is 1.73 times that at FF on the same tree, so the main
pairs need 9.4 ps more at FF and the peaking pairs 5.7 ps more, 36.0 and
36.6 ps, and 39 ps keeps about 2.5 ps for the difference between the flow's
extraction, on which the tree is trimmed, and sign-off's, on which the
reserve is judged.
The SRAM inputs' hold only gains from the earlier clock.

Each table group gate drives its branch through a BUFx12f placed beside it
before the tree is built, followed by one BUFx4f stage, and each pair's clock
buffer, placed in its channel, hangs from the driver through a chain of up to
four delay stages.
The gate's own output is avoided, because the wire to the pairs slowed every
register behind the gate by about 50 ps.
After the build the chain, its last cell and the pair buffer's size are
chosen together to bring the pair's mean advance to 39 ps, and the choice is
written beside the clock tree stage's database.
The advance is a target of the clock tree (section Clock tree targets).

Scan
----

Sixteen chains are stitched by location after the first global placement, so
that placement sees the scan nets, and stitched again after the clock tree so
that neighbours in a chain share a leaf of the tree where possible.
Between leaves, a hop goes from a flop clocked no earlier than the next one
where the order allows, so that shift paths need few hold cells.
The chains are balanced to within one flop.
Each chain ends on one of the 16 flops nearest the ``scan_out`` pins, matched
to the pins in order of height, because the functional output budget of
``scan_out`` pays for the wire from the tail to its pin.
A tail is never a spare flop, a flop that drives another output or a flop
that takes a synchronizer output, and every chain starts at a design flop.
The clock report counts the first and last flop of a chain among the port
registers, and a spare gate's clock is not held to their window.
Flops are swapped to SDFHx*_ASAP7_75t_L after the floorplan.
These cells have only QN, so chains invert.
``scan_en`` gets its own buffer tree.
The SRAMs and the synchronizer flops stay outside the chains, and the spare
flops are in them.
The scan ports stand in the RTL, with ``scan_out`` tied low.
Leaving shift mode needs a reset.

Floorplan
---------

Size
~~~~

ALIGN_DEPTH was set by trial synthesis to the depth that comes nearest the
planned 48,000 standard cells, and even 64, the top of the allowed range,
falls short of it (run synth-depth).
Release 4.1's RTL synthesizes to 37,957 cells, and its final layout
holds 42,645 standard cells with scan, clock tree and repair buffers, and
588 spare cells (run 4.1-L).
The block therefore stays below the estimate, and no logic is added to close
the gap.

Outline
~~~~~~~

The core is an L.
Its area at the floorplan is the synthesized cell area plus the SRAM area,
over the starting utilization of 54%.
The bounding box is 1.6 times as wide as it is tall, and the notch at the
northeast corner is half the box in each direction, so the L holds three
quarters of the box.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - L area
     - (cell area + 8 x 16.72 x 42.0 um2) / 0.54
   * - Box area
     - L area / 0.75
   * - Box height H, width W
     - H = sqrt(box area / 1.6), W = 1.6 H, both on the row and site grid
   * - Notch
     - W / 2 by H / 2 at the northeast corner
   * - East column
     - W less the 182.3 um of the table row

The outline was sized once, for the 4,960.7 um2 of synthesized cells of the
first frozen RTL (run signoff-1), and is frozen with the pins and the macro
placement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - SRAM area
     - 5,617.9 um2
   * - L area
     - 19,654.7 um2
   * - Bounding box
     - 204.768 x 127.980 um
   * - Notch
     - 102.384 x 63.990 um

A later netlist changes only the utilization at the floorplan, which must
stay within 54% +/- 1 over the L with the spare cells counted.
Release 4.1 fills 54.98% with them and 54.69% without (run
4.1-L).

The die and the core are both the L polygon in the database, with the core
0.54 um inside the die.
No row, cell, wire, grid shape or pin lies in the notch.
The abstract view describes the L with overlap geometry and has no
obstruction over the notch, so that the phase modulator's macro can be placed
there.

The phase modulator's own size is not yet known, so its stand-in is exactly
the notch, W / 2 by H / 2, as the overlap geometry of the abstract view gives
it.
The notch test places the stand-in in the notch of a parent and passes only
when the placement check accepts it there and refuses it moved 1 um west or
1 um south into the L.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, northwest arm
     - ``clk`` (middle), ``rst_n``, ``bb_valid``, ``bb_cfg``, ``bb_data``, ``scan_en``, ``scan_in``, ``scan_out``, and ``st_valid``, ``st_data`` just above the table row
   * - East, below the notch
     - ``am_main_code`` in the upper half, ``am_peak_code`` in the lower half
   * - Notch, south inner edge
     - ``pm_main_code``
   * - Notch, west inner edge
     - ``pm_peak_code``

No pin lies on the west edge beside the table row.
Pins on vertical edges are on M4 and those on horizontal edges on M5.

Macros
~~~~~~

The eight tables form one row along the south edge, starting at the west edge.
They stand as four pairs whose pin edges face each other across a 12 um
channel, which holds the read capture, interpolators and write data registers
of the pair's two tables (section Placement).
The west member of each pair is MY and the east member R0, because the M4 pins
of fakeram_256x64 must leave horizontally.
The peaking pairs sit at the west end, below the northwest arm and near the
notch's west inner edge, and the main pairs at the east end, below the notch's
south inner edge, so that each branch's phase codes leave near its tables.
A halo of 1.08 um surrounds each macro.

Placement
~~~~~~~~~

The northwest arm holds the input registers along the west edge, the four
CORDIC lanes running east, the NCO and the configuration unit.
The split sits at the inner corner.
The peaking phase line and its output registers sit at the east end of the
northwest arm along the notch's west edge.
The band above the table row holds the phase sums and the main phase output
registers, and the east column the amplitude lines and output registers.
Status and scan logic sit above the westmost table, except the configuration
unit's read register, which sits in the westmost channel (below).
Placement guides for these regions are used for the first global placement
only, and are then removed so that timing-driven placement can refine them.

The logic at each pair's pins stays in the pair's channel through both global
placements: the read capture, interpolation, amplitude and phase correction
and write data registers of its two tables, with the logic in front of them.
The read capture registers are held between a quarter and half of the
channel's height, and the configuration unit's read register
(``config_unit.read_data``) in the same band of the westmost channel, so that
the readback multiplexer crosses the tables above the foot of the row.
Each table's address side (address, enables and the activity pipeline) is fed
from the split and stays free.
M6 is the only horizontal signal layer over the SRAMs, and left free, the
capture registers, the readback multiplexer and the logic of the eastmost
channel had crowded it at the foot of the row (run record Table channel
mouths).
In global routing every GCell over the tables of a pair keeps at least one
free track on every layer.
The two group gates, and the output registers with the logic between them and
their pins, keep their places from the clock tree stage on, because the spare
groups are sited against those places at placement.
The clock tree stage had moved the main group gate to 15.74 um from its
nearest group (run 4.0-J), and its repair an output AND2 to 0.27 um from a
group (run 4.0-K).

Global routing leaves 15% of the tracks of M2, M3, M5 and M6 and 10% of M7
unused, and uses every track of M4, whose GCells at the SRAM pin edges
overflowed with less.
M7 leaves only 10%, because at 15% two of its GCell edges in the third table
channel went over capacity while their tracks were free (run 4.0-H).

East column
~~~~~~~~~~~

The east column holds the amplitude lines (``main_amp_line`` and
``peak_amp_line``) and the registers that drive ``am_main_code`` and
``am_peak_code``, with the inverters before the pins.
Its rows run from the core's south edge up to the notch, and from the halo of
the last table to the core's east edge.
Both amplitude lines run from the split eastward through the band above the
main pairs, under the notch's south inner edge, so both may also use what the
main phase output registers leave of that band.
The column and that part of the band are therefore checked together at the
region density of 55%.
The floorplan check takes the areas from the placed layout and fails when the
demand exceeds the capacity.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Run 4.1-L
   * - Column width
     - W less the table row (section Outline)
     - 22.47 um
   * - Column area C
     - (column width less the 1.08 um halo and the 0.54 um core margin) x (H / 2 less twice the core margin)
     - 1,311.5 um2
   * - Band area
     - From the notch's west inner edge to the east end of the table row, and from the tables' halo up to the core margin under the notch
     - 1,581.9 um2
   * - Main phase outputs P
     - Placed area of the registers and inverters behind ``pm_main_code`` that stand in the band
     - 15.1 um2
   * - Capacity
     - 0.55 x (C + band area less P)
     - 1583.1 um2
   * - Demand
     - Placed area of both amplitude lines and the amplitude output registers
     - 1155.6 um2 (40.1% of C + band area less P)

Power grid
~~~~~~~~~~

Signals stay on M2 to M7 (M1 carries only cell pins and rails).
M1 and M2 carry the rails, M5 and M6 straps join them to the main mesh on M8
and M9, and the supply pins are on M9.
The straps of each rail are 5.4 um apart on M5 and M9 and 10.8 um apart on M6
and M8, and the first M9 pair lies at the west edge, beside the input
registers.
Every crossing of an M6 and an M9 strap of one rail holds a via stack.
Over the SRAMs a macro grid of M5 straps at a 2.16 um pitch joins their M4
supply pins to the M6 straps above.
The feed points are those of the integration notes (section Power): rows
43.2 um apart that reach every M9 strap they cross, which leave no point of a
strap more than 21.6 um from a feed.

The static drop may take 2.5% of 0.70 V, or 17.5 mV per rail.
The goal is 2.0% (14.0 mV), the block's share of the supply's drop in the
integration notes.
The grid below M8 is derived from that budget at an estimated 1.8 W/mm2
(2.57 uA/um2) over the logic, with M9 straps every 10.8 um.
In that estimate each SRAM draws its Liberty power plus 2.0 mW, about 4.7 mW
or 9.6 uA/um2, so the table also gives the drop over the SRAMs.
Sign-off now adds 2.4 mW to each SRAM, the 2.0 mW scaled to 1474.56 MHz.
The rows below M6 are given for M5 straps every 5.4 um.
The drop along the rails falls with the square of the distance between
straps, and each M5 strap and its vias carry half the current that they
carried at 10.8 um.

.. list-table::
   :header-rows: 1

   * - Part
     - Size and model
     - Logic
     - SRAMs
   * - M1 and M2 rails in parallel
     - 5.4 um between M5 straps
     - 0.14 mV
     -
   * - Vias M2 to M5
     - 3, 2 and 2 cuts in series, 7.5 uA
     - 0.15 mV
     -
   * - M5 straps
     - 0.12 um wide at a 5.4 um pitch (2.16 um over the SRAMs), 10.8 um between M6 straps
     - 0.78 mV
     - 1.16 mV
   * - Via M5 to M6
     - 2 cuts, 0.15 mA (0.22 mA over the SRAMs)
     - 0.88 mV
     - 1.32 mV
   * - M6 straps
     - 0.288 um wide at a 10.8 um pitch, 10.8 um between M9 straps
     - 0.54 mV
     - 2.00 mV
   * - Vias M6 to M9
     - 6, 6 and 4 cuts, 0.30 mA (1.12 mA over the SRAMs)
     - 1.29 mV
     - 4.80 mV
   * - Below M8
     -
     - 3.79 mV
     - 9.28 mV

The SRAM column leaves out the macro's own M4 pins, and the logic near the
west edge draws more than the average, so the drop analysis of the routed
layout is the check against the budget.
M8 and M9 straps 1.6 um wide at a 10.8 um pitch would add about 1.6 mV over
the logic and 6.0 mV over the SRAMs in the estimate, but at 1474.56 MHz the
analysis put the largest share of the drop in M9.
With M9 at 10.8 um, sign-off read 2.51% on VSS in the table row between the
SRAMs, and 12.4 of the 17.5 mV remained with M9 made ideal (run 3.0-T).
M9 pairs every 5.4 um halve the M9 resistance between the feed rows and
double the stacks, which land on M6 only where an M9 strap crosses it.
Wider M9 pairs at 10.8 um overflowed global routing at an M6 edge on the
south edge (run 3.0-grid-wide).

The M5 straps are 5.4 um apart because of the table channels, which hold
about 10 um of rows between the macros' halos.
With M5 every 10.8 um one pair served each channel, and the cells at the
channel's ends lay up to 6 um of rail from it.
The peaking group's clock buffers in two of those channels draw 34 to 39 uW
each, mostly in their wires, and sign-off read 2.27% on VSS and 2.02% on VDD
there (run 4.1-I).
With M5 every 5.4 um the same netlist read 1.39%, with every channel mouth
still free of a full GCell (run 4.1-G).
The final layout reads 1.24% on VDD and 1.39% on VSS (run 4.1-L),
but its global route leaves one GCell of the second channel's mouth full on M5,
where the straps took their tracks (section Targets and their checks).

The vias from M6 to M9 use a cut pitch of 0.34 by 0.114 um, which keeps 52 nm
between V6 cuts against the 45 nm that the rule deck asks for.
They take at most two columns of cuts, because a wider stack lands on M7
beyond the 0.64 um width limit of rule M7.W.2.
Stacks are therefore added by number rather than by size.

Clock tree
----------

Clock tree targets
~~~~~~~~~~~~~~~~~~

The targets are figures of the clock report (``make final-clocks``), which
takes each arrival of the rising edge midway between early and late, with the
derates of the constraints, in both modes at every corner.
Insertion is the mean arrival over the registers.
Skew is the spread of arrival over the registers, the spare flops and the
registers behind the gated branches included.
The port registers' window is the largest distance of a port register from
the port registers' own mean, and the SRAM clock advance is the lead of each
SRAM's clock pin over the mean of its input registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Port registers' window
     - SRAM clock advance
   * - SS
     - at most 370 ps
     - at most 80 ps
     - at most 20 ps
     - at least what the SRAM inputs' hold at FF needs
   * - TT
     - at most 280 ps
     - at most 60 ps
     - at most 15 ps
     - as at SS
   * - FF
     - at most 230 ps
     - at most 50 ps
     - at most 15 ps
     - at least 20 ps, with the SRAM inputs' hold at 5 ps or more

Besides these targets:

- No port register may lie beyond the limit that the port budgets assume
  (section Timing budgets).
- The port registers' mean stays within 5 ps of release 3.2's, 347.0 ps at SS
  and 197.2 ps at FF, so that a parent balanced to release 3.2 keeps its
  balance.
- Fewer than 17 clock cells, the count of release 3.1, may serve spare gates
  alone.
- Every pin of the tree keeps its slew within Liberty's ``max_transition``,
  since the constraints set no limit of their own.

Scan shift has the same tree, so the same targets hold in both modes.
The advance has no upper target, because more advance gives the read path
more time.
The targets come from run 3.0-T's tree and its paths: the worst register
paths lost up to 41 ps to skew, and the paths of the input ports up to 49 ps,
because the port registers sit at the west edge ahead of the mean.

Release 4.1's tree against the targets (run 4.1-L, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew, and without the spare flops
     - Port registers' window
     - Least SRAM clock advance
   * - SS
     - 347.6
     - 68.3, 24.2
     - 9.0
     - 64.5
   * - TT
     - 251.5
     - 56.1, 20.7
     - 8.8
     - 46.2
   * - FF
     - 197.4
     - 49.2, 20.8
     - 8.9
     - 36.1

Each SRAM's advance at FF lies between 36.1 and
39.1 ps, where the clock tree stage trims each pair's mean
advance to 39 ps (section SRAM clock advance).
On the flow's own extraction the clock report reads the port registers' mean
at 345.9 ps at SS and 196.3 ps at FF, against release
3.2's 347.0 and 197.2 ps in the same report.
The arrival that a parent balances to is the interface table's, on sign-off's
extraction (integration notes, section Clock and reset).
The worst clock slew is 144.2 ps at SS, and 8
clock cells serve spare gates alone.

Tree
~~~~

The tree builder builds the tree from the ``clk`` pin with BUFx4f, BUFx6f,
BUFx8, BUFx12f and BUFx16f, and a BUFx6f root that also heads the branch
behind every clock gate.
Leaves gather up to 24 sinks within 40 um.
Fewer and fuller leaves cut the tree's power by about 0.56 mW on run
2.0-base's layout, and leaves of 32 sinks within 60 um overflowed global
routing.

The builder sets its own insertion, and parents balance to the arrival at the
port registers, so a chain of buffers at the ``clk`` pin sets it.
After the build the chain grows a cell at a time, up to three, and its last
cell takes each of BUFx4f, BUFx2, BUFx3 and BUFx6f in turn.
The chain kept is the one that brings the port registers' mean arrival, in the
clock tree stage's estimate, nearest to 371.5 ps at SS and 211.7 ps at FF,
both at once.
The estimate of the builder's tree reads 24.5 ps above the routed clock report
at SS and 14.5 ps above it at FF (runs 4.0-A and 4.0-B), so these targets are
release 3.2's arrivals.
The chain delays every sink alike, so the port budgets, which count from the
mean arrival, do not move with it.
On run 4.1-L the chain is one BUFx4f.

The SRAM clock pins leave the tree while it is built, so that the builder does
not balance them against the registers, and are then hung from the table
group drivers ahead of their input registers (section SRAM clock advance).
The builder balances each group gate with the time behind it, the driver and
its stage included.

Beyond the SRAM clock advance, the only planned useful skew is at the flags
one edge ahead of the peaking phase line (``peak_phase_line.ahead_flags``),
whose clock pins take one BUFx2 after their leaf, about 20 ps at SS.
Their logic from ``write_row`` is the longest of that line's fix sites
(section Fix-site reserve), and their own paths out, into the lane gates'
enables and ``out_flags``, keep more than 200 ps.
The peaking amplitude line's flags take their row from the row pointers
(section Alignment lines) and need no later clock.

The flow also holds a designed form of the tree (``clock_tree_form``), a fixed
trunk from the pin to five region heads with the trees below them trimmed by
timing.
It is not built, because its trees below the heads drew 0.59 mW more at full
load than the builder's own tree and broke the full-load goal (run record
Clock top, section Power).

Spare gate clocks
~~~~~~~~~~~~~~~~~

Each spare gate takes its clock after the build from a net of the tree with
no gate above it, directly or through a BUFx4f tap at the net or halfway to
the gate.
Every tried hookup is timed at SS, TT and FF against a window per corner: no
earlier than the latest design register less the corner's skew target, and
no later than the earliest design register plus the target or the mean plus
50 / 38.5 / 32 ps at SS / TT / FF, whichever is earlier.
The skew scales by about 0.77 from SS to TT and 0.64 to FF, so a hookup
ranked at SS alone misses the other corners.
The margin inside the window, read at each corner in SS picoseconds, ranks
the hookups, and a new tap costs 40 ps of it.

The rules of a hookup:

- At most three gates are wired directly to a net, and together they hold the
  net's own registers back by 8 ps at most.
- A net with port registers or the ingress flags ``sample_ahead`` and
  ``cfg_ahead`` below it takes a tap, and no hookup moves such a register by
  more than 0.5 ps at any corner, because the spares rebuild of the stability
  rule deletes the hookups.
- A tap that serves other spare gates takes one more where their flops stay
  10 ps inside the window.
- Fewer than 17 clock cells serve spare gates alone.

Gates choose in order of the hookups that keep 10 ps inside the window when
timed alone, fewest first, within 80 um, or within 160 um for a gate with
none, since the table row's east end holds no register without a gate near
its spare gates.
Scan chains start at a design flop, so that no spare flop stands among the
port registers behind ``scan_in``.

Stability
~~~~~~~~~

The tree must not move on a small change of its input.
``make clock-stability`` builds the tree again on the clock tree stage's
placement twice, once without the spare cells and once with leaves of 20
sinks in place of 24.
Each rebuild takes the stage's chain at the ``clk`` pin and its SRAM trims as
the stage chose them (``3_cts_clock_choices.txt``), because a figure that a
trim sets anew in every build measures the trim.
At SS and FF, the mean arrival of the registers below each table group gate
(groups ``main`` and ``peak``) and of the rest, each SRAM clock pin's arrival
and advance, and the port registers' mean and window must stay within 5 ps of
the stage's own build.
The rule stands because the builder adds or drops a level on small changes of
its input.

The tree of release 4.1 fails the rule, with 60 faults on
run 4.1-L, the largest -29.6 ps at SS (a main SRAM clock pin without the spares).
The builder sets each table group gate at another level in each build and
evens that out below the gate, so the group's registers keep their arrival
while the SRAM chains, hung from the gate's driver above those levels, move
with the gate.
No form tried both reaches the SRAM clock advance and keeps every figure
within 5 ps (run record Release 4.1 clock tree, section Stability tries), and
the miss stands open (section Targets and their checks).
Release 4.0's tree fails the same rule with 34 faults, all in the main table
group (run 4.1-A, run record Clock stability of the shipped tree, section The
rule of release 4.1).

Spare cells
-----------

The base layers hold spare cells, so that a later functional fix can be made
in metal only and signed off with the base layers frozen.
Fixes on this block land in the configuration and status logic, the valid and
active flags, the gate enables and the output selects, and need flops behind a
clock gate of their own, and-or logic and compares, as the clip monitor's fix
of release 1.1 and the peak monitor's of release 3.2 did.
Every cell count in this document leaves the spares out, because they serve
later fixes and not the function.

Spare group
~~~~~~~~~~~

A group holds the cells below, all LVT, because a fix usually sits on a path
with little slack.
The two-input and complex gates are the kit's smallest sizes, which synthesis
uses throughout the netlist, so a group takes about 1.15 um2 and its cells
still drive a few loads over a short wire.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Count
     - Use in a fix
   * - Inverter
     - INVx1_ASAP7_75t_L
     - 2
     - inversion, or an AND or OR from a NAND2 or NOR2
   * - NAND2
     - NAND2xp5_ASAP7_75t_L
     - 2
     - AND, OR of inverted inputs
   * - NOR2
     - NOR2xp33_ASAP7_75t_L
     - 2
     - OR, AND of inverted inputs
   * - AOI22
     - AOI22xp5_ASAP7_75t_L
     - 1
     - and-or, a two-input select with an inverter
   * - OAI22
     - OAI22xp5_ASAP7_75t_L
     - 1
     - or-and
   * - XOR2
     - XOR2xp5_ASAP7_75t_L
     - 1
     - a compare bit
   * - Buffer
     - BUFx2_ASAP7_75t_L
     - 1
     - a new load on a long wire
   * - Scan flop
     - SDFHx1_ASAP7_75t_L
     - 1
     - a register bit behind the pair's gate
   * - Tie low
     - TIELOx1_ASAP7_75t_L
     - 1
     - ties the group's logic inputs
   * - Tie high
     - TIEHIx1_ASAP7_75t_L
     - 1
     - ties the flop's data input, and gives a fix a constant one

Each pair of neighbouring groups shares a spare clock gate (ICGx1_ASAP7_75t_L)
and an OR2x2_ASAP7_75t_L that enables it, so that a fix can build a two-bit
register behind one gate.
A group with its half of the gate and the OR takes 1.33 um2.

The logic inputs are on the group's TIELO and the logic outputs are open, so
that no spare output toggles.
No clock pin is tied, because a clock pin without a clock leaves its checks
unconstrained and stops the chain stitching.
The spare gate takes its clock after the tree is built, from a nearby branch
of ungated registers or a tap buffer on one (section Spare gate clocks), so
that its flops see the clock near the registers' mean.
Its test enable is on ``scan_en``, so the spare flops are in the chains and
shift.
Its functional enable is the OR of the QN outputs of its two flops, whose data
inputs are tied high.
The gate is open while either flop holds 0, so on the first clock edge after
power-up, reset or a scan shift both flops load 1 and the gate closes for
good.
The spare flops therefore draw no clock power in any workload and are known
one edge after the clock starts.
Two simpler forms were tried and fail sign-off (design review, findings U6
and U7).
With the enable tied low, the timer sees a constant gated clock in both modes,
and the spare flops and the scan inputs after them are unconstrained.
With the enable on the QN of the first flop alone, the equivalence check
cannot decide the next state of the second.

A fix uses the spares by rewiring in metal:

- logic cell: its inputs come off the TIELO net and go to the fix's nets, and
  its output drives the net to be changed;
- flop: the pair's gate enable comes off the OR and goes to the register's
  load condition (with the local reset ORed in where the register needs
  one, from the group's NOR2 and inverter), D comes off the TIEHI, and QN,
  which stays in its chain, drives the logic;
- no fix needs a new clock-tree cell.

Spares are a class of their own.
The spare logic, ties and OR carry dont_touch from placement on, so repair
and the timing ECO leave them, and the threshold recovery's list leaves out
every spare.
The flops and gates are left free for the tree builder, which stops on a
dont_touch flop, and are fixed in place like every spare.
The floorplan check compares each spare's master, Vt included, on the final
layout.

Count and place
~~~~~~~~~~~~~~~

Every register has a group within 25 um (Manhattan, from the register's
centre to the nearest cell of the group).
The registers of the configuration unit, ingress, egress and the split, the
two group gates and every register in the four table channels have one within
15 um, because most fixes land there, and each channel holds a group of its
own.
The spare area is at most 60 um2, so that the utilization at the floorplan,
counted with the spares, stays within its bound (section Outline).
No spare cell lies within 1.5 um of an output register, because the port
registers sit where the clock report's mean arrival and the pins want them,
and the two groups of a pair lie within 50 um of each other.

The groups are placed after the last placement of the placement stage, on
which the registers are found by query.
A set cover picks the fewest group centres on a 1 um grid, against radii
reduced by 2.4 um, the 99th percentile of the register displacement from
placement to the final layout on run 3.0-C.
Each group then moves to the least crowded centre that still reaches the
registers that it alone reaches, and the feet of the table channels (8 um
above the south edge) take no group, because a group there overflowed M6 at a
channel's mouth (design review, finding U8).
Each group is laid into two neighbouring rows next to its centre, its flop
goes into the chain of the nearest flop with the chains kept within one flop
of each other, and its cells are fixed before repair and the tree.
A trial global route judges the sites at placement.

Release 4.1 has 42 groups, one spare gate to each pair of them,
and 588 cells in 55.72 um2 (run 4.1-L), and the
utilization at the floorplan of section Outline counts them.
On the final layout every group has at least three free tracks on M3 and on
M4 over its length and 1 um past each end within 2 um of it, for the wires of
a fix.
M2 carries the cells' own metal, so a fix reaches a pin there with a short
hop, and the group report gives its free tracks without a bound.

Slack reserve
~~~~~~~~~~~~~

A metal-only fix can neither resize a cell, change its threshold nor add a
buffer, so it lives on the setup slack that the base layers leave.
The reserve is one spare level and the 15 um of wire to its group, timed at SS
on a netlist of its own (``make spare-reserve``): a NAND2xp5 LVT driver, with
the median slew of the block's logic inputs on the final layout, drives a
register's D or a gate enable either directly or through a spare with 15 um of
wire (0.0323 kohm and 0.173 fF per um, the parasitic estimates' values), with
the 5% late derates of the constraints.
The figures below are those of run 3.1-F.

.. list-table::
   :header-rows: 1

   * - Part
     - NAND2xp5
     - AOI22xp5
   * - Spare cell with its load
     - 21 to 36 ps
     - 20 to 36 ps
   * - Driver, with the wire's 2.6 fF and the spare's input added
     - 21 to 22 ps when it drives the wire, under 1 ps otherwise
     - 22 to 23 ps when it drives the wire, under 2 ps otherwise
   * - RC of the wire
     - 1 ps
     - 1 ps
   * - Loss into a register
     - 34.3 to 37.0 ps
     - 34.8 to 36.6 ps
   * - Loss into a gate enable
     - 38.2 to 38.3 ps
     - 41.7 to 45.9 ps

The wire's capacitance on whichever cell drives it costs the time, and its own
delay is about 1 ps.
The reserve is therefore 40 ps, which holds one NAND2xp5 level with its wire
on either side, and one AOI22xp5 level in front of a register.
An AOI22xp5 in front of a gate enable takes up to 46 ps, a NOR2xp33, OAI22xp5
or XOR2xp5 level 41 to 71 ps and a BUFx2 level 51 to 53 ps, so those spares go
where a path has that slack.
A group 15 um from both the driver and the endpoint doubles the wire, and one
level then takes 58 to 80 ps.

The logic where fixes land stays LVT, out of the threshold recovery: the
configuration and status registers with the logic that loads them, and for the
configuration registers the logic from them to the next registers, the valid
and active flags with their logic, every gate enable's logic with the
registers that feed it and the logic that loads those registers, and the
output selects with their logic.
The ports' registers and logic stay LVT as well (design review, finding S3).

Fix-site reserve
~~~~~~~~~~~~~~~~

Every group of fix sites must keep the reserve at SS on the final layout.
The fix-site table (``make fix-sites``) lists the worst setup slack into and
out of each group on sign-off's extraction, with the ``peak_amp_*`` registers
counted as configuration registers, and the ports against sign-off's
reference register.

Synthesis and the flow's repair keep the reserve as a constraint, because
otherwise they spend slack at the fix sites that a later run cannot win back.
Synthesis ends every path into a fix-site register or gate enable 40 ps
early.
The placement, clock tree, routing and ECO stages raise the setup uncertainty
on the clock pins of those registers and gates from 25 ps to 65 ps before each
repair and timing-driven placement, and lower it again before their reports.
Every session finds the members with the class rules of the fix-site table, on
the names that it sees.
The threshold recovery keeps its 10 ps beyond the reserve at the fix sites,
and an end that starts under its margin may lose at most 0.5 ps.
A path out of a fix site into a register, port or SRAM pin of no class is not
covered.

The hand-off constraints, the fix-site table, the clock report and sign-off
never carry the reserve.
``make reserve-check`` fails where one of them does or where a stage repairs
without it, and times a database with and without the reserve: every fix-site
end must lose exactly 40 ps, and every other end must keep its setup and hold
slack.
``make reserve-check-mutants`` shows the static part of that check failing on
six copies of the tree, each with one fault, such as a pin uncertainty in the
functional constraints, the reserve sourced by the views or a stage that
repairs without it.

On release 4.1's final layout 0 of 164 groups hold less
than the reserve at SS, and the worst group holds +51.1 ps (run
4.1-L).
Release 4.0 left seven groups short (run record Fix sites of run 4.0-L), and
release 4.1 mends them at their causes:

- The peaking amplitude line's flags one edge ahead held +18.8 ps, on paths
  from ``write_row`` and the ``peak_amp_*`` registers through the row sums.
  The row pointers take those sums off the paths (section Alignment lines),
  and the flags no longer take a late clock (section Tree).
- The ``amp_14`` registers held +23.8 ps (main tables) and +30.1 ps (peaking
  tables) on their read paths, which the SRAM clock advance of 39 ps at FF
  now covers (section SRAM clock advance).
- ``ingress.sample_ahead`` held +36.5 ps from ``bb_valid``, and gains, like
  every group, from the reserve that synthesis and repair now keep.

Spares in a fix
~~~~~~~~~~~~~~~

A fix made in metal lists the spares that it uses, and every spare check takes
that list (``SPARES_USED``).
Unused spares keep the rules above.
A used spare must keep its base master, Vt, place and orientation, a used
flop needs its gate on the list, and a listed spare that is still wired at
rest fails.
The power breakdown gives the used spares the class fix logic, whose
switching is allowed, and the four-state check needs the used flops known
after reset.
Releases 4.1 and 4.2 use no spare.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets and 25 ps of setup uncertainty.
The parent takes 370 ps of the period before the input ports, 410 ps after
the status ports and 330 ps after the code ports, and the scan ports take the
budgets of the baseband and status ports in functional mode.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register
     - 678.16 - 25 = 653.16 ps for clock-to-output, logic, setup and skew, before the derates
   * - Input port to input register
     - 678.16 - 370 - 25 = 283 ps for the port buffer and the register's setup
   * - Output register to amplitude or phase pin
     - 678.16 - 330 - 25 = 323 ps
   * - Status register to pin
     - 678.16 - 410 - 25 = 243 ps
   * - SRAM read to interpolation register
     - About 390 ps after the derated access of 240 ps and the setup, plus the SRAM clock advance

Budgets count from the mean clock arrival at the registers.
Port registers therefore sit within a few microns of their pins, and their
clocks must arrive within 30 ps of the mean arrival.
The hold uncertainty is 8 ps, and the flow repairs hold with a margin of 5 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The block uses LVT, SLVT and RVT cells.
Synthesis prices SLVT at 30% over LVT and takes it only where a path needs it.
At most 25% of the cells may be SLVT.
On run 4.2-D 6.60% are.
A price of 20% gave slower interpolators after placement, whose repair
buffers overflowed global routing in the table channels (run 3.0-B).

The timing ECO moves flops, logic and hold buffers from LVT to RVT in bands of
setup slack at SS on sign-off's parasitics, from the most slack down, and
keeps 10 ps on every late check, the clock-gating checks included.
Paths from an input or to an output keep 20 ps, or their own slack where they
start under it, because their budgets count from the reference register that
the ECO's own session picks, which need not be sign-off's.
With 10 ps there, sign-off read a functional ``scan_in`` path at +8.6 ps
(run 4.1-G).
RVT has the pin shapes of LVT, so no wire changes.
These cells stay LVT:

- The peaking branch, which draws mostly at full load, so that a cut there
  would raise the back-off share.
- Clock gates, synchronizer flops and cells held by earlier steps.
- XOR2, XNOR2 and half-adder cells, whose RVT view at FF splits their arcs by
  condition, which the timer with three corners loaded passes by.
- The port registers, the logic between them and the pins, and the enables of
  the gates that clock them (design review, finding S3).
- The fix sites (section Slack reserve) and every spare cell.

The cells between ``rst_n`` and the endpoints of the reset synchronizer go
the other way, to SLVT, before the recovery (section Reset).
SLVT has the pin shapes of LVT as well.

Power workloads
---------------

Power counts standard cells only, at the typical corner, on the final netlist
with extracted parasitics.
The three workloads run with T = 2048, NCO_FCW = 87381333 (an offset of
100 MHz at 1228.8 MHz and 120 MHz at 1474.56 MHz), all alignment registers at
0, and every table loaded with the workload table.
The testbench drives the same samples in every cycle at any clock, so the
tone frequencies below are those at 1228.8 MHz and scale with the clock, and
power per cycle is comparable across clocks.
Every table entry i holds
amplitude value 16i, amplitude slope 16, phase value round(200 (i / 255)^2)
and phase slope the difference to the next entry's phase value (0 at i = 255).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Workload
     - Stimulus
   * - Full load
     - A sample beat in every cycle. Each sample has an amplitude code uniform over 2100 to 4089 and a phase uniform over 4096 steps, both drawn independently for every sample, so both branches work on every sample.
   * - Back-off
     - A sample beat in every cycle, carrying an NR-like OFDM signal whose mean power is 9 dB below the full-scale code of 4095 (RMS code 1453). The signal is the sum of 64 tones of equal amplitude at (m - 31.5)/3200 of the sample rate for m = 0 to 63, which is 1.8432 MHz apart and 118.0 MHz in all at 5.898 GS/s (1.536 MHz apart at the 4.9152 GS/s of the 1228.8 MHz clock, for which the workload was first stated, and the model's ``backoff_sample`` takes them per sample). The tone phases are drawn from the generator below. 15.4% of samples are peak-active in the back-off run of the testbench, which measures that share and prints it (run signoff-2).
   * - Idle
     - No beats, clock running, after the pipeline and the lines have drained.

The random numbers come from a 32-bit xorshift generator (x ^= x << 13,
x ^= x >> 17, x ^= x << 5) with seed 0x0DA72026 for the tone phases and seed 1
for the full-load samples.
A phase of 2 pi m / 4096 takes m from the low 12 bits of one draw, and the
full-load amplitude is 2100 + (draw mod 1990).
Each sample takes its amplitude draw and then its phase draw, lane 0 first.
Full-load samples are round(8 a cos(phase)) and round(8 a sin(phase)).
Back-off sample j, counted from the first beat of the run, is the real and
imaginary part of the sum over m of 1453 exp(i (2 pi f_m j / 4.9152 GHz + theta_m)),
rounded, which makes the RMS of abs(I + jQ) / 8 equal to 1453.
Both are clipped to 16 bits.
The limits are idle at most 15% and back-off at most 80% of full-load power.

Power goals
~~~~~~~~~~~

Besides those limits the block holds goals of its own.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derivation
     - Run 4.1-L
   * - Full load
     - at most 27.5 mW of standard cells
     - release 1.1's 18.64 pJ a cycle at 1474.56 MHz
     - 26.868 mW
   * - Back-off
     - at most 79.0% of full load
     - release 2.0's margin under the back-off limit
     - 78.42%
   * - Sign-off's standard-cell power
     - at most 27.23 mW
     - the full-load goal times 0.9904, the ratio of sign-off's figure to the power check's on run 3.0-T
     - 26.602 mW

Idle draws 11.3% of full load on run 4.1-L.
Two layouts of one netlist differ by up to 0.4 mW (run record Release 2.0
power recovery), so a change of the layout must measure power again.
The spare cells draw 0.181 mW in every workload, 0.163
mW of it in the clock cells that serve them alone (run 4.1-L).

Verification
------------

Sign-off's bench runs the locked testbench against the locked reference model,
and ``make ci`` and ``make signoff`` run the project's own checks beside it.
A check that cannot run fails.

Testbench
~~~~~~~~~

The testbench drives the ports alone and compares every output with the
reference model in every cycle, beside the expectations that each test states
on its own.
Revision 3's testbench and model are the locked ones, and the collision top
is ``peak_collision_tb`` in ``tests/peak_seen``.
The model sets PEAK_SEEN when it takes a peak-active sample, which no read can
tell from edge n + 13.
The bench follows T and PEAK_SEEN with its own CORDIC, so that the revision 2
tests that read ERROR expect bit 6 as well, and it fails a read that it can no
longer predict after a write of unknown outcome.
Sign-off allows the bench twelve runs, so the tests of PEAK_SEEN follow those
of the clip monitor in run ``test=clip``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Stimulus and expectation
   * - ID
     - ID reads 0xD7C00340
   * - First read after reset
     - ERROR is read in the sixth edge after the rise, the first that takes packets, after the first reset and after every reset of the reset tests, and reads 0
   * - At and below T
     - Samples at a = T on each lane and below T on the others, with T at 0, 1, 2000, 4094 and 4095 (with saturated amplitudes at 4095), and MUTE clear and set, leave the bit at 0
   * - Each lane
     - One sample of T + 1 to T + 255 on one lane, the others at or below T, sets the bit for the first accepted read at s + B + 1, on each lane, with T at 0, 2000 and 4094, MUTE clear and set, and the three alignment registers at ALIGN_DEPTH
   * - Set again
     - After each clear a new peak-active sample sets the bit again
   * - Persistence
     - Refused clears before and after the set lands, writes with data bit 6 to every other register, BAD_ADDRESS, BAD_VALUE and BAD_OPCODE packets with packet bit 22 at 1, table writes and reads, samples at or below T and 4B cycles without beats leave the bit set, and so do accepted writes to ERROR of 0xFFFFFFBF, 0x3F and 0x80
   * - Clear
     - 0x40 clears bit 6 alone and leaves bits 5:0 set, and 0x7F and 0xFFFFFFFF clear all seven
   * - Reset
     - Resets of the minimum length that fall 0 to 20 edges after one peak-active beat, every other one with the bit already set, and one in traffic that is peak-active in every beat and is offered through the reset, leave the bit at 0 in the first read and 40 cycles later
   * - Collision
     - In ``peak_collision_tb`` the ingress window is forced open. Reads 1 to 20 edges after a beat show the set at n + 13, as a probe of the register does, and a clear acts at p + 2. A clear at n + 11 then lands in the set's own edge, where the set and clear terms are both seen high, and leaves the bit set whether it was 0 or 1, while a clear one edge later clears it and one edge earlier is overtaken by the set

The collision top reaches inside the design, which sign-off refuses in its
bench, so ``make peak-collision`` runs it on its own.
``make peak-mutants`` runs the bench and the collision top with the simulator
on copies of the RTL, each with one mutant of the PEAK_SEEN logic.
It fails unless every mutant is caught by a run, or passes every run and is
proved equal to the RTL by a miter of its own (``make peak-gate-proofs``, which
it runs first).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Change
     - Result
   * - ``set_lane_0`` to ``set_lane_3``
     - One lane's flag left out of ``peak_active_any``
     - Caught by ``test=clip``
   * - ``set_stage_13``, ``set_stage_11``
     - ``stage_12_active`` driven by ``active_13`` or by ``in_active``
     - Caught by the collision top
   * - ``clear_any_address``
     - The clear decode without the address
     - Caught by ``test=clip``
   * - ``clear_refused_write``
     - ``cfg_valid`` and the opcode in place of ``reg_write``
     - Caught by ``test=clip``
   * - ``clear_any_opcode``
     - ``packet_ok`` in place of ``reg_write``
     - Caught by ``test=clip``
   * - ``clear_data_5``, ``clear_data_7``, ``clear_no_data``, ``clear_data_0``
     - Data bit 5 or 7 in place of bit 6, no data bit, or bit 6 at 0
     - Caught by ``test=clip``
   * - ``clear_wins``
     - ``(peak_set | peak_seen) & ~peak_clear``
     - Caught by the collision top
   * - ``no_clear``, ``no_set``
     - The clear or the set left out of D
     - Caught by ``test=clip``
   * - ``no_reset``, ``reset_to_1``
     - The local reset left out of D, or setting the bit
     - Caught by ``test=clip``
   * - ``enable_no_unit``, ``enable_no_set``, ``enable_set_when_seen``
     - ``unit_enable`` or the set term left out of the enable, or the set term taken while the bit is 1
     - Caught by ``test=clip``
   * - ``enable_no_reset``
     - ``reset_local`` left out of the enable
     - Proved, from a start where the local reset implies the unit enable
   * - ``enable_any_set``, ``enable_while_clear``
     - The set term without ``~peak_seen`` or without ``peak_set``
     - Proved, from any start
   * - ``enable_always``, ``gate_no_test``
     - The enable at 1, or the test enable of ``u_peak_gate`` at 0
     - Proved, from a start where a valid packet implies the unit enable
   * - ``read_bit_7``, ``read_zero``, ``read_inverted``
     - PEAK_SEEN read at bit 7, as 0, or inverted
     - Caught by ``test=clip``
   * - ``identity_2``
     - Revision byte 0x02
     - Caught by ``test=clip``

Only the collision top catches ``clear_wins``, ``set_stage_13`` and
``set_stage_11``, because an accepted read or clear never comes within B
cycles of a set through the ports.

The five gate mutants are proved with SymbiYosys (miters
``tests/survivors/peak_gate*``, list in ``tests/cases/proofs``).
Each miter runs ``dtx_config`` beside a copy with the mutant, from free inputs
and from any start in which every register and gate latch of the copy equals
that of the original, with ``scan_en`` free.
It asserts in every step that PEAK_SEEN, the status word and every other
output are equal, and k-induction closes the proof.
The inputs change only at a rising edge, and ``cfg_valid`` rises only in the
cycle after ``cfg_ahead``, as the ingress registers both from one capture.
``make ingress-order-proof`` proves that order on ``dtx_ingress`` from its
reset state and from any start after two edges, and checks that the top wires
both flags from the ingress to the configuration unit with nothing between.
From any start one edge after power-up the order can fail (the proof's
``first_edge`` task must find that case), so the gate proofs hold for every
state after reset or after two edges, and not for a start one edge after an
arbitrary power-up, which the reset of section Reset never leaves.
``make ingress-order-mutants`` passes only when each of its nine mutants of
the ingress and the top makes the check fail.
The start also has ``unit_enable`` high wherever ``reset_local`` or
``cfg_valid`` is, which every state after the first edge satisfies, and the
miter asserts both in every later step.
``enable_any_set`` and ``enable_while_clear`` hold without that start, and
the other three do not.
``make peak-gate-proofs-mutants`` makes a second change in each copy, and
passes only when every one of them makes its miter fail.

The cycle-match testbench (``make check-cycle-match``) runs the current top
beside release 4.0's and release 3.2's and compares the ports of all three in
every cycle, for three seeds, once in four states and once from a random
two-state start of every top.
Release 4.0's RTL is generated from its commit with every module renamed
(``tests/cases/released_40``).
A phase of single beats, each between a clear and a read of ERROR, lets the
ports show which lanes of a beat set PEAK_SEEN.
A run fails unless PEAK_SEEN was set, and a whole run also unless it was
cleared.

Equivalence
~~~~~~~~~~~

Sign-off proves the final netlist equal to the RTL by matching registers, and
CI proves the placed netlist the same way.
The proof covers the threshold recovery, the clock tree, repair and the spare
cells, whose logic outputs drive nothing and whose flops are held from the
first edge in function.

The phase rings and the quiet bypass of the main amplitude line re-pipeline
or regate registers, so register matching cannot pair them with the units
that held the registers in their place, those of commit 45477de.
Each is proven equal to that unit by a miter in SymbiYosys: the old and new
unit side by side, driven by the same free inputs, with ``scan_en`` held at 0
and the clock gate modelled as a latch and an AND.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Miter
     - Proof
   * - ``make miter-transport``
     - One lane's CORDIC and split against the released ones, a bounded check of 13 edges. The outputs compared are ``main_active``, ``peak_active``, ``main_code`` where ``main_active`` is set, ``peak_code`` where ``peak_active`` is set, and ``modulation_phase`` at a load by a valid sample.
   * - ``make miter-egress``
     - Egress against the released unit, 4 edges. Every output code is compared in every cycle from the last step on, and ``pm_main_code`` once its lane has loaded a phase written after the first step.
   * - ``make miter-align``
     - The main amplitude line against the released one, fed the decode of its delay, from one shared state, comparing every register pair and both outputs one edge later.

In the bounded miters the registers that both versions keep share their start
values, and every other register starts free, so the last step stands for
every cycle that follows a valid load.
With independent start values the released valid chain can hold a sample
that the new one does not, and the two copies then differ for a reason that
no reset allows.
The inputs are free, which covers values that no workload drives, such as
I = -32768 in the quadrant fold, Q = -32768 and codes at the transition.

The delay decode of the alignment lines is proven against release 3.2's units
by two miters, each over one edge from any state in which the registers are
paired.
``make miter-config-r32`` pairs every register of the two configuration units
and each ``peak_amp_*`` register with the decode of the released peaking
alignments, compares every output, ``align_main_ap`` and ``align_peak_main``
among them, and holds the bound d <= ALIGN_DEPTH of every alignment as an
invariant.
``make miter-align-r32`` pairs the three lines of release 3.2 with the new
ones, wired as in the top, and feeds the released lines the alignments and the
new lines their decode, under that bound.
Beyond that bound the two lines part, and the configuration unit refuses such
an alignment.
Its parameter check fails unless each one-term line of the top takes one
dtx_align_decode with the alignment and parameters of its pair, and the
peaking amplitude line takes the configuration unit's ``peak_amp_*``
registers and the row pointers' load, enable and next terms from the unit's
outputs of the same name.
The peaking amplitude pair starts from the state that the row pointer proof
gives, with each pointer equal to its row of ``write_row``.

``make align-pointer-proof`` proves the row pointers of the peaking amplitude
line (section Alignment lines) on a harness with the configuration unit and
the line, wired as in the top.
k-induction closes the proof from reset, a cover task reaches a write while
the line's clock is stopped, a write while it steps and both wraps, and the
same proof without reset must fail.
It also checks net by net that the top wires every term, the load and its
enable from the unit to the line with nothing between, and that the line
takes the harness's parameters.
``make align-pointer-mutants`` passes only when each of its 19 mutants fails
the proof, the wiring check or the parameter check.
In each of these miters every flop must feed an assertion, and a cover task
reaches the edge with a write of each alignment register and with both rows
of every line taken across the wrap.

Each miter fails on every mutant of its list (the slot read one off, the
count on a gated clock, a wrap from the wrong sum, the far row without its
extra beat, a decoded register without its reset load, among others), and the
``-mutants`` target of each miter passes only when every mutant fails.

The mutants that sign-off's draw leaves alive are proved equal at the ports
by the miters of ``make survivor-proofs`` (list in ``tests/cases/proofs``, run
record Mutants), each seen to fail on its own second changes.
The proof of ``peak_phase_decode.bypass`` stuck at 0 assumes that a packet is
accepted only after 24 quiet edges at the line's input, which the top's
transmit-off window gives by argument, not by proof.

Checks of the spares
~~~~~~~~~~~~~~~~~~~~

- The floorplan check, on the placed design in CI and on the final layout,
  holds count, kinds, masters with their Vt, ties, gates on the tree and
  ``scan_en`` with their OR enable, fixed places on rows clear of the notch,
  halos and output registers, the distance rules, the channels' own groups,
  the spare area and the utilization with the spares, and on the final layout
  the free tracks beside each group.
  ``make spare-check-selftest`` shows it failing on copies with a group
  removed, an untied input, a spare at RVT and other faults.
- The scan check and the scan shift simulation shift through the spare flops
  in their chains.
- The four-state check accepts only the spare flops as unknown after reset
  and finds none, because every pair loads 1 on its first edge.
- The gating check gives its figure with and without the spares and checks
  each spare gate for its OR enable.
- The power check's breakdown gives the spares a class of their own and fails
  if a spare output switches in function.
- The group report (``make spare-report``) gives each group's place, nearest
  registers, free tracks and the slack of the paths within 15 um.

Targets and their checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds the final layout from a clean checkout, runs sign-off
on it and then each step below.
A step that fails only because it missed targets of the project's own prints
the key of each missed target.
Such a miss stands open when ``signoff/pending`` holds a row under its key:
``make signoff`` prints the row and counts the step open rather than failed.
A row under which nothing fails is itself a failure, so a row cannot outlive
its miss.
The run ends with ``signoff: N passed, N failed, N open``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Bound
     - Step
   * - Setup and hold in both modes, port paths, function, equivalence, DRC and LVS, the drop limit, sign-off's standard-cell power and drop goal
     - constraints, locked limits, sections Timing budgets, Power grid and Power goals
     - ``signoff-full`` (sign-off)
   * - Full load, back-off and idle, spare outputs quiet
     - section Power workloads
     - ``final-power``
   * - Flops behind clock gates
     - section Clock gating
     - ``final-gating``
   * - SLVT share
     - section Threshold voltages
     - ``final-vt``
   * - Registers known after reset
     - only spare flops may stay unknown
     - ``check-xcheck``, ``final-xcheck``
   * - Assertion of ``rst_n`` to every register and output behind the synchronizer
     - the bound on ``rst_n`` in the constraints, both modes at SS, TT and FF, section Reset
     - ``final-reset-assertion``
   * - Scan chains shift
     - every chain
     - ``final-scan``
   * - Model self-check and pin checks
     - every check
     - ``check-model``, ``check-pins``
   * - Outline, notch, pins, macros, utilization, east column, chains, spare rules
     - sections Floorplan and Spare cells
     - ``check-floorplan``, ``notch-top``
   * - Free tracks beside the spare groups
     - section Count and place
     - ``check-spares-final``
   * - Table channel mouths
     - section Placement
     - ``check-channel-mouths``, key ``channel-mouths``
   * - Insertion, port registers' window and mean, SRAM clock advance at FF
     - section Clock tree targets
     - ``final-clocks``, keys ``clock-insertion``, ``port-clock-window``, ``port-clock-mean`` and ``sram-clock-advance``
   * - Port registers' limit, clock cells of the spare gates, slew, SRAM clock advance at SS and TT
     - sections Timing budgets and Clock tree targets
     - ``final-clocks``
   * - Skew over the registers
     - section Clock tree targets
     - ``final-clocks``, key ``spare-clock-skew`` where the registers without the spare flops meet the target, else ``clock-skew``
   * - Fix-site reserve
     - section Fix-site reserve
     - ``final-fix-sites`` (the fix-site table on the final layout), key ``fix-site-reserve``
   * - Clock stability
     - section Stability
     - ``clock-stability``, key ``clock-top``

On release 4.2's layout, as on release 4.1's, two targets stand open under
their rows of ``signoff/pending``: the clock stability rule (``clock-top``, section
Stability) and one full GCell on M5 in the second table channel's mouth
(``channel-mouths``, section Placement).
Every other target is met.
