First routed design and first whole sign-off run
================================================

The placed design of ``flow-place-1`` was taken through the clock tree, global and detailed
routing, fill and the GDS merge, and the whole sign-off command ran on it. The layout was sound,
but the sign-off run found six faults of the flow, all mended before the second run
(``flow-route-2``). The SRAMs are timed by their typical view with a 10% derate, so every figure
that involves them is an estimate.

Stages
------

On 8 threads: clock tree with two repairs 77 s, global routing with repair and antennas 18 s,
detailed routing and fill 26 s, GDS merge 80 s. From placement to GDS took four minutes.

The tree builder made a core tree 13 to 15 levels deep, 4.44 to 4.48 ns at the slow corner, and a
configuration tree of 3 levels at 1.0 ns. The constraints allow the two clocks only 0.15 ns apart,
so 22 buffers were chained at the root of ``cfg_clk`` until the mean arrivals met at the slow
corner. The SRAM clock pins were taken off the clock before the tree and hung on leaf nets after
it, next to the registers that capture their reads.

Global routing on met1 to met4 with adjustments of 0.45, 0.35, 0.1 and 0.1 left 28 gcell edges
one track over the adjusted capacity, all in the middle of the array, with real tracks free; the
tightest area was at 99% of what detailed routing can fill. Smaller adjustments cleared the
count but not the area:

====================  =========  ==============
met1 to met4          edges      tightest area
====================  =========  ==============
0.45 0.35 0.1 0.1     28         99%
0.45 0.35 0 0         6          100%
0.4 0.3 0 0           2          102%
0.35 0.25 0 0         0          104%
====================  =========  ==============

The flow kept the first set. Detailed routing ended with no violation after 6 iterations (13 s),
with no antenna or wiring fault.

Timing
------

============================  ==========  ==========  ==========
functional mode               slow        typical     fast
============================  ==========  ==========  ==========
setup at 12.5 ns (sign-off)   +1.221      +3.901      +4.963
hold at 12.5 ns (sign-off)    +0.431      +0.191      +0.093
setup at 12.0 ns (flow)       +0.64                   
hold at 12.0 ns (flow)                                +0.06
============================  ==========  ==========  ==========

The flow's figures come from its own extraction with the platform's rules at the slow and fast
libraries; sign-off extracts with the kit's rules at each corner. The worst setup path at 12.5 ns
runs from ``u_array.u_recip.valid[1]`` to ``u_array.u_recip.square[31]``, the worst hold path at
the fast corner from the SRAM read register ``u_array.u_bank0.rd_data[20]`` into
``u_array.g_lane[1].u_lane.op_q[17]``. Setup in shift mode failed (see below).

Tree balance, clk less cfg_clk, mean over the registers:

==========================================  ========  ========  ========
parasitics                                  slow      typical   fast
==========================================  ========  ========  ========
placement estimate, as the chain was built  -0.032              +0.108
the platform's extraction rules             -0.229    +0.009    +0.032
sign-off's extraction                       -0.053    +0.050    +0.023
==========================================  ========  ========  ========

Sign-off's own figures pass the allowance at every corner; the platform's rules would not.

Sign-off
--------

::

    FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    FAIL  gatesim      fail final/test=workload,cases=workload: ... record 0 of case workload:
                       expected ... 000000260ce30d1a, got ... 000000260cf00d14
    FAIL  rtl          fail macros: 2 of 466 macro inputs differ from the RTL:
                       u_fft.u_ram_64.u_macro/addr1[7], u_fft.u_ram_64.u_macro/din0[17]
    FAIL  lvs          fail gds/cells: 7417 cells differ between the GDS and the database:
                       sky130_fd_sc_hd__conb_1 has no layout in the GDS ...
    FAIL  electrical   fail slew/func/ss_100C_1v60: 3 pins over; worst u_fft.u_ram_128.u_macro/clk0
                       0.5921 ns (at most 0.5)
                       fail port_buffers: 63 ports meet logic with no buffer or pad between
    FAIL  clocks       fail slew/func/tt_025C_1v80: 276.36 ps (at most 150),
                       u_fft.write_address_128[7]$_DFFE_PP_/CLK; 67 of 14202 pins over
    FAIL  slack        fail output_setup/shift/ss_100C_1v60: -10.248 ns (at least 0),
                       cfg_rst_n to s_axil_awready
    FAIL  crossings    fail reset/rst_n: rst_n to frame_active_sync ..., rst_n to
                       u_array.combine_grant ..., rst_n to u_array.context_singular[0] ...
    ERROR power, ir    the workload fails on the final netlist

Causes and fixes:

- The RTL ties ``scan_out`` low, and synthesis named the constant net after the port. Stitching
  moved the port to the last flop of chain 0, but the constant net kept the name
  ``scan_out[0]`` and also fed the FFT delay line's ``addr1[7]``. A netlist written from the DEF
  then joined it to the port, so that address bit followed the chain's last bit: the gate-level
  bench, the RTL comparison, the structure check and both power checks all failed on this net,
  while the equivalence check and the simulator passed on the router's own netlist, which renames
  such a net. Stitching now renames a constant net that keeps a port's name.
- The GDS merge removed the kit's unused top cells with their subcells, and some of those are
  cells that the design uses. It now prunes them, and stops when an instance of the DEF is missing.
- An SRAM clock pin on a leaf net slowed that leaf's edges beyond 150 ps at the typical corner, and
  its own beyond 0.5 ns. Each SRAM clock pin now gets a twin of the leaf driver, driven from the
  same net, so that it sits at the registers' depth.
- Ports now get a buffer each (``buffer_ports``) before repair.
- In shift mode ``test_mode`` bypasses the synchronizers, so ``cfg_rst_n`` reaches the AXI4-Lite
  ready outputs through gates alone, against a 12 ns bound less a 20 ns output budget. The tester
  holds the resets through shift, so that path is untimed there.
- The unread inputs (``s_axil_*addr[1:0]``, ``s_axis_tdata[31:28]``) are listed with the reason that
  the interface leaves them unused.
- The crossings check treats every flop whose data input reads the synchronized core reset, which
  asserts asynchronously, as the first stage of a synchronizer. This is a matter of the RTL and
  stands in the pending list.

The DRC of this run was stopped: it was reading the broken GDS.
