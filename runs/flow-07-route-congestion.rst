Run flow-07: global routing of the first clock tree
===================================================

The first clock tree (flow-06's placement, commit a60f012) was built in 18 minutes:

.. code-block:: text

    [INFO RSZ-0046] Found 2062 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1739 hold buffers.
    flow: setup_wns_slow_ns -0.905, setup_tns_slow_ns -144.497, hold_wns_fast_ns 0.050, instances 336067, design_area_um2 2379034

The worst setup paths start at ``scan_en``, which only the flow's constraints leave free, and at ``src_first``, where hold repair put two ``dlygate4sd3_1`` cells (2.6 ns) on the input because the ``u_src_in`` registers are clocked later than the mean arrival. The project's clock check gave ``check_clock_tree: FAIL clk insertion delay 7.194 ns over 3.5 ns; clk skew 2.685 ns over 0.6 ns``, with ``pclk`` at 1.185 ns and 0.129 ns.

Before this run, the reset inputs had an input delay from the mean clock arrival on top of their maximum delay, which added the tree's 5.7 ns to the bound, and the scan-mode reset bypass missed it by 4 ns (``rst_n`` to ``u_seq/slice_processed`` RESET_B at -4.030 ns before repair). The resets are now bounded by their maximum delay alone, and ``signoff --early`` still passes its sdc, constrained and exceptions checks on the placed database.

Global routing with capacity adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4 took 8 minutes to its first solution and then spent 27 minutes on twelve of its fifty overflow iterations, at about three minutes each, without printing its overflow. It was stopped. A run of two iterations with 0.45, 0.35, 0.1 and 0.1 showed the overflow:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1052537        536751           51.00%            17 /  3 / 54075
    met2           1155291        616645           53.38%             2 / 17 / 47876
    met3           1224812        608302           49.66%             9 /  2 / 32935
    met4            787868        295726           37.53%             2 /  9 / 15303
    Total          4220508       2057424           48.75%            30 / 31 / 150189

Half of the overflow in the congestion report lies west of x = 1,250 um and between y = 500 and 1,250 um, on the nets of ``u_nbr`` (212,000 of the listed net entries, against 44,000 for ``u_pred``), beside the above-row SRAMs. The east end of the spine carries almost none. The cells take 32.5% of the free rows, and at a target density of 0.55 the placer had packed the neighbor manager to that density in one corner.

The placement density is now 0.40 and the global-route adjustments 0.45, 0.35, 0.1 and 0.1. The run from placement with these settings follows in the next record.
