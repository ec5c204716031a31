Front end, control and records
==============================

The top level of ``partinico_pm`` takes the ADC samples at its pins, pairs them into enabled cycles and counts them, and feeds every lane through one register stage beside the lane.
It also holds the pilot correction, the frequency loads, the root clock gates, the core registers, the APB slave and the record path into the FIFO.
Everything here runs on the control clock (``clk_core`` behind an always-open gate) except the record writer, which has its own gate, and the APB side on ``pclk``.
The ports, registers and record formats are given in the interface section.

1 Front end
-----------

1.1 Pipeline
~~~~~~~~~~~~

The sample path is listed below by register stage.
A sample that is on the pins in cycle j stands in each stage in the cycle given.

.. list-table:: Sample path
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Cycle
     - Content
   * - Pin
     - j + 1
     - ``adc_sample``, ``adc_valid`` and ``time_sync`` as sampled
   * - Look-ahead
     - j + 2
     - sample and valid of cycle j, while the pin stage shows the valid of cycle j + 1
   * - Enabled cycle
     - j + 3
     - enable, channel, frame start, 6-bit index and samples of an accepted pair sample
   * - Broadcast
     - j + 4
     - the lane's input ports, one register set beside each lane
   * - Lane input
     - j + 5
     - the lane's own input register
   * - Lane monitor
     - j + 6
     - ``mon_*`` outputs of the lane

Every stage from the pin to the broadcast stage loads in every cycle, and the enable travels with its sample, so every lane and the time stamp counter see a gap in the same cycle.

1.2 Pairing
~~~~~~~~~~~

The look-ahead stage decides whether its sample is accepted.
An even sample is accepted when its own valid and the valid of the next cycle are both high, and the following odd sample is then accepted without a further check.
A lone even sample at the end of a burst of odd length is dropped.
Enabled cycles therefore come in pairs, even channel first, and the channel of an enabled cycle is bit 0 of its index.

1.3 Counters
~~~~~~~~~~~~

``sample_count`` is the 56-bit index of the next enabled cycle.
It counts up by one with each accepted sample and is cleared only by the core reset.
The frame counter counts the index modulo 300, and a frame start is an enabled cycle with a frame count of 0.
At each frame start the index is kept as the start of the current frame, and the previous value as the start of the previous frame.

A rising edge of ``time_sync`` is seen when the pin stage is high and the stage behind it is low.
``sample_count`` is then latched as the sync stamp.
For an edge with ``time_sync`` low in cycle r - 1 and high in cycle r, the stamp is the number of accepted samples that were on the pins in cycles up to r - 2.

2 Broadcast stage
-----------------

2.1 Lane inputs
~~~~~~~~~~~~~~~

The broadcast stage beside each lane holds every input of that lane.
The enable and frame start load in every cycle and the channel in enabled cycles.
The sample loads in enabled cycles while the lane requests its clock, so the sample register beside a stopped lane does not toggle.
Its load enable is a register beside the lane, set from the enable and clock request one cycle ahead, which keeps the request logic out of the sample path.
Because a run bit can rise in the frame-start cycle itself, a frame start with the lane's run bit set in CTRL also loads the sample, which is the first one the lane uses.
Gains, shifts, lock level and the pilot correction load only in enabled cycles, so a new value applies to every lane from the same enabled cycle on.
``run`` loads only in frame-start cycles, from the lane's run bit in CTRL.
``freq_load`` is high only in the frame-start cycle that delivers a load, together with its channel and value.

2.2 Frequency loads
~~~~~~~~~~~~~~~~~~~

A FREQ_HI write leaves one host load pending, and a later write replaces it.
An acquisition seed is held from its ``seed_valid`` pulse.
At the next frame start the seed is delivered to its lane, and the host load is delivered unless it targets the same lane as the seed, in which case it waits for the following frame start.

2.3 Acquisition tap and seed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tap takes the monitor outputs of the lane that carries the selected channel and registers them for the acquisition engine, one cycle after the monitor.
``tap_valid`` is high for a monitor sample of the selected channel from a lane whose ``run`` input was high for that sample.
For an even channel ``tap_frame_start`` is the monitor's frame start.
For an odd channel it comes with the odd sample that follows a frame-start sample.
A monitor pulse that a lane repeats when its clock restarts carries ``run`` low and is ignored.

The top cannot deliver a seed at the frame start at which the engine sees its tap frame start, because the tap lags the broadcast stage by three cycles.
It therefore holds ``seed_valid`` and applies it at the next frame start.
The engine must raise ``seed_valid`` at its 17th tap frame start after the capture start (the capture start being number 0), so that the seed is loaded at the 18th frame start, 5,400 enabled cycles after the capture start.
``status_acq_busy`` and STATUS.acq_busy stay high while the seed waits and until it stands in the lane's frequency register, three cycles after the frame start that loads it, and STATUS.acq_done is set then.
Busy rises through the tap, engine and status registers and falls through the load path, which are of nearly equal length, so it lasts 5,398 cycles for an even channel and 5,397 for an odd one in simulation when the enable has no gaps.

3 Pilot correction
------------------

3.1 Pipeline
~~~~~~~~~~~~

The pilot unit takes ``mon_residual`` and ``mon_freq`` from the pilot channel's lane in every enabled cycle of that channel in which the lane runs, and tags them with the enabled-cycle index.
An eleven-stage pipeline that loads in every cycle computes the corrections.
S is taken in three 8-bit digits, the 40-bit difference in two 20-bit halves, and every wide sum is split in halves, so that no stage holds more than a 33-bit carry chain.
The partial sums drop low bits with floor shifts of 8 between the digits, which gives exactly the floor of the full product.

.. list-table:: Pilot pipeline
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Operation
   * - 1
     - capture of r_p, F_p and the index
   * - 2
     - low 24 bits of the difference F_p - F_nom modulo 2^48 with the borrow, r_p times each digit of S
   * - 3
     - high 24 bits of the difference, first phase sum
   * - 4
     - sat40 of the difference read as a signed 48-bit word, second phase sum, which is (r_p x S) >>> 16
   * - 5
     - c_phase by sat24, each half of the difference times each digit of S
   * - 6
     - the three digit products of the difference
   * - 7, 8
     - first frequency sum, low and high halves
   * - 9, 10
     - second frequency sum, low and high halves
   * - 11
     - c_freq = sat24(product >>> 24)

3.2 Release
~~~~~~~~~~~

Each result enters an eight-entry release queue with its index.
The correction for enabled cycle m is taken from the queue when the head holds index m - 16, and otherwise the previous correction holds.
The broadcast stage loads it with the sample of cycle m, so the lanes use, in enabled cycle m, the correction of the newest pilot sample n with n <= m - 16.
The delay of 16 enabled cycles holds for any gaps in the enable, because the queue releases by index and not by time.
It is the shortest delay that covers the path with no gaps, which is three cycles from the enabled-cycle stage to the monitor, eleven pipeline stages, the queue write and the register that holds the next correction.
At most eight results wait in the queue, one for each pilot sample of the last 16 enabled cycles.
While the pilot enable is clear both corrections are zero, and they stay zero after the enable is set until the next release.
Results of a lane that is stopped are not taken, so the corrections then hold.

4 Decimator input
-----------------

The lanes deliver their CIC outputs together, 19 enabled cycles after the frame start that ends the frame.
The first ``cic_valid`` of any lane starts a decimator frame.
``frame_valid`` pulses one cycle later, and the lanes that pulsed are marked live for that frame.
``frame_stamp`` is the start of the frame before the latest frame start, which is the frame the CIC outputs cover.
``in_data`` returns stream ``in_select`` one cycle after the request, and reads zero for every stream of a lane that is not live.

When every lane has stopped, or the enable is low for more than 300 cycles within one frame, no ``frame_valid`` arrives in time and the decimator runs its drain frames, the first 600 cycles after the last ``frame_valid`` and then every 300 cycles while FIR2 or FIR3 work waits.
The decimator gate stays open for them because the decimator is not ``empty``, and so does the record writer gate.
The records of a set that was being recorded when the lanes stopped therefore still leave, and ``status_idle`` rises after the last drain frame.
The whole-block model runs the same drain frames at the same stimulus cycles, and from a drain frame that a new frame cuts short it takes exactly the list entries that the decimator keeps.

5 Clock gating and idle
-----------------------

5.1 Root gates
~~~~~~~~~~~~~~

Each unit has one root gate on ``clk_core``, with ``scan_en`` on its test enable.
A gate is open while its request below is high and for three cycles after it drops, so that a unit's registered ``empty`` flag and its one-cycle outputs settle before its clock stops.

.. list-table:: Root gate requests
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Open while
   * - Lane k
     - its CTRL run bit or its ``run`` input is set, it is not ``empty``, a frequency load is pending or delivered for it, it shows ``cic_valid``, or an acquisition on one of its channels is starting, armed or busy
   * - Acquisition
     - it is not ``empty``, a start is being issued, a twiddle access is pending, ``done``, ``seed_valid`` or ``twid_ack`` is high, or the unit is in reset
   * - Decimator
     - it is not ``empty``, a coefficient access is pending or acknowledged, any lane gate is open, ``frame_valid`` or ``out_valid`` is high, or the unit is in reset
   * - Record writer
     - the decimator request is high, the writer holds records, or the APB reset is carried into the core
   * - Control
     - always

A lane whose run bit is set gets its clock at once, so it is clocked well before the frame start at which it starts.

5.2 Idle
~~~~~~~~

``status_idle`` is high when every gate except the control gate is closed.
It is registered, so it follows the gates by one cycle, and it reads 1 once the block has settled after reset.

6 Register handshake
--------------------

An access to a core register runs as follows:

1. The APB slave sees the setup phase one ``pclk`` cycle after the pins, captures address, write data and direction into held registers and inverts its request toggle.
   A transfer whose setup phase fell into the release of the APB reset starts at its access phase instead.
2. The core side synchronizes the toggle through three stages, performs the access in the next cycle, stores the read data and an error flag, and inverts its answer toggle.
3. The APB side synchronizes the answer through three stages and then drives ``pready`` with the stored data and error for one cycle.

A transfer to a simple core register takes 8 ``pclk`` cycles (160 ns) from the setup phase to the end of the transfer in simulation, against 3 cycles (60 ns) for a ``pclk`` register.
A coefficient or twiddle access keeps its request to the unit high until the unit acknowledges, and the answer follows the acknowledge.
The core side checks the refusal rules of ACQ_CTRL, FREQ_HI and TWID_DATA itself and answers with the error flag.
REC_LOW and REC_HIGH answer from the prefetched head record as fast as a ``pclk`` register, except while the first record after an empty FIFO is being fetched (8.2).

7 Resets
--------

7.1 Structure
~~~~~~~~~~~~~

``core_rst_n`` and ``presetn`` each pass through a reset synchronizer in their own domain, which ``test_mode`` bypasses.
Each lane, each broadcast stage, the acquisition engine and the decimator take the core reset from a distribution register of their own, placed beside them, so each long reset net is a plain register path.
The pin asserts the registers of the lanes and broadcast stages at once, as it does the synchronizer, and the synchronized reset releases them one ``clk_core`` cycle later.
The registers of the acquisition engine and the decimator follow the pin through a two-stage synchronizer without reset, so they are asserted as well as released on a ``clk_core`` edge, three edges after the pin changes.
These two resets also clear the coefficient and twiddle access registers of the core register block and the stretch of the two units' root gates, and each of the two gates stays open while its unit is in reset.
The registers on the ports of ``u_fir_coef`` and ``u_twiddle`` take a synchronous reset.
No data, address or control port of these memories therefore changes between two clock edges during a core reset, and a core reset at any instant writes no coefficient or twiddle word other than the one being written.
The two gates' enables also take request terms of other units that the pin clears at once, so a core reset can still put a runt edge on a memory's clock, but only while every term that holds the gate open for the unit's own work is low, which leaves the memory idle with every port register's input equal to its output.
Every other core register is cleared asynchronously as soon as the pin falls.
``test_mode`` bypasses the distribution registers as well.
Each pin is also synchronized into the other domain through two stages and used there as a synchronous clear.
Every incoming toggle and pointer has three synchronizer stages, one more than the carried reset, so the clear always arrives first.
The request and answer synchronizers and the acknowledge flops take no reset.
The held request on the APB side (address, write data and direction) and the stored answer on the core side (read data and error flag) take no reset either.
Each of them loads only in the cycle that inverts its toggle, and the other domain takes it only after the synchronized toggle has changed, so a reset of one domain never changes a word that the other domain is sampling.
The outputs are still known after reset, because ``prdata``, ``pslverr`` and ``pready`` are ``pclk`` registers with a reset and ``prdata`` takes the stored answer only on a new answer toggle.
While either reset is active, each acknowledge flop reloads from its synchronized request, so no side replays or invents a transfer when the other leaves reset.

7.2 Minimum lengths
~~~~~~~~~~~~~~~~~~~

The minimum lengths below cover the carried reset, the synchronizers and the reload of every handshake.
Both clocks must run during a reset.
The distribution registers assert with the pin or, for the acquisition engine and the decimator, three ``clk_core`` edges after it, well inside the 30 ``clk_core`` cycles, so they leave the minimum lengths unchanged.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Length
     - Derivation
   * - core_rst_n
     - 10 pclk cycles and 30 clk_core cycles
     - 2 pclk cycles to carry the reset, 3 for the pointer and toggle synchronizers to show the cleared core, 1 for the read-side clear, and 4 of margin for the asynchronous sampling
   * - presetn
     - 10 pclk cycles and 30 clk_core cycles
     - 2 clk_core cycles to carry the reset, 3 for the request synchronizer and 1 for the answer reload (6 clk_core cycles, 40 ns), then 3 pclk cycles for the answer synchronizer and 1 for the reload on the APB side (80 ns), which is 120 ns or 6 pclk cycles, 7 with the alignment to ``pclk``, and 3 of margin

The release is counted in ``clk_core`` edges after ``core_rst_n`` rises.
The control registers and the front end first change at edge 3, and the lanes, broadcast stages and engines at edge 4.
With ``adc_valid`` low for the first 4 cycles, the earliest accepted sample sets the broadcast load enable at edge 7 and enters the lane at edge 9, so the last released registers still have 3 edges of margin.

7.3 Each reset alone
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the core registers, the lanes, the acquisition engine, the decimator, the record writer and the write pointer.
The APB side clears its read pointer and head record while the carried reset is active, so the FIFO is empty afterwards.
A core register transfer that waits when the carried reset arrives ends with PSLVERR, and further core accesses end with PSLVERR until the carried reset is released.
IRQ_ENABLE and the sticky IRQ_STATUS bits are kept.

An APB reset alone clears the APB registers, the read pointer and any transfer in progress.
In the core the carried reset clears the write pointer and the record writer, so the set being written is dropped without an overflow, together with the rest of its stream records (section 8.1).
Core registers, lanes, acquisition and decimator keep running, and a pending sync record stays pending.
A coefficient or twiddle access already handed to its unit completes, but its answer is not sent.

A write that either reset cuts short may or may not have taken effect, and the host must write it again after the release.
For example, a COEF_DATA write that reaches ``u_fir_coef`` in cycle c, with its acknowledge due at c + 4, ends with PSLVERR after a core reset at c + 2, but the word is written and kept, because the memories have no reset.
The same holds for a twiddle word, and a core register write whose toggle was inverted one ``pclk`` cycle before an APB reset is still performed in the core about 20 ns later.
A read that a core reset cuts short ends with PSLVERR or returns the value read before the reset.

8 Records and FIFO
------------------

8.1 Record writer
~~~~~~~~~~~~~~~~~

Decimator outputs enter a four-entry queue, because a set needs one or two header records beyond its stream records and the decimator can deliver one record a cycle.
The time stamp and the stage of a set are latched with its first stream record, from the decimator's ``out_stamp`` and ``out_stage``.
The stage is never taken from CTRL, because the decimator decided on the set with ``rec_stage`` as it stood at an earlier ``frame_valid``.
When the first stream record of a set reaches the head of the queue, the writer checks the free entries against the whole set size.
The free count uses the synchronized read pointer, which lags reads by about four cycles, so the check never overstates the room.
With room, it writes a pending sync record, the time stamp record and then the stream records, one a cycle.
Without room, it drops the set to its last stream record and raises ``overflow_event`` for one cycle, which sets STATUS.overflow and IRQ_STATUS bit 2.

A clear of the writer by either reset ends the set being written, and the writer then drops stream records until the next first record of a set.
With an APB reset the decimator keeps running, so the rest of a FIR2 or FIR3 set that is spread over several frames still arrives and is dropped, rather than entering the FIFO without its time stamp record.
The next set is written whole, and the clear raises no overflow.

A time_sync edge that is seen between the sets goes with the next set.
An edge seen within a frame of a set's first record can go with that set or the next one, so a testbench keeps sync edges away from set boundaries.

8.2 FIFO
~~~~~~~~

The two two-port macros ``u_fifo_low`` and ``u_fifo_high`` share one address.
Port A writes on the record writer's clock from a register stage, and the write pointer is published in Gray code by the same edge that writes the macros.
Port B reads on ``pclk``.
The read side prefetches the head record as soon as the FIFO is not empty, and the macros hold their read data until the next read, so REC_LOW and REC_HIGH answer without waiting for the memory.
The prefetch of the first record after an empty FIFO ends two ``pclk`` cycles after FIFO_LEVEL shows the record, so a read that arrives before then waits up to two cycles for it.
A read of REC_HIGH fetches the next record in the cycle that removes the head, so back-to-back record reads never wait either.
FIFO_LEVEL is the synchronized write pointer minus the read pointer, so a record appears about four ``pclk`` cycles after it is written.

9 LANES range
-------------

``LANES`` can be 3 to 8.
Lane indices take 3 bits and stream indices 5 bits, so every mux and decoder of the top covers 8 lanes and 32 streams.
The top elaborates and passes its unit bench at 3, 6 and 8 lanes.
At 8 lanes the channel field of ACQ_CTRL and FREQ_HI cannot hold an illegal channel, so those refusals do not arise.

10 Verification of this section
-------------------------------

Two unit benches check the top against the whole-block model, two check its behaviour under each reset, and a fifth checks the broadcast sample load.
The script that runs them is listed with the tools.
Their results on the RTL are given below.

.. list-table:: Unit bench results
   :header-rows: 1
   :widths: 22 54 24

   * - Bench
     - Cases
     - Result
   * - tb_top_unit
     - register map and refusals, each reset alone, every FIR1 record with enable gaps, a sync pulse and the pilot correction at 3, 6 and 8 lanes, an acquisition, a FIFO overflow, FIR2 records, a rec_stage change just after the frame_valid that starts a FIR2 set, and every lane stopped halfway through a FIR2 set at 3, 6 and 8 lanes
     - all records equal to the model, acquisition 5,404 cycles with gaps, ``status_idle`` high after each stop
   * - tb_pilot_unit
     - 2,000 random pilot operands, half near the nominal frequency
     - every correction equal to the model
   * - tb_top_reset
     - each reset alone at 48 clk_core offsets of a register write, a core reset at 48 offsets of a register read and of a coefficient write, from two random start states, and accesses in the first cycles after the APB reset
     - no replayed or invented write, no hung transfer, every cut read ends with PSLVERR or its data (29 of 48 with data), every cut coefficient old or new (33 new, 7 of them after PSLVERR)
   * - tb_record_reset
     - the record writer with its reset synchronizers, a 12-stream FIR2 set at 3 records a frame, cut after its first frame by a 30-cycle APB reset and then by a core reset, between whole sets
     - 47 writes as expected, the 9 later records of each cut set dropped, no overflow
   * - tb_spine_load
     - one broadcast stage for 200,000 cycles with random enables, frame starts, run bits and clock requests, 319 of them a run bit that rises in a frame-start cycle without an earlier request
     - every sample that a running lane takes equal to the plain enable rule, and no change of the sample register after two cycles without a request

In the rec_stage case the new value reaches the core 10 cycles after ``frame_valid`` and the set's first record leaves 31 cycles after it, and the bench fails the case if the change comes later than that record.
CTRL then selects FIR1, and the 24 FIR2 records must still carry stage 2.
In the stop cases the lanes stop at the frame start after a CTRL write, and the rest of the set (6, 12 and 16 records at 3, 6 and 8 lanes) leaves in drain frames.

Each check was seen to fail once on a bad input, namely a corrupted expected record, a corrupted pilot result, a corrupted expected coefficient, a model pilot delay of 18, a request synchronizer that takes the core reset, a stored answer that takes the core reset (reads cut at offsets 19 to 24 ended OKAY with 0), a record writer whose clear keeps accepting stream records (9 extra records after the APB reset), a record writer that takes the stage from CTRL (24 stage tags wrong in the rec_stage case), a model without drain frames (12 records missing from the expected list in the stop case at 6 lanes), and a broadcast stage that either drops the frame-start term of its sample load or ignores the clock request.
The benches ran on the RTL only, with the kit's behavioural SRAM models. Gate-level simulation, the clock-domain crossing check and a formal proof of the handshake were not run for this section.
