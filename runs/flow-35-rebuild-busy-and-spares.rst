Run flow-35: rebuild with the BUSY change and a spare flop in every group
=========================================================================

Question
--------

Commit bb59caf changes the base in two ways: ``imd_seq`` holds ``busy`` over the hand-off to the drains (run rtl-14), and every spare group holds a scan flop, on a 45 um lattice with groups added in the holes that the SRAMs leave (runs flow-31 to flow-34). Does the rebuilt base keep every cell within 60 um of a spare flop through the flow, and what do the extra 1,590 clock sinks cost?

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit bb59caf, at the pinned thread counts (12, and 14 in the detailed router), started at 22:20. The session ended before the layout was finished, so this record holds the stages reached.

==================  ========  ==========================================================
Stage               Time      Result
==================  ========  ==========================================================
Synthesis           463 s     beside other work on the machine (flow-27: 196 s)
Floorplan to grid   75 s
Placement           1,668 s   spares at 45 um: 2,053 lattice groups, 105 of them added in
                              holes, and 8 by the units (flow-27: 846 s)
Repair              5,283 s   setup -0.282 ns (TNS -2.090 ns) on the scaled wire
                              estimate, hold +0.168 ns; 357,273 instances, 2,804,367 um2
                              (flow-27: 3,049 s, -0.577 ns, TNS -56.482 ns)
Clock tree          started   at 00:19; after three balance rounds the latest register
                              stood at 3.879 ns (placement parasitics), and the stage's
                              ``repair_timing`` started at -3.315 ns on 294 endpoints
                              (worst at a clone of ``u_nbr``'s clock gate); not finished
                              when the session landed
==================  ========  ==========================================================

Placement
---------

``make check-spares`` (``MEASURE_ODB`` pointing at ``3_1_place.odb``)::

    ok    spare area 8.11% of standard-cell area (at least 2%)
    ok    farthest cell 39.6 um from a spare gate at 1932.5, 705.8 um (at most 60 um)
    ok    farthest cell 51.6 um from a spare flop at 1715.1, 1260.7 um (at most 60 um)
    ok    2061 of 2061 groups hold an inverter, NAND2, NOR2, mux and buffer, and a scan flop where named for one
    ok    2061 of 2061 spare flops on a clk or pclk net and in a chain of their clock
    ok    8 clk chains of 3875 to 3876 flops (within one)
    check_spares: PASS area 8.11%, farthest cell 39.6 um from a gate and 51.6 um from a flop, 2061 groups, 2061 flops, clk chains 3875 to 3876

The spare flops are on ``clk`` (457), the gated clocks of ``u_nbr`` (388), ``u_xq`` (373), ``u_iqr`` (365), ``u_cost`` (214), ``u_pred`` (149), ``u_rec_buf`` (39), ``u_lvl_buf`` (38) and ``u_src_in`` (29), and ``pclk`` (9). The placement is the same as flow-34's trial at 45 um, cell for cell in these figures, because the global placement is repeatable at a fixed thread count. ``make flow-check``, ``make flow-early`` (lock, exceptions, constrained, sdc and placement) and ``make kept-constants`` pass on it. A clean clone of bb59caf ran ``.ci/run`` with an empty HOME and passed in 50 minutes, at low priority beside this run.

Placement repair
----------------

``repair_design`` found 34,497 slew and 1,724 capacitance misses, resized 34,187 cells and inserted 27,177 buffers on 18,218 nets. ``repair_timing`` then started at -4.179 ns on 914 endpoints (worst ``u_seq/pair_count[15]``) and ended at -0.282 ns. On ``3_2_repair.odb``, ``make check-spares`` passes with the farthest cell 52.0 um from a spare flop (539.8, 765.7 um) and 39.6 um from a spare gate, the spares at 6.51% of the cell area, and ``make check-utilization`` passes with 46.6% cell and 58.3% core utilization.

Not checked
-----------

The clock tree, routing, the repairs on the routed database, sign-off and the project's other checks did not run on this base in this session. The respin was not built on it.
