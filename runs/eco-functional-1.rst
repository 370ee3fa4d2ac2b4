Revision 1.1, a functional ECO on the routed 12.0 ns database
=============================================================

Revision 1.1 adds STATUS[2] ``error_seen`` and changes ID to 0x4D444502, as the interface
specification states for that revision. The change was made on the routed database of the 12.0 ns
revision (``build/flow/eco/eco.odb``, after the timing round of ``eco-round-2``), without laying the
block out again. The frozen RTL, testbench and flow scripts are unchanged: ``make`` still rebuilds
the release 1.0 databases, and the routed DEFs of the base and 12.0 ns revisions are byte-identical
to those of the release 1.0 run.

The RTL and testbench of revision 1.1 are the patch ``eco/functional.patch``, which ``make feco-src``
applies to a copy in ``build/flow/feco/src`` together with a design description that names the
copy's files. The copy is synthesized by the project's synthesis script (``make feco-synth``) only
as the reference for the ``equiv`` check; it is not laid out. The layout change is the stage
``eco/functional.tcl`` (``make feco``) with its settings in ``eco/functional_settings.tcl``, and it
takes its timing margins from ``eco/settings.tcl``. It saves ``edit.odb``, ``place.odb``,
``route.odb``, ``repair.odb`` and ``feco.odb`` in ``build/flow/feco``.

The logic
---------

The stage finds its objects by query: registers by their RTL names, the inner net of each port
through its port buffer, and, for nets that were already buffered across the die, the copy nearest
the new logic whose driver is larger than the smallest size. It then adds thirteen cells:

===========================================  ==============  ==============================================================
cell                                         kind            function
===========================================  ==============  ==============================================================
``u_back.u_egress.error_seen$_SDFFE_PP0P_``  ``sdfxtp_4``    the register, on the clock leaf and scan enable of ``cnt_errors[0]``
``change_set``                               ``o31a_4``      ``sent`` and a code other than 0
``change_clear``                             ``or2b_4``      not (clear_counters and not ``clear_seen``)
``change_hold``                              ``and2_4``      ``error_seen`` kept unless cleared
``change_next``                              ``o21a_1``      set or kept, and the core reset (synchronous, as the counters)
``change_upper_low``, ``change_upper_high``  ``nor4_1``      ``araddr[11:4]`` is 0
``change_upper``                             ``and3_1``      with ``arvalid``
``change_read_id``                           ``and4bb_2``    read of word 0 accepted
``change_read_status``                       ``and4_4``      read of word 3 accepted
``change_id_bit0``                           ``and2b_1``     ``rdata[0]`` cleared on an ID read
``change_id_bit1``                           ``or2_2``       ``rdata[1]`` set on an ID read
``change_status_bit2``                       ``a21o_1``      ``rdata[2]`` takes ``error_seen`` on a STATUS read
===========================================  ==============  ==============================================================

The read data registers take the value of the accepted read through their enable logic, so each of
the three bits gets its gate between that logic and its D pin. Where no read is accepted the gate
passes the old D, so the register holds. A set and a clear on one edge leave ``error_seen`` at 1,
as the specification asks. The core reset comes from the reset tree net nearest the register
(``core_reset_tree_net_82``), whose hold against repair the stage lifts for that one connection.

Placement
---------

Each new cell goes on the fill nearest the mean place of the cells that drive its inputs and of
those that its output drives, leaving out clock and reset tree buffers. Only the fill cells under
the new cell are taken out, so no other cell moves, and the gaps are filled again after routing.
Each new cell then takes the size for the span of the net that it drives (size 1 up to 60 um, 2 up
to 200 um, 4 beyond). The register went beside ``cnt_errors[0]`` (2,621, 1,931 um), the set logic
between it and the ``sent`` copies, ``change_clear`` beside ``clear_seen`` (2,159, 1,934 um), and the
read logic beside the ``araddr`` port buffers and the read data registers (2,187 to 2,386 um east,
1,967 to 1,977 um north).

The first run of the stage sized the gates at 1 (the register at 2 and ``change_clear`` at 4), and
sign-off's ``electrical`` check found ten
pins over the 0.5 ns slew limit: ``change_set/X`` at 0.78 ns, driving 230 um, ``change_hold/X``
at 0.73 ns, and an ``inv_1`` copy of ``sent_code[0]`` at 0.62 ns once the new gate loaded it. The
sizing by span, copies with a larger driver, and a slew check in the stage, which stops it on any
pin over the limit, followed. The run recorded here has none.

Routing and hold
----------------

``global_route -start_incremental`` precedes the edits. The wires of every net that a new cell
joins are destroyed, and ``global_route -end_incremental`` and ``detailed_route`` wire them again.
After extraction nine endpoints read under the hold margin of 0.08 ns in the stage's timing: the
new path from ``error_seen`` to ``rdata[2]`` at +0.055 ns, and eight other read data bits at +0.075
to +0.079 ns, down from +0.080 to +0.084 ns at the start. Their scan enable pins moved by the same
2 to 5 ps, so the shift lies in what those paths share (the ports' timing reference or the clock
arrival) and not in their data; it was not traced further. Each got one ``buf_1``
ahead of its D pin and was routed again. No endpoint was under the setup margin. ``make
feco-changes`` compares the routed DEFs:

======================  =====  ===============  ===============
layer                   nets   wire before      wire after
======================  =====  ===============  ===============
met1                    58     1,754 um         3,007 um
met2                    56     579 um           1,256 um
met3                    18     570 um           1,357 um
met4                    6      203 um           811 um
======================  =====  ===============  ===============

Twenty-two nets were added, the outputs of the thirteen new cells and of the nine delay cells, and
40 were rerouted: 25 that the new cells join, the 8 read data nets ahead of the delay cells, and 7
neighbours that the detailed router rewired. The special nets, and with them met5 and the power
grid, did not change.

Timing
------

Slack in ns, setup at ss_100C_1v60 and hold at ff_n40C_1v95, at 12.0 ns. The stage's figures are on
its own extraction; sign-off's "before" is the 12.0 ns revision's release run.

=============================================  ==================  ==================
endpoint                                       stage, before /     sign-off, before /
                                               after               after
=============================================  ==================  ==================
``rdata[0]`` D, setup                          +7.187 / +6.904     +7.280 / +7.003
``rdata[1]`` D, setup                          +7.258 / +6.122     +7.355 / +6.225
``rdata[2]`` D, setup                          +7.258 / +6.608     +7.350 / +6.726
``error_seen`` D, setup                        -- / +6.537         -- / +6.622
``rdata[0]`` D, hold                           +0.141 / +0.237     +0.127 / +0.218
``rdata[1]`` D, hold                           +0.157 / +0.325     +0.215 / +0.327
``rdata[2]`` D, hold                           +0.104 / +0.112     +0.161 / +0.179
``error_seen`` D, hold                         -- / +0.341         -- / +0.266
worst setup, whole block                       +0.316 / +0.316     +0.455 / +0.455
worst hold, whole block                        +0.080 / +0.080     +0.100 / +0.100
=============================================  ==================  ==================

The worst paths of the block are those of the 12.0 ns revision and are untouched.

Scan
----

``error_seen`` is a scan flop on chain 12, ahead of ``cnt_errors[0]``, the register beside it on the
same clock leaf. The chain holds 939 flops instead of 938, the others are unchanged, and ``make
scan-feco`` shifts all 16 chains of the routed netlist in the simulator (``SCAN PASS``, 14,203 flops
on chains). No scan coverage is lost. The shift mode's timing is in sign-off's ``slack`` check.

Sign-off
--------

The whole sign-off of revision 1.1 (``signoff/bergamot_mde_feco.toml``), with ``--record`` from a
clean checkout of ``0ce18b0``, gave ``SIGNOFF PASS bergamot_mde_feco: 31 passed``. Its ``frozen``
check held ports, pins, pin order, outline and placement to the 12.0 ns revision's routed DEF, each
with 0 changes:

======================  =====
figure                  value
======================  =====
``cells_added``         22
``cells_removed``       0
``cells_resized``       0
``cells_moved``         0
``nets_rerouted``       62
======================  =====

Its count of rerouted nets takes in the 22 new ones. The figures written to ``runs/signoff.csv``
include 77,998 synthesized cells in the reference (100 more than the frozen netlist's), 14,203
registers, 172.9 mW on the workload and 0.46% of IR drop, as in the 12.0 ns revision. The logic and
clock tree are not held by ``frozen``, since the change adds a register to both. Coverage is 97.9%
of lines and 96.7% of branches, and 26 of 30 and 18 of 20 mutants are caught, as before.

Checks
------

- The testbench of revision 1.1 passed all twelve runs on the patched RTL (``bench``), and on the
  patched synthesized netlist and the routed netlist of revision 1.1 from three random starts and
  from all ones (``gatesim``).
- The same testbench on the RTL of revision 1.0 failed seven of the twelve runs: the registers run
  on the ID, and the runs with error frames on STATUS. That run used a scratch configuration that is
  not committed. The configuration's fault ``without_change`` repeats it at gate level in every
  sign-off run: it swaps in the 12.0 ns revision's DEF, and ``gatesim`` then fails seven runs on
  that netlist, from every start (``faults``: 1 of 1 passed).
- The testbench was also seen to fail on six copies of the patched RTL with a fault in
  ``error_seen``: a clear that wins over the set, no clear, the set one edge early or late, and the
  reset one edge early or late.
- ``equiv`` proved the routed netlist equal to the patched synthesized netlist, and ``rtl`` to the
  patched RTL, with 1,772 of 43,176 compare points on random cycles. ``make equivalence-feco``
  proved it equal to the patched RTL, and the same job against the revision 1.0 RTL failed.

What was not done
-----------------

The bench reads STATUS once every four ``clk`` edges at most, so each side of the set edge and of
the reset edge is checked exactly, but on separate events. ``cfg_rst_n`` leaving ``error_seen`` as
it is is checked after each configuration reset ends, since STATUS cannot be read during it. The
flow's hold margin treated eight read data bits as misses that sign-off reads at +0.138 ns and more,
so seven of the nine delay cells were not needed by sign-off's figures.
