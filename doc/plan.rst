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
from the start.

The subcarrier plan, the 16-sample guard interval and the sharing of one FFT
by four channels follow Bhangle, "VLSI Design in MIMO-OFDM for Wireless LAN
Networks", Section VII. The training matrix is Xiang et al., "A High-Speed
Four-Transmitter Four-Receiver MIMO OFDM Testbed", Section 3, equation (2).
The FFT structure (R2^2SDF) is Yoshizawa et al., "Development and outdoor
evaluation of an experimental platform in an 80-MHz bandwidth 2x2 MIMO-OFDM
system at 5.2-GHz band", Section II and Fig. 2.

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

Ports
-----

Every port is synchronous to ``clk`` except the AXI4-Lite channels, which are
synchronous to ``cfg_clk``, and the two resets.

=======================  ===  =====  ===============================================
port                     dir  width  meaning
=======================  ===  =====  ===============================================
``clk``                  in   1      core clock
``cfg_clk``              in   1      AXI4-Lite clock, ``clk`` divided by two
``rst_n``                in   1      core reset, asynchronous assert
``cfg_rst_n``            in   1      configuration reset, asynchronous assert
``s_axis_tdata``         in   32     sample: I in [11:0], Q in [27:16], two's complement
``s_axis_tvalid``        in   1
``s_axis_tready``        out  1
``s_axis_tlast``         in   1      last beat of a frame
``s_axis_tuser``         in   1      descriptor beat (first beat of a frame)
``m_axis_tdata``         out  64     result record
``m_axis_tvalid``        out  1
``m_axis_tready``        in   1
``m_axis_tlast``         out  1      last record of a frame (the status record)
``m_axis_tuser``         out  2      record type
``s_axil_awaddr``        in   12
``s_axil_awvalid``       in   1
``s_axil_awready``       out  1
``s_axil_wdata``         in   32
``s_axil_wstrb``         in   4
``s_axil_wvalid``        in   1
``s_axil_wready``        out  1
``s_axil_bresp``         out  2
``s_axil_bvalid``        out  1
``s_axil_bready``        in   1
``s_axil_araddr``        in   12
``s_axil_arvalid``       in   1
``s_axil_arready``       out  1
``s_axil_rdata``         out  32
``s_axil_rresp``         out  2
``s_axil_rvalid``        out  1
``s_axil_rready``        in   1
``scan_en``              in   1      scan shift enable
``test_mode``            in   1      test mode, bypasses the reset synchronizers
``scan_in``              in   16     chain inputs
``scan_out``             out  16     chain outputs (tied low in the RTL)
=======================  ===  =====  ===============================================

Bits [15:12] and [31:28] of ``s_axis_tdata`` are ignored on sample beats.

Frame format
------------

A frame is one descriptor beat (``tuser`` high), ``skip`` beats that are
dropped, four training symbols and N data symbols (1 to 255). Each symbol is
320 beats: 80 samples of each of the four receive channels, interleaved, so
beat b of a symbol carries channel ``b mod 4``, sample ``b div 4``. Samples 0
to 15 of each channel (beats 0 to 63) are the guard interval and are dropped.
The other 256 beats are kept and go to the FFT. ``tlast`` marks the last beat
of the frame, which is beat ``1 + skip + 320 * (4 + N) - 1`` counted from the
descriptor.

Descriptor beat fields (``s_axis_tdata``):

=========  ======================================================
bits       field
=========  ======================================================
[7:0]      N, data symbols, 1 to 255 (0 is illegal)
[15:8]     skip, beats dropped after the descriptor, 0 to 255
[18:16]    modulation of stream 0
[21:19]    modulation of stream 1
[24:22]    modulation of stream 2
[27:25]    modulation of stream 3
[31:28]    ignored
=========  ======================================================

Modulation codes: 0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM, 4 256-QAM; 5 to 7 are
illegal.

Checks and aborts. The ingest checks every frame:

=====  ==================  ==============================================================
code   name                condition
=====  ==================  ==============================================================
0      ok                  the frame ended with ``tlast`` on its computed last beat
1      early_last         ``tlast`` on a beat before the computed last beat
2      missing_last       the computed last beat came without ``tlast``
3      user_inside        ``tuser`` on a beat after the descriptor
4      bad_descriptor     N is 0 or a modulation code is illegal
=====  ==================  ==============================================================

On code 1 and 2 the offending beat is consumed and ends the frame. On code 3
the offending beat is not part of the frame: it is taken as the next
descriptor. On code 4 the frame ends at its descriptor. After codes 1, 2 and
4, beats are dropped up to the next beat with ``tuser`` high. A beat with
``tuser`` low that arrives while no frame is open is dropped.

Every data symbol whose 320 beats were all accepted before the offending beat
(or, for code 2, including it) is demodulated and its records are sent. A
symbol that was only partly received is discarded. If the four training
symbols are not complete, no data symbol is demodulated. An aborted frame
sends no EVM records, only its status record with the code.

Frame context. When a descriptor is accepted, N, the modulations, and the
configuration fields (``points_enable``, ``threshold``) are copied into one of
two context entries, chosen alternately. Every symbol carries its entry's
index. A later write of the configuration registers does not change a frame
that has started.

Descriptor acceptance. A descriptor is accepted (``tready`` high on it) only
when all of these hold: the core is out of reset, the configuration domain is
out of reset and ``CTRL.enable`` is 1, the previous frame's inverse is
complete or the previous frame was aborted before it, and the context entry
that the new frame will use has been retired (its frame's status record has
been sent).

Output records
--------------

All records are 64 bits. ``m_axis_tuser`` gives the type. ``tlast`` is high
only on the status record, which ends each frame.

Per frame, in this order:

1. For each data symbol n = 0 .. N-1: its point records (only if
   ``points_enable`` was set for the frame), in data-subcarrier order, four
   streams each (stream fastest), then its phase record.
2. The EVM records (only for a frame that ended with code 0): for each data
   subcarrier d = 0 .. 47 the four stream sums (stream fastest), then the four
   stream totals.
3. The status record.

Point record (``tuser`` = 0):

=========  ============================================================
bits       field
=========  ============================================================
[15:0]     I of the corrected point, Q4.12 (1.0 = training amplitude)
[31:16]    Q of the corrected point, Q4.12
[37:32]    FFT bin of the subcarrier (0 to 63)
[39:38]    stream
[47:40]    data symbol index n
[48]       singular: the subcarrier's channel matrix was singular
[63:49]    zero
=========  ============================================================

Phase record (``tuser`` = 1): [15:0], [31:16], [47:32] and [63:48] hold the
common phase of streams 0 to 3 as a 16-bit binary angle (0x8000 is pi),
the angle of the pilot sum p.

EVM record (``tuser`` = 2):

=========  ============================================================
bits       field
=========  ============================================================
[31:0]     sum of squared errors, unsigned, saturating at 0xFFFFFFFF
[37:32]    FFT bin of the subcarrier (zero on totals)
[39:38]    stream
[40]       1 on a stream total
[63:41]    zero
=========  ============================================================

Status record (``tuser`` = 3, ``tlast`` = 1):

=========  ============================================================
bits       field
=========  ============================================================
[7:0]      code (table above)
[15:8]     data symbols demodulated
[21:16]    singular subcarriers in the frame (0 to 52)
[31:24]    frame sequence number, counts accepted descriptors from reset
[63:32]    zero
=========  ============================================================

Registers
---------

AXI4-Lite slave in the ``cfg_clk`` domain, 12-bit byte address, 32-bit data.
Only word accesses are meaningful; ``wstrb`` is honoured per byte.

=======  ===========  ====  ==========  =========================================================
addr     name         acc   reset       fields
=======  ===========  ====  ==========  =========================================================
0x000    ID           RO    0x4D444501  constant
0x004    CTRL         RW    0x00000002  [0] enable, [1] points_enable, [8] clear_counters (write 1, reads 0)
0x008    THRESHOLD    RW    0x00000040  [15:0] singular threshold for the pivot magnitude
0x00C    STATUS       RO    -           [0] frame_active, [1] core_reset_active
0x010    FRAMES       RO    0           frames ended with code 0
0x014    ERRORS       RO    0           frames ended with a code other than 0
0x018    SINGULAR     RO    0           singular subcarriers, all frames
0x01C    LAST_CODE    RO    0           [7:0] code of the last ended frame
0x020    SCRATCH      RW    0           [31:0] free for software
=======  ===========  ====  ==========  =========================================================

The counters FRAMES, ERRORS and SINGULAR are 32-bit, in the core domain, wrap
at 2^32 and are cleared by ``rst_n`` and by ``clear_counters``. Any other
address answers SLVERR (``resp`` = 2) and writes nothing; reads of it return
zero.

Units
-----

One module per file, ``rtl/NAME.sv``. Data flows west to east.

================  ===============================================================
module            function
================  ===============================================================
bergamot_mde      top: ports, units, reset synchronizers
mde_pkg           parameters and shared types
mde_ingest        AXI4-Stream slave, descriptor, checks, guard removal, flush, frame context
mde_fft           64-point R2^2SDF, four channels interleaved, sample-driven
mde_reorder       ping-pong reorder buffer, bit-reversed to natural order, pilot-ready flags
mde_chest         training samples into the banks, channel matrices through the +/-1 matrix
mde_array         banks, operand crossbar, lanes, pivot reciprocal, inverse and equalization sequencer
mde_lane          complex multiply-accumulate lane
mde_phase         pilot sums, CORDIC vectoring, phase coefficients
mde_rotator       complex multiply of each point by its stream's coefficient
mde_evm           slicer to 256-QAM, squared error, sums in the EVM RAM, EVM readout
mde_egress        record serialization, output register slice
mde_regs          AXI4-Lite slave, registers, counters read
mde_sram_256x32   wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
mde_sram_512x32   wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
mde_clock_gate    wrapper of sky130_fd_sc_hd__sdlclkp
mde_reset_sync    reset synchronizer with test bypass
================  ===============================================================

Units may have sub-modules of their own (``mde_fft_*``, ``mde_array_*`` and so
on).

Word formats and scaling
------------------------

Every rounding and saturation below is part of the specification, and the
reference model does exactly the same integer arithmetic.

Samples. I and Q are 12-bit two's complement. The ingest passes each kept
sample to the FFT as 16-bit I and Q equal to the sample times 2.

FFT. Radix-2^2 single-path delay feedback, 64 points, three stages of two
butterflies (BF2I, BF2II) with delay lines of 32, 16, 8, 4, 2 and 1 samples
per channel, so 128, 64, 32, 16, 8 and 4 words with four channels
interleaved. The 128- and 64-word delay lines are the two 256x32 macros; the
rest are flip-flops. Data is 16-bit I and Q throughout. BF2I adds without
scaling, BF2II adds and shifts right by one (floor), and every butterfly
output saturates to [-32768, 32767]. The two twiddle multipliers use 16-bit
coefficients, ``round(16384 * cos(2*pi*k/64))`` and
``round(-16384 * sin(2*pi*k/64))``; each real part of a product is
``(a*c - b*d + 8192) >> 14``, saturated to 16 bits, and likewise the
imaginary part. The result per bin is the DFT divided by 4 (gain 2 at the
input, 1/8 in the butterflies), with the rounding above. The FFT output order
is bit-reversed, four channels interleaved. The exact sequence of operations
is given by the reference model's FFT, which is the specification.

The FFT is driven by samples: its delay lines and every register between them
advance only when a sample enters. Its sample latency (from a symbol's first
sample to its first output) is at most 256 samples, so the 256 zero samples
of the flush push every output of the last symbol out.

Subcarriers. A symbol uses 52 subcarriers, -26 to -1 and 1 to 26, which are
FFT bins 38 to 63 and 1 to 26. The used index u = 0 .. 51 runs in that order
(bin 38 first). The pilots are subcarriers -21, -7, 7, 21 (bins 43, 57, 7,
21), pilot index j = 0 .. 3 in that order, with values +1, +1, +1, -1 on every
stream and symbol. The 48 others are the data subcarriers, data index
d = 0 .. 47 in used-index order.

Training. Transmitter s sends ``P[s][t] * L[u]`` in training symbol t, with
the long training sequence L of 802.11a on subcarriers -26 .. 26 (+1/-1,
listed in the model) and the matrix of Xiang et al., Section 3:

::

   P = [[ 1, -1, -1, -1],
        [ 1,  1,  1, -1],
        [ 1, -1,  1,  1],
        [ 1,  1, -1,  1]]

The channel estimate per receive row r, transmitter s and used subcarrier u is
``H[r][s][u] = (L[u] * sum over t of P[s][t] * Y_t[r][u]) >> 2`` in each of I
and Q (floor), where Y_t is the FFT output of training symbol t.

Inverse. Gauss-Jordan with partial pivoting, per used subcarrier, in the
array. At each step the remaining row with the largest ``|I| + |Q|`` in the
pivot column is the pivot (the lowest row wins a tie). A subcarrier is
singular when a pivot's magnitude, in the normalized scale that the model
defines, is below ``threshold``. A singular subcarrier's W is zero and its
points are flagged and left out of the EVM sums. The array's own number
format (normalization, reciprocal, rounding) is defined by the reference
model's inverse, which is the specification. W is written back to the banks
with row s (stream s) in bank s, so equalization needs no permutation.

Equalization. ``x[s] = sum over r of W[s][r] * y[r]`` for each stream s,
where y is the FFT output of the four receive channels at the subcarrier. The
result is Q4.12 (1.0 = the training amplitude), rounded and saturated to 16
bits as the model defines.

Phase. For each stream, ``p[s] = sum over pilots of value[j] * x[s][pilot j]``.
The CORDIC gives the angle of p[s]. The coefficient is
``c[s] = conj(p[s]) / |p[s]|``, 16-bit Q1.14, and every data point of the
symbol is multiplied by it in the rotator, rounded and saturated to 16 bits.

Constellations. In Q4.12 the levels on each axis are odd multiples of a step
g: BPSK (I only) and QPSK g = 2048, levels +/-1; 16-QAM g = 1024, levels +/-1,
+/-3; 64-QAM g = 512, levels up to +/-7; 256-QAM g = 256, levels up to +/-15.
A point on the grid has coordinates ``level * g``. The slicer rounds each
axis to the nearest odd multiple of g, clamped to the outermost level (a tie
goes away from zero). BPSK slices Q to zero. The squared error is
``(I - I_ref)^2 + (Q - Q_ref)^2``, unsigned, and is added to the stream and
subcarrier sum and to the stream total, each saturating at 2^32 - 1.

Memories
--------

Read data of every macro leaves after the falling edge and is registered at
the next rising edge with no logic between, so an address presented in cycle
k gives its data in a flip-flop at the start of cycle k + 2. A read and a
write of one address in one cycle never happen. Every macro writes on port 0
and reads on port 1. Words are ``{Q[15:0], I[15:0]}`` unless stated.

==============  ====================  ======================================================
instance        macro                 contents
==============  ====================  ======================================================
u_fft_ram_a     32x256 (1 kbyte)      FFT delay line 128, addresses 0 to 127
u_fft_ram_b     32x256 (1 kbyte)      FFT delay line 64, addresses 0 to 63
u_reorder_ram   32x512 (2 kbyte)      half h: ``h*256 + channel*64 + bin``
u_bank0 .. 3    32x512 (2 kbyte)      see below
u_evm_ram       32x256 (1 kbyte)      ``d*4 + s`` sums (0 to 191), ``192 + s`` totals
==============  ====================  ======================================================

Bank r (receive row r during training, stream row r after the inverse):

===========  ==============================================================
address      contents
===========  ==============================================================
0 .. 207     training sample of symbol t, subcarrier u: ``t*52 + u``
208 .. 415   H row r, then W row r: ``208 + u*4 + column``, in the array's format
416 .. 467   per-subcarrier word of the array (the model defines it)
===========  ==============================================================

Schedule
--------

Steady state, four lanes, egress always ready. The FFT outputs of data symbol
n are written to reorder half ``n mod 2`` while symbol n+1 enters. The pilot
bins of symbol n are all written 28 cycles before its last bin (the pilots
come out at bit-reversed positions 39, 42, 53 and 56). The array works
through symbols in order: the 16 pilot MACs of symbol n as soon as its pilots
are in the reorder buffer, then its 192 data MACs once the symbol is complete.
The phase unit turns the pilot results into coefficients within 64 cycles,
and the rotator holds the first data point until they are ready. Window
budget from a symbol's last bin: about 65 cycles until the coefficients, 192
cycles of data MACs, then the reorder half is free about 60 cycles before the
FFT needs it again. The ingest never lets an FFT output be lost: it stalls a
kept sample whose output would go to a reorder half that is not free.

Frame: training symbols go to the banks (chest); after the fourth, chest
forms H (once the previous frame's data symbols have all been equalized, as
they share the W region), the array inverts the 52 matrices, and data symbols
wait meanwhile in the reorder buffer, which holds two, so the ingress stalls
once per frame. Every frame ends with a flush symbol of 256 zero samples,
whose FFT outputs are dropped and whose tag carries the frame's end (and its
code) down the pipeline in order with the data symbols.

Clocks, resets and test
-----------------------

``clk`` and ``cfg_clk`` are created on their ports with aligned rising edges,
and every path between them is timed; no synchronizers are used between them.
Each reset asserts asynchronously and is released through ``mde_reset_sync``
in its own domain. Registers that the other domain reads take a synchronous
reset from their own domain's synchronizer.

A reset of the core domain alone clears every frame in flight, the frame
contexts and the counters; the egress drops ``tvalid`` and the ingress holds
``tready`` low until the synchronizer releases. Registers keep their values.
A reset of the configuration domain alone returns the registers to their
reset values (so ``enable`` is 0 and no descriptor is accepted) and holds
the AXI4-Lite ready and valid outputs low; frames already started complete
with the context that they captured.

Every flop is a scan flop. Clock gates are ``sdlclkp`` with the test enable
on ``scan_en``. There are 16 chains, each in one clock domain. In ``shift``
both clocks run at 50 ns and ``scan_en`` and ``test_mode`` are 1; in ``func``
both are 0.

Unit interfaces
---------------

All signals below are in the ``clk`` domain, active high, and every unit has
``clk`` and ``rst_n`` (asynchronous assert, released by the core reset
synchronizer). Types are from ``mde_pkg``. A valid/ready pair transfers when
both are high at a rising edge. ``sym_tag_t`` holds the context index, the
kind (TRAIN, DATA, END, DROP), the symbol index (training 0 to 3, data n) and,
on END, the frame's code.

Ingest to FFT:

================  ===  =======================================================
signal            dir  meaning
================  ===  =======================================================
smp_valid         out  one kept sample, or one zero sample of a flush or pad
smp_re, smp_im    out  16-bit, sample times 2 (zero for flush and pad)
smp_first         out  first sample of a 256-sample block
smp_tag           out  the block's tag, valid with smp_first
fft_ready         in   the FFT can take a sample now (its output, if any, has a place)
================  ===  =======================================================

The ingest feeds blocks of exactly 256 samples. A block is TRAIN or DATA (a
kept symbol), DROP (zeros that complete a symbol cut short by an abort) or
END (the flush, 256 zeros, carrying the frame's code). Every frame ends with
one END block.

FFT outputs (to chest and reorder):

================  ===  =======================================================
fo_valid          out  one output
fo_re, fo_im      out  16-bit
fo_chan           out  channel 0 to 3
fo_bin            out  natural FFT bin 0 to 63
fo_first          out  first output of a block
fo_last           out  last output of a block
fo_tag            out  the block's tag, valid with every output
data_sink_ready   in   from reorder: a DATA output can be written now
================  ===  =======================================================

``fft_ready`` is low only when the sample would push out a DATA output and
``data_sink_ready`` is low. TRAIN outputs go to chest, DATA outputs to
reorder; END and DROP outputs are dropped, but chest and reorder both see
the END tag on its ``fo_first``.

Reorder to array:

================  ===  =======================================================
rq_valid          out  the queue head is valid
rq_tag            out  head entry: a DATA symbol or a frame END
rq_half           out  reorder half of a DATA head
rq_pilots_ready   out  the head's pilot bins are all written
rq_full           out  the head's 256 bins are all written
rq_pop            in   the array is done with the head (frees a DATA half)
ro_rd_en          in   read request on port 1
ro_rd_addr        in   9-bit address (``half*256 + channel*64 + bin``)
ro_rd_data        out  read data, two cycles after the request
================  ===  =======================================================

Chest and array share the banks, which the array owns:

================  ===  =======================================================
ch_wr_en          in   4 bits, one per bank, write on port 0
ch_wr_addr        in   9-bit address, common to the banks
ch_wr_data        in   4 x 32 bits, one word per bank
ch_rd_en          in   read request on port 1 of all four banks
ch_rd_addr        in   9-bit address
bank_rd_data      out  4 x 32 bits, two cycles after any bank read
combine_grant     out  W region free: the previous frame's data symbols are all equalized
h_ready           in   pulse: H of the context ``h_ctx`` is written
h_ctx             in
inv_done          out  pulse: the inverse of context ``inv_ctx`` is complete
inv_ctx           out
================  ===  =======================================================

Chest writes training words as their outputs arrive. After the fourth
training symbol it waits for ``combine_grant``, then reads the training
words, writes H, and pulses ``h_ready``. It never drives the banks while the
array inverts or equalizes; the array never drives them between the first
training output of a frame and ``h_ready``.

Array to phase (pilots, no backpressure, four streams of one pilot at a time):

================  ===  =======================================================
pil_valid         out
pil_tag           out  the symbol's tag
pil_j             out  pilot index 0 to 3
pil_x             out  4 x 32 bits, ``{Q, I}`` of streams 0 to 3, Q4.12
================  ===  =======================================================

Array to rotator (bundles, in order):

================  ===  =======================================================
bd_valid, bd_ready     handshake
bd_kind           out  POINTS, SYMBOL_END (after a symbol's last bundle), FRAME_END
bd_tag            out  the symbol's tag (FRAME_END: the END tag with its code)
bd_d              out  data index 0 to 47
bd_singular       out  the subcarrier is singular
bd_x              out  4 x 32 bits, ``{Q, I}`` of streams 0 to 3, Q4.12
bd_singular_count out  FRAME_END: singular subcarriers of the frame, 0 to 52
================  ===  =======================================================

Phase to rotator: ``cf_valid``, ``cf_ready``, ``cf_tag``, ``cf_coef`` (4 x 32
bits, ``{Q, I}`` Q1.14) and ``cf_angle`` (4 x 16 bits), once per data symbol.
The rotator takes a coefficient set with the first POINTS bundle of its
symbol and releases it with SYMBOL_END, whose record carries the angles.

Back end to the ports: the rotator, evm and egress pass one point at a time
with valid/ready. Egress holds the output register slice and the counters
that the registers read. It pulses ``ctx_retire`` (with the context) when a
status record is sent.

Frame contexts live in the ingest, which exports both entries
(``ctx_table``). Ingest takes ``inv_done`` and ``ctx_retire`` for the
descriptor rule.

Configuration into the core (from ``mde_regs``, ``cfg_clk`` domain):
``cfg_enable``, ``cfg_points_enable``, ``cfg_threshold``,
``cfg_clear_counters`` (held for one ``cfg_clk`` cycle), ``cfg_ready`` (the
configuration domain is out of reset). From the core: ``cnt_frames``,
``cnt_errors``, ``cnt_singular``, ``last_code``, ``frame_active``,
``core_reset_active``.

Units that gate clocks take ``scan_en`` for the clock gates' test enable.
