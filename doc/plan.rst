Bergamot-MDE specification
==========================

Bergamot-MDE is the demodulation and EVM engine of a four-channel wireless
signal analyzer ASIC. It takes replayed 4x4 MIMO-OFDM frames (20 MHz, 64-point
FFT, 16-sample guard interval) from a 32-bit AXI4-Stream, estimates the
channel from four training symbols, inverts it per subcarrier with partial
pivoting, equalizes every data symbol, removes the common phase of each
stream, slices the points and accumulates the squared error per stream and
subcarrier. Equalized points, phases and EVM sums leave on a 64-bit
AXI4-Stream. Configuration and status are on AXI4-Lite at half the core clock.

The block is implemented flat in sky130hd with eight SRAM macros, at 12.5 ns
(base revision) and 12.0 ns (ECO revision). The RTL is pipelined for 12.0 ns
from the start. Release 2.0 has the function of revision 1.1 at both periods
and release 1.1's outline, macro places and pins. It gates the clocks of the
registers and SRAM ports that hold for most of the workload, and it carries
spare cells for metal-only changes.

The subcarrier plan, the 16-sample guard interval and the sharing of one FFT
by four channels follow Bhangle, "VLSI Design in MIMO-OFDM for Wireless LAN
Networks", Section VII. The training matrix is Xiang et al., "A High-Speed
Four-Transmitter Four-Receiver MIMO OFDM Testbed", Section 3, equation (2).
The FFT structure (R2^2SDF) is Yoshizawa et al., "Development and outdoor
evaluation of an experimental platform in an 80-MHz bandwidth 2x2 MIMO-OFDM
system at 5.2-GHz band", Section II and Fig. 2.

The ports, the ingress frame format with its checks, the output records and
the registers are specified in ``doc/interface.rst``. The faults found in the
architecture plan before design work and in the plan of release 2.0, with
their fixes and tests, are listed in ``doc/design_review.rst``.

Fixed names
-----------

=====================  ====================================================
item                   name
=====================  ====================================================
top module             ``bergamot_mde`` (one level, flat)
core clock             ``clk``, 12.5 ns base, 12.0 ns ECO
AXI4-Lite clock        ``cfg_clk``, twice the core period, rising edges aligned
resets                 ``rst_n`` (core), ``cfg_rst_n`` (AXI4-Lite), active low
modes                  ``func``, ``shift`` (both clocks at 50 ns)
port prefixes          ``s_axis_``, ``m_axis_``, ``s_axil_``, ``scan_``, ``test_mode``
sizing parameter       ``LANES`` (top-level parameter), 4, legal 3 to 6
throughput figure      ``FIGURE symbol_cycles N``
overhead figure        ``FIGURE frame_overhead_cycles N``
=====================  ====================================================

Units and pipeline
------------------

Data flows west to east through the ingest, the FFT, the reorder buffer, the
inversion and equalization array, the rotator, the EVM unit and the egress.
The channel estimator takes the FFT outputs of the training symbols and writes
the banks of the array. The phase tracker takes the equalized pilots from the
array and gives the rotator one coefficient per stream and data symbol. The
register slave is the only unit in the ``cfg_clk`` domain.

The cell counts below come from the first synthesis of the whole design at
the flow's 12.0 ns, at ``LANES`` 4, counted by top-level instance with the
reset synchronizers and the top's own cells in the last row. Area is standard
cells only.

.. list-table::
   :header-rows: 1
   :widths: 14 44 18 8 8 8

   * - instance
     - function
     - macros
     - cells
     - flops
     - um2
   * - ``u_ingest``
     - AXI4-Stream slave, descriptor and frame checks, guard removal, pad and
       flush blocks, frame contexts
     -
     - 1,241
     - 344
     - 13,724
   * - ``u_fft``
     - 64-point R2^2SDF, four channels interleaved, driven by samples
     - ``u_ram_128``, ``u_ram_64``
     - 10,839
     - 2,953
     - 122,390
   * - ``u_reorder``
     - ping-pong reorder buffer, bit-reversed to natural order, queue of
       symbols for the array
     - ``u_ram``
     - 449
     - 210
     - 6,406
   * - ``u_chest``
     - training words into the banks, channel matrices through the training
       matrix
     -
     - 2,782
     - 536
     - 26,150
   * - ``u_array``
     - banks, four lanes (``mde_lane``), the Gauss-Jordan sequencer
       (``mde_array_inverse``), the pivot reciprocal (``mde_array_recip``)
       and the equalization sequencer (``mde_array_equalizer``)
     - ``u_bank0`` to ``u_bank3``
     - 44,891
     - 7,006
     - 410,799
   * - ``u_phase``
     - pilot sums, one iterative CORDIC and a divider for the coefficients
     -
     - 6,794
     - 1,025
     - 59,373
   * - ``u_back``
     - ``mde_rotator``, ``mde_evm`` and ``mde_egress``
     - ``u_evm_ram``
     - 10,091
     - 1,984
     - 103,616
   * - ``u_regs``
     - AXI4-Lite slave and registers, ``cfg_clk`` domain
     -
     - 489
     - 138
     - 5,538
   * - top
     - reset synchronizers (``mde_reset_sync``) and status flops
     -
     - 355
     - 6
     - 2,088
   * - total
     -
     - eight
     - 77,931
     - 14,202
     - 750,084

The wrappers ``mde_sram_256x32``, ``mde_sram_512x32`` and ``mde_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``) sit inside the units.

The design is twice the 38,000 cells of the statement of work, and the array
alone is 58% of it, mostly its multipliers and their pipeline registers. At
three lanes the array is about 5,000 cells smaller, but the lanes then set
the rate (see Schedule), so ``LANES`` stays at 4 and the planned size is
corrected to 77,900 cells, close to the 76,000 of the sign-off limits.
``LANES`` 5 and 6 build four lanes and behave exactly like 4 (see Changes from
the architecture plan). The RTL works at every legal value.

Pipeline at 10.0 ns
~~~~~~~~~~~~~~~~~~~

The registers added for the 10.0 ns grade move no cycle at a port or inside
the engine: the END wait stays 298 + p cycles and a symbol 320 cycles.

The ingest registers every beat that it takes at the pins (``taken``,
``taken_user``, ``taken_last``, ``taken_data[27:0]`` behind its own clock gate,
and ``taken_start``, a legal descriptor without ``tlast``, decoded ahead of the
register). Its frame state (state, skip and beat counters, symbol, contexts,
pending inverse, sequence number) then works on the registered beat one cycle
after the port, with the retire and inverse-done pulses and the configuration
fields of the beat's cycle registered once more beside it, so that it holds
the state of the cycle before. The current state, the context table and
``frame_active`` are formed from these registers where they are read.
``s_axis_tready`` is a few gates from registers: eight ready terms, one for
each kind of beat that the last cycle could take, are worked out a cycle
ahead and selected by the registered beat, and the terms between frames are
gated by ``cfg_enable`` and ``cfg_ready`` as before. The queue holds its
entries less the registered beat's item, and the feeder counts that item and
takes it straight into the sample registers when the queue is empty, which
pays back the beat register's cycle.

In the array, the channel inverse compares the column maximum's five inputs
pairwise in one step, reads the step-0 words in the fixed format and takes
its running base from registers (``fixed_3``, ``h_top``), and tests every
pivot candidate against the threshold during the pair search
(``pair_first_below``, ``pair_second_below``). The reciprocal loads its
multiplier's factors a cycle ahead (``factor_x``, ``factor_y``), adds the two
squares in the seed stage (``square_a``, ``square_b``) and adds y0 * 2^24 into
the product (``lift``). The equalizer compares against a registered
``rewind_item`` (head + 2), and the lanes' exponent limits act on the bit
count (``exponent_base_5``). The EVM splits its squares by nibble and spreads
the sum over the stage before the accumulator, the CORDIC counts its own shift
and angle step, the second twiddle's stages run on gated clocks, and the
channel estimate decodes its sign and first-term flag a stage early.

Frame context
-------------

A descriptor, when accepted, is copied into one of two frame context entries,
used alternately, together with the configuration that the frame keeps:

======================  ======  ===========================
field                   bits    source
======================  ======  ===========================
``n_sym``               8       descriptor N
``mod0`` to ``mod3``    3 each  descriptor modulations
``points_enable``       1       CTRL.points_enable
``threshold``           16      THRESHOLD
``seq``                 8       frame sequence number
======================  ======  ===========================

An entry is busy from the acceptance of its descriptor until two cycles after
the handshake of its frame's status record. The ingest exports both entries
(``ctx_table``) to the units that need them. Two frames can be in flight
behind the FFT, so every symbol carries a tag (``sym_tag_t``) with its
context index, its kind, its index and, at the end of a frame, its end code.

The ingest feeds the FFT in blocks of exactly 256 samples. A TRAIN block
(index 0 to 3) or a DATA block (index n) is a kept symbol. A DROP block is a
symbol cut short by an abort after its first kept sample, completed with
zeros. Every frame, bad descriptors included, ends with one END block of 256
zero samples, the flush, which pushes the last data symbol out of the FFT. Its
tag carries the end code and the number of demodulated data symbols. The
outputs of DROP and END blocks are not written anywhere, but the END tag
travels in order with the data symbols to the egress, where it becomes the
status record.

Word formats and scaling
------------------------

Every rounding and saturation below is part of the specification. The
reference model (``model/``) does exactly the same integer arithmetic, and
where a rule below leaves an order of operations open, the model's order is
the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - quantity
     - bits
     - format and scale
   * - FFT input
     - 16 + 16
     - ingress sample times 2
   * - FFT data and output y
     - 16 + 16
     - two's complement, in bit-reversed order
   * - H (channel estimate)
     - 16 + 16
     - two's complement, stored as ``{Q, I}``
   * - bank word (intermediate rows, W)
     - 32
     - ``{e[5:0], Q[12:0], I[12:0]}``, value ``(I + jQ) * 2^(e - 44)``
   * - datapath operand
     - 16 + 16 + 6
     - mantissas m and exponent x, value ``m * 2^(x - 47)``
   * - equalized x
     - 16 + 16
     - Q4.12, 4096 is the training amplitude
   * - pilot sum p
     - 18 + 18
     - units of x
   * - CORDIC x and y
     - 22 each
     - two's complement, p times 4
   * - CORDIC angle z
     - 18
     - binary angle, 0x20000 is pi
   * - phase angle
     - 16
     - binary angle, 0x8000 is pi
   * - coefficient c
     - 16 + 16
     - Q1.14, limited to magnitude 1.0 per part
   * - rotated point
     - 16 + 16
     - Q4.12
   * - squared error
     - 31
     - unsigned, exact
   * - EVM sums and totals
     - 32
     - unsigned, saturating at 2^32 - 1

FFT
~~~

The FFT is radix-2^2 single-path delay feedback with three stages of two
butterflies (BF2I, BF2II) and delay lines of 32, 16, 8, 4, 2 and 1 samples per
channel, so 128, 64, 32, 16, 8 and 4 words with four channels interleaved.
The two longest are macros and the other four are flip-flops. BF2I adds
without scaling, BF2II adds and shifts right by one (floor), and every
butterfly output saturates to 16 bits. The multiplication by -j inside BF2II
is exact. The first twiddle multiplier uses the 16-bit coefficients
``round(16384 * cos(2*pi*k/64))`` and ``round(-16384 * sin(2*pi*k/64))``, and
each part of a product is ``(a*c - b*d + 8192) >> 14``, saturated to 16 bits.
The second multiplier needs only the magnitudes 16384, 15137, 11585 and 6270
and is specialized to them, with the same rounding. With the gain of 2 at the
input and 1/8 in the butterflies, each bin is the DFT divided by 4.

The FFT advances only when a sample enters. Its registers and delay lines
load only then. The outputs leave in bit-reversed order, four channels
interleaved, so output position q (0 to 255) holds channel ``q mod 4`` of bin
``bitrev6(q div 4)``. A 3-sample output delay puts a block's first output out
with the block's own last sample, so the sample latency is 255 samples, and
the pipeline adds 13 cycles from that sample's handshake to the first output.

Channel estimate
~~~~~~~~~~~~~~~~

Transmitter s sends ``P[s][t] * L[u]`` in training symbol t, with the long
training sequence L of IEEE Std 802.11a-1999, Section 17.3.3, on the used
subcarriers and the matrix of Xiang et al., Section 3, equation (2):

::

   P = [[ 1, -1, -1, -1],
        [ 1,  1,  1, -1],
        [ 1, -1,  1,  1],
        [ 1,  1, -1,  1]]

For receive row r, transmitter s and used index u (u = 0 to 51 over the used
bins in the order of the interface's subcarrier plan), each of I and Q is
``H[r][s][u] = (L[u] * sum over t of P[s][t] * Y_t[r][u]) >> 2`` (floor),
where ``Y_t`` is the FFT output of training symbol t. No row of P has four
equal signs, so the 18-bit sum divided by 4 fits 16 bits without saturation.
The channel estimator reads each training word once per column, 832 reads per
frame.

Array number format
~~~~~~~~~~~~~~~~~~~

The banks hold the intermediate rows of the inverse and W in the bank word
format. Mantissas are normalized so that the larger of ``|I|`` and ``|Q|`` has
12 significant bits, and zero is the all-zero word. The word 0xFC000000 (e = 63
with zero mantissas) marks a singular subcarrier. The datapath unpacks a bank
word to ``m = mantissa << 3`` and ``x = e``, and a 16-bit H or y word to its
own value with ``x = 47``.

A lane operation of the inverse is ``A + M*B``. The complex product keeps all
33 bits at scale ``xM + xB``. The addend's mantissa sits 16 bits up, at scale
``xA + 31``. The term with the smaller scale is shifted right (floor) onto the
other, and the sum is exact. The normalizing shift is the sum's significant
bits minus 12, and the exponent is the scale minus 50 plus that shift.
Mantissas are rounded half up, and +4096 is clamped to 4095. An exponent below
0 gives the zero word. An exponent above the limit (63, or 32 in the last step,
which writes W) is held at the limit with the mantissas kept. Each lane's
running sum stays in carry-save form, so the accumulator loop is one full
adder deep, and each 16x16 product is split on a byte boundary of one factor
and summed a stage later.

The pivot reciprocal gives ``-1/p``. The pivot's mantissas are normalized to
15 significant bits (a, b), and ``a^2 + b^2`` is normalized to
``[2^31, 2^32)``, whose top 16 bits are f. The seed is ``y0 = SEED[f[14:8]]``
with ``SEED[k] = round(2^16 / (128.5 + k))``. One Newton step gives
``t = 2^25 - f*y0`` and ``y1 = floor(y0 * t / 2^17)``. The result
``(-a*y1, b*y1)`` is rounded half up to 16-bit mantissas and clamped at
+/-32767, and its exponent is the output shift plus the square's leading shift
minus the exponent of the normalized pivot plus 47. An exponent below 0 gives
zero, and one above 63 is held at 63. A pivot whose two parts are zero gives
zero; a pivot with one part zero is inverted as any other.

Gauss-Jordan inverse
~~~~~~~~~~~~~~~~~~~~

The rows stay in place. At step k (0 to 3) the pivot is the unused row with the
largest ``|I| + |Q|`` in column k, compared exactly, with the lowest row
winning a tie. With ``nr = -1/a_pk``, every row i gets ``m_i = nr * a_ik``
(and the pivot row ``m_p = nr * (-1)``), each rounded to a word and written to
column k. The other columns get ``a_ij + m_i * a_pj``, and the pivot row gets
``m_p * a_pj``. In the last step element (i, j) goes to ``W[q_i][p_j]``, where
``q_i`` is the step at which row i was the pivot and ``p_j`` the pivot row of
step j. W row s therefore lands in bank s, and equalization needs no
permutation.

Singular test
~~~~~~~~~~~~~

Let top be the bit length of the largest ``|I| + |Q|`` of the 16 H entries of
the subcarrier. A pivot is below the threshold when its ``|I| + |Q|``,
expressed in H units, is less than ``threshold * 2^(top - 12)``. The reset
value 0x40 therefore sets the threshold between 1/64 and 1/32 of the largest
entry. A subcarrier with a pivot below the threshold at any step is singular.
The marker word is written into all 16 of its W words, the lanes produce
``x = 0`` for it and flag its points, and it counts in the frame's singular
count.

Equalization
~~~~~~~~~~~~

For each stream s, ``x[s] = sum over r of W[s][r] * y[r]``. Each term
``(m << 3) * y`` is shifted right (floor) by ``32 - e``, the four terms are
summed exactly, and ``x = sat16((sum + 4) >> 3)`` in each of I and Q. W holds
``inv(H)`` in units of 1/H, and this step applies the factor 4096 of Q4.12.

Phase
~~~~~

The pilot sum of stream s is ``p[s] = x0 + x1 + x2 - x3`` over the pilots
j = 0 to 3. One CORDIC in vectoring mode serves the four streams in order,
with 12 micro-rotations per stream. It starts from ``(x, y) = 4p`` and
``z = 0``. When ``Re p < 0`` the vector is first turned by pi, folded into
micro-rotation 0. Micro-rotation i turns clockwise when ``y >= 0`` and
counterclockwise otherwise, with arithmetic shifts, and adds or subtracts
``round(atan(2^-i) * 2^17 / pi)`` to z. The angle sent is ``(z + 2) >> 2``
modulo 2^16.

The magnitude is ``D = (x * 39797 + 2^15) >> 16``, where 39797 is
``round(2^16 / 1.64676)``, the inverse gain of the 12 micro-rotations. A
radix-4 divider of the phase unit forms each coefficient part as
``min(((|part| * 2^17 div D) + 1) >> 1, 16384)``. ``c_re`` takes the sign of
``Re p`` and ``c_im`` the opposite sign of ``Im p``, so ``c = conj(p)/|p|``.
When p is 0 the coefficient is (16384, 0) and the angle 0. At ``|p|`` = 16384
the coefficient is within -80 dB of ``conj(p)/|p|``, down to ``|p|`` = 4096
within -70 dB, and the angle is within 7 LSB.

Rotation, slicer and EVM sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rotator multiplies each data point by its stream's coefficient. Each part
is ``(products + 2^13) >> 14``, saturated to 16 bits.

The slicer works on each axis with the step g and the outermost level of the
stream's modulation:

==========  =====  ==========
modulation  g      outer level
==========  =====  ==========
BPSK        2048   1
QPSK        2048   1
16-QAM      1024   3
64-QAM      512    7
256-QAM     256    15
==========  =====  ==========

The reference level is ``min(2 * floor(|v| / 2g) + 1, outer)``, times g, with
the sign of v, so a tie goes away from zero and v = 0 slices to +g. BPSK
slices Q to 0. The squared error ``(I - I_ref)^2 + (Q - Q_ref)^2`` is exact and
is added to the sum of its data subcarrier and stream and to the stream total,
each saturating. A point of a singular subcarrier adds 0. The first data
symbol of a frame writes its sums without reading them.

Memories
--------

Every macro writes on port 0 and reads on port 1, so ``dout0`` is unused and
the write mask is always full. Read data leaves the macro after the falling
edge and is registered in the wrapper at the next rising edge with no logic
between, so every macro read has half a period, less the 5% of the period by
which the integration notes let the duty cycle of ``clk`` depart from 50%.
An address presented in cycle k gives its data in a flip-flop at the start of
cycle k + 2. A read and a write of one address in one cycle never happen. Words are
``{Q[15:0], I[15:0]}`` unless stated.

A macro draws its clock-pin energy on every edge, whether ``csb`` selects it
or not, so each port's clock is gated in the wrapper by the port's own enable
(``clk0`` by ``wr_en``, ``clk1`` by ``rd_en``) and runs only in the cycles
that write or read it. The gated pulse falls with ``clk``, so a read still
leaves the macro after the falling edge and has the low half of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - instance
     - macro
     - contents, writer and readers
   * - ``u_fft/u_ram_128/u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - delay line of the first BF2I, addresses 0 to 127 (sample count modulo
       128), written and read by the FFT
   * - ``u_fft/u_ram_64/u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - delay line of the first BF2II, addresses 0 to 63, written and read by
       the FFT
   * - ``u_reorder/u_ram/u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - data symbol bins at ``half*256 + channel*64 + bin``, written from the
       FFT, read by the equalization sequencer. The halves alternate per DATA
       block.
   * - ``u_array/u_bank0/u_macro`` to ``u_array/u_bank3/u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - bank map below. Port 0 is written by the channel estimator, or by the
       inverse while it runs. Port 1 is read by the channel estimator, the
       inverse and the equalization sequencer.
   * - ``u_back/u_evm/u_evm_ram/u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - EVM sums at ``4*d + s`` (0 to 191), read, added and written back by
       the EVM unit, then read out. The stream totals are in flip-flops.

Bank r holds receive row r during training and stream row r after the
inverse:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - address
     - contents
   * - 0 to 207
     - training word of symbol t at used index u, at ``t*52 + u``. While the
       inverse runs, steps 0 and 2 write their rows here at ``4*u + column``.
   * - 208 to 415
     - H row r at ``208 + 4*u + s``, then the rows of steps 1 and 3, which
       leave W row r at ``208 + 4*u + column`` in the bank word format
   * - 416 to 467
     - the state word of subcarrier u at ``416 + u``, in bank 0 only
   * - 468 to 511
     - unused

The state word is written at steps 0 to 2 and holds the pivot row of step 0
in bits [1:0], of step 1 in [3:2] and of step 2 in [5:4], the singular flag as
of step 2 in bit 8 and top in bits [13:9]. The other bits are zero.

Schedule
--------

Data symbol
~~~~~~~~~~~

In steady state at four lanes, with the egress always ready, one data symbol
takes the cycles below, counted from the first output F of its block. The
figures are from the workload case.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - event
   * - F - 13
     - the block's last sample enters the FFT, which checks that a reorder
       half is free
   * - F
     - first output, and the block claims its reorder half
   * - F + 65 to F + 319
     - outputs 1 to 255, one with each kept sample of the next symbol after
       its guard interval
   * - F + 293
     - last pilot bin written (bit-reversed position 56, channel 3), 28
       cycles before the last bin
   * - F + 312 to F + 324
     - the four pilot results, from 16 pilot MAC cycles
   * - F + 342
     - first data bundle offered to the rotator, which waits for the
       coefficients
   * - F + 386
     - coefficients ready, 62 cycles after the fourth pilot result
   * - F + 386 to F + 582
     - the 48 data bundles through the rotator, one every four cycles, from
       192 data MAC cycles
   * - F + 583
     - the symbol leaves the queue, and its reorder half is free
   * - F + 627
     - the FFT asks for that half for the symbol two later, 44 cycles after
       it was freed
   * - F + 640
     - the next symbol but one claims the half

The pilots of a symbol are therefore equalized as soon as their bins are
written, at the end of the previous symbol's window, and the phase chain
overlaps the window boundary. Without waiting for coefficients, the array's
own time from queue head to pop is 239 cycles at four lanes and 311 at three.
In the system the rotator paces the bundles, so the symbol takes 290 cycles
from its pilots to the pop, within the 320 beats of the next symbol. At three
lanes the lanes set the rate. The workload case then gives 362 cycles per data
symbol and a frame overhead of 3,033 cycles, with the testbench's instance
built at ``LANES`` 3: the 2,232-cycle stall behind the inverse, the 297-cycle
flush stall, and 42 cycles in each of the 12 data symbols after the inverse
stall.

Frame
~~~~~

The events of one frame are counted from T, the last output of training
symbol 3, which comes 1,614 cycles after the descriptor at skip 0. The figures
are from the first frame of the workload case.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle
     - event
   * - T
     - the channel estimator holds all training words
   * - T + 2
     - combination granted, once no context holds an inverse or a W that its
       frame has not yet released
   * - T + 693
     - the reorder buffer holds data symbols 0 and 1, so data symbol 2 cannot
       leave the FFT and the ingress stalls
   * - T + 841
     - H written, 839 cycles after the grant
   * - T + 2349
     - inverse complete, 1,508 cycles after H, which ends the next
       descriptor's wait for the inverse
   * - T + 2638
     - data symbol 0 leaves the queue and the ingress resumes

Each subcarrier and step of the inverse takes a slot of seven cycles at four
lanes, bounded by the bank reads. At three lanes the slot is eight cycles and
the inverse takes 1,721 cycles. After the frame's last beat the ingest feeds
the flush. At skip 0 the next descriptor and the guard interval of its first
training symbol, 65 beats, pass meanwhile, and the ingress then stalls 191
cycles (297 at ``LANES`` 3). Once the last data symbol is done, the EVM unit
reads out its 196 records at one per cycle, and the status record follows. In
the workload the status record left 783 cycles after the frame's last beat.
When N is 1 or 2 the reorder buffer holds every data symbol, and the wait
moves to the next descriptor.

The workload case (four frames of 256-QAM, N = 16, no gaps) gives
``FIGURE symbol_cycles 320`` over the middle data symbols of a frame and
``FIGURE frame_overhead_cycles 2138``. The overhead figure is counted from one
descriptor to the next, less the frame's beats, over the frames that follow
another and precede a third. It is the 1,947-cycle stall behind the inverse
plus the 191-cycle flush stall, and both measured frames give the same
figure.

Changes from the architecture plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes do only the multiply-accumulates of the inverse and of
equalization. A separate rotator in the back end makes the 192 rotations of a
data symbol, because the rotation rounds a Q1.14 product to Q4.12, which the
lanes' normalized operand format does not do. A data symbol then needs 832
lane MACs, 208 cycles at four lanes.

The phase unit forms its coefficients with its own small divider on the CORDIC
magnitude, not with the array's pivot reciprocal, to keep the phase chain
independent of the inverse. The chain is then shorter than the 78 cycles
planned after the pilot MACs.

``LANES`` 5 and 6 build four lanes. The inverse reads one word per bank and
cycle, four in all, and four lanes already take them, so more lanes would add
cells and no speed.

The EVM stream totals are kept in flip-flops, so the EVM macro holds only the
192 sums.

A descriptor also waits for its frame context entry, so at most two frames are
between descriptor and status record.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` come from one source, with ``cfg_clk`` divided by two
and its rising edges aligned with those of ``clk``. Both are created on their
ports, every path between them is timed, and no synchronizer is used between
them. The allowed arrival skew between the two clock ports and the port
budgets are given in the integration notes.

Each reset passes through ``mde_reset_sync``, two flip-flops without an
asynchronous clear in its own domain, so that its assertion is synchronized as
well as its release. The synchronizer's output drives the asynchronous clears
of the domain's registers, whose recovery and removal are then timed like any
other path, and no register of either domain changes between clock edges when
a reset port moves. Registers that the other domain reads
take a synchronous reset from their own domain's synchronizer, so that every
change on a crossing path happens at a timed edge. These are ``cfg_enable``,
``cfg_points_enable``, ``cfg_threshold``, ``cfg_clear_counters`` and
``cfg_ready`` in the configuration domain, and the counters and ``last_code``
in the egress, with ``error_seen``. ``cfg_ready`` is a ``cfg_clk`` flip-flop that is 0 in reset
and 1 after it. ``cfg_clear_counters`` is held for one ``cfg_clk`` cycle, and
the core acts on its rising edge. The status bits ``core_reset_active`` and
``frame_active`` are registered in the core domain from the synchronized reset
and the context flags. The inverse-done and retire
pulses are registered at the ingest's input, since they cross the core.

In the layout each synchronizer is placed at the centroid of its domain's
registers and drives a buffer tree that is clustered by placement in groups
of at most 24 loads, four branches to a node, and sized and repeated by
repair of the design rules. Later repair leaves the tree alone, because setup
repair otherwise takes out and rebuilds buffers even on nets that meet their
limits, which had turned the core reset into a chain 34 buffers deep. The
trees as built are given in the integration notes.

What a reset of each domain alone does at the ports is specified in
``doc/interface.rst``.

Periods
~~~~~~~

One layout is signed off at three periods of ``clk``, with ``cfg_clk`` at
twice the period in each:

=======================  ========  ===========  ==================================
configuration            ``clk``   ``cfg_clk``  closed by
=======================  ========  ===========  ==================================
``bergamot_mde``         12.5 ns   25.0 ns      the layout
``bergamot_mde_eco``     12.0 ns   24.0 ns      the layout and its timing ECO round
``bergamot_mde_fast``    10.0 ns   20.0 ns      the layout
=======================  ========  ===========  ==================================

Synthesis and every repair of the flow aim at 10.0 ns. The port budgets are
fixed in ns (5.4 ns on ``s_axis_*``, 4.8 ns on ``m_axis_*``, 10.8 ns on
``s_axil_*``), so a port path loses the whole change of period, 2.5 ns on
``clk`` and 5.0 ns on ``cfg_clk`` between 12.5 and 10.0 ns. An SRAM read keeps
half a period less the duty-cycle allowance of 5% of the period, 4.5 ns at
10.0 ns. The workload window of each configuration is the same 34,746 cycles
(``make power-window``).

Clock gating
------------

A register group loads through a clock gate instead of an enable multiplexer
when it has an enable in the RTL, is 16 bits or wider, and holds its value on
at least half of the workload's ``clk`` edges in the power window
(``make register-activity`` gives the hold share of every register). Each
gate is an
``mde_clock_gate`` instance of ``sky130_fd_sc_hd__sdlclkp_1`` with its test
enable on ``scan_en``. A gated register loads in exactly the cycles in which
its multiplexer would have loaded it, so the behaviour is cycle for cycle that
of release 1.1. There are 72 gates:

.. list-table::
   :header-rows: 1
   :widths: 22 6 56 16

   * - instance
     - gates
     - registers, with the enable of their gate
     - bits
   * - ``u_ingest``
     - 2
     - context table (``descriptor_event``), descriptor held inside a frame
       (``state == OPEN && take && s_axis_tuser``)
     - 90, 33
   * - ``u_fft``
     - 5
     - delay lines of 32, 16, 8 and 4 words and the 3-word output delay, each
       on the sample strobe (``shift``, high when a sample enters)
     - 2,016
   * - ``u_reorder``
     - 2
     - entry queue (``push``), registered write address and data
       (``in_data``)
     - 60, 41
   * - ``u_chest``
     - 3
     - bank samples (``read_valid[2]``), per-bank sums (``read_valid[3]``),
       bank write data (``sum_complete || train_valid``)
     - 128, 144, 128
   * - ``u_array.g_lane[i].u_lane``
     - 4
     - each lane's datapath pipeline (``active``)
     - 4 x 1,148
   * - ``u_array.u_recip``
     - 1
     - the reciprocal pipeline, while an operand is in it
     - 268
   * - ``u_array.u_equalizer``
     - 5
     - each of two result entries (``arriving[e] != 0``), pilot words
       (``pilot_ready != 0``), y word (``plan_c.valid && plan_c.load``), bank
       read addresses (``plan_a.valid``)
     - 474
   * - ``u_array.u_inverse``
     - 12
     - slot records, slot counters, threshold, bank read addresses, pass 1 and
       pass 2 contexts, latest reciprocal, pass-2 multipliers, held row
       operation, H maximum, top fields and state word, each on its own load
       condition
     - 785
   * - ``u_phase``
     - 9
     - pilot sums (``pil_valid``), working set and tags (``start``), angle
       entries (``result_valid``), coefficient entries (``divide_done``),
       CORDIC words (``load || step``), the divider's operands, denominator,
       divisor, remainders and quotients
     - 1,025
   * - ``u_back.u_rotator``
     - 4
     - held bundle (``bd_valid && bd_ready``), symbol angles (issue of a
       SYMBOL_END bundle), each of two output entries
       (``out_push && out_write == e``)
     - 157, 64, 2 x 89
   * - ``u_back.u_evm``
     - 7
     - forward register with the first accumulation stage
       (``take || end_of_readout``), frame end (``take_end``), each of four stream
       totals, readout buffer (``buffer_push``)
     - 134, 20, 4 x 32, 128
   * - ``u_back.u_egress``
     - 2
     - skid entry (``push && !out_free``), counters and ``last_code``
       (``!rst_n || clear || sent``)
     - 67, 104
   * - SRAM wrappers
     - 16
     - ``clk0`` of each macro (``wr_en``) and ``clk1`` (``rd_en``), see
       Memories
     - clock pins

Bits are register bits of the RTL. For the lanes and the pivot reciprocal,
whose gates date from release 1.0, they are the flip-flops of the synthesized
netlist. Synthesis of the gated RTL gives 75,292 cells and 14,203 registers
(``make synth`` on the RTL of ``c681738``). In the back end, the channel
estimator, the ingest and the reorder buffer, the gates took out 1,472 cells
of enable multiplexers.

The gates are written in the RTL because synthesis does not insert them
usefully. It keeps every register under its own name so that the
register-by-register checks can pair them with the RTL, and with a register
kept it leaves the enable multiplexer in front of the flip-flop even where it
adds a gate, so it would add gates and remove no cells.

Large groups without a gate, and the reason:

- the rotator's advance group (about 480 bits), whose enable is high on every
  edge of the workload;
- the egress output register (``m_axis_tdata``, ``out_ctx``), because
  ``out_free`` is always high in the workload;
- the ingest's descriptor queue (100 bits), whose enable ``push`` ends the
  worst port path of the design (``s_axis_tdata`` through
  ``descriptor_legal``);
- the channel estimator's ``train_*`` and the reorder buffer's ``in_*``
  registers, which follow ``fo_valid``, high on 58% of the edges, and the
  ingest's ``smp_re`` and ``smp_im``, high on 78%;
- the equalizer's ``plan_a`` to ``plan_d`` (169 bits) and the inverse's
  ``search_*``, ``pair_*`` and ``recip_pivot``, which load every cycle and
  have no enable.

Groups under 16 bits are not gated, except ``sums_tag`` (14 bits) in the phase
tracker, which sits behind the ``pil_valid`` gate because its own enable
implies ``pil_valid``.

The deepest enables in synthesis timing (12.0 ns, slow corner, ideal clocks)
are the rotator's held bundle, about 17 cells from the phase tracker's read
pointer with +2.60 ns of slack, the ingest's context table, from
``s_axis_tuser`` with +2.94 ns, and the equalizer's result entries, about 15
cells with +4.3 ns.

Where a gated process loads on one of several conditions, the gate's enable
is their union and the conditions stay inside the process. Without them the
egress unit testbench fails on a zero-delay race at reset release, in which a
gated flip-flop sees the new ``rst_n`` while its gate is still open from
reset. Two such implicit else branches can never be taken and stay uncovered,
at ``mde_chest.sv:266`` (``else if (train_valid)``) and ``mde_egress.sv:177``
(``else if (sent)``). In the array the uncovered points in new logic are the
else arm of the lane condition of ``entry_x`` inside the equalizer's entry
gate, the default of the inverse's read address case behind ``u_read_gate``,
and second copies of else arms where logic is split between a gated and an
ungated process. All are unreachable at four lanes or behind their gate.
Coverage and mutants were judged after the SRAM gates, after the back-end
merge and after the array merge. Every bench run passed each time, the same
six mutants survived (see Open items), and after the array merge 97.8% of the
lines and 96.0% of the branches were covered.

``make equivalence-spin`` compares the RTL of release 2.0 with that of
revision 1.1. Both are synthesized by the same script, the netlists are
paired register by register, and each clock gate is taken as the enable of
its flip-flops. Against ``d5a3d3f`` (revision 1.1's RTL, no gates) it fails at
the 16 SRAM clock pins, because the macros are compared at their pins and a
gated macro clock is a change there that no enable stands for. Against
``03ac467`` (SRAM gates in, no register gates) the job, run from a reset of
both domains, finds them EQUIVALENT, every register gate taken as the enable
of its flops. Registers are not paired one to one there, since a register
that moved behind a gate out of a block with an asynchronous reset loads
while that reset is held, where it held before; the register-by-register
form of the same job was left undecided on such registers.

Test
----

Every functional flip-flop is a scan flip-flop after scan insertion. There
are 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``), each in one clock
domain, so no lockup latches are needed. ``scan_out`` is tied low in the RTL
and connected when the chains are stitched. The spare flip-flops are on no
chain. Every
clock gate has its test enable on ``scan_en``, so in shift every gate is open
and every register and macro port is clocked on every edge, as in release
1.1. The swap stage follows ``scan_en`` through the buffers that synthesis
puts on it and stops on a gate whose test enable does not reach it. In
``shift``, ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses
the reset synchronizers. In ``func`` both are 0 by case analysis.

The bench plays one case beside the locked ones. ``python3 -m model.cases``
also writes ``real_axis`` into ``tests/cases``, whose README lists only the
locked cases: a frame of N = 1 over a flat real channel (the ``real`` class of
the model's transmitter, condition number at most 10, sent at 0.8 times the
usual level so that no sample clips), then one over the same channel turned a
quarter turn. In the model, 161 of the first frame's 208 pivots have a zero
imaginary part and 164 of the second's a zero real part, all in subcarriers
that are not singular; ``tests/model/test_cases.py`` prints these counts and
requires at least 100 of each. The bench run with seed 3 plays the case after
``contexts`` and ``channels``. The fault ``recip_real_pivot`` makes the
reciprocal take a pivot whose imaginary part alone is zero for a zero pivot,
and the sign-off command's ``faults`` check requires the bench to fail with
it. Run alone on the tree that added the case, the check found that run
stopped at the first point record of ``real_axis``, which came out zero.

EVM floor
---------

The engine's own EVM floor is measured on noiseless 256-QAM frames through
the bit-accurate model. EVM is the total squared error of every non-singular
point against the point that was sent, over the number of such points times
the mean power of the 256-QAM grid (170 times 256^2), in dB. The reported
figure is computed from the EVM totals of the records and is checked against
the errors of the points. The floor must stay at least 10 dB below the -32 dB
that 256-QAM needs, so at or below -42 dB.

The channel classes are random (three taps), permutation and h00 40 dB down,
at a level of 400 LSB RMS in each of I and Q of a receive channel. A 4x4 channel with Gaussian
entries has no bounded mean noise gain under zero forcing, so random and h00
draws are limited to a condition number of 10 on every used subcarrier. A
permutation has condition number 1. ``python3 -m model.floor`` (16 channels
per class, N = 4, seed 1) gives:

================  ======  ==============  ===========
class             engine  floating chain  own error
================  ======  ==============  ===========
random            -46.5   -52.5           -47.8
permutation       -52.9   -59.3           -54.2
h00 40 dB down    -46.3   -51.9           -47.9
================  ======  ==============  ===========

The floating chain runs the same 12-bit samples through a floating-point FFT,
inverse and phase correction, and the own error is the engine against it, all
in dB. No subcarrier is singular and no sample clips. With
``--channels 32`` the engine gives -46.9, -53.0 and -46.4 dB. Without the
condition limit the random class reaches -40.4 dB and the h00 class -41.3 dB
with wrong decisions, and even the floating chain only reaches -45.4 dB on
the random class. The FFT's rounding is the largest part of the engine's own
error. The array alone, against floating-point zero forcing on the same
integer H and y, is at -64.5 dB (random), -74.9 dB (permutation) and -65.0 dB
(h00 down), from ``PYTHONPATH=. python3 tests/unit/array_precision.py``.

Floorplan
---------

Utilization is the area of the standard cells entering placement (scan
flip-flops and clock gates in, taps and fill out) plus the macro footprints,
over the core area. The outline is a 3:2 rectangle, wider than tall, at 48%.
The eight macros cover 1.995 mm2. Macros are placed at R0, MX, MY or R180
only, so that their met4 supply rails stay vertical under the met5 straps.
The frozen netlist has 77,906 cells and 741,824 um2 of standard cells from
synthesis. Its cells enter placement, as scan flops, at 830,672 um2, and with
the macros' 1,994,830 um2 that is 2,825,502 um2, so 48% asks for a core of
5,886,463 um2. At 3:2 with a 10 um margin, the die is 2,996.49 x 1,997.66 um
(``die_area_um2`` 5,985,968), and the core, snapped to the placement grid, is
2,976.20 x 1,974.72 um (5,877,162 um2, 48.1%).

That outline was derived for release 1.0 and is now fixed. The floorplan
stage takes the die, the macro places and the pins of release 1.1 from
``flow/frozen_floorplan.txt``, which ``scripts/frozen_floorplan.py``
generated from release 1.1's routed layout, and stops on a macro that is not
at its place. Utilization entering placement then follows the cell area. It
was 48.1% at ``d5a3d3f`` and is 47.8% with all 72 gates and the spare cells
(the placed build of ``70fe77e``). The floorplan check holds the die, the
macros and the pins exactly, and bounds placed utilization at 70% for
routability.

The macros stand in two rows along the data flow, flush with the north and
south core edges. The north row holds, west to east, the FFT's 128-word delay
line, banks 0 and 1 and the EVM RAM, mirrored (MX) so that their read ports
face the central channel. The south row holds the FFT's 64-word delay line,
the reorder buffer and banks 2 and 3 (R0). The central channel, about
1,019 um high, holds the logic: ingest and FFT in the west, the array between
the banks, the phase tracker, rotator, EVM unit and egress in the east. The
outer channels along the north and south edges are about 62 um and reach the
port 0 pins. The gaps between macros, 148.6 um in the north row and 98.0 um in
the south row, carry the vertical tracks that the nets crossing each gap
need at half occupancy, and each gap and its mouth has a soft placement
blockage. The east corridor is 189 um (north) and 137 um (south) wide for the
69 egress pins. Every macro's top edge lies 0.8 um above a multiple of
6.9 um, and no row beside a macro is narrower than 14 um.

Ingress pins are on the west edge and egress pins on the east edge (met3);
AXI4-Lite, clocks and resets on the north edge and test pins on the south
edge (met2). The placer's target density is 0.42: at 0.62 the cells packed
into the middle of the central channel and global routing overflowed on 15
edges around the array, at 0.42 none did (``runs/flow-place-1.rst``). Placed
utilization with taps and repair buffers was 52.4% in release 1.1 and is
51.8% in the placed build of ``70fe77e``.

Power grid
----------

The standard-cell rows have met1 rails. Straps of 1.6 um run on met4
(vertical, 54.28 um pitch) and met5 (horizontal, 27.2 um pitch), and the met5
straps cross every macro onto its met4 supply rails. The supply pins are the
10 um ends of each met5 strap at the west and east edges, 144 for ``VDD`` and
146 for ``VSS`` (the SRAMs' ``vccd1`` and ``vssd1``), which are the feed points
of the static IR-drop check.
Taps stand every 14 um.

Power
-----

Power is judged on the workload's frames. Sign-off measures it on the routed
layout with the activity of the workload run
(``+test=workload +cases=workload``) in a window from the ``clk`` edge that
takes the first sample beat to the edge that takes the last result beat. The idle cycles
before the frames and after them are left out.

========  =========================  ===================
revision  window (ns)                ``clk`` edges
========  =========================  ===================
12.5 ns   368.75 to 434,693.75       34,746 of 36,795
12.0 ns   354 to 417,306             34,746 of 36,795
========  =========================  ===================

``make power-window`` derives both windows from the run and fails when a
configuration's window is missing or more than one ``clk`` period off. It
runs in CI.

The goal of each revision is 85% of release 1.1's figure in the same window,
measured on a build of release 1.1's commit ``6ad5c89``. Over the whole run,
which the figures of release 1.1 used, the idle tail lowers the average.

========  ===================  ===============  ==========
revision  release 1.1, whole   release 1.1,     goal (mW)
          run (mW)             window (mW)
========  ===================  ===============  ==========
12.5 ns   167.252              170.930          145.29
12.0 ns   172.883              176.714          150.20
========  ===================  ===============  ==========

``make power-breakdown`` splits a sign-off power measurement by group and by
unit, with the fixed macro power and the macros' clock pins apart. At
12.5 ns in the window:

=========================  ===========  ===========
group (mW)                 release 1.1  release 2.0
=========================  ===========  ===========
macros, fixed              32.000       32.000
macros, clock pins         31.299       14.491
macros, other              0.284        0.310
sequential                 44.906       33.475
combinational              35.621       34.925
clock                      26.820       22.755
total                      170.930      137.956
=========================  ===========  ===========

The fixed part is 4 mW per macro in every build, so the 25.64 mW that the goal asks for come out of the
other 138.93 mW, 18.5% of them. The clock-pin energy is charged on every edge
of a port's clock, so only gating the port clocks reduces it. The SRAM gates
alone (``03ac467``) took it to 14.491 mW and the total to 156.013 mW. The
register gates then took the sequential power from 44.858 to 33.475 mW and
the clock power from 28.824 to 22.755 mW. The release 2.0 column is the
routed build of ``c681738`` with ``70fe77e``. Every figure is from sign-off's
power check alone (``--only power``) and is recorded in
``runs/power-1.rst``. The 12.0 ns revision of release 2.0, the same layout
timed at 12.0 ns, reads 142.367 mW in its window against release 1.1's
176.714 mW. The whole sign-off of both gave the same two figures
(``runs/release-2.0.rst``). The SRAMs have a typical view only, so their
figures are estimates.

Spare cells
-----------

Spare cells are placed for metal-only changes where the logic is, so that a
change can reach one from any cell with a short branch. The place stage puts
100 clusters down after global placement by a greedy cover: each cluster is
centred near the cell farthest from every cluster so far, with distance
counted against that cell's reach, and takes in as many cells still out of
reach as it can. The reach is 150 um for the register block and 300 um for
every other cell, Manhattan between cell centres, and a cell counts as
reached within 85% of it, to leave room for legalization. Every free bin of
the rows counts as a cell of the top level, since repair later puts buffers
anywhere. The stage stops where a cell is left beyond its reach.

A cluster holds 11 cells, so the 1,100 cells are about 1% of the placed
instances:

=============================  =========
cell                           count
=============================  =========
``sky130_fd_sc_hd__inv_2``     2
``sky130_fd_sc_hd__buf_4``     1
``sky130_fd_sc_hd__nand2_2``   1
``sky130_fd_sc_hd__nor2_2``    1
``sky130_fd_sc_hd__mux2_2``    1
``sky130_fd_sc_hd__a21o_2``    1
``sky130_fd_sc_hd__a22o_2``    1
``sky130_fd_sc_hd__sdfxtp_1``  1
``sky130_fd_sc_hd__sdfrtp_1``  1
``sky130_fd_sc_hd__conb_1``    1 (tie)
=============================  =========

The spare flip-flops are clocked from the start. Each one's ``CLK`` is put on
the root net of its domain before the tree is built, so the tree builder
hangs it on an ungated leaf: ``cfg_clk`` where the cluster serves the register
block, ``clk`` elsewhere, chosen by the unit's own registers. A metal change
then touches no clock net and needs no new clock branch, which the 150 ps
clock-pin slew would not allow over a long stub, and a flop on a gated leaf
could never load while its gate is shut. The cost is the clock power of 200
flops. ``D``, ``SCD`` and ``SCE`` are tied low and ``RESET_B`` high, to the
cluster's own tie cell, and ``Q`` is open, so the flops are on no scan chain.
Every other input is tied low and every output left open. The cells and tie
nets are kept under ``dont_touch``, the flip-flops only once the tree is
built, since a marked flop stops the tree builder.

The cells of cluster n are named ``spare_C<n>_<kind>_<index>`` (for example
``spare_C12_nand2_0``), its tie cell ``spare_C<n>_tie`` and its tie nets
``spare_C<n>_low`` and ``spare_C<n>_high``. ``make spare-check`` (in CI) fails
on the placed layout where a spare input is not tied in its cluster or a flop
not clocked from an ungated leaf, an output is loaded, a tie drives other
cells, the count of clusters, kinds or cells differs from the settings, or a
cell lies beyond its reach of a spare of any kind
(``scripts/spare_reach.py``, which measures every standard cell against the
nearest spare of each kind and gives the largest distance by unit).
``make spare-map`` writes ``doc/spares.rst``, the map of the routed base
layout, with each cluster's box, each cell's place and the revision-ID tie
cells.

Revision ID
-----------

The ID register's low byte, the revision (0x02), comes from eight
``sky130_fd_sc_hd__conb_1`` cells in ``mde_revision``, one for each bit, whose
``HI`` or ``LO`` pin drives that bit of the read multiplexer. Synthesis and
layout keep the cells and their nets under ``dont_touch``, and the place stage
puts each cell beside the read-data flop of its bit (``u_regs.u_revision.u_bit0``
to ``u_bit7``, listed with their places in ``doc/spares.rst``). A metal change
alters a bit by moving the one connection from ``LO`` to ``HI`` or back. The
fault ``revision_tie`` makes that change to bit 0 in a copy of the routed DEF,
and gate-level simulation of the final netlist must then fail on the ID read.

Unit interfaces
---------------

All signals below are in the ``clk`` domain and active high. Every unit has
``clk`` and ``rst_n`` (the synchronized core reset), and types are from
``mde_pkg``. A valid/ready pair transfers when both are high at a rising edge.

Ingest to FFT:

================  ===  =======================================================
signal            dir  meaning
================  ===  =======================================================
smp_valid         out  one kept sample, or one zero sample of a pad or flush
smp_re, smp_im    out  16 bits, the sample times 2, or zero
smp_first         out  first sample of a block
smp_tag           out  the block's tag, valid with smp_first
smp_drop          out  a pad zero, which makes its block a DROP block
fft_ready         in   the FFT can take the sample now
================  ===  =======================================================

FFT outputs, to the channel estimator and the reorder buffer:

================  ===  =======================================================
fo_valid          out  one output
fo_re, fo_im      out  16 bits
fo_chan           out  channel 0 to 3
fo_bin            out  natural bin 0 to 63
fo_first          out  first output of a block
fo_last           out  last output of a block
fo_tag            out  the block's tag, valid with every output
data_sink_ready   in   from the reorder buffer, the half that the next DATA
                       block will take is free
================  ===  =======================================================

The FFT presents every output of every block with its tag, and each sink keeps
the kinds it needs. ``fft_ready`` is low only on the last sample of a DATA
block, not a pad, while ``data_sink_ready`` is low.

Reorder buffer to array:

================  ===  =======================================================
rq_valid          out  the queue head is valid (four entries, DATA or END)
rq_tag            out  the head's tag
rq_half           out  reorder half of a DATA head
rq_pilots_ready   out  the head's pilot bins are written (1 for END)
rq_full           out  the head's 256 bins are written (1 for END)
rq_pop            in   the array is done with the head, which frees its half
ro_rd_en          in   read request on port 1
ro_rd_addr        in   9-bit address
ro_rd_data        out  read data, two cycles after the request
================  ===  =======================================================

Channel estimator and array, which owns the banks:

================  ===  =======================================================
ch_wr_en          in   4 bits, one per bank, write on port 0
ch_wr_addr        in   9-bit address, common to the banks
ch_wr_data        in   4 x 32 bits, one word per bank
ch_rd_en          in   read request on port 1 of all four banks
ch_rd_addr        in   9-bit address
bank_rd_data      out  4 x 32 bits, two cycles after any bank read
combine_grant     out  no context holds an inverse or an unreleased W
h_ready           in   pulse, H of context ``h_ctx`` is written
h_ctx             in   context of H
inv_done          out  pulse, the inverse of context ``inv_ctx`` is complete
inv_ctx           out  context of the inverse
================  ===  =======================================================

The channel estimator writes training words into the training region as
their outputs arrive. The array uses that region only while it inverts, and
the descriptor rule keeps the next frame's training behind the inverse. After
the fourth training symbol the channel estimator waits for ``combine_grant``,
reads the training words, writes H and pulses ``h_ready`` one cycle after the
last H write. ``combine_grant`` drops the cycle after ``h_ready``, and bank
writes come from the inverse while it runs. An END entry waits in the array
until its context's inverse is done. If that context has no inverse, it waits
until the channel estimator has written all 208 words of a last training
symbol without an ``h_ready``, then 16 cycles more, and leaves with a singular
count of 0. The array takes one idle cycle after each ``rq_pop``.

Array to phase tracker, with no backpressure:

================  ===  =======================================================
pil_valid         out  one pilot of the four streams
pil_tag           out  the symbol's tag
pil_j             out  pilot index 0 to 3
pil_x             out  4 x 32 bits, ``{Q, I}`` of streams 0 to 3, Q4.12
================  ===  =======================================================

A pilot set must not begin before the previous set has started in the phase
tracker. The array sends a symbol's pilots only after the previous symbol's
bundles, which guarantees it. Data work starts after the fourth pilot, once
``rq_full`` is high.

Array to rotator, in order:

=================  ===  ======================================================
bd_valid           out  handshake with bd_ready
bd_ready           in
bd_kind            out  POINTS, SYMBOL_END after a symbol's 48th bundle, or
                        FRAME_END
bd_tag             out  the symbol's tag, or the END tag with its code
bd_d               out  data index 0 to 47
bd_singular        out  the subcarrier is singular
bd_x               out  4 x 32 bits, ``{Q, I}`` of streams 0 to 3, Q4.12
bd_singular_count  out  on FRAME_END, singular subcarriers of the frame
=================  ===  ======================================================

The array keeps two finished bundles. When both wait, new results are dropped
and computed again, which costs time only.

The phase tracker hands the rotator ``cf_valid``, ``cf_ready``, ``cf_tag``,
``cf_coef`` (4 x 32 bits, ``{Q, I}`` in Q1.14) and ``cf_angle`` (4 x 16
bits) once per data symbol. The rotator takes the head coefficient set with a
symbol's first POINTS bundle and releases it with the symbol's SYMBOL_END,
which becomes the phase record. A set left over from a discarded symbol is dropped at its
frame's FRAME_END, or before the next POINTS bundle whose context and index
differ from its own.

In the back end the rotator, the EVM unit and the egress pass one point at a
time with valid and ready. The egress holds the output register slice and the
counters. One cycle after the handshake of a status record it updates the
counters and pulses ``ctx_retire`` (one bit per context), which the ingest
registers.

``mde_regs`` drives ``cfg_enable``, ``cfg_points_enable``, ``cfg_threshold``,
``cfg_clear_counters`` and ``cfg_ready`` into the core, and ``cfg_enable`` and
``cfg_ready`` gate ``s_axis_tready`` directly between frames. The core returns
``cnt_frames``, ``cnt_errors``, ``cnt_singular``, ``last_code``,
``frame_active``, ``core_reset_active`` and ``error_seen``, which the egress
keeps beside ``cnt_errors``. Units that gate clocks take
``scan_en`` as the clock gates' test enable.

Open items
----------

Six of the mutants that the sign-off command draws survive the bench at
release 3.0, five in the draw over all modules and one in the draw over
control logic. The draw over all modules catches 25 of 30, under its bar of
26: one survivor, the ingest's ``kept`` without its reset, is equivalent, and
the item stands open in ``signoff/pending`` with ``make mutant-equivalence``
standing in.

=========================================  ==========================================
mutant                                     status
=========================================  ==========================================
``mde_lane.sv:220``, ``valid_4`` of lane   a lost reset of a pipeline valid bit,
1 never reset                              which no run shows at the ports; about
                                           180 more core resets in widened runs did
                                           not show it either
``mde_ingest.sv:430``, ``kept`` never      equivalent: ``kept`` is read only for a
reset                                      beat taken in an open frame, and it is
                                           loaded from registers that reset at the
                                           first edge after reset, before any beat
                                           can be taken; proved from reset by
                                           ``make mutant-equivalence``
``mde_array_inverse.sv:672``, bit 1 of     changes the column maximum only between
the second input stuck at 1 in the         inputs within 2 LSB of each other, and
maximum's compare                          the maximum's bit length only next to a
                                           power of two, which no channel of the
                                           locked cases gives
``mde_fft_twiddle16.sv:34``, bit 12 of     a saturation value that no frame of the
the saturation constant inverted           bench reaches
``mde_fft_bf2i.sv:14``, bit 15 of the      a saturation test that no frame of the
difference stuck at 0 in ``> 32767``       bench reaches
``mde_array_equalizer.sv:428``,            equivalent: in the data state a used
``entry_have`` compare stuck at 0          entry always holds the one item of its
(control draw)                             parity among the head item and the next,
                                           and in the pilot state an entry is freed
                                           before the item of its parity two later
                                           arrives
=========================================  ==========================================

Bench runs widened by their plusargs cannot reach the data-dependent
survivors, since the sample values come from the cases and a run takes at
most eight of them; with ``real_axis`` in the run with seed 3 the same six
survive. The two saturation limits are not shown unreachable for every input, only
not reached by the model's frames, full-scale 256-QAM included. The
equalizer reason was derived from the RTL and agrees with a probe of all
twelve bench runs of release 2.0 (no used entry met by another item), but it
is not a formal proof. The seventh survivor of the freeze run, the END wait's reload value
(``mde_array_equalizer.sv:420``), is now caught. Every stream run holds each
frame that ends before its training is complete to the END wait that
``doc/interface.rst`` states, as a bound, and to the exact cycle when no
earlier frame is still in the pipeline. The case ``training_cuts`` gives that
exact check in the skip beats and early, in the middle and late in a training
symbol, and the mutant offers those status records 16 cycles early.
