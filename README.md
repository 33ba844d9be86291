# imd_engine

`imd_engine` is the MBAFF intra mode-decision and reconstruction engine of an SD H.264 interlaced broadcast encoder (720x576i25, 4:2:0). For each macroblock pair it evaluates the frame and the field structure with Intra 4x4, 8x8 and 16x16 luma and four chroma modes, reconstructs every chosen block in the loop, and sends the levels, modes and reconstruction of the cheaper structure. It is one flat block in sky130hd (sky130A), with an 81 MHz core clock, an APB slave on its own 50 MHz clock and nine OpenRAM SRAMs.

![Routed imd_engine](runs/imd_engine_routed.png)

The picture shows the GDS of run flow-10: the SRAM rows, the levels column at the east end and the routed spine between them.

The design is not signed off. The first pass (run flow-10) has taken the frozen RTL through scan stitching, spare cells, the clock tree, global and detailed routing, fill and GDS. The pass was let through global routing with 31,385 overflowing gcell edges, and detailed routing stopped after one repair iteration with 131,292 router markers. `make signoff` ran on that GDS, but its sign-off run was stopped by the kernel for lack of memory during DRC, after 15 of its checks had ended, so there is no verdict yet. The checks that ended are listed in the run's record, and their misses stand in `signoff/pending`. The clock tree misses its insertion-delay and skew targets, and the cells are about six times the plan.

## RTL freeze

The RTL is frozen at commit 5cd056d. A later change to `rtl/` needs a reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Pair throughput | at most 3,800 cycles | 3,490 cycles | bench `workload`, 5cd056d |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass; 99.4% lines, 98.5% branches; 29 of 30 and 18 of 20 | `make function`, 5cd056d |
| 4x4 reconstruction chain | at most 14 cycles | 13 cycles (RTL assertion) | bench, a9dc7d9 |
| Crossing payloads under resets | a payload changes only while its receiver is idle | no assertion failure in 6,000 reset pulses | rtl-08, 5cd056d |
| Cells | about 37,000 planned, 74,000 in the limits | 220,082 at synthesis | synthesis of 5cd056d |
| `LANES` | 8 or 16, nearer the planned cells | 8 (16 lanes: 303,142 cells) | rtl-05 |
| Outline | rectangle, 1.5:1, 45% at the first floorplan | 3,770.07 x 2,513.38 um, 45.1% | rtl-02 |
| Utilization | none beyond the floorplan's sizing | 40.4% of the free rows, 55.6% of the core with SRAMs; cell area 1.59 times the synthesized | `make check-utilization` on the final database of flow-10, 3178ea1 |
| Scan | 8 clk chains and 1 pclk chain, clk chains within 10% | 3,363 or 3,364 flops in each clk chain, 110 in the pclk chain; shift simulation passes on the final netlist | `make signoff` of flow-10 (`scan-sim`), 3178ea1 |
| Reset, four-state | no control output unknown after reset | none unknown at 679 samples in the synthesized netlist (and in the stitched placed netlist, e57e682) | `make signoff` of flow-10 (`reset-sim`), 3178ea1 |
| Spare cells | at least 2% of cell area, every cell within 60 um | 1.89% (missed: the same spares were 2.35% of the placed cell area in flow-06, before repair, hold buffers and the clock tree), farthest cell 56.8 um; spare flops 3.0 um from `u_apb` and 7.5 um from `u_core_link` | `make check-spares` on the final database of flow-10, 3178ea1 |
| Idle power | at most 15% of full load | 9.1% with the first clock tree (18.18 of 199.96 mW, placement parasitics); 10.2% before it | `make check-idle-power` on the clock-tree database of flow-07, a60f012 |
| Clock tree at ss | 3.5 ns insertion, 0.6 ns skew | clk 7.332 ns and 3.316 ns with extracted parasitics (6.322 ns and 2.447 ns estimated at the tree stage, 7.662 ns and 3.246 ns in flow-08) with copies of the unit clock gates; pclk 0.127 ns skew | `make signoff` of flow-10 (`check-clock-tree`), 3178ea1; trials in cts-02 |
| Global routing | no overflow on met1 to met4 | 31,385 overflowing gcell edges after ten iterations (81,095 on flow-08's placement) | flow-10, 3178ea1 |
| Detailed routing | no router marker, no antenna violation | 131,292 markers after one repair iteration (255,484 after the initial route), mostly met1 shorts; 3,431 nets over the antenna ratio | flow-10, 3178ea1 |
| Core clock at ss, 1.60 V, 100 C | 12.345 ns; placed worst slack no worse than -0.62 ns | -0.480 ns worst at placement after repair (ideal clocks); -0.959 ns worst and -116.2 ns total after the clock tree, placement parasitics | flow-10, 3178ea1 |
| Floorplan, pins, layers, scan flops | the plan's rows and column, pin sides, met1 to met4, scan flops only | all pass | `make flow-check`, e57e682 |
| Constraints before routing | `signoff --early` | lock, sdc, constrained, exceptions and taps pass | `make flow-early`, e57e682 |
| Kept rounding constants | three tie-cell constants and a class tag after synthesis | 30 tie cells and 2 tag flops | `make kept-constants`, faa605f |
| Equivalence with the RTL | the final netlist matches the RTL | not shown: 13,921 of 24,773 registers differ or are unmatched (the final netlist equals the synthesized one) | `make signoff` of flow-10, 3178ea1 |
| Static IR drop | 3% | not yet measured | |

Open items stand in `signoff/pending`.

## Documents

- `doc/specification.rst`: the function, bit-exact, and the implementation (units, schedule, memories, clocks, floorplan, power grid, clock structure)
- `doc/interface.rst`: ports, streams, registers, resets and where requests meet
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/integration.rst`: what the chip around the block must provide
- `tb/README.rst`: the bench runs
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `imd_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs and expected outputs written by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks: floorplan, kept constants, scan shift and four-state reset simulation, utilization and outline, spares, clock tree and idle power |
| `signoff/` | the sign-off configuration, its locked limits and the open items |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Magic, Netgen and the sky130A kit in `$PDK_ROOT`. Python 3.11 runs the reference model with its standard library alone.

## Use

    make cases          # regenerate tests/cases from the model
    make function       # signoff lock, design, bench, coverage and mutants
    make place          # synthesis through stitched, legalized global placement, in build/flow
    make repair         # timing repair at placement
    make gds            # clock tree, routing, fill and GDS
    make flow-check     # floorplan, pin, layer and scan targets on the placed database
    make signoff        # rebuild to GDS, run the whole sign-off, then the project's checks

Each flow stage saves a database in `build/flow/results` and reruns only when the checksum of its inputs changes. The project's own checks are described in `scripts/README.rst` and can be run one by one (`make scan-sim`, `reset-sim`, `check-utilization`, `check-spares`, `check-clock-tree`, `check-idle-power`).

## Test

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-tests, `signoff run signoff/imd_engine.toml --only lock,design,bench,coverage,mutants`, the flow through stitched, legalized global placement with its checks (no illegal SRAM, no unconnected supply, no unconstrained endpoint, no constraint that matches nothing), the comparison of the sign-off's supply feed points with the power grid, the kept-constant check, the floorplan check and `signoff run --early` on the placed database. Coverage is part of the function checks, so it runs in CI from the RTL freeze on. The function checks run beside the flow, which uses 8 threads. A run from a clean checkout of commit a60f012 with an empty HOME took 45 minutes, with other jobs on the machine.
