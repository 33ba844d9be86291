# imd_engine

`imd_engine` is the MBAFF intra mode-decision and reconstruction engine of an SD H.264 interlaced broadcast encoder (720x576i25, 4:2:0). For each macroblock pair it evaluates the frame and the field structure with Intra 4x4, 8x8 and 16x16 luma and four chroma modes, reconstructs every chosen block in the loop, and sends the levels, modes and reconstruction of the cheaper structure. It is one flat block in sky130hd (sky130A), with an 81 MHz core clock, an APB slave on its own 50 MHz clock and nine OpenRAM SRAMs.

![Routed imd_engine](runs/imd_engine_routed.png)

The picture shows the final GDS of run flow-24 (`flow/layout_image.py`): the north and south SRAM rows with their keep-out rings, the levels column at the east end, and the routed spine between them.

The design is not signed off. Run flow-24 repaired flow-23's routed database with extracted parasitics (`ROUTE_REPAIR = 1`, commit 47f1b29), and `make signoff` on its final GDS ends in SIGNOFF OPEN with 25 groups passed and none failed. Equivalence, the rtl check, gatesim, crossings, routing, DRC, LVS, placement, grid, macros, power, IR drop, parasitics, corners, constraints and exceptions pass. Still open (each in `signoff/pending`): setup -2.554 ns on 7 reads of one SRAM's second port, whose outputs are also the 15 capacitance misses; hold -0.216 ns on 16 shift paths; slew over 0.75 ns on 269 pins at the slow corner; 15 antenna nets into SRAM inputs; and clock arrivals at port registers. The repair's antenna rounds routed two clock trunk nets again, 380 and 279 um longer, which made hold, the port registers and the clock tree worse than in flow-23 (run flow-24).

The SRAM read paths missed because global routing led their nets round detours of up to 1.4 mm: with each SRAM's top edge 0.8 um above a multiple of the 6.9 um global-routing cell, the cells that hold the top pins also hold part of the macro and have almost no way out upward. The flow now puts the SRAM edges that carry pins on the cells (`FLOOR_MACRO_TOP_OFFSET = 0`, and a core west edge at 65.32 um for the source SRAMs' east edge) and keeps a soft blockage along each pin edge (`FLOOR_SRAM_PIN_BAND = 25`). Run flow-27 rebuilt the layout with this floorplan from an empty build folder: global routing ends with no overflowing edge, detailed routing converges to no violation, and the kit's maximum-RC extraction of the routed database reads setup +0.423 ns and hold +0.053 ns before any repair (flow-24: -2.419 ns and -0.177 ns). Its repair on the routed database ran its first round and two antenna rounds (19 antenna nets left, setup +0.441 ns, hold +0.109 ns at fast, 29 slew misses by the flow's count) and then stopped in a new second round with RSZ-0074, which is now off by default (`ROUTE_REPAIR_SECOND_ROUND = 0`). That layout has no final GDS and has not been signed off: the figures below that name flow-24 come from commit 47f1b29's floorplan, and `make signoff` at this commit rebuilds with the new one.

## RTL freeze

The RTL is frozen at commit 5cd056d. A later change to `rtl/` needs a reason from a report, a review or a failing test, recorded in `runs/`.

Changes since the freeze:

| Change | Reason | Record |
|---|---|---|
| `imd_iqr` keeps bit lengths without their constant zero bit | sign-off's rtl check could not pair 40 registers of the synthesized netlist with the RTL | rtl-10 |
| `imd_nbr` takes reconstruction edges from kept search edges and the preparation selector, without a second edge selector | global routing overflows in the neighbor manager in every pass (flow-07 to flow-13) | rtl-09, rtl-11 |
| `imd_nbr` registers each context's view of the phase's macroblock once for its three edge selectors, which then choose by context alone | global routing still overflows in the neighbor manager (flow-14 to flow-16) | rtl-12 |

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Pair throughput | at most 3,800 cycles | 3,490 cycles | bench `workload` in `make function`, f756827 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass (16 of 16 bench items); 99.36% lines, 98.52% branches; 28 of 30 and 19 of 20, survivors 20, 33 and 90, each proved equivalent in the bench's documentation | `make function`, f756827 (rtl-12) |
| 4x4 reconstruction chain | at most 14 cycles | 13 cycles (RTL assertion) | bench, a9dc7d9 |
| Crossing payloads under resets | a payload changes only while its receiver is idle | no assertion failure in 6,000 reset pulses | rtl-08, 5cd056d |
| Cells | 215,000 logic cells planned at `LANES` 8 (the statement of work estimated about 37,000), at most 430,000 | 218,810 at synthesis, 209,587 without buffers and ties: passes | `signoff --only size` on the synthesis of a98a81b (rtl-13) |
| `LANES` | 8 or 16, nearer the planned cells | 8 (16 lanes: 303,142 cells) | rtl-05 |
| Outline | rectangle, 1.5:1, 45% at the first floorplan; die area at most 9,480,000 um2 | 3,770.07 x 2,513.38 um (9,475,687 um2), 45.1% at the first floorplan; on the final database the die and core match the floorplan, 47.7% cell and 59.6% core utilization with the SRAMs | rtl-02; `make check-utilization` in `make signoff`, flow-24, 47f1b29 |
| Scan | 8 clk chains and 1 pclk chain, clk chains within 10% | 3,676 or 3,677 flops in each clk chain with the spare flops, 113 in the pclk chain; chain ends 424 to 525 um from their `scan_out` pins (flow-19); shift simulation passes on the final netlist | `make scan-sim` in `make signoff`, flow-24, 47f1b29 |
| Reset, four-state | no control output unknown after reset | none unknown at 679 samples of the synthesized netlist | `make reset-sim` in `make signoff`, flow-24, 47f1b29 |
| Spare cells | inverters, NAND2, NOR2, muxes, buffers and scan flops; at least 2% of cell area; every cell within 60 um | 1,583 groups, each with every kind, 464 of them with a scan flop on a clock leaf and in a chain; on the final database 3.54% of cell area, farthest cell 57.1 um from a spare gate and 107.8 um from a spare flop | `make check-spares` in `make signoff`, flow-24, 47f1b29 |
| Idle power | at most 15% of full load | 12.0% (32.62 of 271.13 mW of standard cells, typical corner, sign-off's slow-corner parasitics of the final database; 98.4% of registers annotated) | `make check-idle-power` in `make signoff`, flow-24, 47f1b29 |
| Clock tree at ss | 3.5 ns insertion, 0.6 ns skew | with placement parasitics at the tree stage: clk 3.996 ns insertion (a miss), skew 0.390 ns without derates, path skew 0.920 ns at an SRAM read port (a miss) (flow-19); on the final database with sign-off's slow-corner parasitics: clk 4.772 ns insertion at `spare_flop_0`, 1.359 ns skew without derates, 1.579 ns path skew, all misses (flow-22: 4.699, 0.826 and 1.133 ns); after flow-24's repair on the routed database, whose antenna rounds routed two trunk nets again: 5.293 ns, 1.859 ns and 2.173 ns; pclk 1.212 ns and 0.027 ns; clock slew at typical passes sign-off's 150 ps | `make check-clock-tree` on the tree database of flow-19, e10416d, and in `make signoff`, flow-23, 4ad163b, and flow-24, 47f1b29 |
| Global routing | no overflow on met1 to met4 | no overflowing gcell edge in flow-19 to flow-22 (flow-16: 7,105); after the larger repair of flow-23, 3 edges over by one route each at SRAM pin edges of no capacity, passed on to the detailed router, which ends with no violation: a miss of the target; with the SRAM top edges on the global-routing cells (flow-26, a trial at 4 threads), 12 edges, all at the source SRAMs' east edges, which lay inside a cell: a miss; with that edge on a cell too, no overflowing edge (flow-27, `GRT_ALLOW_CONGESTION` still 1, which passes such edges on but found none) | flow-19, 0cea41b; flow-23, 4ad163b; flow-26; flow-27, 4cf00f5 |
| Respin | at most 30 gates by ECO, proved against the patched RTL, no change through li1 | both ECOs on the final base of flow-22 (not signed off): no cell added or moved, 11 spares and 21 reconnected cells; equiv 6 of 6 and rtl 7 of 7 pass; the router leaves only the base's 4 blockage overlaps; li1 changes (63 nets with via changes in the frozen check, 9 li1 differences in the layer comparison) and 2 new antenna violations on ECO 2 nets: misses; on the trial base equiv and rtl pass (eco-02), and stored pin access gives the same routing without the pin access step (eco-03); the respin was not built on the base of flow-23 | eco-06, dc92586; eco-02, 6d88bd5; eco-03, b141a51 |
| Detailed routing | no router marker, no antenna violation | the routing stage converges to no router violation (34 minutes, 14 threads), and again after its antenna round (flow-23); the repair stage on the routed database routes its 709 changed nets and two antenna rounds to no router violation in 53 minutes, and sign-off's routing group finds no broken rule; 15 nets over the antenna ratio (flow-23: 102, flow-22: 225); the new floorplan's routing stage converges to no violation too, 1,403 antenna nets to 111 after its round (87 minutes, flow-27) | `make signoff`, flow-24, 47f1b29; flow-27, 4cf00f5 |
| Core clock at ss, 1.60 V, 100 C | 12.345 ns | flow-24's floorplan: -0.771 ns after the tree and -1.009 ns with global-routing parasitics (flow-23); -2.089 ns (TNS -3.869 ns) after the repair on the routed database, with the kit's maximum-RC extraction; with the SRAM edges on the global-routing cells (flow-26, trial): -0.020 ns after the tree and +0.421 ns setup, -0.143 ns hold with global-routing parasitics; rebuilt at the pinned threads with the source SRAMs' east edge on a cell (flow-27): -0.037 ns after the tree, +0.443 ns with global-routing parasitics, and +0.423 ns setup, +0.053 ns hold at fast with the kit's maximum- and minimum-RC extraction of the routed database before its repair | flow-23, 4ad163b; flow-24, 47f1b29; flow-26; flow-27, 4cf00f5 |
| Floorplan, pins, layers, scan flops, SRAM keep-outs | the plan's rows and column, pin sides, met1 to met4, scan flops only, a met1 and met2 ring at every SRAM side | all pass | `make flow-check`, flow-19, e10416d |
| Constraints before routing | `signoff --early` | lock, exceptions, constrained, sdc and placement pass | `make flow-early`, flow-19, e10416d |
| Kept rounding constants | three tie-cell constants and a class tag after synthesis | 30 tie cells and 2 tag flops | `make kept-constants`, flow-19, e10416d |
| Equivalence with the RTL | the final netlist matches the RTL | synthesized netlist: every register paired, 208 of 88,245 compare points resting on 20,000 random cycles | `signoff --only rtl` on the synthesis of a98a81b (rtl-13) |
| Static IR drop | 3% (the grid is sized for 1.5%) | 0.90% on VDD, 0.93% on VSS with the 300 um met4 pitch (OpenROAD's analysis on flow-16's tree database); sign-off read 0.76% on flow-12's GDS with the old grid | flow-17 |
| Sign-off timing and electrical | no negative slack in either mode at any corner; Liberty's and the constraints' limits | setup -2.554 ns on 7 endpoints, reads of port 1 of `u_above_1`'s SRAM over global-routing detours (-1.043 ns at typical, -0.113 ns at fast); hold -0.216 ns at typical (16 endpoints), -0.149 ns at fast (15), -0.152 ns at slow (3), shift paths behind a rerouted trunk net; 269 pins over the slow corner's slew limit (up to 2.020 ns); 15 SRAM outputs of `u_above_1` over their capacitance limit (up to 511.0 fF); `spare_flop_0` 1.228 ns from the mean arrival against 0.5 ns, and 133 registers over 1.2 ns in shift (flow-23: -2.675 ns on 16 endpoints, hold -0.237 ns, 357 slew pins) | `make signoff`, flow-24, 47f1b29 |
| LVS, DRC | no short, open or misplaced pin; the kit's decks clean | lvs: every pin and port on its net (11 items pass); drc: the kit's deck finds nothing (3 items pass) (flow-12's GDS: 8,896 shorts, 35,378 DRC markers) | `make signoff`, flow-24, 47f1b29 |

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
| `scripts/` | the project's own checks: floorplan, kept constants, scan shift and four-state reset simulation, utilization and outline, spares, clock tree and idle power, SRAM derates and the base-layer comparison |
| `eco/` | the respin's changes as patches to the sources, and the make targets that apply them to a copy |
| `signoff/` | the sign-off configuration, its locked limits and the open items |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Magic, Netgen and the sky130A kit in `$PDK_ROOT`. Python 3.11 runs the reference model with its standard library alone.

## Use

    make cases          # regenerate tests/cases from the model
    make function       # signoff lock, design, bench, coverage and mutants
    make place          # synthesis through stitched, legalized global placement, in build/flow
    make repair         # timing repair at placement
    make gds            # clock tree, routing, fill and GDS (ROUTE_REPAIR=1 adds the repair on the routed database)
    make flow-check     # floorplan, pin, layer and scan targets on the placed database
    make signoff        # rebuild to GDS, run the whole sign-off, then the project's checks
    make views          # hand-off views of the routed layout in build/views
    make eco-rtl ECO="1 2"   # the respin's patched sources in build/eco
    make eco-synth ECO="1 2"    # the patched copy and its synthesis
    make eco-layout ECO="1 2"   # the respin's layout changes on the routed base
    make eco-gds ECO="1 2"      # the respin's GDS
    make eco-signoff ECO="1 2"  # sign-off of the respin from the patched copy

A rebuild from an empty build folder with the present floorplan took, at 12 threads (14 in the detailed router): synthesis 3 minutes, floorplan to grid under 1, placement 14, repair 51, clock tree 22, global routing 9 and detailed routing 87 with its antenna round (run flow-27). The repair stage on the routed database took 53 minutes in flow-24; in flow-27 its first round and two antenna rounds took about 2 h 10 min (the first antenna round alone about 50 minutes), including one stop and restart on DRT-1231. Fill takes 2 minutes and the GDS under 1 (flow-23). On the final GDS, `signoff run` took 68 minutes alone (flow-23) and 91 minutes beside other runs (flow-24), and the project's checks after it 9; the whole target took 1 h 16 min with a peak of 34.2 GB (flow-23) and 1 h 44 min with 38.6 GB beside other runs (flow-24, `/usr/bin/time -v`). So `make signoff` from an empty build folder takes more than 6 h 30 min: it does not fit the five hours planned, and within one eight-hour session only with little to spare. Synthesis through detailed routing (3 h 7 min) and the repair on the routed database can run in one session and sign-off in the next, since each stage reruns only when its inputs change.

Each flow stage saves a database in `build/flow/results` and reruns only when the checksum of its inputs changes. The project's own checks are described in `scripts/README.rst` and can be run one by one (`make scan-sim`, `reset-sim`, `check-utilization`, `check-spares`, `check-clock-tree`, `check-idle-power`).

## Test

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-tests, `signoff run signoff/imd_engine.toml --only lock,design,bench,coverage,mutants`, the flow through stitched, legalized global placement with its checks (no illegal SRAM, no unconnected supply, no unconstrained endpoint, no constraint that matches nothing), the comparison of the sign-off's supply feed points with the power grid, the kept-constant check, the floorplan check and `signoff run --early` on the placed database. Coverage is part of the function checks, so it runs in CI from the RTL freeze on. The function checks run beside the flow, which uses 12 threads. A run from a clean checkout of commit 7705d79 with an empty HOME took 28 minutes, beside a routing run of the flow.
