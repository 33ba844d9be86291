# Clock trunk

# Split located items in two halves of equal weight across the longer side of their box
proc split_items {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set total 0.0
    foreach item $sorted {
        set total [expr {$total + [lindex $item 3]}]
    }
    set sum 0.0
    set cut 0
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 3]}]
        incr cut
        if {$sum >= $total / 2.0} break
    }
    set cut [expr {min($cut, [llength $sorted] - 1)}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Weighted centre of located items, moved out of the SRAMs
proc items_centre {items} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach item $items {
        lassign $item iterm x y weight
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set total [expr {$total + $weight}]
    }
    set x [expr {round($sum_x / $total)}]
    set y [expr {round($sum_y / $total)}]
    foreach box $::trunk_keepouts {
        lassign $box x_min y_min x_max y_max
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
        set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
            [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Place a clock buffer between two nets
proc trunk_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    incr ::trunk_buffers
    return $net
}

# Move clock pins to a net
proc move_pins {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Build one trunk level
# A node has one buffer for each of its regions, side by side at the node's centre, so that each
# buffer drives a single branch. The last level's buffers drive their regions' clock gates and
# leaf buffers. Each entry of fanouts is the number of regions at one level, a power of two.
proc trunk_node {items fanouts input name} {
    lassign [items_centre $items] x y
    set regions [list $items]
    set fanout [lindex $fanouts 0]
    for {set count 1} {$count < $fanout} {set count [expr {$count * 2}]} {
        set halves {}
        foreach region $regions {
            if {[llength $region] < 2} {
                lappend halves $region
            } else {
                lappend halves {*}[split_items $region]
            }
        }
        set regions $halves
    }
    set index 0
    foreach region $regions {
        if {[llength $region] == 0} continue
        set child "${name}_$index"
        set net [trunk_buffer $::trunk_master "clkbuf_trunk$child" $x $y $input]
        if {[llength $fanouts] > 1} {
            trunk_node $region [lrange $fanouts 1 end] $net $child
        } else {
            lappend ::trunk_regions $net
            trunk_leaves $region $net $child
        }
        incr index
    }
}

# Give a region's registers leaf buffers
# The clock gates stay on the region's net. The registers are split in halves until every group
# is within the gate group's size and span, and each group gets a leaf buffer about as strong as
# a gate copy, so that gated and ungated registers see about the same delay.
proc trunk_leaves {items net name} {
    set gates {}
    set registers {}
    foreach item $items {
        if {[lindex $item 3] >= 1.0} {
            lappend gates $item
        } else {
            lappend registers $item
        }
    }
    move_pins $gates $net
    set groups {}
    set pending {}
    if {[llength $registers]} {
        set pending [list $registers]
    }
    while {[llength $pending]} {
        set group [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] > $::env(CTS_GATE_GROUP) || ([llength $group] > 1 && $span > $::trunk_span)} {
            lappend pending {*}[split_items $group]
        } else {
            lappend groups $group
        }
    }
    set index 0
    foreach group $groups {
        lassign [items_centre $group] x y
        set leaf_net [trunk_buffer $::trunk_leaf_master "clkbuf_leaf${name}_$index" $x $y $net]
        move_pins $group $leaf_net
        incr ::trunk_leaf_buffers
        incr index
    }
}

# Build the trunk of a clock port
proc build_clock_trunk {port fanouts buffer_cell leaf_cell} {
    set block [ord::get_db_block]
    set ::trunk_master [[ord::get_db] findMaster $buffer_cell]
    set ::trunk_leaf_master [[ord::get_db] findMaster $leaf_cell]
    set ::trunk_buffers 0
    set ::trunk_leaf_buffers 0
    set ::trunk_regions {}
    set ::trunk_span [expr {$::env(CTS_GATE_SPAN) * [$block getDbUnitsPerMicron]}]

    # Keep buffers off the SRAMs
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set ::trunk_keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::trunk_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }

    # Collect the clock gates and registers on the port's net
    # A gate weighs as much as a full group of registers, since each stands for one leaf.
    set net [[$block findBTerm $port] getNet]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[string match "*dlclkp*" [[$inst getMaster] getName]]} {
            lappend items [list $iterm $x $y 1.0]
        } else {
            lappend items [list $iterm $x $y [expr {1.0 / $::env(CTS_GATE_GROUP)}]]
        }
    }

    trunk_node $items $fanouts $net "_$port"
    puts "flow: $port trunk with fanouts $fanouts, [expr {$::trunk_buffers - $::trunk_leaf_buffers}] trunk buffers, $::trunk_leaf_buffers leaf buffers, [llength $items] clock pins"
}

# Latest clock arrival at the loads of a net
proc latest_arrival {net} {
    set latest 0.0
    foreach pin [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction==input"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

# Output net of a leaf driver, past the delay cells ahead of it
proc leaf_output {inst} {
    while {1} {
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set output [$pin getNet]
            }
        }
        if {$output eq "" || ![string match "clkdly_*" [$inst getName]]} {
            return $output
        }
        set inst ""
        foreach pin [$output getITerms] {
            if {[$pin isInputSignal]} {
                set inst [$pin getInst]
            }
        }
        if {$inst eq ""} {
            return ""
        }
    }
}

# Put delay cells ahead of a clock pin, about delay ns in all
proc delay_pin {iterm delay name} {
    set added 0.0
    set index 0
    foreach entry $::balance_cells {
        lassign $entry master cell_delay
        while {$delay - $added >= $cell_delay + $::balance_margin} {
            lassign [[$iterm getInst] getLocation] x y
            set input [$iterm getNet]
            set cell [odb::dbInst_create [ord::get_db_block] $master "clkdly_${name}_$index"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set net [odb::dbNet_create [ord::get_db_block] "clknet_dly_${name}_$index"]
            $net setSigType CLOCK
            [$cell findITerm A] connect $input
            [$cell findITerm X] connect $net
            $iterm disconnect
            $iterm connect $net
            set added [expr {$added + $cell_delay}]
            incr index
            incr ::balance_count
        }
    }
    return $added
}

# Delay the early branches of the trunk to meet the latest
# Each round times the tree at the slow corner and adds delay cells first at the input of each
# region buffer, by the slack of its latest register, and then at each gate, leaf buffer and SRAM
# buffer of the region. The cells' delays are nominal, so the next round adds what is left.
proc balance_clock_tree {rounds} {
    # Add a cell where it overshoots the slack by 0.03 ns at most
    # The smallest cell adds about 0.25 ns, so each driver is left up to 0.22 ns early. With no
    # overshoot allowed, the skew stayed above the 0.6 ns limit (run cts-05).
    set ::balance_margin -0.03

    # Delay cells, with their delays at the slow corner and late derate in the built tree
    set ::balance_cells {}
    foreach {cell delay} {clkdlybuf4s50_1 1.0 clkdlybuf4s25_1 0.65 clkdlybuf4s15_1 0.5 clkbuf_2 0.25} {
        lappend ::balance_cells [list [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $delay]
    }
    set_propagated_clock [all_clocks]
    for {set round 1} {$round <= $rounds} {incr round} {
        set ::balance_count 0

        # Legalize before timing
        # Buffers and delay cells are created side by side, and their wires to each other, short
        # until they are legalized, then added up to 0.1 ns a cell.
        detailed_placement -max_displacement {600 600}
        estimate_parasitics -placement

        # Find each region's leaf drivers and their latest registers
        set latest 0.0
        set regions {}
        foreach net $::trunk_regions {
            set drivers {}
            set region_latest 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set output [leaf_output [$iterm getInst]]
                if {$output eq ""} continue
                set arrival [latest_arrival $output]
                lappend drivers [list $iterm $arrival]
                set region_latest [expr {max($region_latest, $arrival)}]
            }
            lappend regions [list $net $region_latest $drivers]
            set latest [expr {max($latest, $region_latest)}]
        }

        # Delay each region, then each driver in it
        set region_index 0
        foreach region $regions {
            lassign $region net region_latest drivers
            set buffer_input [[[$net getFirstOutput] getInst] findITerm A]
            set added [delay_pin $buffer_input [expr {$latest - $region_latest}] "r${round}_$region_index"]
            set driver_index 0
            foreach driver $drivers {
                lassign $driver iterm arrival
                delay_pin $iterm [expr {$latest - $arrival - $added}] "r${round}_${region_index}_$driver_index"
                incr driver_index
            }
            incr region_index
        }
        puts [format "flow: clock balance round %d, latest register at %.3f ns, %d delay cells added" $round $latest $::balance_count]
    }
}

