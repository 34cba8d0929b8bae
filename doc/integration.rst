Integration notes
=================

These notes are for the chip team that places the fold engine between the buffer manager and the NAND
channels and connects it to the controller. Both revisions have the same outline, pins, power grid and
timing views, apart from the two B0 changes at the end.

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
route-8 layout the clock tree has a mean insertion delay of 3.39 ns at ss from ``clk`` to the registers,
the register arrivals spread over 0.478 ns and the memory clock pins lie within 0.296 ns of the registers'
mean (``checks/clock_report.tcl`` on extracted wires). The port budgets below are counted from that mean arrival, so the chip's tree should deliver ``clk``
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
(``signoff/power_sources.toml``, 64 points a rail) and counts each memory at the power that its Liberty
gives on the workload (4.4 mW for the group map, 5.1 mW for a bitmap or heap bank, 7.2 mW for a staging
bank), above the 3 mW that the specification takes. With that feed the static drop inside the block is
17.5 mV on VDD (0.97%) and 17.2 mV on VSS (0.95%) at 89 mW on the workload, typical corner (runs route-7
and route-8). Of the 3% allowed per rail, about 2% is left for the chip's grid up to the strap ends.

Current density (``make em-check``, both revisions, run em-1): with the same feed, the logic at the
typical corner with every input toggling in a fifth of the cycles (74 mW) and each memory at 8 mW, 146 mW
in all, every wire and via of the grid stays within the technology LEF's DC limits at 90 C. The one-cut
via4 where a met4 strap crosses a met5 strap binds, at 84.4% of its 2.49 mA (VSS, at 2113.47, 1038.03
um), then the met5 straps next to the feed points at 31.0% and the met4 straps at 13.3%. Scaled with the
power, that via reaches its limit at about 173 mW, nearly twice the workload's 89 mW. A feed at fewer
points than the strap ends puts more current into the vias next to them.

Timing models
-------------

``make views`` writes, for each revision under ``build/views/a0`` and ``build/views/b0``, the GDS, the final
netlist, an abstract LEF, Liberty models, SPEF and the SDC of each mode.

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
delays must fall from the slow model to the typical one and from there to the fast one (on A0, the
smallest are 3.923, 2.085 and 1.368 ns, run views-1). The model writer leaves out path exceptions with
``-through`` or ``-to``, which here are the ``clk``-``pclk`` crossings, so the models are pessimistic on those
paths. The mode SDCs name internal register clock pins as the budgets' reference, so they hold against the
flat netlist, not against the Liberty models.

Scan
----

``test_mode`` and ``scan_en`` are tied low in mission mode. The eight chains use ``scan_in[7:0]`` and
``scan_out[7:0]`` and are 574 or 575 flops long, spare flops included. The ``pclk`` flops sit at the tail of
one chain behind a lockup latch, so ``scan_out`` of that chain is driven from ``pclk``, and the tester reads
it only in shift, where both clocks are one. Asynchronous resets are held inactive while ``test_mode`` is
high.

Controller rules
----------------

The engine relies on the controller for the following:

* After a core reset of the engine alone, the controller flushes every read and bitmap fetch that the
  engine sent before it, and firmware sets CONTROL.FOLD_ENABLE only after that. Late returns and beats are
  dropped and counted by the engine, but a flush is the only guarantee that none lands after a new fold has
  reused its tag or block.
* An invalidation is applied by the controller to bitmap beats that it has not yet delivered. The engine
  applies it to everything it already holds.
* A map-update record with the failed flag names a unit that was valid but could not be read. The source
  block must not be erased until that unit has been recovered by read retry or parity rebuild.
* A copied unit's record carries the old location. The controller refuses the update if the location was
  invalidated after the engine's drop check.
* Firmware keeps the group map filled through GROUP_MAP_PUSH. The engine waits when it is empty.
* A self-test is started only with folding stopped and the engine idle, and firmware reloads the heap and
  the group map afterwards.

B0
--

B0 changes no pin, clock, power connection or port budget. Two behaviours change:

* Siblings in the heap with equal valid counts resolve toward the older block (larger age), so the pop
  order among equal counts can differ from A0.
* STATUS[9] is EMPTY_POP, a write-one-to-clear bit set when the scanner asks the heap for a victim while it
  is empty. In A0 the bit reads 0.

The register map of each revision is in the interface description (Registers).
