=====================================================================
Top floorplan trials at placement
=====================================================================

1 Runs
======

The top was placed at LANES = 3 with the lane's abstract and timing views
from the routed lane, at the slow and fast corners with 5% OCV and the
locked uncertainty. Each trial changed one cause found in the paths or
the congestion map of the one before. The netlist was the synthesized top
of 22:20 UTC (42,511 cells).

2 Results
=========

The trials and their figures are listed below.

=======================================================  ========  ========  ==================
Trial                                                    WNS (ns)  TNS (ns)  Overflow (tracks)
=======================================================  ========  ========  ==================
Twiddle table beside the FIFO, no setup repair           -1.64     -5.5      not routed
Twiddle beside bank 2, setup repair, read registers      -0.04     -0.04     10,282
Twiddle beside bank 0                                    +0.28     0         179
Pin registers anchored, lane 616 um, gaps 30.24 um       +0.22     0         425
Lane 627.48 um, gaps 15.12 um                            +0.38     0         3,324
Lane 612.36 um, gaps 37.80 um                            +0.56     0         171
Outline at 62% (die 2,836.8 x 1,890.0 um, lanes 597 um)  +0.06     0         1,310
=======================================================  ========  ========  ==================

3 Diagnosis
===========

The first trial failed on the twiddle table's read path, which crossed the
FIFO's channel. With the table beside ``u_fft_bank0`` on the north edge
and the SRAM read registers moved to their pins after global placement,
setup was met. The lane blocks Metal1 to Metal5, so every wire that crosses
the column passes through the gaps between lanes. At 15.12 um the gaps
overflowed by 3,324 tracks. Gaps of 37.80 um cut this to 171 tracks, none
over capacity, and also improved setup.

4 Outline
=========

The synthesized areas give 0.680 mm2 for the top's cells, 3 x 0.537 mm2
for the lanes and 0.922 mm2 for the macros, 3.213 mm2 in total. The trial
core is 2,885.28 x 1,912.68 um (5.519 mm2, die 2,925.60 x 1,950.48 um,
3:2), which is 58.2% utilization from the synthesized netlists. Scan adds
about 0.32 mm2 (14.5 um2 for each of 22,098 flip-flops), which brings the
start of placement near 64%. The outline is frozen at RTL freeze.

5 Unchecked
===========

No trial was routed in detail or had a clock tree. The IR figures of
these trials ignored the lanes' current.
