=================
Integration notes
=================

Partinico-PM is delivered to the chip as one hard macro, ``partinico_pm``, on IHP SG13G2.
It contains ``LANES`` hardened tracking lanes and 11 SRAM macros, and it is placed as a single block that brings its power grid and clock trees.
The block is built with 3 lanes, so it tracks 6 channels, and the 12-channel derivative ``partinico_pm12``, built with 6 lanes, is described in section 10.
Its outline is 2,818.08 x 1,878.66 um (5.294 mm2), and its core starts at 62.2% utilization.
These notes give what the chip must provide at the boundary and what it receives.
The ports, registers and records are specified in the Interface document, and the limits named here are those of the specification.
Figures name the run that made them, and the runs are described in the run records named in brackets.
The figures are those of the release-4.0 layouts, built from the RTL of commit 49958df and signed off in a clean checkout of commit 4660ba7 (run record "Release 4.0"), and rest on the kit's standard-cell Liberty, revision 0.1.4, except where a figure names release 3.0 or earlier layouts.

1 Ports and pin edges
---------------------

The ports are grouped by interface as listed below.
Inputs other than the clocks, resets and test pins go straight to a flip-flop next to their pin, and outputs come straight from a flip-flop.
Positions are pin centres in um from the south-west corner of the block, taken from the routed layout.

================  ============================================================  =====  ======  ======================
Interface         Ports                                                         Edge   Layer   Position (um)
================  ============================================================  =====  ======  ======================
ADC               ``adc_sample[41:0]`` in channel order, lane 0 at the north    west   Metal3  y 165.48 to 1,713.18
ADC enable        ``adc_valid``                                                 west   Metal3  y 939.54
Status            ``status_idle``, ``status_overflow``, ``status_acq_busy``,    east   Metal3  y 529.20 to 663.18
                  ``status_lock[5:0]``
APB               ``irq``, ``pslverr``, ``pready``, ``prdata[31:0]``,           east   Metal3  y 804.30 to 939.12
                  ``presetn``, ``pclk``, ``pwdata[31:0]``, ``paddr[11:0]``,
                  ``pwrite``, ``penable``, ``psel``
Test in           ``scan_in[9:0]``, ``scan_en``, ``test_mode``                  south  Metal2  x 1,391.52 to 1,549.44
Core clock        ``clk_core``, ``core_rst_n``                                  south  Metal2  x 1,563.84, 1,578.24
Time sync         ``time_sync``                                                 south  Metal2  x 1,592.16
Test out          ``scan_out[9:0]``                                             south  Metal2  x 1,606.56 to 1,736.16
================  ============================================================  =====  ======  ======================

The 14 sample bits of lane k enter beside that lane, and ``adc_valid`` enters beside the centre of lane 1, between its sample bits.
Every pin lies on the kit's tracks counted from the block's origin, Metal3 every 0.42 um in y and Metal2 every 0.48 um in x, so the block is placed with its origin on a multiple of 0.48 um in x and of one row (3.78 um) in y.
The ADC capture logic should therefore be placed along the west edge of the block.
``make views-check`` holds the abstract's pins to these edges and layers and to the routed layout.

2 Clocks
--------

``clk_core`` runs at 150 MHz, twice the ADC sample rate of one channel, and ``pclk`` at 10 to 50 MHz, timed at 50 MHz.
The two clocks are asynchronous, and all crossings between them are inside the block.
In scan shift both clocks run at 25 MHz.

The clock tree of the chip ends at the clock pins, and the trees inside the block start there.
The insertion delays inside the block are listed below, from each clock pin to the registers that serve the ports (mean) and to all sinks (range).

==========  ===========================  ==========  ==========  ==========  ==================
Clock       Pin                          Mean, slow  Mean, typ.  Mean, fast  All sinks, slow
==========  ===========================  ==========  ==========  ==========  ==================
clk_core    south, Metal2, x 1,561.92    2.059 ns    1.339 ns    0.924 ns    1.953 to 2.410 ns
pclk        east, Metal3, y 862.68       0.724 ns    0.467 ns    0.325 ns    not measured
==========  ===========================  ==========  ==========  ==========  ==================

The means come from the top's sign-off record run of release 4.0 (clocks check, run record "Release 4.0"), and the range from ``make flat-clock`` on the same layouts, which found 0.458 ns of skew over every ``clk_core`` flip-flop of both levels and the 11 SRAM clock pins against the limits of 3.0 ns and 0.6 ns.
The lanes' clock pins see 0.973 to 1.016 ns.
The Liberty views carry these latencies, so the chip balances its tree to the clock pin and times the ports with the views.

3 Resets and the sample interface
---------------------------------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and released inside the block through synchronizers.
Both clocks must run while either reset is asserted.
Each reset must be held for at least 10 ``pclk`` cycles and 30 ``clk_core`` cycles, as derived in the chapter on the front end, control and records of the specification (section 7.2).
The two resets may be asserted and released in either order, and a reset of one domain alone is allowed, with the effect given in section 7.3 of that chapter.
A register, coefficient or twiddle write that a reset cuts may or may not take effect, so the host software must write it again after the reset.
A core reset changes no coefficient or twiddle word other than the one being written, whenever it is asserted, so only that word needs writing again.

The ADC capture logic must keep to the following rules:

* ``adc_valid`` stays low for at least 4 ``clk_core`` cycles after ``core_rst_n`` is released.
* Every burst of ``adc_valid`` starts with an even-channel sample.
* A burst of odd length loses its last sample, which is an unpaired even-channel sample.
* During an ADC resynchronization ``adc_valid`` is dropped, which freezes every lane, CIC and time stamp in the same cycle, and the first burst after it starts with an even-channel sample again.

``adc_valid`` may pause at any time.
A pause during an acquisition delays the seed by its length, because the seed waits a fixed number of enabled cycles.
The acquisition limit of 8,000 cycles holds when at most 2,600 cycles in total pass without an accepted sample between capture start and seed load.

``time_sync`` must be synchronous to ``clk_core``.
Its rising edge is the sync event, and it is registered next to its pin.

In functional use ``scan_en`` and ``test_mode`` are held low.
In scan shift both are high, the clock gates are open, the reset synchronizers are bypassed, and both resets must be held high.
The port bits of the chains are given in the clocks chapter of the specification.

4 Supply and power grid
-----------------------

The block has one supply domain, with the nets ``VDD`` and ``VSS`` at 1.2 V nominal.
Its supply pins are the vertical TopMetal1 straps of its grid, 3.0 um wide, and the two TopMetal1 sides of its core ring, 5.0 um wide.
Each net has a strap every 37.8 um, with ``VDD`` and ``VSS`` 18.9 um apart, and the first straps start at x 32.26 um (``VSS``) and x 51.16 um (``VDD``).
The abstract has 75 ``VDD`` and 76 ``VSS`` pin shapes, all on TopMetal1.
The grid of the chip drops onto the straps through vias from TopMetal2.
Inside the block the grid uses Metal1 rails, Metal5 straps and the TopMetal1 straps, and the lanes and SRAMs are fed from it.
Routing inside the block uses Metal1 to Metal5 only.

The static IR drop measured inside the block is listed below, at the slow corner (1.08 V, 125 C) with the workload's activity and ideal supplies along every TopMetal1 strap.
The drops of the top and of a lane add, and the rest of the specification's 3% per rail is left to the chip up to the TopMetal1 straps.
The block keeps its own limits of 2% for the top grid and 1% for a lane grid, so the share left to the chip holds for this layout only.
The straps are assumed to be fed along their length: a strap fed only at its two ends would drop about 4 mV more at its middle (3.0 um of TopMetal1 at 0.021 ohm per square, 2.6 mA over 1,841 um), so the chip's TopMetal2 straps should cross the block's straps at most about 100 um apart.

======  ============  ============  ===========  ================
Rail    Top grid      Lane grid     Block        Left to the chip
======  ============  ============  ===========  ================
VDD     0.180%        0.103%        0.282%       2.72%
VSS     0.108%        0.103%        0.211%       2.79%
======  ============  ============  ===========  ================

The figures come from the sign-off ir check of each level's record run of release 4.0 (run record "Release 4.0").
At the fast corner the drops are 0.179% and 0.108% of 1.32 V for the top grid and 0.102% and 0.103% for a lane grid (``make fast-power`` on the same layouts).

The chip's grid must carry the block's largest current, which flows at the fast corner.
The power on the workload and the supply current of each rail are listed below at the slow corner, which sign-off judges, and at the fast corner.

==============================  ==================  ==================
Figure                          Slow, 1.08 V 125 C  Fast, 1.32 V -40 C
==============================  ==================  ==================
Power of the block              211.3 mW            315.1 mW
of which the three lanes        170.2 mW            253.4 mW
of which the 11 SRAMs           3.6 mW              5.9 mW
Current into ``VDD``            195.7 mA            238.7 mA
Current out of ``VSS``          195.7 mA            238.7 mA
==============================  ==================  ==================

The current is the power divided by the supply, which is also the load of the sign-off IR solution.
It includes every standard cell of both levels, the SRAMs at their Liberty power and the leakage (under 0.1 mW at either corner), and it leaves out glitch power, because the workload's activity comes from a simulation without cell delays.
The figures come from sign-off power and ir runs at each corner on the layouts of release 4.0, the fast ones made by ``make fast-power`` (method in run record "Supply current at the fast corner").

``make current-density`` holds every segment of the fast-corner solution, at both levels, to the DC limits of the kit's technology LEF (mA per um of width for a metal, per via for a via).
Every segment passed on the layouts of release 4.0, the worst at 38.77% of its limit on the top's Metal5 and 25.32% on TopVia1, and the worst Metal1 segment is at 32.39% (in the lane).
The TopMetal1 straps are the feed in that solution: each is held at the supply over its whole length and carries no current along it, so the chip's feed decides their current.
238.7 mA enter each rail's grid through them; the straps at x 694 um (``VDD``) and x 714 um (``VSS``), where the lanes' grids join, take the most, 75 mA and 121 mA.
The solution gives each strap's current, not where along the strap it is drawn: spread evenly over the chip's TopMetal2 crossings at most 100 um apart, as section 4 asks, it is about 6 mA a crossing, while a strap fed at one point only would carry more than the 45 mA that a 3.0 um strap carries at 15 mA/um, so the chip checks its own feed with these currents.
The limits are those of the kit's process specification (SG13G2 Process Specification, Rev. 1.2, section 2.15, Maximum Current Densities), which gives the metal limits in mA per um of width and the via limits in mA per via, for 11 years of operation at 105 C with under 0.01% of failures (Attachment A, condition A.v), and the check holds the LEF's values to it.
The block's slow corner of 125 C lies above that temperature, and the kit gives no limit there, so the chip must keep the block's junction within 105 C over its mission or derate these limits.

5 Timing at the boundary
------------------------

The port budgets of the functional mode are listed below.
Each is the delay outside the block, counted from the mean clock arrival at the registers of the block, with a minimum of 0 ns.

=============================================  =========  ============  ===========
Ports                                          Clock      Input delay   Output delay
=============================================  =========  ============  ===========
``adc_sample``, ``adc_valid``                  clk_core   2.7 ns
``time_sync``                                  clk_core   3.3 ns
``status_*``                                   clk_core                 3.3 ns
``paddr``, ``psel``, ``penable``, ``pwrite``,  pclk       9 ns
``pwdata``
``prdata``, ``pready``, ``pslverr``, ``irq``   pclk                     9 ns
=============================================  =========  ============  ===========

The budgets assume a driver of ``sg13g2_buf_4`` strength at each input and a load of 20 fF at each output.
In shift mode the tester and the pads of the chip take 10 ns of each 40 ns cycle at the scan ports, on the way in and on the way out, counted from ``clk_core`` and, for bit 9 of the ``pclk`` chain, from ``pclk``.
The resets have no timing relation to either clock at the boundary.

The hand-off constraints give the same budgets as numbers counted from each clock's edge at its port, one file per mode and corner.
Each number is the budget moved by the clock arrival at one reference register, the one nearest the mean arrival of the routed layout, which its header lists with its early and late arrival.
An input's maximum delay and an output's minimum delay take the late arrival, and an input's minimum delay and an output's maximum delay take the early one, as the timer takes the reference in the design's own constraints.
On the routed top of release 1.0 (dated note, 2026-12-24: measured with the flow platform's standard-cell Liberty, revision 0.1.3, and not repeated on revision 0.1.4) the input slacks with these numbers equal those with the design's constraints within 1 ps, and the output slacks are at most 0.15 ns smaller, because the common part of the clock path is no longer credited.
For the functional mode of release 4.0 they are listed below, in ns (``build/partinico_pm/views/partinico_pm_*.func.sdc``).

=============================  ==============  ==============  ==============  ==============
Ports                          Slow, -max      Slow, -min      Fast, -max      Fast, -min
=============================  ==============  ==============  ==============  ==============
``adc_sample``, ``adc_valid``  4.811           1.863           3.708           0.879
``time_sync``                  5.411           1.863           4.308           0.879
``status_*``                   1.437           -2.111          2.421           -1.008
APB inputs                     9.776           0.682           9.350           0.303
APB outputs                    8.318           -0.776          8.697           -0.350
=============================  ==============  ==============  ==============  ==============

``make views-check`` times a netlist that holds only the macro with these constraints and the Liberty view of each corner.
On the layouts of release 4.0 the worst port setup slack was 0.904 ns at the slow corner and the worst port hold slack 0.096 ns at the fast corner, and every arc of the views agreed with flat timing within 30 ps at the slow corner and 8 ps at the fast one (``make views-check``, run record "Release 4.0").
These slacks include the 5% on-chip variation, which the read-back applies to the macro as the flat timing does, because the Liberty views hold nominal delays.
The chip applies its own variation to the macro in the same way.

6 Hand-off views
----------------

The views handed to the chip are listed below, each with the extraction and corner that it is written on.
``make views`` builds them from the routed layout into ``build/partinico_pm/views``, and ``make signoff`` holds the committed abstract and Liberty views in ``views/`` to the rebuilt ones.

======================================  ===========================================  ==========================
File                                    Content                                      Parasitics
======================================  ===========================================  ==========================
``partinico_pm.gds``                    merged layout of the block, lanes and SRAM   none
                                        macros included
``partinico_pm.lef``                    abstract with signal pins, supply pins on    none
                                        TopMetal1, obstructions on Metal1 to Metal5
                                        and nothing on TopMetal2
``partinico_pm_slow.lib``               timing model at 1.08 V, 125 C                sign-off's, slow corner
``partinico_pm_typ.lib``                timing model at 1.2 V, 25 C                  sign-off's, typical corner
``partinico_pm_fast.lib``               timing model at 1.32 V, -40 C                sign-off's, fast corner
``partinico_pm.v``                      final Verilog netlist of the top             none
``tracking_lane.v``                     final Verilog netlist of the lane            none
``partinico_pm_slow.spef``              parasitics of the top                        sign-off's, slow corner
``partinico_pm_fast.spef``              parasitics of the top                        sign-off's, fast corner
``tracking_lane_slow.spef``             parasitics of the lane                       sign-off's, slow corner
``tracking_lane_fast.spef``             parasitics of the lane                       sign-off's, fast corner
``partinico_pm_slow.{func,shift}.sdc``  stand-alone constraints of each mode, with   sign-off's, slow corner
                                        port delays taken at the slow corner
``partinico_pm_fast.{func,shift}.sdc``  stand-alone constraints of each mode, with   sign-off's, fast corner
                                        port delays taken at the fast corner
======================================  ===========================================  ==========================

Sign-off extracts each routed level once with the kit's rule file and its own via resistances, and writes the slow corner at 1.12 times the extracted capacitance, the fast corner at 0.88 times and the typical corner as extracted.
``make views`` takes these files from a sign-off run of the parasitics alone on each level's routed DEF (``build/signoff/tracking_lane_views``, ``build/signoff/partinico_pm_views``), so the chip times the block on the parasitics that signed it off.
Each Liberty view of the top times the lanes by the lane's own views, which are written in the same way on the lane's parasitics (``build/tracking_lane/handoff``), and sign-off times the top with these lane views too.
Since release 3.0 both tops' flows place and repair with these lane views as well.

Every view and every figure of these notes from release 1.2 on rests on the kit's own standard-cell Liberty, revision 0.1.4, read where the kit installs it (``libs.ref/sg13g2_stdcell/lib``): synthesis, the flow's repair and clock tree, sign-off at all three corners, the Liberty views of the lane and of the top, their read-back, flat timing, fill timing, power and idle power.
The SRAMs are timed with the kit's views (``libs.ref/sg13g2_sram/lib``); sign-off reads the flow platform's copy of the 256 x 64 SRAM's views, which differ from the kit's only in how one pin's capacitance limit (64 fF) is written.
Figures of earlier releases quoted in the run records rest on the flow platform's copy of the standard-cell Liberty (revision 0.1.3) and say so.

The Liberty views are written from the routed layout in one session per corner, each on the SPEF of its corner, from constraints without the port driving cells, so that the drivers of the chip are timed in their place.
The hand-off constraints read without the sign-off installation, because their port delays are numbers.
The netlists hold every cell that has a signal pin, antenna diodes and spare cells included, and leave out fill and decap cells, so that they name exactly the instances and pins of the SPEF files.
``make views-check`` fails if a netlist differs from the SPEF of either corner, and times the read-back of each corner on that corner's SPEF.

7 Chip layers, fill and antennas
--------------------------------

TopMetal2 is free for the chip over the whole block.
The block is filled at both of its levels on the kit's filler layers (Activ, GatPoly, Metal1 to Metal5 and TopMetal1), each lane inside its own outline and the top around the lanes and over them on TopMetal1 (run record "Fill and density of both levels").
The densities of the hand-off GDS of release 4.0 over the block's outline are listed below (``build/partinico_pm/fill_density.txt``, written by the fill script).

=============  ===========  ====================
Layer          Density (%)  Lowest 800 um window
=============  ===========  ====================
Activ          36.96        32.28
GatPoly        18.42        17.27
Metal1         39.77        38.06
Metal2         39.19        32.27
Metal3         38.60        31.02
Metal4         43.62        32.24
Metal5         46.24        35.66
TopMetal1      29.25        28.59
TopMetal2      0.00         0.00
=============  ===========  ====================

Each level's routing metals are filled to at least 36% over its die. The top's fill stands 1 um or more from its wires, except in the 800 um windows that stayed under 30% of Metal2 or Metal3, where it comes to 0.6 um; the lane's Metal2 and Metal3 reach 36% only with fill 0.5 and 0.42 um from the wires.

The chip must add no fill, no shape on Activ or GatPoly, and no metal on Metal1 to TopMetal1 inside the block's outline, because the block's timing allows for its own fill only.
Its routing reaches the block through the pins alone, and the abstract obstructs Metal1 to Metal5 over the whole outline and TopMetal1 everywhere except on the supply pins and their spacing.
The kit's density rules run apart from each level's sign-off, with ``--only drc`` on the same filled GDS (``signoff/tracking_lane_density.toml``, ``signoff/partinico_pm_density.toml``, both in ``make signoff``).
At release 4.0 every density rule passed at both levels but the kit's global TopMetal minimums: TM1.c and TM2.c at the lane, whose TopMetal1 belongs to the top, which fills it to 29.25% over the block, lanes included, and TM2.c at the top.
These rows stay open in ``signoff/pending``, since the sign-off command has no way to leave a layer to the level above, and ``make views-check`` holds the abstract and the GDS of both levels to no shape on TopMetal2 or TopVia2 in their place.
The chip must therefore bring TopMetal2 over the block to the kit's global minimum of 25% with its own grid and fill, and count the block's outline, where the block leaves TopMetal2 empty, in its density check.
Timing with the fill drawn as grounded metal, on the hand-off netlists and at sign-off's extraction and capacitance spread, was 36 ps of setup lower than without it across both levels flat in func mode (43 ps in shift mode) and 50 ps lower in the lane alone, hold changed by at most 11 ps and upward except for 2 ps lower flat at the fast corner, and every worst slack with the fill stayed positive, the lowest at +0.079 ns (lane hold, fast corner; ``make fill-timing``, run record "Release 4.0").
Every input pin of the block drives its first cell through a short wire, and the abstract carries the antenna gate and diffusion areas of each pin (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), so the chip's router can judge the wires that it adds.
Inside the block the sign-off antenna check found no net over the rule, and each net that crosses a lane's edge has a diode (``sg13g2_antennanp``) beside its lane pin or beside each gate that a lane output drives.
The stricter reading of the kit's antenna deck, in which a diode that only a higher metal joins protects no lower layer, flagged no gate in the block's GDS against the allowance of 220 (``make antenna-strict``).

8 Status
--------

The sign-off state of the delivered views is recorded here for each hand-off.
Release 1.0, built from a clean checkout of commit 092ca81 with the RTL frozen at ba7ac16, passed the sign-off command's release run at both levels (run record "Release 1.0").
Release 1.1 was not signed off as a whole: the top's release run failed on the kit's global TopMetal2 minimum alone (run record "Release 1.1").
Release 1.2 was built from a clean checkout of commit a4d647e and signed off in that checkout at commit 6e1a7ac (run record "Release 1.2"), and the committed views in ``views/`` are written from it.
Release 2.0 added the 12-channel derivative of section 10.
Release 2.1 lays the derivative out again at 3:2 on its own lane hardening, with the register-bank clock gates, writes every hand-off SPEF and Liberty view on sign-off's extraction, and signs the 6-channel block off again on its unchanged layout with the renewed lane views (run record "Release 2.1").
The 6-channel block's netlist, routed DEF and filled GDS rebuild byte for byte as in release 1.2, while its Liberty views in ``views/`` are renewed.
Each product was built in a clean checkout, the 6-channel block at commit e6505be and the derivative at commit 9744118, and signed off there at commit 054dbd4.
Release 3.0 lays both products out again on a layout flow whose parasitics, transition limit and repair margins follow sign-off (run record "Release 3.0"), and the derivative's lane is hardened at 75%, 1,408.80 x 517.86 um.
Both products were built in one clean checkout of commit ac28a0c with ``make -k signoff`` and signed off there, each lane before its top (run record "Release 3.0", section 7), and the kit's extra DRC rules passed on both tops' filled GDS (862 rules, no marker).
The RTL and the pins are those of release 2.1, but the layouts of all four levels are new, so a chip that took release 2.1 (commit 55b739e) takes every view again.
Release 4.0 changes the RTL in commit 49958df: the stages of the lane's loop pipeline carry a live flag beside their channel tag, and the port registers of the coefficient and twiddle memories are reset on a ``clk_core`` edge (run record "Release 4.0").
All four levels were laid out again from this RTL and signed off in a clean checkout of commit 4660ba7, each lane before its top; the views in ``views/`` are those that the tops' record runs held the rebuilt ones to (commits 0ab045f and 4660ba7), and the hand-off is release 4.0's.
The pins are those of release 3.0, but the RTL and the layouts of all four levels are new, so a chip that took release 3.0 (commit ac28a0c) takes every view again.
The state of each level at release 4.0 is listed below.

==================  ==================================================================
Level               State of release 4.0
==================  ==================================================================
tracking_lane       SIGNOFF PASS with ``--record`` and in its release run;
                    its density rules, run apart, open only on the kit's global
                    TopMetal1 and TopMetal2 minimums, listed in ``signoff/pending``
partinico_pm        SIGNOFF PASS with ``--record`` and in its release run;
                    its density rules, run apart, open only on the kit's global
                    TopMetal2 minimum, listed in ``signoff/pending``; every own
                    check passed but ``make flat-clock``, which finds two SRAM
                    clock pins late against their read flip-flops (listed below)
tracking_lane_pm12  SIGNOFF PASS with ``--record`` and in its release run;
                    its density rules open only on the kit's global TopMetal1 and
                    TopMetal2 minimums, as the lane's
partinico_pm12      SIGNOFF PASS with ``--record`` and in its release run;
                    its density rules open only on TopMetal2, as the block's; own
                    checks as in section 10.5
==================  ==================================================================

The kit's extra DRC rules were not run on the filled GDS of release 4.0.

The items that are open at this hand-off are listed below, each with its figure.

==================================  =====================================================================
Item                                State
==================================  =====================================================================
Global TopMetal minimums            the kit's TM1.c (lane) and TM2.c (both levels) hold a level to
                                    layers left to the level above; listed in ``signoff/pending``; the
                                    chip brings TopMetal2 to 25% over the block
SRAM clock pins against their       the clock pins of ``u_acq.u_fft_bank0`` and ``u_acq.u_fft_bank1``
read flip-flops                     stand 0.165 and 0.113 ns after their earliest read flip-flops at
                                    the slow corner, over the budget of 0.10 ns (``make flat-clock``);
                                    sign-off setup and hold, which time these reads, pass
Channel count                       ``LANES`` = 3 gives 6 channels where the requirements name 12, chosen
                                    by the size rule at the first synthesis; the 12-channel derivative
                                    ``partinico_pm12`` of section 10 gives the twelve
Extraction corners                  one, the kit's only extraction rule file, with sign-off's spread of
                                    its capacitance (x1.12 slow, x0.88 fast)
Current-density limits              given by the kit for 11 years at 105 C (process specification,
                                    section 2.15), none above 105 C
==================================  =====================================================================

9 Spare cells
-------------

Both levels hold spare cells, so that a small functional fix after tape-out can be made in the metal and via masks alone.
The spares stand in clusters among the registers of the logic that they would serve, and every cluster holds the 40 gates and 12 tie cells listed below.

=======  ====================  =====  ==========================================================
Kind     Cell                  Count  Use
=======  ====================  =====  ==========================================================
flop     ``sg13g2_sdfrbp_1``   4      scan flip-flop with reset, with both Q and Q_N
nand2    ``sg13g2_nand2_1``    6
nor2     ``sg13g2_nor2_1``     6
aoi21    ``sg13g2_a21oi_1``    3
aoi22    ``sg13g2_a22oi_1``    1
oai21    ``sg13g2_o21ai_1``    4
inv1     ``sg13g2_inv_1``      4
inv4     ``sg13g2_inv_4``      2
buf1     ``sg13g2_buf_1``      4
buf4     ``sg13g2_buf_4``      2
mux2     ``sg13g2_mux2_1``     2
clkgate  ``sg13g2_slgcp_1``    2      latch-based clock gate with test enable, as in the design
tielo    ``sg13g2_tielo``      12     ties up to eight spare inputs low
=======  ====================  =====  ==========================================================

Every input is tied low through a tie cell of its own cluster, so the flip-flops are held in reset with their clock low, and every output is open.
The spare flip-flops lie outside the clock trees and the scan chains.
The spare gates and tie cells carry ``dont_touch`` in the layout database, so that repair neither removes nor resizes them, while the flip-flops carry none because the clock tree builder stops on a ``dont_touch`` register.
Each cell is named ``spare_<cluster>_<kind>_<n>`` and each tie net ``spare_<cluster>_tie_<n>``, so every list is taken from the netlist by name.

The clusters are put down after global placement (``flow/common/spares.tcl``).
Their number is 1.5% of the level's cells at that point divided by 40, and the groups below share them by their register count.
Within a group the clusters stand at the registers nearest the centres of a k-means split of the group's registers.

=============  ======  =================================================  ========
Level          Group   Registers                                          Clusters
=============  ======  =================================================  ========
tracking_lane  nco     ``u_nco``, ``u_mixer``                             2
tracking_lane  loop    ``u_lowpass``, ``u_loop``, ``u_pilot``             3
tracking_lane  vector  ``u_vector``                                       2
tracking_lane  cic     ``u_cic``                                          6
partinico_pm   spine   ``gen_lane[k]`` spine, ``u_collect``, ``u_pilot``  6
partinico_pm   acq     ``u_acq``                                          4
partinico_pm   dec     ``u_dec``                                          4
partinico_pm   apb     ``u_apb``, ``u_core_regs``, ``u_load_control``     2
partinico_pm   record  ``u_writer``, ``u_reader``, ``u_fifo_*``           1
=============  ======  =================================================  ========

The share of each routed level that the spares take, and the clusters of each level with their content as it stands in the routed layout, are generated from the routed DEFs by ``make spare-list`` and included below, as generated from the layouts of release 4.0.
A spare counts as used once one of its inputs leaves its tie net.
The lane's clusters lie at the same place in each lane, whose origins in the block are (46.08, 1,273.86) um for lane 0, (46.08, 646.38) um for lane 1 and (46.08, 18.90) um for lane 2.

.. include:: spare_clusters.rst

A metal-only fix joins spares by rewiring only, on the routed database.
The stages were rehearsed once on a copy of the routed top with ``make eco-rehearsal``, which joins a spare buffer into a net with slack to spare, routes it without violation, and compares every base layer of the new GDS with that of the routed top by XOR (run record "Spare cells and the metal-only ECO rehearsal").
The rehearsal is not part of sign-off or of the views, and its layout does not ship.

10 The 12-channel derivative
----------------------------

The 12-channel derivative is delivered as a hard macro of its own, ``partinico_pm12``, built from the same RTL at ``LANES`` = 6 (specification, chapter "12-channel derivative").
It holds six tracking lanes and the same 11 SRAM macros, and it has the same clocks, modes, resets, port names and port budgets.
Its lanes are a hardening of their own of the lane RTL (the level ``tracking_lane_pm12``, 1,412.16 x 517.86 um, every pin on its spine edge), whose cells keep the name ``tracking_lane``.
The two products' layouts therefore hold different cells under the name ``tracking_lane``, and a chip that takes both blocks must rename the lane cell of one of them, in its GDS, LEF and netlists alike, when it merges them.
Its outline is 3,469.92 x 2,313.36 um (8.027 mm2, 3:2 within 0.12 um), and its core starts at 62.1% utilization.
Sections 1 to 9 hold for it as they stand where this section gives no other figure.
Its figures come from the runs named in the run record "Release 4.0".

10.1 Ports and pin edges
~~~~~~~~~~~~~~~~~~~~~~~~

The ports of the derivative are placed as listed below, in um from the south-west corner of the block.
Its ``adc_sample`` bus has 84 bits, ``status_lock`` 12 and ``scan_in`` and ``scan_out`` 16.

================  ============================================================  =====  ======  ======================
Interface         Ports                                                         Edge   Layer   Position (um)
================  ============================================================  =====  ======  ======================
ADC               ``adc_sample[83:0]`` in channel order, lane 0 at the north    west   Metal3  y 304.92 to 1,800.54
ADC enable        ``adc_valid``                                                 west   Metal3  y 1,052.94
Status            ``status_idle``, ``status_overflow``, ``status_acq_busy``,    east   Metal3  y 23.10 to 249.06
                  ``status_lock[11:0]``
APB               ``irq``, ``pslverr``, ``pready``, ``prdata[31:0]``,           east   Metal3  y 2,031.96 to 2,290.26
                  ``presetn``, ``pclk``, ``pwdata[31:0]``, ``paddr[11:0]``,
                  ``pwrite``, ``penable``, ``psel``
Test in           ``scan_in[15:0]``, ``scan_en``, ``test_mode``                 south  Metal2  x 1,639.68 to 1,988.16
Core clock        ``clk_core``, ``core_rst_n``                                  south  Metal2  x 2,008.80, 2,028.96
Time sync         ``time_sync``                                                 south  Metal2  x 2,049.60
Test out          ``scan_out[15:0]``                                            south  Metal2  x 2,070.24 to 2,377.92
================  ============================================================  =====  ======  ======================

Each row of lanes has the sample bits of its two lanes beside it, the even lane's above the odd lane's, so the bits run in channel order from the north.
The pins lie on the same tracks as the 6-channel block's.

10.2 Clocks and timing at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-clock`` found every ``clk_core`` sink of the derivative, its six lanes and its 11 SRAM clock pins between 2.104 and 2.509 ns at the slow corner, a skew of 0.405 ns against the limits of 3.0 ns and 0.6 ns, and the lanes' clock pins between 1.053 and 1.199 ns, with 1.323 ns at most from a lane's clock pin to its registers against the budget of 1.4 ns.
The top's sinks stand within 0.147 ns of the lane registers, against the budget of 0.3 ns, and its registers on lane paths within 0.201 ns of the lane registers' mean arrival, against 0.25 ns.
The mean ``clk_core`` arrival at the registers that serve the ports is 2.101 ns (1.367 ns typical, 0.947 ns fast), and that of ``pclk`` 0.666 ns at the slow corner (sign-off clocks check of the record run of release 4.0).
``pclk`` enters the east edge at y 2,144.10 um.

The hand-off constraints of the derivative give the port budgets as the numbers below, in ns (``build/partinico_pm12/views/partinico_pm12_*.func.sdc``).

=============================  ==============  ==============  ==============  ==============
Ports                          Slow, -max      Slow, -min      Fast, -max      Fast, -min
=============================  ==============  ==============  ==============  ==============
``adc_sample``, ``adc_valid``  5.080           2.064           3.770           0.905
``time_sync``                  5.680           2.064           4.370           0.905
``status_*``                   1.236           -2.380          2.395           -1.070
APB inputs                     9.711           0.601           9.351           0.285
APB outputs                    8.399           -0.711          8.715           -0.351
=============================  ==============  ==============  ==============  ==============

``make PRODUCT=partinico_pm12 views-check`` times the macro alone with these constraints and its Liberty views.
On the layouts of release 4.0 the worst port setup slack was 0.800 ns at the slow corner, but the arcs of ``scan_in[15]`` differed there from flat timing by 61 ps in setup and 50 ps in hold, beyond the tolerance of 50 ps, so the check failed before the fast corner was read back.
The worst port hold slack at the fast corner is therefore release 3.0's, 0.054 ns, from a read-back in which every arc agreed with flat timing within 17 ps at the slow corner and 4 ps at the fast one.

10.3 Supply and power
~~~~~~~~~~~~~~~~~~~~~

The supply pins are the TopMetal1 straps and ring of the derivative's grid, on the same 37.8 um pitch per net as the 6-channel block's.
The abstract has 93 ``VDD`` and 94 ``VSS`` pin shapes.
The figures of the derivative on its workload are listed below.

==============================  ==================  ==================
Figure                          Slow, 1.08 V 125 C  Fast, 1.32 V -40 C
==============================  ==================  ==================
Power of the block              390.5 mW            581.5 mW
of which the lanes and SRAMs    342.0 mW            510.0 mW
Current into ``VDD``            361.6 mA            440.5 mA
Static IR drop, top grid VDD    0.198%              0.197%
Static IR drop, top grid VSS    0.186%              0.186%
Static IR drop, lane grid VDD   0.101%              0.102%
==============================  ==================  ==================

The slow-corner figures come from the derivative's record run and the fast-corner ones from ``make PRODUCT=partinico_pm12 fast-power``, both in the release checkout (run record "Release 4.0").
The top's and the lane's drops add to at most 0.299% on ``VDD`` (0.198% and the lane's own 0.101%) and 0.292% on ``VSS``, which leaves the rest of the 3% to the chip.
``make PRODUCT=partinico_pm12 current-density`` found every supply segment of both levels at most 58.57% of the kit's DC limit at the fast corner, on the top's Metal5, and TopVia1 at most 27.87%.

10.4 Views, fill and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's views carry its own name: ``partinico_pm12.gds``, ``partinico_pm12.lef``, ``partinico_pm12_slow.lib``, ``partinico_pm12_typ.lib``, ``partinico_pm12_fast.lib``, ``partinico_pm12.v``, ``partinico_pm12_slow.spef``, ``partinico_pm12_fast.spef`` and ``partinico_pm12_{slow,fast}.{func,shift}.sdc``, built by ``make PRODUCT=partinico_pm12 views`` into ``build/partinico_pm12/views``, with the lane's netlist and SPEF files beside them, and the committed abstract and Liberty views are in ``views/``.
They are written on sign-off's parasitics of each corner as in section 6, those of the derivative's own lane level ``tracking_lane_pm12`` included (``build/signoff/tracking_lane_pm12_views``, ``build/tracking_lane_pm12/handoff``), and the derivative's flow reads the lane's hand-off views too, because its layout is built anew.
The Liberty cell, the LEF macro and the netlist module are all ``partinico_pm12``, so they cannot be taken for the 6-channel block's.

The densities of the derivative's hand-off GDS are listed below (``build/partinico_pm12/fill_density.txt``).

=============  ===========  ====================
Layer          Density (%)  Lowest 800 um window
=============  ===========  ====================
Activ          37.62        35.74
GatPoly        18.18        16.23
Metal1         40.51        39.32
Metal2         38.28        31.29
Metal3         38.10        30.33
Metal4         41.89        31.46
Metal5         44.76        34.28
TopMetal1      29.19        28.52
TopMetal2      0.00         0.00
=============  ===========  ====================

Section 7 holds for the derivative: TopMetal2 is left to the chip, which brings it to 25% over the block, and the derivative's density run is open on TM2.c alone, listed in ``signoff/pending``.
With the fill drawn as grounded metal the derivative's worst slacks stayed positive in both modes at both corners, the lowest at +0.086 ns (hold, fast corner, flat and in the lane), and the fill cost at most 66 ps of setup flat in func mode, 59 ps in shift mode and 40 ps in the lane alone (``make PRODUCT=partinico_pm12 fill-timing``).
The stricter reading of the kit's antenna deck flagged no gate in the derivative's GDS of release 3.0 (``make PRODUCT=partinico_pm12 antenna-strict``), and its run on release 4.0's GDS had not finished when these notes were written.
The derivative holds 19 spare clusters at its top and the lane's 13 in each lane, as the tables included below list them (``doc/spare_clusters_partinico_pm12.rst``, generated by ``make PRODUCT=partinico_pm12 spare-list`` from the layouts of release 4.0).

.. include:: spare_clusters_partinico_pm12.rst

10.5 Status and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative and its lane were built and signed off in the clean checkout of release 4.0 (run record "Release 4.0", section 4): SIGNOFF PASS with ``--record`` and in their release runs at both levels.
Their density rules, run apart on the same filled GDS, are open only on the kit's global TopMetal minimums.
Every own check that ended passed except ``make PRODUCT=partinico_pm12 views-check`` (section 10.2), and ``antenna-strict`` had not finished.
The kit's extra DRC rules were not run on the derivative's filled GDS of release 4.0.

The items that are open for the derivative are listed below, with those of section 8 that hold for it too.

==================================  =====================================================================
Item                                State
==================================  =====================================================================
Lane cell name                      the derivative's lane layout differs from the 6-channel block's
                                    under the same cell name ``tracking_lane``; a chip that takes both
                                    renames one at its merge
Global TopMetal2 minimum            TM2.c of the derivative's density run, listed in ``signoff/pending``
Views against flat timing           the slow read-back of ``scan_in[15]`` differs from flat timing by
                                    61 ps in setup and 50 ps in hold against 50 ps, not listed in
                                    ``signoff/pending``; the fast corner is not read back
Extraction corners,                 as in section 8
current-density limits
==================================  =====================================================================
