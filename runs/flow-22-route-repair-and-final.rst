Run flow-22: the repair stage on the routed database, and the first final GDS of the present flow
=================================================================================================

Run flow-20 rebuilt the layout to detailed routing and its repair stage on the routed database was still running when that work landed. This run started ``make gds`` again on the same build folder (commit 435c14c, whose only flow change since flow-20 is that the repair stage keeps its routed database ahead of its antenna rounds). Only the repair stage ran again; its inputs and settings were those of flow-20.

The repair stage with repair on
-------------------------------

Its figures up to the detailed router equal flow-20's: -1.059 ns setup, -90.732 ns TNS and -0.098 ns hold with the extracted parasitics; ``repair_design`` found 3,619 slew violations against the limit less the 20% margin, resized 3,108 cells and inserted 237 buffers; ``repair_timing`` repaired 257 setup endpoints (102 cells upsized) and 124 hold endpoints (104 hold buffers). After legalization 352 cells were new and 3,189 resized or moved, and 9,978 nets were sent back to the router.

The detailed router at 14 threads, with the machine to itself but for one thread of the ECO trials (runs eco-03 and eco-04):

=========  ===========  ============  ==========
Iteration  Violations   Elapsed       CPU time
=========  ===========  ============  ==========
0          95,681       5 min 29 s    71 min
1          33,401       3 min 43 s    47 min
2          28,389       2 min 36 s    32 min
3          12,408       5 min 48 s    54 min
4          8,463        5 min 2 s     22 min
5          7,228        4 min 59 s    15 min
6          6,478        4 min 22 s    12 min
7          6,113        3 min 19 s    9 min
8          5,239        7 min 1 s     13 min
9          3,530        12 min 52 s   17 min
10         2,239        11 min 36 s   17 min
11         1,373        18 min 40 s   20 min
12         1,005        13 min 16 s   14 min
13         934          9 min 17 s    10 min
14         767          11 min 13 s   12 min
=========  ===========  ============  ==========

The 767 violations of iteration 14 were met1 shorts (375) and spacing (150), met2 shorts (142) and spacing (82) and 18 on met3. From iteration 9 on, CPU time is close to elapsed time: the router worked on one or two regions at a time while the rest of the die was clean, and each pass removed only 10% to 30% of what was left. The stage was stopped in iteration 15, 2 h 5 min into the router, because at that rate it would not end and leave room for its two antenna rounds and sign-off within the session. The router writes its markers only at its end, so where the last regions lie is not known; the stage now asks for a marker report every five iterations (``-drc_report_iter_step``), so that the next attempt shows them.

Why the repair is so large is the subject of run flow-21: the global routes' estimate reads about a quarter of the slew misses that extraction finds, so nothing before the routed database repairs most of them.

The repair stage with repair off
--------------------------------

The stage now has a setting, ``ROUTE_REPAIR``, that passes the routed database on with its extracted figures. With the repair not converging, it is 0, so that ``make gds`` builds the routed database that sign-off can read, and the hand-off database is that of the routing stage with its antenna round.

The stage ran again with ``ROUTE_REPAIR=0`` (280 s: extraction and the figures), then fill (113 s) and the GDS (26 s). Its figures with the extracted parasitics are those before the repair above: -1.059 ns setup, -90.732 ns TNS, -0.098 ns hold, 353,646 instances. ``flow/layout_image.py`` drew the GDS; the picture is byte for byte the one of flow-19's scratch GDS, since the routing is the same, and it is now ``runs/imd_engine_routed.png``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` then ran on the kept build folder, with nothing to rebuild. ``signoff run`` took 5,252 s with the routing group last; its own process was seen at 28 GB resident, and the machine at 19 GB of swap with one ECO trial beside it (runs eco-03 to eco-05).

.. code-block:: text

    signoff 1.6d: imd_engine (block, sky130hd)
    PASS  lock, design, bench, size, coverage, structure, equiv, mutants, placement, gatesim, rtl,
          power, parasitics, corners, grid, exceptions, constrained, sdc, ir, macros, goals
    OPEN  antenna      0 of 1 items passed
    OPEN  electrical   11 of 19 items passed
    OPEN  slack        40 of 45 items passed
    OPEN  clocks       15 of 16 items passed
    OPEN  routing      5 of 6 items passed
    FAIL  crossings    8 of 9 items passed
            fail unlisted/shift: 2422 crossings with no [[crossing]] entry: presetn (asynchronous) to
            u_apb_reset_sync.sync_stage2 (pclk), rst_n (asynchronous) to u_xq.xq_valid (clk)
    FAIL  lvs          11 of 12 items passed
            fail pending/*: nothing fails under the pending row imd_engine:lvs: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row imd_engine:drc: remove the row
    SIGNOFF FAIL imd_engine (not signed off): 21 passed; failed: crossings, drc, lvs; open: routing,
          antenna, slack, clocks, electrical

The three failed groups fail on the configuration:

- drc and lvs find nothing in this GDS, so their pending rows are removed. This is the first final GDS since flow-12 (35,378 DRC markers, 8,896 LVS shorts) on which both are clean.
- Crossings: in shift mode, ``scan_mode`` passes both raw resets to every flop, and the reset entries name the func mode only. The configuration now has an entry of scheme ``other`` for ``presetn`` and ``rst_n`` in shift mode, as sign-off's help suggests for a test mode that bypasses resets; the tester holds both high for the whole test. ``signoff run --only crossings --out build/signoff/crossings`` with it passes 10 of 10 items (179 s). The respin's configuration has the same entry.

The open groups, each with its row in ``signoff/pending``:

=====================================  ===============================================================
Group                                  Figure
=====================================  ===============================================================
slack                                  setup -1.231 ns in func at ss (356 of 73,285 endpoints, -140.4
                                       ns), ``u_seq/si_valid`` to ``u_nbr/above_view``; hold -0.077 ns
                                       at ff (34 endpoints) and -0.051 ns at tt (7), into scan inputs
                                       of ``u_nbr``, in both modes
electrical                             slew over 0.75 ns on 3,009 pins at ss (up to 2.654 ns), 129 at
                                       tt and 70 at ff; capacitance on 2 pins at ss; no SRAM output
                                       over its limit
clocks                                 ``spare_flop_0`` 0.529 ns from the mean arrival of 614 port
                                       registers, against 0.5 ns
antenna                                225 nets, 49 of them at SRAM address inputs
routing                                4 met2 overlaps of ``u_lvl_buf/net19491`` with the routing
                                       blockage of ``u_lvl_2``'s keep-out ring (drawn metal clean)
=====================================  ===============================================================

Against flow-19's first routing, read by the same groups before its antenna round, setup improved from -1.376 ns, the SRAM outputs over their capacitance limit went from 7 to none and the port register from 0.540 to 0.529 ns. The slew misses rose from 2,629 to 3,009 over the antenna round, which added 6,166 diodes to the nets (the electrical group counts diodes as capacitance); which nets changed was not traced. ``runs/signoff.csv`` holds the 18 figures that ``--record`` wrote.

The project's checks then ran on the final database, with the slow corner's SPEF that sign-off extracted. The whole target took 1 h 41 min, with a peak of 31.4 GB in one process (``/usr/bin/time -v``), and exits 2 since sign-off and one check fail:

.. code-block:: text

    signoff: scan-sim passed: SCAN SHIFT PASS: 9 chains, lengths 3676 3676 3676 3677 3676 3676 3676 3677 113, compile 242 s, run 0.2 s
    signoff: reset-sim passed: RESET SIM PASS: no unknown control output at 679 sample points, compile 18 s, run 13 s
    signoff: check-utilization passed: check_utilization_outline: PASS die 3770.07 x 2513.38 um and core match the floorplan, 9 SRAMs inside the core, nothing outside the die; cell utilization 42.1% (no target), core utilization 55.8% (sized at 45%)
    signoff: check-spares passed: check_spares: PASS area 4.01%, farthest cell 56.5 um from a gate and 107.8 um from a flop, 1583 groups, 464 flops, clk chains 3676 to 3677
    signoff: check-clock-tree FAILED: make[1]: *** [Makefile:73: check-clock-tree] Error 1
    signoff: check-idle-power passed: check_idle_power: PASS idle 32.425 mW is 12.4% of full load 262.257 mW (limit 15%), 98.4% of registers annotated

The clock-tree check's own last line was:

.. code-block:: text

    check_clock_tree: FAIL clk insertion delay 4.699 ns over 3.5 ns; clk skew 0.826 ns over 0.6 ns; clk path skew 1.133 ns over 0.6 ns

The target printed make's error line in place of it, so it now prints a check's last PASS or FAIL line, or its last line if it has none (tried on a log of each kind). Its other figures: clk latest sink ``u_src_odd/p0_rdata[15]`` at 4.475 ns without derates, earliest ``u_src_even/u_macro/clk1`` at 3.649 ns, 10,104 tree buffers and inverters, 1,285 gates, 29,428 sinks; pclk 1.204 ns insertion and 0.026 ns skew. With sign-off's SPEF of flow-19's first routing it had read 4.895, 1.009 and 1.393 ns.

The spare cells' share fell from 4.79% at placement to 4.01%, since the repair, tree and antenna diodes added cell area; it still passes.

Hand-off views of the base
--------------------------

``make views VIEW_THREADS=2 -j 6`` then built the base revision's 16 views from the final database in 11 min 57 s (peak 6.0 GB in one process): the GDS, the synthesized and final netlists (with and without supply pins), the LEF abstract, six timing models (two modes at three corners, each written in a session of its own with only its corner loaded), SPEF at the three corners and the SDC of each mode. Every netlist's and model's ports match the abstract. The clock-to-output of ``lvl_valid`` in ``func`` at the smallest load reads 5.019, 2.836 and 1.880 ns at ss, tt and ff (the routed respin trial of run eco-02 gave 5.031, 2.840 and 1.881 ns). Arcs through the SRAMs rest on their typical view with the constraints' derates, so they are estimates. The views are not committed.

Open
----

- The repair stage on the routed database: either it must see the misses before routing, or the router must converge after it. Run flow-21 points at the first.
- The 4 met2 overlaps: the one net can be routed again by a scripted ECO on the routed database. That was not tried.
