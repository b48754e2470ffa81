# Combining bank functional mode

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en at 0 for sign-off. The flow leaves it free (SCAN_EN_FREE) so
# that the shift paths get hold repair with the functional paths.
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

# The register files have only a typical view, so sign-off derates them by
# 10%. The flow (MACRO_SLOW_BUDGET) times them at the slow-corner budget
# instead, 316 ps clock-to-output and 73 ps setup, to keep that margin at
# every macro path.
set regfile [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $regfile
if {[info exists ::env(MACRO_SLOW_BUDGET)]} {
    set_timing_derate -late [expr {316.0 / 218.0}] -cell_delay $regfile
    set_timing_derate -late [expr {73.0 / 50.0}] -cell_check $regfile
} else {
    set_timing_derate -late 1.10 -cell_delay $regfile
}

source /opt/signoff/sdc.tcl

# Port budgets. Every port is registered on both sides, and the spine keeps
# a register group beside the bank's pins. From the mean clock arrival, the
# spine's share of an input path is its register's clock-to-output (100 ps,
# DFFHQNx2 at the slow corner with derate), a port buffer and at most 40 um
# of wire (70 ps), 30 ps of skew between that group and the bank, and 50 ps
# kept for flat timing: 250 ps. Its share of an output path is the same
# wire and buffer (70 ps), the capture register's setup (30 ps), the skew
# (30 ps) and the flat-timing margin (50 ps): 180 ps.
set core [at_mean_arrival clk]

# Request link
set request [get_ports {req_valid ctl_flush req_op* req_key* req_operand*}]
set_input_delay {*}$core -max 250 $request
set_input_delay {*}$core -min 0 $request
set_output_delay {*}$core -max 180 [get_ports req_credit]
set_output_delay {*}$core -min 0 [get_ports req_credit]

# Eviction link
set eviction [get_ports {evict_valid evict_op* evict_key* evict_operand*}]
set_input_delay {*}$core -max 250 [get_ports evict_grant]
set_input_delay {*}$core -min 0 [get_ports evict_grant]
set_output_delay {*}$core -max 180 $eviction
set_output_delay {*}$core -min 0 $eviction

# Control and status
set control [get_ports {rst_n ctl_age_tick}]
set status [get_ports stat_*]
set_input_delay {*}$core -max 250 $control
set_input_delay {*}$core -min 0 $control
set_output_delay {*}$core -max 180 $status
set_output_delay {*}$core -min 0 $status

# Scan ports reach the bank straight from the top's ports, without the
# boundary registers of the other ports
set_input_delay {*}$core -max 250 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 180 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
