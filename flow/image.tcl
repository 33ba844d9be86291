# imd_engine outlines for the layout picture

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set channel [open $::env(FLOW_OUTPUT) w]

proc put_box {channel kind box} {
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $channel die [$block getDieArea]
put_box $channel core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        put_box $channel sram [$inst getBBox]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [$inst isPlaced]} {
        put_box $channel cell [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    put_box $channel blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        put_box $channel pin [$pin getBBox]
    }
}
close $channel
