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

Detailed routing (3,794 s at 14 threads, against 6,668 s in flow-22):

- The first routing converged to no violation in 34 min (peak 15.6 GB); the 3 overflowing edges of global routing left nothing behind.
- ``check_antennas`` then found 1,410 nets (flow-22: 1,937); the antenna round inserted 3,803 diodes (flow-22: 6,166) and routed again to no violation in 17 min, after which 102 nets still broke the rule (flow-22: 225 by sign-off's count, 340 report entries by the flow's).
- The routing stage's marker reports are both empty: the 4 blockage overlaps of flow-22 are not there.

Repair stage on the routed database, off (362 s, extraction at the kit's maximum and minimum RC): -2.419 ns setup but only -8.511 ns TNS, hold -0.177 ns at the fast corner, 367,827 instances, 2,916,604 um2. The four worst setup paths (-2.419 to -1.830 ns) are reads of ``u_above_1``'s SRAM port 1 into ``u_above_1/p1_rdata``: the SRAM output drives 0.559 pF of wire to its one register (6.892 ns with the SRAM derate, 0.675 ns of wire), so that register stands far from the macro pin; the next path is ``u_seq/si_valid`` to ``u_nbr/above_view`` at -0.085 ns. The hold misses are the scan inputs ``scan_in[1]`` and ``scan_in[2]`` into their chains' first spare flops (-0.177 and -0.134 ns) and shift paths in ``u_nbr`` and ``u_pred``.

Fill (122 s) and the GDS (36 s) followed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the final GDS, with nothing to rebuild (commit 4ad163b): 1 h 16 min 31 s in all, ``signoff run`` 4,052 s, a peak of 34.2 GB in one process (``/usr/bin/time -v``). The verdict is SIGNOFF FAIL with 24 groups passed.

.. code-block:: text

    OPEN  antenna      0 of 1 items passed
            fail nets: 102 nets break an antenna rule: u_above_1/macro_dout1[13] on met4 at
            u_above_1/p1_rdata[13]$_DFFE_PP_/D (ratio 460.93, at most 400.00), ...
    OPEN  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 357 pins over; worst u_nbr/_20414_/A2 2.393 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 17 pins over; worst u_above_1/u_macro/dout1[13]
            558.6 fF (at most 27.56)
    OPEN  slack        36 of 45 items passed
            fail setup/func/ss_100C_1v60: -2.6746 ns (at least 0), u_above_1/u_macro/dout1[13] to
            u_above_1/p1_rdata[13]$_DFFE_PP_/D; 16 of 73285 endpoints miss, by 11.29 ns in all
            fail hold/func/tt_025C_1v80: -0.23721 ns (at least 0), scan_in[1] to
            spare_flop_0_sdfrtp_1/SCD; 42 of 73279 endpoints miss, by 3.25 ns in all
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row imd_engine:routing: remove the row
    OPEN  clocks       14 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.97103 ns (at most 0.5), spare_flop_0_sdfrtp_1/CLK
            at 4.545, mean 3.574; 4 of 614 port registers over
    SIGNOFF FAIL imd_engine (not signed off): 24 passed; failed: routing; open: antenna, slack,
          clocks, electrical

=====================================  ===================================  =====================
Figure                                 flow-22 (b141a51)                    flow-23 (4ad163b)
=====================================  ===================================  =====================
Setup at ss                            -1.231 ns, 356 endpoints, -140.4 ns  -2.675 ns, 16
                                                                            endpoints, -11.29 ns
Hold                                   -0.077 ns at ff (34), -0.051 ns at   -0.237 ns at tt (42),
                                       tt (7)                               -0.147 ns at ff (68),
                                                                            -0.199 ns at ss (6)
Slew pins over 0.75 ns (ss / tt / ff)  3,009 / 129 / 70                     357 / 111 / 66
Capacitance pins                       2                                    17 (SRAM outputs)
Antenna nets                           225                                  102
Routing (drawn metal against the       4 met2 overlaps with a blockage      none
router's rules)
Port register from the mean arrival    0.529 ns (1 register)                0.971 ns (4 registers)
Cell area (sign-off)                   2,486,060 um2                        2,811,830 um2
Power                                  305.3 mW                             308.8 mW
=====================================  ===================================  =====================

The routing group failed only on its pending row, which is removed: no router rule is broken. Drc and lvs pass again; lock, design, bench, size, coverage, structure, equiv, mutants, gatesim, crossings, rtl, power, placement, grid, macros, ir, parasitics, corners, exceptions, constrained, sdc and goals pass.

What is left is local:

- Setup: only the 16 reads of port 1 of ``u_above_1``'s SRAM miss. The same SRAM outputs are the 17 capacitance misses (up to 558.6 fF against 27.56 fF), and ``macro_dout1[13]`` is the worst antenna net: the registers that capture them stand far from the macro's pins, or their wires run far around. Which, and why the repair before routing did not buffer them, was not traced.
- Hold: the scan input ``scan_in[1]`` into ``spare_flop_0``, whose clock arrives late (the same register is the port-skew miss, at 4.545 ns against a mean of 3.574 ns), and shift paths whose clock arrivals differ after routing. The larger hold margin at the tree stage did not reach them, since the routed clock arrivals differ from the estimate's.
- Slew: 357 pins, against 3,009.

The project's checks on the final database, with sign-off's slow-corner SPEF:

.. code-block:: text

    signoff: scan-sim passed: SCAN SHIFT PASS: 9 chains, lengths 3676 3676 3676 3677 3676 3676 3676 3677 113, compile 162 s, run 0.1 s
    signoff: reset-sim passed: RESET SIM PASS: no unknown control output at 679 sample points, compile 11 s, run 11 s
    signoff: check-utilization passed: check_utilization_outline: PASS die 3770.07 x 2513.38 um and core match the floorplan, 9 SRAMs inside the core, nothing outside the die; cell utilization 47.6% (no target), core utilization 59.5% (sized at 45%)
    signoff: check-spares passed: check_spares: PASS area 3.55%, farthest cell 57.1 um from a gate and 107.8 um from a flop, 1583 groups, 464 flops, clk chains 3676 to 3677
    signoff: check-clock-tree FAILED: check_clock_tree: FAIL clk insertion delay 4.772 ns over 3.5 ns; clk skew 1.359 ns over 0.6 ns; clk path skew 1.579 ns over 0.6 ns
    signoff: check-idle-power passed: check_idle_power: PASS idle 32.587 mW is 12.0% of full load 271.077 mW (limit 15%), 98.4% of registers annotated

The clock tree's latest sink is now ``spare_flop_0`` (4.545 ns without derates), and its earliest ``u_src_even/u_macro/clk1`` at 3.186 ns; flow-22 read 4.699, 0.826 and 1.133 ns. The spare cells' share fell from 4.01% to 3.55% with the added buffers, and still passes.

``flow/layout_image.py`` drew the final GDS; the picture is ``runs/imd_engine_routed.png``.

Findings
--------

- A wire estimate scaled to the routed wires lets the stages before routing repair what routing would break: slew misses fell from 3,009 to 357 pins and setup misses from 356 to 16 endpoints, for 13% more cell area and 28% more run time before routing. Detailed routing took 43% less time, with fewer antenna violations and no overlap left.
- The hold margin at the tree stage does not cover hold misses that come from the routed clock arrivals.

Open
----

- The 16 SRAM read paths of ``u_above_1`` and their 17 capacitance misses; the 357 slew pins; the hold misses on ``spare_flop_0`` and the shift paths; 102 antenna nets; ``spare_flop_0``'s clock arrival. These are few enough for the repair on the routed database (``ROUTE_REPAIR = 1``, with its own margins and the kit's corner rules), which was not run.
- The clock tree's insertion delay and skew.
