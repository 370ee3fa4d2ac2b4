Release 1.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of the release candidate, commit
``932a071``, with an empty build folder. The release bars leave nothing open, and the ``record``
check compared every main figure with ``runs/signoff.csv`` as the closing run of ``flow-route-6``
had written it from the same layouts. The make run exited 0, and the two verdicts were:

::

    SIGNOFF PASS bergamot_mde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bergamot_mde_eco: 31 passed; not applicable: rebuilt, levels, faults

The routed DEF of each revision is byte-identical to that of the closing run, so the figures are
those of ``flow-route-6`` and ``eco-round-2``.

==========================================  ==================  ==================
figure                                      base, 12.5 ns       revision, 12.0 ns
==========================================  ==================  ==================
setup, ss / tt / ff                         +0.955 / +3.827 /   +0.455 / +3.327 /
                                            +4.281              +4.056
hold, ss / tt / ff                          +0.510 / +0.212 /   +0.510 / +0.212 /
                                            +0.100              +0.100
recovery of ``rst_n``, ss                   +6.805              +6.305
shift mode, setup / hold                    +1.408 / +0.100     +1.408 / +0.100
power on the workload                       167.3 mW            172.9 mW
IR drop                                     0.44%               0.46%
DRC deck, LVS                               no marker, clean    no marker, clean
instances touched by the ECO round          --                  3 of 3,281
==========================================  ==================  ==================

Parts and times
---------------

The run started at 14:33 and ended 99 minutes later. Times are from the stamps and reports that
each part left in the build folder.

=====================================================  ===========  ==================================
part                                                   minutes      longest step
=====================================================  ===========  ==================================
synthesis to the base GDS                              3.2          clock trees, 49 s
whole sign-off of the base revision                    43.9         DRC deck, 2,634 s
floorplan check, scan shift, four-state, skew          2.6
ECO round and its GDS                                  1.3          GDS merge, 54 s
whole sign-off of the 12.0 ns revision                 45.8         DRC deck, 2,743 s
reset report of both revisions                         0.5
hand-off views of both, with read-back                 1.7
=====================================================  ===========  ==================================

Netlists and checks
-------------------

Each sign-off run built the testbench on the RTL for ``bench``, ``coverage`` and ``mutants``, and
ran all twelve bench runs at gate level (``gatesim``) on the synthesized netlist and on its own
routed netlist, from three random starts and from all ones, so the reset pulse, configuration
reset phase and END wait checks ran on both routed netlists. ``equiv`` proved each routed netlist
equal to the synthesized one and ``rtl`` equal to the RTL, and ``lvs`` compared each GDS with its
database. The scan shift of all 16 chains ran in the simulator on the base revision's routed
netlist, and the four-state check on the RTL. The ECO revision's netlist differs from the base's by
three buffers on data pins, and ``frozen`` found its ports, logic, clock tree, pins and outline
unchanged.
