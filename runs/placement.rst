=======================================
Placement timing: Booth mapping, repair
=======================================

Run place-1 took the full RTL at one engine through detailed placement with the flow's first settings: flat synthesis
with Yosys's default multiplier mapping, timing-driven global placement, ``repair_design`` and no setup repair. The
report of func at SS ended::

    fft.stage_2.twiddle.rotation.real_part.ab_low[22]$_DFF_P_/D   861.9   976.7   -137.8 (VIOLATED)
    tns -40700

The worst paths were all products. In the transform's twiddle multipliers each 18 x 9 bit partial product took about
30 levels of logic after the default array mapping (676 ps of cell delay from the cosine register to the product
register, before the wires), and the same held for the power multiply, the engine's tone rotation and its weight
products. The Newton step's 66-bit sums came next at -122 ps, and the peak search's lists, behind a select of fanout
238, at -77 ps.

Synthesis now maps every multiplier to a Booth-encoded tree (``synth -booth``). Run place-2 on the same RTL reached
-107.8 ps WNS and -21.8 ns TNS for 1% more cells; adding carry-save adder trees (``-arith_tree``) as well gave -106.0 ps
but a worse TNS (-23.9 ns), so it was not kept. Run place-3 then added ``repair_timing -setup`` on the placement
estimates before the final legalisation.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - violating endpoints
     - cells
   * - place-1
     - -137.8
     - -40,700
     - 760
     - 71,492
   * - place-2
     - -107.8
     - -21,787
     - 602
     - 72,263
   * - place-3
     - -8.7
     - -20.7
     - 5
     - 77,772

The repair resized 3,146 cells and added 204 buffers, and left 13.4% SLVT, 24.7% LVT and 62.0% RVT cells (the limit
is 32% SLVT). The last misses are the Newton step's quotient bit and the engine's squared weight product, both
within 10 ps. The repair took 12 minutes of the 13-minute stage, so the long paths are being cut in the RTL as well,
unit by unit, to leave the repair less to do and to keep margin for the clock tree and routing.

Not checked in these runs: hold (no clock tree yet), the shift mode, the fast corner, and routing.
