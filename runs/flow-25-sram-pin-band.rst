Run flow-25: soft blockage along the SRAM pin edges (trial to global routing)
=============================================================================

Question
--------

In run flow-23's global routing 55 SRAM read-data nets, each from an SRAM pin to its capture register 15 to 20 um away, took detours whose guides span more than 100 um beyond their pins (up to 1,428 um, ``u_above_1/u_macro/dout1[13]``). The rows above ``u_above_1``'s pin edge, from x = 880 to 1,140 um and up to 35 um from the edge, held 224 cells at 44% density, 119 of them from ``u_nbr`` (a reading of the tree database in a scratch session, not committed). Does keeping the placer's other logic out of the rows along each pin edge that faces the core give the pins their way out?

Change
------

``flow/macros.tcl`` puts a soft placement blockage ``FLOOR_SRAM_PIN_BAND`` deep along each SRAM edge that has signal pins and faces the core (the edge gaps to the core edge have their own). The capture registers are still moved into those rows after global placement, as before. The trial ran with ``FLOOR_SRAM_PIN_BAND = 25`` on make's command line, at 4 threads (``NUM_CORES = 4``; the flow's pinned count is 12, so the figures are the trial's own), in a separate worktree of commit 4ad163b, beside run flow-24.

What ran
--------

``make grt`` from the floorplan on: macros, pins, scan and the grid in under a minute, placement 744 s, repair 1,811 s, tree 657 s, global routing 877 s.

=====================================  ===========================  ===========================
Figure                                 flow-23                      flow-25
=====================================  ===========================  ===========================
Repair stage, setup at the scaled      -1.077 ns                    -0.302 ns (TNS -1.822 ns)
estimate
Tree stage, setup / hold               -0.771 / +0.128 ns           -1.666 ns (TNS -3.924 ns) /
                                                                    +0.126 ns
Global routing, setup / hold with its  -1.009 / -0.222 ns           -0.926 (TNS -1.851 ns) /
parasitics                                                          -0.028 ns
Overflowing gcell edges                3                            6, all from x = 538.2 to
                                                                    545.1 um
SRAM read-data nets detoured           55 (worst 1,428 um)          38 (worst 524 um)
=====================================  ===========================  ===========================

The detour count is a scratch script on the global-routing guides (not committed): a read-data net counts when its guides span more than 100 um beyond its pins' bounding box.

Finding
-------

The band shortens the detours but does not end them: 38 read-data nets still run hundreds of microns, far over the 27.56 fF that an SRAM output may drive. Scratch global routes on this run's tree database then found the cause in the SRAM alignment (run flow-24's experiments, run flow-26). The band stays in the flow, since run flow-26, which has both, was judged with it.
