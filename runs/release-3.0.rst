Release 3.0
===========

Release 3.0 signs one routed layout off three ways: ``bergamot_mde`` at 12.5 ns,
``bergamot_mde_eco`` at 12.0 ns after its timing ECO round, and ``bergamot_mde_fast`` at 10.0 ns.
This record holds the recorded run. The release run, one clean ``make signoff`` of the same
three configurations, is made separately and added here.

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
