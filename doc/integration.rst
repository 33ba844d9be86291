imd_engine integration notes
============================

The encoder chip places two engines, one per channel. Each is a hard block of 3,770.07 x 2,513.38 um with nine SRAMs inside, its own APB slave and three streams. This page tells you how to place, feed, clock and test the block, and which views you receive. Ports, stream formats and registers are in the interface document (*imd_engine interface*).

Pins
----

Every signal pin sits on the block's edge, at least 4 um from its neighbour, and the abstract gives its exact place. The pins on the west and east edges are met3, and those on the north edge met2.

=====  ==========================================================  ==========================================================================
Edge   Stretch                                                     Ports
=====  ==========================================================  ==========================================================================
West   Between ``u_src_odd`` and ``u_src_even``                    ``src_*``, ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``scan_mode``,
                                                                   ``scan_in[8:0]``
East   Between ``u_lvl_0`` and ``u_lvl_1``                         ``rec_*``, ``scan_out[8:0]``
East   Between ``u_lvl_1`` and ``u_lvl_2``                         ``lvl_*``
North  Between ``u_above_0`` and ``u_rec_frame``                   ``clk``, ``rst_n``
=====  ==========================================================  ==========================================================================

The block routes its signals on met1 to met4 and has no pin on the south edge. The abstract blocks met1 to met5 over the area that the layout occupies, which leaves the empty channel of about 62 um along the south edge open.

Clocks
------

===========  ===========  =====================================================================================
Clock        Pin          Requirement
===========  ===========  =====================================================================================
``clk``      North edge   81 MHz (12.345 ns), three times the 27 MHz video clock
``pclk``     West edge    25 to 50 MHz (40 to 20 ns), the chip's APB clock
===========  ===========  =====================================================================================

The two clocks are asynchronous in functional operation, and the block synchronizes every crossing itself. Within these ranges the chip needs no relation between them. Below the minimum ``pclk`` a status transfer cut by a core reset can reach the APB side while its word changes (*imd_engine interface*, Configuration and status transfers). Each clock has its own tree inside the block. Its insertion delay at every corner is the minimum and maximum clock tree path of the clock pin in the timing models, and your tree must allow for it. The tree stage of run cts-07 gave 3.951 ns for ``clk`` at the slow corner, on placement parasitics, against the block's target of 3.5 ns.

The block's constraints drive every input, the clock pins included, with a ``sky130_fd_sc_hd__buf_2``. Drive each clock pin at least as strongly. The timing models leave the clock pins' driver out, so that your own timing counts it once.

Resets
------

``rst_n`` (north edge) resets the ``clk`` domain and ``presetn`` (west edge) the ``pclk`` domain. Both are active low, may be asserted at any time and are released through a two-flop synchronizer in their own domain, so you can release them without regard to the clocks. Each is bounded by a maximum delay of one core period (12.345 ns) from its pin to every register that it reaches. Assert both at power-up. Either can be applied alone, and what each does is in the interface document (*imd_engine interface*, Resets). In scan test both must stay high, because ``scan_mode`` bypasses the synchronizers and passes the raw resets to every flop.

Port timing
-----------

The block's budgets count from the mean arrival of its clock at its registers, and the chip must meet the other side of each budget. Every minimum input and output delay is 0 ns from that arrival, so an input must not change before it and an output does not change before it.

===============================================  ========  ===============================  ============================
Ports                                            Clock     Functional budget, each way      Shift budget, each way
===============================================  ========  ===============================  ============================
``src_*``                                        ``clk``   5.6 ns                           20 ns
``lvl_*``, ``rec_*``                             ``clk``   4.9 ns                           20 ns
``apb_*``                                        ``pclk``  10 ns                            20 ns
``scan_en``, ``scan_mode``, ``scan_in[7:0]``     ``clk``   5.6 ns                           20 ns
``scan_out[7:0]``                                ``clk``   4.9 ns                           20 ns
``scan_in[8]``, ``scan_out[8]``                  ``pclk``  5.6 ns in, 4.9 ns out            20 ns
===============================================  ========  ===============================  ============================

Inputs are timed with a ``sky130_fd_sc_hd__buf_2`` driver and outputs with a 15 fF load. In functional mode ``scan_en`` and ``scan_mode`` are held low, so their budget applies only while the flow builds the block. ``rst_n`` and ``presetn`` have no budget against a clock and are bounded by the maximum delay above.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Each has 87 met5 straps of 1.6 um at a pitch of 27.2 um, which run across the block from the west edge to the east edge, and your ring must join every strap at both edges. The block's met5 carries nothing else.

The block takes 3% of the supply of each rail as its share of the static IR-drop budget, and your own drop from the pads to the block's edges comes on top. Sign-off holds the block to that 3% with feed points at both ends of every strap and each SRAM counted at 8 mW. The grid is sized for 1.5% (27 mV) at the workload's 314 mW, and OpenROAD's ``analyze_power_grid`` read 0.90% on ``VDD`` and 0.93% on ``VSS`` on the tree database of run flow-16 (run flow-17). How the grid was sized is in the specification (*imd_engine specification*, Power grid).

Scan test
---------

``scan_en`` and ``scan_mode`` must be held low in functional operation. For scan test, hold ``scan_mode`` high and run both clocks in phase at 40 ns. ``scan_en`` is high while the chains shift and low for each capture. The block holds nine chains:

=========  ========  ========================================  ===========================
Chains     Clock     Ports                                     Length (run flow-18)
=========  ========  ========================================  ===========================
0 to 7     ``clk``   ``scan_in[7:0]`` to ``scan_out[7:0]``     3,525 or 3,526 flops each
8          ``pclk``  ``scan_in[8]`` to ``scan_out[8]``         113 flops
=========  ========  ========================================  ===========================

Every chain starts at a buffer behind its ``scan_in`` pin and ends at a buffer in front of its ``scan_out`` pin, and its last flop has a reset, so ``scan_out`` is known after a functional reset. The spare flops are in the chains. The shift mode's constraints and the order of the chains are described in the specification (*imd_engine specification*, Clocks, resets and modes).

Views
-----

Each revision of the block is delivered as one set of views: the base layout, and later a metal-only respin of it with views of its own. The views of a set come from one database, the synthesized netlist aside, and you replace the whole set for a respin. ``make views`` writes a revision's set into ``build/views/REVISION``, and a respin names its own database (``make views VIEW_REVISION=respin VIEW_ODB=... VIEW_GDS=...``).

=================================================  ==========================================================================
File                                               Content
=================================================  ==========================================================================
``imd_engine.gds``                                 Layout, with the SRAMs and standard cells in place
``imd_engine.lef``                                 Abstract: outline, pins, supply straps and blockages
``imd_engine.synth.v``                             Synthesized netlist
``imd_engine.v``, ``imd_engine.pwr.v``             Final netlist, without and with the supply pins
``imd_engine_MODE_CORNER.lib``                     Timing model of the ``func`` or ``shift`` mode at each corner
``imd_engine_CORNER.spef``                         Extracted parasitics at each corner
``imd_engine_func.sdc``, ``imd_engine_shift.sdc``  Constraints of each mode, written out flat
``MANIFEST``                                       Revision, commit, and the SHA-256 of every source and view
=================================================  ==========================================================================

=================  ===================  ===========================  ====================================================
Corner             Standard cells       SRAMs                        Parasitics
=================  ===================  ===========================  ====================================================
Slow               ``ss_100C_1v60``     Typical view, derated        The kit's maximum OpenRCX rules
Typical            ``tt_025C_1v80``     Typical view, derated        The kit's nominal OpenRCX rules
Fast               ``ff_n40C_1v95``     Typical view, derated        The kit's minimum OpenRCX rules
=================  ===================  ===========================  ====================================================

The kit gives the SRAMs a typical Liberty view only. The block's constraints derate it at every corner (1.95 late and 0.60 early on delay, 2.00 on setup), the typical corner included, as the specification derives (*imd_engine specification*, SRAM timing model). The cuts get the kit's nominal resistance at every corner, because the technology LEF of the flow gives none.

Each timing model holds the setup and hold of every input against its clock, the clock-to-output of every output over its load, and the insertion delay of both clocks. Each is written in an OpenROAD session with only its own corner loaded, from the routed database with that corner's parasitics and the constraints as sign-off reads them. With several corners loaded, the fast model would get the slow corner's clock-to-output and hide hold misses at the top. The ``func`` models have no arcs on ``scan_en`` and ``scan_mode``, which that mode holds low, and the ``shift`` models hold ``scan_mode`` high.

The constraint files are written by OpenSTA from a session that read the block's constraints with every corner loaded. Their port delays refer to a register clock pin near the mean clock arrival (``-reference_pin``), so they apply to the final netlist with its parasitics. The written reasons for every exception are in the block's constraint sources, which the flat files leave out.

The abstract has no antenna data. A net that crosses the block's edge can therefore break the antenna rule in the chip's GDS while the chip's own router reports it clean. Check those nets in the GDS, or give each input pin a gate area as the flow does for the SRAMs.

Sign-off
--------

The block is not signed off yet. In its latest final database and GDS (run flow-24, the repair on the routed database included) the kit's DRC deck finds nothing, LVS puts every pin and port on its net and the router's rules hold, but setup on 7 SRAM read paths, hold on 16 shift paths, slew on 269 pins, 15 SRAM outputs over their capacitance limit, 15 antenna violations, port-register clock arrivals and the clock tree stay open. The flow has since moved the SRAMs 0.8 um down onto the global-routing cells (run flow-26, routed globally only), so the next layout differs. ``make views`` built the 16 views of an earlier database (run flow-22), not of this one, and with the block not signed off none has been delivered. The sign-off figures of the latest run are in the project's overview (*imd_engine*, Targets and results). Sign-off of the block covers its DRC, LVS, antenna rules, timing in both modes at the three corners, clock tree, static IR drop within its 3% share and its function against the RTL. Your timing with both clocks' trees balanced, the chip's IR drop up to the block's edges, the nets that cross the block's edge and the DRC of the assembled chip are yours to check.
