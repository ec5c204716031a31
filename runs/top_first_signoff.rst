=====================================================================
First full sign-off of the routed top
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Run
=====

The top, routed at three lanes with the lane's views (layout of 23:45
UTC), was run through every sign-off group with its own output folder.
The lane had passed a whole run of its own earlier (setup +0.616 ns, hold
+0.023 ns, clock latency 1.26 ns, skew 0.092 ns, static drop 0.13%, all
on the lane layout of about 22:40 UTC).

2 Result
========

Of the groups, 25 passed, slack among them (45 of 45 items). These did
not pass:

==============  ========  ==========================================================
Check           Verdict   Cause
==============  ========  ==========================================================
electrical      fail      ``u_acq.u_fft_bank1.u_macro/A_DOUT[15]`` 65.15 fF against
                          64 fF, its read register 250 um away over the macro
gatesim         open      from random start 2, LOCK read 0x8 after reset
power, ir       error     the workload expected ``scan_out`` at 0 on a stitched netlist
lvs             error     the lane's own run was not found beside the top's
drc             running   one of five extra-rule decks finished clean in 1,353 s
==============  ========  ==========================================================

3 Diagnosis and fixes
=====================

The gate-level failure was no fault of the netlist. The RTL failed the same
way from another random start: a lane whose reset register starts at 0
never sees its reset net fall, and its gated clock gives it no edge, so it
kept its random state. The bench now raises both resets before the first
reset, and gate simulation passes 14 of 14 at both levels. The bench's
``scan_out`` check was removed because a stitched netlist drives the chains.
The SRAM read net and the order of the runs are handled in the next run.
