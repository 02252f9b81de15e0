=====================================
Trial synthesis and the engine count
=====================================

The plan leaves the number of refinement engines open between one and three, to be set after trial synthesis so that
the placed design comes nearest 49,000 cells. The full RTL was synthesised flat at the SS corner (``make synth``, the
flow's own script: Yosys with ``read_slang``, no retiming, ABC mapped for an 888.889 ps clock with LVT, RVT and SLVT
cells) three times, changing only the default of ``ENGINES`` in ``rtl/zalau_dce.sv``.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - cells
     - flip-flops
     - cell area (um2)
     - run
   * - 1
     - 71,492
     - 7,663
     - 11,600
     - synth-e1
   * - 2
     - 90,776
     - 8,855
     - 13,800
     - synth-e2
   * - 3
     - 109,535
     - 10,034
     - 16,000
     - synth-e3

Each engine adds about 19,000 cells and 1,190 flip-flops, most of them in the tone rotation, the three accumulators
with their weight multipliers and the Newton step. The rest of the slice is about 52,000 cells, of which the transform
takes about 21,600 (almost all in its twiddle multipliers). No engine count comes near 49,000 cells, and one engine
comes nearest, so ``ENGINES`` is 1. The cell counts exclude the scan flops' swap (one for one), taps and the buffers
that placement repair adds, so the placed count is higher again.

With one engine every candidate gets one Newton iteration, and the six passes still fit the pixel period; the bench's
sustained workload measures 1,024 cycles per pixel at one engine.

Two reductions were considered and not made, since both change the structure that the specification fixes: one
Newton unit shared by all engines (about 4,000 cells for each engine past the first) and accumulation by running
prefix sums in place of the weight multipliers (about 3,000 cells an engine).
