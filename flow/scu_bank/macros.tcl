# Bank macro placement

# The data macros face each other across the fold channel, and the key
# macros across the compare channel, each kind as one pair a row.
# The data cluster is flush with the east edge and the key cluster beside
# it to the west, so that the input buffer, victim queue and state flops
# sit between the pin edge and the clusters. Only R0 and MY are used: the
# macros' M4 pins stay on a vertical edge, and a vertical flip would take
# them off the M4 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site 0.054

# Find the macros, ways in name order
set ::bank_macros {data {} key {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[string match $::env(MACRO_DATA_PATTERN) $name]} {
        dict lappend ::bank_macros data $name
    } elseif {[string match $::env(MACRO_KEY_PATTERN) $name]} {
        dict lappend ::bank_macros key $name
    } else {
        utl::error FLW 921 "macros: $name is neither a data nor a key macro"
    }
}
set ways [llength [dict get $::bank_macros data]]
foreach kind {data key} {
    set count [llength [dict get $::bank_macros $kind]]
    if {$count != $ways || $count % 2} {
        utl::error FLW 922 "macros: $count $kind macros for $ways ways, expected an even count of each kind"
    }
    dict set ::bank_macros $kind [lsort -dictionary [dict get $::bank_macros $kind]]
}

set first [$block findInst [lindex [dict get $::bank_macros data] 0]]
set width [expr {[[$first getMaster] getWidth] / double($dbu)}]
set height [expr {[[$first getMaster] getHeight] / double($dbu)}]

# Snap x to the site grid from the core's west edge
proc snap_to_site {x left site} {
    return [expr {$left + floor(($x - $left) / $site + 1e-6) * $site}]
}

# Columns from the east edge: data R0, fold channel, data MY, key R0,
# compare channel, key MY
set fold $::env(MACRO_FOLD_CHANNEL)
set compare $::env(MACRO_COMPARE_CHANNEL)
set data_east [snap_to_site [expr {$core_right - $width}] $core_left $site]
set data_west [snap_to_site [expr {$data_east - $fold - $width}] $core_left $site]
set key_east [snap_to_site [expr {$data_west - $width}] $core_left $site]
set key_west [snap_to_site [expr {$key_east - $compare - $width}] $core_left $site]

# Rows of the stack, centred on the core. The macros' M4 pins lie on the
# M4 tracks only where the origin is a multiple of 2.16 um, which is also
# a row boundary.
set pin_grid 2.16
set rows [expr {$ways / 2}]
set row_pitch [expr {$pin_grid * ceil($height / $pin_grid)}]
set stack [expr {($rows - 1) * $row_pitch + $height}]
set lower [expr {$pin_grid * round((($core_bottom + $core_top) / 2 - $stack / 2) / $pin_grid)}]

# Ways 0 and 1 in the lowest row, 2 and 3 above. Even ways face east (MY),
# odd ways west.
foreach kind {data key} east [list $data_east $key_east] west [list $data_west $key_west] {
    set way 0
    foreach name [dict get $::bank_macros $kind] {
        set x [expr {$way % 2 ? $east : $west}]
        set y [expr {$lower + ($way / 2) * $row_pitch}]
        set orient [expr {$way % 2 ? "R0" : "MY"}]
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        utl::info FLW 923 [format "macros: %s %s at (%.3f, %.3f)" $name $orient $x $y]
        incr way
    }
}

# Keep a strip along each pin edge free of placed logic, so that the hold
# buffers that the macro inputs need after the clock tree can sit at the
# pins. The blockage is soft: repair may use it, the placers don't.
set keep_out $::env(MACRO_PIN_KEEP_OUT)
foreach inst [concat [dict get $::bank_macros data] [dict get $::bank_macros key]] {
    set box [[$block findInst $inst] getBBox]
    if {[[$block findInst $inst] getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] - round($keep_out * $dbu)}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + round($keep_out * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

source $::env(FLOW_COMMON)/check_macros.tcl
