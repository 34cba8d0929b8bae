# Fold engine

The fold engine is the garbage-collection mover of a DRAM-less QLC SSD controller, one flat block in
sky130hd at 75 MHz with nine SRAM macros. It keeps up to 1,024 victim blocks in a heap ordered by valid
count, reads each victim's valid 4 KB units through the LDPC decoder, checks their CRC-32, and writes them
out as 16-unit wordline groups with one map-update record per unit. The buffer manager's 290-bit
write-data bus crosses it from west to east in two register stages.

![Routed C0 layout, run c0-19](runs/c0-19.png)

C0 is the current revision, a full-layer revision made to recover power. It carries B0's two changes in
its RTL ((a) the heap's sibling compare resolves equal valid counts toward the older block, and (b)
STATUS[9] records a fold request that found the heap empty), so it behaves as B0 and runs B0's bench. Each
used memory port has its own clock gate, open only in the cycles that select the port and one after, and
the self-test read register and the heap's entry registers are gated too. From release 2.1 the self-test
also reads port 1 of the staging banks, and the core reset keeps every memory port clocked deselected.
From release 2.2 each memory port gate's enable is sampled by a register in a scan chain, so scan capture
sees a port enable that no longer opens its gate. Release 2.3 mends five faults of the scanner, the return
assembler and the APB slave that simulation showed, and lays C0 out again. Release 2.4 mends the return
assembler's framing of the first unit after a reset, and release 2.5 ends a unit begun among the remains
of a cut unit at the first unit read. Both go into release 2.3's layout by ECOs on the routed layout. Die,
macro rows, power grid and port budgets are release 1.2's. The group map stands 2.18 um further west, and
the south pins are spread wider. A0 and its metal-only respin B0, the layouts of release 1.2, are rebuilt
by `make signoff` from commit `3264c55`. B0's ECO scripts and patches are kept in `eco/` (and their tool
includes in `tools/`), outside the build and CI, and run at that commit.

## Targets and results

C0 figures come from run c0-19 of the [runs table](runs/runs.rst), read from the whole sign-off
(`runs/signoff.csv`, recorded on the build of commit `1713d8e`) and the own checks unless another run is
named. A0 and
B0 figures come from run rel12-rebuild, which rebuilt release 1.2 from commit `3264c55` with that commit's
own constraints and checks.

| Target | Specification | C0 (c0-19) | B0 (rel12-rebuild) | A0 (rel12-rebuild) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; open: die-area goal | SIGNOFF OPEN, 29 passed (30 in a work-area checkout); open: die-area goal | SIGNOFF OPEN, 28 passed (29 in a work-area checkout); open: die-area goal |
| Power | workload at tt, at most 75.6 mW for C0 (15% below 88.9 mW) | 74.0 mW (16.8% below) | 88.9 mW | 88.9 mW |
| Setup | 13.333 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | +0.409 ns (func, ss) | +0.546 ns | +0.547 ns |
| Hold, every mode | met at every corner | +0.128 ns at ff | +0.121 ns | +0.121 ns |
| Heap sibling compare | fits one cycle; C0 and B0 keep 4 ns | 4.577 ns at ss (clock report) | 4.280 ns (b0-4) | 6.313 ns without the tie-break (route-8) |
| Throughput | 260 cycles per unit or fewer, on RTL and final netlist | 259.90 cycles | 259.90 cycles | 259.90 cycles |
| Next victim | within 24 cycles | 8 cycles | 8 cycles | 8 cycles |
| Cells | about 14,000 with spares, at most 28,000 | 14,123 synthesized | 13,209 | 13,183 |
| Outline | 1.5:1 (1.48 to 1.52), die at most 3,540,000 um2 | 4,579,200 um2, aspect 1.492 (open) | the same | the same |
| Routing | met1 to met5, no overflow before detailed routing | 0 edges over (c0-16's route), ECOs routed with no violation | ECO route, 151 nets | 0 |
| Scan | eight chains within 5% | 584 x 1, 583 x 6, 582 x 1 flops | A0's | 575/575/574 x 6 |
| Reset | no control output unknown after reset | four-state simulation passes | passes | passes |
| Spares | about 2%, no logic over 150 um from a complete group | 69 groups, 2.31%, farthest cell 148.3 um (open) | 79 cells of 21 groups used, 78 complete groups left | 99 groups, 3.45% (open in release 1.2) |
| Base layers | B0 changes metal only | n/a (full-layer revision) | XOR with A0 passes, 23 layers | n/a |
| Coverage | 90% of lines and branches | 99.4% lines, 99.1% branches | 100% lines, 99.8% branches | the same |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Static IR drop | 3% per rail, memories at Liberty plus 3 mW | 15.3 mV (0.85%), VDD | 17.5 mV (0.97%) | 17.5 mV (0.97%) |
| Current density | technology LEF's DC limits | worst via4 at 83.7% | passes | 84.4% |
| DRC, LVS, antennas | clean | pass | pass | pass |
| Equivalence | final netlist equal to the RTL | pass | pass | pass |

The memories' power is the kit's Liberty model, which charges every clock edge the same, selected or not.
The saving of the memory clock gates (26.3 to 13.1 mW) is therefore the model's; an unselected edge that
costs the silicon less would make it smaller. The power by group is in the integration notes (Power).

## Release

This is release 2.5, which ends a unit begun among the remains of a cut unit at the engine's first unit
read after a core reset, taken into C0's layout by a second ECO (run c0-19), with the hand-off views of
`make views`. C0's whole sign-off ends in SIGNOFF OPEN with 28 checks passed and the die-area goal open,
so C0 is not signed off. Timing in every mode and corner, the constraint check, the electrical limits,
routing, DRC, LVS, equivalence, the bench, coverage, mutants, power and drop are closed, and so are the 21
own checks of C0. A whole `make signoff` from a clean checkout of commit `b0549e0` (run rel-2.5, 53.7
minutes) rebuilt the same final DEF and netlist of C0 and the figures above, passed every own check, and
rebuilt release 1.2 with its recorded figures. What changed from release 2.4:

* After a core reset that cut a unit, a beat of that unit's remains that carried a wrong beat number of 0
  started a unit, which was still part way in when the next fold's first unit came back. It swallowed that
  unit's beats, and the whole fold was lost with no failed record, tags stayed in use and the engine could
  not idle until the next core reset. The first unit read taken after a reset now ends a unit that is part
  way in: the slot that is filling is emptied, the fill position and the running CRC start again, and the
  beat accepted in the cycle of the take is dropped (interface description, Decoder return). Such a unit
  keeps STATUS.IDLE at 0, and a self-test start is refused, until that read or the next core reset.
* `make engine-cases` has a test of 17 cases of remains that hold a beat numbered 0 (at the held beat and
  at later beats, a held beat 0 whose unit is not delivered whole, STATUS and the self-test before the
  fold, a beat at the edge of the first unit read, and a misnumbered first unit of the new fold), which
  fails on the RTL of release 2.4 (`make engine-cases-before-restart`, 4 of 4 runs caught), and `make
  engine-cases-negative` catches six wrong restarts. The 13 cases of release 2.4's framing test pass.
* Layout: `flow/scripts/restart_eco.tcl` runs after the framing ECO and ahead of the repair of the routed
  layout. It adds the read_seen scan flop beside framed, after it in its scan chain, and 15 gates: the
  restart, a nor2b in place of the inverter at the root of the taken beat's tree, a clear on each fill
  position bit, an empty on each slot state and the start value at the roots of the CRC's two select
  trees. It routes 38 nets, and the router moved seven neighbouring nets, which the script lists. The
  final netlist is proved equal to the RTL (`make equiv-final`), and not to release 2.4's RTL. Every figure
  stated before holds: 259.9 cycles a unit, 8 cycles to the next victim, 4.577 ns on the heap compare,
  74.0 mW against 75.6 mW, and the APB table (`make engine-cases`), whose logic is untouched.

Items that stay open:

* The die is 4,579,200 um2 against at most 3,540,000 um2, release 1.2's floorplan, kept so that C0's
  figures compare with A0's. No smaller outline of these macros routed (floorplan description). It is in
  `signoff/pending`.
* The spare groups are 2.31% of instances against about 2%. They are the proven least cover of every row,
  which on this floorplan needs at least 66 groups. It is in `signoff/pending`.
* `make signoff` fails, because release 1.2's own spare check fails on A0's 3.45%, which release 1.2
  listed as open. C0's sign-off and own checks pass apart from the die-area goal.

Weaknesses found on the way and not closed:

* The routing margin around the group map is thin. 16 of the 18 layouts of the RTLs of releases 2.3 and
  2.4 left one to 17 gcell edges a track over before detailed routing, at places that moved from run to
  run (runs c0-16a to c0-16q and c0-17a), and the mouth beside the group map carries 884 nets against the
  floorplan check's limit of 912. C0's layout is c0-16's with two ECOs, so a further change of the RTL
  needs another ECO or layout trials.
* The base check hashes the base RTL alone. The constraints, flow settings and base netlist are not
  hashed, so a change of them would show only in the sign-off's recorded figures.
* The ECO scripts name the base layout's cells that they change and stop if one is missing or of another
  kind. They rely on the base layout being c0-16's, and the equivalence of the final netlist with the RTL
  is what shows that they changed the right cells.
* The locked bench never starts a unit among the remains, so it no longer reaches the restart's emptying
  of a filling slot, and its line and branch coverage fell from 99.6% and 99.3% to 99.4% and 99.1%. The
  engine cases cover that branch.
* The first units of a new fold after a reset are tested with a misnumbered beat 0 only (values 1, 2, 3,
  7, 128, 255), on one victim and one wordline. A misnumbered later beat, a decode failure or a CRC error
  on those units are not tested there. A second core reset during the remains, remains after the first
  unit read, and a first unit read taken while the other slot holds a unit are not tested.
* Three framing mutants differ from the design only when remains of a cut unit arrive after FOLD_ENABLE,
  and a whole unit from before the reset on a tag that a new read has taken is copied. Both rest on the
  controller's flush, and so does this case: remains that arrive while the first unit read waits, with a
  beat numbered 0 on the tag of that read, free the tag at the lookup, and the restart then drops that
  unit, whose own return later counts as an unknown-tag unit (4 copied and 1 unknown in a probe).
* The framing mutant that took a beat accepted with the first unit read as framed is equivalent to the
  design since the restart, which drops that beat, and is no longer run. This rests on reasoning and on
  both framing tests passing with it, not on a proof.
* No ATPG was run. The capture test shows one state a gate, and only stuck-at-0 on the port enable pins of
  the gates' ORs. A slow transition on that branch escapes every test, since capture runs at the shift
  clock and the self-test holds the gates open. The gate pin beyond the observation register held at 1
  costs power alone and is seen by nothing.
* Port 1 is tested only while port 0 reads the same word, never while port 0 writes another word, which is
  the mission's pattern, and the unused read ports of the heap, bitmap and group-map banks are not tested.
* The locked bench never reads a unit location with bits 19 to 23 or 25 set. `make issuer-lookup-bench`
  covers the tag lookup and the copied-unit record for every bit, and `make issuer-invalidation-bench`
  the tag table's invalidation compare for every tag and bit at both values, but no bench covers failed
  records on every bit.
* No own bench checks the heap's order when an insert meets a pop. The locked bench's heap test found the
  old behaviour in its two-state run only; the four-state run of the same test passed.
* No formal proof shows C0 equal to B0; the bench, the memory clock benches and the equivalence of each
  netlist with its own RTL stand for it.

How the releases came about is told in the [release history](runs/history.rst).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the front of C0's sign-off (`signoff run signoff/fold_engine_c0.toml --only lock,design,bench,coverage,mutants`),
the engine cases, synthesis, the flow through the clock tree, the equivalence check of the placed netlist,
the early sign-off, the floorplan check, and the final layout with the framing and restart ECOs and the
equivalence of its netlist with the RTL. `.ci/run` builds in a fresh, empty folder of its own for each
run. On a fresh clone of commit `b0549e0` with an empty HOME it took 16.5 minutes (10 passed, 0 failed, run
ci-2.5), while a whole `make signoff` ran beside it, and its final layout was c0-19's byte for byte.

`make signoff` builds C0 from a clean checkout to GDS, runs the whole sign-off and then the own checks,
and then rebuilds release 1.2 (`make release-1.2`: commit `3264c55` exported into `build/release-1.2/tree`,
where that commit's own `make signoff` builds A0, B0 by its ECO scripts, both sign-offs and their own
checks). Single stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` and `views`.
`make synth` synthesizes the RTL, which sign-off reads, and the layout stages start from the layout base
(the RTL without `flow/framing_mend.patch`, synthesized apart). `make eco` adds the framing mend and the
restart to the routed layout by their ECOs and repairs it. `make power-breakdown` divides a sign-off run's power by group. `build/` may be a link to a folder
elsewhere.

The project needs these installed tools:

* `signoff`, the sign-off command, configured in `signoff/fold_engine_c0.toml`, with the locked limits in `signoff/fold_engine.limits.toml` and the locked design description of A0 in `design.json`
* the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step
* OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout (its Python module in `$PYTHON_EXE`), SymbiYosys with Yices for the mutant proof, jq and patch, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`)
* OR-Tools and NumPy from PyPI, which placement installs into a virtual environment under `build/` for the spare cover

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of C0, one module per file |
| `model/`, `tb/` | reference model and testbench (locked), the C0 bench build, and the own benches of the memory clocks, the gate fault classes, the port-1 self-test, the issuer's tag lookup and the engine cases |
| `constraints/` | SDC by mode, and the flow's set |
| `flow/` | flow settings, the floorplan, pin, power-grid, scan, spare and repair scripts, and the return framing and restart ECOs with the patch that gives the layout base |
| `checks/` | the project's own checks: floorplan, spares, clock report, congestion, scan shift and reset simulations, gate enable observation and scan capture, views, power-grid current density, memory derates, power breakdown, the mutant proof |
| `tests/cases/` | generators of the bad inputs that the own checks are seen to fail on |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, design review, integration notes |
| `eco/` | B0's bench patch (locked), which C0's bench applies, and B0's ECO scripts and patches of release 1.2, outside the build, which run at commit `3264c55` |
| `runs/` | run table, run records, release history, layout pictures and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names a particular tool |
