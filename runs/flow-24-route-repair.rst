Run flow-24: repair on the routed database
==========================================

Question
--------

Sign-off of run flow-23 left few misses: setup on 16 reads of one SRAM, 17 capacitance pins on the same SRAM outputs, 357 slew pins, hold on scan-input and shift paths, 102 antenna nets and one port register's clock arrival. Does the repair stage on the routed database (``ROUTE_REPAIR = 1``), with the kit's corner rules and its own margins, mend them and converge, where it did not in run flow-22? And why do the 16 SRAM reads miss?

Changes
-------

- ``ROUTE_REPAIR`` 0 to 1: the routed database is repaired with extracted parasitics and routed again.
- ``ROUTE_HOLD_MARGIN`` 0.03 to 0.12 ns. The stage repairs hold at the slow and fast corners, and sign-off's typical corner read up to 0.090 ns less slack than the fast one on flow-23's hold misses (input paths, whose capture clock arrives later at typical). At the fast corner 153 endpoints of flow-23 had less than 0.10 ns of hold slack and 1,091 less than 0.15 ns (sign-off's ``sta.tsv``).
- ``ROUTE_SETUP_MARGIN`` 0 to 0.05 ns.

A first attempt also hung every spare flop more than 0.35 ns from its clock's mean arrival on the nearest leaf within 0.15 ns of the mean. It moved 55 spare flops, ``spare_flop_0`` to a leaf driver 938 um away: the late flops stand in regions whose every leaf is late, so the move would have traded the port-skew miss for long clock wires. The run was stopped during its repair, and the change was taken out.

What ran
--------

``make route-repair`` on flow-23's routed database (``5_2_route.odb``, commit 4ad163b settings up to routing), 53 min 3 s at 14 routing threads.

- Extraction at the kit's maximum and minimum RC: -2.419 ns setup (TNS -8.511 ns), -0.177 ns hold at the fast corner.
- ``repair_design``: 146 slew, 8 fanout and 17 capacitance violations; 87 cells resized and 5 buffers inserted on 145 nets.
- ``repair_timing`` setup: 10 endpoints, 9 cells resized and one pin swap; the worst, ``u_above_1/p1_rdata[13]``, stays at -2.419 ns (RSZ-0062).
- ``repair_timing`` hold: 239 endpoints, 252 hold buffers, to +0.120 ns.
- Legalization: 257 cells added and 95 resized or moved; 709 nets routed again (2 more with changed pins, none with a routing marker).
- Detailed routing of those nets: 3,741 violations in the first iteration, none after the fifth.
- Antennas: 114 nets, then 809 diodes and routing again (20,120 violations in the first iteration, none after the 21st), 37 nets; 231 diodes and routing again (none after the 7th iteration), 15 nets.
- Extraction of the result: -2.089 ns setup (TNS -3.869 ns), -0.137 ns hold at the fast corner, 369,124 instances, 2,922,140 um2.

The stage converged, where flow-22's (9,972 nets routed again) did not.

Where the last hold misses come from
------------------------------------

The hold repair left +0.120 ns, and the extraction after the antenna rounds read -0.137 ns, on shift paths in ``u_nbr`` (``intra16_right_column[46]`` to ``intra4_right_column[72]``). The capture clock there arrives 0.36 ns later than before: the clock gate ``u_nbr/u_clock_gate/u_cell_clone_167`` now hangs 0.54 ns behind the trunk net ``clknet_trunk_clk_0_0_0_0`` at the fast corner. The first antenna round put a diode on that trunk net, which broke the side-area ratio, and routed the net again: its wire grew from 2,088 to 2,469 um (and ``clknet_trunk_clk_3_3_3_1`` from 1,806 to 2,084 um), while the repair's own routing had left both unchanged (a reading of ``5_2_route.odb``, ``5_3_route_repair_routed.odb`` and ``5_3_route_repair.odb`` in scratch sessions, not committed). Hold is repaired before the antenna rounds, so it does not see this.

Why the reads of ``u_above_1``'s port 1 miss
--------------------------------------------

Each of the 16 paths is a two-pin net from an SRAM read-data pin to its capture register, which stands 15 to 20 um above the pin, as the placement stage puts it. In flow-23's global routing 17 of these nets of ``u_above_1`` took detours of up to 1,352 um of guide span (``macro_dout1[13]``: 118 guide boxes up to y = 1,538 um, 2,877 um of routed wire, 556.9 fF at sign-off's slow corner), and the detailed router followed the guides. The repair on the routed database cannot mend them: the SRAM cannot be resized, the net has one load, and an incremental global route keeps the guides of a net whose pins do not change (a scratch session that destroyed the wires of six such nets and ended the incremental route got the same guides back).

Global-route experiments on the tree database of run flow-25, each a scratch session of ``global_route`` with the stage's settings, not committed, counting the SRAM read-data nets whose guides span more than 100 um beyond their pins (a scratch script on the guides, not committed):

================================================  ==========================  =====================
Database                                          SRAM output nets detoured   Overflowing edges
================================================  ==========================  =====================
flow-23's global routing                          55 (worst span 1,428 um)    3
flow-25's global routing (soft band along the     38 (worst 524 um)           6
SRAM pin edges)
met2 keep-out strips along the SRAM pin edges     38                          7
taken out
the same strips 1 um deep instead of 3            39                          6
strips taken out and every SRAM moved 0.8 um      0                           5
down, so that each top edge lies on a multiple
of the 6.9 um global-routing cell
================================================  ==========================  =====================

The cause is the floorplan's alignment: each SRAM's top edge stands 0.8 um above a multiple of 6.9 um, so the global-routing cells that hold its top pins also hold 0.8 um of the macro, and global routing finds almost no way out of them upward. With the edges on the cell boundaries no read-data net detours. The remaining overflowing edges are all in the column from x = 538.2 to 545.1 um, the east side of the two source SRAMs, whose east edge (540.04 um) lies inside a global-routing cell in the same way.

Fill and the GDS followed, inside ``make signoff``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the final GDS (the flow of this run's commit, with ``ROUTE_REPAIR = 1``): 1 h 44 min in all, fill and GDS included, with a peak of 38.6 GB in one process (``/usr/bin/time -v``); ``signoff run`` took 5,446 s, with two one-thread global-route sessions of the experiments above and a placement running beside it (flow-23: 4,052 s alone). The verdict is SIGNOFF OPEN with 25 groups passed and four open, each under its pending row; none failed outright.

.. code-block:: text

    OPEN  antenna      0 of 1 items passed
            fail nets: 15 nets break an antenna rule: u_rec_frame/net25624 on met4 at
            u_rec_frame/u_macro/addr1[3] (ratio 10912.00, at most 9407.24), ...
    OPEN  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 269 pins over; worst u_nbr/wire24886/A 2.02 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 15 pins over; worst u_above_1/u_macro/dout1[18]
            511 fF (at most 27.56)
    OPEN  slack        36 of 45 items passed
            fail setup/func/ss_100C_1v60: -2.5539 ns (at least 0), u_above_1/u_macro/dout1[18] to
            u_above_1/p1_rdata[18]$_DFFE_PP_/D; 7 of 73285 endpoints miss, by 5.012 ns in all
            fail hold/func/tt_025C_1v80: -0.2156 ns (at least 0), u_nbr/intra16_right_column[46]$_DFFE_PP_/Q
            to u_nbr/intra4_right_column[72]$_DFFE_PP_/SCD; 16 of 73279 endpoints miss, by 1.346 ns in all
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 1.2275 ns (at most 0.5), spare_flop_0_sdfrtp_1/CLK
            at 4.802, mean 3.574; 4 of 614 port registers over
            fail port_skew/shift/ss_100C_1v60/clk: 1.4665 ns (at most 1.2),
            u_nbr/intra4_right_column[113]$_DFFE_PP_/CLK at 5.041, mean 3.574; 133 of 29410 port registers over
    SIGNOFF OPEN imd_engine (not signed off): 25 passed; open: antenna, slack, clocks, electrical

=====================================  =========================  ==================================
Figure                                 flow-23 (4ad163b)          flow-24
=====================================  =========================  ==================================
Setup at ss                            -2.675 ns, 16 endpoints,   -2.554 ns, 7 endpoints, -5.012 ns
                                       -11.29 ns
Setup at tt / ff                       -1.280 / -0.387 ns         -1.043 / -0.113 ns
Hold (tt / ff / ss)                    -0.237 (42) / -0.147 (68)  -0.216 (16) / -0.149 (15) /
                                       / -0.199 (6) ns            -0.152 (3) ns
Slew pins over 0.75 ns (ss / tt / ff)  357 / 111 / 66             269 / 98 / 43
Capacitance pins                       17                         15
Antenna nets                           102                        15
Port register from the mean arrival    0.971 ns (4 registers)     1.228 ns (4); shift: 133 over 1.2 ns
clk insertion / skew / path skew       4.772 / 1.359 / 1.579 ns   5.293 / 1.859 / 2.173 ns
(``check-clock-tree``)
=====================================  =========================  ==================================

Routing, drc and lvs pass, with no router rule broken; lock, design, bench, size, coverage, structure, equiv, mutants, gatesim, crossings, rtl, power, placement, grid, macros, ir, parasitics, corners, exceptions, constrained, sdc and goals pass as before.

The project's checks on the final database, with sign-off's slow-corner SPEF:

.. code-block:: text

    signoff: scan-sim passed: SCAN SHIFT PASS: 9 chains, lengths 3676 3676 3676 3677 3676 3676 3676 3677 113, compile 206 s, run 0.2 s
    signoff: reset-sim passed: RESET SIM PASS: no unknown control output at 679 sample points, compile 16 s, run 13 s
    signoff: check-utilization passed: check_utilization_outline: PASS die 3770.07 x 2513.38 um and core match the floorplan, 9 SRAMs inside the core, nothing outside the die; cell utilization 47.7% (no target), core utilization 59.6% (sized at 45%)
    signoff: check-spares passed: check_spares: PASS area 3.54%, farthest cell 57.1 um from a gate and 107.8 um from a flop, 1583 groups, 464 flops, clk chains 3676 to 3677
    signoff: check-clock-tree FAILED: check_clock_tree: FAIL clk insertion delay 5.293 ns over 3.5 ns; clk skew 1.859 ns over 0.6 ns; clk path skew 2.173 ns over 0.6 ns
    signoff: check-idle-power passed: check_idle_power: PASS idle 32.624 mW is 12.0% of full load 271.132 mW (limit 15%), 98.4% of registers annotated

``flow/layout_image.py`` drew the final GDS; the picture is ``runs/imd_engine_routed.png``.

Findings
--------

- The repair on the routed database converges when little is left to repair: 709 nets routed again, no router violation after each routing, in 53 minutes with its two antenna rounds. Antenna nets fell from 102 to 15, setup endpoints from 16 to 7, slew pins from 357 to 269.
- Its antenna rounds undo part of it. Diodes on two clock trunk nets routed them again, 380 and 279 um longer, and the clock arrivals behind them moved by up to 0.36 ns: the hold misses, the port register and the clock tree are worse than in flow-23. Hold and the tree must be judged after the last antenna round, or the trunk nets kept out of it (for example diodes at the trunk's sinks before routing).
- Slew at sign-off (269 pins, up to 2.02 ns) is far above what the repair saw at its 10% margin (146 misses before it). Where the gap comes from was not traced; the diodes and rerouted nets of the antenna rounds are one candidate.
- The SRAM read paths cannot be mended after routing: their wires follow global-routing detours that the floorplan's SRAM alignment causes (above). Run flow-26 puts the SRAM edges on the global-routing cells, and no read-data net detours in its global routing.

Open
----

- The 7 SRAM read paths of ``u_above_1`` and their 15 capacitance misses, until a layout of run flow-26's floorplan is signed off.
- Hold and clock arrivals after the antenna rounds; the 269 slew pins; 15 antenna nets into SRAM inputs.
- The clock tree's insertion delay and skew (three attempts before: cts-05 to cts-07).
