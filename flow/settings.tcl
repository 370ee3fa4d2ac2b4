# timing target
# Synthesis and every repair aim at the fast grade's 10.0 ns, the shortest period that sign-off reads.
set flow_period 10.0

# floorplan
# Die, macro places and pins are release 1.1's (frozen_floorplan.txt).
set core_margin 10.0
set site unithd

# macro rows, west to east; the north row is mirrored so that every read port faces the central channel
set north_row {u_fft.u_ram_128 u_array.u_bank0 u_array.u_bank1 u_back.u_evm.u_evm_ram}
set south_row {u_fft.u_ram_64 u_reorder.u_ram u_array.u_bank2 u_array.u_bank3}
set north_orientation MX
set south_orientation R0

# channels
# Vertical signal tracks per um on met2 and met4, horizontal on met3, and the share of them that a
# channel may fill.
set vertical_tracks_per_um [expr {1 / 0.46 + 0.88 / 0.92}]
set horizontal_tracks_per_um [expr {1 / 0.68}]
set channel_track_share 0.5
set gap_min 60.0
set edge_gap_min 20.0
set outer_channel_min 40.0
set east_corridor_min 100.0
set macro_halo 4.0
set mouth_depth 30.0

# The SRAMs' top edges sit 0.8 um above a multiple of 6.9 um, where their supply rails meet the
# standard-cell rows without blocking access to the pins above them.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set power_pins {VPWR VPB vccd1}
set ground_pins {VGND VNB vssd1}
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met5_pitch 27.2
set supply_pin_length 10.0

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# scan
set scan_chains 16
set scan_config_chains {15}
set scan_sync_first_stages {*reset*stage1*}

# placement
set place_density 0.42
set timing_repair_margin 0.0
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer_cell sky130_fd_sc_hd__buf_2

# spare cells
# Clusters for metal-only changes, put down after global placement. Each takes in the cell farthest
# from every cluster so far, a distance counted in units of that cell's reach (the first match of
# its unit in spare_reach), and as many cells still out of reach as it can. Every bin of the rows
# counts as a cell of the top level, since later repair puts buffers anywhere. A cell counts as
# reached within spare_cover_share of its reach, which leaves room for legalization, and clusters
# left over shorten the longest distance. The place stage stops where a cell is left beyond its
# reach. 100 clusters of 11 cells hold 1,100 cells, 1% of the 111,000 placed instances besides taps.
set spare_prefix spare_
set spare_clusters 100
set spare_reach {u_regs 150.0 * 300.0}
set spare_cover_share 0.85
set spare_cluster_lines 2
set spare_mix {
  inv sky130_fd_sc_hd__inv_2 2
  buf sky130_fd_sc_hd__buf_4 1
  nand2 sky130_fd_sc_hd__nand2_2 1
  nor2 sky130_fd_sc_hd__nor2_2 1
  mux2 sky130_fd_sc_hd__mux2_2 1
  a21o sky130_fd_sc_hd__a21o_2 1
  a22o sky130_fd_sc_hd__a22o_2 1
  sdfxtp sky130_fd_sc_hd__sdfxtp_1 1
  sdfrtp sky130_fd_sc_hd__sdfrtp_1 1
}

# revision ID
# The tie cells of the ID's revision byte, one for each bit, which a metal change reconnects.
set revision_cells {u_regs.u_revision.u_bit*}

# reset trees, one from each synchronizer's output
set reset_tree_roots {core u_core_reset.u_bypass/X config u_cfg_reset.u_bypass/X}
set reset_tree_leaf_fanout 24
set reset_tree_branching 4
set reset_tree_leaf_cell sky130_fd_sc_hd__buf_8
set reset_tree_branch_cell sky130_fd_sc_hd__buf_16

# The npc shape of and2_0 reaches lower and higher than its neighbours', and the kit's deck finds
# npc spacing faults where it abuts them, so it is replaced by and2_1 of the same footprint and pins.
set avoided_cells {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# clock tree
# The bound covers each tree's own skew; the two trees must also meet each other within the
# allowance between the clock ports that the constraints add to every path between them.
set clock_tree_skew 0.15
set clock_pair_skew 0.15
set clock_macro_cell sky130_fd_sc_hd__buf_16
# Sign-off read clk 3.3 to 4.6% of its latency later against cfg_clk than the flow did, on the same
# kind of extraction, in two routed runs (runs/flow-route-4.rst).
set clock_timer_bias 0.04
set clock_delay_cells {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8}

# repair behind the tree
set hold_repair_margin 0.10

# global routing
set global_route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_iterations 5
set antenna_ratio_margin 30
set diode_cell sky130_fd_sc_hd__diode_2

# detailed routing
set bottom_routing_layer met1
set top_routing_layer met4
set route_seed 1
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# extraction
# The kit's rules, maximum at the slow corner and minimum at the fast one, as sign-off takes them.
set extraction_rules [list \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
