# Spine delay candidates on the routed unit, for the top's ECO
#
# Reads the unit flat as flat timing does (flat_load.tcl), puts the
# candidate cell SPINE_CANDIDATE after the first buffer of the spine's
# clock delay (or nothing, for "none"), and writes the clock span and the
# worst register group offset at the slow corner in this mode, with the
# worst setup slack, to SPINE_OUT/<mode>_<candidate>.txt. The loads of the
# first delay buffer's net are moved to the candidate's output, so that no
# long clock net changes: the chain's first nets lie beside the clock port.

source [file join [file dirname [info script]] flat_load.tcl]
set candidate $::env(SPINE_CANDIDATE)
set first_net spine_clock_0
if {[llength [get_nets -quiet $first_net]] != 1 || [llength [get_cells -quiet spine_clock_delay_1]] != 1} {
    puts "spine_delay_choice: FAIL, the spine's clock delay has fewer than two buffers"
    exit 1
}
if {$candidate ne "none"} {
    set lib_cell [lindex [get_lib_cells -quiet */$candidate] 0]
    if {$lib_cell eq ""} {
        puts "spine_delay_choice: FAIL, no library cell $candidate"
        exit 1
    }
    set loads [get_pins -of_objects [get_nets $first_net] -filter "direction == input"]
    make_instance spine_clock_delay_eco $lib_cell
    make_net spine_clock_eco
    foreach pin $loads {
        disconnect_pin $first_net $pin
        connect_pin spine_clock_eco $pin
    }
    connect_pin $first_net spine_clock_delay_eco/A
    connect_pin spine_clock_eco spine_clock_delay_eco/Y
}

file mkdir $::env(SPINE_OUT)
set figures [flat_clock_figures $::env(SPINE_OUT)/${mode}_${candidate}_latency.rpt]
if {![llength $figures]} {
    puts "spine_delay_choice: FAIL $mode $candidate, no register clock pins found"
    exit 1
}
lassign $figures span offset
set setup [sta::worst_slack -max]
set line [format "spine_delay_choice: %s %s span %.1f offset %.1f setup %.1f" $mode $candidate $span $offset $setup]
puts $line
set channel [open $::env(SPINE_OUT)/${mode}_${candidate}.txt w]
puts $channel $line
close $channel
