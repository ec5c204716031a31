=====================================================================
Supply current at the fast corner
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Runs
======

The chip sizes its grid for the block's largest current, which flows at
the fast corner (1.32 V, -40 C). Sign-off judges power and IR drop at the
slow corner only, so the same workload was measured at the fast corner in
runs of their own, on the release 1.0 layouts of both levels (clean
checkout of commit 092ca81). The power corner of both sign-off
configurations is the variable ``power_corner``, which defaults to the
slow corner, and the lane run that the top counts is ``lane_report``,
which defaults to the lane's own sign-off runs. ``make fast-power`` sets
both, and ``make current-density`` then holds every supply segment of
the two solutions to the kit's DC limits. The runs were made on
2026-12-24 with the configuration of commit b92deb8 and the targets of
commit acd125c, and are listed below.

=====================================================  ======  ==========================================
Run                                                    Level   Result
=====================================================  ======  ==========================================
``--only power,ir`` at the fast corner                 lane    78.99 mW, IR drop 0.093 / 0.089%
``--only power,ir`` at the fast corner                 top     60.1 mW, lanes not counted (failed)
``--only power,ir,drc`` at the fast corner             lane    78.99 mW, DRC clean
``--only power,ir`` at the fast corner                 top     297.1 mW, IR drop 0.167 / 0.101%
``make current-density``                               both    PASS, worst segment at 38% of its limit
=====================================================  ======  ==========================================

2 The lanes at the top
======================

The first top run counted the lanes at nothing, and its power report
said so:

.. code-block:: text

   note: the power of tracking_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=60.145

The top takes a hardened block's power only from a run of that block
which read the block's GDS, and a lane run limited to power and IR drop
reads no GDS. The lane's fast-corner run therefore includes its DRC,
which reads it (6 minutes more). The second top run reported the lanes
at their fast-corner power:

.. code-block:: text

   note: each tracking_lane counts with the 78.99 mW of its own run
   PASS  ir           2 of 2 items passed, 237 s
   figures: power_mw=297.13

3 Power and supply current
==========================

The power of each level on the workload is listed below by group, in
mW. Clock, sequential, combinational and macro add up to the total. The
top's macro power holds the three lanes at their own runs' power and the
11 SRAMs at their Liberty power.

==========================  ===========  ===========  ===========  ===========
Group (mW)                  Lane, slow   Lane, fast   Top, slow    Top, fast
==========================  ===========  ===========  ===========  ===========
Clock                       10.26        15.84        10.94        16.74
Sequential                  29.87        42.63        21.45        31.85
Combinational               13.35        20.52        4.28         5.65
Lanes (3 at the top)        n/a          n/a          160.44       236.98
SRAMs                       n/a          n/a          3.57         5.90
Leakage, included above     0.037        0.018        0.059        0.029
Total                       53.48        78.99        200.68       297.13
==========================  ===========  ===========  ===========  ===========

Each rail's current is the power divided by the corner's supply, which
is also how the IR solution loads the grid. The current entering each
net over its pins in that solution was summed by ``make
current-density`` and equals P / V within 0.02 mA.

======  ==================  ==================  ==================  ==================
Rail    Lane, slow (1.08)   Lane, fast (1.32)   Top, slow (1.08)    Top, fast (1.32)
======  ==================  ==================  ==================  ==================
VDD     49.5 mA             59.8 mA             185.8 mA            225.1 mA
VSS     49.5 mA             59.8 mA             185.8 mA            225.1 mA
======  ==================  ==================  ==================  ==================

The current includes every standard cell, the SRAMs, the lanes and the
leakage. It leaves out glitch power, since the activity comes from a
simulation without cell delays. Leakage is below 0.1 mW at every corner,
so the hot, fast case that the kit has no corner for would add well
under 1 mA.

4 Current density
=================

The check reads the technology LEF's DCCURRENTDENSITY AVERAGE, in mA per
um of width for a metal and taken per cut for a via. Each segment's width
comes from the DEF's special wires and via pads and from the supply pins
of the cells, SRAMs and lanes, and each via's cuts from the DEF's via
arrays. Where the solver merged a via's nodes into a neighbour, the
fewest cuts of any via within the merge distance are used. The worst
segment of each layer at the fast corner is listed below, as a share of
its limit.

==========  ======  =====================  =====================
Layer       Limit   Lane, worst            Top, worst
==========  ======  =====================  =====================
Metal1      1.0     23.1% (cell pin)       19.3% (rail)
Via1        0.4     3.8%                   6.6%
Metal2      2.0     no segment             0.3%
Via2        0.4     3.8%                   6.0%
Metal3      2.0     no segment             0.04%
Via3        0.4     3.8%                   6.0%
Metal4      2.0     4.2%                   0.5% (SRAM pins)
Via4        0.4     4.0%                   6.0%
Metal5      2.0     pins, see below        38.3% (lane 0 pins)
TopVia1     1.4     none                   23.7%
TopMetal1   15      none                   pins, see below
==========  ======  =====================  =====================

.. code-block:: text

   PASS partinico_pm   VDD  Metal5        8803 segments  worst    0.7655 mA/um  limit  2.00   38.27% of limit  margin   1.2345  2.20 um wide, (695.26, 1065.96) to (712.08, 1065.96)
   PASS partinico_pm   VSS  TopVia1      11766 segments  worst    0.3313 mA/cut limit  1.40   23.67% of limit  margin   1.0687  6 cuts at (712.08, 30.24)
   PASS current density: every supply segment of every level is within the kit's DC limit

Sign-off feeds each net over the whole of its pins, so the pin layer
(Metal5 in the lane, TopMetal1 at the top) carries no current in the
solution, and its segments pass at zero. The check prints instead the
most current that one pin strap takes through its vias, which is not
judged. In the lane that is 4.17 mA, 1.90 mA/um on a 2.20 um strap if it
were fed at one end only. At the top the solver puts each lane's current
in at the middle of the lane's pins, so the two TopMetal1 straps over
the lanes' middle take 74.4 mA (VDD) and 113.4 mA (VSS), where in the
layout the lanes' 179.5 mA spreads over the 35 straps of each net that
cross them, about 5 mA a strap. East of the lanes the largest strap
takes 3.3 mA. The same concentration makes the worst Metal5 and TopVia1
figures of the top, which stand at the middle of lane 0 and are
pessimistic.

5 Faults
========

The check was run on doctored copies of the lane's fast-corner inputs
under build/checks/current_density_faults. Every copy failed with the
line below, and the clean inputs passed.

============================================  ==================================================================
Bad input                                     Result
============================================  ==================================================================
One Metal4 segment set to 4.0 mA              ``FAIL ... Metal4 ... worst 2.5000 mA/um limit 2.00 125.00% of limit``
Metal1 limit lowered to 0.15 mA/um            ``FAIL ... Metal1 ... worst 0.1921 mA/um limit 0.15 128.08% of limit``
Via4 limit removed from the LEF               ``FAIL tracking_lane VDD: the technology LEF gives Via4 no DCCURRENTDENSITY``
A line with a coordinate ``abc``              ``FAIL ... line 190958 can't be read``
VSS.current.csv removed                       ``FAIL tracking_lane VSS: can't read ...VSS.current.csv``
A segment off every supply shape              ``FAIL ... Metal4: 1 segments lie on no supply metal or via``
The slow-corner run in place of the fast one  ``FAIL tracking_lane: the run ... is at slow_1p08V_125C, not fast_1p32V_m40C``
============================================  ==================================================================

6 Not checked
=============

The IHP technology LEF gives no temperature for its limits and no unit
for its cut layers. The limits were used as the LEF gives them, at the
fast corner's current, and were not compared with the kit's layout rules
document, which could not be read here. Current-density limits are
usually stated at a fixed junction temperature (sky130's LEF of the same
flow gives 90 C), so the temperature that these figures hold for must be
confirmed. A cut limit read per um2 of cut, as the LEF standard defines
it, would put the worst vias over it (top Via1 at 183%, TopVia1 at 134%,
lane Via4 at 110%). The per-cut reading is the one under which 0.4 mA
fits a 0.19 um cut and matches the open kits' convention. The currents
are average (DC) values over the workload, and no RMS or peak check was
made. TopVia2 and TopMetal2 belong to the chip and are not in the block.

7 Release 1.1
=============

Note (2026-12-24): ``make current-density`` was run again on the
layouts of release 1.1 (lane of 1c04324, top of b78f740) at commit
a61afcd. The top drew 297.8 mW at the fast corner (239.4 mW in the three
lanes, 5.9 mW in the SRAMs), 225.6 mA a rail, against 200.9 mW at the
slow corner. Every segment passed; the worst stood at 38.7% of its limit
(top Metal5, VDD), TopVia1 at 23.9% and Metal1 at 30.6% (lane, VSS). The
largest pin-strap figures of the top are 75.1 mA (VDD) and 114.5 mA
(VSS) on the straps over the lanes' middle, for the reason given in
section 4.
