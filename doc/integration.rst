Integration notes
=================

Bergamot-MDE is delivered as one hard block, ``bergamot_mde``, with its GDS,
LEF, Liberty views at the three sign-off corners, the routed netlist, SPEF and
the SDC of each mode, at 12.5 ns (base revision), at 12.0 ns and at 10.0 ns
(the fast grade). These notes
give what the chip's top level must provide.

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
45% of the period at every corner (5.625 ns at 12.5 ns, 5.4 ns at 12.0 ns,
4.5 ns at 10.0 ns).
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

Inside the block each synchronizer stands at the centroid of its domain's
registers and drives a buffer tree clustered by placement, as a clock tree
is. The table gives the trees of release 1.1 as routed, from the layout's own
extraction (``make reset-report``). Insertion counts from the synchronizer's
output, and arrival from the clock edge at the block's port, so every
register sees a release within the arrival window of the same edge.

=========================  ==============  ==============  ==============  ==============
figure                     ``rst_n``, ss   ``rst_n``, ff   ``cfg_rst_n``,  ``cfg_rst_n``,
                                                           ss              ff
=========================  ==============  ==============  ==============  ==============
asynchronous clears        1,336           1,336           40              40
buffers, deepest level     124, 13         124, 13         5, 2            5, 2
insertion (ns)             1.58 to 4.34    0.58 to 1.52    0.59 to 0.72    0.22 to 0.27
arrival window (ns)        6.26 to 9.52    2.22 to 3.33    5.32 to 5.96    1.84 to 2.07
recovery at 12.5 ns (ns)   +6.71           +10.27          +23.12          +24.10
recovery at 12.0 ns (ns)   +6.21           +9.77           +22.12          +23.10
removal (ns)               +1.73           +0.59           +0.84           +0.27
=========================  ==============  ==============  ==============  ==============

The 12.0 ns figures are those of the 12.0 ns revision. Sign-off's own
extraction gives the same picture within 0.1 ns (``runs/flow-route-6.rst``).
The trees are inside the block, so the top level needs only to deliver the
reset ports within their maximum delay.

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

Signal pins are on met2 on the north and south edges and on met3 on the
west and east edges, and the block uses met1 to met4 for signals. The chip's routing may cross the block on met5 only, between the
block's met5 power straps.

Every input is budgeted as driven by a ``sky130_fd_sc_hd__buf_2`` and every
output as loaded with 20 fF. Input and output delays are fixed in ns at both
revisions: 5.4 ns on ``s_axis_*`` and 4.8 ns on ``m_axis_*`` to ``clk``,
10.8 ns on ``s_axil_*`` to ``cfg_clk``, and 40% of the period on the test
ports, counted from the mean clock arrival at the block's port registers.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on met5 straps that end
at the block's west and east edges; the top level feeds them there. The
SRAMs' ``vccd1`` and ``vssd1`` join them inside the block. The
static IR-drop limit of 3% per rail is shared with the top level, since the
drops add: the block's own figure, at the workload's power with 4 mW per
SRAM macro, is given in the README, and the top level's grid must drop no
more than the rest.

DFT
---

Every functional flop is on one of 16 scan chains, ``scan_in[i]`` to
``scan_out[i]``, each in one clock domain. In shift, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 50 ns. In functional mode both
must be held at 0.

Chains 0 to 14 are on ``clk`` and chain 15 on ``cfg_clk``. The chain lengths
are given under Release 2.0.

Views
-----

``make views`` writes the views of the base revision (12.5 ns) from the
routed database into ``build/flow/views_base``, and ``make views-eco`` those
of the 12.0 ns revision from the ECO database into ``build/flow/views_eco``.
The GDS comes from ``make gds`` and ``make eco-gds``. Each corner and mode is
handled in a session of its own, as sign-off handles them, so that a view
never mixes the delays of two corners. The read-back step checks that too:
at every output, each mode's clock-to-output must rise from the fast model
through the typical one to the slow one, and ``make test-views`` shows the
step failing on a copy whose fast functional model has the slow corner's
delays. On the base revision of release 3.0 (routed DEF ba03048c76eabc3a,
views written by ``make views`` with this check), ``m_axis_tvalid`` has 1.71, 2.59 and
4.78 ns at ff, tt and ss at the smallest load and input slew, and the order
held at all 126 outputs that have a clock-to-output arc.

======================================  =======================================
file                                    contents
======================================  =======================================
``bergamot_mde.lef``                    abstract of the routed block
``bergamot_mde.v``                      routed netlist, as the equivalence
                                        check reads it
``bergamot_mde_power.v``                routed netlist with supply connections
``bergamot_mde_func_CORNER.lib``        timing model of the functional mode
``bergamot_mde_shift_CORNER.lib``       timing model of scan shift
``bergamot_mde_CORNER.spef``            parasitics
``bergamot_mde_func_CORNER.sdc``        functional constraints at the
                                        revision's period
``bergamot_mde_shift_CORNER.sdc``       scan shift constraints
======================================  =======================================

CORNER is one of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

The abstract has the signal pins on met2 (north and south edges) and met3
(west and east edges). It blocks met1 to met4 over the whole outline and
leaves met5 open. The supply pins are ``VDD`` and ``VSS``, whose pins are
the met5 straps along their full length, 72 for ``VDD`` and 73 for ``VSS``.
The SRAMs' ``vccd1`` and ``vssd1`` are connected to them inside the block.

The parasitics are extracted with the PDK's rules for OpenRCX: maximum at the
slow corner, nominal at the typical corner and minimum at the fast corner.
The netlists contain the tap and fill cells.

The timing models are extracted from the routed design with that corner's
parasitics and one mode's constraints, with propagated clocks. The top level
reads the functional model when it times the functional mode and the shift
model when it times scan shift at 50 ns, because the case analysis on
``scan_en`` and ``test_mode`` differs between them and a model holds one
mode's arcs. The models must be timed with
propagated clocks, because with ideal clocks the top level's timer removes
the block's clock tree delays (``min_clock_tree_path`` and
``max_clock_tree_path``) from the arcs. Note the following before the models
are used:

- Setup and hold arcs include the block's own derates (5%, and 10% on the
  SRAMs). Delay arcs (clock to output, clock tree) include none, so the top
  level's 5% derate on cell delays is applied to them.
- Clock uncertainty is left out of the setup, hold and delay arcs, including
  the allowance for the duty cycle of ``clk``, so the top level's
  constraints must carry it. The minimum period of each clock includes it.
- The drivers that the constraints place on the inputs are left out. Every
  arc starts at the block's pin with the slew that the top level delivers.
- Each output has two arcs from its clock. The one marked with ``sdf_cond``
  holds the early delays.
- The SRAMs have a typical view only, so the figures of SRAM paths at the
  slow and fast corners are estimates.

The constraints were written by the timer after it read the committed
constraints at the revision's period, on the routed design with that corner's
parasitics. They need no script of the sign-off flow. The files of one mode
differ only in the register from whose clock pin the input and output delays
count, which is the register nearest the mean clock arrival at that corner.
The written files carry no comments, so the reasons for their exceptions
stand in the committed constraints.

The views of release 1.1 were read back, each corner and mode in a session of
its own, and checked for the abstract's pins and the models' arcs
(``make views``). They have not been used for a top-level floorplan or
route, and no top level has timed the block through them, flat or with the
models. The derates, clock
uncertainty and duty-cycle allowance that the top level must add are those
listed above.

On the base revision of release 1.1, the slow model gave the flat figures of
``s_axis_tdata[19]`` (setup to ``clk``) and ``m_axis_tvalid`` (clock to
output) within 0.1 ps when read at the same slews and load. Read by OpenSTA
at the slow and fast corners, the written constraints gave every port path
the slack of the committed ones within 0.2 ps.

Release 2.0
-----------

Release 2.0 lays the block out again to draw less power. Both of its
revisions have the function of revision 1.1: ID reads 0x4D444502 and
STATUS[2] is ``error_seen``, a sticky flag that is set when a status record
with an end code other than 0 is sent and is cleared by CTRL.clear_counters
and by ``rst_n``. The interface specification gives its timing. The ports,
clocks, resets, port budgets, outline and pin places are those of release
1.1, so the abstract's signal pins do not move. The ECO round at 12.0 ns
found nothing under its margins and changed no cell, so the 12.0 ns revision
is the base layout timed at 12.0 ns: its DEF and routed netlist are the base
revision's byte for byte and its GDS is streamed from that DEF, so only its
timing views and constraints differ.

Clock gates
~~~~~~~~~~~

The block contains 72 clock gates, each a ``sky130_fd_sc_hd__sdlclkp_1`` with
its test enable on ``scan_en``. While ``scan_en`` is 1 every gate is open, so
in shift every flop and SRAM port is clocked on every edge, as in release
1.1.

Sixteen of the gates drive the SRAM port clocks. Each macro's ``clk0`` runs
only in the cycles that write it and ``clk1`` only in the cycles that read
it, each gated by the port's own enable. A read leaves the macro after the
falling edge of the gated clock, which follows the falling edge of ``clk``,
so the duty-cycle rule under Clocks still sets the read budget. The gates
need nothing from the top level.

Spare cells
~~~~~~~~~~~

The layout holds 810 spare cells for metal-only changes, in 54 clusters of 15
on a 220 um grid. ``doc/spares.rst`` maps them on the routed base layout, with
the count of each kind, each cluster's box and each cell's place. Every input
of a spare cell, a flip-flop's clock and reset included, is tied low to its
cluster's tie cell, every output is open, and the cells and tie nets are
marked ``dont_touch``. A change that uses a spare cell is made as follows:

#. Take the nearest cluster that holds the kind needed.
#. Lift ``dont_touch`` on the cell and on its cluster's tie net
   (``unset_dont_touch``). The router refuses to change either while it is
   marked.
#. Take the inputs that the change uses off the tie net and connect them and
   the output to the change's nets. Inputs that it does not use stay tied.
#. A spare flip-flop takes its clock from a leaf net of the clock tree near
   it and, for ``sdfrtp``, its reset from the reset tree of its domain. It
   stays off the scan chains unless the change stitches it in.
#. Route the changed nets, changing metal and via layers only, and sign the
   layout off again.

``make spare-check`` and ``make spare-map`` report a spare cell with a loaded
output as a fault, so they hold only for a layout that no change has used.

Scan chains
~~~~~~~~~~~

There are 16 chains, as before, and the spare flip-flops are on none. The
chains are stitched by placement, so their order differs from release 1.1's
and test patterns must be generated for this layout. Chain lengths from
``make scan-routed`` (``chains.log``, routed base layout built from
``e430fba``): chains 0 to 14 (``clk``) hold 937 or 938 flops, 14,063 in all,
and chain 15 (``cfg_clk``) holds 140; each of the 16 shifts in the scan
bench.

In release 1.1 the ``clk`` chains held 937 or 938 flops and chain 15 held
140. Revision 1.1 added ``error_seen`` to chain 12, ahead of the lowest bit
of ERRORS, so that chain held 939 flops there.

Release 3.0
-----------

Release 3.0 lays the block out once more, for three periods of ``clk`` on one
layout: 12.5 ns (base revision), 12.0 ns (its timing ECO round) and 10.0 ns
(the fast grade, for a 100 MHz reference, ``cfg_clk`` at 20.0 ns). The
function, ports, port budgets in ns, outline, pin places and macro places are
release 2.0's, and ID still reads 0x4D444502. The top level chooses the grade
by the clocks it delivers. At 10.0 ns every ``clk`` port path has 2.5 ns less
than at 12.5 ns, since the input and output delays are held in ns.

``make views-fast`` writes the fast grade's views from the routed base
database into ``build/flow/views_fast``, with the same files as above and the
constraints at 10.0 ns. The GDS, LEF and netlists are those of the base
revision. The 12.0 ns revision's ECO round added 9 hold buffers, so its DEF,
netlist and GDS differ from the base revision's (``make eco-gds``,
``make views-eco``).

The ingest now registers each taken beat at its pins and forms
``s_axis_tready`` from registers, so ``s_axis_tready`` is a clock-to-output
path and no input reaches it through logic. Every port cycle is as before.

Spare cells
~~~~~~~~~~~

The layout holds 1,100 spare cells in 100 clusters of 11, placed by the logic
so that every cell of the register block lies within 150 um of a spare of
each kind and every other cell within 300 um. ``doc/spares.rst`` maps them.
The spare flip-flops are clocked from ungated leaves of their domain
(``cfg_clk`` by the register block, ``clk`` elsewhere), so a change that uses
one joins no clock net. A change that uses a spare cell is made as follows:

#. Take the nearest cluster that holds the kind needed.
#. Lift ``dont_touch`` on the cell and on the tie net that it uses
   (``spare_C<n>_low`` or ``spare_C<n>_high``).
#. Take the inputs that the change uses off the tie net and connect them and
   the output to the change's nets. Inputs that it does not use stay tied. A
   flip-flop keeps its clock; an ``sdfrtp`` takes its reset from the reset
   tree of its domain in place of the high tie.
#. Route the changed nets, changing metal and via layers only, and sign the
   layout off again.

Revision ID
~~~~~~~~~~~

The low byte of ID comes from eight tie cells, ``u_regs.u_revision.u_bit0``
to ``u_bit7``, each beside the read-data flip-flop of its bit
(``doc/spares.rst`` gives their places). A bit is changed in metal by moving
its one connection from the cell's ``LO`` pin to ``HI``, or back, after
lifting ``dont_touch`` on the cell and its nets.

Earlier releases
----------------

Release 1.0 is commit ``932a071`` and release 1.1 is commit ``6ad5c89``. Each
is built from a clean checkout of its commit (``git checkout 932a071`` or
``git checkout 6ad5c89``) with the targets of that commit:

=======  ===========  ===================================  ===================================
release  commit       layouts                              views
=======  ===========  ===================================  ===================================
1.0      ``932a071``  ``make gds``, ``make eco-gds``       ``make views``, ``make views-eco``
1.1      ``6ad5c89``  ``make gds``, ``make eco-gds``,      ``make views``, ``make views-eco``,
                      ``make feco-gds``                    ``make views-feco``
=======  ===========  ===================================  ===================================

Release 1.1 holds the base and 12.0 ns revisions of release 1.0, unchanged,
and revision 1.1, which is the 12.0 ns revision with ``error_seen`` and the
new ID added on its routed database. Its GDS, routed DEF and netlist are
written under ``build/flow/feco`` and its views into
``build/flow/views_feco``. In release 1.0 and in the base and 12.0 ns
revisions of release 1.1, ID reads 0x4D444501 and STATUS[2] reads 0. The
sign-off of both releases is that of their own release runs
(``runs/release-1.0.rst``, ``runs/release-1.1.rst``). A ``make signoff`` at
either commit fails its lock check, because it compares that commit's
testbench with the one locked now (reasoned from the lock check, not
run).
