# Fold engine

The fold engine is the garbage-collection mover of a DRAM-less QLC SSD controller. It keeps up to 1,024
victim blocks in a heap ordered by valid count, reads each victim's valid 4 KB units through the LDPC
decoder, checks their CRC-32, and writes them out as 16-unit wordline groups with one map-update record per
unit. The buffer manager's 290-bit write-data bus crosses it from west to east in two register stages. It
is one flat block in sky130hd at 75 MHz with nine SRAM macros.

![Routed A0 layout, run route-8](runs/route-8-small.png)

Two revisions are built. A0 is the layout of the frozen RTL, and B0 is a metal-only respin of it that
wires two changes from spare cells: the heap's sibling compare resolves equal valid counts toward the older
block, and STATUS[9] records a fold request that found the heap empty.

## Targets and results

A0 figures come from run route-8, built from commit `58e4fae`, whose global route settings are the only
change to A0's flow since route-7; it starts from route-7's placement and clock tree. On a fresh clone of
commit `7b04d92`, `make final` and `make b0` gave the same final DEF and netlist of both revisions, and the
same GDS but for its time stamps. On a new machine, both revisions rebuilt from commit `9fecc37` and signed
off with the sign-off command as installed there (signoff 1.6d) gave the same figures to the last digit
(runs chk-a0 and chk-b0), as did the whole sign-off again at commit `92b525c` (run chk-2). B0 figures come from run
b0-5, built from route-8 by the ECO scripts of commit `9e8f239` and signed off with the B0 bench of commit
`8e3d02f`. They are read from the sign-off command's whole run on each revision
(`runs/signoff.csv`) and the project's own checks, unless another run is named. Run names are those of
[runs/runs.rst](runs/runs.rst).

| Target | Specification | A0 (route-8) | B0 (b0-5) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 28 checks pass, the die-area goal is open | not signed off: SIGNOFF OPEN, 29 checks pass, the die-area goal is open |
| Setup, func, WNS at ss / tt / ff | 13.333 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | +0.547 / +3.003 / +3.975 ns, TNS 0 | +0.546 / +3.002 / +3.974 ns, TNS 0 |
| Setup, shift and capture | 50 ns | +20.268 ns or more, TNS 0 | +20.268 ns or more, TNS 0 |
| Hold, every mode | met at ff | +0.121 ns at ff, +0.244 at tt, +0.585 at ss | +0.121 ns at ff, +0.245 at tt, +0.587 at ss |
| Heap sibling compare | 6 ns of setup slack at ss after routing in A0; B0's tie-break met | 6.313 ns (clock report); the trial of change (a) on route-8 leaves 4.333 ns (`make b0-trial`) | 4.142 ns with the tie-break (slow corner, `build/b0/timing.txt`) |
| Throughput | 260 cycles per unit or fewer, on RTL and final netlists | 259.90 on the RTL and on the final netlist (gate simulation, 24 of 24 runs pass) | 259.90 on the B0 RTL and on the B0 final netlist (gate simulation, 24 of 24 runs pass) |
| Next victim | within 24 cycles | 8 cycles | 8 cycles |
| Outstanding reads | 24 to 40 | 40 | 40 |
| Cells | about 14,000 with spares, at most 28,000 | 13,183 synthesized | the same cells |
| Outline | 1.5:1; die at most 3,540,000 um2, aspect 1.48 to 1.52 | 2,614.18 x 1,751.68 um, 4,579,200 um2 (open), aspect 1.492 | the same |
| Utilization | 45% at the start | 17.6% placed, the macros bind (floorplan check) | the same |
| Pins | pass-through west and east in bit order, south buses south, rest north | as specified (floorplan check) | the same |
| Routing | met1 to met5, no overflow before detailed routing | no gcell edge over the adjusted capacity after the last global route; 0 router violations | changed nets only, 0 violations |
| Clock tree | skew, memory clock pins balanced | register spread 0.478 ns, insertion 3.39 ns mean at ss; memory clock pins within 0.296 ns of the registers' mean; port register skew 0.311 ns (limit 0.5) | clock nets unchanged |
| Scan | eight chains within 5% | 575/575/574 x 6 flops; shift simulation of the final netlist passes | chains unchanged |
| Reset | no control output unknown after reset | four-state simulation passes on the synthesized and final netlists | four-state simulation passes on the final netlist (`make b0-reset-sim`) |
| Spares | near 2% of instances, no logic over 150 um from a complete group | 99 groups, 3.45% (open); every logic cell within 150 um of one, farthest 146.6 um | 79 spare cells used (21 groups); 78 groups stay complete, 2.72%; 90.49% of logic within 150 um of one, farthest 274.1 um |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches, with the B0 tests sibling_age and empty_pop |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20; the two survivors are proved harmless (`make mutant-proof`) | 28 of 30 and 20 of 20, also by the design's own bench alone (rel-b0-2) |
| Slew, load, antennas | Liberty and SDC limits, no antenna fault | pass, 0 antenna nets | pass, 0 antenna nets; worst changed net 0.6694 ns on the B0 build's extraction, B0 slew check passes; b0-3 had 0.7609 ns there and failed that check, run b0-1 failed slew and load, and a first B0 on route-7 slew by 1.5 ps (see runs) |
| Static IR drop | 3% per rail, macros at 3 mW | 17.5 mV (0.97%) VDD, 17.2 mV (0.95%) VSS, fed at both ends of every met5 strap, each memory at its Liberty power on the workload (4.4 to 7.2 mW) | 17.5 mV (0.97%) VDD, 17.2 mV (0.95%) VSS, the same feed |
| Power-grid current density | none given; the technology LEF's DC limits (own check) | worst 84.4% of the limit, a one-cut via4 between a met4 and a met5 strap, at 146 mW (logic at an input activity of 0.2, each memory at 8 mW; run em-1) | the same, 84.4% at 146.2 mW (em-1) |
| DRC, LVS | clean | pass (KLayout deck), LVS pass | pass, LVS pass; [frozen] holds base layers, placement, clock tree, ports and pins |
| Equivalence | final netlist equal to the RTL | pass | B0 netlist proved equal to the RTL with both patches; A0 and change (a) alone proved different |
| Base layers | B0 equal to A0 through li1 and licon | n/a | XOR of 23 layers: no difference |
| Power | workload at tt | 88.9 mW | 88.9 mW |

## Status

Release 1.1 hands over A0 (route-8) and B0 (b0-5) as built from commit `58e4fae`, with the views of
`make views`, and neither revision is signed off. It replaces release 1.0 (route-7 and b0-4, commit
`8e3d02f`), whose last global route left 3 tracks of overflow. A target that three well-founded attempts
have missed stays listed in `signoff/pending` with its figure and cause, and the release goes on from the
best routed database; each item below has had its attempts. The whole sign-off passes every check on both
revisions but the die-area goal, which is listed open, so both runs end in SIGNOFF OPEN (route-8 and
b0-5). `signoff run --release`, which admits no pending row and counts only the design's own bench, fails on
both revisions for that goal alone (runs rel-a0-2 and rel-b0-3, 29 and 30 checks passed), as it did on
release 1.0's (rel-a0 and rel-b0-2).
The own spare check fails on A0 (the share), and the other own checks pass (floorplan, scan shift,
four-state reset and power-grid current density on both revisions, the B0 slew check; clock report in
`build/flow`).

What is open stands in `signoff/pending`:

* The die is 4,579,200 um2 against at most 3,540,000 um2, the 45% outline of the frozen netlist. Three
  rows of three macros in that outline were placed and routed globally in sixteen variants (runs grid-1
  to grid-7, floorplan description), and none came near the zero overflow that detailed routing needs;
  with the router's 100 rounds that closed route-8, the packing still left 2,058 edges over (run grid-8).
  Its shape is the limit: it has no pocket between the staging banks and the south pins, only a
  300 x 459 um mouth, where the read issuer, the return and the destination (48% of the cell area) would
  need about twice that at 45%. Placed, cells covered 73% of the mouth, the other units were strung along
  the narrow gaps, and their own nets made most of the congestion (run grid-9). Two rows of turned banks
  fit only without edge strips, and the count of the nets across their north row came to about 980 on
  about 375 tracks, so that packing was not built. Two columns of turned banks on each side, around one
  pocket, would put 533 to 599 nets across each inner column on about 556 east-west tracks (counted, not
  built). In every packing the macros with their halos take 77% of the 45% core. Both revisions keep the
  two-row floorplan, the smallest die that closed.
* The spare groups are 3.45% of instances against about 2%. Every logic cell lies within 150 um of a
  complete group, because the groups cover samples of every row, so that the buffers that the clock tree
  and repair add later are reached too, and 19 groups stand at the heap compare for B0's tie-break. The
  least cover of route-7's logic at 150 um that keeps 16 groups within 75 um of the compare needs 74 or 75
  groups on a 20 um grid of group sites (the solver's proven bound and its best cover after 3,600 s on 8
  threads, `make least-cover` with `--cluster 16`), so no set of groups on that grid reaches 2.5% (71
  groups); the least there is 2.60%, against the 99 groups that the placement sets down. Without the 16
  groups at the compare the same cells need 58 to 61 groups (2.16%), so that cluster is what keeps the
  share above the window. A cover of the placed cells in place of samples of every row chose 96 groups
  (run sp-1), because at this placement density the logic reaches every row, so it was not kept. On the
  spare script's own problem the solver does three groups better than its greedy cover at 140 um, and even
  at the full 150 um it needs 85 groups, 2.98% (run sp-2).

route-8 replaced route-7, whose last global route before detailed routing left 3 tracks over the router's
adjusted capacity. The first global route had stopped after the flow's 30 rounds of rip-up and reroute
while its overflow was still falling; with 100 rounds the repairs' incremental routes clear what it
leaves, and the last route now leaves none. The same setting had been tried on route-7 (run r8-c) and
recorded at 129 tracks, read from a congestion report that a route without overflow leaves as it was; the
global route hook now counts the edges over capacity after the last route itself, and the flow starts
detailed routing only at zero. Placement, clock tree and spares are route-7's, and only the repairs during
and after global routing differ (788 of the cells that both layouts hold stand elsewhere or at another
size in the final DEF). The same router settings
did not bring the three-row packing of the 45% outline near zero (run grid-8: 2,058 edges over).

Before that, route-7 replaced route-5 (56 tracks of overflow, 107 groups at 3.88% with a repair buffer 170.3 um from a
group). Its placement lifts the group map one met5 strap pitch and spreads the cells (density 0.45 with one
site of padding), and its spare groups cover every row. B0's ECO scripts failed on such layouts until
they could put a spare buffer in front of a long changed net and the heap cluster stood at the registers
that the tie-break reads (runs r6-a to r7-f in [runs/runs.rst](runs/runs.rst)). b0-4 replaced b0-3, whose
idle term, driven by a spare NOR2 across 80 um, read 0.7609 ns on the B0 build's extracted wires (0.7368 ns
in sign-off) and failed the B0 slew check: change (b)'s gates now stand by the gates that they drive, and
the B0 build reports every changed net on its estimate and its extraction (`build/b0/estimate.txt`). On
b0-3's changed nets estimated at 0.4 ns or more the extraction read up to 10.3% above the estimate, so
change (b)'s own stop at 0.73 ns on the estimate is not a margin by itself; the B0 slew check on the
extracted wires is. A weakness found on the way and not closed: change (b) still takes 12 of its 21 cells
from five groups that change (a) also uses around the compare.

The RTL is frozen at commit `9f74df0`, the last one that changed `rtl/` (see the specification's RTL freeze
section). B0's changes are patches in `eco/` that the build applies to a copy.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/fold_engine.toml --only lock,design,bench,coverage,mutants`, synthesis, the
flow through the clock tree with its checks, the equivalence check of the placed netlist against the RTL,
the early sign-off on the database after the clock tree and the floorplan check, and ends with a line of
passed and failed steps. It took 6.9 minutes on a fresh clone of commit 78676f0 with an empty HOME (7
passed, 0 failed).

`make signoff` builds A0 from a clean checkout to GDS (about 4 minutes), builds B0 from it with both ECO
scripts, their equivalence proofs, the base-layer XOR and the spare report (`make b0`, about 3 minutes),
runs the whole sign-off on each revision (25 to 35 minutes each, most of it DRC) and then the own checks
(`make own-checks`: floorplan, spare and scan shift checks, the four-state reset and power-grid current
density checks on both revisions, and the B0 slew check). Single stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` (repair on extracted wires and fill), `final`,
`b0` and `views` (the hand-off views of both revisions, each Liberty checked for its corner and for
clock-to-output that falls from the slow model to the fast one, run views-1). Other targets: `b0-rtl-sim` (the testbench on the
B0 RTL), `mutant-proof`, `xor-selftest`, `least-cover DEF=...`, `row-cover` (the solver on the spare
script's own cover problem), `trial-route` (global route of the placed design, with `FOLD_FLOORPLAN=grid`
for the 45% outline trials), `unit-placement` (cell area by unit in boxes of the placed design, and the
units whose nets cross the trial route's congestion) and `b0-trial`.
Each stage redoes only when the content of its inputs changes. `build/` may be a link to a folder
elsewhere, for example under `/var/cache`.

The project needs these installed tools:

* `signoff`, the sign-off command, configured in `signoff/fold_engine.toml` (A0) and
  `signoff/fold_engine_b0.toml` (B0) with the locked limits in `signoff/fold_engine.limits.toml`
* the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  which also gives their versions and which tool runs each step
* OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout (its Python module in `$PYTHON_EXE`),
  SymbiYosys with Yices for the mutant proof, and the sky130A PDK with sky130_fd_sc_hd and
  sky130_sram_macros (`$PDK_ROOT`)
* OR-Tools from PyPI for `make least-cover` and `make row-cover`, which install it into a virtual environment under `build/`

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by mode, and the flow's set |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan, spare and repair scripts |
| `checks/` | the project's own checks: floorplan, spares, clock report, congestion, scan shift and reset simulations, base-layer XOR, views, power-grid current density, the mutant proof |
| `tests/cases/` | generators of the bad inputs that the own checks are seen to fail on |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, design review, integration notes |
| `eco/` | B0: RTL and testbench patches, spare rewiring of both changes, the held ECO route, the B0 build and the trial of change (a) |
| `runs/` | run table, run records, layout pictures and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names a particular tool |
