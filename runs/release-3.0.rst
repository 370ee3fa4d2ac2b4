Release 3.0
===========

Release 3.0 signs one routed layout off three ways: ``bergamot_mde`` at 12.5 ns,
``bergamot_mde_eco`` at 12.0 ns after its timing ECO round, and ``bergamot_mde_fast`` at 10.0 ns.
This record holds the recorded run and the release run, one clean ``make signoff`` of the same
three configurations. Release 3.0 is commit ``ec7601d``, the release run's.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``c55e38f``, with an empty build
folder and an empty home folder, at ``THREADS=8``, from 08:08 to 11:17 (189 minutes).
It wrote ``runs/signoff.csv``. The routed DEF (sha256 ``ba03048c76eabc3a``, first 16 hex digits)
equals that of the working tree's build at the same commit and thread count.

======================== ================= ================= =================
figure                   ``bergamot_mde``  ``_eco``          ``_fast``
======================== ================= ================= =================
period (``clk``)         12.5 ns           12.0 ns           10.0 ns
verdict                  SIGNOFF OPEN      SIGNOFF OPEN      SIGNOFF OPEN
checks passed            29                30                29
open                     mutants           mutants           mutants
setup, func, ss          +3.096 ns         +2.596 ns         +0.596 ns
setup, shift, ss         +2.964 ns         +2.964 ns         +2.964 ns
hold, ff                 +0.088 ns         +0.088 ns         +0.088 ns
power in the window      142.16 mW         146.75 mW         169.67 mW
power goal               145.29 mW         150.20 mW         none (recorded)
``period_ns`` goal       --                12.0              10.0
static IR drop           0.40%             0.41%             0.49%
======================== ================= ================= =================

Shared by the three: 78,609 synthesized cells, 114,542 placed cells (1,100 spares), 48.1%
utilization entering placement and 53.3% placed, DRC and LVS clean, coverage 97.9% of lines and
96.1% of branches, mutants 25 of 30 (open) and 19 of 20 in control logic, ``bench_symbol_cycles``
320 and ``bench_frame_overhead_cycles`` 2138.

The one item open in every configuration is the mutant draw over all modules, 83.3% against 85%.
Its survivor ``rtl/mde_ingest.sv:430`` (``u_ingest.kept`` never reset) is equivalent, and
``make mutant-equivalence`` proved it so in the same run::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0; the run starts from a reset, 4 ticks of clk
    MUTANT EQUIVALENCE PROVED: /^ *kept <= 1'b0;$/d

The row in ``signoff/pending`` holds it open with a ``tool:`` reason, so no configuration is
SIGNOFF PASS and the release run is made without ``--release``.

The ECO round of the 12.0 ns revision found hold at +0.061 ns under its margin and added 9 hold
buffers (hold +0.086 ns after it on the round's own timing, setup +1.806 ns unchanged), so its
DEF differs from the base one and ``frozen`` compared the two (the pending row of release 2.0 for
``frozen`` was removed).

Own checks in the same run:

- ``make check-routed``: 15,824 passed, 0 failed; die, pins and macro places as frozen.
- ``make scan-routed`` and ``make scan-eco``: 14 chains of 951 flops and one of 952 on ``clk``,
  one of 140 on ``cfg_clk``; SCAN PASS on both layouts (the fast grade's layout is the base one).
- ``make xcheck``: XCHECK PASS.
- ``make check-skew``: ``clk`` and ``cfg_clk`` +0.095 ns apart at ss, -0.042 ns at tt, -0.043 ns
  at ff, against 0.150 ns.
- ``make reset-report``: the core reset is a tree of 124 buffers, 11 levels, to 1,429 loads, with an insertion of 1.41 to 4.05 ns at ss; recovery +6.75 ns at 12.5 ns, +6.25 ns at 12.0 ns (both layouts) and +4.25 ns at 10.0 ns.
- ``make views``, ``make views-eco``, ``make views-fast``: built and read back, each corner and mode in a session of its own.

Release run
-----------

``make signoff`` on a clean clone of ``ec7601d``, with an empty build folder and an empty home
folder, at ``THREADS=8``, from 12:26 to 17:27 (301 minutes); make exited 0. It ran without
``--release``, since ``signoff/pending`` holds the mutants row, whose reason starts with
``tool:``. The commits after ``c55e38f`` change records, documents, one negative case of the
flow's own tests and the views' read-back step; none changes the layout or what the sign-off
builds. The verdicts::

    SIGNOFF OPEN bergamot_mde (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN bergamot_mde_eco (not signed off): 31 passed; open: mutants; not applicable: rebuilt, levels
    SIGNOFF OPEN bergamot_mde_fast (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

Each counts one check more than the recorded run, ``record``, which compared the run's figures
with ``runs/signoff.csv`` and passed 17 of 17 items in each configuration. Every figure of the
table above came out the same in this run. The routed DEF is again ``ba03048c76eabc3a``, and the
ECO round gave the same result (setup +1.806 ns, hold +0.061 ns before and +0.086 ns after, 9
hold buffers added, 9 of the 3,436 instances allowed; ECO DEF ``7657b324926bea36``). The mutant
draw again caught 25 of 30 and 19 of 20, with the same six survivors, and ``make
mutant-equivalence`` again proved the survivor ``u_ingest.kept`` equivalent.

Notes of the sign-off command that each configuration printed: ``rtl`` passes with 1,721 of 43,801
compare points (bits of the lanes' wide products, such as ``big_im_2``) resting on 20,000 random
cycles, not on a proof; ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the 16 scan
outputs out; ``drc`` and ``lvs`` take the SRAMs as black boxes, and ``drc`` does not check density;
the power and every SRAM path are estimates from the SRAMs' typical-only views.

Times of the parts, from the log: the flow to GDS about 5 minutes; the base sign-off 98 minutes
(its DRC deck, on one core, ended 5,508 s after the start); the project's own checks 7 minutes; the ECO round and
its GDS 2 minutes; the 12.0 ns sign-off 95 minutes; the fast grade's 87 minutes; the
reset report and the three configurations' views 7 minutes.

Own checks in the same run, each with the recorded run's result: ``make check-routed`` (15,824
passed, 0 failed), ``make scan-routed`` and ``make scan-eco`` (SCAN PASS, 16 chains), ``make
xcheck`` (XCHECK PASS; 2,241 beats, 776 records, 0 unknown samples), ``make check-skew`` (+0.095,
-0.042 and -0.043 ns at ss, tt and ff), ``make reset-report`` (124 buffers, 11 levels, 1.41 to 4.05 ns at ss; recovery +6.75, +6.25 and +4.25 ns), ``make mutant-equivalence``
(proved).

Views
~~~~~

``make views``, ``make views-eco`` and ``make views-fast`` built each configuration's views, each
corner and mode in a session of its own, and read them back. The read-back step's corner check
passed in all three, for each mode::

    check: func models' clock-to-output rises from ff_n40C_1v95 through tt_025C_1v80 to ss_100C_1v60 at 126 outputs
    check: shift models' clock-to-output rises from ff_n40C_1v95 through tt_025C_1v80 to ss_100C_1v60 at 126 outputs

``make test-views`` then showed the check failing on a copy of the base views whose fast
functional model holds the slow corner's delays::

    pass: views check on a fast model with the slow delays fails with 'not rising from the fast corner'

Power of the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown POWER_RUN=build/flow/signoff_full`` (and ``signoff_eco``, ``signoff_fast``)
on the release run's sign-off folders gives the cells named ``spare_C...`` (the spare clusters' cells,
placed at the top level) at 0.669 mW of 142.160 mW at 12.5 ns, 0.697 mW of 146.746 mW at 12.0 ns and 0.836 mW
of 169.671 mW at 10.0 ns. Nearly all of it is in the 200 spare flip-flops, whose clock
pins switch on every edge. The switching of those clock pins' own load is counted with the clock
nets that drive them, not with the spares; from the library's pin capacitances it is about
100 x (1.776 fF of ``sdfxtp_1`` + 2.440 fF of ``sdfrtp_1``) x (1.8 V)^2 x f, that is 0.109 mW at
80 MHz, 0.114 mW at 83.3 MHz and 0.137 mW at 100 MHz, an estimate, not a run. Together about 0.55%
of each configuration's power.

Earlier release
---------------

A clean clone of ``289d6bb`` (release 2.0), built with ``make gds eco-gds`` at eight threads,
gave a routed DEF byte-identical to that release's runs (``ef04718e421f0ed3``).

Not run
-------

``make equivalence-spin`` against release 2.0's RTL was run outside the recorded run, on the
working tree's build of ``8ea3aab``: INCONCLUSIVE, with 773 registers unpaired (the retimed
ingest, the array's new stages, the EVM's split squares) and 32 points that differ on registers
of the inverse's records paired by name. The bench, gate-level simulation and the mutants stand
for those registers.

The ingest alone against release 2.0's, each synthesized from its commit with every register kept
and the same polarity, was given to the equivalence checker from a reset of four cycles, in mode
replace, in three jobs that are not kept in the project: with unset registers fixed (455 s), and
with them chosen after the reset, the search's share ending at 481 s and, given more, at 1,354 s.
Each ended INCONCLUSIVE: 45 to 48 points of queue registers paired by name differ, with no port
showing it, and 352 or 353 points rest on registers without partner (the queue's retimed
entries).
