=======================
ZALAU-DCE specification
=======================

ZALAU-DCE is one slice of the Doppler-compensated chirp estimator of a coherent FMCW flash-lidar receiver. For each
pixel it windows and stores 256 I/Q samples, transforms the up chirp and the down chirp, finds the three strongest
peaks of each, refines their frequencies, pairs them into at most two targets and sends one 128-bit result. The block
``zalau_dce`` is hardened flat on ASAP7 as one level with nine SRAM macros. Ports, registers and the result word are
defined in the ZALAU-DCE interface specification.

Throughput
==========

The compute clock runs at 1.125 GHz, four times the sample rate of 281.25 MS/s, and a pixel of 256 samples therefore
lasts 1,024 cycles. This pixel period is the throughput of the slice at every engine count. With four slices for the 512
x 384 pixel array, one slice serves 128 x 384 = 49,152 pixels a frame, or 983,040 pixels a second at 20 frames per
second. That is one pixel every 1,144 cycles, and the pixel period leaves 120 cycles (10%) in hand.

The testbench measures throughput as ``cycles_per_pixel``, the longest interval between two results while samples
arrive at full rate and ``res_ready`` is held high. It must not exceed 1,024.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - SDC period
     - Logic
   * - ``clk``
     - 1.125 GHz
     - 888.889 ps
     - all units except the register interface
   * - ``hclk``
     - 400 MHz
     - 2,500 ps
     - AHB-Lite slave, registers, fabric side of both crossings

The two clocks are asynchronous. In mode ``func`` they run as above with ``scan_en`` at 0. In mode ``shift``
``scan_en`` is 1 and both clocks run at 100 MHz from the tester. Setup uncertainty is 27 ps on ``clk`` and 75 ps on
``hclk``, and hold uncertainty is 8 ps on both, in both modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV on cells and nets and 10% on the SRAMs, whose views are typical only. Figures that rest on
those views are estimates.

Units and pipeline
==================

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - framer
     - ``zalau_framer``
     - captures samples and markers, applies the Hann window, writes the writing bank
   * - sequencer
     - ``zalau_sequencer``
     - rotations, discards, rows, columns, first pixels of frames, configuration tags, clock gate enables
   * - sample banks
     - ``zalau_sample_banks``
     - three 256 x 32 banks and the multiplexer that connects each to its current role
   * - FFT
     - ``zalau_fft``
     - 256-point transform of each chirp, magnitude squared
   * - peak search
     - ``zalau_peak_search``
     - up and down spectrum banks, top three local maxima of each chirp
   * - refinement
     - ``zalau_refine``
     - ``ENGINES`` engines, Newton steps on the candidate frequencies
   * - pairing
     - ``zalau_pairing``
     - row history, costs, target selection, result assembly
   * - result buffer
     - ``zalau_result_buffer``
     - four-entry buffer on the valid/ready result port
   * - counters
     - ``zalau_counters``
     - four event counters and the compute side of the status crossing
   * - configuration receiver
     - ``zalau_config_receive``
     - compute side of the configuration crossing
   * - registers
     - ``zalau_registers``
     - AHB-Lite slave, registers, fabric side of both crossings

``ENGINES`` is a parameter of ``zalau_dce`` with the values 1, 2 or 3. Trial synthesis set its default to 1, the
count nearest the planned 49,000 cells, with 71,492 cells against 90,776 for two engines and 109,535 for three. Every
candidate therefore gets one Newton iteration.

Three sample banks rotate through the roles writing, transforming and refining. A rotation moves each bank one role on
(writing to transforming, transforming to refining, refining to writing) and starts each stage on its next pixel. In
the pixel period after rotation k the stages work on four pixels.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pixel
     - Reads
     - Writes
   * - framer
     - k
     - sample port
     - writing bank
   * - FFT and peak search
     - k-1
     - transforming bank
     - spectrum banks, candidate lists
   * - refinement
     - k-2
     - refining bank, candidate lists
     - refined lists
   * - pairing and result
     - k-3
     - refined lists, row history
     - row history, result buffer

Each bank has one user at a time, and no bank is read and written for two roles in one cycle. A read issued before a
rotation completes from the bank it addressed. Each list passed between stages is handed over as a copy that the
receiving stage holds until it has finished with that pixel. The refinement takes its up list at the rotation and its
down list when the down search ends. The pairing takes both refined lists at the rotation.

Sequencer
---------

Markers travel down the framer pipeline with their samples, and the sequencer judges the rules below at the write
stage, the framer stage that writes the bank. Frame starts, rows, columns and configuration tags are judged earlier,
in the pin registers. Both stages lie a fixed number of cycles behind the port (Cycle timing), so each rule holds
equally at the sample port.

A rotation takes place in the first cycle in which the writing bank holds a complete pixel and at least 1,024 cycles
have passed since the previous rotation. The first rotation after a compute reset waits for no interval. A flush
rotation takes place when the writing bank is empty, no pixel start reaches the write stage in that cycle, at least
1,024 cycles have passed since the previous rotation and the transform or the refinement holds a pixel. A bank emptied
by a discard is empty from the next cycle. A flush rotation moves an empty bank into the transforming role, so the
last three pixels before a pause leave within four pixel periods.

A pixel is discarded unless its 256th sample is written within 1,099 cycles of its first. A pixel start that reaches
the write stage in the cycle of the deadline counts as a 1,100-cycle discard, not a marker error, and its own pixel
starts. A pixel start that reaches the write stage while the writing bank holds a complete pixel is discarded with all
its samples, and this includes the cycle in which that complete pixel rotates. Both kinds of discard count in
``PIXELS_DISCARDED``. At the specified rate of one sample every fourth cycle neither happens. The port takes a sample
in any cycle, and a faster stream loses whole pixels by these rules.

Pixels, markers and frames
--------------------------

A pixel is 256 samples, 128 of the up chirp followed by 128 of the down chirp. Its first sample carries the pixel
start and the chirp start, and sample 128 carries the chirp start of the down chirp. A frame start comes only with a
pixel start. Samples outside a pixel, after a discard and before the next pixel start, are ignored without being
counted.

.. list-table::
   :header-rows: 1

   * - Marker error
     - Outcome
   * - chirp start missing at sample 128
     - pixel discarded
   * - chirp start at a sample other than 0 or 128
     - pixel discarded
   * - pixel start before the pixel's 256th sample
     - old pixel discarded, the new pixel starts
   * - frame start without pixel start during a pixel
     - sample ignored, pixel discarded

A pixel start of a frame that is not processed still ends an incomplete pixel as a marker error.

Each marker error counts once in ``MARKER_ERRORS`` and not in ``PIXELS_DISCARDED``. A sample that breaks more than one
rule counts once. A missing chirp start at sample 0 is not checked, since the pixel start marks that sample. A frame
start without pixel start outside a pixel is ignored like any sample outside a pixel.

An accepted frame start sets the row and the column of its pixel to 0. Each later pixel start advances the column,
and the row advances after column 127. The row is 9 bits and wraps after 511. Rows and columns count every pixel
start after an accepted frame start, including pixels that are discarded and pixels of a frame that is not processed.

Enable (``CONTROL`` bit 0) acts only at a frame start. A frame is processed when enable was 1 in the configuration of
its first pixel. The pixels of a frame that is not processed advance the row and column and produce no result and no
count. Their samples are not written to a bank and hold back no rotation. After a compute reset, frame starts are
ignored until the compute side has received the first configuration transfer after the reset and the pairing unit has
cleared the row history, and pixels before the first accepted frame start are ignored altogether. The interface
specification gives the bounds in cycles.

Configuration tag
-----------------

Each pixel takes a configuration tag when its first sample is in the pin registers. The tag holds the latest
configuration that the compute domain has received (window enable, up threshold, down threshold and cost limit) together
with the pixel's row and column, and for the first pixel of a frame the enable bit that decides the frame.
Each stage latches the tag of its pixel when it starts on it and keeps it until it has finished, also past a rotation
where the down search runs over. A pixel is therefore processed under one configuration throughout.

Formats and arithmetic
======================

Integers are two's complement. ``>>`` is an arithmetic shift, which rounds toward minus infinity. Each multiply is
followed by rounding half up, written ``rhu(v, k) = (v + 2^(k-1)) >> k``. A rotation that sums two products rounds
once after the sum. Results are bit-exact against the Python model in ``model/zalau_model.py``.

Tables
------

The quarter cosine table holds ``Q[i] = floor(cos(2*pi*i/1024) * 16384 + 0.5)`` for i from 0 to 256. ``Q[0]`` is
16,384 and ``Q[256]`` is 0. For a 10-bit angle p (2*pi*p/1024) with r = p[7:0] and quadrant p[9:8], cosine and sine
are 16-bit signed values.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - cos
     - sin
   * - 0
     - ``Q[r]``
     - ``Q[256-r]``
   * - 1
     - ``-Q[256-r]``
     - ``Q[r]``
   * - 2
     - ``-Q[r]``
     - ``-Q[256-r]``
   * - 3
     - ``Q[256-r]``
     - ``-Q[r]``

A rotation by a table angle multiplies x by exp(-j*2*pi*p/1024).

.. code-block:: text

   rot(x, p).re = rhu(x.re * cos + x.im * sin, 14)
   rot(x, p).im = rhu(x.im * cos - x.re * sin, 14)

The Hann table holds ``H[n] = floor(0.5 * (1 - cos(2*pi*n/127)) * 16384 + 0.5)`` for n from 0 to 63, 14 bits
unsigned with a largest value of 16,381. The coefficient of chirp sample n (0 to 127) is ``H[n]`` below 64 and
``H[127-n]`` from 64 on. Both tables are generated into ``zalau_cosine_table`` and ``zalau_hann_table``.

Framer
------

``smp_i`` and ``smp_q`` are 12-bit signed. With the window on, each becomes ``rhu(x * c[n], 13)``, where n is the
sample's index within its chirp. With the window off, each becomes ``2 * x``. The result y is 16-bit signed and lies
between -4,096 and 4,094, which leaves three guard bits above the 13 bits in use. The bank word is
``{y_q[15:0], y_i[15:0]}`` at the address of the sample within its pixel, 0 to 127 for the up chirp and 128 to 255
for the down chirp.

FFT
---

Each chirp is transformed as its 128 bank words followed by 128 zeros. The transform is a radix-2\ :sup:`2`
decimation-in-frequency transform in four radix-4 stages, defined on a list x of length N for N = 256, 64, 16 and 4.

.. code-block:: text

   L = N/4
   for n3 in 0 .. L-1:
     a = x[n3]   c = x[n3+L]   b = x[n3+2L]   d = x[n3+3L]
     t0 = a + b   t1 = a - b   u0 = c + d   u1 = c - d        first butterfly, exact
     u1j = (u1.im, -u1.re)                                   -j * u1
     z(0,0) = t0 + u0    z(0,1) = t0 - u0                    second butterfly, exact
     z(1,0) = t1 + u1j   z(1,1) = t1 - u1j
     for (k1, k2) in (0,0), (0,1), (1,0), (1,1):
       s = (rhu(z(k1,k2).re, 1), rhu(z(k1,k2).im, 1))        one half per stage
       if N > 4: s = rot(s, (1024/N) * n3 * (k1 + 2*k2))     twiddle W256, W64, W16
       y[2*k1 + k2][n3] = s

Each sub-sequence y[m], of length N/4, goes through the next stage, and bin k of the transformed y[2*k1 + k2] is bin
k1 + 2*k2 + 4*k of the stage's result. After the N = 4 stage each component saturates to 16 bits signed. The hardware
is a single-path delay feedback pipeline, one point a cycle, whose output comes in bit-reversed order. The power of bin
k is ``re^2 + im^2``, 32 bits unsigned.

A framer output between -4,096 and 4,094 bounds all values in the pipeline. The table gives the largest magnitude of
a component after each step and the signed width that holds it, and each register is at least that wide. No value
wraps, and saturation occurs only after stage 4.

.. list-table::
   :header-rows: 1

   * - Stage
     - First butterfly
     - Second butterfly
     - After scaling
     - After twiddle
   * - 1 (input 13 bits)
     - 8,192, 14 bits
     - 16,384, 15 bits
     - 8,192, 14 bits
     - W256 11,585, 15 bits
   * - 2
     - 23,170, 16 bits
     - 46,340, 17 bits
     - 23,170, 16 bits
     - W64 32,767, 16 bits
   * - 3
     - 65,534, 17 bits
     - 131,068, 18 bits
     - 65,534, 17 bits
     - W16 92,677, 18 bits
   * - 4
     - 185,354, 19 bits
     - 370,708, 20 bits
     - 185,354, 19 bits
     - saturated to 16 bits

Each stage has a feedback delay on each butterfly. The delay of the first butterfly holds stage inputs and first
butterfly differences, and the delay of the second holds first butterfly outputs and second butterfly differences. Each
loop, from a butterfly input through its delay back to the same input, is exactly as long as its delay.

.. list-table::
   :header-rows: 1

   * - Stage
     - Butterfly
     - Loop length (cycles)
     - Word width (each component)
     - Storage
   * - 1
     - first
     - 128
     - 14
     - ``fakeregfile_128x64``, 28 of 64 bits
   * - 1
     - second
     - 64
     - 15
     - ``fakeregfile_64x64``, 30 of 64 bits
   * - 2
     - first
     - 32
     - 16
     - ``fakeregfile_32x46``, 32 of 46 bits
   * - 2
     - second
     - 16
     - 17
     - flops
   * - 3
     - first
     - 8
     - 17
     - flops
   * - 3
     - second
     - 4
     - 18
     - flops
   * - 4
     - first
     - 2
     - 19
     - flops
   * - 4
     - second
     - 1
     - 20
     - flops

Each delay word holds the two components side by side, each as wide as the table gives, so a macro uses exactly
what its butterfly needs. The three long delays are macros with a synchronous read and a registered output, and their
wrappers register all inputs. Each of these delays also has a flop beside its butterfly on the write side and on the
read side, which keeps the trip to the macro out of the butterfly logic. A word that the butterfly presents in cycle t
reaches the wrapper in t + 1 and lands at the end of t + 2. Read data leaves the wrapper three cycles after its address
and reaches the butterfly one cycle later. The read address therefore leads the write address by five at the wrapper
and at the macro pins, and a macro never reads and writes one address in a cycle. The unused macro bits are written 0
and never read.

One period of the transform is 768 points, one a cycle: the up chirp with its zeros, the down chirp with its zeros and
256 zeros that flush the down chirp out. The 256 up bins leave first and the 256 down bins follow. Each of stages 1
to 3 is clock gated once point 511 has left it, and stage 4 with the control and the power stays on until the last
down bin has left (Cycle timing).

Peak search
-----------

The FFT writes the power of each bin at its natural address in the up or down spectrum bank. Once all 256 bins of a
chirp are written, the up chirp first, the bank is read one bin a cycle in the order 255, 0, 1 to 255 and 0 again, so
that every bin meets both neighbours. Bin k is a local maximum when all three of these hold, with neighbours taken
modulo 256:

* ``P[k] > P[k-1]``
* ``P[k] >= P[k+1]``
* ``P[k] > threshold``

The comparison is strict on the left, so a flat run gives exactly one peak at its first bin, and a spectrum that is
equal everywhere gives none. The threshold is the up or down threshold of the pixel's tag. A running list of at most
three peaks is kept in descending power. A new peak goes in front of the first entry with strictly lower power, and of
two equal peaks the lower bin therefore ranks first. An entry holds a valid bit, the bin (8 bits) and the power (32
bits). The finished list is copied to the chirp's output list when the search ends, and it stays unchanged until the
next search of the same chirp begins.

Refinement
----------

Frequencies are 8.8 unsigned in units of FFT bins, modulo 256 bins. A candidate starts at bin * 256. A pass reads the
128 samples y[n] of one chirp from the refining bank, one a cycle, and broadcasts each to all engines.

.. code-block:: text

   phase_n = (n * f) mod 65536
   p = ((phase_n + 32) >> 6) mod 1024
   v_n = rot(y[n], p)
   A0 += v_n      A1 += n * v_n      A2 += n*n * v_n

The three complex accumulators are 22, 28 and 34 bits signed, which hold the sums exactly. The Newton step is
computed in exact integers, 64 bits wide where needed.

.. code-block:: text

   Num = A0.re * A1.im - A0.im * A1.re
   D   = A0.re * A2.re + A0.im * A2.im - (A1.re^2 + A1.im^2)
   M   = |Num| * 10430                       10430 = round(65536 / (2*pi))
   q   = 128                                 if M >= 128 * D
   q   = floor((2*M + D) / (2*D))            otherwise, M/D rounded half up
   f   = (f + sign(Num) * q) mod 65536

The step is therefore clamped to half a bin. When D is 0 or negative the chirp shows no maximum at f. The candidate
then returns to its coarse frequency bin * 256, is flagged as not converged, and skips its remaining iterations. The
division may take several cycles, since a step has the 128 cycles of the next pass.

Each candidate gets ``ENGINES`` iterations. A pixel takes six passes at each engine count, alternating up, down, up,
down, up, down. For each chirp the work items run in the order (iteration 1 of candidates 1, 2, 3), (iteration 2 of
candidates 1, 2, 3) and so on up to iteration ``ENGINES``, and they are cut into the chirp's three passes at
``ENGINES`` items a pass. Engine e takes item e of its pass.

.. list-table::
   :header-rows: 1

   * - Engines
     - Passes (U up, D down, candidate and iteration)
   * - 1
     - U1, D1, U2, D2, U3, D3
   * - 2
     - U1 U2 i1, D1 D2 i1, U3 i1 U1 i2, D3 i1 D1 i2, U2 U3 i2, D2 D3 i2
   * - 3
     - U1-3 i1, D1-3 i1, U1-3 i2, D1-3 i2, U1-3 i3, D1-3 i3

A candidate's Newton step runs during the other chirp's pass. An item whose candidate is absent or already flagged
leaves its engine idle and gated. The six passes run back to back, 128 cycles each, also when a pass has no item, and
each engine's tone and accumulator pipeline drains while the next pass begins. A down pass waits for the down list if
it is not ready. A refined entry holds a valid bit, the frequency (16 bits), the not-converged flag and the coarse
power (32 bits).

Pairing
-------

Range and velocity are in units of 1/512 bin. For an up peak U and a down peak W and each hypothesis h, the pairing
takes these values.

.. code-block:: text

   R = (U.f + W.f + h * 65536) mod 131072         17 bits unsigned, range modulo 256 bins
   V = (W.f - U.f) + h * 65536                    18 bits signed
   cost = |V - Vref|                              19 bits unsigned

Vref is the velocity of target 0 of the pixel directly above, read from the row history at the pixel's column. When
that entry is not valid for the pixel, Vref is 0 and the reference valid flag of the result is 0. The cost limit is
the pixel's 19-bit ``COST_LIMIT``.

The 27 triples stream in the order up peak i = 0 to 2, down peak j = 0 to 2, h = 0, -1, +1. A triple takes part when
both peaks are present and neither is masked. It becomes the best when its cost is at most the limit and lower than the
best so far, and of equal costs the earliest wins. The winner of the first round is target 0, its up and down peaks are
masked, and a second round picks target 1. A round without a winner leaves its target invalid. The running compare and
select with its mask is a one-cycle recurrence.

A target records its hypothesis, V, R, a not-converged flag set when either peak kept its coarse frequency, and a
13-bit magnitude. The magnitude compresses m = min(U.power, W.power). With e the index of the leading one of m (0 to
31), the mantissa is the 8 bits just below the leading one, filled with zeros from the right when e is below 8. The
magnitude is ``{e[4:0], mantissa[7:0]}``, and m = 0 gives 0. The mantissa is truncated.

Row history
-----------

The row history is a 128 x 64 SRAM addressed by column. It is written for every pixel that reaches pairing.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:37
     - zero
   * - 36
     - valid, equal to target 0 valid
   * - 35:28
     - zero
   * - 27:19
     - row
   * - 18
     - zero
   * - 17:0
     - velocity V of target 0, 0 when it is not valid

An entry is used when it is valid, it was written in the pixel's own frame and its row is the pixel's row minus one. A
pixel in row 0 never uses one. The pairing unit keeps one flag per column, set when the column's entry is written. The
sequencer marks the first pixel of each frame to reach pairing, and that pixel clears all flags before its read, so no
entry written in an earlier frame is used, however many frames lie between. The pairing reads its pixel's entry before
it writes it. After a compute reset the pairing unit writes zeros to all 128 entries, one a cycle, starting in the
second cycle out of reset, and no frame start is accepted before the clear has ended (Cycle timing).

Result buffer
-------------

The result buffer holds four results including the output register. A result that arrives while four are held is
dropped and counted in ``RESULTS_DROPPED``, also when one leaves in that cycle, and the next result that enters carries
the dropped flag. The result bit map is given in the interface specification.

Cycle timing
============

The stages run on fixed counts of ``clk`` cycles. The table counts from the cycle in which a sample is at the port,
from the rotation that starts a stage on its pixel, or from the end of reset, the first cycle out of the compute
domain's internal reset, which is two cycles after the cycle in which ``rst_n`` rises. The rows up to the rotation, the
result's entry into the buffer and the two reset rows are cycle rules of the model, from which the testbench's cases
are generated. The transform, search and refinement rows are internal to the RTL and can change with its pipelining.

.. list-table::
   :header-rows: 1

   * - Event
     - Counted from
     - Cycle
   * - sample in the pin registers
     - sample at the port
     - 1
   * - sample at the write stage
     - sample at the port
     - 4
   * - rotation after a pixel's 256th sample, once the period has elapsed
     - 256th sample at the port
     - 5 at the earliest
   * - transform reads the up chirp from the bank
     - rotation
     - 1 to 128
   * - transform reads the down chirp
     - rotation
     - 257 to 384
   * - up bins leave the transform
     - rotation
     - 288 to 543
   * - down bins leave the transform
     - rotation
     - 544 to 799
   * - transform clock gated
     - rotation
     - 800 to the next rotation
   * - up list ready
     - rotation
     - 811
   * - down list ready
     - rotation
     - 1,076, or 52 after the next rotation at the full rate
   * - refinement copies the up list
     - rotation
     - 0
   * - refinement pass p (1 to 6) reads its 128 samples
     - rotation
     - 2 + 128 (p - 1) to 129 + 128 (p - 1)
   * - Newton step of a pass lands
     - last sample of the pass
     - 94
   * - last Newton step lands
     - rotation
     - 865
   * - pairing copies the refined lists and the tag
     - rotation
     - 0
   * - result enters the result buffer
     - rotation
     - 128
   * - row history clear
     - end of reset
     - 1 to 128
   * - first frame start that can be accepted, in the pin registers
     - end of reset
     - 129, once the configuration has arrived

At the full rate the rotations come exactly 1,024 cycles apart. The first down pass reads its first sample 130
cycles after its rotation, 78 cycles after the down list is ready, and the last Newton step lands 159 cycles before
the rotation at which the pairing copies the refined lists.

Register interface and crossings
================================

The AHB-Lite slave and the registers are in the ``hclk`` domain. Writes land in the registers at the end of their
data phase. The registers that the compute domain uses (enable, window enable, both thresholds and the cost limit)
cross to it on a held shadow with a four-phase request and acknowledge.

1. The fabric loads the shadow from the registers and raises its request when a send is pending and the request and
   the synchronised acknowledge are both low.
2. The compute side synchronises the request in two stages. While the synchronised request is high it copies the
   shadow, marks its configuration valid and raises the acknowledge.
3. The fabric drops the request when it sees the synchronised acknowledge, and the compute side drops the acknowledge
   when it sees the request low.

A send is pending after every word write to ``CONTROL``, ``THRESHOLD_UP``, ``THRESHOLD_DOWN`` or ``COST_LIMIT``, after
``hresetn`` ends, and while the fabric sees the compute domain in reset. A transfer under way when the fabric sees the
compute reset is abandoned, and the next one starts once the fabric sees the reset end. The shadow flops have no reset
and change only while the request and the synchronised acknowledge are both low, so the compute side never copies a
changing shadow. A reset clears only the request, the acknowledge and the receiving copy. A copy holds the registers as
they stood at one edge, so each pixel sees all its configuration values from the same instant.

The counters cross back the same way as a repeating snapshot. The compute side loads its snapshot shadow (no reset) when
its request and the synchronised acknowledge are both low, and the fabric copies it on the synchronised request into a
copy that ``hresetn`` clears and that is held at 0 while the fabric sees the compute domain in reset. The snapshot also
carries the compute side's configuration valid flag. One round trip takes about 28 ns. The counters are 16 bits,
saturate at 65,535 and are held at 0 while the compute domain is in reset.

A compute-domain flop is 1 while the compute domain is in reset and 0 after. The fabric reads it through a two-stage
synchroniser as ``STATUS`` bit 0, and its fall starts the resend. The interface specification gives the latencies
that software and the testbench can rely on.

Resets
======

Both resets are active low and act synchronously. No flop has an asynchronous reset. Each clock gate's enable
includes its domain's reset, so gated flops reset while their unit is idle. Because a reset acts only on clock
edges, both clocks must run while a reset is held.

``rst_n`` resets the compute domain. It is asynchronous at the pin and passes a two-stage synchroniser, and the internal
reset begins within three ``clk`` cycles. It returns the compute flops to their reset values, empties the pipelines,
clears the counters, returns the compute copy of the configuration to the register reset values with configuration valid
at 0, and drops ``res_valid``. It leaves the registers and the macro contents alone. The fabric side sees it through
``STATUS`` bit 0, holds its counter copy at 0 and abandons a configuration transfer under way. After it ends, the
pairing unit clears the row history, the fabric sends the configuration again, and frame starts are accepted once both
have finished.

``hresetn`` resets the fabric domain. It comes from the fabric's reset controller synchronous to ``hclk`` and is used
without a synchroniser, so a transfer in the first cycle after its release is taken by logic already out of reset. It
returns the registers to their reset values, clears the fabric's request and acknowledge and its counter copy, and
leaves the compute domain running on its last complete configuration. After it ends, the fabric sends the reset values
to the compute domain.

Minimum lengths
---------------

Each reset must be held long enough for its own domain and for the far side of each handshake to see it.

.. list-table::
   :header-rows: 1

   * - Step
     - ``rst_n``
     - ``hresetn``
   * - synchroniser
     - 3 ``clk``
     - none
   * - reset reaches all flops through at most one registered copy
     - 2 ``clk``
     - 2 ``hclk``
   * - far side sees the reset through its two-stage synchroniser
     - 3 ``hclk``
     - 3 ``clk``
   * - far side drops its request or acknowledge
     - 1 ``hclk``
     - 1 ``clk``
   * - near side sees that through its synchroniser
     - 3 ``clk``
     - 3 ``hclk``
   * - total
     - 8 ``clk`` + 4 ``hclk`` = 17 ns
     - 4 ``clk`` + 5 ``hclk`` = 16 ns

A compute reset shorter than about one ``hclk`` period can pass between two ``hclk`` edges unseen, and the fabric
would then never send the configuration that the framer waits for. Both resets must therefore be held low for at least
40 ns, which is 16 ``hclk`` cycles and 45 ``clk`` cycles and more than twice the longer chain above.

Memories
========

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
     - Words x bits used
     - Wrapper
   * - sample banks
     - ``fakeram7_256x32``
     - 3
     - 8.36 x 42.0
     - 256 x 32
     - ``zalau_sample_bank``
   * - spectrum banks
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 256 x 32
     - ``zalau_spectrum_bank``
   * - row history
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 128 x 64
     - ``zalau_history_ram``
   * - FFT delay 128
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 128 x 28
     - ``zalau_delay_ram``
   * - FFT delay 64
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 64 x 30
     - ``zalau_delay_ram``
   * - FFT delay 32
     - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - 32 x 32
     - ``zalau_delay_ram``

All macros are clocked by ``clk``, both clock pins on the delay macros included. Each wrapper registers all macro
inputs in flops placed at the macro and registers the read data once. A read therefore returns its data three cycles
after the unit presents the address. The typical-only views ask 50 ps of hold at every corner against about 30 ps of
FF clock-to-output, and about five hold buffers an input are budgeted in the pin-side channel. Clock gates
(``ICGx2_ASAP7_75t_L`` in ``zalau_clock_gate``) and synchronisers also stand behind wrappers.

Timing
======

The one-cycle recurrences are the engines' complex accumulators and phase accumulators, the pairing's running
best-cost compare and select with its mask, and the peak search's top-three list. They stay one cycle, and no register
is moved across them. Synthesis does not retime. Other registers that feed themselves within one cycle are the Newton
step's accumulator halves with its division flag, the candidate frequency update, the transform's last delay of one
and the pairing's weaker-power select. ``make check-recurrences`` times all ten at SS with the func constraints'
derates on the extracted wires and fails on a negative slack.

Everything else is pipelined for 888.889 ps at SS. The period less 27 ps of uncertainty, about 45 ps of OCV derate and
about 115 ps of clock-to-output, setup and skew leaves about 700 ps of logic between flops. SRAM outputs take about 240
ps with derate (an estimate) and are registered at the macro before any logic. The loops through the delay macros are
budgeted at about 615 ps of logic, since the hold buffers at their inputs cost about 60 ps at SS. The sample broadcast
is registered at the bank and again at each engine.

Port budgets count from the mean clock arrival at the port registers, so insertion delay cancels at the ports. Inputs
go into flops at the pins and outputs come from flops at the pins. The exceptions are ``res_ready``, ``hsel``,
``htrans``, ``hready``, ``haddr``, ``hwrite`` and ``hwdata``, which feed the next-state logic of the result and
register flops directly within their input budgets, so that both handshakes run without wait states. ``hreadyout``
and ``hresp`` are tied to 1 and 0 and have no flop, and ``scan_out`` is tied low until the chains are stitched.

Clocking
========

The compute tree is rooted at ``clk`` on the west edge and the fabric tree at ``hclk`` on the north edge. Each unit
has its own clock gate, placed in the unit.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - framer
     - a sample is in its pipeline
   * - FFT stage 1
     - from the start of the transform until point 511 has left the stage
   * - FFT stages 2 and 3, one each
     - from two cycles before the stage's first point until point 511 has left the stage
   * - FFT stage 4 and power
     - from two cycles before the stage's first point until the last down bin has left
   * - FFT control
     - from the start of the transform until the last down bin has left
   * - peak search
     - a spectrum bank is being written or searched
   * - each engine
     - it has an item in the pass, or its pipeline or Newton step is busy
   * - pairing
     - a pixel is being paired or the history cleared
   * - result buffer
     - a result is held or arriving

Each unit gate's enable is the unit's busy signal, its start or the domain's reset, and ``scan_en`` drives the test
enable of every gate. In idle every unit gate is closed: the framer's busy falls with the last sample, each FFT gate
closes once its stage has finished, the peak search's once the last down list is copied, the engine's with the last
Newton result, the pairing's when it returns to its idle state and the result buffer's one cycle after the last result
is taken. The refinement's scheduler, the sample bank multiplexer, the reset synchroniser, the configuration
receiver's handshake, the counters' control and the whole fabric domain are not gated.

The SRAM clock pins join the ungated register tree. The SDC limits clock-path transition to 60 ps, and the tree is built
to meet that limit at SS. A tree built for 60 ps at TT shows about 91 ps at SS. A project script reads the slew at each
clock-tree pin (buffers, gates and clock pins) in each corner and mode and fails on any pin above 60 ps.

Register group gates
--------------------

Inside a unit, a group of registers that loads far less often than the unit's gate opens has a gate of its own on its
load enable, and its registers load at every edge of that gated clock. A group gate sits below its unit gate, or beside
it on the free clock where its enable implies the unit's. Each group gate's enable includes the domain's reset. The
flops at the memories load on gates opened by the memory's access or their stage's window. Open fractions are the
share of ``clk`` edges while streaming, measured on the workload.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Gated on
     - Open
   * - framer
     - sample, sum and output stages (153, 49 and 45 bits)
     - the stage's valid
     - 0.250
   * - FFT stages 2, 3, 4
     - the stage's registers outside the delays
     - the stage's window, from two cycles before its first point
     - 0.560, 0.525, 0.517
   * - FFT stages 2 and 3
     - each row of the delays of 16, 8 and 4 (15, 7 and 3 rows)
     - the ring pointer's row
     - 0.037, 0.075, 0.175
   * - FFT stages 1 and 2
     - flops at the delay macros
     - the stage's window and two cycles
     - 0.697, 0.562
   * - peak search
     - thresholds, write, search and arrival registers, compare and candidate registers
     - start, the FFT's valid, the search start, the arrival and window valids
     - 0.001 to 0.505
   * - peak search
     - top-three list, up and down copies (123 and 246 bits)
     - a search start or a candidate, the list's end
     - 0.008, 0.002
   * - spectrum and sample banks
     - write data and read registers beside each macro
     - a write, a returned read
     - 0.25 to 0.38
   * - sequencer
     - front, write, transform and refinement tags and thresholds (304 bits)
     - the pixel start, the rotation
     - 0.001
   * - refinement
     - up and down list copies (240 bits), stepped frequencies (96 bits)
     - the list captures, a converged Newton result
     - 0.002, 0.006
   * - engine
     - tone, rotation and weight data (1,009 bits), pass frequency (16 bits)
     - the pipeline's valids, the pass's first step
     - 0.761, 0.006
   * - Newton step
     - the A0, A1 and A2 captures, the step's counter, multiplier, accumulator and divider
     - each capture's last item, the running step
     - 0.006, 0.479
   * - pairing
     - pixel registers (344 bits), winner record (177 bits)
     - the pixel's start, the winner's transfer
     - 0.001, 0.007
   * - row history
     - address and write data, read register
     - a request, the cycle after a read
     - 0.002, 0.001
   * - configuration receiver and counters
     - compute copy, event counters, snapshot
     - a transfer, an event, a snapshot request
     - 0 to 0.055

Clock tree
----------

Both trees are built from leaf clusters of up to 20 flops within 35 um, each driven by a ``BUFx8_ASAP7_75t_L``, with
``BUFx16f`` in the trunk and ``BUFx4f`` to ``BUFx24`` where a driver needs more, and without balancing load cells. The
tree is held to 40 ps of slew at SS on the placement estimate, with clock wires estimated on M5. The tree builder roots
the tree below each clock gate at the centre of its flops' box, so a closed gate stops all of it, and balances the
branches with chains of ``BUFx12`` delay buffers. A slow net whose four or more loads spread wider than 40 um gets a
repeater at the centre of each half of its loads. Where a register behind the sample or result ports then lies more
than 10 ps after the mean arrival, a delay buffer on its path is taken out, so that the port registers stay within
the port-register skew.

The compute tree runs from the ``clk`` pin through a port buffer, a repeater, the root ``BUFx12``, a ``BUFx16f`` and a
``BUFx8`` to the unit gates. The ungated registers' branch leaves the port buffer through a chain of delay buffers to
a root near the die centre. Below a unit gate the tree fans out over one or two buffers to the group gates and the
leaves, and below a group gate over one to three more. The latest register is reached through 15 stages with one
gate and five delay buffers, the earliest through 11 stages with two gates. The fabric tree has three levels of
buffers from the ``hclk`` pin to leaves of up to 20 flops.

The chip can plan on the limits below in both modes. Insertion delay is the latest arrival at any register of the clock,
counted from the clock pin. Global skew is the latest less the earliest arrival over every register of the clock.
Port-register skew is the largest distance of a register that takes an input or drives an output from the mean
arrival over all registers of its clock, from which the port budgets count. Arrivals are taken midway between early
and late with the OCV derates, as sign-off counts the port budgets, and the memories' clock pins are not counted. The
port-register limit is sign-off's bar for ASAP7, the smaller of 5% of the period and 30 ps. The clock-tree check of
``make signoff-own`` reads this table in every mode and corner and fails on a figure above it.

.. list-table:: Clock tree limits
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Global skew
     - Port-register skew
   * - ``clk``
     - SS
     - 475 ps
     - 105 ps
     - 30 ps
   * - ``clk``
     - TT
     - 365 ps
     - 85 ps
     - 30 ps
   * - ``clk``
     - FF
     - 300 ps
     - 70 ps
     - 30 ps
   * - ``hclk``
     - SS
     - 130 ps
     - 25 ps
     - 30 ps
   * - ``hclk``
     - TT
     - 95 ps
     - 20 ps
     - 30 ps
   * - ``hclk``
     - FF
     - 75 ps
     - 15 ps
     - 30 ps

Each limit is the figure that the clock-tree check measured on trial cts-b1 (commit 9daf136, the clock-tree stage on
the placement estimate) plus 10%, rounded up to 5 ps. That trial's tree is the tree described above, and its arrivals
below are late arrivals without derates, stage by stage, on the paths to the latest and the earliest ``clk`` register.

.. list-table:: Arrivals on trial cts-b1 (ps)
   :header-rows: 1

   * - Path
     - Stages
     - SS
     - TT
     - FF
   * - latest register (``peak_search.threshold_down[23]``), at the sequencer's write gate
     - port buffer, repeater, root, ``BUFx16f``, ``BUFx8``, five delay buffers
     - 297.9
     - 225.7
     - 184.3
   * - the same register
     - gate, three buffers and a repeater below it
     - 461.2
     - 350.5
     - 287.0
   * - earliest register (``framer.after_index[3]``), at the framer's unit gate
     - port buffer, repeater, root, ``BUFx16f``, ``BUFx8``, gate
     - 209.5
     - 159.2
     - 130.3
   * - the same register
     - two buffers, the sample stage's gate, two buffers
     - 364.1
     - 272.9
     - 221.1

.. list-table:: Trial cts-b1, clock-tree check in mode func (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Global skew
     - Port-register skew
   * - ``clk``
     - SS
     - 431.8
     - 93.5
     - 17.3
   * - ``clk``
     - TT
     - 328.6
     - 74.5
     - 13.8
   * - ``clk``
     - FF
     - 269.5
     - 63.4
     - 12.3
   * - ``hclk``
     - SS
     - 113.9
     - 18.2
     - 12.1
   * - ``hclk``
     - TT
     - 84.3
     - 13.7
     - 8.5
   * - ``hclk``
     - FF
     - 67.3
     - 11.3
     - 6.6

The check takes arrivals midway between early and late with the OCV derates, so its figures lie below the late
arrivals above. Release 1.1's tree, with one gate a unit and leaves of about ten flops, reached its latest register in
347.9 ps at SS with 57.4 ps of global skew. The group gates add a gate and one or two buffers to the deepest branches,
and the builder's delay buffers carry the other branches to them, so the insertion delay and the spread both grow.

Floorplan
=========

The outline is a 1.5:1 rectangle, wider than high, at 53% starting utilisation. Utilisation counts standard cells
with scan flops and macros, before repair, over the core less the keep-out. The core is inset 1.08 um (four rows) from
the outline on all sides. Data flows west to east along the long side.

The floorplan script sized the outline from the synthesised netlist after the scan flops had replaced the plain ones.
It adds the keep-out's 358 um\ :sup:`2` of core (18.92 um square) to the area that puts the cells and macros at 53%,
solves for a 1.5:1 outline with that core, and rounds the height up to whole rows. The first estimate of 168 x 112 um
assumed the planned cell count, far below the one-engine netlist (Units and pipeline).

RTL freeze
----------

The RTL is frozen as it stands at commit 4063595, with the changes listed below. On the frozen netlist the
sizing gives a die of 191.592 x 127.710 um (1.5002:1), 24,468.2 um\ :sup:`2`, with a core of 189.432 x 125.550 um
(23,783.2 um\ :sup:`2`, 23,425.2 um\ :sup:`2` outside the keep-out) and the cells and macros at 52.96% of it
(9,671.7 um\ :sup:`2` of standard cells with scan flops, 2,733.9 um\ :sup:`2` of macros). The outline is now fixed:
the floorplan script takes these two sizes from the block's settings and only reports the outline that the
utilisation would give, so that a drift of the netlist shows. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded with it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - The counter snapshot receiver copies only a request that it has seen low since ``hresetn`` ended, and
       acknowledges an older one without a copy (one flop, ``request_fresh``).
     - The bench run reset_crossing found counter reads after ``hresetn`` up to 12.6 ns over the 50 ns age bound
       with the minimum fabric reset, and 97.6 ns over with a 64-cycle one, because the fabric copied a snapshot
       taken before or during the reset (Reset behaviour, ``hresetn`` falls during a counter snapshot).
   * - Register groups that load far less often than their unit's gate opens are clocked through gates of their own
       on their load enables, and the hold multiplexers that those gates replace are removed. The groups and their
       open fractions are listed under Clocking (Register group gates).
     - Release 1.1 drew 46.27 mW over steady streaming, and the flops' clock pins and the clock tree took 18 mW of
       the 35.45 mW of logic. On that workload 3,656 of the 9,173 flops changed state at 5% or less of the clock
       edges that they received (Power).
   * - FFT stages 2, 3 and 4 with the power clock from two cycles before the stage's first point rather than from
       the start of the transform, and stage 4 with the power has a gate apart from the control.
     - The stages were clocked 200 to 280 cycles a transform before their first point. The stages' open fractions
       while streaming fell from 0.750, 0.768 and 0.779 to 0.560, 0.525 and 0.517. Anything a stage holds before
       its first point reaches only outputs ahead of that point, which no list reads.
   * - The flop delays of 16, 8 and 4 in FFT stages 2 and 3 are rings of gated rows behind a one-hot pointer, read
       into an output register. The delays of 2 and 1 stay shift registers.
     - Every flop of a shift delay was clocked at each point. A ring row is clocked once a lap (0.037, 0.075 and
       0.175 of the cycles while streaming), with the loop lengths unchanged. After a compute reset the pointers
       restart, which reorders only values held from before the reset.
   * - The flops at the delay macros, the spectrum banks and the sample banks, and the row history's address,
       write-data and read registers, load on a gate opened by their memory's access or their stage's window, where
       they were on the ungated tree.
     - They were clocked at every edge, also in idle, and load 0.1 to 70% of the cycles while streaming. The history's
       read register loads the cycle after a read, marked by the new flop ``macro_reading``.
   * - The sequencer's tag and threshold copies, the refinement's list copies and stepped frequencies, the Newton
       step's captures, the pairing's pixel registers and winner record, the configuration receiver's compute copy
       and the event counters and snapshot each load on a gate of their own.
     - Each loads once a pixel, a pass or a transfer (0 to 5.5% of the cycles while streaming) and was clocked at
       every edge of its unit's gate or of the free clock.
   * - Data gates of the engine pipeline, the Newton step and the pairing sit on the free clock beside their unit gate,
       and each enable implies its unit's.
     - Nested below the unit gates they put the engine's registers about 100 ps later than the latest register of
       release 1.1 on the clock-tree stage.
   * - ``STATUS`` bits 1 and 2 and the counter reads take a landing write and the synchronised compute reset in the
       cycle in which they land, rather than from the flops that load them an edge later.
     - A read of ``STATUS`` in the address phase after a write read bit 1 as 0, and the first read with bit 0 at 1
       read bit 1 as 0 and bit 2 as 1 (Registers and Meeting requests of the interface specification).
   * - The 8-bit frame tag is removed. The sequencer marks the first pixel of each frame to reach pairing, and the
       pairing unit uses an entry only when its column's flag shows that it was written in the pixel's frame (Row
       history).
     - The tag repeats after 256 accepted frame starts, so an entry written 256 frames earlier could be taken as the
       pixel above when that pixel never reached pairing.

Each macro has its signal pins on M4 along its west long side in R0. M4 runs horizontally, so only R0, MX, MY and R180
are usable, and all macros stand 16.8 to 42 um tall. A sample or spectrum bank is 42 um tall, a third of the 124.74 um
core height, so the north and south bands are 42 um deep where banks stand and the middle band is 40.7 um deep. The
middle band carries the east-west traffic. Each macro turns its pin side toward the unit that uses it, with a channel at
least 10 um wide along that side for its input flops, hold buffers and output register. Macros sit flush with the core
edge so that no short row loses its taps.

.. list-table::
   :header-rows: 1

   * - Zone
     - Place
     - Contents
   * - input
     - west edge, middle band
     - sample pins, framer, Hann table
   * - sample memory
     - south-west, banks on the south edge
     - three sample banks, their port multiplexer
   * - transform
     - north band, west to east after the registers
     - delay macros, butterflies at each macro's pin side, later stages east of the 32 delay
   * - spectrum
     - north band, east part
     - both spectrum banks, peak search below them
   * - refinement
     - south band, middle
     - the engines, east of the sample banks' pin sides
   * - pairing and output
     - east
     - row history, pairing, result buffer, result pins
   * - registers
     - north-west
     - AHB-Lite pins, register block, configuration shadow
   * - keep-out
     - south-east corner
     - 20 x 20 um, no cells and no shapes on M1 to M5

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pin side
     - Channel faces
   * - sample banks 0 to 2
     - south edge, from the west edge eastward
     - MY
     - east
     - own 10 um channel each, multiplexer and engines to the east
   * - FFT delay 128
     - north edge, east of the register zone
     - MY
     - east
     - stage 1 butterflies, in a 20 um channel shared with delay 64
   * - FFT delay 64
     - north edge, 20 um east of delay 128
     - R0
     - west
     - stage 1 butterflies, in the channel shared with delay 128
   * - FFT delay 32
     - north edge, 10 um east of delay 64
     - R0
     - west
     - W256 multiplier and stage 2 first butterfly
   * - spectrum bank up
     - north edge, east part
     - MY
     - east
     - peak search, in a 20 um channel shared with the down bank
   * - spectrum bank down
     - north edge, 20 um east of the up bank
     - R0
     - west
     - peak search, in the channel shared with the up bank
   * - row history
     - north-east corner, 10 um east of the down bank
     - R0
     - west
     - pairing, in its own 10 um channel

The register zone takes the west 16% of the core width on the north edge, 30.1 um. East of it the north band holds
56.2 um of macros and 60 um of channels, which leaves 41.8 um of the 188.19 um core width to the later FFT stages
between delay 32 and the up spectrum bank. The macro script fails if that gap falls below one channel. The south band
holds the three banks and their channels in the west 55 um, the engines east of them up to the keep-out, and the
keep-out in the last 20 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west, middle third
     - M4
     - ``clk``, ``rst_n``, ``smp_*`` (30)
   * - north, west third
     - M5
     - ``hclk``, ``hresetn`` and the AHB-Lite signals (88)
   * - east, 22 um and above
     - M4
     - ``res_valid``, ``res_data``, ``res_ready`` (130)
   * - south, west third
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out`` (17)

East-edge pins are on M4, which the keep-out forbids up to 20 um. The lowest result pin is at 22 um so that its access
wire and its via to M5 stay 2 um clear of the keep-out. The 130 result pins then spread over the 104.9 um from 22 um
to the north edge. The floorplan, macro placement and pin placement are scripts that find their objects by query, and
a CI check holds the globally placed design to this section.

Power
=====

Power is figured at TT on the workload run of the testbench, with extracted parasitics and each memory at 1.2 mW. The
figure of record is sign-off's ``power_mw`` over steady streaming, from the workload's first result (3,817.3 ns) to
its last sample (15,531.1 ns). In that window every unit holds a pixel, so it shows the block as it runs in a frame.
Before it the pipeline fills and after it the pipeline drains, and the whole workload's figure mixes both in. Idle
power is taken with both clocks running and no samples, from one cycle after the last clock gate has closed behind the
last result (17,472.4 ns) to the testbench's final bus read (18,768.2 ns). ``make power`` measures the three windows on
a final netlist (scripts/power). On release 1.2 its steady figure was 34.898 mW against sign-off's 34.897 mW.

The steady power must not exceed 85% of release 1.1's in the same window (46.27 mW, so 39.33 mW), and the idle
logic power, without the memories, must not exceed a quarter of the steady logic power. In idle every clock gate of
``clk`` is closed, so only the trunk, the ungated registers of the sequencer, the counters, the configuration
receiver and the sample bank multiplexer, and the fabric domain keep their clocks.

.. list-table:: Power budget over steady streaming (mW at TT)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Budget
   * - framer
     - 1.54
     - 1.10
   * - FFT stage 1
     - 3.46
     - 3.00
   * - FFT stage 2
     - 5.03
     - 3.60
   * - FFT stage 3
     - 4.70
     - 3.40
   * - FFT stage 4
     - 0.96
     - 0.70
   * - FFT control and power
     - 1.49
     - 1.10
   * - peak search
     - 1.73
     - 0.90
   * - engine
     - 10.54
     - 9.00
   * - refinement control
     - 1.03
     - 0.30
   * - pairing
     - 0.56
     - 0.35
   * - result buffer
     - 0.01
     - 0.01
   * - fabric domain
     - 0.32
     - 0.30
   * - sequencer, banks, counters and the rest
     - 2.01
     - 1.20
   * - clock buffers shared by units
     - 2.09
     - 1.20
   * - logic
     - 35.45
     - 26.16
   * - memories (9 x 1.2)
     - 10.80
     - 10.80
   * - total
     - 46.25
     - 36.96

By group the budget is 5.5 mW for the clock network (release 1.1: 9.69), 8.0 mW sequential (12.13) and 12.7 mW
combinational (13.63). A unit's figure holds its registers, the logic that feeds them and the clock buffers that serve
it alone. A cell that is not a register takes the unit that most of its loads belong to. The idle budget is 4.0 mW of
logic (release 1.1: 6.11 mW), most of it the trunk, the ungated leaves and the fabric domain.

Power grid
==========

M1 and M2 carry the cell rails. M5 and M6 straps cover the core, M7 straps step up, and M8 and M9 carry power only.
The block's power pins are on M9, and signals use M1 to M7. The keep-out holds no shape on M1 to M5, power included.

Static drop is at most 3% per rail at the typical corner, on the workload's power with each SRAM macro at 1.2 mW at
full access, 9 x 1.2 = 10.8 mW in all. The grid is fed at points that model the receiver's bumps, described in the
integration notes. The SRAM views charge 1.345 pJ on each edge at each macro clock pin, about 36 mW in all, and
state a leakage. The power and drop runs therefore read a copy of each SRAM view made at run time by a committed
script, with that internal power and leakage removed, so that the 1.2 mW per macro comes in alone. These SRAM figures
are estimates.

The grid is sized from the current. At 39.4 mW on the workload (run route-3) each rail carries 56.3 mA, 2.30 uA per
um\ :sup:`2` of die on average. The memories draw 15.4 mA of it at nine places, and the south-west corner holds three
sample banks (5.1 mA) as well as the clock root. Each rail has 12 bumps over the die (integration notes, Power), so a
bump feeds about 2,040 um\ :sup:`2` and 4.7 mA. The sheet resistances are the kit's (0.401 ohm/sq on M7, and on M8 and
M9, where the kit gives none). Each layer's share below is estimated from the average current density, then measured
by making the layers nearly ideal one group at a time from the feed down (scripts/ir_layers.tcl).

.. list-table:: Grid of each rail
   :header-rows: 1

   * - Layer
     - Straps (width, pitch of each rail)
     - Vias of each rail
     - Drop estimated
   * - M9, M8
     - 1.6 um at 6.4 um, a quarter of each layer, 1.60 ohm/sq for each rail and direction
     - V8: about 580 crossings of 196 cuts, 0.03 ohm each
     - 0.8 mV of spreading from a 16 um pad over a 25 um radius
   * - M7
     - 0.544 um at 10.8 um, vertical
     - V7: about 350 crossings of 147 cuts
     - 0.1 mV, since no point of a strap is more than 3.2 um from an M8 strap
   * - M6, M5
     - 0.288 um at 5.4 um (M6), 0.12 um at 5.4 um (M5)
     - V6: 432 arrays of 28 cuts, V5: about 840 of 2
     - 0.4 mV
   * - V2 to V4
     - stacks from M2 to M5 at every crossing of a rail and an M5 strap
     - about 6,700 stacks of 3, 2 and 2 cuts, 20 ohm each
     - 0.2 mV at the average current, several times that under clock buffers
   * - M2, M1
     - cell rails, 0.54 um pitch, fed every 5.4 um
     - V1 along the rails
     - 0.2 mV

Spread evenly, the drop would be about 1.7 mV (0.25%). Current is not spread evenly, and the worst cells sit where
dense clock buffers meet the via stacks. The earlier grid had M8 and M9 straps at a 21.6 um pitch (5.4 ohm/sq for each
rail), and fed at one strap-wide point per bump with only 6 VSS bumps on the die, the feed and M8/M9 alone took 27.3 mV
of the 32.0 mV VSS drop at the worst cell (run route-3).

.. list-table:: Drop at the worst cell, by layer group, with route-3's cells
   :header-rows: 1

   * - Grid and feed
     - Rail
     - Drop
     - Feed to M8
     - M7
     - M6, M5
     - V4 to V1 stacks
     - Rails
   * - 21.6 um M8/M9, route-3 bump points
     - VSS
     - 31.97 mV (4.57%)
     - 27.32 mV
     - 0.67 mV
     - 0.64 mV
     - 2.96 mV
     - 0.36 mV
   * - 21.6 um M8/M9, route-3 bump points
     - VDD
     - 23.33 mV (3.33%)
     - 19.06 mV
     - 0.42 mV
     - 0.71 mV
     - 2.96 mV
     - 0.18 mV
   * - 6.4 um M8/M9, balanced bumps with pads
     - VSS
     - 7.33 mV (1.05%)
     - 1.01 mV
     - 0.29 mV
     - 0.57 mV
     - 5.46 mV
     - 0.00 mV
   * - 6.4 um M8/M9, balanced bumps with pads
     - VDD
     - 7.70 mV (1.10%)
     - 1.72 mV
     - 0.52 mV
     - 0.51 mV
     - 4.95 mV
     - 0.00 mV

The last two rows are the new grid drawn over route-3's placed and routed cells with route-3's power, a trial of the
grid alone; the routed run's own figures are in its run record. The worst cell moved from the clock-root repeaters in
the south-west (16.5, 31.1 um) to a memory clock buffer at the north edge (75.2, 125.3 um), where most of the drop
lies in the via stacks from M2 to M5. The M5 to M9 grid now takes less than a third of the drop.

Scan
====

Full scan uses eight chains. Chains 0 to 6 are on ``clk`` and balanced to within 5%, and chain 7 is on ``hclk``. No
chain mixes clocks or ends on a synchroniser's first stage. Scan flops replace the plain ones by script before the
outline is sized, and the chains are stitched by location after global placement, because the tool's own scan
insertion does not serve ASAP7. ``scan_out`` is tied low in the RTL.

Once the clock tree is built, each chain is stitched again with the same flops. Its flops are grouped by the clock
gates above them, the groups follow one another from the latest mean clock arrival to the earliest, and inside a group
the leaves and then the flops keep their order along the chain. A link between two groups then runs from a later clock
to an earlier one. A synchroniser's first stage stays next to its second. On release 1.1's tree this cut the links
between clock leaves from 4,457 to 1,045 and those between gate groups from 1,597 to 35, and the clock-tree stage's
hold buffers from 2,914 to 1,646, for 27.8 mm of scan wire against 18.2 mm.
