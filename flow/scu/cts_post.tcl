# Top clock tree completion

# Drive each bank's clock pin from the clock port through a buffer at the
# centre of the four pins and one beside each pin, apart from the spine's
# tree. The centre keeps the four branches equal, so that every bank's
# flops see the same latency. The bank's own tree, which its Liberty view
# gives as insertion delay, follows this branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set die_center [expr {([$core xMin] + [$core xMax]) / 2}]
set port [$block findBTerm clk]
set port_net [$port getNet]
set root_master [$db findMaster BUFx24_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]

# Place the branch root on the die's axis, level with the middle of the
# bank clock pins
set root [odb::dbInst_create $block $root_master bank_clock_root]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_y 0
foreach entry $::bank_clock_pins {
    lassign $entry bank pin registers
    lassign [[[$block findInst $bank] findITerm $pin] getAvgXY] found x y
    set pin_y [expr {$pin_y + $y / double([llength $::bank_clock_pins])}]
}
$root setLocation [expr {round($die_center - [$root_master getWidth] / 2)}] [expr {round($pin_y)}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set branch [odb::dbNet_create $block bank_clock_branch]
$branch setSigType CLOCK
[$root findITerm Y] connect $branch

# Place one leaf buffer beside each bank's clock pin, on the spine side
foreach entry $::bank_clock_pins {
    lassign $entry bank pin registers
    set iterm [[$block findInst $bank] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set leaf [odb::dbInst_create $block $leaf_master ${bank}_clock_buffer]
    if {$x < $die_center} {
        set leaf_x [expr {$x + round(1.08 * $dbu)}]
    } else {
        set leaf_x [expr {$x - round(1.08 * $dbu) - [$leaf_master getWidth]}]
    }
    $leaf setLocation $leaf_x [expr {$y - $row_height / 2}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $branch
    set leaf_net [odb::dbNet_create $block ${bank}_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
}
utl::info FLW 991 "cts_post: [llength $::bank_clock_pins] bank clock pins on their own branch from the port"

# Delay the spine's tree until its register groups meet the banks' input
# registers. A bank's registers see its clock pin's arrival plus the
# bank's own tree, which its views give, while the spine's tree alone is
# far shorter. Buffers go one at a time between the clock port and the
# spine's tree, each timed before the next, while the register groups are
# more than the last buffer's delay short of the target: the spine stays
# at most one buffer ahead of the banks' inputs, and never after them.
source $::env(FLOW_COMMON)/clock_latency.tcl
source $::env(BANK_VIEWS)/scu_bank_slow_clock.tcl
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

set bank_pins {}
foreach entry $::bank_clock_pins {
    lassign $entry bank pin registers
    lappend bank_pins [get_pins $bank/$pin]
}
set pin_arrival [clock_latency_figures $bank_pins max]
set target [expr {[dict get $pin_arrival mean] + $bank_clock(max,inputs,mean)}]
set groups [clock_pins_matching clk {u_port*}]
set group_arrival [clock_latency_figures $groups max]
utl::info FLW 992 [format "cts_post: bank pins %.1f ps, bank inputs %.1f ps inside, target %.1f ps, register groups %.1f ps" \
    [dict get $pin_arrival mean] $bank_clock(max,inputs,mean) $target [dict get $group_arrival mean]]

set spine_loads {}
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne [$root getName]} {
        lappend spine_loads $iterm
    }
}
lassign [[lindex $spine_loads 0] getAvgXY] found delay_x delay_y
set delay_master [$db findMaster $::env(SPINE_DELAY_CELL)]
set delay_net $port_net
set delays 0
set step $::env(SPINE_DELAY_STEP)
while {[dict get $group_arrival mean] < $target - $step} {
    if {$delays >= $::env(SPINE_DELAY_LIMIT)} {
        utl::error FLW 993 "cts_post: $delays delay buffers still leave the register groups before the banks"
    }
    set buffer [odb::dbInst_create $block $delay_master spine_clock_delay_$delays]
    $buffer setLocation [expr {round($delay_x)}] [expr {round($delay_y)}]
    $buffer setPlacementStatus PLACED
    set next_net [odb::dbNet_create $block spine_clock_$delays]
    $next_net setSigType CLOCK
    [$buffer findITerm A] connect $delay_net
    [$buffer findITerm Y] connect $next_net
    foreach iterm $spine_loads {
        $iterm connect $next_net
    }
    set delay_net $next_net
    incr delays
    estimate_parasitics -placement
    set before [dict get $group_arrival mean]
    set group_arrival [clock_latency_figures $groups max]
    set step [expr {[dict get $group_arrival mean] - $before}]

    # The first buffer takes the spine's roots off the port, which speeds
    # up the banks' branch, so the target is measured again
    set pin_arrival [clock_latency_figures $bank_pins max]
    set target [expr {[dict get $pin_arrival mean] + $bank_clock(max,inputs,mean)}]
}
global_connect
detailed_placement
estimate_parasitics -placement
set group_arrival [clock_latency_figures $groups max]
set pin_arrival [clock_latency_figures $bank_pins max]
set target [expr {[dict get $pin_arrival mean] + $bank_clock(max,inputs,mean)}]
utl::info FLW 994 [format "cts_post: %d delay buffers, register groups at %.1f ps against %.1f ps" \
    $delays [dict get $group_arrival mean] $target]
report_clock_latency_groups stdout clk max
report_clock_latency_groups stdout clk min

# Split leaf nets that reach too far. A gated branch whose registers sit
# both north and south of its leaf buffer kept one leaf net over 78 um, and
# two of its clock pins came out of routing at 63 ps of clock slew at the
# typical corner, against 60. The far registers of such a net move to a
# copy of its buffer, fed from the same net. Nets into clock gates stay.
proc split_clock_leaf {net reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input [$inst findITerm A]
    if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
        return 0
    }
    # Leaf nets only: every load is a register's clock pin or a dummy load
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load_master [[$iterm getInst] getMaster]
        if {[string match ICG* [$load_master getName]]} {
            return 0
        }
        if {![$load_master isSequential] && ![string match clkload* [[$iterm getInst] getName]]} {
            return 0
        }
        lappend loads $iterm
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far_load {}
    set far 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far} {
            set far $distance
            set far_load $iterm
        }
    }
    if {$far <= $reach * $dbu} {
        return 0
    }
    # Two groups: the loads nearer the farthest load than the buffer go to
    # the copy, refined twice by their centres
    lassign [$far_load getAvgXY] found far_x far_y
    set near_x $driver_x
    set near_y $driver_y
    for {set round 0} {$round < 3} {incr round} {
        set moved {}
        set sum_x 0.0
        set sum_y 0.0
        set kept_x 0.0
        set kept_y 0.0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $near_x) + abs($y - $near_y)} {
                lappend moved $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            } else {
                set kept_x [expr {$kept_x + $x}]
                set kept_y [expr {$kept_y + $y}]
            }
        }
        set kept [expr {[llength $loads] - [llength $moved]}]
        if {![llength $moved] || !$kept} {
            break
        }
        set far_x [expr {$sum_x / [llength $moved]}]
        set far_y [expr {$sum_y / [llength $moved]}]
        set near_x [expr {$kept_x / $kept}]
        set near_y [expr {$kept_y / $kept}]
    }
    if {![llength $moved] || [llength $moved] == [llength $loads]} {
        return 0
    }
    # Halfway between the buffer and the far loads, so that neither the
    # feed to the copy nor its own net is the long one
    set name [$inst getName]_split
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation [expr {round(($far_x + $driver_x) / 2)}] [expr {round(($far_y + $driver_y) / 2)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [$input getNet]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
    }
    utl::info FLW 995 [format "cts_post: clock net %s reached %.1f um, %d of %d loads moved to %s" \
        [$net getName] [expr {$far / double($dbu)}] [llength $moved] [llength $loads] $name]
    return 1
}

set splits 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr splits [split_clock_leaf $net $::env(CLOCK_LEAF_REACH)]
    }
}
utl::info FLW 996 "cts_post: $splits clock leaf nets split"
if {$splits} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Repair against the built tree
source $::env(FLOW_COMMON)/cts_post.tcl
