Run rtl-06: legalized placement and the CI checks
=================================================

This run took the synthesis of commit a9dc7d9 (``-noabc``, 219,966 cells) through floorplan, SRAM placement, pins, scan flops, power grid and global placement, which now ends in ``detailed_placement`` so that the placed database is legal. It is the database that CI builds and checks.

=============================  ==========
Stage (8 threads)              Time
=============================  ==========
Synthesis                      7 min 54 s
Floorplan to power grid        1 min 18 s
Placement and legalization     10 min 23 s
=============================  ==========

The place stage's own checks passed: nine SRAMs legal, every supply pin on VDD or VSS, ``check_setup`` clean, no constraint that matches nothing.

.. code-block:: text

    flow: setup_wns_slow_ns -12.705, setup_tns_slow_ns -5929.242, hold_wns_fast_ns 0.167, instances 312142, design_area_um2 2048149

The floorplan check passed on this database (utilization 45.1% planned and 50.7% placed, every SRAM orientation, pitch and channel, no cell over an SRAM, clock between ``u_above_0`` and ``u_rec_frame``, pins west 129, east 79, north 2, signals on met1 to met4, 20 scan ports, 27,012 scan flops and no plain flop). ``signoff run --early`` gave SIGNOFF PARTIAL in 7 minutes, with lock, exceptions, constrained, sdc and the tap rule passing:

.. code-block:: text

    PASS  exceptions   3 of 3 items passed, 241 s
    PASS  constrained  19 of 19 items passed, 242 s
    PASS  sdc          23 of 23 items passed, 243 s
    PASS  placement    2 of 2 items passed, 443 s
    figures: timed_endpoints=1.3817e+05 exceptions=10 excepted_endpoints=4992 max_delays_ns=12.345

The worst setup path before repair runs from the sequencer's step counter through eleven gates, where an ``a211oi_1`` drives five loads with an 11.7 ns slew. The logic is short, and the slack is that of unrepaired drive strength, not of the RTL.
