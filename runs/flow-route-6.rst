Reset trees, and the closing sign-off of both revisions
=======================================================

Cause
-----

At RTL freeze the synchronized core reset reached its 1,336 asynchronous clears through 268
buffers, 34 deep, and the configuration reset its 40 through 9 buffers, 6 deep. The synchronizers
stood at the north edge beside their ports, and synthesis left each output as one net of up to
1,364 loads across the die. The first repair of design rules cut that net for the 0.5 ns slew
limit into repeaters one after the other (``load_slew`` cells), and every later setup repair took
out and rebuilt buffers on it (``rebuffer`` cells), even though the net met its limits, since the
repair removes and reinserts buffers design-wide. The worst recovery path at freeze passed
through 45 cells, and the release of one reset spread over 6.6 ns at the slow corner.

Fix
---

The placement stage now takes every buffer off each synchronizer's output, moves the synchronizer
(both flip-flops and the bypass multiplexer) to the centroid of its domain's loads, and hangs the
loads on a tree clustered by placement (``flow/reset_tree.tcl``). Loads are split at the median of
the wider side until a group holds at most 24, with four branches to a node, and every node is a
buffer at the centroid of what it drives (``buf_8`` at the leaves, ``buf_16`` above). The repair of
design rules then sizes the tree and puts repeaters on its long branches, after which the tree's
nets and buffers are marked as not to be touched for the rest of the flow. The long wire is now
the one from the port to the first stage, which the maximum delay of 12 ns bounds. No RTL changed.

Reset trees, before and after
-----------------------------

From ``make reset-report``, on the flow's own extraction of the routed layout. Insertion counts
from the synchronizer's output to the clears; recovery and removal are the worst slack of any
clear. The 12.0 ns figures are those of the ECO revision of each layout.

======================================  ===============  ===============  ===============  ===============
figure                                  ``rst_n``,       ``rst_n``,       ``cfg_rst_n``,   ``cfg_rst_n``,
                                        freeze           trees            freeze           trees
======================================  ===============  ===============  ===============  ===============
buffers                                 268              124              9                5
deepest level                           34               13               6                2
insertion at ss (ns)                    2.13 to 8.76     1.58 to 4.34     0.00 to 2.05     0.59 to 0.72
insertion at ff (ns)                    0.78 to 3.14     0.58 to 1.52     0.00 to 0.73     0.22 to 0.27
recovery at 12.5 ns, ss / ff            +2.23 / +8.64    +6.71 / +10.27   +21.34 / +23.50  +23.12 / +24.10
recovery at 12.0 ns, ss / ff            +1.73 / +8.14    +6.21 / +9.77    +20.34 / +22.50  +22.12 / +23.10
removal, ss / ff                        +2.24 / +0.77    +1.73 / +0.59    +0.66 / +0.19    +0.84 / +0.27
reset as data, setup at 12.5 ns (ss)    +1.72            +3.30            +10.72           +11.19
======================================  ===============  ===============  ===============  ===============

The spread of the core reset's release at the slow corner fell from 6.6 ns to 2.8 ns, and its
levels now run from 5 to 13, with 1,324 of its loads at 5 to 9. The deepest loads sit in the die's
far corners, where repair put repeaters on the branch to a leaf. Removal at the fast corner fell
from +0.77 to +0.59 ns because the tree is shorter, and stays well clear of zero.

Sign-off's own extraction reads the trees the same way within 0.1 ns:

======================================  ===============  ===============  ===============  ===============
sign-off, worst of any clear            ``rst_n``,       ``rst_n``,       ``cfg_rst_n``,   ``cfg_rst_n``,
                                        freeze           trees            freeze           trees
======================================  ===============  ===============  ===============  ===============
recovery at 12.5 ns, ss / ff            +2.26 / +8.60    +6.81 / +10.27   +21.42 / +23.52  +23.14 / +24.11
recovery at 12.0 ns, ss / ff            +1.76 / +8.10    +6.31 / +9.77    +20.42 / +22.52  +22.14 / +23.11
removal, ss / ff                        +2.29 / +0.80    +1.68 / +0.58    +0.63 / +0.18    +0.82 / +0.27
======================================  ===============  ===============  ===============  ===============

The freeze figures come from the whole sign-off runs of ``flow-route-5`` and ``eco-round-1``, the
new ones from the closing run below.

Closing sign-off
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit ``fb83773`` with an
empty build folder and exited 0 after 99 minutes. It rebuilt the design from synthesis to GDS, ran
the whole sign-off of the base revision, the floorplan check on the routed design, the scan shift
of every chain, the four-state check and the skew check, then the ECO round, its GDS and the whole
sign-off of the 12.0 ns revision (``eco-round-2``), the reset report of both revisions, and the
hand-off views of both, functional and shift models at three corners, each read back. Both
verdicts were:

::

    SIGNOFF PASS bergamot_mde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bergamot_mde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

============================  ==========  ==========  ==========
base revision at 12.5 ns      slow        typical     fast
============================  ==========  ==========  ==========
setup                         +0.955      +3.827      +4.281
hold                          +0.510      +0.212      +0.100
============================  ==========  ==========  ==========

The worst setup path enters at ``s_axis_tdata[0]`` with its fixed 5.4 ns budget and ends at
``u_ingest.queue_count[1]``. The same path had +1.27 ns at freeze. The placement differs from the
freeze layout's throughout, and the cause of that 0.32 ns was not traced further. The worst hold path runs
from ``u_array.u_equalizer.plan_b[44]`` to a lane's scan input. In shift mode setup is +1.408 ns
(``rst_n`` through the bypass and the tree to ``u_back.u_egress.cnt_frames[10]``, 20 ns of input
budget) and hold +0.100 ns.

====================  ===============================================================
figure                value
====================  ===============================================================
utilization           48.1% entering placement, 52.4% placed with taps
global routing        55 gcell edges over the adjusted capacity, tightest area 102%;
                      router 0
power                 167.3 mW on the workload (estimate: the SRAMs' power is what
                      their views give)
IR drop               0.44% (7.97 mV) on ``VDD``, 0.44% on ``VSS``
DRC                   no marker (the kit's deck, 2,679 s)
clock trees           clk less cfg_clk +0.084 (ss), -0.038 (tt), -0.031 ns (ff), 0.15
                      allowed
scan                  15 chains of 937 or 938 flops on clk, one of 140 on cfg_clk, all
                      shift
gate-level bench      all twelve runs, on the synthesized and the routed netlist, from
                      three random starts and all ones, with the new reset pulse, phase
                      and END wait checks (``gatesim``, 591 s)
mutants, coverage     26 of 30 and 18 of 20; 97.8% lines, 96.6% branches
====================  ===============================================================

The gate-level bench ran in both sign-off runs, on the synthesized netlist and on each routed one,
so this run is the one that covered the checks added to the bench since ``eco-round-1``. ``rtl``
left 1,775 of 43,173 compare points to 20,000 random cycles, as before.
