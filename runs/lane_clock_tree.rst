=====================================================================
Lane clock tree depth
=====================================================================

1 Run
=====

The lane was taken through clock tree synthesis at the slow corner with
the stock buffer distance of 100 um on IHP, then again with the distance
left to the tree builder.

2 Result
========

The tree builder widened the distance to 151.2 um and still built a tree
of 21 levels, whose insertion used more than the lane's 1.4 ns budget.

.. code-block:: text

   [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
   [INFO CTS-0017]     Max level of the clock tree: 21.
   [INFO CTS-0901]  Latency 1359.2 - 1472.7 ps, skew 113.5 ps, largest slew at a register 89.5 ps

   [INFO CTS-0017]     Max level of the clock tree: 6.
   [INFO CTS-0901]  Latency 1156.9 - 1237.4 ps, skew 80.5 ps, largest slew at a register 101.1 ps

The figures before and after are listed below.

=================  ===============  ============
Setting            Insertion (ns)   Skew (ns)
=================  ===============  ============
Distance 100 um    1.36 to 1.47     0.114
Builder's own      1.16 to 1.24     0.081
=================  ===============  ============

3 Fix
=====

The lane's flow sets no buffer distance (commit 5ee540c). The lane's
leaves keep the cluster size of 8 that the kit's fanout limit needs.
