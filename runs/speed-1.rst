Speed grade at 10.0 ns: the paths before the change
====================================================

The fast grade runs ``clk`` at 10.0 ns and ``cfg_clk`` at 20.0 ns, with the I/O delays held in ns
(5.4 ns on ``s_axis_*``, 4.8 ns on ``m_axis_*``, 10.8 ns on ``s_axil_*``). Every ``clk`` port path
therefore loses the full 2.5 ns against 12.5 ns, and the SRAM reads keep half a period, 5.0 ns.

Release 2.0 at 10.0 ns
----------------------

Release 2.0's routed database (the release run's build of 289d6bb, route.def sha256 ef04718e…)
was timed at 10.0 ns on the flow's own extraction at the slow corner, in the functional mode,
by ``make path-classes PATHS_NAME=release2.0`` (``scripts/failing_paths.tcl`` lists every setup
endpoint under 0 ns, ``scripts/path_classes.py`` sorts them). 1,640 endpoints fail.

======================== ======== ===== ======= ======================================================
class                    unit     ends  worst   worst path
======================== ======== ===== ======= ======================================================
port paths               u_ingest   127  -1.304  ``s_axis_tdata[26]`` to ``u_ingest.queue_count[1]``
port paths               (output)     1  -0.199  ``u_regs.cfg_enable`` to ``s_axis_tready``
SRAM half-period reads   all          0       -  none fail; 2.3 to 3.3 ns left by subtraction
macro address and data   all          0       -  none fail
lanes' accumulators      u_array    576  -1.270  ``g_lane[1].op_q`` to ``rr_high_1``
reciprocal and fan-out   u_array    193  -1.471  ``u_recip.valid[1]`` to ``u_recip.square``
CORDIC and divider       u_phase     79  -1.151  ``u_cordic.x`` to ``u_divider.product_low``
rotator multiplier       u_back     102  -1.179  ``u_rotator.c_im`` to ``re_im_high``
FFT twiddle multipliers  u_fft      176  -1.190  ``u_twiddle_1.d_a`` to ``re_high``
FFT butterflies, delays  u_fft      207  -1.026  ``u_fft.rotate`` to ``u_delay_4.line``
pilot and channel sums   u_chest     45  -1.193  ``read_used`` to ``sum_im``
pilot and channel sums   u_phase     29  -0.990  ``u_equalizer.pil_j`` to ``u_phase.sum_re``
EVM and egress           u_back     105  -1.161  ``u_evm.ref_q_3`` to ``error_q_4``
======================== ======== ===== ======= ======================================================

The class "reciprocal and fan-out" holds the reciprocal (``u_recip``), the channel inverse's
control (``u_inverse``) and the equalizer's scheduler (``u_equalizer``). The design has no
separate crossbar: the lanes' operand selection is counted with the lanes.

Every class but the port paths was closed at 12.0 ns with little to spare, since synthesis and
repair aimed at 12.0 ns. The same RTL was therefore first taken through the flow with its target
at 10.0 ns (a scratch build, ``flow_period`` 10.0, nothing else changed) and timed the same way
(``make path-classes PATHS_NAME=p10 BUILD=...``): 273 endpoints fail.

======================== ======== ===== =======
class                    unit     ends  worst
======================== ======== ===== =======
port paths               u_ingest   110  -0.831
lanes' accumulators      u_array     24  -0.279
reciprocal and fan-out   u_array     67  -1.113
CORDIC and divider       u_phase     18  -0.234
rotator multiplier       u_back      21  -0.435
FFT twiddle multipliers  u_fft       28  -0.314
pilot and channel sums   u_phase      2  -0.237
EVM and egress           u_back       3  -0.460
======================== ======== ===== =======

The worst groups left are ``u_inverse.kind_3`` to ``u_inverse.h_max`` (12 ends, -1.113 ns, about
45 cells from the read kind through the operand format, the column maximum and the running
maximum), the ingress (``s_axis_tdata`` to ``u_ingest.ready`` and ``queue_count``, -0.831 ns,
with 149 more ends into the queue entries down to -0.51 ns), ``u_equalizer.head_item`` to
``u_equalizer.group`` (-0.664 ns) and the reciprocal's shared multiplier, whose operand
multiplexer sits ahead of it in the same cycle (``u_recip.valid`` to ``square``, ``y1`` and
``r_re``, -0.630 ns).

The ingress path
----------------

At 12.0 ns the worst ingress path had 4.46 ns for its data. At 10.0 ns it has 10.0 - 5.4 - 0.36
= 4.24 ns, less the endpoint's setup (0.64 ns for the ``sdfrtp_1`` of ``queue_count``) and the
derated skew against the clock's mean arrival (0.43 ns), so 3.17 ns remain. Release 2.0 spends
4.48 ns on it (``make path-trace``):

=========================================== ======== =========================================
stage                                       ns       cells
=========================================== ======== =========================================
port, input cell, hold pad                    0.50   ``clkbuf_1``, ``clkinv_1``, ``clkbuf_1``
350 um to the ingest                          0.21   ``inv_4``
descriptor decode and event                   1.83   ``and2_4`` to ``or2b_4``, 9 cells
queue count adder                             1.07   ``fa_2``, ``xor2_2``
next count and ready                          0.43   ``nor2_2``, ``a21o_1``
=========================================== ======== =========================================

The latency-free fixes of release 1.1's record (a late-selected counter, about 1 ns, and the
decode beside the pins, 0.1 to 0.2 ns) reach about -0.1 ns here, and leave no room for a hold pad.
A plain register at the pin would add a cycle of ingress latency and move the END wait.

The structure chosen keeps every port cycle and every internal cycle:

* The beat register. Each taken beat (``s_axis_tdata[27:0]``, ``tlast``, ``tuser``, and the take
  itself) is registered at the pin, with one bit decoded ahead of it (``taken_start``: a legal
  descriptor without ``tlast``), since the first version without it missed ``s_axis_tready`` by
  0.219 ns. The ingest's frame state (state, beat and symbol counters,
  contexts, the pending inverse, sequence number) then works on the registered beat, one cycle
  after the port, together with registered copies of its internal inputs (context retire, inverse
  done), so that it computes exactly what release 2.0 computed a cycle earlier.
* ``s_axis_tready`` from the registered state. The ready rule is evaluated from the frame state
  and the registered beat, in the cycle after the beat, as release 2.0's ``ready`` register held
  it. The port's tready therefore reflects the beat that ends a frame, and a descriptor taken
  while both contexts are busy is refused in the same cycle as before.
* The cycle paid back in the queue. The feeder sees the registered beat's item as the newest
  queue entry: with the queue empty it loads the item straight into the sample registers (as
  release 2.0 popped it a cycle after the push), and otherwise the item is written behind the
  entries already there. The queue's count, as the ready rule and the feeder see it, is the
  count of entries plus the registered item, exactly release 2.0's count.

Its delay budget at 10.0 ns, slow corner:

=========================================== ======== =========================================
path                                        budget   estimate
=========================================== ======== =========================================
port to the beat register                     3.5    input cell, wire, hold pad: 0.3 to 0.8
beat register to ``s_axis_tready``            3.4    clock to output 0.45, decode 0.6,
                                                     ready rule 0.8, output wire and cell 0.3
beat register to queue, counts, sample regs   9.2    decode and item 2.0 to 3.0
=========================================== ======== =========================================

The output budget is 10.0 - 5.4 - 0.36 less the derated skew, about 3.8 ns from the launching
clock pin. The estimated gain on the port paths is about 2.5 ns on the inputs, and the output
keeps about 1 ns.

Changes and estimates
---------------------

================================ ================================================ ========= ======
class                            change                                           estimate  cycles
================================ ================================================ ========= ======
port paths                       beat register, tready from it, queue bypass      +2.5 ns   0
reciprocal and fan-out           operand format and column-maximum base chosen    +0.6 to
                                 a stage early from registers (``u_inverse``);    +1.0 ns   0
                                 multiplier operands selected into registers
                                 a cycle early (``u_recip``); the equalizer's
                                 group select from registered state
lanes, CORDIC, divider,          synthesis and repair at 10.0 ns (done above);    +0.3 to
rotator, twiddles, sums, EVM     repair margin and the remaining paths read       +0.5 ns   0
                                 after the changes above
================================ ================================================ ========= ======

Cycle budgets
-------------

Two locked checks bound any added latency. The END wait is 298 + p cycles (3 of ingest, 255 + p
+ 13 of FFT, 2 of array queue, 17 of equalizer guard and 8 of back end), and a symbol takes 320
cycles, with 44 cycles of slack in the phase chain (the reorder half is freed at F+583 and wanted
at F+627). The changes above add no cycle on either: the beat register's cycle is paid back in
the ingest's queue, and the array changes select operands earlier within the same stages.

============================ ============ ============
figure                       release 2.0  this spin
============================ ============ ============
END wait, cycles             298 + p      298 + p
phase chain slack, cycles    44           44
frame overhead, cycles       2138         (after)
symbol, cycles               320          320
============================ ============ ============

The frame overhead is ``bench_frame_overhead_cycles`` of the recorded run of release 2.0
(runs/signoff.csv at 289d6bb).

After the changes
-----------------

Each change was routed on its own first and then merged, all with the flow aimed at 10.0 ns, and
timed by ``make path-classes`` on the flow's extraction. Between layouts of the same RTL the
worst paths moved by 0.1 to 0.3 ns, so a single run judges a change only roughly.

============================================= ===== ======= =========================================
layout                                        ends  worst   note
============================================= ===== ======= =========================================
release 2.0's RTL, flow at 10.0 ns            273   -1.113  the table above
ingest beat register alone                     43   -0.330  no ingest or ``s_axis_*`` end fails;
                                                            ``s_axis_tready`` +0.545
array changes alone                           148   -0.462  array ends 93 to 14; a second layout of
                                                            the later array commit gave 235 / -0.373
ingest and array merged                         0   +0.155  twiddle and rotator multipliers worst
plus EVM, CORDIC, second twiddle, channel       0   +0.155  the rotator and first-twiddle changes
estimate                                                    gained nothing in their own layout (-0.46
                                                            and -0.54) and were left out
plus spares by the logic and revision ties      0   +0.436  the layout of this release
============================================= ===== ======= =========================================

The spare clusters alone, on release 2.0's RTL, had cost 171 failing ends (444 against 273), most
of it from 1,100 cells among the logic and 28 ends from clocking their flops. On the merged RTL no
end fails.

The last layout by class at 10.0 ns, routed, on the flow's extraction (worst slack of the class;
``make path-classes PATHS_PLACED=1`` finds no failing end at placement, where the place stage's
worst slack is +0.73 ns):

======================== ======== =======
class                    unit     worst
======================== ======== =======
port paths               u_ingest  +0.666
port paths               u_back    +0.884
lanes' accumulators      u_array   +0.627
reciprocal and fan-out   u_array   +0.579
CORDIC and divider       u_phase   +0.763
rotator multiplier       u_back    +0.644
FFT twiddle multipliers  u_fft     +0.436
FFT butterflies, delays  u_fft     +0.686
pilot and channel sums   u_phase   +0.647
pilot and channel sums   u_chest   +0.719
EVM and egress           u_back    +0.538
======================== ======== =======

Sign-off on that layout (``signoff run signoff/bergamot_mde_fast.toml --only timing``) met
10.0 ns: setup +0.596 ns at ss_100C_1v60 and hold +0.088 ns at ff_n40C_1v95, with every timing
check passing. The estimates held for the ingress (about +2.5 ns estimated on the inputs; the
worst input is now +0.67 ns because the flow spends the rest on hold pads and smaller cells) and for
the array (+0.6 to +1.0 ns estimated, +1.1 to +1.7 ns measured against the flow-only layout).

Added cycles: none. ``bench_symbol_cycles`` stays 320 and ``bench_frame_overhead_cycles`` stays
2138, and every END-wait run of the bench passes. The changes added 63 registers in the ingest,
93 in the EVM, CORDIC and channel estimate, and those of the array listed in the specification.

Power on that layout (``signoff run --only power``): 142.16 mW at 12.5 ns against the goal of
145.29 mW, and 146.75 mW at 12.0 ns against 150.20 mW.
