First placement of the full design
==================================

The complete RTL (``LANES`` = 4) was synthesized at the flow's 12.0 ns and taken through floorplan,
scan swap, global placement, scan stitching and timing-driven placement with repair. Timing is at
ss_100C_1v60 with 5% OCV, 0.36 ns setup uncertainty, ideal clocks and placement parasitics. The
SRAMs are timed by their typical view with a 10% derate, so every figure that involves them is an
estimate.

Synthesis gave 77,931 cells (750,084 um2) and 14,202 flops; the array is 58% of the cells. The
outline is 3000.83 x 2000.55 um with a 2980.34 x 1977.44 um core, at 48.1% utilization as cells
enter placement (scan twins in, taps out). The placed design is at 52.1% with taps, repair buffers
and resized cells.

Placement density
-----------------

At a target density of 0.62 the cells packed into the middle of the central channel. A global route
of that placement on met1 to met4 (adjustments 0.45, 0.35, 0.1 as the router will use them) left
15 gcell edges over capacity around the array, at 107% in the tightest gcell. The placement was
repeated at two lower densities:

=======  =========  ==============  ==============  ================
density  WNS (ns)   overflow edges  tightest gcell  wirelength (mm)
=======  =========  ==============  ==============  ================
0.62     +0.72      15              107%            5.67
0.50     +0.51      9               98%             6.07
0.42     +0.82      0               96%             6.62
=======  =========  ==============  ==============  ================

The flow now places at 0.42. The longer wires cost no slack at this size, and the clock tree and
hold buffers still to come have room.

Timing at placement
-------------------

Setup meets 12.0 ns with +0.82 ns; the base period of 12.5 ns leaves 1.32 ns. The closest register
groups (worst slack, endpoints within 1.2 ns):

::

    0.82   17 u_array.u_inverse.h_max[*]
    0.95   12 u_chest.sum_re[*][*]
    0.95   19 u_array.g_lane[*].u_lane.ri_low_1[*]
    0.96   24 u_array.g_lane[*].u_lane.ii_low_1[*]
    0.98    9 u_fft.u_twiddle_2.ad[*]
    1.01   12 u_array.u_recip.square[*]
    1.01    2 u_ingest.queue_count[*]
    1.05   12 u_chest.sum_im[*][*]
    1.05    6 u_fft.u_twiddle_2.bd[*]
    1.07   16 u_array.g_lane[*].u_lane.ii_high_1[*]

The worst path, from ``u_array.u_inverse.kind_3`` to ``h_max``, runs through 60 cells of the pivot
search and arrives at 10.13 ns. The SRAM reads keep 3.5 ns and the write data into the banks 2.9 ns.

Run times on 8 threads: synthesis 36 s, floorplan 3 s, scan swap 1 s, global placement and
stitching 5 s, placement with repair 25 s.

Not checked at this stage: hold, the clock tree, routing and IR drop.
