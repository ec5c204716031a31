=====================================================================
12-channel derivative floorplan
=====================================================================

1 Starting point
================

The derivative ``partinico_pm12`` was laid out from the plan of the
specification (chapter "12-channel derivative"), after its review
(findings R3-1 to R3-7 of the design review), from the netlist that
synthesis gives for the product top: 45,315 cells and 732,390 um2 of top
cells beside six lanes and eleven macros. The lane of release 1.2 is
reused unchanged. All runs below are the stock flow with the
derivative's own scripts, 8 threads, and were judged at global route
before any detailed route.

2 Trial 1, north channel of 36 rows
===================================

The first outline was the plan's 6,667 sites by 650 rows, with the
twiddle table in the north row between banks 1 and 2. Its global route
overflowed by 10,691 tracks, 8,565 of them horizontal in the north
channel between x = 1,600 and 2,800 um, where the twiddle table and
bank 2 faced the FIFO pair across the channel, and the acquisition
buses, the record path and the traffic out of the spine all ran east to
west.

.. code-block:: text

   Metal2          309423        132317           42.76%             0 /  7 / 1208
   Metal3          494745        266510           53.87%             7 /  0 / 7100
   Metal4          598337        249618           41.72%             0 /  2 / 304
   Metal5          726722        285314           39.26%             2 /  0 / 2079
   Total          2129227        933759           43.85%             9 /  9 / 10691

.. image:: images/pm12_trial1_congestion.png

3 Trial 2, twiddle table in the second row
==========================================

Three changes were made at that cause. The twiddle table moved to the
second row, west of bank 3, so that the acquisition macros end 2,394 um
from the west edge and share only 650 um of the channel with the FIFO
pair. The north channel grew from 36 to 42 rows, which the core took
from its width (6,606 sites by 656 rows, 3,170.88 x 2,479.68 um, still
62.0%), so the spine narrowed from 480.00 to 450.72 um. Metal3 keeps a
global-route reserve of 0.25 in place of 0.35.

The overflow fell to 612 tracks, mostly vertical at the south end of the
west strip and horizontal in the south channel below the spine. Worst
setup at global route was -0.11 ns. The detailed route finished with no
violation and +0.22 ns in the flow's own timing. Sign-off's timing on
this layout missed setup by 66 ps on the stream collection (select in
the decimator to ``u_collect.in_data``), whose registers stood in the
south channel, so the select ran up the spine to the north row's result
pins and the data back down, and two flip-flop outputs of the pilot unit
drove 321 and 306 fF against 300 fF.

.. image:: images/pm12_trial2_congestion.png

4 Trial 3, stream collection in the spine
=========================================

The collection's registers and the decimator's select registers were
kept in the spine at the height of the middle row's results by a
placement region, as review finding R3-2 asked. The collection path now
met timing. Global route overflowed by 4,332 tracks, vertically in the
spine around the region and again at the south end of the west strip,
with +0.31 ns of worst setup. The detailed route started from 19 and
ended with no violation, and the flow read +0.26 ns. Sign-off's timing
missed by 39 ps on one APB data path into the core registers, and one
repair buffer drove 381 fF.

5 ECO on the routed layout
==========================

The last misses were repaired by the ECO stage of the derivative's flow
(``flow/partinico_pm12/eco.tcl``) on a copy of the routed database,
timed with sign-off's own parasitics of that layout and its 5% derate.
Before the repair it read -0.039 ns, as sign-off did. It changed 50
cells and routed 91 nets again, with no router or antenna violation.

.. code-block:: text

   eco_before setup -0.039 hold 0.056
   eco_changed_cells 50
   eco_rerouted_nets 91
   eco_router_violations 0
   PASS eco: 50 cells changed, 91 nets routed again

Sign-off's timing groups then passed (``--only timing``, run
pm12_timing4): setup +0.156 ns, hold +0.073 ns, clock latency 2.29 ns
and skew 0.33 ns over the top's own registers, and no load, slew or
fanout miss.

=====  ======================================  ==============  ========  ========  ==================
Run    Change                                  Stage           Overflow  DRC       Sign-off setup
=====  ======================================  ==============  ========  ========  ==================
1      plan's outline, 650 rows                global route    10,691    n/a       n/a
2      twiddle in R2, C1 42 rows, Metal3 0.25  detailed route  612       0         -0.066 ns
3      stream collection in the spine          detailed route  4,332     0         -0.039 ns
3+ECO  repair on sign-off's parasitics         ECO             n/a       0         +0.156 ns
=====  ======================================  ==============  ========  ========  ==================

6 Not done
==========

The overflow of trial 3 at the south end of the west strip, where the
front end's wires turn into the south channel, was not worked on, since
the router finished without a violation. Widening the west strip or the
gaps of the west column would be the next step if it did not.
