Acquisition engine
==================

The acquisition engine ``acq_engine`` finds the frequency of one channel before its loop locks.
It captures 1,024 consecutive samples of the channel from the lane sample monitor, runs a 1,024-point complex radix-2 FFT with the imaginary input zero, finds the strongest bin among bins 1 to 511 and delivers the seed F = bin x 2^38 for the channel's NCO.
The FFT works in four 256x64 banks (``u_fft_bank0`` to ``u_fft_bank3``) with twiddles from one 256x32 table (``u_twiddle``), and two butterflies run in every cycle.
The engine sits in the top level on its own root clock gate, and every register is reset by ``rst_n``.

1 Operation
-----------

1.1 Sequence
~~~~~~~~~~~~

A ``start`` pulse arms the engine.
The first frame start at the tap after the start cycle begins the capture, and that frame start is frame start number 0.
A frame start at the tap is a cycle with both ``tap_valid`` and ``tap_frame_start`` high, and one in the same cycle as ``start`` is not taken.
The capture takes the sample of that cycle and the next 1,023 cycles with ``tap_valid`` high, so it pauses while the enable is low.
The FFT starts as soon as the last sample is written and needs no further input.
The seed leaves the engine with tap frame start number 17, that is 17 x 300 = 5,100 enabled cycles after the capture start, whatever the FFT took.
The top holds it and applies it to the lane at the lane's next frame start.
The tap lags the lane inputs by a few cycles, much less than a frame, so that is frame start number 18 after the capture start at the lane inputs, 5,400 enabled cycles after it.
A ``start`` while the engine is armed or busy is ignored.
The ``channel`` input is not used by the engine, because the top selects the tap.

The status outputs follow the sequence as listed below. Cycles are clock cycles, counted from the cycle in which the event stands at the input ports.

=================  ==================================================  ===========================================
Output             Rises                                               Falls
=================  ==================================================  ===========================================
``armed``          2 cycles after ``start``                            with the rise of ``busy``
``busy``           2 cycles after the capture start                    2 cycles after frame start 17
``seed_valid``     2 cycles after frame start 17, for one cycle        next cycle
``done``           with ``seed_valid``                                 next cycle
``empty``          when idle and no twiddle access is pending          with ``twid_req``, or 1 cycle after ``start``
=================  ==================================================  ===========================================

With the enable high throughout, ``busy`` is therefore high for exactly 5,100 cycles.
``result_bin``, ``result_power`` and ``seed_value`` change in the cycle in which ``seed_valid`` is high and hold until the next delivery.
Their reset value is 0.

1.2 Clock and empty
~~~~~~~~~~~~~~~~~~~

``empty`` is high when the engine is neither armed nor busy, no start is pending and no twiddle access is pending or in progress.
It falls combinationally with ``twid_req``, so a twiddle request opens the engine's clock gate by itself.
A ``start`` pulse must arrive on a running clock, and the top keeps the gate open for it.

2 Capture
---------

Sample i of the capture (i = 0 to 1023) becomes FFT point i with real part 2 x sample and imaginary part 0.
The doubling uses the spare bit of the 16-bit point and leaves a factor of 2 of headroom for the growth that rounding and the twiddle magnitude can add over ten stages.
A point is stored as [15:0] real and [31:16] imaginary, both two's complement.
Bank word w (w = 0 to 511) holds point 2w in bits [31:0] and point 2w + 1 in bits [63:32].
The even sample of a pair is held in a register, and the word is written when the odd sample arrives, so a capture writes one word every second sample into banks 0 and 1.

3 FFT algorithm
---------------

3.1 Ordering
~~~~~~~~~~~~

The FFT is a decimation-in-frequency radix-2 transform in constant geometry.
Every stage s (s = 0 to 9) reads the points X[n] and X[n + 512] for n = 0 to 511 and writes

* Y[2n] = (X[n] + X[n + 512]) / 2,
* Y[2n + 1] = (X[n] - X[n + 512]) W^e / 2, with W = exp(-j 2 pi / 1024) and e = (n >> s) << s.

After the ten stages, point p holds bin r(p), where r reverses the 10 bits of p.
In the last stage e is 0 for every n, and that stage applies no twiddle at all, so Y[2n + 1] = (X[n] - X[n + 512]) / 2 there.

3.2 Butterfly arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~

All values are two's complement integers. One butterfly works as follows:

1. The sum S = a + b and the difference D = a - b are formed at 17 bits per component.
2. The sum point is S halved with round half to even, h(v) = (v + 1) >>> 1 if the two low bits of v are 11 and v >>> 1 otherwise, kept as 16 bits.
3. The difference is rotated with the twiddle (c, s) taken from the table as described in 3.3, re = D_re c + D_im s and im = D_im c - D_re s, computed exactly.
4. The rotated point is re and im each shifted right by 16 with round half to even (the shift divides by 2^15 for Q1.15 and by 2 for the stage scaling), kept as the low 16 bits.

In the last stage the difference point is h(D) per component.
Nothing saturates, and every result wraps to 16 bits. With 14-bit samples the largest point magnitude is 2^14 plus a few LSB of rounding, so the wrap is never reached with the standard table.
A table with words of magnitude above 1 can wrap, and the model does the same.

The hardware forms the rotation with three multiplies, k1 = c (D_re + D_im), k2 = D_re (c + s) and k3 = D_im (c - s), and re = k1 - k3, im = k1 - k2.
These are exact integer identities, and bits [31:0] of every sum are enough because only bits [31:16] are kept.

3.3 Twiddles and symmetry
~~~~~~~~~~~~~~~~~~~~~~~~~

Table word k (k = 0 to 255) holds [15:0] cos and [31:16] sin of 2 pi k / 1024 in Q1.15.
The standard table, which the model's ``standard_twiddles`` writes, is round(32767 cos) and round(32767 sin), with Python's rounding.
Exponents 0 to 255 use word e as (c, s).
Exponents 256 to 511 use W^e = -j W^(e - 256), so word e - 256 is read and (c, s) = (-sin, cos).
The hardware applies the -j to the difference instead, as (D_re, D_im) becomes (D_im, -D_re), which gives the same products.

3.4 Accuracy
~~~~~~~~~~~~

With the standard table the result differs from the floating-point transform 2 x DFT(samples) / 1024 by at most 4 LSB per bin for every signal in the model check (10.1).
A tone of amplitude A at a bin centre gives a point magnitude of about A and a power of about A^2 (8,000 gives 63,988,660).

4 Memory organisation
---------------------

4.1 Bank map
~~~~~~~~~~~~

Banks 0 and 1 form pair P, banks 2 and 3 pair Q.
Word w of a pair is held in bank w[0] xor w[8] of the pair at address w[8:1].
In one cycle a stage reads words t and t + 256 (t = 0 to 255), which differ in bit 8, and writes words 2t and 2t + 1, which differ in bit 0, so the two reads and the two writes each go to different banks.
Word t is in bank t[0] at address {0, t[7:1]}, and word t + 256 in the other bank at address {1, t[7:1]}.
Words 2t and 2t + 1 go to banks t[7] and not t[7], both at address t.

The pairs alternate as listed below.

=====================  =====  ==================
Step                   Reads  Writes
=====================  =====  ==================
Capture                       P
Stages 0, 2, 4, 6, 8   P      Q
Stages 1, 3, 5, 7      Q      P
Stage 9                Q      none (peak search)
=====================  =====  ==================

4.2 Port timing
~~~~~~~~~~~~~~~

Every macro input comes from a register, and every macro read data bit is captured by a register with no logic in between, because the macro's clock-to-data at the slow corner takes most of the cycle.
The four bank read data registers and the twiddle read data register load in every cycle.
A macro holds its output from one read to the next, writes included, so each register still changes only in the cycle after a read of its own macro.
The twiddle read data port reads 0 from reset until the next read, because the macro output is unknown before its first read.
Banks 0 and 2 share one write data register, as do banks 1 and 3, because only one pair is written in any cycle.
The memory contents are not cleared by a reset.

5 Schedule
----------

5.1 Pipeline
~~~~~~~~~~~~

The sequencer issues one pair of words in each cycle C of a stage.
Each butterfly pair then passes the register stages listed below.

==========  ==========================================================  ==================================
Cycle       Registers                                                   Operation
==========  ==========================================================  ==================================
C + 1       bank and twiddle address                                    memory access
C + 3       bank and twiddle read data                                  none (macro output)
C + 4       sum, rotated difference, twiddle                            select of A and B words, add
C + 5       halved sum point, multiplier operands                       halving, pre-adds
C + 6       partial products, low and high halves of each multiplier    multiply
C + 7       write data                                                  product sums, rounding
C + 8       best bin and power (last stage only)                        running compare
==========  ==========================================================  ==================================

Stage 0 needs two twiddles for the two butterflies of one word pair, because its exponents e = n differ for n = 2t and 2t + 1.
The single-port table gives one twiddle a cycle, so stage 0 reads the word pair in one cycle and the second twiddle in the next, and its butterflies start one cycle later.
Every other stage uses one twiddle for both butterflies of a cycle.

5.2 Cycle count
~~~~~~~~~~~~~~~

A stage ends 6 cycles after its last issue, so that its last write lands before the next stage reads.
The per-stage cycle counts and the total are listed below.

==============================  ==========  ===============
Step                            Issues      Cycles
==============================  ==========  ===============
Stage 0, one twiddle a cycle    512         518
Stages 1 to 8                   256 each    8 x 262 = 2,096
Stage 9 with peak search        256         264
FFT total                                   2,878
From last sample to result                  2,882
==============================  ==========  ===============

The result must stand when tap frame start 17 arrives, 5,100 - 2,046 = 3,054 enabled cycles after the last sample, because the seed leaves then.
It stands after 2,882, so 172 cycles remain.
Because the FFT counts clock cycles and the seed counts enabled cycles, a lower enable rate only adds margin.
From capture start the result stands after 4,928 cycles with the enable high, the seed leaves after 5,100 and reaches the lane after 5,400, against the limit of 8,000.

6 Peak search and result
------------------------

The search is fused into stage 9.
Of the four points of a cycle, only the two sum points Y[4t] and Y[4t + 2] fall into bins 0 to 511, namely bins {0, r8(t)} and {1, r8(t)}, where r8 reverses the 8 bits of t.
The multipliers have no rotation to do in stage 9, so two of them square the halved sum point and k1 - k3 gives its power x_re^2 + x_im^2.
A compare stage picks the better of the two bins of a cycle, and a second one keeps the running best.
A bin wins over another when its power is larger, or equal with a lower bin number, so ties go to the lowest bin.
Bin 0 is never a candidate, and the running best starts as bin 511 with power 0.

``result_power`` is the unsigned 32-bit squared magnitude x_re^2 + x_im^2 of the peak point, exact, because it is at most 2^31.
``result_bin`` is the bin (1 to 511), and ``seed_value`` is result_bin x 2^38.

7 Twiddle access
----------------

The top reaches the table through ``twid_req`` with ``twid_write``, ``twid_addr`` and ``twid_wdata`` held until ``twid_ack``.
A request is taken when the engine is neither armed nor busy and no start is pending.
Otherwise it waits, but the top refuses such accesses before they reach the engine.
The access is made in the cycle after the request is taken, and ``twid_ack`` is high for one cycle two cycles later.
For a read, ``twid_rdata`` holds the word from the ack until the next read of the table.
``twid_req`` must be low in the cycle after ``twid_ack``, which it is when the top clears it with the ack.

8 Reset
-------

``rst_n`` clears every register. The registers on the ports of the twiddle table take it as a synchronous reset and clear at the first clock edge with ``rst_n`` low, and the others clear at once. An acquisition in progress is abandoned without a seed, and the result registers read 0.
The banks and the twiddle table keep their contents, so a table loaded before a core reset is still valid after it.
A twiddle access in flight at reset ends without ``twid_ack``, and a request still held after the reset is served then.

9 Size
------

A synthesis of the engine alone at 6.666 ns gives about 14,300 cells, 1,616 of them flip-flops, against the planned 12,000.
Each butterfly takes about 5,000 cells, most of them in its three multipliers of about 1,100 cells each.
The remainder holds the 256 read data and 128 write data flip-flops that the macro timing needs, the A and B word select, the sequencer, capture and peak search.
These figures are estimates before layout and scan.

10 Verification
---------------

10.1 Model
~~~~~~~~~~

The model (``model/fft.py``) gives ``acquire(samples, twiddles)`` with the bin and power of 6, ``spectrum`` with all points in bin order, ``standard_twiddles`` and ``float_reference``.
It follows 3 step by step and is bit-exact with the RTL.

10.2 Unit tests
~~~~~~~~~~~~~~~

The unit testbench runs ten acquisitions through the RTL with the kit's memory models and compares bin and power with the model.
The cases are tones at bins 1, 2, 511, 200.3 and 510.5, two tones, uniform noise, an impulse (every bin has the same power, so the tie rule decides), a full-scale tone at bin 256, and noise with a random twiddle table.
Three of them drop the enable at random.
Each acquisition also checks the seed value, the seed cycle (2 cycles after tap frame start 17), the busy time of 5,100 cycles, the FFT cycles against 3,054, a start while busy, and a table read back.
A reset in the middle of one FFT must clear the engine and keep the table, and a table read in the first cycle after the reset must be served.
After the first reset every output is checked to be known.
