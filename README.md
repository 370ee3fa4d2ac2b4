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

![routed layout](runs/routed.png)

## Targets and results

Layout and sign-off figures are from the second whole sign-off run
(`runs/flow-route-2.rst`), on the layout that the flow of commit `0ba56be`
builds; the RTL, bench, model, coverage and mutant figures hold for the RTL of
commit `87cb09d`, unchanged since. Every figure that involves an SRAM rests on its typical-only
view with a 10% derate, so those are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock, base revision | 12.5 ns, setup at ss_100C_1v60 with 5% OCV, hold at every corner | setup +1.294 ns (ss), hold +0.092 ns (ff), sign-off parasitics | `runs/flow-route-2.rst` |
| core clock, ECO revision | 12.0 ns by timing ECO, at most 3% of instances | the routed base already gives setup +0.790 ns and hold +0.090 ns at 12.0 ns; the ECO round is not started | `runs/flow-route-2.rst` |
| throughput | at most 320 cycles per data symbol | 320 | bench, workload run |
| frame overhead | specification figure | 2,138 cycles | bench, workload run |
| EVM floor, noiseless 256-QAM | at most -42 dB | -46.5 dB random, -52.9 dB permutation, -46.3 dB h00 40 dB down | `python3 -m model.floor` |
| size | 38,000 cells planned, 76,000 in the sign-off limits | 77,931 cells synthesized, 14,202 flops | `runs/flow-place-1.rst` |
| outline | 3:2 at 48% starting utilization | die 3000.83 x 2000.55 um, 48.1% entering placement, 52.6% routed | `runs/flow-place-1.rst` |
| pin edges, macro orientation, layers | as the specification | held by `scripts/check_floorplan`; signals on met1 to met4 | CI |
| clock trees | `clk` and `cfg_clk` within 0.15 ns at the ports' allowance | `cfg_clk` 0.083 to 0.136 ns ahead of `clk` | `runs/flow-route-2.rst` |
| scan | 16 chains, each in one domain | 15 chains of 937 or 938 flops on `clk`, one of 140 on `cfg_clk`, all shift | `tests/scan` |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.44% on each rail | sign-off `ir` |
| equivalence | netlist equal to the RTL | placed and routed netlists proved | CI, sign-off `equiv` |
| coverage | 90% of lines and branches | 97.9% lines, 96.6% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | sign-off `mutants` |
| sign-off | SIGNOFF PASS at 12.5 ns and at 12.0 ns | not signed off: 26 checks pass; `crossings`, `electrical`, `drc` (3 npc.2 markers) and `record` fail; see `signoff/pending` | `runs/flow-route-2.rst` |

## State

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-accurate reference model (`model/`),
the full RTL at `LANES` = 4 with its self-checking testbench, the constraints
of both modes, and the flow from synthesis to GDS. The placed design meets
the placement gate (within 5% of 12.0 ns), and the routed design meets setup
and hold at every corner in both modes.

Open: the reset crossings that the sign-off command reads as synchronizers
(an RTL matter, so RTL freeze is not declared yet), the slew of the SRAM clock
leaf buffers, the buffer on `rst_n` and three npc.2 markers (their fixes are in the flow, not yet judged by a whole run), the ECO revision at
12.0 ns and the hand-off views. The design is not signed off. The level is
flat, so the sign-off command's own timing is its flat timing. Open sign-off
items stand in `signoff/pending`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the unknown-output check, the flow through
placement with its own checks, the equivalence of the placed netlist with the
RTL, the sign-off command's early check of the placed design, and the scan
shift of every chain on the placed netlist.

`make signoff` rebuilds the design to GDS and runs the whole sign-off command
with the project's own checks; it takes about an hour and runs outside CI.
Other targets: `make place` (synthesis to placed DEF), `make gds`, `make picture`,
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
| `flow/` | layout stages in OpenROAD commands, and their settings |
| `tools/` | what names the tools: make include, synthesis script, equivalence job |
| `scripts/` | floorplan check, picture, helpers of the flow |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run records and pictures |
| `doc/` | specification, interface, review table, integration notes |
