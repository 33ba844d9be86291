Run flow-09: routability-driven placement
=========================================

This trial placed the synthesis of 5cd056d again at a target density of 0.40 with ``global_placement -routability_driven`` (``GPL_ROUTABILITY_DRIVEN = 1``), in a scratch folder on six threads, and routed the placed database globally for two overflow iterations with the adjustments of flow-08. The same global routing of flow-08's placed database, before repair and the clock tree, is the baseline.

.. code-block:: text

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.2014
    [INFO GPL-1012] Total routability artificial inflation: 312441.21 (+14.62%)

=======================================  =================================  ================================
Figure (placed, two routing iterations)  flow-08                            flow-09
=======================================  =================================  ================================
Placer                                   density 0.40                       density 0.40, routability
Overflow, met1 / met2 / met3 / met4      32,299 / 29,390 / 23,158 / 10,012  17,730 / 10,380 / 16,043 / 7,496
Total overflow                           94,859                             51,649
Largest overflow of a gcell edge, H / V  25 / 20                            13 / 12
Routing demand (usage)                   52.33%                             58.74%
Worst setup slack, ideal clocks (ns)     -11.271                            -11.681
=======================================  =================================  ================================

The placer inflated the cells in the congested regions by 14.6% of the cell area and spread the neighbor manager over a wider part of the west half. In 500 um bins, the worst one (x 500 to 1,000 um, y 500 to 1,000 um) fell from 17,869 to 5,118. The overflow halved, but the placer did not reach its own congestion target, and 51,649 overflowing edges remain before the router's own iterations. The flow now places with routability weights. Whether the router's iterations clear the rest, and what repair and the clock tree add, is still to be run.
