=====================
One-cycle recurrences
=====================

The ZALAU-DCE specification (Timing) keeps ten groups of registers at one cycle: the engine's phase accumulator,
its complex accumulators A0, A1 and A2, the Newton step's accumulator and division, the candidate frequency update,
the FFT's stage 4 delay of one, the peak search's running top three, the pairing's running best-cost compare and
select with its assigned-peak mask, and the pairing's weaker-power register. No register may be moved across them.

``make check-recurrences``, one of the checks of ``make signoff-own``, times them on the final layout. It extracts
the parasitics with the kit's rules and times setup at SS (0.63 V, 100 C) in mode func, whose constraints carry the
5% derates on cells and nets and 10% on the memories. Its list of recurrences is held in the check itself. Each
entry gives the section of the specification that defines the recurrence, the register count from the RTL's
widths and the RTL names of its registers as patterns, and the engine entries are repeated for every engine found.
A recurrence fails when one of its patterns matches no register, when the count differs, when one of its registers
has no path from the group, or when the worst path from the group back into it has a negative slack. A check that
cannot read its database, its parasitics or its libraries fails as well.

To run it on a new final database (about one minute on route-3's, extraction included):

.. code-block:: text

   make check-recurrences CHECKS_DB=build/RUN/6_final.odb CHECKS_BUILD=build/RUN-checks

The report is ``recurrences/recurrences.txt`` under ``CHECKS_BUILD``. For each recurrence it lists the patterns
with their register counts, the start and end register of the worst path back into the group, the logic depth of
that path and its slack, and then gives the path in full.

Run route-3
===========

The check of this record was run on the final database of run route-3 (commit d101323, the frozen RTL) and passed
all ten recurrences with a worst slack of +47.7 ps in the Newton step's division. These slacks are estimates,
since the func constraints time the layout against the memories' typical-only views. The figures equal those of
route-3's own checks in the record of the first whole sign-off run. The worst recurrence and the verdict read as
follows.

.. code-block:: text

   engine 0 Newton accumulator and division (specification, Refinement)
         33  refine.gen_engine[0].engine_unit.newton.accumulator_low[*]
         33  refine.gen_engine[0].engine_unit.newton.accumulator_high[*]
          1  refine.gen_engine[0].engine_unit.newton.carry
          1  refine.gen_engine[0].engine_unit.newton.addend_flags[2]
         68  registers, 68 from the RTL's widths
       worst path from refine.gen_engine[0].engine_unit.newton.addend_flags[2] to refine.gen_engine[0].engine_unit.newton.addend_flags[2]
       logic depth 18 cells, 2 buffers among them
       slack 47.7 ps, 68 of 68 registers reached from the group

   PASS recurrences: 10 one-cycle recurrences at SS with OCV, worst slack 47.7 ps (engine 0 Newton accumulator
   and division), parasitics extracted with the kit's rules

The other nine range from +67.9 ps (A1, 17 cells) to +215.4 ps (candidate frequency update, 15 cells).

Run release-1
=============

On the final layout of run release-1 (commit e91fb97) the check passed all ten recurrences, with a worst slack of
+59.4 ps in the Newton step. The slacks are estimates on the typical-only memory views.

.. code-block:: text

   PASS recurrences: 10 one-cycle recurrences at SS with OCV, worst slack 59.4 ps (engine 0 Newton accumulator and
   division), parasitics extracted with the kit's rules

.. list-table::
   :header-rows: 1

   * - Recurrence
     - Registers
     - Worst path's logic depth (cells)
     - Slack
   * - engine 0 phase accumulator
     - 16
     - 15
     - +191.7 ps
   * - engine 0 accumulator A0
     - 44
     - 16
     - +110.9 ps
   * - engine 0 accumulator A1
     - 56
     - 17
     - +111.6 ps
   * - engine 0 accumulator A2
     - 68
     - 17
     - +86.8 ps
   * - engine 0 Newton accumulator and division
     - 68
     - 18
     - +59.4 ps
   * - candidate frequency update
     - 96
     - 16
     - +190.2 ps
   * - FFT stage 4 delay of one
     - 40
     - 17
     - +125.4 ps
   * - peak search top-three list
     - 123
     - 14
     - +140.2 ps
   * - pairing best-cost compare and select
     - 32
     - 13
     - +137.5 ps
   * - pairing weaker power
     - 32
     - 18
     - +116.9 ps

Registers and equivalence
=========================

The table gives each recurrence's registers as release-1's final netlist holds them, under their RTL names. A range
such as ``phase[15:0]`` stands for the single-bit registers ``phase[0]`` to ``phase[15]``. ``ENGINES`` is 1, so
there is only engine 0.

.. list-table::
   :header-rows: 1

   * - Recurrence
     - Specification
     - Registers in the final netlist
     - Count
     - Equivalence with the RTL
   * - phase accumulator
     - Refinement
     - ``refine.gen_engine[0].engine_unit.tone.phase[15:0]``
     - 16
     - equal (release-1)
   * - A0
     - Refinement
     - ``refine.gen_engine[0].engine_unit.accumulate.sum_real[21:0]``, ``sum_imag[21:0]``
     - 44
     - equal (release-1)
   * - A1
     - Refinement
     - ``refine.gen_engine[0].engine_unit.accumulate.weighted_sum_real[27:0]``, ``weighted_sum_imag[27:0]``
     - 56
     - equal (release-1)
   * - A2
     - Refinement
     - ``refine.gen_engine[0].engine_unit.accumulate.square_sum_real[33:0]``, ``square_sum_imag[33:0]``
     - 68
     - equal (release-1)
   * - Newton accumulator and division
     - Refinement
     - ``refine.gen_engine[0].engine_unit.newton.accumulator_low[32:0]``, ``accumulator_high[32:0]``, ``carry``,
       ``addend_flags[2]`` (the division's add or subtract)
     - 68
     - equal (release-1)
   * - candidate frequency update
     - Refinement
     - ``refine.candidate_stepped[0][15:0]`` to ``refine.candidate_stepped[5][15:0]``
     - 96
     - equal (release-1)
   * - FFT stage 4 delay of one
     - FFT
     - ``fft.stage_4.butterfly_two.delay.flop_delay.line[0][39:0]``
     - 40
     - equal (release-1)
   * - top three
     - Peak search
     - ``peak_search.list[122:0]``
     - 123
     - equal (release-1)
   * - best-cost compare and select with the assigned-peak mask
     - Pairing
     - ``pairing.best_valid``, ``best_cost[18:0]``, ``best_up[1:0]``, ``best_down[1:0]``, ``best_hypothesis[1:0]``,
       ``mask_up[2:0]``, ``mask_down[2:0]``
     - 32
     - equal (release-1)
   * - weaker power
     - Pairing
     - ``pairing.finish_minimum[31:0]``
     - 32
     - equal (release-1)

Equivalence run: release-1 (commit e91fb97).

The sign-off ``rtl`` check compares the final netlist with the RTL register by register, and only a run in which it
passes shows that no register was moved across a recurrence. On route-3 it was open, with 581 of 8,974 registers'
next states differing. Since then the synthesis maps flop arrays and case tables to flops before its own memory
passes, so that every register keeps its RTL name and place (commit ccc6ffd). In run release-1 ``rtl`` passed with
every one of the 9,173 registers and every output equal to the RTL's (``PASS rtl 7 of 7 items passed``), and every
register in the table is found in release-1's final netlist under the name given, with the count given.

Bad inputs
==========

``make check-bad-inputs`` runs the check on two faulty copies of the final database. With four hold buffers in
front of ``pairing.best_cost[0]`` it fails that recurrence alone (-290.7 ps on route-3's database). With the 32
registers ``pairing.finish_minimum`` renamed, it fails with ``pattern pairing.finish_minimum[*] matches no register``
and ``0 registers match, the RTL's widths give 32``. Both cases take about one minute each.

Limits of the check
===================

The register counts are the RTL's widths typed into the check, so a change of width in the RTL must be made there
too. The derates come from the func constraints as they are read, and the check does not read them back. It reports
the worst path of each group only. The groups are the registers that close each loop, so a pipeline register in
front of a recurrence (the weighted sample in front of A1, for example) is not timed here.
