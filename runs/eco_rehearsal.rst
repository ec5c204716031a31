=====================================================================
Spare cells and the metal-only ECO rehearsal
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Layouts with spare cells
==========================

Neither level held spare cells at release 1.0, so a functional fix after
tape-out would have needed every mask again. Both levels were rebuilt
with the spare clusters of ``flow/common/spares.tcl``, which the flow
sources after global placement (``make route-lane views-lane``, then
``make route-top``, at 8 threads, with the flow of commit a9bc863, on
2026-12-24). The hook reported the following lines.

.. code-block:: text

   tracking_lane  [INFO FLW-0944] Placed 13 spare clusters of 40 gates and their tie cells, 676 cells in all, against 35880 cells of the level (1.88%).
   partinico_pm   [INFO FLW-0944] Placed 17 spare clusters of 40 gates and their tie cells, 884 cells in all, against 44643 cells of the level (1.98%).

Every spare survived repair and routing, and the routed layouts hold
520 and 680 spare gates among 38,617 and 50,297 logic cells (1.35% at
both levels, 1.75% with the tie cells). The clusters and their content
are listed in the integration notes (section 9).

The floorplan check failed once on the lane with the spares in place.

.. code-block:: text

   FAIL scan_chains: 2 chains through 5008 of 5060 scan flops, target 2 chains through all

The 52 spare flip-flops of the lane have their clock pin on a tie cell,
so they can never shift and are kept out of the chains on purpose. The
check now counts a scan flip-flop with its clock on a tie cell apart,
and every other one, clocked or unconnected, must still lie on a chain.
A copy of the placed lane in which one spare flip-flop was moved onto
``clk_core`` fails it.

.. code-block:: text

   FAIL scan_chains: 2 chains through 5008 of 5009 scan flops, target 2 chains through all (51 spares with the clock tied off)

2 Checks of the rebuilt layouts
===============================

The checks run on the rebuilt layouts are listed below, each with its
result and log under the build folder.

===================================================  ===========================================  ===============================================
Check                                                Result                                       Log
===================================================  ===========================================  ===============================================
Route checks of the flow (both levels)               0 router violations, 0 unrouted nets, no     ``spares_logs/route_lane.log``, ``route_top.log``
                                                     negative slack
``make check-floorplan``                             0 failed at both levels                      ``spares_logs/check_floorplan_after.log``
``make scan-sim``                                    every chain shifts (2 lane, 10 top)          ``spares_logs/scan_sim.log``
``make equiv-final``                                 both final netlists equal to the RTL         ``spares_logs/equiv_final.log``
``make early``                                       SIGNOFF PARTIAL, 4 passed at each level      ``spares_logs/early.log``
``signoff run ... --only`` 21 checks, lane           SIGNOFF PARTIAL, 20 passed, macros N/A       ``signoff_spares_tracking_lane/``
``signoff run ... --only`` 21 checks, top            SIGNOFF PARTIAL, 21 passed                   ``signoff_spares_partinico_pm/``
===================================================  ===========================================  ===============================================

The sign-off runs took gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions.
None of them needed an entry for the spares. The figures of these runs
are compared with the release 1.0 sign-off below.

=========================================  ==================  ==================
Figure                                     Lane, 1.0 / spares  Top, 1.0 / spares
=========================================  ==================  ==================
Setup slack, func, slow (ns)               +0.402 / +0.370     +0.181 / +0.200
Hold slack, fast (ns)                      +0.070 / +0.082     +0.073 / +0.084
Placed cells                               38,072 / 38,751     50,678 / 51,901
Cell area (um2)                            648,913 / 658,264   862,896 / 878,777
Utilization of the core, sign-off (%)      84.60 / 85.82       80.70 / 81.01
Utilization, ``make utilization`` (%)      82.18 / 83.41       62.36 / 62.96
Wire length (mm)                           1,386.0 / 1,400.1   3,851.7 / 4,002.3
Last global-route overflow (tracks)        2 / 1               24 / 55
Power on the workload, slow (mW)           53.48 / 53.48       see below
Static IR drop, worst rail (%)             0.094 / 0.097       see below
=========================================  ==================  ==================

The utilization of ``make utilization`` is that of the placed layouts,
the top's over the core outside the lanes, and the whole block's went
from 70.79% to 71.67%. The spares hold no activity, so the lane's power
is unchanged. The top's power check of this ``--only`` run found no
sign-off run of the lane in its usual folder and counted the lanes at
their Liberty power only (39.78 mW in all, 36.20 mW of it in the top's
own cells against 36.67 mW at release), so the top's power and IR drop
with the lanes were not measured again.

3 Metal-only ECO rehearsal
==========================

``make eco-rehearsal`` copied the routed top (``6_final.odb`` with its
constraints and parasitics) into the flow variant ``eco_rehearsal`` and
ran ``scripts/eco_rehearsal.tcl`` there. The script chose the two-pin
net nearest the spare buffer ``spare_apb0_buf1_0`` with at least 2.0 ns
of setup and 0.2 ns of hold slack, joined the spare between its driver
and its load, destroyed the wires of that net and of the spare's tie
net, and routed incrementally. The flow's final report then extracted
and wrote the variant's GDS, and the script timed the result.

.. code-block:: text

   eco_net _03874_ load _33843_/A spare spare_apb0_buf1_0
   eco_slack before  _33843_/A              setup    2.273 hold    0.355
   eco_router_violations 0
   eco_antenna_violations 0
   eco_slack after   _33843_/A              setup    2.143 hold    0.403
   eco_worst setup 0.283 hold 0.107
   PASS base layers: 10 layers equal between build/partinico_pm/final.gds and build/partinico_pm/orfs/results/ihp-sg13g2/partinico_pm/eco_rehearsal/6_final.gds

The net runs from an ``sg13g2_a22oi_1`` to an ``sg13g2_inv_1``, and the
buffer cost it 130 ps of setup slack. The worst slacks are the flow's
own, over both corners. A XOR of Metal1 to Metal5 and their vias
found Metal1 and Via3 to Metal5 unchanged, and the new wiring lies on Metal2, Metal3 and Via1 and Via2
inside a box of 16 x 21 um at (1,651, 738) um. The base-layer comparison covers every layer of the two files
other than Metal1 to TopMetal2 and their vias, ten layers in all
(Activ, GatPoly, Cont, pSD, NWell and the others that the cells and
macros draw).

To see the comparison fail once, one ``sg13g2_buf_1`` of the rehearsal's
GDS was moved by one site (0.48 um) in a copy.

.. code-block:: text

   FAIL base layers: 4 of 10 base layers differ: 1/0 5/0 6/0 14/0

The rehearsal takes about four minutes at 8 threads. Its logs are
``build/eco_rehearsal/edit.log``, ``final.log``, ``check.log``,
``xor.log`` and ``xor_doctored.log``. The variant's layout does not
ship, and neither sign-off nor the views read it.

4 Not run
=========

DRC and LVS were not run on the rebuilt layouts, nor the project
checks of the sign-off command (lock, levels, rebuilt, goals, record).
The committed hand-off views are those of release 1.0, so the rebuilt
check would fail until ``make views`` is run on these layouts and its
views are committed. The rehearsal's GDS was not run through DRC, and
the fix was a buffer on a net with slack to spare, not a change of
function.

5 On the layouts of release 1.1
===============================

Note (2026-12-24): ``make eco-rehearsal`` was run again on the routed top
of release 1.1 (commit b78f740), at commit d47b274, in 2 minutes 44
seconds. The spare ``spare_apb0_buf1_0`` was joined into net ``_03876_``
ahead of ``_33845_/A`` (2.405 ns of setup before, 2.297 ns after), the
router left no violation and no antenna, the worst slack of the variant
stayed at +0.291 ns setup and +0.091 ns hold in the flow's own timing,
and the ten base layers of its GDS equalled those of the routed top.

.. code-block:: text

   PASS eco rehearsal: spare_apb0_buf1_0 joined into _03876_ and routed with no violation
   PASS eco rehearsal: timing met through spare_apb0_buf1_0 on _03876_
   PASS base layers: 10 layers equal between build/partinico_pm/final.gds and build/partinico_pm/orfs/results/ihp-sg13g2/partinico_pm/eco_rehearsal/6_final.gds
