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

# Place one group of gates with every input tied low
# The spares were 2.35% of the cell area at placement and 1.89% after repair, hold buffers and
# the clock tree (run flow-10), so each group has two gates more than at first.
proc spare_group {block name x y} {
    lassign [spare_tie $block $name $x $y] tie low high
    set placed [list $tie]
    set offset 2.0
    foreach {cell inputs} {
        sky130_fd_sc_hd__inv_2    {A}
        sky130_fd_sc_hd__nand2_2  {A B}
        sky130_fd_sc_hd__nor2_2   {A B}
        sky130_fd_sc_hd__mux2_1   {A0 A1 S}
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

# Add a reset-capable spare flop on a clock net
# It is left free of dont_touch, since the tree builder stops on such a flop (ODB-0370).
proc spare_flop {block name clock_net x y} {
    lassign [spare_tie $block $name $x $y] tie low high
    set flop [spare_cell $block "${name}_dfrtp" sky130_fd_sc_hd__dfrtp_1 [expr {$x + 2.0}] $y]
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm CLK] connect $clock_net
    return $tie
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

proc add_spares {pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] / double($dbu) + 5.0}]
    set core_bottom [expr {[$core yMin] / double($dbu) + 5.0}]
    set core_right [expr {[$core xMax] / double($dbu) - 25.0}]
    set core_top [expr {[$core yMax] / double($dbu) - 5.0}]
    set core_box [list $core_left $core_bottom $core_right $core_top]

    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }

    # Lay the groups on a diamond lattice
    # Points at (i, j) * pitch with i + j even leave every spot within one pitch, Manhattan, of a group.
    # Points inside a macro move to its nearest edge, and points that land on an earlier one are dropped.
    set taken [dict create]
    set groups 0
    set cells 0
    for {set j 0} {$core_bottom + $j * $pitch <= $core_top + $pitch} {incr j} {
        for {set i [expr {$j % 2}]} {$core_left + $i * $pitch <= $core_right + $pitch} {incr i 2} {
            set x [expr {min($core_left + $i * $pitch, $core_right)}]
            set y [expr {min($core_bottom + $j * $pitch, $core_top)}]
            lassign [outside_macros $x $y $boxes 12.0 $core_box] x y
            set key [list [expr {int($x / 20)}] [expr {int($y / 20)}]]
            if {[dict exists $taken $key]} continue
            dict set taken $key 1
            set placed [spare_group $block "spare_$groups" $x $y]
            incr cells [llength $placed]
            incr groups
        }
    }
    puts "flow: $groups spare groups of [expr {$cells / $groups}] cells at a $pitch um pitch"

    # Put spare flops by the APB registers and by the crossing
    lassign [cells_centre $block u_apb] x y
    set apb_clock [[$block findBTerm pclk] getNet]
    spare_flop $block spare_apb_0 $apb_clock $x $y
    spare_flop $block spare_apb_1 $apb_clock [expr {$x + 10.0}] $y
    lassign [cells_centre $block u_core_link] x y
    set core_clock [[$block findBTerm clk] getNet]
    spare_flop $block spare_link_0 $core_clock $x $y
    spare_flop $block spare_link_1 $core_clock [expr {$x + 10.0}] $y
    puts "flow: 4 spare flops, 2 on pclk by u_apb and 2 on clk by u_core_link"

}

# Keep repair off the spare gates
# Set once their supplies are connected, because global_connect passes over dont_touch cells.
proc keep_spares {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "spare_*" [$inst getName]] && ![string match "*_dfrtp" [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "flow: $kept spare gates and ties kept from repair"
}
