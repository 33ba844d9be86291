Run flow-41: flow-28's spare groups on the present RTL
=======================================================

The base before the spare-flop lattice (flow-28) met the core clock, had no global-routing overflow and a smaller clock tree, but its spare flops stood up to 108.9 um from a cell against the 60 um target. This run lays that base's spare groups out again on the RTL of run rtl-16, so that the layout that lists the 60 um target as a miss is known as well as the one that meets it (run flow-40).

Set-up
------

A worktree of b271eda under ``/var/cache``, with ``flow/spares.tcl`` and ``flow/place.tcl`` of dd2557a (a flop in one group in four on the 50 um lattice, every group added after global placement and legalized with the logic) and the rest of the flow as committed. Synthesis to the power grid is the same database as flow-40's, copied. 12 threads, 14 in detailed routing, beside flow-40.

Results
-------

============================  ==========================================================================
Stage                         Result
============================  ==========================================================================
place (1,253 s)               1,559 lattice groups and 8 unit groups, 471 spare flops, 12,935 cells
repair                        setup -0.128 ns, hold +0.161 ns (about 25 minutes; its make was stopped by
                              mistake, and the stage's own process ran to its end and wrote the database)
cts (484 s)                   setup -0.010 ns, hold +0.136 ns; clk tree 3.804 ns insertion, 0.327 ns
                              skew, 0.887 ns path skew with placement parasitics
                              (``make check-clock-tree``)
grt (571 s)                   no overflow (met1 58.6%, met2 49.6%, met3 42.5%, met4 20.8% of capacity);
                              setup +0.457 ns, hold -0.002 ns at the fast corner with global-routing
                              parasitics
``make check-spares`` on the  FAIL: farthest cell 105.9 um from a spare flop (at 70.8, 1565.4 um);
grt database                  3.58% of the cell area and 56.1 um to a spare gate pass
drt, first try                the router reached no violation in 47 minutes; the antenna round found
                              1,369 nets, put in 3,768 diodes, and stopped in its global routing::

                                [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
                                clknet_trunk_clk_0_1_1_1
                                [ERROR GRT-0183] Net u_above_1/net29244: heap underflow during 3D
                                maze routing.
============================  ==========================================================================

The repair stages on the routed database already take the spacing rules off their nets while diodes go in, since the same stop came there in run flow-27. The routing stage's antenna round did not. On the first routing of this run (``5_2_route_first.odb``), a script that repeats the round at 4 threads with the rules off inserted the same 3,768 diodes and ran through. ``flow/drt.tcl`` now takes the rules off around ``repair_antennas`` and puts them back before the router runs, and the routing stage was started again with it.

A global-routing probe on the placed database (``make -f flow/probes/probe.mk place-grt``, 4 threads) found no overflow either (met1 55.3%, met2 45.4%, met3 41.2% of capacity).

Not done
--------

The routing stage with the changed antenna round, the repair stages, sign-off and the project's checks were not run in this record, and this layout is not the one that the flow at this commit builds.
