Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of the release candidate, commit
``6ad5c89``, with an empty build folder. It rebuilt the base revision, the 12.0 ns revision and
revision 1.1 to GDS and signed off each under the release bars, which leave nothing open. The
``record`` check of each compared its main figures with ``runs/signoff.csv``. The rows of the base
and 12.0 ns revisions there come from release 1.0's closing run, and those of revision 1.1 from its
own whole sign-off with ``--record`` from a clean checkout of ``0ce18b0``
(``SIGNOFF PASS bergamot_mde_feco: 31 passed``). The make run exited 0, and the three
verdicts were:

::

    SIGNOFF PASS bergamot_mde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bergamot_mde_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bergamot_mde_feco: 32 passed; not applicable: rebuilt, levels

The routed DEFs of the base and 12.0 ns revisions are byte-identical to those of release 1.0, and
that of revision 1.1 to the one that ``eco-functional-1`` records. Revision 1.1's shift mode has
0.146 ns less setup slack than the 12.0 ns revision's, whose path was not looked at; its other
timing figures equal the 12.0 ns revision's.

==========================================  ===============  ===============  ===============
figure                                      base, 12.5 ns    12.0 ns          revision 1.1
==========================================  ===============  ===============  ===============
setup, ss / tt / ff                         +0.955 / +3.827  +0.455 / +3.327  +0.455 / +3.327
                                            / +4.281         / +4.056         / +4.056
hold, ss / tt / ff                          +0.510 / +0.212  +0.510 / +0.212  +0.510 / +0.212
                                            / +0.100         / +0.100         / +0.100
shift mode, setup ss / hold ff              +1.408 / +0.100  +1.408 / +0.100  +1.262 / +0.100
power on the workload                       167.3 mW         172.9 mW         172.9 mW
IR drop                                     0.44%            0.46%            0.46%
DRC deck, LVS                               0, clean         0, clean         0, clean
cells synthesized, placed                   77,898,          77,898,          77,998,
                                            109,364          109,367          109,389
lines, branches covered                     97.8%, 96.6%     97.8%, 96.6%     97.9%, 96.7%
mutants caught                              26/30, 18/20     26/30, 18/20     26/30, 18/20
==========================================  ===============  ===============  ===============

Parts and times
---------------

The run started at 21:15 and ended 154 minutes later. Times are from the stamps and reports that
each part left in the build folder.

=====================================================  ===========  ==================================
part                                                   minutes      longest step
=====================================================  ===========  ==================================
synthesis to the base GDS                              3.7
whole sign-off of the base revision                    42.0         DRC deck, 2,520 s
floorplan check, scan shift, four-state, skew,         4.2
ECO round and its GDS
whole sign-off of the 12.0 ns revision                 44.3         DRC deck, 2,656 s
revision 1.1, its GDS and its reference synthesis      2.2
whole sign-off of revision 1.1                         54.5         DRC deck, 2,771 s
scan shift of revision 1.1, reset reports, views of    3.1
the three revisions with read-back
=====================================================  ===========  ==================================

Netlists and checks
-------------------

Each sign-off run built its testbench on its own RTL for ``bench``, ``coverage`` and ``mutants``
(revision 1.1 on the patched copy), and ran all twelve bench runs at gate level (``gatesim``) on
its synthesized netlist and its routed netlist, from three random starts and from all ones.
``equiv`` proved each routed netlist equal to its synthesized one, revision 1.1's to the synthesized
patched copy, and ``rtl`` each equal to its RTL. ``lvs`` compared each GDS with its database. The
12.0 ns revision's ``frozen`` check held ports, logic, clock tree, pins and outline to the base, and
revision 1.1's held ports, pins, pin order, outline and placement to the 12.0 ns revision, with
22 cells added and none moved, resized or removed. Revision 1.1's fault ``without_change`` made its
``gatesim`` fail on the 12.0 ns revision's netlist. The scan shift of all 16 chains ran in the
simulator on the base revision's routed netlist and on revision 1.1's, and the four-state check on
the RTL.

Runs that led to this one
-------------------------

The first attempts ran the three sign-offs side by side, and then two at a time, to fit a record run
and a release run into one working day. Each sign-off process held 10 to 13 GB and started tools of
several GB each, and on the 47 GB machine the kernel killed two sign-offs when three ran together and
one when two did (``Out of memory: Killed process ... python3``, at 8.3 to 13.0 GB). ``make
signoff`` runs them one after another again. The whole three-revision run takes about two and a
half hours, so the record run covered revision 1.1 alone, and the base and 12.0 ns revisions kept
the figures that release 1.0 recorded from the same layouts.

Worst setup path of the base revision
-------------------------------------

The worst setup path of the signed-off base revision enters at ``s_axis_tdata[0]`` on the west
edge and ends at ``u_ingest.queue_count[1]``. Beside the pin (x = 0.4 um, y = 1,394 um) the word
passes the port buffer, the input cell and an inverter that drives 319 um of wire (65 fF) east to
the ingest logic. There the descriptor multiplexer and the legality check (``descriptor_legal``)
decide ``push``, which enters the carry input of the full adder that forms
``queue_count + push - pop``. The 16 cells of the check and the counter lie between x = 293 um and
364 um, and the endpoint register is 393 um (Manhattan) from the pin. No other net of the path is
longer than 40 um. Sign-off reads +0.955 ns on this path at 12.5 ns and +0.455 ns at 12.0 ns, the
worst of both revisions.

The ingress input delay is 5.4 ns, fixed in ns (``constraints/func.sdc``), and counts from the
clock arrival at a reference register near the mean of the tree. With 0.36 ns of uncertainty,
0.64 ns of setup time and 0.37 ns of skew between the reference and the endpoint, 5.73 ns of the
12.5 ns period remain for the data path, which takes 4.89 ns on the flow's extraction (4.78 ns on
sign-off's).

Loss between the two layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The freeze layout was rebuilt from ``3bc46f8``, the commit before the reset trees, and its route
DEF is byte-identical to that of ``flow-route-5``. The reset-tree layout is the one that
``1a4aef6`` brought in and every later commit builds (here from ``ecb32c2``), and its route DEF is
byte-identical to the release run's. Both layouts come from the same synthesized netlist and the
same global placement, so they part in the placement stage. The freeze run's worst setup slack,
+1.203 ns, lay on another path (``u_array.u_inverse.kind_3[2]`` to ``h_max[1]``). This endpoint
had +1.273 ns there, from ``s_axis_tdata[3]``, so the endpoint lost 0.318 ns and the block's worst
setup slack 0.248 ns.

The loss sits in the two cells at the pin. In the freeze layout the port drives the input cell, a
``buf_1``. In the reset-tree layout the same cell is a ``dlygate4sd1_1`` with a ``buf_2`` in front
of it, which together add 0.57 ns. The decode and counter cells stand where they stood (the
largest move is 15 um), and the path's nets hold 493 um of routed wire against 523 um. Repair left
out two inverters ahead of the adder (0.198 ns) and sized some decode cells differently, which on
balance gives back 0.19 ns. The figures below are the flow's extraction at the slow corner and
12.5 ns.

==========================================  ====================  ====================  ========
figure (ns)                                 freeze layout         reset-tree layout     change
==========================================  ====================  ====================  ========
port buffer ``port_buffer_48``              none                  ``buf_2``, 0.218      +0.218
input cell ``input42602``                   ``buf_1``, 0.252      ``dlygate4sd1_1``,    +0.351
                                                                  0.603
two inverters ahead of the adder            ``inv_2``, 0.198      none                  -0.198
every other cell and wire                   4.055                 4.066                 +0.011
data path from the port                     4.504                 4.886                 +0.382
skew from the reference register            0.329                 0.370                 +0.041
setup time of the endpoint                  0.632                 0.636                 +0.004
slack                                       +1.275                +0.848                -0.427
sign-off, worst slack at the endpoint       +1.273                +0.955                -0.318
==========================================  ====================  ====================  ========

The delay cell comes from the hold repair of the clock tree stage, which pads hold to 0.10 ns at
the fast corner. The port's shortest branch runs through the same input cell and one ``o21ai_0``
to the sample bits of the queue (``u_ingest.queue[0][37]``). Before that repair the branch had
+0.113 ns in the freeze flow and was left alone. With the reset trees it had +0.038 ns, because
the skew from the reference register at the fast corner had grown from 0.130 to 0.168 ns and setup
repair had sized the input cell and the inverter after it up, which made the branch 0.037 ns
faster. The hold repair then turned the shared input cell into a delay cell, and the port
isolation, which keeps a plain buffer as the only cell on each port's net, placed the ``buf_2`` in
front of it. After routing the branch has +0.235 ns of hold slack. With a ``buf_1`` in place of
the delay cell it would have +0.18 ns and the setup path +1.15 ns, so the pad is not needed on the
routed layout.

The skew grew because the clock tree builder built the core tree from buffers alone on the
placement with the reset trees, where it had used inverters at the upper levels on the freeze
placement. Its latency at the slow corner, as built, rose from 2.98 to 3.01 ns to 3.80 to 3.84 ns.
An input delay counted from a reference register shares no clock path with the endpoint, so the
5% derates act on the whole latency of both. Their share of the skew rose from 0.298 to 0.373 ns
while the trees' own difference fell from +0.031 to -0.003 ns. The larger derate share applies in
the same way to the other port paths, whose budgets count from the same reference register, and at
the fast corner it tightens their hold.

A faster speed grade at this port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input delay, the uncertainty and the setup time do not scale with the period, so the time for
the data path falls exactly as the period does and the slack with it.

============  =================  =====================  =====================
period (ns)   freeze layout      reset-tree layout      reset-tree layout,
              (flow)             (flow)                 sign-off
============  =================  =====================  =====================
12.5          +1.275             +0.848                 +0.955
12.0          +0.775             +0.348                 +0.455 (12.0 ns
                                                        revision)
11.0          -0.225             -0.652                 -0.545 (by
                                                        subtraction)
============  =================  =====================  =====================

At 11.0 ns the data path must be 0.65 ns shorter on the flow's extraction (0.55 ns on sign-off's),
or the input delay at most 4.75 ns. The path alone allows 11.65 ns on the flow's extraction and
11.55 ns on sign-off's, against 11.23 ns in the freeze layout. The following changes were
considered, with their effect estimated from the traced delays, not built:

* Padding hold on the sample branch instead of the shared input cell would give back the 0.57 ns
  of the two pin cells, for about 11.1 ns. Replacing the delay cell alone reads +1.15 ns at
  12.5 ns (11.35 ns), with the branch's hold at +0.18 ns.
* A register at the pin leaves the port buffer and a short wire, about 0.3 ns, after the 5.4 ns
  budget, so the port meets to about 7 ns. From that register to the counter the path would take
  about 4.7 ns (clock to output, the 319 um wire and 3.8 ns of logic). It costs a cycle of ingress
  latency and a skid stage behind ``s_axis_tready``, and it is the only way to decode the
  descriptor ahead of ``push``, since the descriptor comes straight from the port in the idle
  state.
* The full adder of the counter is the slowest cell on the path (0.95 ns), and ``push`` reaches it
  on the carry input with three cells after it (0.55 ns). Forming ``queue_count + 1`` and
  ``queue_count - 1`` ahead of ``push`` and selecting late would take about 1 ns off the path
  without adding latency.
* Placing the decode and the counter beside the pins moves the 319 um wire behind the register and
  saves most of its inverter's 0.22 ns, about 0.1 to 0.2 ns, which does not reach 11.0 ns alone.

The figures of both layouts were made with ``make path-trace`` (``scripts/trace_path.tcl``) on the
flow's own extraction at the slow corner, for the freeze layout with
``TRACE_DB=<build of 3bc46f8>/flow/route/route.odb TRACE_NAME=freeze``, at 12.5, 12.0 and 11.0 ns.
The hold figures before the hold repair came from a rerun of the clock tree stage on each placed
database up to that repair, and the ``buf_1`` figures from a session on the routed database that
swapped the cell and wrote nothing. Sign-off was not run at 11.0 ns or on the freeze layout's
``s_axis_tdata[0]`` path alone.
