Third whole sign-off run, stopped
=================================

The flow with the fixes of ``flow-route-2`` was judged again and the run stopped after 14 minutes,
once its early checks had shown two faults that a whole run would only repeat. A check of the npc
rule alone, on the same GDS with the deck's spacing of 0.27 um, gave the eight markers that the deck
would find. Everything that ran before the stop passed but these:

::

    FAIL  electrical   fail slew/func/ss_100C_1v60: 5 pins over; worst u_array.u_bank1.u_macro/clk0
                       0.6885 ns (at most 0.5), clock_macro_2/X 0.5163 ns (at most 0.5)

- Seven of the eight npc markers lie beside an ``and2_0`` (the eighth beside an ``o21ai_0``, which
  the check no longer finds either). The flow now keeps ``and2_0`` out of the layout; the npc check
  then found no marker.
- The SRAM clock buffers, now beside their leaf drivers, copied those drivers, and some drove a
  long wire to the SRAM pin too weakly. They are now the strongest buffer of the kit.

The balance of the two trees, set again on the routed design, read +0.034 ns at the slow corner
and +0.059 ns at the fast one in the flow's own extraction (clk less cfg_clk).
