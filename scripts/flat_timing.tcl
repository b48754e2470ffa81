# Flat timing of the top

# Read the unit flat
source [file join [file dirname [info script]] flat_load.tcl]

# Report the worst paths
set out $::env(FLAT_OUT)
file mkdir $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/${mode}_${corner}_hold.rpt
report_clock_skew -digits 1 > $out/${mode}_${corner}_clock.rpt

# Report the clock's arrival over every register and macro clock pin, and
# each register group against its bank's input registers. At the slow
# corner the span and the offsets have limits.
set summary [open $out/${mode}_${corner}.txt w]
set failed 0
set figures [flat_clock_figures $out/${mode}_${corner}_latency.rpt]
if {![llength $figures]} {
    puts "flat_timing: FAIL $mode $corner, no register clock pins found for the latency figures"
    exit 1
}
lassign $figures span offset
foreach {figure value limit} [list "clock span" $span $::env(FLAT_SPAN_LIMIT) "register group offset" $offset $::env(FLAT_GROUP_LIMIT)] {
    if {$corner ne "slow"} {
        set verdict "INFO"
    } elseif {$value > $limit} {
        set verdict "FAIL"
        set failed 1
    } else {
        set verdict "PASS"
    }
    set line [format "flat_timing: %s %s %-5s %s %.1f ps (at most %s ps at the slow corner)" $verdict $mode $corner $figure $value $limit]
    puts $line
    puts $summary $line
}

# Write setup and hold slack, and fail on a negative one
foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
    if {$wns < 0} {
        set failed 1
    }
    set line [format "flat_timing: %s %s %-5s %s WNS %.1f ps TNS %.1f ps" $verdict $mode $corner $check $wns $tns]
    puts $line
    puts $summary $line
}
close $summary
exit $failed
