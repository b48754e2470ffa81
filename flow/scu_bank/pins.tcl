# Bank pins

# Every pin is on the west edge, which faces the spine. Request pins run
# north from the middle of the edge and eviction pins south from it, so
# both buses meet the spine's register group beside the bank. Pins sit on
# M4 at every second track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pin_tracks_apart 2

# List the ports of the given patterns, buses in bit order
proc bank_ports {block patterns} {
    set ports {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        if {![llength $names]} {
            utl::error FLW 911 "pins: no port matches $pattern"
        }
        lappend ports {*}[lsort -dictionary $names]
    }
    return $ports
}

# Place ports one step apart from a track, going north or south
proc place_bank_ports {ports track direction} {
    foreach port $ports {
        set y [expr {$::pin_track_offset + $track * $::pin_track_pitch}]
        place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
        incr track [expr {$direction * $::pin_tracks_apart}]
    }
    return $track
}

# Clock and reset at the middle
set middle [expr {round(($die_top / 2 - $::pin_track_offset) / $::pin_track_pitch)}]
place_bank_ports {clk rst_n} $middle 1

# Request link northward
set request [bank_ports $block {req_valid ctl_flush req_op* req_key* req_operand* req_credit ctl_age_tick}]
place_bank_ports $request [expr {$middle + 9}] 1

# Eviction link and status southward
set eviction [bank_ports $block {evict_grant evict_valid evict_op* evict_key* evict_operand* stat_*}]
set track [place_bank_ports $eviction [expr {$middle - 6}] -1]

# Scan below the status pins
place_bank_ports [bank_ports $block {scan_en scan_in* scan_out*}] [expr {$track - 9}] -1

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
utl::info FLW 912 "pins: $placed of [llength [$block getBTerms]] ports placed on the west edge"
