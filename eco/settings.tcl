# timing ECO at the revision's period
set eco_period 12.0

# margins
# Measured on the routed base layout at 12.5 ns (runs/eco-round-2.rst), endpoint by endpoint, the
# round's extraction and timer against sign-off's: over the 3,968 endpoints within 0.1 ns of
# sign-off's worst hold slack the round read from 0.062 ns less to 0.026 ns more, and over the 89
# within 0.5 ns of its worst setup slack it read 0.076 to 0.328 ns less. The hold margin covers the
# largest optimistic reading, and setup needs none, since the round never read more than sign-off.
set eco_setup_margin 0.0
set eco_hold_margin 0.03

# hold repair by endpoint
# Delay cells in order of delay; the last may be used twice in series at one endpoint.
set eco_delay_cells {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__dlygate4sd3_1}
set eco_hold_cells_per_endpoint 2

# share of the base's instances, fill and taps aside, that all rounds together may touch
set eco_instance_cap 0.03
