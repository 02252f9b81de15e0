===========
Release 1.3
===========

Release 1.3 mends two faults of release 1.2's RTL and lays the block out again with the flow of release 1.2. The
outline, floorplan, constraints and clock-tree settings are release 1.2's, and so is every target.

The faults
==========

``STATUS`` bits 1 and 2 were formed from flops that take a landing write (``config_written``) and the synchronised
compute reset (``in_reset_sync``) one ``hclk`` edge after the read data register loads. A read of ``STATUS`` in the
address phase directly after a configuration write therefore returned bit 1 as 0, and the first read that showed the
compute reset returned 0x5 rather than 0x3. The same lag let a counter read return the count from before the reset
while bit 0 read 1. The read word now takes ``config_written`` and ``in_reset_sync`` directly, bit 2 and the counter
copies are masked while ``in_reset_sync`` is 1, and the flops are unchanged.

A row history entry was used when its 8-bit frame tag equalled the pixel's. The tag repeats every 256 accepted frame
starts, so an entry written 256 frames earlier was taken as the pixel above when that pixel never reached pairing,
and its velocity could change the reading pixel's hypothesis and targets. The frame tag is gone. The sequencer marks
the first pixel of each frame to reach pairing (a flag set by a processed frame start at the write stage and taken by
the next pixel that completes), and the pairing unit keeps a flag per column, set when the column's entry is written
and cleared for every column by the first pixel of a frame. An entry is used only when its column's flag is set. The
specification (Row history, RTL freeze) states the new rule, and the reference model keeps each entry's frame number
unbounded.

Tests
=====

Each test below fails on the RTL of release 1.2 (commit d5a2961) and passes on release 1.3's.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2 RTL
     - Release 1.3 RTL
   * - interface unit bench: ``STATUS`` read in the data phase of a word write to each configuration register, read
       in every cycle across a 40 ns compute reset, and each counter read in the first cycle of the reset
     - ``FAIL interface: 9 errors`` (four reads of 0x4 for 0x6, one of 0x5 for 0x3, four nonzero counters)
     - ``PASS interface: 1883 exact reads``
   * - bench run history_wrap at one, two and three engines: entries read 256 frame starts after they were written
       (each frame between one discarded pixel) and 512 after (the frames between not processed), with the pixel
       above discarded
     - ``BENCH FAIL`` at results 1 and 3 (bit 104 set, first target at the writer's fold) at each engine count
     - ``BENCH PASS``
   * - pairing unit bench, a frame argument repeated after another frame
     - not run (the unit's ports changed)
     - passes

The pairing unit bench and the sequencer unit bench now drive and check the first-pixel flag, and the pairing proof
compares the column flags. ``make bench`` runs fourteen runs and ``make bench-engines`` twenty-eight. history_wrap
joins row_history in the second sign-off bench, since design.json holds twelve runs at most.

Clock tree
==========

With the new netlist the tree builder and the slew repair left the sequencer's write-gate branch 30 to 40 ps later
than the rest, and the FFT's power and stage 4 registers next to it. On the global route's estimate the clock-tree
check read 499.0 ps of insertion and 136.6 ps of global skew at SS, against 445.9 and 91.3 ps for release 1.2's RTL
built the same way (limits 475 and 105 ps). The tree stage now takes out the delay buffer nearest to the latest
register while the registers' late arrivals spread over more than 100 ps on the placement estimate. In the release
run it took out two (above the write gate and above the FFT's power registers).

.. list-table::
   :header-rows: 1

   * - clk at SS, clock-tree check
     - Release 1.2 RTL
     - Release 1.3, no buffer out
     - one out, 85 ps after the mean
     - Release 1.3
   * - placement estimate at the tree: insertion, global skew
     - 431.8, 93.5 ps
     - not measured
     - 456.8, 109.3 ps
     - 438.2, 90.7 ps
   * - global route estimate: insertion, global skew
     - 445.9, 91.3 ps
     - 499.0, 136.6 ps
     - not built
     - 455.7, 93.4 ps
   * - final extraction: insertion, global skew
     - 419.7, 89.6 ps (release-1.2b)
     - not built
     - not built
     - 420.6, 88.4 ps

The release 1.2 column is a build of commit d5a2961 (release 1.2b's RTL and flow) to the global route at 8 threads,
and its final row is release-1.2b's. The release 1.3 columns are runs in the release build at commits a6eb570, ec02993
and c7c5c70. The first rule (85 ps after the mean) took out only the buffer above the write gate and left the FFT's
power registers latest, so the rule now bounds the spread itself.

Release run
===========

Run release-1.3 built the flow with ``make gds timing views power-views`` and the routed picture at 8 threads from an
empty build/ on a fresh clone, at commit a6eb570 up to the detailed placement and from the clock tree on at commit
c7c5c70 (the stamps rebuild a stage only when the content of its inputs changes, and only the clock tree's script
changed between them). The detailed route ended with no violation (3,930 s). The ECO measured its estimate's scale at
0.200 over 2,665 nets, repaired func hold to +5.96 ps on its estimate with 86 cells added or resized and shift with one
more, and its route of every data net took 5,219 s. The final stage found every cell driving a load.

``signoff run --record`` on that build at commit 4063cf8 ended "SIGNOFF PASS zalau_dce: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record" and wrote runs/signoff.csv (commit 4e7c303). ``make signoff`` at
commit 4e7c303 on the same build, whose flow inputs equal c7c5c70's so that it took every stage as built, then ran
sign-off and the project's own checks:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS zalau_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make check-views`` passed within the make, ``make signoff-own`` printed ``signoff-own: 7 passed, 0 failed``, and the
make ended with status 0.

``signoff run --release`` on the same build gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1775 s
           86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS zalau_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 therefore meets its release bars, which release 1.2 missed on the mutants check alone.

Sign-off's mutants check drew from release 1.3's RTL and caught 26 of 30 over all modules (86.7%), all 26 with the
design's own twelve runs, and 15 of 20 in control logic. Mutant 3 is now bit 0 of the transform tag's row, which the
run folding catches. The survivors over all modules are the four of release 1.2b, each met by a test or proof of the
project's own (release_1_2b.rst, Tests for the survivors): 4 (``rtl/zalau_pairing.sv``, line 203) and 13
(``rtl/zalau_engine_accumulate.sv``, line 93) by ``make proofs``, 15 (``rtl/zalau_counters.sv``, line 68) by the crossing
assertion of ``make bench``, and 20 (``rtl/zalau_clock_gate.sv``, line 8) by the clock-gate idle check. The control
survivors are 91 (the history memory's ``macro_reading`` reset), 96 (``refine.stepping``), 97 (a stepped-entry match
stuck at 1, ``rtl/zalau_refine.sv``, line 256), 105 (``framer.pixel_start_1`` stuck at 0) and 106 (the FFT's
``memory_trail_1`` reset). Of these only 96 has a test of the project's own (the refinement's unit bench). Coverage is
99.9% of lines and 99.5% of branches. The branches not reached are the pairing's state machine default, the FFT
controller's else at line 41, and the hold branch of the new column flags (``rtl/zalau_pairing.sv``, line 157), which
the flags' own clock gate never opens for.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-1.2b
     - Release-1.3
   * - setup, func at SS (sign-off)
     - +13.3 ps
     - +16.0 ps
   * - hold at FF and at SS (sign-off)
     - +4.8, +12.4 ps
     - +4.8, +17.7 ps
   * - placed cells, standard-cell area
     - 66,773, 9,674.4 um2
     - 67,119, 9,712.9 um2
   * - wire length
     - 311,409 um
     - 309,600 um
   * - power over steady streaming (sign-off, TT)
     - 34.898 mW
     - 34.989 mW
   * - static IR drop
     - 1.19% (8.32 mV)
     - 1.17% (8.17 mV)
   * - SLVT share
     - 8.89%
     - 11.09% (7,442 of 67,119)
   * - clk insertion at SS, TT, FF (own check)
     - 419.7, 319.5, 262.2 ps
     - 420.6, 318.9, 261.6 ps
   * - clk global skew at SS, TT, FF
     - 89.6, 70.6, 59.4 ps
     - 88.4, 67.4, 56.9 ps
   * - hclk insertion at SS, TT, FF
     - 109.5, 81.2, 65.1 ps
     - 111.5, 83.5, 68.1 ps
   * - port registers from the mean, worst
     - 25.4 ps
     - 16.1 ps
   * - clock slew, own check and sign-off
     - 44.3, 36.9 ps
     - 44.0, 37.7 ps
   * - one-cycle recurrences, worst
     - +29.0 ps
     - +51.8 ps
   * - hold lost to the ECO's new route, largest (func)
     - 5.36 ps at FF
     - 2.75 ps
   * - mutants over all modules, design's own bench
     - 25 of 30
     - 26 of 30
   * - clock gates
     - 76
     - 77

The new column flags add 128 flops and one gate, and the frame tag's 8-bit counter and its tag copies go. The SLVT
share rose by 2.2 points, which was not traced to its paths.

``make power`` on the final database (run power-1.3) read 34.989 mW at TT over steady streaming, equal to sign-off's
figure, 30.203 mW over the whole workload and 13.210 mW in idle, of which 2.410 mW is logic against 24.176 mW of logic
while streaming (10.0%). The pairing unit, which holds the new flags, draws 0.137 mW while streaming. The same two gates
as in release 1.2 open in idle (counter snapshot, writing sample bank).

Reproducibility
===============

The CI clone of commit c7c5c70 built synthesis and every database through the detailed placement at 8 threads byte
for byte as the release build did. Its clock-tree database is the same size with the same clock-tree and timing
reports, but 18 bytes differ: six cells, three hold buffers and three of a sample bank's write-data flops, are placed
in the other orientation (FS for S). The cause, most likely the mirroring step, was not traced, and no second build of
release 1.3 to the end was made.

Open items
==========

- The control survivors 91, 97, 105 and 106 have no test or proof of the project's own.
- Two clock gates still open in idle against the specification (counter snapshot, writing sample bank), as in
  release 1.2.
- The ECO routes every data net again, and its route took 87 minutes.
- The clock tree's spread rule takes buffers out on the placement estimate, and the final spread (88.4 ps at SS) is
  16.6 ps under its limit.
- Earlier weaknesses stand (integration notes, known misses).
