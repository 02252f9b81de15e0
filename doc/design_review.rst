=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked only from the
requirements and the plan. They worked concrete cases through it and recomputed its budgets, and each finding below
comes with its failing case. A second review of the fixed plan added S1 to S6. The specification carries the fixes.
Cycle numbers count from a rotation.

The last column names what covers each finding now. A run is one of the top-level testbench's fourteen runs. The
cases of the first twelve are described in tests/cases/README.rst, and row_history and history_wrap at the end of
this document. Every run compares each result bit for bit with the model. The first twelve serve sign-off's bench,
mutant and coverage checks, and the last two serve the mutant and coverage checks alone. The transform also has its own unit
bench (tests/unit/fft), which compares the power of every bin with the model. A check marked planned does not exist
yet or has not run on the design.

``make bench`` and ``make bench-engines`` bind two checks into the design beside the testbench, which sign-off's bench
leaves out because it may not reach inside the design and also runs on flat netlists. The crossing check fails a run
in which a shadow changes during its handshake (R9). The clock-gate idle check watches every instance of the
clock-gate wrapper, 77 at one engine, 84 at two and 91 at three. Idle is taken as the last 1,024 ``clk`` cycles of a
run, which come at least 1,280 cycles after its last sample, result and reset, and there every gate must stay closed
with its test enable low (Power). The counter snapshot repeats in idle and the writing sample bank's data register is
gated on the whole writing role, so these two gates are held to their own enable instead. A gate open in idle prints
an ``ERROR gate idle`` line that names it, and every run prints the number of gates checked. make fails a run on
either check, and also when the count is missing or short.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The delay macros read synchronously and have a register on their output, so with the read address one ahead
       of the write the three long loops are 129, 65 and 33 cycles and all spectra are wrong.
     - serious
     - The read address leads the write address by five at the wrapper, three for the wrapper's input flops, the
       synchronous read and the output register, and one for each flop beside the butterfly, and the specification
       states all eight loop lengths.
     - transform, impulses at 15 positions in the two chirps, and the transform's unit bench, impulses placed so that
       every loop length shows in the spectrum
   * - R2
     - With one engine the fifth pass reads the up list at cycle 592, after the next pixel's search has begun to
       rebuild it at about 540, and in all engine counts the last Newton steps need coarse bins that are replaced
       from about 790.
     - serious
     - Each list between stages is handed over as a copy held for the whole period of the receiving stage.
     - workload, 16 pixels back to back at the full rate with three peaks in every chirp
   * - R3
     - The down search of one pixel runs about 20 cycles past the rotation and tests its last bins against the next
       pixel's threshold.
     - minor
     - A stage keeps its pixel's configuration tag and its clock gate until it has finished.
     - configuration, thresholds, window and cost limit changed between every two pixels, with a down peak in bins
       243 to 250 that the pixel's own down threshold keeps or, one unit higher, drops
   * - R4
     - The stage 4 output is 17 bits, so the power of a tone above about -12 dBFS needs 34 bits and overflows the
       32-bit spectrum bank.
     - minor
     - Stage 4 saturates each component to 16 bits. With the framer's three guard bits (S1) only the strongest bin
       of a full-scale tone reaches a limit, so a flat run of saturated bins cannot occur, and the strict left
       comparison gives one peak on any flat run.
     - transform, saturating square tones that reach each of the four limits and impulses that give runs of two
       equal bins, and the transform's unit bench, tones one step past each limit
   * - R5
     - A full bank judged at the port, before the framer pipeline has written the last sample, throws away every
       second pixel.
     - minor
     - Markers travel with their samples, and empty, full and the rotation are judged at the write stage.
     - workload, every pixel's result and 1,024 cycles per pixel, and flush_restart
   * - R6
     - A clock gate that is shut during a reset leaves its flops stale, and a full result buffer then keeps
       ``res_valid`` high with results from before the reset.
     - serious
     - Each gate's enable includes its domain's reset.
     - compute_reset, ``rst_n`` with the buffer full and ``res_ready`` low and ``rst_n`` early and late in the
       transform's idle cycles. The four-state simulation (``make check-xprop``) requires every compute clock
       gate's enable to be 1 from four cycles into each reset, at power-up and with the buffer full and
       ``res_ready`` low, and known after it; it fails with the reset taken out of the gates' enables (bad-input
       case xprop-gates, ``make check-bad-inputs``).
   * - R7
     - A transfer in the first cycle after ``hresetn`` rises meets a slave still held by a reset synchroniser and is
       answered OKAY and lost.
     - serious
     - ``hresetn`` is synchronous to ``hclk``, timed as an AHB-Lite input and used without a synchroniser.
     - bus_reset, a write and reads in the first cycle after ``hresetn`` rises, with the compute domain running and
       in reset
   * - R8
     - A frame start in the 8 to 15 cycles before the configuration returns after a compute reset runs under the
       reset values or is lost, depending on the ``hclk`` phase.
     - serious
     - No frame start is accepted until the first configuration transfer after the reset has arrived, and the
       interface states the bounds.
     - reset_release, frame starts 0 to 20 cycles after the release, which the row history clear alone makes the
       slice ignore, one 500 cycles after, taken under the programmed configuration, and one each 128, 129, 130,
       199, 200 and 201 cycles after, the cycle before, at and after each edge of the acceptance window: the first
       two are ignored and the other four taken, as the specification's cycle timing gives.
   * - R9
     - A reset that clears a shadow while the far side copies it leaves a torn configuration or counter snapshot in
       use.
     - serious
     - Shadows have no reset and load only while request and acknowledge are low, and a reset clears only the
       request, the acknowledge and the receiving copy.
     - reset_crossing, ``hresetn`` in each of 20 ``hclk`` cycles of a configuration transfer, ``rst_n`` alone in
       20 and both resets in 16, with counter reads during and after each reset and the configuration of the pixels
       that follow. A bench assertion (tb/zalau_dce_tb_crossings.sv) fails any run in which the counter snapshot or
       the configuration shadow changes between its request and its acknowledge; a snapshot load that no longer
       waits for the idle handshake fails all twelve runs.
   * - R10
     - A stream that stops inside a pixel leaves the writing bank neither empty nor complete, so the three pixels
       behind it wait for the next pixel start.
     - minor
     - A pixel that is not complete 1,100 cycles after its first sample is discarded.
     - stream_stop, a stream that stops after sample 100, with each earlier result due by the model's cycle plus
       1,920 cycles
   * - R11
     - A transform gated off after 768 cycles cuts off the last down bins, which leave later by the pipeline's
       latency.
     - minor
     - The transform's last clock gate stays open until the last down bin has left.
     - stream_stop, pauses after pixels whose strongest down peak lies in bins 251 to 255, among them bin 255, the
       last bin that the transform writes
   * - R12
     - A flush rotation that sees the writing bank empty while a pixel start is still in the framer pipeline makes
       the next pixel after a pause find the bank full.
     - minor
     - As R5.
     - flush_restart, a restart at each offset from -12 to 12 cycles around a flush rotation
   * - R13
     - Each macro has its pins on M4 along a long side, so only four orientations are usable and each pin-side
       channel runs 16.8 to 42 um, which the plan's bands did not hold.
     - serious
     - The specification states the pin side and orientations, the bands are 42 um deep where banks stand, and each
       macro turns its pin side to its unit.
     - the floorplan check in CI on the globally placed database: each macro's edge, orientation, pin side facing
       the cells it connects to, and the free channel along it
   * - R14
     - The 400 ps output budget seemed to leave 57 ps after 315 ps of insertion delay.
     - none
     - Not a fault, since the budgets count from the mean clock arrival and about 460 ps remain. Outputs still come
       from flops at the pins.
     - sign-off timing of the output budgets at SS after routing: met in runs route-3 and release-1
       (runs/signoff_first.rst, runs/closure.rst).
   * - R15
     - A clock tree built for 60 ps of slew at TT shows about 91 ps at SS, while the SDC limit holds at every corner.
     - serious
     - The tree is built for 60 ps at SS, and the slew is measured at each clock-tree pin in each corner and mode.
     - ``make check-clock-tree`` (in ``make signoff``): on run route-2 it failed at 63.5 ps on one net's leaf
       buffers, which led to the split of such nets; on run route-3 every clock-tree pin is under 60 ps in func and
       shift at SS, TT and FF (runs/checks_first.rst, runs/signoff_first.rst)
   * - R16
     - The SRAM views charge their own clock power and leakage on top of the specified 1.2 mW a macro, and the drop
       run would rest on 29 to 47 mW of SRAM power instead of 10.8 mW.
     - serious
     - The power and drop runs read run-time copies of the SRAM views without internal power and leakage.
     - the power runs of route-3 and release-1: macro power 10.81 mW, that is 9 x 1.2 mW (runs/signoff_first.rst,
       runs/closure.rst)
   * - R17
     - The views ask 50 ps of hold against about 30 ps of FF clock-to-output, which costs about 850 hold buffers and
       about 60 ps of setup on the delay macro loops.
     - minor
     - Macro inputs come from flops at the macro, hold buffers are budgeted in the pin-side channels, and the loops
       are budgeted at about 615 ps of logic.
     - hold at FF and setup at SS in sign-off timing after routing: met in run route-3 (+1.95 ps and +6.0 ps, an
       estimate on the typical-only views), with 2,534 hold buffers at the tree and 56 more after it
       (runs/signoff_first.rst), and in run release-1 (+0.4 ps and +4.1 ps, runs/closure.rst)
   * - S1
     - With the window output filling 16 bits, a full-scale tone grows past the 16-bit butterflies of stage 1 and
       wraps.
     - serious
     - The framer keeps three guard bits (-4,096 to 4,094) and the stage widths follow from that bound.
     - transform, full-scale tones at bin 40 with the window on and off, and the transform's unit bench, full-scale
       tones, direct current and random samples at the bound
   * - S2
     - Registering ``res_ready`` and the AHB-Lite address phase at the pins delays them a cycle, so the result buffer
       misjudges a handshake and a read cannot return its data without a wait state.
     - serious
     - ``res_ready``, ``hsel``, ``htrans``, ``hready``, ``haddr``, ``hwrite`` and ``hwdata`` feed the next-state
       logic of the output and register flops directly within their input budgets.
     - back_pressure, random ``res_ready``, a full buffer with drops and one filled exactly, with every held result
       checked while ``res_ready`` is low, and every run's opening, which reads registers back in the cycle after
       their writes. Sign-off timing of the input budgets at SS and FF after routing, met in runs route-3 and
       release-1, where ``res_ready`` to ``res_data`` is the worst setup path at +4.1 ps (runs/closure.rst).
   * - S3
     - The 32-deep delay macro kept 16 bits of each component, fewer than stage 2's first butterfly needs at the
       plan's 16-bit window scale.
     - serious
     - With the guard bits of S1 stage 2's first butterfly needs 16 bits of each component, and the macro carries
       exactly those, 32 of its 46 bits.
     - as S1
   * - S4
     - The hypotheses shifted range by 128 bins with no modulus, so a pair near bin 255 or with h = -1 gave a range
       outside 17 bits that model and RTL wrapped differently.
     - serious
     - Range is taken modulo 256 bins, 17 bits in units of 1/512 bin, and velocity stays 18 bits signed.
     - folding, velocities folded both ways at both signs and across the wrap of the bins, and the fold chosen by
       the row above
   * - S5
     - With no rule for when enable acts or how discarded pixels count, an enable change in mid-frame or a discarded
       pixel shifts the row and column of later pixels and the row history pairs the wrong pixels.
     - serious
     - Enable acts only at a frame start, and rows and columns count every pixel start after an accepted frame start.
     - configuration, with enable cleared and set in mid-frame, folding, with columns skipped by one-sample pixels
       that the marker rules discard, marker_errors, row_history, with row history entries that differ from the
       reading pixel in one of the frame number's low eight bits, in row or in valid, and history_wrap, with
       entries written 256 and 512 frame starts before the reading pixel
   * - S6
     - A register written while a configuration transfer is under way is not sent again, so the compute domain keeps
       the older value and software cannot tell.
     - serious
     - A send is pending after each write and after either reset, ``STATUS`` shows pending and received, and the
       interface bounds the delay to 40 ns and the counter age to 50 ns.
     - configuration and reset_crossing, four writes in a row, the later ones landing during the transfer that
       carries the first. reset_crossing also times the counter age after ``hresetn``: a result is sent just
       before a 40 ns fabric reset that falls in each of 16 cycles of a snapshot transfer, and once before a
       64-cycle one, and every ``RESULTS_SENT`` read for 80 ns after each release must return 0 or a count that
       stood within 50 ns. It found the fabric copying a snapshot taken before the reset, up to 97.6 ns old, which
       the RTL change recorded in the specification (RTL freeze) mends. The interface unit bench reads ``STATUS`` in
       the data phase of a write to each configuration register and in every cycle across a compute reset, and
       each counter in the first cycle that shows the reset. The 40 ns configuration bound is not tested at its
       limit.

Row history cases
=================

The row_history run reads row history entries that differ from the reading pixel in exactly one field of the rule,
so that none of them may be used. Each frame from 127 to 254 whose number differs from 255 in one of its low eight bits
writes one entry in row 0, and every other frame before 255 is a single discarded pixel. Frame 255 discards its own
row 0 pixels at those columns with one-sample pixels, so the entries stay in place for its row 1. Frame 255 also
writes, in row 0, an entry that its row 1 uses, an invalid entry (a pixel without peaks) and an entry that its row 2
reads.

.. list-table::
   :header-rows: 1

   * - Entry read
     - Reading pixel
     - Entry written by
   * - frame number differs in bit k (k = 0 to 7)
     - frame 255, row 1, column 8 + 16k
     - frame 255 - 2^k, row 0
   * - used
     - frame 255, row 1, column 2
     - frame 255, row 0
   * - not valid, same frame
     - frame 255, row 1, column 3
     - frame 255, row 0
   * - row minus two
     - frame 255, row 2, column 4
     - frame 255, row 0

Every writer has a velocity of +50.1 bins. Every reader has one up and one down tone whose first target is -57.9
bins without a reference and +70.1 bins with the writer's, so an entry that is wrongly used changes the first target
as well as the reference valid flag. The invalid entry can change only the flag. The generator finds each situation
in the model and fails when one is missing or does not change the result.

The history_wrap run reads in row 1 an entry written in row 0 of the same column 256 frame starts earlier (column 37,
each frame between a single discarded pixel) and one written 512 frame starts earlier (column 90, the frames between
not processed). The pixel above each reader is discarded in the reading frame, so neither entry may be used, and a
frame number cut to eight bits would match both. The first target is -57.9 bins without a reference and +67.7 bins
with the writer's, and the generator fails when the eight-bit rule would not take the entry or not change the target.

Sign-off allows twelve runs in design.json, so its configuration adds both runs as a second bench of the same
testbench. Such a bench counts in the mutant and coverage checks but not in the bench check or at a release.
