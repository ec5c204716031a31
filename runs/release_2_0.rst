=====================================================================
Release 2.0
=====================================================================

1 Content
=========

Release 2.0 holds two products built from the same frozen RTL:

* the 6-channel block ``partinico_pm`` (``LANES`` = 3) of release 1.2,
  unchanged. At commit 7bf8562 its netlist, routed DEF and filled GDS
  rebuild byte for byte equal to those of release 1.2 from the
  generalized Makefile (clean checkout, routed DEF hash 7624fa8e), so
  its release-1.2 runs (runs 45 to 53) stand for it;
* the 12-channel derivative ``partinico_pm12`` (``LANES`` = 6), new in
  this release, laid out around the same hardened lane.

2 RTL and bench
===============

The derivative's top is a product module, ``rtl/partinico_pm12.v``,
that instantiates ``partinico_pm`` at ``LANES`` = 6 and passes every
port through. No file of the frozen RTL changed, so the 6-channel
block's netlist stays equal to it; the derivative's netlist is proved
equal to its RTL by the equivalence check at synthesis and after the
ECO stage, and sign-off's equiv and rtl checks passed on it. The
wrapper was chosen over a define so that the derivative's layout, views
and netlist carry a top-level name of their own.

The top-level testbench selects the derivative with the bench define
``PARTINICO_PM12`` and reads vectors generated at six lanes
(``tests/cases_pm12``). Its two added runs, cuts and rounding, caught
five mutants that the seven runs left alive. Three survivors remain
(21, 30, 93), each argued in the bench's report as unobservable at the
ports; they are within the bars.

=========================================  ==========  ===================
Figure                                     Limit       Derivative
=========================================  ==========  ===================
Samples per lane per cycle                 >= 1.0      1.0
Acquisition, largest run                   <= 8,000    5,398 cycles
Loop latency, all 12 channels              <= 12       8 cycles
Coverage, lines / branches                 >= 90%      99.29 / 98.37%
Mutants caught, all / control              >= 85 / 70  93.3 / 95%
Bench time, nine runs                      <= 40 s     10.7 s
=========================================  ==========  ===================

3 Floorplan and closure
=======================

The plan (specification, chapter "12-channel derivative") was reviewed
before any layout, and findings R3-1 to R3-7 are in the design review.
The outline is 1.28 : 1 and not 3:2, because a 3:2 core at 62% cannot
hold two columns of the reused lane and three macro rows (R3-1); the
floorplan runs are in the run record "12-channel derivative floorplan".
The last sign-off misses of the routed layout were repaired by the
flow's ECO stage on sign-off's own parasitics, which is part of
``make PRODUCT=partinico_pm12 route-top``.

4 Runs
======

The derivative was built from a clean checkout of commit 7bf8562 in 25
minutes (lane and derivative, both to views); its routed DEF and
filled GDS equal those of the working tree byte for byte. The lane's
sign-off run was repeated in that checkout and gave SIGNOFF PASS. The
sign-off runs of the derivative were made there at commits 989deab (record,
with the derivative's views committed) and fec79a6 (release, with the
record committed), neither of which changed an input of the build.

The runs are listed below (runs 58 to 61 of the table of runs).

==================================  ==========================================================
Run                                 Result
==================================  ==========================================================
lane, sign-off                      SIGNOFF PASS, 28 passed, record figures matched
derivative, ``--record``            SIGNOFF PASS, 31 passed: setup +0.156 ns, hold +0.073 ns,
                                    395.3 mW, IR 0.173% / 0.131%, clock latency 2.29 ns and
                                    skew 0.33 ns over the top's registers
derivative, ``--release``           SIGNOFF PASS, 32 passed
derivative, density rules           open only on TM2.c, the kit's global TopMetal2 minimum,
                                    listed in ``signoff/pending``
==================================  ==========================================================

The first record run in the checkout started before the lane's run
there had written its report, and its LVS check found nothing showing
the lane clean; it was stopped and run again once the lane's run had
passed.

The project's own checks ran in the same checkout on the same layout.
Flat timing, flat clock and fill timing read the netlists and
parasitics of the sign-off runs ``pm12_timing4`` (derivative, ``--only
timing`` on the same DEF) and ``tracking_lane`` of the working tree,
whose inputs hash the same DEF and GDS, since they started before the
checkout's own runs had finished.

==================================  ==========================================================
Check                               Result
==================================  ==========================================================
scan shift                          16 chains of the top and the lanes' 2, all bits arrive
flat timing, func / shift           setup +0.156 / +0.291 ns (slow), hold +0.073 ns (fast),
                                    +0.238 ns (slow)
flat clock                          insertion 2.583 ns, skew 0.339 ns, lane pins 1.303 to
                                    1.372 ns, top sinks within 0.098 ns of the lanes
fill timing                         worst with fill +0.075 ns (lane hold, fast); fill costs
                                    49 ps flat and 65 ps in the lane
views check                         abstract, pins, supplies, nothing on TopMetal2;
                                    read-back within 18 ps slow and 15 ps fast
loop latency                        8 cycles on all 12 channels
four-state                          0 unknown outputs, RTL and synthesized netlists
utilization                         62.01% at start, 72.55% placed
idle power                          9.33% at the slow corner (9.42% typical)
fast power, current density         589.0 mW, worst segment 55.61% of its limit (Metal5)
antenna-strict                      0 gates flagged on the filled GDS
==================================  ==========================================================


5 Not run
=========

* The kit's extra DRC rules were not run on the derivative's GDS; the
  6-channel top's ran at release 1.2.
* The derivative's netlist lacks the register-bank clock gates: the
  synthesis script applies the reset and test-mode timing that lets
  synthesis find the banks' enables only to the top named
  ``partinico_pm``. A probe with the test corrected gave 413 bank gates
  and 39,550 top cells of 693,017 um2, where the released netlist has
  45,315 cells of 732,390 um2. The correction changes the netlist and
  the outline, so it is left for the derivative's next layout.
* The outline is 1.28 : 1, not 3:2 (design review R3-1).
* The 6-channel block's sign-off runs were not repeated; its netlist,
  routed DEF and filled GDS rebuilt equal to release 1.2's.
* The derivative's hand-off SPEF and Liberty views come from the
  flow's own extraction at nominal capacitance, as the 6-channel
  block's do.

