====
Runs
====

Every figure below comes from the run named in the first column, on the commit in the second. Timing is func at SS
(0.63 V, 100 C) with 27 ps setup uncertainty, 5% derates on cells and nets and 10% on the memories, scan flops and
clock gates in. Up to place-4 the clocks are ideal and the wires estimated from placement; route-1 and cts-40 give the
global route's estimate with the built tree; route-2 and later give sign-off's figures on the extracted layout, hold
at the worse of SS and FF. Every slack rests on the memories' typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - standard-cell area (um2)
   * - synth-e1
     - dffcfe1
     - synthesis, ENGINES = 1
     - 
     - 
     - 
     - 
     - 
     - 71,492
     - 8,900
   * - synth-e2
     - 2f0c1da
     - synthesis, ENGINES = 2
     - 
     - 
     - 
     - 
     - 
     - 90,776
     - 11,100
   * - synth-e3
     - dffcfe1
     - synthesis, ENGINES = 3
     - 
     - 
     - 
     - 
     - 
     - 109,535
     - 13,300
   * - place-1
     - 20b3b94
     - detailed placement, no repair
     - -137.8
     - -40,700
     - not run
     - not run
     - not run
     - 71,492
     - 8,880
   * - place-2
     - 20b3b94 with Booth mapping
     - detailed placement, no repair
     - -107.8
     - -21,787
     - not run
     - not run
     - not run
     - 72,263
     - 8,900
   * - place-3
     - fe7d00a
     - detailed placement with setup repair
     - -8.7
     - -20.7
     - not run
     - not run
     - not run
     - 77,772
     - 10,019
   * - place-4
     - 4063595
     - detailed placement with setup repair
     - +36.3
     - 0
     - not run
     - not run
     - not run
     - 65,840
     - 9,417
   * - route-1
     - fe7d00a RTL, flow of 210726c
     - global route (trial)
     - -35.2
     - -390.5
     - +11.9 SS, +5.0 FF
     - 0
     - not run
     - 83,050
     - 
   * - route-2
     - ea3c246 (RTL of 4063595)
     - detailed route, final, GDS (first routed run)
     - +10.6 (sign-off, extracted)
     - 0
     - +1.6 FF (sign-off)
     - 0
     - 0 (sign-off, 52 windows)
     - 70,702
     - 10,005
   * - cts-40
     - e3f5212 (RTL of 4063595)
     - clock tree and global route on route-2's placement (trial)
     - +4.0 (global route)
     - 0
     - +15.1 SS, +5.0 FF (global route)
     - 0
     - not run
     - 
     - 
   * - route-3
     - d101323 (RTL of 4063595)
     - whole flow with the ECO, GDS, views, whole sign-off run
     - +6.0 (sign-off, extracted)
     - 0
     - +1.95 FF (sign-off)
     - 0
     - 0 (sign-off, 52 windows)
     - 70,792
     - 10,004
   * - closure-1
     - 1921fe2
     - whole make signoff from an empty build: mended synthesis, new power grid, GDS, views, sign-off
     - +3.2 (sign-off, extracted)
     - 0
     - -0.6 FF (sign-off, one endpoint)
     - 0
     - 0 (sign-off, 52 windows)
     - 71,555
     - 10,087
   * - release-1
     - e91fb97
     - whole make signoff from an empty build: SIGNOFF PASS, own checks passed
     - +4.1 (sign-off, extracted)
     - 0
     - +0.4 FF (sign-off)
     - 0
     - 0 (sign-off, 52 windows)
     - 71,554
     - 10,087
   * - eco-1
     - 2b15de7
     - the ECO, fill and final timing on release-1's routed database (flow's figures)
     - +3.9
     - 0
     - +5.2 FF
     - 0
     - 0 router violations
     - 
     - 
   * - release-1.1
     - 11a625f
     - whole make signoff from an empty build: SIGNOFF PASS, own checks and views read-back passed
     - +3.9 (sign-off, extracted)
     - 0
     - +5.2 FF (sign-off)
     - 0
     - 0 (sign-off, 52 windows)
     - 71,637
     - 10,096
   * - power-1.1
     - 902dfc3
     - ``make power`` on release-1.1's final database: 46.25 mW steady, 39.89 mW whole, 16.91 mW idle at TT
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - power-window-1.1
     - 19dafea
     - sign-off's power check on release-1.1's build over the steady window: 46.27 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-1 to cts-22
     - 07654d7
     - the compute tree built again from release-1.1's placement, through the clock-tree stage (cts-16 and cts-21 through global routing)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - restitch-1
     - b93238f
     - scan chains stitched again along the tree from release-1.1's placement, through the clock-tree stage: 1,675 hold buffers against 2,914
     - 
     - 
     - +5.0 FF
     - 
     - 
     - 
     - 
   * - gate-cts-1
     - 5fe3d41
     - the gated RTL through the clock tree with release 1.1's tree settings; 36.81 mW steady on the placement estimate
     - -41.3
     - -139.7
     - +5.0 FF
     - 
     - 
     - 
     - 
   * - gr-1
     - f3b2b9b
     - the gated RTL with the tree for power through global routing; 35.75 mW steady on the route's estimate
     - -4.0
     - -6.4
     - +4.6 FF
     - 0
     - 
     - 
     - 
   * - cts-b1
     - 9daf136
     - the clock tree with the wide-net repeaters and the port-register balance, from gr-1's placement
     - +1.0
     - 0
     - +5.0 FF
     - 
     - 
     - 
     - 
   * - gr-2
     - 9daf136
     - global routing of cts-b1
     - +0.1
     - 0
     - +5.1 FF
     - 0
     - 
     - 
     - 
   * - release-1.2
     - dbf2443
     - whole make signoff from an empty build: SIGNOFF FAIL (mutants, record), 27 passed; own checks passed at 99e6ea4
     - +14.1 (sign-off, extracted)
     - 0
     - +5.4 FF (sign-off)
     - 0
     - 0 (sign-off, 52 windows)
     - 66,771
     - 9,674
   * - power-1.2
     - 99e6ea4
     - ``make power`` on release-1.2's final database: 34.88 mW steady, 30.12 mW whole, 13.26 mW idle at TT
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - power-1.2b
     - c56ce50
     - ``make power`` on release-1.2's final database with the memories' read data annotated and the first transitions corrected: 34.90 mW steady, 30.14 mW whole, 13.24 mW idle at TT
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-fix
     - 2d4859f
     - the clock tree with the re-stitch freeing the old last link's repeaters, from release-1.2's placement (stopped in detailed routing to free memory)
     - +1.0
     - 0
     - +5.0 FF
     - 
     - 
     - 
     - 
   * - release-1.2b
     - bfe2946
     - whole make signoff from an empty build: SIGNOFF PASS, 29 passed; own checks 7 passed; --release FAIL (mutants, 25 of 30 by the design's own bench)
     - +13.3 (sign-off, extracted)
     - 0
     - +4.8 FF (sign-off)
     - 0
     - 0 (sign-off, 52 windows)
     - 66,773
     - 9,674
   * - release-1.2c
     - bfe2946
     - second ``make final`` of the release commit from an empty build: databases byte-equal to release-1.2b's through the clock tree, DEF, netlist and SPEF equal after
     - 
     - 
     - 
     - 
     - 
     - 66,773
     - 
   * - power-1.2c
     - f3e99e1
     - ``make power`` on release-1.2b's final database: 34.90 mW steady, 30.14 mW whole, 13.24 mW idle at TT
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tree-0
     - a6eb570
     - release 1.3's RTL with release 1.2's flow, to the global route (stopped in detailed routing): clock-tree check on the global route's estimate 136.6 ps of global skew and 499.0 ps of insertion at SS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - gr-ref
     - d5a2961
     - release 1.2b's RTL and flow to the global route, as a reference: 91.3 ps of global skew and 445.9 ps of insertion at SS on the same estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tree-1
     - ec02993
     - the clock tree with one delay buffer taken out (85 ps after the mean): 109.3 ps of global skew on the placement estimate (stopped)
     - +2.3 (placement estimate)
     - 0
     - +5.0 FF
     - 
     - 
     - 
     - 
   * - release-1.3
     - c7c5c70, 4e7c303
     - the flow from an empty build, then make signoff: SIGNOFF PASS, 29 passed; own checks 7 passed; --release SIGNOFF PASS, 29 passed (mutants 26 of 30 by the design's own bench)
     - +16.0 (sign-off, extracted)
     - 0
     - +4.8 FF (sign-off)
     - 0
     - 0 (sign-off)
     - 67,119
     - 9,713
   * - power-1.3
     - 4e7c303
     - ``make power`` on release-1.3's final database: 34.99 mW steady, 30.20 mW whole, 13.21 mW idle at TT
     - 
     - 
     - 
     - 
     - 
     - 
     - 

The cell counts of the synthesis runs are Yosys's, with buffers and ties. Those of the placement runs exclude the
memories and the tap cells (3,963 and 3,974). Records: trial_synthesis.rst (synth-e1 to synth-e3), placement.rst (place-1 to
place-3), rtl_timing.rst (place-4), route_trial.rst (route-1), route_first.rst (route-2 and cts-40), signoff_first.rst (route-3), checks_first.rst (the own checks on route-2), closure.rst (closure-1 and
release-1), release_1_1.rst (eco-1 and release-1.1), power_1_1.rst (power-1.1, power-window-1.1 and power-1.2b), release_1_2.rst (cts-1 to
cts-22, restitch-1, gate-cts-1, gr-1, cts-b1, gr-2, release-1.2 and power-1.2), release_1_2b.rst (cts-fix, release-1.2b, release-1.2c and power-1.2c), release_1_3.rst (tree-0, gr-ref, tree-1, release-1.3 and power-1.3), recurrences.rst (the one-cycle recurrences and the equivalence table), views.rst (the hand-off views read back). From route-2 on,
the cell count is sign-off's placed_cells and the area its cell_area_um2 (fill, decap and taps excluded).
