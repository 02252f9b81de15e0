===========
Release 1.2
===========

Release 1.2 recovers power at the function, clocks and outline of release 1.1. Release 1.1 drew 46.27 mW at TT over
steady streaming, and its clock tree and the flops' clock pins took 18.0 mW of the 35.4 mW of logic, while 3,656 of
its 9,173 flops changed state at 5% or less of the edges that they received (power_1_1.rst). The register groups that
load far less often than their unit's gate opens now have gates of their own, the compute tree is built for power,
and the scan chains follow the tree. RELEASE_SUMMARY

Register groups
===============

Each unit's data was measured on the workload run of the testbench on RTL, with a probe bound into a copy of the
testbench that counts the cycles in which each load enable and each gate enable is true. The framer's three pipeline
stages load one cycle in four under a gate that is open at every edge while streaming. Inside a transform window the
FFT takes a point every cycle, so its point registers cannot be gated on a point valid, but stages 2 to 4 were clocked
200 to 280 cycles a transform before their first point, and every flop of the delays of 16, 8 and 4 at every point.
The list copies, thresholds, tags, Newton captures, pairing registers, configuration copy and counters load once a
pixel, a pass or a transfer (0 to 5.5% of the cycles). The specification lists the groups with their open fractions
(Clocking, Register group gates) and each change with its reason (RTL freeze).

The gated RTL holds 9,204 flops (9,173) and 76 clock gates (9). The testbench passes all twelve runs at one engine, and
at two and three engines, the unit benches and both proofs pass, and the four-state check passes with 76 gates open in
both resets. The refinement's pass frequency (19 bits) keeps its hold multiplexer, since its enable reaches it with
66 ps of slack. Gates on ``hclk`` for the programmed registers, the shadow and the snapshot receiver passed the
testbench but failed the four-state check, which expects every gate open four ``clk`` cycles into a compute reset and
so cannot judge a gate of the fabric domain; they are not in the design.

On trial gate-cts-1 (the gated RTL through the clock-tree stage with release 1.1's tree settings), ``make power`` on
the placement estimate read 36.81 mW over steady streaming against 46.25 mW for release 1.1, and 2.66 mW of idle
logic. The flops' power fell from 12.13 to 7.48 mW and the clock network's from 9.69 to 6.29 mW.

Clock tree
==========

Trials cts-1 to cts-22 built the compute tree again from release 1.1's placement. Power is ``report_power`` at TT with
the clocks at their own frequency and default data activity, so it compares trees and is not a workload figure.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Clock buffers
     - Load cells
     - Clock power (mW)
     - Slew at SS (ps)
     - Insertion, skew, port-register skew at SS (ps)
     - Hold buffers
   * - release 1.1
     - leaves of about ten flops on ``BUFx12``, balancing load cells
     - 1,053
     - 786
     - 12.70
     - 56.8
     - 361.0, 57.7, 21.9
     - 2,914
   * - cts-1
     - ``BUFx4f`` to ``BUFx12``, 30 flops within 50 um, no load cells
     - 573
     - 0
     - 9.66
     - 104.5 (146 pins over 60)
     - 360.8, 77.1, 34.3
     - 3,080
   * - cts-2
     - 20 flops within 35 um on ``BUFx8``
     - 568
     - 0
     - 6.98
     - 85.1 (9 pins)
     - 327.8, 62.0, 21.8
     - 2,627
   * - cts-3
     - ``BUFx16f`` trunk
     - 570
     - 0
     - 7.06
     - 64.3 (2 pins)
     - 342.5, 83.0, 23.1
     - 2,579
   * - cts-6
     - cts-3 with ``BUFx6f`` leaves
     - 580
     - 0
     - 6.96
     - 75.7 (6 pins)
     - 368.3, 105.3, 37.3
     - 2,828
   * - cts-10
     - cts-3 with buffers every 40 um
     - 635
     - 0
     - 7.81
     - 44.4
     - 406.8, 108.4, 34.3
     - 3,615
   * - cts-16
     - cts-3, the slew repair run again after the constraints are read
     - 572
     - 0
     - 7.09
     - 59.8
     - 342.5, 80.9, 27.0
     - 2,576

Leaves of 20 flops within 35 um are held under 40 ps by a ``BUFx8`` with three leaves upsized, and took the clock
network from 12.70 to 7.0 mW. Larger leaves broke the slew limit, ``BUFx6f`` leaves spread the arrivals to 105 ps, and
buffers every 40 um met slew but added a stage, 108 ps of skew and 3,615 hold buffers. The tree builder places each
gate at the centre of its flops' box whether the gate is moved before or not, so the flow moves none. Without load
cells the global skew at SS rose from 57.7 to about 81 ps.

On the gated RTL (trial gr-1) the same settings left 16 clock pins over 60 ps at the clock-tree stage, all on the
ungated register tree: with the memories' flops gated, it serves about a thousand flops spread over the die, and two of
its nets spanned 70 by 80 um with seven or eight loads, which the slew repair left alone as nets of few loads. The
repair now gives each half of the loads of such a net a repeater at its centre, when the net has four or more loads
spread over more than 40 um (trial cts-b1: worst 55.9 ps on the check's placement estimate). Those repeaters and the
tree builder's delay chains then put the framer's input registers 41.6 ps after the mean arrival, against the
port-register bar of 30 ps. While a register behind the sample or result ports lies more than 10 ps after the mean,
the flow now takes out a delay buffer on its clock path. On cts-b1 three were taken out, and the port-register skew at
SS was 17.3 ps. After the stage's repair setup was +1.0 ps at SS and hold +5.0 ps at FF, and global routing (gr-2) left
+0.1 ps and +5.1 ps with no overflow and seven clock pins over 60 ps (61.1 ps) on the route's estimate, which the ECO
mends on the extracted wires.

The deeper tree raised the insertion delay and the spread. The specification's limits were derived again from
cts-b1 (Clocking, Clock tree).

Scan chains and hold buffers
============================

Release 1.1 holds 3,168 hold buffers: 2,914 from the clock-tree stage, 84 from global routing and 170 from the ECO.
1,590 of them lie on scan links, 1,526 of those between a gated and an ungated flop or between flops behind different
gates, where the capturing flop's clock came 48 to 54 ps after the launching one's. The chains were stitched by
location before the tree existed. They are now stitched again once the tree is built (flow/lib/scan_restitch.tcl),
each chain with the same flops, grouped by their gates and ordered from a later mean arrival to an earlier one, with
each chain starting at the group nearest its mean so that its ends, which are port registers, stay near the mean. On
release 1.1's placement (trial restitch-1) the clock-tree stage then added 1,675 hold buffers in place of 2,914, and
13 scan-link buffers in place of 1,400, for 27.8 mm of scan wire against 18.2 mm. The memory inputs' 50 ps of hold
(1,208 buffers in release 1.1) are unchanged.

Cells that serve no function
============================

The 11 comparator cells without a load were bits of wires that the RTL keeps for the compare trees' structure. The
technology mapping rebuilt each bit inside the gates that read it, and ``opt_clean -purge`` keeps the driver of a kept
wire. Synthesis now removes the keep attribute from wires once the mapping is done, and fails on a cell without a load
or an input without a driver (reports/synth_loads.txt). On release 1.1's netlist the check lists the 11 cells and
fails. The release 1.1 netlist then loses 14 cells, the 11 and three gates that fed only them. The 786 balancing load
cells are gone with the tree's load cells.

ECO estimate
============

The ECO's hold repair estimates the wires of the nets that it changes from the global route. It now measures that
estimate on the run's own extraction: over the nets into and out of the registers within 16 ps of a hold miss, the
extracted wire against the global route's estimate at the technology's layer RC sets the repair's scale so that the
scaled estimate lies at or below the extraction on 96% of them. On release-1.1's routed database that gave 0.236 over
4,467 nets (median 0.597), against the 0.25 carried before. After the new route the ECO extracts again and reports how
far the wires of the nets that it left unchanged moved. On release-1.1 that was 0.427 fF at the 99th percentile,
against the 0.4 fF on which the 1 ps allowance rests; the allowance itself is not derived again.

RELEASE_RUN
