=======
Closure
=======

Two whole runs took the frozen design from route-3's two open items to the release. Each was one ``make signoff`` at
8 threads from an empty build/ on a fresh clone. Run closure-1 (commit 1921fe2) carried the mended synthesis, the new
power grid and feed model, the snapshot receiver's RTL change and the flow's reading of the sequential views without
the clock gates' conditions. Run release-1 carried the fixes that closure-1's misses called for. Every timing figure
rests on the memories' typical-only views and is an estimate.

Run closure-1
=============

The flow took 7,347 s in all: detailed route 2,104 s with no violation, and the ECO 2,274 s. The global route had no
overflow (M2 at 41% of its tracks) and read +3.1 ps of setup at SS and +5.0 ps of hold at FF. The ECO found no clock
pin over 58 ps (49.1 ps worst) and hold at -0.0 ps on the extracted wires, and added 19 hold buffers. Sign-off:

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000606 ns (at least 0), fft.controller.read_address[7]$_SDFF_PP0_/QN to
                fft.stage_2.twiddle.rotation.imaginary_part.cd_partial[8]$_DFF_P_/SI; 1 of 18730 endpoints miss
    FAIL  rtl          7 of 8 items passed
            fail pending/*: nothing fails under the pending row zalau_dce:rtl: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row zalau_dce:ir: remove the row
    FAIL  record       15 of 16 items passed
            fail wire_length_um: 3.0843e+05, recorded as 2.9923e+05 (within 5.98e+03)
    SIGNOFF FAIL zalau_dce (not signed off): 25 passed; failed: rtl, ir, slack, record

The project's own checks all passed (``signoff-own: 6 passed, 0 failed``).

Equivalence with the RTL
------------------------

Synthesis now maps flop arrays and case tables to flops before its own memory passes and keeps the sample banks' two
read-bank delays apart (flow/lib/synth.tcl). Every one of the 9,173 registers and every output equals the RTL's, so
``rtl`` passes, with 232 of 28,564 compare points resting on 20,000 random cycles (sign-off's note). The twiddle and
Newton table index flops stand in front of their tables again, as the RTL has them.

Static drop
-----------

Splitting route-3's drop by layer group (scripts/ir_layers.tcl, the specification's Power grid section) put 27.3 of
the 32.0 mV on ``VSS`` in the feed and the M8 and M9 straps, which stood 21.6 um apart for each rail, and fed at one
strap-wide point per bump with only 6 ``VSS`` bumps on the die. M8 and M9 now carry 1.6 um straps every 6.4 um, and
the feed model is balanced: staggered 50 um lattices point-symmetric about the die centre, 12 bumps a rail, each
joining its rail's M9 straps under a 16 um pad (the integration notes' Power section). The grid change costs no
signal track, since signals stay on M2 to M7.

.. list-table:: Worst drop of closure-1's layout, 39.86 mW at TT, by layer group
   :header-rows: 1

   * - Feed model
     - Rail
     - Drop
     - Feed to M8
     - M7
     - M6, M5
     - V4 to V1 stacks
     - Rails
   * - balanced, with pads (sign-off's)
     - VDD
     - 8.85 mV (1.26%)
     - 1.77 mV
     - 0.51 mV
     - 0.48 mV
     - 3.65 mV
     - 2.43 mV
   * - balanced, with pads (sign-off's)
     - VSS
     - 8.36 mV (1.19%)
     - 1.04 mV
     - 0.29 mV
     - 0.54 mV
     - 3.33 mV
     - 3.17 mV
   * - route-3's points on the new grid
     - VDD
     - 9.94 mV (1.42%)
     - 4.42 mV
     - 0.16 mV
     - 0.89 mV
     - 2.81 mV
     - 1.66 mV
   * - route-3's points on the new grid
     - VSS
     - 17.80 mV (2.54%)
     - 10.48 mV
     - 0.29 mV
     - 0.54 mV
     - 3.33 mV
     - 3.17 mV

Sign-off read 1.26% (``ir_drop_mv`` 8.85), matching the first row. Under route-3's own feed points the new grid also
meets 3%. The worst cells sit at the north edge by the history memory's clock buffer (75.2, 125.3 um), where the via
stacks and rails now take most of the drop.

Hold, and the flow's timing against sign-off
--------------------------------------------

Route-3's flow read -5.2 ps of hold at FF in mode ``shift`` where sign-off read +1.95 ps. The kit's clock gates carry a
``when`` condition on their CLK to GCLK arcs, so with ``scan_en`` at 1 the timer passed no edge through a gate and left
its registers untimed, which also moved the mean clock arrival that the port budgets follow. Sign-off reads copies
without the condition. The flow now reads the same copies (``make kit-views``), and on route-3's layout its shift hold
at FF read +2.0 ps, as sign-off's.

Closure-1 showed two more differences. Its final timing read +12.6 ps of setup at SS where sign-off read +3.2 ps, on
``res_ready`` to ``res_data``. The port budgets take their reference register from the clock arrivals at the moment the
constraints are read, and the flow read them before the extracted wires. It chose
``config_receive.threshold_down[13]``, 8.6 ps before the mean arrival on the extracted wires, where sign-off chose
``refine.gen_engine[0].engine_unit.newton.a2_imag[29]``, 0.002 ps from it. The ECO and the final timing now read the
wires first, and the final timing takes one corner a session, as sign-off does.

The hold miss of -0.6 ps at FF is a scan link from ``fft.controller.read_address[7]`` to a flop on another gated branch.
The ECO repaired hold to 5 ps on the extracted wires and then routed every signal net again, clock nets included, so
the link was timed on clock wires that no longer existed. The ECO now keeps the clock nets' wires unless it changed
them.

ECO routing
-----------

The ECO still routes every data net again. Route-3's route of the touched nets alone stopped with DRT-1231 on the scan
enable pin of ``pairing.down_power[58]``, a flop beside a new hold buffer: the router works out a cell's pin access from
its neighbours, and with the new buffer abutting it found no access point for that pin, which mattered once its
repair of the violations round the new cells ripped up that untouched net. A trial on route-3's routed database kept
new cells a site apart from their neighbours, routed the touched nets and the nets of the cells beside them, and fell
back to every net on an error. It was stopped before its result, since its first routing pass had reached 21 GB and
30% of the die after 6 minutes and a flow run needed the memory. Touched-net routing is therefore not used.

Run release-1
=============

Release-1 (commit e91fb97) differs from closure-1 in the ECO, which keeps the clock nets' wires and reads the
extracted wires before the constraints, in the final timing, which reads them first and takes one corner a session,
and in records and checks that no stage reads. Its databases equal closure-1's byte for byte up to the clock tree,
and the global route's DEF and guides are equal too. The ECO again found hold at -0.0 ps on the extracted wires and
added 19 hold buffers (87 cells added or resized, 174 nets touched); detailed route took 2,091 s and the ECO 2,520 s.
The flow's final timing now reads what sign-off reads: setup +4.1 ps at SS and hold +0.4 ps at FF, against sign-off's
+4.065 and +0.441 ps.

::

    PASS  slack        36 of 36 items passed, 167 s
    PASS  ir           2 of 2 items passed, 474 s
    PASS  rtl          7 of 7 items passed, 543 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zalau_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --record`` on the same build wrote release-1's figures to runs/signoff.csv, and ``signoff run --release``
then gave ``SIGNOFF PASS zalau_dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

.. list-table:: Five worst setup paths at SS (mode func; shift's worst is +654.8 ps)
   :header-rows: 1

   * - Start
     - End
     - Logic depth
     - Slack
   * - ``res_ready``
     - ``res_data[23]``
     - 7
     - +4.1 ps
   * - ``res_ready``
     - ``res_data[101]``
     - 7
     - +7.2 ps
   * - ``res_ready``
     - ``res_data[22]``
     - 7
     - +8.3 ps
   * - ``res_ready``
     - ``res_data[20]``
     - 7
     - +8.4 ps
   * - ``res_ready``
     - ``res_data[80]``
     - 7
     - +9.2 ps

.. list-table:: Five worst hold paths at FF (the same in func and shift)
   :header-rows: 1

   * - Start
     - End
     - Logic depth
     - Slack
   * - ``fft.controller.read_address[7]``
     - ``fft.stage_2.twiddle.rotation.imaginary_part.cd_partial[8]`` (SI)
     - 0
     - +0.4 ps
   * - ``pairing.frame[1]``
     - ``peak_search.banks[0].bank_memory.wd_in[17]`` (SI)
     - 0
     - +1.0 ps
   * - ``fft.stage_1.butterfly_two.delay.ram_delay.ram.read_data[8]``
     - ``fft.stage_1.butterfly_two.delay.out_data[8]``
     - 2
     - +3.6 ps
   * - ``config_cost_limit[10]``
     - ``fft.stage_2.butterfly_two.delay.flop_delay.line[8][15]``
     - 2
     - +4.4 ps
   * - ``config_cost_limit[9]``
     - ``fft.stage_2.butterfly_two.delay.flop_delay.line[13][11]``
     - 2
     - +4.4 ps

Logic depth counts the cells between the two registers (scripts/worst_paths.py on sign-off's reports). The setup paths
are the result buffer's next state, which ``res_ready`` drives directly within its 400 ps budget (design review S2).
The two worst hold paths are scan links from a register's ``QN`` straight to the next scan input, across two gated
branches of the tree. The ECO repairs hold to 5 ps on the extracted wires, yet these two ended under it. The cause,
found for release 1.1, was the repair's own estimate of the nets that it tried (runs/release_1_1.rst).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - route-3
     - closure-1
     - release-1
   * - verdict
     - OPEN (rtl, ir)
     - FAIL (slack, stale pending rows, record)
     - PASS
   * - setup at SS
     - +6.0 ps
     - +3.2 ps
     - +4.1 ps
   * - hold at FF
     - +1.95 ps
     - -0.6 ps
     - +0.4 ps
   * - static drop
     - 4.57% (VSS)
     - 1.26% (VDD)
     - 1.26% (VDD)
   * - registers differing from the RTL
     - 581
     - 0
     - 0
   * - power at TT
     - 39.43 mW
     - 39.86 mW
     - 39.83 mW
   * - placed cells
     - 70,792
     - 71,555
     - 71,554
   * - wire length
     - 299,231 um
     - 308,426 um
     - 307,298 um
