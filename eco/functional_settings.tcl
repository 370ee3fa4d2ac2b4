# revision 1.1 on the routed 12.0 ns revision
set change_revision_id 0x4D444502

# cells of the change
set change_flop_cell sky130_fd_sc_hd__sdfxtp_1
set change_cells {
  set sky130_fd_sc_hd__o31a_1
  clear sky130_fd_sc_hd__or2b_4
  hold sky130_fd_sc_hd__and2_1
  next sky130_fd_sc_hd__o21a_1
  upper_low sky130_fd_sc_hd__nor4_1
  upper_high sky130_fd_sc_hd__nor4_1
  upper sky130_fd_sc_hd__and3_1
  read_id sky130_fd_sc_hd__and4bb_1
  read_status sky130_fd_sc_hd__and4_1
  id_bit0 sky130_fd_sc_hd__and2b_1
  id_bit1 sky130_fd_sc_hd__or2_1
  status_bit2 sky130_fd_sc_hd__a21o_1
}

# size of each new gate by the span of the net that it drives, in um
set change_sizes {60 1 200 2 1e9 4}

# placement
# A new cell goes on the nearest run of fill cells wide enough for it, searched this many rows
# above and below its target, so that no other cell moves.
set change_search_rows 12

# Nets that reach more pins than this (clock, scan enable, reset tree) do not pull a new cell
# towards their loads.
set change_anchor_fanout 30
