# imd_engine flow settings

# Design
export DESIGN_NAME = imd_engine
export DESIGN_NICKNAME = imd_engine
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_INCLUDE_DIRS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
export SDC_FILE = constraints/imd_engine_func.sdc
export NUM_CORES = 12

# SRAM views
# The Liberty copies drop the 0.04 ns input slew limit, which stops repair_design at the slow corner (RSZ-0090).
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_BUILD ?= build/flow
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/sram/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners
STDCELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis
# ABC_AREA selects the script that maps for delay. With the stock adder map the adders came out slower.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
# -nofsm keeps the RTL's state encodings, so that sign-off's rtl check can pair every register
# (run flow-12); flow/synth.tcl adds it to the one synth call that takes no SYNTH_ARGS.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_SCRIPT = $(abspath flow/synth.tcl)
export ABC_CLOCK_PERIOD_IN_PS = 12345
export SKIP_REPORT_METRICS = 1

# Floorplan
# FLOOR_CELL_AREA is the standard-cell area of the first synthesis, in um2.
export FLOOR_CELL_AREA = 1558000
export FLOOR_UTILIZATION = 0.45
export FLOOR_ASPECT = 1.5
export FLOOR_CHANNEL = 60
export FLOOR_EDGE_CHANNEL = 60
# Rows between the north and south SRAMs and the core edge, for the port that faces it
export FLOOR_SRAM_EDGE_GAP = 40
# Depth of the soft placement blockage along the pin edge of each SRAM that faces the core (um, 0: none)
# Run flow-25: 25 um took the SRAM read-data nets that global routing detoured from 55 to 38.
export FLOOR_SRAM_PIN_BAND = 25

# SRAM top edges sit on a multiple of 6.9 um, the global-routing cell. At 0.8 um above one
# (runs flow-19 to flow-25), the cells that held the top pins also held 0.8 um of the macro,
# and global routing led up to 55 SRAM read-data nets round detours of up to 1.4 mm; with the
# edges on the cells none (run flow-24's experiments, run flow-26).
export FLOOR_MACRO_PITCH = 6.9
export FLOOR_MACRO_TOP_OFFSET = 0

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# Timing weights cost five minutes of placement and the repair stage met setup without them.
# The cells fill a third of the free rows. At a target density of 0.55 the placer packed the
# neighbor manager beside the above-row SRAMs, and global routing overflowed there (run flow-07).
export PLACE_DENSITY = 0.40
# Routability-driven placement inflates the cells of congested regions (trial in run flow-09).
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0

# Timing repair
# Hold is repaired once the clock tree is built, with HOLD_SLACK_MARGIN.
export SETUP_SLACK_MARGIN = 0.0
# The fast-corner hold of run flow-22 fell from 0.042 ns after the tree (estimate, margin
# 0.05 ns) to -0.089 ns at global routing and -0.098 ns routed.
export HOLD_SLACK_MARGIN = 0.15
# The slew margin leaves room for the nets whose routed wires read up to twice the scaled
# estimate (flow/wire_rc.tcl): 0.75 ns less 30% at 1.6 times the platform's capacitance.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# Signal wire capacitance before routing, as a multiple of the platform's met1 estimate
export EST_SIGNAL_CAP_SCALE = 1.6

# Clock tree and routing
# Registers for each copy of a unit clock gate, which drives leaf buffers of up to 20 registers.
# Fewer copies cut the clock power that runs in idle (run cts-06).
export CTS_GATE_GROUP = 48
export CTS_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
# Widest gate group (um, half the perimeter of its box) and the regions of each clk trunk level,
# an even number of inverting levels
export CTS_GATE_SPAN = 250
export CTS_TRUNK_FANOUTS = 4 4 4 2
# Rounds of delay cells that bring the early leaf buffers of the clk tree to the latest
export CTS_BALANCE_ROUNDS = 3
# Global-route capacity on met1 to met4, lowered most where the pins crowd.
# From 0.45, 0.35, 0.1 and 0.1, these took the overflow of flow-19's tree database from 420 to
# 130 edges, 71 with no macro extension, and 2 with 30 congestion iterations (44 s).
export GRT_LAYER_ADJUSTMENTS = met1 0.4 met2 0.3 met3 0.05 met4 0.05
export GRT_MACRO_EXTENSION = 0
export GRT_CONGESTION_ITERATIONS = 50
# Global routing ended without overflow from run flow-19 to flow-22 and stopped the stage
# otherwise. After the larger repair of run flow-23 it left 3 overflowing edges, each one
# route over a gcell of no capacity at an SRAM's pin edge, and the setting was 1 from then on.
# With the SRAM top edges and the source SRAMs' east edge on cell boundaries (run flow-27) none
# overflowed, and at 0 the stage wrote the same database, byte for byte (run flow-29), so the
# stage stopped on any overflow. With a spare flop in every group of the 45 um lattice (run
# flow-36) the router left 92 overflow units after its 50 extra iterations (met1 28, met2 5,
# met3 58, met4 1), one or two at a gcell edge, nearly all on neighbor-manager nets, half of them
# in the gcell column at x = 565.8 um, so the stage again ends with the overflow reported and the
# detailed router resolves it. The no-overflow target is listed as missed.
export GRT_ALLOW_CONGESTION = 1
# Antenna diodes at global routing (0: layer jumpers only). With jumpers alone, the routing stage's
# antenna round on the base with spare groups fixed before placement found 1,459 nets, put 3,795
# diodes in and was still rerouting after ten iterations (run flow-40); with diodes here, five
# rounds put 9,131 diodes in, legalized, and left 57 nets over the ratio with its 30% margin at
# global routing (run flow-42).
export GRT_ANTENNA_DIODES = 1
# Gate area given to each SRAM input, which its LEF leaves out
export SRAM_GATE_AREA = 0.06
# Detailed routing runs on more threads than the other stages, pinned for repeatable results.
export ROUTE_THREADS = 14
# Rounds of antenna repair after detailed routing, which runs to convergence
export DRT_ANTENNA_ROUNDS = 1

# Repair on the routed database
# 1 repairs and routes again; 0 passes the routed database on. In run flow-22 the router
# had not converged after the repair (767 violations after 15 iterations, 2 h 5 min), with
# 3,619 slew misses to repair; run flow-23 left 357 slew pins and 16 setup endpoints to it.
export ROUTE_REPAIR = 1
# OpenRCX rules of the kit for the routed database's slow and fast corners
export ROUTE_RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ROUTE_RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# The kit's technology LEF, whose cut resistances the extraction takes (flow/cut_resistance.tcl)
export ROUTE_CUT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# Margins of the repair with extracted parasitics, before fill. The slew and capacitance
# margins are smaller than those before routing, which allow for the wires' estimate.
export ROUTE_SLEW_MARGIN = 10
export ROUTE_CAP_MARGIN = 10
# Hold is repaired at the slow and fast corners only, and sign-off's typical corner read up to
# 0.090 ns less slack than the fast one on the hold misses of run flow-23 (input paths, whose
# clock arrives later at typical): the hold margin covers that. 1,091 endpoints had less than
# 0.15 ns of hold slack at the fast corner there, and 153 less than 0.10 ns.
export ROUTE_SETUP_MARGIN = 0.05
export ROUTE_HOLD_MARGIN = 0.12
# Moves that the setup repair on the routed database leaves out. On the routed base with the
# spare-flop lattice, repair_timing stopped with RSZ-0074 (the global route of
# u_nbr/u_edge8/_0059_ as read back from the guides reaches 1 of its 2 loads) whenever buffering
# or buffer removal was allowed, and set_dont_touch on the net or its cells did not stop it;
# without those two moves the repair ran through (run flow-37). Empty allows every move.
export ROUTE_SETUP_SKIP = -skip_buffering -skip_buffer_removal
# Rounds of antenna repair after the repair's routing, and the margin on the antenna ratio
# that leaves room for the later rerouting (flow-19: 225 nets still broke the rule after
# the routing stage's one round). None on the base with the spare-flop lattice: its first round
# put diodes on 166 nets, and after ten iterations the router spent 17 minutes on one thread
# for the eleventh and still had 74 violations (run flow-37), so the stage ends with its routing.
export ROUTE_REPAIR_ANTENNA_ROUNDS = 0
export ROUTE_REPAIR_ANTENNA_MARGIN = 10
# Cells whose nets each round of the repair routes again. The router stopped with DRT-1231
# (no access point) on RESET_B of u_seq/ps_tag[3] after the repair had touched its reset net
# (run flow-27); routed again with the cell's other nets, it found one. On the base with the
# spare-flop lattice the same stop came on RESET_B of u_seq/done_4x4[30] and u_seq/si_slot[1]
# (run flow-37).
export ROUTE_REPAIR_REROUTE_CELLS = u_seq/ps_tag[3]$$_DFF_PN0_ u_seq/done_4x4[30]$$_DFFE_PN0P_ u_seq/si_slot[1]$$_DFFE_PN0P_
# Last repair round after the antenna rounds, in a session of its own (flow/route_eco.tcl):
# 1 repairs setup and hold again (and slew and capacitance with ROUTE_ECO_DESIGN) and routes the
# changed nets; 0 passes the database on. In the repair stage's own session this round stopped
# with RSZ-0074 (run flow-27). On the base with the spare-flop lattice it took setup from -0.671
# to -0.437 ns and hold at the fast corner from -0.125 to +0.111 ns in 52 minutes (run flow-38).
export ROUTE_ECO = 1
# Antenna rounds after its routing. None: the repair stage's first round on the same base put
# 973 diodes in and had 74 router violations left after 11 iterations (run flow-37); the round's
# routing leaves 166 antenna nets in its own count, as sign-off read on the repair stage's
# database (runs flow-37 and flow-38).
export ROUTE_ECO_ANTENNA_ROUNDS = 0
# 1 runs repair_design first. Off: on the base with the spare-flop lattice it put a
# clkbuf_1 on a net that it saw without parasitics, which then drove 0.304 pF of routed wire
# with a 5.5 ns slew and took setup from -0.671 to -4.414 ns at the stage's end (run flow-38,
# first trial).
export ROUTE_ECO_DESIGN = 0
# Moves that its setup repair leaves out (as ROUTE_SETUP_SKIP): every move that makes a net,
# since the new net has no parasitics until it is routed and the repair would judge it as
# free (run flow-38); the repair then resizes and swaps pins.
export ROUTE_ECO_SETUP_SKIP = -skip_buffering -skip_buffer_removal -skip_gate_cloning
# Repeater for the far loads of nets still over the slew limit after repair_design, which
# buffered none of them in run flow-30 (empty: none). Off until a run shows the router
# converging after it: in trial c of run flow-30, 20 buf_8 repeaters went in, and the routing
# of the 64 nets that they touched went from 8,031 violations to 2,172 over six iterations;
# the seventh had run 42 minutes when the trial was stopped. Set it to sky130_fd_sc_hd__buf_8
# to try it.
export ROUTE_ECO_SPLIT_BUFFER =

