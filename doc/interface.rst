Bergamot-MDE interface
======================

Bergamot-MDE takes replayed 4x4 MIMO-OFDM frames on a 32-bit AXI4-Stream and
returns, for every frame, the equalized and phase-corrected points, the common
phase of each stream per data symbol, the EVM sums and a status record on a
64-bit AXI4-Stream. An AXI4-Lite slave at half the core clock holds the
configuration and the status counters. This document specifies what is seen at
these ports. The arithmetic behind the values in the records is given in the
specification (``doc/plan.rst``), and the bit-accurate reference model
(``model/``) computes exactly the same values.

Ports
-----

Every port is synchronous to ``clk`` except the AXI4-Lite channels, which are
synchronous to ``cfg_clk``, and the two resets, which are asynchronous and
are synchronized inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, duty cycle 45% to 55%
   * - ``cfg_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - configuration reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - sample or descriptor
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - low in reset
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - descriptor beat
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - result record
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - low in reset
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - high on the status record, which ends a frame
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - record type
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_awready``
     - out
     - 1
     - ``cfg_clk``
     - low in reset
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte enables
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_wready``
     - out
     - 1
     - ``cfg_clk``
     - low in reset
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``cfg_clk``
     - low in reset
   * - ``s_axil_bready``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_arready``
     - out
     - 1
     - ``cfg_clk``
     - low in reset
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - low in reset
   * - ``s_axil_rready``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, and test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, tied low in the RTL and connected when the chains
       are stitched

The AXI4-Lite slave has no protection ports. In functional operation
``scan_en`` and ``test_mode`` are held at 0.

Clocks and resets
-----------------

``cfg_clk`` runs at half the frequency of ``clk`` with aligned rising edges,
so every rising edge of ``cfg_clk`` is also a rising edge of ``clk``. The two
are timed as one synchronous system.

The block has two reset domains. The core domain (``rst_n``) holds the
ingress, the whole pipeline, the egress and the status counters. The
configuration domain (``cfg_rst_n``) holds the AXI4-Lite slave and the
registers CTRL, THRESHOLD and SCRATCH. Each reset may be asserted and released
at any time, independently of the other, while both clocks run. Assertion and
release both pass through a two-stage synchronizer in the domain's own clock,
so a domain enters reset at the second rising edge of its clock after the port
falls and leaves it at the second rising edge after the port rises. With
``test_mode`` at 1 the synchronizers are bypassed and the reset ports act
directly. No port accepts a transfer while the logic behind it is in reset,
with the one exception of code 3 described under the ingress stream.

The synchronizer samples its port only at rising edges of the domain's own
clock (``cfg_clk`` for ``cfg_rst_n``). A pulse that is low at k of these edges
holds the domain in reset for exactly k cycles, with every effect listed
below, for any k from 1 up. A pulse that is low at none of them has no effect,
and this includes a ``cfg_rst_n`` pulse that spans a ``clk`` edge but no
``cfg_clk`` edge. One cycle in reset is enough for the logic, because every
register with a reset is cleared either asynchronously by the synchronized
reset or at the first rising edge in reset, and the registers without a reset
hold only data that a cleared valid bit qualifies. The minimum pulse therefore
rests on no state of the block but on the asynchronous port. A port edge
inside the setup and hold window of a rising edge is resolved by the first
stage to either level, which moves entry or exit by one cycle. Each reset must
be held low for at least four rising edges of its own clock, so that such a
pulse still keeps the domain in reset for at least two cycles.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - ingress
     - ``s_axis_tready`` falls as the domain enters reset. Every frame in flight is discarded
       without a further record.
     - Frames in flight go on with the configuration they captured. No new
       descriptor is accepted, because CTRL.enable returns to 0.
   * - egress
     - ``m_axis_tvalid`` falls as the domain enters reset, also under a record that was being
       presented.
     - No effect.
   * - frame sequence number
     - Restarts at 0.
     - No effect.
   * - CTRL, THRESHOLD, SCRATCH
     - Kept.
     - Reset values.
   * - FRAMES, ERRORS, SINGULAR, LAST_CODE
     - Cleared at the first rising ``clk`` edge in reset and held at 0.
     - Kept, and frames in flight are counted as normal.
   * - STATUS
     - ``core_reset_active`` reads 1 and ``frame_active`` reads 0.
     - Not readable while in reset.
   * - AXI4-Lite
     - No effect. Accesses complete normally.
     - Ready and valid outputs fall as the domain enters reset. An access in progress is
       abandoned without a response.

Ingress stream
--------------

The ingress carries frames. A frame is one descriptor beat (``tuser`` high),
then ``skip`` beats that are dropped, four training symbols and N data
symbols. Each symbol is 320 beats, which hold 80 samples of each of the four
receive channels, interleaved, so beat b of a symbol carries channel
``b mod 4``, sample ``b div 4``. Beats 0 to 63 of every symbol are the
16-sample guard interval and are dropped. ``tlast`` marks the last beat of the
frame, which is beat ``skip + 320 * (4 + N)`` counted from the descriptor as
beat 0. This beat is called the computed last beat below.

Sample beat (``tuser`` low):

=========  ============================================================
bits       field
=========  ============================================================
[11:0]     I, 12-bit two's complement
[15:12]    ignored
[27:16]    Q, 12-bit two's complement
[31:28]    ignored
=========  ============================================================

Descriptor beat (``tuser`` high):

=========  ============================================================
bits       field
=========  ============================================================
[7:0]      N, data symbols, 1 to 255 (0 is illegal)
[15:8]     skip, beats dropped after the descriptor, 0 to 255
[18:16]    modulation of stream 0
[21:19]    modulation of stream 1
[24:22]    modulation of stream 2
[27:25]    modulation of stream 3
[31:28]    ignored
=========  ============================================================

The modulation codes are 0 for BPSK, 1 for QPSK, 2 for 16-QAM, 3 for 64-QAM and
4 for 256-QAM. Codes 5 to 7 are illegal.

Subcarriers
~~~~~~~~~~~

A symbol uses the 52 subcarriers -26 to -1 and 1 to 26, which are FFT bins 38
to 63 and 1 to 26. The pilots are subcarriers -21, -7, 7 and 21 (bins 43, 57,
7 and 21), with the values +1, +1, +1 and -1 on every stream and symbol. The
other 48 are data subcarriers. The data index d runs from 0 to 47 over them in
the order of the bins above (bin 38 first, bin 26 last).

Frame checks and end codes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame ends with one of these codes, which its status record carries:

.. list-table::
   :header-rows: 1
   :widths: 6 15 33 20 26

   * - code
     - name
     - condition
     - offending beat
     - data symbols demodulated
   * - 0
     - ok
     - ``tlast`` on the computed last beat
     - is the last beat
     - all N
   * - 1
     - early_last
     - ``tlast`` on a beat before the computed last beat, or on a legal
       descriptor
     - is dropped
     - those complete before the offending beat
   * - 2
     - missing_last
     - the computed last beat without ``tlast``
     - is the last beat
     - all N
   * - 3
     - user_inside
     - ``tuser`` on any beat after the descriptor
     - becomes the next descriptor
     - those complete before the offending beat
   * - 4
     - bad_descriptor
     - N is 0 or a modulation code is illegal
     - is the descriptor
     - none

On a descriptor beat, code 4 takes precedence over code 1. On any later beat
of the frame, ``tuser`` takes precedence over ``tlast``, so a beat with both
ends the frame with code 3 and becomes the next descriptor, which then ends at
once with code 1 or 4. Skip beats are checked like every other beat.

A data symbol is complete when all 320 of its beats were taken before the
offending beat, or, for codes 0 and 2, up to and including the last beat. For
code 1 the beat with ``tlast`` does not count, so ``tlast`` on the 320th beat
of a symbol discards that symbol. A symbol cut short is discarded. Data
symbols are demodulated only when all four training symbols are complete.

After codes 0, 1, 2 and 4 no frame is open. Beats with ``tuser`` low that
arrive while no frame is open are dropped, but only while a descriptor could
be accepted. Otherwise they wait with ``tready`` low.

Descriptor acceptance and ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When no frame is open, ``s_axis_tready`` is high, and a descriptor is
accepted, only when all of these hold:

* the core domain is out of reset, and the first cycle after its reset has
  passed,
* the configuration domain is out of reset and CTRL.enable is 1,
* the frame context entry that the new frame will use is free (the two entries
  are used alternately, and an entry is freed two ``clk`` cycles after the
  handshake of its frame's status record, so a descriptor that needs it is
  accepted at the third ``clk`` edge after that handshake at the earliest),
* the previous frame with a legal descriptor has its channel inverse complete,
  or ended before its four training symbols were complete,
* the ingest's queue towards the FFT has room, which it lacks only while the
  FFT stalls or still takes the previous frame's flush.

Inside a frame, ``s_axis_tready`` is low only while the pipeline is full. That
happens once per frame while the channel inverse is formed (the reorder buffer
then holds two data symbols), while the previous frame's flush enters the FFT,
whenever the egress holds records back, and at ``LANES`` 3, where the lanes
set the rate. ``s_axis_tready`` does not depend on ``s_axis_tvalid``.
CTRL.enable and the configuration reset act on ``s_axis_tready`` only while no
frame is open.

Every accepted descriptor takes a frame sequence number, bad ones included.
The first descriptor after a core reset gets 0, and the number counts modulo
256.

A beat with ``tuser`` high inside a frame is a weak point of this rule. It is
taken at the port (code 3) even when the rule above does not hold at that
moment, for example while CTRL.enable is 0, while the configuration domain is
in reset or while the context entry it needs is busy. It then waits inside the
ingest with ``s_axis_tready`` low, and is accepted at the first ``clk`` edge
after the one that took it at which the rule holds. It captures
``points_enable`` and THRESHOLD as they were before that edge, and a legal
descriptor without ``tlast`` raises ``s_axis_tready`` after it. A core reset
while it waits discards it. A strict rule would need a combinational path from
``s_axis_tuser`` to ``s_axis_tready``, which the ingress port budgets do not
allow.

Egress records
--------------

Every record is 64 bits, and ``m_axis_tuser`` gives its type. Values in Q4.12
have 4096 as the amplitude of a +1 training value.

Point record (``tuser`` = 0):

=========  ============================================================
bits       field
=========  ============================================================
[15:0]     I of the corrected point, Q4.12
[31:16]    Q of the corrected point, Q4.12
[37:32]    FFT bin of the data subcarrier
[39:38]    stream
[47:40]    data symbol index n, from 0
[48]       singular, the subcarrier's channel matrix was found singular
[63:49]    zero
=========  ============================================================

In a phase record (``tuser`` = 1), bits ``[16*s+15:16*s]`` hold the common
phase of stream s, which is the angle of the stream's pilot sum, as a 16-bit
binary angle (0x8000 is pi). The points of the symbol have been rotated by
minus this angle.

EVM record (``tuser`` = 2):

=========  ============================================================
bits       field
=========  ============================================================
[31:0]     sum of squared errors, unsigned, saturating at 0xFFFFFFFF
[37:32]    FFT bin of the data subcarrier, zero on a stream total
[39:38]    stream
[40]       stream total
[63:41]    zero
=========  ============================================================

Status record (``tuser`` = 3, ``tlast`` = 1):

=========  ============================================================
bits       field
=========  ============================================================
[2:0]      end code
[7:3]      zero
[15:8]     data symbols demodulated
[21:16]    singular subcarriers of the frame, 0 to 52
[23:22]    zero
[31:24]    frame sequence number
[63:32]    zero
=========  ============================================================

The records of one frame leave in this order, and frames never interleave:

1. For each demodulated data symbol n, in order, its 192 point records, for
   data index d = 0 to 47 with the four streams of each d in stream order,
   followed by its phase record. The point records are sent only when
   ``points_enable`` was 1 for the frame.
2. Only for a frame that ended with code 0, the 192 EVM sums for d = 0 to 47
   with the four streams of each d in stream order, followed by the four
   stream totals in stream order. A sum covers the N data symbols of the
   frame at one data subcarrier and stream, and a total covers all data
   subcarriers of the stream.
3. The status record.

A frame that ends with code 0 therefore sends 193 N + 197 records with points
and N + 197 without. The status record leaves only after the frame's last beat
has been taken, and a data symbol's records can leave only once 255 of the
next block's 256 samples (the next symbol's kept samples, or the frame's
flush) have entered the FFT.

A frame that ends before its four training symbols are complete has no channel
inverse, and its status record follows a fixed wait. Let b be the position,
from 0 to 319, of the beat that ends the frame within its training symbol (the
beat with ``tuser`` or ``tlast``). If b is 65 or more, the symbol holds at
least one sample, and its remaining p = 320 - b samples are filled with zeros.
Otherwise p = 0, as it is for a frame that ends in its skip beats or at its
descriptor (codes 1 and 4). Counted in rising ``clk`` edges from the one that
takes the ending beat, edge 298 + p is the earliest that samples
``m_axis_tvalid`` high with the status record, and so the earliest that can
take it. It is offered at exactly that edge, whatever ``m_axis_tready`` does,
when the status record of every earlier frame was taken before the ending
beat, and later only behind records of earlier frames. The wait is made of 3
cycles until the first zero sample enters the FFT, p + 255 cycles for the rest
of the pad and of the 256 zero samples that carry the frame's end, 13 cycles
through the FFT, 2 cycles into the array's queue, 17 cycles in which the array
makes sure that no channel matrix of the frame is still to come, and 8 cycles
through the back end and the egress register, up to the edge that samples
``m_axis_tvalid`` high with the record.

The singular count of the status record is the number of subcarriers whose
channel matrix was found singular. It is reported whenever all four training
symbols were complete, also for an aborted frame and for a frame with no
demodulated data symbol, and is 0 otherwise. The points of a singular
subcarrier are sent as zero with bit 48 set. They add nothing to the sums and
totals, and the subcarrier's EVM sum records are still sent, with value 0.

The egress output is registered. Once ``m_axis_tvalid`` is high, it stays high
with the record unchanged until ``m_axis_tready`` is high, except at a core
reset. ``m_axis_tready`` may be held low for any time. No record is lost, the
pipeline stops behind the egress, and the ingress stalls once the reorder
buffer is full.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. It decodes
``addr[11:2]`` and ignores ``addr[1:0]``. ``wstrb`` is honoured per byte.
Write and read channels are independent, and each handles one access at a
time.

A write's address and data are accepted in either order or together, and each
is held until the write takes effect. ``awready`` and ``wready`` are high
unless their channel already holds a transfer of a write that has not taken
effect. The write takes effect at the rising edge after both are held, and
``bvalid`` rises at that same edge. While an earlier write response is
waiting, the write takes effect, and ``bvalid`` rises again, at the first
``cfg_clk`` edge after that response's handshake, never at the handshake's own
edge. A read returns the value that the register holds just before the edge at
which its address is accepted, and ``rvalid`` rises at that edge.
``arready`` is low while ``rvalid`` is high, and high otherwise.

The word addresses 0x000 to 0x020 (``addr[11:2]`` from 0 to 8) are mapped
and answer OKAY. A write to a read-only
register answers OKAY and changes nothing. Any other address answers SLVERR,
a write to it changes nothing and a read of it returns 0.

.. list-table::
   :header-rows: 1
   :widths: 8 13 6 13 60

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D444502
     - constant; the low byte names the revision
   * - 0x004
     - CTRL
     - RW
     - 0x00000002
     - [0] enable, [1] points_enable, [8] clear_counters (write 1 to clear,
       reads 0)
   * - 0x008
     - THRESHOLD
     - RW
     - 0x00000040
     - [15:0] singular threshold
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - [0] frame_active, [1] core_reset_active, [2] error_seen
   * - 0x010
     - FRAMES
     - RO
     - 0x00000000
     - frames ended with code 0
   * - 0x014
     - ERRORS
     - RO
     - 0x00000000
     - frames ended with a code other than 0
   * - 0x018
     - SINGULAR
     - RO
     - 0x00000000
     - singular subcarriers, summed over the status records of all frames
   * - 0x01C
     - LAST_CODE
     - RO
     - 0x00000000
     - [7:0] end code of the last frame whose status record was sent
   * - 0x020
     - SCRATCH
     - RW
     - 0x00000000
     - [31:0] free for software

Unlisted bits read 0 and ignore writes. Byte 0 of a CTRL write sets enable and
points_enable, and byte 1 carries clear_counters. CTRL, THRESHOLD and SCRATCH
are reset by ``cfg_rst_n``. FRAMES, ERRORS, SINGULAR and LAST_CODE are in the
core domain, are reset by ``rst_n`` and wrap at 2^32. clear_counters clears
FRAMES, ERRORS and SINGULAR and leaves LAST_CODE.

This table gives revision 1.1. Revision 1.0 has the same map, except that ID
reads 0x4D444501 and STATUS[2] reads 0.

``enable`` allows descriptors to be accepted. ``points_enable`` selects
whether point records are sent. THRESHOLD sets the singular test of the
channel inverse, whose rule is given in the specification. A descriptor
captures ``points_enable`` and THRESHOLD for its frame.

``frame_active`` is 1 while either frame context entry is busy. With A the
``clk`` edge that accepts a descriptor, H the edge of the handshake of its
frame's status record, and the other entry free, a read returns
``frame_active`` 1 when its address is accepted at an edge from A + 2 up to
and including H + 3, counted in ``clk`` edges. Both bits are registered in
the core domain, so they follow the core domain's reset one ``clk`` edge late:
from the first ``clk`` edge after the domain enters reset,
``core_reset_active`` reads 1 and ``frame_active`` reads 0, and
``core_reset_active`` returns to 0 at the first ``clk`` edge after the domain
leaves reset.

``error_seen`` is a sticky flag in the core domain. It is set by the
handshake of a status record whose end code is not 0, the event that ERRORS
counts, and changes at the same ``clk`` edge as ERRORS: the first edge after
that handshake. A read whose address is accepted at a later ``cfg_clk`` edge
returns 1. clear_counters clears it at the edge at which it clears the
counters, and the core domain's reset clears it at the first ``clk`` edge
after the domain enters reset. ``cfg_rst_n`` leaves it as it is.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - A write and a read of one register in one cycle
     - The read returns the value before the write when its address is
       accepted at or before the edge at which the write takes effect, and
       the new value when it is accepted later.
   * - AW and W of one write in either order
     - The order is free. The write takes effect one ``cfg_clk`` cycle after
       the later of the two is accepted, unless an earlier write response is
       still waiting (see Registers).
   * - A counter or STATUS read while the value changes
     - The read returns the value before the ``cfg_clk`` edge that accepts
       its address. FRAMES, ERRORS, SINGULAR and LAST_CODE change one
       ``clk`` cycle after the handshake of a status record.
   * - clear_counters while a counter increments
     - The counters clear one ``clk`` cycle after the CTRL write takes
       effect. A status record whose count falls in that cycle or later is
       counted after the clear, and one whose count falls earlier is cleared.
       No frame is lost or counted twice. A read accepted at the edge of the
       write response returns the counts before the clear.
   * - clear_counters and the setting of error_seen on one ``clk`` edge
     - error_seen is 1 after that edge, as ERRORS is: the status record whose
       count falls at the clearing edge is counted after the clear. A record
       counted at an earlier edge is cleared with the counters, and
       error_seen is 0 after the clearing edge.
   * - A descriptor while a frame is in flight
     - It waits with ``s_axis_tready`` low until the acceptance rule holds.
       At most two frames are in flight between descriptor and status record.
   * - Configuration writes during a frame
     - They take effect at the next descriptor. A frame keeps the
       ``points_enable`` and THRESHOLD that its descriptor captured, and
       clearing enable does not stop it. A descriptor accepted at the edge at
       which a CTRL or THRESHOLD write takes effect gets the old value.
   * - ``rst_n`` during an AXI4-Lite access
     - The access completes normally. Counters read 0, and STATUS reads
       ``core_reset_active`` 1, ``frame_active`` 0 and ``error_seen`` 0, from
       the first ``clk`` edge after the core domain enters reset.
   * - ``cfg_rst_n`` during a frame
     - The frame completes with its captured configuration, sends all its
       records and is counted. A descriptor taken at a ``clk`` edge up to and
       including the third ``cfg_clk`` edge after ``cfg_rst_n`` falls (the
       first edge after the domain enters reset) gets the configuration from
       before the reset. A CTRL or THRESHOLD write that takes effect at the
       edge at which the domain enters reset counts as before the reset:
       descriptors taken at the next two ``clk`` edges get the written value,
       and the write gets no response. Later descriptors wait until enable is
       written again.
   * - Egress backpressure
     - Nothing is lost. The pipeline stops, and the ingress stalls with
       ``s_axis_tready`` low.
   * - The first cycle after ``rst_n``
     - The core domain leaves reset at the second rising ``clk`` edge after
       the release. ``s_axis_tready`` is still low in the following cycle
       and can rise at the next edge, so a beat offered from the first cycle
       is taken one cycle later. ``m_axis_tvalid`` stays low until the first
       record.
   * - The first cycle after ``cfg_rst_n``
     - The configuration domain leaves reset at the second rising
       ``cfg_clk`` edge after the release. ``awready``, ``wready`` and
       ``arready`` are high from the first cycle after it. A read offered
       there is accepted at the next edge and returns the reset value, and a
       write offered there completes normally.
