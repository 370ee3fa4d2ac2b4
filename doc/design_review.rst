Design review
=============

The architecture plan was reviewed before design work by reviewers with no
part in it, who had only the statement of work and the plan. Each fault below
was shown with a failing case. The table gives the fix now in the
specification and the test or run that covers it. Bench runs are named by
their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The FFT advances only on samples and a symbol's outputs need 252 more.
       After ``tlast`` none come, so the last data symbol, the EVM records and
       the egress ``tlast`` of a frame replayed alone never leave.
     - high
     - Every frame ends with an END block of 256 zero samples, whose outputs
       are dropped and whose tag carries the frame's end and code. Its time
       counts in ``frame_overhead_cycles``.
     - bench run ``test=stream +cases=single``: one frame with nothing after
       it, every record and the status record out
   * - R2
     - Frames overlap behind the FFT. With N = 1 the next frame's training
       overwrites the banks before the inverse reads them, and a 256-QAM frame
       followed at once by a BPSK frame has its last symbol sliced as BPSK.
     - high
     - A descriptor is accepted only after the previous frame's inverse is
       complete and its context entry is retired. The descriptor's settings
       travel in a two-entry frame context. Chest forms H only when the
       previous frame's data symbols are all equalized.
     - bench run ``test=stream +cases=back_to_back``: N = 1 and N = 2 back to
       back with alternating modulations
   * - R3
     - Gauss-Jordan without pivoting divides by zero on a permutation channel,
       and reaches -37.6 dB with h00 40 dB down. A singular channel has no
       defined output.
     - high
     - Partial pivoting on the largest ``|I| + |Q|``. A pivot under the
       threshold marks the subcarrier singular: W is zero, its points are
       flagged and left out of the EVM sums, and the status record and a
       counter give the count.
     - EVM floor study of the model per channel class, bench run
       ``test=stream +cases=channels`` (permutation, zero column, h00 40 dB
       down, random)
   * - R4
     - A descriptor says N = 10 and ``tlast`` comes after symbol 7. Counting
       eats the next frame; honouring ``tlast`` leaves the array waiting.
     - high
     - The ingest checks ``tuser`` on the first beat only, ``tlast`` exactly
       on the computed last beat, and the codes. On a mismatch the frame ends
       with an END block carrying the code, complete data symbols are still
       demodulated, beats are dropped up to the next descriptor, and a
       counter counts the error.
     - bench run ``test=stream +cases=malformed``: early and missing
       ``tlast``, ``tuser`` inside a frame, N = 0 and an illegal modulation,
       each followed by a good frame
   * - R5
     - Before a symbol's first rotation come 16 pilot MACs, the combination,
       four vectorings and four coefficient pairs: 334 cycles, over 320.
     - medium
     - The lanes do only the 832 MACs per symbol (208 cycles at four lanes),
       pilots first. A separate rotator applies the coefficients to each
       point, and holds the first point of a symbol until its coefficients
       are ready, about 65 cycles after the symbol's last bin. The schedule
       is budgeted in the specification.
     - workload run: ``bench_symbol_cycles`` at most 320 (locked goal)
   * - R6
     - With the banks on port 0 only, every Gauss-Jordan update is a read and
       a write of one bank, and at five or six lanes only four W words per
       cycle can be read.
     - medium
     - Banks read on port 1 and write on port 0, so banks need pin access on
       both long edges.
     - inverse cycles at ``LANES`` 3 to 6 (array unit bench) and the lanes sweep
       of the top level (``tests/lanes``)
   * - R7
     - A ``cfg_rst_n`` just before the descriptor's capture edge gives a mix
       of old and reset configuration bits, and frames taken during a
       configuration reset run on defaults.
     - medium
     - Registers read by the other domain take a synchronous reset from their
       own domain's synchronizer. No descriptor is accepted while the
       configuration domain is in reset or not enabled.
     - bench runs ``test=core_reset`` and ``test=cfg_reset``: each reset
       alone in mid-traffic, with an access in the first cycle after it ends
   * - R8
     - Turned 90 degrees, a macro's met4 supply rails run parallel to the met5
       straps, so its ``vccd1`` is left open.
     - high
     - Macros are placed at R0, MX, MY or R180 only.
     - floorplan check in CI (orientation), sign-off ``macros`` and ``grid``
   * - R9
     - In a turned 2x2 bank block only 43.8 um of core height is free, less
       than the 46.9 um that 69 egress pins need, and every net between the
       west columns and the lanes passes 64 met3 tracks.
     - high
     - Two macro rows with channels on both pin edges and the main logic in
       the channel between them, a full-height egress corridor on the east
       edge, and utilization counted as cells and macros over the core.
     - floorplan check in CI (pin sides, utilization), global-route overflow
   * - R10
     - At 12.0 ns eight 1.2 ns levels leave 0.26 ns for wire, and a base flow
       that repairs only to 12.5 ns leaves about 2,500 endpoints short of
       12.0 ns, against the 3% ECO cap.
     - high
     - About six logic levels per stage in the RTL. Synthesis and every
       repair step carry a flow-only margin that targets 12.0 ns; sign-off
       stays at 12.5 ns.
     - placed slack at 12.0 ns in every run record
   * - R11
     - The unit table adds to 39,800 cells, not 38,000, and "nearest the
       size" then picks three lanes, which misses 320 cycles.
     - medium
     - ``LANES`` is chosen within 4 to 6, and the planned size is corrected
       if four lanes are already above it.
     - first synthesis cell count by unit in the specification

Second reading of the plan
--------------------------

A second reading of the plan against the requirements raised five more
cases, found on paper with nothing run. Each now has a directed test or a
timing check on the design as built. Three held already, and two needed a
change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - id
     - case
     - result
     - fix or rule
     - covered by
   * - R12
     - A framing error in training symbol 3, after 64 guard beats and 36
       samples, leaves a partial symbol in the FFT. With ``tuser`` the tag
       could stay inside and hang the engine. With ``tlast`` the next frame
       could enter 36 samples off the butterfly phase and give wrong bins.
     - held
     - The partial symbol is completed with zeros as a DROP block before the
       END block's flush, so the FFT is always on a 256-sample boundary.
     - cases ``training_user`` and ``training_last`` in the bench run with
       ``+seed=1`` (``training_user`` also in ``+seed=11``): one error record,
       then two correct frames
   * - R13
     - The SRAM reads have the low half of the ``clk`` period. A
       divide-by-three of 250 MHz for the 12.0 ns revision is low for 4 ns,
       not 6 ns, and an SDC that places the falling edge at mid-period times
       2 ns that the silicon lacks.
     - fixed
     - The ``clk`` duty cycle is limited to 45% to 55% at the port, and the
       SDC adds 5% of the period to the uncertainty of every path between the
       two edges, so the falling edge sits at its worst permitted position.
     - sign-off ``slack`` on the macro read paths at both periods
   * - R14
     - With asynchronous assertion, a reset that falls just before an edge
       reaches the other, running domain through untimed paths, so some
       registers there take the reset and others go metastable.
     - fixed
     - Both synchronizers lose their asynchronous clear, so assertion is
       synchronized like release. The test-mode bypass is the kit's
       multiplexer cell, so that synthesis cannot merge it into the logic
       behind it.
     - sign-off ``crossings``; the reset bench runs (``+seed=5``, ``6`` and
       ``12``), which move each port between edges and fail on the
       asynchronous entry, and give each reset pulses of 4, 3 and 1 edges
       and one between edges, with entry and exit checked at their edges
   * - R15
     - A long egress stall holds frame A's last points in the EVM unit while
       frame B's inverse completes, so frame C could be accepted into A's
       context entry and A's points sliced with C's modulation.
     - held
     - A descriptor also waits for its context entry, which is freed two
       ``clk`` cycles after its frame's status record.
     - case ``contexts`` with a 6,000-cycle stall after 184 and after 300
       records (``+seed=3`` and ``+seed=9``), and a bench assertion on the
       entry rule in every run
   * - R16
     - A capture stopped inside frame A and restarted with frame B puts B's
       descriptor where A expects a sample, and whether that beat is dropped
       or starts B was open.
     - held
     - The interface specification settles it: the beat ends A with code 3
       and is itself B's descriptor, and the model does the same.
     - case ``restart``, cut 136 beats into a data symbol (``+seed=1`` and
       ``+seed=11``)

Review of the release 2.0 plan
------------------------------

Release 2.0 lays the block out again to recover power. It keeps revision
1.1's function, interfaces, outline and pins, gates the clocks of registers
and SRAM ports that hold for most of the workload, adds spare cells, and must
use 15% less power on the workload's frames than release 1.1. Its plan was
reviewed against the released design, its run records and the locked sign-off
files before the work started. Five cases failed, and the plan was changed for
each.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 32 25

   * - id
     - case
     - status
     - answer
     - run or check
   * - P1
     - The floorplan derived the die from the cell area and stopped when it
       left the frozen outline by more than 0.001 um. One more flip-flop
       (revision 1.1 has 14,203) moves the height by a 0.01 um step, and the
       locked ``die_area_um2`` goal has 32 um2 to spare. Clock gates remove
       enable multiplexers, so the check's band of 48% +/- 0.5 entering
       placement fails as well.
     - fixed
     - The floorplan takes release 1.1's die (2,996.49 x 1,997.66 um), macro
       places and pins from ``flow/frozen_floorplan.txt``, which
       ``scripts/frozen_floorplan.py`` generated from release 1.1's routed
       layout, and stops on a macro off its place. ``scripts/check_floorplan``
       holds the die, the macros and the pins exactly and reports utilization
       entering placement (48.1% at ``d5a3d3f``), which may fall as the gates
       remove multiplexers. Its only utilization bound is 70% placed, for
       routability.
     - ``make test-flow``: the floorplan stage fails on a moved macro and the
       check on a moved pin (13 of 13 cases pass at ``70fe77e``). The CI targets through placement passed on
       ``d5a3d3f`` in a working tree. ``.ci/run`` from a clean clone of ``d5a3d3f`` with an
       empty home folder passed in 938 s.
   * - P2
     - A target that three attempts have missed stays pending, but a release
       run with ``--release`` fails on any pending row, so no release could
       be made.
     - fixed
     - With a row pending, the release run is made without ``--release`` and
       ends SIGNOFF OPEN, and the README names the item as not signed off,
       with its figure. The README's release rule states this.
     - the release record
   * - P3
     - Of the macros' 63.6 mW, 32 mW is the fixed 4 mW per macro, and nearly
       all the rest is clock-pin energy, which the SRAMs charge on every edge
       whatever ``csb`` is and which only clock gating moves. The power figure
       averaged the whole run, including an idle tail of about 2,000 cycles
       after the frames, which gating also shrinks.
     - fixed
     - Power is taken in a window over the workload's frames, release 1.1 is
       measured again in that window, and the goals are 85% of those figures.
       The breakdown gives the fixed macro power and the macro clock pins
       apart from the rest.
     - ``make power-window`` (CI), ``make power-breakdown``,
       ``runs/power-1.rst``
   * - P4
     - A sign-off at the commit of release 1.0 or 1.1 would compare that
       commit's testbench with today's locked one and fail, so the earlier
       releases could not be shown to build by their sign-off.
     - fixed
     - The earlier releases are built by their own targets from clean
       checkouts of their commits, and their routed DEFs must match those of
       their release runs, whose sign-off stands.
     - Clean checkouts of ``932a071`` and ``6ad5c89``, built with an empty
       build folder by ``make gds eco-gds`` (and ``feco-gds`` for 1.1) at eight
       threads: every routed DEF is byte-identical to its release run's (base
       ``b4bcccd9e1014c9f``, 12.0 ns ``57eaf1f001db921e``, revision 1.1
       ``63bb4024ab627fb0``, the first 16 hex digits of SHA-256). ``make views
       views-eco views-feco`` built and read back release 1.1's views; release
       1.0's views were built from its checkout by ``make views views-eco``.
   * - P5
     - The design already has the twelve bench runs that the sign-off command
       allows, and the bench is locked, so no run can be added for the gated
       logic.
     - fixed
     - The plusargs of the existing runs may be widened, and none is
       narrowed. Coverage and mutants are judged after every RTL change, and
       an uncovered point or a surviving mutant in new logic is listed in the
       specification with its reason.
     - ``signoff run --only lock,design,bench,coverage,mutants`` after the
       SRAM gates (``03ac467``), after the back-end merge (``a1ece94``) and
       after the array merge (``c681738``): every bench run passed, the same
       six mutants survived, none in new logic, and the uncovered points in
       new logic are those listed under "Clock gating" in the specification

Review of a metal-only change on release 2.0
--------------------------------------------

A metal-only change was planned on release 2.0's routed layout: CTRL[2]
``halt_on_error``, which stops descriptor acceptance once a frame has ended in
error, with STATUS[3] ``halted`` and ID 0x4D444503, made with spare cells
alone. The plan was reviewed once against the released design, its spare map,
the frozen check's rules and release 1.1's change record. Q2 shows that the
change cannot be made in metal on release 2.0, so it waits for a layout with
spares by the register block. The other cases stand for that later change.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 32 25

   * - id
     - case
     - status
     - answer
     - run or check
   * - Q1
     - The halt was taken from ``error_seen``, which the egress sets about
       300 cycles after the ingest ends the frame in error. By then the next
       descriptor has been accepted, so one more frame of at least 1,600
       beats is always replayed.
     - waiting for the change
     - The ingest sets the halt at the beat that ends a frame with a
       non-zero code. A code 3 beat, which becomes the next descriptor, then
       waits inside the ingest until the halt is released. The specification
       gives the edges.
     - bench cases of the change: each end code with the halt set, and the
       next descriptor refused
   * - Q2
     - No spare cluster lies within 600 um of the register block. Every
       read-back, write-data and ID branch starts at a size-1 driver, and
       630 um of met2 (about 86 fF) breaks the 0.5 ns transition limit. A
       clock stub for a new CTRL flop also breaks the 150 ps clock-pin slew.
     - layout part fixed in release 3.0; the change waits
     - Release 3.0 places clusters by the register block, in the channels and
       by every unit, with a measured distance target, and gives the ID's low
       byte its own tie cells.
     - ``make spare-check`` (reach script), the change's electrical check
   * - Q3
     - Clock and signal nets that the change joins have met4 and via3
       wiring. Rerouted on met3 and below, they fail the ``[frozen]``
       layers ``met4`` and ``via3``.
     - waiting for the change
     - Hold each joined net's wiring as special wire, route only its new
       branch and splice it in, or list those nets under ``except`` with the
       reason and hold fewer layers.
     - the change's ``frozen`` check
   * - Q4
     - The nearest clock leaf may be a gated one. A halt flop on the FFT's
       gated leaf never loads while the ingest is halted, so the halt is
       never released.
     - layout part fixed in release 3.0; the change waits
     - Release 3.0 clocks its spare flip-flops from ungated leaves of their
       domain from the start, so a change touches no clock net.
     - the change's bench case (halt, then release by clear_counters and by a
       write of 0), the clock tree of the spare flops in the spare map
   * - Q5
     - A spare flop that keeps its spare name is left out of the scan flops,
       so the chain walk reports a chain that crosses domains. Renamed after
       the synthesized register, it shows as a removed and an added cell in
       ``placement`` and ``clock_tree``.
     - waiting for the change
     - Rename each used flop after its register, and list both names under
       ``except`` with the reason.
     - the change's scan shift and ``frozen`` check

Review of the release 3.0 plan
------------------------------

Release 3.0 adds a 10.0 ns grade on the same layout as the 12.5 and 12.0 ns
revisions, spares placed by the logic, and a revision ID that a metal change
can alter. Its plan was reviewed once against the released design, the locked
testbench and limits, and the records. Four cases failed, and the plan was
changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 32 25

   * - id
     - case
     - status
     - answer
     - run or check
   * - S1
     - The plan let latency grow inside the engine. The END wait is fixed at
       298 + p cycles, so one register in the FFT, the ingest's feed, the
       reorder entry or the back end makes it 299 and the END-wait runs
       fail. The phase chain has 44 cycles of slack per symbol, so a
       two-cycle CORDIC micro-rotation (+48) makes 324 cycles per symbol.
     - fixed
     - Both budgets are stated and every added cycle is listed against them.
       No change adds a cycle: the ingest's beat register is paid back in
       its queue, and the array and datapath changes select or split within
       their stages. ``equivalence-spin`` is expected to differ where
       registers are retimed.
     - the bench's END-wait runs and ``bench_symbol_cycles`` (320), the
       cycle budget in ``runs/speed-1.rst``
   * - S2
     - At 10.0 ns the ingress path has about 3.2 ns after setup and skew,
       against 4.46 ns in release 2.0. The latency-free fixes reach only
       -0.03 to -0.13 ns, a plain pin register adds a cycle, and a skidded
       ``s_axis_tready`` lets a descriptor in while both contexts are busy.
     - fixed
     - One structure was chosen before any RTL, with its budget: the beat
       registered at the pins, the frame state a cycle behind it,
       ``s_axis_tready`` formed from registers, and the cycle paid back in
       the queue.
     - structure and budget in ``runs/speed-1.rst``, routed slack on
       ``s_axis_*`` at 10.0 ns
   * - S3
     - Synthesis keeps modules by name only and may fold the constant
       outputs of tie cells. The ID's tie cells would vanish, and no check
       would notice, since the value read is the same.
     - fixed
     - The eight tie cells and their nets are ``dont_touch`` in synthesis and
       layout, and the place stage stops unless each drives one pin of the
       read multiplexer. Without the mark, the synthesis run of this release
       kept the cells as well, so the mark is a guard.
     - the fault ``revision_tie`` (``gatesim`` fails on the changed DEF), the
       tie cells in ``doc/spares.rst``
   * - S4
     - Three whole sign-offs one after another take about 2.6 hours. The
       recorded run and the release run together leave no room in one
       working day to run again after a failure.
     - fixed
     - The recorded run is committed first, and the release run follows on
       its own day, started early.
     - the release record
