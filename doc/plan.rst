Starogard-PNR specification
===========================

Starogard-PNR is the telemetry postcard normalizer of the 800 Gb/s collector
NIC. Fabric switches send a postcard from each hop of a sampled packet, and a
drop report from the hop where the packet dies. These arrive separately and out
of order on a 512-bit AXI4-Stream input, one 64-byte frame per beat. The block
merges them by packet and emits one report per packet on a 512-bit
AXI4-Stream output. It is one flat ASAP7 block, ``starogard``, with a core
clock of 1.20 GHz, twenty fakeram macros and about 52,000 standard cells. The
NIC places one copy per port, two in all.

What is seen at the ports and registers, including the outcome wherever two
requests meet on one resource, is in the interface document (Starogard-PNR
interface). This document is the plan: units, formats, rules, clocking, resets,
floorplan and power, with the main sizes and margins derived.

Data flow
---------

Frames enter on the west edge, pass the ingress normalizer, an input FIFO, the
flow sequence checker and the hash dispatcher, are merged in one of four
reassembly banks, and leave as reports through the report assembler on the
east edge. The aging scanner and the configuration registers sit beside this
path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
     - Job
   * - Ingress normalizer
     - ``pnr_ingress``
     -
     - Port register, frame decode, both header layouts to a hop record and a
       key, unit rescaling, configuration frames, input FIFO, ``s_axis_tready``
   * - Configuration
     - ``pnr_csr``
     -
     - Registers and counters, written and read by in-band frames
   * - Flow sequence checker
     - ``pnr_seqchk``
     - 4 x 256x64
     - Last sequence per flow slot, checked on every hop-0 frame in arrival order
   * - Hash dispatcher
     - ``pnr_dispatch``
     -
     - Two input places, CRC-32C of the key, bank and bucket, two-entry
       staging buffer and credit counter per bank
   * - Reassembly bank (x4)
     - ``pnr_bank``
     - 1 x 256x64, 3 x 256x128
     - Queue of ``QUEUE_DEPTH`` entries, read-modify-write pipeline with
       bypass, report FIFO, clock gate
   * - Aging scanner
     - ``pnr_age``
     -
     - tod crossing, ``now`` time base, scan pointer per bank
   * - Report assembler
     - ``pnr_report``
     -
     - Two pair stages, final stage, read-reply queue, output skid buffer

Every kit cell sits behind a wrapper: ``pnr_sram_256x64`` and
``pnr_sram_256x128`` (fakeram_256x64 and fakeram_256x128), ``pnr_clock_gate``
(ICGx1 with its test enable), ``pnr_sync`` (two-flop synchronizer) and
``pnr_reset_sync``. Each module has its own file in ``rtl/``.

``QUEUE_DEPTH`` (2 to 8) is the sizing parameter. Each step of one entry adds
146 flops to each bank, about 600 over the four. We set it to 3, the smallest
depth that meets the throughput goal.

.. list-table:: Size by depth (first synthesis, ORFS with Yosys and ABC at the slow corner)
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Workload, postcards per 1,000 cycles
   * - 2
     - 123,663
     - 22,820
     - 985, under the goal of 990
   * - 3
     - about 127,000
     - about 23,700
     - 997
   * - 4
     - 130,653
     - 24,548
     - 999
   * - 8
     - 147,365
     - 26,364
     - not run

The specification's estimate of about 52,000 instances is an estimate, not a
target. The frozen RTL at depth 3 synthesizes to 145,033 cells (run place-11f,
commit 0529062), made up as follows.

.. list-table:: Cells after synthesis of the frozen RTL at depth 3 (run place-11f)
   :header-rows: 1

   * - Kind
     - Cells
     - Where they come from
   * - Flops
     - 32,003
     - DFFHQNx1, swapped for scan flops at the floorplan. The pipelining for
       placed timing (place-5 to place-10) and the kept register copies
       beside their loads make up most of the growth over the first synthesis.
   * - Inverters
     - 14,006
     - Mostly one behind a flop's QN, since DFFHQN and the scan flop have no Q.
   * - Buffers
     - 11,326
     - Left by ABC on wide selects and long fanouts, mostly BUFx2.
   * - Other logic
     - 87,673
     - Two- and three-input cells of the smallest drive (NAND2, AO21, OA21,
       NOR2, AND2, OA211 lead).
   * - Macros, clock gates, tie
     - 25
     - 20 fakeram macros, 4 bank clock gates, one tie cell.

The estimate counted fewer registers and larger cells than this mapping gives.
Sign-off's size check counts cells without buffers and ties, 133,706 here,
against 1.5 times its setting of 104,000 (156,000), and passes (run size-1, on the netlist of
commit 0529062). We neither pad nor cut the design to meet the estimate.

Frames
------

Byte 0 of a frame is in ``s_axis_tdata[7:0]``, and a field given as bits
``[m:n]`` below is little-endian within the beat. Every frame is one beat with
``s_axis_tlast`` high.

.. list-table:: Frame types (byte 0)
   :header-rows: 1

   * - Code
     - Frame
   * - 0x11
     - Postcard, layout A
   * - 0x12
     - Postcard, layout B
   * - 0x21
     - Drop report, layout A
   * - 0x22
     - Drop report, layout B
   * - 0x31
     - Configuration write
   * - 0x32
     - Configuration read

A beat with another type code, or with ``s_axis_tlast`` low, is malformed: it
is dropped and counted in MALFORMED. A postcard or drop report whose hop index
is above 5 is dropped and counted in HOP_RANGE. Reserved bits are ignored.

.. list-table:: Layout A (types 0x11 and 0x21)
   :header-rows: 1

   * - Bits
     - Field
   * - [8]
     - Last hop (postcards only)
   * - [23:16]
     - Hop index
   * - [63:32]
     - Flow ID
   * - [95:64]
     - Packet sequence
   * - [111:96]
     - Switch ID
   * - [119:112]
     - Egress port
   * - [159:128]
     - Latency, raw (ns)
   * - [191:160]
     - Queue depth, raw (bytes)

.. list-table:: Layout B (types 0x12 and 0x22)
   :header-rows: 1

   * - Bits
     - Field
   * - [11:8]
     - Hop index
   * - [15]
     - Last hop (postcards only)
   * - [31:16]
     - Switch ID
   * - [63:32]
     - Packet sequence
   * - [95:64]
     - Flow ID
   * - [103:96]
     - Egress port
   * - [127:104]
     - Latency, raw (10 ns units)
   * - [143:128]
     - Queue depth, raw (80-byte cells)

The last-hop bit of a drop report is ignored. A drop report carries the record
of the hop that dropped the packet, at its hop index.

Rescaling
~~~~~~~~~

Each layout has a multiplier and a right shift for latency and for queue
depth, in the scale registers. The canonical value is

  value = (raw x MULTIPLIER) >> SHIFT

computed exactly on 48 bits (raw zero-extended to 32 bits, a 16-bit
multiplier) and saturated to the field width: 0xFFFFF for latency and 0xFFF for
queue depth. The reset values give the standard conversion: layout A latency
x1, layout A queue depth >> 8, layout B latency x10, layout B queue depth
x80 >> 8.

Hop record and key
~~~~~~~~~~~~~~~~~~

.. list-table:: Hop record (56 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - Switch ID
   * - [23:16]
     - Egress port
   * - [43:24]
     - Latency in ns, saturating
   * - [55:44]
     - Queue depth in 256-byte units, saturating

The key is 64 bits: flow ID in ``[31:0]`` and packet sequence in ``[63:32]``.
The hop index (0 to 5) is positional and is not part of the record. A postcard
with the last-hop bit, or a drop report, marks the end of the packet at its
hop index.

Configuration frames
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:16]
     - Register address (bytes)
   * - [63:32]
     - Write data (writes only)

A configuration write takes effect in the ingress stage where it is decoded,
so every frame accepted after it is normalized with the new value. A
configuration read returns a read-reply report.

Ingress pipeline
~~~~~~~~~~~~~~~~

A frame passes a fixed pipeline and then waits in the input FIFO. The FIFO
entry is opened from the decode register with the fields that need no scaling,
and the rescalers complete it seven cycles later. The FIFO's head register feeds
the output register, directly or through a skid register, and the checker's
head and spare registers load from the output register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Work
   * - 0
     - Port
     - The beat at the west edge
   * - 1
     - Retime
     - A plain copy of the port register, so the beat has a cycle to reach
       the decode. Type, layout and hop range are decoded. The layout bit is
       held in four copies, for the key, the other fields and each rescaler
   * - 2
     - Decode
     - Fields in canonical order, events and configuration pulses. The entry
       is opened. For each rescaler the raw value and the scale of the
       frame's layout are selected and registered beside the port
   * - 3
     - Operands
     - Each rescaler takes its operands from the decode stage. The multiplier
       is held in four copies and the raw value in two, so no operand bit
       drives more than eight partial product bits
   * - 4
     - Tree
     - Partial products reduced from 16 rows to 6
   * - 5
     - Partial
     - Rows reduced to 3
   * - 6
     - Chunks
     - Rows reduced to a sum and a carry, which are added in 6-bit chunks,
       each once for a carry in of zero and once for a carry in of one
   * - 7
     - Product
     - Chunk carries resolved and the chunk sums selected
   * - 8
     - Coarse
     - Product shifted by whole bytes, with one-hot selects registered in the
       product stage, one copy for each eight coarse bits and one for the
       overflow flag. Bits that the remaining shift cannot bring into the
       field are ORed into that flag
   * - 9
     - Scaled
     - Shifted by the last three bits of the shift, with the rest of the
       overflow test. The saturated value completes the entry. The oldest
       complete entry moves to the head register, and with none waiting this
       one moves there directly
   * - 10
     - Head
     - The FIFO's head register
   * - 11
     - Output
     - The frame is offered to the checker. A frame that meets a full output
       register waits in the skid register

The rescalers are placed well inside the spine, away from the layout copies at
the port (run place-10a), so the operands are selected in the decode stage and
the rescalers take them a cycle later over the whole cycle of wire.

A configuration write reaches the CSR register at the end of its decode cycle.
The frame right behind it takes its scale in that same cycle, so the ingress
forwards the write's data to it from the decode register, and every later
frame reads the CSR register.

A configuration read is decoded into one select per register in the CSR, and
each select is registered once for every byte of its register. The settings
and ``now`` are placed by the ingress at the west end of the spine and the
counters by the report assembler at the east end (run place-10a), so the two
sides have selects of their own:

- The settings selects are decoded from the read's address in the decode
  register, and the settings are gathered in the next cycle. The result
  crosses the die in the cycle after.
- The counter selects are decoded a cycle later from the registered address,
  beside the counters, and the counters are gathered within two groups (the
  first six counters and the last five) in the cycle after.

The three parts are ORed together in the last cycle, and the reply leaves four
cycles after the read's decode register.

Each counter adds its events to its low nibble. Each higher nibble has a
registered flag that is set while all its bits are one, and an enable formed
from the flags alone: the nibbles below it are full and not every higher
nibble is. The carry into a nibble is the low nibble's carry ANDed with that
enable. Once every higher nibble is full they hold, and a carry out of the low
nibble sets it to 0xF, which is the saturation. The bank events come from
across the die, so the event register holds each bank's bit as it arrives, and
the four are summed in the counter stage.

``s_axis_tready`` comes from a register that compares two credit counters,
one for FIFO places and one for read-reply places. Every cycle with ready high
takes one place of each kind, because a beat may move at that edge. The place
comes back in one of these cases:

- the port register shows that no beat moved (both counters),
- the retiming register shows that the beat is not a read (reply counter),
- the decode register shows that the beat is not a frame (FIFO counter, one
  edge later),
- the frame moves to the head register (FIFO counter, one edge later),
- the reply leaves the assembler's queue (reply counter, registered twice on
  its way to the ingress).

Every input of the compare is a register near the port, so ``ready`` can be
placed at the west edge. A FIFO place is held for twelve cycles from the ready
decision to the first decision that sees it returned, so the FIFO has twelve
places to keep one frame a cycle (0.9995 frames a cycle over 2,000 frames in
the ingress unit testbench, stalls and sustained rate test, seeds 1 to 4). A
reply place is held for three cycles by a beat that is not a read, so the port
runs at full rate while no reply waits in the assembler and slows while one
does.

The head, skid and output registers are not FIFO places. The checker's
ready comes from the middle of the spine, so it reaches only the output
register and the valid bits of the output and skid registers. The head moves
on at every edge where the skid register is empty, into the output register
when that is empty or being taken and into the skid register otherwise. The
output register loads from the skid register first, and the skid register is
empty again once it has. The FIFO is read whenever the head is free or moving,
so the checker's ready reaches the FIFO control only through registers.

The FIFO pointers are one-hot. Placement puts the entry bits by bit (run
place-8), with the places of each bit together and the bits spread over
the west of the spine, so the read is controlled in sixteen groups of eight
bits (twelve groups of fields and four of scaled fields). Each group has its own copy of
the read pointer and of the four bits that decide a read: head valid, skid
valid, a complete entry waiting and an entry completing. A group's read
enable and the load enables of its head and skid bits are formed from these
copies beside the group, and each pointer flop drives eight AND terms. The
read is a single AND-OR into the head register. The central copies of the
same bits keep the FIFO count and the head's valid bit.

Each group's completing bit is cleared by a reset register of the group's
own. With a shared reset copy, synthesis builds one gate for the sixteen equal
bits, and that gate's output then spans the groups (run place-10a).

Registers
---------

Addresses are byte addresses. A read of an unlisted address returns zero, and a
write to it or to a read-only register is ignored. Counters are 32 bits,
saturate at 0xFFFFFFFF, and clear on a write of any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x504E5201
     - Block identifier and version
   * - 0x0004
     - TIMEOUT
     - RW
     - 0x00000062
     - [14:0] entry timeout in 1.024 us units (98 is about 100 us)
   * - 0x0008
     - A_LATENCY_SCALE
     - RW
     - 0x00000001
     - [15:0] multiplier, [20:16] shift
   * - 0x000C
     - A_QDEPTH_SCALE
     - RW
     - 0x00080001
     - [15:0] multiplier, [20:16] shift
   * - 0x0010
     - B_LATENCY_SCALE
     - RW
     - 0x0000000A
     - [15:0] multiplier, [20:16] shift
   * - 0x0014
     - B_QDEPTH_SCALE
     - RW
     - 0x00080050
     - [15:0] multiplier, [20:16] shift
   * - 0x0018
     - NOW
     - RO
     - 0x00000000
     - [15:0] the current ``now``
   * - 0x0040
     - POSTCARDS
     - Counter
     - 0
     - Postcards accepted (in range)
   * - 0x0044
     - DROPS
     - Counter
     - 0
     - Drop reports accepted (in range)
   * - 0x0048
     - MALFORMED
     - Counter
     - 0
     - Beats with an unknown type or ``s_axis_tlast`` low
   * - 0x004C
     - HOP_RANGE
     - Counter
     - 0
     - Postcards and drop reports with a hop index above 5
   * - 0x0050
     - DUPLICATES
     - Counter
     - 0
     - Records for a hop already present in an open entry
   * - 0x0054
     - COLLISIONS
     - Counter
     - 0
     - Collision reports
   * - 0x0058
     - LATE
     - Counter
     - 0
     - Postcards and drop reports dropped at a tombstone of their own key
   * - 0x005C
     - REPORTS
     - Counter
     - 0
     - Packet reports sent (collision reports included)
   * - 0x0060
     - TIMEOUTS
     - Counter
     - 0
     - Packet reports closed by age
   * - 0x0064
     - REORDERED
     - Counter
     - 0
     - Hop-0 frames checked as reordered
   * - 0x0068
     - MISSING
     - Counter
     - 0
     - Hop-0 frames checked as missing packets

Only the scale fields listed are stored. The unused bits of a RW register read
as zero.

Reports
-------

One report leaves per beat, with ``m_axis_tlast`` high. Bits not listed are
zero.

.. list-table:: Packet report (type 0x81)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Type, 0x81
   * - [8]
     - Timeout: closed by age
   * - [9]
     - End known
   * - [10]
     - End kind: 0 last-hop postcard, 1 drop report
   * - [11]
     - Sequence checked
   * - [13:12]
     - Sequence kind: 0 new flow, 1 in order, 2 missing, 3 reordered
   * - [14]
     - Collision: a one-hop report of a postcard whose bucket was held
   * - [18:16]
     - End index
   * - [29:24]
     - Present mask, bit h for hop h
   * - [37:32]
     - Gap mask
   * - [45:40]
     - Duplicate mask
   * - [63:48]
     - First-seen time, in ``now`` units
   * - [95:64]
     - Flow ID
   * - [127:96]
     - Packet sequence
   * - [137:128]
     - Missing count, saturating at 1023
   * - [176+56h+55 : 176+56h]
     - Hop record h, for h = 0 to 5; zero where the hop is not present

The gap mask has a bit for each hop that is not present and lies below the end
index when the end is known, or below the highest present hop when it is not.
A report closed as complete has no gaps. End index and end kind are zero
while the end is unknown. The sequence fields come from the packet's hop-0
frame, and are zero (not checked) when no hop-0 frame was merged. A collision
report carries the postcard's own end marker and sequence fields, and
first-seen time ``now``.

.. list-table:: Read reply (type 0x90)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Type, 0x90
   * - [31:16]
     - Register address
   * - [63:32]
     - Register value

Sequence check
--------------

The checker sees the normalized stream in arrival order, before dispatch, and
checks every postcard and drop report with hop index 0. Other frames pass
unchanged with the sequence fields zero.

The flow ID hashes to one of 1,024 slots:

  slot = flow[9:0] ^ flow[19:10] ^ flow[29:20]

``slot[1:0]`` picks the macro and ``slot[9:2]`` the address. A slot word holds
the last sequence in ``[31:0]``, the tag ``flow[31:10]`` in ``[53:32]`` and a
valid bit in ``[54]``. With the distance ``d = seq - last`` modulo 2^32:

.. list-table::
   :header-rows: 1

   * - Slot state
     - Kind
     - Missing count
     - Slot after
   * - Invalid, or another tag
     - 0, new flow
     - 0
     - seq, this tag
   * - d = 1
     - 1, in order
     - 0
     - seq
   * - 1 < d < 2^31
     - 2, missing
     - min(d - 1, 1023)
     - seq
   * - d = 0 or d >= 2^31
     - 3, reordered
     - 0
     - unchanged

A different flow in the same slot restarts it. The result (checked, kind,
missing count) travels with the frame into its bank entry and out in the
report.

Each macro is read for the frame and written back later. Each macro has a
write buffer of six entries, reserved at the issue, drained in cycles when that
macro is not read, and forwarded to any later read of the same slot. The
checker stalls only when a macro's buffer has no free entry or the output FIFO
has no unclaimed place. Every macro pin is driven straight from a register,
so an access reaches its macro a cycle after the issue decision. Each macro
keeps its own copy of the head's valid, check, macro select and address bits
and of the issue room (an output place free and the sweep over), and loads
the head copy with its own copy of the issue decision. Its read, its buffer
reservation and its address compares then start at flops beside it, and the
pin registers never wait for the issue of the whole head. The input spare is
copied per macro in the same way, and each macro's pin stage runs its own
copy of the initialization sweep (flag and address counter), because a
single flag or spare valid bit that steers all four macros is placed between
them and reaches none of them in time. ``init_done`` also comes from a copy
of the sweep flag, so the ingress that samples it does not pull the flag away
from its counter.

.. list-table:: Checker pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Head
     - Issue from registered room flags (buffer full per macro, output
       credit). The buffer entry is reserved, and every macro compares its
       own buffered addresses with its copy of the slot address. Chip
       enable, write enable, address and write data are registered for the
       next cycle, a read for the head or a drain
   * - 1
     - Pin
     - The macro samples the access at the end of this cycle. The buffer
       hits of the head's macro are picked from the registered hits of all
       four
   * - 2
     - Read
     - Read data, or the word forwarded from a later stage, into the compare
       register
   * - 3
     - Compare
     - Tag compare, ``d = seq - last`` and the reorder test, registered
   * - 4
     - Result
     - Kind and missing count join the frame in the output FIFO. The new slot
       word is formed
   * - 5
     - Fill
     - The word is written into its buffer entry, and can be drained to the
       macro in the same cycle

A frame's slot word is known in its result stage, so a later frame of the same
slot takes it from the nearest stage that holds it.

.. list-table::
   :header-rows: 1

   * - Issues behind
     - Source of the slot word
   * - 1
     - Result stage. The compare stage compares against the word read, the
       earlier frame's key and the word that frame kept, all in parallel, and
       the earlier frame's outcome then selects one
   * - 2
     - Result stage, into the read stage
   * - 3
     - Fill register, into the read stage
   * - 4 or more
     - Write buffer entry, picked at the head stage, into the read stage

The checker's ``in_ready`` is a register. A one-frame spare buffer at its input
takes the frame offered in the cycle where the head is held, and the head
loads from the spare first, so the ingress output register never waits on the
issue decision.

Each buffer's head and tail pointers are one-hot, and the fill register holds
one write select per macro and entry. The read stage's word source is decoded
in the pin stage into one select per macro and per buffer entry, so the read
mux is a single AND-OR whose terms can sit beside their macros. The entry
words and the compare register are spread along the spine, so every one of
these selects has a copy for each of four bit groups of the word (bits 13:0,
27:14, 40:28 and 54:41). The slot compares that pick the result stage or the fill
register are made at the head stage, a cycle early, between registers. This
is exact because every stage behind the head moves each cycle.

The result stage's keep decision (same tag, and behind) picks the next
frame's outcome in the compare stage and the new slot word in the result
stage. It is registered in separate copies for the next tag and reorder
flags, for the next distance and last word, and for each bit group of the
slot word. The loop from the flags back to their own copy then stays a few
gates long beside the compare logic. The compare stage's forward flag (the
frame in the result stage has the same slot) is copied in the same way, once
for the flags, once for the distance and once for each bit group of the last
word. The copies for the slot word's bit groups do not take the final
decision. Each group registers the keep flag of all three candidate words and
the forward flag, and makes the pick in the result stage with its own value
of the previous cycle as the earlier frame's decision. The wires to the
groups then start before the compare stage's last mux levels.

The occupancy of each buffer is kept as a thermometer code, so the drain
decision, which settles last, only shifts it. The head pointer and the fill
selects each have a second copy that drives only the entry words and the
drain address. The control copies then have small loads and can sit by the
issue logic, and the data copies by the words. The next fill selects are
decoded from the compare stage into a register per macro, which sits by that
macro's drain logic.

The drain word is selected by registers loaded a cycle ahead, with the bypass
from the fill register already decided, and these have one copy per bit group
as in the read mux. The drain decision depends on the macro's read in the
same cycle, so it is settled too late to be decoded on the way to these
registers across the spine. Two selects are therefore registered for each
group, one for the head pointer staying and one for it moving on. Each group
also registers the terms of the drain decision (head entry ready, newest of
its address, macro read) and combines them in the next cycle to pick one of
the two selects.

The output FIFO has six places: four stages between issue and result, one
frame leaving and one issuing. Its open place is loaded whenever it is free,
not only at issue, and its read select is one-hot. An entry is held for at
least five cycles from its issue to its drain.

A frame leaves the output FIFO only against a credit for one of the
dispatcher's two input places, and ``frame_valid`` is high for exactly one
cycle per frame. The dispatcher returns the credit from a register in the
cycle after the place empties, and the checker spends it in the cycle it
arrives. A place is therefore written again two cycles after it empties, and
two places keep one frame a cycle. No ready signal crosses between the two
units, which sit apart on the spine.

With one hop-0 frame a cycle over random flows the unit testbench's
single-hop throughput test measures 0.9960 frames a cycle (seed 1), with a
sink that models the two input places. The top-level testbench's single-hop
run gives 994 frames per 1,000 cycles.

Dispatch
--------

A CRC-32C (Castagnoli, reflected polynomial 0x82F63B78, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) over the eight bytes of the key, least
significant byte first, gives ``crc``. The bank is ``crc[1:0]`` and the bucket
``crc[9:2]``. The CRC-32C of the ASCII string "123456789" is 0xE3069283.

The dispatcher holds a two-entry staging buffer and a credit counter for each
bank. A frame for a busy bank waits in its staging buffer without blocking
frames for the other banks. A sent entry takes one registered cycle to the
bank queue, and the bank returns a credit one registered cycle after each pop.
Order is kept per bank, and so per key. The normalizer never stalls inside. The
input FIFO absorbs stalls, and ``s_axis_tready`` is a register that counts the
free places in that FIFO and in the read-reply queue, less the frames already
in the pipeline.

Frames from the checker are registered on the dispatcher's side, in one of
two input places, at the edge that ends their valid cycle. The place under the
write pointer loads every cycle while it is free, so the checker's valid bit
reaches only the pointer and the count. The hash is computed from the older
place into the hash stage, with a copy of the read pointer that selects only
the key. The two bank bits are formed for each place ahead of that select,
because they go on to the target copies beside the staging buffers. The frame
in the hash stage moves to its bank's staging buffer when the bank has room.
Each bank keeps its own registered copy of the hash stage's target, and the
hash stage keeps a registered copy of each bank's room, so the staging enables
and the move start at flops.

The target copy is placed by the hash stage, and a bank's count and credit
registers by the bank, so the target would otherwise cross the die into the
count logic and the result would cross back to the launch selects and the
room copy in the same cycle. Each bank therefore forms its next state twice
from its own flops, once with a frame held for it and once without, and the
target copy only picks one of the two in front of each register. The two
cones carry keep so that synthesis does not merge them again.

A frame that finds its bank's staging buffer empty, with a bank credit left
or arriving, goes from the hash stage straight into the launch register. It
is still written into its slot, and the slot counts as sent, so the staging
enables never depend on the credit from the bank. The launch register toward
each bank loads every cycle, because the bank reads it only with
``entry_valid``.

The slot under a bank's write pointer loads the hash stage in every cycle in
which the bank has room, whether or not the held frame is for that bank. That
slot is then either free or being sent in the same cycle, so the extra loads
are harmless, and the target copy drives only the count and the pointers. The
slot enables and the launch register's one-hot select (slot 0, slot 1 or the
hash stage) are registered a cycle ahead from the next count, credit count and
pointers. Each has one copy for each of four bit groups of the 146-bit entry,
so a copy drives about 37 flops that are placed together.

In place-10a the pick between the two results for these selects was a single
select shared by the four groups, and synthesis merged any copies of it. It
sat between the target copy by the hash stage and the groups, so the target
crossed the die twice in one cycle (131.7 ps short). Each group now registers
both results and its own copy of the target, and picks after its flops, so
the target ends at a flop of the group and the pick is local to the group's
selects. Each group also has its own reset register. It releases one edge
after the dispatcher's, and in that cycle the target is clear and both
results equal the reset values, so the behaviour is unchanged.

.. list-table:: Dispatcher registers, in the order a frame passes them
   :header-rows: 1

   * - Register
     - Work in the cycle the frame is held there
   * - Input place
     - CRC of the older place's key. The frame, bank and bucket load the hash
       stage when it is empty or moving, and the place's credit is registered
       toward the checker
   * - Hash stage
     - The frame moves into its bank's staging buffer when the bank has room,
       and is launched at once when that buffer is empty and a bank credit
       is there
   * - Staging slot
     - The entry is sent when a bank credit is left or arrives in this cycle
   * - Launch
     - ``entry_valid`` and ``entry_data`` toward the bank queue

A queuing model of this scheme (uniform keys, four banks, one access every two
cycles, one registered cycle each way) gives 0.986 to 0.995 postcards a cycle
at depth 2, 0.998 at depth 3 and 0.9998 at depth 4. The throughput goal is 990
postcards per 1,000 cycles at depths 3 to 8 and 900 at depth 2, measured by the
testbench over its sustained workload.

The dispatcher's unit testbench, with every bank taking one entry every two
cycles and a source that sends against the input credits, measures 0.9947,
0.9993 and 1.0000 frames a cycle at depths 2, 3 and 4 over 200,000 cycles.
The top-level testbench's workload gives 995, 999 and 999 postcards per
1,000 cycles at the same depths.

Reassembly bank
---------------

Each bank owns four single-port macros that share one address, the bucket.
The 256x64 holds the entry's key, and the three 256x128 hold six hop records
and 48 bits of entry state.

.. list-table:: Entry state (48 bits)
   :header-rows: 1

   * - Field
     - Bits
   * - Valid
     - 1
   * - Closed (tombstone)
     - 1
   * - Present mask
     - 6
   * - Duplicate mask
     - 6
   * - End known, end index, end kind
     - 5
   * - Stamp (first-seen time while open, close time once closed)
     - 16
   * - Sequence checked, kind, missing count
     - 13

The stamp is stored in data0. Valid, closed, the present mask, end known and
the end index are stored in data2, which faces the key macro across their
channel, so every input of the bypass facts other than the stamp comes out
of that one channel. The other fields fill the remaining state bits of data1
and data2.

Pipeline
~~~~~~~~

An access needs a read cycle and a write cycle. Accesses issue only in cycles
of one parity, so reads fall on one edge parity and writes on the other, and
they never meet.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Issue
     - Pick the queue head, or a scanner request when the queue is empty. A
       free report slot is needed. Address and chip enable are registered at
       the macro pins
   * - 1
     - Read
     - The macros sample the read at the end of this cycle. The bucket is
       compared with that of the access now in Merge, and the key with the
       key that this access writes. Both results are registered, together
       with copies of the entry fields that the facts use and the hop masks
       of the access
   * - 2
     - Bypass
     - Read data, or the entry forwarded from the write register, selected by
       the registered compare. The facts are computed on both candidates in
       parallel, and the registered compare selects one set of results for
       the Merge stage register. They are the key compare in four quarters,
       open and tombstone, the hops still missing for completion, and each
       window compare split into its high and low byte
   * - 3
     - Merge
     - Facts finished, outcome, hop insert, flags, close decision, new entry
   * - 4
     - Write
     - Merged entry at the macro pins; the macros sample the write at the end
       of this cycle. The report is built and pushed into the report FIFO

The write of an access lands three edges after its read. With an issue every
second cycle, only the preceding access can still be unwritten when the next
one reads. That access is in Merge during the new access's Read cycle and in
Write during its Bypass cycle, so one forwarding path from the write register
into the bypass mux is enough. From the cycle an access leaves the queue head
to its write-back is five cycles, and a head that waits one cycle for the issue
parity makes six. The forwarding path is used in exactly the cycle after the
compare, so the write-to-merge bypass is one cycle.

The read data arrives 240 to 300 ps into the Bypass cycle, so we keep the
logic behind the macro pins short and in their channels. The six-cycle limit
leaves no cycle to register the read word before its compares. The read
word's key is compared with a copy of the access key that is loaded at issue
and has no other load, so it can be placed by the key macro. The hop masks
of the access (its own hop, the hops below it and whether it ends the
packet) are decoded in Read and held into Bypass. The wide data enters no
compare and passes Bypass through the 2:1 forwarding mux alone.

The forwarded entry's key compare is done a cycle early, against the key
that the write register takes. Its other facts come from copies of the
write register's valid, closed, present, end and stamp fields, loaded at the
same edge. The write register itself sits at the pins of three macros, and
the copies drive only the facts and the record selects. The window compares
take their own copy of ``now`` and of the window start, apart from the copy
that stamps.

Merge finishes each fact in one or two gates: the four key quarters are
ANDed, and the entry is complete when the end is known (or the postcard
ends the packet) and no hop is missing. For a scanner access the hop masks
are empty, so the same facts tell whether the entry is complete as it
stands. The close, write and report decisions are written out for each kind
of entry (scanner access, open entry, other) so that each is a few gates
deep.

The write register and the Merge stage register are each more than 400 bits
wide and are spread along the bank's strip, so no single flop selects them.
The forwarding decision is registered in eleven equal copies. One selects the
facts and the record selects, one the window compares, and the others each
select one record, one key half or the state of the bypass mux. In the same
way, the Merge stage register holds the write register's selects as copies,
four for each half record and one for each key half:

- the key matches, or the access is a scan
- the postcard is of that hop
- the postcard is of that hop, and an open entry holds it
- an open entry keeps that record (a scan, another hop, or a duplicate)

The key compare settles last in Bypass, so it is registered apart from the
other three, which are worked out for the case of a match. Merge takes the
postcard's record where it is of that hop and not a duplicate of a matching
entry, and keeps the entry's record where the entry matches and keeps it.
Each copy drives between 28 and 56 bits and is placed among them.
Assertions in the bank check that every copy equals the decision it stands
for.

The facts and the record selects are used in Merge alone, so they load at
every edge and have no enable mux in front of them. The values that they
take during Write reach only the loads of the write register and its
forward copies at the end of Write, which nothing reads: the report and the
forwarding path use the loads at the end of Merge, and the next access's
Merge loads them again. The rest of the Merge stage register holds through
Write, because a displaced entry reports from it.

Merge rules
~~~~~~~~~~~

A postcard or drop report P (key K, hop h) meets the entry E in its bucket.
``now`` is the value during the access's Read cycle and TIMEOUT the value
one cycle earlier (the bank registers it), for stamping and for aging, and E
is expired when
``(now - stamp) mod 2^16 > TIMEOUT``. The forwarding path is used only when
the preceding access writes.

.. list-table::
   :header-rows: 1

   * - Entry
     - Outcome
   * - Not valid
     - P starts an entry: present bit h, its record, stamp ``now``, its end
       marker and sequence result
   * - Open, key K
     - P merges. A record for a present hop sets that hop's duplicate bit
       (DUPLICATES) and the first record is kept. The first end marker sets
       the end, and a later one is ignored. The sequence result is taken from
       the first hop-0 frame
   * - Open, another key, not expired
     - Collision: E stays, and P leaves at once as a one-hop report with the
       collision bit (COLLISIONS)
   * - Open, another key, expired
     - E closes by age with a report, with the timeout bit even when E is
       complete, and P starts an entry, which stays open even when it is
       already complete
   * - Closed, key K, not expired
     - Late duplicate: P is counted (LATE) and dropped, and E is unchanged
       (its stamp too)
   * - Closed, another key, or expired
     - P starts an entry in the bucket

After a merge into an open entry of key K, the entry closes as complete when
the end is known and every hop up to the end index is present (a report with
no gaps). Otherwise it closes by age when it is expired, with the timeout bit
and the gaps marked. A postcard that finds its own key's entry expired
therefore merges into it and closes it, without starting another. A new entry
that is complete at once (a single-hop packet) closes in the same access,
unless that access already reports an expired entry.

A closed entry stays as a tombstone with its key, restamped with ``now`` when it
closes, after its first-seen time has gone into the report. A late postcard or
drop report of that key is dropped until a full timeout after the close, or
until a postcard or drop report of another key takes the bucket, which it does
at once. A late record after that starts a new entry.

Aging scanner
~~~~~~~~~~~~~

The scanner keeps a bucket pointer for each bank and visits the buckets in
turn. A scanner access issues only in a slot when the bank's queue is empty
and a report slot is free, so it never delays a postcard. Each bank registers
the request and the pointer on its own side of the die. The pointer moves an
edge after ``scan_taken`` and the copy an edge after that, which is still
before the bank's next issue slot. The pointer's own enable uses a copy of
``scan_valid`` that stays beside the counter, because ``scan_valid`` itself is
placed by the bank.

.. list-table::
   :header-rows: 1

   * - Entry
     - Scanner outcome
   * - Open and complete (expired or not)
     - Closes as complete, without the timeout bit
   * - Open and expired
     - Closes by age, with the timeout bit and gaps
   * - Closed and expired
     - Made invalid
   * - Otherwise
     - Unchanged, and no write

Each access makes at most one report, and a bank issues only when its report
FIFO has a place that no access in flight has claimed. At the planned load a
bank is busy in about half its slots, so a sweep of 256 buckets takes about
1,000 cycles, well inside the smallest timeout.

Report assembler
~~~~~~~~~~~~~~~~

The assembler emits one report a beat. Banks 0 and 2 are merged round-robin
beside their strips in the west half of the spine, and banks 1 and 3 in the
east half. The final stage by the east port alternates between the two pair
streams and gives a pending read reply the next beat. Each pair stream carries
up to one report a cycle. Single-hop traffic runs at about 994 frames per
1,000 cycles at depth 3, limited mostly by the sequence checker's write
buffers (run measure-1). A pair
skips a bank in the cycle after popping it, which costs nothing because a
bank makes at most one report every second cycle.

The final stage decides its take one cycle ahead, from registered state, and
holds it in flops beside the beat registers that it selects and enables. It
counts a pair as ready only for the reports that the pair held at the last
edge, because a pair's pushes come from the banks and would arrive too late to
steer the choice. A read reply is counted as soon as it is pushed. The take
decided for a cycle is then fixed, so neither the pops nor the 512-bit select
depends on logic in that cycle.

Each pair stage is a queue of three places whose write and read positions
are one-hot. A pair chooses its pops one cycle ahead, from each bank's
``report_valid_next`` (the value its ``report_valid`` takes at the next edge)
and from the places free at the next edge, and holds the choice in flops that
drive the pops. A bank popped in this cycle still shows that report in the
next one and is skipped for it. The take comes from the final stage at the
far end of the spine, so the arbiter forms the room at the next edge for both
values of the take and the take only picks between the two grants ahead of
the flops. In place-10d and full-4 the take ran through the whole arbiter,
which global placement had spread between the banks and the final stage, and
that path was the worst of the design (-509 ps at placement). The pair uses that held cycle to write the
report, so the groups of the word never wait on the arbiter.

The word is split into 16 groups of 32 bits. Each group has its own copies
of the grant (one per byte for the 2:1 data select, one for the write), its
own write and read positions and its own reset register, and forms its write
enables and read select from them. Places are written in turn, so a group
follows the write position from its own writes. The only signals that enter
a group are registers: a second copy of the grant kept apart from the
arbiter, a copy of the take that the final stage keeps for the groups alone,
and the reset. In place-10a the
selects and enables were registered from the arbiter's next state, and each
group's reset came straight from the synchronizer. Those wires spanned the
spine and set the worst paths of the design (up to 356.4 ps short).

.. list-table:: Pair stage timing for a report granted in cycle t
   :header-rows: 1

   * - Cycle
     - Direct pair (east)
     - Pair with input stage (west)
   * - t
     - Pop, place marked full, count rises at the end
     - Pop, place marked full, count rises at the end
   * - t+1
     - Group selects and writes the place
     - Group selects and registers the report beside the banks
   * - t+2
     - Earliest take
     - Place written, earliest take reads the input register

The write enables have a single driver. In place-8 a second process also
reset them. Synthesis warned of conflicting drivers and kept flops for only
one place in each pair, and that netlist fails the unit testbench at gate
level. The unit testbench therefore also runs on a generic netlist of the
assembler, and a conflicting driver stops that run.

A place taken by the final stage in one cycle is granted again in the next
cycle at the earliest. With the final stage's own cycle of decision, a report
holds its place for three cycles from its grant, and three places keep each
pair stream at one report a cycle. The two pairs are alike, so the east pair
has three places too, although it sits beside the final stage.

The west pair's banks are at the far end of the spine from the final stage,
so the west pair has an input stage beside the banks. A take in the cycle of
the write reads the input register in place of the slot, which costs a 2:1
select in each bit of the west pair's output and keeps the count, the
throughput and the pops as in the east pair. Assertions check that a popped
report stays on its bank's bus for one more cycle and that the direct pair
never reads a place in the cycle it is written.

The output skid buffer has two beat registers that take turns. The port shows
the one at the head, and ``m_axis_tdata`` is their 2:1 select, driven by
64 registered copies of the head pointer (one per byte). In place-8, with a
copy for every 32 bits, the copies at the ends of the bus sat about 30 um
toward the ready pin from their selects.
``m_axis_tready`` reaches only the head, the valid bits and the take flops. A
take loads the tail register, which is free at the start of its cycle. The
room for the next take is formed for both values of ``m_axis_tready``, and the
ready only picks between the two near the take flops, because the port ready
arrives half a cycle late. With
the port always ready a beat leaves every cycle, and no wide load depends on
``m_axis_tready``. The read-reply queue holds four replies. Its push is
registered in the assembler from ``reply_valid_next``, which the registers
form a cycle ahead of their ``reply_valid``, because the registers sit at the
ingress end of the spine and the push enables every place of the queue. An
assertion holds the push equal to ``reply_valid``.

Unit interfaces
---------------

All interfaces are in ``core_clk`` unless stated. A valid and ready pair moves
a word at an edge where both are high.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - ``pnr_ingress`` to ``pnr_csr``
     - ``config_write`` (pulse), ``config_read`` (pulse), ``config_address[15:0]``,
       ``config_data[31:0]``; event pulses ``count_postcard``, ``count_drop``,
       ``count_malformed``, ``count_hop_range``
   * - ``pnr_csr`` to ``pnr_ingress``
     - ``a_latency_scale[20:0]``, ``a_qdepth_scale[20:0]``,
       ``b_latency_scale[20:0]``, ``b_qdepth_scale[20:0]`` (shift in [20:16])
   * - ``pnr_csr`` to ``pnr_report``
     - ``reply_valid`` (pulse), ``reply_valid_next`` (the value
       ``reply_valid`` takes at the next edge), ``reply_data[511:0]`` (the read
       reply)
   * - ``pnr_report`` to ``pnr_ingress``
     - ``reply_pop`` (pulse when a read reply leaves the queue; returns a read
       credit)
   * - ``pnr_ingress`` to ``pnr_seqchk``
     - ``frame_valid``, ``frame_ready``, ``frame_key[63:0]``, ``frame_hop[2:0]``,
       ``frame_record[55:0]``, ``frame_end`` (end marker), ``frame_drop``
   * - ``pnr_seqchk`` to ``pnr_dispatch``
     - the same, plus ``frame_seq[12:0]`` (checked in [12], kind in [11:10],
       missing count in [9:0])
   * - ``pnr_seqchk`` to ``pnr_csr``
     - ``count_reordered``, ``count_missing`` (pulses)
   * - ``pnr_dispatch`` to ``pnr_bank`` N
     - ``entry_valid`` (registered pulse), ``entry_data[145:0]``: bucket
       [145:138], key [137:74], hop [73:71], end [70], drop [69], sequence
       [68:56], record [55:0]
   * - ``pnr_bank`` N to ``pnr_dispatch``
     - ``credit`` (registered pulse, one cycle after each queue pop)
   * - ``pnr_age`` to ``pnr_bank`` N
     - ``scan_valid``, ``scan_bucket[7:0]``; ``scan_taken`` back from the bank
       (pulse when the scanner access issues)
   * - ``pnr_age`` to ``pnr_csr``
     - ``now[15:0]``
   * - ``pnr_age`` to banks
     - ``step_valid`` (pulse) and ``step[15:0]``. ``now`` adds ``step`` at
       the second edge after a cycle with ``step_valid`` high, in the age
       unit and in each bank's own copy
   * - ``pnr_csr`` to banks
     - ``timeout[14:0]``, registered at each bank
   * - ``pnr_bank`` N to ``pnr_report``
     - ``report_valid``, ``report_valid_next`` (the value ``report_valid``
       takes at the next edge), ``report_data[511:0]``, ``report_pop`` back
       (pulse). The bank registers the pop and frees its head one edge later,
       so the assembler never pops a bank in two consecutive cycles. The
       popped report stays on ``report_data`` in the cycle after the pop, and
       the assembler writes it in that cycle
   * - ``pnr_bank`` N to ``pnr_csr``
     - pulses ``count_duplicate``, ``count_collision``, ``count_late``,
       ``count_timeout``
   * - ``pnr_report`` to ``pnr_csr``
     - ``count_report`` (pulse per packet report sent)
   * - Banks and ``pnr_seqchk`` to ``pnr_ingress``
     - ``init_done`` (level, each unit's own)
   * - Top to units
     - ``core_reset`` (each unit's own synchronized copy, active high),
       ``scan_en``, ``scan_mode``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty (hold, setup)
     - Use
   * - ``core_clk``
     - 0.833 ns
     - 10 ns
     - 5 ps, 25 ps
     - Everything but the time-of-day capture
   * - ``tod_clk``
     - 3.2 ns
     - 10 ns
     - 5 ps, 25 ps
     - Capture of ``tod_count``

The core period is set by the 1.19 Gpps minimum-frame rate of the 800 Gb/s
port. The two clocks are asynchronous.

Time of day
~~~~~~~~~~~

``tod_count[63:0]`` is the PTP time in ns, synchronous to ``tod_clk``. It
crosses by a toggle handshake. The core toggles a request, which reaches the
tod side through a two-flop synchronizer. The tod side copies the count into a
hold register and toggles an acknowledge back, and the core captures the held
value only when the synchronized acknowledge changes. The hold register has no
reset, so it never changes under a capture. The core requests again as soon
as a capture completes.

The core keeps its own 16-bit time ``now`` in units of 1.024 us. Each capture
gives ``unit = tod_count[25:10]``. The first capture after either reset only
records ``unit``. Each later capture adds ``(unit - previous) mod 2^16`` to
``now`` when that difference is below 0x8000, and adds nothing otherwise (the
PTP time stepped back), and then records ``unit``. Entries are stamped and aged
on ``now`` alone, so a reset of either domain neither ages live entries nor
makes ``now`` jump.

Each bank keeps its own copy of ``now`` beside its pipeline, because the age
unit sits on the south edge and a 16-bit add does not fit in one cycle
together with a wire across the die. The age unit sends the step and its
valid bit, each bank registers them on arrival and adds the step one edge
later, and the age unit's own ``now`` takes the step through one register
too. All copies therefore add it at the same edge. A capture reaches ``now``
at the fourth core edge after the synchronized acknowledge changes, one edge
later than a direct add would, which is well inside the spread that the
handshake already gives.

Resets
~~~~~~

Each domain has its own active-low reset, ``core_rst_n`` and ``tod_rst_n``.
Each is synchronized by ``pnr_reset_sync``, a synchronizer of two plain flops
asserted and released on the clock, and every register with a reset resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. Each
domain's synchronized reset state is passed to the other through a
synchronizer. The core ignores acknowledges while either side is in reset,
and once both are out both toggle levels restart from zero with a fresh
request.

The core reset is distributed as a registered tree, so that no reset flop
drives more than a few hundred flops and none crosses the die in front of
logic:

- ``u_core_reset_sync`` is the synchronizer (two flops) and fourteen copies
  of its output, one for each of ``u_ingress``, ``u_csr``, ``u_seqchk``,
  ``u_dispatch``, ``u_age``, the final stage of ``u_report``, each of its two
  pair stages and each bank, and one each for the gates of the west and east
  ports. The first flop may resolve late, so it drives the second flop alone,
  and every copy takes the same value at the same edge. The copies assert at
  the third ``core_clk`` edge after ``core_rst_n`` falls (run measure-1).
  Each copy is placed beside the logic it resets, and synthesis is told to
  keep the equal copies apart.
- Each bank registers its copy again into three registers, for its queue,
  its pipeline and its report FIFO. These release one edge after the copies.
  The bank's copy of ``now`` and the valid bit of its step are cleared by the
  copy itself, at the same edge as the age unit's ``now``, so all copies are
  equal in reset and after it.
- The ingress registers its copy again into two registers, for the write and
  the read side of its FIFO control (pointers, counts, rescaler valid bits,
  head, skid and output registers), and into one register for each read
  group's completing bit, which asserts and releases with the write side.
  The CSR registers its copy once for its registers and read pipeline, and
  into each counter's clear register, so every counter is cleared by a
  register of its own. These assert one edge after the copies, as the bank
  registers do, and release with the bank registers. The ingress registers
  release one edge later, because the ingress copy that they follow is
  itself held for an edge.
- The checker registers its copy again into seven registers, one each for
  its spare and head registers, its pipeline and its output FIFO, and one
  for the buffer, drain and pins of each slot macro. These assert one edge
  after the copies and release with the bank registers.
- The two port copies gate ``s_axis_tready`` and ``m_axis_tvalid`` and
  drive nothing else, so they sit by the pins. They, the ingress copy and the
  final report copy rise at the same edge as every other copy and fall at the
  same edge as the bank registers, so the port gates cover every unit behind
  their ports except the ingress FIFO control in its last reset cycle (see
  below).

Only control state is reset: valid bits, pointers, counts, claims, credits,
state machines and the counters and registers seen in the register map. Data
registers are loaded only under their enable, and their contents are never
used before the valid bit beside them is set. These are the report FIFO and
pair stage data, the skid buffer, ``m_axis_tdata``, the queue and pipeline
payloads, the write register except its valid bit, the dispatcher's staging
slots, the time base's captured values and every copy of the step. The
initialization sweep writes the write register with its valid bit clear, and
nothing else written with it is read from an entry that is not valid. Reset
stays out of the load enables of these registers. Where two units face each
other across an interface, both are cleared at the same edge, so a word taken
at the edge where a reset first acts is lost on both sides. The checker and
the CSR are the exception, because they clear one edge after the dispatcher
and the assembler that take their frames and replies. A word that either
offers at that edge goes to a unit already in reset and is lost with the
rest. The ingress FIFO control clears at the same edge as the checker.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Clears the core domain: frames in flight, queues, open entries and
       reports are lost, counters and registers return to their reset values
       and ``now`` to zero. The banks and the sequence checker then write every
       address invalid (256 cycles), and ``s_axis_tready`` rises only after
       that. The tod side sees the core in reset and restarts its handshake
   * - ``tod_rst_n``
     - 8 ``tod_clk`` cycles
     - Clears the tod side but the hold register. ``now`` holds its value and
       traffic goes on. After the tod side leaves reset a fresh handshake
       completes, its first capture sets the baseline, and ``now`` advances
       again without a jump

The core minimum covers its synchronizer and copies (3 cycles), the second
level in the banks, the ingress, the checker and the CSR (1 cycle, since all
of them assert one edge after the copies), the synchronous clear of every
pipeline (1 cycle) and the tod side's view of it (2 tod cycles through a
synchronizer plus one to act, 9.6 ns or 12 core cycles). That is 17 cycles,
and the minimum of 32 leaves a margin of 15 cycles, 1.9 times the need. The
ingress FIFO control releases two edges after the copies that are
not held. That lengthens no assertion and so does not count toward the
minimum. The tod minimum covers its own synchronizer and clear (3 tod cycles)
and the core's view of it (3 core cycles), with a margin of two.

No port accepts a transfer while the logic behind it is in reset or
initializing. ``s_axis_tready`` and ``m_axis_tvalid`` come from registers
cleared by the reset, and each is also gated by the reset copy of its own
unit, which is asserted in every cycle in which any unit behind the port is in
reset. No transfer therefore completes at such an edge. The port gates rise
at the third edge after ``core_rst_n`` falls, so a beat can still move on
either port at that edge and none moves after it (run measure-1). The ingress
FIFO control leaves reset one edge after the west gate. ``s_axis_tready`` is
still low at that edge, because the ready register leaves reset with the gate
and rises only once every bank and the checker report their initialization
done, at least 256 cycles later. ``s_axis_tready`` rises at the 263rd edge
after ``core_rst_n`` rises, and the first frame can be accepted at the 264th
(run measure-1).

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift``
(both high). Scan is full, with sixteen chains (``scan_in[15:0]``,
``scan_out[15:0]``). The tod-domain registers form chain 15 and the core
registers are balanced over chains 0 to 14, so no chain mixes clocks. The
chains are stitched after placement, and ``scan_out`` is tied low in the RTL.
``scan_mode`` bypasses the reset synchronizers (the raw reset port drives
every copy's output) and holds every macro chip enable low. The second-level
reset registers in the banks, the ingress and the CSR are scan flops, so the
tester sets them through the chains. Each bank has one clock gate on its
pipeline and report FIFO registers, with its test enable on ``scan_en``. Its enable is the bank's work
(a queued entry, an access in the pipeline, a registered scanner request), the
bank's pipeline reset, the initialization sweep or a registered pop of its
report FIFO, so the gated registers see every edge that resets, clears or
drains them. Every input of the enable comes from a register in the bank. The
queue, the input registers and the reset registers run on the free clock, so
the enable needs nothing from the dispatcher. The macro clock pins are not
gated.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget (func)
   * - Ingress
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - West
     - Inputs 333 ps input delay; ``s_axis_tready`` 375 ps output delay
   * - Reports
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - East
     - Outputs 417 ps output delay; ``m_axis_tready`` 417 ps input delay
   * - Time of day
     - ``tod_clk``, ``tod_rst_n``, ``tod_count``
     - South
     -
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - South, centre
     -
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - South
     -

Every port budget counts from the mean clock arrival at the registers. The
west and east ports are registered directly at the edge, with no logic between
a pin and its first or last register beyond the skid buffer's own select.

Floorplan
---------

The outline is set by the first synthesis of each netlist: the macros and the
standard cells after scan replacement, without the buffers that synthesis left
(placement rebuilds those), at 50% utilization of a core 1.4 times as tall as
wide. The row count is rounded to the nearest that is 4 modulo 8, because the
fakeram pins are M4 stubs that detailed routing reaches only on the M4 tracks
(0.012 um offset, 0.048 um pitch): the south macros at the bottom edge are on
them, and that count puts the north macros, which hang from the top edge, on
them too. With the netlist of RTL freeze (run place-10d) this gives a core
of 250.0 by 351.0 um (1,300 rows) inside a margin of four rows, 49.9% used at
floorplan, and the outline is fixed there. The first full pass (full-3) ran on
the netlist before the last RTL changes, in a core of 243.2 by 340.2 um.

.. code-block:: text

           bank 0                 bank 1
   +--D0> <D1 D2> <K0------+--D0> <D1 D2> <K1------+--------+
   |                       |                       | final  |
   | ingress  S0> <S1 S2> <S3   dispatch   pair 0+2 / 1+3   | m_axis
   | s_axis                                        | merge  |
   +--D0> <D1 D2> <K2------+--D0> <D1 D2> <K3------+--------+
           bank 2      south pins      bank 3

- Each 256x128 macro is 16.72 by 84.0 um and each 256x64 is 16.72 by 42.0 um.
  A bank is two facing pairs with a 15 um channel in each, 97.0 um wide. The
  north band is banks 0 and 1 flush with the top edge, the south band their
  mirror image (MX and R180) flush with the bottom edge. The 15 um gap between
  the banks of a band brings the clock, resets, time of day and scan up from
  the south edge.
- The spine between the bands is 183.0 um tall. The sequence checker's four
  macros sit in its middle, 15 um from the west edge, as two facing pairs, on
  a 2.16 um grid where rows and M4 tracks meet.
- The 41.1 um east of banks 1 and 3 holds the final merge and the output skid
  buffer beside the report pins.
- Ingress pins are on M4 and M6 along the west edge within the spine's height,
  report pins likewise on the east edge, in bit order. The south pins are on M5
  in the gap between banks 2 and 3, with ``core_clk`` at its centre.
- Each bank's pipeline, queue and report FIFO are steered into its channels and
  the spine strip beside its band by placement regions, which are removed
  before repair so that buffers can sit beside the cells that they serve.
  Channels are filled to 15% (the two data macros' channel) and 18% (the
  data and key macros' channel) at global placement and must stay below 60%
  after repair, which leaves room for the hold buffers at the macro inputs and
  for the late change. Every cell in a channel adds nets through its mouth,
  which the macro pins already crowd: at 30% global routing overflowed 40,606
  times at its first pass (place-9).
- The ingress port, retiming and decode registers and the ready counters are
  steered the same way into the column between the west edge and the
  checker's macros, from the south bank strip to the north one, so that
  ``s_axis_tready`` and the port flops sit beside their pins. The input FIFO,
  the rescalers and the checker are placed freely. The free part of the
  spine's west half is too small to hold either unit whole, and a region that
  holds only part of one separates its registers from the logic they drive.
- M7 is left free in one band of 6.4 um in every 19.2 um across the block, for
  the chip's buses, by routing blockages that stay open in the LEF.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails along every row
     - 0.018
     - 0.54
   * - M5
     - Straps over cells and macros
     - 0.12
     - 5.4
   * - M6
     - Straps over cells and macros
     - 0.288
     - 5.4
   * - M7
     - One VDD and VSS pair in the free part of each 19.2 um period
     - 0.544
     - 19.2
   * - M8
     - Horizontal VDD and VSS pairs, 1.6 um apart, two in each 12.8 um of
       height, so that the west strip and the top row, farthest from the VSS
       bumps, stay under 2% of drop at SS
     - 1.6
     - 6.4
   * - M9
     - VDD and VSS pairs, the block's supply pins
     - 1.6
     - 12.8

The fakeram supply pins are M4 bars across each macro, reached from the M5
straps above it. Static drop is judged with the chip's bumps as the only feed
points. Each rail has a 16 um pad every 50 um in x and y, and the two rails are
staggered by 25 um, with the first VDD pad centred 25 um and the first VSS pad
50 um from the block's lower-left corner. Each pad feeds the M9 straps of its
rail that run under it, at points 2 um apart along them. ``flow/bumps.tcl``
writes these points from the power grid into the sign-off configuration's
source list (35 VDD pads, 24 VSS pads).

The plan puts the block at about 90 mW at full load (about 1.3 W/mm2). The
twenty macros take 73.6 mW of it: their views carry 3.2 mW of clock-pin power
each, and each 256x128 gets 0.8 mW more to reach its 4 mW. The sign-off power
run measures the rest from the workload. The limit is 2% of the supply on each
rail.

RTL freeze
----------

The RTL is frozen as it stands at commit 0e18643, after the first full pass (run
full-3) had taken the layout through every stage. The outline is fixed with
it: die 252.18 by 353.16 um, core 250.02 by 351.00 um, 49.9% used at
floorplan (run place-10d). The changes made between the full pass and the
freeze each had a reason from a report or a failing test (runs place-8 and
place-10): the report pair's two drivers of its write enables, which left one
place of three in the netlist, and the placed-timing paths of the ingress, the
banks, the checker, the report assembler and the dispatcher. Any later RTL
change needs such a reason too.

The freeze netlist went through every stage and the whole sign-off in run
full-4. Its rtl check then showed that synthesis numbered the flops of the
report and reply arrays from zero once their constant bits were gone, so the
synthesis script now maps those arrays to flops first. That changes the
netlist's names and lowers its cell count by 85, not the RTL.

One RTL change has been made since the freeze, for the worst path of the
placed design (runs place-11a and place-11b): the west report pair's arbiter
now takes the final stage's take as the last select ahead of its flops, the
pairs' groups get their own copy of each take, and the read-reply queue
registers its push from ``reply_valid_next``. Port behaviour, the bench
figures and the outline are unchanged (run place-11f).

