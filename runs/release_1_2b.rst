=================================
Release 1.2: second release run
=================================

Release 1.2's first release run (release-1.2, commit dbf2443) met every power and timing target but not the mutants
check's draw over all modules, where the testbench caught 25 of 30 against a bar of 26. This record covers the tests
added for its two new survivors, the corrections to checks and flow steps made since, and the second release run
(release-1.2b, commit bfe2946). The RTL, the floorplan and the clock tree settings are release-1.2's.

The release run's sign-off ended "SIGNOFF PASS zalau_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults", with the make's own checks passing. ``signoff run --release`` on the same build failed on the mutants check
alone, since a release counts only the design's own twelve runs, which catch 25 of the 30 mutants.

Tests for the survivors
=======================

Bit 0 of the transform tag's frame stuck at 0 changes a result only where a pixel reads a valid row history entry of
its own row minus one whose frame tag differs from its own in bit 0 alone. The new run row_history
(doc/design_review.rst, Row history case) reaches that case for every bit of the tag. Each frame from 127 to 254 that
differs from frame 255 in one bit leaves an entry in row 0, frame 255 discards its own row 0 pixels at those columns,
and its row 1 reads the old entries. The run also reads a used entry, an invalid entry with equal tags and an entry
two rows up. Every wrongly used entry turns the first target's fold round, and the generator fails when a situation is
missing from the model's run or does not change the result. The cases at one, two and three engines are new files, and
every existing case regenerates byte for byte.

With the mutation put into a copy of the RTL, row_history fails at row 1, column 8 at one, two and three engines, and
the other twelve runs pass. Sign-off allows twelve runs in design.json, and all twelve stay, so row_history is a
second bench of the same testbench in signoff/zalau_dce.toml. Such a bench counts in the mutants and coverage checks
but not in the bench check or at a release.

The peak search's unit gate with its test enable stuck at 1 changes no output. The clock-gate idle check
(tb/zalau_dce_tb_gates.sv, bound by ``make bench`` and ``make bench-engines`` beside the crossing assertions) watches
all 76 gates (83 at two engines, 90 at three) over the last 1,024 ``clk`` cycles of each run, which come at least
1,280 cycles after the run's last sample, result and reset. A gate that passes a clock edge there or has its test
enable high fails the run, and a run that checks fewer gates than it has fails too. On the design every run passes
with every gate checked. With the mutation in a copy of the RTL every run fails on the check alone, and
``make check-bad-inputs`` builds that copy and fails unless the check rejects it. Two gates open in idle against the
specification, which closes every ``clk`` gate there: the counter snapshot, which repeats without pause, and the
writing sample bank's data register, whose gate follows the whole writing role and not each write. The check holds
these two to their own enable, so a fault that holds either enable high goes unseen there.

Sign-off's mutants check on run release-1.2b drew the same 30 mutants over all modules as release-1.2, since the RTL
is the same, and caught 26 (86.7%), 25 of them with the design's own twelve runs and bit 0 of the transform tag's
frame with row_history. In control logic it caught 15 of 20. Each survivor over all modules meets a test or proof of
the project's own:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Met by
   * - 4: the pairing's ``state == ROUND`` stuck at 1 in the issue condition (rtl/zalau_pairing.sv, line 184)
     - ``make proofs``: no output changes (SBY)
   * - 13: bit 3 of the engine's weighted product stuck at 0 (rtl/zalau_engine_accumulate.sv, line 93)
     - ``make proofs``: no output changes (SBY)
   * - 15: the counters' snapshot load no longer waiting for an idle request (rtl/zalau_counters.sv, line 68)
     - the crossing assertion of ``make bench`` (tb/zalau_dce_tb_crossings.sv)
   * - 20: the peak search's unit gate with its test enable stuck at 1 (rtl/zalau_clock_gate.sv, line 8)
     - the clock-gate idle check of ``make bench`` and ``make bench-engines``, and its bad input

Sign-off's proofs left mutants 4, 13, 15 and 20 undecided also with ``patience = 10`` in a copy of the configuration
(``signoff run --only mutants`` at commit bfe2946, 460 s). A release counts only the design's own bench, whose twelve
runs are locked and which sign-off caps at twelve, so the draw over all modules stands at 25 of 30 there against a bar
of 26.

Corrections
===========

Each correction, with what release-1.2 gave and what the release run gives.

.. list-table::
   :header-rows: 1

   * - Correction
     - Release-1.2
     - Release-1.2b
   * - recurrences check: registers with no path from their group
     - up to a tenth of a group allowed, unnamed
     - only ``peak_search.list[40]`` allowed, named in the check with its reason
   * - cells that drive nothing in the final netlist
     - 1 (``wire8610``, ``BUFx6f``)
     - 0 (the final stage checks every cell)
   * - hold lost to the ECO's new route, largest at FF
     - not measured (0.442 fF at the 99th percentile)
     - 5.36 ps (99th percentile 1.37 ps); one endpoint lost 1.27 ps and ended at +4.80 ps
   * - five worst setup paths at SS and hold paths at FF
     - not recorded
     - Worst paths, below
   * - the README's picture caption
     - named run release-1.1 for release-1.2's picture
     - names the run that drew the picture; the placed picture joins the record of run place-4
   * - the power script against sign-off, steady window
     - 34.875 against 34.897 mW, memories' output switching 0
     - 34.898 against 34.898 mW, memories' output switching 12.1 uW in both (release-1.2, run power-1.2b:
       34.898 against 34.897 mW)

The recurrences check allowed up to a tenth of a group's registers without a path from the group, since the gate that
replaced the peak search list's hold multiplexer leaves the first entry's valid bit (``peak_search.list[40]``) set by
any candidate over the threshold. It now names that register with its reason and fails on any other. On release-1.2's
final database it passed (worst +27.3 ps, ``list[40]`` reported as designed), and with the name taken out of its list
it failed with "peak search top-three list: 1 of 123 registers have no path from the group". Both recurrence bad
inputs are still rejected for their fault (``make check-bad-inputs`` in CI, commit f3e99e1).

The ``BUFx6f`` without a load (``wire8610``) and the ``wire8611`` before it were repair repeaters on the link from
scan chain 6's last flop to the ``scan_out[6]`` port buffer. The re-stitch at the clock tree moved that buffer's input
to the new last flop and left the old link's repeaters. The old input net now joins the nets whose idle buffers go. On
release-1.2's placed database the tree stage then removed 3 buffers (0 before) with its clock tree and timing
unchanged to the tenth of a picosecond (SS setup +1.0 ps, FF hold +5.0 ps at the tree, trial cts-fix), and the check
that the final stage now makes (flow/lib/loadless.tcl) names ``wire8610`` on release-1.2's final database and passes
on the trial's clock-tree database.

The ECO repairs hold to its 5 ps margin plus 1 ps for the new route of the nets that it leaves as they were, which
rested on those nets moving by 0.4 fF or less. The project's check ``make check-eco-reroute`` (in ``make
signoff-own``) now measures the route's effect in each run. Every endpoint within 16 ps of a hold miss at SS and FF is
timed on the new route's extraction and again with the unchanged nets' wires from before the route, and the largest
loss must stay under the margin and allowance together (6 ps), the hold that the repair aims for. The check also
lists the endpoints that lost more than the allowance and ended under the margin. On release-1.2 the route cost hold
3.66 ps at most at FF (99th percentile 1.39 ps, median 0.02 ps) on endpoints with 13 ps left, and 0.77 ps at most
where under 6 ps were left, while the one endpoint within 16 ps at SS gained 3.85 ps. With the margin set to 1 ps the
check failed (2.91 ps against 2.0 ps). So the 1 ps allowance bounds the loss near the margin only, and the margin
covers the largest loss.

The power script's 0.02 mW below sign-off had two causes, traced in Power of release 1.1 (Difference from sign-off).
OpenSTA gave the memories' read data no activity, because it does not follow the views' clock-to-output read arc, and
the simulator's activity file counted a false first transition on every net high at a window's start. With the read
arcs made combinational from the read enable in the session's view copies and the first transitions taken off, the
script read 34.898 mW on release-1.2 (run power-1.2b), with 12.1 uW of output switching in the memories, as sign-off.

Release run
===========

Run release-1.2b is one ``make signoff`` at 8 threads from an empty build/ on a fresh clone of commit bfe2946. Its
sign-off run ended:

.. code-block:: text

   SIGNOFF PASS zalau_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make check-views`` passed within the make, ``make signoff-own`` printed ``signoff-own: 7 passed, 0 failed``, and the
make ended with status 0 after 10,271 s. ``signoff run --record`` on the same build once the make had ended gave
"SIGNOFF PASS zalau_dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record" (1,140 s) and
wrote runs/signoff.csv, and ``signoff run --release`` after it gave:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1136 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL zalau_dce (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
   levels, faults

A second build of bfe2946 to the final database (run release-1.2c, ``make final`` at 8 threads from an empty build/ on
a fresh clone, 9,152 s, started during the release run) gave the same synthesis netlist and byte-equal databases up
to the clock tree. From global route on its .odb files differ in a few bytes (70,339,031 against 70,339,135 bytes at
global route), but the DEF written from each of them is equal at global route (with the route guides), detailed
route, the ECO's repair and the final stage, and so are the final netlist and the SPEF but for its date line.

Synthesis and every database up to the detailed placement are byte-equal to release-1.2's (both at 8 threads), since
no input of those stages changed. The clock-tree stage is the first that the corrections change: the re-stitch removed
3 buffers there (0 before), and every later database differs. The figures after it are given below with release-1.2's.
The tree stage's figures were the same to the tenth of a picosecond (SS setup +1.0 ps, FF hold +5.0 ps, ``clk`` mean
arrival 382.5 ps at SS). The detailed route ended with no violation (3,027 s). The ECO measured its estimate's scale
at 0.188 over 2,567 nets (0.192 before), repaired func hold from -4.31 ps to +4.28 ps on its estimate with 71 cells
(three more rounds added none) and shift to +6.02 ps with one more, and its new route moved the unchanged nets by
0.441 fF at the 99th percentile. The final stage found every cell driving a load.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release-1.2
     - Release-1.2b
   * - ``power_mw`` over steady streaming
     - 34.897
     - 34.898
   * - clock, sequential, combinational power (mW)
     - 4.52, 7.45, 12.12
     - 4.52, 7.45, 12.12
   * - setup at SS, hold at SS and FF (ps)
     - +14.1, +12.0, +5.4
     - +13.3, +12.4, +4.8
   * - placed cells, cell area (um2)
     - 66,771, 9,674.3
     - 66,773, 9,674.4
   * - wire length (um), vias
     - 311,692, 698,630
     - 311,409, 697,514
   * - static drop
     - 1.19% (8.32 mV)
     - 1.19% (8.32 mV)
   * - port-register skew, clock slew (sign-off)
     - 23.8 ps, 37.7 ps
     - 25.4 ps, 36.9 ps
   * - mutants over all modules, in control logic
     - 25 of 30, 15 of 20
     - 26 of 30 (25 by the design's own bench), 15 of 20

The own checks of the make passed as follows: the four-state check with 76 gates open in both resets, SLVT 8.89%
(5,937 of 66,773), clock slew at most 44.3 ps at SS, the scan shift through all eight chains, the floorplan, the ten
recurrences with +29.0 ps at worst (the Newton step), and the ECO's new route within its margin.

::

    clock-tree func/SS: clk: insertion delay 419.7 ps (limit 475 ps), mean 366.1 ps over 8920 registers; global skew
        89.6 ps, 330.1 to 419.7 ps (limit 105 ps); port-register skew 25.4 ps from the mean over 176 port registers,
        spread 41.1 ps (limit 30 ps)
    clock-tree func/SS: hclk: insertion delay 109.5 ps (limit 130 ps), mean 104.1 ps over 284 registers; global skew
        17.5 ps, 92.0 to 109.5 ps (limit 25 ps); port-register skew 12.1 ps from the mean over 278 port registers,
        spread 17.5 ps (limit 30 ps)
    PASS recurrences: 10 one-cycle recurrences at SS with OCV, worst slack 29.0 ps (engine 0 Newton accumulator and
        division), parasitics extracted with the kit's rules
    PASS eco-reroute: the new route cost hold 5.36 ps at most in func, under the 6.0 ps margin and allowance

The ECO's new route cost hold 5.36 ps at most at FF (99th percentile 1.37 ps, median 0.01 ps), on
``peak_search.banks[0].bank_memory.write_data[16]``, which kept 13.4 ps. The largest loss where under 6 ps were left
was 1.27 ps, on ``fft.stage_2.butterfly_one.delay.ram_delay.ram.macro_write_data[22]``, which ended at +4.80 ps, and
this is the one endpoint that lost more than the 1 ps allowance and ended under the 5 ps margin. The one endpoint
within 16 ps at SS gained 1.62 ps. The largest loss thus came within 0.64 ps of the margin and allowance together.


Worst paths
===========

Sign-off's reports of run release-1.2b, with the logic depth counted between the two registers
(scripts/worst_paths.py).

.. list-table:: Setup, func at SS
   :header-rows: 1

   * - Start
     - End
     - Logic depth
     - Slack
   * - ``res_ready``
     - ``res_data[41]``
     - 6
     - +13.3 ps
   * - ``res_ready``
     - ``res_data[94]``
     - 6
     - +13.7 ps
   * - ``res_ready``
     - ``res_data[91]``
     - 6
     - +13.8 ps
   * - ``res_ready``
     - ``res_data[42]``
     - 6
     - +14.2 ps
   * - ``refine.gen_engine[0].engine_unit.rotate.operand_real[2]``
     - ``refine.gen_engine[0].engine_unit.rotate.real_cosine[2][16]``
     - 21
     - +15.6 ps

The first four are the result buffer's output register, which loads its next entry when ``res_ready`` is high. The
port's 400 ps input budget counts from the reference register's clock arrival, and the remaining 372 ps of the path
are the input buffer, the load decision (two gates), one buffer to 86 loads and each bit's data multiplexer. The fifth
is the engine's tone rotation, an operand times a cosine entry with its rounding in one cycle, which was release-1.2's
worst path (+14.1 ps) and moved with the new placement of the tree stage's buffers.

.. list-table:: Hold, func at FF
   :header-rows: 1

   * - Start
     - End
     - Logic depth
     - Slack
   * - ``fft.stage_2.butterfly_one.delay.ram_delay.ram.write_data[22]``
     - ``fft.stage_2.butterfly_one.delay.ram_delay.ram.macro_write_data[22]``
     - 2
     - +4.8 ps
   * - ``peak_search.banks[0].bank_memory.wd_in[11]``
     - ``peak_search.banks[0].bank_memory.write_data[11]``
     - 1
     - +5.8 ps
   * - ``framer.out_data[24]``
     - ``sample_banks.banks[2].bank_memory.write_data[24]``
     - 2
     - +5.9 ps
   * - ``pairing.down_frequency[17]``
     - ``pairing.s0_down_frequency[1]``
     - 3
     - +5.9 ps
   * - ``sample_banks.banks[2].bank_memory.address[7]``
     - the bank's memory, ``addr_in[7]``
     - 3
     - +5.9 ps

Each is a short path into a register whose clock comes later than its source's. The memory-side flops of the FFT
delays, the spectrum banks and the sample banks sit behind their memory's gate, whose branch the tree builder balanced
with a chain of delay buffers. On the worst path the capture clock arrives 62.6 ps after the launch clock (five delay
buffers below the leaf, then the memory gate), against a source flop under the stage's gate, and one hold buffer and
an inverter make up the data path. The ECO left each of these at 6 ps or more on its estimate, and the new route of
the unchanged wires took 1.27 ps from the first (eco-reroute, above). The pairing's first stage captures the down list
on its own gate, and the sample bank's address path ends at the memory's 50 ps hold in its views. Shift at FF has the
same first three paths (+4.8, +5.8 and +5.9 ps), and hold at SS is +12.4 ps at worst, from ``scan_in[5]``.


Power
=====

``make power`` on release-1.2b's final database, netlist and SPEF (run power-1.2c, commit f3e99e1's scripts, with the
memories' read arcs and the first transitions corrected as in Corrections) gives the figures below, each memory at 1.2
mW. The gate-level run passed (BENCH PASS, 16 of 16 results, 1,024 cycles per pixel), and the windows are
release-1.2's to within 0.1 ns. The steady figure equals sign-off's ``power_mw`` to the microwatt.

.. list-table:: mW at TT
   :header-rows: 1

   * - Window
     - Total
     - Logic
     - Clock
     - Sequential
     - Combinational
     - Memories
   * - steady (3,817.3 to 15,531.1 ns)
     - 34.898
     - 24.086
     - 4.518
     - 7.450
     - 12.119
     - 10.812
   * - whole workload (0 to 18,781.3 ns)
     - 30.139
     - 19.330
     - 3.870
     - 5.980
     - 9.479
     - 10.809
   * - idle (17,472.4 to 18,768.2 ns)
     - 13.235
     - 2.435
     - 1.547
     - 0.590
     - 0.298
     - 10.800

The steady power is 75.4% of release 1.1's 46.266 mW in the same window (target 85%), and idle logic is 10.1% of the
steady logic (target 25%). In idle the ungated ``clk`` tree and trunk (0.86 mW of shared buffers), the fabric domain
(0.25 mW) and the ungated registers of the sequencer, counters and configuration receiver (0.56 mW under rest) take
most of the logic power. Two gates passed a clock edge in the idle window, the counter snapshot's and the writing
sample bank's data register's (Tests for the survivors). By unit the steady figures are within 0.002 mW of
release-1.2's (run power-1.2b), so FFT stage 1 (3.281 mW against 3.00), the framer (1.110 against 1.10), FFT control
(1.103 against 1.10) and the shared clock buffers (1.213 against 1.20) stay over their budgets in doc/plan.rst
(Power), and the total within it.


Not checked or still open
=========================

- The release bars' mutants count over all modules is 25 of 30 against 26, since a release counts only the design's
  own bench. Its twelve runs are locked and sign-off allows no thirteenth, and row_history counts as a second bench
  only. Release 1.2 is therefore not signed off at its release bars, and the make's sign-off run, which counts both
  benches, passes. The item cannot stand in signoff/pending either: with the row in place, ``signoff run --only
  mutants`` (commit f3e99e1) failed with "nothing fails under the pending row zalau_dce:mutants:all: remove the row".
- Two gates open in idle against the specification: the counter snapshot's, which repeats without pause, and the
  writing sample bank's data register's, whose gate follows the writing role. The clock-gate idle check holds them to
  their own enable only. The RTL is frozen for this release.
- The ECO's new route took 1.27 ps from one endpoint that ended at +4.80 ps, under the 5 ps margin, and its largest
  loss (5.36 ps, where 13.4 ps were left) came within 0.64 ps of the check's limit. The allowance does not bound the
  route's change away from the margin.
- FFT stage 1, the framer, FFT control and the shared clock buffers stay over their budgets (by 0.28, 0.01, 0.003 and
  0.013 mW), and the trunk holds 78 cells.
- The eco-reroute check times func alone. Shift read the same losses on release-1.2, since the flow's func leaves
  ``scan_en`` free and hold does not depend on the period, and was not timed on release-1.2b.
- Sign-off's proofs leave the mutants of the pairing's issue condition, the engine's weighted product, the counters'
  snapshot load and the peak search's gate undecided, also at ``patience = 10``. The project's proofs, assertion and
  idle check meet them outside sign-off's count.
- The .odb files of the two builds of bfe2946 differ from global route on (by 104 bytes at global route), while
  every DEF compared and the final netlist are equal. What the differing bytes hold was not traced.
