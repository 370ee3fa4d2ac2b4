Second whole sign-off run
=========================

The fixes of ``flow-route-1`` were run through the whole flow again and judged by the whole
sign-off command. The layout is the same in kind: 77 s for the clock tree, 17 s for global routing,
25 s for detailed routing, no router, antenna or wiring fault, 25 gcell edges one track over the
adjusted capacity and the tightest area at 97%.

Results
-------

================  =========================================================================
check             result
================  =========================================================================
gatesim           24 of 24, the workload and every bench run on the final netlist
rtl, equiv        pass; 1775 of 43173 compare points of ``rtl`` rest on random cycles
structure         pass, with the unread inputs listed
power, ir         pass
lvs               11 of 11
slack             48 of 48
clocks            16 of 16
electrical        fail: 20 pins over 0.5 ns of slew, worst ``clock_macro_6/A`` 0.534 ns;
                  ``rst_n`` meets logic with no buffer between
crossings         fail: ``reset/rst_n``, three reset crossings (pending)
drc               fail: 3 markers of ``npc.2`` (npc spacing under 0.27 um)
record            error: no row in ``runs/signoff.csv`` yet
================  =========================================================================

The verdict was SIGNOFF FAIL, with crossings, drc, electrical and record failed and 26 checks
passed. The whole run took 77 minutes, 60 of them in the kit's DRC deck.

============================  ==========  ==========  ==========
functional mode               slow        typical     fast
============================  ==========  ==========  ==========
setup at 12.5 ns (sign-off)   +1.294      +4.007      +4.730
hold at 12.5 ns (sign-off)    +0.438      +0.171      +0.092
setup at 12.0 ns              +0.790      +3.510      +4.480
hold at 12.0 ns               +0.440      +0.170      +0.090
============================  ==========  ==========  ==========

The figures at 12.0 ns come from ``scripts/report_timing.tcl`` on sign-off's own parasitics. The
skew check on the same parasitics put the mean arrivals of cfg_clk 0.083, 0.136 and 0.107 ns ahead
of clk at the slow, typical and fast corners, inside the 0.15 ns allowance but close to it at the
typical corner.

Causes and fixes
----------------

- The SRAM clock twins stood beside the SRAM pin, far from the net that drives them, so that net
  grew long and its pins slowed. The twins now stand beside the leaf driver they copy.
- Repair moves reset pins next to the port (``RSZ-9970``), which left ``rst_n`` on the synchronizer's
  reset pin as well as on its buffer. After repair every signal port whose net holds other cells
  gets a buffer of its own. Some of these nets hang behind ``test_mode``, which the flow holds at 0,
  so the timer left their slew alone; the flow now repairs slew and load with ``test_mode`` free.
- Each ``npc.2`` marker lies where a cell abuts an ``sky130_fd_sc_hd__and2_0``, whose npc shape reaches
  lower and higher than those of its neighbours (the third run confirmed it at seven of eight
  markers). The flow keeps ``and2_0`` out: placement swaps it for ``and2_1``, which has the same
  footprint and pins, and no later repair may use it. Tie cells also keep a free site on each side.
- The chain that balances the two trees was set on placement estimates before the repair, and the
  repair moved the core tree by 0.3 ns. The chain is now set again behind the repair, and a third
  time on the routed design, on the flow's own extraction with the kit's rules, with the touched
  nets routed again (1.3 s). The flow's timer still reads the gap about 0.1 ns lower at the slow
  corner than sign-off's does.
