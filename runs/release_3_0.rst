Release 3.0
===========

Release 3.0 lays out both products again on a layout flow whose timing follows sign-off's: the flow's layer and via parasitics are fitted to sign-off's extraction at the slow and fast corners, every constraint file holds data nets to a transition of 1.0 ns, and the repair margins are built from measured parts.
The derivative's spine is widened, and the top registers on lane paths and the SRAM clock pins are aimed in the tree.
The RTL is that of the freeze (ba7ac16), and every limit of the specification is unchanged.
All four levels are signed off: ``make -k signoff`` in a clean checkout of commit ac28a0c gave SIGNOFF PASS with ``--record`` and in the release run at every level, and every own check of both products passed (section 7).

1 Parasitics by corner
----------------------

The flow of release 2.1 timed placement, the tree and global routing on the platform's nominal layer values and extracted the routed layout once with the platform's cut resistances, 2 ohm a via where sign-off takes 20.
``make layer-rc`` fits each layer's resistance and capacitance and each via's resistance to sign-off's SPEF of release 2.1's two lanes and derivative (117,769 signal nets), at each corner, and writes ``flow/common/layer_rc.tcl``, which every stage of the flow reads (``LAYER_PARASITICS_FILE``).
The fit reproduces each net's resistance within 0.2% and its capacitance at a median of 1.05 to 1.09 times the extracted value (table in ``doc/layer_rc.rst``).
After detailed routing the flow now extracts the layout from its DEF in OpenROAD with sign-off's rules, cut resistances and corner factors, and its routed figures equalled sign-off's to the picosecond at both lanes, in both modes at both corners.

The flow's worst slack at each stage against sign-off's is listed below for func mode, setup at the slow corner and hold at the fast corner, as ``make correlation`` tables it (the full tables, both modes and corners, are ``runs/release_3_0/correlation_release_2_1.csv`` and ``correlation_release_3_0.csv``).
Before is release 2.1's flow on its own layouts with the platform's values; its routed row is the stock flow's final report.
After is this release's flow on its layouts.

========================  ====================  ====================  ====================  ====================
Stage, ``tracking_lane``  2.1 setup, slow       2.1 hold, fast        3.0 setup, slow       3.0 hold, fast
========================  ====================  ====================  ====================  ====================
Placement                 -0.021 / +0.362       +0.086 / +0.073       +0.050 / +0.406       +0.086 / +0.063
After the tree            +0.450 / +0.362       +0.084 / +0.073       +0.376 / +0.406       +0.080 / +0.063
After global route        +0.445 / +0.362       +0.084 / +0.073       +0.182 / +0.406       +0.065 / +0.063
Routed                    +0.410 / +0.362       +0.078 / +0.073       +0.406 / +0.406       +0.063 / +0.063
========================  ====================  ====================  ====================  ====================

Each cell gives the flow's figure and sign-off's, in ns.
The other levels of release 3.0 read as below (same columns, release 3.0 only; release 2.1's are in ``correlation_release_2_1.csv``).

==================  ====================  ====================  ====================  ====================
Level               ``tracking_lane_pm12``                      ``partinico_pm``
------------------  ------------------------------------------  ------------------------------------------
Stage               setup, slow           hold, fast            setup, slow           hold, fast
==================  ====================  ====================  ====================  ====================
Placement           +0.180 / +0.266       +0.086 / +0.074       +0.370 / +0.242       -0.212 / +0.092
After the tree      +0.417 / +0.266       +0.080 / +0.074       +0.219 / +0.242       +0.100 / +0.092
After global route  -0.070 / +0.266       +0.056 / +0.074       -0.279 / +0.242       +0.089 / +0.092
Routed              +0.266 / +0.266       +0.074 / +0.074       +0.242 / +0.242       +0.092 / +0.092
==================  ====================  ====================  ====================  ====================

At the derivative's top the flow read +0.422, +0.377 and +0.151 ns setup (slow) and -0.256, +0.100 and +0.072 ns hold (fast) at placement, after the tree and after global route, against sign-off's +0.367 and +0.064 ns, and its routed stage, after the ECO stage, equalled sign-off's.
The full tables are the concatenation of the four levels' ``build/LEVEL/correlation/LEVEL.csv``, as ``scripts/correlation.py`` writes them in ``make correlation``.
The release 3.0 table covers all four levels, from the record runs of the release checkout (section 7); there ``make correlation`` passed at every level, the routed figures equalling sign-off's within 1 ps in both modes at both corners.
In the checkout of 50eed13 the derivative's lane's table had been refused, because its record run there was one of another DEF than the one then built; in the release checkout it read the current DEF.

Placement is timed before any setup repair and with ideal clocks, so its figures are not bound.
After global routing the estimate reads setup 0.2 to 0.4 ns below the routed layout at every level of this release, because global routing takes every net through the routing cells' centres and counts a via at each layer change, each at sign-off's 20 ohm, where the platform took 2 ohm.
Repair at global routing therefore adds buffers against a pessimistic estimate (section 3).
Release 2.1's own routed figures read up to 0.217 ns optimistic on the derivative, which its ECO stage then had to close on sign-off's parasitics.

2 Transition limit
------------------

Every constraint file now sets a maximum transition of 1.0 ns on the design, and every sign-off configuration names it.
On release 2.1's layouts sign-off's electrical check, given the new constraints, read the transitions below at the slow corner.

==================  ==============  ===============  ============================
Level               Pins over 1.0   Worst (ns)       Release 3.0, worst (ns)
==================  ==============  ===============  ============================
tracking_lane       62              1.37             0.626
tracking_lane_pm12  131             1.38             0.648
partinico_pm        1,549           2.109            0.974
partinico_pm12      4,113           1.997            0.918
==================  ==============  ===============  ============================

The release 3.0 column is sign-off's electrical check in the record runs of the release checkout (section 7), slow corner, func mode: no pin over the limit at any level, corner or mode.
The worst pins are ``load_value_q[5]`` (6-channel lane), ``lock_level_q[4]`` (derivative's lane), the input of the repair buffer ``load_slew16362`` (6-channel top) and ``_37917_/A2`` (derivative's top).

The first layouts of this release still left the scan enable trees over the limit (1.06 ns at the derivative's lane, 1.28 ns and 1.32 ns at the tops), because design repair passes over nets that case analysis holds constant, and both modes hold ``scan_en``.
The hook that frees the test ports for the shift-path hold repair now repairs the design first (``flow/common/scan_hold.tcl``), with 30% of the limit in hand.
At the derivative's top the lanes' antenna diodes, placed after that repair, still left five pins of the ``test_mode`` and scan enable trees at up to 1.053 ns, and its first record run failed the electrical check on them.
The ECO stage now frees the test ports for a second design repair when a pin stands over the limit on sign-off's parasitics (``flow/common/eco.tcl``): five pins before, none after; the 6-channel top had none over and is unchanged by it.
No macro pin needed an entry under ``[[timing.macro_pin]]``.

3 Margins and what they cost
----------------------------

The margins and their parts are those of the specification, chapter "Layout flow", section 3.
Setup is repaired with 0.30 ns at both lanes and 0.15 ns at both tops, where release 2.1 took 0.3 and 0.5 ns at the lanes and 0.5 ns at the tops; the derivative's ECO stage keeps 0.15 ns.
The lane's timing view on sign-off's extraction gives the top a minimum period of the period less the lane's register-to-register slack within 1 ps (6.1734 ns against 6.666 - 0.4933 = 6.1727 ns on the first 6-channel lane of this release), so the 0.25 ns that release 2.1's lanes kept for their views is no longer needed.

The levels of both releases compare as listed below (``scripts/repair_count.py`` on each routed DEF for cells, area, inserted buffers and resized cells).

======================  ==========================  ==========================  ==========================  ==========================
Figure                  ``tracking_lane``           ``tracking_lane_pm12``      ``partinico_pm``            ``partinico_pm12``
======================  ==========================  ==========================  ==========================  ==========================
Logic cells             38,231 / 37,763             39,589 / 37,903             46,750 / 48,701             52,600 / 55,612
Logic cell area (um2)   652,881 / 659,750           666,504 / 659,476           836,770 / 865,198           944,963 / 978,918
Buffers from repair     4,227 / 4,409               5,063 / 4,553               9,338 / 11,401              12,786 / 15,427
Cells resized           812 / 2,211                 773 / 1,782                 795 / 1,382                 1,967 / 2,632
Power, slow (mW)        55.07 / 55.92               56.37 / 55.96               204.7 / 208.3               393.4 / 390.5
Power, fast (mW)        n/a / 83.2                  n/a / 83.2                  305.4 / 310.5               585.1 / 581.2     
Idle ratio, slow        n/a                         n/a                         11.40% / 11.28%             7.85% / 7.78%
Setup at sign-off (ns)  +0.362 / +0.406             +0.502 / +0.266             +0.182 / +0.242             +0.163 / +0.367
Hold at sign-off (ns)   +0.073 / +0.063             +0.071 / +0.074             +0.080 / +0.092             +0.087 / +0.064
======================  ==========================  ==========================  ==========================  ==========================

Each cell gives release 2.1 / release 3.0; release 3.0's figures are those of the record runs and own checks of the release checkout (section 7), the counts ``scripts/repair_count.py`` on its routed DEFs.
Setup is at the slow corner and hold at the fast corner, func mode; power is sign-off's on the workload, at the fast corner by ``make fast-power``, and the idle ratio that of ``make idle-power``, since release 3.0 on sign-off's parasitics.

The lower setup margins did not save area: repair after global routing works on the estimate of section 1, which reads setup 0.2 to 0.4 ns below the routed layout, and inserts buffers (``rebuffer``) to meet the margin there.
The 6-channel top gained 2,063 of them and the derivative's 2,641, the derivative's ECO stage adding 235 changed cells of its own.
Repairing at global routing with a margin lowered by that measured residual, or leaving setup repair to the tree stage and the routed ECO stage, would take back that area; it was not tried in this release.

4 The derivative's global route
-------------------------------

The first global route of each level ends with the overflow listed below, by layer.

==================  ======  ======  ======  ======  =====
Level               Metal2  Metal3  Metal4  Metal5  Total
==================  ======  ======  ======  ======  =====
tracking_lane       0       0       0       0       0
tracking_lane_pm12  0       1       0       1       2
partinico_pm        17      0       10      0       27
partinico_pm12      176     22      52      18      268
==================  ======  ======  ======  ======  =====

Release 2.1's derivative left 6,632 tracks at its first global route.
The lanes' and the 6-channel top's first global routes of release 2.1 were not recorded.

On release 2.1's floorplan the flow of this release left 6,117 tracks of overflow, 5,783 of them in the spine, where the results of all six lanes meet the collection band at the middle row's result pins and at the north row's, and most of the rest in C3 at the west corner of ``u_fir_sum2``.
The spine of 386.40 um offers 1,167 vertical tracks after the global router's reserves on Metal2 and Metal4, against about 1,460 wires at the north cut and about 1,690 at the collection band.
The attempts below were judged at the first global route.

==============================================================  ==================
Floorplan                                                       First global route
==============================================================  ==================
release 2.1's, lanes at 70%, spine 386.40 um                    6,117 tracks
lanes at 75%, spine 586.08 um                                   458
and the third sum and coefficient table against the east edge   254
and the banks of R1 three side gaps apart, bank 3 100 um east   100
same, with the collection band over the middle lanes' results   416 (not taken)
the layout of 50eed13 (scan enable repair, SRAM clock step)     137
the released layout (lane clock pins driven by buf_16)          268
==============================================================  ==================

Lanes at 72%, 73% and 75% each left 1 to 5 tracks of overflow in the lane itself, at the edge's north end, where the loop filter's multipliers sat beside the gain pins under the monitor taps.
With the broadcast pins moved below the sample and control inputs the lane at 75% ended with none; the scan enable repair of section 2 later moved its cells and left it 2 tracks over, one each on Metal3 and Metal5.
The remaining overflow of the derivative lies at the collection band's south approach, in C1 between the fast Fourier transform banks and in the west strip's south end, a few tracks at each, and the 6-channel top's lies in single tracks beside its lanes' result pins and in its spine.
With the derivative's last step, the stronger drivers on the lane clock pins after the tree (section 5), the layout from there on came out otherwise, and its first global route left 268 tracks where that of 50eed13 left 137, 176 of them on Metal2; the step was judged on flat clock and sign-off, and where the added overflow lies was not read from a congestion map.
Detailed routing cleared all of it with no violation.

5 Clock arrival of the lane path registers and the SRAM pins
------------------------------------------------------------

After the tree each top measures its lane path registers against the lane clock pins' arrival plus the routed lane's mean insertion on sign-off's parasitics (about 1.18 ns at the slow corner in the 6-channel lane), and buffers the lane clock pins where the group stands late (``flow/common/lane_path_clock.tcl``).
On the released layouts the tree's estimate put the 813 registers of the 6-channel top at -0.031 to +0.085 ns and the derivative's 1,422 at -0.093 to +0.051 ns, inside the 0.15 ns that the step aims at, so no buffer was needed; on release 2.1's derivative tree the same step had placed six.
The flat clock script measures them on the routed levels with sign-off's parasitics, as listed below (``make flat-clock`` in the release checkout, section 7).

==================  =====================  =====================  =====================
Product             Slow                   Typical                Fast
==================  =====================  =====================  =====================
``partinico_pm``    0.173 ns               0.141 ns               0.103 ns
``partinico_pm12``  0.181 ns               0.116 ns               0.080 ns
==================  =====================  =====================  =====================

The figure is the largest distance of a top register on a lane path from the lane registers' mean clock arrival, against 0.25 ns; release 2.1's derivative stood at 0.292 ns.

The SRAM clock pins of the first 6-channel layout of this release stood up to 0.178 ns after their earliest read flip-flop, against the 0.1 ns of the clock budget.
After the tree each top now moves a late SRAM pin's own leaf buffer onto the net of its gated branch that puts it 0.12 ns ahead of its earliest reader in the estimate (``flow/common/macro_clock.tcl``; 8 leaf buffers at each top), and the ECO stage acts again on sign-off's parasitics of the routed top (``flow/common/eco.tcl``).
The tree's estimate misjudged those pins by up to 0.29 ns, because each is driven from a single weak leaf buffer over a long wire whose route the estimate does not see.
In the layouts of 50eed13 the ECO stage gave a pin more than 0.05 ns late a ``sg13g2_buf_16`` leaf, which raised the 6-channel top's worst setup slack from +0.042 to +0.180 ns, where an SRAM read path had been the worst.
Flat clock, run on those layouts in a second checkout with the tops' parasitics-only runs (not part of a record run), still failed banks 0, 1 and 3 at 0.151 to 0.163 ns (slow) and banks 0 and 1 at 0.101 and 0.102 ns (fast).
Tracing the tree showed the cause: banks 0 and 1 hang from one ``sg13g2_inv_2`` (``clkbuf_4_12_0__01503_``) that drives three buffers at 0.19 ns of slew, and bank 3 from a ``sg13g2_inv_1``; the stronger leaves had only loaded them more.
The ECO stage now gives a pin that is still more than 0.02 ns late the smallest stronger size of that inverter or buffer which brings it level with its earliest reader on sign-off's parasitics (commit ac28a0c); trial resizes on those parasitics had read 0.006, 0.007 and -0.060 ns.

::

    eco_macro_clock u_acq.u_fft_bank0.u_macro/A_CLK +0.147 ns, tree cell clkbuf_4_12_0__01503_ sg13g2_inv_2 now sg13g2_inv_8, -0.011 ns
    eco_macro_clock u_acq.u_fft_bank3.u_macro/A_CLK +0.182 ns, tree cell clkbuf_4_11_0__01503_ sg13g2_inv_1 now sg13g2_inv_4, -0.020 ns
    PASS flat_clock slow macro_to_reader    0.004 ns  limit  0.10 ns  u_acq.u_fft_bank0.u_macro/A_CLK at 1.999 ns, 64 read flip-flops 1.995 to 2.197 ns
    PASS flat_clock slow macro_to_reader    0.013 ns  limit  0.10 ns  u_acq.u_fft_bank1.u_macro/A_CLK at 2.008 ns, 64 read flip-flops 1.995 to 2.196 ns
    PASS flat_clock slow macro_to_reader   -0.032 ns  limit  0.10 ns  u_acq.u_fft_bank3.u_macro/A_CLK at 1.954 ns, 64 read flip-flops 1.986 to 2.205 ns

On the released 6-channel top the latest SRAM pin stands 0.019 ns after its readers at the slow corner, 0.036 ns at the typical and 0.043 ns at the fast, and the top's worst setup slack rose from +0.180 to +0.242 ns at sign-off.
The derivative's SRAM pins needed no resize of a tree cell in its ECO stage; its latest SRAM pin stands 0.006 ns (slow), 0.025 ns (typical) and 0.047 ns (fast) after its readers.

The same flat clock run on the derivative of 50eed13 found one lane 1.401 ns from its clock pin to its registers at the slow corner, against the clock budget's 1.40 ns (the other five 1.392 to 1.397 ns).
The derivative's lane at 75% has a longer tree than at 70% (1.199 ns in release 2.1), and its time follows the slew at the pin: in the layout of 50eed13 the lanes' first buffers saw 0.079 to 0.085 ns of slew, and in the trial below the lane whose first buffer saw 0.041 ns read 1.374 ns.
A trial in the ECO stage that drove the six lane clock pins with ``sg13g2_buf_16`` read 1.385 ns on the old parasitics but 1.425 ns once routed, because the stage's incremental route took one such net down to Metal2 for 192 um and its slew rose from 0.085 to 0.132 ns; that trial was not kept.
The derivative's top now resizes those six buffers after the tree, before timing repair, so that the router lays their nets with the tree's rule (``flow/partinico_pm12/lane_clock_driver.tcl``, commit 731f833); the pins' estimated slew fell from 0.085 to 0.093 ns to 0.043 to 0.062 ns.

::

    lane_clock_driver u_pm.gen_lane[1].u_lane clkbuf_0__02365_ sg13g2_buf_8 now sg13g2_buf_16, pin slew 0.092 ns now 0.061 ns
    PASS flat_clock slow lane_insertion     1.391 ns  limit  1.40 ns  u_pm.gen_lane[1].u_lane, pin to register
    PASS flat_clock slow lane_insertion     1.374 ns  limit  1.40 ns  u_pm.gen_lane[3].u_lane, pin to register

Every other row of the clock budget passed at all three corners on both products (section 7).

6 The 6-channel block laid out again
------------------------------------

The 6-channel block was laid out again from its frozen netlists on the revised flow: lanes at 70% as before, the top at its 3:2 outline, with the margins, the transition limit, the lane path and SRAM clock steps and, new at this top, the ECO stage on sign-off's parasitics.
Its first global route left 27 tracks of overflow, 17 on Metal2 and 10 on Metal4, single tracks beside the lanes' result pins and in the spine; the lanes at 75% were tried for this top too and left 45.
The release checkout's routed top has the DEF f5df58e7489a and the filled GDS b29dbebbbbd2 (sha256, first 12 digits); the ECO stage changed 20 cells and routed 32 nets again.

The metal-only ECO rehearsal was run again on that layout, in a second checkout at 731f833 whose 6-channel DEF and filled GDS equal the release checkout's byte for byte (``make eco-rehearsal``): the spare ``spare_apb0_buf1_0`` was joined into net ``_14934_``, routed with no violation, timing was met through it, and all 10 base layers of the new GDS equal those of the routed top.

::

    PASS eco rehearsal: spare_apb0_buf1_0 joined into _14934_ and routed with no violation
    PASS eco rehearsal: timing met through spare_apb0_buf1_0 on _14934_
    PASS base layers: 10 layers equal between build/partinico_pm/final.gds and .../eco_rehearsal/6_final.gds

The kit's extra DRC rules ran once on each top's filled GDS of the release, in that second checkout with an output folder of its own (``signoff run signoff/PRODUCT_extra.toml --only drc -j 2 --out ...``), beside the release checkout's runs; with ``--only drc`` each run's verdict is SIGNOFF PARTIAL, and its drc check passed with no marker.

::

    partinico_pm:   PASS  drc  3 of 3 items passed, 3090 s   ran 862 KLayout rules   (filled GDS b29dbebbbbd2)
    partinico_pm12: PASS  drc  3 of 3 items passed, 4213 s   ran 862 KLayout rules   (filled GDS c920f179a103)

7 Release runs
--------------

``make -k signoff`` was run in one command in a clean checkout of commit ac28a0c, beside a link to the locked limits, with an empty build folder, from 16:23:30 to 19:47:24 UTC (12,234 s, 3 hours 24 minutes).
``-k`` only lets make go on after a failed target, so that one product's miss would not hide the other's figures; no target failed.
It builds both products from their netlists, one after the other, signs off each lane with ``--record`` and in its release run, then each top with ``--record`` beside the density runs, and runs the project's own checks and the top's release run after it.
Three commits were fast-forwarded into the checkout while it ran, each before any step that reads what it changed:

* 252d466 (16:46, during the 6-channel lane's record run): the 6-channel top's views as the checkout had rebuilt them; the top's record run then held the rebuilt views to them (rebuilt check).
* 731f833 (about 16:55, during the same run): the derivative's lane clock drivers; it changes only ``flow/partinico_pm12/``, which no 6-channel step reads, and the derivative's steps, which started at 18:01, read it. The derivative's routed DEF (2534f6552c66) and filled GDS (c920f179a103) equal those of a second checkout that had built the derivative with the same step before it was committed (the step's script then stood in ``flow/common/``, and the ECO stage's unused lane step was already out), which is the layout that the trial figures of section 5 were read on.
* 089ff0c (18:19, during the derivative's lane's record run): the derivative's views, as for the 6-channel top.

Commit 4cec1d5, after the release checkout, takes out of the ECO stage a step that no configuration enabled (the ECO trial of section 5); the 6-channel top rebuilt at 4cec1d5 in the second checkout gave the same DEF, f5df58e7489a.

CI (``.ci/run``, empty HOME) on a fresh clone of 9e09a5f, the release's documentation commit, flowed all four levels through detailed routing and the ECO stages and passed its 37 steps in 1,190 s, within its 30 minutes.

Two earlier attempts did not sign the tops off.
``make signoff`` in a clean checkout of 50eed13 (14:11:50 to 15:26:44 UTC, with the views-only commits e2d1c63 and ffbcea8 fast-forwarded during its lanes' runs) signed off both lanes with ``--record`` and in their release runs, and the density runs of all four levels ended open only on their 'tool:' rows; both tops' record runs were then killed by the kernel for memory after 31 minutes, the two products running side by side with both density runs and both lanes' release runs in 47 GB, so ``make signoff`` now runs the products one after the other.
A first run at 4ce3052 ended 83 minutes in: the derivative's top failed the electrical check on five test-port pins (section 2), and the 6-channel top's record run was killed for memory with an extra DRC run, the ECO rehearsal and a CI trial beside it.

The verdicts of the release checkout are listed below.

==================  ==========================================  ==============================================
Level               Record run (``--record``)                   Release run
==================  ==========================================  ==============================================
tracking_lane       SIGNOFF PASS (27 passed)                    SIGNOFF PASS (28 passed)
partinico_pm        SIGNOFF PASS (31 passed)                    SIGNOFF PASS (32 passed)
tracking_lane_pm12  SIGNOFF PASS (27 passed)                    SIGNOFF PASS (28 passed)
partinico_pm12      SIGNOFF PASS (31 passed)                    SIGNOFF PASS (32 passed)
==================  ==========================================  ==============================================

::

    SIGNOFF PASS partinico_pm: 31 passed; not applicable: frozen, faults, record
    SIGNOFF PASS partinico_pm: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS partinico_pm12: 31 passed; not applicable: frozen, faults, record
    SIGNOFF PASS partinico_pm12: 32 passed; not applicable: frozen, faults

The density configurations of all four levels ended open only on their listed 'tool:' rows: TM1.c and TM2.c at both lanes, TM2.c at both tops.
The own checks of both products passed, as listed below.

=============================================  ======================================  ======================================
Check                                          ``partinico_pm``                        ``partinico_pm12``
=============================================  ======================================  ======================================
Flat setup, slow, func / shift                 +0.242 / +1.081 ns                      +0.266 / +0.637 ns
Flat hold, fast / slow                         +0.079 / +0.311 ns                      +0.064 / +0.286 ns
Flat clock insertion / skew, slow              2.310 / 0.455 ns                        2.520 / 0.409 ns
Lane pin to register, worst, slow              1.272 ns                                1.391 ns
Fill timing, worst slack with fill             +0.066 ns (lane hold, fast)             +0.079 ns (lane hold, fast)
Views read back against flat timing            6 ps slow, 5 ps fast                    17 ps slow, 4 ps fast
Idle power against full load, slow             11.28%                                  7.78%
Power at the fast corner                       310.5 mW                                581.2 mW
Current density, worst of its limit            40.32% (top Metal5, VDD)                56.23% (top Metal5, VDD)
Antennas across the lane edge, stricter deck   0 gates flagged                         0 gates flagged
Scan shift                                     2 lane chains, 10 top chains            2 chains in each lane, 16 top chains
Correlation, routed against sign-off           within 1 ps at both levels              within 1 ps at both levels
Loop latency, four-state, utilization          pass                                    pass
=============================================  ======================================  ======================================

8 Not run and open
------------------

* The first global route ends with overflow at three levels: 2 tracks at the derivative's lane, 27 at the 6-channel top and 268 at the derivative's top (section 4). Detailed routing cleared all of it with no violation, but the release's bar of none at every level is missed there.
* The lower setup margins cost area: the global-route estimate reads setup 0.2 to 0.5 ns below the routed layout, and repair there works to the margin on it (section 3). Repair at global routing with the measured residual, or none, was not tried.
* The correlation table's earlier stages are not bound; global routing's figures read up to 0.52 ns below the routed layout's.
* The tree's estimate misjudges the SRAM clock pins by up to 0.29 ns; the ECO stage corrects them on sign-off's parasitics, so the SRAM clock budget rests on that stage and is judged only by flat clock.
* The derivative's lanes stand 9 ps inside the 1.40 ns from clock pin to register, on a lane whose own tree takes most of it; a lane hardened again would need a shorter tree.
* The review's finding R5-6 stays a judgement: whether the widening was needed for routability rather than for global route's count.
