=====================================================================
Fill and density of both levels
=====================================================================

.. note::

   Dated note, 2026-12-24: the sign-off figures in this record were taken
   with the flow platform's copy of the standard-cell Liberty (revision
   0.1.3), and flat timing and fill timing with the kit's revision 0.1.4
   on the flow's own extraction. From release 1.2 every step reads
   revision 0.1.4 and flat and fill timing read sign-off's parasitics;
   the figures on them are in the run record "Release 1.2".

1 Cause
=======

The release 1.0 layouts held filler cells but no metal or active fill,
and the kit's density rules had run at neither level. The lane's
Metal2 to Metal5 lay between 10% and 22% of its area, under the kit's
global minimum of 35%, and the top lacked Activ, Metal1 and TopMetal1
as well. Left to the chip, fill would be drawn beside the block's nets
after their timing was signed off.

2 Method
========

``make fill`` adds fill to each routed GDS alone (``scripts/fill_layout.py``),
as ``build/<level>/filled.gds``, so the routing stages never rerun for
it. The fill shapes go on the kit's filler datatypes in the design's top
cell. At the top the lane instances carry the filled lane, and the top
fills around them and over them on TopMetal1 only. The sign-off
configurations read the filled GDS and run the density deck
(``[decks] density = true``). The hand-off GDS of ``make views`` and the
stricter antenna reading take the filled GDS too. The antenna deck reads
no filler layer.

The fill keeps these rules and distances.

=============  ===============================================================
Layers         Rule
=============  ===============================================================
Activ,         3.4 um squares with a 1.0 x 3.4 um poly bar beside each, at
GatPoly        6.6 x 5.0 um, 1.5 um outside every cell outline
Metal1 to      sparse 3 um squares 2 um or more from the layer's metal, then
Metal5         pieces of 1 to 5 um cut from the free area at the widest
               distance from the layer's metal (1.0, 0.8, 0.6, 0.5 or
               0.42 um) that reaches 36% over the die
TopMetal1      5 um squares 5 um apart, 3 um from the supply straps, top only
TopMetal2      none
=============  ===============================================================

Every piece is at least 1 um wide, at most 5 um long, 0.42 um from any
other and on the 5 nm grid. The script repairs corners where two parts
of a piece meet and checks the grid before it writes the GDS. A rerun on
the same input gives the same file.

3 Densities
===========

The densities after fill are listed below, over the die and over the
800 um windows at a 400 um step from the south-west corner (commit
48229b3, 2026-12-24, ``make fill``). The lane's global figures equal the
density deck's own table in ``build/signoff_fill_lane/drc/density.log``.

=============  ===========  ==========  ===========  ==========  ==========
Layer          Lane before  Lane after  Top before   Top after   Top lowest
                                                                 window
=============  ===========  ==========  ===========  ==========  ==========
Activ          39.58        39.58       34.67        36.35       32.19
GatPoly        17.83        17.83       18.30        18.79       17.70
Metal1         36.05        36.05       31.33        39.14       36.82
Metal2         10.31        37.23       14.46        37.16       25.11
Metal3         13.03        36.50       17.75        37.25       27.11
Metal4         12.83        39.97       18.00        43.41       32.03
Metal5         22.01        44.55       21.95        47.01       36.33
TopMetal1      0.00         0.00        16.27        29.25       28.59
TopMetal2      0.00         0.00        0.00         0.00        0.00
=============  ===========  ==========  ===========  ==========  ==========

The lane's Metal2 and Metal3 reach 36% only with fill 0.5 um from their
wires. The top's highest window is Metal4 at 59.9%, under the kit's 75%.

4 Rule check
============

``signoff run signoff/tracking_lane.toml --only drc,lvs`` on the filled
lane (log ``build/signoff_fill_lane.log``) passed LVS and every main,
extra and fill rule, and missed only the two global TopMetal minimums.

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 339 s
   FAIL  drc          3 of 5 items passed, 731 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The lane has no TopMetal1 of its own, because the top's straps and fill
cross it there, so TM1.c holds only over the top. TopMetal2 is left to
the chip at both levels, so TM2.c reads 0% at each. An earlier fill of
the lane broke the fill width, space, largest-width and grid rules
(M2Fil.a1, M2Fil.b, MxFil.a2, metal2_filler_Offgrid and others, about
9,000 markers), where two parts of a piece met at a corner and where a
repair cut ran off the grid. The repair now cuts boxes on the grid and
the script checks the grid before it writes.

At the top, ``signoff run signoff/partinico_pm.toml --only drc`` on the
filled GDS with the filled lane inside it (log
``build/signoff_fill_top.log``) found the main rules clean and missed
only TopMetal2's global minimum. Its density deck
(``build/signoff_fill_top/drc/density.log``) read every other layer
inside its global and window limits.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1585 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

   TopMetal1  Density % = 29.25%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

5 Timing with fill
==================

Sign-off extracts its parasitics from the routed database (the DEF of
``files.def``) with the kit's ``IHP_rcx_patterns.rules``, and flat
timing reads the flow's ``6_final.spef`` from the same database, so
neither sees the fill in the GDS. ``make fill-timing`` extracts both
levels again from ``6_final.odb`` with the same rules, once without and
once with every fill box of the routing layers added to the ground net,
which makes floating fill look grounded and so errs on the slow side.
The capacitance gets sign-off's spread (x1.12 slow, x0.88 fast). The
lane is timed alone with its own constraints, and both levels flat with
the top's, in functional mode (logs in ``build/fill_timing``, commit
48229b3, 2026-12-24).

=====================================  ==========  ==========  ========
Worst slack (ns)                       Without     With fill   Change
=====================================  ==========  ==========  ========
Lane alone, setup, slow                +0.002      -0.058      -0.060
Lane alone, hold, fast                 +0.022      +0.021      -0.001
Both levels flat, setup, slow          -0.093      -0.153      -0.060
Both levels flat, hold, slow           +0.106      +0.064      -0.042
Both levels flat, hold, fast           +0.016      -0.001      -0.017
=====================================  ==========  ==========  ========

The lane's worst path is the reset from ``core_rst_n`` to
``u_vector.g_stage[7].z_q[2]`` (recovery), under its 3.0 ns port budget,
and the flat worst setup path runs inside the FFT multiplier
(``u_acq.u_butterfly0.u_multiplier3.low_q[26]``). The figures without
fill lie below those of sign-off and of ``make flat-timing`` because the
extraction here carries no via resistance and the flat runs take
sign-off's capacitance spread. Only the change is read from this table.

The fill therefore costs up to 60 ps of setup and 17 ps of hold. The
block keeps a margin of 70 ps of setup and 20 ps of hold above zero at
sign-off to cover it. Sign-off's last figures keep it (lane +0.402 and
+0.070 ns, top +0.181 and +0.073 ns). Flat timing at nominal
capacitance (+0.069 ns setup, +0.014 ns hold at the fast corner) does
not, so a rebuild should repair setup with a margin of about 0.07 ns.

6 Fill of release 1.1
=====================

Sections 3 to 5 hold the first fill (commit 48229b3). The layouts of
release 1.1 were filled and timed again on 2026-12-24, in three steps.

6.1 Metal2 and Metal3 at 42% over the die
-----------------------------------------

On the layouts of commit 1c04324 the 36% fill left one 800 um window over
the east SRAMs at 24.95% of Metal2, under the kit's 25% (M2Fil.h).
Commit 89c08e2 filled the top's Metal2 and Metal3 to 42% over the die,
which needed fill 0.42 um from the wires everywhere (Metal2 42.57% over
the die, 34.95% in its lowest window; Metal3 42.56% and 34.93%). The top's
sign-off with ``--record`` on that fill (commit 2f8c32e) gave SIGNOFF
OPEN with only drc open, on TM2.c alone, and its LVS took the lane's GDS
from the lane's passed run. ``make fill-timing`` on it measured:

=====================================  ==========  ==========  ========
Worst slack (ns), layouts of 1c04324   Without     With fill   Change
=====================================  ==========  ==========  ========
Lane alone, setup, slow                +0.235      +0.024      -0.211
Lane alone, hold, fast                 +0.062      +0.060      -0.002
Both levels flat, setup, slow          -0.086      -0.221      -0.135
Both levels flat, hold, fast           +0.039      +0.009      -0.030
=====================================  ==========  ==========  ========

The flat setup path from ``u_dec.in_select[0]`` to
``u_collect.in_data[8]`` lost 215 ps, spread over the launch and capture
clock trees and the data path. The lane's figure is that of the lane's
own layout and fill, which 89c08e2 did not change: its worst path with
fill is the enable of ``clockgate$_554``, a chain of size-1 buffers and
inverters from repair, where the lane without fill has 0.235 ns on
another path. Until commit d2ebdde the script named the first path of
the first group, not the worst one.

6.2 Closer fill only in the low windows
---------------------------------------

Commit d2ebdde fills the die as in section 2 (36%) and then, in each
800 um window under 30%, cuts the near band again at closer keep-outs
inside those windows only, keeping the widest keep-out that lifts every
window to 30% (``--window-floor``). On the layouts of 1c04324 four
windows were under 30%, and 0.6 um lifted Metal2 to 30.47% and Metal3 to
30.58% at the lowest. The flat setup cost fell to 110 ps (-0.086 to
-0.196 ns) and the flat fast hold cost to 28 ps (+0.039 to +0.011 ns),
still above the 60 ps that flat timing kept in hand, while flat timing
read +0.072 ns.

6.3 The top rebuilt with more setup margin
------------------------------------------

Commit b78f740 repairs the top's setup with 0.5 ns in hand in place of
0.3 ns; the lane is unchanged. On the rebuilt top the windowed fill gave
the densities below (``make fill``, ``build/partinico_pm/fill_density.txt``).

=============  ===========  ====================
Top layer      Density (%)  Lowest 800 um window
=============  ===========  ====================
Activ          36.53        32.16
GatPoly        18.71        17.69
Metal1         39.36        37.10
Metal2         38.90        30.85
Metal3         38.99        31.64
Metal4         43.62        31.90
Metal5         46.13        35.12
TopMetal1      29.25        28.59
TopMetal2      0.00         0.00
=============  ===========  ====================

``make fill-timing`` on it (commit a61afcd):

=====================================  ==========  ==========  ========
Worst slack (ns), layouts of b78f740   Without     With fill   Change
=====================================  ==========  ==========  ========
Lane alone, setup, slow                +0.235      +0.024      -0.211
Lane alone, hold, fast                 +0.062      +0.060      -0.002
Both levels flat, setup, slow          +0.069      +0.019      -0.050
Both levels flat, hold, slow           +0.227      +0.218      -0.009
Both levels flat, hold, fast           +0.048      +0.044      -0.004
=====================================  ==========  ==========  ========

Every worst slack with the fill drawn as grounded metal, at sign-off's
capacitance spread, is positive at both levels, and ``make fill-timing``
now fails if one is negative (it was seen to fail with a floor of 0.1 ns
and with three of its eight figures). The lane keeps its 0.211 ns inside
its sign-off slack of +0.538 ns. Flat timing keeps 60 ps of setup and 17
ps of hold in hand, above the 50 and 9 ps measured here.

6.4 Two Liberty revisions
-------------------------

Sign-off and the flow read the standard cells' Liberty from the flow's
platform (revision 0.1.3), while flat timing, the fill timing, the views
and the read-back read the kit's own copy (revision 0.1.4), which gives
each input pin a capacitance range and so a larger load in setup
analysis. On the top's sign-off parasitics of the layouts of 1c04324,
flat timing gave -0.050 ns with the kit's copy and +0.159 ns with the
platform's, where sign-off read +0.1585 ns on the same path
(``u_dec.in_select[0]`` to ``u_collect.in_data[35]``). The kit's copy
thus reads about 0.2 ns slower on the top's worst paths. Flat timing
takes the flow's parasitics at nominal capacitance, which reads faster
than sign-off's spread, so its figures lie on neither side of sign-off's
by rule. The hand-off views follow the kit's copy, which a chip's flow
would read.

7 Open items
============

* TM1.c at the lane and TM2.c at both levels, as in section 4.
* The top's extra rules, which its configuration leaves out, were not
  run on the filled GDS.
* The abstract obstructs TopMetal1 between the supply pins in 456
  rectangles (``scripts/top_views.tcl``). ``scripts/check_lef.tcl``
  passed all 16 of its items on the abstract of ``make views`` at commit
  e96afc0, and failed on copies with one rectangle removed and with one
  widened onto a supply pin's spacing. ``make views-check`` passed on the
  views of release 1.1, read-back included.
* LVS of the filled top passed in the top's sign-off runs of release
  1.1, and the stricter antenna reading of its filled GDS flagged no
  gate (run record "Release 1.1").
