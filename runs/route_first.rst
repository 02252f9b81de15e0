=====================================
First routed run (route-2) and its fixes
=====================================

Run route-2 took the frozen RTL (that of commit 4063595) through the whole flow of commit ea3c246, with 8 threads:
synthesis, floorplan, scan stitch, clock tree, global and detailed routing, fill, extraction and the GDS stream. It is
the first run that reached a routed database. Every slack here rests on the memories' typical-only views and is an
estimate.

Stage times (seconds): synthesis 133, floorplan to power grid 82, global placement 129, scan stitch 35, detailed
placement 71, clock tree 214, global route 400, detailed route 2,188 (peak 22.2 GB), final 107, stream 19.

The flow's own reports
======================

The clock tree was held to 47 ps at SS on the placement estimate::

    clock tree at cts: clk: 8962 sinks, mean arrival SS 307.6 ps, FF 189.6 ps, sink arrivals at the slow corner
        302.7 to 384.6 ps, worst clock slew 48.7 ps, 0 pins over 60 ps
    timing at cts: SS setup WNS 17.4 ps TNS 0.0 ps, SS hold WNS 14.6 ps TNS 0.0 ps, FF setup WNS 245.6 ps
        TNS 0.0 ps, FF hold WNS 5.0 ps TNS 0.0 ps
    [INFO RSZ-0032] Inserted 2751 hold buffers.

On the global route's estimate the same tree read more::

    clock tree at global_route: clk: 8962 sinks, ... worst clock slew 68.7 ps, 11 pins over 60 ps
    timing at global_route: SS setup WNS 3.3 ps TNS 0.0 ps, SS hold WNS 16.4 ps TNS 0.0 ps, FF setup WNS 224.9 ps
        TNS 0.0 ps, FF hold WNS 5.0 ps TNS 0.0 ps

The global route had no overflow and 410,936 um of wire. The detailed route ended with no violation (21,567 markers
after its first pass, 2,817 after the second, none after the last).

The sign-off command on route-2
===============================

``signoff run`` with ``--only layout,timing``, ``--only decks`` and ``--only gatesim,equiv,rtl,structure,crossings``
(three partial runs; the configuration was that of commit 52a2899 less its last crossing change). Its lines, shortened:

- slack: every item passed. Setup +10.6 ps at SS (func), hold +1.6 ps at FF.
- placement, grid, parasitics, corners, antenna, lvs, drc: passed (DRC on 52 of 260 windows, 0 violations; 28,177
  markers in 17 rules that stock blocks break too, not judged).
- electrical: ``slew/func/SS: 9 pins over; worst fft.power.cd_partial[61]$_DFF_P_/D 8.01 ns (at most 0.32)``, the
  same at every corner and in shift.
- structure: ``drivers: 1 nets with drivers that can fight ...: hresp``.
- crossings: ``sample_banks.bank_data[36] (clk) to hresp (hclk)``.
- equiv: ``outputs: 1 of 163 outputs differ ...: hresp``; 9 registers and 112 macro inputs differ.
- power, ir: ``the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR 4.444 ns: scan_out is
  0xfe``.

Diagnosis and fixes
===================

One net, three findings. After ``remove_buffers`` the design's constant-low net bore the name ``scan_out[0]`` and fed
``hresp``, the nine registers, the 112 memory inputs and all eight ``scan_out`` ports through one TIELOx1. The scan
stitch moved each port to a net of its own, but the old net kept the port's name, so the written netlist read it as
the port: the tie and chain 0's end drove one net, and ``hresp`` followed chain 0. That gave the structure, crossing
and equivalence findings. The one tie driving some 120 inputs across the die gave the 8 ns edge. Fixes: the stitch
renames a net that it leaves with a port's name (commit 78b2d9f), and each load of a constant gets a tie cell of its
own (``repair_tie_fanout``, commit 0acd428).

The bench required ``scan_out`` to read 0, which holds for the RTL's tie only; once stitched each bit is its chain's
last flop, which the interface specification leaves free in mode func. The check was taken out of the bench (commit
1eb2e2e).

The clock slew over 60 ps at global route sat on the 18 leaf-buffer inputs of one ``fft.clock_2`` net, driven by a
BUFx24 over about 26 x 21 um. The placement estimate put it at 48.7 ps, under the stage's limit, so the tree's repair
had left it. The repair now holds the tree to 40 ps at placement and splits a slow net of 12 or more loads between its
driver and a copy of it, placed at the far half's centre, so that no load changes level. A trial of that tree (run
cts-40, on route-2's placement) read 56.9 ps worst at global route, no pin over 60 ps, with setup +4.0 ps and hold
+15.1 ps at SS after the stage's repair (commit e3f5212).

The project's own checks on route-2's final database are in runs/checks_first.rst.
