=========
Interface
=========

Partinico-PM is a phasemeter core with ``LANES`` tracking lanes of two channels each, an FFT acquisition engine, a three-stage FIR decimator and a record FIFO read over APB.
This section gives what is seen at the ports and registers of ``partinico_pm``.
``LANES`` is 3 by default and can be set from 3 to 8, so the block has ``NCH = 2*LANES`` channels and ``NSTREAMS = 4*LANES`` streams.

1 Ports
=======

1.1 Port list
-------------

The ports of ``partinico_pm`` are listed below.
Every output is driven by a flip-flop.
Every input other than the clocks, resets and test pins is captured by a flip-flop before any logic.

=================  ===  ===============  ========  =====  ==================================================
Port               Dir  Width            Clock     Edge   Function
=================  ===  ===============  ========  =====  ==================================================
clk_core           in   1                          south  Core clock, 150 MHz
core_rst_n         in   1                async     south  Core reset, active low
pclk               in   1                          east   APB clock, 10 to 50 MHz, asynchronous to clk_core
presetn            in   1                async     east   APB reset, active low
adc_sample         in   14*LANES         clk_core  west   Samples, lane k on bits [14k+13:14k]
adc_valid          in   1                clk_core  west   Sample enable
time_sync          in   1                clk_core  south  Sync input, a rising edge is a sync event
status_lock        out  2*LANES          clk_core  east   Bit c is high while channel c is locked
status_acq_busy    out  1                clk_core  east   Acquisition from capture start until the seed is loaded
status_overflow    out  1                clk_core  east   Sticky record overflow (STATUS.overflow)
status_idle        out  1                clk_core  east   Every root clock gate except control is closed
paddr              in   12               pclk      east   Byte address, word aligned (1.4)
psel               in   1                pclk      east   APB select
penable            in   1                pclk      east   APB enable
pwrite             in   1                pclk      east   APB write
pwdata             in   32               pclk      east   APB write data
prdata             out  32               pclk      east   APB read data
pready             out  1                pclk      east   APB ready
pslverr            out  1                pclk      east   APB error
irq                out  1                pclk      east   Interrupt, level, active high
scan_en            in   1                          south  Scan shift enable
test_mode          in   1                          south  Test mode, bypasses the reset synchronizers
scan_in            in   2*LANES+4                  south  Scan chain inputs
scan_out           out  2*LANES+4                  south  Scan chain outputs, 0 until scan insertion
=================  ===  ===============  ========  =====  ==================================================

In functional use ``scan_en`` and ``test_mode`` must be held low.
Channel ``c`` is carried by lane ``c >> 1``, and even channels are sampled in the first cycle of each pair.

1.2 Sample input
----------------

``adc_sample`` and ``adc_valid`` are registered at the pins.
An even-channel sample is accepted only when ``adc_valid`` is also high in the following cycle, and then both samples of the pair are accepted.
A cycle in which a sample is accepted is an enabled cycle.
Every lane, CIC, the pilot path and the time stamp counter advance only in enabled cycles, so they all stop in the same cycle when ``adc_valid`` drops.

The ADC capture logic must keep to the following rules:

* ``adc_valid`` stays low for at least 4 ``clk_core`` cycles after ``core_rst_n`` is released.
* Every burst of ``adc_valid`` starts with an even-channel sample.
* A burst of odd length loses its last sample, which is an unpaired even-channel sample.

The time stamp ``sample_count`` is the number of enabled cycles since the core reset, 56 bits wide.
A frame is 300 enabled cycles, which is 150 samples of each channel, and a frame starts at every enabled cycle with ``sample_count mod 300 = 0``.

1.3 Sync input
--------------

``time_sync`` is registered next to its pin.
A rising edge latches ``sample_count`` as it stands when the edge is seen, and marks a sync record as pending.
A later edge before the sync record is written replaces the latched value, so only the last edge is reported.
``time_sync`` high when a core reset ends counts as a rising edge.

1.4 APB
-------

The APB slave follows AMBA APB with wait states and error response.
Inputs are registered at the pins, so every transfer has at least one wait state.
A transfer to a ``pclk`` register completes in the second cycle of the access phase, except a record read that meets the fetch of the first record after an empty FIFO (2.2).
A transfer to a ``clk_core`` register waits, with ``pready`` low, until the core side has answered through a toggle handshake.
This takes about 8 ``pclk`` cycles in all, and a coefficient or twiddle access also waits for its memory.
The address and write data are held in ``pclk`` registers for the whole handshake.

``pslverr`` is asserted with ``pready`` in these cases, and the transfer then has no effect and reads 0:

* the address is not in the register map, or is not word aligned (``paddr[1:0]`` not 0),
* a ``clk_core`` register is accessed before the ``pclk`` side has seen the core leave reset,
* the access is refused by a rule given with the register (ACQ_CTRL, FREQ_HI, TWID_DATA, REC_LOW, REC_HIGH).

A write to a read-only register is ignored and completes without error.
A read of the write-only FREQ_HI returns 0.

2 Registers
===========

2.1 Register map
----------------

The registers are 32-bit words at the byte offsets below.
Core registers are in the ``clk_core`` domain and are reset by ``core_rst_n``.
APB registers are in the ``pclk`` domain and are reset by ``presetn``.
Bits not listed read as 0 and are ignored on write.

======  ================  ======  ======  ===========  ======================================================
Offset  Name              Access  Domain  Reset value  Fields
======  ================  ======  ======  ===========  ======================================================
0x000   ID                RO      pclk    0x504D01nn   [31:16] 0x504D, [15:8] version 0x01, [7:0] LANES
0x004   CTRL              RW      core    0            [LANES-1:0] lane run, [17:16] rec_stage
0x008   STATUS            RO/W1C  core    0x4          [0] acq_busy, [1] acq_done, [2] idle, [3] overflow (W1C),
                                                       [4] dec_overflow
0x00C   LOCK              RO      core    0            [2*LANES-1:0] lock of each channel
0x010   FIFO_LEVEL        RO      pclk    0            [8:0] records waiting
0x014   IRQ_ENABLE        RW      pclk    0            [0] records waiting, [1] acquisition done, [2] overflow
0x018   IRQ_STATUS        RO/W1C  pclk    0            [0] records waiting (level), [1] acquisition done (W1C),
                                                       [2] overflow (W1C)
0x020   GAIN_KP           RW      core    0            [23:0] proportional gain Kp
0x024   GAIN_KI           RW      core    0            [23:0] integral gain Ki
0x028   LOOP_SHIFT        RW      core    0            [3:0] lp_shift, [12:8] err_shift
0x02C   LOCK_LEVEL        RW      core    0            [23:0] lock threshold on the amplitude
0x030   PILOT_CTRL        RW      core    0            [3:0] pilot channel, [8] enable
0x034   PILOT_SCALE       RW      core    0            [23:0] S
0x038   PILOT_NOMINAL_LO  RW      core    0            [31:0] F_nom[31:0]
0x03C   PILOT_NOMINAL_HI  RW      core    0            [15:0] F_nom[47:32]
0x040   ACQ_CTRL          RW      core    0            [3:0] channel, [8] start (write only, reads 0)
0x044   ACQ_RESULT        RO      core    0            [8:0] peak bin of the last acquisition
0x048   ACQ_POWER         RO      core    0            [31:0] peak power of the last acquisition
0x050   FREQ_LO           RW      core    0            [31:0] staged F[31:0]
0x054   FREQ_HI           W       core    0            [15:0] F[47:32], [27:24] channel
0x060   COEF_ADDR         RW      core    0            [7:0] coefficient word address
0x064   COEF_DATA         RW      core    0            [15:0] coefficient word
0x068   TWID_ADDR         RW      core    0            [7:0] twiddle word address
0x06C   TWID_DATA         RW      core    0            [15:0] cos, [31:16] sin
0x070   REC_LOW           RO      pclk    0            head record [31:0]
0x074   REC_HIGH          RO      pclk    0            head record [63:32], then the record is removed
======  ================  ======  ======  ===========  ======================================================

STATUS reads 0x4 after reset, because every root clock gate closes once the block has settled.
The reset values of ACQ_RESULT and ACQ_POWER stand until the first acquisition delivers its seed.

2.2 Register details
--------------------

CTRL.
A lane run bit is applied at the next frame start.
A lane that is started clears its NCO phase, filters, CORDIC and CIC state and keeps its frequency words and integrators.
A lane that is stopped freezes, and its streams read as zero at the decimator from the next CIC output on.
rec_stage selects the records that are written, with 0 for none and 1, 2 or 3 for the outputs of FIR1, FIR2 or FIR3.
The value is sampled once per decimator frame, and a set is recorded whole or not at all.
Every record of a set carries the stage for which the set was started, even when CTRL changes while the set leaves.
When every lane is stopped, the decimator finishes the FIR2 and FIR3 work still waiting in frames of its own, so a set that has started is completed.

STATUS.
acq_busy follows ``status_acq_busy``.
acq_done is set when an acquisition delivers its seed and cleared when the next acquisition is started.
idle follows ``status_idle``.
overflow is set when a set of records is dropped and stays set until a 1 is written to bit 3.
dec_overflow is set if a pending list of the decimator overflows, which the schedule never allows.

FIFO_LEVEL.
The number of records in the FIFO as seen from the ``pclk`` side.
A record written by the core appears about 4 ``pclk`` cycles later.

IRQ_STATUS and irq.
Bit 0 is high while FIFO_LEVEL is not 0.
Bit 1 is set when an acquisition delivers its seed, bit 2 when STATUS.overflow is set by a dropped set.
Bits 1 and 2 are cleared by writing 1.
``irq`` is high while any bit of IRQ_STATUS is set together with the same bit of IRQ_ENABLE.

Pilot registers.
The pilot correction uses the channel and enable of PILOT_CTRL, the scale S of PILOT_SCALE and the nominal frequency F_nom of PILOT_NOMINAL_LO and PILOT_NOMINAL_HI.
The host sets S to round(2^40 / F_nom[47:24]).
The correction is zero while the enable is clear.
A pilot channel of 2*LANES or more selects no lane, and the write is not refused.
No pilot sample then enters the correction pipeline, so once the corrections already in it have been applied they keep their last values, which are zero when the enable was clear before.

ACQ_CTRL.
A write with bit 8 set starts an acquisition of the given channel.
A write is refused with PSLVERR when an acquisition is busy or armed, or when the channel is 2*LANES or more, and then has no effect on the channel field either.
Capture starts at the next frame start of the selected channel and takes 1,024 of its samples.
The seed F = bin x 2^38 is loaded into the channel at the 18th frame start after capture start, which ends acq_busy and sets acq_done.
ACQ_RESULT and ACQ_POWER are updated one frame earlier, when the engine hands the seed over.
A new start is refused until the seed is loaded.

FREQ_LO and FREQ_HI.
A write to FREQ_HI commits F = {FREQ_HI[15:0], FREQ_LO} for the channel in FREQ_HI[27:24], and the load is applied at the next frame start.
A write with a channel of 2*LANES or more is refused with PSLVERR.
One load can wait at a time, and a second write before the frame start replaces the first.

COEF_ADDR and COEF_DATA.
Each access to COEF_DATA reads or writes the coefficient word at COEF_ADDR, and then COEF_ADDR increments by one and wraps at 256.
Words 0 to 39 hold the FIR1 taps, 40 to 119 the FIR2 taps and 120 to 159 the FIR3 taps, as 16-bit two's complement.
The access waits for a cycle in which the decimator leaves its coefficient memory free, which is within one frame.

TWID_ADDR and TWID_DATA.
These work as COEF_ADDR and COEF_DATA on the 256 twiddle words, which hold cos and sin of 2*pi*k/1024 for k = 0 to 255 in Q1.15.
An access to TWID_DATA is refused with PSLVERR while an acquisition is busy or armed, and TWID_ADDR then does not increment.

REC_LOW and REC_HIGH.
REC_LOW returns the low word of the head record.
REC_HIGH returns the high word of the head record and removes the record.
Both are refused with PSLVERR and read 0 when the FIFO is empty.
The head record is fetched ahead of the read, so a read does not wait for the FIFO memory.
A read that arrives while the first record after an empty FIFO is being fetched waits up to two ``pclk`` cycles for it.

3 Records
=========

3.1 Record format
-----------------

A record is a 64-bit word, with an 8-bit tag in bits [63:56] and a 56-bit payload in bits [55:0].
The record types are given below.

===========  ========================  ==========================================================
Type         Tag                       Payload
===========  ========================  ==========================================================
Stream       {1'b0, stage[1:0],        FIR output of the stream, sign-extended to 56 bits
             stream[4:0]}
Time stamp   0x80                      sample_count at the start of the frame of the set
Sync         0x81                      sample_count latched at the last rising edge of time_sync
===========  ========================  ==========================================================

The stream index is ``s = 4*lane + 2*c + kind``, where ``c`` is the channel within the lane and ``kind`` is 0 for phase and 1 for frequency, so the channel is ``s >> 1``.

3.2 Sets and read order
-----------------------

The records of one output instant form a set, which is written in this order:

1. a sync record, if one is pending,
2. the time stamp record,
3. the NSTREAMS stream records, in stream order 0 to NSTREAMS-1.

The stream records of a FIR2 or FIR3 set may be spread over several frames, but no other record is written between them.
APB reads records in the order they were written, REC_LOW then REC_HIGH for each record.

3.3 FIFO full and empty
-----------------------

The FIFO holds 256 records.
When the first stream record of a set arrives, the record writer checks that the FIFO has room for the whole set (NSTREAMS + 1 records, or NSTREAMS + 2 with a pending sync record).
If it has, the whole set is written.
If it has not, the whole set is dropped, STATUS.overflow and ``status_overflow`` are set, IRQ_STATUS bit 2 is set, and a pending sync record stays pending for the next set.
The room seen by the writer lags reads by a few cycles, so a set can be dropped while the last free entries are being read.
A read of an empty FIFO is refused as given in 2.2.

4 Shared resources and ordering
===============================

4.1 Memory accesses from APB
----------------------------

A coefficient access while the decimator runs waits for a cycle that the decimator schedule leaves free, and both the access and the filter work complete.
A coefficient written while a filter runs is used from the next multiply that reads it, so the host must load coefficients before starting the lanes to get defined outputs.
A twiddle access while an acquisition is busy or armed is refused, so the FFT always uses one table.
A twiddle or coefficient access while every lane is stopped opens the clock of its unit for the access.

4.2 Acquisition
---------------

A start while an acquisition is busy or armed is refused (2.2).
A start on a channel of a stopped lane is accepted, and the engine stays armed until the lane is started, because it captures from the lane sample monitor.
The clock of that lane stays on while the engine is armed or capturing.
Stopping a lane during capture stops the capture until the lane runs again.

4.3 Frequency loads
-------------------

Frequency loads are applied only at frame starts.
When an APB load and an acquisition seed reach the same lane at one frame start, the seed is applied and the APB load waits for the next frame start.
An APB load to a channel with an acquisition in progress is applied at its frame start, and the seed overwrites it when it is delivered.
A load to a stopped lane sets its frequency word and integrator, which the lane keeps when it is started.

4.4 Lane run changes
--------------------

A change of a run bit in CTRL takes effect at the next frame start.
Several writes before that frame start leave only the last value.
A lane that is started produces its first CIC output one frame after its start, and a lane that is stopped produces no further output.
Decimator input streams of a lane read as zero while the lane produces no CIC output, so a stopped lane decays to zero in the FIR outputs.

5 Resets
========

5.1 Reset lengths
-----------------

Each reset is asserted asynchronously and released through a synchronizer in its own clock domain.
The exceptions are the acquisition engine, the decimator and the host access to their memories, which the core reset reaches on a ``clk_core`` edge, three edges after ``core_rst_n`` falls.
Each reset is also carried into the other domain, where it is synchronized on assertion and release and used as a synchronous clear.
The minimum lengths are given below, and they are derived in the resets section of the front end, control and records specification.
A reset must last for both counts, so with ``pclk`` below 50 MHz the ``pclk`` count sets its length.
Both clocks must run during a reset.

==========  ===========  ===============
Reset       pclk cycles  clk_core cycles
==========  ===========  ===============
core_rst_n  10 (200 ns)  30
presetn     10 (200 ns)  30
==========  ===========  ===============

5.2 Core reset alone
--------------------

A core reset clears every core register, stops every lane, cancels an acquisition and clears the decimator and the record writer.
The FIFO is emptied, so FIFO_LEVEL and IRQ_STATUS bit 0 drop to 0, and reads of REC_LOW and REC_HIGH are refused.
IRQ_ENABLE and the sticky bits of IRQ_STATUS keep their values.
A core register transfer that is waiting when the reset arrives ends with PSLVERR.
Until the ``pclk`` side has seen the release, about 3 ``pclk`` cycles after it, every core register access ends at once with PSLVERR.
An access in the first cycle after that is served normally.
Lane frequency words are cleared, so every channel must be loaded again.

5.3 APB reset alone
-------------------

An APB reset clears IRQ_ENABLE and IRQ_STATUS and ends any transfer in progress without a response.
``pready`` stays low while the reset is active, so no transfer is accepted.
A transfer that the master still holds when the reset is released, or that starts in the first cycles after the release, is served normally.
The FIFO is emptied and the set being written is discarded without setting overflow, together with the stream records of that set that the decimator delivers after the release.
Recording resumes with the next whole set.
Core registers, lanes, the acquisition engine and the decimator keep running.
A pending sync record stays pending.
A coefficient or twiddle access that the core had already handed to its unit completes, but no new core register access starts.

5.4 Transfers cut by a reset
----------------------------

A write that either reset cuts short may or may not have taken effect, whether it ends with PSLVERR or without a response, so the host writes it again after the release.
A coefficient or twiddle word can already be written when a core reset ends its transfer with PSLVERR, and it is kept because the memories are not cleared.
A core reset at any instant writes no coefficient or twiddle word other than the one being written.
A core register write can still be performed in the core about 20 ns after an APB reset has ended its transfer.
A read that a core reset cuts short ends with PSLVERR or returns the value read before the reset.

5.5 Both resets
---------------

Asserting both resets together returns the block to its reset state.
The order of release is free.
A core register access ends with PSLVERR until the ``pclk`` side has seen the core's release, whichever reset is released first.
