Fold engine floorplan
=====================

The fold engine is a rectangle of 1.5:1, long side east-west, with its nine SRAMs in two rows of four and
the group map standing in the south pocket. The buffer manager's pass-through enters on the west edge and
leaves on the east edge, the decoder return and destination stream pins are on the south edge under the
south pocket, and every other pin is on the north edge over the north pocket. A band of rows runs east-west
between the two macro rows. Four scripts in ``flow/scripts`` build the floorplan: ``outline.tcl`` sizes the
die, ``io_pins.tcl`` places the pins, ``macro_placement.tcl`` places the macros and clears their keep-outs,
and ``pdn.tcl`` builds the power grid. ``checks/floorplan_check.tcl`` holds a placed design to the rules on
this page.

C0's layout is placed and routed from the RTL without the return framing mend, which gives release 2.3's
layout (run c0-16) byte for byte. Two ECOs then add the mend to the routed layout, before the repair of
the routed layout. ``flow/scripts/framing_eco.tcl`` puts an and3b among the issuer's descriptor register
and the ready port's buffer in the north, which forms the unit read taken, and an or3 in place of the OR2
in front of the framed register in the south pocket, and routes their seven nets.
``flow/scripts/restart_eco.tcl`` adds the read_seen scan flop beside framed, after it in scan chain 2,
and 15 gates. A nand2b beside it gives the restart, active low. A nor2b takes the place of the inverter at
the root of the taken beat's tree near the south pins, an and2 clears each fill position bit, an o21a
empties each slot that is filling, and an and2 and a nand2b at the roots of the CRC's two select trees
load its start value. It routes 38 nets, and the router moved seven neighbouring nets to make room (run
c0-19). A fresh placement of the mended RTL left three gcell edges over in the south pocket (run c0-17a),
for the reason given under Open items.

Layout
------

::

    +----+--------+----+--------+-------------------------+--------+----+--------+----+
    |    | bitmap | ch | heap   |      north pocket       | heap   | ch | bitmap |    |
    | W  | bank 0 |    | bank 0 |   (north pins above)    | bank 1 |    | bank 1 | E  |
    |    | R90    |    | R90    |                         | MXR90  |    | MXR90  |    |
    | s  +--------+----+--------+-------------------------+--------+----+--------+ s  |
    | t  |           band: registers, self-test, pass-through bits, tag table      | t  |
    | r  +--------+----+--------+-------------+-------+---+--------+----+--------+ r  |
    | i  | stage  | ch | stage  |   rows of   | group | ch| stage  | ch | stage  | i  |
    | p  | bank 0 |    | bank 1 |  the south  | map   |   | bank 2 |    | bank 3 | p  |
    |    | R90    |    | R90    |   pocket    | MXR90 |   | MXR90  |    | MXR90  |    |
    +----+--------+----+--------+-------------+-------+---+--------+----+--------+----+
                                 (south pins below)

The 2 KB macros are turned R90, so that their long pin edges face east and west. In the kit's macro, port 0
has its data pins, its write mask and two address bits on one long edge and its other address and control
pins on a short edge. Port 1 is the mirror image on the other two edges. After R90 the port 0 data face looks
east and its control face south. The banks east of a pocket are turned R90 and mirrored east-west, which the
database calls MXR90, so that their port 0 data faces look west into the pocket or a channel. Every port 0
control face then looks at the band or the south strip, and the staging banks' port 1 control faces look at
the band. ``macro_pin_faces.tcl`` lists each macro's pins by face and by use (used, tied or unconnected)
from the LEF and the placed DEF::

    DEF=placed.def openroad -exit -no_init flow/scripts/macro_pin_faces.tcl

.. list-table:: Margins
   :header-rows: 1

   * - Item
     - Width (um)
     - Purpose
   * - Halo around every macro
     - 10
     - rows cut, no cells or taps
   * - Channel between facing pin edges
     - 60
     - routes from the outboard banks and the group map, halos included, rows only after the clock tree,
       for the memory pin buffers
   * - West and east edge strips
     - 30
     - pass-through port buffers, and the rows that the outer staging faces look at
   * - South strip
     - 45 (46.4 placed)
     - rows under the port 0 control faces of the staging banks and the group map
   * - North strip
     - 20 (25.4 placed)
     - rows for the tie cells of the unused port 1 pins
   * - North pocket
     - at least 480
     - heap, bitmap scanner and issuer logic, north interface registers
   * - Rows beside the group map
     - 270
     - the south pocket's logic and the only way from the south pins to the band, see below

Outline
-------

Utilization is the standard-cell area, with scan flops, clock gates, spares and taps, over the core less
the macros with their halos and the channels. The core is the larger of two outlines:

* the 45% outline, whose placeable area is the cell area divided by 0.45 less the tap share, plus the
  macros with halos and the channels, at 1.5:1
* the smallest 1.5:1 outline that holds the macros with their channels and strips

The macro outline is set by its width. Each row holds two edge strips, four banks of 416.54 um, two
channels of 60 um and a pocket. The south pocket holds the group map (397.5 um), its 60 um channel to
staging bank 2, and the column of rows with a 10 um halo on each side, which is 747.5 um with the 270 um
column and more than the 480 um that the north pocket needs. Both pockets take the same width, so that the
rows line up, and the width comes to 60 + 1,666.16 + 120 + 747.5 = 2,593.7 um. At 1.5:1 the height is
1,729.1 um, above what the two macro rows, both strips and a band of 60 um need. Snapped to the site and row
grid, the core is 2,593.94 by 1,729.92 um, and the die adds 10.12 um east and west and 10.88 um north and
south (``DIE_AREA = 0 0 2614.18 1751.68``).

.. list-table:: Areas of the macro outline
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Core
     - 4,487,308
   * - Eight 2 KB macros and the group map, with halos
     - 2,664,108
   * - Channels between the halos
     - 128,487
   * - Placeable
     - 1,694,713

Taps take 1.7% of the rows. The macro outline therefore holds up to (0.45 - 0.017) x 1,694,713 = 733,800
um2 of cells at 45%. Above that the 45% outline is larger and sets the core. The specification's estimate
of 370,000 um2 lies below it and would give 23%. Synthesis at OUTSTANDING = 40 gives 164,583 um2 of cells
(``build/synth/cell_area``), so the macros bind, and ``tclsh flow/scripts/outline.tcl build/synth/cell_area``
expects 11.4% and prints that cause. Nothing is added to fill the space. Scan flops, spares, repair
buffers and taps bring the placed design to 17.5% (floorplan check on run route-4 in the runs table).

The script takes ``-scan_area`` and ``-spare_area`` where synthesis has not yet counted them,
``-map_column`` for the width of the column beside the group map, and ``-o FILE`` to write ``DIE_AREA`` and
``CORE_AREA`` as a make include.

Width of the south pocket
-------------------------

With the 480 um pocket of the plan, the group map fills the south pocket but for a column of about 60 um.
Every net between the south pins and the band, and every staging write, must then pass through that column,
the group map's channel or the south strip. We placed the first synthesis with columns of 60 to 250 um and
ran global routing on each (the router, layer adjustment 0.3, on ``build/fp/trial*``):

.. list-table:: Column width trials
   :header-rows: 1

   * - Column (um)
     - Die (um)
     - Utilization
     - Nets through the mouth
     - Overflow (tracks)
     - Die over 100%
   * - 60
     - 2,344.16 x 1,572.16
     - 19.5%
     - 742 through 120.3 um
     - 22,421
     - 10.4%
   * - 150
     - 2,434.32 x 1,632.00
     - 15.2%
     - 617 through 210.4 um
     - 8,953
     - 9.1%
   * - 200
     - 2,484.00 x 1,664.64
     - 13.5%
     - 579 through 260.1 um
     - 2,858
     - 1.9%
   * - 250
     - 2,534.14 x 1,700.00
     - 12.2%
     - 651 through 310.2 um
     - 1,625
     - 0.7%

At 60 um the overflow sits in the column, in the south strip under the group map and in the group map's
channel, and the tightest tile (beside the group map's west edge) asked for 413% of its tracks. At 250 um
what remains lies in the south strip under staging bank 1 and in the group map's channel. The floorplan
used 250 um up to run route-3. It costs 17% more core area while the macros bind anyway. On the routed
layout (route-3) global routing still overflowed 129 tracks along the group map's west face, and 887 nets
crossed the mouth against the check's limit of 860, so the column is now 270 um (840 nets against 912, 43
congestion markers). At 280 um the north row's met5 straps would fall 6.9 um from the south row's and the
grid builder dropped the south row's ground straps.

These trials fenced only the registers and the self-test into the band, because the tag-table pattern of
that time caught 6 cells. With the whole tag table fenced (``build/fp/final``, 250 um column), 1,172 nets
cross into the south pocket, global routing overflows 3,868 tracks on 2.5% of the die, and the tightest tile
(200%) lies at the group map's south-west corner. In a flat netlist the fence takes the table's registers
but not its read multiplexer, whose cells have no module name, so the placer pulls the multiplexer toward
the return assembler and every entry bit then crosses the pocket's mouth. The heaviest overflow runs on met5
over the lower half of the group map, where the return data reaches staging bank 2's port 0 face in the
group map's channel.

Group map orientation, channels and strip
-----------------------------------------

With the 250 um column the second netlist (OUTSTANDING = 40, scan and spares in) still overflowed. The
runs below are global routes of the detail-placed design with the platform's layer adjustment of 0.2
(runs place-2, place-3 and place-4 in the runs table), drawn by ``flow/scripts/congestion_map.py``:

.. list-table:: South pocket trials
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Die over 100%
     - Tightest area
   * - place-2
     - south pins spread under the group map
     - 9,464 (adjustments 0.45 to 0.1; 4,677 on place-3)
     - 4.8%
     - south strip under the group map, 200%
   * - place-3
     - south pins kept under the column
     - 1,193
     - 2.1%
     - group map channel and south strip under staging banks 2 and 3
   * - place-4
     - group map MXR90, channels 60 um, south strip 45 um
     - 62
     - 0.2%
     - south-west corner of the group map, 195%

Turned R90, the group map's data face looked east into its channel to staging bank 2, so its 64 data nets
to the destination stream, which sits in the column west of it, had to run down the channel and along the
31 um strip under the macro. That strip also carried staging banks 2 and 3's port 0 controls. Mirrored to
MXR90, the data face looks west into the column, and the channel carries only staging bank 2's port 0
face. The channels went to 60 um, the top of the plan's range, because the channel between staging banks 0
and 1 carried both banks' data faces, and the south strip went to 45 um. The die grows by 60 um in width.

Macro placement
---------------

.. list-table:: Macro positions, lower-left corner in um, die coordinates (runs route-7 and route-8)
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Used faces look at
   * - u_bitmap_bank0
     - 40.12
     - 1,035.80
     - R90
     - data east: channel, control south: band
   * - u_heap_bank0
     - 516.66
     - 1,035.80
     - R90
     - data east: north pocket, control south: band
   * - u_heap_bank1
     - 1,680.98
     - 1,035.80
     - MXR90
     - data west: north pocket, control south: band
   * - u_bitmap_bank1
     - 2,157.52
     - 1,035.80
     - MXR90
     - data west: channel, control south: band
   * - u_stage_bank0
     - 40.12
     - 56.00
     - R90
     - port 0 east: channel, port 1 west: west strip, controls south and north
   * - u_stage_bank1
     - 516.66
     - 56.00
     - R90
     - port 0 east: south pocket, port 1 west: channel
   * - u_stage_bank2
     - 1,680.98
     - 56.00
     - MXR90
     - port 0 west: group map channel, port 1 east: channel
   * - u_stage_bank3
     - 2,157.52
     - 56.00
     - MXR90
     - port 0 west: channel, port 1 east: east strip
   * - u_group_map
     - 1,221.30
     - 166.40
     - MXR90
     - data west: south pocket column, control south: south strip

The script finds each macro as ``u_macro`` inside its wrapper instance, and the positions follow from the
core and the masters' sizes. The top edges of the 2 KB rows lie 0.8 um above a multiple of 6.9 um (739.10
and 1,718.90 um), the placement that routed cleanly for columns of these SRAMs. The south row is moved up to
that grid and the north row down. The group map stands one met5 strap pitch (110.4 um) above the staging
row's foot, so that the south row's straps still land on its ring bars (see below), and its top edge
(646.18 um) is off that grid. The rows under it carry the south pins' logic and the wires from the column
to staging bank 2's port 0, which overflowed the 45 um strip at the map's south-west corner while the map
stood on the staging row's foot (runs r6-e and r6-f). From C0's run c0-16 the map's west edge is moved
2.18 um west, onto a gcell line (177 x 6.9 um). With the edge inside a gcell, that column of gcells was
partly blocked, and the last global route ran one track over at the map's south-west and north-west
corners (runs c0-15b and c0-16a).
The pockets come out 747.8 um wide, with 270.3 um of rows beside the group map, and the band holds 276.7
um of rows between the halos.

The channels carry no rows while cells are placed. A soft placement blockage would keep the placer's logic
out of them as well, but the global placer counts every placement blockage against each fence region,
whatever its position, and diverged with the band fence in place. The rows are built with the
rest, so that they get taps and rails, and ``flow/scripts/channel_rows.tcl`` takes them out after the power
grid and puts them back, taps included, after global placement. The spare groups are placed next, so
that they can stand in the channels too (runs route-5 to route-7; up to route-4 the rows came back only after the
clock tree, and 546 channel buffers lay up to 399 um from a complete group). The detailed placer then sets
a few cells on the channel rows' ends, which the floorplan check reports. Four banks turn their data face into a
channel, and their pin buffers have no other place near the pins: with the channels empty, the buffers
went to the channel mouths, up to 200 um from the pins, and left about 200 read-data pins over their
27.56 fF limit (run route-1). Each memory pin whose net reaches farther than 40 um (outputs) or 50 um
(inputs) now gets a buffer 14 um outside the halo (``flow/scripts/macro_pin_buffers.tcl``).

``u_registers`` and ``u_self_test`` are fenced into the middle of the band by one exclusive region. In a
flat netlist only the registers, the clock gates and the named gates keep their module's name, so from C0
the fence also takes every logic cell whose loads all lie in the fence, cone by cone (780 cells: the
counters' incrementers, the read multiplexer and the self-test's compares). Left outside, that logic stood
at the fence's east side with every counter bit's nets across the fence edge, which C0's first layouts
overflowed (runs c0-3 to c0-7). The fence is sized for 45% density of all its cells, the placer's target,
so that the rest of the band stays open for the pass-through and the map-update assembly.

Global routing keeps the platform's 20% reserve on met1 to met4 and none on met5. A gcell holds two met5
tracks, so the reserve counted one, and over a bank, where met5 is the only layer, two repair-buffered
wires in one row read as overflow with both tracks free (runs c0-1 and c0-9).

The plan also fenced the tag table into the band. That was tried and dropped. The fence caught the table's
registers but not its lookup multiplexer, which synthesis leaves without a unit name, and the placer pulled
the multiplexer toward the return assembler. Every entry bit then crossed into the south pocket, 1,172 nets
through its mouth against 707 tracks, and global routing overflowed on 2.5% of the die, against 0.7% with
the table left free. The table's registers are now placed with the rest of the issuer.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and pitch
   * - West
     - ``pt_in_*``
     - met3, 5.44 um, data[0] to data[255], strb[0] to strb[31], valid, last from south to north
   * - East
     - ``pt_out_*``
     - met3, at the height of the matching ``pt_in_*`` bit
   * - South
     - ``ret_*``, then ``dst_*``, from the west edge of the south pocket eastward
     - met2 and met4 in turn, 0.69 um apart, so 1.38 um on each layer
   * - North
     - ``clk`` at the centre, heap and bitmap ports to the west, the rest to the east
     - met2 and met4 in turn, 0.92 um, centred over the north pocket

The south row takes the widest pitch that fits between the pocket's west edge and 10 um short of the group
map, in steps of half a met2 track, and each pin goes to the nearest track of its layer. Its 388 pins stood
0.46 um apart up to C0's run c0-15, in 178 um of the span, and the pin field then kept a gcell edge over
(run c0-16c). At 0.69 um they reach to x = 1,207.7 um.

The pass-through bits are spread over the whole core height, so that 122 bits cross the south macro row and
121 the north row on met5, and 47 cross in the band on met3. Any port that no group names goes at the east
end of the north row, where the floorplan check reports it if it belongs elsewhere.

Power grid
----------

The cells are fed by met1 rails (0.48 um) and met4 straps of 1.6 um every 27.14 um, north-south. Met5
straps of 1.6 um run east-west and are the block's power pins. The cells' VPWR and VGND and the SRAMs'
vccd1 and vssd1 connect to VDD and VSS by ``global_connect``.

After R90 the met4 ring of an SRAM lies in east-west bars along its north and south edges, parallel to
met5, so a met5 strap can only feed a macro where it lies on a bar. The met5 straps are therefore laid out
by macro row. Each row gets a VSS and a VDD strap 3.4 um apart, repeated every 110.4 um, placed so that one
pair lies on the VSS and VDD bars at the foot of every macro in the row. The macro grids then only connect
met4 to met5. With two rows this gives four straps every 110.4 um. Over a 683.1 um macro row there are 201
met5 tracks, and the straps with their spacing take 37 of them, which leaves 164 for the 122 pass-through
bits of that row (counted on ``build/fp/trial250``). ``check_power_grid`` found every shape on VDD and VSS
connected on that floorplan.

Met5 is the top routing layer and carries signals too, so the chip's grid can meet the block's straps only
at the block's west and east edges. The drop analysis therefore feeds each strap at both of its ends
(``flow/scripts/power_sources.py`` writes the 64 points a rail into ``signoff/power_sources.toml``). With
that feed, 88.9 mW on the workload, in which each memory takes the power that its Liberty gives (4.4 to 7.2
mW, above the 3 mW that the specification takes), the static drop is 17.5 mV on VDD (0.97%) and 17.2 mV on
VSS (0.95%) in runs route-7 and route-8, which leaves about 2% of the 3% limit to the chip's grid. The same
feed holds the grid's currents within the technology's DC limits with room (run em-1): the one-cut via4
where a met4 strap crosses a met5 strap binds, at 84.4% of its 2.49 mA with 146 mW drawn. Where
the group map stands one pitch above the staging row's foot, its ring bars meet the same straps, and the
power grid script lays one strap set for macros whose feet lie a whole pitch apart.

Checks
------

``checks/floorplan_check.tcl`` reads a placed DEF with the LEFs and prints one line per check. It exits 1
when any check fails or cannot run::

    DEF=placed.def MAX_ROUTING_LAYER=met5 openroad -exit -no_init checks/floorplan_check.tcl

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - utilization
     - where a 45% core would be smaller than the core, below 45% (the macros set the outline), else 45%
       within 3 points
   * - keepouts
     - no cell in a macro halo; the cells in the channels are reported by kind (taps, spares, tie cells,
       buffers and memory pin drivers, and others), and the global route before detailed routing judges
       whether they still route
   * - pin_sides
     - every port on its edge, clk within 1 um of the north centre
   * - pass_through
     - 290 bits in order from south to north, each output at its input's height
   * - macro_placement
     - orientations as in the table above, on the 5 nm grid, fixed
   * - pin_faces
     - every face with used pins looks at a channel of 40 um or more, or at a strip of 20 um or more
   * - pockets
     - both pockets at least 480 um, at least 60 um of rows beside the group map on each side that has
       rows
   * - map_mouth
     - the nets with pins both on the group map's side of its pocket and elsewhere fit in 80% of the met2
       and met4 tracks beside the group map (south pocket: die edge to the staging row's top; north pocket:
       the map's foot to the die edge)
   * - scan_chains
     - 8 chains from scan_in to scan_out through the scan flops' SCD pins, within 5% of each other, every scan
       flop on a chain
   * - routing_layers
     - ``MAX_ROUTING_LAYER`` at met5 or below, and no pin or wire above met5

The share of the mouth check came from the column trials above (0.64 nets a track routed with 0.7% of the
die overflowed, 0.9 nets a track with 9.1%) and was raised from 70% to 80% once the group map's data face
looked into the pocket's rows. The check was seen to fail on the north-pocket trials (run cmp-1: 819 nets
against 600). The keep-out check needs a legalized DEF.
After global placement alone, cells still overlap the halos, and timing repair in the flow drops buffers
over the macros.

On the placed floorplan of the first synthesis (``build/fp/final``) the check passes utilization (12.2%,
set by the macros), keepouts, pin_sides, pass_through, macro_placement, pin_faces (26 used faces, narrowest
opening 30.0 um), pockets and routing_layers. It fails the mouth check, then named south_pocket (1,172 nets against a limit of 707), and
scan_chains, which cannot run before scan insertion.

``tests/cases/misplace_pins.tcl`` writes a copy of a placed DEF with ``ret_valid`` on the north edge and
``pt_out_data[7]`` raised by 5.44 um::

    DEF=placed.def OUT=misplaced.def openroad -exit -no_init tests/cases/misplace_pins.tcl

On that copy of the same floorplan the check also fails ``pin_sides`` (``ret_valid north``) and
``pass_through`` (largest height difference 5.440 um).

Smallest outline of the two macro rows
--------------------------------------

Release 1.1's die is 29% over the 45% outline, and at 1.5:1 some of that looks like space kept only for
symmetry: the north pocket is as wide as the south one, and the band is about 200 um taller than it needs
to be. This section derives the smallest die that the two rows of turned banks allow, from counts on the
placed route-8 design, and then gives the trials that tested it.

Width and height
~~~~~~~~~~~~~~~~

Each macro row holds two edge strips of 30 um, four banks of 416.54 um, two channels of 60 um and a pocket
of width P, so both rows are 1,846.2 + P wide. Strips and channels include the 10 um halos. The floorplan
check asks for 20 um beside a used face at the die edge and 40 um between two macros, so they are 10 and
20 um above its minimum. Each south channel serves two used faces, 72 port 0 pins of one staging bank and
35 port 1 pins of the next, which is 107 nets, or 41 um at the mouth check's share below. The channels were
set to 60 um by the congestion of run place-4, and the north channels follow the south ones because the
columns are shared.

The height is 45 + 683.1 + band + 683.1 + 20 = 1,431.2 um plus the band, and the band needs at least 60 um,
so the macros need 1,491.2 um. At 1.5:1 a core width above 1.5 x 1,491.2 = 2,236.8 um sets the height,
and even a pocket with no mouth (P = 397.5 um) gives 2,243.7 um. The core height is the width over 1.5,
rounded up to whole rows of 2.72 um, and the die adds 10.12 um on each side and 10.88 um at each end, so
its aspect comes to about 1.49. Every um of pocket costs about 3,450 um2 of die. Height above 1,491 um goes
to the band, which holds 8.5% of its rows in cells on route-8. Giving it more height, or carrying more of
the pass-through on met5 over the macro rows, changes no width, because what sets the width is the pocket
below. In this family the 45% outline (a core width of about 2,275 um) would leave the group map's pocket
a mouth of about 30 um, so that target is out of reach here.

Area of each pocket
~~~~~~~~~~~~~~~~~~~

By cell area alone the pockets could be far narrower than 747.8 um. The unit placement report of route-8
(``make unit-placement``) gives each unit's cells, and at 45% less the 1.7% tap share a unit needs its area
over 0.433 in rows. A pocket's rows are 683.1 um tall.

.. list-table:: Rows needed at 45%, route-8 cells
   :header-rows: 1

   * - Place
     - Units
     - Cells (um2)
     - Rows at 45% (um2)
     - Width or height
   * - north pocket
     - read issuer, bitmap scanner, heap, APB
     - 120,625
     - 278,580
     - 408 um wide
   * - south pocket beside the group map
     - destination, return
     - 68,834
     - 158,970
     - 233 um wide
   * - band
     - pass-through, self-test, registers
     - 60,818
     - 140,457
     - 55 um of rows across the core

By area, the south pocket would need 10 + 233 + 10 + 397.5 + 60 = 710.5 um with the group map and its
channel, and the north pocket about 428 um. The south pocket's width then sets the die, as the mouth count
below also finds, and the north pocket's spare 320 um cannot be given back, because the die is one
rectangle. Only the map's move north would use it.

The pocket that holds the group map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One pocket must hold the group map, 397.5 um wide after its turn. Nothing crosses a macro from north to
south, because the SRAMs block met1 to met4 and met5 runs east-west, so every net between that pocket's pin
edge and the band passes beside the map. We call that width the pocket's mouth, so P = 397.5 + mouth. The
floorplan check (``map_mouth``) holds the nets that cross the mouth to 80% of its met2 and met4 tracks
(3.26 tracks an um, with no allowance for the met4 straps). Route-8 routed at 75% (858 nets on 1,141
tracks), so 80% is a check limit, not a share that a layout has routed at.

.. list-table:: Mouth of each pocket, counted before the trials
   :header-rows: 1

   * - Group map in
     - Nets through the mouth
     - Least mouth at 80%
     - Pocket
     - Die
   * - south pocket
     - 858 (route-8 placement)
     - 329 um
     - 726.5 um
     - about 2,593 x 1,738 um, 4.51 mm2
   * - north pocket
     - about 600: 502 north pins and the map's 100 nets to the destination and self-test
     - 230 um
     - 627.5 um
     - 2,494.12 x 1,672.80 um, 4.17 mm2

In the south pocket the count leaves about 21 um of pocket, 1.6% of release 1.1's die. The north pocket
looked cheaper, because its logic holds 28% of its rows and the map could take part of that width. It
would then carry the north pins instead of the south ones (502 against 388). The count of 600 left out the
two heap banks' data faces (72 pins each), whose pins lie 91 to 530 um above the row's foot and would look
into the mouth beside the map. With them it is about 750 nets and a mouth of 287 um, and cmp-1 measured 819.

Trials
~~~~~~

Each trial was placed and routed globally (``make trial-route``, the router's 30 rounds) and timed at ss
with placement parasitics. ``FOLD_FLOORPLAN=compact`` builds the north-pocket layout, with the map one
strap pitch above the north row's foot and each half of the north pins over the gap on its side.
``MAP_COLUMN`` and ``FOLD_BANK_CHANNEL`` set the rows layout's column beside the map and its bank channels.
The runs that looked routable went on through the clock tree and the flow's global route with 100 rounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Die (um2)
     - Mouth nets / limit
     - Trial congestion (tracks)
     - Last global route (edges over)
   * - route-8
     - rows, 270 um column, 60 um channels
     - 4,579,200
     - 858 / 912
     - 3 (trial-8)
     - 0
   * - cmp-1
     - compact, 230 um mouth
     - 4,172,164
     - 819 / 600
     - 1,572
     - not run
   * - cmp-2
     - cmp-1 with the map three pitches up, in a 150 um north strip
     - 4,172,164
     - 1,266 / 600
     - 6,641
     - not run
   * - cmp-3
     - compact, 265 um mouth, candidate and read descriptor pins over the north channels
     - 4,285,678
     - 965 / 691
     - 402
     - 300
   * - trim-249
     - rows, 249 um column
     - 4,506,864
     - 859 / 857
     - 8
     - not run
   * - trim-255
     - rows, 255 um column
     - 4,531,408
     - 840 / 873
     - 121
     - 2
   * - trim-b
     - rows, 255 um column, 50 um channels
     - 4,461,844
     - 824 / 873
     - 51
     - 7
   * - trim-c
     - rows, 259 um column, 50 um channels
     - 4,475,236
     - not counted
     - 56
     - 4
   * - trim-d
     - rows, 259 um column, 52 um channels
     - 4,489,446
     - not counted
     - not run
     - 291

The north pocket carried more nets than counted. In cmp-1 the congestion sat in both gaps beside the
map's lower half, where the north pins' nets meet the heap faces' pins and the cells that the placer puts
next to them. Lifting the map above most of the heap pins (cmp-2) took the band down to 70 um of rows. Its
east-west traffic then spilled onto met5 over the macro rows beside the pockets and crowded the band's
ends at both pockets, and the gaps beside the map's foot stayed full. cmp-3 moved 136 north pins over the
north channels and widened the mouth, but the pocket above the map's foot then held 45,191 um2 of cells,
mostly bitmap, destination, heap and APB logic near the pins, and 965 nets crossed. Its last global route
left 300 gcell edges over capacity. For route-8's load of 0.75 nets a track the north mouth would need
about 395 um, which gives a wider pocket than the rows layout has.

In the rows layout the trims narrowed the column toward the mouth check's limit and the bank channels
toward their 41 um count. trim-249 failed the check by two nets. The others passed it and went through
the clock tree (WNS +0.06 to +0.34 ns at ss, route-8 +0.46 ns), but none left the last global route
clean. The edges over capacity were not in the mouth. They lay at the register fence's east edge in the
band in every trim, and at the bank faces that stand 5.5 um into the router's 6.9 um cells (trim-b and
trim-c, x = 917.7 and 1,642.2 um). trim-d moved those faces to within 1.2 um of a cell edge, as on
route-8, and its placement then left 291 edges over, most of them around the fence and in the north
pocket. The result swings from 2 to 291 edges with changes of 4 um, so the narrower rows layouts stand at
the edge of what routes, and we stopped there. Release 1.1's floorplan is the smallest die of the two
macro rows that routed, and the die stays at 4,579,200 um2. The strips were not narrowed, because the west
strip holds staging bank 0's port 1 face and the pass-through's port buffers, which were not counted.

Packing into the 45% outline
----------------------------

The floorplan above is bound by its macros at 17.5% utilization. The 45% outline of the frozen netlist is a
2,274.8 by 1,516.6 um core (specification, RTL freeze), which the outline script gives with
``-layout grid -placed_area 295782`` as a die of 2,295.40 by 1,539.52 um (3,533,802 um2, 1.49:1). We
looked at four packings of the nine macros for it:

.. list-table::
   :header-rows: 1

   * - Packing
     - Room left for rows and channels
     - Outcome
   * - Three rows of three, none turned
     - 226 um of the width and 268 um of the height
     - placed and routed globally in sixteen variants (below), none near zero overflow
   * - Two rows of turned banks, the staging banks in the south row, the other five macros in the north row
     - north row: 11 um after two pair channels, the group map's channel and the halos, so no edge strips;
       height: a band of 65 um after a 20 um south strip, a 25 um north strip and the halos
     - counted, not built: the cut through the north row is over by more than two to one
   * - Five turned banks side by side
     - gaps of 18 um
     - no data face can use them
   * - Two columns of turned banks on each side, two banks high, around one pocket
     - 528.6 um of the width for the pocket and two channels; 111.6 um of the height for a band and two
       strips
     - counted, not built: 533 to 599 nets cross each inner column on about 556 tracks

With two rows of turned banks, the north row is crossed only in its three 40 um channels, because the
macros block met1 to met4 and met5 runs east-west. That gives about 375 met2 and met4 tracks after the
met4 straps. The north pins bring about 470 nets past their interface registers (bitmap 179, map records
98, APB 82, read descriptors 72, candidates 34, test 8), and the north memories have about 510 nets to
their units and the self-test (bitmap banks 214, heap banks 178, group map 116), counted by
``unit_nets.py``. Bitmap, issuer and heap, about half of the logic, would have to sit north of the cut to
keep those nets off it, but the north strip and the channels hold only about 63,000 um2 of cells at 45%.
So most of about 980 nets cross 375 tracks. Even half of them would be 1.3 nets a track, twice the load
of the grid's middle row, which already overflowed. We did not build this packing.

With two columns of turned banks on each side, two banks high, the macros leave one pocket between the inner
columns. With 40 um channels between the outer and inner columns, the pocket is 448.6 um wide between the
halos. The group map fits it only turned (417.5 um with its halos), so it leaves 31 um beside it, and
wherever it stands it closes the pocket's north or south edge to the pins there, or cuts the pocket in two.
The count below leaves that aside. The staging banks stand in the inner columns with their port 0 data faces
on the pocket. The bitmap banks (west) and the heap banks (east) stand in the outer columns, with their port
0 faces on the channels that they share with the staging banks' port 1 faces. The bitmap and heap logic have
28,915 and 16,197 um2 of cells (route-8 placement, ``make unit-placement``), and neither fits the 27,000 um2
of rows in its channel at 45%. So their banks' nets cross the inner column to the pocket, and so do the 290
pass-through bits. On the west side these are the pass-through, the bitmap banks' 151 nets, and staging
banks 0 and 1's port 1 reads (92) and self-test nets (66): 533 to 599 nets. Across the column the only east-
west tracks are met5 over the whole height (392 after the straps) and met3 in the 111.6 um of band and
strips (164), about 556 in all. That is 0.96 to 1.08 nets a track, against the 0.73 that route-4 routed
clean. The east side, with the heap banks' 138 nets, is within 20 nets of the west. We did not build this
packing either.

All of these packings share one cause. The macros with their halos take 2,664,108 um2 (77%) of the 45%
core's 3,449,962 um2. That leaves 785,854 um2, and the logic needs about 657,000 um2 of rows at 45%, so rows
must stand nearly everywhere the macros don't, within reach of the memory faces and the pins. Three rows
of three give the logic only slivers and no pocket (run grid-9, below). Two rows of turned banks, or
columns of them, give it a pocket. But they leave only 111.6 um of the height for the rows and routing
across the macro row or column. The nets that must cross then run on met5 and a few met3 tracks, above the
load that has routed.

``make FOLD_FLOORPLAN=grid trial-route`` builds the three-row packing in its own build folder and routes it globally
after placement. ``flow/scripts/grid_plan.tcl`` holds the plan that the pin, macro and power-grid scripts
(``io_pins_grid.tcl``, ``macro_placement_grid.tcl``, ``pdn_grid.tcl``) and the macro orientations share,
and every object is found by query.

::

    +------------+---+------------+---+------------+
    | bitmap 0   | A | bitmap 1   | B | heap 0     |   north row, data faces south
    | MY         |   | R0         |   | R0         |
    +--+---------+---+------------+---+------------+
    |  | stage 2 | C | stage 3    | D | heap 1     |   middle row, heap 1 faces heap 0
    |  | MY      |   | R0         |   | MX         |
    +--+---------+---+--+---------+---+-+----------+
    |  | stage 0 | mouth | stage 1      |E| map    |   south row, port 0 faces north
    |  | R180    | 320um | MX           | | MX     |
    +--+---------+-------+--------------+-+--------+
        south pins under the mouth

The heap banks' port 0 faces look at each other across the band between the north and middle rows, around
the sibling compare. The staging banks write on port 0 into the band between the middle and south rows,
their control faces look into gap C and the mouth, and the return and destination logic stand in the mouth
over the south pins. Staging banks 0 and 2 use their west faces, so their rows keep a 30 um strip along the
west edge. The pass-through pins stand beside the four bands of rows, the bitmap and read-descriptor pins
over gap A and the rest of the north pins over gap B.

Cut lines
~~~~~~~~~

``flow/scripts/unit_nets.py`` counts the nets between units, memories and pin groups of the synthesized
netlist (unnamed cells take the unit of most of their neighbours). The nets that must cross the middle
macro row are those between the north logic (scanner, read issuer, heap, APB and registers, with the north
pins) and the south logic (return, destination, staging banks and group map, with the south pins): the
destination's map records to the north pins (98), the registers and APB to the destination (76), the heap,
scanner and read issuer to the destination and return (about 280) and part of the self-test, in all about
470, as the review's case O3 counted. Gaps C and D and the west strip give that row 226 um of met2 and met4,
about 730 tracks less the met4 straps, which is 0.65 nets a track. Every north-south cut also carries the
290 pass-through bits east-west, and the middle cut through the macro field measured 749 nets on the first
trial's placement (run grid-1) against about 800 horizontal tracks on met1, met3 and met5 with the straps.

On the placements only 133 to 275 wires crossed the middle row (placed DEFs of grid-2 and grid-4a), and the
self-test took about 30 of them, because the placer puts each memory's read register and compare next to
its memory. The self-test compare inside each memory wrapper (review case O2) would therefore save about 30
nets of that cut, so that RTL change was not made.

The met5 pairs of the grid run the whole die width at a pitch of 82.8 um, 18 pairs. They take 54 of the 446
met5 tracks, and with the supply fed at both ends the review's estimate (case O5) gives about 16 mV at 88 mW.

Trials
~~~~~~

Each trial was judged on the global route of its placed design (layer adjustment 0.2, ``trial-route``) and
on placed timing at ss. The rows floorplan gives 37 tracks of congestion and 0.3% of the die over 100% on
the same step (run route-5 placement).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Congestion (tracks)
     - Die over 100%
     - Placed WNS (ns)
   * - grid-1
     - macros on both core edges, gaps A and C 130 um, B and D 96 um, pass-through in the bands
     - 1,922
     - 2.4%
     - -1.737
   * - grid-2
     - west strips of 30 um for the staging banks' west faces, gaps 140 / 110 and 86 um
     - 4,360
     - 4.0%
     - -2.574
   * - grid-2b, 2c
     - macro placement blockages 10 um in place of the flow's 40 um; then density 0.45
     - 17,153 / 22,069
     - 7.9% / 8.6%
     - -0.740 / -2.183
   * - grid-3a, 3b
     - strips on both edges, pass-through over the whole height, soft blockages 10 or 20 um past the halos
     - 32,715 / 26,430
     - 15.7% / 11.9%
     - -1.891 / -1.721
   * - grid-4a
     - grid-2 with gaps A 120, C 90, B and D 106 um
     - 2,822
     - 2.5%
     - -1.279
   * - grid-4b
     - grid-4a with the APB pins over gap A
     - 8,506
     - 7.4%
     - -1.319
   * - grid-5a, 5b
     - gaps C 75 and D 121 um; heap control faces turned east onto an east strip
     - 3,058 / 11,814
     - 3.2% / 8.8%
     - -1.554 / -2.081
   * - grid-6b, 6c
     - grid-4a with one site of cell padding; with 25 um placement blockages
     - 12,430 / 18,657
     - 9.8% / 12.3%
     - -2.940 / -0.559
   * - grid-7
     - grid-4a geometry at 45%, 35% and 30% utilization (dies of 3.53, 3.72 and 3.87 mm2)
     - 2,902 / 2,108 / 2,501
     - 2.4% / 3.6% / 2.6%
     - -1.722 / -0.266 / -0.798

grid-1 also went through the clock tree and repair. Its global route before detailed routing overflowed
3,733 tracks with 3.14% of the routing cells congested, so the flow stopped before detailed routing. The
hot spots lie where the row gaps meet the bands: the scanner and read issuer crowd gap C and the band
above it, the heap and APB logic fill gap D beside the heap's control faces, and the return's writes to
staging banks 0 and 2 run along the south band west of gap C. A larger outline of the same packing leaves
these spots as they are (grid-7), and every change that let cells come closer to the macro faces made them
worse (grid-2b, 2c, 3, 6). No trial came near the zero overflow that detailed routing needs, so the
block keeps the rows floorplan, and the die-area goal stays open. Once route-8 had shown that the first
global route needs more rounds, grid-4a's placement (density 0.60, no padding) went through the clock tree
and global routing with 100 rounds (run grid-8): the first route left 3,290 tracks on 2,912 edges, 3.8% of
the die above 100%, and 2,058 edges were still over after the last route, so the finding stands.

.. image:: ../runs/grid-4a-congestion.png

The cause lies in the packing's shape rather than in the cut counts above (run grid-9). The rows floorplan
has two large pockets: the north one holds the read issuer, the bitmap scanner and the heap at 28% of its
520,377 um2, and the south one the return and the destination. The three-row packing has only slivers of
80 to 120 um and the mouth, which is the one place between the staging banks and the south pins. The read
issuer, the return and the destination, 48% of the cell area, would need about 287,000 um2 of rows at
45%, twice the mouth. Placed, the mouth holds 100,620 um2 of cells (73%), the scanner, the heap, the APB
and the registers are strung out along the gaps beside it, and most nets in every hot spot join cells of
one unit. Fencing the issuer's registers out of the mouth spread its logic over gaps D and E and raised the
trial's congestion from 2,788 to 63,817 tracks (grid-9b).

.. image:: ../runs/grid-9-units.png

In this picture of grid-9's placement the read issuer is red, the destination green, the return orange,
the bitmap scanner blue, the pass-through purple, the heap cyan, the self-test magenta, the registers olive
and the APB black.

Open items
----------

* The die is 4,579,200 um2 against the goal of at most 3,540,000 um2. The three-row packing in the 45%
  outline (above) did not route, because it has no pocket for the logic between the staging banks and the
  south pins, and the two-row and the column packings of turned banks failed their counts, so this
  floorplan stays. Within it the die can shrink only with the group map's mouth, and neither the map in the
  north pocket nor a column trimmed to the mouth check's limit routed (section "Smallest outline of the two
  macro rows").
* The last global route before detailed routing left 3 tracks over the router's adjusted capacity on
  route-7: two at the group map's west face, where the wires of its pins enter the halo, and one in the
  band beside the status register. The map's west face, where all its pins lie, stands 2.18 um into the
  router's 6.9 um cell, and moving it onto the grid moved the overflow to the tag table's wiring across the
  north pocket (runs r9-a to r9-f). The cause was the router's effort, not the floorplan: the first global
  route stopped after 30 rounds of rip-up and reroute while its overflow was still falling. With 100 rounds
  the incremental routes after the repairs clear the rest, and route-8's last global route leaves no edge
  over capacity (runs table, route-8).
* The channels have no rows during global placement, where the plan named soft blockages, because of the
  global placer's fault with fences. The detailed placer sets a few cells on the channel rows' ends once
  they are back, which the floorplan check reports.
* The group map's top edge and its pin face are off the 6.9 um grid (see the overflow above); route-8 routes
  it without overflow.
* In A0 and B0 the spare groups are 3.45% of instances (runs route-7 and route-8) against about 2%. They
  cover samples of every row, and 19 of them stand at the heap compare for B0's tie-break. C0 needs no
  cluster, and its 69 groups are the proven least cover of every row at 148.5 um on 60 um windows of every
  20th row, 2.31% of instances with every logic cell within 148.3 um of a group (runs c0-16 to c0-19).
  Finer windows lower the proven floor only to 66 groups (2.2%), and about 2% would be 60 groups, which
  leaves rows out of reach, so a cover that also reaches the cells added after placement stays near 2.3%
  on this floorplan.
* The routing margin around the group map is thin. West of the map's foot, between x = 940 and 1,221 um
  and y = 100 and 220 um, every second gcell column carries met2 at its adjusted capacity (run c0-17a), and
  the map's top rows, the mouth and the north pin field are close to theirs. A new placement tips one to 17
  edges over by chance (runs c0-16a to c0-16q and c0-17a), so small changes of C0's RTL go in by ECO on the
  routed layout.
