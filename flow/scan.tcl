# imd_engine scan flops

source flow/load.tcl
load_stage

proc count_flops {} {
    set plain 0
    set scan 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__s?e?df} $name]} {
            if {[regexp {^sky130_fd_sc_hd__s[e]?df} $name]} {
                incr scan
            } else {
                incr plain
            }
        }
    }
    return [list $plain $scan]
}

lassign [count_flops] plain scan
puts "flow: before replacement $plain plain and $scan scan flops"

# Swap every flop for its scan twin
scan_replace

lassign [count_flops] plain scan
puts "flow: after replacement $plain plain and $scan scan flops"
if {$plain > 0} {
    error "$plain flops have no scan twin"
}

# Hold the scan inputs until the chains are stitched
# Each scan enable joins scan_en, and each scan data input takes its own flop's
# output, so that no scan pin is left open or unconstrained. Stitching moves the
# data inputs onto the chains.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set hooked 0
foreach inst [$block getInsts] {
    set scan_enable [$inst findITerm SCE]
    set scan_data [$inst findITerm SCD]
    if {$scan_enable eq "NULL" || $scan_data eq "NULL" || [$scan_enable getNet] ne "NULL"} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "[$inst getName] has no Q net for its scan data input"
    }
    $scan_enable connect $enable_net
    $scan_data connect [$output getNet]
    incr hooked
}
puts "flow: $hooked scan flops held on scan_en until stitching"

save_stage
