# clocks
# The flow sets clk_period to its own target before reading this file; sign-off reads the base period.
set clk_period [expr {[info exists ::clk_period] ? $::clk_period : 12.5}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $clk_period}] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver clk and cfg_clk up to 0.15 ns apart at their ports, so paths between them carry that
# skew on top of the uncertainty.
set_clock_uncertainty -setup 0.51 -from clk -to cfg_clk
set_clock_uncertainty -setup 0.51 -from cfg_clk -to clk
set_clock_uncertainty -hold 0.20 -from clk -to cfg_clk
set_clock_uncertainty -hold 0.20 -from cfg_clk -to clk

# The clk port may have a duty cycle anywhere from 45% to 55%, so the falling edge can sit 5% of the
# period away from the middle. Paths between the two edges of clk (every SRAM read) carry that on top
# of the uncertainty, which places the falling edge at its worst permitted position for each check.
set duty_cycle_error [expr {0.05 * $clk_period}]
set_clock_uncertainty -setup [expr {0.36 + $duty_cycle_error}] -rise_from clk -fall_to clk
set_clock_uncertainty -setup [expr {0.36 + $duty_cycle_error}] -fall_from clk -rise_to clk
set_clock_uncertainty -hold [expr {0.05 + $duty_cycle_error}] -rise_from clk -fall_to clk
set_clock_uncertainty -hold [expr {0.05 + $duty_cycle_error}] -fall_from clk -rise_to clk

# mode
# Functional mode: scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer bypass is off.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set test_budget [expr {0.4 * $clk_period}]
set config_test_budget [expr {0.8 * $clk_period}]

# ingress stream
set_input_delay {*}$core -max 5.4 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 5.4 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# egress stream
set_input_delay {*}$core -max 4.8 $result_in
set_input_delay {*}$core -min 0.0 $result_in
set_output_delay {*}$core -max 4.8 $result_out
set_output_delay {*}$core -min 0.0 $result_out

# configuration
set_input_delay {*}$config -max 10.8 $config_in
set_input_delay {*}$config -min 0.0 $config_in
set_output_delay {*}$config -max 10.8 $config_out
set_output_delay {*}$config -min 0.0 $config_out

# test
set_input_delay {*}$core -max $test_budget [concat $core_scan_in $test_controls]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in $test_controls]
set_output_delay {*}$core -max $test_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$config -max $config_test_budget $config_scan_in
set_input_delay {*}$config -min 0.0 $config_scan_in
set_output_delay {*}$config -max $config_test_budget $config_scan_out
set_output_delay {*}$config -min 0.0 $config_scan_out
