ECO round of the 12.0 ns revision, sized to its misses
=====================================================

The round is ``eco/round1.tcl`` (``make eco``), run on the routed base database of ``flow-route-6``,
the layout with the reset trees. It is the same single round as in ``eco-round-1``, which stays as
the record of the first layout, with two changes: its margins now come from a measurement of how
its timing agrees with sign-off's, and hold is repaired endpoint by endpoint instead of by the
repair command, which had padded paths that met.

Why round 1 touched 764 instances
---------------------------------

Round 1 repaired hold to the flow's internal 0.10 ns. Five endpoints were under it, but the repair
command also keeps slack in hand at endpoints that meet the margin narrowly, and it added 698
buffers and resized 66 cells, most of them at endpoints that already met the margin. Those buffers sat on the ingress inputs and cost their setup 0.1 ns.

Agreement with sign-off
-----------------------

``scripts/endpoint_slacks.tcl`` writes the round's slack at every endpoint, setup at the slow
corner and hold at the fast one, on the round's own extraction, and ``scripts/compare_slacks.py``
sets it beside the slack that sign-off's timing reports give for the same endpoint on the same
layout. A positive difference is an optimistic reading by the round.

========================================  ==========  ================  ==================
layout, side                              endpoints   round less        mean
                                                      sign-off (ns)
========================================  ==========  ================  ==================
freeze layout, hold, within 0.5 ns        27,123      -0.097 to +0.078  +0.004
of the worst
freeze layout, setup, within 0.5 ns       309         -0.359 to -0.053  -0.211
reset-tree layout, hold, within 0.5 ns    27,246      -0.118 to +0.062  +0.004
reset-tree layout, hold, within 0.1 ns    3,968       -0.062 to +0.026  +0.004
reset-tree layout, setup, within 0.5 ns   89          -0.328 to -0.076  -0.131
========================================  ==========  ================  ==================

The freeze layout is that of ``flow-route-5`` with its whole sign-off run; the reset-tree layout
was compared with a sign-off run with ``--only slack`` at 12.5 ns. The largest optimistic hold
readings fall on endpoints with 0.2 to 0.4 ns of slack (``u_back.u_egress.clear_seen``,
``u_ingest.ctx_table``), so an endpoint's error does not follow its slack. The round never read
more setup slack than sign-off. It read 0.04 to 0.37 ns less at every endpoint compared, the most
on the inverse's ``h_max`` registers and on port paths, whose budgets it times from a reference
pin.

Margins
-------

The hold margin is 0.08 ns, the largest optimistic reading on any endpoint of either layout
(0.078 ns), rounded up. The setup margin is 0, since no endpoint was read optimistically. Both
stand with their reasons in ``eco/settings.tcl``. The round lists the endpoints under each margin
at its start and repairs those alone. An endpoint under the hold margin gets the smallest delay
cell in front of its pin that lifts it to the margin without taking its setup slack under the
setup margin, and two in series where the largest falls short. After routing and extraction the
round stops if any endpoint is still under either margin.

The round
---------

At 12.0 ns the round read setup at +0.316 ns and hold at +0.076 ns. No endpoint was under the setup
margin, and three were under the hold margin. Each took one ``buf_1``:

==========================================  ===========  ===========  ===========  ===========
endpoint                                    round,       round,       sign-off,    sign-off,
                                            before       after        before       after
==========================================  ===========  ===========  ===========  ===========
``u_regs.s_axil_rdata[25]$_DFFE_PP_/D``     +0.076       +0.133       +0.136       +0.191
``u_regs.s_axil_rdata[17]$_DFFE_PP_/D``     +0.079       +0.125       +0.138       +0.184
``u_regs.s_axil_rdata[20]$_DFFE_PP_/D``     +0.079       +0.134       +0.137       +0.190
==========================================  ===========  ===========  ===========  ===========

Hold slack at the fast corner in ns. The round's "after" is on its extraction of the routed
round, and sign-off's "before" is that of the base layout at 12.5 ns, whose hold paths do not
depend on the period. The three endpoints keep over 7.1 ns of setup slack.

============================  ==========================================
instances                     count
============================  ==========================================
added (delay buffers)         3, one for each endpoint
resized, moved, removed       0, 0, 0
touched                       3 of the 3,281 allowed (3% of the base's
                              logic and buffer instances)
============================  ==========================================

Only the three new cells were legalized, every other cell locked, and only their nets were routed
again. The router left no violation, antenna or wiring fault. The round's timing at its end was
setup +0.316 ns and hold +0.080 ns. The cap check was seen to fail on this layout: with the cap at
0.01% in a scratch copy of the settings and the hold margin at 0.10 ns, the round repaired 15
endpoints with 15 buffers and stopped with ``the round touches 15 instances, over the cap of 10``.

With the old margin of 0.10 ns, the same round repaired 15 endpoints with one ``buf_1`` each, all
of them read-data registers of the configuration slave, where round 1 had touched 764 instances.

Sign-off at 12.0 ns
-------------------

The closing run of ``flow-route-6`` (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of ``fb83773``) ran the round and the whole sign-off of ``signoff/bergamot_mde_eco.toml``, with the
frozen table and the goal of 12.0 ns on ``period_ns``:

::

    SIGNOFF PASS bergamot_mde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==========  ==========  ==========
functional mode                 slow        typical     fast
==============================  ==========  ==========  ==========
setup, base at 12.5 ns          +0.955      +3.827      +4.281
setup, revision at 12.0 ns      +0.455      +3.327      +4.056
hold, base at 12.5 ns           +0.510      +0.212      +0.100
hold, revision at 12.0 ns       +0.510      +0.212      +0.100
==============================  ==========  ==========  ==========

Both rows come from the closing run. The worst setup path, a port path with a fixed budget, loses
exactly the 0.5 ns of period. The round's endpoints were not among sign-off's worst hold
endpoints, so the worst hold slack did not move, while each repaired endpoint gained 0.05 to
0.06 ns (table above, where "sign-off, after" comes from a sign-off run with ``--only slack`` on
the routed round, identical to the closing run's). On the routed round, the round's timing and
sign-off's agreed as on the base: hold from 0.118 ns less to 0.062 ns more over the 27,931
endpoints within 0.6 ns of the worst, setup 0.055 to 0.367 ns less over the 124 within 0.6 ns.
``frozen`` found ports, logic, clock tree, pins, pin
order and outline unchanged. ``equiv`` and ``rtl`` proved the netlist against the frozen design.
Power on the workload at 12.0 ns is 172.9 mW, the IR drop 0.46%, and the kit's DRC deck found no
marker.
