==========================
Partinico-PM specification
==========================

Partinico-PM is the digital core of the phasemeter ASIC on one optical bench of a space gravitational-wave interferometer.
It tracks the heterodyne beat notes of ``2*LANES`` channels with digital phase-locked loops, finds each tone with a 1,024-point FFT before lock, and decimates the residual phase and the frequency of each channel to 1 kS/s.
The results leave as time-stamped 64-bit records through a FIFO that an APB host reads.
The block is delivered as a hard macro on IHP SG13G2 and runs at 150 MHz at the slow corner.
The ports, registers and record formats are given in the Interface document, which is part of this specification.

Design
======

1 Function
----------

Each tracking lane takes one 14-bit two's-complement ADC sample per ``clk_core`` cycle.
The samples alternate between the two channels of the lane, and each channel is sampled at 75 MS/s.
Each channel has a 48-bit NCO, 18-bit sine and cosine, I/Q mixers, low-pass accumulators and a second-order PI loop filter that steers the NCO frequency.
Beside the loop, a CORDIC gives the residual phase of the channel against its NCO.

Two bounded quantities of each channel are decimated, the 48-bit frequency word and the residual phase, both corrected by a pilot tone.
The host rebuilds the total phase as the running sum of the decimated frequency plus the decimated residual.
The decimation chain is listed below.

==============================  ==========  ===========  ===============
Stage                           Decimation  Output rate  Where
==============================  ==========  ===========  ===============
CIC, three stages               150         500 kS/s     each lane
FIR1, 40 taps                   10          50 kS/s      decimator
FIR2, 80 taps                   10          5 kS/s       decimator
FIR3, 40 taps                   5           1 kS/s       decimator
==============================  ==========  ===========  ===============

A host register selects which FIR stage is recorded, so that each stage can be observed at its output rate.
Before a channel can lock, the acquisition engine captures 1,024 samples of it, runs a complex radix-2 FFT, finds the peak bin and loads the NCO frequency of the channel with that bin.

In normal operation the host loads the FIR coefficients and the twiddle table, sets the loop gains and the pilot channel, starts the lanes, acquires each channel in turn and then reads records.
Acquisition, decimation and record readout run concurrently with tracking.

2 Structure
-----------

The block is built in two levels.
The top level ``partinico_pm`` holds the front end, the acquisition engine, the decimator, the record FIFO, APB and control, and all 11 SRAM macros.
The tracking lane ``tracking_lane`` is hardened once and placed ``LANES`` times.
Data flows from west to east as sketched below.

.. code-block:: text

   adc_sample   +-----------+   +-------------------+   +-------+   +-----------+   +--------+   +------+
   adc_valid -->| front end |-->| lanes             |-->| spine |-->| decimator |-->| record |-->| FIFO |--> APB
                | pairing,  |   | 0 .. LANES-1      |   |       |   +-----------+   | writer |   +------+
   time_sync -->| time base |   +-------------------+   |       |                   +--------+
                +-----------+            ^              |       |   +-------------+      ^
                      |                  +--- seed -----|       |<--| acquisition |      |
                      |                                 |       |-->| engine      |      |
                      |                                 +-------+   +-------------+      |
                      +------------------------ time stamps and sync ---------------------+

The units, their sizes and their memories are given in the next table.
The planned counts are the estimates that the architecture started from.
The synthesized counts are taken at the slow corner before scan and layout, with each engine synthesized alone and the lane and the top each as one level.

=================================  ===========================  =============  ===============  ====================================
Unit                               Module and level             Planned cells  Synthesized      Memories
=================================  ===========================  =============  ===============  ====================================
Tracking lane, two channels        ``tracking_lane``, hardened  12,000 each    33,225 each      none
Acquisition engine                 ``acq_engine``, top          12,000         about 14,300     ``u_fft_bank0`` .. ``u_fft_bank3``,
                                                                                                ``u_twiddle``
Decimator                          ``dec_engine``, top          8,000          7,732            ``u_fir_sum0`` .. ``u_fir_sum2``,
                                                                                                ``u_fir_coef``
Front end, records, APB, control   ``partinico_pm``, top        12,000         about 15,000     ``u_fifo_low``, ``u_fifo_high``
Top level at ``LANES`` = 3         ``partinico_pm``             32,000         37,207 to        11 macros
                                                                                42,511
=================================  ===========================  =============  ===============  ====================================

The count for the front end, records, APB and control is the top level less the two engines, and is only approximate because synthesis of the whole top gates register banks that the engines alone do not share.
The top level was counted at 42,511 cells in the first synthesis and at 37,207 in the later build of its layout.

The lanes are instantiated as ``gen_lane[k].u_lane``, the acquisition engine as ``u_acq`` and the decimator as ``u_dec``.

3 The LANES parameter
---------------------

``LANES`` is a parameter of ``partinico_pm`` alone and sets the number of lanes (legal 3 to 8, with 3 as the default of the RTL, the size chosen at the first synthesis).
It gives ``NCH = 2*LANES`` channels and ``NSTREAMS = 4*LANES`` decimated streams, and all port widths that count lanes or channels follow from it.
``tracking_lane`` has no parameter that the top overrides.

The macro count does not change with ``LANES``.
At 8 lanes FIR2 and FIR3 hold 8 partial sums for each of 32 streams, which fills the 256 words of one sum macro.

The requirements give the block at about 104,000 standard cells, planned as six lanes of 12,000 cells and 32,000 cells of top logic.
The design review of the architecture fixed that this size target is met by the cell count of the project and by the choice of ``LANES`` at the first synthesis, and the architects accept 3 to 8 lanes.
Synthesis gave 33,225 cells for a lane, 2.8 times its estimate, with flip-flops in 46% of its area, and 37,207 to 42,511 cells for the top at 3 lanes.
The counts of each level and of the whole block are listed below.

======  ========  =======  =============  ==========  ==================  ====================
LANES   Channels  Streams  Planned cells  Lanes       Top                 Whole block
======  ========  =======  =============  ==========  ==================  ====================
3       6         12       68,000         99,675      37,207 to 42,511    137,000 to 142,000
6       12        24       104,000        199,350     about 37,000        about 237,000
8       16        32       128,000        265,800     about 37,000        about 303,000
======  ========  =======  =============  ==========  ==================  ====================

The rows for 6 and 8 lanes take the top at its 3-lane count, although each added lane raises it, by about 700 cells a lane at the synthesis of the 12-channel derivative (39,550 top cells at 6 lanes).
Every legal value of ``LANES`` exceeds the target, and 3, the smallest, is the nearest to it.
``LANES`` is therefore 3, and the block has 6 channels, not the 12 channels of the first line of the requirements.
The capacity of sign-off, 150,000 cells in one level at 130 nm, would have allowed 6 lanes, because neither level reaches it there, so the choice follows from the size target alone.
A 6-lane build would need a core of about 7.72 mm2 (3,410 x 2,263 um) by this estimate, against 5.12 mm2 at 3 lanes.
The 12-channel derivative, sized from its own synthesized areas at 6 lanes, needs a core of 7.80 mm2 (chapter "12-channel derivative").
The outline of each size is derived in the Floorplan chapter, section 1, and the floorplan below is built for 3 lanes.

4 Number formats between units
------------------------------

The formats of the quantities that pass from one unit to another are listed below.
Formats inside a unit are given in the chapter of that unit.

=====================  ==============================================================
Quantity               Format
=====================  ==============================================================
ADC sample             14-bit two's complement
Frequency word F       48-bit unsigned, f = F / 2^48 x 75 MHz
Residual phase r       24-bit signed, r / 2^24 cycles
CIC output, FIR data   48-bit two's complement
Acquisition seed       F = bin x 2^38, for bins 1 to 511
Time stamp             56-bit count of enabled cycles since the core reset
Record                 [63:56] tag, [55:0] payload
=====================  ==============================================================

Time base
=========

1 Paired sample enable
----------------------

The ADC capture logic raises ``adc_valid`` with each sample, and each burst starts with an even-channel sample.
The front end accepts the samples in pairs only, an even-channel sample together with the odd-channel sample of the next cycle, and drops a lone even-channel sample at the end of an odd-length burst.
The result is the paired enable, whose bursts always have even length and start with the even channel.
The pairing stages are given in the chapter on the front end, control and records (section 1).

A cycle in which the paired enable is high is an enabled cycle.
All lane registers, the pilot path, the time stamp counter and the frame counter advance only in enabled cycles.
When the enable drops, all of them freeze in the same cycle.
Plain delay stages that load in each cycle, data and enable together, are allowed anywhere because they keep the order of enabled cycles.

2 Counters, channels and frames
-------------------------------

``sample_count`` is the 56-bit count of enabled cycles since the core reset and serves as the time stamp.
A frame is 300 enabled cycles, which is 150 samples of each channel and one CIC output.
``frame_count`` is ``sample_count`` mod 300, and the frame start is the enabled cycle with ``frame_count`` = 0.
The channel of an enabled cycle is ``sample_count[0]``, and a frame start is always an even-channel cycle.

The channel select and the frame start are made once, in ungated control logic beside the time stamp counter.
They travel with the enable and the samples to all lanes through the same register stages.
A lane keeps no channel or frame count itself, and a lane whose clock was gated off rejoins the others in step.

3 Starts and loads
------------------

A lane starts and stops only at a frame start.
Frequency loads, from an acquisition seed or from the host, also apply only at a frame start.
The registers and delays involved, and the behaviour of a lane at a start, are given in the chapters on the tracking lane and on the front end.

Clocks, modes and resets
========================

1 Clocks
--------

The block has two clocks, asynchronous to each other.
Their values in each mode are listed below.
Timing is signed off with 5% OCV on cells and nets, early and late.

============  ========  ========  ===========  ===========  ============================
Clock         func      shift     Setup        Hold         Role
              period    period    uncertainty  uncertainty
============  ========  ========  ===========  ===========  ============================
``clk_core``  6.666 ns  40 ns     0.2 ns       0.05 ns      core, twice the ADC rate
``pclk``      20 ns     40 ns     0.6 ns       0.05 ns      APB
============  ========  ========  ===========  ===========  ============================

Setup is checked at the slow corner (1.08 V, 125 C).
Hold is checked at the slow corner and at the fast corner (1.32 V, with -40 C for the standard cells and -55 C for the SRAM macros, as the kit characterizes them).

2 Clock gating and idle
-----------------------

Root clock gates on ``clk_core`` serve each lane, the acquisition engine, the decimator and the record writer.
A control gate, which is always enabled, serves the rest of the ``clk_core`` logic, so that all ``clk_core`` sinks sit behind one level of root gates.
The gates are latch-based cells with a test enable (``sg13g2_slgcp_1``) behind the ``clock_gate`` wrapper, with the test enable tied to ``scan_en``.
Synthesis adds register-bank gates of the same cell inside the units.
The synthesized netlists hold the clock gates listed below, and the floorplan check holds each netlist to exactly these root gates and to at least these bank gates.

=============================  ==========  ==========
Netlist                        Root gates  Bank gates
=============================  ==========  ==========
``tracking_lane``              0           603
``partinico_pm``, 3 lanes      7           332
``partinico_pm12``, 6 lanes    10          413
=============================  ==========  ==========

The ``pclk`` domain is not gated.

The root gate of a unit stays open while the unit runs, holds queued work, or has an APB memory access pending.
Each unit reports ``empty`` when none of these holds, and only then may its gate close.
Idle means that all root gates except the control gate are closed, and ``status_idle`` shows it.
Coefficient and twiddle loads during idle open the gate of their unit for the access, and records in flight are written before the gate of the record writer closes.

3 Clock budget
--------------

The insertion delay of ``clk_core`` is at most 3.0 ns and its skew at most 0.6 ns.
Both limits apply flat, to all ``clk_core`` sinks of both levels and to the 11 macro clock pins, at the slow corner.
Because the lane is hardened before the top is built, the limits are shared between the levels as listed below.

==================================================================  ===========
Budget                                                              Limit
==================================================================  ===========
Lane, clock pin to any register                                     1.4 ns
Lane, skew inside one lane                                          0.25 ns
Top, clock port to any lane clock pin                               1.5 ns
Top, lane clock pins against each other                             within 0.35 ns
Top, clock port to any top register or macro clock pin              2.9 ns
Top registers and macro clock pins against lane flip-flops          within 0.3 ns
Macro clock pin later than its read flip-flops                      at most 0.1 ns
Whole block, flat insertion and skew                                3.0 ns, 0.6 ns
==================================================================  ===========

The numbers follow from the flat limits.
A lane flip-flop is reached at most 1.5 + 1.4 = 2.9 ns after the clock port, and a top register or macro pin at most 2.9 ns, which leaves 0.1 ns of the 3.0 ns insertion limit for the difference between the extraction of the lane alone and the flat one.
For skew, let A be the midpoint between the earliest and the latest lane centre, the centre of a lane being the middle of the span of its flip-flops.
The lane is hardened once, so every lane has the same tree behind its clock pin, and matching the lane clock pins within 0.35 ns puts the centre of each lane within 0.175 ns of A.
The flip-flops of one lane span at most 0.25 ns, so each lies within 0.125 ns of its centre, and all lane flip-flops lie within 0.125 + 0.175 = 0.3 ns of A on either side.
Top registers and macro clock pins are balanced to within 0.3 ns of A, which puts all sinks in A +/- 0.3 ns, and no two sinks differ by more than 0.6 ns.
Without the row for the lane pins the other rows do not bound the skew.
Lane pins at 0.9, 1.2 and 1.5 ns with lane trees of 1.15 to 1.40 ns meet every other row, yet they spread the lane flip-flops from 2.05 to 2.90 ns, which is 0.85 ns.

The top sinks are allowed up to 2.9 ns, rather than the 1.5 ns of the lane pins, because they must be delayed to meet the lane flip-flops.
A top register held to 1.5 ns could not be balanced within 0.3 ns to a lane flip-flop at 2.9 ns.
The macros are clocked together with their read flip-flops and get no early clock.
A macro clock pin may lie up to 0.3 ns from A on one side and its read flip-flops 0.3 ns on the other, and the read path of section 2 of the Memories chapter cannot afford that 0.6 ns.
Each macro clock pin is therefore held to at most 0.1 ns later than the flip-flops that capture its read data, and both are taken from the same leaf buffer, so that the derate acts on little unshared clock path.
From release 3.0 the tree is corrected for this after it is built: on the routed 6-channel top the SRAM clock pins arrived up to 0.18 ns later against their read flip-flops than the tree's estimate had them, so each SRAM pin's own leaf buffer is moved onto the net of the same gated branch that puts the pin about 0.12 ns ahead of its earliest reader in that estimate (``flow/common/macro_clock.tcl``).
The estimate does not see the routed wires, so the ECO stage checks each SRAM pin again on sign-off's parasitics of the routed top (``flow/common/eco.tcl``): a pin more than 0.05 ns after its earliest reader gets a ``sg13g2_buf_16`` leaf, and a pin still more than 0.02 ns late gets the smallest stronger size of the inverter or buffer that drives its leaf which brings it level with that reader.
On release 3.0's 6-channel top the stronger leaf alone left banks 0, 1 and 3 at 0.151 to 0.163 ns in the flat clock script, behind a ``sg13g2_inv_2`` that fed two of the leaves at 0.19 ns of slew and a ``sg13g2_inv_1``; with those two cells resized the banks read 0.004 to 0.013 ns at the slow corner.
The derivative's lane, laid out at 75%, spends 1.39 to 1.40 ns from its clock pin to its registers at the slow corner, which follows the slew at the pin, so the derivative's top drives each lane clock pin with a ``sg13g2_buf_16`` once its tree is built (``flow/partinico_pm12/lane_clock_driver.tcl``): the worst lane went from 1.401 ns on the layout of commit 50eed13 to 1.391 ns on the released layout of release 3.0.
The latency and skew figures of sign-off count the registers of one level only, and a script of the project measures insertion and skew flat on the routed databases.

4 Modes and scan
----------------

The block has two modes, set by the test pins as listed below.

=========  ===========  =============  ==============================================
Mode       ``scan_en``  ``test_mode``  Behaviour
=========  ===========  =============  ==============================================
func       0            0              functional operation at 150 MHz and 50 MHz
shift      1            1              scan shift at 25 MHz on both clocks
=========  ===========  =============  ==============================================

Scan is full mux-D scan with ``sg13g2_sdfrbpq_1`` cells, inserted after synthesis.
The RTL of both levels declares the scan ports and ties ``scan_out`` to 0.
Chains are kept within one clock domain and built separately in each lane, where they are brought to the scan ports of the lane, and in the top.
The chains and their port bits are listed below.

=======================  ======  ===================================
Chains                   Count   ``scan_in`` and ``scan_out`` bits
=======================  ======  ===================================
Lane k, ``clk_core``     2       2k + 1 .. 2k
Top, ``clk_core``        3       2*LANES + 2 .. 2*LANES
Top, ``pclk``            1       2*LANES + 3
=======================  ======  ===================================

In shift mode the root and bank clock gates are transparent through their test enable, the reset synchronizers are bypassed so that the reset pins act directly, and the memory enables of all macros are held off.
Both reset pins must be held high during shift.
No chain ends on the first stage of a synchronizer.

5 Resets
--------

Each clock domain has an active-low reset, ``core_rst_n`` for ``clk_core`` and ``presetn`` for ``pclk``.
Each is asserted asynchronously and released through a synchronizer in that domain, except in the acquisition engine and the decimator, whose core reset is asserted on a ``clk_core`` edge so that their memory ports never change between two edges.
Each is also carried into the other domain, where it is synchronized on assertion and on release and used as a synchronous clear.
Incoming FIFO pointers and handshake toggles pass one synchronizer stage more than that clear, so that a cleared side cannot see a stale value after its clear ends.
While either reset is active, no handshake transfers, and no port accepts a transfer while the logic behind it is in reset.
Either reset empties the FIFO.

The reset of a lane is asserted asynchronously and released synchronously by the top.
The ADC capture logic must keep ``adc_valid`` low for at least 4 ``clk_core`` cycles after ``core_rst_n`` is released, so that the channel order does not depend on how the reset synchronizer resolves.
The minimum length of each reset and what a reset of one domain alone does are given in the chapter on the front end, control and records (section 7).

Timing and power targets
========================

1 Targets
---------

The targets of the block are listed below.
Each is checked at the slow corner with 5% OCV unless stated otherwise.

=================================================  ==================  ===========================================
Target                                             Limit               Checked by
=================================================  ==================  ===========================================
``clk_core`` period, func                          6.666 ns            sign-off timing, both levels
``pclk`` period, func                              20 ns               sign-off timing, top
Both clocks, shift                                 40 ns               sign-off timing, both levels
Input delay, ``adc_sample``, ``adc_valid``         2.7 ns              sign-off port budgets
Input delay, ``time_sync``                         3.3 ns              sign-off port budgets
Output delay, ``status_*``                         3.3 ns              sign-off port budgets
Input delay, APB inputs                            9 ns                sign-off port budgets
Output delay, ``prdata``, ``pready``,              9 ns                sign-off port budgets
``pslverr``, ``irq``
``clk_core`` insertion delay, flat                 3.0 ns              flat clock script
``clk_core`` skew, flat                            0.6 ns              flat clock script
Idle power against full-load cell power            15%                 idle power script
Static IR drop per rail                            3% (top 2%, lane    sign-off power grid, each level
                                                   1%)
Lane loop latency                                  12 enabled cycles   lane loop latency simulation
Acquisition, capture start to seed load            8,000 cycles        testbench, worst run
Sustained input                                    1 sample per lane   testbench workload
                                                   per cycle
=================================================  ==================  ===========================================

The seed of an acquisition is loaded into the lane at the 18th frame start after capture start, 5,400 enabled cycles after it, whatever the FFT took, and ``status_acq_busy`` stays high until then.
The acquisition limit of 8,000 cycles is counted in clock cycles with the enable high, and the testbench measures it so.
Each clock cycle in which the enable is low between capture start and seed load adds one cycle to the acquisition time.
The limit therefore holds when the enable is low for at most 2,600 cycles in total during an acquisition, and a longer pause of the ADC delays the seed by its full length.

Minimum input and output delays are 0 ns.
Inputs are driven by ``sg13g2_buf_4``, and outputs drive 20 fF.
Delays count from the mean clock arrival at the registers.

2 Port budgets
--------------

Inputs other than the clocks, resets and test pins go straight to a flip-flop, and outputs come straight from a flip-flop.
The time left inside the block is therefore only the wire and buffer delay between the pin and one register, as derived below.

==========================  =========================  ==========================================
Interface                   Time inside the block      Derivation
==========================  =========================  ==========================================
ADC samples and enable      3.77 ns to the register    6.666 - 2.7 - 0.2
``time_sync``               3.17 ns to the register    6.666 - 3.3 - 0.2
``status_*``                3.17 ns from the clock     6.666 - 3.3 - 0.2
APB inputs and outputs      10.4 ns                    20 - 9 - 0.6
==========================  =========================  ==========================================

The setup time or clock-to-output delay of the register and the 5% derate come out of these times.
The sample registers sit at the west edge beside their lane.
The registered enable reaches all lanes and the time stamp counter through equal register stages, which takes about 1.2 ns of the cycle by the estimate in the Design review.

3 Idle power
------------

Idle means lanes and acquisition stopped and APB active.
Idle power, the standard-cell power with the block idle, must be at most 15% of the standard-cell power at full load.
The full-load and idle windows come from the sustained workload of the testbench, which prints their bounds, and the idle power script of the project compares the two on the same layout.
The ratio is judged at the slow corner of the targets (1.08 V, 125 C), where leakage is the largest share, and the typical corner is given beside it.
In idle only the ``pclk`` domain and the logic behind the control gate keep a clock.
Both lie within the front end, records, APB and control, planned at 12,000 of 104,000 cells (11.5%), for which the Design review estimates the ratio near 4%.
Synthesis gives this logic about 15,000 cells, 11% of the block at 3 lanes, and much of it toggles far less in idle than at full load.

4 Static IR drop
----------------

The limit of 3% per rail is 36 mV at the nominal 1.2 V.
The grids of the top and of a lane lie in series between the supply pins and a lane cell, so their drops add.
The limit is therefore shared as 2% (24 mV) for the top and 1% (12 mV) for the lane, the smaller share going to the lane because its grid is short and ends at Metal5.

Floorplan
=========

1 Outline
---------

The outline is a 3:2 rectangle, width to height.
It is fixed at RTL freeze so that all standard-cell area of both levels plus the macros fills 62% of the core.
The core area is therefore (standard-cell area + 0.922 mm2) / 0.62, and the die adds a margin of about 20 um on each side for the power ring.
The starting utilization counts the synthesized cells.
Scan insertion after the floorplan replaces each ``sg13g2_dfrbpq_1`` (49.0 um2) with a ``sg13g2_sdfrbpq_1`` (63.5 um2), which adds 14.5 um2 for each flip-flop.

The first trial outline was sized from the planned 4.2 mm2 (2,510 x 1,673 um).
Its core of 4.03 mm2 holds 0.62 x 4.03 = 2.50 mm2 of cells and macros, so the 104,000 planned cells could use 1.58 mm2, a mean of 15.2 um2 each.
Synthesis gives 0.537 mm2 for a lane (16.2 um2 a cell) and 0.641 mm2 of standard cells for the top at 3 lanes.
The outlines that follow from these areas are listed below.

======  ================  ==========  =====================  =====================
LANES   Cell area (mm2)   Core (mm2)  Core (um)              Die (um)
======  ================  ==========  =====================  =====================
3       2.25              5.12        2,779 x 1,842          2,820 x 1,880
6       3.86              7.72        3,410 x 2,263          3,451 x 2,300
8       4.94              9.45        3,773 x 2,504          3,813 x 2,542
======  ================  ==========  =====================  =====================

The rows for 6 and 8 lanes take the top at its 3-lane area, which understates it slightly.
The 12-channel derivative takes its outline from its own synthesized areas (chapter "12-channel derivative", section 2).
The floorplan for 3 lanes puts its outline on the site and row grid with room for the gaps of the lane column.
Its die is 2,818.08 x 1,878.66 um, and its core of 2,777.76 x 1,840.86 um is 5,787 sites by 487 rows, inside margins of 42 sites and 5 rows.
Counted with the cell area of the lanes, this core starts at 3.174 / 5.113 = 62.1%.
With the lanes also at 62% of their own outline this core left 5,620 tracks of global-route overflow, so the lanes start at 70% (section 2).

2 Lane column
-------------

The lanes are stacked in one column against the west edge, lane 0 at the north.
A strip of 54 sites (25.92 um) west of the column holds the ADC capture and pairing registers.
Gaps between the lanes carry straps of the top and the wires from the west strip to the spine, and hold no rows.
The lane height is (core height - 2 x margin - (``LANES`` - 1) x gap) / ``LANES`` in whole rows, and the lane width follows from the cell area of the lane at 70%.
The lanes start above the block's 62% because they hold plain standard cells, which route at a higher density than the top's logic between the SRAMs, and the room saved widens the spine.
With the core of 1,840.86 um, no column margin and gaps of at least 37.80 um, a lane is 155 rows (585.90 um) high, and the gaps come out at 41.58 um.
Its core of 0.538 / 0.70 = 0.769 mm2 is then 1,329.60 x 578.34 um, inside a die of 1,335.36 x 585.90 um with one row and six sites of margin.
The scan cells of its 5,015 flip-flops raise its utilization from 70% to about 79%, and it ends near 85% after the clock tree and repair.
A lane takes its samples on its west side, and its CIC, monitor and lock outputs leave its east side.
The east pins are spread evenly over the whole edge, with the results in the south part, the clock, control and broadcast inputs in the middle and the monitor taps in the north.

3 Spine and macro groups
------------------------

A spine of top logic runs north to south beside the east sides of the lanes.
It holds the lane clock gates, the broadcast registers for gains, pilot corrections, run and frequency loads, and the collection of CIC outputs and monitor samples.

The macros are placed in three groups, as listed below.
Each macro lies along the east edge of the core or faces another one, with its pin edge toward a channel that holds its read registers.

==========================  ============================================================  =================
Group                       Macros, north to south                                        Place
==========================  ============================================================  =================
Acquisition engine          ``u_fft_bank0``, with ``u_twiddle`` west of it, facing        north-east
                            ``u_fft_bank1``, then ``u_fft_bank2`` facing ``u_fft_bank3``
Records, APB and control    ``u_fifo_low`` facing ``u_fifo_high``                         east edge, middle
Decimator                   ``u_fir_sum2``, then ``u_fir_sum1`` facing ``u_fir_sum0``     south-east
                            and ``u_fir_coef``, which sits west of ``u_fir_sum0``
==========================  ============================================================  =================

The seven 256x64 macros and the two FIFO macros are stacked against the east edge.
Each macro takes a slot of whole rows, 32 rows (120.96 um) for a 256x64 macro and 37 rows (139.86 um) for a FIFO macro, and back-to-back neighbours stand 3 rows apart.
The stack then takes 7 x 120.96 + 2 x 139.86 + 3 x 11.34 = 1,160.46 um of core height, and the five pin channels share the rest in whole rows.
In the core of 1,840.86 um each channel is 36 rows (136.08 um), against a least channel of 80 um.
The twiddle table sits on the north edge beside ``u_fft_bank0`` and faces south like it, which keeps its address path short and leaves the spine open at the height of the butterflies.
A keep-out of 20 um surrounds each macro.

4 Pins
------

The pins are placed by interface, as listed below with their counts.

========  ==================================================================  =========  =========
Edge      Pins                                                                LANES = 3  LANES = 6
========  ==================================================================  =========  =========
west      ``adc_sample`` in channel order, the 14 bits of each lane beside    43         85
          that lane, and ``adc_valid`` at the middle of the column
east      APB, ``pclk``, ``presetn``, ``irq`` and the ``status_*`` outputs,   93         99
          APB beside the FIFO channel and status below it
south     ``clk_core``, ``core_rst_n``, ``time_sync``, ``scan_en``,           25         37
          ``test_mode``, ``scan_in``, ``scan_out``, between the lane column
          and the decimator macros
========  ==================================================================  =========  =========

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge.
``time_sync`` is registered next to its pin.

5 Routing layers and power grid
-------------------------------

Signals and clocks route on Metal1 to Metal5.
The grid of the top uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.
The grid of a lane ends at Metal5 with its supply pins there, and the TopMetal1 straps of the top reach it through vias.
The macros' supply pins are on Metal4 and are crossed by Metal5 straps.

Layout flow
===========

1 Parasitics
------------

Sign-off extracts each routed level once with the kit's extraction rules and a resistance of 20 ohm for each cut of Via1 to Via4, and takes the slow corner with 1.12 times and the fast corner with 0.88 times every capacitance, resistance unchanged.
The layout flow times every stage before detailed routing on estimates, whose layer and via values were the platform's nominal ones in release 2.1.
Those gave Metal1 no capacitance, Metal5 half of the extracted capacitance, every via 2 ohm, Metal2 and Metal3 3.5 to 5.7 times the extracted resistance and Metal4 and Metal5 about 1.5 times, so the flow's slack did not follow sign-off's in either direction.

From release 3.0 the flow reads layer and via values fitted to sign-off's own extraction of release 2.1's routed lanes and derivative (``make layer-rc``, which writes ``flow/common/layer_rc.tcl`` and the fit's table ``doc/layer_rc.rst``).
For each routed signal net the fit takes the wire length on each layer and the vias on each cut layer from the DEF, and the net's total capacitance and summed resistance from the SPEF of each corner.
A least-squares fit with non-negative terms, weighted towards nets of tens to hundreds of microns, gives the values listed below at the slow corner (the fast corner's capacitances are 0.88 / 1.12 of these).

=========  ==========  ==========
Layer      fF/um       ohm/um
=========  ==========  ==========
Metal2     0.160       0.447
Metal3     0.212       0.444
Metal4     0.214       0.440
Metal5     0.179       0.441
Via1-4     --          20.0 a via
=========  ==========  ==========

The fitted values give each net's resistance within 0.2% and its capacitance with a median of 1.05 to 1.09 times the extracted value for nets up to 400 um, with a tenth of the nets below 0.80 and a tenth above 1.33.
Metal1 carries no signal wire and is left unset.
Placement and the tree are timed with the signal and clock means of these values, weighted by the layers' share of routed wire, since no layer is known before global routing.
Global routing then times each net on its own layers and vias.
Neither estimate sees detours inside a routing cell, the neighbours that set a wire's coupling, or a wire that detailed routing moves to another layer, so the estimates are expected to scatter around sign-off's figure rather than match it.
After detailed routing the flow extracts each level with sign-off's rules and corner factors, so its routed figures are expected to equal sign-off's within the 50 ps that the correlation table allows.

2 Transition limit
------------------

Every constraint file of every level sets a maximum transition of 1.0 ns, 15% of the 6.666 ns core period, in both modes, and sign-off's electrical check reads it.
The limit is set on the design, so it holds every net, clock nets included, although these are held far tighter by sign-off's clock-slew limit of 150 ps at the typical corner.
Repair in the flow works to the same limit.
Design repair passes over nets that case analysis holds constant, and both modes hold ``scan_en``, so the scan enable tree is repaired where the flow frees the test ports for the shift paths' hold repair, with 30% of the limit in hand.
A macro pin that no cell can drive within it would be listed under the sign-off configuration's macro pins with its figure, but none is expected: the SRAMs' outputs drive about 20 fF of wire to their read registers, and the lanes' outputs each leave from a buffer beside the pin.
In shift mode the same nets switch at 25 MHz, and the limit is the same, since the cells' delay tables end at 2.5 ns and hold is judged at the same slews.
On release 2.1's 6-channel lane, sign-off read 62 pins over 1.0 ns at the slow corner, the worst at 1.37 ns on a NAND gate's inputs (electrical check with the limit added, run record "Release 3.0").

3 Repair margins
----------------

Each repair margin is built from measured parts, as listed below.
Setup is repaired after the tree on placement estimates and again after global routing, and both estimates read setup lower than the routed layout does (section 4), so the margin that repair aims at is the least slack that the routed layout must keep, not a correction of the estimates.

=====================  ======  =====  ===============================================================
Level                  Setup   Hold   Parts
=====================  ======  =====  ===============================================================
Lanes, flow            0.30    0.08   setup: the lane's fill, 65 ps, and the residual between the
                                      tree's estimate and the routed layout (section 4); hold: the
                                      fill's 17 ps and the 0.05 ns residual, which leave 13 ps for
                                      the top's input slews on the lane's arcs
Tops, flow             0.15    0.10   setup: the fill's 80 ps on flat timing and the 0.05 ns
                                      residual, 0.13 ns, rounded up; hold: the SRAMs' input pins,
                                      which missed at sign-off with 0.05 ns
Tops, ECO stage        0.15    0.03   setup: the fill's 80 ps on sign-off's own parasitics, which
                                      hold no fill, and the estimate of the nets that the stage
                                      routes again, which read 30 ps above the routed figure; hold
                                      as in release 2.1
=====================  ======  =====  ===============================================================

Release 2.1's lanes needed a further 0.25 ns because their timing views, written on the flow's extraction, gave the top a minimum period that far above the period less the lane's slack.
The views on sign-off's extraction give the period less the lane's register-to-register slack within 1 ps (run record "Release 3.0"), so that part is dropped.
The residuals are set again from the correlation measured on the release 3.0 layouts.

4 Correlation
-------------

The flow's worst setup and hold slack at each corner and mode is measured after placement, after the tree, after global routing and after detailed routing, with the parasitics of section 1 (``make correlation``), and set beside sign-off's figures for the routed layout.
The routed stage must lie within 50 ps of sign-off at every level, corner and mode.
The earlier stages show how far the flow can be trusted when it judges a floorplan, and are not bound.

Memories
========

1 Macros
--------

The block uses 11 SRAM macros of the kit, each through a wrapper module.
A wrapper ties the delay-select inputs (``A_DLY``, ``B_DLY``) to 1, holds the BIST inputs inactive, ties the bit masks high because whole words are always written, and gates the memory enable with ``scan_en``.
The macros and their sizes, taken from the abstracts of the kit, are listed below.

===================  ===================================  ==================  ==========  ==========================================
Wrapper              Kit macro                            Size (um)           Area (mm2)  Instances
===================  ===================================  ==================  ==========  ==========================================
``sram_sp_256x64``   RM_IHPSG13_1P_256x64_c2_bm_bist      784.48 x 118.78     0.0932      ``u_fft_bank0`` .. ``u_fft_bank3``,
                                                                                          ``u_fir_sum0`` .. ``u_fir_sum2``
``sram_sp_256x32``   RM_IHPSG13_1P_256x32_c2_bm_bist      416.64 x 118.78     0.0495      ``u_twiddle``
``sram_sp_256x16``   RM_IHPSG13_1P_256x16_c2_bm_bist      236.80 x 118.78     0.0281      ``u_fir_coef``
``sram_dp_256x32``   RM_IHPSG13_2P_256x32_c2_bm_bist      702.83 x 136.97     0.0963      ``u_fifo_low``, ``u_fifo_high``
===================  ===================================  ==================  ==========  ==========================================

The total is 7 x 0.0932 + 0.0495 + 0.0281 + 2 x 0.0963 = 0.922 mm2.
The two-port macros of the FIFO are written on ``clk_core`` through port A and read on ``pclk`` through port B.

2 Macro timing
--------------

The figures below are read from the Liberty views of the kit's macros and are estimates until the routed layout is timed.
At the slow corner the clock-to-data delay of a single-port macro is 5.15 to 5.46 ns of the 6.666 ns period, and up to 5.57 ns for the two-port macro.
With 5% OCV the worst reads take 5.46 x 1.05 = 5.73 ns and 5.57 x 1.05 = 5.85 ns.
Each read data bit is therefore captured by a flip-flop placed next to the macro, with no logic in between.
The slack of a read at the ``clk_core`` period is worked below for a macro clock pin at the limit of 0.1 ns after its read flip-flops.

=========================================  ===========  ===========
Term                                       Single-port  Two-port
=========================================  ===========  ===========
Clock period                               6.666 ns     6.666 ns
Setup uncertainty                          -0.2 ns      -0.2 ns
Read with 5% OCV                           -5.73 ns     -5.85 ns
Macro clock pin after its read flip-flop   -0.1 ns      -0.1 ns
Slack before the flip-flop setup time      0.63 ns      0.52 ns
=========================================  ===========  ===========

The setup time of ``sg13g2_dfrbpq_1`` at the slew of a macro output is about 0.3 to 0.4 ns at the slow corner and comes out of this slack, so no macro gets an early clock.
The two-port column is a bound only, because the FIFO macros are read on ``pclk`` with its 20 ns period and their ``clk_core`` port only writes.

Data-input hold is 1.05 ns at the slow corner and 0.41 ns at the fast corner, far more than a flip-flop needs.
Hold at the macro inputs is repaired with delay cells, and the bit masks tied high halve the number of hold-critical pins.

.. include:: spec/lane.rst

.. include:: spec/acquisition.rst

.. include:: spec/decimator.rst

.. include:: spec/top.rst

.. include:: spec/derivative.rst

Verification
============

1 Reference model
-----------------

A bit-exact model in Python comes before the RTL.
It has one module for each unit (``model.lane``, ``model.fft``, ``model.decimator``) and a whole-block model (``model.partinico``) that takes the per-cycle stimulus and the configuration events and returns the records in FIFO order, the acquisition results and the lock bits.
The unit chapters define what the model computes, and the model gives the expected values of the checks below.

2 Testbench
-----------

The self-checking top-level testbench is written from this specification and from the model, independently of the RTL.
It checks each record bit for bit against the model, and checks the status outputs, ``pready``, ``pslverr`` and ``irq`` in all cycles in which they are defined.
Its runs are listed below.

================  ==============================================================================
Run               Content
================  ==============================================================================
workload          all lanes at one sample per cycle with records at the FIR1 rate read on the
                  interrupt, then idle with a set left in the FIFO and coefficient and twiddle
                  accesses, the full-load and idle windows marked
acquisition       three acquisitions on running lanes (one with the lanes above its own stopped,
                  one with two half-length tones a pair of bins apart), two on stopped lanes,
                  and the refusals
beat              beat notes of 10 and 20 MHz and a frequency ramp, at the FIR1 rate, and a
                  drain frame cut by the frame of a FIR1 set, with the set latency checked
rates             records at the FIR1, FIR2 and FIR3 rates up to the first FIR3 set
resets            each reset alone and both, in mid-traffic and across each cycle of a handshake
enable            enable drops of odd and even length, a pilot in the lowest lane, a restart of
                  lane 0 with a gap after its first pair, and a core reset in mid-stream
review            staggered lane starts, odd bursts, pilot correction and a full FIFO
restart           a start of lane 0 on constant samples with one FIR1 tap, then, after a core
                  reset, a restart of lane 0 after one stopped frame under a proportional gain
================  ==============================================================================

Every channel carries a tone of its own, so that a swapped channel shows in its records.
The runs are made at ``LANES`` = 3, and at 6 for the 12-channel derivative (chapter "12-channel derivative", section 9).
Both resets start high and fall once, so that every asynchronous reset net sees a falling edge.
Unaligned APB addresses are refused in both domains, and the runs check it.
The workload prints ``FIGURE lane_samples_per_cycle``, the samples per lane per cycle absorbed with all resulting records verified and none dropped, and must reach 1.0.
Each run that acquires prints ``FIGURE acquisition_cycles``, the high time of ``status_acq_busy`` in clock cycles from capture start until the seed is loaded into the lane, taken with the enable high, and the largest of them is held to the limit.
The unit testbench of the decimator also runs its schedule at 12 and 32 streams (``LANES`` = 3 and 8).

3 Coverage and mutants
----------------------

The runs of the testbench are also judged for line and branch coverage of the RTL and for how many injected faults (mutants) of the RTL they catch, in both cases by sign-off.
A surviving mutant is answered with a better test.
The lane is judged through its instance ``gen_lane[0]`` in the top-level testbench, and also by the lane testbench ``tracking_lane_tb``.
That testbench runs one enabled-cycle stimulus twice from reset, first with every gap between pairs and then also with gaps after even samples and after the frame-start sample of a restart, and requires equal outputs in every enabled cycle (tracking lane chapter, section 1).

The survivors of earlier mutant runs that a test now catches are listed below, with the mutant as sign-off names it.

======  =================================================  ========================================================
Level   Mutant                                             Caught by
======  =================================================  ========================================================
top     ``tap_select.v:33``, ``lane_valid`` of lane 0      acquisition run, a start on channel 1 while lane 0 is
        held high                                          stopped must leave ``status_acq_busy`` low
top     ``dec_engine.v:231``, ``output_in_flight`` held    beat run, the FIR1 set whose ``frame_valid`` cuts a
        high                                               drain frame 12 cycles after its start must raise
                                                           ``irq`` no more than 14 cycles later, counted from
                                                           its frame start, than the set ten frames before
                                                           (section 4.5 of the decimator chapter allows 10,
                                                           sampling on ``pclk`` 3 and the slot turn 1)
lane    ``lane_vector.v:108``, ``entry_live`` set outside  lane testbench, a gap after the frame-start sample
        enabled cycles                                     of a restart
lane    ``lane_loop_filter.v:41``, ``error_chan`` set      enable run, lane 0 restarts at a frame start whose
        outside enabled cycles                             pair is followed by a gap
lane    ``lane_vector.v:187``, ``chan_q`` of stage 5       lane testbench, a gap after an even sample of a
        set while the lane is frozen                       running lane
lane    ``lane_loop_filter.v:47``, ``error_chan`` set      lane testbench, a gap after an even sample of a
        while the lane is frozen                           running lane
======  =================================================  ========================================================

The survivors listed below change nothing at the ports that this specification defines, for any stimulus that the interface allows, for the reasons given.

======  =================================================  ========================================================
Level   Mutant                                             Reason
======  =================================================  ========================================================
top     ``sync_bit.v:17``, ``meta`` of                     Both clocks run through a reset of at least 10
        ``u_reader.gen_sync[6]`` takes no reset            ``pclk`` cycles. Either reset holds the write pointer
                                                           at 0 from at most 3 ``clk_core`` cycles after the pin
                                                           falls, and bit 6 of its Gray code needs 64 records
                                                           after the carried clear ends. The flop therefore
                                                           samples 0 before ``apb_reset_n`` is released, which
                                                           is its reset value.
top     ``spine_lane.v:76``, frame start held high in      The lane takes ``freq_load`` only with an enabled
        ``load_now`` of lane 2                             frame start, and the stage registers ``frame_start``
                                                           and ``freq_load`` from the same cycle, so the extra
                                                           pulses inside a frame are never taken. They come only
                                                           while the load is pending, when ``load_pending``
                                                           already holds the lane clock on, and the one sample
                                                           they add to a stopped lane's input is replaced at the
                                                           frame start that starts the lane.
top     ``dec_engine.v:776``, ``list2_stamp`` loaded in    ``list2_stamp`` is read only when the stream-0 entry
        every cycle except the new-round one               of a FIR2 round leaves, as a set stamp or into the
                                                           FIR3 list. That entry is always taken in the frame
                                                           whose FIR1 outputs open the round, because the list
                                                           empties within 8 of the 10 frames between rounds and
                                                           slot B takes entries in stream order. In that frame
                                                           ``current_stamp`` is the stamp that the round loads.
top     ``clock_control.v:62``, bit 1 of                   It breaks the three-cycle stretch of the root gates
        ``dec_stretch`` held at 0                          (front end chapter, section 5.1) for the decimator
                                                           gate alone, and that shows at no port. The writer
                                                           request contains the decimator request and has a
                                                           stretch of its own, so ``status_idle`` is unchanged.
                                                           While the request is low the decimator is empty and
                                                           no pipeline operation still writes, and
                                                           ``quiet_cycles`` restarts at the next ``frame_valid``
                                                           before any work. A request gap of exactly two cycles
                                                           loses one edge of the slot alternation, so the next
                                                           frame may start with the other slot and its records
                                                           leave one cycle later. The specification fixes
                                                           neither (decimator chapter, section 4.1).
lane    ``lane_nco.v:137``, bit 11 of                      Stage 0 starts from the constant vector (318,356, 0),
        ``y_mid - (x_mid >>> 1)`` in stage 0 held high     so the difference is selected only for a positive
                                                           angle, where it is always 159,178, whose bit 11 is 1.
======  =================================================  ========================================================

The three lane mutants that the lane testbench catches cannot show in the top, because the front end passes every pair whole.
The odd sample of the frame-start pair therefore always follows the start in the next cycle, and the last sample that a lane takes before a gap or a stop is of channel 1.
In a frozen lane, stage 5 of the loop and the CORDIC stage that holds sample n in enabled cycle n + 11 then hold a channel 1 word or a word that is not live.
Sign-off counts only the top-level testbench at a release, so these three mutants stay survivors there.

4 Checks of the project
-----------------------

The checks that sign-off does not make are run by scripts of the project, as listed below.

===================================  =======================================================================
Check                                Passes when
===================================  =======================================================================
Scan shift simulation                a pattern shifts unchanged through each chain of both levels
Four-state reset simulation          no control output is unknown after reset
Flat timing                          setup and hold are met across both levels, each level with its
                                     extracted parasitics
Flat clock insertion and skew        all ``clk_core`` sinks and macro clock pins meet the clock budget
                                     (clocks chapter, section 3)
Idle power                           the cell power of the idle window is at most 15% of that of the
                                     full-load window
Loop latency                         a lane-level simulation shows the loop latency within 12 enabled
                                     cycles
Floorplan and scan targets           utilization, keep-outs, pin sides, macro orientation, chains and
                                     routing layers match the floorplan chapter
===================================  =======================================================================

5 Sign-off
----------

Sign-off checks the testbench on the RTL and the netlists, coverage, mutants, equivalence, clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted parasitics, port budgets, slew, capacitance and fanout, placement, routing, antennas, the power grid and static IR drop, DRC and LVS.
It runs on each level, the lane first.
The design is signed off when one run from a clean checkout passes at both levels and the checks of the project pass.
Any miss is recorded with its figure and cause.

Hand-off views
==============

1 Views
-------

The views handed to chip integration are listed below.
All are built by the Makefile of the project from a clean checkout.
Each product's views carry its own top name, ``partinico_pm`` for the 6-channel block and ``partinico_pm12`` for the 12-channel derivative, in their file names and in the cell, macro and module names inside them.
The lane inside both products keeps its RTL name ``tracking_lane``, although the derivative's lane is a layout of its own, so a chip that takes both products must rename one lane cell at its merge (integration notes, section 10).

=====================  ==============================================================
View                   Content
=====================  ==============================================================
GDS                    the merged layout of the top with the lanes and macros
LEF                    the abstract of the top, pins and obstructions
Liberty                timing models at the slow, typical and fast corners, each on that
                       corner's parasitics
Netlist                the final Verilog netlist of both levels
SPEF                   the parasitics of both levels at the slow and fast corners, from
                       sign-off's own extraction
SDC                    the constraints of the func and shift modes
=====================  ==============================================================

2 Use
-----

The Liberty views are written from the routed layout, one corner in each session on that corner's SPEF, and from constraints without the driving cells of the port budgets.
How the chip uses the views is given in the Integration notes.
