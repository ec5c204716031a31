=====================================================================
Release 1.0
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Runs
======

Release 1.0 is the layout of both levels built from a clean checkout of
commit 092ca81. In that checkout ``make signoff SIGNOFF_ARGS=--record``
built synthesis, both layouts and the hand-off views, ran the whole
sign-off command at both levels and the project's own checks (record
"Sign-off at the 62% outline"). The commits after 092ca81 change
documents, the sign-off record and, at e38cdf5, the corner of the power
and IR checks to the targets' slow corner. The checkout was brought to
that commit without a new build, since no build input changed, and the
release runs below were made there.

============================================  ======================  ===========
Run                                           Level                   Finished
============================================  ======================  ===========
``--only power,ir --record`` at the slow      lane, then top          05:22, 05:41
corner, renewing those figures
``signoff run --release``                     lane                    05:30
``signoff run --release``                     top                     05:55
============================================  ======================  ===========

2 Result
========

The last lines of the two release runs follow.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tracking_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 738 s
   PASS  drc          3 of 3 items passed, 787 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS partinico_pm: 32 passed; not applicable: frozen, faults

Both release runs gave SIGNOFF PASS with nothing open in the sign-off
command's own items. The top's levels check read the lane's release run
at the slow power corner. Its DRC and LVS notes cite an earlier lane
release run of the same layout, made before the power corner changed,
whose DRC and LVS items are the same.

At a release the lane is judged by the top-level testbench alone, where
mutant 90 (``lane_vector.v:108``) survives. It is caught by the lane
testbench, which counts only outside a release, and the control figure
is 95% against 70%. The figures at the slow corner are listed below.

=========================================  ==============  ==============
Figure                                     Lane            Top
=========================================  ==============  ==============
Power on the workload, slow corner (mW)    53.5            200.7
Static IR drop, VDD / VSS (%)              0.094 / 0.090   0.168 / 0.102
=========================================  ==============  ==============

The top's power includes 164.0 mW of its SRAMs and the lanes' own 53.5 mW
each. All other figures equal those of the record "Sign-off at the 62%
outline", which the record check held within 2%.

.. note::

   Correction of 2026-12-24. The 164.0 mW named above as the power of
   the SRAMs is the top's macro power (figure ``macro_power_mw`` of the
   top's release run, 164.02 mW), and it already holds the three lanes.
   It splits as below, at the slow corner. The SRAM rows come from the
   power check's instance table (``power/instances.tsv``), which lists
   the lanes at zero, and the lane row is the lane's own release figure.
   The top's own standard cells draw the remaining 36.67 mW of its
   200.68 mW.

   =====================================================  ============
   Instances                                              Power (mW)
   =====================================================  ============
   ``gen_lane[0..2].u_lane``, 53.48 mW each               160.44
   ``u_dec.u_fir_sum0``, ``sum1``, ``sum2`` (256x64)      2.960
   ``u_dec.u_fir_coef`` (256x16)                          0.370
   ``u_fifo_high``, ``u_fifo_low`` (two-port 256x32)      0.240
   ``u_acq`` FFT banks and twiddle table (five macros)    0.006
   Macro power                                            164.02
   =====================================================  ============

3 Clean checkout against the README
===================================

The figures of ``make signoff`` in the clean checkout, its views included,
were compared with the README's table of targets. Every figure there is
taken from these runs, and the read-back of the slow Liberty view is the
one own check that stays open (72 ps against 50 ps at ``scan_in[0]``).

4 Not run
=========

The kit's density rules were not run at either level, and the top's DRC
left out the kit's extra rules. The IR drop was not taken at the fast
corner, and the chip-level drop up to the block's straps is the chip's.
No silicon exists, and no gate-level simulation with back-annotated
delays was run.
