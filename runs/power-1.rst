Power recovery 1: release 2.0
=============================

Release 2.0 had to use at most 85% of release 1.1's power on the workload's frames, in both
revisions, with the function, interfaces, outline and pins unchanged. This record gives the window,
release 1.1's figures in it, where the power went, each change with its estimate and its measured
saving, and the layout runs that judged them. Every power figure here is sign-off's own
(``signoff run CONFIG --only power`` with its own ``--out``) on a routed layout; the breakdowns are
``make power-breakdown`` on those folders. The whole sign-off of release 2.0 is recorded in
``runs/release-2.0.rst``.

Window
------

Sign-off counts activity between ``[power] from_ns`` and ``to_ns``. The bench is locked and prints
no time of its own, so ``make power-window`` (``scripts/power_window.py`` around the probe
``tests/power/window_probe.sv``) runs the workload run with a wrapper top that watches the ports of
the design and finds:

- ``from_ns``: the ``clk`` edge that takes the first sample beat (``s_axis_tvalid``,
  ``s_axis_tready`` and ``s_axis_tuser`` low, as the interface specification, "Ingress stream",
  defines a sample beat);
- ``to_ns``: the edge that takes the last result beat on ``m_axis``.

===========  ============  ===============  ==============  ==============  =============
period (ns)  from_ns       to_ns            run ends (ns)   clk edges in    share of run
===========  ============  ===============  ==============  ==============  =============
12.5         368.75        434,693.75       459,937.5       34,746          94.4%
12.0         354.0         417,306.0        441,540.0       34,746          94.4%
===========  ============  ===============  ==============  ==============  =============

The run's head before the first sample is 29.5 cycles (reset and the descriptor), and its tail
after the last result 2,019.5 cycles, in which the bench waits and reads the counters. Release
1.1's bench gives the same window at both periods (``make power-window-1.1``); its runs end four
cycles earlier. The script fails when a configuration's window is missing or more than one ``clk``
period off the derived one, and was seen to fail with ``to_ns`` 12.5 ns late at 12.0 ns.

Release 1.1 in the window
-------------------------

From a scratch checkout of ``6ad5c89`` on the build of its release run, with only the window added
to its two configurations (uncommitted there): one ``--only power`` run for each revision, about
7 minutes each. The whole-run figures are those of release 1.1's release run.

=======================  =================  ==============  ===================  ================
mW                       base, whole run    base, window    12.0 ns, whole run   12.0 ns, window
=======================  =================  ==============  ===================  ================
power_mw                 167.252            **170.930**     172.883              **176.714**
macro                    63.574             63.584          64.885               64.895
sequential               43.738             44.906          45.561               46.777
combinational            33.642             35.621          35.044               37.105
clock                    26.297             26.820          27.393               27.937
=======================  =================  ==============  ===================  ================

The window reads 2.2% above the whole run, since the idle tail averages about 105 mW (by
difference, base). The goals are 85% of the window figures: ``power_mw`` at most 145.29 mW in
``signoff/bergamot_mde.toml`` and 150.20 mW in ``signoff/bergamot_mde_eco.toml``.

Where the power went (release 1.1, base, window)
------------------------------------------------

``scripts/power_breakdown.py`` splits sign-off's instance powers by group (sign-off's own) and by
unit (the first level of the hierarchy; ``top`` holds every cell that the layout added: clock
tree, repair buffers). The macros' clock pins are their own line: in the SRAM Liberty only ``clk0``
and ``clk1`` carry internal power, the same under every ``when`` condition, 9.589 pJ an edge on
the 1 KB macro and 13.808 pJ on the 2 KB one, so at 80 MHz each macro takes 3.069 or 4.419 mW
whether it is selected or not. The script fails unless the parts add up to sign-off's figures and
the clock pins account for the timer's macro internal power.

=====================  =======  =====
group                  mW       share
=====================  =======  =====
macro, fixed 4 mW x 8  32.000   18.7%
macro clock pins       31.299   18.3%
macro, other           0.284    0.2%
sequential             44.906   26.3%
combinational          35.621   20.8%
clock                  26.820   15.7%
total                  170.930
=====================  =======  =====

By unit, the array took 64.6 mW (16 fixed, 17.7 clock pins, 21.0 sequential, 9.7 combinational),
``top`` 48.4 (26.8 clock tree, 21.7 combinational, of which repair buffers named ``rebuffer`` 18.8),
the FFT 26.4, the back end 15.1, the reorder buffer 9.3, phase tracker 3.4, channel estimator 2.1,
ingest 1.4.

Registers: ``make register-activity`` traces the RTL workload run and gives each register
variable's share of ``clk`` edges in the window at which it holds its value, an upper bound of its
enable-low share (``build/power/registers/hold_shares.tsv``). Of 14,326 register bits, 6,876 sat
behind release 1.1's ten RTL gates (lanes, FFT delay lines, reciprocal). The 7,450 others held on
77% of the edges on average (bits x hold share 5,747); the largest were the phase tracker's
coefficient and angle entries (384 bits, 0.993), the equalizer's entries (256, 0.904), the inverse's
records (240, 0.946) and multiplier (152, 0.976), the EVM buffer (128, 0.978), the rotator's held
bundle (128, 0.910) and the channel estimator's samples and write data (256, 0.86 to 0.90).

Changes, estimates and savings
------------------------------

The estimates below were worked out for this record from the release 1.1 breakdown and the shares
above; they were not written down before the changes were made.

.. list-table::
   :header-rows: 1

   * - change (commit)
     - report line that calls for it
     - estimate
     - measured (routed, window, base)
   * - Gated SRAM port clocks: 16 gates, one on each port's clock, enabled by that port's write or
       read enable (``03ac467``)
     - macro clock pins 31.299 mW, charged on every edge whatever ``csb`` is
     - up to 31.3 mW, as much as the ports idle, less the gates' own clock pins
     - 170.930 to 156.013 mW (-14.92): clock pins 31.299 to 14.491, clock tree +2.00
   * - Clock gates on register groups: 46 gates over 3,888 bits whose enables hold on 53 to 100%
       of the edges (``a1ece94``, ``c681738``)
     - sequential 44.906 mW and clock 26.820 mW, with 7,450 bits outside any gate
     - about 13 mW: 3,888 bits at a mean hold share of about 0.9 of 3.2 uW a flop (0.8 of it at
       the clock pin), and their share of the leaf buffers
     - 156.013 to 137.956 mW (-18.06): sequential -11.38, clock -6.07, combinational -0.64
   * - Operand isolation
     - combinational 35.6 mW, of which 18.8 in repair buffers
     - not made: no wide datapath was found to toggle with nothing to take it that the gates above
       did not already stop
     - ..

Release 2.0, base, window (``make power-breakdown`` on the routed build of ``e430fba``'s RTL and
flow, the same layout as the release runs' at eight threads):

=====================  =======  =====  ================
group                  mW       share  against 1.1
=====================  =======  =====  ================
macro, fixed 4 mW x 8  32.000   23.2%  0
macro clock pins       14.491   10.5%  -16.808
macro, other           0.310    0.2%   +0.026
sequential             33.475   24.3%  -11.431
combinational          34.925   25.3%  -0.696
clock                  22.755   16.5%  -4.065
total                  137.956         -32.974 (-19.3%)
=====================  =======  =====  ================

The 12.0 ns revision, the same layout timed at 12.0 ns (its ECO round touched no cell, below),
reads 142.367 mW in its window (macro clock pins 15.094, sequential 34.870, combinational 36.380,
clock 23.704), 19.4% below release 1.1's 176.714. Both goals are met; ``runs/release-2.0.rst``
gives the figures of the whole sign-off.

Macros
------

Clock-pin power of each macro in the window, release 1.1 against release 2.0 (base): the 2 KB
array banks 4.419 to 1.956 (bank 0) and 1.864 mW (banks 1 to 3), the reorder buffer's 2 KB
macro 4.419 to 2.059, the FFT's two 1 KB macros 3.069 to 1.899 each, the EVM's 1 KB macro 3.069 to
1.085.

Each gated macro clock still reads at the falling edge, and its data is taken at the next rising
edge of ``clk``. Against that half-period read the gate costs 0.25 to 0.41 ns of setup slack at
ss, 12.5 ns (sign-off's ``sta.tsv``, ``--only slack`` on the routed build against release 1.1's
release run), from the macro's ``dout1`` to its ``rd_data`` flops: bank 0 3.775 to 3.405 ns, bank 1
3.900 to 3.569, bank 2 3.886 to 3.626, bank 3 3.430 to 3.547 (+0.12), EVM 4.194 to 3.783, FFT
4.402 to 4.079 and 4.429 to 4.025, reorder 4.072 to 3.824. In reset the gates follow their enables,
which the reset holds low; in shift ``scan_en`` holds them open, as the macro clocks ran in release
1.1.

Gates
-----

``doc/plan.rst`` ("Clock gating") lists all 72 gates with their enables and bits. The swap stage
checks that every gate's test enable reaches ``scan_en`` (``make test-flow`` shows it failing on a
gate tied off). ``make equivalence-spin`` proves the register gates: today's synthesized netlist
against one of ``03ac467``'s RTL (the gated SRAM clocks and no register gates), clock gates taken
as the enables of their flops, from a reset of both domains: EQUIVALENT. Against revision 1.1's own
RTL (``d5a3d3f``) the job fails at the 16 macro clock pins, which it compares at their pins; for
those gates the locked bench, gate-level simulation and the mutants are the evidence.

Spares
------

54 clusters of 15 cells (810, 1.06% of the cells entering placement): three ``inv_2``, two
``buf_4``, two ``nand2_2``, two ``nor2_2``, one each of ``mux2_2``, ``a21o_2``, ``a22o_2``,
``sdfxtp_1`` and ``sdfrtp_1``, and a ``conb_1`` tie, on a 220 um grid; 7,702 um2, 0.13% of the core.
``doc/spares.rst`` is the map; ``runs/routed.png`` marks the clusters.

Layout runs that judged the changes
-----------------------------------

Each was judged on a routed layout, since the flow reaches routing about a minute after placement;
the flow's own power estimate at placement was not used.

===========================================  ==========  ==========================================
run                                          power (mW)  outcome
===========================================  ==========  ==========================================
release 1.1, base, window                    170.930     reference
gated SRAM clocks, routed                    156.013     kept
same, global placement without timing drive  153.617     not kept: placed setup at 12.0 ns fell from
                                                         +0.91 to +0.32 ns for 2.4 mW
same, power recovery at global routing       ..          taken back by the repair itself (RSZ-9930)
all gates and spares, routed, base           137.956     kept
all gates and spares, 12.0 ns revision       142.367     kept
===========================================  ==========  ==========================================

Timing of the last layout before the whole sign-off (``--only slack,clocks,electrical,structure,
crossings,constrained,sdc,exceptions``): all passed; the worst setup path at 12.5 ns is
``u_ingest.queue_count[1]`` at +1.273 ns, against +0.955 ns in release 1.1, since the clock-tree
stage's hold repair no longer pads the input cell that ``s_axis_tdata`` shares with the ingest
queue's sample bits (``input43393``, on ``s_axis_tdata[0]``, is a ``buf_1``). The ECO round at 12.0 ns found setup +0.529 ns
and hold +0.100 ns in its own timing, over both margins, and touched no cell.
