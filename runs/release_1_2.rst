=====================================================================
Release 1.2
=====================================================================

1 One Liberty revision
======================

Up to release 1.1 the flow's repair and sign-off read the flow
platform's copy of the standard-cell Liberty (revision 0.1.3), while
synthesis, flat timing, fill timing, the hand-off views and their
read-back read the kit's own copy (revision 0.1.4), whose input pins
carry capacitance ranges. On the top's sign-off parasitics of the
layouts of 1c04324 the two read +0.159 and -0.050 ns (record "Fill and
density of both levels", section 6.4), so the block was closed on one
library and handed off on another.

From commit a4d647e every step reads revision 0.1.4 where the kit
installs it (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``):

* the flow's slow, fast and typical corners
  (``flow/common/settings.mk``: ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``,
  ``TYP_LIB_FILES``, ``LIB_FILES``);
* sign-off, whose three ``[[corner]]`` entries in
  ``signoff/tracking_lane.toml`` and ``signoff/partinico_pm.block.toml``
  name the kit's files in place of the platform's. The timing scripts of
  the runs read ``/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/
  sg13g2_stdcell_slow_1p08V_125C.lib`` (seen in the run folder's
  ``timing/func/slow_1p08V_125C/sta.tcl``), so no ``tool:`` row was
  needed;
* synthesis, the views, the read-back, flat timing, fill timing and
  idle power, which already read it.

The cell sets of the two revisions are the same. The RTL stays frozen at
ba7ac16, and the synthesized netlists did not change.

2 Closure on revision 0.1.4
===========================

Both levels were laid out again from the same netlists with the flow
reading revision 0.1.4, the lane first, since its views feed the top.
No setting of the flow changed: the lane repairs setup with 0.3 ns and
hold with 80 ps in hand, the top with 0.5 ns and 100 ps. The flow's own
final report gave the lane +0.41 ns and the top +0.25 ns of setup.

Before the release runs the new layouts were judged with sign-off's
slack, electrical and clocks checks alone (working tree, 19:05 to
19:20):

=========================  ===============  ===============
Level                      Setup (ns)       Hold (ns)
=========================  ===============  ===============
tracking_lane, old layout  +0.319           +0.048
tracking_lane, rebuilt     +0.362           +0.073
partinico_pm, rebuilt      +0.182           +0.080
=========================  ===============  ===============

The first row is the lane of 1c04324, laid out on revision 0.1.3, timed
on 0.1.4: it kept its slack, but held hold with 48 ps where the rebuilt
lane keeps 73 ps.

3 Flat timing and fill timing on sign-off's parasitics
======================================================

Flat timing (``make flat-timing``, ``make flat-clock``) now reads each
level's netlist (``layout/final.v``) and parasitics
(``parasitics/slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``) from
that level's sign-off run, ``build/signoff/tracking_lane`` and
``build/signoff/partinico_pm`` unless ``SIGNOFF_LANE_RUN`` and
``SIGNOFF_TOP_RUN`` name others. ``scripts/check_signoff_run.py`` first
holds each run to the routed DEF that is built now, by the content hash
that the run's report gives its inputs, and fails otherwise; it was seen
to fail on a run of the lane's older DEF, on a run of the other level
and on a missing parasitics file.

Fill timing (``make fill-timing``) times the hand-off netlists, with
every cell that has a signal pin, and takes sign-off's parasitics as the
layout without fill. It extracts the routed DEF again with the same
rules, once without the fill and once with the fill boxes as grounded
metal, and fails unless its own extraction without fill times within 5
ps of sign-off's parasitics in every one of the eight worst slacks, and
on any warning on a SPEF line. That check failed once: the layout
tool's extraction read the lane's worst setup path 87 ps slower (0.275
against 0.362 ns) and flat setup 10 ps slower. OpenROAD's own extraction
of the same DEF gave sign-off's nominal parasitics line for line, and
fill timing now extracts with it (agreement 0.000 ns).

4 Build and sign-off runs
=========================

A clean checkout of commit a4d647e (``git clone``, with nothing in
``build/``) built both levels, the fill and the views with ``make
route-lane route-top fill views`` in 14 minutes 27 seconds (20:03 to
20:17). Both DEF files, both filled GDS files and the committed views in
``views/`` (abstract and Liberty at three corners) equal those of the
working tree byte for byte. The first record run of the lane in it
failed on the lock alone: the lock had gained the limits of the
12-channel derivative, ``signoff/partinico_pm12.limits.toml``, which
commit 7c8fbd9 copies. The checkout was then brought forward to commit
6e1a7ac, which changes no input of the build (``make`` rebuilt nothing
but the views, again equal), and the runs below were made in it on
2026-12-24.

=================================  ==========================================  ===========
Run                                Result                                      Ended
=================================  ==========================================  ===========
lane, ``--record``                 SIGNOFF PASS, 27 passed, 12 minutes          20:49
lane density configuration,        open only on TM1.c and TM2.c, both listed,   20:58
``--only drc``                     9 minutes
top, ``--record``                  SIGNOFF PASS, 31 passed, 18 minutes          21:06
top extra rules configuration,     drc passed (3 of 3 items), no marker,        21:16
``--only drc``                     27 minutes
top density configuration,         open only on TM2.c, listed, 20 minutes       21:26
``--only drc``
lane, ``--release``                SIGNOFF PASS, 28 passed, 9 minutes           21:40
top, ``--release``                 SIGNOFF PASS, 32 passed, 18 minutes          21:58
=================================  ==========================================  ===========

The runs overlapped: the top's record run, the lane's density run and
the top's extra rules ran side by side, and the top's density run beside
the own checks. The top took the lane's GDS as clean from the lane's
passed record run, which runs the kit's extra rules on the lane.

Figures of the record runs:

=========================================  ==============  ==============
Figure                                     Top             Lane
=========================================  ==============  ==============
Setup slack, slow corner, func (ns)        +0.182          +0.362
Setup slack, slow corner, shift (ns)       +0.799          +16.813
Hold slack, fast corner (ns)               +0.080          +0.073
Hold slack, slow corner (ns)               +0.326          +0.267
Power on the workload, slow corner (mW)    204.7           55.1
Macro power, three lanes and SRAMs (mW)    168.8           n/a
Static IR drop, VDD / VSS (%)              0.173 / 0.105   0.123 / 0.092
Clock insertion, mean, slow (ns)           2.073           1.142
Standard-cell area (um2)                   873,617         662,648
Placed cells                               51,385          38,956
=========================================  ==============  ==============

Against release 1.1 (revision 0.1.3) the top lost 42 ps of setup
(+0.224 ns) and gained 13 ps of hold, and the lane lost 176 ps of setup
(+0.538 ns), close to the 0.2 ns by which revision 0.1.4 reads slower.
Power rose 1.9% at the top (200.9 mW) and 2.0% in the lane (54.0 mW).

The extra rules' run on the top ended as below:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1636 s
           note: black boxes, not checked inside: tracking_lane (passed in build/signoff/tracking_lane/report.json)
           note: density was not checked

They ran once before, on the filled GDS of release 1.1 (commit 1ad1f88,
layouts of 1c04324 and b78f740), from a configuration in the working
tree that named those files: drc passed there too, in 25 minutes. That
configuration was not committed.

The top's density run ended as below:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1182 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           at (1409.04, 939.33) in partinico_pm [open: tool: ...]

5 Own checks on these layouts
=============================

Run in the same checkout at commit 6e1a7ac (``make -k scan-sim
flat-timing flat-clock checks views-check antenna-strict current-density
fill-timing``), on the layouts and sign-off runs above.

=============================================  ==========================================
Check                                          Result
=============================================  ==========================================
Flat func setup slow / hold fast / hold slow   +0.182 / +0.080 / +0.303 ns (margins 0.060
on sign-off's parasitics                       and 0.017 ns)
Flat shift setup slow / hold fast / hold slow  +0.799 / +0.080 / +0.303 ns
Flat func setup fast                           +2.443 ns
Timing with fill, lane alone, setup slow /     +0.297 / +0.075 ns (without fill +0.362 /
hold fast                                      +0.072 ns)
Timing with fill, flat, setup slow / hold      +0.142 / +0.088 ns (without fill +0.182 /
fast                                           +0.080 ns)
Own extraction without fill against sign-off   0.000 ns in all eight worst slacks
Flat clock insertion / skew                    2.432 / 0.478 ns (limits 3.0 / 0.6)
Lane clock pins / pin to register / skew       0.923 to 1.041 / 1.172 / 0.129 ns
Read-back, slow setup / hold arc               -19 / -17 ps, tolerance 50
Read-back, fast setup / hold arc               -15 / -15 ps
Abstract, netlists against SPEF                pass (``make views-check``)
Idle power ratio, slow corner                  11.40% (typical 11.54%)
Fast-corner power, top / lane                  305.4 / 82.0 mW, 231.4 mA a rail
Fast-corner IR, top VDD / VSS                  0.173% / 0.104%
Current density, worst segment                 39.75% of limit (top Metal5)
Scan chains                                    2 lane, 10 top, shift passes
Loop latency, four-state, utilization          pass
Floorplan checks, both levels                  pass
Equivalence, synthesized and routed netlists   pass at both levels
against RTL
Stricter antenna reading, filled top GDS       0 gates flagged
Metal-only ECO rehearsal                       pass: routed with no violation, timing
                                               met, 10 base layers equal
=============================================  ==========================================

The floorplan checks, the equivalence proofs and the ECO rehearsal ran
in the same checkout as ``make -k check-floorplan equiv equiv-final
eco-rehearsal`` (5 minutes, 21:51). The TopMetal2 check of the GDS of
both levels came with commit 68594fd, after these runs: its script
(``scripts/chip_layer_empty.py``) ran alone on the checkout's files,
and ``make views-check`` with it ran again in the working tree on the
same layouts (byte-equal DEF and GDS files), 22:20 to 22:23; both found
no shape on TopMetal2 or TopVia2 in the lane's filled GDS and in the
top's hand-off GDS, and every other item of the target passed as
before. The script failed, as it must, on a GDS with one TopMetal2 box.

The fill cost 65 ps of setup in the lane alone and 40 ps across both
levels flat, on sign-off's extraction, where the flow's extraction of
the layouts of release 1.1 gave 211 and 50 ps; hold rose by up to 9 ps
with the fill and fell nowhere. Flat timing keeps 60 ps of setup and 17
ps of hold in hand, above both.

6 Not run
=========

* No fault was planted (``[[fault]]`` is empty at both levels), so the
  faults check is not applicable, as in earlier releases.
* The kit's extra DRC rules were left out of the top's release run, as
  the sign-off command does at a release of over 10,000 cells; they ran
  in the top's extra rules configuration on the same GDS (section 4).
* ``make fill-timing`` times functional mode only.
* The flow's hand-off SPEF and the Liberty views come from the layout
  tool's extraction at nominal capacitance, which at equal capacitance
  read the lane's worst setup path 87 ps slower than sign-off's and gave
  flat hold up to 2 ps more slack; the views were not rewritten from
  sign-off's parasitics.

7 Open
======

* The kit's global TopMetal minimums at block level (TM1.c at the lane,
  TM2.c at both levels), listed in ``signoff/pending`` with ``tool:``
  reasons; they now fail only the density configurations, which run
  apart from each level's sign-off. Every other density rule passes.
* ``LANES`` = 3 (six channels); the 12-channel derivative
  ``partinico_pm12`` has its locked limits in ``signoff/`` and is not
  built.
* One extraction corner; the current-density limits' temperature and
  via unit unconfirmed.


8 Release runs
==============

The last lines of each release run follow. The record's figures matched
at both levels, and the top's run took the lane's GDS as clean from the
lane's passed record run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 404 s
   SIGNOFF PASS tracking_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1090 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS partinico_pm: 32 passed; not applicable: frozen, faults

9 CI
====

CI (``.ci/run``) on a fresh clone of commit 1244681, with an empty home
folder, gave "19 passed, 0 failed" in 12 minutes 56 seconds (22:17 to
22:30): both levels synthesized, proved, placed, judged early, checked
for their floorplan, routed in detail and proved again after routing,
the benches and mutants at both levels, and the scan shift through every
chain. An earlier CI run on commit a4d647e failed four steps (both early
sign-off runs and both bench runs) on the lock check alone, before the
derivative's locked limits were copied; its other 15 steps passed.
