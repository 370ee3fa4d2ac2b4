# clocks
# Scan shift runs both clocks at 50 ns with aligned rising edges.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver clk and cfg_clk up to 0.15 ns apart at their ports, so paths between them carry that
# skew on top of the uncertainty.
set_clock_uncertainty -setup 0.51 -from clk -to cfg_clk
set_clock_uncertainty -setup 0.51 -from cfg_clk -to clk
set_clock_uncertainty -hold 0.20 -from clk -to cfg_clk
set_clock_uncertainty -hold 0.20 -from cfg_clk -to clk

# mode
# Scan shift: every flop and clock gate takes its scan path.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset ports drive the flops directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set budget [expr {0.4 * 50.0}]

set core_in [concat $stream_in $result_in $core_scan_in $test_controls]
set core_out [concat $stream_out $result_out $core_scan_out]
set config_all_in [concat $config_in $config_scan_in]
set config_all_out [concat $config_out $config_scan_out]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0.0 $core_out
set_input_delay {*}$config -max $budget $config_all_in
set_input_delay {*}$config -min 0.0 $config_all_in
set_output_delay {*}$config -max $budget $config_all_out
set_output_delay {*}$config -min 0.0 $config_all_out

# resets
# With the synchronizers bypassed, cfg_rst_n reaches the write and read ready outputs through gates
# alone. The tester holds both resets inactive while it shifts, so that path carries no transition.
set_false_path -setup -from [get_ports cfg_rst_n] -to [get_ports {s_axil_awready s_axil_wready s_axil_arready}]
