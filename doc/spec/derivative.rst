12-channel derivative
=====================

The 12-channel derivative ``partinico_pm12`` is the phasemeter core built at ``LANES`` = 6, for a chip that needs all twelve channels of the requirements.
It is a hard macro of its own beside the 6-channel block, with its own outline, floorplan, clock tree, power grid and sign-off.
It reuses the hardened ``tracking_lane`` of the 6-channel block unchanged, and the 6-channel block stays as released.

1 Product top
-------------

The module ``partinico_pm12`` instantiates ``partinico_pm`` with ``LANES`` = 6 as ``u_pm`` and passes every port straight through.
The RTL of the core is not changed, so the 6-channel block keeps its netlist.
The wrapper gives the derivative a top-level name of its own, which its layout, abstract, timing views and netlist carry, so that the views of the two products cannot be taken for each other.
Every instance of the core gains the prefix ``u_pm``, for example ``u_pm.gen_lane[3].u_lane`` and ``u_pm.u_acq``.

The sizes that follow from ``LANES`` are listed below, with both tops synthesized from the present sources by the same script.

==================================  =================  =================
Quantity                            6-channel block    Derivative
==================================  =================  =================
Lanes, channels, decimated streams  3, 6, 12           6, 12, 24
``adc_sample`` bits                 42                 84
``status_lock`` bits                6                  12
Scan chains (``scan_in`` bits)      10                 16
Synthesized top cells               37,417             45,315
Synthesized top cell area           641,210 um2        732,390 um2
Macros                              11                 11
==================================  =================  =================

Clocks, modes, resets, port names and port budgets are those of the 6-channel block.
The netlist of release 2.0 lacks the register-bank clock gates of the Clock gating and idle section: the synthesis script applies the reset and test-mode timing that lets synthesis find the banks' enables only to the top named ``partinico_pm``, so the derivative holds the 10 root gates of its RTL alone, where the script with its test corrected gave 413 bank gates beside them and 39,550 top cells of 693,017 um2 (probe in run record "Release 2.0", section 5).
The netlist is proved equal to the RTL and meets every limit, its idle power included, but the outline was sized from the ungated netlist, so the correction waits for the derivative's next layout.
At 24 streams FIR2 and FIR3 hold 8 partial sums for each stream in 192 of the 256 words of each sum macro, which the decimator chapter allows up to 32 streams.

2 Outline
---------

The outline follows from the synthesized areas at 62% starting utilization, as in the Floorplan chapter, section 1.
Six lanes of 536,715 um2, the top cells of 732,390 um2 and the macros of 922,413 um2 give 4,875,091 um2, so the core must hold 7,863,050 um2.

A 3:2 core of that area is 3,434 x 2,290 um, or 605 rows of cells, and it cannot hold the lanes and the macros with the channels that the macros need.
Two columns of three lanes take 2,664 um of its width and, with two gaps of 6 rows, 477 of its rows.
The band beside them is 770 um wide, and the 256x64 macros (784 um) and the FIFO macros (703 um) fit it only by taking the whole band, where the spine of top logic must stand.
Every macro must therefore stand in rows above or below the lanes.
The eleven macros are 7,550 um wide in total, while two rows across a 3,434 um core hold at most 6,868 um, so a third row is needed.
Three rows with the facing pair and the two pin channels of 80 um (22 rows) that the macros need take 32 + 22 + 37 + 6 + 22 + 32 = 151 rows, and with the lanes' 465 rows and no gaps between lanes the core would need 616 rows.
The only other place for a FIFO macro is the spine, which it would fill from edge to edge beside the result pins of two lanes.
Six lanes stacked in one column are 3,516 um tall and three side by side are 3,996 um wide, so no other arrangement of the reused lane helps.

A 3:2 outline could be met with the lane re-hardened at another aspect, for example 140 rows by 3,073 sites (529.20 x 1,475.04 um, 70.0% starting utilization), in a die of 3,486.72 x 2,324.70 um (8,105,578 um2).
The 6-channel block would then take that lane too, as both products share one lane.
In the 6-channel block's core of 2,777.76 um the wider lane leaves 45.6 um between the lane column and the twiddle macro, under the 60 um that its floorplan requires, so the released block would need a new floorplan and a new sign-off.
The lane is therefore reused unchanged, and the derivative's outline departs from the 3:2 outline of the requirements.
This is listed as an open item for the customer's decision, with the re-hardened lane above as the way to 3:2.

The derivative's outline is 1.28 : 1 at the same area, with room for a facing pair of macro rows north of the lanes and one row south of them.
Its die is 3,211.20 x 2,517.48 um (8,084,132 um2, under the limit of 8,200,000 um2).
The core of 3,170.88 x 2,479.68 um is 6,606 sites by 656 rows, inside margins of 42 sites and 5 rows as at the 6-channel block, and starts at 4.875 / 7.863 = 62.0% utilization.
The first global route of a core of 650 rows, with a north channel of 36 rows, left 10,691 tracks of overflow in that channel, and its six more rows come out of the width (run record "12-channel derivative floorplan").

The whole derivative holds 6 x 33,225 + 45,315 = 244,665 synthesized cells, 2.35 times the 104,000 cells that the requirements estimate for the block, on 8.08 mm2 against their 4.2 mm2.
The 6-channel block is over its estimate for the same reason, a lane of 2.8 times its planned cells (section 3 of the Design chapter).

3 Lane placement
----------------

The lanes stand in two columns of three, in pairs by row: lanes 0 and 1 in the north row, 2 and 3 in the middle row, 4 and 5 in the south row.
The even lanes form the west column in orientation R0, against a strip of 54 sites (25.92 um) at the west edge that holds the ADC capture and pairing registers, as in the 6-channel block.
The odd lanes form the east column, mirrored about the vertical axis (orientation MY), with a strip of 63 sites (30.24 um) between them and the east edge of the core.
Each lane's results, monitor taps, clock and control pins thus face the spine between the columns, and the sample pins of the odd lanes face the east strip.
The rows of lanes are 22.68 um (6 rows of cells) apart.

The positions are listed below, in um from the lower-left corner of the core.

======  ======  ============  =========  ===========  ===========
Lanes   Column  Orientation   x          y (row 1)    Rows 2, 3
======  ======  ============  =========  ===========  ===========
0 2 4   west    R0            25.92      1,451.52     842.94, 234.36
1 3 5   east    MY            1,808.64   1,451.52     842.94, 234.36
======  ======  ============  =========  ===========  ===========

The spine between the columns is 450.72 um wide and runs the full height of the lanes.

4 Data flow
-----------

The samples of all twelve channels enter the west edge in channel order, two lanes' bits beside each row of lanes (section 7).
The pin and look-ahead stages and the pairing registers stand in the west strip beside the pins, so the input budget of 2.7 ns covers only the wire from a pin to a register next to it, as at the 6-channel block.
From there the paired samples of each lane go to that lane's stage in ``spine_lane`` and on to the lane's sample pins.
For the even lanes this is the path of the 6-channel block.
For the odd lanes the samples cross the west column through the gaps between its lanes, pass the spine, and cross the east column through its gaps to the east strip, about 3 mm in all.
This path holds the same two register stages as every other lane's (the look-ahead and pairing stage of the front end, then the lane's stage), so every channel sees the same latency and no stage is added.
Each of the two register-to-register hops has the full cycle of 6.666 ns for about 1.5 mm of buffered wire.

The global sample enable, the channel select and the frame start leave the front end from one register and reach the six lane stages through equal register stages, so every lane, CIC and the time stamp counter still see an enable drop in the same cycle.
Loop gains, shifts, the lock level and the pilot correction leave the core registers and the pilot unit in the spine and reach the six lane stages there, one register stage before each lane, every sample.

CIC results leave each lane on the south part of its spine edge.
The six lanes bring 1,152 result wires into the spine, and if all ran down to C3 they would take most of the spine's 2,000 vertical tracks on Metal2 and Metal4.
The stream collection's multiplexers therefore stand in the spine, where the result buses meet, and only the selected stream (about 55 wires) runs on to the decimator in C3.
A placement region keeps the collection's registers and the decimator's select registers in the spine at the height of the middle row's results, because the placer put them in C3 and the select then ran to the north row and back within one cycle.
Monitor taps leave on the north part and run up the spine to the tap selection and the acquisition engine in the north channel.
Seeds return from the acquisition engine to the lane stages in the spine.
Records pass from the decimator to the record writer and the FIFO macros in the north-east, and the APB slave beside them serves the east pins.

5 Macros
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
The twiddle table faces the banks from R2, so that the acquisition macros end 2,394 um from the west edge of the core and overlap the FIFO pair by only 650 um.
Row R3 faces the south channel C3 of 30 rows (113.40 um), which holds the stream collection, the decimator and the status registers.
R2 stands 22.68 um above the lanes with its back to them, and leaves 366 um above the west part of the spine open beyond the keep-outs, so that the spine reaches C1 there.
R3 leaves a gap of 239 um below the spine for the south pins and the clock entry (199 um beyond the keep-outs).
Macros side by side stand 20.16 um (42 sites) apart, and a keep-out of 20 um surrounds each macro, as at the 6-channel block.

The vertical stack of the core, from the south edge, is listed below.

=========================================  ==========  ==========
Part                                       Height      Rows
=========================================  ==========  ==========
R3                                         120.96 um   32
C3                                         113.40 um   30
Three rows of lanes and two gaps           1,803.06    477
Gap between lanes and R2                   22.68 um    6
R2 (a FIFO macro is 136.97 um tall)        139.86 um   37
C1                                         158.76 um   42
R1                                         120.96 um   32
=========================================  ==========  ==========

6 Clock structure and power grid
--------------------------------

``clk_core`` enters the south edge below the spine.
The root gates of the lanes, the acquisition engine, the decimator and the record writer and the control gate stand at the south end of the spine, one level as at the 6-channel block.
The lanes' clock pins all face the spine, 0.5 to 1.8 mm from the root.
The macro clock pins lie in C3, up to 1.6 mm from the root, and in C1 and R2, 2.2 to 2.9 mm from it, and the front-end registers beside the north row of lanes are 3.4 mm away, measured along x and y.
At the 6-channel block the farthest sinks, the front-end registers at the north end of its lane column, are 3.3 mm from its clock pin, and its routed tree reaches every sink within 2.43 ns (run record "Release 1.2").
The derivative's farthest sinks are as far, so its insertion is expected near 2.5 ns, against 2.9 ns for the top's sinks and 3.0 ns flat, and the flat clock script measures it.
On the routed derivative it measured 2.245 to 2.583 ns over every sink, a skew of 0.339 ns (run record "Release 2.0").
The budgets of the Clock budget section hold unchanged: lane clock pins within 1.5 ns of the port and within 0.35 ns of each other, top registers and macro pins up to 2.9 ns and within 0.3 ns of the lane flip-flops, and 3.0 ns and 0.6 ns flat across all six lanes and the eleven macro clock pins.

The power grid is that of the 6-channel block.
Metal5 straps run east to west at a pitch of 37.80 um and TopMetal1 straps north to south at 37.80 um per net pattern, passing over the lanes and dropping onto their Metal5 supply pins, which run east to west in both lane orientations.
The macros get Metal5 straps across their Metal4 supply bars.
TopMetal1 carries the supply pins, and TopMetal2 is left to the chip.
The 6-channel block dropped 0.173% at 204.7 mW over 5.29 mm2 (run record "Release 1.2").
The derivative draws about 380 mW over 8.08 mm2, 22% more per unit area, through the same pitch of straps, so its drop is expected near 0.21%, against its share of 2%.

7 Pins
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

8 Scan
------

The scan chains are those of the Modes and scan section at ``LANES`` = 6: two chains in each lane on ``scan_in`` bits 0 to 11, three top chains on ``clk_core`` (bits 12 to 14) and one on ``pclk`` (bit 15).

9 Verification
--------------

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
The derivative has its own sign-off configuration and limits, and the floorplan check holds its placed layout to sections 3, 5 and 7 of this chapter.

