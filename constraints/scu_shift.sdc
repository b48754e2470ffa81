# SCU scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en at 1, which also opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]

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

# Chains on clk, and the links
set core [at_mean_arrival clk]
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat $core_scan_in {ing_valid ing_flit* ing_tx_ready egr_credit egr_rx_ready}]]
set core_outputs [get_ports [concat $core_scan_out {ing_credit ing_rx_ready egr_valid egr_flit* egr_tx_ready}]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Last chain and APB on pclk
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports [list "scan_in\[$pclk_chain\]" apb_addr* apb_sel apb_enable apb_write apb_wdata*]]
set apb_outputs [get_ports [list "scan_out\[$pclk_chain\]" apb_rdata* apb_ready apb_slverr]]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets are asserted asynchronously and released through two-stage
# synchronizers, so bound the pin to the first stage to one core cycle.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal at the first stage is left to the synchronizer.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Chains never cross clocks, so paths between clk and pclk are the functional
# crossings of the APB bridge. Bound them as in functional mode.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The capture flops see held data or a synchronized toggle, so hold is not timed.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
