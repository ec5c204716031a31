=============
Design review
=============

The architecture of Partinico-PM was reviewed before design work against the requirements alone, by working concrete cases through it.
A second review then checked the corrected architecture in the same way.
A third review checked the changes of the second, reading only the requirements and the specification.
Findings of the first review are numbered DR, those of the second SR and those of the third R.
The plan of the 12-channel derivative was reviewed before its layout in the same way, by a reviewer who had no part in it and read only the requirements and the specification, and its findings are numbered R3.
Each finding is answered in the architecture and in the design described by the specification.
The state of each finding is given against the specification and the tests as they stand.

1 Findings
----------

The findings are listed below with the failing case, the severity, the fix and the testbench run or check that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Phase decimated as a wrapping quantity. A 70-bit phase in a 70-bit CIC of gain 150^3 is known only modulo 1.24 cycles, so a 10 MHz beat that advances 20 cycles per output reads 0.116 cycle, and a wrap inside a FIR window adds a tap sum times 2^33 LSB to the output. A model with the same arithmetic matches it bit for bit and hides the error.
     - high
     - Only bounded quantities are decimated, the 48-bit frequency word and the residual phase from a CORDIC beside the loop, both corrected by the pilot tone. The host rebuilds the total phase from them.
     - beat
     - fixed
   * - DR-2
     - The lanes decimate in lockstep. Every 10th frame all 24 streams finish FIR1 together and need 240 FIR2 read-modify-writes (480 macro cycles) in one 300-cycle frame, and every 100th frame FIR3 adds 240 more.
     - medium
     - Finished outputs wait in pending lists in free words of ``u_fir_sum0``. Each frame does its FIR1 work first and then fixed quotas of FIR2 and FIR3 inputs, which empty the lists within 10 and 100 frames up to 8 lanes.
     - rates, decimator unit runs at 12, 24 and 32 streams, overflow flag
     - fixed
   * - DR-3
     - At 7 or 8 lanes, FIR2 and FIR3 with 10 sums per stream need 280 and 320 words of a 256-word macro. Eight lanes of 270 um (2,160 um) do not fit a core about 1,800 um high.
     - high
     - FIR2 has 80 taps and FIR3 40, so both keep 8 sums per stream and fit 256 words up to 8 lanes. The lane height is derived from the core height and ``LANES``.
     - top unit bench at ``LANES`` = 3, 6 and 8, floorplan check
     - fixed
   * - DR-4
     - A reset of one domain alone breaks the register handshake. ``presetn`` alone clears the request toggle, so the core sees a false request (a write of 0 to address 0). ``core_rst_n`` alone clears the acknowledge and replays an acquisition start.
     - high
     - Each reset is carried into the other domain. While either reset is active the acknowledge reloads from the synchronized request and no write is done. Core registers answer PSLVERR until the ``pclk`` side has seen the core leave reset.
     - resets
     - fixed
   * - DR-5
     - With ``adc_valid`` streaming through the release of ``core_rst_n``, the internal release lands on the second or third edge, so all lanes may swap channels 2k and 2k+1. An odd-length enable drop swaps them in the same way.
     - high
     - ``adc_valid`` stays low for at least 4 cycles after the release of ``core_rst_n`` and each burst starts with the even channel. The channel comes from the central time base (SR-2) and bursts are paired (SR-3).
     - enable
     - fixed
   * - DR-6
     - Idle gating stops memories that APB loads in idle. At boot 160 coefficients and 256 twiddles are written with everything stopped and are lost, and FIR work and records in flight are stranded.
     - medium
     - The root gate of a unit stays open while the unit runs, holds queued work or has an APB memory access pending. Idle starts only when all units report empty.
     - workload (idle window)
     - fixed
   * - DR-7
     - The clock budget was not split between the levels. Macro pins clocked 0.4 ns early left 0.2 ns of the 0.6 ns skew for six separately built lane trees and the top. A lane flip-flop at 2.75 ns, a top flip-flop at 2.45 ns and a bank pin at 2.05 ns give 0.70 ns.
     - high
     - Macros are clocked with their read flip-flops, which keeps 0.63 ns of read slack before the setup time, as revised by R-1. Hold at macro inputs is repaired with delay cells and the bit masks are tied high. The budget is split between lane and top, as revised by SR-5.
     - flat clock script on each routed database
     - fixed
   * - DR-8
     - The acquisition goal bound the figure of one run and not the worst one, which by the bound of the architecture can reach 7,312 cycles. The supply layer of the lane allowed TopMetal1, where it would meet the straps of the top over the lane.
     - medium
     - The goal binds ``bench_max_acquisition_cycles``. The lane's supply layer is Metal5.
     - sign-off at both levels
     - fixed
   * - SR-1
     - The pilot tone corrected only the phase stream. A deviation of the sampling clock also shifts the frequency word of the pilot, and that deviation stayed in the decimated frequency stream of each channel and so in the rebuilt total phase.
     - high
     - The top broadcasts a phase and a frequency correction from the pilot channel, scaled by S, and each lane subtracts both, scaled by the frequency of the channel.
     - review
     - fixed
   * - SR-2
     - Each lane kept a channel alternation and frame count of its own, restarted with the enable. A lane whose clock was gated, or that started while ``adc_valid`` was high, came back out of step with the other lanes and with the time stamp.
     - high
     - The channel select and the frame start are made in ungated control beside the time stamp counter and reach all lanes with the enable. Lanes start only at a frame start.
     - review, workload
     - fixed
   * - SR-3
     - An odd-length enable burst ends on a lone even-channel sample. The next burst again starts with the even channel, so two even samples follow each other, one channel gets a sample more than the other and the lane's channels leave step with the frame count.
     - high
     - An even sample is accepted only together with its odd partner in the next cycle, and a lone even sample is dropped, so that all bursts of the paired enable have even length.
     - review, enable
     - fixed
   * - SR-4
     - A reset carried into the other domain cleared that side at any point of its clock, while the incoming pointer and toggle synchronizers still held values from before the reset. When the clear ended first, the cleared logic could take such a stale value as new.
     - high
     - Each carried reset is synchronized on assertion and release and used as a synchronous clear. Incoming pointers and toggles pass one stage more than the clear, and the minimum reset length covers this.
     - resets
     - fixed
   * - SR-5
     - The 1.5 ns limit from the clock port applied to top registers and macro clock pins as well as to lane clock pins. A top register at 1.5 ns cannot be balanced within 0.3 ns to a lane flip-flop at 1.5 + 1.4 = 2.9 ns.
     - high
     - The 1.5 ns limit applies to lane clock pins only. Top registers and macro clock pins may be reached at up to 2.9 ns and are balanced within 0.3 ns to the lane flip-flops.
     - flat clock script on each routed database
     - fixed
   * - SR-5R
     - The clock budget change of SR-5 was reviewed against the insertion, skew, port and macro timing budgets. The review found two rows missing, which R-1 and R-2 give.
     - high
     - The budget gains a row for the lane clock pins against each other and one for each macro clock pin against its read flip-flops.
     - R-1 and R-2 in section 2
     - fixed
   * - SR-6
     - A full FIFO dropped single records. A set could lose some of its records and keep others, so that records of two output instants stood under one time stamp.
     - medium
     - The record writer reserves room for the whole set when its first record arrives and drops the whole set if it does not fit, setting overflow. A pending sync record stays pending.
     - review
     - fixed

2 Findings on the architecture changes
--------------------------------------

The findings of the third review are listed below in the same form.

.. list-table:: Findings on the architecture changes
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - R-1
     - The budget held each macro clock pin and each top register only to 0.3 ns of the lane flip-flops, so a macro pin could be 0.6 ns later than its own read flip-flop. The worst read is 5.46 x 1.05 = 5.73 ns, not about 5.5 ns, and with the derate on the unshared clock path the read misses setup.
     - medium
     - Each macro clock pin is at most 0.1 ns later than its read flip-flops, from the same leaf buffer. The read slack is worked with 5.73 ns for the single-port and 5.85 ns for the two-port macro.
     - flat clock script, with a check added
     - fixed
   * - R-2
     - Lane clock pins at 0.9, 1.2 and 1.5 ns with lane trees of 1.15 to 1.40 ns meet every row of the budget and still spread the lane flip-flops over 0.85 ns, against the flat skew of 0.6 ns.
     - medium
     - The lane clock pins are matched within 0.35 ns of each other, which keeps every lane flip-flop within 0.125 + 0.175 = 0.3 ns of the centre on either side.
     - flat clock script, with a check added
     - fixed
   * - R-3
     - The choice of 3 lanes read the size of about 104,000 cells as binding, although sign-off capacity would allow 6 lanes, and it halved the 12 channels of the requirements without saying so.
     - medium
     - No design change. The decision is restated with the counts of each level and of the whole block, the 6 channels that result and the size of a 6-lane build.
     - restated decision
     - fixed
   * - R-4
     - The interface gave 6 lanes as the default while the layout was built for 3.
     - low
     - The RTL default of ``LANES`` is 3.
     - RTL default
     - fixed
   * - R-5
     - The decimator timed its drain frames in clock cycles, while frames are 300 enabled cycles. With a one-cycle enable gap in each frame the hardware cut a drain frame and took no entry from it, while the model took it whole, so the two recorded different sets after a change of ``rec_stage``.
     - medium
     - The first drain frame waits 600 clock cycles after ``frame_valid``, so that enable gaps of less than a frame never start one between frames, and the model takes from a cut drain frame exactly the entries that the decimator keeps.
     - decimator and model fix, top unit case with an enable gap in each frame
     - fixed
   * - R-6
     - The acquisition figure counts clock cycles while the seed waits 5,400 enabled cycles, so an enable dropout of 2,601 cycles after capture gives 8,001 cycles against 8,000.
     - low
     - The limit and the figure are in clock cycles with the enable high, and the enable may be low for at most 2,600 cycles in total during an acquisition.
     - statement in the specification
     - fixed
   * - R-7
     - The carried resets cleared held address, write data and answer registers that the other domain samples without a synchronizer. A ``presetn`` in the setup window could turn a GAIN_KI write into a write to CTRL, and a ``core_rst_n`` just before the answer was sampled could end a read OKAY with zero data.
     - medium
     - The held address, write data, direction, stored read data and error flag have no reset, because the toggles qualify them.
     - handshake data without reset, reset unit case of a read cut by a core reset
     - fixed
   * - R-8
     - A coefficient, twiddle or core register write cut by a reset could end with PSLVERR and still be written and kept.
     - low
     - A write cut by either reset may or may not take effect, and the host writes it again.
     - interface statement, reset unit case sweeping a core reset across a coefficient write
     - fixed
   * - R-9
     - A ``presetn`` clear of the record writer in the middle of a spread set let the later stream records of that set arrive without ``out_first``, and they could be written with no time stamp record.
     - low
     - After a clear the writer drops stream records until the next ``out_first``.
     - writer rule, record writer reset unit case
     - fixed
   * - R-10
     - The minimum length of ``presetn`` was derived as about 5 ``pclk`` cycles, but its terms sum to 6 ``clk_core`` and 4 ``pclk`` cycles, which is 120 ns or 6 ``pclk`` cycles, 7 with alignment.
     - low
     - The derivation is corrected and given once. The limit of 10 ``pclk`` cycles keeps 3 cycles of margin.
     - corrected derivation
     - fixed

3 Findings on the outline at 62%
--------------------------------

The change of the outline, the lane outline at 70%, the lane's east pin plan and the integration notes were reviewed in the same way, and the findings are listed below.

.. list-table:: Findings on the outline at 62%
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - R2-1
     - The macro channels were still given as 39 rows (147.42 um) of the old core, where the core of 1,840.86 um leaves 5 x 36 rows (136.08 um). The utilization was printed as (2.25 + 0.92) / 5.11, which gives 62.0%.
     - low
     - The channel height and the quotient (3.174 / 5.113 = 62.1%) are corrected.
     - Floorplan chapter
     - fixed
   * - R2-2
     - ``adc_valid`` was said to enter between the middle lanes, but at 3 lanes it enters at y 939.54 um, the centre of lane 1.
     - low
     - The notes and the pin table give its real place.
     - views-check, pin edges
     - fixed
   * - R2-3
     - The hand-off port delays of one clock and corner come from two arrivals 0.377 ns apart, while the notes spoke of one arrival, and the fast ADC hold slack of 0.019 ns left open whether the 5% variation was applied.
     - medium
     - The notes give the rule (late arrival for input maximum and output minimum, early for the others, as the timer takes the reference pin) and state that the read-back slacks include the 5% variation.
     - views-check read-back
     - fixed
   * - R2-4
     - The share of IR drop left to the chip is the 3% less the measured drop, so a block at its own limits would leave the chip nothing.
     - medium
     - Kept as measured, because the chip's share is asked as 3% less the block's drop. The notes state that the block keeps its own limits of 2% and 1% and that the chip's share holds for this layout only.
     - sign-off ir
     - reason given
   * - R2-5
     - IR drop and power were measured at the typical corner, while the targets stand at the slow corner.
     - low
     - Power and IR drop are now judged at the slow corner at both levels.
     - sign-off power, ir
     - fixed
   * - R2-6
     - The straps were said to alternate every 37.8 um, which gives about 37 shapes a net, against 75 and 76 in the abstract.
     - low
     - Each net has a strap every 37.8 um with the nets 18.9 um apart, and the first strap of each net is given.
     - views-check, supply pins
     - fixed
   * - R2-7
     - No pin grid or placement grid was given for the block.
     - low
     - The notes give the tracks of the pins and the grid for the block's origin.
     - views-check, pin shapes
     - fixed
   * - R2-8
     - The IR figures assume supplies along every strap. A strap fed only at its ends drops about 4.5 mV more.
     - low
     - The notes state the assumption and ask for TopMetal2 straps at most about 100 um apart.
     - integration notes
     - fixed
   * - R2-9
     - The notes showed both levels as passing while an own check stays open.
     - low
     - The notes state that the block is not signed off as a whole while it is open.
     - integration notes
     - fixed
   * - R2-10
     - The shift-mode scan budget did not name the clock it counts from for the ``pclk`` chain.
     - low
     - The notes name ``pclk`` for bit 9.
     - sign-off port budgets
     - fixed

4 Findings on the 12-channel derivative
---------------------------------------

The plan of the derivative (specification, chapter "12-channel derivative") was reviewed before any layout, and the findings are listed below.

.. list-table:: Findings on the 12-channel derivative
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - R3-1
     - The derivative's outline is 1.30 : 1, against the 3:2 outline of the requirements, and the plan claimed that re-hardening the lane could not help. A lane of 140 rows by 3,073 sites (529.20 x 1,475.04 um, 70.0%) gives a 3:2 derivative of 3,486.72 x 2,324.70 um (605 rows, 61.9%) that holds both macro rows and the spine.
     - high
     - The argument is corrected. The 3:2 outline needs that re-hardened lane, which the 6-channel block would have to take as well, and in its core the wider lane leaves 45.6 um beside the twiddle macro, under its floorplan's 60 um. The reused lane is kept and the 1.30 : 1 outline is listed as an open item for the customer's decision. Release 2.1 gives the derivative a lane hardening of its own, ``tracking_lane_pm12`` of 137 rows, and a 3:2 die of 3,469.92 x 2,313.36 um, while the 6-channel block keeps its lane (section 5).
     - check-floorplan of the derivative, run record "Release 2.1"
     - fixed in release 2.1
   * - R3-2
     - All six lanes' CIC results (1,152 wires) and the record, coefficient and clock wires cross the spine's south end, about 1,500 wires against 2,000 vertical tracks of Metal2 and Metal4 in the 480 um spine.
     - medium
     - The stream collection's multiplexers stand in the spine where the result buses meet, so about 55 wires go on to C3. The RTL stays frozen, and placement guides keep the collection in the spine if the placer moves it out.
     - first placement and global route of the derivative
     - fixed in the plan
   * - R3-3
     - The plan had no verification of the derivative. The testbench ran only at 3 lanes, and the sample path to a mirrored lane of the east column exists only in the derivative's netlist.
     - medium
     - A verification section: every testbench run at 6 lanes through ``partinico_pm12``, coverage and mutants, loop latency of every channel, four-state, idle power, scan shift through 16 chains, flat clock, and the floorplan check against the derivative's plan.
     - bench of the derivative, own checks
     - fixed in the plan
   * - R3-4
     - The outline argument gave a band of 532 um where the lane gaps leave 487 um, 7,547 um of macros for 7,550 um, and a channel of 68 um that the stack does not give.
     - low
     - The argument is rewritten as a row count: three macro rows with 80 um channels need 616 rows against 605 in a 3:2 core at 62%.
     - specification
     - fixed
   * - R3-5
     - Size figures disagreed: the 6-channel top at 37,417 cells beside 37,207 to 42,511, about a thousand cells for each added lane against 2,633 measured, the 6-lane outline estimate beside the derivative's, and the views table naming one top.
     - low
     - The figures are brought into line, the totals of 244,665 cells and 8.08 mm2 are set against the requirements' estimates, and the views table names both products.
     - specification
     - fixed
   * - R3-6
     - The clock distances were understated: ``u_fft_bank0`` is 2.9 mm from the root and the north front-end registers 3.4 mm, with no estimate of insertion.
     - low
     - The distances are given, and insertion is estimated from the 6-channel block, whose farthest sinks lie 3.3 mm from its clock pin and are reached within 2.43 ns.
     - flat clock of the derivative
     - fixed in the plan
   * - R3-7
     - A pilot channel of 12 to 15 at 6 lanes (and 6 to 15 at 3 lanes) selects no lane, and its effect was not specified.
     - low
     - The interface states the behaviour of the RTL: the write is accepted, no pilot sample is taken, and the corrections keep their last values.
     - interface section on the pilot registers
     - specified

5 Findings on the derivative at 3:2
-----------------------------------

The derivative's plan at the 3:2 outline, with its own lane hardening and the register-bank clock gates (specification, chapter "12-channel derivative"), was reviewed before any layout by a reviewer who had no part in it and was given only the requirements and the plan.
The findings are listed below.

.. list-table:: Findings on the derivative at 3:2
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - R4-1
     - The count of wires through the spine beside the north row left out the monitor outputs of the four lanes south of it (356 wires, not 178), the record bus from the decimator to the record writer (113), the coefficient path (43), the seeds (53) and the APB handshake (about 80). Counted so, the worst case is 1,737 wires against 1,610 vertical tracks of Metal2 and Metal4 in the 386.40 um spine.
     - medium
     - The tap selection, which reads every lane's ``mon_sample``, joins the stream collection's placement region in the spine at the middle row, so only the selected tap runs north. The pilot unit was held there too at first, but its adders then missed by 17 ns at placement, so it is left to the placer. The count is redone with every bus in it (about 1,460 wires with the pilot unit at the north end), and the cut beside the north row is judged at the first global route.
     - first global route of the derivative and its congestion map
     - fixed in the plan
   * - R4-2
     - The derivative's lane keeps the cell name ``tracking_lane`` while its layout differs from the 6-channel block's, against the rule that each product's views carry its own name, so a merge that reads both products' views picks one lane.
     - medium
     - The lane keeps its RTL name in both products, as the RTL and the bench are shared and the top's name already tells the products apart. The specification's views section and the integration notes (section 10) state that the two lane cells differ and that a chip taking both products must rename one at its merge.
     - integration notes
     - answered
   * - R4-3
     - The gaps between the rows of lanes are 22.68 um, under the 37.80 um of the 6-channel block's floorplan, and no Metal5 strap phase reaches all three gaps, so their rows could stay unpowered.
     - medium
     - The gap rows take their rails from the TopMetal1 straps that cross them north to south at 37.8 um per net, through full via stacks, as every rail of the top does; Metal5 runs parallel to the rails and feeds none of them. The derivative of release 2.0 used the same gaps. The plan now says so.
     - sign-off grid and IR checks of the derivative
     - answered
   * - R4-4
     - The plan named two register stages on the sample path where the Sample path section has four (pin, look-ahead, enabled cycle, broadcast), on which the pilot delay of 16 cycles and the tap lag of three cycles rest.
     - low
     - The four stages and their places are listed: the first three in the west strip, the broadcast stage in the spine.
     - enable runs of the derivative's testbench
     - fixed
   * - R4-5
     - The die area was given as 8,027,146 um2 for 8,027,174, and the 6-channel top's 37,417 cells did not name the synthesis that gave them.
     - low
     - Both are corrected in the derivative's chapter.
     - specification
     - fixed

The reviewer also worked the odd lanes' sample path (hops of at most 2.4 mm per cycle), the global sample enable, the loop latency, the clock insertion (2.66 ns expected across 3.5 mm), the new lane's clock (1.26 to 1.32 ns from its pin against 1.4 ns), the pilot correction, the static IR drop, the row count and outline (1.49995, 61.96%, 8.03 mm2), the new lane's outline and pins (490 pins 1.057 um apart), the top's pins by edge, and the decimator, scan and register fields at 24 streams, and found that they close.

6 Findings on the release 3.0 layout flow
-----------------------------------------

The plan of release 3.0 (specification, chapter "Layout flow", and the derivative's spine and clock), was reviewed before the layouts were redone by a reviewer who had no part in it and was given only the requirements and the plan.
The findings are listed below.

.. list-table:: Findings on the release 3.0 layout flow
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - R5-1
     - Transition and capacitance repair runs on estimates, whose capacitance lies below 0.80 of sign-off's for one net in ten, so a net repaired to 0.95 ns can read 1.19 ns at sign-off; release 2.1's 6-channel lane already had 62 pins over 1.0 ns.
     - high
     - Sign-off's electrical check holds every level to the limit at every corner and mode, and a level that misses is repaired on sign-off's own parasitics by the ECO stage (design repair before timing repair).
     - sign-off electrical check of each level; run record "Release 3.0"
     - fixed: no pin over 1.0 ns at any level, corner or mode in the record runs of release 3.0 (worst 0.974 ns)
   * - R5-2
     - The fit reads wire capacitance 5 to 9% high at the median, and the 0.05 ns residual binds only the routed stage, while repair runs on the tree and global-route estimates; at the fast corner one net in ten is read 33% high, which flatters hold on long hops.
     - medium
     - The correlation table gives every stage, and the margins are set from the routed figures that repair actually reached. Global route was found to read setup about 0.4 ns below the routed layout, so repair there over-repairs rather than under-repairs setup; hold at the fast corner is judged on the routed stage and at sign-off.
     - make correlation at every level
     - answered
   * - R5-3
     - The margin table did not add up (0.08 + 0.05 against 0.15 at the tops), missed the lane's own fill in the lane's setup, took the 0.25 ns view figure from the 6-channel lane, and the derivative's chapter still gave the lane 0.5 ns.
     - medium
     - The table lists each part with its source. The lane views on sign-off's parasitics give a minimum period of the period less the lane's slack within 1 ps, so the 0.25 ns part is dropped, and the lanes' 0.30 ns covers the lane's fill (65 ps) and the tree-to-routed residual. The derivative's chapter gives the lane's margin of release 3.0.
     - specification, section "Repair margins"; the lanes' views
     - fixed
   * - R5-4
     - The routed stage comes before fill, and sign-off runs on the filled layout, so fill could be counted twice or not at all.
     - medium
     - Sign-off's parasitics come from the DEF, which holds no fill, so the routed stage and sign-off compare like with like; the fill's own cost is measured by the fill-timing check on each level and held by the flow's and flat timing's setup margins.
     - fill-timing check
     - answered
   * - R5-5
     - The lane hardening and lane placement tables still carried the 70% lane (1,508.64 um wide, east column at 1,920.96), and other figures of the derivative's chapter were stale.
     - medium
     - The tables and figures are given again from the release 3.0 floorplan log, and the floorplan script places the east column from the core's east edge.
     - specification; floorplan check
     - fixed
   * - R5-6
     - Global route's reserved-track count is not routability: release 2.1's spine overflowed 6,632 tracks at global route and still routed clean, so the widening is not shown to be needed, and it raises the lane's density.
     - medium
     - The issue asks for a first global route with no overflow, so that an ECO has room. The lane at 75% placed and routed with no global-route overflow after its gain pins moved below the monitor taps, and its routed slack is recorded.
     - first global route of each level; the lane's run
     - answered
   * - R5-7
     - The tightest cut is the collection band, not the north row: its north edge carries about 1,688 wires with the selected tap and the monitor samples, 145% of the old spine's usable tracks.
     - medium
     - The widened spine gives 1,770 usable tracks (95% at the band). The band's overflow is read from the first global route's map.
     - congestion map of the first global route
     - fixed in the plan
   * - R5-8
     - Buffers at the lane clock pins move the lane registers' mean about 0.15 ns later, which takes room from the top sinks and macro pins that are not on lane paths under the 0.3 ns row of the clock budget.
     - medium
     - The flat clock script judges every row of the clock budget on the routed, extracted layouts at three corners for both products.
     - make flat-clock
     - fixed: every row passed at three corners on both products; top registers on lane paths 0.173 and 0.181 ns from the lane mean at most; the derivative's lane clock pins within 0.075 ns
   * - R5-9
     - Both products' lanes are the cell tracking_lane with the same pins, so the derivative's top could read the 6-channel lane's views unnoticed; the views are written in func mode only.
     - medium
     - Each top's flow and sign-off name the lane views of their own product's build folder, and the views check holds the LEF size to the routed lane. Shift mode is timed flat across both levels by flat timing, which covers the boundary paths that a func-mode view leaves out.
     - views check; flat timing in shift mode
     - answered
   * - R5-10
     - Moving the third sum and the coefficient table to the east edge lengthens the decimator's macro paths by about 400 um.
     - medium
     - The move is kept on the routed slack of those paths at sign-off.
     - sign-off slack of the derivative
     - answered: the derivative signed off at +0.367 ns setup, so every path, those included, keeps at least that; the worst lies in the acquisition butterfly
   * - R5-11
     - The typical corner's parasitics and the clock-pin slew measurement were not defined.
     - low
     - Sign-off's typical corner takes the extraction at 1.00 times its capacitance, and its clock check measures the clock-pin slews at the typical corner; the plan says so.
     - specification
     - fixed
   * - R5-12
     - In shift mode scan_en and test_mode are held by case analysis, so their own slews are not timed there.
     - low
     - Both are timed as inputs in func mode, where the limit applies to their nets; the modes are those of every earlier release.
     - sign-off electrical check in func mode
     - answered

The reviewer also worked the fitted resistances (0.440 to 0.447 ohm/um and 20 ohm a via, equal to sign-off's), the lane's rows and pins (490 pins in 513.5 um, clock pin at 0.40 of the edge), the floorplan's rows and channels, the north cut's arithmetic on the old spine (1,167 usable tracks against 1,465 wires), the other rows of the clock budget under the lane-pin buffers, the IR drop shares, the SRAM outputs against the 1.0 ns limit (about 25 fF against 64 fF) and shift mode's slews, and found that they close.

7 Faults found at the ports
---------------------------

Two faults of the RTL were found by checking the design at its ports against the specification.
They are listed below in the same form.

.. list-table:: Faults found at the ports
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - P-1
     - A lane start cleared the channel tag of every loop pipeline stage to 0, so the cleared words were taken as channel 0 data. Channel 0's frequency word was rewritten with its integrator, without Kp e, in the first enabled cycles after a start, and the residual CORDIC wrote the angle of a zero vector (0.2775 cycle) and a lock bit for channel 0 before channel 1's first residual.
     - medium
     - Stages 1 to 7 of the loop pipeline carry a live flag beside their channel, which a start clears. The flag gates both frequency updates and the CORDIC entry, and the model treats a cleared word as no channel's data.
     - lane unit test with restarts under Kp and a start at lock level 0, start rule checked at the ports; restart run of the top bench
     - fixed
   * - P-2
     - The registers on the ports of ``u_fir_coef`` and ``u_twiddle`` were cleared asynchronously by the core reset. A fall of ``core_rst_n`` inside the setup or hold window of a write edge could leave the write enable seen high with some address bits already cleared, and write another word that the host does not write again.
     - medium
     - The resets of the acquisition engine and the decimator, their host access registers and their root gate stretch are asserted on a ``clk_core`` edge, three edges after the pin. The memory port registers take a synchronous reset, and the two root gates stay open while their unit is in reset.
     - ``make memory-reset-check``, which holds every register on both memories' ports to no clear or set by the pin between clock edges; the root gate enables still take request terms that the pin clears at once, which is listed open in ``signoff/pending``
     - fixed at the ports, gate enable open

8 Requests not taken
--------------------

Two requests of the first review were not taken, for the reasons below.

* Goals on the sign-off figures for clock latency and skew were not added to the locked limits. Those figures count one level's registers only and leave out macro pins and the other level, so the project's flat clock script measures insertion and skew instead (DR-7).
* The cell ceiling of each level was not set to the planned size. It stands at twice the estimate of each level, because synthesis settings alone can move a count by half. The size target of about 104,000 cells is met by the count of the project and by the choice of ``LANES`` at the first synthesis.

9 Cases checked and found to close
----------------------------------

The reviews also worked the following cases through and found that they close.

* Acquisition takes 4,752 cycles by the planned schedule, or 7,312 if each FFT stage ran at one butterfly per cycle, against 8,000, with a conflict-free bank map (bank from word-index bits 0 and 8). The design loads the seed into the lane at a fixed 5,400 enabled cycles after capture start.
* The loop schedule takes 8 of its 12 cycles.
* ADC input, sample-enable distribution (about 1.2 of 6.4 ns) and the status outputs of the farthest lane (about 1.8 of 3.2 ns) fit their budgets.
* Idle power is near 4% of full load against 15%.
* The IR drop split of 2% for the top and 1% for the lane adds up to the 3% limit.
* The pin counts fit their edges, and the macro area is 0.922 mm2.
* In the derivative the samples of the east column pass the same register stages as every other channel's, with hops of 1.3 to 2.1 mm against the 6.666 ns cycle, and the ADC pins reach registers beside them within the 2.7 ns budget.
* In the derivative the sample enable, channel select and frame start reach all six lane stages through equal stages, the loop latency stays at 8 of 12 cycles inside the unchanged lane, and gains and pilot corrections reach every lane stage once a sample.
* The derivative's static IR drop is expected near 0.21% (0.37% if it grew with the square of the die height), against the top's 2%, and the 24 streams use 192 of 256 words of each sum macro with the busiest frame at 216 of 300 cycles.
* The derivative's pins (85 west, 99 east, 37 south) and the scan port bits (16) fit the plan.
