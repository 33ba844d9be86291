Run eco-10: sign-off of both ECOs on the final base of run flow-37
===================================================================

Question
--------

Run eco-09 laid both ECOs out on the final base of run flow-37 (the BUSY change and a spare flop in every group of the 45 um lattice) and routed them to no router violation. What does sign-off say of that respin, and what does it add to the base's own misses?

What ran
--------

At commit 5806d5a, on eco-09's layout (``build/eco/layout-eco12``) and the patched copy of eco-09 (``build/eco/eco12``):

- ``make eco-signoff ECO="1 2" ECO_SIGNOFF_FLAGS=--record``, the whole sign-off from the patched copy's root, from 16:26 to 19:21 (2 h 55 min), beside the base's DRC (run flow-37), the layer comparison and two trials of the ``route_eco`` stage (run flow-38). The machine ran short of memory in the first hour; two swap files were added, and the trials had the highest out-of-memory score.
- ``python3 scripts/compare_layers.py build/flow/results/6_final.gds build/eco/layout-eco12/6_final.gds`` (37 min, 9.5 GB peak).

The copy's ``signoff/pending`` is the one of the commit at which it was made (before commit 7f141e1): its rows for the respin say that the respin has not been rebuilt on this base, and it has no slack row for the respin.

Verdict
-------

SIGNOFF FAIL: 24 groups pass; slack fails; frozen, antenna, clocks and electrical are open (their pending rows); lock, rebuilt, levels, faults and record are not applicable (the copy has no lock folder, and the record group wrote 20 figures to the copy's ``runs/signoff.csv``, whose rows for ``imd_engine_eco`` are now in ``runs/signoff.csv``).

=====================================  ===============================================================
Group                                  Result
=====================================  ===============================================================
equiv                                  PASS, 6 of 6 (854 s), against the patched copy's synthesis
rtl                                    PASS, 7 of 7 (5,649 s), against the patched RTL
goals                                  PASS, 6 of 6: no cell added, removed, moved or resized; 79 nets
                                       routed again
frozen                                 OPEN, 4 of 5: placement, base layers, pins and outline pass;
                                       li1 fails with 59 changes, each a new or moved li1-to-met1 via
                                       (``cfg_t8x8``, ``clknet_leaf_4066``, ``clknet_leaf_4081``,
                                       ``decide_field``, ``eco2_cfg_frame_force_next`` and 54 more)
antenna                                OPEN: 170 nets, the base's 166 and four ECO 2 nets
                                       (``eco2_cfg_frame_force_rep0``, ``eco2_cfg_frame_force_rep3``,
                                       ``eco2_decide_field_gated``, ``spare_flop_1441_q``)
electrical                             OPEN, 9 of 19: slew over 0.75 ns on 585 pins at the slow corner
                                       (the base's 570 and 15 on ECO nets, among them
                                       ``spare_flop_1441_sdfrtp_1/Q`` at 3.505 ns and
                                       ``spare_seq_1_mux2_1/S`` at 3.509 ns), 282 at typical and 171
                                       at fast; capacitance on ``spare_flop_1441_sdfrtp_1/Q``, 274.7 fF
                                       against 115.4 fF at slow and 262 fF against 183.1 fF at
                                       typical; in both modes
slack                                  FAIL, 38 of 45: the base's misses, unchanged: setup -0.671 ns
                                       in func at the slow corner (4 of 74,936 endpoints, 0.899 ns in
                                       all, ``u_iqr/rc_valid`` to ``u_nbr/u_edge8/edge8_samples[20]``);
                                       hold -0.296 ns at slow, -0.307 ns at typical and -0.125 ns at
                                       fast in both modes (2 endpoints into ``u_above_1``'s
                                       ``din0[14]``)
clocks                                 OPEN, 11 of 16: as the base's: ``spare_flop_46`` 1.960 ns after
                                       the port registers' mean at slow in func, and 85 of 31,001 over
                                       1.2 ns in shift
drc                                    PASS, 3 of 3 (10,480 s)
design, bench, size, coverage,         PASS
structure, mutants, placement,
gatesim, crossings, power, grid,
parasitics, corners, lvs, exceptions,
constrained, sdc, macros, ir, routing
=====================================  ===============================================================

Of the 59 li1 changes, a reading of the check's start and final layouts (its DEF files) by a script that was not committed finds 61 nets whose li1-to-met1 vias differ: 52 are among the 53 nets that the ECO round touched (``touched_nets.txt``), and 9 are not: the clock leaf nets ``clknet_leaf_4066`` (one of the 18 nets on the cells of ``ROUTE_REPAIR_REROUTE_CELLS``, which the round routes again) and ``clknet_leaf_4081``, and ``cfg_t8x8``, ``spare_seq_0_low``, ``u_seq/net35140``, ``u_seq/net7585`` and three nets of ``u_xq/u_forward8``. Flow-28's base gave 47 (run eco-07).

Layer comparison
----------------

.. code-block:: text

   compare_layers: comparing 63 layers through li1 and 1 unlisted layers
   FAIL  li1.drawing 67/20: 5 differences (13952472 and 13952481 shapes, 486.9 s)
   compare_layers: 5 difference polygons in all
   compare_layers: FAIL (1)

Every other layer through li1 is equal (62 layers, among them diff, poly and licon1 with 0 differences). Flow-28's base gave 9 li1 polygons (run eco-07).

Conclusions
-----------

- The respin on the present base passes equivalence against the patched RTL, the goals (no cell added, removed, moved or resized), gate-level simulation, crossings, LVS and DRC.
- Its slack and clock misses are the base's, unchanged. The ECOs add four antenna nets, 15 slew pins and one capacitance miss, all on the ECO 2 nets: the sequencer copy's flop ``spare_flop_1441_sdfrtp_1`` drives the decision gate ``spare_seq_1_mux2_1`` and a scan input over a long way, as on flow-28's base.
- li1 still changes (59 nets in the frozen check, 5 polygons in the layer comparison), for the causes of run eco-06; the nets of the reroute cells add two clock leaf nets to them.

Open
----

- The base's misses (slack, slew, antennas, clock arrival), which the respin inherits.
- li1: each touched pin must keep its base via, spare outputs need a via in the base, and the router must leave untouched nets alone.
- A spare buffer on each long ECO 2 net, for its slew, capacitance and antennas.
