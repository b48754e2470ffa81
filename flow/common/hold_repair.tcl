# Hold repair with the library's delay cells
#
# The dont-use lists of both levels bar *xp*_ASAP7*, which takes out the
# delay cells HB1xp67 to HB4xp67 together with the small logic cells. The
# delay cells give more delay for their area than any buffer, so the stages
# that repair hold (the clock tree stage's hook, global routing and the
# bank's ECO) free them for hold repair alone. Setup repair runs first with
# the stage's list as it is, then hold repair with the cells in
# HOLD_DELAY_CELLS freed, and the list is set back after it. Synthesis and
# placement keep the list.
#
# Sourced in a stage before its repair: it wraps the flow's
# repair_timing_helper, once a session, where the flow has one.

# The delay cells of every library loaded
proc hold_delay_cells {} {
    set cells {}
    foreach name $::env(HOLD_DELAY_CELLS) {
        set found [get_lib_cells -quiet */$name]
        if {![llength $found]} {
            utl::error FLW 961 "hold_repair: $name is in no library loaded"
        }
        lappend cells {*}$found
    }
    return $cells
}

# Repair hold with the delay cells freed, then bar them again
proc hold_repair_with_delay_cells {args} {
    set cells [hold_delay_cells]
    unset_dont_use $cells
    utl::info FLW 962 "hold_repair: hold repair may use $::env(HOLD_DELAY_CELLS)"
    set failed [catch {uplevel #0 $args} message options]
    set_dont_use $cells
    return -options $options $message
}

if {[llength [info procs ::repair_timing_helper]] && ![llength [info procs ::repair_timing_helper_both]]} {
    rename ::repair_timing_helper ::repair_timing_helper_both
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_both -setup {*}$args
        hold_repair_with_delay_cells ::repair_timing_helper_both -hold {*}$args
    }
}
