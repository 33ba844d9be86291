Run eco-06: both ECOs on the final base database
================================================

The base revision is the final database of run flow-22 (``build/flow/results/6_final.odb``, with fill). It is not signed off, so it is the best routed database, as the respin's plan allows. ``make eco-layout ECO="1 2" ECO_THREADS=4`` ran ``eco/eco_route.tcl`` on a copy of it at commit dc92586, with the base's stored pin access points and no layer jumpers (the defaults since run eco-03).

Results
-------

=====================================  ===============================================================
Item                                   Result
=====================================  ===============================================================
Edits                                  every anchor net on its expected pin; ECO 1's 8 buffer inputs
                                       and ECO 2's 4 spare flops and 7 spare gates connected; 46 nets
                                       touched, the wires of 31 destroyed
Cells (``count_eco_gates.py``)         PASS: none added or removed, 21 with changed connections, 11
                                       spares used; all 954,864 instances (fill included) kept their
                                       master, place and orientation
Detailed routing                       240 violations after the first pass, 8 a few passes later, then
                                       4 to 10 through the router's last passes; it ended at its
                                       iteration limit with 4; 35 minutes for the whole target at four
                                       threads, 19.6 GB peak
The 4 left                             the base's own met2 overlaps of ``u_lvl_buf/net19491`` with the
                                       routing blockage of ``u_lvl_2``'s keep-out ring, which sign-off's
                                       routing group reads on the base too; that net was not touched
Antennas (``check_antennas``)          227 nets against the base's 225: the two new ones are
                                       ``eco2_decide_field_gated`` and ``spare_link_0_q``, both ECO 2
                                       nets (eco-02 had a third, ``decide_field``)
GDS (``make eco-gds``)                 28 s
=====================================  ===============================================================

The router spent most of its passes on the four overlaps that it cannot clear, since the blockage is fixed.

Sign-off of the respin
----------------------

From the patched copy's root (``make eco-signoff``), each part with its own output folder. The copy's synthesis is the one of run eco-02; the RTL, patches, model and cases have not changed since.

=====================================  ===============================================================
Check                                  Result
=====================================  ===============================================================
``--only equiv,frozen -j 2``           equiv PASS, 6 of 6 items (195 s), compared with ``scan_en`` and
                                       ``scan_mode`` at 0 and the scan outputs left out; frozen FAIL,
                                       4 of 5 items (340 s): placement, base layers, pins and outline
                                       pass, and li1 fails on 63 nets with li1-to-met1 via changes
                                       (``decide_field``, ``eco2_cfg_frame_force_next`` and 61 more;
                                       the trial base of eco-02 gave 48)
``--only rtl -j 3``                    PASS, 7 of 7 items (1,982 s); 210 of 88,257 compare points rest
                                       on 20,000 random cycles (``u_cost`` stage sums), as on the trial
                                       base
=====================================  ===============================================================

Layer comparison
----------------

``scripts/compare_layers.py`` on the base's and the respin's GDS:

It compared 63 layers through li1 (licon included) and one unlisted layer in about 18 minutes on one thread. Every layer but li1 is equal; li1 differs in 9 polygons. On the trial base of eco-02 such differences were via pads standing 5 nm past a cell pin where the ECO round had moved a via; these 9 were not located. Excerpt of its report:

.. code-block:: text

   compare_layers: read build/flow/results/6_final.gds: top cell imd_engine, 526 cells, 54 layers, 8.7 s
   compare_layers: read build/eco/layout-eco12/6_final.gds: top cell imd_engine, 526 cells, 54 layers, 5.7 s
   compare_layers: comparing 63 layers through li1 and 1 unlisted layers
   ok    diff.drawing 65/20: 0 differences (3107993 and 3107993 shapes, 31.4 s)
   ok    poly.drawing 66/20: 0 differences (5884845 and 5884845 shapes, 92.1 s)
   ok    licon1.drawing 66/44: 0 differences (18463554 and 18463554 shapes, 115.8 s)
   FAIL  li1.drawing 67/20: 9 differences (13806417 and 13806418 shapes, 166.7 s)
   compare_layers: 9 difference polygons in all
   compare_layers: FAIL (1)

Where the via changes come from
-------------------------------

A later reading of the two DEF files that the frozen check wrote (its start and final layouts), by a script that was not committed: it lists each net's li1-to-met1 vias (via and place) in both, and places each changed via on the cell pin of its net whose box holds it, in the base and the respin databases. The frozen check's 63 nets are exactly the nets whose via list changed, and each of them has at least one via at a place where the base had none, or none where the base had one.

=====================================  ===============================================================
Cause                                  Vias added and removed
=====================================  ===============================================================
Nets that neither ECO touched          19 added and 19 removed on 17 and 18 nets, almost all beside the
                                       west edge of ``u_lvl_2`` (x 3,009 to 3,022 um), where the base's
                                       4 blockage overlaps stand, and two beside ECO 2's cells in
                                       ``u_apb``: the router rerouted neighbours while it worked there
Spare outputs                          9 added: a spare's output has no net in the base, so no via
Other pins of the touched nets         55 added and 61 removed on 32 and 27 nets; 45 pins have both:
                                       at 17 of them the via keeps its place and changes net (tie
                                       moves of ECO 1 and spare inputs taken off their tie nets), at 28
                                       the router reached the pin at another access point
=====================================  ===============================================================

So a round that leaves li1 unchanged needs three things: a base on which the router has nothing left to repair (or the other nets held as special wires while the touched nets are routed), each touched pin reached at its base via's access point, and a via on every spare output in the base. Whether the frozen check then also counts the 17 vias that keep their place but change net was not tried.

Open
----

- The frozen check and the layer comparison: see the causes above.
- The two new antenna violations on ECO 2 nets: a metal-only respin can add no diode, and the layer jumpers stopped the router (eco-03).
- The respin's timing, electrical, DRC and LVS groups did not run.
