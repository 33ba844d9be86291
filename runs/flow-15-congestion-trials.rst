Run flow-15: placement and global-routing trials on the neighbor manager's overflow
==================================================================================

Run flow-14 left 7,130 overflowing gcell edges, all in one region: the spine above ``u_above_1`` and the channel west of it, where the neighbor manager's selectors sit (``u_nbr`` and its ``u_search_edge``, ``u_edge8`` and ``u_prep``). The global placer spreads every cell to the same density there as elsewhere (about 0.43, since the cells and the routability inflation fill the free rows at that density), but the neighbor manager's nets need more tracks per cell than the rest of the design. These trials looked for a flow setting that gives that region more room. Each ran in a scratch checkout and build folder copied from flow-14 (commit a1e59ad, flow-14's synthesis, floorplan and power grid), and none went past the stage named below.

Trials
------

Trial A, padding of the neighbor manager's cells: ``set_placement_padding -instances`` of one site on each side for the 33,962 cells under ``u_nbr``, set before global placement and each legalization, at 12 threads. The global placer ignored it. Its log is identical to flow-14's up to legalization (``Original area (um^2): 2184326.96``, ``Total routability artificial inflation: 258235.57 (+11.82%)`` in both), and only legalization moved cells (total displacement 391,076 um against 381,373 um). The run was stopped after placement. Padding reaches the global placer only as ``global_placement -pad_left -pad_right``, which pads every cell.

Trial B, routability from the global router: ``global_placement -routability_driven -routability_use_grt`` in place of the default estimate, at 5 threads.

Trial C, as trial B with the global-routing layers and adjustments of the routing stage set before placement, at 5 threads.

Each placed database was routed globally by a scratch script with the routing stage's layers, adjustments, macro extension and ten congestion iterations (no clock tree, no repair buffers, no constraints), and so was flow-14's placed database.

Results
-------

===============================================  ==============  ==============  ==============
Figure                                           flow-14         Trial B         Trial C
===============================================  ==============  ==============  ==============
Routability inflation (GPL-1012)                 +11.82%         +17.37%         +21.29%
Final placement area (GPL-1014)                  +14.32%         +23.17%         +108.69%
Worst slack after placement, ideal clocks (ns)   -12.184         -12.847         -12.343
Overflow of the placed database (edges)          2,131           2,345           5,391
met1 / met2 / met3 / met4                        735 / 242 /     830 / 284 /     1,720 / 1,029 /
                                                 1,079 / 75      1,130 / 101     2,202 / 440
===============================================  ==============  ==============  ==============

Neither estimate helped. Trial C inflated the cells of every congested tile so far that the placement area doubled, as the flow's notes warned for adjustments read by the placer. Trial B spread more but overflowed about as much as flow-14; with the thread count changed, the difference is within what the placer's result varies by. The placed database overflows by 2,131 edges against 7,130 after the tree and repair stages, so about 5,000 edges come from the 22,000 buffers and clock cells that repair and the tree add, mostly in the same region.

Trial D, more router iterations: the same scratch script on flow-14's tree database (``4_cts.odb``), with 10 and with 50 congestion iterations, at 5 threads. The script reads no constraints, so it routes the 5,497 clock nets as signals; with 10 iterations it gives 6,963 edges where the flow's stage gave 7,130.

===============================  ===================  ===================
Figure                           10 iterations        50 iterations
===============================  ===================  ===================
Overflow (edges)                 6,963                6,699
met1 / met2 / met3 / met4        2,312 / 920 /        1,824 / 1,721 /
                                 3,103 / 628          2,365 / 789
Usage                            57.67%               60.91%
Router time                      3 min 39 s           53 min 6 s
===============================  ===================  ===================

Forty more iterations took 4% off the overflow, moved some of it from met1 and met3 to met2, and cost 49 minutes, so the stage keeps ten.

Result
------

No placement setting was taken into the flow. The overflow is a property of the neighbor manager's wiring: its three selectors each read every view of the neighbour arrays, as run flow-14's congestion report shows. Reducing that wiring is an RTL change, as runs rtl-09 and rtl-11 did for the reconstruction edge.
