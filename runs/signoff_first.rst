=============================================
First whole sign-off run (route-3)
=============================================

Run route-3 is the frozen RTL (that of commit 4063595) through the whole flow, ECO included, at 8 threads. The
sign-off run was ``signoff run signoff/zalau_dce.toml -j 12 --record`` on its final database and GDS, with the
configuration and flow of commit d101323. Every slack rests on the memories' typical-only views and is an estimate.

The run
=======

Stage times (seconds): synthesis 146, floorplan to power grid 84, global placement 165, scan stitch 37, detailed
placement 86, clock tree 237, global route 517, detailed route 2,369 (peak 22.3 GB), ECO 91 + 2,467 (peak 24.4 GB),
final 111, stream 16, final timing 81 and 60, views 215.

The flow's reports::

    clock tree at cts: clk: 8962 sinks, mean arrival SS 311.2 ps, FF 192.3 ps, sink arrivals at the slow corner
        300.8 to 369.1 ps, worst clock slew 53.9 ps, 0 pins over 60 ps
    timing at cts: SS setup WNS 8.3 ps TNS 0.0 ps, SS hold WNS 12.1 ps TNS 0.0 ps, FF setup WNS 232.7 ps
        TNS 0.0 ps, FF hold WNS 5.0 ps TNS 0.0 ps
    [INFO RSZ-0032] Inserted 2534 hold buffers.
    clock tree at global_route: clk: ... worst clock slew 61.4 ps, 1 pins over 60 ps
    timing at global_route: SS setup WNS 0.4 ps TNS 0.0 ps, SS hold WNS 13.8 ps TNS 0.0 ps, ... FF hold WNS 5.0 ps
    detail route: 0 violations
    eco: worst clock slew 50.5 ps on the routed wires, 0 nets with a pin over 58.0 ps
    eco: 0 clock nets to mend, hold WNS -4.1 ps on the extracted wires
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 0 clock nets mended, 17 cells added or resized, 33 nets touched
    timing at final_func: SS setup WNS 6.0 ps TNS 0.0 ps, SS hold WNS 17.1 ps TNS 0.0 ps, FF setup WNS 204.9 ps
        TNS 0.0 ps, FF hold WNS 2.0 ps TNS 0.0 ps

The global route's one pin over 60 ps (61.4 ps at ``clkbuf_leaf_49_fft.clock_4/A``) read 50.5 ps on the extracted
wires. Before the ECO the final layout missed hold by 4.1 ps at FF on ``scan_in[6]`` to the first flop of chain 6.
The ECO's first detailed route of the touched nets alone stopped with DRT-1231 (``pairing.down_power[58]$_SDFFCE_PN0P_/SE``
without an access point, a net it had not touched); the ECO now routes every signal net again on the guides
(commit d93f546), which took 41 minutes and ended with no violation. The flow's own final timing of mode shift read
-5.2 ps of hold at FF (40.4 ps TNS); sign-off, which times shift with its own case analysis, found no miss there.

The sign-off command's lines
============================

::

    SIGNOFF FAIL zalau_dce (not signed off): 25 passed; failed: ir, slack; open: rtl; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row zalau_dce:slack: remove the row
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.3331 % (at most 3), 23.3 mV at clkbuf_repeater_6 (16.47, 31.05)
            fail drop/VSS: 4.5671 % (at most 3), 32 mV at clkbuf_repeater_6 (16.47, 31.32)
    OPEN  rtl          4 of 6 items passed
            fail outputs: 2 of 163 outputs differ from the RTL: res_data[110], res_data[111]
            fail registers: 581 of 8974 registers' next states differ from the RTL: fft.stage_3.twiddle.rotation.cosine[0], ...

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid,
routing, power, drc (0 violations; 27,996 markers in rules that stock blocks break too, not judged), lvs, corners,
parasitics, clocks, electrical, sdc, constrained, exceptions, goals.

Figures: setup +6.0 ps at SS (func), +138.5 ps at TT, +202.3 ps at FF; hold +1.95 ps at FF, +8.0 ps at TT, +17.1 ps
at SS, the same in shift; clock insertion 293.9 ps at SS on clk and 103.1 ps on hclk, 55.6 ps of skew; 70,792 placed
cells, 10,004 um2 of cells, 54.0% utilisation; 299,231 um of signal wire, 721,614 vias, no router violation; power
39.43 mW at TT on the workload (internal 18.66, switching 9.86, leakage 0.11; clock 8.21, sequential 10.17,
combinational 10.24; the memories 10.81 mW, that is 9 x 1.2 mW through their power views, design review R16).

The project's own checks (``make signoff-own`` on the same database) all passed: four-state simulation, SLVT 10.15%
(7,183 of 70,792 cells), clock slew under 60 ps at every clock-tree pin in func and shift at SS, TT and FF with the
port registers within 30 ps of the mean, scan shift of the 8 chains with every flop's place, floorplan (utilisation
54.38%, keep-out, pins, macros, layers, chains) and the ten one-cycle recurrences (worst +47.7 ps, the Newton step).

Diagnosis and what followed
===========================

slack: the pending row was written for the flow's own shift hold figure, which sign-off does not share; the row went
and slack passes.

With signoff/pending holding only the two misses below (commit 0aa398a), the whole run was made again on the same
layout, without ``--record``::

    SIGNOFF OPEN zalau_dce (not signed off): 27 passed; open: rtl, ir; not applicable: frozen, antenna, rebuilt,
        levels, faults

The record check then compared the run's figures with runs/signoff.csv and passed.

ir: the worst drop lies at the south-west, 32 um from the nearest VSS feed point and 21 um from the nearest VDD one.
The assumed bump lattice (doc/integration.rst, Power) gives VSS 6 points and VDD 12 on this die, none of VSS in the
west 48 um, and the M8 and M9 straps at a 21.6 um pitch do not spread the current far enough. The miss stands in
signoff/pending; a denser top grid, or the chip's real bump positions, is the next step, and needs the power grid and
everything after it built again.

rtl: no functional difference was found. The final netlist and the RTL ran side by side under the bench (12 cases,
two seeds, about 1.15 million cycles, a scratch run that is not committed) with no output mismatch, while one flipped netlist bit was caught 16 times out
of 16, and every register that the check flags equals its RTL partner in every traced cycle. The check's
counterexamples come from start states that cannot occur, because Yosys's memory passes changed registers before
the names were kept: the FFT's flop delay lines and the bank-select delays were widened and renamed
(``line[i][j]`` became ``line[i/8][(i%8)*34+j]`` in stage 2), the index flops of the six twiddle cosine tables and
of the Newton step's operation table were moved behind their tables (which breaks the plan's "synthesis does not
retime", though no recurrence is involved), and equal or constant flops were merged (``res_data[110]`` and
``[111]`` into ``[109]``, all three 0 from reset). A ``[[retimed]]`` entry does not excuse the points that differ.
The mend is in synthesis: map flop arrays and case tables to flops and logic (``memory_collect``, ``memory_map``)
before synth's own memory passes, and keep the refine bank delay's flops from merging. Replayed with the check's own
comparison on such a netlist, every item passed (235 multiplier and accumulator points on random runs with no
difference), at 9,172 flops instead of 9,233 and 11,694 um2 instead of 11,649 after synthesis. That change needs
the whole flow and sign-off again and has not been made; the miss stands in signoff/pending.
