=====================================================================
RTL freeze and outline
=====================================================================

1 Freeze
========

The RTL is frozen at commit ba7ac16. It is the RTL of the routed layouts
of both levels from then on. A later change of ``rtl/`` needs a reason
from a report, a review finding or a failing test, and its record names it.

2 Outline
=========

The specification fixes the outline at RTL freeze from 62% starting
utilization, where the starting utilization is the standard-cell area of
both levels plus the macro area over the top's core. The areas at freeze
are listed below.

===============================  ==============
Item                             Area (um2)
===============================  ==============
Top, synthesized cells           641,380
Lane, synthesized cells          536,821 each
Three lanes                      1,610,463
SRAM macros (11)                 922,413
Total                            3,174,255
===============================  ==============

A 62% start needs a core of 5,119,767 um2, which is 5,787 sites by 487
rows (2,777.76 x 1,840.86 um) with the die at 3:2. Each lane is sized from
its own cells at 62% (1,402.56 x 612.36 um at the present core).

3 Tries
=======

The outlines that were routed are listed below.

=============================  ===========  ===================  ==================
Core                           Start        Global-route         Setup after
                                            overflow (tracks)    routing (ns)
=============================  ===========  ===================  ==================
5,787 x 487 sites and rows     62.0%        4,100 to 7,500       down to -0.20
5,846 x 492                    60.8%        4,100 to 7,500       -0.01
6,011 x 506 (kept)             57.5%        20                   +0.37
=============================  ===========  ===================  ==================

At 62% setup also missed by 1.4 to 2.5 ns at global route. The shorter
lanes leave the twiddle table under 60 um of spine, and the lanes' east
pins fit only two tracks apart, so the overflow gathers in the lane gaps
and at the twiddle table.

4 Decision
==========

The outline of 2,925.60 x 1,950.48 um (core 2,885.28 x 1,912.68 um) is
kept. The 62% start is missed at 57.5%, and the miss stands in the list of
open items with this figure and cause. A later try would have to give the
lane gaps and the spine beside the twiddle table more tracks, for example
by moving the twiddle table into the south-east group.
