Tracking lane
=============

The tracking lane ``tracking_lane`` holds the phase-locked loops of two channels (2k and 2k+1) and is hardened once and placed ``LANES`` times. One datapath serves both channels. The channels alternate every enabled cycle, and every state register is duplicated by channel, so that each channel's recurrences close in two enabled cycles. The lane has no memory macros.

1 Timing base
-------------

Every input is registered at the lane boundary in every clock cycle. This input register is the sample register of the loop. All other lane state advances only on a clock edge at which the registered ``sample_en`` is high, called an enabled cycle below, and holds otherwise. A gap in ``sample_en`` therefore freezes the whole lane in the cycle after it reaches the port, the same cycle for every lane.

Enabled cycles are counted at the lane's ports. Enabled cycle m is the m-th cycle with ``sample_en`` high at the input ports, and it is also step m of the bit-exact model. The results of enabled cycle m stand at the output ports two clock cycles after the inputs of cycle m were at the input ports, in the cycle in which ``mon_valid`` is high. ``mon_valid`` and ``cic_valid`` are one-cycle pulses. Every other output is held between enabled cycles.

``sample_chan`` must alternate between 0 and 1 on consecutive enabled cycles, and ``frame_start`` comes with channel 0. The front end of the top guarantees both.

2 Datapath
----------

2.1 Pipeline
~~~~~~~~~~~~

The loop pipeline is listed below by register stage. Stage 0 is the input register. A sample that stands in stage 0 in enabled cycle n reaches stage k in enabled cycle n + k. The sine/cosine pipeline is 9 stages long and runs ahead of the sample, so that the sine and cosine for sample n leave it in the same enabled cycle as sample n leaves stage 0.

.. list-table:: Loop pipeline
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Registers
     - Operation
   * - 0
     - input register
     - all ports, loaded every clock cycle
   * - 1
     - mixer partial products
     - sample times the high and low 9-bit halves of cosine and negated sine
   * - 2
     - I, Q (32 bits)
     - sums of the partial products
   * - 3
     - low-pass steps (33 bits)
     - (I - yI[c]) >>> lp_shift and (Q - yQ[c]) >>> lp_shift
   * - 4
     - yI[c], yQ[c] (32 bits)
     - low-pass accumulators
   * - 5
     - error e (16 bits), CORDIC input
     - e = sat16(yQ[c] >>> err_shift)
   * - 6
     - loop partial products
     - Kp and Ki split into 12-bit halves, each times e
   * - 7
     - Kp*e, Ki*e (48 bits)
     - sums of the partial products
   * - 8
     - integrator[c], frequency[c] (48 bits)
     - integrator += Ki*e, frequency = old integrator + Ki*e + Kp*e

The pipelines beside the loop are listed below in the same count. The residual CORDIC follows sample n, and the stream pipeline follows the enabled cycle m in which it reads a channel's residual and frequency word.

.. list-table:: Pipelines beside the loop
   :header-rows: 1
   :widths: 45 55

   * - Register
     - Holds its word in enabled cycle
   * - phase accumulator read for sample n
     - n - 9
   * - sine/cosine CORDIC stages, two steps each
     - n - 8 to n - 1
   * - cosine and negated sine
     - n
   * - residual CORDIC entry
     - n + 5
   * - residual CORDIC stages, two steps each
     - n + 6 to n + 14
   * - residual and lock bit of the channel
     - n + 15 on
   * - residual, frequency word and pilot values read
     - m + 1
   * - pilot partial products, then products
     - m + 2, m + 3
   * - corrected phase and frequency streams
     - m + 4
   * - CIC integrators 1, 2 and 3
     - m + 5, m + 6, m + 7

2.2 Loop latency and loop delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop latency, from the sample register to the updated frequency register of the same channel, is 8 enabled cycles (limit 12). Sample n stands in the sample register in enabled cycle n, and the frequency register holds the result from enabled cycle n + 8 on.

The whole loop delay is 18 enabled cycles, which is 9 samples of the channel. The NCO adds the new frequency word into the phase accumulator in enabled cycle n + 8, the sine/cosine pipeline reads that phase in enabled cycle n + 9, and the mixer first uses the corrected phase for sample n + 18. Loop gains must be designed for this delay.

2.3 NCO and sine/cosine
~~~~~~~~~~~~~~~~~~~~~~~

In each enabled cycle of channel c the 48-bit phase accumulator takes phase[c] += frequency[c], modulo 2^48. In the same enabled cycle the accumulator of the other channel enters the sine/cosine pipeline, which is a rotation CORDIC. Its result reaches the mixer 9 enabled cycles later, with the next sample of that channel.

The upper 22 phase bits p = phase[47:26] are split into a quadrant q = (p[21:20] + p[19]) mod 4 and a signed angle z = p[19:0] in units of 2^-22 cycle, so that z lies within one eighth of a cycle. The CORDIC starts from x = 318356, y = 0 and runs 16 micro-rotations (i = 0 to 15), two in each of 8 stages, on 21-bit signed x, y and z. For z >= 0 a step is x -= y >>> i, y += x >>> i, z -= A(i), and for z < 0 the signs are reversed. A(i) = round(atan(2^-i) / (2 pi) x 2^22). The output stage rounds rx = (x + 2) >>> 2 and ry = (y + 2) >>> 2 and selects cosine and negated sine by quadrant as listed below.

.. list-table:: Quadrant selection
   :header-rows: 1

   * - q
     - cosine
     - negated sine
   * - 0
     - rx
     - -ry
   * - 1
     - -ry
     - -rx
   * - 2
     - -rx
     - ry
   * - 3
     - ry
     - rx

The amplitude is 131064 within 7 LSB, and no output exceeds 131065 in magnitude over all 2^22 phases, so the 18-bit outputs never wrap.

2.4 Mixer, low-pass and phase detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mixer forms I = x cos and Q = x (-sin) exactly, in 32 bits, from the 14-bit sample x. The low-pass accumulators follow y += (u - y) >>> lp_shift on I and Q, with the 33-bit difference shifted arithmetically and the sum kept in 32 bits. The error is e = sat16(yQ >>> err_shift), where sat16 clamps to [-2^15, 2^15 - 1]. The phase detector is linear as long as the error stays inside that range, so err_shift is chosen from the signal amplitude (yQ is about A x 65532 sin(phase error) for an input of amplitude A). Q is positive when the input leads the NCO, so a positive error raises the frequency.

2.5 Loop filter and frequency register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gains are unsigned 24-bit values and the products Kp e and Ki e are exact 40-bit signed values, sign-extended to 48 bits. Every update does integrator[c] += Ki e and frequency[c] = integrator[c] + Ki e + Kp e (the old integrator), both modulo 2^48. The gains, shifts and the lock level are taken from the input register in the enabled cycle in which each stage uses them.

A frequency load (``freq_load`` high in a frame-start cycle) writes ``freq_load_value`` into both the integrator and the frequency word of channel ``freq_load_chan`` in that enabled cycle, and takes priority over a loop update of the same channel. A load works whether the lane runs or not.

2.6 Residual phase, amplitude and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vectoring CORDIC beside the loop reads yI[c] and yQ[c] in stage 5 and adds no latency to the loop. Its inputs are yI >>> 8 and yQ >>> 8, held in 25-bit signed x and y, which is enough because the low-pass outputs stay within 2^30 in magnitude. A vector with x < 0 is first negated and given z = 2^25, which is half a cycle in units of 2^-26 cycle. Then 18 micro-rotations (i = 0 to 17), two per stage in 9 stages, drive y to zero: for y >= 0 a step is x += y >>> i, y -= x >>> i, z += B(i), and for y < 0 the signs are reversed, with B(i) = round(atan(2^-i) / (2 pi) x 2^26). The x update is left out from i = 10 on, because it is then below the resolution of the amplitude. x and y are kept modulo 2^25 and z modulo 2^26.

The residual phase of channel c is r = ((z + 2) >>> 2) modulo 2^24, a signed fraction of a cycle in units of 2^-24. The amplitude is the final x as an unsigned 25-bit value, which is 1.6468 sqrt(yI^2 + yQ^2) / 256. The residual register of channel c holds the result of sample n from enabled cycle n + 15 on, together with lock[c] = (amplitude >= lock_level).

While sqrt(yI^2 + yQ^2) is at least 2^26, r is within 9e-6 cycle of atan2(yQ, yI) / (2 pi). The bound is the sum of the worst case of each rounding, listed below, at the shortest CORDIC input vector, 2^18 - 1.5 LSB long. A rounding of y or x in a micro-rotation is less than 1 LSB and moves the angle by at most that much over the vector's length at that step.

.. list-table:: Residual error budget
   :header-rows: 1
   :widths: 70 30

   * - Source
     - Worst case (cycle)
   * - input truncation (>>> 8)
     - 0.86e-6
   * - rounding of y, i = 1 to 17
     - 6.29e-6
   * - rounding of x, i = 1 to 9
     - 0.37e-6
   * - angle left after i = 17
     - 1.21e-6
   * - angle table B(i) and output rounding
     - 0.10e-6
   * - total
     - 8.83e-6

The roundings seldom add up. ``scripts/cordic_error.py`` runs the vectoring CORDIC bit-exactly, checks it against the model and fails when an error exceeds 9e-6 cycle. Its default run (4,000,000 random vectors of magnitude 2^26 to 2^30, log-uniform, seed 1) finds at most 4.3e-6 cycle, at yI = 25656282 and yQ = 64147468, and a run of 16,000,000 vectors of magnitude 2^26 to 2^26.1 (seed 3) finds at most 4.9e-6 cycle.

2.7 Pilot correction and streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream pipeline reads, in enabled cycle m, the residual r and frequency word F of the channel c of that cycle. These are the values that the monitor ports show for cycle m (``mon_residual`` and ``mon_freq``). In the same enabled cycle it takes ``pilot_phase_corr`` and ``pilot_freq_corr`` from the input register, which are the values at the lane's ports in enabled cycle m. With F_hi = F[47:24] (unsigned), the stream inputs are

- phase stream = r - ((c_phase F_hi) >>> 24), modulo 2^24, sign-extended to 48 bits,
- frequency stream = F - ((c_freq F_hi) >>> 16), modulo 2^48, read as a signed 48-bit word.

The products are exact 48-bit signed values. They take two stages and the subtractions a third, so the stream inputs reach the CIC in enabled cycle m + 4. The delay of the top's pilot path, from the pilot channel's monitor outputs to the lane's ``pilot_*`` ports, sets how many enabled cycles older the pilot sample is than the channel sample that it corrects. The top's section gives it as 16 enabled cycles. A stream value of enabled cycle m then holds the channel's residual of sample m - 16 and a correction from the pilot's residual of sample m - 32, or m - 33 when the pilot channel has the other parity, so the pilot sample is 16 or 17 enabled cycles older than the channel sample.

2.8 CIC decimator
~~~~~~~~~~~~~~~~~

Each channel has a three-stage CIC for each of its two streams, with decimation 150 and differential delay 1. The integrators run at the sample rate of the channel, one stage per enabled cycle, in 70-bit modular arithmetic. The integrator of the third stage is copied into a snapshot in the enabled cycle in which the frame-start sample reaches it, so that the snapshot holds exactly the samples up to the end of the previous frame for both channels. One 70-bit subtractor then runs the comb stages of the four streams in the order phase 0, frequency 0, phase 1, frequency 1, one subtraction per enabled cycle (12 in all). In the next enabled cycle the top 48 bits of the four comb results (bits 69 to 22) are written to ``cic_phase0``, ``cic_freq0``, ``cic_phase1`` and ``cic_freq1`` together, and ``cic_valid`` pulses. The outputs then hold for 300 enabled cycles.

The CIC gain is 150^3, about 2^21.69, so an output is about 0.805 times the frame mean of its stream and never overflows. The phase stream is at most 2^23 in magnitude, so its comb results fit 46 bits. Its integrators are therefore built 46 bits wide and its outputs are sign-extended from bit 45, which gives exactly the outputs of 70-bit arithmetic.

3 Output timing
---------------

The output ports relate to the enabled cycles at the input ports as listed below. Cycle m is the enabled cycle whose results stand at the ports with ``mon_valid``.

.. list-table:: Output port timing
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Value shown with ``mon_valid`` for enabled cycle m
   * - mon_valid
     - high for one clock cycle, two clock cycles after cycle m was at the input ports, for every enabled cycle, also in a stopped lane
   * - mon_chan, mon_frame_start, mon_sample
     - ``sample_chan``, ``frame_start`` and ``adc_sample`` of cycle m
   * - mon_residual
     - residual phase of channel ``mon_chan`` from sample m - 16, uncorrected
   * - mon_freq
     - frequency word of channel ``mon_chan`` after the loop update from sample m - 8 and every earlier load
   * - lock[c]
     - lock bit from the newest sample n of channel c with n <= m - 14
   * - cic_valid, cic_*
     - pulse and new outputs in cycle m0 + 19, where m0 is the frame start that ends the frame, counting the samples of cycles m0 - 300 to m0 - 1
   * - empty
     - high when the lane was stopped before cycle m and neither ``run`` nor ``freq_load`` was high in cycle m

The bit-exact model returns these values for each enabled cycle, so that a testbench compares every port in every enabled cycle.

4 Start, stop and freeze
------------------------

The lane samples ``run`` only in frame-start cycles. When ``run`` is high in a frame-start cycle m0 of a stopped lane, that cycle is a start. It clears the NCO phases, the mixer, the low-pass accumulators, the error and loop pipeline, the residuals, the lock bits and the CIC integrators. The comb delays read as zero until the first comb sequence after the start has rewritten them, which has the effect of a clear. The frequency words and the integrators of the loop keep their values. The sample of the start cycle is not processed, so the first frame after a start holds 149 samples of channel 0 and 150 of channel 1.

Stages 1 to 7 of the loop pipeline carry a live flag beside their channel, which a start clears, so a cleared word is the data of no channel. The first live word of each channel is therefore its first sample processed after the start. No frequency word or integrator changes before the update from its channel's first sample processed after the start.

The long pipelines are not cleared. Their stages carry a live flag instead, which a start clears. Until the first live word reaches its end, the sine/cosine pipeline gives zeros to the mixer and the pilot stages give zeros to the CIC. The CORDIC writes no residual or lock bit of a channel until the vector of that channel's first sample processed after the start comes out (sample m0 + 1 for channel 1, m0 + 2 for channel 0), so both residuals stay 0 until then. Otherwise the effect is that of a cleared pipeline. The CIC outputs keep their old values until the first ``cic_valid`` after the start.

When ``run`` is low in a frame-start cycle of a running lane, the lane stops in that cycle, and that sample is not processed. A stopped lane freezes every register except the monitor outputs and the frequency load path. Its CIC outputs are stale, and the top ignores them.

5 Clock gating and reset
------------------------

``empty`` tells the top that the lane may lose its clock. When the clock restarts, the input register still holds the inputs of the last cycle before it stopped and uses them once more at the first edge. With ``run`` and ``freq_load`` low in that cycle, this only repeats one monitor output with ``mon_valid``. The top therefore ignores a ``mon_valid`` pulse that follows the first clock edge after it opens the lane's gate.

``core_rst_n`` clears every register of the lane asynchronously, the frequency words and integrators included. The scan ports are declared in the RTL, and ``scan_out`` is tied to 0 until scan insertion.

6 Size
------

The lane was synthesized for the slow corner at 150 MHz with the project's synthesis script, with clock gating and every register kept. The result is listed below. It is an estimate before scan insertion and layout.

.. list-table:: Lane size after synthesis
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - cells
     - 33,225
   * - registers
     - 5,008
   * - cell area
     - 0.537 mm2

The registers are dominated by the CIC (2,088, most of them the 70-bit integrators, comb delays and snapshot), the residual CORDIC and the sine/cosine CORDIC. The six 24-bit and 14-bit multipliers of the mixer, the loop filter and the pilot correction take about a third of the logic.

7 Verification
--------------

The lane testbench drives the lane from vectors that the bit-exact model writes and compares every output port in every enabled cycle. Its scenario holds beat notes of 10 MHz on channel 0 and 20 MHz with a ramp of 2 MHz per millisecond on channel 1, frequency loads of a stopped and of a running lane, a stop and a restart, two further restarts after one stopped frame under a nonzero Kp, one of them at lock level 0, a core reset in mid-stream followed by new loads, gain and lock-level changes, pilot corrections that include both full-scale words, and enable gaps of 1, 2, 3 and 6 cycles, during which the other inputs carry random values. At every start the testbench also checks, apart from the model, that neither frequency word changes before enabled cycle m0 + 10 (channel 0) or m0 + 9 (channel 1), that no residual shows before m0 + 18 or m0 + 17 and no lock bit before m0 + 16 or m0 + 15, and that at lock level 0 lock bit 1 rises before bit 0. The scenario must end with channel 0 locked and its decimated frequency within 100 Hz of the tone. A second testbench runs two lanes side by side, applies a quarter-cycle phase step to one of them and counts the cycles from the stepped sample in the sample register to the first difference of the frequency registers. Both run with ``tools/sim_lane_unit.sh``.

The results are listed below.

.. list-table:: Lane verification results
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Result
   * - RTL against the model, 60 frames (18,000 enabled cycles, 47 CIC outputs, 5 starts)
     - no mismatch
   * - RTL against the model, 80 frames, seeds 2 and 3 (67 CIC outputs each)
     - no mismatch
   * - synthesized netlist of the RTL at 49958df against the model, 60 frames, four-state
     - no mismatch
   * - loop latency, sample register to frequency register
     - 8 cycles

The loop latency check fails when its limit is set below the measured figure, and the port comparison fails on one altered expected word.
