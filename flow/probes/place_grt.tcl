# Probe: global routing of the placed database, before repair and the clock tree
# Run by flow/probes/probe.mk (place-grt), outside the build stages and CI. The routing settings
# are the grt stage's, and the clock nets are routed as signal nets.
source flow/load.tcl
load_stage 0
set block [ord::get_db_block]

# Route on met1 to met4 with the stage's settings
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension $::env(GRT_MACRO_EXTENSION)
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(PROBE_OUT)/congestion.rpt -verbose -allow_congestion
puts "probe: done"
