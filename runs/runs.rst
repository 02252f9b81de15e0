====
Runs
====

Every figure below comes from the run named in the first column, on the commit in the second. Timing is func at SS
(0.63 V, 100 C) with 27 ps setup uncertainty, 5% derates on cells and nets and 10% on the memories, scan flops and
clock gates in, ideal clocks and placement wire estimates. It rests on the memories' typical-only views, so every slack
here is an estimate. Hold and overflow come from run route-1, a trial through global routing; no run has been routed in detail yet.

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
The cell counts of the synthesis runs are Yosys's, with buffers and ties. Those of the placement runs exclude the
memories and the tap cells (3,963 and 3,974). Records: trial_synthesis.rst (synth-e1 to synth-e3), placement.rst (place-1 to
place-3), rtl_timing.rst (place-4), route_trial.rst (route-1).
