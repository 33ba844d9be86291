Run eco-12: sign-off of both ECOs on the final base of run flow-38
===================================================================

Question
--------

Run eco-11 laid both ECOs out on the final base of run flow-38 (the base after ``route_eco``) and routed them to no router violation. What does the whole sign-off say of that respin, and what does it add to the base's own misses (run flow-39)?

What ran
--------

At commit a3bf76c, on eco-11's layout (``build/eco/layout-eco12``, whose ``base.odb`` is byte for byte the build's ``6_final.odb``):

- ``make eco-synth ECO="1 2"``: a new patched copy of the tree at this commit (``build/eco/eco12``; both patches applied with no fuzz) and its synthesis, 9 min. The copy's ``signoff/pending`` is this commit's, with the respin's slack row.
- ``make eco-signoff ECO="1 2" ECO_SIGNOFF_FLAGS=--record``, the whole sign-off from the patched copy's root, from 23:20 to 02:39 (3 h 19 min; 31.5 GB peak resident, much of it later in swap), beside the base's sign-off (run flow-39) and two global-routing probes. The machine had 47 GB of memory and up to 71 GB of swap; the respin's jobs had a higher out-of-memory score than the base's.
- ``python3 scripts/compare_layers.py build/flow/results/6_final.gds build/eco/layout-eco12/6_final.gds``, the layer comparison, after the sign-off.

Verdict
-------

SIGNOFF OPEN (not signed off): 24 groups pass; frozen, antenna, slack, clocks and electrical are open (their pending rows); lock, rebuilt, levels, faults and record are not applicable (the copy has no lock folder, and the record group wrote 20 figures to the copy's ``runs/signoff.csv``, whose rows for ``imd_engine_eco`` now stand in ``runs/signoff.csv``). Against eco-10 on flow-37's base, slack is now open rather than failing, since the copy's pending list has the respin's slack row, and its misses are fewer.

=====================================  ===============================================================
Group                                  Result
=====================================  ===============================================================
equiv                                  PASS, 6 of 6 (1,318 s), against the patched copy's synthesis:
                                       29,063 registers, 105 outputs, 527 macro inputs
rtl                                    PASS, 7 of 7 (6,622 s), against the patched RTL; 216 of 88,257
                                       compare points rest on 20,000 random cycles
goals                                  PASS, 6 of 6: no cell added, removed, moved or resized
frozen                                 OPEN, 4 of 5: placement, base layers, pins and outline pass;
                                       li1 fails with 58 changes, each a new or moved li1-to-met1 via
                                       (``cfg_t8x8``, ``clknet_leaf_4066``, ``clknet_leaf_4081``,
                                       ``decide_field``, ``eco2_cfg_frame_force_next`` and 53 more)
antenna                                OPEN: 170 nets, the base's 166 and the four ECO 2 nets of
                                       eco-10 (``eco2_cfg_frame_force_rep0``,
                                       ``eco2_cfg_frame_force_rep3``, ``eco2_decide_field_gated``,
                                       ``spare_flop_1441_q``)
electrical                             OPEN, 9 of 19: slew over 0.75 ns on 581 pins at the slow corner
                                       (the base's 566 and 15 on ECO nets, among them
                                       ``spare_flop_1441_sdfrtp_1/Q`` and ``spare_seq_1_mux2_1/S``),
                                       278 at typical and 167 at fast; capacitance on
                                       ``spare_flop_1441_sdfrtp_1/Q``, 273.3 fF against 115.4 fF at
                                       slow and 260.7 fF against 183.1 fF at typical; in both modes
slack                                  OPEN, 44 of 45: the base's one miss, setup -0.437 ns in func at
                                       the slow corner (1 of 74,936 endpoints, ``u_iqr/rc_valid`` to
                                       ``u_nbr/u_edge8/edge8_samples[20]``); hold passes at every
                                       corner in both modes (least +0.008 ns)
clocks                                 OPEN, 11 of 16: as the base's: ``spare_flop_46`` 1.960 ns after
                                       the port registers' mean at slow in func, and 85 of 31,001 over
                                       1.2 ns in shift
drc                                    PASS, 3 of 3 (11,672 s)
lvs                                    PASS, 11 of 11 (935,933 instances, 305,291 nets, 214 ports)
design, bench, size, coverage,         PASS
structure, mutants, placement,
gatesim, crossings, power, grid,
parasitics, corners, exceptions,
constrained, sdc, macros, ir, routing
=====================================  ===============================================================

The 15 slew pins that the respin adds at the slow corner in func, from the two runs' ``max_slew.rpt``: ``spare_flop_1441_sdfrtp_1/Q``, ``spare_flop_1441_mux2_1/A0``, ``spare_seq_1_mux2_1/A0``, ``/S`` and ``/X``, ``spare_apb_0_a21oi_2/A1``, ``u_apb/_432_/Y``, ``u_apb/_433_/C``, ``u_apb/_441_/C``, ``u_apb/_605_/B``, ``u_cost/_33590_/B``, ``u_cost/decide_field`` (Q), ``u_cost/multiplicand[13]`` (SCD), ``u_seq/slice_position[0]`` (SCD) and ``u_seq/wire32362/A``. No base slew pin is gone.

Of the 58 li1 changes, a reading of the check's start and final layouts (its DEF files) by a script that was not committed finds 61 nets whose li1-to-met1 vias differ: 52 are among the 53 nets that the ECO round touched (``touched_nets.txt``), and 9 are not, the same 9 as in eco-10: the clock leaf nets ``clknet_leaf_4066`` (a net of the cells of ``ROUTE_REPAIR_REROUTE_CELLS``, which the round routes again) and ``clknet_leaf_4081``, and ``cfg_t8x8``, ``spare_seq_0_low``, ``u_seq/net35140``, ``u_seq/net7585`` and three nets of ``u_xq/u_forward8``.

Layer comparison
----------------

``python3 scripts/compare_layers.py build/flow/results/6_final.gds build/eco/layout-eco12/6_final.gds`` (35 min, 10.8 GB peak):

.. code-block:: text

   compare_layers: comparing 63 layers through li1 and 1 unlisted layers
   FAIL  li1.drawing 67/20: 3 differences (13952526 and 13952533 shapes, 390.4 s)
   compare_layers: 3 difference polygons in all
   compare_layers: FAIL (1)

Every other layer through li1 is equal (62 layers and the unlisted one, among them diff, poly and licon1 with 0 differences). On flow-37's base the same comparison found 5 li1 polygons (run eco-10), on flow-28's 9 (run eco-07).

Conclusions
-----------

- On the base at commit a3bf76c the respin passes equivalence against the patched RTL, the goals (no cell added, removed, moved or resized), gate-level simulation, crossings, LVS and DRC.
- Its slack and clock misses are the base's, unchanged: one setup endpoint at -0.437 ns, hold met.
- The ECOs add what they added on flow-37's base: four antenna nets, 15 slew pins and one capacitance miss, all on the ECO 2 nets, and li1 changes on 58 nets (3 li1 polygons in the layer comparison).

Open
----

- The base's misses (slack, slew, antennas, clock arrival), which the respin inherits.
- li1: each touched pin must keep its base via, spare outputs need a via in the base, and the router must leave untouched nets alone.
- A spare buffer on each long ECO 2 net, for its slew, capacitance and antennas.
