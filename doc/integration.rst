Integration notes
=================

Bergamot-MDE is delivered as one hard block, ``bergamot_mde``, with its GDS,
LEF, Liberty views at the three sign-off corners, the routed netlist, SPEF and
the SDC of each mode. These notes give what the chip's top level must provide.

Clocks
------

``clk`` and ``cfg_clk`` come from the chip's clock generator, which derives
``cfg_clk`` by dividing the same source by two. Their rising edges must be
aligned at the block's ports. The block times every path between the two
clocks as synchronous and has no synchronizers between them.

The arrival skew between the ``clk`` and ``cfg_clk`` ports may be at most
0.15 ns at every corner. The block's SDC adds this figure as inter-clock
uncertainty on both setup and hold, so the top level must hold the skew of
the two clock nets at the block's pins within it.

The high and low times of ``clk`` at the block's port must each be at least
45% of the period at every corner (5.625 ns at 12.5 ns, 5.4 ns at 12.0 ns).
Every SRAM read is launched by the falling edge and captured at the next
rising edge, so the low time sets its budget. A plain divide-by-three of a
250 MHz reference, as proposed for the 12.0 ns revision, is high for one third
of the period and misses this; such a divider needs a stage on the falling
edge of the reference to give 50%. The SDC places the falling edge at its
worst permitted position by adding 5% of the period as uncertainty on every
path between the two edges of ``clk``.

In scan shift both clocks run at 50 ns.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be asserted
and released at any time, independently. Both edges of each pass through a
two-stage synchronizer in its own domain, so the block enters and leaves reset
two clock edges after the port changes. The clocks must run while a reset is
asserted, and each reset must be held low for at least four rising edges of
its own clock. The SDC bounds both with
``set_max_delay`` of 12 ns from the port. In test mode (``test_mode`` = 1)
the synchronizers are bypassed and the resets act directly.

Pins and edges
--------------

================================================  ==========
ports                                             edge
================================================  ==========
``s_axis_*`` (ingress)                            west
``m_axis_*`` (egress)                             east
``s_axil_*``, ``clk``, ``cfg_clk``, resets        north
``scan_*``, ``test_mode``                         south
================================================  ==========

Signal pins are on met2 to met4 and the block uses met1 to met4 for
signals. The chip's routing may cross the block on met5 only, between the
block's met5 power straps.

Every input is budgeted as driven by a ``sky130_fd_sc_hd__buf_2`` and every
output as loaded with 20 fF. Input and output delays are fixed in ns at both
revisions: 5.4 ns on ``s_axis_*`` and 4.8 ns on ``m_axis_*`` to ``clk``,
10.8 ns on ``s_axil_*`` to ``cfg_clk``, and 40% of the period on the test
ports, counted from the mean clock arrival at the block's port registers.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``, on met5 straps that
end at the block's west and east edges; the top level feeds them there. The
static IR-drop limit of 3% per rail is shared with the top level, since the
drops add: the block's own figure, at the workload's power with 4 mW per
SRAM macro, is given in the README, and the top level's grid must drop no
more than the rest.

DFT
---

Every flop is on one of 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``,
each in one clock domain. In shift, ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 50 ns. In functional mode both must be held at 0.
