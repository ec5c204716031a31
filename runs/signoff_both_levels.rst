=====================================================================
Sign-off of both levels at RTL freeze
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Run
=====

Both levels were built from commit ca858f7 (RTL of ba7ac16, the SRAM
read-net fix of cc63f38) and run through the whole sign-off command with
``--record``, the lane first (finished 01:39 UTC) and then the top
(finished 01:56 UTC), each into its own folder under ``build/signoff``.
The top's extra DRC rules are left out, as at a release of a block over
10,000 cells, with the reason in its configuration. The lane's DRC ran
with the extra rules.

2 Result
========

Both levels gave SIGNOFF PASS. The closing lines of each run follow.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 96 s
   PASS  lvs          9 of 9 items passed, 302 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  gatesim      14 of 14 items passed, 914 s
   SIGNOFF PASS tracking_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

   PASS  slack        45 of 45 items passed, 102 s
   PASS  macros       23 of 23 items passed, 362 s
   PASS  lvs          14 of 14 items passed, 733 s
   PASS  drc          3 of 3 items passed, 758 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS partinico_pm: 30 passed; not applicable: frozen, rebuilt, faults, record

The main figures of both runs are listed below.

========================================  =================  ===================
Figure                                    Lane               Top
========================================  =================  ===================
Setup slack, worst mode and corner (ns)   +0.345             +0.105
Hold slack, worst mode and corner (ns)    +0.031             +0.091
Shift-mode setup slack, slow corner (ns)  +16.81             +0.888
Clock latency / skew, own registers (ns)  1.219 / 0.151      2.178 / 0.227
Static IR drop (%)                        0.10               0.15
Power on the workload (mW)                65.7               246.0
Router and DRC violations                 0 / 0              0 / 0
Line / branch coverage (%)                100 / 100          99.0 / 98.0
Mutants caught, all / control (%)         96.7 / 90          93.3 / 85
Synthesized cells                         33,225             37,403
Die (um)                                  1,437.60 x 612.36  2,925.60 x 1,950.48
========================================  =================  ===================

The top's power includes 201.2 mW of its SRAMs. The figures were written to
the run table of the sign-off command (``runs/signoff.csv``), which later
runs are compared with.

.. note::

   Correction of 2026-12-24. The 201.2 mW named above as the power of
   the SRAMs is the top's macro power, which counts the hardened lanes
   too. It holds the three lanes at their own level's 65.65 mW each at
   the typical corner (196.95 mW together) and about 4.2 mW of SRAMs,
   taken as the difference because the run's instance table was not
   kept.

3 The project's own checks
==========================

On the same layouts the project's own scripts gave the figures below.
All pass except the starting utilization.

=========================================  ==================  ==========
Check                                      Figure              Limit
=========================================  ==================  ==========
Flat setup / hold, slow corner (ns)        +0.178 / +0.069     >= 0
Flat setup / hold, fast corner (ns)        +2.343 / +0.014     >= 0
Flat insertion / skew (ns)                 2.310 / 0.347       3.0 / 0.6
Idle against full-load cell power (%)      11.49 (estimate)    15
Loop latency (cycles)                      8                   12
Unknown control outputs after reset        0                   0
Scan chains shifted, top / lane            10 / 2              all
Starting utilization (%)                   57.52               62
=========================================  ==================  ==========

4 Unchecked
===========

The kit's density rules were not run at either level, and the top's DRC
left out the extra rules. The stricter antenna deck of the kit's notes was
not run. Flat timing covers the functional mode only. The idle power ratio
rests on the typical corner, zero-delay activity and no SRAM power.
