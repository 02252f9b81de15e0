=====================
Power of release 1.1
=====================

Release 1.1 (run release-1.1, commit 11a625f) was measured again with ``make power`` (run power-1.1, commit 902dfc3)
on its final database, netlist and SPEF. The locked testbench's workload runs unchanged on the final netlist in
Verilator (BENCH PASS, 16 of 16 results, 1,024 cycles per pixel), a bound probe prints the event times and dumps one
window's activity as SAIF, and a TT session with propagated clocks reports the power. Each memory counts 1.2 mW, so
every figure is an estimate. Activity covers 99.70% of the pins in every window, and the 789 pins without it are the
786 open ``clkload`` outputs and three unread inputs. Sign-off's power check on the same build, with the steady window
set as in signoff/zalau_dce.toml of commit 19dafea (run power-window-1.1), gave ``power_mw`` = 46.266.

Windows
=======

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - ``clk`` cycles
     - Bounds
   * - steady
     - 3,817.334
     - 15,531.113
     - 13,178
     - first result to last sample
   * - whole
     - 0
     - 18,781.335
     - 21,129
     - the whole run, as sign-off's ``workload_ns``
   * - idle
     - 17,472.447
     - 18,768.174
     - 1,458
     - one cycle after the last gated edge to the final bus read

The result buffer's gate gives its last edge 0.889 ns after the last result, and every other gate has closed before
it. No stage holds a pixel after the last result, so no flush rotation follows. In idle the testbench drives random
values on the sample and bus inputs, and the port registers take them.

Totals
======

.. list-table:: mW at TT
   :header-rows: 1

   * - Window
     - Total
     - Logic
     - Clock
     - Sequential
     - Combinational
     - Memories
   * - steady
     - 46.249
     - 35.449
     - 9.691
     - 12.128
     - 13.631
     - 10.800
   * - whole
     - 39.892
     - 29.092
     - 8.274
     - 10.091
     - 10.727
     - 10.800
   * - idle
     - 16.906
     - 6.106
     - 3.191
     - 2.587
     - 0.327
     - 10.800

Over the whole workload the script reads 0.057 mW (0.14%) above sign-off's 39.835 mW. The clock and sequential groups
agree within 2 uW. The combinational difference of 0.065 mW is spread over about 12,000 cells whose nets toggle
slightly more in this run, and the memories' output nets read no switching here against 10 uW in sign-off. The causes
were found later on release 1.2 (Difference from sign-off, below), and release 1.1 was not measured again. Idle logic
is 17.2% of steady logic, and 5.4 mW of its 6.1 mW is the ungated ``clk`` tree (3.04 mW), the clock pins of the 1,677
ungated flops (2.14 mW) and the fabric domain (0.27 mW).

By unit
=======

A flop, gate or memory belongs to the unit in its name, and every ``hclk`` flop to the fabric. A clock buffer takes
the unit of all the registers below it, or counts as shared. Any other cell takes the unit found most often among its
direct loads, resolved back from the registers.

.. list-table:: Steady window, mW at TT
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Logic
     - Clock
     - Total
     - Idle
   * - framer
     - 2,695
     - 0.466
     - 0.748
     - 0.326
     - 1.540
     - 0.220
   * - FFT stage 1
     - 7,532
     - 1.217
     - 1.625
     - 0.621
     - 3.462
     - 0.386
   * - FFT stage 2
     - 8,586
     - 1.948
     - 1.883
     - 1.194
     - 5.025
     - 0.212
   * - FFT stage 3
     - 7,921
     - 1.610
     - 2.090
     - 0.998
     - 4.698
     - 0.019
   * - FFT stage 4
     - 1,524
     - 0.443
     - 0.356
     - 0.158
     - 0.957
     - 0.005
   * - FFT control and power
     - 3,455
     - 0.473
     - 0.750
     - 0.266
     - 1.489
     - 0.008
   * - peak search
     - 4,184
     - 0.970
     - 0.116
     - 0.640
     - 1.726
     - 0.501
   * - engine
     - 21,714
     - 2.843
     - 5.868
     - 1.824
     - 10.535
     - 0.104
   * - refinement control
     - 1,895
     - 0.523
     - 0.008
     - 0.497
     - 1.028
     - 1.053
   * - pairing
     - 4,594
     - 0.317
     - 0.015
     - 0.229
     - 0.561
     - 0.282
   * - result buffer
     - 2,413
     - 0.004
     - 0.002
     - 0.002
     - 0.008
     - 0.004
   * - fabric
     - 1,401
     - 0.145
     - 0.028
     - 0.143
     - 0.315
     - 0.316
   * - sequencer, banks, counters and the rest
     - 3,449
     - 1.171
     - 0.143
     - 0.700
     - 2.013
     - 1.700
   * - shared clock buffers
     - 283
     - 
     - 
     - 2.092
     - 2.092
     - 1.295

By clock-tree level
===================

A buffer's power includes the switching of the net it drives, so the leaf buffers carry the flops' clock-pin
capacitance. The flops' clock pins are their internal power with every other pin held.

.. list-table:: mW at TT
   :header-rows: 1

   * - Level
     - Cells
     - Steady
     - Idle
   * - trunk from the pin to the gates
     - 11
     - 0.154
     - 0.154
   * - ungated tree above the leaves
     - 37
     - 0.619
     - 0.619
   * - ungated leaf buffers
     - 181
     - 2.147
     - 2.147
   * - clock gates
     - 9
     - 0.015
     - 0.004
   * - tree below the gates above the leaves
     - 111
     - 1.171
     - 0.001
   * - gated leaf buffers
     - 682
     - 5.074
     - 0.005
   * - balancing loads (``clkload``)
     - 786
     - 0.374
     - 0.125
   * - ``hclk`` tree
     - 31
     - 0.137
     - 0.137
   * - flops' clock pins
     - 9,173
     - 8.298
     - 2.266

The tree of release 1.1 has 1,045 clock buffers, 1,011 of them ``BUFx12``, for 882 leaf nets of about eleven flops.
Its buffers, balancing loads and the flops' clock pins take 18.0 mW of the 35.4 mW of logic while streaming.

Gates and registers
===================

.. list-table:: Open fraction of each gate (rising ``GCLK`` edges over ``clk`` edges)
   :header-rows: 1

   * - Gate
     - Steady
     - Whole
     - Idle
   * - FFT stage 1, 2, 3, 4
     - 0.696, 0.750, 0.769, 0.779
     - 0.544, 0.585, 0.600, 0.608
     - 0
   * - framer
     - 1.000
     - 0.778
     - 0
   * - peak search
     - 0.773
     - 0.599
     - 0
   * - engine
     - 0.841
     - 0.655
     - 0
   * - pairing
     - 0.117
     - 0.106
     - 0
   * - result buffer
     - 0.003
     - 0.004
     - 0

A flop's load fraction is the share of the clock edges it receives at which its output changes. In the steady window
3,656 of the 9,173 flops load at 5% or less of their edges, and their clock pins alone take 3.02 mW. The largest such
groups are the pairing's (751 flops, behind a gate open 12%), the peak search's lists and thresholds (651), the
sequencer's tags and the banks' registers (625), the engine's pass and Newton registers (428), the refinement's list
copies (388, on the free clock), the result buffer (307) and the fabric (278). The framer's gate is open at every edge
while its stages load one cycle in four. Inside a stage's window the transform takes a point at every cycle, so its
point registers cannot be gated on a point valid, but the stages were clocked 200 to 280 cycles a transform before
their first point, and every flop of the delays of 16, 8 and 4 was clocked at each point.

Hold buffers
============

The clock-tree stage's repair added 2,914 hold buffers, global routing 84 and the ECO 170 (3,168 in the final
database, 0.395 mW while streaming). Each was assigned to the worst hold path through it, on the database of the stage
that added it.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Power (uW, whole)
   * - scan link, a gated flop and an ungated one
     - 1,043
     - 30.6
   * - scan link, flops behind different gates
     - 483
     - 37.1
   * - scan link, another leaf under the same gates
     - 64
     - 5.1
   * - functional path, a gated flop and an ungated one
     - 224
     - 37.0
   * - functional path, other gates or leaves
     - 12
     - 1.6
   * - memory inputs (50 ps of hold in the views)
     - 1,208
     - 154.3
   * - ports
     - 134
     - 52.7

On the repaired scan links the capturing flop's clock came 48 to 54 ps after the launching one's at the median, the
delay of a clock gate and its branch. 1,356 of the tree stage's 1,400 scan-link buffers sit on links that cross a
gate boundary. The 5 ps margin alone accounts for 292 of the tree stage's buffers and 165 of the ECO's 170.

The 11 cells without a load are comparator bits of wires that the RTL keeps for the compare trees' structure
(``peak_search.nibble_greater``, ``nibble_equal``, ``pairing.reverse_part_greater``, ``reverse_part_equal``). The
technology mapping rebuilt each bit inside its readers, and ``opt_clean -purge`` keeps the driver of a kept wire.

Difference from sign-off
========================

On release 1.2 (run power-1.2, commit 99e6ea4) the script read 34.875 mW over steady streaming against sign-off's
``power_mw`` of 34.897 mW on the same build, and the memories' output pins drew no switching power in any window.
Sign-off's power check computes power at TT on the release's layout, with an activity per pin from its own simulation
of the workload, the memory views with internal power and leakage removed and no clocks defined. Set against the
script's per-instance power over the steady window, it shows the script 0.0265 mW low on the memories and the flops
behind them and 0.0051 mW high on every other cell.

.. list-table:: Steady window, mW at TT, summed by instance
   :header-rows: 1

   * - Cells
     - Sign-off
     - power-1.2
     - power-1.2b
   * - the nine memories (output switching)
     - 0.0121
     - 0
     - 0.0121
   * - the 232 flops that the memories' read data feed
     - 0.2333
     - 0.2189
     - 0.2333
   * - every other cell
     - 23.8518
     - 23.8569
     - 23.8529
   * - all cells
     - 24.0972
     - 24.0758
     - 24.0983

The SAIF carries the read data (``rdata_out[3]`` of the 64-word delay memory toggles 3,410 times in power-1.2's
steady window), but the session reported those pins and the data inputs of the flops behind them as ``unknown`` with no
activity. OpenSTA propagates activity only along arcs that its search follows, and it does not follow the views'
``rising_edge`` read arc in a cell without a flop group, so these pins were never visited. Sign-off's copy of each
view makes the read arc combinational, which works there because no clock is defined. In the script's session, which
defines the clocks and propagates them, an arc from the clock pin makes the read data clock nets at 2.25 G
transitions/s (0.427 mW more on the steady activity of power-1.2). The session now reads a copy of each view in which
the read arc is combinational from the read enable (``ren_in``, or ``ce_in`` on the single-port memories). The
views' output slew depends on the load alone, so no slew changes. On power-1.2's steady activity this alone raised
the report's total from 24.075 to 24.101 mW.

Of the 0.0051 mW on the other cells, 0.0040 mW came from the activity file. Verilator's SAIF writer starts
every bit at 0, so its first dump counts a transition on every bit that is 1 when the window opens. In power-1.2 every
tie-high output toggled once per window, and 115,078 pins read exactly one transition more than sign-off's counts over
the steady window. ``window.sh`` now runs the simulation a second time over the window's first picosecond, and
``saif_window.py`` takes that count off each net. A window in which a net switches during that picosecond fails.

.. code-block:: text

   saif window: 11713779 ps, 248062 connected pins with a state, 3 without, 305738 false first transitions taken off
   Macro                0.0000e+00 1.2129e-05 0.0000e+00 1.2129e-05   0.1%
   Total                1.4383e-02 9.6181e-03 9.6049e-05 2.4098e-02 100.0%

.. list-table:: ``make power`` on release-1.2's final database, netlist and SPEF, mW at TT
   :header-rows: 1

   * - Window
     - Total, power-1.2
     - Total, power-1.2b
     - Logic, power-1.2
     - Logic, power-1.2b
     - Memories, power-1.2b
   * - steady
     - 34.875
     - 34.898
     - 24.075
     - 24.086
     - 10.812
   * - whole
     - 30.119
     - 30.138
     - 19.319
     - 19.329
     - 10.809
   * - idle
     - 13.262
     - 13.235
     - 2.462
     - 2.435
     - 10.800

Run power-1.2b is ``make power`` at commit c56ce50 with the power views of ``make power-views`` built in its own
folder. The gate-level run passed again (BENCH PASS, 16 of 16 results), and the windows are power-1.2's. The memories'
column is the nine macros at 1.2 mW each with their output switching. Over steady streaming the script now reads
0.001 mW above sign-off. In that window 84.2% of the pins carry the same transition count as sign-off's, against
44.9% before. The rest differ because the testbench fills the idle bus and sample cycles with random values, which
the two simulators draw differently (``hsel`` switches 2,286 times here and about 2,280 times in sign-off's run), and
because sign-off's window runs from 3,817.0 to 15,532.0 ns. Idle logic is now 10.1% of the steady logic. The false
first transitions weighed most in idle (0.027 mW of its 2.462 mW) and least over steady streaming (0.003 mW).
``make power-bad-inputs`` at the same commit rejected all six of its bad inputs, two of them new: a start dump 10 ns
long and views whose read arcs are already combinational.

Not run: sign-off's power over the whole workload on release 1.2, and release 1.1's windows with the corrected script.
The figures of runs power-1.1 and power-1.2 in these records, in the release record and in the README are left as
those runs gave them.
