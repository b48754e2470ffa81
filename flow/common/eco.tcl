# Timing ECO on a routed level
#
# Reads the level's routed database (ECO_SOURCE) and its extraction at both
# corners, applies the level's own edits (ECO_EDIT_TCL, where the level has
# them), repairs design rules, setup and hold to the ECO's margins, places
# and routes only what changed, and writes 5_route.odb for the flow's
# finishing steps. The bank and the top each run it with their eco.mk.

set source $::env(ECO_SOURCE)
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
if {[file normalize $source] eq [file normalize $out]} {
    utl::error FLW 990 "eco: the results folder $out is the routed database that the ECO reads"
}
file mkdir $out $reports

# Load both repair corners, the routed database and its extracted parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics go in before the constraints, because the constraints
# time the ports from the clock's mean arrival at the registers, which the
# wires' delay is part of: read first, the constraints took that mean
# without wires, and the ECO read the third routed top's hold at -6.4 ps
# against +8.7 ps in its final report. They are read again after, because
# the constraints' output loads are timed wrongly until they are.
foreach corner {slow fast} {
    read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $source/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

proc report_slack {label} {
    utl::info FLW 991 [format "eco %s: setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps TNS %.1f ps, %d slew and %d capacitance violations" \
        $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_slack "before"

# Take out the fillers and start incremental routing before any edit, so
# that the router sees every change
remove_fillers
global_route -start_incremental

# Note every cell's master, place and connections before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# The level's own edits, made after the snapshot of every cell above, so
# that their nets are routed again like any repair's
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
    source $::env(ECO_EDIT_TCL)
}

# Give each macro its own copy of the leaf clock buffer that its clock pins
# hang on. A macro's two clock pins add 50 fF to a register leaf net, which
# slows the clock edge at that net's registers past the typical corner's
# 60 ps limit. The copy takes the same input net, so the macro stays one
# buffer from the same branch.
set copies 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getName] eq "CLK" && ![[[$sink getInst] getMaster] isBlock]} {
                lappend clock_pins $iterm
                break
            }
        }
    }
    if {![llength $clock_pins]} {
        continue
    }
    set leaf_net [[lindex $clock_pins 0] getNet]
    set driver [$leaf_net getFirstOutput]
    set leaf_buffer [$driver getInst]
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_$copies]
    $copy setLocation {*}[$leaf_buffer getLocation]
    $copy setOrient [$leaf_buffer getOrient]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block macro_clock_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $copy_net
    }
    incr copies
}
utl::info FLW 992 "eco: $copies macros given a leaf clock buffer of their own"

# Read the parasitics again, because moving a pin drops its old net's
# extracted network. The leaf nets keep their old wire, which holds their
# registers' clock where it was, and each new net is timed without wire.
# Every macro clock pin of the file is reported as no longer on its net.
if {$copies > 0} {
    foreach corner {slow fast} {
        read_spef -corner $corner $source/6_final.spef
    }
}
report_slack "after macro clock buffers"

# Repair slew and capacitance, then setup by threshold voltage alone, then
# hold. A swap to a faster threshold voltage keeps the cell's footprint, so
# no net is routed again and the setup repair is timed on the extracted
# parasitics. Resizing or swapping pins would reroute every net of the cell,
# fanout nets of 60 loads included, and was timed 55 ps optimistic on such
# a net. New hold buffers are timed without their wires, which only
# understates their delay.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
report_slack "after design repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap" -skip_last_gasp -verbose
report_slack "after setup repair"
source $::env(FLOW_COMMON)/hold_repair.tcl
hold_repair_with_delay_cells repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_slack "after hold repair"

# Legalize only new cells and cells resized to another width: every other
# cell, a swap of threshold voltage included, is locked in place
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth] == [[$inst getMaster] getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# New cells keep a site clear on each side of every other cell. Abutted
# to a routed flop, a new cell joins the flop's group of abutting cells,
# whose access points the router chooses together: on the 2-way bank the
# router then found no access point for two untouched scan-enable pins
# (DRT-1231), and rerouting their large net did not converge.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $before [$inst getName]]} {
        lappend placed [$inst getName]
    }
}
if {[llength $placed]} {
    set_placement_padding -instances [get_cells $placed] -left $::env(ECO_CELL_GAP) -right $::env(ECO_CELL_GAP)
}
utl::info FLW 998 "eco: [llength $placed] new cells placed with $::env(ECO_CELL_GAP) sites clear on each side"
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changes and collect the touched nets: every net of a new,
# moved or resized cell, and the old and new net of each rewired pin. A
# swap between threshold voltages keeps the footprint, so its wires stay.
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set box [$mterm getBBox]
        lappend shapes [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shapes
}
set added 0
set resized 0
set moved 0
set rewired 0
set dirty [dict create]
set changes [open $reports/eco_changes.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    if {![dict exists $before $name]} {
        incr added
        puts $changes "added $name [$master getName]"
        foreach {pin net} $pins {
            dict set dirty $net 1
        }
        continue
    }
    lassign [dict get $before $name] old_master old_location old_pins
    set touched 0
    if {$old_master ne [$master getName]} {
        incr resized
        puts $changes "resized $name $old_master -> [$master getName]"
        if {[footprint [[ord::get_db] findMaster $old_master]] ne [footprint $master]} {
            set touched 1
        }
    }
    if {$old_location ne [$inst getLocation]} {
        incr moved
        puts $changes "moved $name"
        set touched 1
    }
    if {$touched} {
        foreach {pin net} $pins {
            dict set dirty $net 1
        }
    }
    if {$old_pins ne $pins} {
        incr rewired
        puts $changes "rewired $name"
        set old [dict create {*}$old_pins]
        set new [dict create {*}$pins]
        foreach pin [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
            set old_net [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
            set new_net [expr {[dict exists $new $pin] ? [dict get $new $pin] : ""}]
            if {$old_net ne $new_net} {
                foreach net [list $old_net $new_net] {
                    if {$net ne ""} {
                        dict set dirty $net 1
                    }
                }
            }
        }
    }
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        puts $changes "removed $name [lindex $entry 0]"
        foreach {pin net} [lindex $entry 2] {
            dict set dirty $net 1
        }
    }
}
close $changes
utl::info FLW 993 "eco: $added cells added, $removed removed, $resized resized, $moved moved, $rewired rewired"

# Destroy the wires of the touched nets, because their old shapes no longer
# reach the pins
set destroyed 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
utl::info FLW 994 "eco: wires of $destroyed touched nets destroyed"

# Route the touched nets, globally and then in detail
global_route -end_incremental

# The clock tree's root nets carry a non-default rule of double spacing.
# Their routed wires met it when the bank was routed, but the router of an
# ECO reads them again and counts their spacing to the supply rails
# against it: on release 1.0's bank, 389 of 391 violations after two
# iterations of an ECO's detailed route were metal spacings, most of them
# between the root clock nets and VDD or VSS, and the route did not
# converge. Without the rule the same ECO stood at 4 violations after two
# iterations. Nets whose wires stand are taken off
# their rule while the touched nets are routed, and put back on it after.
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $dirty [$net getName]]} {
        lappend ruled [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
utl::info FLW 999 "eco: [llength $ruled] routed nets off their non-default rule while the touched nets are routed"
set drc_report $reports/5_eco_drc.rpt
file delete -force $drc_report
set attempts 3
# With no net touched (no cell added, removed, moved or resized to another
# footprint, no pin rewired), the routed wires stand as they are
if {![dict size $dirty]} {
    utl::info FLW 996 "eco: no net was touched, so nothing is routed again"
    set attempts 0
}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -output_maze $out/eco_maze.log -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }

    # The router can stop on a pin that has lost its access point, even on
    # a net that the ECO did not touch. Destroy the wires of every net of
    # that cell and route again.
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == $attempts || ![llength $pins]} {
        error $message
    }
    foreach {line name} $pins {
        set inst [$block findInst [file dirname $name]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::warn FLW 997 "eco: $name has no access point, so the nets of [$inst getName] are routed again"
    }
}
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
if {$violations} {
    utl::error FLW 995 "eco: $violations router violations after detailed route, see $drc_report"
}
utl::info FLW 995 "eco: no router violation after detailed route"
foreach entry $ruled {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_slack "after routing, before extraction"

# Write the routed database for the finishing steps
file copy -force $source/6_final.sdc $out/5_route.sdc
write_db $out/5_route.odb
