# imd_engine scan stitching

# Find the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s)[a-z0-9]*_} $master]} {
            set input [$inst findITerm A]
        } else {
            return ""
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Order flops in a serpentine of bands, bottom to top
proc serpentine {flops band} {
    set rows [dict create]
    foreach flop $flops {
        lassign $flop name x y
        dict lappend rows [expr {int($y / $band)}] $flop
    }
    set order {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -real -index 1 [dict get $rows $row]]
        if {$flip} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set flip [expr {!$flip}]
    }
    return $order
}

# End each chain on a flop with a reset that is no synchronizer's first stage
# A first stage would send its sample straight to scan_out, and a flop without a reset would
# leave scan_out unknown after a functional reset.
proc safe_end {chain} {
    set block [ord::get_db_block]
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [lindex $chain $index 0]
        set inst [$block findInst $name]
        if {![string match "*sync_stage1*" $name] && ([$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL")} {
            break
        }
    }
    if {$index < 0} {
        error "no flop of a chain can end it"
    }
    if {$index != $last} {
        set flop [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $flop
    }
    return $chain
}

# Place a buffer at a scan port
proc port_buffer {block name port} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set inst [odb::dbInst_create $block $master $name]
    set box [$port getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

proc stitch_chains {chain_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Collect the scan flops by clock
    set domains [dict create clk {} pclk {}]
    foreach inst [$block getInsts] {
        set data [$inst findITerm SCD]
        if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set clock_net [[$inst findITerm CLK] getNet]
        set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
        if {$port ni {clk pclk}} {
            error "scan flop [$inst getName] has no clock from clk or pclk"
        }
        set box [$inst getBBox]
        dict lappend domains $port [list [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set core_flops [dict get $domains clk]
    set apb_flops [dict get $domains pclk]
    puts "flow: [llength $core_flops] scan flops on clk and [llength $apb_flops] on pclk"

    # Cut the clk flops into eight strips of equal count
    set core_flops [lsort -real -index 1 $core_flops]
    set count [llength $core_flops]
    set chains {}
    for {set strip 0} {$strip < 8} {incr strip} {
        set first [expr {($count * $strip) / 8}]
        set last [expr {($count * ($strip + 1)) / 8 - 1}]
        lappend chains [safe_end [serpentine [lrange $core_flops $first $last] 40.0]]
    }
    lappend chains [safe_end [serpentine $apb_flops 20.0]]

    # Connect each chain from its scan_in buffer to its scan_out buffer
    set records {}
    for {set index 0} {$index < 9} {incr index} {
        set chain [lindex $chains $index]
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "scan port $index is missing"
        }

        # Buffer the input port
        set port_net [$in_port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_port connect $port_net
        }
        set buffer [port_buffer $block "scan_in_buffer_$index" $in_port]
        set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $previous

        # Stitch the flops
        foreach flop $chain {
            set inst [$block findInst [lindex $flop 0]]
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                error "[$inst getName] has no Q net"
            }
        }

        # Drive scan_out from the last flop through its port buffer
        # The port buffer takes the RTL's tie, which goes once nothing else uses it.
        set out_net [$out_port getNet]
        set drivers [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMTerm] getName] ne "X"} {
            error "scan_out\[$index\] has no single port buffer"
        }
        set buffer_input [[[lindex $drivers 0] getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
                error "scan_out\[$index\] was driven by [$tie getName], not a tie cell"
            }
            set other_outputs [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ni [list NULL $tie_net] && [$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $other_outputs] == 0} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }

        set clock [expr {$index < 8 ? "clk" : "pclk"}]
        lappend records [list $index $clock [lmap flop $chain {lindex $flop 0}]]
        puts "flow: chain $index on $clock has [llength $chain] flops, ending at [lindex $chain end 0]"
    }

    # Write the chains for the shift simulation
    set file [open $chain_file w]
    puts $file "{\"chains\": \["
    set separator ""
    foreach record $records {
        lassign $record index clock names
        set quoted [lmap name $names {format "\"%s\"" [string map {\\ \\\\ \" \\\"} $name]}]
        puts $file "$separator  {\"name\": \"chain$index\", \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\","
        puts $file "   \"flops\": \[[join $quoted ", "]\]}"
        set separator ","
    }
    puts $file "\]}"
    close $file
    puts "flow: wrote $chain_file"
}
