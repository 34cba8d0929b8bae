Fold engine interface
=====================

This page gives what the fold engine shows at its ports and in its registers. It is written so that a
testbench can be built from it alone. Every functional port is on ``clk`` except the APB3 port, which is on
``pclk``. Field positions count from bit 0. Reserved input bits are ignored, and reserved output bits are
driven low.

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 75 MHz (13.333 ns). Every functional port, the pass-through and all nine memories.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously and released through a two-flop synchronizer on ``clk``.
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously and released through a two-flop synchronizer on ``pclk``.
   * - ``test_mode``
     - in
     - 1
     - 0 in mission mode. 1 bypasses both reset synchronizers so that the reset pins reach the flops directly.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. While it is 1 every asynchronous reset is held inactive and every clock gate is open.
   * - ``scan_in[7:0]``
     - in
     - 8
     - Scan chain inputs, one per chain.
   * - ``scan_out[7:0]``
     - out
     - 8
     - Scan chain outputs. Driven low in the RTL, connected when the chains are stitched.

Both clocks are free running. ``test_mode`` and ``scan_en`` are held at 0 in mission mode. With
``test_mode`` at 1 the reset pins act directly, so the engine leaves reset two cycles of its clock sooner
than through the synchronizers.

Handshake rules
---------------

Every ``*_valid``/``*_ready`` pair transfers one record at a rising edge of ``clk`` where both are high. A
source holds its record and its valid until the transfer. Every ready and every valid that the engine
drives comes straight from a register, and no input reaches an output in the same cycle. A ready may be
high while its valid is low.

While the core reset is asserted, and until the first rising edge of ``clk`` after the internal reset is
released, every ready and every valid that the engine drives on a ``clk`` port is low. The APB3 section
gives what ``pready`` does. Internal release happens on the
second rising edge of ``clk`` after ``rst_n`` rises. A record presented in the first cycle after the
release is taken once its ready is high, and is handled like any other.

While the self-test runs, ``cand_ready``, ``bmp_ready``, ``bmp_inv_ready`` and ``ret_ready`` are low.

Candidate insert (north)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cand_valid``
     - in
     - 1
     - A candidate is offered.
   * - ``cand_ready``
     - out
     - 1
     - The heap can take it. Low while the heap holds 1,024 entries or is busy with a sift.
   * - ``cand_data[63:0]``
     - in
     - 64
     - Candidate record, below.

.. list-table:: Candidate record and heap entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - ``valid_count``
     - Valid 4 KB units in the block, 0 to 16,384. The heap key: the smallest count is popped first.
   * - 15
     - ``pool``
     - 0 for the SLC cache, 1 for the QLC pool.
   * - 19:16
     - ``age``
     - Age of the block. A larger value is an older block.
   * - 31:20
     - ``block``
     - Block number within its pool.
   * - 63:32
     - reserved
     - Ignored.

A block is named by ``{pool, block}`` everywhere below. Bits 31:0 are stored as the heap entry. After an
insert, ``cand_ready`` stays low while the entry sifts up, for at most 24 cycles when no pop is under way.
An insert into an empty heap needs no sift. When an insert is taken in a cycle in which a pop could
start, the insert goes first and the pop follows its sift-up, so the pop takes the root as the insert left
it, which can be the new entry. ``cand_ready`` stays low while a pop waits, so a pop is passed by one
insert at most. Among entries with equal valid counts the order of pops is free in A0.

In B0 the sift-down after a pop promotes the older of two sibling entries with equal valid counts (the one
with the larger ``age``), and the left sibling when their ages are equal too, as A0 does for every tie.
Nothing else changes: an inserted or sinking entry still stops at an equal count whatever its age, so B0
gives no age order across the heap. For example, with folding stopped, insert A (count 5), B (count 10,
age 1), C (count 10, age 7) and D (count 20) in that order into an empty heap, then start folding. Both
revisions pop A first. D then sinks from the root and meets B and C as siblings, so A0 pops B next and B0
pops C. With both ages at 7, B0 pops B next, as A0 does.

Bitmap load (north)
-------------------

After each victim is popped the engine sends one bitmap fetch on the read-descriptor port. The controller
answers with 128 beats of 128 bits, in order of ``bmp_beat``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bmp_valid``
     - in
     - 1
     - A bitmap beat is offered.
   * - ``bmp_ready``
     - out
     - 1
     - The engine can take a beat: its beat register is empty, or writes its last word into a bank in
       this cycle.
   * - ``bmp_data[127:0]``
     - in
     - 128
     - Bit i is the valid bit of unit ``128 * bmp_beat + i``.
   * - ``bmp_beat[6:0]``
     - in
     - 7
     - Beat number, 0 to 127.
   * - ``bmp_block[12:0]``
     - in
     - 13
     - ``{pool, block}`` of the bitmap.

A beat is written into a bitmap bank only when its ``{pool, block}`` is that of the oldest victim whose
fetch has been sent and whose bitmap has not fully arrived, and its ``bmp_beat`` is the next expected
beat. Such a beat waits in the engine's beat register, with ``bmp_ready`` low, until a bank is free. Any
other beat is accepted and dropped, and sets STATUS.BITMAP_DROPPED. This covers late beats of a fetch
that was sent before a core reset or a self-test. The engine writes one beat into a bank every four
cycles at most, so one bitmap takes at least 512 cycles to load. A dropped beat frees the beat register in
the next cycle, so dropped beats can be taken two cycles apart.

Invalidations (north)
---------------------

Invalidations have their own port, so that they pass bitmap beats that are waiting for a bank.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bmp_inv_valid``
     - in
     - 1
     - An invalidation is offered.
   * - ``bmp_inv_ready``
     - out
     - 1
     - The engine can take it. It takes one every four cycles at most.
   * - ``bmp_inv_data[31:0]``
     - in
     - 32
     - ``[13:0]`` unit, ``[25:14]`` block, ``[26]`` pool, ``[31:27]`` reserved.

An invalidation accepted at edge t is applied to every holder of that unit from edge t + 1 on: the valid
bit in a bitmap bank (in both banks when V0 and V1 are one block) or in the beat register, the scanner's
word read, word register and next-word register, the unit waiting for a tag, the tag table and both
staging slots. A unit that it reaches is never written to the destination and gets no
map-update record.

.. list-table:: Invalidation against a unit in flight
   :header-rows: 1

   * - Where the unit is at edge t + 1
     - Outcome
   * - Valid bit still set in a bank, in the beat register, in a word read or in a word register
     - The bit is cleared. No read is issued.
   * - Waiting for a tag, all tags in use
     - The waiting unit is discarded. No read is issued.
   * - Moved into the tag table at edge t + 1 (the cycle of issue)
     - The read is issued with its tag marked stale. The return is accepted and dropped.
   * - Tag outstanding
     - The tag is marked stale. The return is accepted and dropped.
   * - Being returned, first beat at edge t + 1, or any beat up to the last
     - The slot is marked stale and dropped after its last beat.
   * - In a checked slot that the destination has not started
     - The slot is dropped.
   * - Destination has sent the unit's first beat
     - No effect. The map-update record carries the old location, and the controller refuses the update.

The controller applies an invalidation to the bitmap beats that it has not yet delivered, and a beat counts
as delivered once it is offered, because the handshake rules keep it unchanged until it is taken. A beat
taken at edge t is in the beat register and has its bit cleared as above. An invalidation taken while the
beat that holds its unit is offered and not yet taken does not reach that unit. The unit can then be read
and copied, and the controller refuses its update. An invalidation for a block that the engine does not
hold is accepted and has no effect.

Read descriptors (north)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rdesc_valid``
     - out
     - 1
     - A descriptor is offered.
   * - ``rdesc_ready``
     - in
     - 1
     - The controller takes it.
   * - ``rdesc_data[47:0]``
     - out
     - 48
     - Descriptor, below.

.. list-table:: Read descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``unit``
     - Unit within the block. Zero for a bitmap fetch.
   * - 25:14
     - ``block``
     - Block.
   * - 26
     - ``pool``
     - Pool.
   * - 32:27
     - ``tag``
     - Tag of a unit read, 0 to OUTSTANDING - 1. Zero for a bitmap fetch.
   * - 33
     - ``kind``
     - 0 for a unit read, 1 for a bitmap fetch.
   * - 47:34
     - reserved
     - Zero.

A bitmap fetch goes ahead of a unit read that is ready in the same cycle. At most OUTSTANDING unit reads
are outstanding. A tag is in use from the cycle its descriptor is offered until the first beat of its
unit is accepted, and can be offered again from the second cycle after that beat. A unit read takes the
lowest tag that can be offered.

Decoder return (south)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ret_valid``
     - in
     - 1
     - A beat is offered.
   * - ``ret_ready``
     - out
     - 1
     - The engine takes it.
   * - ``ret_data[127:0]``
     - in
     - 128
     - Unit data. Byte k of the beat is ``ret_data[8k+7:8k]``.
   * - ``ret_hdr[63:0]``
     - in
     - 64
     - Return header, below.

.. list-table:: Return header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``tag``
     - Tag of the read. Read on beat 0.
   * - 6
     - ``decode_fail``
     - The LDPC decoder could not correct the unit. Read on every beat.
   * - 14:7
     - ``beat``
     - Beat number, 0 to 255.
   * - 31:15
     - reserved
     - Ignored.
   * - 63:32
     - ``crc``
     - CRC-32 of the unit's 4,096 bytes. Read on beat 255.

A unit is returned as 256 beats, beat 0 first. Other units' beats never come between them, but the
decoder may pause between beats. The CRC is the usual CRC-32 (polynomial 0x04C11DB7, reflected, initial
value and final XOR 0xFFFFFFFF) over the bytes in order, beat 0 byte 0 first. A beat whose ``beat`` field
is not the expected one marks the unit failed.

After power-up and after a core reset the port first drops what is left of a unit that the reset cut.
Where a unit's first beat is due, each beat whose ``beat`` field is not 0 is accepted, dropped and counted
nowhere, until a beat numbered 0 is accepted or the engine's first unit read is taken (``rdesc_valid`` and
``rdesc_ready`` high with ``kind`` 0), whichever comes first. Bitmap fetches do not end the dropping. A beat
numbered 0 among the remains, whether the held beat 0 of the cut unit or a misnumbered later beat, starts a
unit. The first unit read taken ends any unit that is still part way in. That unit is dropped and counted
nowhere, and so is the beat accepted in the cycle of the take, whatever its number. From then on every unit
is framed, looked up and judged, so a first unit whose beat 0 is misnumbered gets a failed record and frees
its tag like any other. The controller's flush (Reset of one domain alone) keeps the remains of a cut unit
ahead of the first unit read, so they never cost a unit of the next fold, and they count as one
UNKNOWN_TAG_UNITS at most, when a held beat 0 starts a unit that then comes whole.

A unit started among the remains and left part way in keeps STATUS.IDLE at 0 until the first unit read is
taken or the next core reset, so a self-test start is refused until then. For example, remains whose last
beat is misnumbered 0 leave IDLE at 0 until firmware starts the next fold, and its first unit read ends
that unit.

At the first beat the engine looks up the tag. The unit is then handled by the first rule that applies:

#. Tag not in use (a return from before a core reset): the unit is accepted and dropped, and counted in
   UNKNOWN_TAG_UNITS.
#. Marked stale, by an invalidation at any time up to the destination's first beat: dropped and counted
   in STALE_UNITS.
#. ``decode_fail`` on any beat, a CRC mismatch, or a beat number out of order: a map-update record with
   ``failed`` set and the old location is sent, no data goes to the destination, and the unit is counted
   in FAILED_UNITS. The block must not be erased until the controller has recovered that unit.
#. Otherwise the unit is written to the destination and a map-update record follows its last beat.

``ret_ready`` is high whenever a staging slot is free or a unit is part way in, so a decoder that returns
one unit at most every 260 cycles is never stalled once the destination drains without stalls.

Destination stream (south)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dst_valid``
     - out
     - 1
     - A beat is offered.
   * - ``dst_ready``
     - in
     - 1
     - The NAND side takes it.
   * - ``dst_data[127:0]``
     - out
     - 128
     - Unit data, as returned. Zero in a padding unit.
   * - ``dst_hdr[63:0]``
     - out
     - 64
     - Destination header, below.

.. list-table:: Destination header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``wordline``
     - Destination wordline address of the group, from the group map.
   * - 39:32
     - ``beat``
     - Beat number, 0 to 255.
   * - 43:40
     - ``position``
     - Unit position in the group, 0 to 15.
   * - 44
     - ``pad``
     - The unit is padding and has no map-update record.
   * - 63:45
     - reserved
     - Zero.

Units go out in the order in which their last return beat was accepted. Every 16 units form one wordline
group. The engine takes the next wordline address from the group map when a group's first unit is ready,
and waits while the group map is empty. When the engine drains (folding stopped, or the heap empty with no
victim left, and nothing in flight) with a group open, it completes the group with padding units, so that
every group that was started is closed. A unit that becomes ready while a group is being padded takes the
group's next position, after the padding unit under way, and padding goes on after it if the engine
drains again.

An address taken for a unit that is then dropped before its first beat is kept for the first unit of the
next group. GROUP_MAP_COUNT no longer counts it, GROUP_OPEN stays 0, and a self-test or a core reset
discards it with the group map.

Map updates (north)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``map_valid``
     - out
     - 1
     - A record is offered.
   * - ``map_ready``
     - in
     - 1
     - The controller takes it.
   * - ``map_data[95:0]``
     - out
     - 96
     - Map-update record, below.

.. list-table:: Map-update record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``unit``
     - Old location: unit.
   * - 25:14
     - ``block``
     - Old location: block.
   * - 26
     - ``pool``
     - Old location: pool.
   * - 27
     - ``failed``
     - 1: the unit failed its CRC or decode and was not copied.
   * - 31:28
     - ``position``
     - New location: position in the group. Zero when failed.
   * - 63:32
     - ``wordline``
     - New location: wordline address. Zero when failed.
   * - 95:64
     - ``sequence``
     - Record number since the core reset, from 0.

Records come in the order of the units' last return beats, failed units included. A copied unit's record
is offered after its last destination beat has been accepted.

Pass-through (west to east)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pt_in_data[255:0]``, ``pt_out_data[255:0]``
     - in, out
     - 256
     - Write data.
   * - ``pt_in_strb[31:0]``, ``pt_out_strb[31:0]``
     - in, out
     - 32
     - Byte strobes.
   * - ``pt_in_valid``, ``pt_out_valid``
     - in, out
     - 1
     - Beat valid.
   * - ``pt_in_last``, ``pt_out_last``
     - in, out
     - 1
     - Last beat of a burst.

The bus has no ready. ``pt_out_valid``, and the data, strobes and last of each valid beat, equal
``pt_in_*`` of exactly two rising edges of ``clk`` before. While ``pt_out_valid`` is low, data, strobes and
last hold the last beat that was valid. The pass-through has no reset and keeps running through a core
reset. Its neighbours hold ``pt_in_valid`` low while the chip reset is asserted, so ``pt_out_valid`` is low
two clocks later.

APB3 (north, on ``pclk``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``paddr[11:0]``
     - in
     - 12
     - Byte address. Bits 1:0 must be zero.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB3 control.
   * - ``pwdata[31:0]``
     - in
     - 32
     - Write data.
   * - ``prdata[31:0]``
     - out
     - 32
     - Read data, valid with ``pready`` in a read.
   * - ``pready``
     - out
     - 1
     - Ends the access phase.
   * - ``pslverr``
     - out
     - 1
     - Error, valid with ``pready``.

Each access is passed to the core with a four-phase request and acknowledge, so an access phase takes
several ``pclk`` cycles. ``pready``, ``pslverr`` and ``prdata`` change only at rising edges of ``pclk`` and
at ``presetn``. A misaligned address, an unmapped address, and a write to a read-only register end with
``pslverr`` and no effect. A read of a write-only register returns 0. After ``presetn`` alone, the first
access waits until the core has seen the request line low.

An access that meets a core reset ends with ``pslverr`` and is not executed after the reset, because it was
issued before the reset and may be a fold start that the controller has not yet made safe. The slave sees
``rst_n`` through synchronizers on ``pclk``, so the rule is counted in rising edges of ``pclk``, and an
access runs from the edge that begins its setup phase to the edge at which the master takes ``pready``:

.. list-table:: APB access against a core reset
   :header-rows: 1

   * - Access
     - Outcome
   * - ``pready`` rises at the first or second edge after ``rst_n`` falls
     - Ends as without the reset, with the response of the core, which executed it before the reset. The
       reset then clears what it wrote.
   * - ``pready`` rises at the third edge after ``rst_n`` falls
     - Either the row above or the row below, depending on where ``rst_n`` fell against ``pclk``.
   * - Any other access under way at an edge while ``rst_n`` is low, or whose setup phase begins at or
       before the third edge after ``rst_n`` rises
     - Ends with ``pslverr`` and ``prdata`` 0 and is not executed after the reset. The core can have
       executed it before the reset, which then clears what it wrote, and the access can end while
       ``rst_n`` is still low.
   * - Setup phase begins at the fourth edge after ``rst_n`` rises
     - Either of the rows around it, depending on where ``rst_n`` rose against ``pclk``.
   * - Setup phase begins at the fifth edge after ``rst_n`` rises or later
     - Executed, once the core has armed again after the reset, which can hold it for a few cycles of
       each clock.

Registers
---------

All registers live in the core domain and are cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ID
     - RO
     - 0x464F4C44.
   * - 0x004
     - CONTROL
     - RW
     - [0] FOLD_ENABLE. Writing 1 starts folding. Writing 0 stops popping victims; victims already popped
       are completed.
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] IDLE, [1] HEAP_EMPTY, [2] HEAP_FULL, [3] SELF_TEST_RUNNING, [4] GROUP_OPEN (RO).
       [8] SELF_TEST_REFUSED, [9] EMPTY_POP (B0), [10] BITMAP_DROPPED, [11] UNKNOWN_TAG (W1C).
   * - 0x00C
     - HEAP_COUNT
     - RO
     - [10:0] entries in the heap.
   * - 0x010
     - TAGS_OUT
     - RO
     - [5:0] unit reads outstanding.
   * - 0x014
     - COPIED_UNITS
     - RO
     - Units written to the destination, padding excluded.
   * - 0x018
     - STALE_UNITS
     - RO
     - Returns dropped as stale.
   * - 0x01C
     - FAILED_UNITS
     - RO
     - Returns that failed CRC or decode.
   * - 0x020
     - UNKNOWN_TAG_UNITS
     - RO
     - Returns dropped on a tag not in use.
   * - 0x024
     - GROUPS_CLOSED
     - RO
     - Wordline groups closed, padded ones included.
   * - 0x028
     - GROUP_MAP_PUSH
     - WO
     - Appends a wordline address to the group map. Refused with ``pslverr`` when it holds 256 addresses or
       while the self-test runs.
   * - 0x02C
     - GROUP_MAP_COUNT
     - RO
     - [8:0] addresses in the group map.
   * - 0x030
     - SELF_TEST
     - RW
     - Write [0] = 1 to start. Read: [8:0] FAIL, one bit a memory, [16] DONE, [17] RUNNING.

Counters are 32 bits and wrap. A W1C bit that the engine sets in the cycle of a write that clears it stays
set. A write of 0 to a W1C bit leaves it as it is. A write of GROUP_MAP_PUSH in the cycle that the
destination takes an address changes the count by neither.

Both revisions have the register map above. They differ in STATUS[9] alone:

.. list-table:: STATUS by revision
   :header-rows: 1

   * - Bits
     - A0
     - B0
   * - 4:0
     - IDLE, HEAP_EMPTY, HEAP_FULL, SELF_TEST_RUNNING, GROUP_OPEN (RO)
     - as A0
   * - 7:5
     - reserved, read 0
     - as A0
   * - 8
     - SELF_TEST_REFUSED (W1C)
     - as A0
   * - 9
     - reserved, reads 0, writes have no effect
     - EMPTY_POP (W1C)
   * - 11:10
     - BITMAP_DROPPED, UNKNOWN_TAG (W1C)
     - as A0
   * - 31:12
     - reserved, read 0
     - as A0

STATUS.EMPTY_POP records that the scanner asked for a victim while the heap held none. The scanner asks
in every cycle in which all of these hold:

- FOLD_ENABLE is 1 and the self-test is not running.
- V2 is empty, and V1 is empty or its bitmap has fully loaded (see the specification, Normal operation).
- The bitmap fetch of the last victim popped has been offered on the read-descriptor port.
- No pop is being handed out, that is, the cycle is not the one right after the heap started a pop.

EMPTY_POP is set at the rising edge of ``clk`` that ends such a cycle when HEAP_COUNT is 0 in it. A write
of STATUS with bit 9 at 1 clears it at the edge of the write, unless it is set at that same edge. While
folding stays enabled with the heap empty the scanner asks again in every cycle, so a clear only holds
once folding has been stopped or a candidate has been inserted.

For example, a FOLD_ENABLE write of 1 with the heap empty sets EMPTY_POP a few cycles after the write
reaches the core. With one entry in the heap and no victim held, that entry is popped and EMPTY_POP is set
once its bitmap fetch has been offered. The pop that takes the last entry does not set it by itself: with
V0 and V1 both held after that pop, the bit is set only when V1 has loaded or V0 has ended, and never if
folding is stopped before. A core reset clears EMPTY_POP with the other registers.

Self-test memory order for SELF_TEST.FAIL: 0 heap bank 0, 1 heap bank 1, 2 bitmap bank 0, 3 bitmap bank 1,
4 to 7 staging banks 0 to 3, 8 group map.

Self-test
---------

A write of SELF_TEST[0] = 1 starts the March C- test only when the engine is idle (STATUS.IDLE) and no
self-test is running. Otherwise it sets STATUS.SELF_TEST_REFUSED and does nothing else. The engine is idle
with folding stopped, no victim popped or bitmap fetch or load outstanding, no tag out, both staging slots
empty, no heap operation, no group open and no record waiting on an output. Note that IDLE can read 1 while
a test runs, and a second start is refused then. A start clears DONE and FAIL. The counters, the map-update
sequence and the sticky STATUS bits keep their values through the test. The test runs on port 0 of all nine
memories at once, with backgrounds of all zeros and all ones, and DONE follows 5,122 cycles after
SELF_TEST_RUNNING is set. From C0 every read of a staging bank also reads its port 1 at the same address,
and a wrong word on either port sets the bank's FAIL bit. At its end SELF_TEST.DONE is set, FAIL holds the
result, and the heap count, the bitmap state and the group map are cleared, so firmware reloads them.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the whole core: heap count, victims, bitmap state, tag table, slots, open group, group map,
       registers and counters. Folding is stopped. Whole units from before the reset are accepted and
       dropped as UNKNOWN_TAG_UNITS (uncounted if beat 0 is misnumbered and comes while remains are
       dropped), late bitmap beats as BITMAP_DROPPED. The decoder can be
       part way through a unit when the reset comes, and a source holds its beat across it. Decoder
       return gives how the remains of that unit are dropped, and how long STATUS.IDLE stays 0 when a
       beat numbered 0 among them starts a unit. Whole units that follow such a beat are framed from
       it, so they are counted one for each unit that ends before the first unit read. An APB access that meets the reset ends as
       the APB3 section gives. The pass-through is not affected. Firmware writes FOLD_ENABLE only after
       the controller has flushed every read and bitmap fetch that the engine sent before the reset.
   * - ``presetn`` alone
     - Clears the APB slave and abandons an access in flight. Whether the core executes an access that was
       in flight is free. Core registers keep their values.
