# imd_engine

`imd_engine` is the MBAFF intra mode-decision and reconstruction engine of an SD H.264 interlaced broadcast encoder (720x576i25, 4:2:0). For each macroblock pair it evaluates the frame and the field structure with Intra 4x4, 8x8 and 16x16 luma and four chroma modes, reconstructs every chosen block in the loop, and sends the levels, modes and reconstruction of the cheaper structure. It is one flat block in sky130hd (sky130A), with an 81 MHz core clock, an APB slave on its own 50 MHz clock and nine OpenRAM SRAMs.

![Routed imd_engine](runs/imd_engine_routed.png)

The picture shows the final GDS of run flow-37 (`flow/layout_image.py`): the north and south SRAM rows with their keep-out rings, the levels column at the east end, and the routed spine between them.

The design is not signed off. The RTL at this commit arms each transfer receiver only once its request synchronizer holds a sampled request (run rtl-16), and the placement stage fixes the spare groups, a scan flop in each, on a 50 um lattice before global placement instead of dropping them on the placed logic (run flow-40). That layout has been built through global routing, and its detailed routing reached no router violation before its antenna round, which had not ended when this commit landed (flow-40). At global routing it has no overflow, every cell within 55.0 um of a spare flop, setup met at every endpoint but one flow-only `scan_en` path, and hold -0.148 ns at the fast corner before the repair on the routed database (flow-40). Its routing, repair, sign-off and respin have not been run, and the respin's layout script (`eco/eco2_layout.tcl`) names cells and nets of a3bf76c's base, on which it runs. Every other layout and sign-off figure below is of the base at commit a3bf76c, whose receivers took the synchronizer's reset value for a low request and whose spare groups were dropped on the placed logic on a 45 um lattice. That base, with `STATUS.BUSY` held through the hand-off to the drains (run rtl-14) and a scan flop in every spare group on a 45 um lattice (runs flow-31 to flow-34), was laid out in runs flow-35 to flow-38. Global routing left 92 overflow units in the neighbor manager (flow-36), and 244 signal nets were routed more than 2.5 times their half-perimeter, 87 of them in `u_nbr` (flow-37). On the routed database the repair stage's setup repair stopped with RSZ-0074 whenever it could buffer or remove buffers, so it resizes, swaps pins and clones only (`ROUTE_SETUP_SKIP`); its first antenna round still had 74 router violations after 11 iterations, so the stage ends with its routing (`ROUTE_REPAIR_ANTENNA_ROUNDS = 0`). The last repair round (`route_eco`, run flow-38) then resizes, swaps pins and adds hold delay cells, and routes the changed nets: setup went from -0.671 to -0.437 ns and hold at the fast corner from -0.125 to +0.111 ns in the flow's extraction.

The base at a3bf76c has had its whole sign-off (run flow-39, `make signoff SIGNOFF_FLAGS=--record`): SIGNOFF OPEN, not signed off. 25 groups pass, among them lock, bench, equiv, rtl, gatesim, crossings, lvs, drc, ir and routing. Four are open in `signoff/pending`: slack (setup -0.437 ns on one endpoint, `u_nbr/u_edge8/edge8_samples[20]`, behind a detoured net; hold met at every corner in both modes, least +0.008 ns), electrical (slew over 0.75 ns on 566 pins at the slow corner), antenna (166 nets) and clocks (`spare_flop_46` 1.960 ns from the port registers' mean). Scan shift, four-state reset, utilization and outline, spares (every cell within 52.0 um of a spare flop and 39.6 um of a spare gate, 6.08% of the cell area) and idle power pass; the clock tree misses (clk 5.875 ns insertion). The overflow behind these misses is not the power grid alone: global routing of the tree database without the middle of the channel strap at 570.32 um gives 60 overflow units against 92, with 25 still in that strap's column (flow-39, `flow/probes/`).

The respin (both ECOs) on the base at a3bf76c has had its whole sign-off too (run eco-12, on the layout of run eco-11): SIGNOFF OPEN, not signed off, 24 groups pass, among them equiv, rtl, gatesim, crossings, goals (no cell added, removed, moved or resized), LVS and DRC. Its slack and clock misses are the base's, unchanged. The ECOs add four antenna nets (170), 15 slew pins (581 at the slow corner) and one capacitance miss, all on the long ECO 2 nets, and li1 changes on 58 nets in the frozen check (3 polygons in the layer comparison).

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
| Outline | rectangle, 1.5:1, 45% at the first floorplan; die area at most 9,480,000 um2 | 3,770.07 x 2,513.38 um (9,475,687 um2), 45.1% at the first floorplan; on the final database the die and core match the floorplan, the 9 SRAMs are inside the core, and cell and core utilization are 49.9% and 60.4% with the SRAMs | rtl-02; `make check-utilization` on the final databases of flow-37, flow-38 and flow-39 (in `make signoff`) |
| Scan | 8 clk chains and 1 pclk chain, clk chains within 10% | 3,875 or 3,876 flops in each clk chain with the spare flops, 119 in the pclk chain; the shift simulation passes on the final netlist (4,132 shift cycles at 40 ns) | `make scan-sim` on the final netlists of flow-37, flow-38 and flow-39 |
| Reset, four-state | no control output unknown after reset | none unknown at 679 samples of the synthesized netlist | `make reset-sim`, flow-37, flow-38 and flow-39 |
| Spare cells | inverters, NAND2, NOR2, muxes, buffers and scan flops; at least 2% of cell area; every cell within 60 um | flow at this commit, to global routing: 1,699 groups, each with a scan flop, fixed on a 50 um lattice before global placement, 5.12% of the cell area, farthest cell 46.4 um from a spare gate and 55.0 um from a spare flop: passes (flow-40; 54.3 um after placement). a3bf76c's base, final database (after the repair on the routed database): 2,061 groups, each with every kind and a scan flop on a clock leaf and in a chain, on a 45 um lattice, 6.08% of the cell area, farthest cell 39.6 um from a spare gate and 52.0 um from a spare flop: passes (flow-39 and flow-38, and the same before `route_eco` on flow-37); after placement 8.11%, 39.6 and 51.6 um (flow-35). flow-28's base had a flop in one group in four and its farthest cell 110.0 um from one; `make check-spares` fails at 108.9 um on that kind of placement (flow-31) | `make check-spares` on the placed and globally routed databases, flow-40; in `make signoff`, flow-39; on the final databases of flow-38 and flow-37; flow-35, bb59caf; flow-31 |
| Idle power | at most 15% of full load | present base, final database: 12.6% (35.581 of 282.806 mW of standard cells, typical corner, sign-off's slow-corner parasitics, 93.4% of registers annotated): passes (flow-38; flow-37 read the same to 0.002 mW). flow-28's base: 11.9% | `make check-idle-power` on the final databases of flow-38 and flow-37; flow-28, dd2557a |
| Clock tree at ss | 3.5 ns insertion, 0.6 ns skew | present base, final database with sign-off's slow-corner parasitics (flow-38, as on flow-37): clk 5.875 ns insertion at `u_nbr/intra16_right_column[21]`, 2.440 ns skew without derates, 2.802 ns path skew, over 31,019 sinks: all misses; on its tree database with placement parasitics it read 3.920, 0.390 and 1.620 ns (flow-36), so the detoured routes of the neighbor manager add about 2 ns; pclk 1.239 ns and 0.021 ns pass. flow-28's base: 4.228, 0.876 and 1.090 ns; three trees missed the insertion delay with placement parasitics at the tree stage (cts-05 to cts-07, best 3.951 ns) | `make check-clock-tree` on the final databases of flow-38 and flow-37; flow-36, d7b96e9; flow-28, dd2557a; cts-05 to cts-07 |
| Global routing | no overflow on met1 to met4 | flow at this commit: no overflow (flow-40), as with flow-28's spare groups on the same RTL (flow-41). a3bf76c's base: 92 overflow units (met1 28, met2 5, met3 58, met4 1), one to four at each of 71 gcells, nearly all on neighbor-manager nets: a miss (flow-36, `GRT_ALLOW_CONGESTION = 1` since 60f2eca). 74 of them lie in the four gcell columns that hold a met4 strap in that area; global routing of the same tree database without the middle of the channel strap at 570.32 um gives 60 units, 25 of them still in that strap's column (flow-39, `flow/probes/strap_grt.tcl`). After detailed routing, 244 signal nets run more than 2.5 times their half-perimeter (87 in `u_nbr`, worst 5,023 um for 921 um), by a script that was not committed (flow-37). flow-28's base: no overflow (flow-27, flow-29) | flow-40 and flow-41; flow-36, d7b96e9 and 60f2eca; flow-37; flow-39, a3bf76c; flow-27, 4cf00f5; flow-29 |
| Respin | at most 30 gates by ECO, proved against the patched RTL, no change through li1 | present base (whole sign-off, eco-12, on eco-11's layout): 25 cells changed and 15 spares used, no cell added, removed, moved or resized; equiv 6 of 6, rtl 7 of 7, gatesim, crossings, LVS and DRC pass; slack and clock misses as the base's (setup -0.437 ns on one endpoint, hold met); li1 changes on 58 nets in the frozen check and 3 li1 polygons in the layer comparison, 170 antenna nets (the base's 166 and four ECO 2 nets), 581 slew pins at the slow corner (the base's 566 and 15 ECO 2 pins) and 273.3 fF on `spare_flop_1441_sdfrtp_1/Q` are misses. flow-37's base: the same misses with that base's figures (eco-10). flow-28's base: 47 nets and 9 polygons in li1, 21 antenna nets | `make eco-signoff`, eco-12, a3bf76c; eco-11, 15570e7; eco-10, 5806d5a; eco-07, 6f119b1 |
| Detailed routing | no router marker, no antenna violation | present base: the routing stage converges to no router violation in 93 minutes and its antenna round (3,825 diodes) leaves 151 antenna nets of 1,445 (flow-36); the repair stage routes its 982 changed nets to no violation and now ends there, since its first antenna round (973 diodes) had 74 violations left after 11 iterations, the last 17 minutes on one thread; the last repair round (`route_eco`) routes its changed nets to no violation (flow-38); sign-off reads 166 nets over the antenna ratio (a miss), and its routing group finds no broken rule (6 items pass) (flow-39, as on flow-37). flow-28's base: 19 antenna nets after the repair stage's two rounds | flow-36, d7b96e9 and 60f2eca; `make signoff`, flow-39 and flow-37; flow-38; flow-28, dd2557a |
| Core clock at ss, 1.60 V, 100 C | 12.345 ns | present base: missed by 0.437 ns on 1 endpoint in `u_nbr` at sign-off's slow corner (`make signoff`, flow-39, as `signoff run --only` read it in flow-38); at the stages: -0.282 ns after placement repair (flow-35) and after the tree, -0.572 ns with global-routing parasitics (flow-36), -1.970 ns on the routed database, -1.087 ns after its repair without buffering, -0.671 ns after the repair's routing (flow-37, as sign-off read it there), -0.437 ns after `route_eco` (flow-38). flow-28's base met it: +0.245 ns | `make signoff`, flow-39 and flow-37; `signoff run --only`, flow-38; flow-35, bb59caf; flow-36, d7b96e9; flow-28, dd2557a |
| Floorplan, pins, layers, scan flops, SRAM keep-outs | the plan's rows and column, pin sides, met1 to met4, scan flops only, a met1 and met2 ring at every SRAM side | all pass | `make flow-check`, flow-19, e10416d |
| Constraints before routing | `signoff --early` | lock, exceptions, constrained, sdc and placement pass | `make flow-early`, flow-19, e10416d |
| Kept rounding constants | three tie-cell constants and a class tag after synthesis | 30 tie cells and 2 tag flops | `make kept-constants`, flow-19, e10416d |
| Equivalence with the RTL | the final netlist matches the RTL | synthesized netlist: every register paired, 208 of 88,245 compare points resting on 20,000 random cycles | `signoff --only rtl` on the synthesis of a98a81b (rtl-13) |
| Static IR drop | 3% (the grid is sized for 1.5%) | 0.90% on VDD, 0.93% on VSS with the 300 um met4 pitch (OpenROAD's analysis on flow-16's tree database); sign-off read 0.76% on flow-12's GDS with the old grid | flow-17 |
| Sign-off timing and electrical | no negative slack in either mode at any corner; Liberty's and the constraints' limits | present base (`make signoff`, flow-39; the same figures from `signoff run --only` in flow-38): setup -0.437 ns on 1 of 74,932 endpoints (`u_iqr/rc_valid` to `u_nbr/u_edge8/edge8_samples[20]`) at slow in func, a miss; hold passes at every corner in both modes (least +0.008 ns at typical); slew over 0.75 ns on 566 pins at the slow corner (worst `u_nbr/_17812_/A` at 3.718 ns), 272 at typical and 163 at fast, a miss; no capacitance or fanout miss; `spare_flop_46` arrives 1.960 ns after the mean of the port registers in func (at most 0.5 ns), and 85 registers are over 1.2 ns in shift, a miss. flow-37's base: setup -0.671 ns on 4 endpoints, hold -0.296 ns at slow, -0.307 ns at typical and -0.125 ns at fast (2 endpoints into `u_above_1`'s `din0[14]`), 570, 276 and 167 slew pins; most of the misses lie on the neighbor manager's detoured nets. flow-28's base: +0.245 and +0.088 ns, 131 slew pins, `spare_flop_0` 0.576 ns | `make signoff`, flow-39 and flow-37; `signoff run --only`, flow-38; flow-28, dd2557a |
| LVS, DRC | no short, open or misplaced pin; the kit's decks clean | present base: lvs passes (11 items) and drc passes (3 items, 14,033 s) (flow-39); the respin on it: both pass (eco-12). flow-37's base and the respin on it: both pass (flow-37 with drc run alone, eco-10). flow-28's base: both passed | `make signoff`, flow-39; `make eco-signoff`, eco-12; flow-37; eco-10; flow-28, dd2557a |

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

With the spare groups fixed before global placement, synthesis took 4 minutes, placement 13, repair 36, the clock tree 16 and global routing 13 at 12 threads (run flow-40). A rebuild from an empty build folder of a3bf76c's base took, at 12 threads (14 in the routing stages): synthesis 8 minutes, floorplan to grid under 1, placement 28, repair 88 (run flow-35), clock tree 46, global routing 48 and detailed routing 181 with its antenna round (run flow-36), the repair on the routed database about 60 without antenna rounds (48 to its routing, whose closing steps then took 11), `route_eco` 52 (run flow-38), fill 4 and the GDS 1 (runs flow-37 and flow-38). `signoff run` with `--record` took 3 h 54 min beside the respin's sign-off, 14,033 s of it in drc (run flow-39; drc alone took 2 h 25 min on flow-37's GDS), and the project's checks followed it in about 20 minutes; the respin's `make eco-signoff` took 3 h 19 min beside it (run eco-12). So `make signoff` from an empty build folder takes about 11 hours: it does not fit the five hours planned, nor one eight-hour session. Synthesis through detailed routing (about 6 h 40 min) can run in one session and the repair stages and sign-off (about 4 h 30 min) in the next, since each stage reruns only when its inputs change. On flow-28's base, which had no spare flop lattice, the same took 3 h 10 min from the routed database.

Each flow stage saves a database in `build/flow/results` and reruns only when the checksum of its inputs changes. The project's own checks are described in `scripts/README.rst` and can be run one by one (`make scan-sim`, `reset-sim`, `check-utilization`, `check-spares`, `check-clock-tree`, `check-idle-power`).

## Test

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the model's self-tests, `signoff run signoff/imd_engine.toml --only lock,design,bench,coverage,mutants`, the design and bench groups at `LANES` 16 (`make lanes16-bench`) and on each fault in `tb/faults` (`make lanes16-fault`), the flow through stitched, legalized global placement with its checks (no illegal SRAM, no unconnected supply, no unconstrained endpoint, no constraint that matches nothing), the comparison of the sign-off's supply feed points with the power grid, the kept-constant check, the floorplan check and `signoff run --early` on the placed database. Coverage is part of the function checks, so it runs in CI from the RTL freeze on. The function checks and the `LANES` 16 runs run beside the flow, which uses 12 threads. A run from a clean checkout of commit 7705d79 with an empty HOME took 28 minutes, beside a routing run of the flow; one of commit bb59caf, whose placement takes twice as long with the spare flops, took 50 minutes at low priority beside the flow (run flow-35); one of commit f2ad640, with the `LANES` 16 runs, took 26 minutes with an empty HOME and nothing beside it (run rtl-15); one of commit 6219523, with the spare groups fixed before placement, took 68 minutes at low priority beside the detailed router at 14 threads (run flow-40).
