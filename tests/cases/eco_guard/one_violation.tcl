# Bad input for the router-violation guard of the timing ECO
# (flow/common/eco.tcl), given to it as ECO_EDIT_TCL.
#
# The guard counts the "violation type:" entries of the router's DRC report
# after the ECO's detailed route and stops the ECO on any. This hook puts a
# stand-in in place of detailed_route that routes nothing and writes a
# report with one short, so the ECO must stop with FLW-0995. It is run by
# hand on a routed bank (runs/eco_guard.rst), never by the flow.
rename detailed_route eco_guard_unused_detailed_route
proc detailed_route {args} {
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    set channel [open $report w]
    puts $channel "violation type: Short"
    puts $channel "\tsrcs: net_a net_b"
    puts $channel "\tbbox = ( 10.000, 10.000 ) - ( 10.100, 10.020 ) on Layer M2"
    close $channel
}
