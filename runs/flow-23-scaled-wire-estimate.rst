Run flow-23: signal wire estimate scaled to the routed wires
==========================================================

Question
--------

Sign-off of run flow-22 read 3,009 pins over the 0.75 ns slew limit at the slow corner and -1.231 ns of setup, on a netlist that the repair stage and the clock-tree stage had left with +0.096 ns and +0.005 ns and no slew miss on placement estimates. The repair stage on the routed database, which would mend them, did not converge (run flow-22). Why do the estimates before routing miss so much, and can the stages before routing repair it, so that the routed database needs no large repair?

Where the estimate falls short
------------------------------

Two sessions read flow-22's routed database (``build/flow/results/5_2_route.odb``) with the routing stage's OpenRCX SPEF (the platform's one rule set) at the slow corner, under ``constraints/imd_engine_func.sdc``, then estimated the same nets from placement as the repair stage does (``estimate_parasitics -placement``, the platform's met1 wire of 0.172 fF/um and 0.893 ohm/um). Neither session was committed; the figures are from their logs.

=====================================  ===============================================================
Sample                                 Wire capacitance, extraction over estimate
=====================================  ===============================================================
Every 97th signal net with two or      251 nets of 30 fF or more: median 1.18, 90th percentile 1.43;
more pins (2,498 nets)                 all 2,498 together 1.18; slew at pins over 0.2 ns: median 1.03
The 512 nets whose pins broke the      470 nets of 10 fF or more: median 1.67, 10th percentile 1.33,
slew limit with that extraction        90th percentile 2.88; slew: median 1.51, 90th percentile 2.60
(2,011 pins)
=====================================  ===============================================================

The nets that miss are the long ones with 11 to 28 loads (``buf_4`` to ``buf_16`` drivers in ``u_nbr``, ``u_src_odd``, ``u_xq``, ``u_pred`` and the SRAM write data), whose routes run longer than their Steiner trees and beside other wires. Against a limit of 0.75 ns less the 20% margin, their estimated slew of 0.35 to 0.63 ns passed the repair, and the routed wires took them to 0.75 to 1.6 ns. The same extraction reads 2,011 slew pins where sign-off read 3,009: the routing stage's SPEF uses the platform's single OpenRCX rule set, sign-off the kit's maximum-RC rules at the slow corner.

Changes
-------

- ``flow/wire_rc.tcl`` (new): the repair and clock-tree stages scale the signal wire capacitance of the placement estimate by ``EST_SIGNAL_CAP_SCALE`` = 1.6 (0.276 fF/um), between the sample's 90th percentile and the slew misses' median. The stage stops if the estimator does not hold the scaled value. Clock wires keep the platform's met3 estimate, on which the tree is built.
- ``SLEW_MARGIN`` 20 to 30: 0.525 ns at the scaled estimate leaves room for nets up to about 2.3 times the platform's estimate.
- ``HOLD_SLACK_MARGIN`` 0.05 to 0.15 ns: flow-22's fast-corner hold fell from +0.042 ns after the tree to -0.089 ns at global routing and -0.098 ns routed.
- The repair on the routed database has margins of its own (``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``, 10%), and extracts the slow corner with the kit's maximum-RC OpenRCX rules and the fast corner with its minimum-RC rules (``ROUTE_RCX_SLOW``, ``ROUTE_RCX_FAST``), as sign-off and the views do.
- ``GRT_ALLOW_CONGESTION`` 0 to 1: see global routing below.

What ran
--------

``make gds`` on flow-22's build folder from the repair stage on (placement unchanged), with ``ROUTE_REPAIR`` still 0.

Repair stage (3,002 s, against 1,070 s in flow-22):

- Before repair, the scaled estimate read -21.818 ns of setup (flow-22: -11.108 ns).
- ``repair_design`` found 35,274 slew and 1,628 capacitance violations, resized 34,970 cells and inserted 27,157 buffers on 18,745 nets (+11.9% area).
- ``repair_timing`` took setup from -5.055 ns to -1.037 ns (551 endpoints) and could not repair the rest (RSZ-0062).
- After legalization and the second ``repair_design``: -1.077 ns setup, -274.7 ns TNS at the scaled estimate, 351,023 instances, 2,733,394 um2 (flow-22: +0.096 ns, 335,640 instances, 2,417,667 um2).

Clock-tree stage (1,418 s, against 302 s):

- The tree as in flow-22: the latest register at 3.955 ns after three balance rounds.
- ``repair_design`` mended 191 slew and 62 capacitance violations (773 buffers).
- ``repair_timing`` setup on 875 endpoints, again with RSZ-0062; hold: 1,410 buffers on 1,477 endpoints, to +0.150 ns.
- Result: -0.771 ns setup, -220.5 ns TNS, hold +0.128 ns, 364,024 instances, 2,907,087 um2 (flow-22: +0.005 ns, +0.042 ns, 347,480 instances).

Global routing, first attempt: after 50 congestion iterations 3 gcell edges overflowed by one route each (met1 2, met2 1), each a gcell of no capacity at an SRAM's pin edge (``u_src_even/net33450`` and ``src_odd_p1_addr[1]`` at x 538 to 545 um, two ``u_src_odd/macro_dout1`` nets at x 310 um), and the stage stopped (GRT-0116) as configured. The stage now passes such a result on to the detailed router, which has the pins' own tracks there.

Global routing, second attempt (851 s): the same 3 overflowing edges, 270,313 nets routed, 20.42 m of wire. With the global routes' parasitics (the platform's layer values, unscaled): -1.009 ns setup and only -3.057 ns TNS (flow-22: -0.953 ns and -71.207 ns), and -0.222 ns hold at the fast corner (flow-22: -0.089 ns). The hold misses are the scan input ``scan_in[1]`` into ``spare_flop_0`` (-0.222 ns) and shift paths between neighbouring ``u_nbr`` registers whose estimated clock arrivals differ by up to 0.45 ns.
