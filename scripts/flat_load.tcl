# Flat netlist of the unit for sta: the libraries, the top's netlist and
# the bank's for its four copies, their extracted parasitics, and one mode's
# constraints. Sourced by flat_timing.tcl and spine_delay_choice.tcl, with
# FLAT_CORNER, FLAT_MODE, FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_BANK_NETLIST,
# FLAT_TOP_SPEF, FLAT_BANK_SPEF and FLAT_SDC set. Also gives both the
# unit's clock figures (flat_clock_figures).

# Check every input before reading, so that a missing view fails the run
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set inputs [concat $::env(FLAT_LIBS) [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF) $::env(FLAT_SDC)]]
foreach file $inputs {
    if {![file readable $file]} {
        puts "flat_timing: FAIL $mode $corner, missing $file"
        exit 1
    }
}
puts "flat_timing: $mode at the $corner corner"

# Read the libraries and both netlists, and link the top flat
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design scu
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics and the bank's once for each copy
set banks [get_cells -quiet -filter "ref_name == scu_bank" *]
if {[llength $banks] != 4} {
    puts "flat_timing: FAIL $mode $corner, found [llength $banks] bank instances, expected 4"
    exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

# Read the mode's constraints as sign-off does, on the built tree. The flow
# leaves scan_en free, and sign-off holds it, so the flow's setting is cleared.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the top's parasitics again, because the SDC's output loads are
# timed wrongly until they are
read_spef $::env(FLAT_TOP_SPEF)

# The clock's arrival over every register and macro clock pin of the unit,
# and each register group against its bank's input registers, written to
# the report file given. Returns the span and the worst group offset in ps,
# or an empty list when no register clock pin is found.
source [file join [file dirname [info script]] .. flow common clock_latency.tcl]
proc flat_clock_figures {path} {
    set channel [open $path w]
    set latency [report_clock_latency_groups $channel clk max]
    set offset [report_register_groups $channel clk max]
    close $channel
    if {![dict get $latency count] || $offset eq ""} {
        return {}
    }
    return [list [expr {[dict get $latency max] - [dict get $latency min]}] $offset]
}
