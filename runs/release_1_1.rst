===========
Release 1.1
===========

Release 1.1 keeps the RTL, the floorplan and the outline of release 1.0 and changes the ECO's hold repair, the
hand-off constraints and timing models, and the project's clock-tree check. One trial on release-1's routed database
settled the ECO, and run release-1.1 then built the release from an empty build/. Every timing figure rests on the
memories' typical-only views and is an estimate.

Hold repair against its margin
==============================

Release-1's ECO repaired hold to 5 ps on the extracted wires, yet two scan links ended at +0.4 and +1.0 ps at FF and
five more endpoints under 5 ps. The repair was replayed on release-1's database and extracted wires
(5_2_detail_route.odb and reports/eco_measure.spef), reporting the paths before and after ``repair_timing -hold``
and again on the final database:

::

    fft.controller.read_address[7]$_SDFF_PP0_/QN to ...imaginary_part.cd_partial[8]$_DFF_P_/SI at FF
                        QN load   QN delay   hold time   slack
    before the repair   8.31 fF   44.25 ps             -0.01 ps
    after the repair   10.62 fF   47.69 ps    1.65 ps   5.15 ps
    final (routed)      8.55 fF   44.42 ps    2.95 ps   0.44 ps

    pairing.frame[1]$_DFFE_PP_/QN to ...banks[0].bank_memory.wd_in[17]$_DFFE_PP_/SI at FF
    before the repair                                    0.89 ps
    after the repair    8.92 fF   47.07 ps    3.30 ps   6.49 ps
    final (routed)      6.79 fF   42.75 ps    4.55 ps   0.96 ps

Neither path got a cell. The repair had tried buffers on these nets and, doing so, replaced their extracted wires
with its own estimate from the global route, which it kept after it took the buffers back. The wire capacitance of
the two ``QN`` nets went from 6.66 and 3.71 fF extracted to 8.97 and 5.80 fF estimated, so the launch looked 3.4 and
4.3 ps slower, its slew hid another 1.3 ps of hold time, and the repair counted both links as repaired. Over 2,806
sampled nets the global route's estimate at the technology's layer RC was 1.67 times the extraction at the median,
and the extraction lay below a quarter of the estimate on 4% of them. Between the repair's start and the final
database, the clock arrivals and the rerouted wires moved the two slacks by +0.45 and +0.07 ps only, and the repair
read the same mode and corner as the report, so neither was the cause.

The ECO (flow/lib/eco.tcl) now sets the layers' RC for the repair's estimate to a quarter of the technology's, so a
net that the repair changes is estimated at or below its extraction in most cases, and after each round it reads the
extracted wires back for every net whose pins it left unchanged (flow/lib/spef_filter.py writes the SPEF without the
changed nets) and measures hold again. It repairs to 6 ps: the 5 ps margin and 1 ps for the new route of the
unchanged data wires, which moved 99% of release-1's sampled nets by 0.4 fF or less between the two extractions. It
runs in func and then in shift, each session with its mode's own port budgets, and routes in a third.

Trial eco-1 ran the new ECO on release-1's routed database at 8 threads, then fill, extraction and the final timing:

::

    eco func: 0 clock nets to mend, hold WNS -0.01 ps on the extracted wires
    eco func: round 1 added 169 cells, hold WNS 5.90 ps, 337 nets estimated
    eco func: round 2 added 1 cells, hold WNS 6.03 ps, 338 nets estimated
    eco shift: 0 clock nets to mend, hold WNS 6.03 ps on the extracted wires
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Final timing of release-1 and of trial eco-1 (flow's report, extracted wires)
   :header-rows: 1

   * - Figure
     - release-1
     - eco-1
   * - hold at FF, func and shift
     - +0.4 ps, 7 endpoints under 5 ps
     - +5.2 ps (``peak_search.banks[0].bank_memory.macro/addr_in[5]``)
   * - hold at SS, func and shift
     - +19.9 ps
     - +20.0 ps
   * - setup at SS, func
     - +4.1 ps
     - +3.9 ps (``res_ready`` to ``res_data[23]``)
   * - cells added by the ECO
     - 87
     - 170
   * - ECO time (repair and route)
     - 2,520 s
     - 2,737 s

The two scan links now have buffers, and every endpoint in func and shift at FF meets the 5 ps margin after routing.
The quarter of the layer RC rests on release-1's nets and is not measured again in each run.
