Run flow-01: supplies of placement buffers
==========================================

This run brought up the Tcl stages on a netlist with the engine's ports, the nine SRAMs under their
instance names and about 37,000 cells of generic registered logic, before the RTL synthesized. Its
figures describe the flow, not the engine.

Global placement was timing driven, with the placer's repair kept from its first weighting pass at
63% overflow. That repair alone ran for about ten minutes and added 14% of cell area:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 37580.965 um^2 (+13.83%)

The stage then stopped on its own supply check, because the buffers that the placer added were on no
supply net:

.. code-block:: text

   flow: place14004/VGND is not on VSS
   Error: place.tcl, 17 13744 supply pins unconnected

Fix
---

The place stage runs ``global_connect`` after placement, and the timing weights are taken once, at
30% overflow, from a virtual repair (``-keep_resize_below_overflow 0``).

=======================  ===========  ===========
Figure                   Before       After
=======================  ===========  ===========
Place stage              13 min 49 s  13 min 35 s
Unconnected supply pins  13,744       0
=======================  ===========  ===========

The second run (flow-02) failed later in the same stage, as described there.
