# Fold engine

The fold engine is the garbage-collection mover of a DRAM-less QLC SSD controller, one flat block in
sky130hd at 75 MHz with nine SRAM macros. It keeps up to 1,024 victim blocks in a heap ordered by valid
count, reads each victim's valid 4 KB units through the LDPC decoder, checks their CRC-32, and writes them
out as 16-unit wordline groups with one map-update record per unit. The buffer manager's 290-bit
write-data bus crosses it from west to east in two register stages.

![Routed C0 layout, run c0-13](runs/c0-13.png)

C0 is the current revision, a full-layer revision made to recover power. It carries B0's two changes in
its RTL ((a) the heap's sibling compare resolves equal valid counts toward the older block, and (b)
STATUS[9] records a fold request that found the heap empty), so it behaves as B0 and runs B0's bench. Each
used memory port has its own clock gate, open only in the cycles that select the port and one after, and
the self-test read register and the heap's entry registers are gated too. Die, pins, macros, power grid and
port budgets are release 1.2's. A0 and its metal-only respin B0, the layouts of release 1.2, stay
buildable from commit `3264c55`.

## Targets and results

C0 figures come from run c0-13 of the [runs table](runs/runs.rst), read from the whole sign-off
(`runs/signoff.csv`) and the own checks unless another run is named. A0 figures are release 1.2's (route-8),
with its timing under the current memory derates (run rel12-derate). Run rel-2.0 rebuilt C0 from a clean
checkout of commit `74b62c2` with the same figures.

| Target | Specification | C0 (c0-13) | A0 (route-8) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed (rel-2.0); open: die-area goal, constraint check (tool row) | SIGNOFF OPEN, 29 checks passed |
| Power | workload at tt, at most 75.6 mW for C0 (15% below 88.9 mW) | 72.7 mW (18.3% below) | 88.9 mW |
| Setup | 13.333 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | +0.626 ns (func, ss) | +0.547 ns |
| Hold, every mode | met at every corner | +0.098 ns at ff | +0.121 ns |
| Heap sibling compare | fits one cycle; C0 keeps B0's 4 ns | 4.886 ns at ss (clock report) | 6.313 ns without the tie-break |
| Throughput | 260 cycles per unit or fewer, on RTL and final netlist | 259.90 cycles | 259.90 cycles |
| Next victim | within 24 cycles | 8 cycles | 8 cycles |
| Cells | about 14,000 with spares, at most 28,000 | 13,303 synthesized | 13,183 |
| Outline | 1.5:1 (1.48 to 1.52), die at most 3,540,000 um2 | 4,579,200 um2, aspect 1.492 (open) | the same |
| Routing | met1 to met5, no overflow before detailed routing | 0 edges over | 0 |
| Scan | eight chains within 5% | 569 x 4, 568 x 4 flops | 575/575/574 x 6 |
| Reset | no control output unknown after reset | four-state simulation passes | passes |
| Spares | about 2%, no logic over 150 um from a complete group | 69 groups, 2.44%, farthest cell 148.3 um | 3.45% |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | the same |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Static IR drop | 3% per rail, memories at Liberty plus 3 mW | 15.2 mV (0.84%), VDD | 17.5 mV (0.97%) |
| Current density | technology LEF's DC limits | worst via4 at 84.7% | 84.4% |
| DRC, LVS, antennas | clean | pass | pass |
| Equivalence | final netlist equal to the RTL | pass | pass |

The memories' power is the kit's Liberty model, which charges every clock edge the same, selected or not.
The saving of the memory clock gates (26.3 to 13.1 mW) is therefore the model's; an unselected edge that
costs the silicon less would make it smaller. The power by group is in the integration notes (Power).

## Release

This is release 2.0. It hands over C0 from run c0-13, with the hand-off views of `make views`. A whole
`make signoff` from a clean checkout of commit `74b62c2` (run rel-2.0, 14.2 minutes) rebuilt the same final
DEF and netlist and the figures above, and ended in SIGNOFF OPEN with 28 checks passed, so C0 is not
signed off. Timing in every mode and
corner, the electrical limits, routing, DRC, LVS, equivalence, the bench, coverage, mutants, power and drop
are closed, and so are the own checks. Three items stay open, each in `signoff/pending`:

* The die is 4,579,200 um2 against at most 3,540,000 um2, release 1.2's floorplan, kept so that C0's
  figures compare with A0's. No smaller outline of these macros routed (floorplan description).
* The spare groups are 2.44% of instances against about 2%. They are the proven least cover of every row,
  which reaches the cells added after placement too, and on this floorplan that needs at least 66 groups.
* tool: the sign-off takes the memories' early check derate of 0.38 as a relaxation, but their hold times
  are negative and the factor tightens them. `make memory-derate` holds the factors to the ratios measured
  on the cells beside the memories.

Weaknesses found on the way and not closed:

* The gate enables of the memory clocks are observed only in mission mode: test mode and the self-test
  force the gates open, so a stuck enable escapes both (design review, C6).
* The locked bench never reads a unit location with bits 19 to 23 or 25 set. `make issuer-lookup-bench`
  covers the tag lookup and the copied-unit record for every bit, but not failed records or the
  invalidation compares.
* No formal proof shows C0 equal to B0; the bench, the memory clock benches and the equivalence of each
  netlist with its own RTL stand for it.

How the releases came about is told in the [release history](runs/history.rst).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the front of C0's sign-off (`signoff run signoff/fold_engine_c0.toml --only lock,design,bench,coverage,mutants`),
synthesis, the flow through the clock tree, the equivalence check of the placed netlist, the early
sign-off and the floorplan check. `.ci/run` builds in a fresh, empty folder of its own for each run. On a
fresh clone of commit `2c82e2f` with an empty HOME it took 10.5 minutes (7 passed, 0 failed, run ci-2.0b).

`make signoff` builds C0 from a clean checkout to GDS, runs the whole sign-off and then the own checks.
Single stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` and `views`;
`make power-breakdown` divides a sign-off run's power by group. `build/` may be a link to a folder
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
| `model/`, `tb/` | reference model and testbench (locked), the C0 bench build, and the own benches of the memory clocks and the issuer's tag lookup |
| `constraints/` | SDC by mode, and the flow's set |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan, spare and repair scripts |
| `checks/` | the project's own checks: floorplan, spares, clock report, congestion, scan shift and reset simulations, views, power-grid current density, memory derates, power breakdown, the mutant proof |
| `tests/cases/` | generators of the bad inputs that the own checks are seen to fail on |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, design review, integration notes |
| `eco/` | B0's bench patch (locked), which C0's bench applies |
| `runs/` | run table, run records, release history, layout pictures and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names a particular tool |
