==================================================
First clock tree and global route (trial, route-1)
==================================================

Run route-1 took the RTL of commit fe7d00a (before the units' long paths were cut, 72,263 cells after synthesis)
through the flow's new stages: scan flop swap, clock tree, setup and hold repair at SS and FF, and global routing.
The stage scripts were still being written during the run, and the later RTL (run place-4) has not been taken through
them yet. Every figure here rests on the memories' typical-only views and is an estimate.

The clock trees were built at SS with the clock wires estimated on M5 and the memories' clock pins hung on the register
tree after the tree was built. The stage reported::

    clock tree at cts: clk: 7394 sinks, mean arrival SS 298.7 ps, FF 184.5 ps, sink arrivals at the slow corner
        300.9 to 349.3 ps, worst clock slew 55.1 ps, 0 pins over 60 ps
    clock tree at cts: hclk: 283 sinks, mean arrival SS 109.4 ps, FF 64.1 ps, ... worst clock slew 41.2 ps
    [INFO RSZ-0032] Inserted 2280 hold buffers.

Right after the tree, hold missed by 49.9 ps at SS and 36.3 ps at FF on 1,304 endpoints, most of them the memories'
inputs, whose views ask 50 ps of hold. The repair inserted 2,280 hold buffers.

.. list-table::
   :header-rows: 1

   * - point
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - overflow
   * - tree built, before repair
     - -38.5
     - -3,660
     - -49.9
     - -36.3
     - 
   * - after the tree's repair
     - -19.8
     - -81.1
     - +10.1
     - +5.0
     - 
   * - global route, before repair
     - -42.8
     - -9,270
     - +9.0
     - -3.4
     - 0
   * - global route, after repair
     - -35.2
     - -390.5
     - +11.9
     - +5.0
     - 0

Global routing used 16.8% of the resources on M1 to M7 with no overflow and 431,767 um of wire, for 83,050 cells.
The worst clock slew (55.1 ps) is under the 60 ps limit at SS, and the insertion delay (about 300 ps) matches the plan.

The first detailed route (4 threads) stopped at 30% of its first iteration when its memory passed the run's 16 GB
allowance; a second attempt with 2 threads had not finished when this record was written. So routing, DRC, the GDS,
extraction and a whole sign-off run have not happened yet. The setup misses at global route belong to the old RTL;
run place-4 has +36 ps at placement with the new RTL, where the tree's and routing's cost has still to be measured.
