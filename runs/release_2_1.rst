Release 2.1
===========

Release 2.1 gives the 12-channel derivative ``partinico_pm12`` the 3:2 outline and the register-bank clock gates that release 2.0 missed, on a lane hardening of its own, ``tracking_lane_pm12``.
The hand-off SPEF and Liberty views of every level are now written on sign-off's own extraction.
The 6-channel block keeps its released layout and is signed off again with the renewed lane views.
The RTL is that of the freeze (ba7ac16).

1 Clock gating at every top
---------------------------

The synthesis script applied the reset and test-mode timing that lets synthesis find the register-bank enables only to a top named ``partinico_pm``.
It now takes each reset as a port and, where the reset enters through a synchronizer, the clock of that synchronizer (``core_rst_n:clk_core presetn:pclk`` at both tops, ``core_rst_n`` alone at the lane), and times those resets and ``test_mode`` as inputs of their clocks.
The 6-channel block's netlists are unchanged, and so are its layouts, as the hashes below show (sha256, first 12 digits).

============================  ============  ============  ==============================
File                          Release 1.2   Release 2.1   Built in
============================  ============  ============  ==============================
``partinico_pm/synth.v``      907c1901376d  907c1901376d  working tree and clean checkout
``tracking_lane/final.def``   ab244c0ffd9c  ab244c0ffd9c  clean checkout of e6505be
``tracking_lane/filled.gds``  571a055412c4  571a055412c4  clean checkout of e6505be
``partinico_pm/final.def``    7624fa8e240f  7624fa8e240f  clean checkout of e6505be
``partinico_pm/filled.gds``   96424089729b  96424089729b  clean checkout of e6505be
============================  ============  ============  ==============================

The derivative's netlist gained the bank gates, as listed below.

======================  ===========  ===========
Figure                  Release 2.0  Release 2.1
======================  ===========  ===========
Top cells               45,315       39,550
Top cell area (um2)     732,390      693,017
Root clock gates        10           10
Bank clock gates        0            413
======================  ===========  ===========

The equivalence check proved the new netlist equal to the RTL (``EQUIVALENT partinico_pm12``, exit 0), and the lane's netlist is byte for byte that of the 6-channel block's lane.
The floorplan check now counts the clock gates of each synthesized netlist, root gates exactly and bank gates at least.
Given release 2.0's netlist in place of the derivative's, it failed as it should:

::

    PASS root_gates: 10 gates of clock_gate wrappers in .../pm12_r20_synth.v, target exactly 10
    FAIL bank_gates: 0 register-bank gates, target at least 413

2 The derivative's lane hardening
---------------------------------

The level ``tracking_lane_pm12`` is 137 rows tall, as the derivative's row count leaves to each row of lanes, and 1,508.64 um wide at 70% of its cell area (1,502.88 x 510.30 um of core).
Every one of its 490 pins stands on its spine edge, 1.057 um apart.
It placed at 83.7% utilization and routed with no router violation in under two minutes.

The first layout repaired setup with the 0.3 ns in hand of the 6-channel block's lane and signed off at +0.027 ns (run 62).
The worst path ran from ``err_shift_q[3]`` to ``u_loop.error[14]``, and its last gate, a ``sg13g2_nand2_1``, drove 0.18 pF across the lane with a slew of 1.62 ns.
The flow's own extraction read the lane's worst setup at +0.27 ns, and sign-off's slow corner, with 12% more wire capacitance, at +0.03 ns.
With so little slack the lane's timing view would give the top a minimum period above the clock, so the lane is now repaired with 0.5 ns in hand.

::

    setup/func/slow_1p08V_125C 0.027053 ns, err_shift_q[3]$_DFF_PN0_/Q to u_loop.error[14]$_DFFE_PN0P_/D
    SIGNOFF PASS tracking_lane_pm12: 27 passed        (margin 0.5 ns: setup +0.502, hold +0.071 ns)

====================  =============  =============
Figure                Margin 0.3 ns  Margin 0.5 ns
====================  =============  =============
Flow's setup slack    +0.27 ns       +0.57 ns
Sign-off setup slack  +0.027 ns      +0.502 ns
Sign-off hold slack   +0.065 ns      +0.071 ns
Cell area             661,580 um2    676,270 um2
Power                 55.9 mW        56.4 mW
====================  =============  =============

3 The derivative at 3:2
-----------------------

The plan (specification, chapter "12-channel derivative") was reviewed before any layout, and its findings R4-1 to R4-5 are in the design review, section 5.
The die is 3,469.92 x 2,313.36 um with the lanes at x 25.92 and 1,920.96 um in the core, and a spine of 386.40 um between the columns.
Three floorplans were laid out, each judged at placement or at the first global route.

The first held the stream collection, the tap selection and the pilot unit in a region of the spine over the whole middle row, as R4-1 proposed (run 64).
Only the pilot unit's registers carry its name in the flat netlist, so the region held them and left the adders between them free.
Global placement put those gates over the west lanes, and legalization spread a carry chain of 30 gates up to 1.5 mm apart.
Placement repair ended 11.7 ns short on that chain, so the pilot unit was left to the placer.

::

    -17.055 | u_pm.u_pilot.s10_sum\[48\]$_DFF_PP0_/D     (start of placement repair)
    _47918_ (sg13g2_a21o_1) placed at 879, 922 um over lane 2, legalized to 895, 242 um

The second kept the region over the middle row for the collection and the tap selection (run 65).
Placement ended at -0.205 ns, but the first global route overflowed by 11,691 tracks, 8,739 of them on Metal2.
The router counted 1,477 nets across the top of the south row of lanes against 1,185 tracks, and the congestion map showed the overflow at both ends of the region.
The region kept every other cell out (139 cells inside it, 133 of them its own), so it left a hole of 224,000 um2 in the spine, and the cells of the spine crowded at its ends.

The third keeps the two units in a band of 16 rows across the spine at the middle row's result pins, about three times the area of their cells (runs 66 and 67).
Its first global route left 6,632 tracks of overflow, which detailed routing cleared with no violation, and the flow read +0.38 ns.
The ECO stage then read -0.130 ns on sign-off's parasitics, and repaired to +0.069 ns with its setup margin of 0.05 ns, under the 80 ps that flat timing holds back for the fill.
With a margin of 0.15 ns it changed 197 cells and routed 374 nets again, and sign-off read +0.163 ns setup and +0.087 ns hold.

::

    eco_before setup -0.130 hold 0.006
    PASS eco: 197 cells changed, 374 nets routed again
    setup/func/slow_1p08V_125C 0.16327 ns, u_pm.u_dec.in_select[3]$_DFFE_PP0P_/Q to u_pm.u_collect.in_data[34]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C 0.087272 ns, u_pm.u_pilot.queue[2][18]$_DFFE_PP0P_/Q to u_pm.u_pilot.queue[2][15]$_DFFE_PP0P_/SCD

===========================  ===========  ===========  ===========  ===========
Figure                       Run 64       Run 65       Run 66       Run 67
===========================  ===========  ===========  ===========  ===========
Placement WNS (ns)           -11.677      -0.205       -0.205       -0.205
Global-route overflow        n/a          11,691       6,632        6,632
Router violations            n/a          n/a          0            0
Sign-off setup / hold (ns)   n/a          n/a          +0.069 /     +0.163 /
                                                       +0.087       +0.087
===========================  ===========  ===========  ===========  ===========

4 Hand-off views on sign-off's extraction
-----------------------------------------

Each level's SPEF at the slow, typical and fast corners now comes from a sign-off run of the parasitics alone on its routed DEF (under a minute for a lane, about two for a top), and each Liberty view is written in a session of its own corner on that corner's SPEF.
The tops' sign-off reads the lane views written in this way, and the derivative's flow reads them too.
The 6-channel top's flow keeps the lane views that its released layout was placed with.

On the 6-channel block the lane's slow view rose by 53 to 172 ps on every clock-to-output arc (``scan_out[0]`` 2.289 to 2.437 ns), its clock insertion by about 65 ps and its minimum period from 6.259 to 6.307 ns.
At the fast corner every hold constraint rose by 22 to 62 ps.
The 6-channel top's sign-off timing with the renewed lane views read +0.1817 ns setup and +0.0798 ns hold, as the release record does, and its read-back came to 22 ps at the slow corner and 18 ps at the fast one (19 and 15 ps before).

5 Fill timing, extra rules and current density
----------------------------------------------

``make fill-timing`` now times both modes at the slow and fast corners, for the lane alone and flat, with and without the fill drawn as grounded metal, and fails on any of its 48 worst slacks that it cannot read.
It reads the parasitics before the constraints, as sign-off does, so the lane's figures without fill now equal sign-off's, where they were up to 6 ps apart.
On the 6-channel block the fill cost 40 ps of setup flat in func mode and 80 ps in shift mode, 65 ps in the lane, and the worst slack with the fill was +0.073 ns (lane hold, fast corner, both modes).
Flat timing therefore holds back 80 ps of setup for the fill, where it held 60 ps.
On the derivative the worst slack with the fill was +0.072 ns (lane hold, fast corner), and the fill cost 79 ps of setup flat in func mode, 42 ps in shift mode and 63 ps in the lane, within the 80 ps that flat timing holds back.
A run with a floor of 0.1 ns and one figure blanked failed on both, as it should.

The kit's extra DRC rules ran once on the derivative's filled GDS, in the background while the layout closed: on the 1.28 : 1 GDS of release 2.0 they passed in 31 minutes, and on the 3:2 GDS of this release in 49 minutes, with no marker in either (``signoff/partinico_pm12_extra.toml``, ``--only drc``, run 76).

The current-density check now holds the technology LEF's limits to the kit's process specification (SG13G2 Process Specification, Rev. 1.2, section 2.15), which gives them in mA per um of width for the metals and in mA per via for the vias, for 11 years at 105 C.
The check's unit was right, so its figures did not change, and it now fails on a LEF value that differs from the specification (seen with Via1 read per um2) and on sign-off results of another DEF.
The 6-channel block's worst segment is at 39.75% of its limit (top Metal5) and the derivative's at 64.68% (top Metal5).

6 Release runs
--------------

Each product was built with ``make PRODUCT=... signoff`` in a clean checkout, the 6-channel block at commit e6505be and the derivative at commit 9744118, and its chain of level runs, own checks and release runs was run there at commit 054dbd4, after the sign-off command refused a run with both ``--record`` and ``--release``.
The rebuilt DEFs and filled GDS of both products equal those of the working tree byte for byte, and the 6-channel block's equal those of release 1.2.
The record and release runs are listed below (runs 68 to 75).

==================  ===================  =======================  ======================  ==========
Level               Record run           Setup / hold (ns)        Release run             Power
==================  ===================  =======================  ======================  ==========
tracking_lane       SIGNOFF PASS, 27     +0.362 / +0.073          SIGNOFF PASS, 28        55.1 mW
partinico_pm        SIGNOFF PASS, 31     +0.182 / +0.080          SIGNOFF PASS, 32        204.7 mW
tracking_lane_pm12  SIGNOFF PASS, 27     +0.502 / +0.071          SIGNOFF PASS, 28        56.4 mW
partinico_pm12      SIGNOFF PASS, 31     +0.163 / +0.087          SIGNOFF PASS, 32        393.4 mW
==================  ===================  =======================  ======================  ==========

The density runs were open only on their listed TopMetal rows: TM1.c and TM2.c at both lanes, TM2.c at both tops.
The derivative's first density run in its checkout failed, because it started before its lane's run had written the report that lets it trust the lane's GDS; it passed once run after it, and ``make signoff`` now signs off each lane before the density runs start.
Every own check passed on both products, as listed below.

==================================  =========================  =========================
Check                               6-channel block            Derivative
==================================  =========================  =========================
Flat setup, func / shift, slow      +0.182 / +0.799 ns         +0.163 / +0.329 ns
Flat hold, fast / slow              +0.080 / +0.303 ns         +0.087 / +0.211 ns
Flat clock insertion / skew         2.432 / 0.478 ns           2.753 / 0.448 ns
Read-back, slow / fast              22 / 18 ps                 22 / 12 ps
Idle power                          11.40%                     7.85%
Fast-corner power                   305.4 mW                   585.1 mW
Antenna-strict                      0 gates                    0 gates
Scan shift                          2 lane, 10 top chains      2 lane, 16 top chains
Loop latency                        8 cycles                   8 cycles, all 12 channels
Four-state                          0 unknown                  0 unknown
Starting utilization                62.08%                     61.97%
==================================  =========================  =========================

7 Not run and open
------------------

The kit's extra DRC rules were not run again on the 6-channel block, whose filled GDS is that of release 1.2, on which they passed.
Idle power is taken on the flow's extraction of each level, not on sign-off's.
The derivative's top sinks stand within 0.292 ns of its lane registers, 8 ps inside the budget of 0.3 ns.
The two products hold different cells under the lane's name ``tracking_lane``, which a chip that takes both must rename at its merge.
CI took 25 minutes 46 seconds for its 37 steps on a fresh clone of 9744118, while both release checkouts ran beside it, and 18 minutes 3 seconds on a fresh clone of 563142f on a quiet machine.
The Makefile's ``make signoff`` was changed after the release runs to sign off each lane before the density runs, and the 6-channel top's configuration to name its lane's run in place of a pattern, and it was not run again end to end from a clean checkout.
