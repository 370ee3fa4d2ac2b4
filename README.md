# Bergamot-MDE

Bergamot-MDE is the 4x4 MIMO-OFDM demodulation and EVM engine of a
four-channel wireless signal analyzer ASIC. It takes replayed 20 MHz MIMO
frames on a 32-bit AXI4-Stream, runs them through one shared 64-point FFT,
estimates the channel from four training symbols, inverts it per subcarrier by
Gauss-Jordan with partial pivoting, equalizes and phase-corrects every data
symbol, slices it up to 256-QAM and sums the squared error per stream and
subcarrier. Points, phases and EVM sums leave on a 64-bit AXI4-Stream, and
configuration is on AXI4-Lite at half the core clock. The block is flat, in
sky130hd, with eight SRAM macros. One layout serves three periods: 12.5 ns
(base revision), 12.0 ns (by a timing ECO round) and 10.0 ns (the fast
grade).

Release 3.0 lays the whole block out again for the 10.0 ns grade, with
release 2.0's function (ID 0x4D444502), interfaces, outline, pins and macro
places. Registers added at the ingest's pins, in the array and in the
datapath close 10.0 ns without moving a cycle, 1,100 spare cells stand within
reach of every unit (the register block included), and the ID's low byte
comes from eight tie cells that a metal change can reconnect.

![routed layout, spare clusters boxed in red, revision tie cells in blue](runs/routed.png)

## Targets and results

The figures are from the recorded run of release 3.0, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `c55e38f` with an empty
build folder, which wrote `runs/signoff.csv`; the release run, `make signoff`
on a clean checkout of `ec7601d`, gave every one of them again, and its
`record` check compared them (`runs/release-3.0.rst`). The
three configurations sign off the same routed layout, the 12.0 ns one after
its timing ECO round. Every figure that involves an SRAM rests on its
typical-only view with a 10% derate, so those are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock, base revision | 12.5 ns, setup at ss_100C_1v60 with 5% OCV, hold at every corner | setup +3.096 ns (ss), hold +0.088 ns (ff); shift mode setup +2.964 ns | sign-off `slack` |
| core clock, ECO revision | 12.0 ns by timing ECO, at most 3% of instances | setup +2.596 ns (ss), hold +0.088 ns (ff); shift mode +2.964 ns; the round added 9 hold buffers (9 of the 3,436 instances allowed) | sign-off `slack`, `frozen` |
| core clock, fast grade | 10.0 ns (`cfg_clk` 20.0 ns), closed in the layout, same limits and modes | setup +0.596 ns (ss), hold +0.088 ns (ff); shift mode +2.964 ns; met at the second attempt, in the layout (`runs/speed-1.rst`) | sign-off `slack`, `goals` |
| power, base revision | at most 145.29 mW in the workload's window (85% of release 1.1) | 142.16 mW | sign-off `power`, `goals` |
| power, ECO revision | at most 150.20 mW in the window at 12.0 ns | 146.75 mW | sign-off `power`, `goals` |
| power, fast grade | recorded, no bound, in its own window (295.0 to 347,755.0 ns) | 169.67 mW | sign-off `power` |
| throughput | at most 320 cycles per data symbol, at every period | 320 | bench, workload run |
| frame overhead | 2,138 cycles, unchanged | 2,138 cycles | bench, workload run |
| END wait | 298 + p cycles, unchanged | every END-wait run passes | bench |
| EVM floor, noiseless 256-QAM | at most -42 dB | -46.5 dB random, -52.9 dB permutation, -46.3 dB h00 40 dB down | `python3 -m model.floor` |
| size | 76,000 cells in the sign-off limits (at most 1.5 times) | 78,609 cells synthesized (sign-off's count); 114,542 placed cells with 1,100 spares | sign-off `size`, `placement` |
| outline, pins, macros | release 1.1's, unchanged | die 2,996.49 x 1,997.66 um, pins and macro places held exactly | `make check-routed` |
| spare cells | every register-block cell within 150 um of a spare of each kind, every other within 300 um, about 1% of instances | 1,100 in 100 clusters (0.99%); at most 121 um in the register block and 250 um elsewhere when placed, 138 and 251 um routed; flops clocked from ungated leaves | `make spare-check` |
| revision ID | low byte from eight tie cells beside the read-data flops, 0x4D444502 | eight kept `conb_1` cells 6 to 11 um from their flops; the fault `revision_tie` fails `gatesim` | sign-off `faults` |
| scan | 16 chains, each in one domain, flushed | 14 chains of 951 flops and one of 952 on `clk`, one of 140 on `cfg_clk` (14,406 scan flops); all shift on both layouts |  `tests/scan` |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.40% (7.17 mV) base, 0.41% (7.45 mV) at 12.0 ns, 0.49% (8.87 mV) at 10.0 ns | sign-off `ir` |
| resets | synchronized assertion and release, one release edge per domain | `rst_n` a tree of 124 buffers, 11 levels, 1.41 to 4.05 ns insertion at ss; recovery +6.75, +6.25 and +4.25 ns at 12.5, 12.0 and 10.0 ns; `cfg_rst_n` 2 levels | `make reset-report` |
| clock trees | `clk` and `cfg_clk` within 0.15 ns at the ports' allowance | 0.042 to 0.095 ns apart | `make check-skew` |
| equivalence | netlist equal to the RTL | placed netlist proved in CI, routed netlists by sign-off `equiv`; sign-off `rtl` passes with 1,721 of 43,801 compare points (the lanes' wide products) on 20,000 random cycles, not proved, as its note says in the release run; the spin's RTL against release 2.0's stays undecided, since the new stages' registers cannot be paired (see "State") | `make equivalence-spin` |
| coverage | 90% of lines and branches | 97.9% lines, 96.1% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (open, see below), 19 of 20 | sign-off `mutants` |

The level is flat, so the sign-off command's own timing is its flat timing.

## State

Release 3.0 is commit `ec7601d`. Its recorded run (above) is committed in
`runs/signoff.csv` (`d75c876`), and its release run, one clean `make
signoff` of the three configurations on `ec7601d`, ran from 12:26 to 17:27
(301 minutes), exited 0 and gave the same verdicts and figures: each
configuration SIGNOFF OPEN on `mutants` alone (30, 31 and 30 checks passed,
`record` among them), routed DEF `ba03048c76eabc3a` again
(`runs/release-3.0.rst`). The commits between `c55e38f` and `ec7601d` add
that file, the records and edits of documents, a fix of one negative case of
the flow's own tests (`e102edf`, which CI runs), the default reference commit
of `make equivalence-spin` (`8ea3aab`) and the views' corner check
(`fe0a668`); none changes what the layout or the sign-off builds. The
commits after `ec7601d` change records and documents, and add a bench case of
the project's own, `real_axis`, to the bench run with seed 3, with its model
test and the fault `recip_real_pivot` that it must catch (`doc/plan.rst`,
"Test"); the RTL, constraints and layout are unchanged, and no whole
sign-off has run since, so `gatesim` has not played `real_axis` on the
netlists. CI (`.ci/run`
from a clean clone with an empty home folder) passed at `e102edf` in 886 s,
at `8ea3aab` in 808 s, at `60207b1` in 750 s, at `83b76bf` in 745 s, at
`c49d707` in 1,139 s (beside the release run), at `9c7ec0e`, the release
run's record and this README's figures by release, in 1,022 s, at
`1716d48`, the interface's corrected port rules and the mutants row's retry
with sign-off 1.6d, in 580 s, and at `cb1e770`, the case `real_axis` with its
fault, in 497 s.

Release 2.0 is commit `289d6bb`, release 1.1 commit `6ad5c89` and release 1.0
commit `932a071`; each stands as its release run signed it off (see "Earlier
releases").

Closed: the specification (`doc/plan.rst`, with the pipeline at 10.0 ns, the
three periods, the spare cells and the revision ID; `doc/interface.rst`), the
review tables (`doc/design_review.rst`, with the deferred metal change's
cases Q1 to Q5 and the release 3.0 plan's cases S1 to S4), the reference
model, the RTL at `LANES` = 4 with the locked testbench and vectors and the
project's case `real_axis`, whose real pivots catch a reciprocal that takes
one for a zero pivot, the
constraints of both modes at the three periods, the flow from synthesis to
GDS on the frozen floorplan with the flow aimed at 10.0 ns, the 10.0 ns
grade closed in the layout (`runs/speed-1.rst`: 1,640 failing ends of release
2.0's layout at 10.0 ns, none now), the 12.0 ns revision by its timing ECO
round (9 hold buffers), the spare cells by the logic with their reach check,
the revision ID's tie cells and their fault, the hand-off views of the three
configurations with their corner check, and the recorded and the release run
of the three configurations.

Open, each with a row in `signoff/pending`:

- **Mutants, all three configurations.** The draw over all modules catches
  25 of 30 (83.3%, bar 85%). One survivor, `rtl/mde_ingest.sv:430`
  (`u_ingest.kept` never reset), is equivalent at every port: `kept` is read
  only for a beat taken in an open frame, and it is loaded at the first edge
  after reset from registers that do reset. The sign-off command's own proof
  leaves it undecided (with patience 3 and, tried again on `83b76bf`, with
  patience 10, and with sign-off 1.6d on `00ba169`: the same six survivors
  each time), so the row's reason starts with
  `tool:`, and `make mutant-equivalence` stands in: it proves the mutant
  equal to the RTL from reset with the equivalence checker, and fails on a
  changed compare. Set aside, the draw is 25 of 29 (86.2%). No run of the
  locked bench, widened by its plusargs, catches another survivor
  (`doc/plan.rst`, "Open items"). So no configuration is SIGNOFF PASS: each
  ends SIGNOFF OPEN on this item alone, and the release run is made without
  the release bars.

Known weaknesses, none of which fails a check:

- The ingest's new registers are retimed against release 2.0's, so the
  equivalence job against release 2.0's RTL cannot pair them; the ingest
  rests on the locked bench (every port cycle compared with release 2.0's
  ingest side by side in a temporary bench, not kept, with no difference in
  16 runs), gate simulation and the mutants. The ingest alone, synthesized
  from both commits with every register kept, was given to the equivalence
  checker from reset in three jobs, not kept (unset registers fixed, 455 s;
  then chosen after the reset, the search's share ending at 481 s and at
  1,354 s): each ended INCONCLUSIVE, with 45 to 48 points of queue registers
  paired by name differing where no port showed it, and 352 or 353 points on
  registers without partner. Its eight ready terms are a case-by-case copy of
  the ready rule, checked in simulation, not proved.
- Between layouts of the same RTL the worst paths at 10.0 ns move by 0.1 to
  0.3 ns, so a change was judged on one routed run each.
- The rotator's and first twiddle's 16 x 8 products are the tightest paths at
  10.0 ns (+0.44 to +0.64 ns on the flow's extraction); a recoding of their
  coefficients gained nothing and was left out.
- The spare cells cost power at every period: 0.669 mW at 12.5 ns, 0.697 mW
  at 12.0 ns and 0.836 mW at 10.0 ns in the release run's breakdown, nearly
  all in the 200 spare flip-flops, and about 0.11 to 0.14 mW more, by
  estimate, in the switching of their clock pins' load, counted with the
  clock nets; together about 0.55% of the power (`runs/release-3.0.rst`).
- Six mutants survive, each with its reason in `doc/plan.rst`; three of them
  need sample values that no case gives.
- The core reset's release spreads over 2.64 ns at the slow corner
  (insertion 1.41 to 4.05 ns), since the tree is balanced by placement and not
  by delay.
- The simulator warns `MULTIDRIVEN` on per-entry processes, as before.
- The views were not used at a top level, and the delay arcs of the timing
  models carry no derate, so the top level adds its own.
- Every SRAM figure is an estimate from a typical-only view.

## Release 3.0

It contains:

- the base revision at 12.5 ns and the fast grade at 10.0 ns on one layout
  (`make gds`), and the 12.0 ns revision (`make eco`, `make eco-gds`);
- the hand-off views of each (`make views`, `make views-eco`,
  `make views-fast`): the abstract LEF, the netlists, and at each sign-off
  corner the parasitics and, for the functional and the shift mode, the
  constraints and a timing model, each written and read back in a session of
  its own;
- the integration notes (`doc/integration.rst`, "Release 3.0": periods,
  views, spare cells and how to use one, the revision ID) and the spare map
  (`doc/spares.rst`);
- the records `runs/speed-1.rst` and `runs/release-3.0.rst`.

## Figures by release

Each row is one configuration as its release run signed it off, from the
record named in its release's file under `runs/`. Setup is the functional
mode's at ss_100C_1v60 with 5% OCV and hold the worst at any corner (ff).
Power is the workload's average for releases 1.0 and 1.1, and the workload
window's from release 2.0 on (release 1.1 in that window: 170.930 mW at
12.5 ns and 176.714 mW at 12.0 ns, `runs/power-1.rst`).

| release, commit | configuration | verdict | setup | hold | shift setup | power | IR drop | cells synthesized |
|---|---|---|---|---|---|---|---|---|
| 1.0, `932a071` | base, 12.5 ns | SIGNOFF PASS | +0.955 | +0.100 | +1.408 | 167.3 mW | 0.44% | 77,898 |
| 1.0, `932a071` | 12.0 ns, ECO | SIGNOFF PASS | +0.455 | +0.100 | +1.408 | 172.9 mW | 0.46% | 77,898 |
| 1.1, `6ad5c89` | base, 12.5 ns | SIGNOFF PASS | +0.955 | +0.100 | +1.408 | 167.3 mW | 0.44% | 77,898 |
| 1.1, `6ad5c89` | 12.0 ns, ECO | SIGNOFF PASS | +0.455 | +0.100 | +1.408 | 172.9 mW | 0.46% | 77,898 |
| 1.1, `6ad5c89` | revision 1.1, 12.0 ns | SIGNOFF PASS | +0.455 | +0.100 | +1.262 | 172.9 mW | 0.46% | 77,998 |
| 2.0, `289d6bb` | base, 12.5 ns | SIGNOFF PASS | +1.273 | +0.093 | +0.974 | 137.956 mW | 0.39% | 75,284 |
| 2.0, `289d6bb` | 12.0 ns, ECO | SIGNOFF OPEN (`frozen`) | +0.773 | +0.093 | +0.974 | 142.367 mW | 0.40% | 75,284 |
| 3.0, `ec7601d` | base, 12.5 ns | SIGNOFF OPEN (`mutants`) | +3.096 | +0.088 | +2.964 | 142.16 mW | 0.40% | 78,609 |
| 3.0, `ec7601d` | 12.0 ns, ECO | SIGNOFF OPEN (`mutants`) | +2.596 | +0.088 | +2.964 | 146.75 mW | 0.41% | 78,609 |
| 3.0, `ec7601d` | fast grade, 10.0 ns | SIGNOFF OPEN (`mutants`) | +0.596 | +0.088 | +2.964 | 169.67 mW | 0.49% | 78,609 |

## Earlier releases

Release 2.0 is commit `289d6bb` (record `runs/release-2.0.rst`), the
power-recovery spin: 137.956 mW in the workload's window at 12.5 ns and
142.367 mW at 12.0 ns, against release 1.1's 170.930 and 176.714 mW, with 72
clock gates and 810 spare cells on a grid. Its base revision was signed off
(SIGNOFF PASS) and its 12.0 ns revision ended SIGNOFF OPEN on `frozen`, since
its ECO round changed no cell (routed DEF `ef04718e421f0ed3`). Release 1.1 is
commit `6ad5c89` (record `runs/release-1.1.rst`, added by `e1c801b`) and
release 1.0 is commit `932a071` (record `runs/release-1.0.rst`, added by
`6b01ce2`). Their sign-off stands from their own release runs and is not run
again: a sign-off from their commits today would compare the testbench that
is locked now. To build one, check out its commit in a clean clone with an
empty build folder and run, at `THREADS=8`:

    make gds eco-gds              # every release
    make feco-gds                 # release 1.1 only: revision 1.1
    make views views-eco          # every release
    make views-feco               # release 1.1 only

Built so from clean checkouts, every routed DEF of releases 1.0 and 1.1 was
byte-identical to that of its release run (base `b4bcccd9e1014c9f`, 12.0 ns
`57eaf1f001db921e`, revision 1.1 `63bb4024ab627fb0`, the first 16 hex digits
of SHA-256), and all views read back (`doc/design_review.rst`, P4). Release
2.0's recorded and release runs, each from a clean checkout, built the same
routed DEF.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the mutant equivalence proof that stands
in for the open mutants item, the power window's check of the three
configurations, the unknown-output check, the flow through placement with
its own checks and the spare cells' checks (tie-offs, clocks and reach), the
equivalence of the placed netlist with the RTL, the sign-off command's early
check of the placed design, and the scan shift of every chain on the placed
netlist.

`make signoff` rebuilds the design to GDS, applies the timing ECO round, runs
the whole sign-off command on each configuration in turn (base, 12.0 ns, fast
grade) and the project's own checks (floorplan, scan shift of both layouts,
unknown outputs, clock-tree skew, the mutant equivalence proof), reports the
reset trees at the three periods and builds the views of each
configuration; it took 189 minutes with `--record` and 301 minutes in
release 3.0's release run, and runs outside CI. Each sign-off holds 10 to 13 GB, so they run one after another.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars, under which any row of
`signoff/pending` fails: a release with an open row is then run without
them, ends SIGNOFF OPEN, and this README names the item with its figure.
Other targets: `make place` (synthesis to placed DEF), `make gds`,
`make eco`, `make eco-gds`, `make signoff-fast`, `make path-classes` (the
failing setup endpoints of a layout at `PATHS_PERIOD`, 10.0 ns by default,
by class; `PATHS_PLACED=1` at placement), `make path-trace`,
`make power-window`, `make power-breakdown` (`POWER_RUN` naming a sign-off
folder), `make register-activity`, `make equivalence-spin` (the RTL against
an earlier commit's, `SPIN_REFERENCE`), `make mutant-equivalence`
(`MUTANT_CHANGE`), `make spare-check`, `make spare-reach`, `make spare-map`,
`make reset-report`, `make slack-agreement`, `make views`, `make views-eco`,
`make views-fast`, `make picture`, `make routed-picture`,
`python3 -m model.cases` (regenerates `tests/cases` as the generator makes
them), `python3 -m model.floor` (the EVM floor).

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
| `tests/` | the locked vector cases, unit benches, model tests, the tie cell's model for the project's own simulations, power window probe, scan and unknown-output checks, flow checks, the revision fault |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout stages in OpenROAD commands, their settings, the frozen floorplan, spare cells, and the hand-off views |
| `eco/` | the timing ECO round of the 12.0 ns revision and its settings |
| `tools/` | what names the tools: make include, synthesis script, equivalence jobs, the mutant equivalence proof |
| `scripts/` | floorplan check, power window and breakdown, spare map, pictures, helpers of the flow |
| `signoff/` | sign-off configurations of the three configurations, the locked limits and the open items |
| `runs/` | run records and pictures |
| `doc/` | specification, interface, review tables, integration notes, spare map |
