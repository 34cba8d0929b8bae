Fold engine specification
=========================

The fold engine is the garbage-collection mover of a DRAM-less QLC SSD controller. It keeps up to 1,024
victim candidates in a min-heap ordered by valid count. While folding is enabled it pops the best victim,
fetches and loads that block's 16,384-bit valid bitmap, issues one read per valid 4 KB unit, checks and
stages each unit that the LDPC decoder returns, and writes the units out as 16-unit wordline groups with
one map-update record per unit. Beside this, the buffer manager's 290-bit write-data bus crosses the block
from west to east through two register stages.

The block is built in sky130hd at 75 MHz as one flat level, ``fold_engine``. A0 is the first tape-out.
B0 is a metal-only respin of A0 that carries two changes through spare cells. C0 is a full-layer revision
that takes B0's changes into the RTL and gates each memory port's clock, to save power. What the block shows at its
ports and registers is given in the interface description, which is part of this specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module, instance
     - Memories
     - Job
   * - Victim heap
     - ``fold_heap``, ``u_heap``
     - heap banks 0 and 1
     - Min-heap of 1,024 entries keyed by valid count. The root is a register. Sibling pair k (the
       children of node k) sits at address k - 1 of both banks, left child in bank 0, so one read returns
       both children.
   * - Bitmap scanner
     - ``fold_bitmap_scanner``, ``u_bitmap``
     - bitmap banks 0 and 1
     - Pops victims, loads their bitmaps in ping-pong, finds each set bit and hands the unit to the issuer.
       Owns the invalidation port.
   * - Read issuer
     - ``fold_read_issuer``, ``u_issuer``
     - none
     - Allocates tags from a flop tag table of OUTSTANDING entries and sends read descriptors and bitmap
       fetches.
   * - Return assembler
     - ``fold_return_assembler``, ``u_return``
     - staging banks 0 to 3
     - Takes returned units, checks CRC-32 at 128 bits a cycle, and stages them in two 256-beat slots.
   * - Destination stream
     - ``fold_destination``, ``u_destination``
     - group map
     - Drains slots as 256-beat units in wordline groups, keeps the group map as a FIFO, and sends map
       updates.
   * - APB slave
     - ``fold_apb_slave``, ``u_apb``
     - none
     - APB3 on pclk and the four-phase handshake to the core.
   * - Registers
     - ``fold_registers``, ``u_registers``
     - none
     - Control, status, counters and the group-map push, in the core domain.
   * - Self-test
     - ``fold_self_test``, ``u_self_test``
     - all nine
     - March C- on every memory in parallel.
   * - Pass-through
     - ``fold_passthrough``, ``u_passthrough``
     - none
     - Two register stages for the 290-bit bus, no reset.

Every kit cell that the RTL names sits in a wrapper: ``fold_sram_512x32`` and ``fold_sram_256x32`` (macro
instance ``u_macro`` with the self-test multiplexer and, from C0, the port clock gates), ``fold_clock_gate``
(sky130_fd_sc_hd__sdlclkp), ``fold_synchronizer`` and ``fold_reset_synchronizer``. The register clock gates
take scan_en as their test enable, and the memory port clock gates take test_mode.

Normal operation
----------------

Firmware fills the group map with wordline addresses, the controller inserts candidates, and firmware sets
CONTROL.FOLD_ENABLE. A heap entry holds the valid count (15 bits), pool, age (4 bits) and block (12 bits).

The scanner keeps up to three victims. V0 is being scanned, V1 is loaded or loading in the other bank,
and V2 has been popped and fetched and waits for a bank. It pops a victim whenever folding is enabled, V2
is empty and V1 is empty or loaded, and sends that victim's bitmap fetch at once. Beats arrive at one every
four cycles, because each 128-bit beat is written as four 32-bit words. The scan reads one word a cycle
and drops words without set bits as they arrive. A word with set bits goes to the word register, or to the
next-word register behind it while the word register is still handing out units, and reads pause while
both are taken. The scanner takes the lowest set bit of the word register and holds that unit in a
waiting register until the issuer gives it a tag. When word 511 is done the victim ends, its bank is free,
V1 becomes V0, and V2 starts loading.

The issuer gives each unit the lowest tag that can be offered (interface description, Read descriptors) and
sends its descriptor. The tag is freed when the unit's first beat is accepted, and the unit's location and
stale bit move into the staging slot with it. The return assembler writes beat b of slot s at staging
address 256 s + b, folds it into the CRC, and after beat 255 decides: unknown tag, stale, failed or good.
The destination takes slots in turn. A good unit goes out as 256 beats, followed by its map-update record.
A failed unit gets a map-update record with the failed flag and no data. Stale and unknown-tag units are
dropped.

Every 16 units make a wordline group. The first unit of a group takes the next address from the group map,
and the destination waits while the group map is empty. When the engine drains with a group open, it fills
the group with padding units, which carry the pad flag and have no map-update record.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 13.333 ns (75 MHz), timed at ss, 1.60 V, 100 C
     - every unit, the pass-through and all nine memories
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to clk
     - the APB slave only

Each domain has its own active-low reset, asserted asynchronously and released by a two-flop reset
synchronizer in its own domain. While a domain is in reset none of its ports accepts a transfer.

The APB slave passes each access to the core with a request and an acknowledge, each through a two-flop
synchronizer. The address and write data sit in holding registers without reset, and are stable whenever
the core samples them, so they cross as qualified data. The ack synchronizer on the pclk side resets to 1,
so after presetn alone the slave waits to see the acknowledge low before it raises a new request. The pclk
side also reads the core reset, through the reset synchronizer that rst_n clears on pclk and a second
two-flop synchronizer, so that it sees every core reset, however short. An access under way while it sees
the core in reset is cut: it is never sent to the core again, and ends with pslverr. After each core
reset the pclk side holds new requests back until the core has armed, and the core arms only once it has
seen the line low and the pclk side's record of the reset, so a request that was raised around the reset
is answered with pslverr and not executed. pready follows the response by two pclk edges, the time that
core_up takes to show a core reset that began before the response was taken. The interface description
(APB3) gives the rule at the ports.

A core reset alone clears the tag table while the decoder may still hold reads. Afterwards every whole
unit from before the reset finds its tag unallocated and is accepted, dropped and counted, the remains of a
unit that the reset cut are dropped uncounted (interface description, Reset of one domain alone), a unit
that a beat numbered 0 starts among those remains is dropped when the first unit read is taken, and late
bitmap beats find no fetch and are dropped. Firmware sets FOLD_ENABLE only after the controller has flushed the engine's reads and bitmap
fetches. The pass-through has no reset and keeps running.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - Clocking
   * - ``func``
     - 0, 0
     - clk 13.333 ns and pclk 20 ns, asynchronous
   * - ``shift``
     - 1, 1
     - Both clock pins at 50 ns from one tester edge, timed as one synchronous pair
   * - ``capture``
     - 1, 0
     - One clock pulsed per capture at 50 ns, clk and pclk asynchronous

In test mode the reset synchronizers are bypassed so that the reset pins reach the flops. During shift
every asynchronous reset is held inactive by logic (the reset is ORed with scan_en), and every clock gate
is open through its test enable.

Throughput
----------

A unit is 256 beats of 128 bits. At one unit every 260 cycles (1.18 GB/s at 75 MHz) the return port is idle
four cycles in every 260. The two staging slots alternate, one filling while the other drains.

Read-to-return latency L counts from the edge at which a unit read's descriptor is accepted to the edge at
which the unit's first beat is accepted. A tag freed at that beat can be offered again two cycles later, so
each tag turns over every L + 2 cycles and OUTSTANDING tags carry one unit every (L + 2) / OUTSTANDING
cycles. The latency tolerance for 260 cycles per unit is therefore

    L <= 260 x OUTSTANDING - 2 = 10,398 cycles at OUTSTANDING = 40.

Each victim also needs a bitmap fetch of latency B (descriptor accepted to first beat offered) and a load of
512 cycles. The scanner pops a victim whenever V1 is empty, or V1 is loaded and V2 is empty. In steady
folding V1 is loaded and V2 waits, so the victim after next is popped and fetched as soon as the next
victim's bitmap has loaded. Fetch and load of successive victims then follow one another, and a victim
costs B + 512 cycles plus up to 24 cycles from the end of one load to the next fetch. Victims of

    n_min = ceil((B + 536) / 260) valid units

or more therefore keep 260 cycles per unit. For example, a bitmap fetch as slow as a unit read at the
tolerance (B = 10,398) needs victims of 43 units, and B = 2,000 needs 10. Smaller victims run at up to
(B + 536) / n cycles per unit. They can do better than that figure when the heap has just been filled,
because the first two victims are fetched together.

The next victim is popped within 24 cycles of the scanner's request when no insert is under way. Seen at
the ports, the request is the acceptance of a bitmap's last beat that leaves no other fetch outstanding,
and the pop shows as the next bitmap fetch. A pop
hands out the root register in the cycle after the request. The sift-down that refills the root reads the
last entry (two cycles) and then takes two cycles a level over at most 10 levels, so a second pop is
answered within 24 cycles. An insert sifts up at the same rate.

Heap loop timing
----------------

One heap level takes two cycles on port 0 of both banks. In the read cycle the pair's address is presented
and both children are registered at its end. In the compare cycle the sinking entry and both children are
compared, the child is selected, and the next address is chosen between two addresses formed in the cycle
before, while port 0 writes the entry promoted at the level before. This cannot be pipelined, because the
next address depends on the compare. In A0 the path from the child registers through the compare to the
macro address pins had to keep 6 ns of setup slack at ss after routing, because B0 adds a 15-bit equality
and a 4-bit age compare to it from spare cells about 75 um apart, which the design review puts at about
3.8 ns. C0 has the tie-break in its RTL and keeps at least B0's 4 ns on the path.

Port budgets
------------

Every port is registered inside, so no path runs from an input to an output. Budgets are input and output
delays against the mean clock arrival at the registers, minimum 0. Ports are driven by
sky130_fd_sc_hd__buf_2 and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Left inside at 13.333 ns less 0.4 ns uncertainty
   * - ``ret_*``
     - 7.3
     - 5.6
   * - ``cand_*``
     - 6.7
     - 6.2
   * - ``pt_in_*``, ``dst_*``, ``rdesc_*``
     - 6.0
     - 6.9
   * - ``pt_out_*``, ``bmp_*``
     - 5.3
     - 7.6
   * - ``map_*``
     - 4.7
     - 8.2
   * - APB on pclk (20 ns)
     - 8.0
     - 11.6
   * - ``scan_in``, ``scan_out`` and every port in test modes (50 ns)
     - 40% of the period
     - 29.6

Sizing
------

OUTSTANDING was 32 as planned and could be set from 24 to 40 after the first synthesis, to come nearest
the first estimate of 36,000 cells. The first synthesis gave 12,392 cells at 32, so OUTSTANDING is 40, the
end of the range, which gives 13,183 cells (synthesis on the design as committed, recorded in the runs
table). The planned size is corrected to that netlist: about 14,000 cells with about 900 spare cells, with
a ceiling of twice that, 28,000. Nothing is added to reach the first estimate and no function is cut. The
latency tolerance scales with OUTSTANDING as above. The planning estimate below was made before the first
synthesis, which found the units much smaller than estimated.

.. list-table::
   :header-rows: 1

   * - Unit
     - Main contents
     - Estimated cells
   * - Victim heap
     - root, sinking entry, children, three-way compare
     - 1,000
   * - Bitmap scanner
     - beat register, word register, lowest-set-bit search, victim state
     - 1,500
   * - Read issuer
     - 40 x 29-bit tag table, 40-way invalidation compare, lookup multiplexer
     - 4,500
   * - Return assembler
     - beat register, 128-bit CRC-32 step, slot state
     - 4,000
   * - Destination stream
     - skid buffer, output registers, map record queue, group-map FIFO
     - 2,000
   * - Pass-through
     - 2 x 290 flops, two clock gates
     - 600
   * - APB slave, registers, self-test, wrappers
     - handshake, counters, March C- sequencer, multiplexers
     - 2,700
   * - Spares
     - about 2% of instances
     - 700

RTL freeze
----------

The RTL is frozen at commit 9f74df0, the last commit that changed ``rtl/``. The routed layout, the
sign-off runs and the trial of B0 change (a) called for no RTL change: the heap compare keeps 6.31 ns of
setup slack at ss after routing (run route-4), and the testbench reaches 100% of lines and 99.8% of
branches. From here on, an RTL change needs a reason from a report, a review finding or a failing test,
and is recorded with it in the runs table.

C0's RTL was frozen at commit ec643f3, after its first full pass (run c0-trial: routed, the whole sign-off
and 73.2 mW on the workload). Its sign-off counted 13,334 synthesized cells (run c0-13), 151 more than A0's
13,183: B0's two changes, the 13 memory port gates with their trailing-edge registers, and the two register
gates, less the self-test read register's 288 load multiplexers. Release 2.1 changed the RTL once more, for
a finding of a review, at commits bbbcab5 and bab5422: the self-test of the staging banks' read ports and
the trailing-edge registers set by the core reset. Its sign-off counted 13,496 synthesized cells (run
c0-14). Release 2.2 added the 13 gate enable observation registers, for the scan finding of the gate fault
classes (design review, Memory gate enables by fault class), at commit d2758c3, and its sign-off counted
13,603 synthesized cells (run c0-15). Release 2.3 mended five faults that simulation showed (14,035 cells,
run c0-16), release 2.4 the return framing after a reset (run c0-18) and release 2.5 the restart of the
return port at the first unit read after a reset (14,123 cells, run c0-19). The layout takes both by ECO on
release 2.3's.

The frozen netlist places at 295,782 um2 of standard cells, with scan flops, spares, repair buffers and
taps (floorplan check on run route-4). At 45%, that needs 657,293 um2 of placeable area. The macros with
their halos take 2,664,108 um2 and the channels 128,487 um2, so the 45% core is 3,449,888 um2, which is
2,274.8 by 1,516.6 um at 1.5:1. The smallest 1.5:1 core that holds the macros with their channels and
strips is 2,593.94 by 1,729.92 um (floorplan description), which is larger, so the macros set the outline.
The die is 2,614.18 by 1,751.68 um, and utilization is 17.5%.

Floorplan and clock tree
------------------------

The floorplan, its derivation from the synthesized area, the pin plan and the power grid are given in the
floorplan description. The clk pin sits at the centre of the north edge. One tree serves the registers and
the 13 used macro clock pins, balanced with the registers, because the heap loop and the staging reads start
at a macro clock pin. The pclk tree serves only the APB slave. Clock gates (sky130_fd_sc_hd__sdlclkp) sit on
every tag-table entry, on the data of both pass-through stages, and on the return, destination and bitmap
data registers, and from C0 on every used memory port, the self-test read register, the heap's entry
registers, the scanner's word and next-word registers and its read-modify-write words.

Test
----

Eight scan chains are stitched by location after the first global placement and balanced within 5% in
length, spare flops included. The pclk flops form the tail of one chain behind a lockup latch
(sky130_fd_sc_hd__dlxtn on clk), so every chain changes domain at most once, and no chain ends on a
synchronizer's first stage. Scan ports stand in the RTL, with scan_out driven low until the chains are
stitched.

Spare groups hold a NAND2, NOR2, AOI21, MUX2, XOR2, inverter, buffer and two sky130_fd_sc_hd__sdfrtp_1
flops, about 2% of all instances. The buffer is a buf_4, so that a metal-only change can drive a long
branch; the other gates are single-strength. The groups are placed after global placement, and the spare flops
are on clock leaves and in the chains from A0 on. In A0 and B0 the placement also kept at least 16
complete groups within 75 um of the heap's sibling compare and 2 within 150 um of the status register, for
B0's changes, and covered samples of every row greedily at a reach of 140 um, which came to 99 groups
(3.45%). C0 has those changes in its RTL, so its groups are the least cover of every row. Candidate sites
are windows of about 60 um on every 20th row, and the solver (``flow/scripts/least_spare_cover.py``, an
integer program) picks the fewest sites that leave no point of any row farther than 148.5 um from a group's
centre. Every row point counts, so the cells that the clock tree and repair add later are reached as well,
and the solver must prove its answer optimal or the placement stops. The groups are fixed once placed.
Groups of four rows fill the 30 um edge strips, and the channel rows are back when the groups are placed.

B0
--

B0's build (the patches, the ECO scripts, the base-layer XOR and its sign-off configuration) stays at
release 1.2's commit 3264c55, and C0 carries both changes in its RTL. B0 carries two changes. Each is an
RTL patch applied to a copy of the frozen RTL and a script on the A0
routed database that rewires spares only. Nothing is added, moved or resized, the layers through li1 and
licon stay unchanged, and the clock tree is frozen. What each change shows at the ports and registers is
given in the interface description (Candidate insert, Registers).

Change (a) is in the sibling compare of the heap. A0 promotes the right child only when its valid count is
smaller than the left child's, so a tie goes left. B0 also promotes the right child when the counts are
equal and its age field is larger. When counts and ages are both equal the left child is promoted, as in
A0. The compares of the sinking entry against the children and of an inserted entry against its parent
still use the count alone, so the heap holds no age order beyond one sibling pair. The cost of the change
on the loop is given under Heap loop timing.

Change (b) adds STATUS[9], EMPTY_POP, a write-one-to-clear bit. The heap starts a pop when the scanner's
``pop_request`` is high, no pop is being handed out (``pop_valid`` low) and the count is not zero. B0
records the same request when the count is zero:

    empty_pop = pop_request & !pop_valid & (heap_count == 0)

``pop_request`` already carries the hold of the self-test, and the heap sequencer is always idle at a count
of zero, so these three terms are the whole condition of the heap's own pop start. The term
``!pop_valid`` keeps the cycle after the pop of the last entry from setting the bit, because the scanner's
request is still high then although it has just been served. The event sets the flop
``u_registers.empty_pop_seen`` at the next rising edge of ``clk``, and a write of STATUS with bit 9 at 1
clears it, with the set winning over a clear in the same cycle, as for the other sticky bits. The flop is
on the core reset.

Change (b) takes 14 spare gates, one spare flop and 6 spare buffers (run b0-4). The event is formed
beside the heap and scanner registers that it reads, and the flop stands there too, because the status
register is about 300 um away and no single-strength spare drives that far within the 0.75 ns slew
limit. Each spare gate stands by the gates that it drives, so that the long wires stay on the layout's
own drivers of the registers' nets. The clear comes from the STATUS write decode, and read-data bit 9 is selected by a spare
multiplexer in front of the APB response register, driven through a pair of inverters. Change (a) takes 48
gates and 10 spare buffers from 16 of the 19 groups at the compare and leaves the compare 4.280 ns of
setup slack at ss. In both changes a changed net that would break the slew or load margin on the
estimate gets a free spare buf_4, or a spare MUX2 with its select tied low, in front of the pins that the
change added (``eco/spare_buffers.tcl``). The B0 build then reports every changed net's transition and
load on its estimate and on the routed B0's extracted wires (``eco/b0_estimate_report.tcl``), and the B0
slew check fails when a changed net passes 0.75 ns there. It failed on b0-3, whose idle term read
0.7609 ns, and passes on b0-4, whose worst changed net reads 0.6617 ns.

C0
--

C0 is built from the RTL with both of B0's changes, as the ECO patches give them, so it behaves as B0 at
every port and register and is judged by B0's bench. Pins, clocks, memories, floorplan and budgets are
those of A0.

The memory model charges the same energy for every clock edge, whether the port is selected or not, and
most cycles select no heap, bitmap or group-map bank. So in C0 each used memory port has its own clock gate
in the memory wrapper (``u_port0_gate``, and ``g_port1.u_port1_gate`` on the staging banks' read port).

.. list-table::
   :header-rows: 1

   * - Mode
     - A used port is clocked
   * - ``func``, self-test idle
     - in the cycles in which its enable selects it (csb low at the rising edge), and once more in the
       cycle after the last of them, whose edge latches the port deselected
   * - ``func``, core reset asserted
     - in every cycle, with csb high, and once more after the release
   * - ``func``, self-test running
     - in every cycle, as in A0
   * - ``shift`` and ``capture`` (test_mode high)
     - in every clock pulse, as in A0

The gate's enable is the port's own enable ORed with the self-test's running flag and with a register of
the port's selection in the cycle before, and its test enable is test_mode. The trailing edge keeps a port
from waiting selected with its clock stopped, which the memory was not characterized for. The core reset
sets that register rather than clearing it, because a reset that lands just after a selecting edge would
otherwise stop the clock with the port still selected. The port is then clocked deselected through the
reset, and the first edge after the release clears the register. A clock edge
that the gate removes finds csb high in A0 as well, so the memory contents and the read data that the logic
uses are the same. Read data that A0's model turns unknown after an unselected edge keeps its value while
the port has no edge. The unused read ports of the heap, bitmap and group-map banks stay without a clock.

Each gate's enable is also sampled in every cycle by a register of its own (``port0_gate_observed``, and
``g_port1.port1_gate_observed`` on the staging banks), reset low by the core reset. It loads nothing in
the function and is there for test alone. In capture, test_mode holds every gate open, and in the
self-test the running flag does, so a port enable whose branch into the gate's OR is stuck at 0 would
drop the first edge of every access in mission mode and pass both tests. The register puts the OR on a
scan chain, so that capture sees that fault. The 13 registers carry a keep attribute, because synthesis
and the floorplan's clean-up remove unloaded registers. The own observation check finds each of them in
a chain of the final netlist, fed from the same cell as its gate's enable pin. A fault on the wire from
that cell to the gate's pin, beyond the register, is seen by the self-test where it stops the clock, and
costs power alone where it holds the clock open.

From C0 the self-test also tests read port 1 of the four staging banks, from which the destination stream
reads every group. Port 1 has its own decoder, sense path and output latch, which scan can't reach. In
each self-test read cycle the staging wrapper selects port 1 at the test address as well, so both ports
read the same word in the same cycle, and port 1 is never selected in a write cycle. Every word that
March C- reads is all zeros or all ones, so the port-1 word is reduced to an all-zeros and an all-ones bit
in the wrapper. The two bits are registered with the port-0 word in the capture cycle and checked against
the background one cycle later, and a wrong port-1 word sets the bank's fail bit (4 + bank), as a wrong
port-0 word does. We compare against the background and not against port 0, because port 1's outputs lie
on the macro's far edge from port 0's (the banks are turned so that they face east and west), and a
word compare would take 32 wires a bank across or around the macro in half a cycle. The reductions sit
at port 1's pins, and 8 wires reach the self-test. An address fault on port 1 is found as on port 0: in
the ascending elements the words below the read address hold the other background, and in the
descending ones the words above it. The self-test takes port 1 over through the wrapper's multiplexer
while it runs. A start is accepted only when the engine is idle, so the destination stream has no staging
read in flight then, and the multiplexer gives the self-test the port in any case. Cycle count, registers
and the outcome on fault-free memories are those of A0. Port 1 is tested only while port 0 reads the same
word, never while port 0 writes another, which is the mission's pattern, and the unused read ports of the
heap, bitmap and group-map banks are not tested.

Two register groups that load only now and then get a clock gate of their own, with scan_en as the test
enable: the self-test's 288-bit read register, which loads in the capture cycle of a self-test read, and
the heap's entry registers (root, sinking entry, both children, parent and pop entry), which load only in a
cycle that starts a pop or an insert or while the heap is busy.

Verification
------------

The reference model and the self-checking testbench are written from this specification by an engineer
other than the RTL's author. The runs and what they cover are listed in the design review table and the
testbench. The workload run prints ``FIGURE cycles_per_unit`` (steady-state cycles between destination
units) and ``FIGURE victim_cycles`` (the longest time from the last beat of a bitmap to the next bitmap
fetch), and fails by itself above 260 or 24.

Two mutants of the destination stream survive the testbench, and we keep them as equivalent rather than
write a test for them. Both change the record queue only where a record is pushed while the spare record
register is full. The first clears ``spare_valid`` when the map port takes a record, even with a new
record arriving (``spare_valid && record_push`` tied low). The second writes ``spare_data`` on a take
when the spare is empty, where the design writes it when the spare is full. From reset, with ``scan_en``
low, the queue keeps two invariants:

- ``spare_valid`` implies ``map_valid``, because the spare fills only while the map port holds a record
  that is not taken.
- ``spare_valid`` and ``record_push`` are never high together. A failed unit's record waits for
  ``record_room``, and a copied unit's last beat enters the output register only with ``record_room``,
  after which no other record can be pushed until that beat leaves.

With both invariants the first mutant computes the same next ``spare_valid`` in every cycle, and the
second writes ``spare_data`` only while ``spare_valid`` is low, when nothing reads it. So neither changes
what the ports show.

``make mutant-proof`` proves the two invariants by k-induction from reset, with every input of the
destination stream free but ``scan_en``. Induction needs the order of the beats as well: from the output
register through the three buffer entries and the read in flight to the fetch counter, each beat number is
one more than the one before, and a beat other than beat 0 has the pad flag of the beat before it. These
are proved alongside. The proof also runs on both mutants, and it fails within three cycles when
``record_room`` is tied high, which lets a third record overwrite a full spare. The gated registers are
modelled as registers on ``clk`` with the gate's enable, because the model checker has one global clock.
The equivalence checker was tried first, on each mutant against the design from reset, and reported a
difference from a state that no run reaches, so it does not decide these two.
