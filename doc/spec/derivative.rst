12-channel derivative
=====================

The 12-channel derivative ``partinico_pm12`` is the phasemeter core built at ``LANES`` = 6, for a chip that needs all twelve channels of the requirements.
It is a hard macro of its own beside the 6-channel block, with its own outline, floorplan, clock tree, power grid and sign-off.
It places a hardening of its own of the lane RTL, the level ``tracking_lane_pm12``, at the aspect that a 3:2 outline needs, and the 6-channel block keeps its own lane and stays as released.

1 Product top
-------------

The module ``partinico_pm12`` instantiates ``partinico_pm`` with ``LANES`` = 6 as ``u_pm`` and passes every port straight through.
The RTL of the core is not changed, so the 6-channel block keeps its netlist.
The wrapper gives the derivative a top-level name of its own, which its layout, abstract, timing views and netlist carry, so that the views of the two products cannot be taken for each other.
Every instance of the core gains the prefix ``u_pm``, for example ``u_pm.gen_lane[3].u_lane`` and ``u_pm.u_acq``.

Both tops are synthesized by the same script, which times each reset that enters through a synchronizer, and ``test_mode``, as an input of the reset's clock, so that synthesis finds the register-bank enables behind the clear pins at every top.
The sizes that follow from ``LANES`` are listed below, from the synthesis of the present sources (run record "Release 2.1"), where the 6-channel top's 37,417 cells are those of its released netlist.

==================================  =================  =================
Quantity                            6-channel block    Derivative
==================================  =================  =================
Lanes, channels, decimated streams  3, 6, 12           6, 12, 24
``adc_sample`` bits                 42                 84
``status_lock`` bits                6                  12
Scan chains (``scan_in`` bits)      10                 16
Synthesized top cells               37,417             39,550
Synthesized top cell area           641,210 um2        693,017 um2
Root clock gates                    7                  10
Register-bank clock gates           332                413
Macros                              11                 11
==================================  =================  =================

Clocks, modes, resets, port names and port budgets are those of the 6-channel block.
The root gates are those of the Clock gating and idle section, one for each lane, the acquisition engine, the decimator and the record writer, and the control gate.
Each lane holds 603 register-bank gates of its own in both hardenings.
At 24 streams FIR2 and FIR3 hold 8 partial sums for each stream in 192 of the 256 words of each sum macro, which the decimator chapter allows up to 32 streams.

2 Outline
---------

The outline follows from the synthesized areas at 62% starting utilization, as in the Floorplan chapter, section 1.
Six lanes of 536,715 um2, the top cells of 693,017 um2 and the macros of 922,413 um2 give 4,835,719 um2, so the core must hold 7,799,547 um2.
With the margins of 42 sites and 5 rows around the core that carry the supply ring, a 3:2 die of that core is 2,313 um tall.

The die is 3,469.92 x 2,313.36 um (8,027,174 um2, under the limit of 8,200,000 um2), and its width is 1.5 times its height within 0.12 um, less than one site.
The core of 3,429.60 x 2,275.56 um is 7,145 sites by 602 rows and starts at 4.836 / 7.804 = 62.0% utilization.

The rows of the core are shared out as listed below, from the south edge.
The macro rows and their channels take the heights of the 1.28 : 1 layout of release 2.0, whose channels routed, and the three rows of lanes take the rest.

=========================================  ==========  ==========
Part                                       Height      Rows
=========================================  ==========  ==========
R3                                         120.96 um   32
C3                                         113.40 um   30
Three rows of lanes and two gaps           1,598.94    423
Gap between lanes and R2                   22.68 um    6
R2 (a FIFO macro is 136.97 um tall)        139.86 um   37
C1                                         158.76 um   42
R1                                         120.96 um   32
=========================================  ==========  ==========

The lanes therefore get (602 - 191) / 3 = 137 rows each, with two gaps of 6 rows between the rows of lanes.
The lane of the 6-channel block is 155 rows tall and does not fit, so the derivative takes a hardening of its own, which section 3 describes.
Two columns of the new lane take 3,017.28 um of the core's width and leave the front-end strip and the spine.

The whole derivative holds 6 x 33,225 + 39,550 = 238,900 synthesized cells, 2.3 times the 104,000 cells that the requirements estimate for the block, on 8.03 mm2 against their 4.2 mm2.
The 6-channel block is over its estimate for the same reason, a lane of 2.8 times its planned cells (section 3 of the Design chapter).

3 Lane hardening
----------------

The level ``tracking_lane_pm12`` is the ``tracking_lane`` RTL, synthesized by the same script and tested by the same testbench, with its own floorplan, pins, power grid, clock tree, repair, fill, spare cells, antenna diodes and views.
Its cells keep the name ``tracking_lane``, so the layouts of the two products hold different cells under one name.

The lane's height is set by the derivative's rows, and its width by its cell area at 75% starting utilization, five points above the lane of the 6-channel block, so that the spine between the columns gains 200 um (section 5).
The table below compares the two hardenings.

===========================  ==================  ==================
Quantity                     ``tracking_lane``   ``tracking_lane_pm12``
===========================  ==================  ==================
Die                          1,335.36 x 585.90   1,412.16 x 517.86 um
Rows of cells                153                 135
Core width                   1,329.60 um         1,406.40 um
Starting utilization         70.0%               75.0%
Pins on the spine edge       473                 490
Pins on the outer edge       17                  0
===========================  ==================  ==================

Every pin of the new lane stands on its spine edge, so that both columns take their samples from the spine.
The lane of the 6-channel block takes its samples on its outer edge, which in the mirrored east column of the derivative would have needed a strip and a crossing of the east column.
The pins run south to north in the groups listed below, spread evenly over the edge, about 1.05 um (2.5 tracks of Metal3) apart.
The broadcast group stands below the samples and control inputs, near the middle of the edge, because the loop filter's multipliers settle beside the gain pins, and with those pins under the monitor taps at the north end the lane's first global route overflowed there at 72% to 75% (run record "Release 3.0", section 5).

=========  ========================================================================  =====
Group      Pins                                                                      Count
=========  ========================================================================  =====
results    ``cic_valid``, ``cic_phase0``, ``cic_freq0``, ``cic_phase1``,             196
           ``cic_freq1``, ``lock``, ``empty``
clock      ``clk_core``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,    8
           ``scan_out``
broadcast  ``gain_kp``, ``gain_ki``, ``lp_shift``, ``err_shift``, ``lock_level``,    129
           ``pilot_phase_corr``, ``pilot_freq_corr``
samples    ``adc_sample``, ``sample_en``, ``sample_chan``, ``frame_start``           17
control    ``run``, ``freq_load``, ``freq_load_chan``, ``freq_load_value``           51
monitor    ``mon_valid``, ``mon_chan``, ``mon_frame_start``, ``mon_sample``,         89
           ``mon_residual``, ``mon_freq``
=========  ========================================================================  =====

The clock pin stands at 0.4 of the edge's height, as in the lane of the 6-channel block.
The lane's farthest registers lie 1.40 mm along x and 0.31 mm along y from it, against 1.33 and 0.35 mm in the lane of the 6-channel block, whose tree reached every register within 1.17 ns, so the new lane is expected near 1.2 ns against its budget of 1.4 ns.
The power grid is that of the lane of the 6-channel block: Metal4 straps at 50.40 um and Metal5 straps east to west at 30.24 um, which are the lane's supply pins.
Its static drop must stay within 1%, its share of the limit.
The lane keeps the port budgets, scan chains and repair margins of the 6-channel block's lane (chapter "Layout flow", section 3).
In release 2.1 its setup was repaired with 0.5 ns in hand, because on the flow's own parasitics the lane signed off at +0.027 ns with 0.3 ns (run record "Release 2.1", section 2).
At 70% it placed at 83.7% utilization and signed off at +0.502 ns setup and +0.071 ns hold in release 2.1; at 75% it places at 89.9%.

4 Lane placement
----------------

The lanes stand in two columns of three, in pairs by row: lanes 0 and 1 in the north row, 2 and 3 in the middle row, 4 and 5 in the south row.
The even lanes form the west column in orientation R0, against a strip of 54 sites (25.92 um) at the west edge that holds the ADC capture and pairing registers, as in the 6-channel block.
The odd lanes form the east column, mirrored about the vertical axis (orientation MY), against the east edge of the core.
Every pin of both columns thus faces the spine between them.
The rows of lanes are 22.68 um (6 rows of cells) apart.

The positions are listed below, in um from the lower-left corner of the core.

======  ======  ============  =========  ===========  =============
Lanes   Column  Orientation   x          y (row 1)    Rows 2, 3
======  ======  ============  =========  ===========  =============
0 2 4   west    R0            25.92      1,315.44     774.90, 234.36
1 3 5   east    MY            2,020.80   1,315.44     774.90, 234.36
======  ======  ============  =========  ===========  =============

The spine between the columns is 586.08 um wide (386.40 um before release 3.0) and runs the full height of the lanes.

5 Data flow
-----------

The samples of all twelve channels enter the west edge in channel order, two lanes' bits beside each row of lanes (section 8).
The pin and look-ahead stages and the pairing registers stand in the west strip beside the pins, so the input budget of 2.7 ns covers only the wire from a pin to a register next to it, as at the 6-channel block.
The pin, look-ahead and enabled-cycle stages of the Sample path section stand in the west strip, and the broadcast stage of each lane stands in the spine beside the lane's pins.
From the enabled-cycle stage the samples of each lane cross the west column through the gap beside its row to the lane's broadcast stage, and go on to the lane's sample pins on the spine edge.
This path is the same for both columns and holds the same stages as the 6-channel block, so every channel sees the same latency, and the pilot delay of 16 cycles and the tap lag of three cycles hold unchanged.
The hop across the west column is at most about 2.4 mm of buffered wire in a full cycle of 6.666 ns, and the hop from the broadcast stage to the lane's pins stays in the spine, within the lane's input budget of 2.5 ns.

The global sample enable, the channel select and the frame start leave the front end from one register and reach the six lane stages through equal register stages, so every lane, CIC and the time stamp counter still see an enable drop in the same cycle.
Loop gains, shifts, the lock level and the pilot correction leave the core registers and the pilot unit in the spine and reach the six lane stages there, one register stage before each lane, every sample.

CIC results leave each lane on the south part of its spine edge.
The six lanes bring 1,152 result wires into the spine.
The stream collection's multiplexers stand in the spine where the result buses meet, and only the selected stream (about 55 wires) runs on to the decimator in C3.
A placement region, a band of 16 rows across the spine at the middle row's result pins, keeps the collection's registers and the decimator's select registers in the spine, because the placer otherwise puts them in C3 and the select then runs to the north row and back within one cycle.
The region keeps every other cell out, so it is sized to about three times the area of its cells.
The same region holds the tap selection, which reads ``mon_sample`` of every lane, so that only the selected tap (17 wires) runs on to the acquisition engine in C1.
The pilot unit, which reads ``mon_residual`` and ``mon_freq`` of every lane (72 wires a lane), is left to the placer, because its adders lost 17 ns when its registers were held in the region (run record "Release 2.1").
Beside the north row of lanes the spine carries the results (384 wires) of the two north lanes, the monitor outputs of the lanes on their way to the pilot unit (at most 6 x 72), the broadcast and control inputs of the two north lanes (360), the record bus from the decimator to the record writer (113), the coefficient path (43), the seeds (53) and the APB handshake (about 80), about 1,460 wires against 1,610 vertical tracks of Metal2 and Metal4 if the pilot unit stood at the north end.
This is the tightest cut of the floorplan, so the first global route is judged there.
On the routed derivative the first global route left 6,632 tracks of overflow, which detailed routing cleared with no violation (run record "Release 2.1", section 3).

Global routing counts a cut against the tracks that its layer reserves leave, 55% of Metal2 and 90% of Metal4 in the derivative's top, at a pitch of 0.48 um.
A spine of 386.40 um therefore offers 1,167 vertical tracks, fewer than the 1,460 wires of the north cut, and the results of all six lanes meet at the collection band as well.
The first global route of the release 3.0 flow on that floorplan left 6,117 tracks of overflow, 5,783 of them in the spine at the middle row's and the north row's result pins, and most of the rest in C3 at the west corner of ``u_fir_sum2`` (run record "Release 3.0", section 5).
From release 3.0 the lane is hardened at 75% (section 3), which widens the spine to 586.08 um and 1,770 usable vertical tracks, and the third sum and the coefficient table stand against the east edge of the core, so that the spine's traffic turns into C3 through a gap of 759 um below the spine beyond the keep-outs.
The die, the rows of lanes and macros and the top's starting utilization stay as they are.
Seeds return from the acquisition engine to the lane stages in the spine.
Records pass from the decimator to the record writer and the FIFO macros in the north-east, and the APB slave beside them serves the east pins.

6 Macros
--------

The macros stand in three rows, as listed below, each macro along a core edge or facing another one across a pin channel.

=====  ==============================================  ===========  ============================
Row    Macros, west to east                            Orientation  Place
=====  ==============================================  ===========  ============================
R1     ``u_fft_bank0``, ``u_fft_bank1``,               R0           north edge, pins down
       ``u_fft_bank2``
R2     ``u_twiddle``, ``u_fft_bank3``,                 MX           above the lanes, pins up,
       ``u_fifo_low``, ``u_fifo_high``                              facing R1
R3     ``u_fir_sum0``, ``u_fir_sum1``,                 MX           south edge, pins up
       ``u_fir_sum2``, ``u_fir_coef``
=====  ==============================================  ===========  ============================

Rows R1 and R2 share the north channel C1 of 42 rows (158.76 um), which holds the acquisition engine in its west part and the record path and APB slave in its east part.
The twiddle table and bank 3 stand in R2 west of the spine, so that the acquisition macros end short of the FIFO pair, which stands against the east edge.
R2 stands 22.68 um above the lanes with its back to them, and leaves 448 um open between the keep-outs of bank 3 and ``u_fifo_low``, so that the spine reaches C1 there.
Bank 3 ends 80.16 um east of the spine's west edge, where it stood before the lanes were narrowed, so that the acquisition macros face each other across C1 as in release 2.1.
Row R3 faces the south channel C3 of 30 rows (113.40 um), which holds the stream collection's output, the decimator and the status registers.
R3 leaves a gap of 799 um below the spine for the south pins and the clock entry (759 um beyond the keep-outs), with ``u_fir_sum2`` and ``u_fir_coef`` against the east edge of the core.
Macros side by side stand 20.16 um (42 sites) apart, the banks of R1 60.48 um apart, and a keep-out of 20 um surrounds each macro, as at the 6-channel block.
The widest row, R2, holds 2,607 um of macros in the core's 3,430 um.

7 Clock structure and power grid
--------------------------------

``clk_core`` enters the south edge below the spine.
The root gates of the lanes, the acquisition engine, the decimator and the record writer and the control gate stand at the south end of the spine, one level as at the 6-channel block, and the register-bank gates stand among their registers behind them.
The lanes' clock pins all face the spine, 0.5 to 1.6 mm from the root.
The macro clock pins lie in C3, up to 1.5 mm from the root, and in C1 and R2, 2.6 to 3.5 mm from it, and the front-end registers beside the north row of lanes are 3.5 mm away, measured along x and y.
The derivative of release 2.0, whose farthest sinks were 3.4 mm from its clock pin, reached every sink within 2.583 ns (run record "Release 2.0"), so the new derivative is expected near 2.7 ns against 3.0 ns flat, and the flat clock script measures it.
On the routed derivative it measured 2.305 to 2.753 ns over every sink, a skew of 0.448 ns, with the lane clock pins between 1.237 and 1.263 ns and the top's sinks within 0.292 ns of the lane registers (run record "Release 2.1").
From release 3.0 the top registers on lane paths, those whose data comes from a lane output or goes to a lane input through logic alone, must stand within 0.25 ns of the lane registers' mean clock arrival at every corner.
On release 2.1's derivative 1,422 such registers stood up to 0.312 ns (slow), 0.270 ns (typical) and 0.246 ns (fast) late against that mean, the latest of them behind the control clock gate.
The tree is corrected after it is built, ahead of timing repair: the lane registers' mean is taken as each lane clock pin's arrival plus the routed lane's own mean insertion on sign-off's parasitics, and where the lane path registers stand late as a group a buffer is placed at each lane clock pin, chosen so that the worst register comes nearest the mean (``flow/common/lane_path_clock.tcl``).
On release 2.1's tree six such buffers brought the 1,422 registers within 0.164, 0.198 and 0.211 ns at the slow, typical and fast corners, read on the routed layout with sign-off's parasitics.
The flat clock script measures the figure at all three corners for both products.
The budgets of the Clock budget section hold unchanged: lane clock pins within 1.5 ns of the port and within 0.35 ns of each other, top registers and macro pins up to 2.9 ns and within 0.3 ns of the lane flip-flops, and 3.0 ns and 0.6 ns flat across all six lanes and the eleven macro clock pins.

The power grid is that of the 6-channel block.
The gaps between the rows of lanes hold 6 rows of cells, for the repeaters of the sample wires, and their Metal1 rails take their current from the TopMetal1 straps, which cross every gap at 37.8 um per net and drop onto the rails through full via stacks, as the rails do everywhere in the top's core.
Metal5 straps run east to west at a pitch of 37.80 um and TopMetal1 straps north to south at 37.80 um per net pattern, passing over the lanes and dropping onto their Metal5 supply pins, which run east to west in both lane orientations.
The macros get Metal5 straps across their Metal4 supply bars.
TopMetal1 carries the supply pins, and TopMetal2 is left to the chip.
The derivative of release 2.0 dropped 0.173% at 395.3 mW over 8.08 mm2 (run record "Release 2.0"), so the new one, with the same power over 8.03 mm2, is expected near 0.18%, against its share of 2%.
It measured 0.174% on ``VDD`` and 0.197% on ``VSS`` at 393.4 mW (run record "Release 2.1").

8 Pins
------

The pins are placed by interface as listed below.

========  ===============================================================  =====
Edge      Pins                                                             Count
========  ===============================================================  =====
west      ``adc_sample`` in channel order north to south, the bits of      85
          lanes 0 and 1 beside the north row of lanes, 2 and 3 beside the
          middle row and 4 and 5 beside the south row, and ``adc_valid``
          at the middle
east      APB, ``pclk``, ``presetn`` and ``irq`` beside C1 and R1, and     99
          the ``status_*`` outputs beside C3
south     ``clk_core``, ``core_rst_n``, ``time_sync``, ``scan_en``,        37
          ``test_mode``, ``scan_in``, ``scan_out`` in the gap of R3
          below the spine
========  ===============================================================  =====

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge, as at the 6-channel block.

9 Scan
------

The scan chains are those of the Modes and scan section at ``LANES`` = 6: two chains in each lane on ``scan_in`` bits 0 to 11, three top chains on ``clk_core`` (bits 12 to 14) and one on ``pclk`` (bit 15).

10 Verification
---------------

The derivative is verified as the 6-channel block is, at ``LANES`` = 6.
The top-level testbench runs ``partinico_pm12`` in all its runs, with every channel carrying a tone of its own and every record checked bit for bit against the model at 6 lanes.
Its vectors are generated for 6 lanes, so acquisitions, pilot channels, lane starts and enable drops also fall on lanes of the east column.
The derivative's bench has two runs more than the 6-channel one, listed below, which catch mutants that the seven runs at 6 lanes left alive.

=========  ==========================================================================
Run        Content
=========  ==========================================================================
cuts       the rates run with enable gaps in frames 109 and 110, so that the next
           frame cuts a drain frame while its first FIR2 or FIR3 entry still waits
rounding   one acquisition on every lane at an off-bin tone, odd loop gains and the
           tie coefficients, so that FFT rounding and the low frequency bits show
=========  ==========================================================================

Loop latency is measured for all twelve channels in a top-level run of the derivative, from a lane's sample register to its frequency register.
The workload must reach 1.0 samples per lane per cycle, and every acquisition must end within 8,000 cycles.
Coverage and mutants are judged on the derivative's runs, the loop latency of every channel, the four-state run and the idle power ratio on its netlists, and the scan shift simulation runs through all 16 chains.
The lane hardening ``tracking_lane_pm12`` is signed off with the lane's testbench and limits under its own name.
The derivative has its own sign-off configuration and limits, and the floorplan check holds its placed layout to sections 4, 6 and 8 of this chapter and each top's synthesized netlist to its root and register-bank gate counts of section 1.
