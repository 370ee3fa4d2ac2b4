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
for the ECO revision. Revision 1.1 is the 12.0 ns revision with two register
changes for the analyzer's software, STATUS[2] `error_seen` and a new ID, made
on its routed database.

![routed layout](runs/routed.png)

## Targets and results

The figures are from the release run of release 1.1 (`runs/release-1.1.rst`):
one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
`6ad5c89` with an empty build folder, which rebuilt all three revisions
to GDS and signed off each under the release bars. Its `record` check compared
the main figures with `runs/signoff.csv`, whose rows for the base and 12.0 ns
revisions come from release 1.0's closing run and whose rows for revision 1.1
come from its own sign-off with `--record` from a clean checkout of commit
`0ce18b0`. The routed layouts of the base and 12.0 ns revisions are
byte-identical to those of release 1.0. The frozen
RTL is that of commit `67ee57d`; revision 1.1's RTL is that RTL with the patch
`eco/functional.patch`. Every figure that involves an SRAM rests on its
typical-only view with a 10% derate, so those are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock, base revision | 12.5 ns, setup at ss_100C_1v60 with 5% OCV, hold at every corner | setup +0.955 ns (ss), hold +0.100 ns (ff), sign-off parasitics | `runs/flow-route-6.rst` |
| core clock, ECO revision | 12.0 ns by timing ECO, at most 3% of instances | setup +0.455 ns (ss), hold +0.100 ns (ff); one round, 3 of the 3,281 instances allowed (one delay buffer at each of the 3 endpoints under its measured hold margin) | `runs/eco-round-2.rst` |
| revision 1.1 | STATUS[2] `error_seen` and ID 0x4D444502 on the routed 12.0 ns database, no cell moved | setup +0.455 ns (ss), hold +0.100 ns (ff) at 12.0 ns; 13 cells of the change and 9 hold delay buffers added, none moved, resized or removed; `frozen` holds ports, pins, pin order, outline and placement | `runs/eco-functional-1.rst` |
| resets | synchronized assertion and release, one release edge per domain | each reset a tree from its synchronizer: `rst_n` 13 levels, 1.6 to 4.3 ns insertion at ss, recovery +6.81 ns at 12.5 ns and +6.31 ns at 12.0 ns; `cfg_rst_n` 2 levels | `runs/flow-route-6.rst` |
| throughput | at most 320 cycles per data symbol | 320 | bench, workload run |
| frame overhead | specification figure | 2,138 cycles | bench, workload run |
| EVM floor, noiseless 256-QAM | at most -42 dB | -46.5 dB random, -52.9 dB permutation, -46.3 dB h00 40 dB down | `python3 -m model.floor` |
| size | 38,000 cells planned, 76,000 in the sign-off limits | 77,898 cells synthesized (sign-off's count), 14,202 flops; revision 1.1's reference 77,998, with 14,203 flops | `runs/flow-route-6.rst` |
| outline | 3:2 at 48% starting utilization, `die_area_um2` at most 5,986,000 | die 2,996.49 x 1,997.66 um (5,985,968 um2), 48.1% entering placement, 52.4% placed | `runs/flow-route-6.rst` |
| pin edges, macro orientation, layers | as the specification | held by `scripts/check_floorplan`; signals on met1 to met4 | CI, `make signoff` |
| clock trees | `clk` and `cfg_clk` within 0.15 ns at the ports' allowance | 0.031 to 0.084 ns apart | `runs/flow-route-6.rst` |
| scan | 16 chains, each in one domain | 15 chains of 937 or 938 flops on `clk`, one of 140 on `cfg_clk`, all shift; revision 1.1 adds `error_seen` to chain 12 (939) | `tests/scan` |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.44% (7.97 mV) at 167.3 mW on the workload; 0.46% at 172.9 mW at 12.0 ns; 0.46% at 172.9 mW for revision 1.1 | sign-off `ir`, `power` |
| equivalence | netlist equal to the RTL | placed, routed and ECO netlists proved; revision 1.1's routed netlist proved equal to its patched RTL and reference netlist | CI, `make equivalence-eco`, `make equivalence-feco`, sign-off `equiv`, `rtl` |
| coverage | 90% of lines and branches | 97.8% lines, 96.6% branches (revision 1.1: 97.9% and 96.7%) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 (revision 1.1: the same) | sign-off `mutants` |
| sign-off | SIGNOFF PASS at 12.5 ns, at 12.0 ns and for revision 1.1 | base: SIGNOFF PASS (30 checks); ECO revision: SIGNOFF PASS (31 checks, `frozen` included); revision 1.1: SIGNOFF PASS (32 checks, `frozen` and the fault `without_change` included), in one run with the release bars | `runs/release-1.1.rst` |

The level is flat, so the sign-off command's own timing is its flat timing.

## State

Release 1.1 is commit `6ad5c89`, signed off by the release run above. The
commits after it add the release record and this README's figures, and
change no file that the build reads.
Release 1.0 is commit `932a071`, signed off by its own release run
(`runs/release-1.0.rst`), and its record is commit `6b01ce2`. Both revisions of
release 1.0 stand unchanged in release 1.1.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, which gives
revision 1.1's registers), the review tables (`doc/design_review.rst`), the
bit-accurate reference model (`model/`), the RTL at `LANES` = 4, frozen at
commit `67ee57d`, with its self-checking testbench, the constraints of both
modes, the flow from synthesis to GDS with the outline frozen and each reset
built as a tree, the base revision signed off at 12.5 ns, the 12.0 ns revision,
made by one timing ECO round on the routed base database (`eco/round1.tcl`)
that repairs only the endpoints under margins measured against sign-off, and
revision 1.1, made by a scripted functional ECO on the 12.0 ns database
(`eco/functional.tcl`) with its RTL and testbench change as a patch, all three
signed off in the same run. The Makefile builds the hand-off views of each
revision, with a timing model of each mode at each corner. The worst setup
path of the base revision is traced, with the cause of the 0.32 ns it lost and
what a faster speed grade needs at its port, in `runs/release-1.1.rst`.

Open: no sign-off item (`signoff/pending` is empty). Known weaknesses, none
of which fails a check:

- 1,775 of the `rtl` check's 43,173 compare points rest on random cycles
  (1,772 of 43,176 in revision 1.1).
- Six mutants survive, each with the reason that the specification gives
  under "Open items". Two equalizer reasons rest on reading the RTL and a
  probe, not a proof.
- The core reset's release still spreads over 2.8 ns at the slow corner,
  since the tree is balanced by placement and not by delay.
- The base revision's worst setup path carries a hold delay cell at its input
  port that the routed layout does not need (`runs/release-1.1.rst`); the
  frozen flow keeps it.
- The ECO round's setup repair, for endpoints under the setup margin, has
  not run on this layout, which had none. Revision 1.1's stage stops on a
  setup miss instead of repairing it; it had none.
- Revision 1.1's stage mended hold at nine endpoints under the flow's margin,
  seven of which sign-off reads at +0.138 ns or more before the change.
- The testbench checks each side of `error_seen`'s set and reset edges
  exactly, but on separate events, and its hold over a `cfg_rst_n` only after
  that reset ends.
- The END wait of frames that end at their descriptor (codes 1 and 4) is
  checked only as a bound, since no run gives them an idle pipeline.
- The views were not used at a top level, and the delay arcs of the timing
  models carry no derate, so the top level adds its own.
- Every SRAM figure is an estimate from a typical-only view.

## Release 1.1

Release 1.1 adds revision 1.1 to the two revisions of release 1.0. It contains:

- the base revision at 12.5 ns (`make gds`) and the 12.0 ns revision
  (`make eco`, `make eco-gds`), as in release 1.0;
- revision 1.1, from `make feco` and `make feco-gds` (GDS, routed DEF and
  netlist under `build/flow/feco`), with the change recorded cell by cell in
  `runs/eco-functional-1.rst`;
- the hand-off views of each revision (`make views`, `make views-eco`,
  `make views-feco`): the abstract LEF, the netlists, and at each sign-off
  corner the parasitics and, for the functional and the shift mode, the
  constraints and a timing model, each read back in a session of its own;
- the integration notes (`doc/integration.rst`), which say what revision 1.1
  changes at the registers and in scan chain 12;
- the records of the closing and release runs.

The known weaknesses are those under "Open" above.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the unknown-output check, the flow through
placement with its own checks, the equivalence of the placed netlist with the
RTL, the sign-off command's early check of the placed design, and the scan
shift of every chain on the placed netlist.

The test command also runs the lock, design and testbench checks of revision
1.1 on its patched copy.

`make signoff` rebuilds the design to GDS, applies the timing ECO round and
then revision 1.1, runs the whole sign-off command on each of the three
revisions in turn and the project's own checks, reports the reset trees and
builds the views of each; it takes about 155 minutes and runs outside CI.
Each sign-off holds 10 to 13 GB, so two side by side ran out of memory on a
47 GB machine.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. Other targets:
`make place` (synthesis to placed DEF), `make gds`, `make eco`, `make eco-gds`,
`make feco` and `make feco-gds` (revision 1.1, `make feco-src` applying its
patch to a copy and `make feco-synth` synthesizing that as the reference),
`make feco-changes` (the nets that revision 1.1 added or rewired, by layer),
`make reset-report`, `make slack-agreement` (the flow's endpoint slacks beside
those of a sign-off run, `AGREEMENT_SIGNOFF` naming its folder),
`make path-trace` (one port path on a routed layout, cell by cell),
`make views`, `make views-eco` and `make views-feco` (hand-off views),
`make picture`, `make routed-picture`,
`python3 -m model.cases` (regenerates `tests/cases`), `python3 -m model.floor`
(the EVM floor).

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
| `tb/` | top-level testbench and simulation models of the macros and the clock gate |
| `model/` | reference model, test-frame transmitter, vector generator, EVM floor study |
| `tests/` | vector cases, unit benches, model tests, scan and unknown-output checks, flow checks |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout stages in OpenROAD commands, their settings, and the hand-off views |
| `eco/` | the timing ECO round of the 12.0 ns revision, the stage and patch of revision 1.1, and their settings |
| `tools/` | what names the tools: make include, synthesis script, equivalence job |
| `scripts/` | floorplan check, picture, helpers of the flow |
| `signoff/` | sign-off configurations of the three revisions, the locked limits and the open items |
| `runs/` | run records and pictures |
| `doc/` | specification, interface, review table, integration notes |
