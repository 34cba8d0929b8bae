Release history
===============

Each release of the fold engine hands over two layouts: A0, built from the frozen RTL, and B0, the
metal-only respin that wires change (a) and change (b) from spare cells of A0. Neither release has been
signed off. Run names are those of the runs table, whose records give the report lines behind each run.

Release 1.0
-----------

Release 1.0 handed over A0 from run route-7 and B0 from run b0-4, at commit ``8e3d02f``. Its last global
route before detailed routing left 3 tracks over the router's adjusted capacity.

route-7 replaced route-5, which had left 56 tracks of overflow and placed 107 spare groups at 3.88% of
instances with a repair buffer 170.3 um from a group. route-7's placement lifts the group map one met5
strap pitch and spreads the cells (density 0.45 with one site of padding), and its spare groups cover
every row. route-6, on that placement, stopped after the electrical check failed, and route-7 is route-6
with the repair on extracted wires aiming at 0.72 ns transitions. B0's ECO scripts failed on such layouts
until they could put a spare buffer in front of a long changed net and the heap cluster stood at the
registers that the tie-break reads (runs r6-a to r7-f).

The B0 layouts went through these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - A0
     - Outcome
   * - b0-1
     - route-5
     - failed slew and load
   * - b0-2
     - route-5
     - the changed nets kept inside the slew and load limits
   * - first B0 on route-7
     - route-7
     - failed the slew limit by 1.5 ps, so change (b) now stops at 0.73 ns on the estimate
   * - b0-3
     - route-7
     - the idle term, driven by a spare NOR2 across 80 um, read 0.7609 ns on the B0 build's extracted
       wires (0.7368 ns in sign-off) and failed the B0 slew check
   * - b0-4
     - route-7
     - change (b)'s gates stand by the gates that they drive, and the B0 slew check passes

Since b0-3 the B0 build reports every changed net on its estimate and on its extraction
(``build/b0/estimate.txt``). On b0-3's changed nets estimated at 0.4 ns or more, the extraction read up to
10.3% above the estimate. Change (b)'s own stop at 0.73 ns on the estimate is therefore not a margin by
itself, and the B0 slew check on the extracted wires is what holds the limit.

``signoff run --release`` failed on both revisions for the die-area goal alone (runs rel-a0 and rel-b0-2).

Release 1.1
-----------

Release 1.1 hands over A0 from run route-8, built from commit ``58e4fae``, and B0 from run b0-5, built
from route-8 by the ECO scripts of commit ``9e8f239`` and checked with the B0 bench of commit
``8e3d02f``. It comes with the hand-off views of ``make views``.

route-8 changes only the global route settings of A0's flow and starts from route-7's placement and clock
tree. route-7's first global route had stopped after the flow's 30 rounds of rip-up and reroute while its
overflow was still falling. With 100 rounds the repairs' incremental routes clear what it leaves, and the
last route now leaves no edge over capacity. The same setting had been tried on route-7 (run r8-c) and
recorded at 129 tracks, read from a congestion report that a route without overflow leaves as it was. The
global route hook now counts the edges over capacity after the last route itself, and the flow starts
detailed routing only at zero. Placement, clock tree and spares are route-7's, and only the repairs during
and after global routing differ (788 of the cells that both layouts hold stand elsewhere or at another
size in the final DEF). The same router settings did not bring the three-row packing of the 45% outline
near zero (run grid-8: 2,058 edges over).

Rebuilds and repeated sign-off runs gave the same result. On a fresh clone of commit ``7b04d92``,
``make final`` and ``make b0`` gave the same final DEF and netlist of both revisions, and the same GDS but
for its time stamps. On a new machine, both revisions rebuilt from commit ``9fecc37`` and run through
the sign-off command as installed there (signoff 1.6d) gave the same figures to the last digit (runs chk-a0
and chk-b0), and so did the whole sign-off again at commit ``92b525c`` (run chk-2).

The whole sign-off passes every check on both revisions but the die-area goal, which is listed open, so
every whole run ends in SIGNOFF OPEN. Runs route-8, b0-5, chk-a0, chk-b0 and chk-2 counted 28 passed
checks on A0 and 29 on B0, and chk-a0's and chk-b0's report lines list the record check as not
applicable. A whole ``make signoff`` from a clean checkout of commit ``f26e988`` counted 29 passed checks
on A0 and 30 on B0, again SIGNOFF OPEN with the die-area goal open. ``signoff run --release``, which admits
no pending row and counts only the design's own bench, fails on both revisions for that goal alone (runs
rel-a0-2 and rel-b0-3, 29 and 30 checks passed). The project's own spare check fails on A0 (the share),
and the other own checks pass: floorplan, scan shift, four-state reset and power-grid current density on
both revisions, and the B0 slew check. The clock report is in ``build/flow``.

The figures of release 1.1 in full, from the whole sign-off (``runs/signoff.csv``) and the own checks
unless another run is named:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (route-8)
     - B0 (b0-5)
   * - Setup, func, WNS at ss / tt / ff
     - +0.547 / +3.003 / +3.975 ns, TNS 0
     - +0.546 / +3.002 / +3.974 ns, TNS 0
   * - Setup, shift and capture
     - +20.268 ns or more, TNS 0
     - +20.268 ns or more, TNS 0
   * - Hold, every mode
     - +0.121 ns at ff, +0.244 at tt, +0.585 at ss
     - +0.121 ns at ff, +0.245 at tt, +0.587 at ss
   * - Heap sibling compare, setup slack at ss
     - 6.313 ns (clock report). The trial of change (a) on route-8 leaves 4.333 ns (``make b0-trial``).
     - 4.142 ns with the tie-break (slow corner, ``build/b0/timing.txt``)
   * - Throughput, cycles per unit
     - 259.90 on the RTL and on the final netlist (gate simulation, 24 of 24 runs pass)
     - 259.90 on the B0 RTL and on the B0 final netlist (gate simulation, 24 of 24 runs pass)
   * - Outline
     - 2,614.18 x 1,751.68 um, 4,579,200 um2 (open), aspect 1.492
     - the same
   * - Utilization
     - 17.6% placed, bound by the macros (floorplan check)
     - the same
   * - Routing
     - no gcell edge over the adjusted capacity after the last global route, 0 router violations
     - changed nets only, 0 violations
   * - Clock tree at ss
     - register spread 0.478 ns, insertion 3.39 ns mean, memory clock pins within 0.296 ns of the
       registers' mean, port register skew 0.311 ns (limit 0.5)
     - clock nets unchanged
   * - Scan
     - 575/575/574 x 6 flops, shift simulation of the final netlist passes
     - chains unchanged
   * - Reset
     - four-state simulation passes on the synthesized and final netlists
     - four-state simulation passes on the final netlist (``make b0-reset-sim``)
   * - Spares
     - 99 groups, 3.45% (open), every logic cell within 150 um of one, farthest 146.6 um
     - 79 spare cells used (21 groups), 78 groups stay complete, 2.72%, 90.49% of logic within 150 um
       of one, farthest 274.1 um
   * - Coverage
     - 100% lines, 99.8% branches
     - 100% lines, 99.8% branches, with the B0 tests sibling_age and empty_pop
   * - Mutants
     - 28 of 30 and 20 of 20, the two survivors proved harmless (``make mutant-proof``)
     - 28 of 30 and 20 of 20, also by the design's own bench alone (rel-b0-2)
   * - Slew, load, antennas
     - pass, 0 antenna nets
     - pass, 0 antenna nets, worst changed net 0.6694 ns on the B0 build's extraction, B0 slew check
       passes
   * - Static IR drop
     - 17.5 mV (0.97%) VDD, 17.2 mV (0.95%) VSS, fed at both ends of every met5 strap, each memory at
       its Liberty power on the workload (4.4 to 7.2 mW)
     - 17.5 mV (0.97%) VDD, 17.2 mV (0.95%) VSS, the same feed
   * - Power-grid current density (run em-1)
     - worst 84.4% of the limit, a one-cut via4 between a met4 and a met5 strap, at 146 mW (logic at an
       input activity of 0.2, each memory at 8 mW)
     - the same, 84.4% at 146.2 mW
   * - DRC, LVS
     - pass (KLayout deck), LVS pass
     - pass, LVS pass, [frozen] holds base layers, placement, clock tree, ports and pins
   * - Equivalence
     - pass
     - B0 netlist proved equal to the RTL with both patches, A0 and change (a) alone proved different
   * - Base layers
     - n/a
     - XOR of 23 layers: no difference

A weakness was found on the way and is not closed. Change (b) still takes 12 of its 21 cells from five
groups that change (a) also uses around the compare.

Die area
--------

The die is 4,579,200 um2 (2,614.18 x 1,751.68 um, runs route-8 and b0-5) against at most 3,540,000 um2,
the 45% outline of the frozen netlist. Three rows of three macros in that outline were placed and routed
globally in sixteen variants (runs grid-1 to grid-7, the floorplan description, section "Packing into the
45% outline"), and none came near the zero overflow that detailed routing needs. The best that keeps
every used macro face on rows left 2.5% of the die over capacity after placement, grid-1 overflowed 3,733
tracks after the clock tree, and the congestion at the ends of the row gaps stayed at 2.4% to 3.6% of the
die even at 30% utilization. With the router's 100 rounds that closed route-8, the packing still left
2,058 edges over after its last route (run grid-8).

The packing's shape is the limit. It has no pocket between the staging banks and the south pins, only a
300 x 459 um mouth, where the read issuer, the return and the destination (48% of the cell area) would need
about 287,000 um2 of rows at 45%, about twice the mouth. Placed, the mouth held 100,620 um2 of cells (73%),
the other units were strung along the 80 to 120 um gaps and bands, and nets inside single units made most
of the congestion (run grid-9). Fencing the issuer's registers out of the mouth raised the trial's
congestion from 2,788 to 63,817 tracks (run grid-9b).

Two rows of turned banks fit only without edge strips, and the nets across their north row came to about
980 on about 375 tracks, so that packing was not built. Two columns of turned banks on each side, around
one pocket, would put 533 to 599 nets across each inner column on about 556 east-west tracks (counted,
not built). In every packing the macros with their halos take 77% of the 45% core, so either the logic
gets only slivers or the rows across the macro rows or columns shrink to 111.6 um. Both revisions keep
the two-row floorplan, the smallest die that closed. Narrower columns beside the group map overflowed
more (runs fp-1 to fp-4 and route-3).

Spare cover
-----------

The 99 complete spare groups are 3.45% of instances (runs route-7 and route-8) against about 2%. Every
logic cell lies within 150 um of a complete group (farthest 146.6 um, route-8), because the groups cover
samples of every row, so that the buffers that the clock tree and repair add later are reached too. Of
these, 19 stand at the heap compare for B0's tie-break.

The least cover of route-7's logic at 150 um that keeps 16 groups within 75 um of the compare needs 74 or
75 groups on a 20 um grid of group sites. These are the solver's proven bound and its best cover after
3,600 s on 8 threads (``make least-cover`` with ``--cluster 16``). No set of groups on that grid reaches
2.5% (71 groups), the top of the window of 1.5% to 2.5%, and the least there is 2.60%, against the 99
groups that the placement sets down. Without the 16 groups at the compare the same cells need 58 to 61
groups (2.16%, 3,600 s on 8 threads), so the compare cluster that change (a) needs costs at least 13
groups and is what keeps the share above the window.

Two other covers were tried. A cover of the placed cells in place of samples of every row chose 96 groups
(run sp-1), because at this placement density the logic reaches every row, so it was not kept. On the
spare script's own cover problem of route-8, the solver's best after 900 s on 8 threads takes 96 groups
against the script's greedy 99 at the flow's 140 um, and even at the full 150 um it needs 85 groups,
2.98% (run sp-2). The greedy cover is therefore not the cause.

Release 2.0
-----------

Release 2.0 hands over C0, a full-layer revision made to recover power. Its RTL carries B0's two changes as
the ECO patches give them, a clock gate on every used memory port and gates on two register groups that
load only now and then, and it keeps release 1.2's die, pins, macros and power grid. The memory model
charges every clock edge the same, selected or not, and most cycles select no heap, bitmap or group-map
bank, so the memory clock pins went from 26.3 mW to about 13 mW on the locked workload and the block from
88.9 to about 73 mW. The spare groups are the least cover of every row (69 groups, 2.44%), and the
memories' arcs are derated by the corner ratios of the cells beside them. A0 and B0 stay buildable from
release 1.2's commit ``3264c55``.

C0's first layouts (runs c0-1 to c0-10) stopped before detailed routing on a few gcell edges over capacity,
at the band fence's east side and over the banks. The fence now takes the logic that feeds only its units,
and met5 keeps its full track count in global routing. c0-13 is the released layout.

Release 2.1
-----------

Release 2.1 is a late change to C0 for what a reading of release 2.0 found. The self-test now reads port 1
of the staging banks with every port-0 read. Port 1 is the port from which the destination stream reads
every group, and until then no test selected it. A fresh review of the first version, which compared the
two ports' words in the wrapper, showed that port 1's pins face away from port 0's, so each wrapper now
reduces the port-1 word to an all-zeros and an all-ones bit beside its pins, and the self-test checks them
against the March background. The same review showed a core reset stopping a port's clock with the port
still selected, so the core reset now sets the trailing-edge registers. The stuck-at faults of the memory
clock gate enables were sorted by what sees them (design review, Memory gate enables by fault class).

The memories' hold checks now take the sign-off's early check factor of 1.10 with 0.045 ns of extra hold
uncertainty at the memory clock pins, as tight as the former 0.38, so the constraint check passes and its
tool row is gone. The first layouts (c0-14a to c0-14c) stopped at the last global route, because the band
fence pulled the port-1 reductions to the middle of the band. Logic fed by memory outputs now stays beside
its memory, and c0-14 is the released layout. ``make signoff`` also rebuilds release 1.2 from its commit
(run rel12-rebuild), whose A0 and B0 come out byte for byte as route-8 and b0-5. A whole ``make signoff`` from a clean checkout (run rel-2.1) rebuilt C0 and
release 1.2 with the same final layouts and figures, and CI passed on a fresh clone (run ci-2.1b).

Release 2.2
-----------

Release 2.2 is a late change to C0 for the one class of release 2.1's gate fault table that failed the
function unseen: a port enable whose branch into its clock gate's OR is stuck at 0. Mission mode loses the
first edge of every access, the self-test holds the gate open and scan forces it open, so only mission
mode saw it. Each of the 13 gate enables now feeds an observation register that scan insertion puts in a
chain. A fresh review of the change, while its first layout ran, gave rows E1 to E10 of the design review,
and the benches and checks that answer them: the gate fault bench forces the branch and counts what the
register captures, an observation check finds the registers in the final netlist's chains, fed from their
gate's enable, and a capture test of the final netlist, loaded and unloaded through the chains, sees each
gate's port enable pin held at 0.

The first layout (c0-15a) routed and met sign-off, but the memory derate check measured 2.80 against the
memories' late factor of 2.60. With 2.90 in repair as well, the last global route left a track over at
the group map's corners (c0-15b to c0-15e), so repair keeps 2.60 and sign-off times the memories at 2.90,
which the same layout meets (c0-15). The sign-off's mutant draw on the new RTL left the staging bank 0
all-zeros bit stuck at 1 alive, and the port-1 self-test bench now kills it. A whole ``make signoff`` from a clean checkout (run rel-2.2) rebuilt C0 and release 1.2 with the same final
layouts and figures, and CI passed on a fresh clone (run ci-2.2).

Release 2.3
-----------

Release 2.3 mends five faults that simulation of release 2.2's RTL showed: the bitmap scan read a word
every two cycles, which cost the latency tolerance up to 3 cycles a unit, an invalidation missed the
second bitmap bank when both victims were one block, a core reset that cut a returning unit broke the
return port's framing for good, every invalidation cleared STATUS.IDLE for a cycle, and a core reset could
cut pready between pclk edges and have the same APB access executed twice. Each has a test in a new own
bench, which fails on release 2.2's RTL. The mended RTL drew 75.70 mW on its first layout (c0-16d), over
C0's 75.6 mW, until the scanner's new registers got clock gates, and the APB response held two more pclk
edges moved the heap test's timing onto an insert in the cycle of a pop, which the bench's sibling-order
model did not accept, so the insert now goes first. The new RTL left one to 17 gcell edges over in most of
its layouts (c0-16a to c0-16q). Moving the group map onto a gcell line and spreading the south pins cleared
the structural ones, and the last layout (c0-16), with repair at the memories' sign-off factor of 2.90,
routed with none and met the whole sign-off but the die-area goal.
A whole ``make signoff`` from a clean checkout (run rel-2.3) rebuilt C0 and release 1.2 with the same final
layout of C0 and the recorded figures of all three, and CI passed on a fresh clone (run ci-2.3). A fresh
review of the change while it was signed off found two faults in the interface's table of APB accesses
against a core reset (design review, rows F1 and F2), which was corrected.


Release 2.4
-----------

Release 2.4 mends a fault of release 2.3's return framing. The framing dropped beats numbered other than 0
where a first beat was due until the first beat numbered 0, to get rid of a unit that a core reset had cut,
and so also dropped the first unit after power-up or any reset when its beat 0 was misnumbered. That
unit's tag stayed in use, it got no failed record, and the engine could not drain. A new test of the
engine cases fails on release 2.3's RTL.

A fresh layout of the mended RTL left three gcell edges over in the south pocket (c0-17a), where met2 runs
at its adjusted capacity over a wide band, as most layouts of release 2.3 had. The mend is a gate or two,
so C0 keeps c0-16's layout: the flow places and routes the RTL without the mend, which gives c0-16 byte for
byte, and an ECO on the routed layout adds the mend and routes its nets. The first mend framed from any
descriptor taken, and its layout (c0-17) met the whole sign-off but the die-area goal. A fresh review of
it (design review, rows G1 to G10) found that the remains of a cut unit arriving during the first bitmap
fetch were then framed and lost the fold, which release 2.3 had dropped, and that the test passed several
wrong mends. The framing now starts at the first unit read taken, the test pins the rule with 13 cases and
six mutants, the ECO builds the unit read taken in the north and checks that no other wire moved, and CI
proves the final netlist equal to the RTL. Its layout is c0-18.

Release 2.5
-----------

Release 2.5 mends a case of release 2.4's return framing. After a core reset that cut a unit, a beat of
its remains with a wrong beat number of 0 started a unit, which the first unit read did not end. The new
fold's first unit then completed it, every later unit was framed off, and the fold was lost with tags in
use and the engine busy until the next core reset. The first unit read taken after a reset now empties a
slot that is filling, starts the fill position and the CRC again and drops the beat of its own cycle. A
new test of 17 cases fails on release 2.4's RTL, and six wrong restarts are caught.

The change touches the fill position, the slot states, the CRC register and the taken beat's tree, more
than release 2.4's two gates, and a fresh layout of that smaller change had not routed. C0 keeps c0-16's
layout, the framing ECO and now a second ECO that adds the read_seen scan flop and 15 gates. The router
moved seven neighbouring nets to fit them, which the script lists. Its layout is c0-19.
