# Clock tree completion and repair

# Drive each macro clock pin from the leaf net of a register that shared
# its clock net, among the registers near the pin the one that brings the
# pin closest to the mean of all registers. The nearest register alone put
# some macros 60 ps ahead of every register of the bank.
set ::macro_clock_buffers 0
if {[llength $::macro_clock_pins]} {
    source $::env(FLOW_COMMON)/clock_latency.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_worst_slack -max
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(MACRO_CLOCK_REACH) * $dbu}]
    set register_mean [dict get [clock_latency_figures [clock_sink_pins clk] max] mean]
    foreach entry $::macro_clock_pins {
        lassign $entry macro pin registers
        set iterm [[$block findInst $macro] findITerm $pin]
        lassign [$iterm getAvgXY] found x y

        # Registers within reach, or the nearest one when none is
        set near {}
        set nearest ""
        set best 0
        foreach name $registers {
            set register [$block findInst $name]
            lassign [$register getLocation] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance <= $reach} {
                lappend near $register
            }
            if {$nearest eq "" || $distance < $best} {
                set nearest $register
                set best $distance
            }
        }
        if {$nearest eq ""} {
            utl::error FLW 972 "cts_post: no register shares the clock of $macro/$pin"
        }
        # Rank the registers within reach by how close their clock comes to
        # the mean, then try the best few on the pin itself, because the
        # macro's own load and wire come on top of the register's arrival
        set ranked {}
        foreach register $near {
            set arrival [clock_arrival [get_pins [$register getName]/CLK] max]
            if {$arrival ne ""} {
                lappend ranked [list [expr {abs($arrival - $register_mean)}] $register]
            }
        }
        set tries [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(MACRO_CLOCK_TRIES) - 1}]]
        if {![llength $tries]} {
            set tries [list [list 0 $nearest]]
        }
        # Drive the pin through a buffer of its own beside it, so that the
        # macro's load leaves the registers' slew on the leaf net alone
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] \
            macro_clock_buffer_[incr ::macro_clock_buffers]]
        set master_width [[$buffer getMaster] getWidth]
        set side [expr {round($::env(MACRO_PIN_KEEP_OUT) * $dbu)}]
        if {[[$block findInst $macro] getOrient] eq "R0"} {
            set buffer_x [expr {$x - $side - $master_width}]
        } else {
            set buffer_x [expr {$x + $side}]
        }
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        set pin_net [odb::dbNet_create $block macro_clock_[set ::macro_clock_buffers]]
        $pin_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm Y] connect $pin_net
        set buffer_input [$buffer findITerm A]

        # Try each register's leaf net and the net one buffer above it,
        # because the pin's own buffer comes on top of the leaf's arrival
        set nets {}
        foreach try $tries {
            set leaf [[[lindex $try 1] findITerm CLK] getNet]
            lappend nets $leaf
            foreach driver [$leaf getITerms] {
                if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    set parent [[[$driver getInst] findITerm A] getNet]
                    if {$parent ne "NULL" && $parent ni $nets} {
                        lappend nets $parent
                    }
                }
            }
        }
        set chosen ""
        set offset ""
        foreach net $nets {
            $buffer_input disconnect
            $buffer_input connect $net
            estimate_parasitics -placement
            set arrival [clock_arrival [get_pins $macro/$pin] max]
            set difference [expr {$arrival - $register_mean}]
            if {$offset eq "" || abs($difference) < abs($offset)} {
                set chosen $net
                set offset $difference
            }
        }
        $buffer_input disconnect
        $buffer_input connect $chosen
        utl::info FLW 974 [format "cts_post: %s/%s through %s from %s, %+.1f ps against the registers' mean" \
            $macro $pin [$buffer getName] [$chosen getName] $offset]
    }
    estimate_parasitics -placement
    utl::info FLW 973 [format "cts_post: %d macro clock pins on register leaf nets, registers' mean %.1f ps" \
        [llength $::macro_clock_pins] $register_mean]
}

# Scan chains in the order of the built clock tree
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $::env(FLOW_COMMON)/scan_restitch.tcl
}

# Hold repair with the library's delay cells
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
    source $::env(FLOW_COMMON)/hold_repair.tcl
}

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC_FILE)
report_clock_latency -include_internal_latency

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
