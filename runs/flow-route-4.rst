Fourth whole sign-off run
=========================

With ``and2_0`` kept out and strong SRAM clock buffers, the flow took 8 minutes from synthesis to
GDS on a loaded machine (clock tree 127 s, detailed routing with the routed tree balance 80 s). The
router left no violation, antenna or wiring fault, and the npc check found no marker. Global
routing left 31 gcell edges one track over the adjusted capacity, the tightest area at 98%.

Sign-off passed every check of the design but ``crossings``, which stayed open on its pending row.
The verdict was still SIGNOFF FAIL: ``electrical``, ``drc`` and ``record`` each failed only on a
pending row under which nothing failed any more (the slew and port rows, the npc row and the record
row, written while the run was going), and those rows were removed. The kit's DRC deck found no
marker (88 minutes for the whole run). The run wrote ``runs/signoff.csv``.

============================  ==========  ==========  ==========
functional mode               slow        typical     fast
============================  ==========  ==========  ==========
setup at 12.5 ns (sign-off)   +0.864      +3.707      +4.886
hold at 12.5 ns (sign-off)    +0.412      +0.179      +0.083
setup at 12.0 ns              +0.360      +3.210      +4.390
hold at 12.0 ns               +0.410      +0.180      +0.080
============================  ==========  ==========  ==========

The worst setup path at 12.5 ns enters at ``s_axis_tdata[20]`` with its 5.4 ns budget and ends at
``u_ingest.ready``; the worst hold path enters at ``s_axil_wdata[26]`` and ends at
``u_regs.write_data[26]``. This run's core tree was 4.3 ns deep at the slow corner, against 3.0 ns in
the second run, and setup at 12.5 ns lost 0.43 ns against it.

Tree balance
------------

The skew check, on sign-off's parasitics, failed:

::

    ss_100C_1v60   clk 4.278 ns, cfg_clk 4.085 ns, apart -0.193 ns (allowance 0.150) over
    tt_025C_1v80   clk 2.380 ns, cfg_clk 2.178 ns, apart -0.202 ns (allowance 0.150) over
    ff_n40C_1v95   clk 1.576 ns, cfg_clk 1.445 ns, apart -0.131 ns (allowance 0.150) ok

The flow had read the same routed trees, on its own extraction with the kit's rules, only 0.034 and
0.059 ns apart. Its timer reads the core tree's latency a few percent shorter than sign-off's does:

=========  =====================  ====================  =================  ===========
run        core latency, slow     flow, clk less        sign-off, clk      difference
                                  cfg_clk               less cfg_clk
=========  =====================  ====================  =================  ===========
second     2.96 ns                -0.014 / +0.065       +0.083 / +0.107    3.3% / 3.7%
fourth     4.28 ns                +0.034 / +0.059       +0.193 / +0.131    3.7% / 4.6%
=========  =====================  ====================  =================  ===========

(slow / fast corner; the difference is a share of each corner's core latency.) The routed tree
balance now adds 4% of the core latency to the flow's gap at each corner before it sets the chain.
On the same placement this added one buffer to the chain, and sign-off's parasitics of that layout
gave:

::

    ss_100C_1v60   clk 4.278 ns, cfg_clk 4.252 ns, apart -0.026 ns (allowance 0.150) ok
    tt_025C_1v80   clk 2.380 ns, cfg_clk 2.264 ns, apart -0.115 ns (allowance 0.150) ok
    ff_n40C_1v95   clk 1.576 ns, cfg_clk 1.502 ns, apart -0.074 ns (allowance 0.150) ok
    SKEW PASS

The typical corner, which the flow does not time, is now the closest to the allowance.
