=========================
Hand-off views, read back
=========================

``make views`` wrote the hand-off set of run release-1 (commit e91fb97) into build/zalau_dce/views/, and
``make check-views``, a step of ``make signoff``, read each view back as the chip's team would, in a session of its
own. The integration notes (Hand-off views) describe each file. Timing of the small top rests on the memories'
typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - What the session did
     - Result
   * - ``zalau_dce.lef``, ``zalau_dce_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - OpenROAD, one session a corner
     - a top netlist with the block placed at (20, 20) um, a flop on ``smp_valid`` and one on ``res_valid``, an
       ideal clock at the block and at the flops
     - both paths timed at every corner, worst hold 107.1 ps at FF into ``smp_valid``
   * - ``zalau_dce_func.sdc``, ``zalau_dce_shift.sdc``
     - OpenROAD, on the simulation netlist
     - read_sdc with a query that matches nothing or a warning failing the session
     - 2 clocks, no query matching nothing, in each mode
   * - ``zalau_dce.spef``
     - OpenROAD, mode func
     - read on the simulation netlist
     - read
   * - ``zalau_dce_pg.v``
     - OpenROAD
     - linked against the abstracts, each instance's supply pins checked
     - 400,098 instances, each with ``VDD`` and ``VSS`` on the block's nets
   * - ``zalau_dce.gds``
     - KLayout
     - top cell and bounding box against the abstract
     - top cell ``zalau_dce``, 191 cells, 43 layers, 191.592 x 127.710 um

The tools printed:

::

    abstract build/zalau_dce/views/zalau_dce.lef: BLOCK, 191.592 x 127.710 um, 265 signal pins, VDD and VSS on M9,
        77530 obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP
    timing model build/zalau_dce/views/zalau_dce_SS.lib: 265 pins
    SS input block/smp_valid: setup slack 713.7 ps
    SS input block/smp_valid: hold slack 209.1 ps
    SS output block/res_valid: setup slack 667.7 ps
    SS output block/res_valid: hold slack 258.7 ps
    FF input block/smp_valid: hold slack 107.1 ps
    FF output block/res_valid: hold slack 138.7 ps
    build/zalau_dce/views/zalau_dce_func.sdc: 2 clocks (clk hclk), no query matching nothing
    func at SS against zalau_dce_func.sdc alone: setup WNS -159.3 ps, hold WNS -267.3 ps
    netlist build/zalau_dce/views/zalau_dce_pg.v: 400098 instances, each with VDD and VSS on the block's own nets
    layout build/zalau_dce/views/zalau_dce.gds: top cell zalau_dce, 191 cells, 43 layers, bounding box 191.592 x
        127.710 um at (0.000, 0.000)
    PASS check-views: 7 sessions

The block timed alone against its own hand-off SDC misses setup and hold, because the SDC states the port delays as
numbers from the clock pin while the budgets count from the mean arrival at the registers, 315.1 ps later for ``clk``
at SS. The SDC's header states the insertion delay (``clk`` 315.1, 238.7 and 194.9 ps at SS, TT and FF, ``hclk``
105.6, 79.5 and 64.7 ps), which the chip's tree must allow for. ``make check-views-bad-inputs`` gives the same reading an SDC that names ``smp_frame_end`` and an abstract without
``res_valid``. Run on release-1's views, it rejected both for that fault (``port 'smp_frame_end' not found`` and
``abstract pins against the netlist's ports: missing 1 (res_valid)``) and printed ``PASS check-views-bad-inputs: both
bad views rejected for their fault``.

Not read back: the models' clock tree arcs under a propagated clock at the top, and the 920 drivers without
parasitics that OpenROAD reported when the SPEF was read on the simulation netlist of route-3.

Constraints and parasitics read back again
==========================================

The views above were built again from a copy of run release-1's build, with the same layout (every stage to
6_final unchanged), after two faults of the first reading were mended. The SDC and the SPEF were read back by the
sessions of ``make check-views`` below, and the figures are from that build. They rest on the memories' typical-only
views and are estimates.

The block timed alone against its hand-off SDC missed setup by 159.3 ps and hold by 267.3 ps at SS, where the final
timing reads +4.1 and +19.9 ps. The writer replayed the constraints with ``at_mean_arrival`` reduced to ``-clock
CLOCK``, so every port delay counted from the clock pin, while the block's own constraints count it from the clock's
arrival at the register nearest the mean, about 315 ps later for ``clk`` at SS. The writer now keeps the budgets'
numbers and adds ``-reference_pin`` on one named register for each clock. The final timing and sign-off load one
corner a session and take the register nearest that corner's mean, and these differ between SS and FF (for ``clk``
the FF pick arrives 2.3 ps before the SS pick at SS), so the writer names the register whose early and late arrivals
lie nearest those of both picks, and states the offsets in the file. Naming the SS pick alone, as a trial, gave
+4.1 ps of setup at SS exactly.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Final timing, setup and hold (ps)
     - Release 1.0's SDC alone
     - New SDC alone
   * - func, SS
     - +4.1, +19.9
     - -159.3, -267.3
     - +4.0, +19.9
   * - func, FF
     - +179.5, +0.4
     - not read
     - +179.7, +0.4
   * - shift, SS
     - +654.8, +19.9
     - not read
     - +654.8, +19.9
   * - shift, FF
     - +772.5, +0.4
     - not read
     - +772.5, +0.4

The 930 drivers that the SPEF leaves without parasitics on the simulation netlist (920 on route-3's layout) were
traced. Each has no wire: 786 are the outputs of the clock tree's load cells, left open, 130 are memory data bits that
no cell reads, 11 are comparator cells whose nets have no load and 3 are input ports that no cell reads. The names,
the ``assign`` statements, the tie cells and the macro pins all match between the netlist and the SPEF, so the flow's
writers needed no change. The integration notes (Hand-off views) list the drivers by cause. A session now fails on any
unannotated driver whose net reaches another pin or a port.

The new sessions printed:

::

    func at SS against zalau_dce_func.sdc: setup WNS 4.0 ps, hold WNS 19.9 ps; the flow's final timing: setup WNS
        4.1 ps, hold WNS 19.9 ps
    func at FF against zalau_dce_func.sdc: setup WNS 179.7 ps, hold WNS 0.4 ps; the flow's final timing: setup WNS
        179.5 ps, hold WNS 0.4 ps
    shift at SS against zalau_dce_shift.sdc: setup WNS 654.8 ps, hold WNS 19.9 ps; the flow's final timing: setup WNS
        654.8 ps, hold WNS 19.9 ps
    shift at FF against zalau_dce_shift.sdc: setup WNS 772.5 ps, hold WNS 0.4 ps; the flow's final timing: setup WNS
        772.5 ps, hold WNS 0.4 ps
    build/zalau_dce/views/zalau_dce.spef on build/zalau_dce/views/zalau_dce.v: 930 drivers unannotated, none with a
        wire, none partly annotated
      3: input port that no cell reads
      11: cell output whose net has no load
      786: cell output left open
      130: memory output that no cell reads
    PASS check-views: 12 sessions

The writer stated these registers and offsets (early and late arrival less each corner's own pick):

::

    clk   refine.gen_engine[0].engine_unit.newton.piece_3[8]$_DFF_P_/CLK
          SS -0.00 and +0.09 ps, TT -0.04 and +0.24 ps, FF +0.21 and -0.22 ps
    hclk  config_receive.shadow_threshold_down[17]$_DFFE_PP_/CLK
          SS +0.48 and +0.63 ps, TT +0.50 and +0.65 ps, FF +0.63 and -0.28 ps

``make check-views-bad-inputs`` now also gives the timing session the func SDC with its ``-reference_pin`` words
removed, which is release 1.0's form, and the parasitics session the SPEF without the section of ``res_valid``'s net.
All four bad inputs were rejected for their fault:

::

    rejected as expected: [WARNING STA-0366] port 'smp_frame_end' not found.
    rejected as expected: FAIL read-views top: abstract pins against the netlist's ports: missing 1 (res_valid),
        extra 0 ()
    rejected as expected: FAIL read-views timing: func at SS differs by more than 1 ps: setup WNS -159.3 ps against
        the flow's 4.1 ps, hold WNS -267.3 ps against the flow's 19.9 ps
    rejected as expected: FAIL read-views parasitics: unannotated drivers with a wire: 1 (output241/Y)
    PASS check-views-bad-inputs: all four bad views rejected for their fault

Not checked: the timing sessions compare the worst setup and hold of each mode and corner, not each path, and the
SDC was not read at TT against a final timing, which the flow does not run there. The SPEF was read hierarchically
under a top with ``read_spef -path`` only once by hand, in OpenSTA, where the block's drivers were annotated alike
and the drivers of nets crossing the ports stayed partly annotated for want of the top's own parasitics.

Release 1.1
===========

Run release-1.1 (commit 11a625f) built the views from its own layout in its ``make signoff``, and ``make
check-views`` read them back. The models were written without the constraints' output load as well as without the
port drivers, and the SDC names ``refine.gen_engine[0].engine_unit.rotate.imag_high[7]$_DFF_P_`` for ``clk`` and
``config_receive.shadow_threshold_down[17]$_DFFE_PP_`` for ``hclk``. The figures rest on the memories'
typical-only views and are estimates. The sessions printed:

::

    func at SS against zalau_dce_func.sdc: setup WNS 4.2 ps, hold WNS 20.0 ps; the flow's final timing: setup WNS
        3.9 ps, hold WNS 20.0 ps
    func at FF against zalau_dce_func.sdc: setup WNS 179.9 ps, hold WNS 5.2 ps; the flow's final timing: setup WNS
        179.9 ps, hold WNS 5.2 ps
    shift at SS against zalau_dce_shift.sdc: setup WNS 654.4 ps, hold WNS 20.0 ps; the flow's final timing: setup
        WNS 654.4 ps, hold WNS 20.0 ps
    shift at FF against zalau_dce_shift.sdc: setup WNS 772.2 ps, hold WNS 5.2 ps; the flow's final timing: setup WNS
        772.2 ps, hold WNS 5.2 ps
    build/zalau_dce/views/zalau_dce.spef on build/zalau_dce/views/zalau_dce.v: 930 drivers unannotated, none with a
        wire, none partly annotated
    PASS check-views: 12 sessions and the small top at SS FF

``make check-views-top`` read ``zalau_dce_SS.lib`` and ``zalau_dce_FF.lib`` with the abstract into a small top under a
propagated clock. A modelled chip tree brought each clock to the block's pin at 50 ps and to the chip's registers
later by the block's own arrival at the register that its budgets count from (SS ``clk`` 304.8 ps early and 318.3 ps
late, ``hclk`` 95.4 and 100.5 ps; FF ``clk`` 189.3 and 196.3 ps, ``hclk`` 58.2 and 61.7 ps). The top read the
block's own func constraint files, so every budget counted from the chip's registers. The largest difference of each
port group's slack, top less block, was:

.. list-table:: Top less block, worst port of each group (ps)
   :header-rows: 1

   * - Group
     - SS setup, hold
     - SS setup, hold without derates
     - FF setup, hold
     - FF setup, hold without derates
   * - samples in
     - +17.4, +17.2
     - +1.2, +0.6
     - +7.8, +7.9
     - +0.7, -0.5
   * - ``res_ready`` in
     - +29.9, +19.0
     - -0.0, +0.5
     - +16.9, +8.6
     - +0.3, +0.1
   * - AHB-Lite in
     - +26.8, +8.2
     - +1.0, -1.4
     - +13.2, -1.4
     - +1.5, -1.7
   * - results out
     - +5.9, +29.6
     - +5.6, +31.2
     - +3.0, +15.6
     - +2.8, +16.4
   * - AHB-Lite out
     - +5.4, +6.0
     - +5.1, +6.3
     - +1.5, +4.1
     - +1.4, +4.3

Without derates every input agreed within 1.7 ps, against a tolerance of 3 ps, so the insertion delay is counted
once. The derated figures differ because the models carry no derates and the top derates the models' whole arcs.
The outputs differ on hold because each output keeps only its late delay table, which shows most on ``res_valid``.
Outputs and derated figures are held to half the corner's smallest insertion (47.7 ps at SS, 29.1 ps at FF). With
the 5 fF load written into the models, as in release 1.0, the outputs' setup read about 10 ps late at the top
(trial on release-1's layout).

The bad inputs were read on trial eco-1's layout, the same database as release-1.1's up to the GDS:

::

    rejected as expected: [WARNING STA-0366] port 'smp_frame_end' not found.
    rejected as expected: FAIL read-views top: abstract pins against the netlist's ports: missing 1 (res_valid),
        extra 0 ()
    rejected as expected: FAIL read-views timing: func at SS differs by more than 1 ps: setup WNS -163.7 ps against
        the flow's 3.9 ps, hold WNS -267.0 ps against the flow's 20.0 ps
    rejected as expected: FAIL read-views parasitics: unannotated drivers with a wire: 1 (output241/Y)
    PASS check-views-bad-inputs: all four bad views rejected for their fault
    rejected as expected (double): read-top: SS nominal samples in setup: block 331.1 ps, top 643.3 ps, largest
        difference +312.9 ps at smp_valid (clk insertion 318.3 ps, tolerance 3.0 ps), 28 ports
    rejected as expected (flat): read-top: SS nominal samples in setup: block 331.1 ps, top 649.8 ps, largest
        difference +319.5 ps at smp_valid (clk insertion 318.3 ps, tolerance 3.0 ps), 28 ports
    PASS check-views-top-bad-inputs: both bad cases rejected for the insertion

Not checked: the small top covers mode func at SS and FF, not TT, mode shift or the scan ports, and it has no wires
of its own.
