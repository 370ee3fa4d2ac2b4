ECO round 1 of the 12.0 ns revision
===================================

The round is ``eco/round1.tcl`` (``make eco``), run on the routed base database of the frozen
design, the layout of ``flow-route-5``. It extracts the routed wires with the kit's rules at the
slow and fast corners, times the functional mode at 12.0 ns, and repairs a side only where the
start misses its margin: 0.05 ns for setup, 0.10 ns for hold, the margin to which the flow repairs
hold behind the clock tree and after global routing.

The base already met 12.0 ns. Sign-off read its setup at +0.703 ns, and the round's own extraction
at +0.405 ns; the flow had carried a margin to 12.0 ns from synthesis on. Hold, however, had
fallen to +0.095 ns in the round's timing and +0.083 ns in sign-off's, below the flow's 0.10 ns,
so the round repaired hold alone. Five endpoints were under the margin, and the repair also padded
those that it judges too close for coupling and variation.

========================  =============  =============
flow's timing at 12.0 ns  start          end
========================  =============  =============
setup (slow)              +0.405         +0.405
hold (fast)               +0.095         +0.128
========================  =============  =============

============================  ==========================================
instances                     count
============================  ==========================================
added (hold buffers)          698
resized                       66
moved, removed                0, 0
touched                       764 of the 3,302 allowed (3% of 110,066
                              logic and buffer instances, fill and taps
                              aside)
============================  ==========================================

Only the new and resized cells were legalized, with every other cell locked, and only the nets on
their pins were routed again. The router left no violation, antenna or wiring fault. With the cap
set to 0.1% in a copy of the settings, the round stopped with ``the round touches 764 instances,
over the cap of 161`` (counted then with taps in), so the cap check was seen to fail.

Sign-off at 12.0 ns
-------------------

``make signoff-eco SIGNOFF_FLAGS=--record`` ran from a clean checkout of ``6717a61``: it rebuilt
the base to its routed database, ran the round and the GDS merge, and ran the whole sign-off of
``signoff/bergamot_mde_eco.toml`` at 12.0 ns (``cfg_clk`` 24.0 ns) with the same limits, the frozen
table and the goal of 12.0 ns on ``period_ns``:

::

    SIGNOFF PASS bergamot_mde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

============================  ==========  ==========  ==========
functional mode at 12.0 ns    slow        typical     fast
============================  ==========  ==========  ==========
setup, base layout            +0.703      +3.452      +3.949
setup, after the round        +0.600      +3.363      +3.949
hold, base layout             +0.459      +0.196      +0.083
hold, after the round         +0.529      +0.238      +0.124
============================  ==========  ==========  ==========

The worst setup path after the round enters at ``s_axis_tdata[3]`` with its fixed 5.4 ns budget and
ends at ``u_ingest.queue_count[1]``; hold buffers on the ingress inputs cost it 0.1 ns. The worst
hold path enters at ``s_axil_awaddr[8]`` and ends at ``u_regs.write_word[6]``. ``frozen`` found
ports, logic, clock tree, pins, pin order and outline unchanged, and counted 698 cells added, 66
resized and 1,601 nets rerouted. ``equiv`` and ``rtl`` proved the netlist against the frozen
design, as ``make equivalence-eco`` did with the equivalence checker. Power on the workload at
12.0 ns is 173.3 mW, and the IR drop 0.46%. The kit's DRC deck found no marker.

The first whole ECO run, inside ``make signoff`` at ``b5022ea``, failed ``power`` and ``ir``: the
workload ran the clock at the bench's 12.5 ns while the mode signs off at 12.0 ns. The
configuration now hands the workload ``+period_ns=12.0``, and that run was stopped.
