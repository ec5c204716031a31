=====================================================================
First synthesis and the choice of LANES
=====================================================================

1 Run
=====

Both levels were synthesized at full size at the slow corner (1.08 V,
125 C) with the locked period of 6.666 ns, first at 21:43 UTC on the RTL
of that hour and again at 22:20 UTC after the lane's CORDIC widths were
narrowed (commit 124707c). The top was synthesized with the tracking lane
as a black box, so its count holds the top's own logic alone. The counts
exclude the 11 SRAM macros.

2 Result
========

The counts of each run are listed below.

=========================  ==========  ==========  ==============
Run                        Lane        Top         Top, LANES
=========================  ==========  ==========  ==============
21:43, first RTL           43,396      41,275      3
22:20, narrowed CORDICs    33,225      42,511      3
22:20, narrowed CORDICs    33,225      45,657      6
22:1x                      33,225      47,428      8
=========================  ==========  ==========  ==============

The lane holds 5,008 registers in 536,715 um2 and is 2.8 times the
planned 12,000 cells. Most of it is what the lane must contain: six
multipliers, the CIC state of four streams (three 70-bit integrators and
three comb registers each) and two CORDICs of 16 and 18 steps. The top is
1.3 times its planned 32,000 cells, mostly the per-lane broadcast register
stage and the pilot unit.

3 Decision
==========

``LANES`` is set to 3, the nearest to the planned 104,000 cells in the
accepted range of 3 to 8. The total is 3 x 33,225 + 42,511 = 142,186
cells. Four lanes would give about 176,000. The block therefore has six
channels, not twelve, and the outline grows from the trial 4.2 mm2 to the
size derived in the run record "Top floorplan trials at placement".

4 Unchecked
===========

Both counts are before scan insertion, clock tree and repair, which add
15 to 20% to the area on this kit. The lane's ``cells`` setting in the
locked limits is 24,000, and the synthesized lane (33,225) lies inside
the size check's ceiling of 36,000 but above the setting itself.
