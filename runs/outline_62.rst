=====================================================================
Outline at 62%
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Cause
=======

The record "RTL freeze and outline" kept a core of 6,011 sites by 506
rows (57.5% starting utilization), because the 62% core of 5,787 sites by
487 rows overflowed at global route. That try was repeated at commit
c3ecf89 on the 62% core, with both levels at 62% and the twiddle table's
spine check lowered so that the floorplan could be built. Its first
global route gave the lines below.

.. code-block:: text

   Metal2          210360         91341           43.42%             0 / 10 / 2196
   Metal3          342868        155573           45.37%             6 /  0 / 1869
   Metal4          404889        180359           44.55%             0 /  3 / 793
   Metal5          562245        154240           27.43%             2 /  0 / 762
   Total          1520362        581513           38.25%             8 / 13 / 5620
   worst slack max -1.28

The congestion map (first picture below) shows the cause. The lanes, at
62% of their own outline, are 1,502.88 um wide, so the top's 0.86 mm2 of
placed cells must share a 465 um column with the twiddle table and the
SRAMs' keep-outs. The overflow lies along the west side of the FFT bank
column, around ``u_fft_bank1`` and ``u_fft_bank2``, between the twiddle
table and ``u_fft_bank0``, and at the lanes' east pins, where 473 pins
stand in one strip two tracks apart.

.. image:: images/outline62_both_levels.png

2 Attempts
==========

Two changes were made at these causes, each judged at global route
before any detailed route. Both keep the 62% core (die 2,818.08 x
1,878.66 um, 5,294,221 um2).

Attempt 1 starts the lanes at 70% of their own outline. The starting
utilization of the block is unchanged, since it counts the lanes' cells
and not their outline. The lane is plain standard cells and had routed at
62% with 12 tracks of overflow, so it has room to spare. At 70% it is
1,332.00 um wide, the spine beside the twiddle table grows from 17.8 um
to 188 um, and the top's cells get a column 635 um wide. The lane routed
without overflow at 85% final utilization, with +0.36 ns of setup slack.

Attempt 2 adds a new pin plan for the lane's east edge. Results leave
toward the decimator in the south, the clock, control and broadcast
inputs sit in the middle in front of the lane's spine registers, and the
monitor taps leave toward the acquisition engine in the north. The pins
are spread evenly over the whole edge, 1.24 um (2.9 tracks) apart,
instead of a strip of 397 um at two tracks.

3 Results
=========

The attempts are compared below. Overflow is in tracks of the first
global route and, in brackets, after the repairs at global route. WNS is
the setup slack at the slow corner at global route and after detailed
routing.

=================================  ======  ============  ==========  =========  ==========  ===
Run                                Lane    Overflow      WNS global  WNS final  Lane WNS    DRC
=================================  ======  ============  ==========  =========  ==========  ===
Both levels at 62% (try A again)   62%     5,620         -1.28       n/a        +0.43       n/a
Attempt 1, lanes at 70%            70%     57 (109)      +0.35       +0.28      +0.36       0
Attempt 2, with the east pin plan  70%     42 (152)      +0.38       +0.36      +0.51       0
Kept, attempt 2 at commit b1ce302  70%     24 (108)      +0.20       +0.25      +0.43       0
=================================  ======  ============  ==========  =========  ==========  ===

Attempt 1 removed the overflow around the macro column and the twiddle
table. What is left lies beside the lanes' east edges and in the spine at
the height of the middle lane, where the pilot unit and the core
registers are placed (second picture). Attempt 2 cut the overflow at the
lanes' pins from 14 to 5 tracks and gave the best setup slack at both
levels, so it is kept (third picture). The kept run differs from attempt
2 in the lane's hold margin of 80 ps and in the thread count, which is
now fixed at eight.

.. image:: images/outline62_lane70.png

.. image:: images/outline62_lane70_pins.png

The pictures are written by ``scripts/congestion_map.py`` from the global
router's congestion report and the placed DEF (``make congestion-map``
for the current build). Red marks tiles over capacity, green boxes are
lanes and blue boxes SRAMs.

4 Unchecked
===========

The option of leaving the top a routing layer over the lanes and that of
moving the twiddle table were not tried, because no overflow was left
near the twiddle table or across the lane column after attempt 1. The
first row was not routed in detail; the record "RTL freeze and outline"
gives the detailed-route figures of the same outline.
