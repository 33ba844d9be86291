run,netlist,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flow-01,bring-up,place failed,,,,,,,13744 supply pins of placement buffers on no net
flow-02,bring-up,place failed,,,,,,,PSM-0069 on cells before legalization
flow-03,bring-up,repair stopped,-163.787,-482483.169,0.067,0.10,,301125,figures at placement; repair_design ran over 10 min
flow-04,bring-up,repair failed,0.020,0.0,,0.10,,,supplies of repair buffers; 31 probe cells off the rails
flow-05,bring-up,repair,-1.645,-317.441,0.086,0.10,,398572,scan_en tree set the worst slack
rtl-01,rtl,synth,,,,,,310000,36468 cells; 4 of 9 SRAMs kept
rtl-02,rtl,pdn,,,,,,1566581,218866 cells at first full synthesis; floorplan sized from it; signoff --early on the grid database: SIGNOFF PARTIAL with lock sdc constrained exceptions and taps passing
rtl-03,rtl,place,-1029.862,-25916949.648,0.112,0.10,,2020672,scan_en port net of 27077 loads unbuffered; repair stopped
rtl-04,rtl,place (repair unfinished),-9.218,-1854.358,0.165,0.10,,2048511,figures at placement before repair; repair_design stopped after 18 min on 243817 nets
rtl-05,rtl,synth,,,,,,1567541,LANES 8 219966 cells; LANES 16 303142 cells and 2009322 um2; LANES stays 8
fn-01,rtl,bench,,,,,,,design as Yosys reads it failed the workload on block modes; packed mode arrays; mutants then 27 of 30 and 18 of 20
rtl-06,rtl,place (legal),-12.705,-5929.242,0.167,,,2048149,before repair; floorplan check and signoff --early pass on the legal placement
rtl-07,rtl,repair (legal),-0.076,-0.220,0.165,,,2228915,placed slack within 5% of the period; worst paths are u_lvl_0 read-port capture registers
rtl-08,rtl,bench,,,,,,,payload assertions failed 4 to 20 times in 1000 core resets with a wait after reset alone; none with a wait before every request
cts-01,rtl-07 placement,cts trials,-4.704,-5898.225,-0.453,,,2302527,group latency means 4.9 to 6.6 ns at ss with port buffers and the builder's balancing; 3.5 ns and 0.6 ns targets missed
flow-06,5cd056d,repair (legal),-0.250,-0.676,0.166,,,2290526,8 clk chains of 3363 or 3364 flops and 1 pclk chain of 110; 1495 spare groups 2.35%; farthest cell 52.9 um
flow-07,a60f012,grt stopped,-0.905,-144.497,0.050,150189,,2379034,cts at density 0.55; clk insertion 7.194 ns and skew 2.685 ns; global route overflow in u_nbr beside the above-row SRAMs
flow-08,564b11e,grt stopped,-1.471,-243.558,0.049,109937,,2443702,density 0.40; repaired -0.209 ns; clk insertion 7.662 ns and skew 3.246 ns; overflow in u_nbr and u_pred search lanes beside the above-row SRAMs
flow-09,5cd056d,place (scratch) and grt trial,-11.681,-3253.908,0.166,51649,,2098236,routability-driven placement at density 0.40 halved the placed overflow from 94859; flow now places with routability weights
cts-02,564b11e repair (scratch),cts trials,-0.780,-83.720,,,,,trial 4 (30 registers a gate copy in sdlclkp_4 and no delay balancing) after repair_design and setup repair; clk insertion 6.002 ns and skew 2.179 ns against 7.662 and 3.246 ns
flow-10,3178ea1,gds; signoff run killed (out of memory),-0.959,-116.190,0.049,31385,131292,2580959,slack after the clock tree (placement parasitics); 131292 router markers after one repair iteration; 3431 antenna nets; clk insertion 6.322 ns and skew 2.447 ns
flow-11,5cd056d,place (scratch) and grt trials,,,,78265,,,placement at density 0.55 raised the placed two-iteration overflow from 51649 to 78265; per-instance padding does not reach global_placement; density stays 0.40
cts-03,3178ea1 repair of flow-10 (scratch),cts trials,,,,,,,gate clock inputs as SRAM leaves cut the longest SRAM clock hang from 1177.7 to 748.6 um; a tree on the root nets only (880 buffers against 6931) gave 6.643 ns insertion and 2.573 ns skew against 6.322 and 2.447 ns
cts-04,5088352 repair of flow-12's first attempt (trial folder),cts trials,,,,,,,fixed buffer distance 1000 and 600 um gave 8.004 and 8.624 ns insertion (2.691 and 3.123 ns skew) against 6.372 and 2.357 ns for the flow's tree on flow-12; not taken
flow-12,5088352,gds; sign-off in parts,-0.951,-130.673,0.047,34856,134566,2619072,slack after the clock tree (placement parasitics); synthesis without FSM recoding (rtl check 1287 of 27151 registers unproved); tie fanout repaired; spares 2.91%; clk 6.901 ns insertion and 2.761 ns skew extracted; idle power 11.5%
flow-12,5088352,make signoff: SIGNOFF FAIL,-3.530,-482.9,-0.350,34856,35378,2619072,verdict in both modes: 20 groups pass; drc fails (35378 deck markers); size rtl routing antenna lvs slack clocks electrical open; project checks pass but the clock tree (6.901 ns and 2.761 ns); slack and hold from sign-off with extracted parasitics
flow-13a,5088352 with SRAM edge gap 60 (scratch checkout),grt (trial),-0.901,-55.089,-0.368,66992,,2616396,gap of 60 um between the north and south SRAMs and the core edge; 2nd repair_design left 3 capacitance violations (flow-12: 257); the placer filled the gaps and global routing overflowed there; not taken
flow-13b,5088352 with edge gap 40 + soft blockage + capture registers by their pins (scratch checkout),grt (trial),-1.198,-163.937,-0.329,41747,,2588316,repair stage -0.095 ns (flow-12 -1.131); no SRAM output left over its capacitance limit at placement; congestion back in the neighbor manager; taken into the flow
rtl-10,synthesis with register arrays mapped first + imd_iqr bit lengths,synth (rtl check),,,,,,,signoff --only rtl: 0 of 27328 registers differ (27131 proved; 197 compare points on random runs); 228196 cells (220197 in flow-12); rtl pending row removed
rtl-11,neighbor manager without u_recon_edge,synth + bench,,,,,,,u_recon_edge removed (reconstruction edges from kept search edges and the preparation selector); bench 16 of 16 at 3490 cycles; coverage 99.36/98.52%; mutants 28/30 and 19/20; 223455 cells
fn-02,00138d7 with scratch probes in the testbench (scratch checkout),bench,,,,,,,checks on SRAM read-port hold and structure SSD catch mutants 17 and 33 by hand but fail the design check (bench/inside); survivors 17 33 90 stay; mutants 28 of 30 and 19 of 20
flow-14,00138d7,grt,-0.881,-100.104,-0.315,7130,,2589497,slack and hold at global routing with its parasitics; repair stage +0.067 ns; tree stage -0.863/-98.9 ns hold +0.050; clk 6.316 ns insertion and 2.256 ns skew at the tree stage; size 213680 logic cells; rtl check passes (207 compare points on random cycles)
flow-15,a1e59ad with placement and router trials (scratch checkouts),place and grt (trials),,,,2131,,,placed flow-14 2131 edges; -routability_use_grt 2345; with the routing adjustments at placement 5391 (placement area +108.69%); u_nbr cell padding ignored by the global placer; 50 router iterations 6699 against 6963 with 10 (53 min against 4); none taken
cts-05,a1e59ad repair of flow-14,cts trials,0.032,0.000,0.058,,,2494550,trial 4 taken: own clk trunk of 4 8 and 16 regions with 1791 delay cells and gate copies of 15 registers within 250 um; clk insertion 3.992 ns and skew 0.580 ns against 6.316 and 2.256 ns; path skew 1.167 ns (SRAM read port); stage 324 s against 525 s; not routed
flow-16,acb67fc,grt,-1.177,-112.242,-0.681,7105,,2494550,own clk trunk of run cts-05: tree stage +0.032/0.000 ns hold +0.058 (placement parasitics); clk 3.992 ns insertion 0.580 ns skew 1.167 ns path skew; slack and hold at global routing with its parasitics; hold repair after global routing fixed 421 endpoints with 486 buffers but its incremental route had not ended after 35 min (stopped; not in the flow)
flow-16,acb67fc,check-idle-power on the tree database,,,,,,,idle power 20.6% of full load (45.54 of 221.14 mW) against 15% with the own clk trunk; flow-14 tree rebuilt from the same placement: 11.4% (31.11 of 272.29 mW); idle clock power 22.4 to 36.9 mW
rtl-12,f756827,synth and place (6 threads) and a global-routing probe of the placed database,,,,413,,,one registered view per context in the neighbor manager: neighbor manager 32249 to 30145 cells; design 223455 to 221260; placed-database routing probe 413 overflowing edges against 2131 for flow-14; bench 16 of 16; coverage 99.36/98.52; mutants 28 of 30 and 19 of 20 (survivors 20 33 90)
rtl-13,c163569 synthesis trials (scratch),synth,,,,,,,u_inverse8 rise from memory_map without opt (9728 write mux blocks against 512): opt ahead of the array mapping gives u_inverse8 17792 against 19538 and design 220763 against 223455; u_iqr own rise is ABC's mapping of the same logic
cts-06,acb67fc repair of flow-16,cts,0.135,0.000,0.047,,,,inverter trunk 4 4 4 2 with gate copies of 48 registers over leaf buffers of 20 and balancing below the gates; clk 4.028 ns insertion 0.715 ns skew (placement parasitics); idle power 12.3% (30.32 of 246.51 mW) against 20.6%; clock slew at typical 109 ps; port registers 0.080 ns from the mean
sta-01,flow-14 place and flow-16 cts databases,sta,,,,,,,scan_en timed in shift: setup +3.83 ns hold +0.98 ns; SRAM derates 1.95 late 0.60 early 2.00 on setup from the kit's views; SRAM read path slack at slow 4.51 to 4.17 ns
eco-01,c163569,bench of patched copies,,,,,,,ECO 1 and ECO 2 patches pass model tests design and bench on their copies; patched benches fail on the base RTL (10 11 and 1 of 12 runs); compare_layers.py fails on one moved cell (86 polygons on 13 layers)
cts-07,acb67fc repair of flow-16,cts,0.002,0.000,0.046,,,,leaf buffers a quarter of the way from their gate; clk 3.951 ns insertion (miss) 0.360 ns skew without derates 0.719 ns with; path skew 0.935 ns at u_lvl_2 read port; idle 12.3%; slew 112 ps at typical; port registers 0.126 ns; repeaters on the root and first-level nets made it 0.14 and 0.11 ns later
flow-17,acb67fc databases of flow-16 with the new grid and keep-outs (scratch),pdn place and routing probes,,,,1750,,,met4 straps every 300 um: tree-database probe 7414 to 1750 edges (met1 2717 to 729 met2 1062 to 250 met3 3098 to 718 met4 537 to 53); placed probe with the SRAM keep-out ring 2131 to 426; IR drop 0.71% to 0.90% (analyze_power_grid on flow-16's tree database)
flow-18,acb67fc netlist with the new stitching and spares (scratch),place,-12.219,,,,,,chain ends 424 to 502 um from their scan_out pins (up to 4627 um before); scan wire 600.8 to 587.5 mm; 464 spare scan flops in 1583 groups; spares 4.78% of cell area; farthest cell 55.6 um from a spare gate and 105.4 um from a spare flop; scan shift simulation of the placed netlist passes
flow-19,381973a (global routing) and e10416d (synthesis to tree),grt,-0.953,-71.207,-0.089,0,,2575409,neighbor manager views (rtl-12) synthesis opt (rtl-13) grid and keep-outs (flow-17) chain ends and spares (flow-18) constraints (sta-01) tree (cts-07); tree stage +0.005/0.000 hold +0.042; clk 3.996 ns insertion 0.390 ns skew without derates path skew 0.920 ns; idle 12.9%; no overflow with adjustments 0.4 0.3 0.05 0.05 no macro extension and 39 iterations (probes 420 130 132 71 2); first global routing stopped in the spacing-rule loop; antennas 4057 to 2774 with jumpers
flow-19,b721f58,drt,,,,0,4,,detailed routing converged to 0 router violations in 10 iterations (48 min at 14 threads 14.6 GB peak); 1937 antenna violations; antenna round with 6166 diodes then routing again: 4 met2 shorts at u_lvl_2's keep-out ring and 225 antenna violations (5950 s in all); sign-off timing groups on the first routing: setup -1.376 ns (363 endpoints) hold -0.071 ns; 2629 slew and 7 SRAM-output capacitance misses; clk tree with sign-off's SPEF 4.895 ns insertion 1.009 ns skew
flow-20,6d88bd5 (rebuild from an empty build folder),route_repair not ended,-0.953,-71.207,-0.089,0,,2575409,figures of flow-19 repeated exactly to detailed routing (1937 antenna violations then 225 and 4 met2 shorts after the antenna round); stage times synth 185 s place 923 repair 1070 cts 302 grt 787 drt 6668; repair stage on the routed database: -1.059 ns before repair; 352 cells added 3189 resized or moved 9972 nets rerouted; detailed router at 2239 violations after 11 iterations (100 min) when the work landed
eco-02,6d88bd5 first detailed routing of flow-20 (trial base),eco route,,,,,0,,both ECOs routed at 2 threads in 58 min: 312 28 17 0 router violations; no cell added moved or resized; 21 cells reconnected 11 spares; 3 new antenna violations on ECO nets; respin equiv 6/6 (100 s) and rtl 7/7 (1860 s) pass
flow-21,435c14c trial checkout with repair at global routing (not committed),grt stopped,-0.953,-71.197,-0.089,0,,2575409,global-route estimate: 714 slew and 15 capacitance misses against 2629 slew misses from sign-off's extraction of the same netlist; repair_design legalized after each batch and was stopped after 50 min (14 passes 121 cells)
flow-22,435c14c (repair stage with repair on),route_repair stopped,-1.059,-90.732,-0.098,,767,2590839,352 cells added 3189 resized or moved 9978 nets rerouted; router 95681 33401 28389 12408 8463 7228 6478 6113 5239 3530 2239 1373 1005 934 767 in iterations 0 to 14 (2 h 5 min at 14 threads; from iteration 9 one or two regions at a time); stopped
flow-22,b141a51 (repair stage off: ROUTE_REPAIR 0),final,-1.231,-140.4,-0.077,0,0,2590839,first final GDS of the present flow; make signoff SIGNOFF FAIL 21 passed; drc and lvs clean (failed only on stale pending rows); crossings failed on a missing shift-mode reset entry then passed alone 10/10; open: setup -1.231 ns (356 endpoints) hold -0.077 ns (34) slew 3009 pins cap 2 pins port register 0.529 ns antenna 225 nets routing 4 met2 blockage overlaps; signoff run 5252 s
eco-03,b141a51 stored pin access with layer jumpers (trial base flow-20 first routing),eco route failed,,,,,,,DRT-1231 on spare_seq_1_mux2_1/S at 70% of the first pass (1 thread)
eco-04,b141a51 full pin access with layer jumpers (same trial base),eco route failed,,,,,,,DRT-1231 on the same pin at 60% of the first pass (1 thread); jumpers are the common cause
eco-05,b141a51 stored pin access without jumpers (same trial base),eco route,,,,,0,,312 28 17 0 router violations; NETS section equal to eco-02's; 14 min at 4 threads; 1940 antenna violations; frozen FAIL same 48 nets; layer comparison FAIL same 7 li1 slivers
eco-06,dc92586 final base of flow-22,eco route,,,,,4,,both ECOs on the final base: 240 8 ... 4 router violations (the base's 4 met2 blockage overlaps of u_lvl_buf/net19491); 0 cells added moved or resized 21 reconnected 11 spares; 227 antenna nets (2 new on ECO 2 nets); equiv 6/6 PASS; rtl 7/7 PASS (1982 s; 210 points on random cycles); frozen FAIL 63 nets with li1-to-met1 via changes; layer comparison FAIL li1 9 differences; 35 min at 4 threads
flow-23,4ad163b (wire estimate 1.6x; slew margin 30%; hold margin 0.15 ns),final,-2.675,-11.29,-0.237,3,0,2916604,repair 3002 s cts 1418 s grt 851 s (3 SRAM pin-edge overflows passed on) drt 3794 s (0 violations; 1410 antenna nets to 102 with 3803 diodes); make signoff SIGNOFF FAIL 24 passed; routing failed only on its stale pending row; open: setup 16 endpoints (u_above_1 SRAM port 1 reads) hold -0.237 ns tt (42) slew 357 pins cap 17 SRAM outputs antenna 102 nets port register 0.971 ns; clock tree 4.772/1.359/1.579 ns; signoff run 4052 s; make signoff 1 h 16 min 34.2 GB
flow-24,flow-23's routed database with ROUTE_REPAIR 1 (hold margin 0.12 ns; setup margin 0.05 ns),final,-2.554,-5.012,-0.216,3,0,2922140,route repair 53 min: 146 slew 17 cap violations; 252 hold buffers; 709 nets routed again to 0 violations; antenna 114 to 37 to 15 with 809 and 231 diodes; trunk nets clknet_trunk_clk_0_0_0_0 and _3_3_3_1 rerouted 380 and 279 um longer by the antenna rounds; make signoff SIGNOFF OPEN 25 passed; open: setup 7 endpoints (u_above_1 SRAM reads over global-routing detours) hold -0.216 ns tt (16) slew 269 pins cap 15 antenna 15 port register 1.228 ns and 133 shift registers over 1.2 ns; clock tree 5.293/1.859/2.173 ns; signoff run 5446 s; make signoff 1 h 44 min 38.6 GB
flow-25,4ad163b with FLOOR_SRAM_PIN_BAND 25 (trial at 4 threads),global route,-0.926,-1.851,-0.028,6,,2892857,repair -0.302 ns cts -1.666 ns; 6 overflowing edges all at x 538.2 to 545.1 um; 38 SRAM read-data nets detoured by global routing (flow-23: 55); its tree database served the global-route experiments of flow-24
flow-26,4ad163b with FLOOR_SRAM_PIN_BAND 25 and FLOOR_MACRO_TOP_OFFSET 0 (trial at 4 threads),global route,0.421,0.000,-0.143,12,,2887880,repair -0.232 ns cts -0.020 ns; setup met at global routing; 0 SRAM read-data nets detoured; 12 overflowing edges all at the source SRAMs' east edge (x 538.2 to 545.1 um); flow-check and flow-early pass; detailed routing stopped after two iterations (145690 and 80083 violations)
flow-27,4cf00f5 (core west edge 65.32 um: source SRAM east edges on the 6.9 um cell; first channel 62.1 um) and the repair stage of 6452cbd,route repair (stopped in its second round),0.423,0.000,0.053,0,,2896329,rebuilt from an empty build folder at 12/14 threads: synth 196 s place 846 s repair 3049 s (-0.577 ns) cts 1310 s (-0.037 ns) grt 555 s (0 overflow; +0.443 ns; hold -0.097 ns) drt 5215 s (0 violations; 1403 antenna nets to 111); routed extraction before repair +0.423 ns hold +0.053 ns; route repair: 78 slew 104 hold endpoints 101 cells added 46 resized; DRT-1231 on u_seq/ps_tag[3] RESET_B; an in-session retry left 843 shorts and GRT-0183 in diode insertion; with the cell listed the nets routed to 0; antenna rounds 118 to 37 to 19 nets (790 and 219 diodes); after them +0.441 ns hold +0.109 ns 29 slew misses; second round stopped with RSZ-0074 and is now off (ROUTE_REPAIR_SECOND_ROUND 0); no final GDS
flow-28,dd2557a on flow-27's build (repair stage rerun from the routed database),sign-off,0.245,0.000,0.088,0,0,2900040,make signoff 3 h 10 min (repair stage 5370 s with the same figures as flow-27; signoff run 86 min; checks 11 min; 28.1 GB peak); SIGNOFF FAIL only on the stale slack pending row: 25 groups pass; every setup and hold item passes in both modes at all corners; slew 131 pins at ss (worst u_nbr/_23147_/A2 1.721 ns) 9 tt 5 ff; no capacitance miss; 19 antenna nets; spare_flop_0 port skew 0.576 ns; check-clock-tree 4.228/0.876/1.090 ns; check-utilization failed on the sizing row; scan-sim reset-sim spares (3.55%) idle power (11.9%) pass
flow-29,6f119b1 global routing of flow-27's tree database with GRT_ALLOW_CONGESTION 0 (trial at 4 threads),global route,0.443,0.000,-0.097,0,,2887045,0 overflow; 5_1_grt.odb equal byte for byte to flow-27's at 12 threads and 1; again with the rule procedures moved to flow/route_procs.tcl (669 s)
flow-30,3361f09 route_eco stage on flow-28's 5_3_route_repair.odb (trials at 12/14 threads beside sign-off),route eco (trials),0.245,0.000,0.107,,,2900040,trial a (cuts without resistance): 29 slew pins; repair_design 38 misses 4 resized none buffered; 3 hold buffers; 16 nets rerouted to 0; antenna 19 to 13; after: +0.441 ns hold +0.109 ns 27 slew pins; 50 min; trial b (kit cut resistance): setup +0.245 ns and 131 slew pins as sign-off; repair_design 109 misses 4 resized none buffered; antenna 19 to 13 after round 1; stopped in round 2; trial c (split_far_loads): 20 buf_8 repeaters; 64 nets rerouted: 8031 to 2172 violations over six iterations; stopped in the seventh after 42 min; no RSZ-0074 in any trial
eco-07,6f119b1 final base of flow-28,eco route and sign-off,,,,,0,,both ECOs: 21 cells reconnected 11 spares none added or moved; the sequencer copy on spare_flop_1134 (spare_seq flops behind u_xq's clock gate); 0 router violations (21 min at 4 threads); sign-off 1 h 51 min: SIGNOFF FAIL 25 passed; equiv rtl slack gatesim crossings lvs drc pass; frozen li1 47 nets; antenna 21 nets (2 new on ECO 2 Q nets); electrical 150 slew pins and 2 capacitance pins on the long ECO 2 nets; clocks spare_flop_0 as the base; record group error (no --record); layer comparison li1 9 polygons
rtl-14,a43c095 and d282cb4 (RTL of 0a2572e for the failing runs),bench,,,,,,,busy fell for one cycle at the hand-off to the drains: single-pair BUSY check (80 pairs) fails on 0a2572e at LANES 8 and 16 and passes with lb_decide and rb_drain_start in busy; assertions busy_held and receiving_handoff fail on the old busy and on a late pair_avail; make function at d282cb4: bench coverage (99.37% lines 98.52% branches) mutants (26 of 30 with 4 proved equivalent; 18 of 20) pass; new survivors 15 18 105
flow-31,fdba726's first version (a flop in every group at its west end) from an empty build folder at 12 threads,placement (stopped in repair),,,,,,,check-spares at 60 um: 1567 groups each with a flop; farthest cell 59.3 um from a gate and from a flop at the west edge; 0a2572e's placement (3 threads): FAIL 108.9 um from a flop (471 flops)
flow-32,fdba726's second version (lattice one pitch past the west and south edges) at 12 threads,placement (stopped in repair),,,,,,,check-spares: 1618 groups; farthest cell 47.2 um from a gate and 57.2 um from a flop (flop 8 um east of its point and moved 10 um by legalization); 6.48% spare area; clk chains 3819 to 3820 flops
flow-33,fdba726 (flop centred on its point) from an empty build folder at 12 threads,placement (stopped in repair),,,,,,,check-spares: 1618 groups; farthest cell 44.4 um from a gate and 59.1 um from a flop at 580.3 518.2 um in the channel between u_src_odd and u_above_1 whose lattice points moved to the far SRAM edges
flow-34,flow-33's placement with the spares removed and laid again with hole filling (trial at 6 threads),placement (spares and legalization only),,,,,,,50 um pitch: 81 groups added; farthest cell 56.3 um from a flop; 45 um pitch: 105 added; 2061 groups; 8.11% spare area; farthest 39.6 um from a gate and 51.6 um from a flop; clk chains 3875 to 3876
flow-35,bb59caf from an empty build folder at 12 threads,placement repair (clock tree running at landing),-0.282,-2.090,0.168,,,2804367,make signoff: synth 463 s place 1668 s (2061 spare groups on a 45 um lattice) repair 5283 s; check-spares at placement: 39.6 um from a gate and 51.6 um from a flop 8.11%; after repair 39.6 and 52.0 um 6.51%; flow-check flow-early kept-constants pass; check-utilization after repair: 46.6% cell 58.3% core; clean-clone .ci/run passed in 50 min at low priority
eco-08,d7b96e9 working copy (new u_seq anchors and spare buffers) on flow-35 3_2_repair.odb,eco edits only (ECO_ROUTE=0 trial),,,,,0,,old anchor u_seq/_5452_ missing after the BUSY change; new anchors _2373_ and _2370_ pass; ECO 1 reads 171; sequencer copy on spare_flop_1441 35.1 um from t8x8_enable; frame-force way 1197 um took 4 spare buf_2; count_eco_gates PASS 25 cells 15 spares
flow-36,d7b96e9 and 60f2eca on flow-35 folder at 12/14 threads,detailed routing (routed repair started at landing),-0.572,-1.514,-0.497,92,0,2979047,tree 2737 s: -0.282 ns hold +0.130 ns (placement parasitics) latest register 3.879 ns; grt stopped GRT-0116 at 92 overflow (met1 28 met2 5 met3 58 met4 1; u_nbr nets; 36 at x 565.8 um) with GRT_ALLOW_CONGESTION 0; again with 1 in 2909 s (WNS/hold at GR parasitics); drt 10871 s: 0 violations; antenna 1445 to 151 after 3825 diodes; tree database: check-spares PASS 6.11% 39.6/52.0 um; idle 13.1% PASS; clock tree FAIL 3.920 ns insertion 0.390 skew 1.620 path skew
eco-09,ba3a155 working copy (ECO_REROUTE_CELLS; pin access full) on flow-37 6_final.odb,eco route and GDS (sign-off not run),,,,,0,,first try DRT-1231 on RESET_B of u_seq/si_slot[1] with stored access points and again with full; third routes the nets of ROUTE_REPAIR_REROUTE_CELLS again (18): 0 router violations in 38 min at 8 threads 20.7 GB; 170 antenna violations after routing; count_eco_gates PASS 25 cells 15 spares; sequencer copy spare_flop_1441 35.1 um; eco-gds 44 s; eco-signoff not run (about 2 h)
flow-37,7b0043d b8ab418 a388e98 ba3a155 on flow-36 folder at 12/14 threads,sign-off (drc not ended in the run; run alone later),-0.671,-0.893,-0.296,92,0,2992466,route_repair stopped RSZ-0074 (715 s); without buffering moves DRT-1231 on RESET_B of u_seq/done_4x4[30] and si_slot[1] (2073 s); with their nets rerouted: setup -1.970 to -1.087 ns hold +0.120 ns; 982 nets routed to 0; antenna round 1 (973 diodes) 74 violations after 11 iterations: stopped; closing steps on the saved routing: -0.671 ns hold -0.125 ns; route_eco off; sign-off: antenna 166 nets; slew 570/276/167 pins (worst 3.719 ns); setup -0.671 ns hold -0.296 ns; clocks spare_flop_46 1.960 ns; lvs pass; checks: spares PASS 6.08% 39.6/52.0 um; idle 12.6% PASS; clock tree FAIL 5.875/2.440/2.802 ns; scan-sim reset-sim utilization PASS; drc run alone on the same GDS (signoff run --only drc at 5806d5a): PASS 3 of 3 in 8669 s 9.7 GB
eco-10,5806d5a eco-09 layout and patched copy on flow-37 6_final.odb,sign-off,-0.671,-0.899,-0.307,,0,2887521,make eco-signoff --record 2 h 55 min beside other runs: SIGNOFF FAIL 24 groups pass; slack fail (the base's misses); open frozen li1 59 nets; antenna 170 nets (base 166 + 4 ECO 2 nets); electrical 585/282/171 slew pins (base + 15 ECO) and spare_flop_1441_sdfrtp_1/Q 274.7 fF; clocks as base; equiv rtl gatesim crossings goals lvs drc pass; compare_layers li1 5 polygons (37 min 9.5 GB)
flow-38,e4cdfe1 and 15570e7 route_eco on flow-37 5_3_route_repair.odb (own folder; trial 2 copied into build/flow),final and GDS; signoff --only slack electrical antenna clocks,-0.437,-0.437,0.111,,0,2992616,trial 1 (repair_design; every setup move; 8 threads): clkbuf_1 load_slew38673 drove 0.304 pF; setup -4.414 ns; 62 min 19.5 GB. trial 2 (no repair_design; resize and pin swap only; 12/14 threads): setup estimate +0.033 then -0.437 ns on u_nbr/u_edge8/edge8_samples[20] after routing; hold +0.111 ns fast; 10 dlygate4sd3_1 and 8 resized; 566 to 0 router violations in 11.5 min; 166 antenna nets; 52 min 22.8 GB; final 225 s gds 61 s; check-spares PASS 6.08% 39.6/52.0 um; utilization PASS; scan-sim reset-sim PASS; idle 12.6% PASS; clock tree FAIL 5.875/2.440/2.802 ns
eco-11,15570e7 eco-09 patched copy on flow-38 6_final.odb,eco route and GDS (sign-off not run),,,,,0,,53 nets touched; 18 reroute-cell nets; 0 router violations; 170 antenna violations; count_eco_gates PASS 25 cells 15 spares; 46 min at 8 threads 20.7 GB; eco-gds 67 s
flow-39,a3bf76c flow-38 final database (no stage ran again); probes on flow-36 4_cts.odb,sign-off,-0.437,-0.437,0.008,92,0,2887670,make signoff --record: SIGNOFF OPEN 25 groups pass (lvs; drc 3 of 3 in 14033 s); open slack (setup -0.437 ns 1 endpoint; hold +0.008 ns) electrical (566/272/163 slew pins) antenna (166 nets) clocks (spare_flop_46 1.960 ns; 85 of 31001 in shift); signoff run 3 h 54 min beside eco-12; checks: scan-sim reset-sim utilization PASS; spares PASS 6.08% 39.6/52.0 um; clock tree FAIL 5.875/2.440/2.802 ns; idle 12.6% PASS; make signoff 4 h 18 min 24.1 GB; probes strap-grt at 4 threads: grid as built 92 overflow (report equal to flow-36's); channel strap at 570.32 um cut between y 520 and 1990 um: 60 (met1 18 met2 1 met3 40 met4 1) with 25 still at x 565.8 um; 44 and 43 min 4.9 and 5.2 GB
eco-12,a3bf76c eco-11 layout and new patched copy (make eco-synth) on flow-38 6_final.odb,sign-off,-0.437,-0.437,0.008,,0,2887670,make eco-signoff --record 3 h 19 min 31.5 GB beside flow-39: SIGNOFF OPEN 24 groups pass (equiv rtl gatesim crossings goals lvs drc 11672 s); open frozen li1 58 nets (52 touched 9 not by an uncommitted reading of 61); antenna 170 nets (base 166 + 4 ECO 2 nets); electrical 581/278/167 slew pins (base + 15) and spare_flop_1441_sdfrtp_1/Q 273.3 fF; slack and clocks as base; compare_layers li1 3 polygons (35 min 10.8 GB)
rtl-15,d282cb4 RTL at LANES 16 (make lanes16-bench),bench,,,,,,,bench at LANES 16: design 14/14 and bench 16/16 with 2832 pair cycles and 78896 BUSY reads; one-line fault xq_wait_beat (g_single in imd_xq leaves wait_beat unassigned) fails 11 of 12 runs on chain_latency_4x4 and without assertions stalls both streams (watchdog) in workload and rows; make lanes16-fault FAILs on a comment-only patch
rtl-16,working copy after a652c25 (receivers armed by sync_filled; cdc_reset ends with 192 CTRL-write core resets),bench,,,,,,,make function: lock design bench (16/16) coverage (99.37% lines 98.52% branches) mutants (28 of 30 with 6 proved equivalent; 19 of 20 with 1; survivors 20 33 90) pass; pair cycles 3490; cdc_reset: 0 of 192 headers taken early 0 stale STATUS reads; a652c25 RTL with this bench: BENCH FAIL 8 of 192 early headers 48 stale reads (seed 6) and 5 to 19 early on seeds 1 to 10 by hand; lanes16-bench 16/16 2832 cycles; lanes16-fault PASS 11 of 12; eco-rtl both patches no fuzz (eco2 README context renewed); eco-function 16/16; eco-base-bench PASS 11 of 12 fail
flow-40,b271eda RTL with the spare groups fixed before global placement (50 um lattice; released at repair) from an empty build folder at 12 threads,detailed routing (antenna round not ended at landing),-1.813,-1.813,-0.148,0,,2934911,synth 209 s place 776 s (two earlier tries stopped: chains stitched before the spares had clocks; DPL-0011 padding on 1691 tie cells) repair 2150 s (-0.144 ns; an earlier try stopped on a resized fixed spare flop over a tap) cts 965 s grt 765 s: no overflow (met1 59.1% met2 50.4% met3 43.5%); the only setup miss at cts and grt is scan_en to spare_apb_1_sdfrtp_1/SCE on pclk (flow-only; sign-off holds scan_en); otherwise -0.019 ns at cts and met at grt; check-spares PASS placed 6.78% 45.4/54.3 um and at grt 5.12% 46.4/55.0 um with 1699 flops; clk tree on the tree database 3.858/0.349/0.891 ns; place-grt probe 0 overflow; drt at 14 threads: 0 router violations in 65 min (155955 then 88544); 1459 antenna nets; 3795 diodes with the rules off (no GRT-0183); 78 violations after 10 reroute iterations and the 11th over 10 min at landing; clean-clone .ci/run of 6219523 passed in 4093 s at low priority
flow-41,b271eda with dd2557a's spares.tcl and place.tcl (a flop in one group in four; groups after global placement) in a worktree at 12/14 threads beside flow-40,detailed routing (stopped),0.457,0.000,-0.002,0,,2871689,place 1253 s repair about 25 min (-0.128 ns) cts 484 s (-0.010 ns; clk tree 3.804/0.327/0.887 ns) grt 571 s: no overflow; check-spares FAIL 105.9 um from a spare flop (3.58% and 56.1 um to a gate pass); drt: 0 router violations in 47 min then GRT-0183 heap underflow in the antenna round's global routing after GRT-0273 took the rule off a trunk net; the round with the spacing rules off ran through on the first routing (3768 diodes); drt with that fix restarted and stopped when flow-40 was chosen
flow-42,b271eda RTL; flow files of 49fca96 (spare groups fixed before placement; antenna diodes at global routing) from an empty build folder at 12/14 threads,sign-off,0.186,0.000,0.120,0,,2964053,synth 269 s place 869 s repair 1775 s (-0.144 ns) cts 804 s grt 678 s (jumpers-only grt 628 s beside it; diode rounds 2972 to 57 nets with 9131 diodes; -1.863 ns flow-only scan_en; clk +0.240 ns; hold -0.142 ns) drt 3612 s (first routing 38 min to 0; 283 antenna nets; 853 diodes; 31 nets) route_repair 1380 s (372 hold buffers; 36 antenna nets) route_eco 1172 s (clk +0.186 ns; hold +0.120 ns; 37 antenna nets) final 98 s gds 26 s; make signoff: setup +0.186 ns slow func hold +0.120 ns fast; electrical open 392 slew pins slow (271 diode pins) 30 typical; antenna open 37 nets; clocks open spare_flop_1638 0.622 ns; lvs pass; rtl ERROR (yosys OOM-killed) then PASS 7 of 7 alone (signoff run --only rtl; 215 of 88257 points on random cycles); drc FAIL 1 npc.2 (tie conb_1 abutting o21ai_0 after diode legalization at grt); routing macros ir goals PASS; SIGNOFF FAIL 23 passed; check-spares PASS 5.07% 47.2/55.0 um; check-clock-tree FAIL 4.444/1.120/1.388 ns; idle power 12.5%; scan-sim and reset-sim PASS; utilization 49.4%/60.1%; eco-layout: edits made (62 nets; wire buffer before PRDATA[1] now traced) then stopped in detailed routing at 17.5 GB
eco-13,patched copy of this commit (make eco-synth) on flow-42 6_final.odb,eco route and GDS (sign-off not run),,,,,,,"make eco-layout ECO=""1 2"" alone at 2 threads: 62 nets touched; router 257 then 22 9 0; count_eco_gates PASS 30 cells changed 20 spares; 40 antenna nets in its check (base 37); make eco-gds 26 s; an earlier try beside the sign-off was stopped at 17.5 GB and one before it stopped on the wire buffer before PRDATA[1] (script now traces through buffers)"
