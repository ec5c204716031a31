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

The outlines that were routed are listed below, each in a clone of the
flow. WNS is in ns, overflow in tracks of the global router.

============================  ======  =========  ==========  ========  =========  ====  ===
Core (sites x rows)           Start   WNS place  WNS global  Overflow  WNS final  Hold  DRC
============================  ======  =========  ==========  ========  =========  ====  ===
A: 5,787 x 487                62.08%  -1.56      -2.48       5,447     +0.16      0     0
B: 5,846 x 492                60.83%  +0.28      +0.22       4,141     -0.01      6     0
D: 5,787 x 487, read-net fix  62.08%  +0.20      -1.36       7,466     -0.20      0     0
Kept: 6,011 x 506             57.52%  +0.40      +0.01       20        +0.35      0     0
============================  ======  =========  ==========  ========  =========  ====  ===

To fit the 62% core the spine beside the twiddle table fell from 60 um to
17.8 um, and the lanes' 473 east pins fit only two tracks apart. The
overflow gathers between the twiddle table and ``u_fft_bank0`` in the
north-east corner, along the west side of the FFT bank column and at the
pin strip on the east edge.

4 Decision
==========

The outline of 2,925.60 x 1,950.48 um (core 2,885.28 x 1,912.68 um) is
kept. The 62% start is missed at 57.5%, and the miss stands in the list of
open items with this figure and cause. A later try would have to give the
lane gaps and the spine beside the twiddle table more tracks, for example
by moving the twiddle table out of the north-east corner.
