=====================================================================
Sign-off at the 62% outline
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Run
=====

A clean clone of commit 092ca81 was built from its own files with
``make signoff SIGNOFF_ARGS=--record``: synthesis, the layouts of both
levels at the outline of the record "Outline at 62%", the hand-off views,
the whole sign-off command for the lane (finished 04:49 UTC) and then for
the top (finished 05:04 UTC), and the project's own checks. The layout
flow runs at eight threads, and the layouts came out equal to those of an
earlier build of the same flow files, whose sign-off gave the same figures
to the last digit. The top's extra DRC rules are left out, as at a release
of a block over 10,000 cells, with the reason in its configuration.

2 Result
========

Both levels gave SIGNOFF PASS. The closing lines of each run follow.

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 439 s
   PASS  drc          3 of 3 items passed, 768 s
   SIGNOFF PASS tracking_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 634 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS partinico_pm: 31 passed; not applicable: frozen, faults, record

The main figures of both runs are listed below.

========================================  =================  ===================
Figure                                    Lane               Top
========================================  =================  ===================
Setup slack, worst mode and corner (ns)   +0.402             +0.181
Hold slack, worst mode and corner (ns)    +0.070             +0.073
Shift-mode setup slack, slow corner (ns)  +16.76             +0.984
Clock latency / skew, own registers (ns)  1.048 / 0.160      1.991 / 0.298
Static IR drop, VDD (%)                   0.092              0.165
Power on the workload (mW)                64.6               242.8
Router and DRC violations                 0 / 0              0 / 0
Line / branch coverage (%)                100 / 100          99.0 / 98.0
Mutants caught, all / control (%)         96.7 / 100         96.7 / 90
Die (um)                                  1,332.00 x 585.90  2,818.08 x 1,878.66
Die area against the goal (um2)           n/a                5,294,214 (5,300,000)
========================================  =================  ===================

Power and IR drop were judged at the typical corner in these runs, and the record "Release 1.0" gives them at the slow corner. The top's power includes 197.9 mW of its SRAMs. The lane's hold slack rose
from +0.031 ns at the outline of the record "Sign-off of both levels at
RTL freeze" to +0.070 ns with its hold repaired to 80 ps. The lane's
control mutants are 95% caught by the top-level testbench alone, which is
what counts at a release, and 100% with the lane testbench. The
remaining survivors (top 24, 96 and 100, lane 29) are the equivalent ones
given in the specification's section on coverage and mutants. The
figures were written to ``runs/signoff.csv``.

.. note::

   Correction of 2026-12-24. The 197.9 mW named above as the power of
   the SRAMs is the top's macro power (figure ``macro_power_mw`` of the
   power check), which counts every macro under the top, the lanes too. It
   holds the three lanes at their own level's 64.56 mW each at the
   typical corner (193.69 mW together) and about 4.2 mW of the 11 SRAMs.
   The instance table of this run was not kept, so the SRAM share is the
   difference of the two figures.

3 The project's own checks
==========================

On the same layouts the project's own scripts gave the figures below.
All pass except the read-back of the slow Liberty view, which stays open.

===========================================  ===================  ==========
Check                                        Figure               Limit
===========================================  ===================  ==========
Flat setup / hold, func, slow (ns)           +0.069 / +0.113      >= 0
Flat setup / hold, func, fast (ns)           +2.279 / +0.014      >= 0
Flat setup / hold, shift, slow (ns)          +0.949 / +0.113      >= 0
Flat setup / hold, shift, fast (ns)          +3.909 / +0.014      >= 0
Flat insertion / skew (ns)                   2.149 / 0.458        3.0 / 0.6
Idle against full-load cell power, slow (%)  11.50 (typ. 11.66)   15
Loop latency (cycles)                        8                    12
Unknown control outputs after reset          0                    0
Scan chains shifted, top / lane              10 / 2               all
Starting utilization (%)                     62.08                62
Stricter antenna reading, gates over 220     0                    0
Read-back, largest arc difference (ps)       72 slow, 46 fast     50
===========================================  ===================  ==========

The flat hold of +0.014 ns at the fast corner is the path from
``adc_sample`` to its pin register, whose budget of 0 ns counts from the
mean clock arrival. The read-back difference of 72 ps is the setup arc of
``scan_in[0]`` at the slow corner, where the top's model is the more
pessimistic one, and it stands in ``signoff/pending``.

4 Unchecked
===========

The kit's density rules were not run at either level, and the top's DRC
left out the extra rules. The idle power ratio rests on zero-delay
activity and leaves the SRAMs out. The flat timing and the idle power
leave out the pin capacitance of the antenna diodes, which the netlists
do not hold.
