Run flow-39: the whole sign-off of the base after route_eco, and where global routing overflows
================================================================================================

Question
--------

Run flow-38 laid the base out to the end with the last repair round (``route_eco``) and ran only four groups of the sign-off on it. What does the whole sign-off say of that base? And is the global-routing overflow in the neighbor manager's area (92 units, run flow-36), which the base's remaining misses come from, caused by the power grid's met4 straps that cross it?

What ran
--------

At commit a3bf76c, in the build folder of runs flow-35 to flow-38:

- ``make signoff SIGNOFF_FLAGS=--record``, from 23:10 to 03:28 (4 h 18 min). Make found every stage sum equal and ran no stage; ``signoff run`` took 3 h 54 min (its drc alone 14,033 s, beside the respin's sign-off, run eco-12), and the project's checks followed. Peak resident memory 24.1 GB. The make target ends with status 2, as it must while a sign-off group is open or a project check fails.
- Two global-routing probes on the tree database (``build/flow/results/4_cts.odb`` of run flow-36), by ``make -f flow/probes/probe.mk FLOW_INNER=1 strap-grt PROBE_CUT=1`` and ``PROBE_CUT=0`` (``flow/probes/strap_grt.tcl``, committed with this record), at 4 threads, beside the two sign-offs: each reads the database and the constraints as the grt stage does and runs ``global_route`` at the stage's settings (layer adjustments, 50 congestion iterations, congestion allowed); with ``PROBE_CUT = 1`` it first removes the VDD channel strap at 570.32 um, with its 864 vias down to met1, between y = 520 and 1,990 um. The rows there run through the channel from the core's west edge, and the straps at 440.32 and 740.32 um feed them; the strap stays where the rows end at the SRAMs. The probes wrote no database (44 and 43 min, 4.9 and 5.2 GB). The make file ``flow/probes/probe.mk`` that ran them was not committed with this record. The one in the tree now was written later, to the same command line, and was not run on this database.

Sign-off
--------

SIGNOFF OPEN (not signed off): 25 groups pass; antenna, slack, clocks and electrical are open (their pending rows); frozen, rebuilt, levels and faults are not applicable; the record group wrote 20 figures to ``runs/signoff.csv``.

==============  ===========================================================================
Group           Result
==============  ===========================================================================
lock, design,   PASS (bench 16 of 16, coverage 3 of 3, mutants 2 of 2, equiv 6 of 6,
bench, size,    gatesim 24 of 24, rtl 7 of 7 with 213 of 88,245 compare points resting
coverage,       on 20,000 random cycles)
structure,
equiv, mutants,
gatesim, rtl
antenna         open: 166 nets over the antenna ratio, worst ``scan_in[0]`` on met3 at
                ``hold38363/A`` (1008.06 against 400), as in flow-37 and flow-38
electrical      open, 13 of 19: slew over 0.75 ns on 566 pins at the slow corner (worst
                ``u_nbr/_17812_/A`` 3.718 ns), 272 at typical, 163 at fast, in both
                modes; no capacitance or fanout miss
slack           open, 44 of 45: setup -0.437 ns in func at the slow corner (1 of 74,932
                endpoints, ``u_iqr/rc_valid`` to ``u_nbr/u_edge8/edge8_samples[20]``);
                hold passes at every corner in both modes (least +0.008 ns at typical)
clocks          open, 11 of 16: port_skew in func: ``spare_flop_46`` 1.960 ns after the
                mean at the slow corner (3 of 615 over 0.5 ns), 1.196 ns at typical,
                0.721 ns at fast; in shift 85 of 31,001 over 1.2 ns (2.106 ns at slow)
                and 28 at typical (1.266 ns)
lvs             PASS, 11 of 11
drc             PASS, 3 of 3 (14,033 s)
placement,      PASS
parasitics,
corners,
crossings,
grid,
exceptions,
constrained,
sdc, power,
macros, ir,
routing, goals
==============  ===========================================================================

Each open figure equals the one that ``signoff run --only`` read on the same layout in run flow-38.

Project checks
--------------

Run by ``make signoff`` after ``signoff run``, on the final database with sign-off's slow-corner SPEF, in about 20 minutes:

- ``scan-sim``: PASS, 9 chains (3,875 to 3,876 and 119 flops).
- ``reset-sim``: PASS, no unknown control output at 679 samples.
- ``check-utilization``: PASS, die and core as the floorplan, 9 SRAMs inside the core; cell utilization 49.9%, core 60.4%.
- ``check-spares``: PASS, 6.08% of the cell area, farthest cell 39.6 um from a spare gate and 52.0 um from a spare flop, 2,061 groups and flops.
- ``check-clock-tree``: FAIL, clk insertion 5.875 ns, skew 2.440 ns, path skew 2.802 ns (pending row).
- ``check-idle-power``: PASS, 35.581 mW idle is 12.6% of 282.806 mW.

Each figure equals the one of run flow-38.

Global-routing probes
---------------------

The overflow of run flow-36 lies in a few gcell columns. Summed from its congestion report, 74 of the 92 units are in the four columns that hold a met4 strap in the neighbor manager's area: 36 at x = 565.8 um (the channel strap at 570.32 um), 14 at 586.5 um (the strap at 590.32 um, 20 um east of it), and 12 each at 434.7 and 738.3 um (the straps at 440.32 and 740.32 um); 17 more lie between 593.4 and 621.0 um, next to the strap at 590.32 um.

==================================  ==================  ==================
Item                                ``PROBE_CUT = 0``   ``PROBE_CUT = 1``
==================================  ==================  ==================
Overflow (met1, met2, met3, met4)   92 (28, 5, 58, 1)   60 (18, 1, 40, 1)
At x = 565.8 / 586.5 um             36 / 14             25 / 9
At x = 434.7 / 738.3 um             12 / 12             6 / 5
Routing resources met1 to met3      1,174,393;          the same
                                    1,444,191;
                                    1,347,184
Routing resources met4              947,118             947,544
==================================  ==================  ==================

With the grid as built, the probe's congestion report is byte for byte the one of the grt stage in flow-36, so the probe repeats the stage. Without the middle of the channel strap, overflow falls by a third, but 25 units stay in the strap's own column with the same capacities, and the router's resources on met1 to met3 do not change at all: it does not count the strap's via stacks against those layers. So the strap and its vias are part of the cause, not all of it; the rest is the neighbor manager's demand across those columns, which the probes do not divide further. On the same tree database, the cells, signal pins and cell area in each 6.9 um gcell column from x = 400 to 800 um, over y = 550 to 900 um, show no peak at the overflow columns (565.8 um: 95 cells, 293 pins, 1,210 um2 of cells, against 85 to 182 cells, 227 to 392 pins and 830 to 1,608 um2 in the others; counted by an OpenROAD script that was not committed), as flow-36 found for cells and spare area. The demand that overflows is wiring that crosses those columns, not pins inside them. A grid with the channel strap only where the rows end at the SRAMs is one change that a new layout from placement can take; by itself it would not remove the overflow.

Conclusions
-----------

- The base at this commit has had its whole sign-off: SIGNOFF OPEN, with 25 groups passed (LVS and DRC among them) and the four open groups that run flow-38 read.
- The global-routing overflow is not the grid alone. Removing the channel strap from the neighbor manager's area takes it from 92 to 60 units.

Not run
-------

A new layout from placement (with the channel strap limited to the SRAM rows, or with lower placement density across the strap columns) did not fit the session: it takes about 6 h 40 min through detailed routing.
