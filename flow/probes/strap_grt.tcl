# Probe: global routing of the tree database with and without the middle of a channel strap
# Run by flow/probes/probe.mk, outside the build stages and CI. PROBE_CUT = 0 keeps the grid as
# built; 1 removes the VDD channel strap at 570.32 um and its vias down to met1 between the two
# SRAM rows (y 520 to 1990 um), where the rows run through the channel and the strap at 440.32 um
# feeds them. The routing settings are the grt stage's.
source flow/load.tcl
source flow/route_procs.tcl
load_stage 0
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {$::env(PROBE_CUT)} {
    set x0 [expr {int(569.4 * $dbu)}]
    set x1 [expr {int(571.3 * $dbu)}]
    set y0 [expr {int(520.0 * $dbu)}]
    set y1 [expr {int(1990.0 * $dbu)}]
    set removed 0
    set cut 0
    foreach net_name {VDD} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set xl [$box xMin]; set xh [$box xMax]; set yl [$box yMin]; set yh [$box yMax]
                if {$xl < $x0 || $xh > $x1} continue
                if {[$box isVia]} {
                    if {$yl >= $y0 && $yh <= $y1} { odb::dbSBox_destroy $box; incr removed }
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] ne "met4"} continue
                if {$yh <= $y0 || $yl >= $y1} continue
                # Split the strap: keep the parts below y0 and above y1
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                if {$yl < $y0} { odb::dbSBox_create $swire $layer $xl $yl $xh $y0 $shape }
                if {$yh > $y1} { odb::dbSBox_create $swire $layer $xl $y1 $xh $yh $shape }
                incr cut
            }
        }
    }
    puts "probe: strap pieces cut $cut, vias removed $removed"
}
set ruled_nets [rules_off]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension $::env(GRT_MACRO_EXTENSION)
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(PROBE_OUT)/congestion.rpt -verbose -allow_congestion
puts "probe: done"
