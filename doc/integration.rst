Integration notes
=================

These notes are for the chip team that places the fold engine between the buffer manager and the NAND
channels and connects it to the controller. They describe C0, the current revision, which has the
outline, pins, power grid and port budgets of A0 and B0 and behaves as B0 (see the end).

Outline and pins
----------------

The die is 2,614.18 by 1,751.68 um, long side east-west. Every signal pin is on met2, met3 or met4 at the
die edge, and the block routes on met1 to met5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - West, east
     - ``pt_in_*`` west, ``pt_out_*`` east, on met3
     - data[0] to data[255], strb[0] to strb[31], valid, last from south to north; every output bit at the
       height of its input bit, so the neighbours' buses run straight through
   * - South
     - ``ret_*`` then ``dst_*``, alternating met2 and met4
     - west to east: ret_valid, ret_ready, ret_hdr, ret_data, dst_data, dst_hdr, dst_ready, dst_valid
   * - North
     - ``clk`` at the centre of the edge; candidate, bitmap, invalidation and read-descriptor ports to
       the west of it; reset, map, APB, test and scan ports to the east
     - bus bits in ascending order away from ``clk``

The pass-through has no reset. The neighbours hold ``pt_in_valid`` low while the chip reset is asserted,
so that ``pt_out_valid`` is low two clocks later.

Clocks and resets
-----------------

``clk`` is the core clock at 75 MHz (13.333 ns) and ``pclk`` the APB clock at 50 MHz, asynchronous to it.
In shift both are driven from one tester edge at 20 MHz. ``rst_n`` and ``presetn`` are asserted
asynchronously and released through two-flop synchronizers inside the block, each in its own domain. On the
C0's layout (run c0-13) the clock tree has a mean insertion delay of 4.20 ns at ss from ``clk`` to the
registers, the register arrivals spread over 0.549 ns and the memory clock pins, behind their gates, lie
from 0.224 ns ahead of the registers' mean to 0.122 ns behind it (``checks/clock_report.tcl`` on extracted
wires). The port registers lie within 0.296 ns of their mean. The port budgets below are counted from that mean arrival, so the chip's tree should deliver ``clk``
to the pin with the latency it gives its other sinks, less the block's own.

Port budgets
------------

Every port is registered inside. Input and output delays are against the mean clock arrival at the
registers, with the ports driven by sky130_fd_sc_hd__buf_2 and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - External budget (ns)
   * - ``ret_*``
     - 7.3
   * - ``cand_*``
     - 6.7
   * - ``pt_in_*``, ``dst_*``, ``rdesc_*``
     - 6.0
   * - ``pt_out_*``, ``bmp_*``
     - 5.3
   * - ``map_*``
     - 4.7
   * - APB on ``pclk``
     - 8.0
   * - ``scan_in``, ``scan_out`` and every port in test modes (50 ns)
     - 40% of the period

Power
-----

The supplies are VDD and VSS at 1.8 V nominal. The block pins are the met5 straps, which run east-west over
the whole width, a VSS and a VDD strap 3.4 um apart in pairs every 110.4 um over each macro row. Met5 is the
block's top routing layer and carries signals, so the chip's grid can meet the straps only at the block's
west and east edges. The sign-off drop analysis feeds each strap at both of its ends
(``signoff/power_sources.toml``, 64 points a rail) and counts each memory at what its Liberty gives on the
workload plus the 3 mW that the specification adds to each. With that feed the static drop inside the block
is 15.2 mV on VDD (0.84%) and 14.9 mV on VSS (0.83%) at 72.7 mW on the workload, typical corner (run c0-13;
A0 had 17.5 and 17.2 mV at 88.9 mW). Of the 3% allowed per rail, about 2% is left for the chip's grid up to
the strap ends.

Power by group
~~~~~~~~~~~~~~

The workload draws 74.0 mW at tt on C0 of release 2.5 (run c0-19), as on release 2.3's c0-16. It drew
73.5 mW on release 2.2's c0-15 and 73.9 mW on release 2.1's c0-14, against 88.9 mW on A0 (route-8). ``make
power-breakdown`` divides a sign-off run's power by group. It charges each memory clock pin the Liberty's
energy per edge times its edge rate, and the memory allowance is the 3 mW a memory that the limits add.

.. list-table::
   :header-rows: 1

   * - Group
     - A0, route-8 (mW)
     - C0, c0-14 (mW)
     - C0, c0-15 (mW)
     - C0, c0-16 (mW)
     - C0, c0-19 (mW)
   * - Memory clock pins
     - 26.29
     - 13.06
     - 13.06
     - 13.20
     - 13.20
   * - Memory outputs and leakage
     - 0.28
     - 0.27
     - 0.26
     - 0.29
     - 0.29
   * - Memory allowance of the limits (9 x 3 mW)
     - 27.00
     - 27.00
     - 27.00
     - 27.00
     - 27.00
   * - Clock tree
     - 8.80
     - 8.41
     - 8.47
     - 8.42
     - 8.42
   * - Clock gates
     - 0.12
     - 0.18
     - 0.18
     - 0.19
     - 0.19
   * - Registers
     - 9.96
     - 8.36
     - 8.32
     - 8.27
     - 8.27
   * - Spare cells
     - 0.70
     - 0.49
     - 0.49
     - 0.49
     - 0.49
   * - Repair buffers
     - 13.81
     - 13.93
     - 13.38
     - 14.19
     - 14.20
   * - Logic
     - 1.03
     - 1.35
     - 1.30
     - 1.16
     - 1.17
   * - Port buffers
     - 0.94
     - 0.91
     - 1.02
     - 0.79
     - 0.79
   * - Total
     - 88.93
     - 73.95
     - 73.47
     - 74.00
     - 74.01

In A0 every used memory port was clocked on every edge, 2.07 mW a port of a 2 KB bank and 1.44 mW for the
group map, although the workload selects the heap banks and the group map in 0.04% of cycles, the bitmap
banks in 5 to 6% and the staging banks in 76%. C0 gates each port's clock with its own enable, so the heap
and group-map ports draw about 2 uW each, the bitmap ports 0.15 and 0.20 mW, and the staging ports 1.59 mW
each. The self-test read register and the heap's entry registers, clocked every cycle in A0 while they held,
have gates of their own, which takes about 1.7 mW off the registers, and the least spare cover takes 30
groups out.

Release 2.1 (c0-14) drew 1.28 mW more than c0-13: the clock tree 0.59 mW, with 105 more tree cells for a
placement that changed with the band fence, the logic 0.29 mW, most of it the staging banks' port-1
reductions, which switch with every mission read, and the repair buffers 0.34 mW. Release 2.2 (c0-15)
draws 0.48 mW less than c0-14. Its 13 observation registers, clocked every cycle, cost about 0.05 mW by
estimate, which the changes of a new placement cover: the repair buffers take 0.55 mW less and the port
buffers 0.11 mW more.

Release 2.3 (c0-16) draws 0.52 mW more than c0-15. Its scanner has a next-word register and a second
read-modify-write word, and the read-modify-write words, the word register and the next-word register sit
behind clock gates of their own. Without those gates the first layout of the release drew 75.70 mW
(c0-16d), with the clock tree 1.67 mW above c0-15. The repair buffers take 0.81 mW more, since repair now
works to the memories' sign-off late factor of 2.90, and the clock tree 0.05 mW less. Release 2.5 (c0-19)
is c0-16 with the framing and restart ECOs, a flop and 17 gates, and draws 0.01 mW more.

The memories' power comes from the kit's Liberty, which charges the same energy for every clock edge,
selected or not, so the saving is the model's. If an unselected edge costs the silicon less, the real saving
is smaller. The largest share left is the 27 mW that the limits add for the memories, then the staging
banks' 12.7 mW and the repair buffers' 13.6 mW, which drive the long wires of the pass-through and the
staging data across the die.

Current density
~~~~~~~~~~~~~~~

Current density (``make em-check``, run c0-13): with the same feed, the logic at the typical corner with
every input toggling in a fifth of the cycles and each memory at 8 mW, every wire and via of the grid
stays within the technology LEF's DC limits at 90 C. The one-cut via4 where a met4 strap crosses a met5
strap binds, at 84.7% of its 2.49 mA (VSS, at 2113.47, 1038.03 um), then the met5 straps next to the feed
points at 31.0%. A feed at fewer points than the strap ends puts more current into the vias next to them.

Timing models
-------------

``make views`` writes under ``build/views/c0`` the GDS, the final netlist, an abstract LEF, Liberty models,
SPEF and the SDC of each mode.

.. list-table::
   :header-rows: 1

   * - Liberty model
     - Cells
     - Extraction
   * - ``fold_engine_ss_100C_1v60``
     - sky130_fd_sc_hd ss_100C_1v60
     - max
   * - ``fold_engine_tt_025C_1v80``
     - sky130_fd_sc_hd tt_025C_1v80
     - nom
   * - ``fold_engine_ff_n40C_1v95``
     - sky130_fd_sc_hd ff_n40C_1v95
     - min

The memories have a typical view only, so every model is an estimate on the paths through them. Each model
is written in a session of its own, from the mission constraints without driving cells, so the fast model
does not take the slow corner's clock-to-output. ``make views`` checks that: every output's clock-to-output
delays must fall from the slow model to the typical one and from there to the fast one (on C0, the
smallest are 5.037, 2.711 and 1.777 ns, run c0-19). The memories' own arcs are derated by 2.90 late and
0.38 early, the corner ratios of the cells beside them with some margin (``make memory-derate``). The model writer leaves out path exceptions with
``-through`` or ``-to``, which here are the ``clk``-``pclk`` crossings, so the models are pessimistic on those
paths. The mode SDCs name internal register clock pins as the budgets' reference, so they hold against the
flat netlist, not against the Liberty models.

Scan
----

``test_mode`` and ``scan_en`` are tied low in mission mode. The eight chains use ``scan_in[7:0]`` and
``scan_out[7:0]`` and are 582 to 584 flops long (run c0-19), spare flops and the memory gate enables'
observation registers included. The ``pclk`` flops sit at the tail of
one chain behind a lockup latch, so ``scan_out`` of that chain is driven from ``pclk``, and the tester reads
it only in shift, where both clocks are one. Asynchronous resets are held inactive while ``test_mode`` is
high.

Controller rules
----------------

The engine relies on the controller for the following:

* After a core reset of the engine alone, the controller flushes every read and bitmap fetch that the
  engine sent before it, and firmware sets CONTROL.FOLD_ENABLE only after that. Late returns and beats are
  dropped by the engine, but a flush is the only guarantee that none lands after a new fold has reused its
  tag or block. The remains of a unit that the reset cut must therefore all come before the engine's
  first unit read is taken, which ends a unit that a held or misnumbered beat 0 started among them
  (interface description, Decoder return). Until that read, such a unit keeps STATUS.IDLE at 0, and the
  engine refuses a self-test start.
* An invalidation is applied by the controller to bitmap beats that it has not yet offered. The engine
  applies it to everything it already holds. A unit in a beat that is offered and not yet taken when the
  invalidation is taken can be read and copied, and the controller refuses its update (interface
  description, Invalidations).
* A map-update record with the failed flag names a unit that was valid but could not be read. The source
  block must not be erased until that unit has been recovered by read retry or parity rebuild.
* A copied unit's record carries the old location. The controller refuses the update if the location was
  invalidated after the engine's drop check.
* Firmware keeps the group map filled through GROUP_MAP_PUSH. The engine waits when it is empty.
* A self-test is started only with folding stopped and the engine idle, and firmware reloads the heap and
  the group map afterwards.

B0 and C0
---------

B0 and C0 change no pin, clock, power connection or port budget. Two behaviours differ from A0:

* Siblings in the heap with equal valid counts resolve toward the older block (larger age), so the pop
  order among equal counts can differ from A0.
* STATUS[9] is EMPTY_POP, a write-one-to-clear bit set when the scanner asks the heap for a victim while it
  is empty. In A0 the bit reads 0.

C0 gates the memory clocks, which shows at no port. A port keeps its clock stopped between accesses, after
one edge that latches it deselected, and in self-test and both test modes every memory is clocked on every
edge as in A0.

The register map of each revision is in the interface description (Registers).
