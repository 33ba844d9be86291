Run flow-27: rebuild with the SRAM edges on the global-routing cells
=====================================================================

Question
--------

Run flow-26 put every SRAM top edge on a multiple of the 6.9 um global-routing cell and left 12 overflowing edges, all in the column of cells that held the source SRAMs' east edge (x = 540.04 um) and their port 1 address pins. Does a floorplan that puts that edge on a cell boundary too route globally without overflow, and does the whole flow, rebuilt from an empty build folder at the pinned thread counts, keep flow-26's timing through detailed routing and the repair on the routed database?

Changes
-------

- ``flow/floorplan.tcl``: the core's west edge is the first site beyond the 60 um edge channel at which the source SRAMs, flush with it, end on a multiple of ``FLOOR_MACRO_PITCH``: 65.32 um (was 60.26 um), so their east edge stands at 545.10 um. The die is unchanged; the core loses 12,084 um2 (0.14%).
- ``flow/macros.tcl``: the first channel between SRAM columns is 62.1 um, nine cells (was 60.26 um), so that the above-row SRAMs' west edge stays on a cell edge (607.20 um; 600.30 um in flow-26) and the third column keeps its place against the cells (1,410.36 um; 1,403.46 um in flow-26).
- ``flow/route_repair.tcl``: after the antenna rounds, a second round extracts the routed database again, repairs slew, capacitance and hold with the stage's margins, routes the changed nets and gives their antennas one round of diodes (flow-24's antenna rounds had moved clock arrivals and left hold at -0.137 ns). The stage writes the electrical misses that it sees before the second round and at its end.

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder (the machine had been replaced), at commit 4cf00f5 and then with the repair-stage fixes below. Stage times at the pinned thread counts (12, and 14 in the detailed router):

=====================================  ==========  =============================================
Stage                                  Time        Result
=====================================  ==========  =============================================
Synthesis                              196 s
Floorplan to power grid                41 s        ``make flow-check`` (``check_floorplan.py``)
                                                   passes; ``signoff run --early`` on the placed
                                                   database passes lock, placement, exceptions,
                                                   constrained and sdc
Placement                              846 s       chains 3,677 or 3,678 flops; chain ends 334 to
                                                   438 um from their ``scan_out`` pins
Repair                                 3,049 s     setup -0.577 ns (TNS -56.482 ns) at the scaled
                                                   wire estimate (flow-26 at 4 threads: -0.232 ns)
Clock tree                             1,310 s     setup -0.037 ns (TNS -0.209 ns), hold +0.131 ns
Global routing                         555 s       no overflowing edge on met1 to met4 (flow-26:
                                                   12); setup +0.443 ns, hold -0.097 ns
Detailed routing                       5,215 s     0 violations after the first routing; 1,403
                                                   antenna nets, 111 after its antenna round, then
                                                   0 violations again
=====================================  ==========  =============================================

With the kit's maximum-RC extraction of the routed database, the repair stage read setup +0.423 ns (TNS 0) and hold +0.053 ns at the fast corner before it repaired anything (flow-24 on flow-23's routing: -2.419 ns and -0.177 ns). No SRAM read path is negative any more.

The repair on the routed database
---------------------------------

Its first attempt found 78 slew misses (46 cells resized), no setup miss, and 104 hold endpoints (27 buffers), and routed the 293 nets on the 101 new and 46 changed cells. The router then stopped with DRT-1231: ``Pin u_seq/ps_tag\[3\]$_DFF_PN0_/RESET_B does not have access point``. That flop did not move and none of its neighbours changed (read from the databases before and after); its reset net ``u_seq/net1298`` was among the touched nets.

A second attempt destroyed the wires of every signal net of that flop (six, its clock leaf net included) and ran the router again in the same session. It routed, but ended with 843 violations (787 shorts, 54 spacing) that did not change over 64 iterations, spread over the die, and diode insertion then stopped with GRT-0183 (heap underflow on ``u_above_1/net29673``) right after its global routing had taken the spacing rule off the trunk net ``clknet_trunk_clk_0_0_3_0``. So a second router call in a session whose first one failed is not usable. The stage now stops on DRT-1231 and names the cell; ``ROUTE_REPAIR_REROUTE_CELLS`` lists such cells, whose nets each round routes again from the start, and the spacing rules are off while diodes are inserted, as the tree stage does for global routing.

The third attempt (commit 6452cbd, with ``u_seq/ps_tag[3]`` listed) routed the same 293 nets and the flop's 6 to no violation (1,618, 204, 157, 22, 0 over its iterations). ``check_antennas`` then counted 118 nets, and the first antenna round inserted 790 diodes. Its routing went from 23,923 violations to 0 over 22 iterations in about 50 minutes (flow-24's first round took its 809 diodes in less), and ``check_antennas`` then counted 37 nets, as in flow-24. The second antenna round inserted 219 diodes, routed from 3,395 violations to 0 in 13 iterations, and left 19 antenna nets (flow-24: 15).

The second round (commit f472a35) then extracted the routed database again: setup +0.441 ns (TNS 0), hold +0.109 ns at the fast corner, and 29 slew misses over 0.75 ns (worst 1.16 ns at ``u_nbr/_23147_/A2``), with no capacitance or fanout miss. Its ``repair_design`` stopped at once with RSZ-0074: ``Failed to build tree from global routes for pin 'u_seq/rebuffer34565/X' and net 'u_seq/net34564' ... found route to 1 pins, expected 2``, a net that the first round had buffered, whose global route the incremental session no longer held. The round is therefore behind ``ROUTE_REPAIR_SECOND_ROUND``, 0 by default, so that the stage ends as in flow-24 after its antenna rounds. No final database, GDS or sign-off of this floorplan exists yet.

What it showed
--------------

- The source SRAMs' east edge on a cell boundary removed the last overflow: global routing has no overflowing edge on met1 to met4 (the target), with ``GRT_ALLOW_CONGESTION`` still at 1. Setting it to 0 reruns the flow from global routing, so it was left for the next rebuild.
- The floorplan keeps flow-26's timing gain at the pinned thread counts: setup is met at global routing (+0.443 ns) and with the routed database's extraction (+0.423 ns). The repair on the routed database found no setup miss; flow-24's seven SRAM read endpoints (-2.554 ns at sign-off) came from detours that this floorplan does not make.
- The placement-stage repair at 12 threads ended at -0.577 ns, worse than flow-26's -0.232 ns at 4 threads; the tree stage recovered it.
- Stage times at the pinned threads rose: the detailed router took 87 minutes (flow-23: 63), and the repair stage's antenna rounds are its longest part. ``make signoff`` from an empty build folder now needs more than 6 h 30 min.

Open
----

- The sign-off of this floorplan: the repair stage reruns from the routed database (about 1 h 40 min with its two antenna rounds), then the final GDS and ``make signoff``.
- The second round (RSZ-0074) and the 29 slew misses that the antenna rounds leave.
- ``GRT_ALLOW_CONGESTION = 0``.
- The time of the antenna rounds in the repair stage: 790 diodes for 118 nets, and an hour of routing.
