Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Every finding below was shown with a failing case and led to a change in the specification. Rows R1 to R13
come from the first review of the plan, and rows S1 to S6 from a second reading of it. Rows P1 and P2 are
changes to the plan that the first floorplan trials forced, each shown by its failing case. The last column
names the testbench run (``+test=NAME``) or the flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a tag held until the drop check after beat 255, and the first beat 8,300 cycles after the
       descriptor, a tag is busy about 8,558 cycles, so 32 tags give one unit per 267 cycles.
     - high
     - The tag is freed at the unit's first beat, and its location and stale bit move into the slot. The
       latency tolerance is 260 x OUTSTANDING - 2 cycles.
     - ``workload`` at a decoder latency four cycles inside the tolerance, ``tolerance`` at exactly it
   * - R2
     - A self-test started while busy overwrites the memories, so a half-drained unit goes out as zeros
       and pops return block 0.
     - high
     - A start is accepted only when the engine is idle and is otherwise refused with a status bit. The
       heap count, bitmap state and group map are cleared at the end of the test.
     - ``self_test``
   * - R3
     - A core reset alone clears the tag table while 32 reads are out, and a late return lands on a tag
       that was given out again.
     - high
     - After the core reset every return on an unallocated tag is accepted, dropped and counted, and no
       fold starts until firmware sets FOLD_ENABLE after the controller's flush.
     - ``core_reset``
   * - R4
     - An invalidation for a unit waiting for a tag, or arriving in the cycle of the tag write, matches
       nothing and the unit is written out.
     - medium
     - Every holder of a unit is searched, including a tag entry written in the same cycle.
     - ``invalidation``
   * - R5
     - In test modes a pclk-to-clk chain step and capture paths from the APB holding registers miss hold,
       because the clk tree is much later than the pclk tree.
     - medium
     - The pclk flops form the tail of one chain behind a lockup latch, capture pulses one clock at a time,
       and the flow leaves scan_en free so that hold repair sees shift paths.
     - Sign-off slack in shift and capture at the fast corner on the routed layout: hold +0.129 ns in
       both (run route-4)
   * - R6
     - Each victim costs a bitmap fetch and a 512-cycle load, so 20-unit victims with a slow fetch run at
       about 427 cycles per unit.
     - medium
     - The victim after next is popped and fetched as soon as the next bitmap has loaded. The smallest
       victim for 260 cycles per unit is ceil((B + 536) / 260).
     - ``small_victims`` with victims of 1, 2, 20 and 2,000 units, ``smallest_victim`` at n_min
   * - R7
     - Gating a whole pass-through stage by valid leaves valid stuck high after a burst, and a core reset
       would drop beats on a bus that has no ready.
     - medium
     - Valid flops run on the free clock, data, strobes and last are gated by each stage's incoming valid,
       and the pass-through has no reset.
     - ``passthrough`` and ``core_reset``
   * - R8
     - The B0 tie-break adds about 3.8 ns to the sibling compare, more than a 4 ns placement margin leaves
       after skew, extraction and OCV.
     - high
     - A0 keeps 6 ns of routed setup slack at ss on the compare, at least 16 spare groups lie within 75 um
       of it, and change (a) is tried on the first routed A0.
     - Routed slack of the compare path, 6.313 ns at ss (clock report, run route-8; 6.332 ns on route-7,
       6.310 ns on route-4), and the trial of change (a) on the routed A0, 4.333 ns left with 52 spare gates and
       6 spare buffers on route-8
       (``make b0-trial``; 4.318 ns with 48 spare gates and 10 spare buffers on route-7, 5.067 ns in runs
       b0-trial-1 and b0-trial-2)
   * - R9
     - At 45% and 1.5:1 the south pocket can come out narrower than the group map with its halos.
     - medium
     - Each pocket is at least 480 um wide, and the central band takes the rest.
     - Outline script and the floorplan check of pocket width
   * - R10
     - No orientation faces all used pins of a dual-port bank to the logic, so about 210 wires per half
       crossed a macro.
     - medium
     - Heap banks use port 0 alone, so only the staging banks use both ports, and every used face looks at
       rows or a channel of 40 um or more.
     - Pin-face script and the floorplan check, global-route congestion map
   * - R11
     - With its port 0 edge facing south, the group map leaves a slot of 36 to 116 um through which about
       490 nets must pass.
     - high
     - The group map is turned R90 against staging bank 2, and the map-update record is assembled in the
       band.
     - Floorplan check of the nets crossing into the south pocket, global-route congestion map
   * - R12
     - A short control face of every heap and staging bank looks at the die edge, and its address pins,
       with a 0.04 ns slew limit, sit 78 to 107 um of route from the nearest row.
     - high
     - Row strips lie between each macro row and the die edge, the address and mask pins are listed as
       macro pins held to the SDC's limit, and wmask is tied high.
     - Early sign-off on the placed DEF, slew report at ss on the macro address pins
   * - R13
     - The smallest outline that holds the macros has 0.70 to 0.76 mm2 of placeable area, so a small
       design starts near 30% and a large one overfills the pockets.
     - medium
     - The core is the larger of the 45% outline and the smallest macro-holding outline, and a shortfall
       is reported with its cause, never filled.
     - Outline script on the first synthesized area, utilization in the floorplan check
   * - S1
     - A valid unit that fails CRC or decode was dropped like a stale one, with no record, so firmware
       could erase the only copy of it.
     - high
     - A failed unit gets a map-update record with the failed flag and its old location, and the block must
       not be erased until that unit is recovered.
     - ``invalidation`` (CRC and decode failures)
   * - S2
     - The group map had no fill count, so the pointer wrapped after 256 groups and reused a programmed
       wordline.
     - high
     - The group map is a FIFO with a count in GROUP_MAP_COUNT. No group starts while it is empty, and a
       push when it is full is refused with pslverr.
     - ``group_map`` and ``registers``
   * - S3
     - Invalidations shared the bitmap port, so they waited behind a prefetched bitmap beat for up to
       3.5 ms while a stale unit was written out.
     - high
     - Invalidations have their own port (``bmp_inv_*``), and the controller applies them to beats it has
       not yet delivered.
     - ``invalidation`` (invalidation while beats wait)
   * - S4
     - A bitmap fetched before a self-test or core reset could load into the bank meant for the next
       victim.
     - high
     - The idle condition includes fetches and loads, every beat carries its block and beat number, and a
       beat that matches no outstanding fetch is dropped and flagged.
     - ``self_test`` (fetch outstanding), ``core_reset`` (late beats)
   * - S5
     - Nothing closed a part-filled wordline group when folding ended, and the self-test could clear the
       group map in the middle of one.
     - medium
     - When the engine drains with a group open, padding units complete it, and an open group keeps the
       engine busy.
     - ``group_map``
   * - S6
     - A fold-start write caught by a core reset ran after it, before the old reads were flushed, and a late
       return was written under a new unit's record.
     - high
     - A request already pending when the core leaves reset is completed with pslverr and not executed.
     - ``core_reset``
   * - P1
     - Plan change. With the plan's 480 um pocket, the group map leaves a 60 um column of rows beside it as
       the south pocket's only passage, and 742 nets against 273 usable tracks overflowed global routing on
       10.4% of the die.
     - high
     - The outline script widens the column beside the group map to 250 um, which gives a die of 2,534 by
       1,700 um and 0.7% overflow on the first netlist. The trials are in the floorplan description.
     - Floorplan check of the nets crossing into the south pocket, global-route congestion map
   * - P2
     - Plan change. Fencing the tag table into the band caught its registers but not its lookup
       multiplexer, so every entry bit crossed into the south pocket and overflow rose to 2.5%.
     - medium
     - The tag table is not fenced. The registers and the self-test stay fenced into the band.
     - Floorplan check of the south pocket, global-route congestion map

Outline at RTL freeze
---------------------

Packing the nine macros into the 45% outline of the frozen netlist was read against the requirements and
the built floorplan's densities, by arithmetic, before the first trial. Rows O1 to O5 are its findings,
with the runs that covered them. The packing was then tried in sixteen placements (runs grid-1 to grid-7
in the floorplan description) and not adopted, so the block keeps the rows floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Three staging banks in the south row leave openings of at most 126 um for 388 south pins and about
       524 nets.
     - high
     - The south row holds two staging banks and the group map, with one 320 um mouth for the south pins.
     - grid_plan.tcl; global route of grid-2 and grid-4a: no congestion in the mouth's lower half
   * - O2
     - Every north-south cut carries the 290 pass-through bits, and the middle cut also memory, scanner and
       self-test nets, about 750 on 757 to 800 tracks, 288 of them read-back to one comparator.
     - high
     - Count first, and compare the read data inside each wrapper only if the cut is over. The middle cut
       carried 749 nets on grid-1, and the self-test gave about 30 of the 133 to 275 wires across the
       middle row, so the RTL was not changed.
     - Cut counts (unit_nets.py) and placed crossings of grid-1, grid-2 and grid-4a
   * - O3
     - The cut through the middle macro row carries about 472 nets on about 715 met2 and met4 tracks.
     - medium
     - Counted with O2. The hot spots were at the ends of the row gaps, where the bands meet them, at 2.4%
       to 3.6% of the die in every variant, which is why the packing was dropped.
     - Congestion maps of grid-1 and grid-4a (runs/)
   * - O4
     - Two rows of turned banks leave 211 um of a row for strips, two channels and halos, against 220 um.
     - medium
     - Three rows of macros; the grid's gaps come from its shares of each row.
     - Floorplan description, Packing into the 45% outline: without edge strips the north row fits with
       11 um to spare, but its three channels would carry about 980 nets on about 375 tracks (counted,
       not built)
   * - O5
     - Fed only at the strap ends, 88.4 mW over 2,275 um met5 straps drops 20 mV with 14 pairs and 35 mV
       with 8, against 48 mV.
     - medium
     - The grid's straps run the die width at 82.8 um (18 pairs). On the rows floorplan the sign-off's drop
       analysis is fed at both ends of every met5 strap (signoff/power_sources.toml).
     - Static IR drop in the whole sign-off of route-5 and route-7

A second reviewer, who had no part in the grid packing and got only the requirements and the floorplan
description's section on it, tried to break it by arithmetic after the trials had run, without reading
them. Rows G1 to G7 are its findings. Since the packing was not adopted, none of them led to a change,
and the last column gives the trial that showed the same fault or the reason it did not matter.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix proposed
     - Covered by
   * - G1
     - Staging banks 2 and 3 are read on port 1, whose 66 data and address nets face the heap band, so
       the middle row's crossing is 488 to 566 nets on about 623 met2 and met4 tracks after the straps,
       0.79 to 0.91 a track, not 0.65.
     - high
     - Count the port 1 faces; make gaps C and D routing channels with no rows and no inner met4 straps.
     - Congestion at both ends of gaps C and D in every grid trial (grid-1, grid-4a)
   * - G2
     - 502 north pins at 0.46 um take 230.5 um, more than gaps A and B (225.9 um), and gap B's 266 pins
       meet about 293 tracks, 113% at the router's adjustment.
     - high
     - Three pins every 0.92 um inside the gaps, share A and B by pin count, clk over a gap.
     - grid-4b (APB pins over gap A: 7.4% of the die over capacity against 2.5%)
   * - G3
     - The cut at mid-die carries 749 nets against about 633 usable horizontal tracks (met3 in the bands
       past the strap vias, and met5 less its straps), 118%.
     - high
     - Map pins over gap A above the mouth, met5 kept for the pass-through.
     - grid-1 placement (749 nets counted)
   * - G4
     - 388 south pins at 0.92 um span 356 um against the 320 um mouth, and the south strip (35.68 um after
       the row snap) carries 88 nets west of the mouth on about 44 tracks.
     - medium
     - South pins at 0.69 um; a south strip of about 70 um.
     - Not tried; the grid's hot spots lay at the gap ends, not in the south strip
   * - G5
     - The pass-through pins take every met3 track of the bands, half of them on tracks that the first
       met4 strap's vias block 13.57 um inside the core.
     - low
     - Keep the first met4 straps 40 um from the west and east edges.
     - Not tried
   * - G6
     - Tied port 1 pins of four macros face the core edge with only the 10 um die margin to route in.
     - low
     - Route the ties in the margin and add those faces to the floorplan check.
     - Not tried; global routing of the trials showed no congestion at those faces
   * - G7
     - About 80 evenly spaced spare groups leave only 2 or 3 near the sibling compare for B0 change (a).
     - low
     - Place 4 to 6 groups by the compare.
     - spares.tcl places 16 groups within 75 um of the compare on every floorplan (grid trials: 16 or 17),
       and on route-7 a group within 30 um of each of the 38 registers that the tie-break reads (19
       groups in all, the spare check and ``make b0`` on route-7)

Smallest outline of the two macro rows
--------------------------------------

A reviewer who had no part in the floorplan got only the requirements and the derivation in the floorplan
description (section "Smallest outline of the two macro rows"), as it stood before the trims trim-b to
trim-d, and worked its figures through. Rows A1 to A7 are the faults shown. The checks that held included
the row width of 1,846.2 um plus the pocket, that the height never sets the die, the cost of about 3,450 um2
of die for each um of pocket, and the least mouths of 329 and 230 um.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - trim-255's two edges over capacity lay at the register fence and at heap bank 1's face, not in the
       mouth, so they do not show that the pocket cannot shrink. Columns between 255 and 270 um were not
       tried, and trim-249 was dropped on the check alone.
     - high
     - Read the overflow of the trims and repair its causes before concluding.
     - trim-b to trim-d: the faces moved off the router's cells, and the last route went from 7 to 4 to
       291 edges; trim-249 was not routed, since it fails the check
   * - A2
     - The strips (30 um) and channels (60 um) stand 10 and 20 um above the floorplan check's minimum,
       and a south channel carries about 107 nets, 41 um at the mouth check's share. That is up to 4.5%
       of the die with no count behind it.
     - high
     - Count the channels' nets and try narrower channels.
     - trim-b to trim-d (50 and 52 um channels); the strips were not tried, because the west strip holds
       staging bank 0's port 1 face and the pass-through's port buffers, which were not counted
   * - A3
     - The die figures did not follow from the width formula: the die margins and the row snap were not
       stated, and the die's aspect is 1.49, not 1.5.
     - medium
     - State the margins (10.12 and 10.88 um) and the snap to rows of 2.72 um.
     - Floorplan description, "Width and height"; the aspect stays inside 1.48 to 1.52
   * - A4
     - The 80% share was given as the share at which route-8 routed, but route-8 routed at 75%, and the
       crossing count moves with the placement (824 to 859 nets on the rows trials).
     - medium
     - Quote 80% as the check's limit and route-8's 75% as measured.
     - Floorplan description, "The pocket that holds the group map"; trial table
   * - A5
     - The north pocket's count of about 600 nets left out the heap banks' data faces, about 144 nets,
       which the section itself puts in the mouth.
     - medium
     - Count them: about 750 nets and a 287 um mouth.
     - cmp-1 measured 819 nets
   * - A6
     - Small slips: 747.8 - 726.5 is 21.3 um, and the limit of 912 rounds the track count down.
     - low
     - Corrected in the text.
     - Floorplan description
   * - A7
     - The section did not say that the 45% outline is out of reach in this family: a core of about
       2,275 um leaves the group map's pocket a mouth of about 30 um against 858 nets.
     - low
     - Say so, and keep the die-area goal listed as missed.
     - Floorplan description, "Width and height"; the die-area row of the pending list

Revision C0
-----------

Before the first C0 run, a reviewer who had no part in C0 got the requirements and C0's plan (B0's
changes in the RTL, a clock gate on every used memory port, register gating where the power breakdown
shows it, spares by least cover, memory derates by corner) and tried to break it in mission mode,
self-test, shift and capture, core reset and the pclk crossing. Rows C1 to C15 are its cases, each with
what C0 does about it and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - C1
     - A gate enable taken from a functional enable that disagrees with the macro's csb drops an access
       edge, and the held read data hides it where A0's model showed an unknown.
     - high
     - The gate takes the same port enable that forms csb, ORed with the self-test flag, so a selected
       cycle always has its edge.
     - ``make memory-clock-benches`` (mission: edges equal to selected and trailing cycles on all 13
       pins; mutant ``read_on_write_enable`` caught)
   * - C2
     - The gate's latch closes at its own clock pin, ahead of the macro pin by the gate's delay, so an
       enable from the heap compare or from an input port has less time than the address.
     - high
     - The gate's setup check is timed by the sign-off at every corner like any other path.
     - Sign-off slack of c0-13, every mode and corner
   * - C3
     - The tree may balance the gate's input, leaving the macro pin late by the gate's delay, and the
       balancing script mends only early pins.
     - high
     - The clock report lists every macro clock pin against the registers' mean at both corners.
     - Clock report of c0-13 at both corners (memory pins -0.224 to +0.122 ns from the registers' mean at
       ss, extracted); sign-off setup of c0-13
   * - C4
     - At ff a gate clocked after the register that launches its enable may take the next cycle's
       enable.
     - high
     - The gate's hold check is timed by the sign-off, with the flow's 0.15 ns hold margin.
     - Sign-off hold of c0-13 at every corner
   * - C5
     - A self-test flag that rises after the first March access or falls before the last drops an edge.
     - high
     - The flag is the self-test's running register, which also selects the test port, so every test
       access has it.
     - ``make memory-clock-benches`` (self_test: every pin clocked in every test cycle; mutants
       ``no_test_flag`` and ``test_selects_only`` caught), ``+test=self_test``
   * - C6
     - In test mode the gates are forced open and in self-test the flag forces them open, so a stuck
       gate enable escapes both, and the staging read port is never self-tested.
     - high
     - The staging read port is self-tested from release 2.1 (rows D1 to D3). The gate enables are
       split by fault class under "Memory gate enables by fault class" below. From release 2.2 each
       gate's enable is sampled by an observation register in a scan chain, so the port enable's branch
       into the gate's OR stuck at 0, which fails the function in mission mode and passes the self-test,
       is captured by scan (rows E1 to E10). Every stuck-at class of the table is now seen by mission
       mode and by the self-test or scan capture, or costs power alone. No ATPG was run.
     - ``make gate-fault-classes`` (45 rows, with the observation column);
       ``make gate-fault-observation-negative``; ``make observation-check`` and ``make gate-capture`` on
       c0-15; ``make port1-self-test-bench`` (with its negative target)
   * - C7
     - A register gate built from a workload breakdown can miss a rare load (a self-test clear, a
       sticky bit's set or clear).
     - medium
     - Only the self-test read register and the heap's entry registers are gated, each on a condition
       that contains every load of the RTL. Status, counters and handshake flops are not gated.
     - The bench (14 runs, ``self_test``, ``heap``, ``empty_pop``, ``registers``); sign-off equivalence
       of the final netlist with the RTL
   * - C8
     - Nothing shows C0 equal to B0, and B0's bench cannot see the gates.
     - medium
     - C0 runs B0's bench, and the memory clock benches count edges, which fails on a gate stuck open
       (mutant ``ungated``) as well as on a dropped edge. No formal proof of C0 against B0 was run.
     - ``make memory-clock-benches``, ``make memory-clock-benches-negative``
   * - C9
     - Scan insertion could tie the memory gates' test enable to scan_en, which capture mode would show.
     - medium
     - Scan is swapped and stitched by the project's scripts, which touch no gate.
     - ``make memory-clock-benches`` (scan: every pin clocked on every capture pulse, on the RTL)
   * - C10
     - A fast-corner factor on the memories' check arcs scales the hold requirement down.
     - medium
     - The memories' hold times are negative (-0.056 ns), so a factor under 1 tightens them. Up to
       release 2.0 the checks took 0.38. From release 2.1 they take the sign-off's 1.10, and the memory
       clock pins carry 0.045 ns of extra hold uncertainty, which keeps every memory hold requirement at
       least as tight as 0.38 did.
     - ``make memory-derate`` (fails on 0.085 ns of pin uncertainty); sign-off sdc and hold
   * - C11
     - The saving rests on a model that charges an unselected edge like an access.
     - medium
     - Stated in the README and the integration notes: the figure is the model's.
     - Power breakdown of route-8 and c0-13 (integration notes, Power)
   * - C12
     - A least cover at placement misses cells added later, and a spare flop on a gated leaf would not
       capture every cycle.
     - medium
     - The spare check runs on the final layout, over every logic cell.
     - ``make spare-check`` on c0-13 (every logic cell within 150 um)
   * - C13
     - A core reset at a clock edge can give a runt memory clock, and the four-state simulation can show
       an unknown gated clock.
     - low
     - The trailing-edge registers take the core reset, so no gate enable is unknown after reset.
     - ``make memory-clock-benches`` (reset, four states); ``make reset-sim`` on the final netlist
   * - C14
     - With the gate closing right after an access, a port waits selected with its clock stopped for
       thousands of cycles.
     - low
     - Each gate stays open one cycle more, whose edge latches the port deselected.
     - ``make memory-clock-benches`` (mission; mutant ``no_trailing_edge`` caught)
   * - C15
     - Gated result registers could let an APB poll see DONE ahead of the last FAIL bit.
     - low
     - No self-test result or handshake register is gated.
     - Sign-off crossings of c0-13; ``+test=self_test``

Self-test of the staging read ports
-----------------------------------

Release 2.1 lets the self-test read port 1 of the staging banks. Before its first layout run, a fresh
reviewer got the requirements whole, with their Style and Tools paragraphs and the project's rules, and the
change (port 1 selected by the self-test at the test address in
every read cycle, its word compared with port 0's in the wrapper, one mismatch bit a bank registered with
the word) and tried to break it in self-test, mission mode, shift and capture, and core reset. It ran the
bench, the memory clock benches, synthesis and probe simulations with forced faults. Rows D1 to D7 are its
cases. D1 and D4 changed the RTL before the first layout run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - D1
     - Port 1's outputs lie on the macro's far edge from port 0's, so a word compare needs 32 wires a
       bank across or around a 416 um macro, through channels sized without them, in half a cycle.
     - high
     - The wrapper reduces the port-1 word to an all-zeros and an all-ones bit beside port 1's pins,
       and the self-test checks them against the background. March C- reads only solid words, so the
       coverage is the same, and 8 wires reach the self-test.
     - ``make port1-self-test-bench``; sign-off routing and slack of c0-14
   * - D2
     - No test injects a memory fault, so the locked bench passes with the port-1 check removed, its
       bits reordered or port 1 left unselected.
     - medium
     - An own bench forces stuck bits on port 1 and on port 0 of every staging bank and checks FAIL
       exactly, in four and two states, with those mutants as negative checks.
     - ``make port1-self-test-bench``, ``make port1-self-test-bench-negative``
   * - D3
     - A port 1 that is never read gives unknown fail bits in four states, which the benches' two-state
       APB reads turn into 0.
     - medium
     - The own benches fail on any unknown APB read bit.
     - ``make port1-self-test-bench`` and ``make memory-clock-benches`` (four states)
   * - D4
     - A core reset that lands just after a selecting edge clears the trailing registers, so the port
       waits selected with its clock stopped until the next access.
     - low
     - The core reset sets the trailing registers, so every used port is clocked deselected through the
       reset and stops one edge after the release.
     - ``make memory-clock-benches`` (reset and mission, four and two states)
   * - D5
     - The documents still describe a self-test of port 0 alone.
     - low
     - Specification (C0), interface (Self-test) and row C6 describe the port-1 test.
     - Documents
   * - D6
     - Port 1 is tested only while port 0 reads the same word, never while port 0 writes another word,
       which is the mission's pattern.
     - low
     - Accepted and stated in the specification. A read of port 1 in the write cycles of the March
       elements would cover it, and is not made.
     - none
   * - D7
     - The port-1 reductions switch on every mission staging read, although only the self-test uses
       them.
     - low
     - Accepted. They are two 32-input trees a bank, and their power is in the workload figure.
     - Sign-off power of c0-14


Memory gate enables by fault class
----------------------------------

Row C6 is split here by fault class. Each memory port gate has these nets in question: the gate's enable
pin, the port enable that also forms csb through the self-test multiplexer, the port enable's branch into
the gate's OR alone, the trailing-edge register and the self-test flag's branch into the OR. From release
2.2 the OR's output also feeds the gate's observation register, which is a scan flop in a chain, so the
enable pin in the table is the wire from the OR beyond that register.

``make gate-fault-classes`` forces each net in a copy of the RTL on five ports (heap, bitmap, staging write
and read, group map) and runs six of the locked bench's tests and an own self-test bench for each fault. It
compares the table with ``tb/gate_faults_expected.tsv``, 45 rows, and fails where a force moves a net
beside the forced one. The scan column is the bench's count of workload edges at which the observation
register takes another value than the fault-free enable: a count above zero means that a capture in one of
those states shifts out a wrong bit. That the registers sit in chains of the final netlist, fed from the
same cell as their gate's pin, is shown by ``make observation-check`` and ``make scan-shift`` on c0-15, and
``make gate-capture`` shows a capture of the final netlist, loaded and unloaded through the chains, that
sees each gate's port enable pin held at 0 (row E3). No ATPG was run. The results are the same on all
five ports.

.. list-table::
   :header-rows: 1

   * - Net
     - Stuck at
     - Mission (bench)
     - Self-test (bench)
     - Scan capture (bench, observation register)
     - Escapes, and its cost
   * - Gate enable pin, beyond the observation register
     - 0
     - fails
     - fails (the port gets no edge)
     - not seen
     - no
   * - Gate enable pin, beyond the observation register
     - 1
     - passes
     - passes
     - not seen
     - yes, power alone (the port is clocked every cycle)
   * - Port enable, wrapper input
     - 0
     - fails
     - passes (the multiplexer bypasses it)
     - seen
     - no
   * - Port enable, wrapper input
     - 1
     - passes (extra reads)
     - passes
     - seen
     - no
   * - Port enable, branch into the OR alone
     - 0
     - fails (the first access of each burst has no edge)
     - passes (the self-test flag opens the gate)
     - seen, also in a capture of the final netlist (``make gate-capture``)
     - no, scan capture sees it (before release 2.2, a function failure that only mission mode showed)
   * - Port enable, branch into the OR alone
     - 1
     - passes
     - passes
     - seen
     - no
   * - Trailing-edge register
     - 0
     - passes
     - passes
     - seen
     - no
   * - Trailing-edge register
     - 1
     - passes
     - passes
     - seen
     - no
   * - Self-test flag, branch into the OR alone (reasoning)
     - 0
     - passes (the flag is low in mission mode)
     - fails (the mutant ``no_test_flag`` of ``make memory-clock-benches`` drops test edges)
     - not seen in these states (the flag is low in the workload)
     - no
   * - Self-test flag, branch into the OR alone (reasoning)
     - 1
     - passes
     - passes
     - seen where the port is idle, as the trailing register stuck at 1 is
     - no

The last two rows are reasoning and were not forced. The only class left that neither test sees is the
gate pin held at 1 beyond the observation register, which costs power alone and gets no logic.

The classes are nets of the RTL, and synthesis does not keep them one for one. In c0-15 the staging banks'
port-0 enables share a gate with the self-test flag, so a fault there also reaches the self-test. The
group map's port enable reaches two pins of its OR, and both are captured. Heap bank 0's also reaches a
pin merged with the self-test flag, which no state with the flag low can test, since the other pin then
holds the OR at 1. A stuck-at-0 there changes nothing in mission mode. A slow
transition on the branch into the OR still escapes every test, because capture runs at the shift clock
and the self-test holds the gates open. The specification asks for no at-speed test, and the class is
listed as open.

Gate enable observation registers
---------------------------------

Release 2.2 adds the 13 observation registers. While the first layout of the change ran, a fresh reviewer
got the requirements whole, with their Style and Tools paragraphs and the project's rules, and the change,
and tried to break it in mission mode, self-test, shift and capture, core reset, power, timing,
equivalence and the mutation check. It ran equivalence on the synthesized netlist (also with one register's
input tied low, which passed), a timing run on c0-14's layout and a trace of each register's input cone.
Rows E1 to E10 are its cases.

.. list-table::
   :header-rows: 1

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - E1
     - Four memory clock mutants and the gate fault patch match the old text of the gate enables, so
       they no longer apply.
     - medium
     - The edits and the patch were rewritten for the named enable wires.
     - ``make memory-clock-benches-negative`` (10 of 10 caught); ``make gate-fault-classes``
   * - E2
     - Nothing checks the registers in a netlist. Equivalence passes with a register's input tied low,
       and the floorplan's count runs before placement.
     - medium
     - An own check of the final netlist finds the 13 registers, each a scan flop in a chain, fed
       through buffers and inverter pairs from the cell that drives its gate's pin. It fails a copy with
       a register fed from the trailing register, one left out of the chains and one deleted.
     - ``make observation-check`` on c0-15; ``make observation-check-negative``
   * - E3
     - That capture sees the branch fault rests on reasoning. ATPG must set the port enable to 1 and
       the trailing register and the flag to 0 in one capture.
     - medium
     - Every input cone of the registers is scan flops alone (3 to 96 flops), so the states are
       controllable by scan load. A capture test of the final netlist loads, for each of the 13 gates, a
       state found by a search on that cone through the chains, pulses one capture and shifts the
       register out: 1 fault-free, 0 with the OR's port enable pin held at 0, with the gated clock
       pulsing. It fails a copy whose heap bank 0 register samples the trailing register. No ATPG was
       run, and only stuck-at-0 on those pins, from one state each, is shown.
     - ``make gate-capture`` and ``make gate-capture-negative`` on c0-15;
       ``make gate-fault-classes`` (observed_captures)
   * - E4
     - The fault table and row C6 no longer hold as written, and the self-test flag's branch is
       missing.
     - medium
     - The table was rewritten from the bench, with the flag's branch by reasoning, and C6 with it.
     - This section; ``make gate-fault-classes``
   * - E5
     - A slow transition on the branch into the OR escapes every test.
     - low
     - Listed as open. There is no at-speed capture in the specification.
     - none
   * - E6
     - The added pin and endpoint load the gate enable, and repair could buffer the shared net.
     - low
     - Sign-off times the 13 new endpoints and the gates' enable checks in every mode and corner.
     - Sign-off slack of c0-15 (func setup +0.663 ns, hold +0.090 ns)
   * - E7
     - 13 registers clocked every cycle add power near the 75.6 mW limit.
     - low
     - About 0.05 mW by the reviewer's estimate. The workload figure fell to 73.5 mW with the new
       placement.
     - Sign-off power of c0-15; integration notes (Power by group)
   * - E8
     - A mutant of an observation register that the sign-off cannot prove unobservable would survive,
       since no bench reaches it, and the bar has one mutant to spare.
     - low
     - The c0-15 draw holds no such mutant. Its new survivor, the staging bank 0 all-zeros bit stuck at
       1, is killed by the port-1 bench.
     - Sign-off mutants of c0-15; ``make port1-self-test-bench-negative``
   * - E9
     - The registers and their chain links sit by the macros, where the mouth by the group map is
       crowded, and the released figures are out of date.
     - low
     - The floorplan check and the last global route pass, and the documents carry c0-15's figures.
     - ``make floorplan-check`` and the routing check of c0-15
   * - E10
     - The requirements ask that every cell serve the function, and these registers load nothing in it.
     - low
     - They serve the scan test that the requirements ask for, as the scan flops do. The specification
       gives the reason (C0).
     - Specification

Release 2.3
-----------

Release 2.3 mends the scanner, the return assembler, the APB slave and the heap. While its layout was
signed off, a fresh reviewer got the requirements whole, with their Style and Tools paragraphs and the
project's rules, and the change, and tried to break it. It ran a randomized bench of the scanner alone (96
runs over bitmap density, issuer stalls, invalidation and beat rates and repeated victims, with banks whose
read data is valid only in the cycle after a read, seen to fail on three scanner mutants), a bench of the
heap alone against a reference set (8 seeds), and a bench of the APB slave with its synchronizers in which
core resets of 1.5 ns and of 150 ns were swept in 0.5 ns steps across a write. The return assembler was
read, not simulated. Rows F1 and F2 are its cases. Nothing failed in the scanner, the heap or the return
assembler.

.. list-table::
   :header-rows: 1

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - F1
     - The interface table of APB accesses against a core reset let an access end as without the reset
       when its pready rises at the third edge after the fall of ``rst_n``. At that edge 39 of 40 phases
       of the fall end with pslverr, because core_up has shown the reset by then.
     - medium
     - The table gives the first two edges, and the third as either.
     - Interface description, APB3; ``make engine-cases`` (the APB test fails an access that ends without
       pslverr after pready at the fourth edge or later)
   * - F2
     - The same table said that an access ending with pslverr is not executed and ends once the core is
       out of reset. An access whose acknowledge was on its way when ``rst_n`` fell was executed before
       the reset, and its pready with pslverr can rise while ``rst_n`` is still low.
     - low
     - The row says both. The reset clears what such an access wrote.
     - Interface description, APB3; ``make engine-cases`` (CONTROL reads 0 after every swept reset)


Release 2.4
-----------

Release 2.4 mends the return framing after a reset. Once the first mend (framing from any descriptor
taken) was laid out by ECO as run c0-17, a fresh reviewer got the requirements and the change, ran the
RTL with probes of its own in the engine cases bench, ran seven one-line mutants of the mend, and read
the ECO script and layout. Rows G1 to G10 are its cases. The framing now starts at the first unit read
taken, and the layout of that RTL is run c0-18.

.. list-table::
   :header-rows: 1

   * - Row
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - G1
     - The interface still gave the old end of the dropping, stated it twice, left open the beat taken in
       the cycle of the descriptor, and counted every late whole unit in UNKNOWN_TAG_UNITS while a whole
       unit with beat 0 misnumbered is dropped uncounted.
     - medium
     - Decoder return states the rule once, the cycle of the take included. Reset of one domain alone and
       the specification refer to it.
     - Interface description, Decoder return; ``first_unit_framing`` cases ``beat_255_at_read`` and
       ``whole_units_before_fold``
   * - G2
     - Framing from any descriptor made the remains of a cut unit that arrive during the first bitmap
       fetch frame as a unit and lose the fold (4 failed, IDLE never set), which release 2.3 had dropped.
       The first descriptor after a reset is always a bitmap fetch, and returns come only for unit reads.
     - medium
     - Framing starts at the first unit read taken (``kind`` 0).
     - ``first_unit_framing`` cases ``remains_across_fetch``, ``beat_255_at_fetch``,
       ``beats_254_255_at_fetch``, ``remains_while_fetch_waits``, ``remains_while_read_waits``
   * - G3
     - The test passed five plausible wrong mends (descriptor offered, unit reads only, fetches only,
       while FOLD_ENABLE is 1, the taken-beat term removed).
     - medium
     - Eight cases more, and ``make engine-cases-negative`` runs six framing mutants, all caught. Three of
       them differ from the design only when remains arrive after FOLD_ENABLE, which the controller's
       flush rules out, so the test drives such remains on purpose.
     - ``make engine-cases-negative`` (8 runs, 0 missed)
   * - G4
     - CI proved no netlist equal to the RTL, since equiv-place now compares the base and CI stopped
       before the ECO.
     - medium
     - CI runs ``make final`` and ``make equiv-final`` (final netlist against the RTL, scan_en low). Against
       the base RTL the same check is not proved and fails.
     - CI steps ``final`` and ``equiv-final``
   * - G5
     - The ECO script took a missing router report as clean, a net with any wire as routed, its own site
       search as legal, and did not check that other nets kept their wires.
     - medium
     - It stops on a missing report, runs ``check_placement``, checks that the ready port's load is a
       buffer and compares the wire of every other net before and after. Run on its own output it stops
       (framed's D is an OR3). Connectivity of the changed nets beyond a wire is left to the sign-off's
       routing and LVS checks.
     - ``flow/scripts/framing_eco.tcl``; run c0-18
   * - G6
     - "Keeps c0-16's layout" did not hold for the final layout: two long nets ran south and the repair
       of the routed layout reworked buffers elsewhere.
     - medium
     - The AND of the handshake stands among its drivers in the north, so one net runs south. The run
       record gives the final layout's difference from c0-16.
     - Runs c0-17 and c0-18
   * - G7
     - The base check hashes the RTL alone, not the constraints, settings or the base netlist.
     - low
     - Not changed. Built with the ECO left out, the base gives c0-16's final DEF and netlist byte for byte
       (run c0-17), and a change of tools or settings would show in the sign-off's recorded figures.
     - Run c0-17
   * - G8
     - A beat 0 held across a core reset and taken after it, with the rest of its unit never sent, leaves
       the engine mid-unit for good (also on d18f997).
     - low
     - Release 2.5: the first unit read taken after a reset ends a unit that is part way in, whatever
       started it, so such a unit keeps STATUS.IDLE at 0 only until that read.
     - Interface description, Decoder return; ``remains_beat_zero`` cases ``held_0_to_99`` and
       ``held_0_to_254``
   * - G9
     - A whole unit from before the reset on a tag that a new read has taken, with a good CRC, is copied
       (also before the change).
     - note
     - The controller's flush rules it out, as before.
     - Integration notes, Controller rules
   * - G10
     - The ECO script opened with a summary and had a procedure used once, and the RTL comment stated the
       controller's flush as a fact of the block.
     - low
     - Rewritten.
     - ``flow/scripts/framing_eco.tcl``, ``rtl/fold_return_assembler.v``
