Run flow-16: the own clk trunk through global routing
=====================================================

The flow at commit acb67fc, run with ``make grt`` on flow-14's repaired placement, so that only the tree and global-routing stages ran (12 threads). The tree stage is the one of run cts-05, and its figures equal that run's trial 4. The run stopped at global routing. Detailed routing waits, because global routing still overflows.

A second version of the routing stage, with a hold repair on global-routing parasitics, ran from the same tree database and was stopped (below). The committed stage is the one without it, and its result is in the build folder.

Clock tree
----------

``make check-clock-tree`` on the tree database, slow corner, placement parasitics:

.. code-block:: text

   clock_tree: clk   tree  2581 buffers and inverters, 2030 clock gates, 27765 sinks, widest net 19 loads, 1 loads on the port net, 117.51 pF of wire
   clock_tree: clk   insertion delay 3.992 ns at u_xq/u_forward8/e_odd[2][10]$_DFF_P_/CLK (at most 3.5 ns)
   clock_tree: clk   skew 0.580 ns over 27765 sinks, earliest 3.412 ns at u_xq/u_forward8/e_odd[0][4]$_DFF_P_/CLK, early derate (at most 0.6 ns)
   clock_tree: clk   path skew 1.167 ns between launch and capture of timed register paths, uncertainty left out
   check_clock_tree: FAIL clk insertion delay 3.992 ns over 3.5 ns; clk path skew 1.167 ns over 0.6 ns

Global routing
--------------

.. code-block:: text

   met1           1048191        669272           63.85%             4 /  1 / 2565
   met2           1155281        725306           62.78%             1 /  4 / 921
   met3           1225079        724058           59.10%             4 /  1 / 3038
   met4            788522        323653           41.05%             1 /  3 / 581
   Total          4217073       2442289           57.91%            10 /  9 / 7105
   flow: setup_wns_slow_ns -1.177, setup_tns_slow_ns -112.242, hold_wns_fast_ns -0.681, instances 344670, design_area_um2 2494550

The new tree did not change the overflow (7,105 edges against 7,130), which lies where it did, in the neighbor manager's region above ``u_above_1``. Clock nets appear in 1,229 of the congestion report's net entries.

With global-routing parasitics the slack is worse than after the tree. The worst setup path is ``u_src_in/word_count[7]`` to ``scan_out[0]`` (-1.177 ns, an output budget), then ``u_seq/si_valid`` to ``u_nbr/above_view`` (-0.875 ns). Hold fails on 421 endpoints, down to -0.683 ns, on shift paths between neighbouring flops of a chain inside ``u_nbr`` (``u_edge8/edge8_samples[30]`` to ``[34]``). The tree was balanced on placement parasitics, and the routed clock wires through the congested region arrive later than estimated, so the capture flops of those short paths see a later clock than their launch flops.

The stage's last report (``setup_wns_slow_ns 0.032``, ``hold_wns_fast_ns 0.044``) is read with placement parasitics, because the router holds no routes after jumper insertion, as the stage's log says.

Hold repair after global routing
--------------------------------

A version of the stage with ``repair_timing -hold`` after the global route, followed by ``global_route -start_incremental``, legalization and ``global_route -end_incremental``, ran from the same tree database:

.. code-block:: text

   [INFO RSZ-0046] Found 421 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.683 | -63.762 | u_nbr/u_edge8/edge8_samples[34]$_DFFE_PP_/SCD
       final |      16 |     486 |            0 |    +0.1% |   0.050 |   0.000 | u_pred/u_recon_lanes/factor_y1[15]$_SDFF_PN0_/SCD
   [INFO RSZ-0032] Inserted 486 hold buffers.

The repair itself took about eight minutes. The incremental global route after it had not ended after 35 minutes on one thread and was stopped. A first version with ``repair_design`` ahead of the hold repair had not finished its first pass over 279,216 nets after 28 minutes and was stopped too. Neither is in the flow. Hold at global routing stays open, for a repair after detailed routing on extracted parasitics, as an ECO stage.

Results
-------

=============================================  ===================  ===================
Figure (slow corner; hold at fast)             flow-14              flow-16
=============================================  ===================  ===================
Tree stage, WNS / TNS / hold (placement        -0.863 / -98.9 /     +0.032 / 0.000 /
parasitics)                                    +0.050 ns            +0.058 ns
Clock tree, clk insertion / skew / path skew   6.316 / 2.256 /      3.992 / 0.580 /
(placement parasitics)                         2.254 ns             1.167 ns
Instances after the tree                       348,784              344,670
Global routing overflow (edges)                7,130                7,105
Worst slack at global routing (GRT RC)         -0.881 ns            -1.177 ns
Hold at global routing (GRT RC)                -0.315 ns            -0.681 ns
Antenna violations, before and after jumpers   5,120 / 4,293        5,146 / 4,302
Tree and routing stage times (s)               525, 529             296, 524
=============================================  ===================  ===================

Idle power
----------

``make check-idle-power`` on the tree database of this run, and on flow-14's tree database rebuilt from the same repaired placement with the tree stage of commit c9c98ad (its stage report matched flow-14's, -0.863 ns and +0.050 ns). Typical cells, placement parasitics:

==========================================  ===================  ===================
Figure                                      flow-14 tree         flow-16 tree
==========================================  ===================  ===================
Full-load power of standard cells           272.29 mW            221.14 mW
of which clock network                      117 mW               66 mW
Idle power of standard cells                31.11 mW             45.54 mW
of which clock network                      22.4 mW              36.9 mW
Idle over full load (at most 15%)           11.4%, pass          20.6%, fail
==========================================  ===================  ===================

The own trunk takes 51 mW off the full load, because the gate copies drive their registers without the two buffer levels that the builder put under each gate. But everything above the gates runs in idle too, and there is more of it: the trunk reaches 2,030 gate copies of at most 15 registers (875 copies of 30 before), and the 1,791 delay cells that balance the branches stand ahead of the gates. The idle clock power rose by 14.5 mW, so the ratio fails. Delay cells placed below the gates, and fewer, larger gate copies where the latency allows, are the fixes to try. The check is now listed in ``signoff/pending``.

What this run did not check
---------------------------

Detailed routing, extraction and sign-off were not run. The fast corner's clock figures were not measured.
