# Fold engine

The fold engine is the garbage-collection mover of a DRAM-less QLC SSD controller, one flat block in
sky130hd at 75 MHz with nine SRAM macros. It keeps up to 1,024 victim blocks in a heap ordered by valid
count, reads each victim's valid 4 KB units through the LDPC decoder, checks their CRC-32, and writes them
out as 16-unit wordline groups with one map-update record per unit. The buffer manager's 290-bit
write-data bus crosses it from west to east in two register stages.

![Routed A0 layout, run route-8](runs/route-8-small.png)

A0 is the layout of the frozen RTL. B0 is a metal-only respin of it that wires two changes from spare
cells: (a) the heap's sibling compare resolves equal valid counts toward the older block, and (b) STATUS[9]
records a fold request that found the heap empty.

## Targets and results

A0 figures come from run route-8 and B0 figures from run b0-5 of the [runs table](runs/runs.rst), read
from the whole sign-off (`runs/signoff.csv`) and the own checks unless another run is named. Run rel-1.2
rebuilt both from a clean checkout of commit `1c8f8ed` with the same figures.

| Target | Specification | A0 (route-8) | B0 (b0-5) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed (rel-1.2) | SIGNOFF OPEN, 30 checks passed (rel-1.2) |
| Setup | 13.333 ns at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | +0.547 ns (func, ss) | +0.546 ns (func, ss) |
| Hold, every mode | met at ff | +0.121 ns at ff | +0.121 ns at ff |
| Heap sibling compare | 6 ns of setup slack at ss after routing in A0, B0's tie-break met | 6.313 ns | 4.142 ns with the tie-break |
| Throughput | 260 cycles per unit or fewer, on RTL and final netlists | 259.90 cycles | 259.90 cycles |
| Next victim | within 24 cycles | 8 cycles | 8 cycles |
| Outstanding reads | 24 to 40 | 40 | 40 |
| Cells | about 14,000 with spares, at most 28,000 | 13,183 synthesized | the same cells |
| Outline | 1.5:1 (aspect 1.48 to 1.52), die at most 3,540,000 um2, 45% utilization at the start | 4,579,200 um2, aspect 1.492 (open) | the same |
| Pins | pass-through west and east in bit order, south buses south, rest north | as specified | the same |
| Routing | met1 to met5, no overflow before detailed routing | 0 overflow | changed nets only |
| Clock tree | skew, memory clock pins balanced | port register skew 0.311 ns | unchanged |
| Scan | eight chains within 5% | 575/575/574 x 6 flops | unchanged |
| Reset | no control output unknown after reset | four-state simulation passes | four-state simulation passes |
| Spares | near 2% of instances, no logic over 150 um from a complete group | 3.45% (open) | 2.72% left complete |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches | 100% lines, 99.8% branches |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Slew, load, antennas | Liberty and SDC limits, no antenna fault | pass | pass |
| Static IR drop | 3% per rail, macros at 3 mW | 17.5 mV (0.97%), VDD | 17.5 mV (0.97%), VDD |
| DRC, LVS | clean | pass | pass |
| Equivalence | final netlist equal to the RTL | pass | pass, with both patches |
| Base layers | B0 equal to A0 through li1 and licon | n/a | no difference in 23 layers |
| Power | workload at tt | 88.9 mW | 88.9 mW |

## Release

This is release 1.2. It hands over the layouts of release 1.1 unchanged, A0 from run route-8 (built from
commit `58e4fae`) and B0 from run b0-5, with the hand-off views of `make views`. A whole `make signoff`
from a clean checkout of commit `1c8f8ed` (run rel-1.2, 32 minutes) rebuilt the same final DEF and netlist
of both revisions and the same figures (`runs/signoff.csv` unchanged). It ended in SIGNOFF OPEN on both,
with 29 checks passed on A0 and 30 on B0 and the die-area goal open, so neither revision is signed off.
Timing, electrical limits, routing, DRC, LVS, equivalence, the benches and the base-layer XOR are closed
on both, and so are the own checks other than the spare check.

Release 1.2 looked for a smaller die of the two macro rows (floorplan description, section "Smallest
outline of the two macro rows"). The group map's pocket can narrow only with the nets that pass beside
the map, and neither the map in the north pocket (runs cmp-1 to cmp-3) nor narrower columns and channels
in the south (runs trim-249 to trim-d) passed both the mouth check and a clean last global route, so
release 1.1's floorplan stays.
Two items stay open in `signoff/pending`:

* The die is 4,579,200 um2 against at most 3,540,000 um2. No packing of the macros in the 45% outline
  routed, and no smaller die of the two macro rows did.
* The spare groups are 3.45% of instances against about 2%. They cover every row, and 19 serve change (a).

One weakness found on the way is not closed. Change (b) takes 12 of its 21 cells from five groups that
change (a) also uses. The RTL is frozen at commit `9f74df0`, and B0's changes are patches in `eco/`. How
the releases came about is told in the [release history](runs/history.rst) and the [runs table](runs/runs.rst).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the front of the sign-off (`signoff run signoff/fold_engine.toml --only lock,design,bench,coverage,mutants`),
synthesis, the flow through the clock tree, the equivalence check of the placed netlist, the early sign-off
and the floorplan check. On a fresh clone of commit bdbbcd6 with an empty HOME it took 7.3 minutes (7 passed, 0 failed).

`make signoff` builds both revisions from a clean checkout to GDS, runs the whole sign-off on each and
then the own checks, 32 minutes in all (run rel-1.2). Single stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `b0` and `views`. `build/` may be a link to a folder elsewhere.

The project needs these installed tools:

* `signoff`, the sign-off command, configured in `signoff/fold_engine.toml` (A0) and `signoff/fold_engine_b0.toml` (B0) with the locked limits in `signoff/fold_engine.limits.toml`
* the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step
* OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout (its Python module in `$PYTHON_EXE`), SymbiYosys with Yices for the mutant proof, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`)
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
| `runs/` | run table, run records, release history, layout pictures and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names a particular tool |
