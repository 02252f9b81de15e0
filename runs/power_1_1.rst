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
slightly more in this run, and the memories' output nets read no switching here against 10 uW in sign-off. Neither
cause was found. Idle logic is 17.2% of steady logic, and 5.4 mW of its 6.1 mW is the ungated ``clk`` tree (3.04 mW),
the clock pins of the 1,677 ungated flops (2.14 mW) and the fabric domain (0.27 mW).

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
