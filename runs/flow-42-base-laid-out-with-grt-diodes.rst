Run flow-42: the base with spare groups fixed before placement, laid out to GDS
===============================================================================

Run flow-40 built the RTL with ``sync_filled`` (run rtl-16) and the spare groups fixed on a 50 um lattice before global placement through global routing, and its detailed routing was still in its antenna round when that record was written. Does the same layout reach a routed, repaired final database, and what does sign-off read on it?

What ran
--------

The whole flow from an empty build folder on a new machine, at the pinned 12 threads (14 in the routing stages), at commits eeef30c to 49fca96 (no flow file changed between them but ``flow/config.mk`` and a comment in ``flow/grt.tcl``, below). Synthesis to the tree gave the figures of flow-40 to the picosecond (repair -0.144 ns and hold +0.156 ns, tree -2.866 ns and +0.128 ns on the flow-only ``scan_en`` path), so the two runs made the same databases through the tree.

Antenna diodes at global routing
--------------------------------

In flow-40 the global-routing stage put in layer jumpers alone (``GRT_ANTENNA_DIODES = 0``), and the routing stage's antenna round found 1,459 nets, put 3,795 diodes in and was still rerouting after ten iterations. In run flow-36 the same round on the 45 um lattice base took about 88 minutes and left 151 nets. The setting dates from the first pass (flow-08), where ``repair_antennas`` could not legalize 70 diodes on a spread placement (DPL-0036).

The global-routing stage ran twice on the tree database, side by side: the committed stage (jumpers only, 628 s, the figures of flow-40), and the same script with ``GRT_ANTENNA_DIODES = 1`` in a folder of its own (678 s). Its five rounds of ``repair_antennas`` with a 30% ratio margin:

=====  ==================  =======  ======
Round  Nets over the rule  Jumpers  Diodes
=====  ==================  =======  ======
1      2,972               1,216    6,008
2      303                 112      1,248
3      111                 21       760
4      65                  0        574
5      57                  0        541
=====  ==================  =======  ======

Every diode was legalized (no DPL-0036). Global routing's report after the rounds: setup -1.863 ns on the flow-only ``scan_en`` path, +0.240 ns on ``clk`` (``src_data[2]`` to ``u_src_in/header_errors[0]``), hold -0.142 ns at the fast corner on ``u_nbr`` paths, before the repair on the routed database; 374,875 instances, 2,957,760 um2. ``make check-spares`` on that database: PASS, 5.08% of the cell area, 47.2 um to a spare gate and 55.0 um to a spare flop.

``flow/config.mk`` now sets ``GRT_ANTENNA_DIODES = 1`` (commit 49fca96). Its stage sum was written for the new setting and the side run's database and log were copied into the build folder, so that the stage was not run a third time. The side run used ``flow/grt.tcl`` as it stood before 49fca96, which differs from the committed file only in a comment.

Stages
------

==================  ========  ==================================================================
Stage               Time (s)  Result
==================  ========  ==================================================================
synth               269
floorplan to pdn    44
place               869       the figures of flow-40
repair              1,775     setup -0.144 ns, hold +0.156 ns
cts                 804       setup -2.866 ns (flow-only ``scan_en``), hold +0.128 ns
grt                 678       as above (the side run)
drt                 3,612     pin access and first routing 38 min to no violation (141,127
                              after the first pass, 90,051, 83,376, 11,558, 791, 74, 5, 1, 1,
                              0); 283 antenna nets; the round put 853 diodes in and routed from
                              13,891 violations to none in 9 iterations (15 min); 31 antenna nets
route_repair        1,380     extraction: setup -1.910 ns (the flow-only path alone), hold
                              -0.130 ns; ``repair_design`` resized 64 cells (143 slew misses at
                              its margin), setup repair on the one endpoint, 372 hold buffers;
                              880 nets routed again to no violation; setup -2.493 ns on the
                              flow-only path, ``clk`` +0.186 ns, hold +0.114 ns; 36 antenna nets
route_eco           1,172     5 hold buffers, 2 cells resized, 14 nets routed again to no
                              violation; setup -2.249 ns on the flow-only path, ``clk`` +0.186 ns
                              (``u_pred/u_recon_lanes/command1[22]`` to ``operands2[40]``), hold
                              +0.120 ns; 376,109 instances, 2,964,053 um2; 37 antenna nets
final               98
gds                 26
==================  ========  ==================================================================

The repair stages' slew reports (slow corner, the stage's extraction, 0.75 ns) list 392 pins after each of the two stages, 271 of them the ``DIODE`` pins of antenna cells on the same long nets as the other 121 (48 in ``u_lvl_buf``, 20 in ``u_nbr``, 18 in ``u_lvl_2``); no capacitance or fanout miss.

``make check-spares`` on the routed database: PASS, 5.07%, 47.2 um to a spare gate and 55.0 um to a spare flop. ``make reset-sim`` on the synthesized netlist: PASS, no unknown control output at 679 sample points.

Layout picture: ``runs/imd_engine_routed.png``, made by ``make flow-picture`` from this run's final GDS.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from 17:39, on the build folder above (every stage sum equal, no stage ran again). For its first 35 minutes the respin's layout (below) ran beside it. ``signoff run`` took 73 minutes, drc ending after 71. Verdict: SIGNOFF FAIL, 23 groups passed; failed rtl, drc and slack; open antenna, clocks and electrical. Groups as they ended:

===========================  ===================================================================
Group                        Result
===========================  ===================================================================
lock, design, bench, size,   PASS (bench 16 of 16, coverage 3 of 3, mutants 2 of 2, equiv 6 of
coverage, structure, equiv,  6, gatesim 24 of 24, crossings 10 of 10, placement 4 of 4, lvs 11 of
mutants, gatesim,            11, power 4 of 4, parasitics 3 of 3, corners 12 of 12, sdc 23 of
crossings, placement, lvs,   23, constrained 19 of 19, grid 7 of 7)
power, parasitics, corners,
sdc, constrained, grid
rtl                          ERROR, not judged: the Yosys read of the RTL (``read_slang``) was
                             killed by the kernel's out-of-memory killer (19.5 GB resident, with
                             the sign-off's own process at 16.5 GB and the respin's router
                             beside it); run again alone after the sign-off
                             (``signoff run --only rtl --out build/signoff/rtl42``, 1,815 s):
                             PASS, 7 of 7, 215 of 88,257 compare points resting on 20,000
                             random cycles
slack                        FAIL on one item: the pending row of a3bf76c's setup miss matched
                             nothing. Every mode and corner meets setup and hold: setup +0.186 ns
                             at slow in func (``u_pred/u_recon_lanes/command1[22]`` to
                             ``operands2[40]``), +3.381 ns at typical; hold +0.120 ns at fast
                             (``u_iqr/dequant[4][10]`` to ``u_iqr/row_pass[110]`` SCD), +0.226 ns
                             at typical, +0.481 ns at slow; the same in shift
electrical                   OPEN: slew over 0.75 ns on 392 pins at slow and 30 at typical, in
                             both modes, worst ``u_lvl_buf/g_queue[0].g_entry[2].stored_address[1]``
                             D at 1.359 ns; 271 of the 392 are antenna ``DIODE`` pins
antenna                      OPEN: 37 nets, worst ``u_nbr/phase_above[159]`` on met1 at 832.34
                             against 400; 22 of them into the SRAM wrappers
clocks                       OPEN: ``spare_flop_1638_sdfrtp_1`` 0.622 ns after the mean of the
                             615 port registers at slow in func (5 over 0.5 ns); shift passes
routing, macros, ir, goals   PASS (routing 6 of 6, macros 11 of 11, ir 2 of 2, goals 2 of 2)
drc                          FAIL: 1 npc.2 marker (npc spacing under 0.27 um), edge pair at
                             x = 638.225 and 638.48 um, y = 937.495 to 937.634 um (below)
levels, faults, record       N/A; record wrote 20 figures to ``runs/signoff.csv``
===========================  ===================================================================

The project's checks, run by hand with the sign-off's slow-corner parasitics once its parasitics group had ended (the same commands that ``make signoff`` runs after ``signoff run``):

- ``check-spares``: PASS, 5.07%, 47.2 um to a spare gate, 55.0 um to a spare flop, 1,699 groups and flops, clk chains of 3,830 to 3,831 flops.
- ``check-utilization``: PASS, cell utilization 49.4%, core 60.1% with the SRAMs.
- ``check-clock-tree``: FAIL, clk 4.444 ns insertion at ``u_nbr/phase_available[4]``, 1.120 ns skew, 1.388 ns path skew over 30,661 sinks; pclk 1.244 ns and 0.025 ns.
- ``check-idle-power``: PASS, 12.5% (34.566 of 277.537 mW).
- ``scan-sim``: PASS, 9 chains (3,830 to 3,831 and 119 flops).
- ``reset-sim``: PASS (above).

The drc marker lies between ``u_nbr/u_search_edge/_7213__8199``, a tie cell (``conb_1``) that the repair's ``repair_tie_fanout`` added, and ``u_nbr/u_search_edge/_7212_`` (``o21ai_0``) to its right, in a flipped row. On the tree database a free site stood between them (tie at 637.56 um, the gate at 639.40 um), as the tie cells' placement padding asks; on the global-routing database they abut (637.10 and 638.48 um), with ``ANTENNA_2279`` beside the gate. The legalization inside ``repair_antennas`` at global routing, which puts diodes in since 49fca96, runs without that padding. The marker's two edges are 0.255 um apart, at the boundary between the two cells; the kit's deck finds no other marker.

Against the earlier bases:

=================================  ==================  =====================  ===============
Figure                             This run            a3bf76c (flow-39)      flow-28's base
=================================  ==================  =====================  ===============
Setup at slow, func                +0.186 ns           -0.437 ns              +0.245 ns
Hold, least                        +0.120 ns (fast)    +0.008 ns (typical)    +0.088 ns
Slew pins over 0.75 ns at slow     392 (271 diodes)    566                    131
Antenna nets                       37                  166                    19
Port register spread (func)        0.622 ns            1.960 ns               0.576 ns
clk insertion, skew, path skew     4.444, 1.120,       5.875, 2.440,          4.228, 0.876,
                                   1.388 ns            2.802 ns               1.090 ns
Global-routing overflow            0                   92                     0
Farthest cell from a spare flop    55.0 um             52.0 um                108.9 um
=================================  ==================  =====================  ===============

So the 60 um spare target is met and the core clock is met in every mode and corner, but the slew, antenna, port-register and clock-tree figures are worse than flow-28's base.

Respin on this base
-------------------

``make eco-layout ECO="1 2"`` on this run's final database, at 17:41 beside the sign-off:

- The first try stopped in ``eco/eco2_layout.tcl``: ``PRDATA bit 1 comes from sky130_fd_sc_hd__clkbuf_2, not an a21oi``. The repair had put a wire buffer (``u_apb/wire21569``) between the read term and the ``PRDATA[1]`` flop. The script now traces back through buffers and delay cells to the a21oi.
- The second try made its edits: the anchors as expected, ``spare_flop_1180_sdfrtp_1`` for the sequencer copy (16.4 um from ``t8x8_enable``; ``spare_seq_0`` is behind ``u_xq``'s clock gate), four spare buffers on the 1,030.9 um frame-force copy and five on the 1,303.3 um select of the decision mux, 62 nets touched. Its detailed router reached 17.5 GB in its first iteration with no violation at 20%, and it was stopped to keep the sign-off's memory, since the sign-off's tile check and DRC needed 28 GB beside the sign-off's own 16.8 GB.

Not done
--------

- The drc marker: the padding that the tie cells keep, set in the global-routing stage before its diodes go in, then the stages after it and sign-off again.
- The respin's sign-off on this base.
- Antenna rounds in the repair stages, and the slew on the long nets with diodes.

The respin's layout ran again alone after the sign-off (run eco-13, 19:06 to 20:01, at its default 2 threads): the same edits and choices, 62 nets touched, the router from 257 violations to none in four iterations, every instance kept its master, place and orientation, and ``scripts/count_eco_gates.py`` passed (30 cells changed, 20 spares used). Its own antenna check counts 40 nets, 3 more than the base's 37. ``make eco-gds`` streamed its GDS in 26 s. Its sign-off (``make eco-signoff``) has not been run.
