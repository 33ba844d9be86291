Run flow-11: two placement trials against the neighbor manager's congestion
===========================================================================

Both trials placed the scan database of run flow-10 (``2_5_pdn.odb``, flow at 3178ea1, RTL 5cd056d) again in a scratch build folder with ``make -f flow/flow.mk``, on four threads, and routed the placed database globally for two overflow iterations with the flow's layer adjustments (met1 0.45, met2 0.35, met3 0.1, met4 0.1), as in flow-09. The same global routing of flow-10's own placed database is the baseline. It gave exactly the figures of flow-09's trial (51,649), whose placement flow-10 repeats.

Why
---

Three quarters of flow-10's congestion report names nets of ``u_nbr``: 80,699 entries in the module itself, 34,184 in ``u_recon_edge``, 31,184 in ``u_search_edge``, 7,669 in ``u_edge8`` and 5,000 in ``u_prep``, against 6,729 for ``u_cost`` and 5,631 for ``u_pred/u_search_lanes``. The neighbor manager holds about 44,000 of the 220,000 cells. The placer's routability mode stopped short of its own target in flow-09 and flow-10:

.. code-block:: text

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.2014
    [INFO GPL-1012] Total routability artificial inflation: 312441.21 (+14.62%)

Its inflation of congested cells is paid for with filler area. At a target density of 0.40, with the cells taking 35.5% of the free area, only 271,019 um2 of fillers exist, and the routability iterations removed most of them (31,688 fillers down to 11,444 after the first). Two ways to give the neighbor manager more room were tried.

Trial 1: padding the neighbor manager's cells
---------------------------------------------

``set_placement_padding -instances [get_cells u_nbr/*] -left 2 -right 2`` (39,251 cells) was set ahead of ``global_placement``. The global placer did not take it: the movable area (2,137,678 um2), the routability iterations and the inflation (+14.62%) were the same as in flow-10, to the digit. In this build of OpenROAD only the detailed placer reads per-instance padding. The trial was stopped during the routability iterations and nothing of it is kept.

Trial 2: a target density of 0.55
---------------------------------

With ``PLACE_DENSITY = 0.55`` the fillers leave more room for inflation:

.. code-block:: text

    [INFO GPL-1005] Routability final weighted congestion: 1.3235
    [INFO GPL-1012] Total routability artificial inflation: 402278.66 (+18.82%)

=========================================  ==================================  ==================================
Figure (placed, two routing iterations)    flow-10 placement (density 0.40)    Trial 2 (density 0.55)
=========================================  ==================================  ==================================
Overflow, met1 / met2 / met3 / met4        17,730 / 10,380 / 16,043 / 7,496    26,886 / 20,132 / 23,213 / 8,034
Total overflow                             51,649                              78,265
Largest overflow of a gcell edge, H / V    13 / 12                             20 / 15
Routing demand (usage)                     58.74%                              53.11%
Wire length (m)                            21.82                               20.37
Placement time (s, four threads)           1,398 at eight threads              1,277
=========================================  ==================================  ==================================

The wires became 7% shorter and the demand fell, but the overflow rose by half: packed tighter, the neighbor manager's multiplexers need more tracks per gcell than any spread of the rest can give back.

Result
------

The flow keeps ``PLACE_DENSITY = 0.40`` with routability weights. Neither the target density nor padding in the global placer relieves the neighbor manager, whose edge selection reads four views of every neighbour array for each of the 13 output samples, in the search and the reconstruction copy, and again in ``u_edge8`` and ``u_prep``. Reducing that wiring is an RTL change, for which these figures and flow-10's are the reason.
