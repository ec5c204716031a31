Release 4.0
===========

Release 4.0 changes the RTL for two faults that a check of the design at its ports against the specification found, and lays all four levels out again on release 3.0's flow.
A lane start took its cleared loop pipeline as channel 0 data, and a core reset at a coefficient or twiddle write could write another word.
Both mends are in commit 49958df, the only RTL change since the freeze at ba7ac16.
All four levels gave SIGNOFF PASS with ``--record`` in a clean checkout of 4660ba7, and the release runs passed at all four levels (section 4).
Two own checks miss, ``make flat-clock`` at the 6-channel top and ``make views-check`` at the derivative (section 6).

1 Lane start
------------

A start cleared the channel tag of each loop pipeline stage to 0 (``part_chan`` and ``mixed_chan`` in the mixer, ``step_chan`` and ``low_chan`` in the low-pass, ``error_chan``, ``part_chan`` and ``product_chan`` in the loop filter), so the cleared words were taken as channel 0 data.
In the first enabled cycles after a start the loop filter's ``update0`` fired with zero products and wrote ``freq0 = integ0``, which drops the proportional part of channel 0's frequency word.
The residual CORDIC's entry was set live in the first enabled cycle and took the cleared low-pass word, so channel 0 got the angle of a zero vector (0.2775 cycle) and a lock bit before channel 1's first residual.
The reference model cleared its stage tuples with channel 0 in the same way, so the lane testbench matched the RTL.

Each of those stages now carries a live flag beside its channel tag, which a start clears and which follows the data through the stages.
The flag gates both frequency updates and the CORDIC entry, and the model marks a cleared stage word with no channel and skips it in the same places.
Every bench case with a lane start changed its expected records, and ``tests/cases`` and ``tests/cases_pm12`` were written again by ``tests/gen/make_cases.py``.

The tests that show the fault are below.
Each fails on the RTL of f4eab64 and passes on 49958df.

==================================================  =================================================  ==========================
Test                                                RTL of f4eab64                                     RTL of 49958df
==================================================  =================================================  ==========================
Lane testbench, model of 49958df (15017fd)          7,503 mismatches                                   pass, 5 starts checked
Lane testbench, start rule checked apart from the   36 misses: frequency word changed at m0 + 2,        pass
model, old model                                    residual at m0 + 12, lock bit 0 before bit 1
Top testbench, run ``restart`` (360db74)            6 checks failed; FIR1 record 0x20fffffffffed024    pass, 0x20ffffffffff560c
                                                    where 0x20ffffffffff560c is expected
Derivative testbench, run ``restart``               6 checks failed                                    pass
==================================================  =================================================  ==========================

The restart run's first part is the fault's case as it was reported: constant samples of 4000, coefficient word 9 at -32768, both gains 0 and lane 0 started at LOCK_LEVEL 0xFFFFFF.
Its second part restarts lane 0 after one stopped frame under a proportional gain of 0x100000.

2 Core reset at a memory write
------------------------------

The registers that drive ``u_fir_coef`` (``op0``, ``op0_coef``, ``apb_write``, ``apb_addr`` and ``apb_wdata`` in the decimator) and ``u_twiddle`` (``twiddle_enable_q``, ``twiddle_write_q``, ``twiddle_addr_q`` and ``twiddle_wdata_q``) were cleared asynchronously through the engines' reset copies, which the pin asserted at once.
The slow Liberty of the 256x16 macro gives ``A_WEN`` a setup of 0.31 to 0.97 ns and ``A_ADDR`` a hold of 0.17 to 0.85 ns, so a reset inside that window could leave the write enable seen high with some address bits already cleared and write a word that the host does not write again.
A zero-delay simulation applies the clear between edges and cannot show this.

The acquisition and decimator reset copies now follow the pin through a synchronizer without a reset (``u_core_reset_edge``), so they are asserted as well as released on a ``clk_core`` edge, three edges after the pin and well inside the 30-cycle minimum length.
The memory port registers take a synchronous reset, the host access registers of the core register block take the units' copies, and the two units' root gates take their stretch from the copies and stay open while the unit is in reset.

``make memory-reset-check`` (``scripts/memory_reset_check.py``) elaborates each top in functional mode and follows ``core_rst_n`` through logic, latches, clock gates and the clocks and asynchronous controls of registers; only a register's data input stops it.
On f4eab64 it fails on both memories' ports, and on 49958df it passes them at both products:

::

    f4eab64:  FAIL memory-reset partinico_pm ports/u_fir_coef: u_dec.apb_addr into A_ADDR (dec_engine.v:444) moves with core_rst_n,
              u_dec.apb_addr[0] (reset of register) <- dec_reset_q (reset of register) <- core_rst_n
    49958df:  PASS memory-reset partinico_pm ports/u_fir_coef: 35 bits of 5 registers on its inputs, none cleared or set by core_rst_n between clock edges
              PASS memory-reset partinico_pm ports/u_twiddle: 42 bits of 4 registers on its inputs, none cleared or set by core_rst_n between clock edges

The same check fails the enables of both root gates, which still take request terms of units that the pin clears at once (section 6).

3 Layout
--------

Both products were laid out again from the new RTL on release 3.0's flow, with one change at the derivative's top.
The tree built on the derivative's new netlist drives all six lane clock pins with inverters (``sg13g2_inv_4`` to ``sg13g2_inv_16``), and the lane clock step refused anything but a buffer, so the top stopped after the tree.
The step now resizes an inverter to ``sg13g2_inv_16`` as it resizes a buffer to ``sg13g2_buf_16`` (e2e4052); the pins' estimated slew went from 0.096 to 0.125 ns to 0.079 to 0.106 ns.

The synthesized levels and the first global route of each level are listed below.

==================  ==================  =====================  ====================================
Level               Synthesized cells   First global route     Release 3.0
==================  ==================  =====================  ====================================
tracking_lane       33,210              0                      0
partinico_pm        37,628              98 tracks              27 tracks
tracking_lane_pm12  33,210              1 track (Metal3)       2 tracks
partinico_pm12      39,890              337 tracks             268 tracks
==================  ==================  =====================  ====================================

The 6-channel top's overflow lies on Metal2 (70 tracks) and Metal4 (25), the derivative's on all four layers (Metal2 130, Metal3 70, Metal4 46, Metal5 91); detailed routing cleared all of it with no violation.
The ECO stage changed 31 cells and routed 51 nets again at the 6-channel top, and 69 cells and 127 nets at the derivative's.
The routed DEFs are 0658f667e9b5 (``tracking_lane``), 8b56a4e6d7cc (``partinico_pm``), 99d4c679c508 (``tracking_lane_pm12``) and 9433fa154202 (``partinico_pm12``), and the filled GDS dd72adc8a1a0, de29cbb89f9a, dfedf1474c53 and 5a286db59735 (sha256, first 12 digits).

The metal-only ECO rehearsal passed on the 6-channel top in the release checkout (``make eco-rehearsal``):

::

    PASS eco rehearsal: spare_apb0_buf1_0 joined into _14344_ and routed with no violation
    PASS eco rehearsal: timing met through spare_apb0_buf1_0 on _14344_
    PASS base layers: 10 layers equal between build/partinico_pm/final.gds and .../eco_rehearsal/6_final.gds

4 Release runs
--------------

The release was built and signed off in a clean checkout of main with an empty build folder, without the locked limits beside it, so each run reads lock as not applicable; the limit files in ``signoff/`` equal the lock in the working repository (``signoff lock``).
The checkout started at 49958df at 10:26 UTC with both products' layouts (``make PRODUCT=... views``), side by side; the derivative's top stopped at the tree and was built again at e2e4052 from 10:40.
``make -k signoff`` started at 0ab045f at 11:10, after the 6-channel views had been committed, and 4660ba7 (the derivative's views) was fast-forwarded at 11:14, before any step that reads it; the commits in between change only documents, tests and own checks.
To keep the second product from waiting for the first, its lane's record run was started by hand at 11:49 (``make PRODUCT=partinico_pm12 signoff-lane``), the top-level make was stopped once the 6-channel product's own make had started its top's chain, and the derivative's chain, density runs and release runs were started by hand as the memory allowed (``signoff-chain``, ``density-lane``, ``density-top``, ``release-lane``, ``release-top``).
The derivative top's first release run was stopped for memory at 14:09, while the CI trial ran beside it, and ran again from 14:15 to 15:14.

The verdicts are listed below.

==================  ==========================================  ==============================================
Level               Record run (``--record``)                   Release run
==================  ==========================================  ==============================================
tracking_lane       SIGNOFF PASS (26 passed)                    SIGNOFF PASS (27 passed)
partinico_pm        SIGNOFF PASS (30 passed)                    SIGNOFF PASS (31 passed)
tracking_lane_pm12  SIGNOFF PASS (26 passed)                    SIGNOFF PASS (27 passed)
partinico_pm12      SIGNOFF PASS (30 passed)                    SIGNOFF PASS (31 passed)
==================  ==========================================  ==============================================

::

    SIGNOFF PASS tracking_lane: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS partinico_pm: 30 passed; not applicable: lock, frozen, faults, record
    SIGNOFF PASS tracking_lane_pm12: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS partinico_pm12: 30 passed; not applicable: lock, frozen, faults, record
    SIGNOFF PASS tracking_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS partinico_pm: 31 passed; not applicable: lock, frozen, faults
    SIGNOFF PASS tracking_lane_pm12: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS partinico_pm12: 31 passed; not applicable: lock, frozen, faults

The density runs of the 6-channel levels ended open only on their listed 'tool:' rows (TM1.c and TM2.c at the lane, TM2.c at the top); the derivative's ended open on the same rows at its lane and top.
The kit's extra DRC rules were not run on this release's tops.

The sign-off figures that changed are listed below, against release 3.0.

======================================  ==============================  ==============================
Figure                                  ``partinico_pm`` (3.0)          ``partinico_pm12`` (3.0)
======================================  ==============================  ==============================
Top setup, slow, func / shift           +0.123 / +1.222 ns              +0.309 / +0.915 ns
                                        (+0.242 / +1.081)               (+0.367 / +0.637)
Lane setup, slow, func                  +0.575 ns (+0.406)              +0.267 ns (+0.266)
Hold, fast, top / lane                  +0.089 / +0.072 ns              +0.070 / +0.082 ns
                                        (+0.092 / +0.063)               (+0.064 / +0.074)
Data transition, top / lane             0.887 / 0.646 ns                0.993 / 0.764 ns
                                        (0.974 / 0.626)                 (0.918 / 0.648)
Static IR drop, top VDD / VSS           0.180 / 0.108%                  0.198 / 0.186%
                                        (0.176 / 0.106%)                (0.198 / 0.180%)
Power, slow corner                      211.3 mW (208.3)                390.5 mW (390.5)
Synthesized cells, top                  37,628 (37,417)                 39,890 (39,550)
Cells over both levels                  134,523 (134,342)               234,204 (233,926)
======================================  ==============================  ==============================

5 Own checks
------------

The own checks of both products ran after each top's record run, on the sign-off runs of the release checkout.
All passed but two: ``make flat-clock`` fails at the 6-channel top on two memory clock pins, and ``make views-check`` fails at the derivative on one port arc of its slow Liberty view (section 6).

=============================================  ======================================  ======================================
Check                                          ``partinico_pm``                        ``partinico_pm12``
=============================================  ======================================  ======================================
Flat setup, slow, func / shift                 +0.123 / +1.222 ns                      +0.267 / +0.915 ns
Flat hold, fast / slow                         +0.089 / +0.321 ns                      +0.069 / +0.282 ns
Flat clock insertion / skew, slow              2.410 / 0.458 ns                        2.509 / 0.405 ns
Lane pin to register, worst, slow              1.306 ns                                1.323 ns
Top registers on lane paths to the lane mean   0.142 ns                                0.201 ns
Macro clock pin after its read flip-flops      0.165 ns, missed (``u_fft_bank0``);      -0.039 ns
                                               0.113 ns, missed (``u_fft_bank1``)
Fill timing, worst slack with fill             +0.079 ns (lane hold, fast)             +0.086 ns (hold, fast, flat and lane)
Views read back against flat timing            30 ps slow, 8 ps fast                   61 ps slow, missed; fast not read
Idle power against full load, slow             11.40%                                  7.73%
Power at the fast corner                       315.1 mW                                581.5 mW
Current density, worst of its limit            38.77% (top Metal5, VDD)                58.57% (top Metal5, VDD)
Antennas across the lane edge, stricter deck   0 gates flagged                         not finished at the stop
Scan shift                                     2 lane chains, 10 top chains            2 chains in each lane, 16 top chains
Correlation, routed against sign-off           within 1 ps at both levels              within 1 ps at both levels
Loop latency                                   8 cycles (lane bench)                   8 cycles on every channel
Four-state, memory reset, residual bound       pass (memory reset: gate keys open)     pass (memory reset: gate keys open)
Starting utilization                           62.21%                                  62.11%
=============================================  ======================================  ======================================

The flow's routed figures equal sign-off's to the picosecond at all four levels (``make correlation``), as at release 3.0.

6 Not run and open
------------------

* ``make flat-clock`` fails at the 6-channel top: the clock pins of ``u_acq.u_fft_bank0`` and ``u_acq.u_fft_bank1`` stand 0.165 and 0.113 ns after their earliest read flip-flops at the slow corner (0.157 and 0.126 ns typical, 0.145 and 0.123 ns fast), over the budget of 0.10 ns. The ECO stage read +0.349 and +0.312 ns on sign-off's parasitics of the routed layout, resized each pin's leaf buffer and the tree cell above it to ``sg13g2_buf_16``, its largest step, and estimated +0.088 and -0.003 ns, which the extraction after the stage's routing did not confirm. Moving these pins up the tree, which the stage cannot do, was not tried. Sign-off's setup and hold, which time the memories' reads at every corner, pass on this layout, and the derivative's flat clock passes at every pin.
* The first global route ends with overflow at three levels: 1 track at the derivative's lane, 98 at the 6-channel top and 337 at the derivative's top (section 3). Detailed routing cleared all of it with no violation, but the bar of none at every level is missed there, by more than at release 3.0.
* The root gates of the acquisition engine and the decimator still take request terms that the pin clears at once, so a core reset can put a runt edge on the coefficient or twiddle memory's clock (section 2). The rows ``memory-reset:PRODUCT:gate/u_fir_coef`` and ``gate/u_twiddle`` in ``signoff/pending`` keep this open, with the argument that every term that holds the gate open while the unit has work or a host access is on the unit's clock-edge reset, so such an edge meets the memory idle. That argument rests on the RTL and is not proven. No simulation with the kit's timing-checked memory models and a reset inside a write window was run.
* Surviving mutants: four at the 6-channel top (23, 24, 96 and 100), each shown to change nothing at the ports and listed in the specification, chapter "Verification", section 3; five at the derivative's top (21, 27, 30, 93 and 96), which were not examined; and two in the control draw of the 6-channel lane's release run (108 and 109), which the lane testbench catches but a release does not count, because the design's own bench of the lane level is the top testbench, whose front end never stalls a lane after a channel 0 sample. Every draw met its bar.
* After a start the first processed samples of each channel are mixed with the sine and cosine pipeline's zeros, so the CORDIC writes the angle of a zero vector (0.2775 cycle) for them once the first live word comes out, as the tracking lane chapter states. The fault report's case expected exactly this behaviour, and the records of the restart run match it.
* ``make views-check`` fails at the derivative: the slow Liberty view's arcs of ``scan_in[15]`` differ from flat timing by -0.061 ns (setup) and 0.050 ns (hold), against the tolerance of 0.050 ns, where release 3.0's worst arc differed by 17 ps; every other port of the slow view agrees within the tolerance, and the fast view was not read back, because the target stops at the slow corner's miss. The cause was not looked into. ``scan_in[15]`` is a scan input, whose budget binds in shift mode.
* The kit's extra DRC rules were not run on either top of this release.
