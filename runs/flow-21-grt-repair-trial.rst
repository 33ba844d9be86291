Run flow-21: repair at global routing (trial, stopped)
======================================================

Question
--------

The repair stage on the routed database of run flow-20 found 3,619 slew violations against the limit less its 20% margin, resized or moved 3,189 cells and added 352, and so sent 9,972 nets back to the detailed router. Nothing repairs slew or timing with wire estimates from the global routes: the last repair before detailed routing is the clock-tree stage's, on placement estimates. Would a repair at global routing leave the stage on the routed database only the last few violations?

What ran
--------

A trial checkout of commit 435c14c with one change to ``flow/grt.tcl``: after global routing, with its parasitics, ``repair_design`` with the flow's slew and capacitance margins, legalization and an incremental global route of the changed nets, then ``repair_timing`` for setup and hold the same way. It started from flow-20's tree database (same content, so no earlier stage ran again), with the same threads, beside the repair stage of run flow-22 on one core. The change was not committed.

Results
-------

=====================================  ===============================================================
Item                                   Result
=====================================  ===============================================================
Global routing                         no overflow, 10 min 14 s, as in flow-20
Limits with global-route parasitics    714 pins over the 0.75 ns slew limit and 15 over a capacitance
(``sta::max_slew_violation_count``,    limit, against 2,629 slew misses that sign-off's extraction found
``max_capacitance_violation_count``)   on flow-19's routing of the same netlist
Timing before the repair               -0.953 ns setup, -71.197 ns TNS, -0.089 ns hold (as flow-20)
``repair_design``                      still running after 50 minutes; it legalized the placement
                                       after each batch of repaired nets (14 legalization passes of
                                       263,840 cells, 121 cells added by then)
=====================================  ===============================================================

The run was stopped at that point, since the repair stage on the routed database of run flow-22 converged faster than in flow-20 once it had the machine to itself.

Findings
--------

- The global routes' estimate reads about a quarter of the slew misses that extraction of the routed wires finds on the same netlist. A repair at global routing with a 20% margin would therefore still leave slew misses for the stage on the routed database. The estimate, not only the missing repair step, is the cause of the large repair after routing.
- ``repair_design`` with global-routing parasitics legalizes after each batch, which cost about three minutes a pass on this design.

Open
----

Measuring the estimate against extraction net by net (wire capacitance of the same nets from the global routes and from the routed SPEF) would give the layer factors that make the earlier repairs see what sign-off sees. That was not done.
