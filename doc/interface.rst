Interface
=========

Okabena-DTX has one clock, ``clk``, and one asynchronous reset, ``rst_n``.
Every input is sampled on the rising edge of ``clk`` and every output changes
only after a rising edge, except where the reset section says otherwise.
Cycle numbers in this document count rising edges of ``clk``.
A beat or packet "at edge n" is the one that the input register samples at edge n.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Transmit sample clock, 1474.56 MHz (678.16 ps) from release 3.0, 1228.8 MHz (813.8 ps) up to release 2.0
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low
   * - ``bb_valid``
     - in
     - 1
     - Beat present on ``bb_data``
   * - ``bb_cfg``
     - in
     - 1
     - Qualifies a beat as a configuration packet
   * - ``bb_data``
     - in
     - 128
     - Four I/Q samples, or one configuration packet
   * - ``st_valid``
     - out
     - 1
     - Status word present on ``st_data``
   * - ``st_data``
     - out
     - 32
     - Status word
   * - ``am_main_code``
     - out
     - 48
     - Main branch amplitude codes, four lanes of 12 bits
   * - ``am_peak_code``
     - out
     - 48
     - Peaking branch amplitude codes
   * - ``pm_main_code``
     - out
     - 48
     - Main branch phase codes
   * - ``pm_peak_code``
     - out
     - 48
     - Peaking branch phase codes
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, ignored while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. The RTL drives 0, and the layout carries the last flop of each chain, and the value is not specified while ``scan_en`` is 0

Lane k of ``bb_data`` is bits 32k+31 to 32k, with I in the lower and Q in the
upper 16 bits, both two's complement.
Lane 0 is the earliest sample of a beat.
Lane k of each code output is bits 12k+11 to 12k.
The sample slot of lane k of the beat at edge n is 4n + k, and a delay of d
samples moves a result from slot s to slot s + d.

Beats
-----

.. list-table::
   :header-rows: 1

   * - ``bb_valid``
     - ``bb_cfg``
     - Meaning
   * - 0
     - 0
     - No beat
   * - 0
     - 1
     - Ignored
   * - 1
     - 0
     - Sample beat, always taken
   * - 1
     - 1
     - Configuration packet

There is no backpressure.
Every sample beat outside reset is taken and processed.

Output codes
------------

The output code registers take the results of the beat at edge n at edge n + 19
when all three alignment registers are 0.
The latency from the input register to the output code register is therefore
19 cycles.
The results of one sample are defined in the specification (section Formats).
For a sample in slot s they are the main amplitude MA(s), main phase MP(s),
the peak-active flag PA(s), peaking amplitude XA(s) and peaking phase XP(s).

Let d1 = ALIGN_MAIN_AP, d2 = ALIGN_PEAK_MAIN and d3 = ALIGN_PEAK_AP.
After edge n + 19, lane k of each output (output slot w = 4n + k) is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Lane k after edge n + 19
   * - ``am_main_code``
     - MA(w - d1) if slot w - d1 holds a sample and MUTE is 0, else 0
   * - ``pm_main_code``
     - MP(w) if slot w holds a sample, else unchanged
   * - ``am_peak_code``
     - XA(w - d2 - d3) if slot w - d2 - d3 holds a sample with PA set and MUTE is 0, else 0
   * - ``pm_peak_code``
     - XP(w - d2) if slot w - d2 holds a sample with PA set, else unchanged

"Unchanged" means that the lane keeps the code that it showed in the previous cycle.
A slot holds a sample only if the beat at that edge was a sample beat taken
after the last reset.
Slots before the end of the last reset hold no sample.
All outputs are 0 after reset until a result replaces them.

Configuration packets
---------------------

A configuration packet is one beat with ``bb_valid`` and ``bb_cfg`` high.
Bits 127 to 72, and every field that the opcode does not use, are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 3:0
     - opcode
     - 1 REG_WRITE, 2 REG_READ, 3 TABLE_WRITE, 4 TABLE_READ
   * - 4
     - half
     - Reads: 0 returns the lower half, 1 the upper half
   * - 5
     - branch
     - Table accesses: 0 main, 1 peaking
   * - 7:6
     - lane
     - TABLE_READ: the lane copy that is read
   * - 15:8
     - address
     - Register address, or table index
   * - 47:16
     - data
     - REG_WRITE: the register value
   * - 71:16
     - entry
     - TABLE_WRITE: the 56-bit table entry

Transmit-off window
~~~~~~~~~~~~~~~~~~~

A packet is accepted only when no sample beat has been taken in the B cycles
before it.
B is ALIGN_DEPTH + 32, which is 96 at the ALIGN_DEPTH of 64.
If the last sample beat was at edge s, a packet at edge p is accepted exactly
when p > s + B, so the first packet accepted after it is at s + B + 1.
B covers the 19-cycle latency, the deepest alignment of 2 x ALIGN_DEPTH samples
and the flush of the alignment lines, so every sample has left the block
before a packet changes a register or a table.
After a reset the window is open: a packet is accepted from the first cycle in
which beats are taken.
Packets do not close the window, so any number of packets may follow each other.

A rejected packet has no effect except that it sets ERROR bit 0, and it returns
a status word with code REJECTED.

Effect and order
~~~~~~~~~~~~~~~~

Packets take effect in the order of their edges.
An accepted packet at edge p is seen by a sample beat at edge p + 1 and by
every later beat or packet.
This holds for every register, for the NCO phase and for the tables.

Status word
~~~~~~~~~~~

Every packet, accepted or not, returns exactly one status word.
The status word of the packet at edge p is on ``st_data`` with ``st_valid``
high for the one cycle after edge p + 8.
Status words therefore leave in packet order, one per packet, and back-to-back
packets give back-to-back status words.
Outside reset, when ``st_valid`` is low, ``st_data`` keeps its last status word.
It is 0 after reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:28
     - Code: 0 OK, 1 REJECTED, 2 BAD_OPCODE, 3 BAD_ADDRESS, 4 BAD_VALUE
   * - 27:0
     - Read data, else 0

A REG_READ with code OK returns bits 15:0 of the register (half 0) or bits
31:16 (half 1) in bits 15:0 of the status word, with bits 27:16 at 0.
A TABLE_READ with code OK returns entry bits 27:0 (half 0) or 55:28 (half 1).
Every other status word has data 0.

Errors are checked in this order, and the first that applies gives the code:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Code
     - Condition
   * - REJECTED
     - The packet is inside the transmit-off window
   * - BAD_OPCODE
     - The opcode is 0 or above 4
   * - BAD_ADDRESS
     - A register access names an address that the map does not hold, or a REG_WRITE names ID
   * - BAD_VALUE
     - A REG_WRITE to an alignment register whose 32-bit data field is above ALIGN_DEPTH
   * - OK
     - None of the above

A packet with a code other than OK writes nothing except its bit in ERROR.
Table accesses never give BAD_ADDRESS, because every index exists.

Registers
---------

Register addresses are in packet bits 15:8.
Writes take the low bits of the data field that the register holds, and
reads return the unused bits as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ID
     - 32
     - 0xD7C0rrxx
     - Read only. Bits 7:0 give ALIGN_DEPTH (0x40 at 64), bits 15:8 the revision rr (1 in release 1.0, 2 in releases 1.1 to 3.1, 3 in releases 3.2 to 4.2)
   * - 0x01
     - CONTROL
     - 1
     - 0
     - Bit 0 MUTE forces both amplitude outputs to 0
   * - 0x02
     - ERROR
     - 7
     - 0
     - Sticky error bits, cleared by writing 1. Bit 0 REJECTED, 1 BAD_OPCODE, 2 BAD_ADDRESS, 3 BAD_VALUE, from revision 2 bit 4 MAIN_CLIP and bit 5 PEAK_CLIP (section Clip monitor), and from revision 3 bit 6 PEAK_SEEN (section Peak monitor). Revision 1 reads bits 6:4 as 0 and revision 2 reads bit 6 as 0
   * - 0x03
     - TRANSITION
     - 12
     - 4095
     - Doherty transition T
   * - 0x04
     - NCO_FCW
     - 32
     - 0
     - NCO frequency control word per sample
   * - 0x05
     - NCO_PHASE
     - 32
     - 0
     - A write loads the NCO accumulator; a read returns the value last written
   * - 0x06
     - ALIGN_MAIN_AP
     - 7
     - 0
     - Delay of main amplitude against main phase, in samples
   * - 0x07
     - ALIGN_PEAK_AP
     - 7
     - 0
     - Delay of peaking amplitude against peaking phase, in samples
   * - 0x08
     - ALIGN_PEAK_MAIN
     - 7
     - 0
     - Delay of the peaking branch against the main branch, in samples

An accepted write to ERROR clears the bits that are 1 in its data.
A rejected write to ERROR clears nothing and sets bit 0.
A read of ERROR returns the bits as they are after every earlier packet.

Clip monitor
~~~~~~~~~~~~

Revision 2 reports amplitude clipping in ERROR, so that the front end can learn
in transmit-off whether its table contents drove a branch into saturation.
Revision 1 has no clip monitor.

The amplitude interpolation of a sample (specification, section Formats) is a
15-bit two's complement sum from -15,872 to 15,870.
The sample clips its branch when that sum is below 0 or above 4095, which is
where the amplitude result saturates.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Set by
   * - 4
     - MAIN_CLIP
     - A sample whose main amplitude interpolation clips, on any lane
   * - 5
     - PEAK_CLIP
     - A peak-active sample whose peaking amplitude interpolation clips, on any lane

Every sample carries a main sample, but only a peak-active sample (a > T)
reads the peaking tables, so a peaking entry that would clip sets nothing while
the samples that reach it are not peak-active.
MUTE and the alignment registers have no effect on either bit.

The clip of a sample of the beat at edge n is set in ERROR at edge n + 16,
three edges before the beat's output code registers at zero alignment.
An accepted write to ERROR clears bit 4 or 5 where its data bit 4 or 5 is 1,
at edge p + 2 like bits 3:0.
Where a clear and a clip meet in one edge the clip wins.
Because a packet is accepted only when no sample beat has been taken in the B
cycles before it, and B is larger than 16, an accepted REG_READ of ERROR
sees the clip of every earlier sample, and an accepted clear never meets a clip.
A clip of a sample after an accepted clear sets the bit again.
Both bits are 0 after reset, and no sample in flight when the reset acts sets
them afterwards.

Peak monitor
~~~~~~~~~~~~

Revision 3 reports in ERROR whether the peaking amplifier was driven since the
bit was last cleared.
The front end reads it in transmit-off during power calibration, to place the
Doherty transition without reading the tables.
Revisions 1 and 2 read the bit as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Set by
   * - 6
     - PEAK_SEEN
     - A peak-active sample (a > T), on any lane

A sample at a = T or below never sets the bit.
MUTE and the alignment registers have no effect on it.

A peak-active sample of the beat at edge n sets PEAK_SEEN at edge n + 13, six
edges before the beat's output code registers at zero alignment, and three
before a clip of the same beat reaches ERROR.
An accepted write to ERROR clears the bit where its data bit 6 (packet bit 22)
is 1, at edge p + 2 like the other bits.
Where a clear and a set meet in one edge the set wins.
Because B is larger than 13, an accepted REG_READ of ERROR sees every earlier
sample, and an accepted clear never meets a set.
A peak-active sample after an accepted clear sets the bit again.
The bit is 0 after reset, and no sample in flight when the reset acts sets it
afterwards.

NCO
~~~

Let A(n) be the accumulator and F(n) the frequency control word seen by the
beat at edge n.
Then A(n + 1) = A(n) + 4 F(n) modulo 2^32 on every cycle, with or without a
beat, except that an accepted NCO_PHASE write at edge p gives A(p + 1) = the
written value.
An accepted NCO_FCW write at edge p gives F(p + 1) = the written value.
Both are 0 after reset.
The carrier phase of lane k of the beat at edge n is bits 31:20 of
A(n) + k F(n).

Tables
------

Each branch has four copies of its 256-entry table, one per lane.
TABLE_WRITE writes the entry at the index into all four copies of the branch.
TABLE_READ reads the named lane copy.
The entry holds, from bit 55 down, the amplitude value, amplitude slope, phase
value and phase slope, 14 bits each and two's complement.
Bits 63 to 56 of the memory word are written 0 and never read.
The tables are not cleared by reset.
Their content after power-up and after scan shift is undefined.

Reset
-----

``rst_n`` asserts asynchronously.
From the moment it falls, ``st_valid`` is 0, and no beat or packet is taken,
including one already in the input register.
The internal reset acts at the third rising edge after ``rst_n`` falls, and from
that edge all code outputs are 0 and ``st_data`` is 0.
Between the fall and that edge the code outputs and ``st_data`` may still show
results of samples and packets in flight, and are not specified.
A packet at edge p is in flight when ``rst_n`` falls after edge p and before
edge p + 9.
Packets in flight return no status word, and a TABLE_WRITE among them either
writes all four copies or none.

``rst_n`` must stay low across at least three rising edges of ``clk``.
After ``rst_n`` rises, the first beat or packet that is taken is the one at the
sixth rising edge.
Every register returns to its reset value, the NCO accumulator and frequency
control word to 0, and every alignment line to empty.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Packet while samples are in flight
     - Rejected, because the last sample beat is less than B + 1 cycles before it
   * - Packet in the cycle after a sample beat
     - Rejected
   * - Sample beat in the cycle after a packet
     - Taken, and it sees the packet's effect
   * - Packet and sample beat in one cycle
     - Not possible, since ``bb_cfg`` marks the whole beat
   * - TABLE_WRITE then TABLE_READ of the same entry
     - The read returns the new entry, also in the next cycle
   * - REG_WRITE then REG_READ of the same register
     - The read returns the new value, also in the next cycle
   * - Back-to-back packets
     - All are handled in order, one status word per cycle
   * - Reset in mid-packet
     - No status word for packets in flight; a table write in flight writes all copies or none
   * - Reset in mid-burst
     - Samples in flight are dropped, lines are emptied, codes go to 0 at the third edge
   * - Clip, then a clear of its bit (revision 2)
     - The clear is accepted only after the window, so the bit reads 0 until a later sample clips
   * - Peak-active sample, then a clear of PEAK_SEEN (revision 3)
     - The clear is accepted only after the window, so the bit reads 0 until a later peak-active sample
   * - Configuration access while clock gates are closed
     - The access opens the gates that it needs, with no lost write or stale read

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``bb_valid``, ``bb_cfg``, ``bb_data``
     - 370 ps input delay
   * - ``st_valid``, ``st_data``
     - 410 ps output delay, 10 fF load
   * - ``am_main_code``, ``am_peak_code``, ``pm_main_code``, ``pm_peak_code``
     - 330 ps output delay, 5 fF load
   * - ``scan_in``, ``scan_out``
     - 4 ns in scan shift at 100 MHz

Budgets count from the mean clock arrival at the registers.
Inputs are driven by BUFx2_ASAP7_75t_L and ``clk`` by BUFx4_ASAP7_75t_L.
