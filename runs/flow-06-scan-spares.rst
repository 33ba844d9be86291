Run flow-06: scan stitching and spare cells at placement
========================================================

This run took the RTL of commit 5cd056d through synthesis, the floorplan, the power grid, global placement with scan stitching and spare cells, legalization and timing repair (flow of commit e57e682). It needed three attempts.

The first legalization left one flop unplaced at the mouth of the channel beside ``u_above_0``:

.. code-block:: text

    [INFO DPL-0035]  u_above_0/p0_rdata\[6\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

The 7,500 spare cells had pushed the crowded mouths of the SRAM channels over, and the default search of the legalizer stopped short. The place stage now searches up to 600 um, as the repair stage already did. The flop moved 404 um at most.

The second attempt failed its supply check on every spare cell:

.. code-block:: text

    [WARNING ODB-0383] spare_199_nor2_2 is marked do not touch and will be skipped in global connections.
    flow: spare_0_inv_2/VPWR is not on VDD

``global_connect`` passes over cells marked dont_touch, so the spares are now marked only after their supplies are connected.

A shift simulation of the second attempt's netlist then showed ``scan_out[7:0]`` unknown after a functional reset, since every clk chain ended on an SRAM read-capture register without reset. Each chain now ends on a flop with a reset that is no synchronizer's first stage:

.. code-block:: text

    flow: chain 0 on clk has 3363 flops, ending at u_src_in/pair_buffer$_DFF_PN0_
    ...
    flow: chain 8 on pclk has 110 flops, ending at u_apb/apb_prdata\[12\]$_DFF_PN0_
    flow: 1495 spare groups of 5 cells at a 50.0 um pitch
    flow: 4 spare flops, 2 on pclk by u_apb and 2 on clk by u_core_link

=========================================  ============  ============  ============
Figure (slow corner, ideal clocks)         rtl-07        flow-06       flow-06
                                           repaired      placed        repaired
=========================================  ============  ============  ============
Worst setup slack (ns)                     -0.076        -10.272       -0.250
Total negative slack (ns)                  -0.220        -6,718.9      -0.676
Worst hold slack, fast (ns)                0.165         0.166         0.166
Instances                                  322,545       319,776       330,737
Cell area with taps and buffers (um2)      2,228,915     2,098,236     2,290,526
=========================================  ============  ============  ============

The repaired slack is within the 5% of the period (-0.62 ns) that placement allows. On the placed database the project's checks gave:

============================================  ===================================================
Check                                         Result
============================================  ===================================================
``scripts/scan_shift_sim.py``                 PASS, chains of 3,363 or 3,364 flops and one of 110
``scripts/reset_sim_4state.sh``               PASS, no unknown control output at 679 samples
``scripts/check_spares.py``                   PASS, 2.35% of cell area, farthest cell 52.9 um
``scripts/check_utilization_outline.py``      PASS, 32.5% of the free rows, 50.1% of the core
``scripts/check_idle_power.py``               PASS, 10.2% (7.95 of 77.84 mW), before the tree
``scripts/check_floorplan.py``                PASS
============================================  ===================================================

The second attempt's database gave the same spare and idle-power figures. The idle power has no clock tree and no extracted parasitics yet.
