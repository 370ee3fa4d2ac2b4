Whole sign-off at RTL freeze
============================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit ``bea46b5``, whose RTL
is that of ``67ee57d``. It rebuilt the design from synthesis to GDS and ran the whole sign-off
command, the floorplan check on the routed design, the scan shift of every chain, the four-state
check and the skew check between the two clock trees. Every one passed, and the sign-off command's
verdict was:

::

    SIGNOFF PASS bergamot_mde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What changed since ``flow-route-4``
-----------------------------------

The reset synchronizers lost their asynchronous clear, so each reset's assertion is synchronized
like its release. In the first netlist of that RTL, synthesis had merged the test-mode bypass
multiplexer with the status flops' logic into an ``a222oi`` whose redundant term let the raw
``rst_n`` reach the counters in functional mode, and the timer reported a 22 ns path from the port.
The bypass is now the kit's ``mux2`` cell behind ``mde_reset_sync``, and ``crossings`` passes with
exactly one reset synchronizer per port. Each reset port also got an input delay on its own clock,
since the first stage's data pin, the only endpoint left, counted as unconstrained with the maximum
delay alone. The ``clk`` duty cycle is now allowed 45% to 55%, and paths between its two edges (the
SRAM reads) carry 5% of the period as extra uncertainty.

Results
-------

============================  ==========  ==========  ==========
functional mode               slow        typical     fast
============================  ==========  ==========  ==========
setup at 12.5 ns              +1.203      +3.900      +4.174
hold at 12.5 ns               +0.459      +0.196      +0.083
setup at 12.0 ns              +0.703      +3.452      +3.949
hold at 12.0 ns               +0.459      +0.196      +0.083
============================  ==========  ==========  ==========

The 12.0 ns figures come from a sign-off run with ``--only slack`` on the same layout, whose route
DEF is byte-identical to this run's. The worst setup path runs from
``u_array.u_inverse.kind_3[2]`` to ``u_array.u_inverse.h_max[1]``; the worst hold path from
``u_array.g_lane[3].u_lane.tag_2[9]`` to ``u_array.g_lane[0].u_lane.tag_1[10]``. The worst recovery
path, from the core reset synchronizer through 45 cells of the reset net to ``u_fft.count``, has
2.26 ns left at 12.5 ns. Repair built that net as one long chain of buffers rather than a tree,
about 9 ns deep at the slow corner; it meets recovery at both periods, but it is the block's
deepest net. In shift mode setup is +1.960 ns and hold +0.083 ns.

====================  ===============================================================
figure                value
====================  ===============================================================
synthesized cells     77,898 (sign-off's count), 14,202 flops
die, core             2,996.49 x 1,997.66 um, core 2,976.20 x 1,974.72 um
utilization           48.1% entering placement, 52.6% placed with taps
global routing        48 gcell edges, 50 tracks over the adjusted capacity; router 0
power                 167.5 mW (estimate: the SRAMs' power is what their views give)
DRC                   no marker (the kit's deck, 2,844 s of the 48 minute run)
clock trees           clk less cfg_clk -0.001 (ss), -0.093 (tt), -0.081 ns (ff), 0.15 allowed
scan                  15 chains of 937 or 938 flops on clk, one of 140 on cfg_clk, all shift
====================  ===============================================================

The run wrote ``runs/signoff.csv``. A second ``make signoff`` from a clean checkout of ``b5022ea``,
whose base flow is unchanged, gave the same route DEF, the same verdict and the same figures. The ``rtl`` check proved 41,397 of 43,173 compare points; the
other 1,776, in the lanes' wide products, rest on 20,000 random cycles, as its note says.
