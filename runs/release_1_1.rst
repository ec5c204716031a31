=====================================================================
Release 1.1
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Layout
========

Release 1.1 adds to both levels the port buffers at their pins (record
"Port buffers at their pins"), spare cell clusters (record "Spare cells
and the metal-only ECO rehearsal"), metal and active fill (record "Fill
and density of both levels"), netlists with every cell that has a
signal pin (record "Netlists with antenna diodes") and the fast-corner
supply current check (record "Supply current at the fast corner"). The
RTL is the frozen one of ba7ac16.

Three changes came from integrating these. The final parasitics of the
flow were extracted with the platform's own rule file, which differs
from the kit's rules that sign-off reads, so flat timing ran about 0.2
ns more pessimistic than sign-off inside the lanes. The flow now passes
the kit's rules. The lane's timing view gives the top a minimum period
without the common clock path's credit, and a lane that signed off at
+0.16 ns gave 6.686 ns against the 6.666 ns clock, so the lane repairs
setup with 0.3 ns in hand. The top then signed off at -0.001 ns on a
decimator path where the flow's estimate was +0.31 ns, and the top
repairs with 0.3 ns in hand too.

Fill then asked for more. On the layouts of 1c04324 one 800 um window
held 24.95% of Metal2; filling the whole die to 42% met it but cost flat
setup 135 ps, closer fill in the low windows alone cost 110 ps, and flat
timing then kept only +0.072 ns. Commit b78f740 repairs the top's setup
with 0.5 ns in hand, and on that top the windowed fill costs 50 ps of
setup and 9 ps of hold (record "Fill and density of both levels",
section 6). The lane is that of 1c04324.

The layouts were built in the working tree. A clean checkout of commit
a61afcd (``make route-lane route-top fill views``) rebuilt both DEF
files, the top's filled GDS and the hand-off views byte for byte; only
the flow's unfilled top GDS differed, whose stream carries dates, and
the fill script reads its shapes alone.

CI (``.ci/run``) on a fresh clone of commit c457602, with an empty home
folder, gave "19 passed, 0 failed" in 12 minutes 58 seconds, under the
load of the top's release run.

The timing views of both levels are written one corner a session, so
that the fast view holds the fast corner's delays: the lane's fast view
gives ``cic_valid`` a clock-to-output of 0.643 ns against 1.502 ns in
its slow view (first table entry of each).

2 Sign-off runs
===============

All runs were made on 2026-12-24 in the working tree, on the layouts
named above.

==================================  ===========  ========================================
Run                                 Commit       Result
==================================  ===========  ========================================
lane, ``--record``                  89c08e2      SIGNOFF PASS, 27 passed (15:00)
lane density configuration,         89c08e2      open only on TM1.c and TM2.c, both
``--only drc``                                   listed (15:00)
top, ``--record``, 42% fill         2f8c32e      SIGNOFF OPEN, only TM2.c open (layouts
                                                 of 1c04324, superseded)
lane, ``--release``                 d2ebdde      SIGNOFF PASS, 28 passed
top, ``--record``, windowed fill    a61afcd      SIGNOFF OPEN, 30 passed, only TM2.c open
top, ``--release``                  606f39e      SIGNOFF FAIL, 31 passed, failed only
                                                 on TM2.c
==================================  ===========  ========================================

The top's run took the lane's GDS as clean from the lane's passed
release run. Its figures:

=========================================  ====================
Figure                                     Top, b78f740
=========================================  ====================
Setup slack, slow corner, func (ns)        +0.224
Setup slack, slow corner, shift (ns)       +0.786
Hold slack, fast corner (ns)               +0.067
Power on the workload, slow corner (mW)    200.9
Macro power, three lanes and SRAMs (mW)    165.6
Static IR drop, VDD / VSS (%)              0.170 / 0.103
Standard-cell area (um2)                   872,637
=========================================  ====================

The lane's runs gave setup +0.538 ns, hold +0.074 ns and 54.0 mW.

The last lines of the top's release run follow. Every check but drc
passed, the record's figures included, and drc failed on TM2.c alone,
since a release allows no open item.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1656 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           at (1409.04, 939.33) in partinico_pm [open: tool: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL partinico_pm (not signed off): 31 passed; failed: drc; not applicable: frozen, faults

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1598 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           at (1409.04, 939.33) in partinico_pm [open: tool: ...]
   SIGNOFF OPEN partinico_pm (not signed off): 30 passed; open: drc; not applicable: frozen, faults, record

3 Own checks on these layouts
=============================

Run at commits a61afcd and c457602 on the layouts above.

=============================================  ==========================
Check                                          Result
=============================================  ==========================
Read-back, slow setup / hold arc (ps)          -21 / -19, tolerance 50
Read-back, fast setup / hold arc (ps)          -17 / -17
Abstract and netlist against SPEF              pass (``make views-check``)
Flat func setup slow / hold fast (ns)          +0.203 / +0.050
Flat shift setup slow / hold fast (ns)         +0.825 / +0.050
Timing with fill, lane alone setup / hold      +0.024 / +0.060
Timing with fill, flat setup / hold fast       +0.019 / +0.044
Flat clock insertion / skew (ns)               2.129 / 0.420
Idle power ratio, slow corner                  11.36%
Fast-corner power, top (mW)                    297.8, 225.6 mA a rail
Current density, worst segment                 38.7% of limit (top Metal5)
Scan chains, top                               10 shift (``make scan-sim-top``)
Floorplan checks, top                          pass
Equivalence, routed top against RTL            pass
Stricter antenna reading, filled top GDS       0 gates flagged
=============================================  ==========================

The lane's scan shift, floorplan check and equivalence are those of its
layout of 1c04324 and were not run again, as the lane did not change.
``make eco-rehearsal`` passed again on the routed top of these layouts
(record "Spare cells and the metal-only ECO rehearsal", section 5).

4 Open
======

* The kit's global TopMetal minimums at block level (TM1.c at the lane,
  TM2.c at both levels), listed in ``signoff/pending`` as items the
  sign-off command cannot leave to the level above. Filling TopMetal2 to
  25% would meet TM2.c but take the layer that the chip is to have free.
  While they stand, the top's release run fails on TM2.c.
* The standard cells' Liberty: sign-off and the flow read the platform's
  copy (revision 0.1.3), the own checks and views the kit's (0.1.4), which
  reads about 0.2 ns slower on the top's worst paths (record "Fill and
  density of both levels", section 6.4).
