Decimator
=========

The decimator ``dec_engine`` takes the 4 x ``LANES`` CIC output streams at 500 kS/s each and filters them down to 1 kS/s in three polyphase FIR stages. One multiply-accumulate unit (48-bit data, 16-bit coefficient, 64-bit sum) serves all three stages. The partial sums of FIR1, FIR2 and FIR3 are kept in ``u_fir_sum0``, ``u_fir_sum1`` and ``u_fir_sum2`` (256 x 64 each), and all coefficients in ``u_fir_coef`` (256 x 16). Every stage always runs, and ``rec_stage`` only selects which stage's outputs leave as records. The unit is sized by its parameter ``NSTREAMS`` (4 x ``LANES``, 12 to 32).

1 Filters
---------

1.1 Definition
~~~~~~~~~~~~~~

Each stage is a decimating FIR filter. For stage input x[n] of one stream, with x[n] = 0 for n < 0, output m is

.. math::

   y[m] = \sum_{k=0}^{T-1} h[k] \, x[D(m+1) - 1 - k], \qquad m = 0, 1, 2, \ldots

FIR1 takes the CIC outputs, FIR2 takes the FIR1 outputs and FIR3 takes the FIR2 outputs of the same stream. The stage parameters are listed below.

.. list-table:: Stage parameters
   :header-rows: 1
   :widths: 12 14 10 18 20 26

   * - Stage
     - Rate in, out
     - D, T
     - Sums per stream
     - Coefficient words
     - Sum memory
   * - FIR1
     - 500, 50 kS/s
     - 10, 40
     - 4
     - h1[k] at k
     - ``u_fir_sum0``
   * - FIR2
     - 50, 5 kS/s
     - 10, 80
     - 8
     - h2[k] at 40 + k
     - ``u_fir_sum1``
   * - FIR3
     - 5, 1 kS/s
     - 5, 40
     - 8
     - h3[k] at 120 + k
     - ``u_fir_sum2``

The rates are those of one stream at ``clk_core`` = 150 MHz with the ADC enable always high, where one frame of 300 enabled cycles brings one CIC output per stream.

1.2 Arithmetic
~~~~~~~~~~~~~~

Data are 48-bit and coefficients 16-bit two's complement. Each product is exact, and sums are kept modulo 2^64. An output is the 64-bit sum s shifted right by 15 bits with round half to even, of which the low 48 bits are kept. With s taken as unsigned, the rule is

.. math::

   y = \left( \lfloor s / 2^{15} \rfloor + i \right) \operatorname{mod} 2^{48}, \qquad
   i = s_{14} \wedge \left( s_{15} \vee (s_{13:0} \neq 0) \right)

The same rounding turns a FIR1 sum into the FIR2 input and a FIR2 sum into the FIR3 input. Because the arithmetic is modular, the order in which the products of one output are added does not change the result, so the transposed form below matches the direct form bit for bit.

1.3 Transposed polyphase form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has J = T / D partial sums in flight per stage. Input n, with phase p = n mod D and q = floor(n / D), is added into the sums of outputs m = q + j for j = 0 to J - 1, with coefficient index k = D j + D - 1 - p. The sum of output m lives in slot m mod J. The contribution with k = T - 1 (j = J - 1, p = 0) starts a sum, so the old value is taken as zero and the slot needs no clearing. The contribution with k = 0 (j = 0, p = D - 1) finishes a sum, which is then written to a pending list or leaves as an output instead of going back to its slot. After reset, every contribution of the first input starts its sum, which gives x[n] = 0 for n < 0. The j = 0 contribution is issued first, so that a finished output is available as early as possible.

2 Ports
-------

The ports are listed below. Every input is sampled on the rising edge of ``clk``, and every output except ``empty`` comes from a flip-flop.

.. list-table:: Decimator ports
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - gated ``clk_core``, synchronized reset (active low)
   * - scan_en
     - in
     - 1
     - holds the four memories idle during shift
   * - frame_valid
     - in
     - 1
     - one-cycle pulse when a new set of stream values is held at the stream mux
   * - frame_stamp
     - in
     - 56
     - ``sample_count`` at the frame start, sampled with ``frame_valid``
   * - in_select
     - out
     - 5
     - stream index requested from the top
   * - in_data
     - in
     - 48
     - stream ``in_select`` of the previous cycle, from a register in the top
   * - rec_stage
     - in
     - 2
     - 0 records off, 1 to 3 record FIR1 to FIR3, sampled with ``frame_valid``
   * - out_valid
     - out
     - 1
     - one stream record
   * - out_first
     - out
     - 1
     - with ``out_valid``, the record of stream 0 that opens a set
   * - out_stage
     - out
     - 2
     - with ``out_first``, the stage of the set (1 to 3)
   * - out_stamp
     - out
     - 56
     - with ``out_first``, the time stamp of the set
   * - out_stream, out_data
     - out
     - 5, 48
     - stream index and FIR output of the record
   * - coef_req, coef_write
     - in
     - 1
     - coefficient access request, held until ``coef_ack``
   * - coef_addr, coef_wdata
     - in
     - 8, 16
     - word address and write data, held with ``coef_req``
   * - coef_rdata
     - out
     - 16
     - read data, valid with ``coef_ack`` and held until the next read
   * - coef_ack
     - out
     - 1
     - one-cycle pulse that ends an access
   * - overflow
     - out
     - 1
     - sticky, a pending list or the frame register overflowed
   * - empty
     - out
     - 1
     - no frame or drain frame in work or waiting, both pending lists empty, no set being recorded, no coefficient access requested or in flight

Records of one set are at least 8 cycles apart. ``coef_req`` must be low in the cycle after ``coef_ack``. ``empty`` is combinational from ``coef_req`` so that a request opens the clock gate at once.

3 Memories
----------

Each memory is single-port, with read data valid the cycle after the access. Every read data bit goes straight into a register beside the macro. The word maps below hold for every ``NSTREAMS`` up to 32. Stream s is 4 x lane + 2 x channel within the lane + kind (0 phase, 1 frequency).

.. list-table:: Word maps
   :header-rows: 1
   :widths: 18 18 64

   * - Memory
     - Words
     - Content
   * - ``u_fir_sum0``
     - 0 to 4N - 1
     - FIR1 sum of stream s, slot j at word 4s + j
   * - ``u_fir_sum0``
     - 128 to 128 + N - 1
     - FIR2 pending list, the finished FIR1 sum of stream s at word 128 + s
   * - ``u_fir_sum0``
     - 160 to 160 + N - 1
     - FIR3 pending list, the finished FIR2 sum of stream s at word 160 + s
   * - ``u_fir_sum1``
     - 0 to 8N - 1
     - FIR2 sum of stream s, slot j at word 8s + j
   * - ``u_fir_sum2``
     - 0 to 8N - 1
     - FIR3 sum of stream s, slot j at word 8s + j
   * - ``u_fir_coef``
     - 0 to 159
     - h1 at 0 to 39, h2 at 40 to 119, h3 at 120 to 159

Words that the map leaves free are never accessed by the filters. Coefficient words 160 to 255 can be written and read back over APB and have no effect. The lists hold full 64-bit sums, and rounding is done when an entry is read.

4 Schedule
----------

4.1 Issue slots
~~~~~~~~~~~~~~~

Operations are issued in two slots that alternate every cycle. Slot A runs the FIR1 work of the frame, stream 0 to N - 1 with four multiply-accumulates each. Slot B first takes the frame's FIR2 quota from the FIR2 list and then the FIR3 quota from the FIR3 list. For each list entry it issues one read of the entry, waits four slots for the rounded value and then issues eight multiply-accumulates. A read-modify-write of one partial sum therefore takes one read and one write cycle of its memory, and the two slots never meet on the multiplier, the adder or ``u_fir_coef``.

4.2 Pipeline
~~~~~~~~~~~~

Each multiply-accumulate passes the stages below. Cycle 0 is the cycle in which the operation stands in the issue register.

.. list-table:: Multiply-accumulate pipeline
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Operation
   * - 0
     - ``u_fir_coef`` read
   * - 1
     - multiplicand register loaded from ``in_data`` (slot A) or from the fetched list entry (slot B)
   * - 2
     - partial sum read from the stage's memory, coefficient register, four 12 x 16 partial products
   * - 3
     - two 42-bit pair sums
   * - 4
     - 64-bit product, old sum selected from the read registers (zero for the first contribution)
   * - 5
     - low 32 bits of the sum and the carry
   * - 6
     - high 32 bits of the sum
   * - 7
     - sum written to its slot or to a pending list, rounded output registered
   * - 8
     - record at the ports

A list entry read by slot B is issued in cycle 7 of its operation, so its rounded value is ready for a multiply-accumulate issued five slot-B cycles after the read. ``in_select`` changes with each slot-A issue, and the stream value reaches the multiplicand register two cycles later.

4.3 Sharing of u_fir_sum0
~~~~~~~~~~~~~~~~~~~~~~~~~

Slot A reads ``u_fir_sum0`` in cycle 2 and writes it in cycle 7 of each operation. Because the distance is odd, slot A uses every cycle of ``u_fir_sum0`` while it issues without a gap. Slot B needs ``u_fir_sum0`` for its list reads and for the FIR2 outputs that go into the FIR3 list, both in cycle 7 of the slot-B operation. Such an operation holds back the slot-A issue five cycles after it, whose read would fall into the same cycle. Each list access of slot B therefore costs one slot-A issue.

4.4 Quotas
~~~~~~~~~~

The FIR1 work of a frame comes first, and the quotas of a frame are taken after the FIR1 outputs of that frame have entered the FIR2 list. The fixed quotas are 3 FIR2 inputs and 1 FIR3 input a frame for ``NSTREAMS`` up to 24 and 4 and 1 above. At each frame start the decimator sets its counts for the frame from the list contents as follows.

* FIR2 inputs = min(quota, FIR2 entries waiting + N if FIR1 finishes outputs in this frame)
* FIR3 inputs = min(1, FIR3 entries waiting + the FIR2 inputs of this frame if they finish outputs)

Slot B waits for an entry until it has been written, so the hardware takes exactly these inputs in every frame, and the result does not depend on the cycle in which a list entry is written. The next frame starts only when the pipeline of the last one is empty, except after a drain frame that was cut short (section 4.5). A frame that arrives while the previous one is still in work waits in the frame register.

An entry takes the stage counters (phase, slot group and the first-input flag) into its own registers as its multiply-accumulates begin, and for the last stream the counters advance at its first multiply-accumulate. Quotas set while the rest of an entry is still in work therefore see the counters that follow it.

4.5 Drain frames
~~~~~~~~~~~~~~~~

When 600 cycles pass after a ``frame_valid`` with no new one, and a list holds entries or a set is being recorded, the decimator runs a drain frame. It is a frame without FIR1 work, whose quotas are set as in section 4.4 with no FIR1 outputs added. A drain frame follows every 300 cycles, counted from the start of the last one, until both lists are empty. No drain frame starts in a cycle with ``frame_valid`` or while a frame waits.

Frames are 300 enabled cycles, so the time between two ``frame_valid`` pulses is 300 cycles plus the cycles in which the enable was low. The first drain frame waits two frame periods to avoid starting one between frames that follow each other with short enable gaps. A drain frame can therefore only start when the enable has been low for more than 300 cycles within one frame, or when the lanes have stopped. A drain frame keeps the ``rec_stage`` sampled with the last ``frame_valid``, and it decides whether a set may start as a frame does (section 7.2). Output values and stamps do not depend on the frame in which a list entry is taken, so drain frames change only the cycle in which FIR2 and FIR3 outputs leave.

A ``frame_valid`` during a drain frame cuts it short. Slot B fetches no further entry. An entry that has been fetched but has no multiply-accumulate issued yet is given back to its list, and an entry whose first multiply-accumulate has been issued is finished. The waiting frame starts as soon as the output of that entry has left the pipeline, and the remaining operations of the entry (seven at most) run in slot B alongside the new frame's slot A. They use only ``u_fir_sum1`` or ``u_fir_sum2`` and claim no ``u_fir_sum0`` cycle, so slot A loses nothing to them. The new frame's slot B takes its quotas after them. Because the output leaves before the new frame starts, the record rule sees the drain frame's outputs first, as the model does.

The worst case at 32 streams is counted as follows. The entry's first operation is issued at most 2 cycles after the frame waits, and its output leaves the pipeline 8 cycles later, so the frame starts at most 11 cycles after ``frame_valid`` instead of 1. A fetch given back still claims one ``u_fir_sum0`` cycle, which costs slot A 2 cycles, and it excludes the first case. The busiest frame (section 5) thus ends at most 284 + 10 = 294 cycles after ``frame_valid``, and its last stream value is taken within 276 + 10 = 286 cycles, inside the 300 cycles that the stream values are held. Slot B needs at most 14 cycles for the rest of the entry and 130 cycles for its quotas, well within the frame. At 12 and 24 streams the same count leaves more than 70 cycles of margin.

A cut drain frame takes fewer list entries than its quotas. The next frames take the remaining entries at their full quotas, so every output still leaves in the same order. The number of entries taken moves the frame in which a FIR2 or FIR3 set starts, and with it the record rule, so the model must take exactly the entries that the hardware keeps. That number depends only on the cycles d from the start of the drain frame to the ``frame_valid`` that cuts it, because the drain frame starts with an empty pipeline and gives slot B the cycle after its start. Entry i (counted from 0, FIR2 entries first) has its first multiply-accumulate issued 10 + 26 i cycles after the start, so the cut keeps

.. math::

   e(d) = \min\left(E, \; \left\lfloor (d - 9) / 26 \right\rfloor + 1\right) \text{ for } d \geq 9, \qquad e(d) = 0 \text{ for } d < 9

entries, where E is the number of entries the drain frame takes when it is not cut. Slot B never waits for an entry in a drain frame, because an entry of the FIR3 list that the frame's own FIR2 inputs write is ready 7 cycles after their first multiply-accumulate. The model function ``cut_entries`` gives e(d).

5 Loads
-------

The lanes decimate in lockstep, so every stream brings one FIR1 input per frame, every 10th frame finishes all FIR1 outputs at once and every 100th frame finishes a FIR2 round that fills the FIR3 list. The table gives the busiest frame at three sizes, over 1,100 frames. The slot-A and slot-B figures come from the schedule model, and the measured figure is the longest time from ``frame_valid`` to the end of the frame's work in the unit testbench.

.. list-table:: Busiest frame
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - LANES = 3
     - LANES = 6
     - LANES = 8
   * - Streams N
     - 12
     - 24
     - 32
   * - Multiply-accumulates
     - 80
     - 128
     - 168
   * - ``u_fir_sum0`` cycles
     - 103
     - 199
     - 265
   * - Slot A cycles to an empty pipeline
     - 118
     - 214
     - 282
   * - Slot B cycles
     - 104
     - 104
     - 130
   * - Measured frame cycles
     - 123
     - 216
     - 284
   * - Frames to empty the FIR2 list (limit 10)
     - 4
     - 8
     - 8
   * - Frames to empty the FIR3 list (limit 100)
     - 12
     - 24
     - 32
   * - Bound on ``empty`` after the last ``frame_valid`` (cycles)
     - 6,600
     - 10,200
     - 13,200

The slot-A figure is 2 x (4N + list accesses of slot B) + 8. Both lists reserve 32 words, which is the largest N, and neither list ever holds more than N entries because it is empty before the next round arrives. The measured figure counts from the cycle after ``frame_valid`` to the cycle in which the pipeline is empty. The busiest frame takes 284 of its 300 cycles, and the last stream value of a frame is taken within 276 cycles of ``frame_valid``.

When the frames stop, the FIR2 list empties within 8 frames or drain frames, and the FIR3 list, which takes one entry a frame and never holds more than N, within N more. The first drain frame starts 600 cycles after the last ``frame_valid`` and the others follow every 300 cycles, and the last drain frame ends within 300 cycles of its start. ``empty`` therefore rises at most (N + 10) x 300 cycles after the last ``frame_valid``, with no coefficient access pending.

6 Pending lists
---------------

A list holds one round, the finished sums of one FIR1 or FIR2 output set in stream order. Entries are written in stream order and read in stream order. The entry of stream 0 opens a new round. A new round that opens before the previous round has been read completely sets ``overflow``, and so does a ``frame_valid`` while another frame is still waiting. Neither happens at any legal size, and the unit testbench treats a set ``overflow`` as an error. Entries that are waiting when the frames stop are taken by drain frames (section 4.5), so the records of a stopped block still leave and ``empty`` rises afterwards.

7 Records
---------

7.1 Sets and stamps
~~~~~~~~~~~~~~~~~~~

A set is the N outputs of one stage that share one output index. Its records leave in stream order 0 to N - 1. FIR1 sets leave within one frame, and FIR2 and FIR3 sets are spread over the frames that their quota takes. The time stamp of a set is ``frame_stamp`` of the frame whose FIR1 inputs finished it. For FIR2 and FIR3 it is traced back through the FIR1 set (or FIR2 set) whose outputs finished the FIR2 (or FIR3) output.

7.2 Selection
~~~~~~~~~~~~~

``rec_stage`` is sampled with ``frame_valid`` and applies to the work of that frame. A set is recorded when its stream-0 output comes in a frame whose sampled ``rec_stage`` names its stage and no other set was still being recorded when that frame started. A set that has started is recorded to its last stream, whatever ``rec_stage`` does meanwhile. Sets are therefore recorded whole or not at all, and the records of two sets never interleave. The model class ``RecordSelector`` applies the same rule frame by frame. The stage field of a stream record must be taken from the same sample, because the live value can change while a set leaves. ``out_stage`` gives it with ``out_first``, and it holds the stage of the last record until the next one.

8 Coefficient access
--------------------

An access is taken in the first cycle in which the slot whose turn it is issues no multiply-accumulate, also while frames are in work. ``coef_ack`` comes with the read data four cycles after the access is taken. Slot B leaves four free slots after each list read and idles once its quotas are done, so an access is answered well within one frame. In the unit testbench no access waited longer than 21 cycles. A write while frames are in work changes the outputs from an operation that depends on the cycle of the write, so bit-exact results need coefficient writes while the decimator is empty, or writes of unchanged words.

9 Reset
-------

``rst_n`` clears every register, including the frame register, the drain timer, the stage counters and both lists. The registers on the ports of the coefficient memory take it as a synchronous reset and clear at the first clock edge with ``rst_n`` low, and the others clear at once. The memories keep their contents, but every filter restarts from x[n] = 0 for n < 0 because the first input after reset starts every sum. An entry that was waiting in a list at reset is lost. An access in flight at reset ends without ``coef_ack``, and a request that is still held when the reset ends is served after it.

10 Verification
---------------

The bit-exact model is ``DecimatorModel`` (Python module ``model.decimator``). It computes every output in direct form and applies the quotas frame by frame. Its method ``drain_frame`` runs one drain frame, and ``has_work`` tells whether one is due. A caller must run a drain frame wherever the hardware does, which is 600 cycles after the last ``frame_valid`` and then every 300 cycles while ``has_work`` holds or a set is being recorded, and select its outputs with the ``rec_stage`` of the last frame. A drain frame cut short d cycles after its start is given ``cut_entries(d)`` entries, and the whole-block model does the same. The unit testbench drives 1,100 frames back to back every 300 cycles with random full-range values, alternating extreme values, ramps and steps, and random coefficients including -32768 and 32767, all loaded through the coefficient port. ``rec_stage`` switches between all four values, twice while a FIR3 set is being recorded, and it takes the next frame's value in the cycle after each ``frame_valid``. After the last frame the lists drain without frames. Every FIR output of every stage and every record is compared with the model, and coefficients are read back and rewritten at random times during the run. The results are listed below.

.. list-table:: Unit testbench results
   :header-rows: 1
   :widths: 16 28 28 28

   * - Streams
     - FIR outputs compared
     - Records (FIR1, FIR2, FIR3)
     - Coefficient accesses
   * - 12
     - 1,476
     - 216, 48, 24
     - 873
   * - 24
     - 2,952
     - 384, 96, 48
     - 879
   * - 32
     - 3,936
     - 448, 128, 64
     - 883

A fourth run at 24 streams resets the unit 150 cycles into frame 503, while FIR2 and FIR3 sets are in work and records of a FIR3 set are leaving. Before the reset the outputs must match the model up to a prefix of the cut frame, and from frame 504 on they must match a model that starts anew. All four runs pass with no mismatch and no overflow.

Three more runs, at 12, 24 and 32 streams, stop the frames 69 times. Two stops last 45 frame periods, after frame 101 (FIR2 list partly read, FIR3 list filling, FIR2 set being recorded) and after frame 503 (FIR3 list partly read, FIR2 list too at 24 and 32 streams, FIR3 set being recorded). In the others the next ``frame_valid`` arrives 1 to 140 cycles into the first or second drain frame, so a drain frame is cut at every point of its schedule. Six of these cuts fall between frames 1004 and 1015, while a FIR3 set is being recorded and ``rec_stage`` changes from 3 to 1 at frame 1008, so the entries that these cuts keep decide which FIR1 sets after it are recorded. The model runs the same drain frames, with ``cut_entries`` for the cut ones, and at the end of every run the lists are drained without frames. ``empty`` must rise within the bound of section 5 after each long stop and after the last frame. The results are listed below.

.. list-table:: Stop runs
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Streams
     - Drain frames
     - Cut, entries given back
     - Latest frame start after ``frame_valid``
     - Latest stream value taken
     - Latest ``empty`` (cycles)
   * - 12
     - 47
     - 8, 2
     - 11
     - 113
     - 3,634
   * - 24
     - 159
     - 46, 13
     - 11
     - 213
     - 7,234
   * - 32
     - 183
     - 54, 16
     - 11
     - 283
     - 9,634

All seven runs pass with no mismatch and no overflow. The stop runs at 16, 20 and 28 streams passed as well with drain frames 300 cycles after ``frame_valid`` and have not been repeated since.

The same rule is checked at the top level with the whole-block model. The top-level testbench drives the enable low for one cycle after every 300 enabled cycles, so that frames are 301 cycles apart. Records start with FIR3, and ``rec_stage`` is set to 1 five frames after the first FIR3 set starts, while that set is still leaving. At 3 and 6 lanes the runs take 159,736 cycles and give 40 and 51 records (the sync record, the FIR3 set and the two FIR1 sets after it), all equal to the model's. With the first drain frame 300 cycles after ``frame_valid``, the same case fails, because the model records a FIR1 set that the decimator does not. The check was seen to fail on each of six faults put into a copy of the RTL: rounding changed to round half up (10 record mismatches at 12 streams), a FIR2 quota of 3 at 32 streams (overflow reported), a reset that does not restart FIR1 from zero, ``rec_stage`` sampled one cycle after ``frame_valid`` (193 record mismatches), no drain frames (65 mismatches, 96 records missing and ``empty`` never rising at 32 streams) and a cut drain frame that keeps an entry it has fetched but not started (289 output mismatches at 32 streams). Two faults in the model change the expected records of the stop runs against the same RTL, namely a cut drain frame taken whole (12 records differ at 12 streams) and cuts that keep an entry only from 10 cycles on (24 records differ at 24 streams). A decimator that leaves the slot alternation free at a drain start still passes, because no cut in these runs falls where the alternation decides the count.

A trial synthesis at the slow corner gives 7,732 cells at 24 streams (1,440 of them registers) and 7,741 at 32 streams, with the macros outside the count. It meets 6.666 ns by its layout estimate with 0.08 ns and 0.13 ns to spare, the longest path running through the low half of the accumulator. These are estimates before layout. The synthesized netlists, run with the kit's cell models and no delays, give the same records as the RTL in the stop runs at 24 and 32 streams and in the reset run at 24 streams, and ``empty`` rises within the bound in each. Those runs check records and coefficient reads only, because the internal probes and the frame-time measurement exist only in the RTL.
