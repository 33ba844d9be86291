# imd_engine spare cells

# Make an instance at a point, in microns
proc spare_cell {block name master_name x y} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Make a tie cell and return its low and high nets
proc spare_tie {block name x y} {
    set tie [spare_cell $block "${name}_tie" sky130_fd_sc_hd__conb_1 $x $y]
    set low [odb::dbNet_create $block "${name}_low"]
    set high [odb::dbNet_create $block "${name}_high"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    return [list $tie $low $high]
}

# Place one group of gates with every input tied low and a scan flop on a register's clock
# The spares were 2.35% of the cell area at placement and 1.89% after repair, hold buffers and
# the clock tree (run flow-10), so each group has two gates more than at first. A group laid
# before placement has no register yet, and join_spares gives its flop a clock later.
proc spare_group {block name x y {register {}}} {
    lassign [spare_tie $block $name [expr {$x + 6.0}] $y] tie low high

    # Centre the scan flop on the point
    # Its scan input takes its own output until the chains are stitched, as in flow/scan.tcl.
    set flop [spare_cell $block "${name}_sdfrtp_1" sky130_fd_sc_hd__sdfrtp_1 [expr {$x - 5.75}] $y]
    set output [odb::dbNet_create $block "${name}_q"]
    [$flop findITerm Q] connect $output
    [$flop findITerm SCD] connect $output
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    if {[llength $register]} {
        spare_clock $flop $register
    }
    set placed [list $flop $tie]
    set offset 8.0

    # Add the gates
    foreach {cell inputs} {
        sky130_fd_sc_hd__inv_2    {A}
        sky130_fd_sc_hd__nand2_2  {A B}
        sky130_fd_sc_hd__nor2_2   {A B}
        sky130_fd_sc_hd__mux2_1   {A0 A1 S}
        sky130_fd_sc_hd__buf_2    {A}
        sky130_fd_sc_hd__a21oi_2  {A1 A2 B1}
        sky130_fd_sc_hd__o21ai_2  {A1 A2 B1}
    } {
        set short [regsub {^sky130_fd_sc_hd__} $cell ""]
        set inst [spare_cell $block "${name}_$short" $cell [expr {$x + $offset}] $y]
        foreach pin $inputs {
            [$inst findITerm $pin] connect $low
        }
        lappend placed $inst
        set offset [expr {$offset + 4.0}]
    }
    return $placed
}

# Put a spare flop on a register's clock net and scan enable
proc spare_clock {flop register} {
    lassign $register - - clock_net enable_net
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm CLK] connect $clock_net
}

# Index the registers of the clock ports and the unit clock gates in 100 um buckets
# Each entry holds a register's place in microns, its clock net and its scan enable net. The
# entry clocks of the output queues are left out, because a spare on one would be clocked only
# when its entry is written.
proc register_grid {block} {
    set dbu [$block getDbUnitsPerMicron]
    set ports [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
    set grid [dict create]
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        set enable [$inst findITerm SCE]
        if {$clock eq "NULL" || $enable eq "NULL"} continue
        set clock_net [$clock getNet]
        set enable_net [$enable getNet]
        if {$clock_net eq "NULL" || $enable_net eq "NULL"} continue
        if {$clock_net ni $ports && ![regexp {^u_[a-z_]+/gated_clk$} [$clock_net getName]]} continue
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        dict lappend grid [list [expr {int($x / 100)}] [expr {int($y / 100)}]] [list $x $y $clock_net $enable_net]
    }
    return $grid
}

# Find the register nearest a point, Manhattan, on any indexed clock or on the one given
# A register in the ring of buckets r away lies at least (r - 1) buckets off.
proc nearest_register {grid x y {clock_net ""}} {
    set column [expr {int($x / 100)}]
    set row [expr {int($y / 100)}]
    set best {}
    set best_distance Inf
    for {set ring 0} {$ring < 64 && $best_distance > ($ring - 1) * 100.0} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $grid $key]} continue
                foreach register [dict get $grid $key] {
                    lassign $register register_x register_y net
                    if {$clock_net ne "" && $net ne $clock_net} continue
                    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
                    if {$distance < $best_distance} {
                        set best $register
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {[llength $best] == 0} {
        error "no register found near $x, $y um"
    }
    return $best
}

# Find the middle of the cells under an instance prefix, in microns
proc cells_centre {block prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match "${prefix}/*" [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "no cells under $prefix"
    }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Move a point out of every macro and its halo, staying in the core
proc outside_macros {x y boxes halo core} {
    lassign $core core_left core_bottom core_right core_top
    foreach box $boxes {
        lassign $box left bottom right top
        set left [expr {$left - $halo}]
        set bottom [expr {$bottom - $halo}]
        set right [expr {$right + $halo}]
        set top [expr {$top + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves {}
        if {$left >= $core_left} { lappend moves [list [expr {$x - $left}] $left $y] }
        if {$right <= $core_right} { lappend moves [list [expr {$right - $x}] $right $y] }
        if {$bottom >= $core_bottom} { lappend moves [list [expr {$y - $bottom}] $x $bottom] }
        if {$top <= $core_top} { lappend moves [list [expr {$top - $y}] $x $top] }
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    return [list $x $y]
}

# Add a group at every free spot of the core that is still farther than reach from one
# Spots are taken every 10 um outside the macros, and the new group stands outside their halos.
proc fill_holes {points boxes halo core place_box reach} {
    lassign $core left bottom right top
    set buckets [dict create]
    foreach point $points {
        lassign $point x y
        dict lappend buckets [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $point
    }
    set added 0
    for {set y $bottom} {$y <= $top} {set y [expr {$y + 10.0}]} {
        for {set x $left} {$x <= $right} {set x [expr {$x + 10.0}]} {
            set free 1
            foreach box $boxes {
                lassign $box box_left box_bottom box_right box_top
                if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} {
                    set free 0
                    break
                }
            }
            if {!$free} continue

            # Look for a group in the nine buckets around the spot
            set column [expr {int($x / $reach)}]
            set row [expr {int($y / $reach)}]
            set covered 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                    if {![dict exists $buckets $key]} continue
                    foreach other [dict get $buckets $key] {
                        lassign $other other_x other_y
                        if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
                            set covered 1
                            break
                        }
                    }
                }
            }
            if {$covered} continue

            # Put a group on the spot
            set point [outside_macros [expr {max(min($x, [lindex $place_box 2]), [lindex $place_box 0])}] \
                           [expr {max(min($y, [lindex $place_box 3]), [lindex $place_box 1])}] $boxes $halo $place_box]
            lappend points $point
            lassign $point point_x point_y
            dict lappend buckets [list [expr {int($point_x / $reach)}] [expr {int($point_y / $reach)}]] $point
            incr added
        }
    }
    puts "flow: $added spare groups added where the lattice left a spot farther than $reach um"
    return $points
}

# Index the rows and the cells already placed in them, in database units
# Each row entry holds the segments at that height, {left right orient site}, and each
# occupancy entry the spans {left right} taken in that row.
proc row_index {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site [[$row getSite] getWidth]
        set right [expr {$x + [$row getSiteCount] * $site}]
        dict lappend rows $y [list $x $right [$row getOrient] $site]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return [list $rows $taken]
}

# Fix a cell on the free sites nearest its wanted lower-left corner, in database units
# Before global placement only the tap cells and earlier spares hold sites, so the cell keeps
# its place through every later legalization.
# A tie cell keeps one free site on each side, as its placement padding asks.
proc spare_fix {inst x y} {
    upvar #0 spare_rows rows spare_taken taken spare_row_height height spare_row_base base
    set master [$inst getMaster]
    set pad [expr {[$master getName] eq "sky130_fd_sc_hd__conb_1" ? [[$master getSite] getWidth] : 0}]
    set width [expr {[$master getWidth] + 2 * $pad}]
    set best {}
    set best_cost Inf
    set row [expr {round(($y - $base) / double($height))}]
    for {set step 0} {$step < 40} {incr step} {
        set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        set row_y [expr {$base + ($row + $offset) * $height}]
        set rise [expr {abs($row_y - $y)}]
        if {$rise > $best_cost && $step % 2 == 0} break
        if {![dict exists $rows $row_y]} continue
        set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
        foreach segment [dict get $rows $row_y] {
            lassign $segment left right orient site
            set start $left
            foreach span [concat $spans [list [list $right $right]]] {
                lassign $span span_left span_right
                if {$span_right <= $start} continue
                set stop [expr {min($span_left, $right)}]
                if {$stop - $start >= $width} {
                    set spot [expr {max($start, min($x, $stop - $width))}]
                    set spot [expr {$left + int(ceil(($spot - $left) / double($site))) * $site}]
                    if {$spot + $width > $stop} {
                        set spot [expr {$spot - $site}]
                    }
                    set cost [expr {abs($spot - $x) + $rise}]
                    if {$spot >= $start && $cost < $best_cost} {
                        set best [list $spot $row_y $orient]
                        set best_cost $cost
                    }
                }
                set start [expr {max($start, $span_right)}]
                if {$start >= $right} break
            }
        }
    }
    if {![llength $best]} {
        error "no free sites for [$inst getName] near $x, $y in database units"
    }
    lassign $best spot row_y orient
    $inst setOrient $orient
    $inst setLocation [expr {$spot + $pad}] $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $spot [expr {$spot + $width}]]
    return [list [expr {$spot + $width}] $row_y]
}

# Find the macros' boxes, in microns
proc macro_boxes {block} {
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $boxes
}

# Find the part of the core that a group's points may take, in microns
# A group runs about 25 um east of its point.
proc spare_core_box {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [list [expr {[$core xMin] / double($dbu) + 5.0}] [expr {[$core yMin] / double($dbu) + 5.0}] \
                 [expr {[$core xMax] / double($dbu) - 25.0}] [expr {[$core yMax] / double($dbu) - 5.0}]]
}

# Lay the spare groups on a diamond lattice before global placement
proc lay_spares {pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_box [spare_core_box $block]
    lassign $core_box core_left core_bottom core_right core_top

    set boxes [macro_boxes $block]

    # Lay the points
    # Points at (i, j) * pitch with i + j even leave every spot within one pitch, Manhattan, of a group.
    # Points inside a macro move to its nearest edge, and points that land on an earlier one are dropped.
    # The lattice runs one pitch past every core edge and is clipped to it, so each edge has a group
    # every pitch. Starting at the west and south edges left spots there 59.3 um from a group (run flow-31).
    set taken [dict create]
    set points {}
    for {set j -1} {$core_bottom + $j * $pitch <= $core_top + $pitch} {incr j} {
        for {set i [expr {-($j % 2)}]} {$core_left + $i * $pitch <= $core_right + $pitch} {incr i 2} {
            set x [expr {max(min($core_left + $i * $pitch, $core_right), $core_left)}]
            set y [expr {max(min($core_bottom + $j * $pitch, $core_top), $core_bottom)}]
            lassign [outside_macros $x $y $boxes 12.0 $core_box] x y
            set key [list [expr {int($x / 20)}] [expr {int($y / 20)}]]
            if {[dict exists $taken $key]} continue
            dict set taken $key 1
            lappend points [list $x $y]
        }
    }

    # Fill the holes that the moves around the macros leave
    # A channel between two SRAMs whose lattice points moved to the far edges left a cell 59.1 um
    # from a spare flop after placement (run flow-33).
    set core_edges [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                         [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
    set points [fill_holes $points $boxes 12.0 $core_edges $core_box $pitch]

    # Make the groups and fix each on free sites, the flop centred on its point
    # Fixed before global placement, they are blockages that the placer spreads the logic around.
    # Dropped on the placed logic, they moved its cells in legalization, and global routing then
    # overflowed in the neighbor manager (run flow-36).
    lassign [row_index $block] ::spare_rows ::spare_taken
    set ::spare_row_base [lindex [lsort -integer [dict keys $::spare_rows]] 0]
    set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set groups 0
    set cells 0
    foreach point $points {
        lassign $point x y
        set placed [spare_group $block "spare_flop_$groups" $x $y]
        set flop [lindex $placed 0]
        set wanted_x [expr {round($x * $dbu) - [[$flop getMaster] getWidth] / 2}]
        set wanted_y [expr {round($y * $dbu) - $::spare_row_height / 2}]
        foreach inst $placed {
            lassign [spare_fix $inst $wanted_x $wanted_y] wanted_x wanted_y
        }
        incr cells [llength $placed]
        incr groups
    }
    puts "flow: $groups spare groups, $cells cells, fixed at a $pitch um pitch"
}

# Give the spare flops their clocks once the registers are placed, add the unit groups and stitch
proc join_spares {chain_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [register_grid $block]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match "spare_flop_*_sdfrtp_1" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set register [nearest_register $registers [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        spare_clock $inst $register
        dict incr flops [[lindex $register 2] getName]
    }

    # Put two groups by the APB registers, the crossing and the structure decision
    # The APB and crossing flops take the ungated clock, since a synchronizer must run in every
    # cycle. The others join the clock of the nearest register. These groups are placed with the
    # logic, by the legalization that follows.
    set core_box [spare_core_box $block]
    set boxes [macro_boxes $block]
    set apb_clock [[$block findBTerm pclk] getNet]
    set core_clock [[$block findBTerm clk] getNet]
    foreach {unit tag clock} [list u_apb apb $apb_clock u_core_link link $core_clock u_seq seq "" u_cost cost ""] {
        lassign [cells_centre $block $unit] x y
        lassign [outside_macros $x $y $boxes 12.0 $core_box] x y
        for {set index 0} {$index < 2} {incr index} {
            set spot_x [expr {$x + 20.0 * $index}]
            set register [nearest_register $registers $spot_x $y $clock]
            lset register 3 [lindex [nearest_register $registers $spot_x $y] 3]
            spare_group $block "spare_${tag}_$index" $spot_x $y $register
            dict incr flops [[lindex $register 2] getName]
        }
    }

    # Report the clock nets of the spare flops
    set total 0
    dict for {net count} $flops {
        puts "flow: $count spare flops on $net"
        incr total $count
    }
    puts "flow: $total spare flops in all"

    # Stitch the chains with the spare flops
    # Each spare flop joins the wedge that it stands in, and the chains stay within one flop of
    # each other.
    stitch_chains $chain_file
}

# Keep repair off the spare gates
# Set once their supplies are connected, because global_connect passes over dont_touch cells.
# The spare flops stay free of it, since the tree builder stops on such a flop (ODB-0370).
proc keep_spares {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "spare_*" [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "flow: $kept spare gates and ties kept from repair"
}
