# Top ECO edit: the spine's clock delay, set on the routed unit
#
# The clock tree stage sets the spine's delay in BUFx4 steps on wires
# estimated at M5, and the router's choice of layer for the long clock nets
# moves the result by up to 20 ps (the hold recovery record). The routed
# unit's span and register groups in both modes were read in flat sta with
# each candidate cell after the delay's first buffer, and the pick
# (scripts/spine_delay_pick.py) is read here. The cell goes in beside the
# delay's second buffer, and takes over the first buffer's loads, so that
# only two short nets next to the clock port are routed again. The timing
# repair that follows brings hold back to the ECO's margins.

set channel [open $::env(SPINE_DELAY_PICK) r]
set pick [string trim [read $channel]]
close $channel
if {$pick eq "none"} {
    utl::info FLW 965 "eco_edit: the spine's delay stays as routed"
} else {
    set master [[ord::get_db] findMaster $pick]
    set first_net [$block findNet spine_clock_0]
    set second [$block findInst spine_clock_delay_1]
    if {$master eq "NULL" || $first_net eq "NULL" || $second eq "NULL"} {
        utl::error FLW 966 "eco_edit: cannot add $pick after the spine's first delay buffer"
    }
    set loads {}
    foreach iterm [$first_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set spine_buffer [odb::dbInst_create $block $master spine_clock_delay_eco]
    $spine_buffer setLocation {*}[$second getLocation]
    $spine_buffer setPlacementStatus PLACED
    set spine_net [odb::dbNet_create $block spine_clock_eco]
    $spine_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $spine_net
    }
    [$spine_buffer findITerm A] connect $first_net
    [$spine_buffer findITerm Y] connect $spine_net

    # Read the parasitics again, because moving a pin drops its old net's
    # extracted network; the two short nets are timed without wire
    foreach corner {slow fast} {
        read_spef -corner $corner $source/6_final.spef
    }
    utl::info FLW 965 "eco_edit: $pick added after the spine's first delay buffer, [llength $loads] loads moved"
}
report_slack "after the spine's delay"
