# Scan chain order along the clock tree, once the tree is built
#
# The chains are stitched after global placement (scan_stitch.tcl), in the
# order of the flops' clock gate branches. Once the tree is built, the flops
# of one branch sit on leaves whose clocks arrive tens of ps apart, and a
# shift path whose capturing flop is clocked later than its launching flop
# needs hold delay. Between two leaves, the hold check also counts the
# early and late difference (the constraints' derate) of the clock path
# that the two flops do not share, which for leaves of different branches
# is about 10 ps at the fast corner. This script keeps every chain's flops,
# ports, port buffers and length, and orders each chain's flops anew along
# the built tree, depth first: the flops of one leaf together, in a
# serpentine over bands of SCAN_BAND_HEIGHT um, and at each node of the tree
# its branches in the order of their mean early clock arrival at the fast
# corner, latest first. A shift path then stays within a leaf, where the
# hold check gives the whole clock path back, or passes from a later branch
# to an earlier one, as near the leaves as the chain's flops allow.
#
# The chains are traced in the netlist from each scan_in_buffer_<chain>
# that scan_stitch.tcl placed, through any buffers that repair put on the
# way, to the scan_out_buffer_<chain>; the chain report
# (scan_chains.tsv in the results folder) is written again in the new order.
# Needs propagated clocks and parasitics estimated for the placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::restitch_band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)

# A cell that only passes a signal on: a buffer that repair put on the way
proc restitch_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan flop whose SI the net reaches, through buffers, or the chain's
# scan_out buffer. The names of the buffers passed are appended to the
# list named passed. Exactly one scan input must be reached.
proc restitch_next {net chain passed_name} {
    upvar $passed_name passed
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {[$inst getName] eq "scan_out_buffer_$chain"} {
                lappend found $inst
            } elseif {[restitch_is_buffer $inst] && ![string match scan_*_buffer_* [$inst getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend passed [$inst getName]
                    lappend queue $out
                }
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 981 "scan_restitch: chain $chain reaches [llength $found] scan inputs from net [$net getName]"
    }
    return [lindex $found 0]
}

# Remove a buffer that drives nothing any more, and then its driver if that
# was a buffer driving nothing else
proc restitch_drop_if_unused {inst} {
    if {![restitch_is_buffer $inst] || [string match scan_*_buffer_* [$inst getName]]} {
        return 0
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
    set dropped 1
    if {$input ne "NULL" && [llength [$input getBTerms]] == 0} {
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                incr dropped [restitch_drop_if_unused [$iterm getInst]]
            }
        }
    }
    return $dropped
}

# Early clock arrival at a flop's clock pin, the fast corner's being the
# earliest of the corners loaded
proc restitch_arrival {inst} {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
        utl::error FLW 982 "scan_restitch: no clock arrival at [$inst getName]/CLK"
    }
    return $arrival
}

# The drivers on a flop's clock path, from the clock port down to its leaf
# buffer, through buffers, inverters and clock gates
proc restitch_clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    if {![llength $path]} {
        utl::error FLW 980 "scan_restitch: no clock path found from [$inst getName]/CLK"
    }
    return $path
}

# Order flops given as {path arrival x y inst} below the tree node at the
# given depth: each branch in turn, the latest arriving branch first, so
# that a shift path between two branches launches from the later one. The
# flops of one leaf go in a serpentine over bands of rows, turning at each
# leaf so that the chain goes on near where the last leaf ended.
proc restitch_order {entries depth} {
    set branches [dict create]
    set direct {}
    foreach entry $entries {
        set path [lindex $entry 0]
        if {[llength $path] > $depth + 1} {
            dict lappend branches [lindex $path [expr {$depth + 1}]] $entry
        } else {
            lappend direct $entry
        }
    }
    set groups {}
    dict for {name members} $branches {
        set total 0.0
        foreach entry $members {
            set total [expr {$total + [lindex $entry 1]}]
        }
        lappend groups [list [expr {$total / [llength $members]}] branch $members]
    }
    if {[llength $direct]} {
        set total 0.0
        foreach entry $direct {
            set total [expr {$total + [lindex $entry 1]}]
        }
        lappend groups [list [expr {$total / [llength $direct]}] leaf $direct]
    }
    set order {}
    foreach group [lsort -real -decreasing -index 0 $groups] {
        lassign $group mean kind members
        if {$kind eq "branch"} {
            lappend order {*}[restitch_order $members [expr {$depth + 1}]]
            continue
        }
        set rows {}
        foreach entry $members {
            lassign $entry path arrival x y inst
            set row [expr {$y / $::restitch_band}]
            set along [expr {($row + $::restitch_turn) % 2 ? -$x : $x}]
            set row_key [expr {$::restitch_turn ? -$row : $row}]
            lappend rows [list $row_key $along $inst]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
            lappend order [lindex $entry 2]
        }
        set ::restitch_turn [expr {1 - $::restitch_turn}]
    }
    return $order
}

set chains {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_in_buffer_(\d+)$} [$inst getName] -> chain]} {
        lappend chains $chain
    }
}
if {![llength $chains]} {
    utl::error FLW 983 "scan_restitch: no scan_in_buffer_<chain> in the design"
}

set report_name $::env(RESULTS_DIR)/scan_chains.tsv
set chain_file [open $report_name w]
puts $chain_file "chain\tposition\tinstance"
set total_dropped 0
set total_flops 0
foreach chain [lsort -integer $chains] {
    set in_buffer [$block findInst scan_in_buffer_$chain]
    set out_buffer [$block findInst scan_out_buffer_$chain]
    if {$out_buffer eq "NULL"} {
        utl::error FLW 984 "scan_restitch: chain $chain has no scan_out_buffer_$chain"
    }

    # Trace the chain as stitched
    set passed {}
    set members {}
    set net [[$in_buffer findITerm Y] getNet]
    while 1 {
        set next [restitch_next $net $chain passed]
        if {$next eq $out_buffer} {
            break
        }
        if {[lsearch -exact $members $next] >= 0} {
            utl::error FLW 985 "scan_restitch: chain $chain loops at [$next getName]"
        }
        lappend members $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 986 "scan_restitch: [$next getName] on chain $chain has no net on QN"
        }
    }
    if {![llength $members]} {
        utl::error FLW 987 "scan_restitch: chain $chain has no flop"
    }

    # New order: the chain walks the clock tree depth first, so that
    # neighbours share as much of their clock path as the tree allows, and
    # the hold check gives back the common part's early and late difference
    set entries {}
    set low ""
    set high ""
    foreach inst $members {
        set arrival [restitch_arrival $inst]
        set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
        set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend entries [list [restitch_clock_path $inst] $arrival $x $y $inst]
    }
    set ::restitch_turn 0
    set order [restitch_order $entries 0]
    set leaves [llength [lsort -unique [lmap entry $entries {lindex [lindex $entry 0] end}]]]

    # A chain must never end on a synchronizer's first stage
    if {[string match $sync_pattern [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Take the scan inputs and the scan_out buffer off their nets
    foreach inst $members {
        [$inst findITerm SI] disconnect
    }
    [$out_buffer findITerm A] disconnect

    # Stitch in the new order, each QN to the next SI
    set net [[$in_buffer findITerm Y] getNet]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        puts $chain_file "$chain\t$position\t[$inst getName]"
        incr position
    }
    [$out_buffer findITerm A] connect $net

    # Buffers that only served the old order
    set dropped 0
    foreach name [lsort -unique $passed] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            incr dropped [restitch_drop_if_unused $inst]
        }
    }
    incr total_dropped $dropped
    incr total_flops [llength $order]
    utl::info FLW 988 [format "scan_restitch: chain %d, %d flops on %d clock leaves (early arrivals %.1f to %.1f ps), %d buffers of the old order removed" \
        $chain [llength $order] $leaves $low $high $dropped]
}
close $chain_file
utl::info FLW 989 "scan_restitch: [llength $chains] chains, $total_flops flops in clock tree order, $total_dropped buffers removed"
