# imd_engine

`imd_engine` is the MBAFF intra mode-decision and reconstruction engine of an SD H.264 interlaced broadcast encoder (720x576i25, 4:2:0). For each macroblock pair it evaluates the frame and the field structure with Intra 4x4, 8x8 and 16x16 luma and four chroma modes, reconstructs every chosen block in the loop, and sends the levels, modes and reconstruction of the cheaper structure. It is one flat block in sky130hd (sky130A), with an 81 MHz core clock, an APB slave on its own 50 MHz clock and nine OpenRAM SRAMs.

![Routed imd_engine](runs/imd_engine_routed.png)

The picture shows the final GDS of run flow-42 (`flow/layout_image.py`): the north and south SRAM rows with their keep-out rings, the levels column at the east end, and the routed spine between them.

The design is not signed off. The base at this commit is the RTL that arms each transfer receiver only once its request synchronizer holds a sampled request (run rtl-16), laid out with the spare groups, a scan flop in each, fixed on a 50 um lattice before global placement and with antenna diodes put in at global routing (run flow-42, from an empty build folder with the flow files of 49fca96). Global routing leaves no overflow, the router reaches no violation, and every cell of the final database is within 55.0 um of a spare flop and 47.2 um of a spare gate. Its whole sign-off (`make signoff SIGNOFF_FLAGS=--record`, flow-42) met the core clock in every mode and corner: setup +0.186 ns at the slow corner in func (`u_pred/u_recon_lanes/command1[22]` to `operands2[40]`), hold +0.120 ns at fast. Its electrical (392 slew pins at the slow corner, 271 of them antenna diode pins), antenna (37 nets) and clocks (`spare_flop_1638` 0.622 ns from the port registers' mean) groups are open in `signoff/pending`, and each of those figures and the clock tree (4.444 ns insertion, 1.120 ns skew, 1.388 ns path skew) is worse than flow-28's base (131 pins, 19 nets, 0.576 ns; 4.228, 0.876 and 1.090 ns) though far better than a3bf76c's. The run's verdict is SIGNOFF FAIL, with 23 groups passed, among them bench, equiv, gatesim, crossings, lvs, routing, ir and goals, and three failed. drc finds one npc.2 marker, where a tie cell abuts an `o21ai_0`: the diode legalization at global routing closed the free site that the tie cells' padding keeps, and that marker is now a pending row (`imd_engine:drc`), its fix not yet run. rtl did not run: its Yosys read was stopped by the machine's out-of-memory killer while the respin's layout ran beside the sign-off; run again alone after the sign-off (`signoff run --only rtl`, flow-42), it passes 7 of 7 items, with 215 of 88,257 compare points resting on 20,000 random cycles. slack failed only on the pending row of a3bf76c's setup miss, since removed.

The last layout signed off as a whole before this one is the base at a3bf76c (run flow-39, SIGNOFF OPEN): its receivers take the synchronizer's reset value for a low request, so after a core reset that cuts a `CTRL` transfer its core copies the value from before the write, and its spare groups were dropped on the placed logic on a 45 um lattice. It missed setup by 0.437 ns behind the neighbor manager's detoured nets, with 566 slew pins, 166 antenna nets and 92 global-routing overflow units. Its GDS is not the one that this commit builds.

The respin (both ECOs) has been laid out and signed off as a whole only on the base at a3bf76c (run eco-12, on the layout of run eco-11): SIGNOFF OPEN, 24 groups passed, among them equiv, rtl, gatesim, crossings, goals (no cell added, removed, moved or resized), LVS and DRC. The respin's layout script (`eco/eco2_layout.tcl`) now names the cells and nets of the netlist at this commit; the script that ran on a3bf76c's base is the one at that commit. On the placed database of flow-42 both ECOs run through without routing (30 cells changed, 20 spares used, `count_eco_gates` PASS). On flow-42's final database `make eco-layout` routes the 62 touched nets to no router violation, with 30 cells changed, 20 spares used (`count_eco_gates` PASS) and 40 antenna nets in its own check, 3 more than the base's 37, and `make eco-gds` streams its GDS (run eco-13). The respin's sign-off on this base has not been run.

## RTL freeze

The RTL is frozen at commit 5cd056d. A later change to `rtl/` needs a reason from a report, a review or a failing test, recorded in `runs/`.

Changes since the freeze:

| Change | Reason | Record |
|---|---|---|
| `imd_iqr` keeps bit lengths without their constant zero bit | sign-off's rtl check could not pair 40 registers of the synthesized netlist with the RTL | rtl-10 |
| `imd_nbr` takes reconstruction edges from kept search edges and the preparation selector, without a second edge selector | global routing overflows in the neighbor manager in every pass (flow-07 to flow-13) | rtl-09, rtl-11 |
| `imd_nbr` registers each context's view of the phase's macroblock once for its three edge selectors, which then choose by context alone | global routing still overflows in the neighbor manager (flow-14 to flow-16) | rtl-12 |
| `imd_seq` holds `busy` through the cycle in which a pair hands over to its drains; RTL assertions `busy_held` and `receiving_handoff` | `STATUS.BUSY` read 0 while a single pair's levels packet was being sent (the single-pair part of bench run `rows` fails on the earlier RTL) | rtl-14 |
| `imd_core_link` and `imd_apb` arm their transfer receivers only once both request synchronizer stages hold a sampled request (`sync_filled`) | after a core reset that cut a `CTRL` transfer the core copied the value from before the write, and took a header with `ENABLE` written 0; after `presetn` the APB side copied a stale `STATUS` (the last rounds of bench run `cdc_reset` fail on the earlier RTL) | rtl-16 |

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Pair throughput | at most 3,800 cycles | 3,490 cycles | bench `workload` in `make function`, d282cb4 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass (16 of 16 bench items), `rows` with 95,150 `STATUS` reads over 80 single pairs showing BUSY; 99.37% lines, 98.52% branches; 28 of 30 (6 more proved equivalent by the sign-off's prover) and 19 of 20 (1 more); survivors 20, 33 and 90, each proved equivalent in the bench's documentation (33 by reading alone). At `LANES` 16 the 12 runs pass too (2,832 cycles), and fail on the one-line fault in `tb/faults` (11 of 12 runs); coverage and the mutant draw are at `LANES` 8 only | `make function`, `make lanes16-bench` and `make lanes16-fault` (rtl-16); `tb/formal/run_mutant_proofs.sh`, 8afb5f3 |
| 4x4 reconstruction chain | at most 14 cycles | 13 cycles (RTL assertion) | bench, a9dc7d9 |
| Crossing payloads under resets | a payload changes only while its receiver is idle, at `pclk` 25 to 50 MHz; after its reset a receiver copies nothing until it has seen the request low | no assertion failure in 6,000 reset pulses at 20 ns `pclk`; not simulated at the 40 ns end of the range. No header taken with `ENABLE` written 0 in 192 core resets cut into the `CTRL` transfer, and no stale `STATUS` read after 8 APB resets across a pair's completion (`cdc_reset`); the earlier RTL fails both | rtl-08, 5cd056d; rtl-16 |
| Cells | 215,000 logic cells planned at `LANES` 8 (the statement of work estimated about 37,000), at most 430,000 | 218,810 at synthesis, 209,587 without buffers and ties: passes | `signoff --only size` on the synthesis of a98a81b (rtl-13) |
| `LANES` | 8 or 16, nearer the planned cells | 8 (16 lanes: 303,142 cells) | rtl-05 |
| Outline | rectangle, 1.5:1, 45% at the first floorplan; die area at most 9,480,000 um2 | 3,770.07 x 2,513.38 um (9,475,687 um2), 45.1% at the first floorplan; on the final database the die and core match the floorplan, the 9 SRAMs are inside the core, and cell and core utilization are 49.4% and 60.1% with the SRAMs | rtl-02; `make check-utilization` on the final database of flow-42 |
| Scan | 8 clk chains and 1 pclk chain, clk chains within 10% | 3,830 or 3,831 flops in each clk chain with the spare flops, 119 in the pclk chain; the shift simulation passes on the final netlist | `make scan-sim` on the final netlist of flow-42 |
| Reset, four-state | no control output unknown after reset | none unknown at 679 samples of the synthesized netlist | `make reset-sim`, flow-42 |
| Spare cells | inverters, NAND2, NOR2, muxes, buffers and scan flops; at least 2% of cell area; every cell within 60 um | final database: 1,699 groups, each with a scan flop on a clock leaf and in a chain, fixed on a 50 um lattice before global placement, 5.07% of the cell area, farthest cell 47.2 um from a spare gate and 55.0 um from a spare flop: passes (flow-42; 54.3 um after placement, flow-40). a3bf76c's base: 52.0 um on a 45 um lattice dropped on the placed logic (flow-39). flow-28's base had a flop in one group in four and its farthest cell 110.0 um from one; `make check-spares` fails at 108.9 um on that kind of placement (flow-31), and at 105.9 um on it with this RTL (flow-41) | `make check-spares` on the final database of flow-42; flow-40; flow-39; flow-31; flow-41 |
| Idle power | at most 15% of full load | final database: 12.5% (34.566 of 277.537 mW of standard cells, typical corner, sign-off's slow-corner parasitics, 94.5% of registers annotated): passes. a3bf76c's base: 12.6%; flow-28's base: 11.9% | `make check-idle-power` on the final database of flow-42; flow-38; flow-28, dd2557a |
| Clock tree at ss | 3.5 ns insertion, 0.6 ns skew | final database with sign-off's slow-corner parasitics: clk 4.444 ns insertion at `u_nbr/phase_available[4]`, 1.120 ns skew without derates, 1.388 ns path skew, over 30,661 sinks: all misses, and worse than flow-28's base (4.228, 0.876 and 1.090 ns); on its tree database with placement parasitics it read 3.858, 0.349 and 0.891 ns (flow-40); pclk 1.244 ns and 0.025 ns pass. a3bf76c's base: 5.875, 2.440 and 2.802 ns; three trees missed the insertion delay with placement parasitics at the tree stage (cts-05 to cts-07, best 3.951 ns) | `make check-clock-tree` on the final database of flow-42; flow-40; flow-38; flow-28, dd2557a; cts-05 to cts-07 |
| Global routing | no overflow on met1 to met4 | no overflow (met1 59.1%, met2 50.4%, met3 43.5% of capacity before the antenna rounds; flow-40, and the same in flow-42). a3bf76c's base: 92 overflow units, nearly all on neighbor-manager nets: a miss (flow-36, `GRT_ALLOW_CONGESTION = 1` since 60f2eca). flow-28's base: no overflow (flow-27, flow-29) | flow-40 and flow-42; flow-36, d7b96e9; flow-27, 4cf00f5; flow-29 |
| Respin | at most 30 gates by ECO, proved against the patched RTL, no change through li1 | on this base (layout and GDS, eco-13; sign-off not run): 30 cells changed and 20 spares used (22 cells for ECO 2), no cell added, removed, moved or resized, routed to no router violation, 40 antenna nets in the layout script's check (the base's 37 and 3 more). a3bf76c's base (whole sign-off, eco-12, on eco-11's layout): 25 cells changed and 15 spares used; equiv 6 of 6, rtl 7 of 7, gatesim, crossings, LVS and DRC pass; li1 changes on 58 nets in the frozen check and 3 li1 polygons in the layer comparison, 170 antenna nets, 581 slew pins and 273.3 fF on the sequencer copy's flop output are misses. flow-28's base: 47 nets and 9 polygons in li1, 21 antenna nets | `make eco-layout` and `make eco-gds`, eco-13; `make eco-signoff`, eco-12, a3bf76c; eco-07, 6f119b1 |
| Detailed routing | no router marker, no antenna violation | the routing stage's first routing reaches no violation in 38 minutes and its antenna round takes 283 antenna nets to 31 with 853 diodes, routing to no violation in 15 minutes, after global routing's five rounds put 9,131 diodes in; both repair stages route their changed nets to no violation and run no antenna round; sign-off reads 37 nets over the antenna ratio (a miss, worse than flow-28's 19). a3bf76c's base: 166 antenna nets (flow-39) | flow-42, 49fca96; `make signoff`, flow-42; flow-39; flow-28, dd2557a |
| Core clock at ss, 1.60 V, 100 C | 12.345 ns | met: +0.186 ns at sign-off's slow corner in func (`u_pred/u_recon_lanes/command1[22]` to `operands2[40]`); at the stages: -0.144 ns after placement repair, met at global routing but for the flow-only `scan_en` path that sign-off holds constant, +0.186 ns after both repair stages on the routed database in the flow's extraction. a3bf76c's base: missed by 0.437 ns (flow-39); flow-28's base: +0.245 ns | `make signoff`, flow-42; flow-39; flow-28, dd2557a |
| Floorplan, pins, layers, scan flops, SRAM keep-outs | the plan's rows and column, pin sides, met1 to met4, scan flops only, a met1 and met2 ring at every SRAM side | all pass | `make flow-check`, flow-19, e10416d |
| Constraints before routing | `signoff --early` | lock, exceptions, constrained, sdc and placement pass | `make flow-early`, flow-19, e10416d |
| Kept rounding constants | three tie-cell constants and a class tag after synthesis | 30 tie cells and 2 tag flops | `make kept-constants`, flow-19, e10416d |
| Equivalence with the RTL | the final netlist matches the RTL | final netlist: rtl passes 7 of 7, 215 of 88,257 compare points resting on 20,000 random cycles; equiv (final against synthesized netlist) 6 of 6 | `signoff run --only rtl` and `make signoff`, flow-42 |
| Static IR drop | 3% (the grid is sized for 1.5%) | 0.90% on VDD, 0.93% on VSS with the 300 um met4 pitch (OpenROAD's analysis on flow-16's tree database); sign-off read 0.76% on flow-12's GDS with the old grid | flow-17 |
| Sign-off timing and electrical | no negative slack in either mode at any corner; Liberty's and the constraints' limits | setup +0.186 ns at slow in func, +3.381 ns at typical; hold +0.120 ns at fast, +0.226 ns at typical and +0.481 ns at slow, in both modes: passes (the slack group failed only on a3bf76c's stale pending row); slew over 0.75 ns on 392 pins at the slow corner (worst `u_lvl_buf/g_queue[0].g_entry[2].stored_address[1]` D at 1.359 ns; 271 of them antenna diode pins) and 30 at typical, none at fast, a miss; no capacitance or fanout miss; `spare_flop_1638` arrives 0.622 ns after the mean of the port registers in func (at most 0.5 ns; 5 of 615 over), a miss; shift passes. a3bf76c's base: -0.437 ns, 566 slew pins, 1.960 ns. flow-28's base: +0.245 and +0.088 ns, 131 slew pins, `spare_flop_0` 0.576 ns | `make signoff`, flow-42; flow-39; flow-28, dd2557a |
| LVS, DRC | no short, open or misplaced pin; the kit's decks clean | lvs passes (11 items); drc finds 1 npc.2 marker between a tie cell and the `o21ai_0` beside it, a miss (listed in `signoff/pending`), every other rule passes (flow-42). a3bf76c's base and the respin on it: both pass (flow-39, eco-12). flow-28's base: both passed | `make signoff`, flow-42; flow-39; `make eco-signoff`, eco-12; flow-28, dd2557a |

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
| `tb/` | the self-checking top-level bench, its formal checks, and one-line faults in code that only `LANES` 16 elaborates, with the check that the bench fails on each |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test inputs and expected outputs written by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages; `flow/probes/` holds probes on the flow's databases that no stage or CI runs: global routing of the placed database (`make -f flow/probes/probe.mk place-grt`, runs flow-40 and flow-41) and of the tree database with or without the middle of a channel strap (`strap-grt PROBE_CUT=1`; run flow-39 ran `strap_grt.tcl` through a make file that was not committed, and this target has not been run on a tree database) |
| `scripts/` | the project's own checks: floorplan, kept constants, scan shift and four-state reset simulation, utilization and outline, spares, clock tree and idle power, SRAM derates and the base-layer comparison |
| `eco/` | the respin's changes as patches to the sources, and the make targets that apply them to a copy |
| `signoff/` | the sign-off configuration, its locked limits and the open items |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Magic, Netgen and the sky130A kit in `$PDK_ROOT`. Python 3.11 runs the reference model with its standard library alone.

## Use

    make cases          # regenerate tests/cases from the model
    make function       # signoff lock, design, bench, coverage and mutants
    make lanes16-bench  # signoff design and bench on a copy with LANES 16, in build/lanes16
    make lanes16-fault  # the same on each fault in tb/faults, where some run must fail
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

From an empty build folder at 12 threads (14 in the routing stages), run flow-42 took: synthesis 4.5 minutes, floorplan to grid under 1, placement 14.5, repair 30, the clock tree 13, global routing 11 with its five diode rounds, detailed routing 60 with its antenna round, the repair on the routed database 23, `route_eco` 20, fill 2 and the GDS under 1, so about 3 hours to GDS. `signoff run` with `--record` then took 73 minutes (drc ended after 71), the respin's layout beside it for its first 35, and the project's checks followed it. On a3bf76c's base, without diodes at global routing, detailed routing took 181 minutes (run flow-36), and `signoff run` with `--record` took 3 h 54 min beside the respin's sign-off, 14,033 s of it in drc (run flow-39; drc alone took 2 h 25 min on flow-37's GDS); the respin's `make eco-signoff` took 3 h 19 min beside it (run eco-12). The base's flow and sign-off and the respin's layout and sign-off do not all fit one eight-hour session; each stage reruns only when its inputs change, so they can span sessions that keep the build folder.

Each flow stage saves a database in `build/flow/results` and reruns only when the checksum of its inputs changes. The project's own checks are described in `scripts/README.rst` and can be run one by one (`make scan-sim`, `reset-sim`, `check-utilization`, `check-spares`, `check-clock-tree`, `check-idle-power`).

## Test

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-tests, `signoff run signoff/imd_engine.toml --only lock,design,bench,coverage,mutants`, the design and bench groups at `LANES` 16 (`make lanes16-bench`) and on each fault in `tb/faults` (`make lanes16-fault`), the flow through stitched, legalized global placement with its checks (no illegal SRAM, no unconnected supply, no unconstrained endpoint, no constraint that matches nothing), the comparison of the sign-off's supply feed points with the power grid, the kept-constant check, the floorplan check and `signoff run --early` on the placed database. Coverage is part of the function checks, so it runs in CI from the RTL freeze on. The function checks and the `LANES` 16 runs run beside the flow, which uses 12 threads. A run from a clean checkout of commit 7705d79 with an empty HOME took 28 minutes, beside a routing run of the flow; one of commit bb59caf, whose placement takes twice as long with the spare flops, took 50 minutes at low priority beside the flow (run flow-35); one of commit f2ad640, with the `LANES` 16 runs, took 26 minutes with an empty HOME and nothing beside it (run rtl-15); one of commit 6219523, with the spare groups fixed before placement, took 68 minutes at low priority beside the detailed router at 14 threads (run flow-40). One of commit ce4db62, with diodes at global routing in the flow settings, took 19 minutes with an empty HOME beside the respin's router at 2 threads (run flow-42).
