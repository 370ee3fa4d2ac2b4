# Bergamot-MDE

Bergamot-MDE is the 4x4 MIMO-OFDM demodulation and EVM engine of a
four-channel wireless signal analyzer ASIC. It takes replayed 20 MHz MIMO
frames on a 32-bit AXI4-Stream, runs them through one shared 64-point FFT,
estimates the channel from four training symbols, inverts it per subcarrier by
Gauss-Jordan with partial pivoting, equalizes and phase-corrects every data
symbol, slices it up to 256-QAM and sums the squared error per stream and
subcarrier. Points, phases and EVM sums leave on a 64-bit AXI4-Stream, and
configuration is on AXI4-Lite at half the core clock. The block is flat, in
sky130hd, with eight SRAM macros, at 12.5 ns for the base revision and 12.0 ns
for the ECO revision.

Release 2.0 is a power-recovery spin of the whole layout: revision 1.1's
function (STATUS[2] `error_seen`, ID 0x4D444502) in the RTL, the same
interfaces, outline, pins and macro places, 72 clock gates (16 of them on the
SRAM ports' clocks), and 810 spare cells for later metal-only changes.

![routed layout, spare clusters boxed](runs/routed.png)

## Targets and results

The figures are from the two runs of release 2.0 (`runs/release-2.0.rst`),
each from a clean checkout with an empty build folder: the recorded run,
`make signoff SIGNOFF_FLAGS=--record` on commit `e430fba`, which wrote
`runs/signoff.csv`, and the release run, `make signoff` on commit `289d6bb`,
whose `record` check found its figures equal. Both built the same routed
layout, byte for byte. Release 1.1's figures
come from its own release run (`runs/release-1.1.rst`); its power in the
window from `runs/power-1.rst`. Every figure that involves an SRAM rests on its typical-only view
with a 10% derate, so those are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock, base revision | 12.5 ns, setup at ss_100C_1v60 with 5% OCV, hold at every corner | setup +1.273 ns (ss), hold +0.093 ns (ff); shift mode setup +0.974 ns | `runs/release-2.0.rst` |
| core clock, ECO revision | 12.0 ns by timing ECO, at most 3% of instances | setup +0.773 ns (ss), hold +0.093 ns (ff); the round found no endpoint under its margins and touched none of the 3,215 instances allowed | `runs/release-2.0.rst` |
| power, base revision | at most 85% of release 1.1's 170.930 mW in the workload's window: 145.29 mW | 137.956 mW (80.7%, -19.3%) | `runs/power-1.rst`, sign-off `power`, `goals` |
| power, ECO revision | at most 85% of release 1.1's 176.714 mW in the window at 12.0 ns: 150.20 mW | 142.367 mW (80.6%) | `runs/power-1.rst`, sign-off `power`, `goals` |
| resets | synchronized assertion and release, one release edge per domain | each reset a tree from its synchronizer: `rst_n` 14 levels, 1.6 to 4.8 ns insertion at ss, recovery +6.12 ns at 12.5 ns and +5.62 ns at 12.0 ns; `cfg_rst_n` 2 levels | `make reset-report` |
| throughput | at most 320 cycles per data symbol | 320 | bench, workload run |
| frame overhead | 2,138 cycles, unchanged | 2,138 cycles | bench, workload run |
| EVM floor, noiseless 256-QAM | at most -42 dB | -46.5 dB random, -52.9 dB permutation, -46.3 dB h00 40 dB down | `python3 -m model.floor` |
| size | 76,000 cells in the sign-off limits | 75,284 cells synthesized (sign-off's count), 14,203 flops, 72 clock gates; 107,182 placed cells with 810 spares | sign-off `size`, `placement` |
| outline, pins, macros | release 1.1's, unchanged; `die_area_um2` at most 5,986,000 | die 2,996.49 x 1,997.66 um (5,985,968 um2), pins and macro places held exactly by `scripts/check_floorplan`; 47.8% entering placement, 52.4% routed (taps in) | `make check-routed` |
| clock trees | `clk` and `cfg_clk` within 0.15 ns at the ports' allowance | 0.011 to 0.087 ns apart | `make check-skew` |
| scan | 16 chains, each in one domain, flushed | 15 chains of 937 or 938 flops on `clk`, one of 140 on `cfg_clk`, all shift on both revisions; every gate open in shift | `tests/scan` |
| spare cells | about 1% of instances, on a grid, tied, out of repair | 810 in 54 clusters of 15 (1.06% of the cells entering placement), map in `doc/spares.rst` | `make spare-check`, `make spare-map` |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.39% (6.95 mV) base; 0.40% (7.22 mV) at 12.0 ns | sign-off `ir` |
| equivalence | netlist equal to the RTL; the spin's RTL against revision 1.1's | placed and routed netlists proved; the register gates proved against the RTL with the SRAM gates in (`make equivalence-spin`); the SRAM gates rest on the bench (see "Open") | CI, sign-off `equiv`, `rtl` |
| coverage | 90% of lines and branches | 97.8% lines, 96.0% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` |
| sign-off | SIGNOFF PASS at 12.5 ns and at 12.0 ns | release run: base SIGNOFF PASS (30 checks, `record` included); ECO revision SIGNOFF OPEN, 30 checks passed and `frozen` open (tool: it refuses to compare a layout with itself; `make check-eco-unchanged` stands in and passes) | `runs/release-2.0.rst` |

The level is flat, so the sign-off command's own timing is its flat timing.

## State

Release 2.0 is commit `289d6bb`. The base revision is signed off (SIGNOFF
PASS). The 12.0 ns revision is not signed off on one item, sign-off's
`frozen` check, which stopped with "frozen.start is the final layout itself":
its ECO round touched no cell, so its DEF is the base DEF byte for byte, and
the check refuses to compare a layout with itself. The item stands in
`signoff/pending` with a `tool:` reason, and `make check-eco-unchanged`
stands in for it (the round's count of touched cells is 0 and both DEFs are
identical); all its other checks pass. So the release run was made without
the release bars, which fail on any pending row. The commits after
`289d6bb` add the release record, this README and edits to the documents
and records, and change no file that the build reads.

Release 1.1 is commit `6ad5c89` and release 1.0 commit `932a071`; both stand
as their release runs signed them off (see "Earlier releases").

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
tables (`doc/design_review.rst`, with the release 2.0 plan's cases P1 to P5),
the bit-accurate reference model (`model/`), the RTL at `LANES` = 4 with the
locked testbench and vectors, the constraints of both modes, the flow from
synthesis to GDS on release 1.1's frozen floorplan (die, macro places and
pins from `flow/frozen_floorplan.txt`), the clock gates and the gated SRAM
port clocks (`doc/plan.rst`, "Clock gating"), the spare cells
(`doc/spares.rst`), the 12.0 ns revision by a timing ECO round on the routed
base database (`eco/round1.tcl`), the power window and its measurement
(`runs/power-1.rst`), the equivalence of the spin's RTL with the earlier one
(`make equivalence-spin`), and the hand-off views of both revisions.

Open: the 12.0 ns revision's `frozen` item (`signoff/pending`, above), with
the stand-in check passing. Known weaknesses, none of which fails a check:

- The equivalence job of the spin's RTL against revision 1.1's own RTL fails
  at the 16 SRAM clock pins, which it compares at the macros' pins; the gated
  macro clocks rest on the locked bench, gate-level simulation and the
  mutants. Against the RTL with the SRAM gates in, the register gates are
  proved only from a reset of both domains: a register moved behind a gate
  out of a block with an asynchronous reset now loads while that reset is
  held.
- The power estimates of the changes in `runs/power-1.rst` were worked out
  after the changes, from the figures measured before them.
- The changes were judged on routed layouts, not at placement with the flow's
  own power estimate.
- The ECO round at 12.0 ns found no endpoint under its margins and touched no
  cell, so the 12.0 ns revision is the base layout timed at 12.0 ns; the
  round's repair has still not run on a layout that needed it.
- Six mutants survive, each with the reason that the specification gives
  under "Open items"; two equalizer reasons rest on reading the RTL before
  the gates moved that logic, and a probe, not a proof.
- Coverage has points in new logic that no run can reach (an else arm behind
  the gate that only its own conditions open); they are listed in
  `doc/plan.rst`.
- The rotator's held bundle gate has an enable about 17 cells deep, and three
  gates take their enables from input ports; all meet timing at sign-off.
- The phase tracker's `sums_tag` (14 bits) sits behind the pilot-sum gate,
  under the 16-bit rule for a gate of its own, since its enable implies that
  gate's.
- The simulator warns `MULTIDRIVEN` on the per-entry processes of the
  rotator's output entries and the EVM's stream totals, one gate each; the
  benches pass and synthesis's strictest lint accepts them.
- The core reset's release still spreads over 3.2 ns at the slow corner
  (insertion 1.6 to 4.8 ns), since the tree is balanced by placement and not
  by delay.
- The END wait of frames that end at their descriptor (codes 1 and 4) is
  checked only as a bound, since no run gives them an idle pipeline.
- The views were not used at a top level, and the delay arcs of the timing
  models carry no derate, so the top level adds its own.
- Every SRAM figure is an estimate from a typical-only view.

## Release 2.0

Release 2.0 is the power-recovery spin of both revisions: 137.956 mW in the
workload's window at 12.5 ns and 142.367 mW at 12.0 ns, against release
1.1's 170.930 and 176.714 mW (-19.3% and -19.4%), with the function of
revision 1.1, the same interfaces, outline, pins and macro places, 72 clock
gates and 810 spare cells.

It contains:

- the base revision at 12.5 ns (`make gds`) and the 12.0 ns revision
  (`make eco`, `make eco-gds`);
- the hand-off views of each revision (`make views`, `make views-eco`): the
  abstract LEF, the netlists, and at each sign-off corner the parasitics and,
  for the functional and the shift mode, the constraints and a timing model,
  each read back in a session of its own;
- the integration notes (`doc/integration.rst`: clock gates, spare cells and
  how to use one, scan chains, earlier releases) and the spare map
  (`doc/spares.rst`);
- the records `runs/power-1.rst` and `runs/release-2.0.rst`.

## Earlier releases

Release 1.1 is commit `6ad5c89` (record `runs/release-1.1.rst`, added by
`e1c801b`) and release 1.0 is commit `932a071` (record `runs/release-1.0.rst`,
added by `6b01ce2`). Their sign-off stands from their own release runs and is
not run again: a sign-off from their commits today would compare the locked
testbench of release 2.0. To build one, check out its commit in a clean clone
with an empty build folder and run, at `THREADS=8`:

    make gds eco-gds              # release 1.0 and 1.1
    make feco-gds                 # release 1.1 only: revision 1.1
    make views views-eco          # release 1.0 and 1.1
    make views-feco               # release 1.1 only

Built so from clean checkouts, every routed DEF was byte-identical to that of
its release run (base `b4bcccd9e1014c9f`, 12.0 ns `57eaf1f001db921e`,
revision 1.1 `63bb4024ab627fb0`, the first 16 hex digits of SHA-256), and all
views read back (`doc/design_review.rst`, P4).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the power window's check, the
unknown-output check, the flow through placement with its own checks and the
spare cells' check, the equivalence of the placed netlist with the RTL, the
sign-off command's early check of the placed design, and the scan shift of
every chain on the placed netlist.

`make signoff` rebuilds the design to GDS, applies the timing ECO round, runs
the whole sign-off command on each revision in turn and the project's own
checks (floorplan, scan shift of both revisions, unknown outputs, clock-tree
skew), reports the reset trees and builds the views of each; it took
103 minutes in the release run (116 with `--record`) and runs outside CI. Each sign-off holds 10 to 13 GB, so
the revisions run one after another. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars,
under which any row of `signoff/pending` fails: a release with an open row is
then run without them, ends SIGNOFF OPEN, and this README names the item
with its figure. Other targets: `make place` (synthesis to placed DEF),
`make gds`, `make eco`, `make eco-gds`, `make power-window` (the window from
the workload run, held to both configurations), `make power-breakdown`
(`POWER_RUN` naming a sign-off folder), `make register-activity` (each
register's hold share in the window), `make equivalence-spin` (the RTL
against an earlier commit's, `SPIN_REFERENCE`), `make spare-check`,
`make spare-map`, `make reset-report`, `make slack-agreement`,
`make path-trace`, `make views`, `make views-eco`, `make picture`,
`make routed-picture`, `python3 -m model.cases` (regenerates `tests/cases`
as the generator makes them), `python3 -m model.floor` (the EVM floor).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence checking run through the tools that `tools/README.rst` names,
with their versions and the step each one runs. The rest is Verilator,
OpenROAD, KLayout, Python 3 and the sky130A PDK under `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the locked top-level testbench and the simulation models of the macros and the clock gate |
| `model/` | reference model, test-frame transmitter, vector generator, EVM floor study |
| `tests/` | the locked vector cases, unit benches, model tests, power window probe, scan and unknown-output checks, flow checks |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout stages in OpenROAD commands, their settings, the frozen floorplan, spare cells, and the hand-off views |
| `eco/` | the timing ECO round of the 12.0 ns revision and its settings |
| `tools/` | what names the tools: make include, synthesis script, equivalence jobs |
| `scripts/` | floorplan check, power window and breakdown, spare map, pictures, helpers of the flow |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the open items |
| `runs/` | run records and pictures |
| `doc/` | specification, interface, review tables, integration notes, spare map |
