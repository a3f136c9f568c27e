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
Release 3.0 is this speed grade (section Speed grade); release 2.0 is the
same block at 1228.8 MHz, 40 times the NR rate.

The block is hardened flat on ASAP7 as one macro of about 48,000 standard
cells and eight fakeram_256x64 SRAMs, in an L-shaped outline.
The ports, packet format, registers and reset behaviour are given in the
interface document (Interface).
This document gives the function bit for bit, the microarchitecture, and the
floorplan, clocking and power plan with the derivation of their sizes.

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
The rows never load in bypass, yet their data pins follow every beat, so the
main amplitude line holds the rows' data inputs at 0 while it is in bypass and
not in reset (parameter ``ROW_ISOLATION``).
The peaking lines keep their rows' inputs open, because that saving would fall
at full load alone and lift the back-off share above its bound.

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

Release 1.1 adds the clip monitor of the interface document (section Clip
monitor) to the released layout as an ECO.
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
Back-off was 79.84% of full load at release 1.0, so power drawn equally in both
workloads may grow by at most 0.187 mW.

Peak monitor (revision 3)
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3 adds PEAK_SEEN, ERROR bit 6 of the interface document (section
Peak monitor).
Release 3.2 made it in metal only on release 3.1's spare cells, and release
4.0 holds the same logic in the RTL of the configuration unit, cycle for
cycle.
The logic is what spare cells can build: one register behind a clock gate of
its own, an OR of four flags and the clear decode.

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
paths keep more than 400 ps of slack on the released layout.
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

There is one functional clock domain, ``clk`` at 678.16 ps (813.8 ps in
release 2.0).
The scan shift mode runs the same port at 10 ns.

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
The NCO is the one datapath unit without a unit gate, because its carrier phase
must stay continuous in time.
Its accumulator runs on the free clock, while the frequency control word and
the four lane offsets sit behind a gate that opens only on a load.
Registers that hold their value for long stretches of traffic (the CORDIC
valid chain and the egress flags) are gated on a change of their next value,
which compares a register with its own next state.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM clock pins are clocked ahead of the address registers by enough to
cover the 55 ps hold at the fast corner, about 45 ps there and about 85 ps at
the slow corner in release 2.0, and at least 26.8 ps at FF and 46.5 ps at SS
over the mean of each SRAM's input registers in release 4.0 (run 4.0-L), with
the SRAM inputs' hold at 5 ps or more.
No rows of hold buffers then form at the 592 input pins of the macros.
The address path keeps about 600 ps of setup at the slow corner, and the read
path gains the same advance.

Scan
~~~~

Sixteen chains are stitched by location after the first global placement, so
that placement sees the scan nets, and stitched again after the clock tree so
that neighbours in a chain share a leaf of the tree where possible.
Between leaves, a hop goes from a flop clocked no earlier than the next one
where the order allows, so that shift paths need few hold cells.
The chains are balanced to within one flop.
Flops are swapped to SDFHx*_ASAP7_75t_L after the floorplan.
These cells have only QN, so chains invert.
``scan_en`` gets its own buffer tree.
The SRAMs and the synchronizer flops stay outside the chains.
The scan ports stand in the RTL, with ``scan_out`` tied low.
Leaving shift mode needs a reset.

Power workloads
---------------

Power counts standard cells only, at the typical corner, on the final netlist
with extracted parasitics.
The three workloads run with T = 2048, NCO_FCW = 87381333 (an offset of
100 MHz at 1228.8 MHz and 120 MHz at 1474.56 MHz), all alignment registers at
0, and every table loaded with the workload table.
The testbench drives the same samples in every cycle at either clock, so the
tone frequencies below are those at 1228.8 MHz and scale with the clock:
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
     - A sample beat in every cycle, carrying an NR-like OFDM signal whose mean power is 9 dB below the full-scale code of 4095 (RMS code 1453). The signal is the sum of 64 tones of equal amplitude at (m - 31.5) x 1.536 MHz for m = 0 to 63, 98.3 MHz in all, sampled at 4.9152 GS/s, which is 40 times the NR rate of 122.88 MS/s. The tone phases are drawn from the generator below. 15.4% of samples are peak-active in the back-off run of the testbench, which measures that share and prints it (run signoff-2).
   * - Idle
     - No beats, clock running, after the pipeline and the lines have drained.

The random numbers come from a 32-bit xorshift generator (x ^= x << 13,
x ^= x >> 17, x ^= x << 5) with seed 0x0DA72026 for the tone phases and seed 1
for the full-load samples.
A phase of 2 pi m / 4096 takes m from the low 12 bits of one draw, and the
full-load amplitude is 2100 + (draw mod 1990).
Full-load samples are round(8 a cos(phase)) and round(8 a sin(phase)).
Back-off sample j, counted from the first beat of the run, is the real and
imaginary part of the sum over m of 1453 exp(i (2 pi f_m j / 4.9152 GHz + theta_m)),
rounded, which makes the RMS of abs(I + jQ) / 8 equal to 1453.
Both are clipped to 16 bits.
The limits are idle at most 15% and back-off at most 80% of full-load power.

Verification
------------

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

The five gate mutants are proved with SymbiYosys (``tests/survivors``,
``peak_gate*``).
Each miter runs ``dtx_config`` beside a copy with the mutant, from free inputs
and from any start in which every register and gate latch of the copy equals
that of the original, with ``scan_en`` free.
It asserts in every step that PEAK_SEEN, the status word and every other
output are equal, and k-induction closes the proof.
The inputs change only at a rising edge, and ``cfg_valid`` rises only in the
cycle after ``cfg_ahead``, as the ingress registers both from one capture.
The start also has ``unit_enable`` high wherever ``reset_local`` or
``cfg_valid`` is, which every state after the first edge satisfies, and the
miter asserts both in every later step.
``enable_any_set`` and ``enable_while_clear`` hold without that start, and
the other three do not.
``make peak-gate-proofs-mutants`` makes a second change in each copy, and
passes only when every one of them makes its miter fail.

The cycle-match testbench (``make check-cycle-match``) runs the current top
beside release 3.2's and compares their ports in every cycle.
A phase of single beats, each between a clear and a read of ERROR, lets the
ports show which lanes of a beat set PEAK_SEEN.
A run fails unless PEAK_SEEN was set, and a whole run also unless it was
cleared.

Floorplan
---------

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
Run release-1.0, whose layout is that of signoff-3, gives the figures below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - release-1.0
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
     - 11.4 um2
   * - Capacity
     - 0.55 x (C + band area less P)
     - 1,585.1 um2
   * - Demand
     - Placed area of both amplitude lines and the amplitude output registers
     - 1,150.7 um2 (39.9% of C + band area less P)

Power grid
~~~~~~~~~~

Signals stay on M2 to M7 (M1 carries only cell pins and rails).
M1 and M2 carry the rails, M5 and M6 sparse straps, and M8 and M9 the main
mesh, with the supply pins on M9.
The M8 and M9 straps of each rail are 10.8 um apart, and the first M9 pair
lies at the west edge, beside the input registers.
Every crossing of an M6 and an M9 strap of one rail holds a via stack.
Over the SRAMs a macro grid of M5 straps at a 2.16 um pitch joins their M4
supply pins to the M6 straps above.

The mesh is derived from the drop budget of 2.5% of 0.70 V, or 17.5 mV per
rail, at an estimated 1.8 W/mm2 (2.57 uA/um2) over the logic.
In the drop analysis each SRAM draws its Liberty power plus 2.0 mW, about
4.7 mW or 9.6 uA/um2, so the table also gives the drop over the SRAMs.
The feed points are those of the integration notes (section Power), which
leave no point of a strap more than 21.6 um from a feed.

.. list-table::
   :header-rows: 1

   * - Part
     - Size and model
     - Logic
     - SRAMs
   * - M1 and M2 rails in parallel
     - 10.8 um between M5 straps
     - 0.57 mV
     -
   * - Vias M2 to M5
     - 3, 2 and 2 cuts in series, 15 uA
     - 0.30 mV
     -
   * - M5 straps
     - 0.12 um wide at a 10.8 um pitch (2.16 um over the SRAMs), 10.8 um between M6 straps
     - 1.56 mV
     - 1.16 mV
   * - Via M5 to M6
     - 2 cuts, 0.30 mA (0.22 mA over the SRAMs)
     - 1.77 mV
     - 1.32 mV
   * - M6 straps
     - 0.288 um wide at a 10.8 um pitch, 10.8 um between M9 straps
     - 0.54 mV
     - 2.00 mV
   * - Vias M6 to M9
     - 6, 6 and 4 cuts, 0.30 mA (1.12 mA over the SRAMs)
     - 1.29 mV
     - 4.80 mV
   * - M8 and M9 straps
     - 1.6 um wide at a 10.8 um pitch, at most 21.6 um from a feed
     - 1.62 mV
     - 6.01 mV
   * - Total
     -
     - 7.65 mV (1.09%)
     - 15.3 mV (2.18%)

The SRAM column leaves out the macro's own M4 pins, and the logic near the
west edge draws more than the average, so the drop analysis of the routed
layout is the check against the budget.
The vias from M6 to M9 use a cut pitch of 0.34 by 0.114 um, which keeps 52 nm
between V6 cuts against the 45 nm that the rule deck asks for.
They take at most two columns of cuts, because a wider stack lands on M7
beyond the 0.64 um width limit of rule M7.W.2.
Stacks are therefore added by number rather than by size.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register
     - 678.16 - 25 = 653 ps for clock-to-output, logic, setup and skew, before the derates
   * - Input port to input register
     - 678.16 - 370 - 25 = 283 ps for the port buffer and the register's setup
   * - Output register to amplitude or phase pin
     - 678.16 - 330 - 25 = 323 ps
   * - Status register to pin
     - 678.16 - 410 - 25 = 243 ps
   * - SRAM read to interpolation register
     - About 390 ps after the derated access of 240 ps and the setup, plus the SRAM clock advance

Port registers therefore sit within a few microns of their pins, and their
clocks must arrive within 30 ps of the mean arrival.
Budgets count from the mean clock arrival at the registers.

Size
----

ALIGN_DEPTH was set by trial synthesis to the depth that comes nearest the
planned 48,000 standard cells.
At 64, the top of the allowed range, the frozen RTL synthesizes to 35,513 cells
and places to 41,828 with scan, clock tree and repair buffers (runs, Trial
synthesis and depth).
The block is therefore about 13% below the estimate, and no logic was added to
close the gap.

RTL freeze
----------

The RTL is frozen at commit abec3da.
A later change needs a reason from a report, a review or a failing test, named
in its commit message.

The outline that 54% gives for the frozen netlist:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area
     - 4,960.7 um2
   * - SRAM area
     - 5,617.9 um2
   * - L area
     - 19,654.7 um2
   * - Bounding box
     - 204.768 x 127.980 um
   * - Notch
     - 102.384 x 63.990 um
   * - Utilization at the floorplan
     - 53.82%

The notch and the east column (22.5 um) are smaller than the 109 x 68 um
stand-in and the 37 um column of the design review, which were derived from an
estimate of 6,500 um2 of cells.
The starting utilization of 54% binds.
The stand-in of the notch test top is therefore the notch itself, and the east
column is checked together with the band above the main pairs (section East
column).

Power recovery
--------------

Release 2.0 is revision 2 of the block at less power, with the same function
cycle for cycle.
Its goals are full load at most 21.5 mW of standard cells and back-off at
most 79.0% of full load, measured as in section Power workloads, with idle
within 15% and every other target as at release 1.1.
The bounds of section Power workloads (back-off at most 80%, idle at most
15%) stand as before.

Baseline
~~~~~~~~

Run 2.0-base took the RTL with the clip monitor folded in through the whole
flow unchanged (run record Release 2.0 power recovery, section Baseline).
On its final netlist full load F is 23.015 mW, back-off B 18.447 mW (80.2%)
and idle 2.066 mW.
Cuts of x mW in all, of which back-off draws x b, meet both goals only when
F - x is at most 21.5 mW and x (b - 0.79) is at least B - 0.79 F.
From run 2.0-base that is x of at least 1.515 mW and x (b - 0.79) of at
least 0.265 mW.
A cut of b = 1 adds 0.21 x to the second sum, and a cut in the peaking
branch, whose b lies between 0.15 and 0.43, takes 0.4 x to 0.6 x from it.

Where the power is, on the final netlist of run 2.0-base (full load and
back-off, mW):

.. list-table::
   :header-rows: 1

   * - Unit and class
     - Full
     - Back-off
     - b
   * - CORDIC lanes, clock branches behind the stage gates (156 buffers)
     - 1.210
     - 1.210
     - 1.00
   * - CORDIC lanes, flops (1,612)
     - 4.678
     - 4.376
     - 0.94
   * - CORDIC lanes, logic
     - 4.946
     - 4.426
     - 0.89
   * - phase transport, CORDIC stages 10 and 11 and split stages 12 and 13 (192 flops)
     - 0.502
     - 0.445
     - 0.89
   * - main phase stages 16 to 18 in egress (144 flops)
     - 0.381
     - 0.375
     - 0.98
   * - main tables, main phase sums and main amplitude line
     - 2.046
     - 3.166
     - 1.55
   * - peaking tables, phase sums and lines
     - 5.337
     - 1.010
     - 0.19
   * - always-on tree and shared trunk
     - 1.057
     - 1.057
     - 1.00

A clock gate costs about 2.2 uW on every edge that reaches it, open or not,
and a flop clocked on every edge about 1.7 uW at its clock pin plus a share of
its leaf buffer.
The leaf buffers follow the number of clock pins, so a gate removed from in
front of flops that stay clocked saves only its own 2.2 uW.

Cuts
~~~~

Five cuts make release 2.0.
Three change the RTL, and two change only the layout.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Cut
     - Change
     - Equivalence
   * - V, threshold recovery
     - In the timing ECO, flops, logic and hold buffers outside the peaking branch move from LVT to RVT in bands of setup slack at SS on sign-off's parasitics, keeping 10 ps. RVT has the pin shapes of LVT, so no wire changes. Clock gates, synchronizer flops, held cells and seven RVT cells whose FF view the timer cannot map stay LVT.
     - Registers and load conditions stay, so the register-matched proof of the final netlist against the RTL covers it.
   * - T, phase transport ring
     - The phase of a sample waits in one of four slots of the split, written at the CORDIC's stage-10 edge and read into ``modulation_phase`` at stage 14, in place of the phase registers of stages 10 to 13. The slot count runs on the free clock.
     - Miter of one lane against the released CORDIC and split, 13 edges.
   * - E, main phase ring
     - The main phase waits in one of three slots of egress and is read into ``pm_main_code``, in place of phase stages 16 to 18. The slot count runs on the free clock and returns to 0 from any value within one edge.
     - Miter of egress against the released unit, 4 edges.
   * - Q, quiet bypass of the main amplitude line
     - In bypass a line gate stops the clock to the row gates, and the rows' data inputs are held at 0. Both open in reset.
     - Every register loads as before, so a register-pair miter of one edge against the released line.
   * - C, sink clustering
     - The tree builder gathers up to 24 sinks within 40 um into a leaf.
     - Clock tree only.

Each cut's measured gain, and the cuts that were tried and dropped, are in the
run record Release 2.0 power recovery, section Predicted against measured.
The prediction of the plan for T and E (0.42 and 0.30 mW) assumed that a slot
costs only its own clock edge.
The slot read multiplexer changes with the count in every cycle, and T's
sixteen slot gates see every edge of the free clock, so both gained less than
predicted.
The quiet bypass was found in the breakdown of the first trial of V: the
idle rows' data pins of the main line drew 0.171 mW in back-off, where the
main amplitude changes with every beat, and nothing at full load, where it
stays at the transition.

Dropped after trials:

- K, clock buffers at RVT. Every buffer of the tree at RVT cut 0.214 mW at
  full load at b = 0.76, made the tree 87 ps later at SS and broke the
  peaking group gate's enable by 30.9 ps. A later tree costs every output
  port as much of its budget.
- Quiet bypass of the two peaking lines. Their idle rows drew 0.78 mW at
  full load and 0.108 mW in back-off, so the cut would lift the back-off share
  above 80%.
- A Vt swap of the peaking branch, about 0.33 mW at b = 0.19, for the same
  reason.
- Merging the CORDIC stage gates into the unit gate, and rings for the
  negative-iteration bits of the CORDIC, as the plan stated.

RTL freeze 2.0
~~~~~~~~~~~~~~

The RTL of release 2.0 is frozen at the commit that the run record Release 2.0
power recovery names for run 2.0-R.
From there only the layout may change, unless a miss of the function is found.

Equivalence
~~~~~~~~~~~

Cuts V and C keep every register and its load condition, so the
register-matched proof of the netlist against the RTL covers them.
Cuts T and E re-pipeline a transport: registers leave, slots come, and the
load conditions change, so register matching cannot serve.
Each is proven equal to the released unit by a miter: the old and new unit
side by side, driven by the same free inputs, with ``scan_en`` held at 0 and
the clock gate modelled as a latch and an AND, and a bounded check of the
pipeline depth plus one edge.
The registers that both versions keep share their start values, and every
other register starts free, so the last step stands for every cycle that
follows a valid load.
With independent start values the released valid chain can hold a sample
that the new one does not, and the two copies then differ for a reason that
no reset allows.
The inputs are free, which covers values that no workload drives, such as
I = -32768 in the quadrant fold, Q = -32768 and codes at the transition.
The outputs compared for T are ``main_active``, ``peak_active``,
``main_code`` where ``main_active`` is set, ``peak_code`` where
``peak_active`` is set, and ``modulation_phase`` at a load by a valid sample.
For E every output code is compared in every cycle from the last step on, and
``pm_main_code`` once its lane has loaded a phase written after the first step.
Cut Q keeps every register, and its miter starts both lines from one shared
state and compares every register pair and both outputs one edge later.
Each miter fails on every mutant of its list (the slot read one off, the
count on a gated clock, the count compare left out, the isolation without its
reset term, among others).
The slot registers are reset to 0 with their gates open, and the four-state
check reads them after every reset.
A cycle-match testbench runs the current top beside the released one on the
same traffic and compares every output in every cycle.

Gating
~~~~~~

Every new gate enable comes from registers with at most a compare before the
gate: the valid of the stage that writes, the main phase flag and the slot
count for the slot gates, and the delay registers for the line gate.
The clock-gating slack of every gate group at SS with the derates is measured
on the routed layout (run record Release 2.0 power recovery, section
Gating).

Speed grade
-----------

Release 3.0 is the same block, cycle for cycle and in the same outline and
pins, closed at 1474.56 MHz, 48 times the NR rate.
The constraints take the period as 678.16 ps, because the exact period is
678.168 ps and the period may not be longer than the specification's.
Release 2.0 stays the 1228.8 MHz part.
Every other target of the specification stands, the port budgets included in
picoseconds, so the internal budgets become 283 ps for the inputs, 243 ps for
the status outputs and 323 ps for the codes.
The register-to-register budget is the period less the setup uncertainty,
653.16 ps.

Release 3.0's own goals:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derivation
   * - Full load
     - at most 27.5 mW of standard cells
     - release 1.1's 18.64 pJ a cycle at 1474.56 MHz
   * - Back-off
     - at most 79.0% of full load
     - release 2.0's margin under the bound of 80%
   * - Sign-off's standard-cell power
     - at most 27.23 mW
     - 27.5 mW times 0.9904, the ratio of sign-off's figure to the power check's on run 3.0-T
   * - Static drop
     - at most 2.0% per rail
     - the block's share of the 2.5% that the integration notes give the supply

Trial
~~~~~

Run 3.0-T took release 2.0's RTL and flow through synthesis, placement, the
clock tree and routing at 678.16 ps, with no threshold recovery (run record
Release 3.0 speed grade, section Trial).
Synthesis meets the new clock by itself: it prices SLVT at 30% over LVT and
takes it only where a path needs it, and so the netlist grows from 36,110
to 39,218 cells with 4.4% SLVT.
Release 2.0's routed layout, synthesized for 813.8 ps and timed at 678.16 ps
without its threshold recovery (run 3.0-base), fails by 100.8 ps at 1,142
endpoints, most of them in the CORDIC lanes (696), the split (120), the
tables (162) and the NCO (93).

.. list-table::
   :header-rows: 1

   * - Stage of run 3.0-T
     - Worst setup at SS
     - Failing endpoints
   * - Placement, ideal clock
     - -14.4 ps
     - 1 (a peaking phase sum, fed from the interpolator at edge 14)
   * - Clock tree, before its repair
     - -73.8 ps
     - 4 (three peaking phase sum bits of lane 1, and the peaking group gate's enable at -28.5 ps)
   * - Clock tree, after its repair
     - +20.3 ps
     - 0
   * - Routed, the router's extraction
     - +17.5 ps
     - 0
   * - Routed, sign-off
     - +20.8 ps (hold +5.8 ps at FF)
     - 0

The stage budget of every endpoint group, with the clock-to-output, logic,
check and skew of its worst path against 653.16 ps, is generated for the
placed and the clock-tree layouts (run records Run 3.0-T at placement and
Run 3.0-T after clock tree synthesis).
The worst path of each unit after the tree:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Unit or interface
     - Slack
     - Worst path (start, logic, check, skew in ps)
   * - CORDIC lanes
     - +20.3
     - stage 3 x to stage 4 x, two iterations (71.0, 524.8, 25.4, -11.7)
   * - NCO
     - +22.9
     - carrier from the accumulator (106.6, 462.4, 23.4, -37.9)
   * - Phase sums
     - +25.8
     - peaking phase from the NCO carrier (101.9, 454.4, 30.4, -40.6)
   * - Alignment flags
     - +27.2
     - ``ahead_flags`` of the peaking amplitude line, behind the sum of the delay registers
   * - Input ports (283 ps inside)
     - +34.7
     - ``cfg_captured`` from ``bb_cfg``; ``cfg_ahead`` (``bb_valid`` and ``bb_cfg``) +71.0, ``sample_ahead`` +46.8
   * - Interpolators at edge 14
     - +36.5
     - peaking ``amp_14``; from the SRAM read (access 239.8 ps) +46.9 on ``phase_correction``
   * - Gate enables
     - +38.6
     - peaking group gate; egress unit gate +44.5, main group gate +49.1
   * - Status outputs (243 ps inside)
     - +41.5
     - ``st_data``
   * - Split
     - +61.9
     - slot writes of the phase ring, from the CORDIC's stage-9 registers
   * - Code outputs (323 ps inside)
     - +65.0
     - ``pm_main_code``
   * - SRAM address register
     - +72.9
     - peaking ``ram_addr`` from the split's code

SLVT by unit on the routed layout of run 3.0-T, against a plan ceiling of 20%
of cells (the limit is 25%):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
   * - CORDIC lanes
     - 16,991
     - 8.6%
   * - Phase sums
     - 554
     - 14.8%
   * - Configuration, split, NCO
     - 4,353
     - 6.5%
   * - Tables
     - 6,560
     - 3.1%
   * - Alignment lines, egress, ingress
     - 14,430
     - 1.7%
   * - Whole block
     - 43,541
     - 5.2%

Plan
~~~~

The trial decides the plan.
No unit has a stage whose logic is too deep once synthesis meets the new
clock, so no work moves across a register and no arithmetic is restructured.
The RTL of release 2.0 stands.
Each fix is budgeted in power as the cuts of release 2.0 were: x is the
saving at full load in mW at 1474.56 MHz (negative for a cost), b the ratio of
its back-off saving to x, and x (b - 0.79) the amount by which it lowers the
back-off ratio times full load.
The base is run 3.0-base, release 2.0's routed layout before its threshold
recovery at the new clock, with 26.171 mW at full load and 20.685 mW in
back-off (79.04%), cuts T, E, Q and C already in it.
The goals then need x (b - 0.79) of at least 0.010 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 14 22

   * - Fix
     - Change
     - Predicted timing
     - Predicted power, x and x (b - 0.79)
     - Equivalence
   * - Synthesis at the new period
     - SLVT where synthesis prices it in, by unit as in the table above; repair after the tree and after global routing as before
     - from -100.8 to +20 ps at SS
     - -0.80 mW at b = 0.78, -0.01 mW (run 3.0-T against run 3.0-base)
     - register-matched proof of the final netlist against the RTL
   * - Threshold recovery at the new period
     - As in release 2.0, in bands of sign-off's setup slack with 10 ps kept, with the port registers, the logic to their pins and the enables of the input registers' gates left LVT
     - every path kept at 10 ps or more
     - 0.45 mW at b = 1.04, 0.11 mW
     - register-matched proof
   * - Power grid
     - M9 pairs every 5.4 um in place of 10.8, the feed rows unchanged (section Power grid)
     - none measurable (+15.3 against +17.5 ps routed)
     - none
     - none
   * - Clock tree
     - Unchanged builder settings, held to the targets below
     - none
     - none
     - none

Cut T was measured alone because its slot writes carried 120 of the failing
endpoints of run 3.0-base.
It stays, since it saves 0.578 mW at b = 0.86 and its paths have more slack
than the registers it replaced (run record Release 3.0 speed grade, section
Cut T alone).
Its saving is in the base already.

Predicted together: full load about 26.5 mW and back-off about 78.6%, with
the recovery alone carrying the back-off goal.
Where a routed layout shows a path that the recovery's margin cannot cover,
the fix of its unit follows from that path (a quasi-static register decoded a
stage ahead for the alignment flags, the SRAM clock advance for the read
path, a wider SLVT share for the CORDIC lanes).
Such a change is judged at placement and confirmed on the routed layout.
A new register would need a miter against the released unit, as for cuts T
and E, since the register-matched proof cannot pair it.

The netlist grows with the speed, and the outline is frozen.
Run 3.0-A, the plan above on the flow, reached 55.06% over the L at the
floorplan against 54% +/- 1 (section Size).

The gates' enables keep the structure of section Clock gating.
The peaking group gate's enable is the compare of a lane's amplitude code with
the transition, ORed over the four lanes, and failed by 28.5 ps before the
tree's repair in the trial.
The threshold recovery keeps 10 ps on every late check, the clock-gating
checks included, so no enable is left with less.
Every enable pin and every register that feeds one has a row of the stage
budget, and the clock-gating slack of each is listed at SS on the routed
layout.

The power workloads are the testbench's, cycle for cycle, at the new period:
the same samples and packets in every cycle, so that the carrier offset of
the NCO and the signal's bandwidth scale with the clock (100 MHz of offset
becomes 120 MHz).
Power per cycle is therefore comparable across the two releases.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The targets are figures of the clock report (``make final-clocks``), which
takes the middle of the early and late arrival with the derates of the
constraints.
They come from run 3.0-T's tree and its paths: the worst register paths lost
up to 41 ps to skew, and the paths of the input ports up to 49 ps, because
the port registers sit at the west edge ahead of the mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion to the registers
     - Skew over the registers
     - Port registers from their mean
     - SRAM clock advance
   * - SS
     - at most 370 ps
     - at most 80 ps
     - at most 20 ps (limit 30 ps)
     - at least what keeps the SRAM inputs' hold at FF at 5 ps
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

The advance has no upper target, because the address path keeps about 300 ps
of setup at SS, and more advance gives the read path more time.
Scan shift has the same tree and clock, so the same targets hold in both
modes.
The skew over the registers includes the gated branches, which start later,
and the spare flops.
Beyond the SRAM clock advance, the only planned useful skew is at the flags
one edge ahead of the two peaking lines (``peak_phase_line.ahead_flags`` and
``peak_amp_line.ahead_flags``), whose clock pins take one BUFx2 after their
leaf, about 20 ps at SS.
Their logic from ``write_row`` is the longest of the fix sites (section Slack
reserve), and their own paths out, into the lane gates' enables and
``out_flags``, keep more than 200 ps.

From release 4.0 the port registers' mean arrival must also stay within 5 ps
of release 3.2's (349.0 ps at SS and 199.0 ps at FF in the hand-off tables,
347.0 ps and 197.2 ps in the clock report), so that a parent balanced to
release 3.2 keeps its balance.
Fewer than 17 clock cells, the count of release 3.1, may serve spare gates
alone.

Release 4.0 builds the tree with the tree builder from the ``clk`` pin, as
releases 3.0 and 3.1 did, and sets its insertion with a chain at the pin.
After the build the chain grows a cell at a time, up to three, and its last
cell takes each of BUFx4f, BUFx2, BUFx3 and BUFx6f in turn.
The chain kept is the one that brings the port registers' mean arrival, in the
stage's estimate, nearest to 371.5 ps at SS and 211.7 ps at FF, both at once.
The estimate of the builder's tree reads 24.5 ps above the routed clock report
at SS and 14.5 ps above it at FF (runs 4.0-A and 4.0-B), so these targets are
release 3.2's 347.0 and 197.2 ps.
The chain delays every sink alike, so the port budgets, which count from the
mean arrival, do not move with it.

A designed form of the tree stays in the flow (``clock_tree_form`` in the
flow's settings), and release 4.0 does not use it.
Its trees below the heads took about 230 more buffers than the builder's own
tree and drew 0.59 mW more at full load (run 4.0-F, 27.824 mW against the goal
of 27.5 mW; release notes, section Open items of release 4.0).
The designed form is built in two parts.
A fixed trunk, placed at the clock tree stage from the floorplan's
coordinates alone, takes ``clk`` from a BUFx16f root at the west pin to a hub
west of the notch and through a relay to the east head, and from the hub to
the other four heads.
Each head is a BUFx12f and serves one region, to which every sink of ``clk``
is assigned by its unit, or by its place where the unit names none.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
   * - west
     - ingress, configuration unit, reset synchronizer, clip monitor
   * - arm
     - the four CORDIC lanes, NCO
   * - phase
     - split, phase sums, peaking phase line
   * - tables
     - the two table group gates and the table channels
   * - east
     - both amplitude lines, egress

A clock gate that drives other gates and has at least 200 registers below it
does not hang on its head.
It takes the clock from the hub (the relay in the east region) through a
chain of delay stages of its own.
These are the two table group gates and the unit gates of both amplitude
lines, of egress, of the peaking phase line and of the four CORDIC lanes.
Below the heads and these gates the tree builder builds the nets behind the
clock gates from the deepest gate up, and last the head nets, each build by
skew alone and with BUFx4f and BUFx6f only.
The SRAM clock pins are then hung on the tree ahead of their address
registers (section SRAM clock advance).

The delay stages of every head and of every such gate are set by timing at
the clock tree stage, with the stage's estimate of the parasitics from
placement.
Each chain is built again until the mean arrival of the registers behind it
is 366 ps at SS, within 1 ps.
The estimate runs about 17 ps above the clock report of the routed layout at
SS, so this target puts the port registers' mean near release 3.2's.
A chain holds up to 16 stages, BUFx4f except the last two, which may be any
LVT buffer from BUFx2 to BUFx10 and step the delay by 1 to 3 ps.
The chains are set once before the spare gates take their nets and again
after, for the load that the spare gates add.
Each SRAM pair's clock buffer takes up to three stages from the first net
behind its group gate, and a size from BUFx8 to BUFx24, until the mean
advance of the pair at FF over its input registers is 30 ps.

The tree builder adds or drops a level on small changes of its input, and on
a head's net it delays every sink to the deepest branch, so that a region
moved by up to 32 ps when the spare cells were deleted or the leaves held 20
sinks in place of 24.
With the chains set by timing, a region's arrival follows its target and not
the levels below.
``make clock-stability`` builds the tree again on the same placement without
the spare cells and with leaves of 20 sinks.
Each region's mean arrival, the port registers' mean and window and the SRAM
advance at FF must stay within 5 ps of the base build.

In either form, each spare gate takes its clock after the build from a net of
the tree with no gate above it, a head's own net included, within 80 um and at
most two gates on a net.
The nets are tried by timing, and the one that brings the spare flops nearest
the registers' mean arrival at SS is kept.
Where the wire to the gate would hold back the net's own registers by more
than 8 ps, a BUFx4f tap at the net drives the gate, and the tap is a clock
cell that serves the spares alone.

Power grid
~~~~~~~~~~

At the new current sign-off's drop on run 3.0-T was 2.29% on VDD and 2.51%
on VSS, worst in the table row between the SRAMs.
Making each layer group ideal in turn, in a copy of the analysis, left the
most drop with M9 ideal (12.4 of 17.5 mV on VSS), then M1 to M4 (13.4 mV),
M5 and M6 (14.3 mV), the M6 to M9 stacks (14.4 mV) and M8 (17.1 mV).
M9 pairs every 5.4 um, in place of 10.8, halve the M9 resistance between the
feed rows and double the stacks, which land on M6 only where an M9 strap
crosses it.
On the same netlist, routed again with the new grid, the drop fell to 1.70%
on VDD and 1.88% on VSS, and the worst setup slack moved from +17.5 to
+15.3 ps with the router's extraction.
The feed rows are unchanged in place and pitch: rows 43.2 um apart that reach
every M9 strap they cross, now twice as many straps.

RTL freeze 3.0
~~~~~~~~~~~~~~

No run of release 3.0 called for an RTL change, so the RTL of release 3.0 is
that of release 2.0, frozen at commit 11fc2f3 (section RTL freeze 2.0), and
only the constraints, the synthesis settings and the layout changed.
Every register and its load condition stay, so the register-matched proof of
the final netlist against the RTL covers the release.
The miters of cuts T, E and Q, their mutants and the cycle-match testbench
run unchanged, the last at the new period.

Spare cells
-----------

Release 3.1 is release 3.0 with spare cells in its base layers, so that a
later functional fix can be made in metal only and signed off with the base
layers frozen.
It is the same part: the revision 2 function, release 3.0's RTL, clock,
outline, pins, SRAM placement, grid, modes, limits and goals.
Fixes on this block land in the configuration and status logic, the valid and
active flags, the gate enables and the output selects, and release 1.1's fix
needed flops behind a clock gate of their own, and-or logic and compares.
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
In release 3.1 the spare gate was a sink of the tree like the design's
gates.
From release 4.0 it takes its clock after the tree is built, from a nearby
branch of ungated registers or a tap buffer on one (section Clock tree
targets), so that its flops see the clock near the registers' mean.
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
and the 42 spare flops and the scan inputs after them are unconstrained.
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
counted with the spares, stays within 54% +/- 1.
No spare cell lies within 1.5 um of an output register, because the port
registers sit where the clock report's mean arrival and the pins want them,
and the two groups of a pair lie within 50 um of each other.

The groups are placed after the last placement of the placement stage, on
which the registers are found by query.
A set cover picks the fewest group centres on a 1 um grid, against radii
reduced by 2.4 um, the 99th percentile of the register displacement from
placement to the final layout on run 3.0-C (run record Release 3.1 spare cells).
Each group then moves to the least crowded centre that still reaches the
registers that it alone reaches, and the feet of the table channels (8 um
above the south edge) take no group, because a group there overflowed M6 at a
channel's mouth (design review, finding U8).
Each group is laid into two neighbouring rows next to its centre, its flop
goes into the chain of the nearest flop with the chains kept within one flop
of each other, and its cells are fixed before repair and the tree.
A trial global route judges the sites at placement.

Release 3.1 has 42 groups and 21 spare gates in 55.72 um2, and the
utilization at the floorplan is 54.93% with the spares (54.65% without).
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
The ports' registers and logic stay LVT as before (design review, finding S3).
The slack of each of these groups on the final layout is listed in the run
record Release 3.1 spare cells (generated by ``make fix-sites``).
On release 3.1's layout 153 of the 158 groups keep the reserve.
Five cannot, although their worst paths hold no RVT cell, because the logic
between their registers is long even at LVT (458 to 508 ps, with 8 to 12 of
their 18 to 20 cells already SLVT): ``peak_phase_line.ahead_flags`` with the ``write_row`` registers
that feed it (+37.5 ps), ``peak_amp_line.ahead_flags`` (+37.7 ps), and the
paths out of ``config_unit.align_peak_main`` (+37.7 ps) and
``config_unit.align_peak_ap`` (+37.9 ps).
A fix there takes one NAND2xp5 level with its wire on one side only.

Fix-site reserve of release 4.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 4.0 shortens these five groups in the RTL.
In release 3.2 each alignment line added its two delays, took the near row as
``write_row`` + ROWS - q modulo ROWS and the far row as the near row less one,
all in the cycle that loads ``ahead_flags``.
Each line now takes its delay decoded, in the values below, in place of the
alignments.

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

The set exists three times, as ``main_amp_*``, ``peak_phase_*`` and
``peak_amp_*``, for the delays d1, d2 and d2 + d3, with row pointers of 5, 5
and 6 bits at an ALIGN_DEPTH of 64.
Only the peaking amplitude set is held in registers, in the configuration
unit.
In release 3.1 the short groups out of ``align_peak_main`` and
``align_peak_ap`` both ended at ``peak_amp_line.ahead_flags`` through the sum
d2 + d3, while a one-term line kept the reserve with all of its row arithmetic
in front of it (+58.1 ps from ``align_main_ap`` to ``main_amp_line.ahead_flags``).
The configuration unit therefore passes ``align_main_ap`` and
``align_peak_main`` to the top, which decodes them in front of the main
amplitude and peaking phase lines.
Registers for all three sets added 54 um2 to the 10,606.5 um2 that release
3.2's RTL synthesizes to, and put the utilization at the floorplan at 55.10%,
outside its bound.
With the one-term lines decoded at the top the RTL synthesizes to
10,634.6 um2.

The ``peak_amp_*`` registers load at the edge that loads ALIGN_PEAK_MAIN or
ALIGN_PEAK_AP, from the written value and the other peaking alignment, and take
the decode of 0 in reset.
The block therefore stays cycle for cycle equal to release 3.2, and a write
acts at the same edge as before.
The alignment registers stay and read back as before, so the register
interface does not change.
One module, dtx_align_decode, defines the decode for the configuration unit,
the top and the miters.

A line now forms the rows q and q + 1 behind the write pointer w side by side,
as w - q and w - q - 1, or as w + ``near_wrap`` and w + ``far_wrap`` where the
difference borrows.
The modulo's compare and subtract and the far row's decrement leave the paths
into every line's ``ahead_flags``.
The delay adder of the peaking amplitude line leaves them as well, and the
paths out of ``align_peak_main`` and ``align_peak_ap`` through the sum end at
the ``peak_amp_*`` registers.
A one-term line has no adder, and its wraps are a subtraction from a constant.
The wraps are decoded from the two terms rather than from their sum, so that
the write path of the ``peak_amp_*`` registers stays close to that of the
alignment registers.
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
The reserve itself is read on the fix-site table of release 4.0's layout, where
the ``peak_amp_*`` registers count as configuration registers.
Out of ``align_peak_main`` the worst path now runs through the one-term decode
into ``peak_phase_line.ahead_flags``, with 15 cells where registers for all
three lines left 14 cells and 423 ps to ``peak_amp_far_wrap``.
That group is therefore the first to read on the layout's table.
The write path of the ``peak_amp_*`` set, with its adder, is the longest of
the new registers' inputs.

On release 4.0's final layout (run 4.0-L, run record Fix sites of run 4.0-L)
158 of 165 groups keep the reserve, and the groups out of the alignment
registers hold +45.0 to +188.8 ps.
Seven fall short: the peaking amplitude line's flags one edge ahead, with the
``write_row`` registers and the two ``peak_amp_*`` groups whose paths end
there (+18.8 to +19.4 ps), the
interpolators' ``amp_14`` registers of the main and peaking tables (+23.8 and
+30.1 ps) and ``ingress.sample_ahead`` (+36.5 ps).
The row logic from ``write_row`` stays the longest path into the flags, and
the hold repair put two delay cells on their data pins.
They are open items of the release (release notes, section Open items of
release 4.0).

Two miters prove the change against release 3.2's units with sby, each over one
edge from any state in which the registers are paired, as in section
Equivalence.
``make miter-config-r32`` pairs every register of the two configuration units
and each ``peak_amp_*`` register with the decode of the released peaking
alignments, compares every output, ``align_main_ap`` and ``align_peak_main``
among them, and holds the bound d <= ALIGN_DEPTH of every alignment as an
invariant.
``make miter-align-r32`` pairs the three lines of release 3.2 with the new
ones, wired as in the top, and feeds the released lines the alignments and the
new lines their decode, under that bound.
Beyond that bound the two lines part.
Its parameter check fails unless each one-term line of the top takes one
dtx_align_decode with the alignment and parameters of its pair, and the
peaking amplitude line takes the configuration unit's ``peak_amp_*``
registers.
Release 2.0's miter (``make miter-align``) feeds the new main amplitude line
the decode in the same way.
In each miter every flop must feed an assertion, and a cover task reaches the
edge with a write of each alignment register and with both rows of every line
taken across the wrap.
Each miter fails on every mutant of its list (a wrap from the wrong sum, the
far row without its extra beat, the peaking sum from the old value of the
written register, a decoded register without its reset load, among others).

The peaking lines' flags one edge ahead also take their clock one buffer late
(section Clock tree targets), since their logic from ``write_row`` stays the
longest of the fix sites with the decode taken out of it.

RTL freeze 4.0
^^^^^^^^^^^^^^

The RTL of release 4.0 is frozen at the commit that registers the peaking
amplitude decode alone (e39e3f8), the last change that a run called for: run
4.0-B put the utilization at the floorplan at 55.10% with registers for all
three lines.
The layout, the clock tree, the constraints' readings and the flow changed
after it, and the RTL did not.

Closure
~~~~~~~

The block closes again at 1474.56 MHz with every limit and release 3.0's
goals.
The spares draw leakage, their gates' clock pins and the clock buffers that the
tree builder gives the spare gates, 0.127 mW in every workload, which raises
the back-off share by about 0.1 points.
Keeping the fix sites LVT gives back part of the recovery: 18,085 cells were
left to it, against 23,464 under release 3.0's rules on the same layout, which
costs 0.034 mW at full load and 0.07 points of back-off (run record Release 3.1 spare
cells).
Sign-off's equivalence and RTL checks prove the netlist with the spares, whose
logic outputs drive nothing and whose flops are held from the first edge in
function.

The checks of the spares are:

- the floorplan check on the placed design in CI and on the final layout:
  count, kinds, masters with their Vt, ties, gates on the tree and
  ``scan_en`` with their OR enable, fixed on rows clear of the notch, halos
  and output registers, the distance rules, the channels' own groups, the
  spare area and the utilization with the spares, and on the final layout
  the free tracks beside each group; it is seen to fail on copies with a group
  removed, an untied input, a spare at RVT and four more faults
  (``make spare-check-selftest``);
- the scan check and the scan shift simulation, which shift through the spare
  flops in their chains;
- the four-state check, which accepts only the spare flops as unknown after
  reset and finds none, because every pair loads 1 on its first edge;
- the gating figure with and without the spares, each spare gate checked for
  its OR enable;
- the power check, whose breakdown gives the spares a class of their own and
  fails if a spare output switches in function;
- the group report (``make spare-report``), which gives each group's place,
  nearest registers, free tracks and the slack of the paths within 15 um.

Metal-only fix
--------------

Release 3.2 is revision 3 (section Peak monitor (revision 3)) made in metal
only on release 3.1's final layout.
Sixteen logic spares, one pair of spare flops with its gate and the gate's
enable cell are rewired; no cell is added, removed, moved or resized, and no
fill moves.
Sign-off's frozen check keeps base_layers, pins and outline against release
3.1's final DEF.

Spares used
~~~~~~~~~~~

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

The list of used spares, with each instance, is written by the fix stage
(``build/r32/pnr/spares_used.tsv``); groups 11, 20 and 21 give the logic, and
the other 39 groups are left whole.

Source nets
~~~~~~~~~~~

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

A first plan took ``~reg_read`` into a NOR2 ahead of the AOI22, which put three
cells behind the latest net and left ``status_register_data[8]`` 32 ps short at
SS on the flow's extraction (run 3.2-A); the new terms now meet ``reg_read``
only at the AOI22.

Routing
~~~~~~~

The changed nets are the new nets, the source nets that gain a load, the old D
nets and the spare nets that give up pins (ties, QN and the flops' TIEHI
nets).
They are routed in a scratch session from the patched DEF in which every
other net, the clock nets included, is held as special wiring with exactly its
shapes, on M2 to M5, because the table channels' mouths hold M6 near its limit.
Their wiring is spliced into release 3.1's DEF, and the stage compares every
unchanged net's entry with release 3.1's and stops on a difference.
M6 to M9 and the grid keep release 3.1's wiring, except the M6 segments of
source nets that are routed again.

Closure
~~~~~~~

Run 3.2-C closes with every limit and release 3.1's goals (run record Release
3.2 metal-only fix).
The new paths hold at least +40.9 ps of setup at SS and +42.3 ps of hold at FF
on sign-off's extraction, so no spare was spent on hold.
Setup at SS (+10.0 ps), hold at FF (+5.7 ps), the drop and the clock report are
release 3.1's, and the fix's cells draw 0.001 mW in every workload, because
the set terms switch only with the peaking flags and the gate opens only on a
change of the bit or around packets.

Every spare check reads the fix stage's list of used spares.
Unused spares keep release 3.1's rules; a used spare must keep its base
master, Vt, place and orientation, a used flop needs its gate on the list, a
listed spare that is still wired at rest fails, the power breakdown gives the
used spares the class fix logic, whose switching is allowed, and the
four-state check needs the used flops known after reset.
The self-test of the spare checks fails on a copy with a used spare left off
the list, on a tied spare listed and on a listed spare moved by one site.
