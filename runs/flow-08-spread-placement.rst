Run flow-08: placement at density 0.40, clock tree and global routing
=====================================================================

This run repeated flow-07 from global placement with a target density of 0.40 (flow of commit 564b11e), and routed globally with capacity adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4.

=========================================  ============  ============  ============
Figure (slow corner; hold at fast)         flow-06/07    flow-08       flow-08
                                           (0.55)        placed        repaired
=========================================  ============  ============  ============
Worst setup slack, ideal clocks (ns)       -0.250        -11.271       -0.209
Total negative slack (ns)                  -0.676        -2,851.7      -1.737
Repair stage time (s)                      1,383                       2,199
Cell area with taps and buffers (um2)      2,290,526     2,098,236     2,332,979
=========================================  ============  ============  ============

The longer wires of the spread placement cost repair 14 minutes more and 42,000 um2 of buffers, and left less negative slack.

The clock tree stage took 1,070 s:

.. code-block:: text

    flow: setup_wns_slow_ns -1.471, setup_tns_slow_ns -243.558, hold_wns_fast_ns 0.049, instances 339518, design_area_um2 2443702
    check_clock_tree: FAIL clk insertion delay 7.662 ns over 3.5 ns; clk skew 3.246 ns over 0.6 ns
    clock_tree: pclk  insertion delay 1.220 ns ... skew 0.130 ns

The worst setup paths start at ``scan_en``, which only the flow's constraints leave free, and at ``src_data[4]``, where hold repair put three ``dlygate4sd3_1`` cells (3.8 ns) on the input, because the ``u_src_in`` registers are clocked 2 ns after the mean arrival that the port budgets count from. The skew grew from 2.685 to 3.246 ns.

Global routing still overflowed. After two of its overflow iterations:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1053390        632281           60.02%            15 /  2 / 39213
    met2           1155291        684718           59.27%             2 / 12 / 33713
    met3           1224812        645892           52.73%             9 /  1 / 27201
    met4            787868        300942           38.20%             1 /  6 / 9810
    Total          4221361       2263833           53.63%            27 / 21 / 109937

The overflow fell by a quarter, from 150,189, while the demand rose by 10%. It stays west of x = 1,500 um and between y = 250 and 1,250 um, on the nets of ``u_nbr`` (its edge stores ``u_search_edge`` and ``u_recon_edge``, its preparation and 8x8 edges) and of ``u_pred``'s search lanes. The neighbor manager's many-to-many multiplexing between its edge registers and the query ports needs more wiring than the rows beside the above-row SRAMs carry, however the cells are spread. The global router's own overflow iterations took about three minutes each and were stopped.

The spread alone does not make the design routable on met1 to met4. Routability-driven placement, which inflates the cells of congested regions, is the next trial; a smaller ``u_nbr``, which the size miss calls for anyway, would remove the cause.
