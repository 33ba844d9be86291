Run flow-38: the last repair round (route_eco) on flow-37's base
================================================================

Question
--------

Flow-37's base misses setup by 0.671 ns on 4 endpoints in ``u_nbr`` and hold by up to 0.307 ns on ``u_above_1``'s ``din0[14]``, with the last repair round (``route_eco``) off. The repair stage's own setup repair could not buffer on this base (RSZ-0074). In a session of its own, does the round mend those misses, and does its routing converge?

What ran
--------

Each trial ran ``make -f flow/flow.mk route-eco`` with ``ROUTE_ECO=1 ROUTE_ECO_ANTENNA_ROUNDS=0`` on the command line, in a build folder of its own (``/var/cache/ocotillo-imd/trial-reco``) that held hard links to flow-37's databases and copies of its stage sums, beside the respin's sign-off (run eco-10). The first try ran ``route_repair`` again at once, since the sums of the repair stages held the path of the command that started make (fixed in commit e4cdfe1); it was stopped, and the sums were rewritten for the new text with their inputs unchanged.

- Trial 1, at commit e4cdfe1 with ``ROUTE_ECO_SETUP_SKIP`` empty (every move allowed), 8 threads: ``repair_design``, then setup and hold repair.
- Trial 2, at the settings of commit 15570e7 (no ``repair_design``; the setup repair resizes and swaps pins only), at the pinned 12 threads and 14 in the router. Its stage sum equals the one that the main build writes at that commit, so its database was copied into ``build/flow/results`` and ``make -f flow/flow.mk gds`` then ran ``final`` (225 s) and ``gds`` (61 s) there.

Results
-------

=====================================  ==================================  ==================================
Item                                   Trial 1                             Trial 2
=====================================  ==================================  ==================================
Extraction before the round            setup -0.671 ns (9 endpoints        as trial 1
                                       under the 0.05 ns margin), hold
                                       -0.296 ns at ``din0[14]``
``repair_design``                      224 slew misses; 4 cells resized,   not run
                                       1 buffer inserted
Setup repair (estimate)                12 resized, 3 pin swaps, 1 clone:   12 resized, 3 pin swaps:
                                       +0.033 ns                           +0.033 ns
Hold repair (estimate, margin          16 endpoints; +0.120 ns             16 endpoints, 10
0.12 ns)                                                                   ``dlygate4sd3_1`` cells (the
                                                                           repair's message says 4);
                                                                           +0.120 ns
Cells added, resized or moved          18 and 12                           10 and 8
Nets routed again                      60 on those cells, 2 repinned, 18   37 on those cells, 1 repinned,
                                       on the reroute cells                18 on the reroute cells
Detailed routing                       736 violations after the first      566, 46, 38, ... 9, then 0 (11.5
                                       pass, then 50, 5, 5, 0 (15 min)     min)
Antenna nets after routing             167                                 166
After the stage (its extraction)       setup -4.414 ns (TNS -37.544 ns),   setup -0.437 ns on one endpoint
                                       hold +0.120 ns at fast              (TNS -0.437 ns), hold +0.111 ns
                                                                           at fast
Instances, cell area                   374,177; 2,992,706 um2              374,169; 2,992,616 um2
Time, peak memory                      62 min; 19.5 GB                     52 min; 22.8 GB
=====================================  ==================================  ==================================

In trial 1 every path that misses runs through ``u_nbr/u_prep/load_slew38673``, the ``clkbuf_1`` that ``repair_design`` inserted: once routed, it drives 0.304 pF with a 5.542 ns slew and a 4.232 ns delay, behind the clone ``clone38361``. The repairs read the routed nets from the extraction, but a net that they make has no parasitics until it is routed (EST-0027, wire load models), so they judged that buffer and the clone's net as free. Trial 2 therefore leaves out every move that makes a net (``ROUTE_ECO_DESIGN = 0``, ``ROUTE_ECO_SETUP_SKIP = -skip_buffering -skip_buffer_removal -skip_gate_cloning``); the 10 hold delay cells make short nets beside their loads.

The one endpoint that trial 2 leaves is the one that flow-37 missed worst, ``u_iqr/rc_valid`` to ``u_nbr/u_edge8/edge8_samples[20]``: its path holds ``u_nbr/u_edge8/wire13143`` (a ``clkbuf_16`` driving 0.724 pF, the detoured ``net12994`` of run flow-37) and a chain of seven ``wire`` repeaters (``wire9796`` to ``wire9802``, about 1.7 ns). Resizing took the estimate to +0.033 ns; the extraction after routing reads -0.437 ns.

Checks on the final database
----------------------------

On the final database of trial 2 (the base at commit 15570e7):

- ``signoff run signoff/imd_engine.toml --only slack,electrical,antenna,clocks --out build/signoff/flow38`` (SIGNOFF PARTIAL, as ``--only`` gives, with the four groups open; 1 h 32 min and 6.6 GB, its timing runs one at a time, beside the respin's layout):

  ==========  ================================================================================
  Group       Result
  ==========  ================================================================================
  slack       44 of 45 items pass: setup -0.437 ns at the slow corner in func, on 1 of 74,932
              endpoints (above); hold passes at every corner in both modes, least +0.008 ns at
              typical (flow-37: -0.307 ns) and +0.108 ns at fast
  electrical  13 of 19 items pass: slew over 0.75 ns on 566 pins at slow (flow-37: 570), 272 at
              typical (276) and 163 at fast (167), in both modes, worst ``u_nbr/_17812_/A`` at
              3.718 ns; no capacitance or fanout miss
  antenna     166 nets, as on flow-37
  clocks      11 of 16 items pass: ``spare_flop_46`` 1.960 ns after the port registers'
              mean at slow in func (1.196 ns at typical, 0.721 ns at fast), and 85 of 31,001
              over 1.2 ns in shift at slow (28 at typical), as on flow-37
  ==========  ================================================================================

- ``make check-spares``: PASS, 6.08%, farthest cell 39.6 um from a spare gate and 52.0 um from a spare flop, as on flow-37.
- ``make check-utilization``: PASS, 49.9% cell and 60.4% core utilization.
- ``make scan-sim``: PASS, 9 chains, 4,132 shift cycles at 40 ns. ``make reset-sim``: PASS (it reads the synthesized netlist, which did not change).
- ``make check-idle-power`` and ``make check-clock-tree`` with that run's slow-corner SPEF: idle 35.581 mW of 282.806 mW, 12.6%, PASS; clock tree FAIL with clk 5.875 ns insertion, 2.440 ns skew and 2.802 ns path skew, as on flow-37 (pclk 1.238 ns and 0.021 ns).

Conclusions
-----------

- The round is now on (commit 15570e7): it resizes, swaps pins and adds hold delay cells, and routes the changed nets, with no antenna round.
- It mends hold (sign-off's slack group passes every hold item) and takes setup from -0.671 ns on 4 endpoints to -0.437 ns on one; slew pins fall from 570 to 566 at the slow corner. The rest is in the detoured routes of the neighbor manager, which resizing cannot mend.

Not run
-------

The whole sign-off of this base (``make signoff SIGNOFF_FLAGS=--record``: lock, design, bench and the other groups, LVS and DRC among them) and the respin's sign-off on it (laid out in run eco-11) did not fit the session.
