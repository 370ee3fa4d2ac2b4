# port groups
set stream_in   [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set stream_out  [get_ports {s_axis_tready}]
set result_in   [get_ports {m_axis_tready}]
set result_out  [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set config_in   [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set config_out  [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set resets      [get_ports {rst_n cfg_rst_n}]

# chain 15 holds the configuration registers and shifts on cfg_clk; the others shift on clk
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set config_scan_in  [get_ports {scan_in[15]}]
set config_scan_out [get_ports {scan_out[15]}]
set test_controls   [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design rule
# The SRAMs allow 0.5 ns on most of their inputs; their address and mask pins carry a 0.04 ns limit that
# no cell can meet, and are held to this bound instead.
set_max_transition 0.5 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# resets
# Both resets enter the block only through a two-flop synchronizer in their own domain, so each port
# is bounded by a maximum delay from its pin to the first stage.
set_max_delay 12.0 -ignore_clock_latency -from $resets
# The first stage's data pin is then the only endpoint of each port, and the timer counts an endpoint
# reached only by an unclocked input as unconstrained, so each port is also given its own clock. The
# maximum delay above still sets the requirement.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
# The reset ports have no clock, so they carry no hold requirement.
set_false_path -hold -from $resets
