imd_engine integration notes
============================

The encoder chip places two engines, one per channel. Each is a hard block with nine SRAMs inside, its own APB slave and three streams. This page lists what the chip around it must provide. Ports, stream formats and registers are in the interface document (*imd_engine interface*).

Clocks and resets
-----------------

===========  ==========================================================================================
Signal       Requirement
===========  ==========================================================================================
``clk``      81 MHz (12.345 ns), three times the 27 MHz video clock, entering at the north edge
``pclk``     Up to 50 MHz, asynchronous to ``clk``, entering at the west edge
``rst_n``    Active low, may assert at any time; the engine releases it through its own synchronizer
``presetn``  Active low, may assert at any time; released through the engine's own synchronizer
===========  ==========================================================================================

Either reset may be applied alone. What each does is in the interface document under Resets. Both resets should be asserted together at power-up.

Port timing
-----------

The block's budgets count from the mean arrival of its clock at its registers. The chip must meet the other side of each budget.

=========================  ======================  ===========================================
Ports                      Clock                   Budget inside the block, each way
=========================  ======================  ===========================================
``src_*``                  ``clk``                 5.6 ns
``lvl_*``, ``rec_*``       ``clk``                 4.9 ns
``apb_*``                  ``pclk``                10 ns
``scan_*``                 both, 40 ns in shift    50% of the period
=========================  ======================  ===========================================

Inputs are timed with a ``sky130_fd_sc_hd__buf_2`` driver and outputs with a 15 fF load. ``rst_n`` and ``presetn`` are bounded by a maximum delay of one core period.

Placement and power
-------------------

The source stream and APB pins are on the west edge, the output streams on the east edge, ``clk`` and ``rst_n`` on the north edge. The block routes signals on met1 to met4 only. Its met5 straps run to its west and east edges, where the chip's ring must feed them, and the block's share of the static IR-drop budget is 3% of the supply with each SRAM at 8 mW. The chip's own drop adds to the block's.

Test
----

``scan_en`` and ``scan_mode`` are held low in functional operation. In shift mode both are high and both clocks run at 40 ns. There are nine scan chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk`` and ``scan_in[8]`` to ``scan_out[8]`` on ``pclk``. Until the chains are stitched, ``scan_out`` is low.

Hand-off views
--------------

The block will be delivered as GDS, LEF, Liberty for the slow and fast corners, a Verilog netlist, SPEF and the SDC of both modes. This revision stops at a repaired placement, so no view is delivered yet.
