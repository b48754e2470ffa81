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

# Legalize the new buffers, then repair against the built tree
global_connect
detailed_placement
source $::env(FLOW_COMMON)/cts_post.tcl
