# SCU functional mode

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en at 0 for sign-off. The flow leaves it free (SCAN_EN_FREE) so that
# the shift paths get hold repair with the functional paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register-file macros by 10%, because they have only a typical view.
# They are instances only in flat timing, where the banks are read as netlists.
set regfile [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile]} {
    set_timing_derate -early 0.90 -cell_delay $regfile
    set_timing_derate -late 1.10 -cell_delay $regfile
}

# The bank's Liberty view gives each clock-to-output arc from the latest
# path inside the bank, with no early figure, so at the top a bank output
# looks later than its earliest arrival. On evict_key the routed top read
# hold 54 ps better than flat timing at the slow corner and 5 ps better at
# the fast one even with a derate of 0.80. Derate the view's arcs early by
# 0.75 so that hold at the top counts the bank's earliest outputs at both
# corners. This acts on hold alone, because the bank is never in a clock
# path and the late derate stays. In flat timing the banks are netlists and
# no such cell exists.
set bank_view [get_lib_cells -quiet */scu_bank]
if {[llength $bank_view]} {
    set_timing_derate -early 0.75 -cell_delay $bank_view
}

source /opt/signoff/sdc.tcl

# Ingress link
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 425 [get_ports {ing_valid ing_flit*}]
set_input_delay {*}$core -min 0 [get_ports {ing_valid ing_flit*}]
set_output_delay {*}$core -max 380 [get_ports {ing_credit ing_rx_ready}]
set_output_delay {*}$core -min 0 [get_ports {ing_credit ing_rx_ready}]
set_input_delay {*}$core -max 380 [get_ports ing_tx_ready]
set_input_delay {*}$core -min 0 [get_ports ing_tx_ready]

# Egress link
set_output_delay {*}$core -max 470 [get_ports {egr_valid egr_flit*}]
set_output_delay {*}$core -min 0 [get_ports {egr_valid egr_flit*}]
set_input_delay {*}$core -max 380 [get_ports {egr_credit egr_rx_ready}]
set_input_delay {*}$core -min 0 [get_ports {egr_credit egr_rx_ready}]
set_output_delay {*}$core -max 380 [get_ports egr_tx_ready]
set_output_delay {*}$core -min 0 [get_ports egr_tx_ready]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 5000 [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# Resets are asserted asynchronously and released through two-stage
# synchronizers, so bound the pin to the first stage to one core cycle.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal at the first stage is left to the synchronizer.
set_false_path -hold -from [get_ports {rst_n presetn}]

# The tester holds scan_in and ignores scan_out while scan_en is 0, so these
# ports only get a one-cycle bound in this mode.
set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 941 -ignore_clock_latency -to [get_ports scan_out*]
# Their hold is timed in shift mode. The flow times it here as well, from
# the mean clock arrival as in shift mode, because it repairs hold with
# these constraints alone and left 14 scan inputs into the banks 44 ps short.
# The last chain is on pclk, as in shift mode, so its input is timed from
# pclk's mean arrival, and the others from clk's.
if {[info exists ::env(SCAN_EN_FREE)]} {
    set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
    set core_scan_in {}
    for {set chain 0} {$chain < $pclk_chain} {incr chain} {
        lappend core_scan_in "scan_in\[$chain\]"
    }
    set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
    set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$pclk_chain\]"]
} else {
    # Scan input hold is signed off in shift mode
    set_false_path -hold -from [get_ports scan_in*]
}
# Scan output hold is signed off in shift mode
set_false_path -hold -to [get_ports scan_out*]

# APB bridge. Requests and acknowledges cross by toggles through two-stage
# synchronizers, with address and data held stable, so every path between
# the clocks is bounded to one core cycle.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The capture flops see held data or a synchronized toggle, so hold is not timed.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
