# timing ECO at the revision's period
set eco_period 12.0
# The round repairs against its own extraction, which read up to 0.05 ns kinder than sign-off's on
# the base layout, so it aims that much past zero.
set eco_setup_margin 0.05
# The flow repairs hold to 0.10 ns behind the tree and after global routing; detailed routing leaves
# the base a little short of that at the fast corner, and the round restores it.
set eco_hold_margin 0.10
# share of the base's instances, fill and taps aside, that all rounds together may touch
set eco_instance_cap 0.03
