Run rtl-07: timing repair at placement
======================================

This run repaired the legalized placement of rtl-06 (synthesis of commit a9dc7d9) at both corners, with scan flops, the unit clock gates, 5% OCV, 10% on the SRAMs and the specification's uncertainty in, and ideal clocks.

The first attempt repaired slew, capacitance and setup, then stopped in legalization:

.. code-block:: text

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_above_0/wire18770
    [ERROR DPL-0036] Detailed placement failed.

Repair had dropped a buffer at a pin of ``u_above_0``, inside the rows that are cut around the macro and its halo, and the default search found no site for it. ``detailed_placement`` now searches up to 600 um, and the buffer moved 418 um, to the edge of the channel.

.. code-block:: text

    [INFO RSZ-0034] Found 12540 slew violations.
    [INFO RSZ-0036] Found 608 capacitance violations.
    [INFO RSZ-0039] Resized 12372 instances.
    [INFO RSZ-0038] Inserted 10400 buffers in 7735 nets.
    [INFO RSZ-0094] Found 51 endpoints with setup violations.
    flow: setup_wns_slow_ns -0.076, setup_tns_slow_ns -0.220, hold_wns_fast_ns 0.165, instances 322545, design_area_um2 2228915

=====================================  ============  ============
Figure                                 rtl-06        rtl-07
=====================================  ============  ============
Worst setup slack, slow (ns)           -12.705       -0.076
Total negative slack, slow (ns)        -5,929.2      -0.220
Worst hold slack, fast (ns)            0.167         0.165
Cell area with taps and buffers (um2)  2,048,149     2,228,915
Instances                              312,142       322,545
=====================================  ============  ============

The slack is within the 5% of the period (-0.62 ns) that this stage allows. The remaining misses are the capture registers of ``u_lvl_0``'s read port, which take OpenRAM data after the falling edge, half a cycle after the request:

.. code-block:: text

    u_lvl_0/u_macro (falling edge-triggered flip-flop clocked by clk)  u_lvl_0/p1_rdata[17]$_DFFE_PP_  -0.076   slack (VIOLATED)

``u_lvl_0`` stands at the south end of the levels column, and its port-1 data reaches registers placed toward the spine. The hold figure is of ideal clocks and says nothing until the tree is built. No path runs from an APB input to an APB output (``report_checks -from`` the APB inputs ``-to`` its outputs on this database: No paths found). The repair stage took 16 minutes on 8 threads, of which ``repair_design`` took about 13.
