# ECO 2: CTRL.FRAME_FORCE from spare cells

# The anchors are synthesis nets of the base layout, as synthesis names them from the RTL of
# commit b271eda on. Each is checked against the pin that the patch needs before anything is
# connected, so a layout whose repair rebuffered one stops here.
eco_expect u_apb/_607_ A u_apb/_300_
eco_expect u_apb/_607_ B u_apb/ctrl_enable
eco_expect u_apb/_442_ B u_apb/ctrl_enable
eco_expect u_apb/_442_ C u_apb/_196_
eco_expect {u_apb/cfg_payload\[0\]$_DFFE_PP_} DE u_apb/cfg_send
eco_expect u_core_link/_65_ A u_core_link/_28_
eco_expect u_core_link/_65_ B cfg_enable
# In u_seq, t8x8_enable loads from nand(nand(_2370_, t8x8_enable), nand(_2373_, cfg_t8x8)), where
# _2373_ is the pair-start load and _2370_ its inverse (synthesis at commit a43c095 and later).
eco_expect u_seq/_5585_ A u_seq/_2373_
eco_expect u_seq/_5585_ Y u_seq/_2717_
eco_expect u_seq/_5584_ A u_seq/_2370_
eco_expect u_seq/_5584_ B t8x8_enable
eco_expect u_seq/_5586_ A u_seq/_2716_
eco_expect u_seq/_5586_ B u_seq/_2717_
eco_expect u_seq/_5586_ Y [[eco_pin_net {u_seq/t8x8_enable$_DFFE_PN0P_} D] getName]

# Find the read term of PRDATA bit 1
# Its a21oi gives ~((scratch_n & status_n) | read_off), with active-low hit terms on A1 and A2.
# The trace passes the buffers and delay cells that the repair stages put before the flop (a
# wire buffer, clkbuf_2, on the base of run flow-42).
proc eco2_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set read_gate [eco2_driver [eco_pin_net {u_apb/apb_prdata\[1\]$_DFF_PN0_} D]]
for {set depth 0} {$depth < 8 && $read_gate ne "NULL"
                   && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [[$read_gate getMaster] getName]]} {incr depth} {
    puts "eco2: PRDATA bit 1 passes [$read_gate getName] ([[$read_gate getMaster] getName])"
    set read_gate [eco2_driver [[$read_gate findITerm A] getNet]]
}
if {$read_gate eq "NULL"} {
    error "eco2: PRDATA bit 1 has no driver"
}
if {![string match sky130_fd_sc_hd__a21oi_* [[$read_gate getMaster] getName]]} {
    error "eco2: PRDATA bit 1 comes from [[$read_gate getMaster] getName], not an a21oi"
}
set read_gate [$read_gate getName]
set status_term [eco_pin_net $read_gate A2]

# Find the APB write data bit 1 behind its input buffer
set pwdata [[[ord::get_db_block] findBTerm {apb_pwdata[1]}] getNet]
set pwdata_buffered NULL
foreach iterm [$pwdata getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL"} {
        set pwdata_buffered [$output getNet]
    }
}
if {$pwdata_buffered eq "NULL"} {
    error "eco2: apb_pwdata\[1\] has no input buffer"
}

# Find the resets of the neighbour registers
set apb_reset [eco_pin_net {u_apb/ctrl_enable$_DFFE_PN1P_} SET_B]
set link_reset [eco_pin_net {u_core_link/cfg_enable$_DFFE_PN0P_} RESET_B]
set seq_reset [eco_pin_net {u_seq/t8x8_enable$_DFFE_PN0P_} RESET_B]

# Trace a spare flop's clock back to a port through buffers and inverters only
# Returns the port's name and the number of tree cells, or an empty list where the trace meets
# any other cell (a clock gate) or no port within 24 cells.
proc eco2_free_clock {flop} {
    set net [eco_pin_net $flop CLK]
    for {set depth 0} {$depth < 24 && [llength [$net getBTerms]] == 0} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] findMTerm A] eq "NULL"} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] == 0} {
        return {}
    }
    return [list [[lindex [$net getBTerms] 0] getName] $depth]
}

# An unused spare flop still has its D on its group's tie-low net
proc eco2_unused_flop {flop} {
    set group [regsub {_sdfrtp_1$} $flop ""]
    set inst [[ord::get_db_block] findInst $flop]
    if {$inst eq "NULL"} {
        return 0
    }
    set d [[$inst findITerm D] getNet]
    return [expr {$d ne "NULL" && [$d getName] eq "${group}_low"}]
}

# Choose the spare flop for one role: the group's own flop where it is unused and clocked from
# the port through buffers and inverters alone, otherwise the nearest such spare flop to the
# anchor register. The spares by the structure decision take the clock of their nearest
# register, which may be a unit's gated clock (u_xq's in the base of run flow-27), and a flop
# there would load only while that unit runs.
proc eco2_choose_flop {preferred port anchor taken} {
    if {[eco2_unused_flop $preferred] && [lindex [eco2_free_clock $preferred] 0] eq $port
        && $preferred ni $taken} {
        return $preferred
    }
    set block [ord::get_db_block]
    set reference [$block findInst $anchor]
    if {$reference eq "NULL"} {
        error "eco2: no anchor register $anchor"
    }
    lassign [$reference getLocation] anchor_x anchor_y
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_*_sdfrtp_1 $name] || $name in $taken} continue
        if {![eco2_unused_flop $name] || [lindex [eco2_free_clock $name] 0] ne $port} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no unused spare flop clocked from $port without a gate"
    }
    puts "eco2: $preferred is in use or behind a clock gate; took $best,\
        [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from $anchor"
    return $best
}

# Check that every spare is unused and on the clock the patch needs
# The APB flops stay fixed, since sign-off's crossing list names spare_apb_1_sdfrtp_1.
set seq_flop [eco2_choose_flop spare_seq_0_sdfrtp_1 clk {u_seq/t8x8_enable$_DFFE_PN0P_} \
    {spare_apb_0_sdfrtp_1 spare_apb_1_sdfrtp_1 spare_link_0_sdfrtp_1}]
set seq_group [regsub {_sdfrtp_1$} $seq_flop ""]
set flops [list spare_apb_0_sdfrtp_1 pclk spare_apb_1_sdfrtp_1 pclk spare_link_0_sdfrtp_1 clk $seq_flop clk]
foreach {flop port} $flops {
    set group [regsub {_sdfrtp_1$} $flop ""]
    eco_expect $flop D ${group}_low
    eco_expect $flop RESET_B ${group}_high
    set source [eco2_free_clock $flop]
    if {[llength $source] == 0} {
        error "eco2: the clock of $flop passes a cell that is no buffer or inverter"
    }
    if {[lindex $source 0] ne $port} {
        error "eco2: $flop is not clocked from $port"
    }
    puts "eco2: $flop clocked from $port through [lindex $source 1] tree cells"
}
foreach gate [list spare_apb_0_mux2_1 spare_apb_0_inv_2 spare_apb_0_a21oi_2 spare_apb_1_mux2_1 spare_link_0_mux2_1 ${seq_group}_mux2_1 spare_seq_1_mux2_1] {
    set output [[[ord::get_db_block] findInst $gate] findITerm [expr {[string match *mux2* $gate] ? "X" : "Y"}]]
    if {[$output getNet] ne "NULL"} {
        error "eco2: spare $gate is already in use"
    }
}

# Make the new nets
set block [ord::get_db_block]
set ctrl_next [eco_net eco2_ctrl_frame_force_next 1]
set status_term_high [eco_net eco2_status_term_high 1]
set status_ctrl_term [eco_net eco2_status_ctrl_term 1]
set payload_next [eco_net eco2_cfg_payload_next 1]
set link_next [eco_net eco2_cfg_frame_force_next 1]
set seq_next [eco_net eco2_frame_force_next 1]
set decide_gated [eco_net eco2_decide_field_gated 1]
set ctrl_frame_force [eco_pin_net spare_apb_0_sdfrtp_1 Q]
set cfg_payload [eco_pin_net spare_apb_1_sdfrtp_1 Q]
set cfg_frame_force [eco_pin_net spare_link_0_sdfrtp_1 Q]
set frame_force [eco_pin_net $seq_flop Q]

# CTRL.FRAME_FORCE, loaded from PWDATA[1] on a CTRL write and cleared by presetn
# The mux keeps the bit while the write decode _300_ is high.
eco_connect spare_apb_0_mux2_1 A0 $pwdata_buffered
eco_connect spare_apb_0_mux2_1 A1 $ctrl_frame_force
eco_connect spare_apb_0_mux2_1 S [eco_net u_apb/_300_]
eco_connect spare_apb_0_mux2_1 X $ctrl_next
eco_connect spare_apb_0_sdfrtp_1 D $ctrl_next
eco_connect spare_apb_0_sdfrtp_1 RESET_B $apb_reset

# Add the bit to the CTRL read term of PRDATA[1]
# The CTRL word decode _196_ needs no address-known term, because the a21oi's B1 carries it.
eco_connect spare_apb_0_inv_2 A $status_term
eco_connect spare_apb_0_inv_2 Y $status_term_high
eco_connect spare_apb_0_a21oi_2 A1 [eco_net u_apb/_196_]
eco_connect spare_apb_0_a21oi_2 A2 $ctrl_frame_force
eco_connect spare_apb_0_a21oi_2 B1 $status_term_high
eco_connect spare_apb_0_a21oi_2 Y $status_ctrl_term
eco_connect $read_gate A2 $status_ctrl_term

# Payload bit 1, loaded in the cycle that raises the request
eco_connect spare_apb_1_mux2_1 A0 $cfg_payload
eco_connect spare_apb_1_mux2_1 A1 $ctrl_frame_force
eco_connect spare_apb_1_mux2_1 S [eco_net u_apb/cfg_send]
eco_connect spare_apb_1_mux2_1 X $payload_next
eco_connect spare_apb_1_sdfrtp_1 D $payload_next

# Core copy, loaded with the other payload bits and cleared by rst_n
eco_connect spare_link_0_mux2_1 A0 $cfg_payload
eco_connect spare_link_0_mux2_1 A1 $cfg_frame_force
eco_connect spare_link_0_mux2_1 S [eco_net u_core_link/_28_]
eco_connect spare_link_0_mux2_1 X $link_next
eco_connect spare_link_0_sdfrtp_1 D $link_next
eco_connect spare_link_0_sdfrtp_1 RESET_B $link_reset

# Sequencer copy, loaded at the pair start beside t8x8_enable and cleared by rst_n
eco_connect ${seq_group}_mux2_1 A0 $frame_force
eco_connect ${seq_group}_mux2_1 A1 $cfg_frame_force
eco_connect ${seq_group}_mux2_1 S [eco_net u_seq/_2373_]
eco_connect ${seq_group}_mux2_1 X $seq_next
eco_connect $seq_flop D $seq_next
eco_connect $seq_flop RESET_B $seq_reset

# Give the long connections spare buffers along their way
# The frame-force copy runs from the crossing to the sequencer, about 1 mm on the base of run
# flow-28, where an sdfrtp_1 alone drove it to 4.2 ns of slew and 326.5 fF at the slow corner and
# its long met3 run broke the antenna rule at the next scan flop (run eco-07). The first buffer is
# the one nearest the driver, and the others stand at equal steps on the straight way to the sink,
# so that no buffer drives more than eco2_repeat_step (300 um) of it.
set eco2_repeat_step 300.0
set eco2_buffers_taken {}

# An unused spare buffer still has its input on its group's tie-low net and its output open
proc eco2_unused_buffer {inst} {
    set name [$inst getName]
    if {![string match spare_*_buf_2 $name]} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    return [expr {$input ne "NULL" && [$input getName] eq "[regsub {_buf_2$} $name ""]_low"
                  && [[$inst findITerm X] getNet] eq "NULL"}]
}

proc eco2_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move one sink pin of a net behind a chain of spare buffers, and return the buffers' names
proc eco2_repeat {net sink_name sink_pin tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "eco2: [$net getName] has no driver"
    }
    set sink [$block findInst $sink_name]
    if {$sink eq "NULL" || [[$sink findITerm $sink_pin] getNet] ne $net} {
        error "eco2: $sink_name/$sink_pin is not on [$net getName]"
    }
    lassign [eco2_centre $driver] x0 y0
    lassign [eco2_centre $sink] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {int(ceil($distance / $::eco2_repeat_step)) - 1}]
    if {$count < 1} {
        puts "eco2: $sink_name/$sink_pin is [format %.1f $distance] um from [$driver getName], no buffer"
        return {}
    }
    set count [expr {$count + 1}]
    set chain {}
    for {set step 0} {$step < $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
        set best NULL
        set best_distance Inf
        foreach inst [$block getInsts] {
            if {[$inst getName] in $::eco2_buffers_taken || ![eco2_unused_buffer $inst]} continue
            lassign [eco2_centre $inst] bx by
            set d [expr {abs($bx - $x) + abs($by - $y)}]
            if {$d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
        if {$best eq "NULL"} {
            error "eco2: no unused spare buffer left"
        }
        lappend ::eco2_buffers_taken [$best getName]
        lappend chain [$best getName]
        puts "eco2: [$best getName] for step $step of $count on [$net getName],\
            [format %.1f [expr {$best_distance / double($dbu)}]] um from its point"
    }
    set from $net
    set index 0
    foreach buffer $chain {
        set to [eco_net eco2_${tag}_rep$index 1]
        eco_connect $buffer A $from
        eco_connect $buffer X $to
        set from $to
        incr index
    }
    eco_connect $sink_name $sink_pin $from
    puts "eco2: $sink_name/$sink_pin is [format %.1f $distance] um from [$driver getName],\
        behind [llength $chain] spare buffers"
    return $chain
}

eco2_repeat $cfg_payload spare_link_0_mux2_1 A0 cfg_payload
eco2_repeat $cfg_frame_force ${seq_group}_mux2_1 A1 cfg_frame_force

# Force the decision to frame
# The mux's A1 stays on its group's tie-low net. In u_seq, decide_field feeds only the load of
# pair_field and last_field, which synthesis merged into one flop.
set decide [eco_net decide_field]
set readers {}
foreach iterm [$decide getITerms] {
    if {[string match u_seq/* [[$iterm getInst] getName]]} {
        lappend readers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
if {[llength $readers] == 0} {
    error "eco2: no u_seq cell reads decide_field"
}
foreach reader $readers {
    eco_connect {*}$reader $decide_gated
}
eco_connect spare_seq_1_mux2_1 A0 $decide
eco_connect spare_seq_1_mux2_1 S $frame_force
eco_connect spare_seq_1_mux2_1 X $decide_gated
puts "eco2: [llength $readers] u_seq pins moved from decide_field to [$decide_gated getName]"

# The sequencer copy's flop stands by t8x8_enable and the decision mux by its unit group's
# centre, 1.3 mm apart on the placed base of run flow-42; on a3bf76c's base the flop alone drove
# that way, 273 fF at the slow corner (run eco-12).
eco2_repeat $frame_force spare_seq_1_mux2_1 S frame_force
