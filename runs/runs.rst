Runs
====

Every run that decided something is listed here, failed ones included. Timing is at ss_100C_1v60 with the
flow's constraints (mission clock 13.333 ns, 0.4 ns setup uncertainty) and ideal clocks, with placement
parasitics. For routed runs they are the sign-off command's, worst over the modes func, shift and capture
at the kit's three corners on extracted wires. WNS and TNS are the worst setup slack and its total, hold is
the worst hold slack at the fast corner, and overflow is the global router's total overflow in tracks
against its adjusted capacity. The records below the table give the failing paths or report lines, the
diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1
     - first synthesis, OUTSTANDING = 32
     - synthesis
     - heap compare +4.57
     - n/a
     - n/a
     - n/a
     - n/a
     - 147,290 (12,199 cells)
   * - fp-1 to fp-4
     - column beside the group map 60, 150, 200, 250 um
     - global route
     - n/a
     - n/a
     - n/a
     - 22,421 / 8,953 / 2,858 / 1,625
     - n/a
     - 155,960
   * - place-1
     - first flow run, 250 um column
     - global placement
     - -5.628
     - -1,095
     - +0.326
     - n/a
     - n/a
     - 259,426
   * - synth-2
     - heap compare bounded to 7.333 ns in synthesis
     - synthesis
     - heap compare +8.15
     - n/a
     - n/a
     - n/a
     - n/a
     - 155,568 (12,392 cells)
   * - place-2
     - through detailed placement
     - global route
     - -1.485
     - -27.7
     - +0.048
     - 9,464
     - n/a
     - 290,471
   * - place-3
     - south pins kept under the pocket's column
     - global route
     - -0.945
     - -9.5
     - +0.254
     - 4,677, and 1,193 at the platform's adjustment
     - n/a
     - 300,089
   * - synth-3
     - OUTSTANDING = 40, tag freed at its first beat
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 164,583 (13,183 cells)
   * - place-4
     - group map MXR90, channels 60 um, south strip 45 um
     - global route
     - -1.338
     - -25.7
     - +0.219
     - 62
     - n/a
     - 301,399
   * - route-1
     - clock tree, routing, final layout (commit 757d2b3)
     - GDS, sign-off
     - +0.089
     - 0
     - +0.115
     - 0.12% of routing cells
     - 0
     - n/a
   * - route-2
     - buffers behind far-loaded memory outputs, slew margin 30% (not kept)
     - routing
     - -0.420 (flow)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-3
     - channel rows back after the tree, memory pin buffers, repair on extracted wires (commit 207f859)
     - GDS, whole sign-off
     - +0.440
     - 0
     - +0.123
     - 129
     - 0
     - 299,298
   * - route-4
     - column beside the group map 270 um, tail chain end, spare groups by covering (commit 94c6da9)
     - GDS, whole sign-off
     - +0.454
     - 0
     - +0.129
     - 52
     - 0
     - 292,937
   * - b0-trial-1
     - change (a) rewired from spares on route-3
     - ECO route, timing at ss
     - heap compare +5.334
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - b0-trial-2
     - change (a) rewired from spares on route-4
     - ECO route, timing at ss
     - heap compare +5.067
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - grid-1 to grid-7
     - macros packed three by three into the 45% outline (floorplan description, Trials)
     - global route after placement; grid-1 through the clock tree
     - -0.266 to -2.940 (placed)
     - n/a
     - n/a
     - 1,922 to 32,715; grid-1 3,733 after the tree
     - n/a
     - n/a
   * - route-5
     - channel rows back before the spares, memory pins covered, supply fed at the strap ends
     - whole sign-off
     - +0.544
     - 0
     - +0.125
     - 56
     - 0
     - 287,442
   * - b0-1
     - B0 from route-5, both changes from spares
     - whole sign-off
     - +0.018
     - 0
     - +0.124
     - changed nets only
     - 0
     - 287,442
   * - b0-2
     - B0 with the changed nets kept inside the slew and load limits
     - whole sign-off
     - +0.544
     - 0
     - +0.124
     - changed nets only
     - 0
     - 287,442
   * - r6-a to r6-g
     - overflow trials: south strip, placement density, group map lifted, spares by a cover of every row,
       padding (record below)
     - final layout, A0 only
     - +0.31 to +0.33 (flow)
     - n/a
     - n/a
     - 147 / 17 / 116 / 37 / 13 / 60 / 5
     - n/a
     - n/a
   * - route-6a
     - r6-g's changes with the spare reach at 140 um (commit c54469d)
     - final layout; B0 stopped in change (a)
     - n/a
     - n/a
     - n/a
     - 4
     - n/a
     - n/a
   * - r6-h to r6-t
     - route-6a with other densities, a fence for the sibling compare and its spares, more groups at the
       status register and at change (b)'s sources, inv_2 in every group (record below)
     - final layout; B0 stopped in change (a), change (b) or the ECO route
     - n/a
     - n/a
     - n/a
     - 3 to 172
     - n/a
     - n/a
   * - r7-a to r7-f
     - spares by a cover of every row, buf_4 in the groups, spare buffers in the ECO scripts, the heap
       cluster at the tie-break's registers, on route-5's and route-6a's placement (record below)
     - final layout; B0 stopped in change (a) or the ECO route
     - n/a
     - n/a
     - n/a
     - 3 to 46
     - n/a
     - n/a
   * - route-6
     - route-6a's placement (density 0.45, padding, group map lifted one strap pitch), spares that cover
       every row, the heap cluster at the tie-break's registers, buf_4 in the groups
     - whole sign-off, stopped after electrical failed
     - slack passed
     - 0
     - slack passed
     - 3
     - n/a
     - n/a
   * - route-7
     - route-6 with the repair on extracted wires aiming at 0.72 ns transitions
     - whole sign-off
     - +0.547
     - 0
     - +0.120
     - 3
     - 0
     - 289,749
   * - b0-3
     - B0 from route-7, both changes with spare buffers
     - whole sign-off
     - +0.546
     - 0
     - +0.120
     - changed nets only
     - 0
     - 289,749
   * - r8-a to r8-c
     - pin buffers in two columns, groups at change (b)'s registers, more congestion iterations (record below)
     - final layout and B0 (r8-b); global route (r8-c)
     - n/a
     - n/a
     - n/a
     - 9 / 7 / 129
     - n/a
     - n/a

Records
-------

synth-1: first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

The full RTL at OUTSTANDING = 32 gave 12,199 cells (3,913 flops, 40 clock gates), a third of the planned
36,000. The heap's sibling compare came out as a ripple chain of a221oi cells::

    u_heap.left_child[1]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)   1.018
    _10315_/Y (sky130_fd_sc_hd__a211oi_1) ... 12 more a221oi stages   5.664
    u_heap_bank0.u_macro/addr0[4]                                   10.024 arrival, 2.806 slack

That was at placement (place-1). At synthesis the slack was 4.57 ns, already under the 6 ns that the path
must keep after routing. A hand-written tree comparator was tried and synthesis rebuilt it as a ripple of
maj3 cells (2.59 ns), so it was dropped. The fix that worked was a set_max_delay of 13.333 - 6 ns on the
path in the flow's constraints, which makes synthesis and repair build it for speed (synth-2).

fp-1 to fp-4: width of the south pocket's column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the plan's 480 um pocket, the group map leaves a 60 um column of rows, and 742 nets against 273 usable
tracks overflowed on 10.4% of the die. Columns of 150, 200 and 250 um gave 9.1%, 1.9% and 0.7%. The outline
script takes 250 um. Fencing the tag table into the band at the same time raised the overflow to 2.5%,
because its lookup multiplexer has no unit name and was pulled south, so the tag table is no longer fenced.
Both are plan changes P1 and P2 in the design review.

place-2 and place-3: south pins and the group map's strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed placement the worst setup path was scan_en to the scan enable of far spare flops, which the
flow times at the mission clock because it leaves scan_en free for hold repair (-1.485 ns, fixed by the
repair after the clock tree). Global routing overflowed 9,464 tracks: the router found 482 nets that had
to cross the strip from (1186.8, 0.0) to (2028.6, 48.3) um, under the group map and staging bank 2,
against 309 tracks there (the router's lines are in ``tools/logs/route_excerpts.txt``).

The 388 south pins ran 107 um on past the column, under the group map, so their wires ran along the 31 um
strip below it. Keeping the pins under the column (place-3) halved the overflow, and the platform's layer
adjustment of 0.2 in place of 0.45 to 0.1 left 1,193 tracks, with 2.1% of the die over capacity in the group
map's channel and in the strip under staging banks 2 and 3.

place-4: the group map's data face
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Turned R90, the group map's data face looked east into its channel, away from the destination logic in the
column, and its 64 data nets ran down the channel and under the macro. Mirrored to MXR90 it faces the
column. The channels went to 60 um, because the one between staging banks 0 and 1 carries two data faces,
and the south strip to 45 um. Overflow fell to 62 tracks, 0.2% of the die:

.. image:: place-4-congestion.png

The heap compare path lost slack with the wider die, because its address net spans both heap banks across
the 727 um north pocket: 7.970 ns arrival against the 6.830 ns that the 6 ns reserve allows, 4.86 ns of
setup slack. It is left to the repair after the clock tree, which sees the same bound. The floorplan check
passes every item on this run, the early sign-off gives SIGNOFF PARTIAL with no failing item, and the
placed layout is below.

.. image:: place-4.png

route-1: clock tree, routing and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final`` on place-4 at commit 757d2b3. Global routing left congestion markers on 0.12% of the
routing cells, detailed routing ended with 0 violations, and the router's antenna check with 0. A first
sign-off of slack on the older floorplan showed 46 shift-mode hold misses (worst -2.17 ns, from
u_apb.held_address[5] to u_apb.core_address[5]) and capture recovery misses, because the pclk tree was 3 ns
ahead of the clk tree and the crossing bound was one mission period. Three delay cells at the pclk root
(3.264 against 3.515 ns mean insertion at ss) and a bound of one test period in capture cleared them. The
sign-off command on route-1 gave these lines::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   13 of 28 items passed
          capacitance/func/ss_100C_1v60: 201 pins over; worst u_bitmap_bank1.u_macro/dout0[24] 111.8 fF
    FAIL  antenna      2 nets break an antenna rule ... u_stage_bank2.u_macro/addr1[2] (ratio 4474.53)
    PASS  drc, lvs, routing, ir, power (90.227 mW), equiv, rtl, gatesim, structure, crossings

route-2 added a buffer behind every far-loaded memory output and a slew margin of 30%. It put in 235
buffers, but the flow's setup slack at ss fell to -0.420 ns and register skew rose to 1.37 ns, so it was not
kept. The routed heap compare slack was not read, and the whole sign-off with the bench was not run in one
go.

route-3: memory pins, repair on extracted wires and the whole sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory output loads of route-1 came from where the buffers stood, not from how many there were. Four
banks turn their data face into a 60 um channel, and the channels had no rows, so the flow's buffers were
legalized at the channel mouth, up to 200 um from the pin::

    u_bitmap_bank0.u_macro/dout0[2] at 456.13 1190.15, buffer A pin at 472.70 1013.04, wire 194 um

The channel rows now leave only while cells are placed (they are taken out after the power grid, with their
taps, and put back after the clock tree). Every memory pin whose net reaches over 40 um (outputs) or 50 um
(inputs) gets a buffer 14 um outside the halo, and a second pass after global routing catches the buffers
that repair added. The same rule fixed the last antenna net, where a driver beside bank 2's addr1[2] ran on
476 um to bank 3's buffer. A new stage repairs timing, slew and load on wires extracted with the kit's
maximum rules, routes and extracts again, before fill. It took the slew and load misses from 13 pins to 0
and setup from +0.114 to +0.220 ns on its own extraction. Scan outputs got a buffer of their own, the
flow's constraints check hold across the two clocks against one edge (shift had missed by 27 ps from
u_apb.acknowledge to its synchronizer), and the north-west bank's clock pin, 0.58 ns early, got a clock
buffer.

The whole sign-off on route-3 (27 minutes, DRC alone 27) gave::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed   setup +0.440 ns (ret_hdr[4], func ss), hold +0.123 ns (ff)
    PASS  drc, lvs, routing, ir, power (89.3 mW), equiv, rtl, gatesim (24), bench (16), coverage, mutants
    FAIL  crossings    u_apb.request reaches scan_out[5], which is no flip-flop
    FAIL  goals        nothing fails under the pending row fold_engine:goals: remove the row

The chain tail had come out on u_apb.request in place of the register that the crossing entry names, so
the stitch now always ends the pclk segment on u_core_active_sync.second_stage. The goals row was stale.
Global routing left 129 tracks over the adjusted capacity, one track on each of 124 edges along the group
map's west face, and the floorplan check counted 887 nets through the south pocket's mouth against 860.

b0-trial-1: change (a) from spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b0-trial`` on route-3. The tie-break took 48 spare gates (15 XOR2, 15 NOR2, 9 NAND2, 6 inverters,
3 AOI21), all within 52.4 um of the compare, 8 levels from the sibling registers with 2 behind the old
compare result. The ECO route left 0 violations and 0 antenna nets, and the trial netlist is proved equal
to the patched RTL (A0's netlist, the control, is not). From its report::

    groups within 75.0 um: 16, 16 used, 0 untouched
    routing: 44 other nets rerouted by the router, 5 of them clock nets
    heap compare at ss: A0 6.392 ns against the 6 ns reserve, trial 5.334 ns, change (a) costs 1.058 ns

The reserve holds with 5.3 ns to spare, so nothing in A0 changed for it. The cluster is nearly used up (one
XOR2 and one NOR2 left within 75 um), and the router moved five clock nets, which B0's frozen clock tree
will not allow.

route-4: the south pocket's column, the chain tail and the spare cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes on route-3. The column beside the group map went from 250 to 270 um, which takes the
mouth of the south pocket from 860 to 912 nets (840 cross it) and global routing from 127 to 43
congestion markers. A first try at 280 um lost the south row's ground straps: the power grid check found
staging bank 0's vssd1 unconnected at (248.39, 397.55) um and failed on VSS (``tools/logs/route_excerpts.txt``),
because the north row's met5 straps then fell 6.9 um from the south row's. The tail chain now always ends
on u_core_active_sync.second_stage. The spare groups are placed by a greedy covering of the logic cells
with a reach of 142 um, and four-row groups fill the edge strips: 95 groups (3.31%) in place of 143
(4.84%). A try that brought the channel rows back before the spares, to cover the memory pin buffers too,
put 542 cells into the channels during legalization and broke 7 groups, so it was dropped. The buffers
that the flow puts in the channels after the clock tree stay out of reach of a group (up to 399 um).

.. image:: route-4-congestion.png

The congestion map comes from ``python3 flow/scripts/congestion_map.py`` on the last global route before
detailed routing. The last global route left 52 tracks over the router's adjusted capacity on 51 edges,
all along the group map's west face, with no edge over its physical tracks, and detailed routing ended
with 0 violations. The whole sign-off on route-4 gave::

    PASS  slack        63 of 63 items passed   setup +0.454 ns (func ss), hold +0.129 ns (ff)
    PASS  electrical   28 of 28 items passed
    PASS  antenna      0 nets break an antenna rule
    PASS  crossings    11 of 11 items passed
    PASS  drc (25 minutes), lvs, routing, ir (0.020% VSS), power (88.4 mW), equiv, rtl, gatesim (24)
    PASS  bench (16), coverage (100% lines, 99.8% branches), mutants (28 of 30, 20 of 20), goals
    SIGNOFF PASS fold_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on route-4 (``make own-checks``)::

    PASS floorplan check   every item; south_pocket 831 nets through a 350.3 um mouth (limit 912)
    FAIL spare check       share 3.31% outside 1.5% to 2.5%; a logic cell 398.7 um from a complete group
    PASS scan shift        8 chains of 574/574/573/573/573/573/573/573, 1,212 shift cycles, 0 mismatches
    PASS reset simulation  10 control outputs known in and after reset, synthesized and final netlists
    PASS clock report      clk registers spread 0.618 ns at ss, memory clock pins within 0.353 ns of the registers' mean

b0-trial-2 on route-4 used the same 48 gates from the 16 groups around the compare and left the heap
compare at 5.067 ns (A0 6.310 ns, change (a) 1.243 ns). The router moved 2 clock nets beside the 103
changed ones.

.. image:: route-4.png

grid-1 to grid-7: the macros in the 45% outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die-area goal asks for the 45% outline, a die of 2,295.40 by 1,539.52 um, where route-4 is 2,614.18 by
1,751.68 um. The only packing that fits puts the nine macros in three rows of three, unturned, with 226 um
of each row and 268 um of the height left for rows. Sixteen placements of that packing were routed globally
(the floorplan description lists them with their changes). The best that keeps every used macro face on
rows, grid-4a, used 42.66% of 855,942 tracks with 2,822 over, its tightest area at (690.0, 496.8) to
(717.6, 524.4) um asked for 133% of what detailed routing can fill, and 2.5% of the die was above 100%
(``tools/logs/route_excerpts.txt``), against 37 tracks and 0.3% for the rows floorplan on the same step. grid-1, the best overall, went on
through the clock tree and repair, and its global route before detailed routing left 3,733 tracks over with
3.14% of the routing cells congested, so the flow stopped before detailed routing.

The congestion sits where the gaps of the macro rows meet the bands between them (gap C and the band above
it with the scanner and read issuer, gap D with the heap and APB logic, the south band west of gap C with
the writes to staging banks 0 and 2). It did not move with a larger outline of the same packing (2.4% to
3.6% of the die at 45%, 35% and 30% utilization), and letting cells nearer the macro faces made it worse.
The counts of the cut lines showed the self-test's share of the middle row's crossings at about 30 nets, so
the RTL change of the review's case O2 was not made. The block keeps the rows floorplan, and the die-area
goal stays open.

.. image:: grid-4a-congestion.png

.. image:: grid-4a.png

route-5: spares in the channels, supply at the strap ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On route-4 the spare groups were placed while the channel rows were out, so the 546 buffers that the flow
puts at the memory pins after the clock tree lay up to 399 um from a complete group. The channel rows now
come back right after global placement, before the spares, and the spare placement counts every used
memory pin as a cell 17 um outside its macro. That took the groups from 95 to 107 and the farthest logic
cell from 399 to 170 um (a clock buffer at 2,214, 840 um); the share rose from 3.31% to 3.88%.

The drop analysis now feeds the supply at both ends of every met5 strap (64 points a rail,
``signoff/power_sources.toml``), where route-4 fed every met5 shape. The whole sign-off gave::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1285 s
    FAIL  goals        4 of 5 items passed
            fail die_area_um2: 4.5792e+06 (at most 3.54e+06)
    figures: bench_cycles_per_unit=259.9 bench_victim_cycles=8 power_mw=87.66 setup_slack_ns=0.5439
    hold_slack_ns=0.12462 die_aspect_ratio=1.4924

The first run read the die-area row of the pending file under a key that the sign-off command does not
match, so it ended in SIGNOFF FAIL. With the row keyed as ``fold_engine*:goals:die_area_um2``, a second
whole run on the same layout gave the same figures and::

    OPEN  goals        4 of 5 items passed
    SIGNOFF OPEN fold_engine (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Setup WNS, func ss / tt / ff (ns)
     - +0.454 / +2.932 / +3.912
     - +0.544 / +2.993 / +3.989
   * - Hold WNS at ff (ns)
     - +0.129
     - +0.125
   * - Heap compare, setup slack at ss (ns)
     - 6.310
     - 6.322
   * - Static drop VDD / VSS
     - 0.013% / 0.020%, every met5 shape fed
     - 18.2 mV (1.01%) / 17.8 mV (0.99%), fed at the strap ends
   * - Spare groups, share, farthest logic cell
     - 95, 3.31%, 399 um
     - 107, 3.88%, 170.3 um
   * - Global route before detailed routing
     - 52 tracks over on 51 edges
     - 56 tracks over on 55 edges
   * - Clock: register spread, insertion at ss (ns)
     - 0.618, 4.45
     - 0.435, 3.11 (clock report on extracted wires)

The least cover of route-5's logic cells at 150 um, on a 20 um grid of group sites
(``make least-cover DEF=build/flow/fold_engine_final.def``), ended at the solver's 1,500 s limit with::

    least groups           between 56 and 61, not proven
    share                  2.25% (61 groups of 9 cells, 24354 instances with 10 per group)
    LEAST COVER BOUND: 56 to 61 groups at 150 um

so a cover near 2% exists for the cells as placed, against the 107 groups that the greedy placement sets
down to cover the memory pins as well.

.. image:: route-5-congestion.png

.. image:: route-5.png

b0-1 and b0-2: the B0 respin on route-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b0`` applies both ECO scripts to a copy of route-5: change (a), the sibling compare's age
tie-break, and change (b), STATUS[9] EMPTY_POP. Only spare cells are wired, and ``eco/eco_route.tcl``
routes the changed nets with every other wire held. The whole sign-off of b0-1 gave::

    FAIL  electrical   13 of 28 items passed
            fail slew/func/ss_100C_1v60: 55 pins over; worst spare_g16_nand2/B 3.644 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 4 pins over; worst spare_g13_nor2/Y 128.5 fF (at most 50.36),
            u_bitmap.fetch_pending$_DFFE_PN0P_/Q 141.8 fF (at most 115.4)
    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL fold_engine_b0 (not signed off): 28 passed; failed: electrical, record; open: goals

Change (b) had its nine gates and its flop next to the status register, about 300 um from the scanner and
heap registers that it reads, so nor2_1 gates drove 300 um wires and the scanner's fetch_pending register
drove an extra branch of the same length, which also cut B0's setup slack to 0.018 ns. Change (a)'s
XOR2 gates tapped the heap's child registers far from their drivers, with 36 pins over the slew limit.

For b0-2 change (b) forms its event with a spare flop beside its sources and reads its other inputs from
nearby gates, and change (a) taps each sibling bit where its net or a buffered copy comes nearest its new
gate. Both scripts estimate every changed net's load and stop where it would break the slew limit or its
driver's capacitance limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-1
     - b0-2
   * - Slew and capacitance misses at ss
     - 55 and 4 pins
     - 0 and 0
   * - Setup WNS at ss (ns)
     - +0.018
     - +0.544
   * - Heap compare with the tie-break, setup slack at ss (ns)
     - 4.498
     - 4.725
   * - Spare cells used
     - 58 (19 groups)
     - 63 (16 groups)
   * - Logic within 150 um of a complete group
     - 86.83%
     - 91.94%

The build's own checks on b0-2 (``build/b0/b0.rpt``)::

    changed nets routed: 130 (0 left unrouted)
    clock nets held: 835, of which 0 differ
    violations in the finished wiring: 0
    antenna violations on the changed nets: 0
    B0 netlist against the B0 RTL: equivalence: proved
    A0 netlist against the B0 RTL, which must differ: Verdict: NOT-EQUIVALENT
    netlist with change (a) alone against the B0 RTL, which must differ: Verdict: NOT-EQUIVALENT
    base layer XOR against A0: base layer XOR: PASS, 23 layers compared

The equivalence checker's own lines are kept in ``tools/logs/b0_equivalence.txt``. The spare report lists
the 63 cells by instance and type (``build/b0/b0_spares.rpt``): 15 xor2_1, 15 nand2_1, 13 nor2_1,
10 inv_1, 7 a21oi_1, one mux2_1, one buf_1 and the sdfrtp_1 flop. Of the 107 groups, 91 stay complete
(3.30% of instances), the farthest logic cell lies 245.5 um from one, and no complete group is left within
75 um of the compare, since change (a) used all 16.

The whole sign-off of b0-2 gave::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   28 of 28 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1486 s
    figures: bench_cycles_per_unit=259.9 bench_victim_cycles=8 synth_cells=13209 power_mw=87.666
    setup_slack_ns=0.54419 hold_slack_ns=0.12403
    SIGNOFF OPEN fold_engine_b0 (not signed off): 29 passed; open: goals

The gate simulation of the B0 netlist printed ``FIGURE cycles_per_unit 259.90`` and ``FIGURE
victim_cycles 8``, as A0's did.

r6-a to r6-g and route-6a: overflow and spare reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route-5 leaves 56 tracks over the global router's adjusted capacity, one or two on an edge. Its congestion
report lists 50 places, 41 of them in the 45 um strip under the west end of the group map (x 1,200 to 1,256 um,
y 0 to 55 um) and along the map's west face, where the column's return and destination logic, the south
pins and the wires to staging bank 2's port 0 controls turn east under the macro. The rest lie at the east
edge of the register fence in the band and in the north pocket. Each trial ran the flow from the floorplan
to the final layout in a build folder of its own (about 3 minutes), and its figure is the last global
route before detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against route-5
     - Overflow (tracks)
     - Finding
   * - r6-a
     - south strip 45 to 55 um
     - 147
     - the strip cleared, new spots in the north pocket
   * - r6-b
     - placement density 0.60 to 0.45
     - 17
     - the band and north pocket clear, the group map's west face left
   * - r6-c
     - the group map's west face moved onto the router's 6.9 um grid
     - 116
     - no gain
   * - r6-d
     - r6-b, spares by a cover of every row, a full global route after the memory pin buffers
     - 37
     - the full route gains nothing (13 before it and 29 after it in r6-e), so it was dropped
   * - r6-e
     - r6-d with the group map lifted one met5 strap pitch (110.4 um) and the band fence at 45%
     - 13
     - the map's south-west corner clear
   * - r6-f
     - r6-e without the lift
     - 60
     - the corner overflows again, so the lift is what cleared it
   * - r6-g
     - r6-e with one site of padding in global placement, without the full route
     - 5
     - one edge at the map's west face, two at the band fence, one in the north pocket

The spare groups of these runs were chosen by a greedy cover, with pruning and pair replacement, of
samples of every row rather than of the placed cells, so that buffers added by the clock tree and repair
are reached as well. It needs 93 to 99 groups against route-5's 107, with 16 of them held around the heap
compare for B0. route-6a (commit c54469d) is r6-g with the samples reached within 140 um. Its global
route left 4 tracks on 4 edges and the floorplan check passed every item. The spare check gave::

    share in complete groups                          3.37%
    logic cells within 150.0 um of a group          100.00%
    farthest logic cell from a group               147.0 um
    SPARE CHECK MISS: share 3.37% outside 1.5% to 2.5%

B0 did not build on it. Change (a) stopped on its own estimate::

    [WARNING ECO-0018] u_heap.right_child\[4\]      sedfxtp_1                     60.2 fF   107.1 fF  0.852 ns
    [ERROR ECO-0019] 7 changed nets break the margin on the estimate

At density 0.45 the 64 sibling registers of the compare spread out, so the key-bit XOR2 gates of the
cluster lie up to 148 um from their taps, and six sedfxtp_1 outputs would drive more than 0.62 ns of
slew at ss, the script's margin under the 0.75 ns limit.

The least cover of route-5's logic cells at 150 um, now with B0's 16 groups held within 75 um of the
heap compare (``make least-cover DEF=build/flow/fold_engine_final.def LEAST_COVER_OPTIONS="--cluster 16
--allow-bound"``), ended at the solver's 1,500 s limit with::

    cluster                16 groups within 75 um of (1332.6, 1254.6), 64 compare registers, overlaps allowed
    least groups           between 58 and 76, not proven
    share                  2.79% (76 groups of 9 cells, 24504 instances with 10 per group)

so the share window of the spare check (1.5% to 2.5%, at most 67 groups) is neither shown reachable nor
ruled out for the cells as placed, and a cover of every row takes more.

r6-h to r6-t: B0 on the spread placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We then tried to give B0 back its short wires on the spread placement. Each run built A0 and then
``make b0``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against route-6a
     - Overflow (tracks)
     - Where B0 stopped
   * - r6-h
     - density 0.60, no padding
     - 48
     - change (b): 4 pins at 0.76 to 0.80 ns against 0.75
   * - r6-i
     - no padding
     - 25
     - change (a): 2 register taps at 0.641 and 0.651 ns against the 0.62 ns margin
   * - r6-j
     - the 64 sibling registers in a 72 um fence between the heap banks' read pins
     - 6
     - change (a): 11 nets; the detailed placer moved the cluster's spares out of the fence to a ring
       40 to 53 um from the compare
   * - r6-k
     - the cluster's 16 groups join the fence, 95 um square
     - 11
     - change (a): the inverter that drives the compare's readers, 80.4 fF and 0.98 ns, the readers lying
       150 um south-east
   * - r6-l
     - the fence at the centroid of the read data and address pins
     - 13
     - change (a): the same inverter, 60.2 fF and 0.741 ns; letting it take a spare out to 250 um did not
       move it, since its other input comes from the cluster
   * - r6-m
     - route-5's density and fence, lift, row cover, four groups at the status register
     - 172
     - change (b): slew
   * - r6-n
     - r6-l with four groups at the status register
     - 6
     - change (a): the readers' inverter, 0.851 ns
   * - r6-o
     - r6-n with inv_2 as the group's inverter
     - 10
     - change (a): a nor2_1 at 0.641 ns
   * - r6-p
     - compare fence at 60%, cluster radius 40 um
     - 12
     - both estimates pass; the ECO route left 5 shorts in the cluster, 4 after three more router calls
   * - r6-q
     - fence at 70%, radius 35 um
     - 9
     - change (b): no free inverter within 100 um of its flop
   * - r6-r
     - fence at 50%, radius 45 um
     - 6
     - change (a): two XOR2 outputs at 0.722 and 0.755 ns
   * - r6-s
     - fence at 55%, radius 40 um
     - 3
     - change (b): no free inverter within 100 um of its flop; with 130 um allowed, 5 pins at up to 0.78 ns;
       with a NAND2 or NOR2 standing in for a missing inverter, no free NAND2 within 100 um either, since
       change (a) has taken the groups there
   * - r6-t
     - r6-s with four more groups at the centre of the registers that change (b) reads
     - 6
     - change (a): an XOR2 output at 0.642 ns

The B0 scripts were written against route-5, where the compare's registers, its readers and the status
logic each lie within reach of a few groups. The spread placement moves all three apart, and each fix
for one of them broke another in the next run, so the last runs r6-p to r6-t no longer told us more
than where the next miss would fall. We stopped there and went back to route-5 (commit 0985843), on
which both revisions close. Overflow and spare reach therefore stay open on A0, and the trials show what
closes them: the group map lifted one strap pitch, a placement density of 0.45 with one site of padding,
and spares that cover every row. Carrying those into A0 needs B0's change (b) and the compare's readers
planned into the spare layout first.

r7-a to r7-f and route-6: spares that B0 can use on the spread placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The r6 runs showed that B0's scripts held only for route-5's spare layout. Two causes were common to
them. First, every spare is a single-strength cell: a changed net that came out long broke the
estimate, and nothing could drive it harder. Second, the 16 groups of the heap cluster stood in a
sunflower of 50 um about the centroid of all 64 child registers, while the tie-break reads only the key
bits (0 to 14) and age bits (16 to 19). On the spread placement those 38 registers lie up to 150 um from
that centroid, so a sedfxtp_1 key register drove a new branch of 50 um or more to its XOR2.

Three changes answer them, in the ECO scripts and in A0's spares:

* Spare buffers in both ECO scripts (``eco/spare_buffers.tcl``). A changed net that breaks the
  script's margin on the estimate gets a free spare buffer, or a spare MUX2 whose select and other input
  stay tied low. On an A0 net only the pins that the change added move behind it, so the A0 readers keep
  their load; on a net of the change, the farthest readers move. Every free buffer near the driver, the
  readers and the point between is tried on the estimate, and the one that leaves the lower ratio of the
  two nets to their margins is kept. The margins themselves are unchanged (0.62 ns and 80% of the
  driver's capacitance limit for change (a), the 0.75 ns limit for change (b)).
* The group's buffer is buf_4 in place of buf_1, so that a buffer can take a long branch.
* The heap cluster starts with a greedy cover of the 38 registers that the tie-break reads, one group
  within 30 um of each, and the sunflower then adds groups until 16 lie within 70 um of the compare
  centre, against the check's 75 um. Change (a) takes spares within 75 um of the centre or within 40 um
  of a register it reads.

Each run built A0 to the final layout and then ``make b0``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Spares (A0)
     - Where B0 stopped
   * - r7-a
     - route-5 with spares by the cover of every row (r6's spare_cover.py)
     - n/a
     - 98 groups, 3.54%, 99.99% within 150 um, farthest 153.0 um
     - change (a): 3 nets over the margin, two sedfxtp_1 key registers and one XOR2
   * - r7-b
     - route-5 with the same cover of the placed cells instead of the rows
     - n/a
     - 95 groups, 3.38%, 99.89%, farthest 174.1 um
     - with spare buffers, both estimates pass; the ECO route left 24 shorts among the changed nets in
       the cluster. Releasing the held A0 signal wires within 3 um of them for a second route made it
       worse (131 nets released, 82 violations; a third round 64), so that was dropped
   * - r7-c
     - r7-a with four groups at the status register
     - n/a
     - 3.62%, 100%, farthest 149.9 um
     - change (b): 16 pins over 0.75 ns; with spare buf_1 buffers, 7 pins at 0.87 ns
   * - r7-d
     - r7-a with buf_4 and the spare buffers
     - 46
     - 98 groups, 3.51%, 100%, farthest 147.2 um
     - change (a): right_child[6] at 0.626 ns against 0.62 after its buffer; that register's A0 net alone
       is 28 fF and 0.426 ns, and the nearest free buffer stood 50 um away
   * - r7-e
     - route-6a (density 0.45, padding, group map lifted, row cover) with buf_4 and the spare buffers
     - 3
     - 3.47%, 100%, farthest 145.1 um
     - change (a): four key registers at 0.66 to 0.72 ns, 60 to 150 um from the cluster
   * - r7-f
     - r7-d with the cluster at the tie-break's registers
     - 41
     - 102 groups, 3.68%, farthest 150.6 um
     - both estimates pass; the ECO route left 70 violations at the compare, where change (b)'s gates
       stand among change (a)'s on route-5's placement
   * - route-6
     - r7-e with the cluster at the tie-break's registers
     - 3
     - 99 groups, 3.45%, 100%, farthest 146.6 um
     - B0 builds: both estimates pass with spare buffers, and the ECO route leaves 0 violations

route-6 took 3 tracks of overflow before detailed routing (two edges at the group map's west face, where
its pins' wires enter the halo, and one in the band beside the status register) and put every logic cell
within 150 um of a complete group. ``make b0`` built B0 on it (``b0.rpt``: both estimates passed, the
ECO route left 0 violations, equivalence proved, base-layer XOR empty). The whole sign-off of A0 passed
slack, crossings, placement, grid and the rest up to the macros, but electrical failed by 3 ps::

    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew17414/A 0.7528 ns (at most 0.75),
    hold17229/X 0.7527 ns (at most 0.75)

on a net that the last round of the repair on extracted wires had buffered and routed again, and that
the repair's own extraction, coarser than sign-off's on most nets, had passed. The run was stopped there.

route-7: the repair aims at 0.72 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route-7 is route-6 with ``set_max_transition 0.72`` in the repair on extracted wires, while the
constraints and sign-off keep 0.75 ns. The repair then found 49 transitions over in its first round and
3 in its second, buffered them, and ended at 0 with setup +0.333 and hold +0.149 ns on its own
extraction. The stages before it are those of route-6, so the placement, the spares and the global route
are unchanged. The clean rebuild of the committed flow (``make final`` from the floorplan) gives the
same final netlist and DEF. The whole sign-off gave::

    PASS  electrical   28 of 28 items passed, 772 s
    PASS  slack        63 of 63 items passed, 778 s
    PASS  ir           2 of 2 items passed, 1291 s
    PASS  lvs          11 of 11 items passed, 1481 s
    PASS  drc          3 of 3 items passed, 2006 s
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 4.5792e+06 (at most 3.54e+06)
    figures: bench_cycles_per_unit=259.9 bench_victim_cycles=8 power_mw=88.937 setup_slack_ns=0.54707
    hold_slack_ns=0.1198 die_aspect_ratio=1.4924
    SIGNOFF OPEN fold_engine (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-7
   * - Setup WNS, func ss / tt / ff (ns)
     - +0.544 / +2.993 / +3.989
     - +0.547 / +3.004 / +3.986
   * - Setup WNS, shift and capture at ss (ns)
     - +20.157
     - +20.295
   * - Hold WNS at ff / tt / ss (ns)
     - +0.125 / +0.250 / +0.495
     - +0.120 / +0.251 / +0.515
   * - Heap compare, setup slack at ss (ns)
     - 6.322
     - 6.332 (clock report), 6.333 (``make b0-trial``)
   * - Static drop VDD / VSS, fed at the strap ends
     - 18.2 mV (1.01%) / 17.8 mV (0.99%)
     - 17.5 mV (0.97%) / 17.2 mV (0.95%)
   * - Power on the workload at tt
     - 87.7 mW
     - 88.9 mW
   * - Clock: register spread, mean insertion at ss, memory clock pins from the registers' mean
     - 0.435 ns, 3.11 ns, within 0.255 ns
     - 0.479 ns, 3.39 ns, within 0.294 ns
   * - Port register skew at ss (limit 0.5 ns)
     - 0.189 ns
     - 0.312 ns
   * - Global route before detailed routing
     - 56 tracks over on 55 edges
     - 3 tracks over on 3 edges
   * - Spare groups, share, logic within 150 um, farthest logic cell
     - 107, 3.88%, 99.95%, 170.3 um
     - 99, 3.45%, 100%, 146.6 um
   * - Scan chains
     - 577/577/576 x 6
     - 575/575/574 x 6
   * - Cell area (um2)
     - 287,442
     - 289,749

``make b0-trial`` on route-7 took change (a) from 16 of the 19 groups within 75 um of the compare or 40 um
of a register that it reads (16 of them within 75 um of the compare, by the spare check), with 48 gates
and 10 spare buffers (six buf_4 and four MUX2), and left the compare 4.318 ns of setup slack at ss against A0's 6.333 ns.

The least cover of the logic cells at 150 um, with 16 groups held within 75 um of the compare
(``make least-cover DEF=build/flow/fold_engine_final.def LEAST_COVER_OPTIONS="--cluster 16
--allow-bound"``), ended at the solver's 1,500 s limit between 60 and 78 groups on route-6 and between 60
and 77 groups (2.2% to 2.7%) on route-7, against the 99 of the cover of every row::

    least groups           between 60 and 77, not proven
    share                  2.70% (77 groups of 9 cells, 25630 instances with 10 per group)
    LEAST COVER BOUND: 60 to 77 groups at 150 um

.. image:: route-7-congestion.png

.. image:: route-7.png

b0-3: B0 on route-7
~~~~~~~~~~~~~~~~~~~

``make b0`` on route-7. Change (a) took 48 gates and 10 spare buffers (six buf_4, four MUX2) from 16 of
the 19 groups at the compare; change (b) took 14 gates, the flop and 8 spare buffers. On route-7 the
first build of change (b) stopped its buffers at the 0.75 ns limit on the estimate, and the whole
sign-off of that B0 failed electrical by 1.5 ps::

    fail slew/func/ss_100C_1v60: 5 pins over; worst spare_g20_buf/A 0.7515 ns (at most 0.75),
    _12393_/A2 0.7514 ns (at most 0.75)

The net was estimated at 0.736 ns, 2.1% under sign-off's extraction. Change (b) now aims its buffers at
0.70 ns and stops at 0.73 ns on the estimate: the buffer on that net got a second one in front of it
(0.617 of the margin), and two more nets got a second buffer. The build's own checks::

    changed nets routed: 153 (0 left unrouted)
    violations in the finished wiring: 0
    antenna violations on the changed nets: 0
    B0 netlist against the B0 RTL: equivalence: proved
    A0 netlist against the B0 RTL, which must differ: Verdict: NOT-EQUIVALENT
    netlist with change (a) alone against the B0 RTL, which must differ: Verdict: NOT-EQUIVALENT
    base layer XOR against A0: base layer XOR: PASS, 23 layers compared
    b0 compare_slack 4.373

B0 used 81 spare cells from 21 groups: 16 nand2_1, 15 xor2_1, 13 nor2_1, 12 buf_4, 10 inv_1, 8 mux2_1,
6 a21oi_1 and the sdfrtp_1 flop. 78 groups stay complete (2.72% of instances), 90.49% of the logic lies
within 150 um of one and the farthest cell 274.1 um away, and 2 complete groups are left within 75 um of
the compare.

The whole sign-off of b0-3 gave::

    PASS  frozen       7 of 7 items passed, 291 s
    PASS  electrical   28 of 28 items passed, 761 s
    PASS  slack        63 of 63 items passed, 762 s
    PASS  lvs          11 of 11 items passed, 940 s
    PASS  ir           2 of 2 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1769 s
    figures: bench_cycles_per_unit=259.9 bench_victim_cycles=8 synth_cells=13209 power_mw=88.943
    setup_slack_ns=0.54553 hold_slack_ns=0.1198
    SIGNOFF OPEN fold_engine_b0 (not signed off): 29 passed; open: goals

Setup at ss is +0.546 ns (A0 +0.547), hold at ff +0.120 ns, and the static drop 17.5 mV on VDD, as on
A0. ``make b0-reset-sim`` passes on the B0 netlist. The gate simulation of the workload printed
``FIGURE cycles_per_unit 259.90`` and ``FIGURE victim_cycles 8`` on the B0 final netlist, and on A0's
(``signoff run signoff/fold_engine.toml --only gatesim`` on route-7, 24 of 24 runs passed).

r8-a to r8-c: the last 3 tracks of overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes on route-7 were tried against the 3 tracks that its last global route leaves. Two of the
three edges lie at the group map's west face, in the gcell column where the memory pin buffers stand 14 um
from the macro, and their nets include those buffers. None was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against route-7
     - Overflow (tracks)
     - Finding
   * - r8-a
     - the memory pin buffers at 14 and 22 um from the macro in turn along each face, in two gcell columns
     - 9
     - worse; the placement around the buffers moved and new edges came up
   * - r8-b
     - r8-a with four spare groups at the centre of the registers that B0's status change reads
     - 7
     - B0 built with 5 spare buffers in change (b) in place of 8, but the share rose to 3.59%
   * - r8-c
     - 100 congestion iterations in the first global route in place of 30
     - 129
     - the first route left 9 tracks, and the incremental routes of the repairs after it 377 and then 129

The last global route's overflow moves with any change to the placement or the routes in front of it, and
none of these took it below route-7's 3 tracks, so route-7 is kept with the overflow listed in
``signoff/pending``.
