# imd_engine

`imd_engine` is the MBAFF intra mode-decision and reconstruction engine of an SD H.264 interlaced broadcast encoder (720x576i25, 4:2:0). For each macroblock pair it evaluates the frame and the field structure with Intra 4x4, 8x8 and 16x16 luma and four chroma modes, reconstructs every chosen block in the loop, and sends the levels, modes and reconstruction of the cheaper structure. It is one flat block in sky130hd (sky130A), with an 81 MHz core clock, an APB slave on its own 50 MHz clock and nine OpenRAM SRAMs.

![Routed imd_engine](runs/imd_engine_routed.png)

The picture shows the final GDS of run flow-28 (`flow/layout_image.py`): the north and south SRAM rows with their keep-out rings, the levels column at the east end, and the routed spine between them. It is the base before the changes below.

The design is not signed off, and the base at this commit has not been laid out to the end. Two changes since run flow-28 change the layout. `STATUS.BUSY` now stays set in the cycle in which a pair hands over to its drains (run rtl-14). Every spare group now holds a scan flop, centred on its point of a 45 um lattice, with groups added where the moves around the SRAMs leave a hole, so that every cell can be within 60 um of a spare flop as of a spare gate (runs flow-31 to flow-34). Runs flow-35 and flow-36 (`make signoff SIGNOFF_FLAGS=--record`, from an empty build folder at commit bb59caf and then on its folder) built the base through detailed routing. The placement repair ended at setup -0.282 ns (TNS -2.090 ns) on the scaled wire estimate, and the tree stage at -0.282 ns (TNS -1.442 ns) and hold +0.130 ns on placement parasitics. Every cell is within 52.0 um of a spare flop and 39.6 um of a spare gate after the placement repair and after the tree, with the spares at 6.51% and 6.11% of the cell area (`make check-spares`). On the tree database, with placement parasitics, idle power is 13.1% of full load (at most 15%) and the clk tree's insertion delay 3.920 ns (at most 3.5 ns). Global routing now leaves 92 overflow units on met1 to met4, nearly all on neighbor-manager nets, where flow-29 left none: a miss, so `GRT_ALLOW_CONGESTION` is 1 again (commit 60f2eca). Detailed routing converged to no router violation, and its antenna round left 151 nets over the antenna ratio (flow-36). The repair stages on the routed database, fill, the GDS and sign-off have not run on this base. The other figures in the targets table that name flow-28 are of the earlier base (commit dd2557a), and each open item in `signoff/pending` says so.

On that earlier base, run flow-28 ran the whole sign-off. Setup (+0.245 ns) and hold (+0.088 ns) passed in `func` and `shift` at the slow, typical and fast corners, and no pin missed its capacitance limit. Equivalence, the rtl check, gatesim, crossings, routing, DRC, LVS, placement, grid, macros, power, IR drop, parasitics, corners, constraints and exceptions passed too. Slew over 0.75 ns on 131 pins at the slow corner, 19 nets over the antenna ratio, one port register's clock arrival (`spare_flop_0`, 0.576 ns against 0.5 ns) and the clock tree's insertion delay and skew were open. Since then the repair on the routed database extracts with the kit's cut resistances and reads sign-off's setup slack and 131 slew pins (run flow-30), and a stage of its own, `route_eco`, repeats the repair after the antenna rounds, with two more antenna rounds. In its trials `repair_design` still buffered none of the slew nets, since their misses come from long wires to far loads, and one more antenna round took 19 nets to 13. A procedure that gives such far loads a repeater halfway along (`flow/split_far_loads.tcl`) found 20 nets, but its routing was not seen to converge, so it is off (`ROUTE_ECO_SPLIT_BUFFER`). None of these repair stages has run on the present base.

The respin (both ECOs) was built on the flow-28 base (run eco-07) and has not been built again on the present base. Its patches apply to the present sources, and the patched copy passes the twelve bench runs (run rtl-14). Its layout scripts name the sequencer's new synthesis nets and give connections over 300 um spare buffers; without routing, on flow-35's repair database, both ECOs use 15 spares and no cell is added or moved (run eco-08).

## RTL freeze

The RTL is frozen at commit 5cd056d. A later change to `rtl/` needs a reason from a report, a review or a failing test, recorded in `runs/`.

Changes since the freeze:

| Change | Reason | Record |
|---|---|---|
| `imd_iqr` keeps bit lengths without their constant zero bit | sign-off's rtl check could not pair 40 registers of the synthesized netlist with the RTL | rtl-10 |
| `imd_nbr` takes reconstruction edges from kept search edges and the preparation selector, without a second edge selector | global routing overflows in the neighbor manager in every pass (flow-07 to flow-13) | rtl-09, rtl-11 |
| `imd_nbr` registers each context's view of the phase's macroblock once for its three edge selectors, which then choose by context alone | global routing still overflows in the neighbor manager (flow-14 to flow-16) | rtl-12 |
| `imd_seq` holds `busy` through the cycle in which a pair hands over to its drains; RTL assertions `busy_held` and `receiving_handoff` | `STATUS.BUSY` read 0 while a single pair's levels packet was being sent (the single-pair part of bench run `rows` fails on the earlier RTL) | rtl-14 |

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Pair throughput | at most 3,800 cycles | 3,490 cycles | bench `workload` in `make function`, d282cb4 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass (16 of 16 bench items), `rows` with 95,150 `STATUS` reads over 80 single pairs showing BUSY; 99.37% lines, 98.52% branches; 26 of 30 (4 more proved equivalent by the sign-off's prover) and 18 of 20; survivors 15, 18, 20, 33, 90 and 105, each proved equivalent in the bench's documentation (33 by reading alone) | `make function`, d282cb4 (rtl-14); `tb/formal/run_mutant_proofs.sh`, 8afb5f3 |
| 4x4 reconstruction chain | at most 14 cycles | 13 cycles (RTL assertion) | bench, a9dc7d9 |
| Crossing payloads under resets | a payload changes only while its receiver is idle, at `pclk` 25 to 50 MHz | no assertion failure in 6,000 reset pulses at 20 ns `pclk`; not simulated at the 40 ns end of the range | rtl-08, 5cd056d |
| Cells | 215,000 logic cells planned at `LANES` 8 (the statement of work estimated about 37,000), at most 430,000 | 218,810 at synthesis, 209,587 without buffers and ties: passes | `signoff --only size` on the synthesis of a98a81b (rtl-13) |
| `LANES` | 8 or 16, nearer the planned cells | 8 (16 lanes: 303,142 cells) | rtl-05 |
| Outline | rectangle, 1.5:1, 45% at the first floorplan; die area at most 9,480,000 um2 | 3,770.07 x 2,513.38 um (9,475,687 um2), 45.1% at the first floorplan; on the final database the die matches the floorplan, and the core (65.32, 62.56 to 3,709.90, 2,450.72 um, 8,703,840 um2) is 0.14% below the 45% sizing after the west edge's shift for the source SRAMs; 48.3% cell and 59.4% core utilization with the SRAMs. `make check-utilization` failed in flow-28 because it compared the core with the sizing row; it now reads the core as built, which the specification gives, and was run again on flow-28's final database (see runs/flow-28) | rtl-02; `make check-utilization` in `make signoff`, flow-28, dd2557a |
| Scan | 8 clk chains and 1 pclk chain, clk chains within 10% | 3,875 or 3,876 flops in each clk chain with the spare flops, 119 in the pclk chain; chain ends 492 to 552 um from their `scan_out` pins (flow-35 placement); the shift simulation passed on flow-28's final netlist and has not run on the present base | placement of flow-35, bb59caf; `make scan-sim` in `make signoff`, flow-28, dd2557a |
| Reset, four-state | no control output unknown after reset | none unknown at 679 samples of the synthesized netlist | `make reset-sim` in `make signoff`, flow-28, dd2557a |
| Spare cells | inverters, NAND2, NOR2, muxes, buffers and scan flops; at least 2% of cell area; every cell within 60 um | 2,061 groups, each with every kind and a scan flop on a clock leaf and in a chain, on a 45 um lattice; after placement 8.11% of cell area, farthest cell 39.6 um from a spare gate and 51.6 um from a spare flop; after the placement repair 6.51%, 39.6 um and 52.0 um; after the tree 6.11%, 39.6 um and 52.0 um (flow-36); not yet measured after the repairs that follow routing. flow-28's base had a flop in one group in four and its farthest cell 110.0 um from one; `make check-spares` fails at 108.9 um on that kind of placement (flow-31) | `make check-spares` on the placement and placement repair of flow-35, bb59caf; `check_spares.py` on the tree database of flow-36, d7b96e9; flow-28, dd2557a |
| Idle power | at most 15% of full load | present base: 13.1% (36.313 of 277.319 mW of standard cells) on the tree database with placement parasitics, 93.4% of registers annotated (flow-36); not measured on its final database. flow-28's final database: 11.9% (31.90 of 268.36 mW, typical corner, sign-off's slow-corner parasitics; 98.4% of registers annotated) | `check_idle_power.py` on the tree database of flow-36, d7b96e9; `make check-idle-power` in `make signoff`, flow-28, dd2557a |
| Clock tree at ss | 3.5 ns insertion, 0.6 ns skew | present base, on the tree database with placement parasitics: clk 3.920 ns insertion (a miss), 0.390 ns skew without derates, 1.620 ns path skew at a clock gate's enable check, over 31,019 sinks with the spare flops (flow-36); flow-28's base, on the final database with sign-off's slow-corner parasitics: clk 4.228 ns insertion at `u_src_odd/p0_rdata[15]`, 0.876 ns skew without derates, 1.090 ns path skew, all misses (flow-24: 5.293, 1.859 and 2.173 ns, after its antenna rounds routed two trunk nets again); pclk 1.209 ns and 0.017 ns; clock slew at typical passes sign-off's 150 ps; three trees missed the insertion delay with placement parasitics at the tree stage (cts-05 to cts-07, best 3.951 ns) | `check_clock_tree.py` on the tree database of flow-36, d7b96e9; `make check-clock-tree` in `make signoff`, flow-28, dd2557a; cts-05 to cts-07 on the tree database of flow-19, e10416d |
| Global routing | no overflow on met1 to met4 | present base: 92 overflow units (met1 28, met2 5, met3 58, met4 1), one to four at each of 71 gcells, nearly all on neighbor-manager nets: a miss; with `GRT_ALLOW_CONGESTION = 0` the stage stopped (GRT-0116), and it is 1 again (flow-36, 60f2eca). flow-28's base: no overflowing gcell edge with the SRAM pin edges on the global-routing cells (flow-27, `GRT_ALLOW_CONGESTION` 1), and the same database byte for byte with `GRT_ALLOW_CONGESTION = 0`, which stops the stage on any overflow (flow-29); earlier: 3 edges after flow-23's larger repair, 12 in flow-26 | flow-36, d7b96e9 and 60f2eca; flow-27, 4cf00f5; flow-29 |
| Respin | at most 30 gates by ECO, proved against the patched RTL, no change through li1 | not built on the present base; both ECOs on the final base of flow-28 (not signed off): no cell added or moved, 11 spares and 21 reconnected cells, routed to no violation; the sequencer copy takes the nearest spare flop on a free clock, since both flops by the structure decision stand behind `u_xq`'s clock gate; sign-off of the respin: equiv 6 of 6, rtl 7 of 7, gatesim, crossings, placement and slack (45 of 45) pass; li1 changes (47 nets in the frozen check, 9 li1 polygons in the layer comparison), 21 antenna nets (2 new, the Q nets of two ECO 2 flops) and slew and capacitance on the long ECO 2 nets from `spare_link_0` and `spare_flop_1134` (150 slew pins at ss, worst 4.2 ns): misses; earlier bases: eco-06 (flow-22), eco-02, eco-03 | eco-07, 6f119b1; eco-06, dc92586 |
| Detailed routing | no router marker, no antenna violation | present base: the routing stage converges to no router violation in 93 minutes, and its antenna round (3,825 diodes) routes to none again and leaves 151 antenna nets of 1,445 (flow-36); the repair stages have not run on it. flow-28's base: the routing stage converges to no router violation (87 minutes at 14 threads), 1,403 antenna nets to 111 after its round (flow-27); the repair stage routes its 299 changed nets and two antenna rounds to no router violation, and sign-off's routing group finds no broken rule; 19 nets over the antenna ratio (flow-24: 15), 13 of them into SRAM inputs; a third antenna round in the new `route_eco` stage took them to 13 (flow-30, a trial) | flow-36, d7b96e9 and 60f2eca; `make signoff`, flow-28, dd2557a; flow-27, 4cf00f5; flow-30 |
| Core clock at ss, 1.60 V, 100 C | 12.345 ns | met at sign-off: setup +0.245 ns in `func` and `shift` at the slow corner, and every setup and hold item at the typical and fast corners (flow-28); at the stages: -0.577 ns after placement repair, -0.037 ns after the tree, +0.443 ns with global-routing parasitics, +0.423 ns on the routed database before its repair (flow-27); present base: -0.282 ns after placement repair (flow-35), -0.282 ns after the tree, -0.572 ns and hold -0.497 ns at fast with global-routing parasitics (flow-36) | `make signoff`, flow-28, dd2557a; flow-27, 4cf00f5; flow-35, bb59caf; flow-36, d7b96e9 |
| Floorplan, pins, layers, scan flops, SRAM keep-outs | the plan's rows and column, pin sides, met1 to met4, scan flops only, a met1 and met2 ring at every SRAM side | all pass | `make flow-check`, flow-19, e10416d |
| Constraints before routing | `signoff --early` | lock, exceptions, constrained, sdc and placement pass | `make flow-early`, flow-19, e10416d |
| Kept rounding constants | three tie-cell constants and a class tag after synthesis | 30 tie cells and 2 tag flops | `make kept-constants`, flow-19, e10416d |
| Equivalence with the RTL | the final netlist matches the RTL | synthesized netlist: every register paired, 208 of 88,245 compare points resting on 20,000 random cycles | `signoff --only rtl` on the synthesis of a98a81b (rtl-13) |
| Static IR drop | 3% (the grid is sized for 1.5%) | 0.90% on VDD, 0.93% on VSS with the 300 um met4 pitch (OpenROAD's analysis on flow-16's tree database); sign-off read 0.76% on flow-12's GDS with the old grid | flow-17 |
| Sign-off timing and electrical | no negative slack in either mode at any corner; Liberty's and the constraints' limits | setup +0.245 ns and hold +0.088 ns, every item passing in both modes at all three corners; no capacitance or fanout miss; slew over 0.75 ns on 131 pins at the slow corner (worst 1.721 ns at `u_nbr/_23147_/A2`), 9 at typical and 5 at fast: a miss; `spare_flop_0` 0.576 ns from the mean arrival of the port registers against 0.5 ns: a miss (flow-24: setup -2.554 ns, hold -0.216 ns, 269 slew pins, 15 capacitance pins) | `make signoff`, flow-28, dd2557a |
| LVS, DRC | no short, open or misplaced pin; the kit's decks clean | lvs: every pin and port on its net (11 items pass); drc: the kit's deck finds nothing (3 items pass) | `make signoff`, flow-28, dd2557a |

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
    make gds            # clock tree, routing, the two repair stages on the routed database, fill and GDS
    make flow-check     # floorplan, pin, layer and scan targets on the placed database
    make signoff        # rebuild to GDS, run the whole sign-off, then the project's checks
    make views          # hand-off views of the routed layout in build/views
    make eco-rtl ECO="1 2"   # the respin's patched sources in build/eco
    make eco-synth ECO="1 2"    # the patched copy and its synthesis
    make eco-layout ECO="1 2"   # the respin's layout changes on the routed base
    make eco-gds ECO="1 2"      # the respin's GDS
    make eco-signoff ECO="1 2"  # sign-off of the respin from the patched copy

A rebuild from an empty build folder with the present floorplan took, at 12 threads (14 in the detailed router): synthesis 3 minutes, floorplan to grid under 1, placement 14 (28 with a spare flop in every group, run flow-35), repair 51 (88 in flow-35), clock tree 22, global routing 9 and detailed routing 87 with its antenna round (run flow-27). The repair stage on the routed database took 90 minutes with its two antenna rounds (the first alone about 50), fill 2 minutes and the GDS under 1, `signoff run` 86 minutes and the project's checks 11; from the routed database the whole `make signoff` took 3 h 10 min with a peak of 28.1 GB in one process, beside two trial runs (run flow-28, `/usr/bin/time -v`). The new `route_eco` stage took 50 minutes with one antenna round in its trial (run flow-30) and has two rounds by default. With a spare flop in every group, the tree stage took 46 minutes and global routing 48 and detailed routing 181 with its antenna round (run flow-36). So `make signoff` from an empty build folder now takes about 10 h 30 min: it does not fit the five hours planned, nor one eight-hour session. Synthesis through detailed routing (3 h 7 min) and the two repair stages (about 2 h 40 min) can run in one session and sign-off (about 1 h 40 min) in the next, since each stage reruns only when its inputs change.

Each flow stage saves a database in `build/flow/results` and reruns only when the checksum of its inputs changes. The project's own checks are described in `scripts/README.rst` and can be run one by one (`make scan-sim`, `reset-sim`, `check-utilization`, `check-spares`, `check-clock-tree`, `check-idle-power`).

## Test

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-tests, `signoff run signoff/imd_engine.toml --only lock,design,bench,coverage,mutants`, the flow through stitched, legalized global placement with its checks (no illegal SRAM, no unconnected supply, no unconstrained endpoint, no constraint that matches nothing), the comparison of the sign-off's supply feed points with the power grid, the kept-constant check, the floorplan check and `signoff run --early` on the placed database. Coverage is part of the function checks, so it runs in CI from the RTL freeze on. The function checks run beside the flow, which uses 12 threads. A run from a clean checkout of commit 7705d79 with an empty HOME took 28 minutes, beside a routing run of the flow; one of commit bb59caf, whose placement takes twice as long with the spare flops, took 50 minutes at low priority beside the flow (run flow-35).
