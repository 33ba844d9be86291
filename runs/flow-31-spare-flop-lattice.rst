Runs flow-31 to flow-34: a spare scan flop within 60 um of every cell
=====================================================================

Question
--------

The statement of work puts every cell within 60 um of a spare group, and the groups hold scan flops. The layout of run flow-28 had a flop in one group in four, on a 100 um lattice, and its farthest cell stood 110.0 um from a spare flop, which the spare-cell check let pass against a limit of 120 um of the specification's own. How must the groups be laid out so that every cell is within 60 um of a spare flop after legalization, and does the check fail on a layout that misses it?

Changes
-------

- ``flow/spares.tcl``: every group on the 50 um diamond lattice holds a scan flop (``sdfrtp_1``), and the procedure that gave extra groups a flop near the SRAMs is gone, since no group lacks one.
- ``scripts/check_spares.py``: ``FLOP_DISTANCE_UM`` is 60, as for the gates.
- The specification's Spare cells section states both.

What ran
--------

Runs flow-31 to flow-33 are ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at 12 threads, each stopped once the placement had been measured, and ``make check-spares`` (``MEASURE_ODB`` pointing at the placed database). The failing input is the placement of commit 0a2572e (the flow-28 layout's scripts), built in a worktree at 3 threads.

========================  ===================================  ==============  ==============  ========
Layout                    Groups                               Farthest from   Farthest from   Check
                                                               a spare gate    a spare flop
========================  ===================================  ==============  ==============  ========
0a2572e, placed           1,567, of which 471 with a flop      55.1 um         108.9 um        FAIL
flow-31, placed           1,567, each with a flop at its       59.3 um         59.3 um         pass
                          west end
flow-32, placed           1,618: the lattice also runs one     47.2 um         57.2 um         pass
                          pitch past the west and south edges
flow-33, placed           1,618: each flop centred on its      44.4 um         59.1 um         pass
                          point
flow-34, 50 um pitch      1,699: groups added where the        not measured    56.3 um         
                          lattice leaves a spot farther than
                          a pitch from every group
flow-34, 45 um pitch      2,061, the same at 45 um             39.6 um         51.6 um         pass
========================  ===================================  ==============  ==============  ========

On 0a2572e's placement the check prints::

    FAIL  farthest cell 108.9 um from a spare flop at 1330.8, 1622.5 um (at most 60 um)
    FAIL  spare flop spare_seq_1_sdfrtp_1 on a clk leaf, 101.5 um from u_seq (at most 60 um)
    check_spares: FAIL area 4.76%, farthest cell 55.1 um from a gate and 108.9 um from a flop, 1567 groups, 471 flops, clk chains 3677 to 3678

The second line is a placement at 3 threads, whose unit group for ``u_seq`` landed 101.5 um from the unit; flow-28's final database at 12 threads passed that item.

Cause and fix
-------------

flow-31's farthest cell (70.4, 1418.5 um) stood on the core's west edge. The lattice started at the west and south edges, where every other row and column had no point on the edge, so a spot on the edge between two points was a whole pitch from each of them in one direction, and half a pitch in the other. flow-32 starts the lattice one pitch outside these edges and clips it to the core, as it already was at the east and north edges, which added 51 groups (the counts include the eight groups by the units) and took the worst gate distance to 47.2 um.

flow-32's farthest cell from a flop (1247.1, 1750.3 um) lies inside the lattice: 40.5 um from the nearest lattice point, but 58.2 um from its flop, because the flop stood at the west end of its group, about 8 um east of the point, and legalization moved it 10 um north. The flop is now centred on the point, with the tie cell and the gates east of it, so the lattice alone bounds the distance to a flop.

flow-33 built that layout, and its farthest cell (580.3, 518.2 um) lay in the 62 um channel between ``u_src_odd`` and ``u_above_1``. The lattice points on either side had moved out of the two SRAMs to their far edges, and the nearest flops stood 58 to 61 um away. The flow now scans the core every 10 um outside the SRAMs and adds a group wherever no group stands within one pitch.

flow-34 tried this on flow-33's placement, without running the global placement again: it removed the spare cells, added them with the new procedure, stitched the chains and legalized, at 6 threads each for two pitches. At 50 um, 81 groups were added and the farthest cell stood 56.3 um from a flop, 5,000 cells beyond 50 um, because legalization moves a flop by up to about 7 um into a free site. At 45 um, 105 groups were added, the farthest cell stood 51.6 um from a flop and 39.6 um from a gate, and no cell was beyond 52 um. The flow takes 45 um, which leaves 8 um for the cells that the later repairs add and move. Run flow-35 builds it from an empty build folder.

Cost
----

The flops in every group add clock sinks and area: 2,061 spare flops against 471, and spare cells at 8.11% of the standard-cell area against 4.76% at placement (flow-34 at 45 um and 0a2572e; 6.48% in flow-32). The eight ``clk`` chains hold 3,875 or 3,876 flops each (3,677 or 3,678 before). The spare flops by clock in flow-32 are: ``clk`` 360, ``u_nbr`` 304, ``u_xq`` 299, ``u_iqr`` 286, ``u_cost`` 170, ``u_pred`` 115, ``u_rec_buf`` 33, ``u_lvl_buf`` 28, ``u_src_in`` 14 and ``pclk`` 9. Their effect on the clock tree's insertion delay and on idle power has not been measured.

Not checked
-----------

No run went past placement, and flow-34 did not run the global placement again. The distances after the repair that follows routing are not known.
