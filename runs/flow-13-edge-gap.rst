Run flow-13: rows between the SRAMs and the core edge
=====================================================

Two floorplan trials, each run from the SRAM placement stage through global routing in a scratch checkout and build folder with ``make -f flow/flow.mk grt NUM_CORES=6``, on flow-12's synthesized netlist and floorplan (flow at 5088352 plus the changes below, RTL 5cd056d). They ran beside ``make signoff`` of flow-12, on six threads where flow-12 used twelve; the placer's result depends on the thread count, so the comparison with flow-12 holds for large differences only. Neither trial went on to detailed routing.

Why
---

``make signoff`` of flow-12 found 256 SRAM outputs at up to 210 fF against their 27.56 fF limit and its worst setup path, -3.530 ns from ``u_lvl_0/u_macro/dout1[3]`` through twelve wire buffers, all on the port that faces the core edge (run flow-12, "SRAM outputs"). Those SRAMs stood within one row pitch of the core edge, so the rows there were cut and the port's capture registers, first buffers and clock leaf sat around the macro. The same ports' clock pins hung 407 to 725 um from their leaf.

Changes
-------

Trial 1:

- ``FLOOR_SRAM_EDGE_GAP = 60``: ``flow/macros.tcl`` places the north and south rows, and ``u_lvl_0`` and ``u_lvl_2``, that far from the core edge (then up to one 6.9 um pitch more, so that the top edges stay on their pitch). The gap's checksum is part of the SRAM stage's.

Trial 2, on top of trial 1:

- ``FLOOR_SRAM_EDGE_GAP = 40``, and a soft blockage over each gap, from the SRAM's edge to the core edge across the SRAM's width.
- ``flow/capture.tcl``, sourced by the placement stage after global placement and before stitching: every SRAM output's loads (nets with at most two loads) move beside the output pin, outside the row cut, and legalization places them. All 576 outputs have one load, their capture register; the farthest moved 1,600 um.

Results
-------

=============================================  ==========================  ==========================  ==========================
Figure (slow corner; hold at fast)             flow-12 (12 threads)        Trial 1 (gap 60)            Trial 2 (gap 40, blockage,
                                                                                                       capture registers)
=============================================  ==========================  ==========================  ==========================
Routability inflation (GPL-1012)               +16.10%                     +14.15%                     +19.00%
Worst slack after placement, ideal clocks      -14.117 ns                  -13.437 ns                  -16.326 ns
Slew / capacitance violations found by repair  18,408 / 1,020              19,276 / 998                18,435 / 863
Left for the second repair_design              256 / 257                   260 / 3                     100 / 0
Repair stage, WNS / TNS (ns)                   -1.131 / -28.394            -0.083 / -0.118             -0.095 / -0.095
Repair stage time (s)                          1,607                       846                         816
Tree stage: capacitance violations found       279                         22                          21
Tree stage after repair, WNS / TNS / hold      -0.951 / -130.673 / 0.047   -0.830 / -106.799 / 0.044   -0.876 / -107.859 / 0.044
SRAM clock buffers from their leaf (um)        44.9 to 725.1               15.2 to 299.1               29.1 to 430.5
Global routing overflow (edges)                34,856                      66,992                      41,747
Overflow met1 / met2 / met3 / met4             10,585 / 7,924 / 13,983 /   20,466 / 16,995 / 20,874 /  12,750 / 7,848 / 18,227 /
                                               2,364                       8,657                       2,922
Worst slack at global routing (GRT RC), hold   -3.078 / -0.115             -0.901 / -0.368             -1.198 / -0.329
=============================================  ==========================  ==========================  ==========================

The 256 SRAM outputs that the second ``repair_design`` could not mend in flow-12 are gone in both trials: with rows beside the edge-side pins, the capture register or its first buffer stands next to the pin. Setup after repair improved by about 1 ns, and the slack at global routing by about 2 ns, since the worst path no longer runs around a macro.

Global routing got worse. In trial 1 the placer filled the 60 um gaps with ordinary logic; the congestion report's sum of gcell overflow, in 250 um squares, moved into the south-west corner under ``u_src_odd`` and ``u_above_1`` (1,060 and 1,731 in the two squares from 0 to 500 um east and 250 to 500 um north, against 113 and 514 in flow-12), and ``u_iqr/u_inverse8`` entered the list of congested modules with 11,738 entries. In trial 2 the blockage kept that logic out: the same squares read 255 and 486, and the congestion is back in the neighbor manager's region between 250 and 1,750 um, as in flow-12. The neighbor manager's nets are still about three quarters of the congestion report's entries (``u_nbr`` 79,412, ``u_recon_edge`` 37,163, ``u_search_edge`` 34,903, ``u_prep`` 8,839, ``u_edge8`` 8,030, then ``u_cost`` 11,392 and ``u_pred/u_search_lanes`` 9,355). The rise from 34,856 to 41,747 edges has not been separated from the change of thread count.

Trial 2's SRAM clock buffers still reach 430.5 um from the nearest leaf on one pin (``clkbuf_sram_16``, of ``u_src_odd``'s clock 0): the register tree has no leaf in that gap yet.

The floorplan check (``scripts/check_floorplan.py``) now measures the edge gap of both rows, with the levels column's top and bottom SRAMs, against ``FLOOR_SRAM_EDGE_GAP`` and one pitch more. It passes on trial 2's placed database and fails on flow-12's (0.4 um and 3.0 to 4.7 um from the core edge). ``make flow-check`` passed on trial 2, with the supply feed points unchanged.

Result
------

Trial 2's settings are in the flow: the edge gap of 40 um with its blockage, and the capture registers beside their pins. The flow has not been run to GDS with them. Routing still waits for the neighbor manager's RTL change.
