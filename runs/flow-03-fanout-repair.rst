Run flow-03: repair of high-fanout nets
=======================================

This run placed the bring-up netlist of flow-01 without timing weights. Global placement then took
6 minutes instead of 13.5. Before repair, the worst path ran from ``scan_mode`` through the core
reset bypass into the recovery checks of about 1,800 flops, on one unbuffered net:

.. code-block:: text

   1844    9.993  139.507  100.090  106.057 ^ u_core_reset/_7_/Y (sky130_fd_sc_hd__nand2_1)
                                  -161.305   slack (VIOLATED)

The repair stage then sat in ``repair_design`` for over ten minutes without finishing its first tenth
of the nets. A stack sample showed it re-estimating the parasitics of that net after each buffer:

.. code-block:: text

   #1  sta::Parasitics::parasiticNodeResistorMap(sta::Parasitic const*) const ()
   #2  sta::ReduceToPi::reduceToPi(...)
   #6  est::EstimateParasitics::estimateWireParasiticSteiner(...)
   #8  rsz::RepairDesign::repairNet(...)

The run was stopped.

Fix
---

The place stage runs ``repair_design -pre_placement`` before global placement. It buffers the
high-fanout nets by gain in 25 seconds (1,028 buffers), and the placer then places those trees with
the rest of the logic.

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Place stage                        6 min 5 s    5 min 50 s
``repair_design`` after placement  over 10 min  under 2 min
Worst slack at placement (slow)    -163.8 ns    -87.5 ns
=================================  ===========  ===========

Timing-driven placement was left off (``GPL_TIMING_DRIVEN = 0``), because the repair stage met
setup without it (flow-04).
