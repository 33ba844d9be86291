# imd_engine clock tree

source flow/load.tcl
source flow/checks.tcl
source flow/wire_rc.tcl
load_stage 1
scale_signal_wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the port behind a clock net through buffers and inverters only
proc ungated_port {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {__(clkbuf|buf|clkinv|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well before the
# registers that capture their outputs. They join the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin has no clock"
        }
        set port [ungated_port $net]
        if {$port eq ""} {
            error "[$inst getName]/$pin is not on an ungated clock"
        }
        lappend sram_pins [list $iterm $port]
        $iterm disconnect
    }
}
puts "flow: [llength $sram_pins] SRAM clock pins set aside"

# Copy the unit clock gates beside their registers
source flow/clock_trunk.tcl
source flow/clone_gates.tcl
clock_tree_setup sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_4
clone_clock_gates $::env(CTS_GATE_GROUP) $::env(CTS_GATE_CELL) $::env(CTS_GATE_SPAN)

# Put leaf buffers below every gate and gate copy
# A sdlclkp_4 reaches 150 ps of slew at the typical corner with about 0.05 pF, which 15 registers
# and their wire exceed (run cts-06).
set gates {}
foreach inst [$block getInsts] {
    if {[string match "sky130_fd_sc_hd__*dlclkp_*" [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        leaf_buffers $net
    }
}
puts "flow: [llength $gates] clock gates, [llength $::clock_leaves] leaf buffers below them"

# Build the clk trunk
# Each node has one clkinv_16 for each of its regions, and the last level drives the gates and the
# drivers of ungated register groups. A clkinv_16 has no inner stage. Its levels took 0.32 to
# 0.75 ns, against 0.64 to 0.92 ns for the clkbuf_16 levels of run cts-05 (run cts-06).
build_clock_trunk clk $::env(CTS_TRUNK_FANOUTS)

# Build the pclk tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets pclk -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
    -no_insertion_delay -apply_ndr none -repair_clock_nets

# Hang each SRAM clock pin on the register tree
# A buffer beside the pin joins the net that feeds the nearest ungated leaf buffer or clock gate,
# so the pin sits one buffer below the same branch as the registers of that leaf. A leaf is a net
# driven by a clock buffer whose loads are all register clock pins.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match "clknet*" [$net getName]]} continue
    set driver ""
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            incr registers
        } else {
            incr others
        }
    }
    if {$driver eq "" || $registers == 0 || $others > 0} continue
    if {![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} continue
    set port [ungated_port $net]
    if {$port eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list [[[$driver getInst] findITerm A] getNet] $port $x $y]
}
# The clock pin of each clock gate and gate copy is a leaf too: most registers beside the SRAMs
# are gated, and the nearest ungated leaf buffer lay up to 1,178 um from an SRAM (run flow-10).
foreach inst [$block getInsts] {
    if {![string match "sky130_fd_sc_hd__*dlclkp_*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set port [ungated_port $net]
    if {$port eq ""} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $net $port $x $y]
}
puts "flow: [llength $leaves] ungated leaf nets and clock gate inputs"
set sram_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set index 0
foreach entry $sram_pins {
    lassign $entry iterm port
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf branch leaf_port x y
        if {$leaf_port ne $port} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no ungated $port leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "clknet_sram_$index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf_net
    $iterm connect $leaf_net
    puts [format "flow: %s/%s on %s through clkbuf_sram_%d, %.1f um from the nearest leaf buffer" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $index [expr {$best_distance / double($dbu)}]]
    incr index
}

# Buffer pclk at its port
# Unbuffered, the port drove the wire from the edge to the tree's root, with a slew of 3.3 ns.
# The buffer goes in once the tree is built, which would otherwise take it for a finished tree.
# The clk trunk has its own port stage.
foreach port {pclk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[$bterm getNet] getName]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_root
}

# Delay the early leaf buffers of the clk tree
# The SRAM clock pins are held 0.15 ns ahead of the latest register, so that no SRAM is the
# latest sink.
set leaves [lmap name $::clock_leaves {list $name 0.0}]
for {set sram 0} {$sram < [llength $sram_pins]} {incr sram} {
    lappend leaves [list clkbuf_sram_$sram 0.15]
}
balance_clock_tree $::env(CTS_BALANCE_ROUNDS) $leaves

# Legalize the clock buffers
detailed_placement -max_displacement {600 600}
global_connect

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_before_repair

# Buffer the enables and scan enable of the gate copies
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup, then hold at both corners
# The scan enable is free in the flow's constraints, so the shift paths get their hold buffers here.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

# Legalize
detailed_placement -max_displacement {600 600}
check_placement -verbose
global_connect

# Give the clk trunk double spacing on met3 and met4
# Up to four branches leave a node side by side and run up to 1.5 mm. The rule goes on after
# timing repair, which is left with the plain wires it was timed on.
create_ndr -name clock_trunk -spacing {met3:met4 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[regexp {^clknet_(port|root|trunk)_clk} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "flow: clock_trunk rule on $trunk_nets clk trunk nets"

# Check the result
save_stage
estimate_parasitics -placement
check_macros
check_supplies
check_constraints
report_stage cts
