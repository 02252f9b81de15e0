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
