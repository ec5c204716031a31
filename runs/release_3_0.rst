Release 3.0
===========

Release 3.0 lays out both products again on a layout flow whose timing follows sign-off's: the flow's layer and via parasitics are fitted to sign-off's extraction at the slow and fast corners, every constraint file holds data nets to a transition of 1.0 ns, and the repair margins are built from measured parts.
The derivative's spine is widened, and the top registers on lane paths and the SRAM clock pins are aimed in the tree.
The RTL is that of the freeze (ba7ac16), and every limit of the specification is unchanged.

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
The release 3.0 table was made for the 6-channel lane only, from its record run in the release checkout; the correlation target refused the derivative's lane's record run as one of another DEF, a refusal that was not followed up, and the tops' record runs were killed (section 7).
At the tops the routed check, which extracts and times as sign-off does, read +0.180 ns (6-channel) and +0.1805 ns (derivative) setup at the slow corner.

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
partinico_pm12      4,113           1.997            0.911
==================  ==============  ===============  ============================

The release 3.0 column is the routed stage's worst pin at the slow corner in func mode (``scripts/stage_timing.tcl`` on the DEFs of the release checkout, which reads it as sign-off does); sign-off's electrical check passed at both lanes and at one top before the tops' runs were killed (section 7).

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
Logic cells             38,231 / 37,763             39,589 / 37,903             46,750 / 48,702             52,600 / 55,495
Logic cell area (um2)   652,881 / 659,750           666,504 / 659,476           836,770 / 865,224           944,963 / 977,891
Buffers from repair     4,227 / 4,409               5,063 / 4,553               9,338 / 11,402              12,786 / 14,133
Cells resized           812 / 2,211                 773 / 1,782                 795 / 1,382                 1,967 / 2,368
Power, slow (mW)        55.07 / 55.92               56.37 / 55.96               204.7 / not run             393.4 / not run
Setup at sign-off (ns)  +0.362 / +0.406             +0.502 / +0.266             +0.182 / +0.180 (1)         +0.163 / +0.181 (1)
Hold at sign-off (ns)   +0.073 / +0.063             +0.071 / +0.074             +0.080 / n/a                +0.087 / n/a
======================  ==========================  ==========================  ==========================  ==========================

Each cell gives release 2.1 / release 3.0.
(1) the routed check on sign-off's extraction; the tops' record runs of release 3.0 were killed before their figures.
Fast-corner power and the idle ratio were not measured on release 3.0's layouts, since they run after the top's record run.

The lower setup margins did not save area: repair after global routing works on the estimate of section 1, which reads setup 0.2 to 0.4 ns below the routed layout, and inserts buffers (``rebuffer``) to meet the margin there.
The 6-channel top gained 2,064 of them and the derivative's 1,347.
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
partinico_pm12      75      15      33      14      137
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
the released layout (scan enable repair, SRAM clock step)       137
==============================================================  ==================

Lanes at 72%, 73% and 75% each left 1 to 5 tracks of overflow in the lane itself, at the edge's north end, where the loop filter's multipliers sat beside the gain pins under the monitor taps.
With the broadcast pins moved below the sample and control inputs the lane at 75% ended with none; the scan enable repair of section 2 later moved its cells and left it 2 tracks over, one each on Metal3 and Metal5.
The remaining overflow of the derivative lies at the collection band's south approach, in C1 between the fast Fourier transform banks and in the west strip's south end, a few tracks at each, and the 6-channel top's lies in single tracks beside its lanes' result pins and in its spine.
Detailed routing cleared all of it with no violation.

5 Clock arrival of the lane path registers and the SRAM pins
------------------------------------------------------------

After the tree each top measures its lane path registers against the lane clock pins' arrival plus the routed lane's mean insertion on sign-off's parasitics (about 1.18 ns at the slow corner in the 6-channel lane), and buffers the lane clock pins where the group stands late (``flow/common/lane_path_clock.tcl``).
On the released layouts the tree's estimate put the 813 registers of the 6-channel top at -0.031 to +0.085 ns and the derivative's 1,422 at -0.047 to +0.097 ns, inside the 0.15 ns that the step aims at, so no buffer was needed; on release 2.1's derivative tree the same step had placed six.
The flat clock script measures them on the routed levels with sign-off's parasitics, as listed below.

The flat clock script was not run on the released layouts, because it reads the tops' record runs, which were killed.
On the layouts of 45cd41b, which had the same lane path step, it read 0.110 / 0.079 / 0.065 ns at the 6-channel top and 0.157 / 0.087 ns (slow / typical, fast not read) at the derivative, against the 0.25 ns limit, with every row of the clock budget passing at the slow corner (macro pins included).

The SRAM clock pins of the first 6-channel layout of this release stood up to 0.178 ns after their earliest read flip-flop, against the 0.1 ns of the clock budget.
After the tree each top now moves a late SRAM pin's own leaf buffer onto the net of its gated branch that puts it 0.12 ns ahead of its earliest reader in the estimate (``flow/common/macro_clock.tcl``; 8 leaf buffers at each top), and the ECO stage gives a pin that still stands more than 0.05 ns late on sign-off's parasitics a ``sg13g2_buf_16`` leaf.
At the 6-channel top that stage found banks 0, 1 and 3 0.126 to 0.220 ns late; the stronger leaf raised the worst setup slack from +0.042 to +0.180 ns, where an SRAM read path had been the worst, but left banks 0, 1 and 3 late, as the flat clock figures show.
The tree's estimate misjudged those pins by up to 0.29 ns, because each is driven from a single weak leaf buffer over a long wire whose route the estimate does not see.

6 The 6-channel block laid out again
------------------------------------

The 6-channel block was laid out again from its frozen netlists on the revised flow: lanes at 70% as before, the top at its 3:2 outline, with the margins, the transition limit, the lane path and SRAM clock steps and, new at this top, the ECO stage on sign-off's parasitics.
Its first global route left 27 tracks of overflow, 17 on Metal2 and 10 on Metal4, single tracks beside the lanes' result pins and in the spine; the lanes at 75% were tried for this top too and left 45.

The metal-only ECO rehearsal was run again on the new layout (``make eco-rehearsal`` in the release checkout of 4ce3052, whose 6-channel layout is byte for byte that of the release): the spare ``spare_apb0_buf1_0`` was joined into net ``_14934_``, routed with no violation, timing was met through it, and all 10 base layers of the new GDS equal those of the routed top.

::

    PASS eco rehearsal: spare_apb0_buf1_0 joined into _14934_ and routed with no violation
    PASS eco rehearsal: timing met through spare_apb0_buf1_0 on _14934_
    PASS base layers: 10 layers equal between build/partinico_pm/final.gds and .../eco_rehearsal/6_final.gds

The kit's extra DRC rules were started on the new filled GDS of the 6-channel top and stopped after 12 minutes, because the release checkout's memory ran short; they were not run on either top of this release.

7 Release runs
--------------

``make signoff`` was run as committed, in one command, in a clean checkout of commit 50eed13 beside a link to the locked limits, with an empty build folder: ``make signoff``, from 14:11:50 to 15:26:44 UTC, when it stopped.
It builds both products from their netlists, signs off each lane with ``--record`` and in its release run, then each top, runs the density configurations beside them, and the project's own checks after each top's record run.
Two commits that hold only the rebuilt views were fast-forwarded into the checkout while its lanes were being signed off, before any top's run read them: e2d1c63, whose 6-channel views the rebuild had left unchanged, and ffbcea8 with the derivative's; nothing that the build reads besides ``views/`` differs from 50eed13.
A first such run, at 4ce3052, ended 83 minutes in: its derivative top failed the electrical check on the five test-port pins of section 2, and its 6-channel top's record run was killed by the kernel for memory, with an extra DRC run, the ECO rehearsal and a CI trial beside it.

The verdicts are listed below.

==================  ==========================================  ==============================================
Level               Record run (``--record``)                   Release run
==================  ==========================================  ==============================================
tracking_lane       SIGNOFF PASS (27 passed)                    SIGNOFF PASS (28 passed)
tracking_lane_pm12  SIGNOFF PASS (27 passed)                    SIGNOFF PASS (28 passed)
partinico_pm        killed for memory after 31 minutes          not started
partinico_pm12      killed for memory after 31 minutes          not started
==================  ==========================================  ==============================================

The density configurations of all four levels ended open only on their listed 'tool:' rows (TM1.c and TM2.c at the lanes, TM2.c at the tops).
Both tops' record runs had passed lock, design, bench, crossings, equivalence, grid, placement, size, structure, antenna and rebuilt (the committed views equal to the rebuilt ones), and one of them also parasitics, slack, electrical and coverage, when the kernel killed them, with the two tops' runs, both top density runs and the two lanes' release runs side by side in 47 GB.
``make signoff`` now runs the products one after the other.

The figures of the record runs and own checks are those of the README's table.

The project's own checks run after each top's record run and were not reached; they are listed under section 8.

8 Not run and open
------------------

* The first global route ends with overflow at three levels: 2 tracks at the derivative's lane, 27 at the 6-channel top and 137 at the derivative's top (section 4). Detailed routing cleared all of it with no violation, but the issue's bar of none at every level is missed there.
* The lower setup margins cost area: the global-route estimate reads setup 0.2 to 0.4 ns below the routed layout, and repair there works to the margin on it (section 3). Repair at global routing with the measured residual, or none, was not tried.
* The tree's estimate misjudges the SRAM clock pins, each behind one weak leaf buffer, by up to 0.29 ns; the ECO stage's stronger leaf brings the 6-channel top's read paths to +0.180 ns, and at that stage banks 0, 1 and 3 still read 0.147 to 0.175 ns late against the clock budget's 0.1 ns, which the flat clock script, not run on these layouts, would fail.
* The correlation table's earlier stages are not bound; global routing's figures read 0.2 to 0.4 ns below the routed layout's. The release 3.0 table covers the 6-channel lane only.
* The metal-only ECO rehearsal ran on the release checkout of 4ce3052, whose 6-channel DEF is byte for byte that of 50eed13 (e3eb94e617e0); it was not repeated at 50eed13.
* The tops of release 3.0 are not signed off: both record runs were killed for memory, and neither release run, the own checks (flat timing and clock, fill timing, views check, antenna reading, current density, idle and fast-corner power, scan shift, correlation) nor the kit's extra DRC rules ran on them. The released hand-off of both products stays that of release 2.1 (commit 55b739e).
* CI was not run on the final commit before it landed; the trial on 45cd41b ran the 6-channel steps in 37 minutes on a loaded machine and was stopped, and the derivative's steps now run beside them, so CI may exceed its 30 minutes.
* The review's findings R5-1, R5-8 and R5-10 stay open until the tops' sign-off runs; R5-6's question, whether the widening was needed for routability rather than for global route's count, stays a judgement.
