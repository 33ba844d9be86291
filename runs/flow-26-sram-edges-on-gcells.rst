Run flow-26: SRAM top edges on the global-routing cells (trial to detailed routing)
===================================================================================

Question
--------

Scratch global routes on run flow-25's tree database showed no SRAM read-data net detoured once every SRAM had moved 0.8 um down, so that its top edge lay on a multiple of the 6.9 um global-routing cell (run flow-24's experiments). Does a floorplan with the edges there, placed and repaired anew, keep that result?

Change
------

``FLOOR_MACRO_TOP_OFFSET`` 0.8 to 0 (``flow/macros.tcl`` places each SRAM's top edge on a multiple of ``FLOOR_MACRO_PITCH``), with the pin-edge band of run flow-25 (``FLOOR_SRAM_PIN_BAND = 25``). Both were given on make's command line in the worktree of run flow-25, at 4 threads, and are now the flow's settings. With 12 threads, the flow's pinned count, a rebuild will not repeat these figures exactly.

What ran
--------

``make grt`` from the floorplan on: placement 782 s, repair 2,291 s, tree 491 s, global routing 1,162 s; the SRAMs stand 0.8 um lower than in flow-25 (``u_above_1`` from y = 107.86 to 524.40 um).

=====================================  ===========================  ===========================
Figure                                 flow-25                      flow-26
=====================================  ===========================  ===========================
Repair stage, setup at the scaled      -0.302 ns (TNS -1.822 ns)    -0.232 ns (TNS -1.012 ns)
estimate
Tree stage, setup / hold               -1.666 / +0.126 ns           -0.020 ns (TNS -0.024 ns) /
                                                                    +0.121 ns
Global routing, setup / hold with its  -0.926 / -0.028 ns           +0.421 ns / -0.143 ns
parasitics
Overflowing gcell edges                6                            12 (met1 8, met3 4), all from
                                                                    x = 538.2 to 545.1 um
SRAM read-data nets detoured           38 (worst 524 um)            0
=====================================  ===========================  ===========================

For the first time setup is met at global routing. The hold misses there (-0.143 ns at ``spare_flop_174`` from ``scan_in[2]``, then shift paths in ``u_nbr`` and ``u_pred``) are for the repair on the routed database. ``scripts/check_floorplan.py`` passes on the placed database with the new settings, and ``signoff run --early`` on it passes placement, exceptions, constrained and sdc (the checks of ``make flow-check`` and ``make flow-early``, run in the worktree).

Where global routing still overflows
------------------------------------

Every overflowing edge lies in the column of cells from x = 538.2 to 545.1 um, which holds the east edge of the two source SRAMs (x = 540.04 um) and their port 1 address pins on met3, for example ``src_odd_p1_addr[1]``. That is the same fault on a vertical edge: the column holds 1.84 um of the macro and has no horizontal capacity. The 1 kbyte SRAM is 69.53 cells wide, so it cannot have both vertical edges on cell boundaries while it stands flush with the core's west edge. ``GRT_ALLOW_CONGESTION = 1`` passes the edges on to the detailed router, which cleared flow-23's three.

Detailed routing
----------------

``make drt`` started on this global routing at 14 threads; its first two iterations read 145,690 and 80,083 violations, and it was stopped there to free the machine for a check of the commit from a clean checkout. No later stage of this floorplan has run.

Open
----

- A full rebuild of this floorplan through routing, the repair on the routed database and sign-off.
- The overflow at the source SRAMs' east edges.
