set out $::env(SYNTH_DIR)
set design $::env(DESIGN)

# libraries: the slow corner sets the units, the macros come last
read_liberty $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# wire estimate from the process
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}

set_thread_count $::env(THREADS)

# cells
# Scan twins come in after the floorplan, so synthesis maps to plain flops only. Flops with an
# enable pin are left out because their scan twin is slow.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# registers
# Registers keep their names and count, so that the register-by-register checks against the RTL hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# Every module is kept for its name only: logic is optimised across the borders.
set_keep_hierarchy -all -across
read_rtl -top $design {*}$::env(RTL_FILES)

# revision ties
# The tie cells of the ID's revision byte and their nets are held, so that each cell keeps a net of
# its own into the read multiplexer for a metal change to reconnect, whatever optimisation would
# make of the constant.
set_dont_touch [get_cells u_regs/u_revision/u_bit*]
set_dont_touch [get_nets {u_regs/u_revision/high[*] u_regs/u_revision/low[*]}]

# constraints at the flow's target period
set ::clk_period $::env(FLOW_PERIOD)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FUNC)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$design.v
