Run rtl-04: placement and repair of the RTL
===========================================

This run placed the synthesis of rtl-02 with the port buffers of rtl-03 and the flow constraints of
flow-05. Every check of the place stage passed: the nine SRAMs legal, every supply pin on VDD or
VSS, ``check_setup`` clean and no constraint naming a missing object. ``signoff run --early`` on
the power-grid database of the same floorplan gave SIGNOFF PARTIAL, with lock, sdc, constrained,
exceptions and the tap rule passing in both modes at both corners.

Before repair, the worst paths are unbuffered nets with slews of several nanoseconds:

.. code-block:: text

      2    0.352    4.551    3.878    3.878 ^ u_lvl_buf/lb_drain_done$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_1)
      4    0.233   10.747    8.622   14.311 ^ u_seq/_4527_/Y (sky130_fd_sc_hd__nor3_1)
                                      -9.218   slack (VIOLATED)

Stage times
-----------

All stages ran with 8 threads.

==================  ==============
Stage               Time
==================  ==============
Synthesis           9 min 44 s
Floorplan           6 s
SRAM placement      24 s
Pins                14 s
Scan flops          13 s
Power grid          55 s
Global placement    12 min 12 s
Timing repair       stopped after 18 min
==================  ==============

Synthesis through global placement took 23 minutes 48 seconds.

Result
------

========================================  ==========
Figure                                    Placement
========================================  ==========
Worst slack, slow (ns)                    -9.218
Total negative slack, slow (ns)           -1,854.4
Worst hold slack, fast (ns)               0.165
Instances, with 83,751 taps               312,205
Cell area with taps and buffers (um2)     2,048,511
Global placement overflow                 0.10
========================================  ==========

The repair stage did not finish. ``repair_design`` had not completed the first tenth of its
243,817 nets after 18 minutes and was stopped. Stack samples showed it in incremental delay
calculation (``GraphDelayCalc::findDelays``) after each repaired net. The placed slack after repair,
the hold slack after legalization and the legal-placement checks of that stage were therefore not
measured. Global routing was not run, so no
routing overflow or DRC count exists for this database.
