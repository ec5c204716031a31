=====================================================================
Flat clock skew of the top
=====================================================================

1 Run
=====

The project's flat clock script read both levels' routed layouts, the
lanes' parasitics per instance and the top's, at the slow corner, and
measured the arrival at every ``clk_core`` sink of both levels and at the
11 macro clock pins.

2 Result and cause
==================

The first routed top failed the flat skew limit of 0.6 ns with 0.883 ns,
and the top registers and macro pins lay 0.708 ns from the lane
flip-flops against 0.3 ns. The tree builder spent skew on timing, as it
does unless its skew is bounded.

3 Fix
=====

The top's tree is built with a maximum skew of 0.25 ns. The figures before
and after are listed below (the second from the layout of 23:45 UTC).

==================================================  ========  ==========  =======
Figure (slow corner)                                Before    After       Limit
==================================================  ========  ==========  =======
Insertion, every clk_core sink (ns)                 n/a       2.438       3.0
Skew, every sink (ns)                               0.883     0.481       0.6
Lane clock pins from the port (ns)                  n/a       0.96-1.01   1.5
Lane pin to register (ns)                           n/a       1.27        1.4
Skew inside a lane (ns)                             n/a       0.132       0.25
Top registers and macro pins from the lane flops    0.708     0.167       0.3
==================================================  ========  ==========  =======

The two rows that the review of the clock budget added were measured on
the layout after the SRAM read-net fix (clean clone at ca858f7), with
the other rows of that run.

==================================================  ================  =======
Figure (slow corner, ca858f7)                       Value             Limit
==================================================  ================  =======
Insertion, every clk_core sink (ns)                 2.310             3.0
Skew, every sink (ns)                               0.347             0.6
Lane clock pins from the port (ns)                  0.897 to 0.969    1.5
Lane clock pins against each other (ns)             0.072             0.35
Macro clock pin after its read flip-flops (ns)      -0.189 to -0.001  0.1
Top registers and macro pins from the lane flops    0.065             0.3
==================================================  ================  =======

Tightened limits (0.05 ns and -0.1 ns for the two new rows) made the
script report 7 misses and exit 1.
