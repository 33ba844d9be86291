# imd_engine signal wire estimate before routing
#
# The platform estimates a placed signal net as met1 wire (0.172 fF/um). On the routed database
# of run flow-22, the routing stage's own extraction read on average 1.18 times the estimate's
# wire capacitance (a sample of 251 nets of 30 fF or more, 90th percentile 1.43) and a median
# of 1.67 times on the 512 nets whose pins broke the slew limit, so the repair before routing
# left most slew misses in place (runs flow-21 and flow-23). The repair and clock-tree stages
# therefore scale the signal wire capacitance by EST_SIGNAL_CAP_SCALE. Clock wires keep the
# platform's met3 estimate, on which the tree was built.

proc scale_signal_wire_rc {} {
    set scale $::env(EST_SIGNAL_CAP_SCALE)
    set corner [sta::cmd_scene]
    # The estimator keeps SI units: ohm/m and F/m. set_wire_rc takes kohm/um and pF/um.
    set resistance [est::wire_signal_resistance $corner]
    set capacitance [est::wire_signal_capacitance $corner]
    set_wire_rc -signal -resistance [expr {$resistance * 1e-9}] -capacitance [expr {$capacitance * $scale * 1e6}]
    set now [est::wire_signal_capacitance $corner]
    if {abs($now / $capacitance - $scale) > 1e-3} {
        error "signal wire capacitance is [expr {$now / $capacitance}] times the platform's, not $scale"
    }
    puts [format "flow: signal wire estimate %.4g fF/um (%.2f times the platform's), %.4g ohm/um" \
        [expr {$now * 1e9}] $scale [expr {[est::wire_signal_resistance $corner] * 1e-6}]]
}
