Release 2.0 sign-off
====================

Release 2.0 is the power-recovery spin of both revisions. Two whole runs of ``make signoff``, each
from a clean checkout with an empty build folder, at eight threads, one after the other:

- the recorded run, ``make signoff SIGNOFF_FLAGS=--record`` on commit ``e430fba``, which wrote
  ``runs/signoff.csv`` (committed in ``289d6bb``);
- the release run, ``make signoff`` on commit ``289d6bb``, made without the release bars, because
  ``signoff/pending`` holds one row and the bars fail on any.

Verdicts
--------

::

    SIGNOFF PASS bergamot_mde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN bergamot_mde_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
    ECO UNCHANGED: touched 0, build/flow/eco/eco.def equals build/flow/route/route.def

The make run exited 0. In the recorded run the same checks passed (29 for each revision, ``record``
writing the figures instead of comparing them) and ``frozen`` failed on the 12.0 ns revision, before
its row was in ``signoff/pending``; in the release run ``record`` passed for both (17 of 17 items).

The one open item is the 12.0 ns revision's ``frozen`` check. It stopped with
"frozen.start is the final layout itself": the ECO round at 12.0 ns found setup +0.529 ns and
hold +0.100 ns in its own timing, over both of its margins (0 and 0.08 ns), and touched no cell, so
``build/flow/eco/eco.def`` is byte-identical to ``build/flow/route/route.def``, and the check
refuses to compare a layout with itself. Its row in ``signoff/pending`` starts with ``tool:``, and
``make check-eco-unchanged``, in ``make signoff``, stands in for it: it passes when the round's
count of touched instances is 0 and the two DEFs are identical, and was seen to fail on a touched
count of 3 and on a DEF with one byte changed. The base revision had no open item.

The routed DEF of both runs is the same, byte for byte (SHA-256 ``ef04718e421f0ed3…``), as is that
of the working build from which ``runs/power-1.rst`` took its figures, and the figures of the two
runs are equal.

Figures
-------

From the recorded run; ``runs/signoff.csv`` holds the recorded main figures, and the release run's
``record`` check compared its own with them.

==========================================  ====================  ====================
figure                                      base, 12.5 ns         12.0 ns
==========================================  ====================  ====================
setup, ss / tt / ff                         +1.273 / +3.918       +0.773 / +3.418
                                            / +4.355              / +4.129
hold, ss / tt / ff                          +0.347 / +0.204       +0.347 / +0.204
                                            / +0.093              / +0.093
shift mode, setup ss / hold ff              +0.974 / +0.093       +0.974 / +0.093
power in the window (goal)                  137.956 mW (145.29)   142.367 mW (150.20)
IR drop                                     0.39% (6.95 mV)       0.40% (7.22 mV)
DRC deck, router, LVS                       0, 0, clean           0, 0, clean
cells synthesized, placed, flops            75,284, 107,182,      the same layout
                                            14,203
utilisation                                 52.4%                 52.4%
clock latency, skew, port skew              3.604, 0.342,         the same
                                            0.112 ns
lines, branches covered                     97.8%, 96.0%          97.8%, 96.0%
mutants caught                              26/30, 18/20          26/30, 18/20
==========================================  ====================  ====================

Against release 1.1 (``runs/release-1.1.rst``): setup at ss +1.273 ns against +0.955 ns, since the
clock-tree stage's hold repair no longer padded the input cell that ``s_axis_tdata`` shares with the
ingest queue; hold at ff +0.093 ns against +0.100 ns; 75,284 synthesized cells against 77,898, as
the gates took the place of enable multiplexers; IR drop 0.39% against 0.44%.

The project's own checks in the same runs: the floorplan check (15,621 items; die, pins and macro
places as frozen; 47.8% entering placement), the scan shift of all 16 chains on both revisions'
routed netlists, the four-state check on the RTL, the skew between the two trees (0.011 to
0.087 ns apart against 0.15 ns), the reset trees, and both revisions' views built and read back.

Netlists and checks
-------------------

Each sign-off run built its testbench on the RTL for ``bench``, ``coverage`` and ``mutants``, and
ran all twelve bench runs at gate level (``gatesim``) on the synthesized and the routed netlist, from
three random starts and from all ones. ``equiv`` proved each routed netlist equal to the synthesized
one, and ``rtl`` each equal to the RTL, 1,773 of 43,192 compare points on 20,000 random cycles.
``lvs`` compared each GDS with its database, the SRAMs as black boxes. The power check ran the
workload on the routed netlist and counted its activity in the window.

Parts and times
---------------

The recorded run took 116 minutes (01:42 to 03:38), the release run 103 (03:43 to 05:26); times of
the release run from the stamps and reports in its build folder:

=====================================================  ===========  ==================================
part                                                   minutes      longest step
=====================================================  ===========  ==================================
synthesis to the base GDS                              4.0
whole sign-off of the base revision                    46.7         DRC deck, 2,801 s
floorplan check, scan shift, four-state, skew,         5.3
ECO round and its GDS
whole sign-off of the 12.0 ns revision                 45.0         DRC deck, 2,699 s
stand-in for frozen, scan shift of the 12.0 ns         2.0
revision, reset reports, views of both with read-back
=====================================================  ===========  ==================================

Reset trees (``make reset-report``, the flow's own extraction): the core reset has 130 buffers in
14 levels over 1,352 loads, insertion 1.598 to 4.785 ns at ss, recovery +6.118 ns at 12.5 ns and
+5.618 ns at 12.0 ns; the configuration reset 5 buffers in 2 levels.
