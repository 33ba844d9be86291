Run eco-03: the respin's pin vias, and the base's access points
================================================================

Question
--------

In run eco-02 the frozen check failed on 48 nets with li1-to-met1 via changes, and the layer comparison on 7 li1 slivers. Where do the changed vias stand, and would the router keep the base's vias if it kept the base's pin access points?

The via changes of eco-02
-------------------------

The frozen check's own DEF of the trial base and of the respin (in its output folder) were compared net by net for ``L1M1_*`` vias with a throw-away script (not committed):

=====================================  ===============================================================
Item                                   Count
=====================================  ===============================================================
Vias the respin adds                   72
Base vias the respin removes           68
Added vias standing where a base via   25: ECO 1 moves buffer inputs between the tie nets of
stood on another net                   ``u_xq/u_rounding_chroma_ac``, and where the router used the
                                       same access point the via keeps its place and changes net
Added vias at other places             47, on the touched nets and the spare cells
=====================================  ===============================================================

The li1 drawing changes only where an added via's li1 pad stands past the cell's pin (the seven 5 nm slivers of eco-02); every other added pad lies inside the pin's li1. The frozen check counts all 48 nets, since it compares vias on li1 by net.

Stored access points and layer jumpers
--------------------------------------

The base database holds preferred access points from its routing: of the spare cells' signal pins, all 29,695 connected ones have one and the 11,081 unconnected outputs have none (read with OpenROAD's database calls, ``getPrefAccessPoints``).

Two settings were added to ``eco/eco_route.tcl`` and tried together, on the same trial base as eco-02 (flow-20's first detailed routing), with ``make eco-layout ECO="1 2" ECO_THREADS=1``:

- the router's ``-no_pin_access``, so that it would reuse the stored points and skip the 31-minute pin access step (``ECO_PIN_ACCESS=stored``);
- layer jumpers on the global routes of the touched nets, for the three ECO nets that broke the antenna rule in eco-02 (``repair_antennas -jumper_only``, ``ECO_JUMPERS=1``). Global routing reported 3,183 antenna violations over all nets at this point.

The router started its first pass without pin access, then stopped at 70% of that pass:

.. code-block:: text

   [ERROR DRT-1231] Pin spare_seq_1_mux2_1/S does not have access point
   Error: eco_route.tcl, 140 DRT-1231

``spare_seq_1_mux2_1/S`` was tied to ``spare_seq_1_low`` in the base and has a preferred access point in the database. A second trial (run eco-04 in the run table) kept the jumpers and computed pin access again for every pin (``ECO_PIN_ACCESS=full``, 1 thread); it stopped on the same pin with the same error after pin access and 60% of the first pass. Eco-02, which had neither setting, routed at two threads. The jumpers are the one setting that both stopped trials had and eco-02 lacked, besides the thread count, so whether the stored access points work alone is not known. A third trial (eco-05 in the run table) used the stored points alone, at four threads (``ECO_PIN_ACCESS=stored ECO_JUMPERS=0``):

=====================================  ===============================================================
Item                                   Result
=====================================  ===============================================================
Pin access                             skipped
Detailed routing                       312, 28, 17 and 0 violations, as in eco-02; 14 minutes for the
                                       whole round at four threads
Routing                                the NETS section of the respin's DEF equals eco-02's, byte for
                                       byte (``md5sum``)
Antennas                               1,940 violations, as in eco-02
``count_eco_gates.py``                 PASS: no cell added or removed, 21 cells with changed
                                       connections, 11 spares used
Frozen check (scratch configuration,   FAIL, 4 of 5 items (298 s): the same 48 nets with li1-to-met1
``--only frozen``)                     via changes
Layer comparison against the trial     FAIL: ``li1.drawing`` 7 differences, as in eco-02; every other
base's GDS (``compare_layers.py``)     layer through li1 equal
=====================================  ===============================================================

So the stored points give the same routing without the pin access step, and they are now the default. They do not keep the base's vias: the router ends a rerouted net at whichever access point of a pin suits it, and the base's route had used another. Jumpers stay off by default.

Open
----

The frozen check stays failed (``signoff/pending``). Keeping the base's vias needs either a router that keeps them, or an ECO round that edits wires itself: it keeps each unchanged pin's via and routes only met1 and up to it, and the base layout gives every spare output a via. Neither exists yet.
