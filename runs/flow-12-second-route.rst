Run flow-12: second pass to GDS
===============================

This run rebuilt the layout from a clean build folder with ``make cts`` and then ``make gds``, after the changes below. Sign-off then ran on the GDS in parts (``signoff run --only``, each part with its own ``--out``), since a whole ``make signoff`` takes about three hours and would not have ended before this work had to land; so there is still no verdict. Stages ran on 12 threads and detailed routing on 14 (8 and 12 in flow-10), with nothing else large beside them but the trials named here. The RTL is the frozen 5cd056d.

Why
---

The sign-off of flow-10 was stopped by the kernel and its build folder was lost with the machine, so the closure list still had no verdict. The run of ``make signoff`` after it (with swap space added) reached the timing checks before that machine stopped. Its misses, and what this run changes for each:

- ``rtl``: 13,921 of 24,773 registers not shown equal to the RTL, with 2,503 RTL and 2,188 netlist registers unpaired. Synthesis recoded the state registers that it took for state machines (``u_cost.decide_state``: two bits in the RTL, four in the netlist), so the registers no longer pair by name.
- ``check-spares``: 1.89% of the cell area against at least 2% (2.35% at placement in flow-06).
- ``slack``, shift mode: every reset pin missed recovery by up to 21.8 ns at the slow corner, from ``rst_n`` and ``presetn``.
- ``electrical``: SRAM outputs at 212.6 fF against 27.56 fF, reported as "listed pins need set_max_capacitance on the design", and slews up to 6.056 ns at inputs in ``u_nbr/u_edge8`` and ``u_nbr/u_recon_edge``.

Changes
-------

Synthesis without FSM recoding
    ``SYNTH_ARGS`` carries ``-nofsm``, and ``flow/synth.tcl`` runs the ORFS synthesis script with ``-nofsm`` added to the one ``synth -run :fine`` call that takes no ``SYNTH_ARGS`` (the hierarchical branch); it stops if the script no longer has that line exactly once. The synthesis checksum now includes the wrapper. The cells are the same within 0.1%: 220,206 cells and 3,945,754 um2 with the SRAMs, against 220,082 and 3,942,466 um2. ``u_cost.decide_state`` keeps its two bits.

Two more gates in each spare group
    Each of the 1,495 groups holds ``a21oi_2`` and ``o21ai_2`` besides the tie, ``inv_2``, ``nand2_2``, ``nor2_2`` and ``mux2_1``. The placement checksum now includes ``flow/stitch.tcl`` and ``flow/spares.tcl``, which it had left out, so a change to either did not rerun placement.

Tie cells
    The repair stage kept every ``conb_1`` from repair. Synthesis leaves one tie cell for each constant of a unit, and the one in ``u_nbr`` drove 438 inputs with 2.4 pF (1.5 pF of it wire) and 4.7 ns of slew at placement, the slews that sign-off found at up to 6 ns after routing. Only the rounding-constant ties (``u_xq/u_rounding_*``) and the spare ties are now kept; ``repair_tie_fanout`` gives every other tie output a cell of its own beside its load:

    .. code-block:: text

        flow: 1529 rounding-constant and spare tie cells kept
        [INFO RSZ-0042] Inserted 125 tie sky130_fd_sc_hd__conb_1 instances.
        [INFO RSZ-0042] Inserted 587 tie sky130_fd_sc_hd__conb_1 instances.

    Five tie nets had more than 20 loads before (438, 120, 45, 43 and 24); the widest tie net after a trial of the change had 14. The first attempt of the stage stopped at ``repair_design`` with EST-0104 (inconsistent parasitics state), since the tie cells change the netlist after the parasitics were estimated; the stage now estimates them again.

Second ``repair_design`` after legalization
    The repair stage repairs slew and capacitance once more after legalizing, and legalizes again. See "SRAM outputs" for what it did not reach.

Shift-mode reset budget
    The shift constraints gave ``rst_n`` and ``presetn`` a 20 ns input delay on top of the crossings file's 12.345 ns bound for asynchronous resets. As in the functional mode, both resets now have no port budget in shift mode and are bounded by the crossings file alone.

SRAM pins held to the constraints
    ``[[timing.macro_pin]]`` named every SRAM pin, which also took the outputs' 27.56 fF capacitance limit away. It now names only the inputs that carry the 0.04 ns slew limit (``addr0``, ``addr1``, ``wmask0``), so the outputs are held to their Liberty limit.

Threads
    ``NUM_CORES`` 12 and ``ROUTE_THREADS`` 14, since this run had the machine to itself.

Stage results
-------------

=====================================  ============  ============  ============  ==============  ==============
Stage (slow corner; hold at fast)      WNS (ns)      TNS (ns)      Hold (ns)     Time (s)        flow-10 WNS
=====================================  ============  ============  ============  ==============  ==============
Placement, ideal clocks                -14.117       -4,772.7      0.166         773             -11.681
Repair, ideal clocks                   -1.131        -28.394       0.166         1,607           -0.480
Clock tree, after repair               -0.951        -130.673      0.047         2,175           -0.959
=====================================  ============  ============  ============  ==============  ==============

Synthesis took 289 s. The first attempt of the repair stage, before the tie-cell change, ended at -0.566 ns and -10.101 ns (1,844 s); the second ``repair_design`` after legalization inserted 725 buffers in 359 nets and resized 248 cells, with no setup repair after it, which cost 0.57 ns of worst slack at this stage. The tree stage's setup and hold repair brought the figures back to flow-10's.

Placement found the same congestion as in flow-10 (``GPL-1005`` final weighted congestion 1.1971, inflation +16.10%). The spare cells were 3.61% of the standard-cell area at placement and 2.91% on the tree database (``scripts/check_spares.py``; 2.35% and 1.89% in flow-10), farthest cell 54.5 um.

``scripts/check_clock_tree.py`` on the tree database, with placement parasitics:

.. code-block:: text

    clock_tree: clk   tree  6892 buffers and inverters, 849 clock gates, 26919 sinks, widest net 30 loads, 1 loads on the port net, 117.45 pF of wire
    clock_tree: clk   insertion delay 6.372 ns at u_xq/xq_levels[95]$_DFF_P_/CLK (at most 3.5 ns)
    clock_tree: clk   skew 2.357 ns over 26919 sinks, earliest 4.015 ns at u_rec_field/p0_rdata[10]$_DFFE_PP_/CLK, early derate (at most 0.6 ns)
    clock_tree: pclk  insertion delay 1.236 ns at u_apb/settle_count[2]$_DFFE_PN0P_/CLK (at most 3.5 ns)
    clock_tree: pclk  skew 0.144 ns over 112 sinks, earliest 1.092 ns at u_apb/scratch[2]$_DFFE_PN0P_/CLK, early derate (at most 0.6 ns)

flow-10 read 6.322 ns and 2.447 ns on its tree database. Six SRAM clock pins still hang 407 to 725 um from their leaf, the same six as in cts-03 (``u_lvl_2/clk1`` the farthest): each is the clock pin of the port that faces the core edge.

Global routing
--------------

Ten overflow iterations and one round of jumpers took 897 s (1,977 s in flow-10 on 8 threads):

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1051807        745999           70.93%             8 /  2 / 10585
    met2           1155291        807208           69.87%             2 /  6 / 7924
    met3           1224812        807576           65.93%             5 /  1 / 13983
    met4            787868        371640           47.17%             1 /  4 / 2364

    [INFO GRT-0012] Found 6094 antenna violations.
    [INFO GRT-0302] Inserted 1276 jumpers for 1093 nets.
    [INFO GRT-0012] Found 5286 antenna violations.

The 34,856 overflowing edges compare with 31,385 in flow-10. With the global routes' parasitics, before the jumpers, the worst slack was -3.078 ns, the total -173.7 ns and hold -0.115 ns (flow-10: -2.492 ns, -208.4 ns, -0.362 ns); with placement parasitics after the jumpers, -0.910 ns, -121.7 ns and +0.039 ns.

Timing repair with the global routes' parasitics (``repair_design``, incremental routing, then setup and hold repair, as the ORFS global-route script does) was tried in a trial folder, on one thread, on this run's tree database:

=======================================================  ==================  ==================
Figure (global-route parasitics; hold at fast)           before              after repair_design
=======================================================  ==================  ==================
Slew, capacitance and fanout violations                  2,937               342
Worst setup slack, slow corner (ns)                      -3.078              -4.750
Total negative slack (ns)                                -173.7              -386.5
Worst hold slack, fast / slow corner (ns)                -0.115 / +0.080     -0.115 / +0.079
=======================================================  ==================  ==================

``repair_design`` found 4,296 slew and 293 capacitance violations, resized 3,892 cells and inserted 2,204 buffers in 1,282 nets; with legalization and the incremental route it took about 80 minutes. Setup repair had 438 endpoints to repair when the trial was stopped to free memory for sign-off. An earlier attempt on a cts-04 tree database, without the tree stage's own repair, was stopped after 70 minutes in ``repair_design`` on four threads. The flow has no repair after global routing yet; these runs give its cost.

Detailed routing and GDS
------------------------

Pin access took 4.6 minutes, the initial route 19.2 and the repair iteration 18.1, at 14 threads and 16.1 GB at most (2,653 s for the stage, against 5,792 s in flow-10 at 12 threads). The markers fell from 262,174 to 134,566, again mostly shorts on met1:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 134566.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        124      0      5      0     31      0     28      0
    Metal Spacing        0  17063      0   4236      0  10190      0   1067
    Min Hole             0      9      0      3      0      0      0      0
    NS Metal             0      0      0      1      0      0      0      0
    Recheck              0      2      0      4      0     11      0      4
    Short                0  68129     19  13577     62  16641     86   3274

    [INFO ANT-0002] Found 3436 net violations.
    [INFO ANT-0001] Found 5739 pin violations.

The wires total 19.36 m (met1 5.72 m, met2 5.80 m, met3 5.35 m, met4 2.48 m) with 2,227,282 vias. Fill took 137 s and the GDS 34 s (a 427 MB file).

The first attempt at the GDS stopped at the SRAM LEF copies (``flow/sram_lef.py: Permission denied``): the recipe calls ``$(PYTHON)``, which only the top-level Makefile set, so the stage's own make ran the script as a command, and the file is not executable in a fresh checkout. ``flow/flow.mk`` now sets ``PYTHON`` itself.

On the final database, ``make check-utilization`` passes (41.0% of the free rows, 56.1% of the core with the SRAMs) and ``make check-spares`` passes (2.91% of the standard-cell area, farthest cell 54.5 um, the pclk spare flop 5.0 um from ``u_apb`` and the clk one 9.8 um from ``u_core_link``). ``runs/imd_engine_routed.png`` was the picture of this GDS until run flow-22 replaced it.

``make scan-sim`` passes on the final netlist (9 chains of 3,362 or 3,363 flops and 110, compile 198 s) and ``make reset-sim`` on the synthesized one (no unknown control output at 679 sample points). ``make check-clock-tree`` with the slow corner's parasitics, extracted by the timing part of sign-off below:

.. code-block:: text

    clock_tree: clk   tree  6892 buffers and inverters, 849 clock gates, 26919 sinks, widest net 30 loads, 1 loads on the port net, 128.14 pF of wire
    clock_tree: clk   insertion delay 6.901 ns at u_rec_buf/wb_data[28]$_DFF_P_/CLK (at most 3.5 ns)
    clock_tree: clk   skew 2.761 ns over 26919 sinks, earliest 4.139 ns at u_lvl_buf/lb_free_count[1]$_DFF_PN1_/CLK, early derate (at most 0.6 ns)
    clock_tree: pclk  skew 0.143 ns over 112 sinks, earliest 1.028 ns at u_apb/scratch[2]$_DFFE_PN0P_/CLK, early derate (at most 0.6 ns)
    check_clock_tree: FAIL clk insertion delay 6.901 ns over 3.5 ns; clk skew 2.761 ns over 0.6 ns; clk path skew 2.799 ns over 0.6 ns

flow-10 read 7.332 ns and 3.316 ns the same way, with an SRAM clock pin as its latest sink; here the latest sink is a register, so hanging the SRAM clock pins on gate inputs (cts-03) took about 0.4 ns off the insertion delay and 0.55 ns off the skew.

``make check-idle-power`` with the same parasitics passes: 31.158 mW of standard-cell power in the idle window against 271.074 mW at full load, 11.5% against at most 15%, with 27,009 of 27,013 registers annotated (the typical cell library, as the script does). flow-07's tree had given 9.1% with placement parasitics.

The sign-off verdict
--------------------

``make signoff SIGNOFF_FLAGS=--record`` ran afterwards on this run's GDS from the kept build folder, and rebuilt no stage, since no stage's input checksum had changed. ``signoff run`` took 6,414 s, DRC last. Its own process reached 34 GB resident and the machine used up to 21 GB of swap, with trial placements on six threads beside it (run flow-13). The project's checks then ran on the final database with the slow corner's extracted parasitics. The whole target took 1 hour 56 minutes.

.. code-block:: text

    signoff 1.6d: imd_engine (block, sky130hd)
    PASS  lock, design, bench, coverage, structure, equiv, placement, mutants, gatesim, crossings,
          grid, parasitics, corners, exceptions, constrained, sdc, power, macros, ir, goals
    OPEN  size         1 of 2 items passed
    OPEN  antenna      0 of 1 items passed
    OPEN  rtl          5 of 6 items passed
    OPEN  electrical   7 of 19 items passed
    OPEN  slack        37 of 45 items passed
    OPEN  clocks       12 of 16 items passed
    OPEN  lvs          8 of 11 items passed
    OPEN  routing      4 of 23 items passed
    FAIL  drc          3 of 21 items passed, 6414 s
            fail rule/m1.2: 19322 of 'm1.2 : min. m1 spacing : 0.14um' at (1883.93, 1285.15) in imd_engine, ...
            fail rule/m3.2: 8237 of 'm3.2 : min. m3 spacing : 0.3um' at (2788.72, 2434.22) in imd_engine, ...
            fail rule/m2.2: 6005 of 'm2.2 : min. m2 spacing : 0.14um' at (2517.24, 1846.88) in imd_engine, ...
            and 15 more rules
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    SIGNOFF FAIL imd_engine (not signed off): 20 passed; failed: drc; open: size, rtl, routing, antenna, lvs, slack, clocks, electrical
    signoff: scan-sim passed: SCAN SHIFT PASS: 9 chains, lengths 3362 3362 3363 3362 3362 3363 3362 3363 110
    signoff: reset-sim passed: RESET SIM PASS: no unknown control output at 679 sample points
    signoff: check-utilization passed: ... cell utilization 41.0% (no target), core utilization 56.1% (sized at 45%)
    signoff: check-spares passed: check_spares: PASS area 2.91%, farthest cell 54.5 um, pclk flop 5.0 um from u_apb, clk flop 9.8 um from u_core_link
    signoff: check-clock-tree FAILED: clk insertion delay 6.901 ns over 3.5 ns; clk skew 2.761 ns over 0.6 ns; clk path skew 2.799 ns over 0.6 ns
    signoff: check-idle-power passed: check_idle_power: PASS idle 31.158 mW is 11.5% of full load 271.074 mW (limit 15%)

The OPEN groups are those with a row in ``signoff/pending``; DRC had none. Every figure of the open groups equals the one that the parts below gave on the same GDS. The DRC figures are new: 35,378 markers of the kit's deck in 18 rules, 33,564 of them metal spacing on met1 to met3 (m1.2 19,322, m3.2 8,237, m2.2 6,005), then small-hole and minimum-area faults (m1.7 722, m2.7 396, m3.7 125) and cut spacing (ct.2 136, via2.2 33); the sign-off's own router-rule check counts 76,836 router violations on the same layout. They are the detailed router's unrepaired markers, as the routing and lvs groups say, and wait for routing without overflow. ``runs/signoff.csv`` holds the 18 figures that ``--record`` wrote. Every miss has a row in ``signoff/pending`` with its figure.

Sign-off in parts
-----------------

Three parts of sign-off ran on the GDS, each with its own ``--out``: ``--only timing`` (7 cores given; the timer ran one mode and corner at a time), ``--only lvs`` (6 cores) beside it, and later ``--only antenna,power,ir``, ``--only drc`` (stopped before its end) and ``--only routing``. None of these is a sign-off verdict (each says ``SIGNOFF PARTIAL`` or ``FAIL`` for the checks it ran), and ``runs/signoff.csv`` was not written.

``--only timing`` (2,680 s):

.. code-block:: text

    PASS  parasitics   3 of 3 items passed, 2005 s
    FAIL  electrical   7 of 19 items passed, 2005 s
            fail slew/func/ss_100C_1v60: 8816 pins over; worst u_nbr/u_recon_edge/_07641_/A 6.391 ns (at most 0.75), ...
            fail capacitance/func/ss_100C_1v60: 294 pins over; worst u_nbr/_13800_/Y 875.6 fF (at most 360.7), u_nbr/_08791_/X 766.1 fF (at most 495.3)
            fail capacitance/func/tt_025C_1v80: 267 pins over; worst u_nbr/_13800_/Y 817 fF (at most 563.1), u_lvl_0/u_macro/dout1[22] 210 fF (at most 27.56)
            fail capacitance/func/ff_n40C_1v95: 257 pins over; worst u_lvl_0/u_macro/dout1[22] 189.9 fF (at most 27.56), ...
            note: 194 listed macro pins are held to the SDC's limits in place of their own
    FAIL  slack        37 of 45 items passed, 2008 s
            fail setup/func/ss_100C_1v60: -3.5296 ns (at least 0), u_lvl_0/u_macro/dout1[3] to u_lvl_0/p1_rdata[3]$_DFFE_PP_/D; 764 of 67336 endpoints miss, by 482.9 ns in all
            fail output_setup/func/ss_100C_1v60: -1.2839 ns (at least 0), u_src_in/fifo_read_index[0]$_DFF_PN0_/Q to scan_out[0]; 2 of 114 endpoints miss, by 1.628 ns in all
            fail hold/func/ss_100C_1v60: -0.35035 ns (at least 0), u_rec_buf/field_p0_wdata[24]$_DFF_P_/Q to u_rec_buf/field_p0_wdata[11]$_DFF_P_/SCD; 3 of 67330 endpoints miss, by 0.5587 ns in all
            fail hold/func/ff_n40C_1v95: -0.18855 ns (at least 0), (the same path); 15 of 67330 endpoints miss, by 0.6885 ns in all
    PASS  corners      12 of 12 items passed, 2009 s
    PASS  exceptions   3 of 3 items passed, 2679 s
    PASS  constrained  19 of 19 items passed, 2680 s
    FAIL  clocks       12 of 16 items passed, 2680 s
            fail port_skew/func/ss_100C_1v60/clk: 1.1849 ns (at most 0.5), u_lvl_buf/ram_drain_finished[1]$_DFF_PN0_/CLK at 4.566, mean 5.751; 87 of 615 port registers over
            fail slew/func/tt_025C_1v80: 519.14 ps (at most 150), u_lvl_buf/ram_p0_wdata[53]$_DFF_P_/CLK; 144 of 27013 pins over
    PASS  sdc          23 of 23 items passed, 2680 s

The shift mode gave the same electrical, hold and clock figures. Against the sign-off of flow-10:

- Shift-mode recovery no longer fails (-21.8 ns before): the worst path from ``rst_n`` to a reset pin meets the 12.345 ns bound with 2.112 ns to spare at the slow corner.
- The worst setup path moved from ``u_seq/last_field`` into ``u_nbr`` (-3.366 ns) to an SRAM output: ``u_lvl_0/u_macro/dout1[3]`` leaves the macro on the side that faces the core edge and reaches its capture register ``u_lvl_0/p1_rdata[3]`` through twelve wire buffers around the macro, one of them driving 424 fF; the read data arrive 7 ns after the SRAM's output (the SRAM outputs above).
- The SRAM outputs are now held to their own 27.56 fF and fail by up to 210 fF, as the trial above foresaw; the ``set_max_capacitance`` message is gone.
- The slews of up to 6.4 ns remain, but no longer on a tie net: ``u_nbr/u_recon_edge/_07641_/A`` hangs on ``u_nbr/net4848``, driven by a ``buf_12`` that setup repair added on ``u_nbr/above_luma[307]``, whose routed net runs through the congested neighbor manager. Placement parasitics did not show it; the repair with global-route parasitics above reduced such violations from 2,937 to 342 in its trial.
- Hold misses shrank from -0.898 ns on 61 to 137 endpoints at SRAM data inputs to -0.350 ns on 3 to 15 scan-shift paths inside ``u_rec_buf``.

``--only lvs`` (2,535 s):

.. code-block:: text

    FAIL  lvs          8 of 11 items passed, 2535 s
            fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 3236 faults at the macro's edge: a wire touches its inner met1 at (510.56, 2094.29), ...
            fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 17413 faults at the macro's edge: a wire touches its inner met1 at (1599.79, 335.05), ...
            fail shorts: 8896 shorts: VDD [spare_0_tie/VPB (68.31, 482.80)] with VSS [spare_0_tie/VNB (68.31, 482.80)] with u_above_0/net18274 [...], ...
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

The first short group joins VDD, VSS and signal nets across the die, as the router's 68,129 met1 shorts would. The SRAM LEFs obstruct met1 from 0.62 um inside the macro's edge, and a check of the kit's GDS found no met1 of the macro in that margin, so the wires that touch the macro's met1 cross the obstruction; they are among the router's unrepaired shorts, not a gap in the LEF. Both wait for routing without overflow.

``--only routing`` (1,453 s): no open among 257,116 signal nets, no wire outside the die or above met4, and 43,192 shorts (met1: 32,056 shorts and 16,448 spacing violations; the rest on met2 to met4 and the cuts), the router's unrepaired markers as the sign-off's own checker counts them.

``--only antenna,power,ir``:

.. code-block:: text

    OPEN  antenna      0 of 1 items passed, 504 s
            fail nets: 3436 nets break an antenna rule: cx_residual[62] on met3 at u_xq/u_forward8/_14340_/A (ratio 601.91, at most 400.00), iqr_clk_en on met3 at u_iqr/u_clock_gate/u_cell_clone_12/GATE (ratio 879.60, at most 400.00), lvl_ram_p0_addr[12] on met3 at u_lvl_1/u_macro/addr0[3] (ratio 5619.47, at most 400.00) and 3433 more
    PASS  power        4 of 4 items passed, 848 s
    PASS  ir           2 of 2 items passed, 1280 s
    figures: power_mw=313.98

The workload's power is 314 mW at the typical corner (110 mW of it in the SRAMs, as their Liberty and the configuration's 8 mW each give it, and 101 mW in the clock network), and the static drop is 0.752% on VDD and 0.760% on VSS (13.5 and 13.7 mV, worst at ``u_rec_frame``) against 3%, with the met5 straps fed at the west and east edges.

``--only drc`` ran the kit's KLayout deck on the GDS from 16:47 and had reached line 618 of the deck's 912 after 61 minutes, at 8.9 GB, when it was stopped so that this work could land. DRC has no result from this run.

The rtl check on the synthesized netlist
----------------------------------------

Before the flow went on, ``signoff run --only rtl`` ran on this run's synthesized netlist, with a trial copy of the configuration whose ``odb`` and ``gds`` named ``1_synth.odb`` (2,019 s, three cores):

.. code-block:: text

    OPEN  rtl          5 of 6 items passed, 2019 s
            fail registers: 1287 of 27151 registers' next states differ from the RTL: u_cost.stage4_maximum[1][0], ...
            note: 205 registers of the RTL have no partner: u_xq.u_forward8.grid[7][118], ...
            note: 606 registers of the final netlist have no partner: u_cost.stage4_maximum[0][11], ...

=======================================  ======================  ======================
rtl check                                flow-10 (recoded)       flow-12 synthesis
=======================================  ======================  ======================
Registers not shown equal                13,921 of 24,773        1,287 of 27,151
RTL registers without a partner          2,503                   205
Netlist registers without a partner      2,188                   606
=======================================  ======================  ======================

The points file lists 435 registers that differ, 803 undecided and 852 unmatched. Most of the rest is in small register arrays that synthesis turned into memories and mapped back to registers in wider words: ``u_cost.stage4_maximum`` is eight 11-bit entries in the RTL and two 44-bit words in the netlist (``stage4_maximum[0][0]`` to ``[0][43]``), so that its registers no longer pair by name. ``u_xq.u_forward8.grid``, ``u_iqr.u_inverse8.grid`` and ``u_lvl_buf``'s stored levels show the same pattern. A Yosys run of ``imd_cost`` alone shows where: ``memory_share`` merges the eight read ports of ``stage4_maximum`` and ``opt_mem_widen`` then reports "Widening base width of memory stage4_maximum in module imd_cost by factor 4"; with ``memory -nomap -nowiden`` neither happens.

A second synthesis in a trial folder (not in the flow) ran ``proc``, ``opt_clean`` and ``memory -nowiden`` before the first ``synth -run :fine -nofsm``, so that every register array is mapped to flip-flops, one name per entry, before the coarse passes can merge its ports. ``u_cost.stage4_maximum`` then comes out as eight 11-bit entries. The cells rose by 1.2% (222,923 against 220,206) and the area by 0.3% (3,956,809 um2 with the SRAMs). ``signoff run --only rtl`` on that netlist (1,371 s):

.. code-block:: text

    OPEN  rtl          5 of 6 items passed, 1371 s
            fail registers: 40 of 27343 registers' next states differ from the RTL: u_cost.stat_bits[0], u_iqr.bits[0][1], u_iqr.bits[0][2], u_iqr.bits[0][3], u_iqr.bits[0][4] and 35 more
            note: 2 registers of the RTL have no partner: u_seq.done_4x4[15], u_seq.done_4x4[31]

The 40 are ``u_iqr.length[0]`` to ``[7]`` (four bits each), seven bits of ``u_iqr.bits[0]``, ``u_cost.stat_bits[0]``; 968 registers stay undecided by proof and were compared over random cycles. Neither the remaining 40 nor this synthesis through placement and timing has been looked at; the change is not in the flow, so that the flow that made this GDS stays the committed one until its sign-off has a verdict.

SRAM outputs
------------

A trial on the repaired database of this run's first attempt (before the tie change) read 1,087 slew and capacitance violations with placement parasitics: the tie nets above, and SRAM outputs at 0.08 pF against their 0.0276 pF limit. A second ``repair_design`` on that database found 255 slew and 257 capacitance violations and left 5 before legalization, so the stage now runs it again after legalizing. On this run's repaired database the same report still lists 279 violations, 256 of them SRAM outputs: legalization put the new buffers back where the first ones were. Every one of the 256 is an output of the port that faces the core edge, 32 on each of eight SRAMs:

.. code-block:: text

    u_above_0/u_macro/dout0   u_above_1/u_macro/dout0   u_src_even/u_macro/dout0   u_src_odd/u_macro/dout0
    u_lvl_0/u_macro/dout1     u_lvl_2/u_macro/dout1     u_rec_field/u_macro/dout1  u_rec_frame/u_macro/dout1

    pin u_lvl_0/u_macro/dout1[28] at 3519 67
      load u_lvl_0/wire26245 sky130_fd_sc_hd__clkbuf_2 at 3519 508
     Wire capacitance: 0.0762

The SRAMs of the north and south rows, and the top and bottom SRAMs of the levels column, lie within one row pitch of the core edge, and the rows in that gap are cut. So the first buffer of an edge-side output sits on the far side of the macro, 440 um of wire away, while the limit allows about 140 um at that wire's 0.17 fF per micron. ``u_lvl_1``, in the middle of the column, has no such miss. The same ports' clock pins are the six that hang 407 to 725 um from their leaf. The floorplan needs rows between these SRAMs and the core edge, or an orientation that turns these ports inward; neither is in this run.
