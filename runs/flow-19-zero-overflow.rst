Run flow-19: global routing without overflow
============================================

This run took the RTL with the neighbor manager's registered views (run rtl-12), the synthesis of run rtl-13, the power grid and SRAM keep-outs of run flow-17, the chain ends and spares of run flow-18, the constraints of run sta-01 and the clock tree of runs cts-06 and cts-07 through the flow from synthesis, with ``make grt`` at 12 threads from commit e10416d, then global routing again with the settings of commit 0cea41b and with overflow no longer allowed (commit 381973a), and detailed routing from commit b721f58. It is the first run in which global routing ends without overflow.

Stages
------

=====================================  ===============================================================
Stage                                  Result (slow corner setup, fast corner hold)
=====================================  ===============================================================
Synthesis                              218,810 cells, 209,587 without buffers and ties; the rtl check
                                       passes (run rtl-13)
Placement (976 s)                      -11.108 ns with ideal clocks, 323,361 instances
Repair (1,152 s)                       +0.096 ns, TNS 0, hold +0.163 ns
Clock tree (302 s)                     +0.005 ns, TNS 0, hold +0.042 ns, 347,480 instances
Global routing, first try              stopped after 20 minutes (see below)
Global routing (765 s at 381973a)      no overflowing edge; -0.953 ns, TNS -71.2 ns and hold
                                       -0.089 ns with global-routing parasitics
=====================================  ===============================================================

Project checks on the stages' databases, with placement parasitics where timing enters:

=====================================  ===============================================================
Check                                  Result
=====================================  ===============================================================
``make flow-check``                    passes, with the keep-out of every SRAM side on met1 and met2
``make flow-early``                    lock, exceptions, constrained, sdc and placement pass
``make kept-constants``                passes
``make check-spares`` (placement)      passes: 4.79% of cell area, farthest cell 55.6 um from a gate
                                       and 107.8 um from a flop, 1,583 groups, 464 flops, clk chains
                                       of 3,676 to 3,677 flops
``make reset-sim`` (synthesis)         passes, no unknown control output at 679 samples
Scan shift simulation (placement)      passes on 9 chains
``make check-clock-tree`` (tree)       fails: insertion 3.996 ns (3.5), path skew 0.920 ns (0.6);
                                       skew without derates 0.390 ns, derated spread 0.751 ns; pclk
                                       1.314 ns and 0.018 ns
``make check-idle-power`` (tree)       passes: 12.9% (33.43 of 258.25 mW)
=====================================  ===============================================================

Global routing
--------------

With the settings of runs flow-14 to flow-16, the stage did not end. The router had overflow left after its ten iterations and began to drop the spacing rule of the clock trunk's 214 nets one at a time, running all ten iterations again after each, about 1.5 minutes a net. It was stopped after 20 minutes and seven nets.

The tree database was then routed globally by the probe script of run flow-15, with the trunk's rules taken off, to find what the overflow was and what would clear it:

============================================================  ===========  =============
Probe on flow-19's tree database                              Overflow     Router time
============================================================  ===========  =============
Adjustments 0.45, 0.35, 0.1, 0.1; macro extension 2; 10 it.   420          1:22
Same, 30 iterations                                           159          3:49
Adjustments 0.4, 0.3, 0.05, 0.05                              130
Macro extension 0                                             132
Both                                                          71           0:34
Both, 30 iterations                                           2            0:44
============================================================  ===========  =============

The 420 edges lay in the spine above ``u_src_odd`` and the west end of ``u_above_1`` (x 200 to 700 um, y 500 to 800 um), mostly horizontal on met1 and met3, with ``u_nbr`` nets as their sources, and 110 of them were gcells with no capacity at the SRAM edges. The macro extension of two gcells blocked every layer around each SRAM, where the SRAM pins are. Since run flow-17, met1 and met2 keep-out rings do that job on the layers that touch an SRAM's inner met1, so the extension was dropped. met4 was 28% used, so the adjustments were lowered on every layer.

The stage now takes the spacing rule off before global routing and gives it back before the database is written, so that the detailed router keeps it. With the new adjustments, no macro extension and up to 50 iterations it ended without overflow after 39 iterations:

.. code-block:: text

    Total          4913737       2202347           44.82%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:09:18
    flow: setup_wns_slow_ns -0.953, setup_tns_slow_ns -71.197, hold_wns_fast_ns -0.089

Antenna jumpers took the violations from 4,057 to 2,774. The worst setup paths at global routing run from ``u_seq/si_valid`` to registers of ``u_nbr``. The worst hold paths end at an SRAM capture register of ``u_lvl_1`` and in ``u_nbr``.

Not checked at this stage: the flow's figures at the typical corner, the clock tree with global-routing parasitics, and the overflow of a placement with the spare flops but without the neighbor manager's change.

Detailed routing
----------------

Detailed routing ran from commit b721f58 on 14 threads, with no end iteration, and converged: the router's checker found no violation after ten iterations, 48 minutes after the stage began, at a peak of 14.6 GB.

==========  ==============  ===============
Iteration   Violations      Elapsed
==========  ==============  ===============
0           152,218         10:50
1           86,678          10:05
2           79,956          9:47
3           9,539           8:46
4           543             1:41
5 to 8      81, 15, 6, 6    0:27
9           0               0:20
==========  ==============  ===============

Flow-12 had 262,174 violations after the initial route and 134,566 after one repair iteration, with 34,856 overflowing edges at global routing. Of iteration 2's 79,956, 56,803 were met1 shorts and 14,851 met1 spacing, which the later iterations cleared. The routing has 15.55 m of wire and 1,937,013 vias. It is kept as ``5_2_route_first.odb``.

``check_antennas`` then found 1,937 violations. The stage's antenna round inserted 6,166 diodes, which legalized this time, with one net that diodes could not repair (GRT-0243). Legalizing the diodes moved cells, and the detailed router started again from 114,285 violations.

Sign-off's timing groups on the first routing
---------------------------------------------

Sign-off's parasitics, corners, slack, clocks and electrical groups ran on ``5_2_route_first.odb`` through a scratch configuration that points the layout database at it (``signoff run --only parasitics,corners,slack,clocks,electrical``, 25 minutes). This is the routing before the antenna round and before the repair stage on the routed database, so it shows what that stage must fix:

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    FAIL  slack        40 of 45 items passed
        fail setup/func/ss_100C_1v60: -1.3763 ns, u_seq/si_valid$_DFF_PN0_/Q to u_nbr/above_view[242]$_DFFE_PP_/D; 363 of 73285 endpoints miss, by 159.7 ns in all
        fail hold/func/ff_n40C_1v95: -0.070613 ns, u_nbr/chroma_right_column[296]$_DFFE_PP_/Q to u_nbr/chroma_right_column[310]$_DFFE_PP_/SCD; 34 of 73279 endpoints miss
    FAIL  clocks       15 of 16 items passed
        fail port_skew/func/ss_100C_1v60/clk: 0.54037 ns (at most 0.5), spare_flop_0_sdfrtp_1/CLK at 4.483, mean 3.942
    FAIL  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 2629 pins over; worst u_nbr/_21706_/A2 2.47 ns (at most 0.75)
        fail capacitance/func/tt_025C_1v80: 7 pins over; worst u_above_1/u_macro/dout1[6] 75.87 fF (at most 27.56)

==========================================  ======================  ======================
Sign-off figure                             flow-12 (final GDS)     flow-19 (first route)
==========================================  ======================  ======================
Worst setup, func, slow corner              -3.530 ns, 764 ends     -1.376 ns, 363 ends
Worst hold                                  -0.350 ns               -0.071 ns
Pins over the slew limit, slow corner       8,816 (up to 6.39 ns)   2,629 (up to 2.47 ns)
SRAM outputs over 27.56 fF                  256 (up to 210 fF)      7 (up to 75.9 fF)
Port registers over the mean's bound        87                      1
Clock-pin slew over 150 ps at typical       144                     none
==========================================  ======================  ======================

The worst setup path runs from ``u_seq/si_valid`` through a chain of about twenty wire buffers across the die. The slew misses sit mostly in ``u_nbr``, many at scan-enable pins, which the shift mode now times.

The antenna round converged too, but not to zero. The router ended at four violations, all shorts of one net of ``u_lvl_buf`` on met2 against the keep-out ring on the west side of ``u_lvl_2`` (x 3,026.4 um, at y 2,027 and 2,389 um), and ``check_antennas`` left 225 violations of the 1,937. The stage took 5,950 s in all, and ``5_2_route.odb`` is the result.

``make check-clock-tree`` on the first routing with sign-off's slow-corner SPEF (the max rules) reads the clock tree much worse than the estimate at the tree stage:

=====================================  ======================  ======================
clk at the slow corner                 tree stage (placement)  first routing (SPEF)
=====================================  ======================  ======================
Insertion delay                        3.996 ns                4.895 ns
Skew without derates                   0.390 ns                1.009 ns
Derated spread                         0.751 ns                1.425 ns
Path skew                              0.920 ns                1.393 ns
=====================================  ======================  ======================

The latest sink is in ``u_nbr`` and the earliest is an SRAM clock pin. The tree needs its next attempt on routed parasitics: the trunk on met3 and met4 as the specification asks, whose routing this flow does not yet force.

Repair on the routed database
-----------------------------

The new stage (``flow/route_repair.tcl``) ran twice on ``5_2_route.odb`` and failed both times, so no fill, GDS or final database of this run exists.

- With the platform's OpenRCX rules it extracted the routing and read -1.059 ns setup, -90.7 ns TNS and -0.098 ns hold. ``repair_design`` resized 3,108 cells and inserted 237 buffers. Setup repair brought the worst slack to +0.007 ns, and hold repair inserted 104 buffers for +0.031 ns.
- The first run stopped at ``check_placement`` (DPL-0033): 32 tie cells failed their padding. The antenna round's diodes stand beside them, because ``repair_antennas`` legalizes without that padding. The padding was dropped from the stage (commit after b721f58), and the antenna round in ``flow/drt.tcl`` still needs it.
- The second run legalized 352 new and 3,189 resized or moved cells and marked 9,972 nets to route again. The incremental global route ended at once. The detailed router then stopped in its first iteration with 178 DRT-1010 errors ("Unsupported non-orthogonal wire"), on nets such as ``clknet_trunk_clk_0_0_0_0`` and ``u_apb/net1326``, some of them nets that the stage did not mark. A third run, which also routed again every net whose pins had changed (5 nets) and the net with the routing stage's markers, stopped the same way with 180 such errors.

The cause was then found by dumping the wire encoding of five of the named nets after each step of the stage (a probe script run outside the flow, not committed): the encodings change at the extraction. OpenRCX reorders each net's wire into one path from its driver, and the detailed router reads a corner of such a path as one diagonal segment. For ``u_src_odd/net13715`` the met4 points (137.54, 103.70), (137.97, 103.70), (137.97, 107.10) um became the reported wire from (137.54, 103.7) to (137.97, 107.1). The stage now extracts in an openroad session of its own (``flow/route_extract.tcl``) and reads that SPEF, so the database that it routes is never extracted. A fourth run with that change started at landing and had not ended.

For sign-off trials the detailed routing (``5_2_route.odb``) was filled and streamed to GDS in a scratch build folder, with the flow's own final and GDS rules run past the repair stage (``make -f flow/flow.mk FLOW_INNER=1 FLOW_BUILD=... -o .../5_3_route_repair.odb .../6_final.gds``). That GDS gives, byte for byte, the picture that is now ``runs/imd_engine_routed.png`` (the final GDS of run flow-22 has the same routing). Sign-off's routing, antenna, LVS, power and IR groups ran on it through a scratch configuration that points the GDS and database at the scratch folder, each group with its own ``--out`` (signoff 1.6d):

.. code-block:: text

    antenna   FAIL  225 nets break the rule; worst u_cost/_05900_ on met3 at u_cost/_34209_/B1,
                    ratio 534.99 against 400 (312 s)
    routing   FAIL  5 of 6 items; 4 met2 shorts between u_lvl_buf/net19491 and the keep-out
                    ring at x 3026.6 um, y 2027.6 and 2389.2 um (1,239 s); 15.52 m of wire
    lvs       PASS  11 of 11 items (1,699 s); the SRAMs are black boxes, not checked inside
    power     PASS  305.3 mW at typical on the workload (614 s)
    ir        PASS  2 of 2 items, 0.839% (15.1 mV) static drop (941 s)

These are figures of the routing before the repair stage: no repair, antenna round or marker fix of the later stages is in them. The LVS pass is the first of this project: the SRAM edge touches of flow-12 are gone with flow-17's keep-out rings. The four shorts are the markers that the routing stage's antenna round left (``route_drc_1.rpt``): the net runs from ``u_lvl_buf/wire19492`` to ``u_lvl_buf/wire19491`` and its diode, and its wire crosses the met2 ring at the west edge of ``u_lvl_2``. Sign-off's DRC group was not run on this GDS.
