# timing ECO at the revision's period
set eco_period 12.0

# margins
# Measured endpoint by endpoint, the round's extraction and timer against sign-off's, on the two
# routed base layouts (runs/eco-round-2.rst): on hold the round read from 0.118 ns less to 0.078 ns
# more than sign-off over the 27,000 endpoints within 0.5 ns of the worst, and on setup 0.05 to
# 0.36 ns less over those within 0.5 ns. An endpoint's error does not follow its slack, so the hold
# margin covers the largest optimistic reading on any endpoint, and setup needs none, since the
# round never read more setup slack than sign-off.
set eco_setup_margin 0.0
set eco_hold_margin 0.08

# hold repair by endpoint
# Delay cells in order of delay; the last may be used twice in series at one endpoint.
set eco_delay_cells {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__dlygate4sd3_1}
set eco_hold_cells_per_endpoint 2

# share of the base's instances, fill and taps aside, that all rounds together may touch
set eco_instance_cap 0.03
