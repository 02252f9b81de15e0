# ZALAU-DCE

ZALAU-DCE is one slice of the Doppler-compensated chirp estimator of a coherent FMCW flash-lidar receiver. For each
pixel it windows 256 I/Q beat samples, transforms the up and the down chirp in a 256-point radix-2² FFT, finds the three
strongest peaks of each, refines their frequencies by a Newton step, pairs them into at most two targets under three
Doppler-folding hypotheses against the pixel above, and sends one 128-bit result. It runs at 1.125 GHz with an AHB-Lite
register port at 400 MHz, and is hardened flat on ASAP7 as the level `zalau_dce` with nine SRAM macros.

![Routed layout, run release-1.3: memories in blue, M4 to M7 wires, the keep-out hatched](runs/layout_routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review findings with their
fixes and tests are in doc/design_review.rst, and doc/integration.rst gives the integration notes.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS from one `make signoff` | SIGNOFF PASS: 29 passed (`make signoff`, make exit 0); `make signoff-own` 7 passed, `make check-views` passed; `signoff run --record` before it: SIGNOFF PASS, 28 passed; `signoff run --release`: SIGNOFF PASS, 29 passed (mutants 26 of 30 by the design's own twelve runs) | release-1.3, 4e7c303 |
| throughput | 1,024 cycles per pixel | 1,024 (`bench_cycles_per_pixel`); also at two and three engines (`make bench-engines`) | release-1.3, 4e7c303 |
| refinement engines | 1 to 3 after trial synthesis | 1 (nearest the planned 49,000 cells) | synth-e1 to synth-e3, dffcfe1 |
| placed cells | about 49,000 | 67,119 (taps, fill and memories excluded), 9,713 um2; the one-engine netlist is the planned size (doc/plan.rst) | release-1.3, 4e7c303 |
| setup, func at SS | WNS >= 0 | +16.0 ps (estimate: typical-only SRAM views) | release-1.3, 4e7c303 |
| hold at SS and FF | >= 0 | +17.7 ps at SS, +4.8 ps at FF, func and shift (estimate) | release-1.3, 4e7c303 |
| outline | 1.5:1 at 53% starting utilisation, fixed at RTL freeze | 191.592 x 127.710 um (24,468.2 um2), 52.82% routed; sign-off goal met | release-1.3, 4e7c303 |
| ports | samples west, results east, AHB-Lite north | as specified, held by the floorplan check | release-1.3, 4e7c303 own checks |
| keep-out | 20 x 20 um south-east, no cells, no routing on M1 to M5 | clear of cells, pins and M1 to M5 shapes | release-1.3, 4e7c303 own checks |
| SLVT share | at most 32% of cells | 11.09% (7,442 of 67,119) | release-1.3, 4e7c303 own checks |
| layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7, M8 and M9 VDD and VSS only; 0 router violations, DRC and LVS passed | release-1.3, 4e7c303 |
| clock slew | at most 60 ps at every clock-tree pin, built at SS | 44.0 ps worst (SS), under 60 ps at every pin in func and shift at SS, TT and FF | release-1.3, 4e7c303 own checks |
| clock insertion and skew | the specification's Clock tree limits (clk 475, 365, 300 ps; hclk 130, 95, 75 ps at SS, TT, FF) | latest register at SS, TT, FF: clk 420.6, 318.9, 261.6 ps (global skew 88.4, 67.4, 56.9 ps), hclk 111.5, 83.5, 68.1 ps (7.7, 6.1, 6.6 ps); port registers within 16.1 ps of the mean | release-1.3, 4e7c303 own checks |
| one-cycle recurrences | non-negative slack at SS with OCV | all ten met, worst +51.8 ps (Newton step) (estimate) | release-1.3, 4e7c303 own checks |
| power over steady streaming | at most 85% of release 1.1's 46.27 mW in the same window (39.33 mW), 1.2 mW for each SRAM | 34.99 mW at TT (75.6%), of which the memories 10.81 mW; over the whole workload 30.20 mW against 39.89 mW (`make power`, run power-1.3) (estimate) | release-1.3, 4e7c303 |
| idle power | logic at most a quarter of the steady logic | 2.41 mW of logic against 24.18 mW (10.0%), both clocks running, no samples (`make power`, run power-1.3) (estimate) | release-1.3, 4e7c303 |
| static IR drop | at most 3% per rail | 1.17% (8.17 mV) at the balanced bump model of the integration notes (estimate) | release-1.3, 4e7c303 |
| equivalence | every register's next state equals the RTL's, none moved across a recurrence | `rtl` passed: all 163 outputs and 9,142 of 9,460 registers' next states proved equal to the RTL's, the other 318 compare points equal over 64 random runs of 20,000 cycles | release-1.3, 4e7c303 |
| mutants, coverage | sign-off bars, 90% of lines and branches | mutants passed: 26 of 30 over all modules, all by the design's own twelve runs; 15 of 20 in control; coverage 99.9% of lines, 99.5% of branches, also by the design's own bench alone (the generated cosine table excluded, with its reason) | release-1.3, 4e7c303 |
| hand-off views | each read back as the chip reads it | `make check-views` passed: each mode's SDC alone gives the final timing within 1 ps at SS and FF, the SPEF annotates every driver with a wire, the models under a propagated clock match the block's input slacks | release-1.3, 4e7c303 |
| reproducibility | the same database from each rebuild at a pinned thread count | the CI clone of c7c5c70 at 8 threads gave release-1.3's synthesis netlist and databases through detailed placement byte for byte; its clock-tree database has the same reports but six cells mirrored the other way (not traced); release 1.3 was not built a second time to the end. Release-1.2c rebuilt release-1.2b to equal DEF at every stage | release-1.3, CI clone; release-1.2c |
## Status

Release 1.3 mends two faults of release 1.2's RTL and is signed off at its release bars. One `make signoff` at 8 threads
on commit 4e7c303 (run release-1.3) gave SIGNOFF PASS with 29 checks passed, with `make signoff-own` passing all seven
checks and `make check-views` passing. The flow stages of that make were built by the same targets at 8 threads in one
build folder, empty at the start on a fresh clone: synthesis to detailed placement at commit a6eb570 and the clock tree
on at commit c7c5c70, whose flow inputs are those of 4e7c303 (a CI clone of c7c5c70 gave the same databases through
detailed placement byte for byte), so the make took them as built. `signoff run --record` before it renewed
runs/signoff.csv, and `signoff run --release` after it gave SIGNOFF PASS with 29 checks passed, the mutants counted on
the design's own twelve runs (26 of 30). Every timing, power and drop figure rests on the memories' typical-only views
and is an estimate. runs/release_1_3.rst records this release, runs/release_1_2b.rst and runs/release_1_2.rst release
1.2, runs/power_1_1.rst the power of release 1.1, and runs/release_1_1.rst and runs/closure.rst the earlier releases.
The commits after 4e7c303 change records and documents only.

The RTL is frozen at the RTL of commit 4063595 with the changes recorded with their reasons in doc/plan.rst (RTL
freeze). The outline is fixed at 191.592 x 127.710 um (24,468.2 um2, 1.5:1), which the locked limits hold as a goal.

## Release 1.3

Release 1.3 (runs/release_1_3.rst) changes the RTL in two places, with the model, the specification and the tests:

- `STATUS` bits 1 and 2 and the counter reads take a landing configuration write and the synchronised compute reset in
  the cycle in which they land. Before, a read of `STATUS` in the address phase directly after a write read bit 1 as
  0, and the first read that showed the compute reset read 0x5 rather than 0x3. The interface unit bench now reads
  both cases and the counters in the reset's first cycle.
- A row history entry is used only when it was written in the pixel's own frame. The 8-bit frame tag, which repeats
  every 256 accepted frame starts, is replaced by a flag per column that the first pixel of each frame clears at
  pairing. The bench run history_wrap reads entries 256 and 512 frame starts old with the pixel above discarded.

The documents also state outcomes that they left open (marker errors of unprocessed frames, the 1,100-cycle deadline,
`STATUS` bit 1's fall, `hclk` stopping outside resets). With the new netlist the clock tree stage takes out the delay
buffer above the latest register while the registers' arrivals spread over more than 100 ps, since the slew repair
had left the sequencer's write-gate branch late, at 136.6 ps of global skew on the global route's estimate.

## Release 1.2

Release 1.2 recovers power at the function, clocks and outline of release 1.1 (runs/release_1_2.rst). Power is now
figured over steady streaming, from the workload's first result to its last sample, and `make power` gives it with the
whole-workload and idle figures by unit, clock-tree level, gate and register load (runs/power_1_1.rst has release
1.1's).

- Register groups that load far less often than their unit's gate opens are clocked through gates of their own on
  their load enables: 76 clock gates in place of 9, the hold multiplexers that they replace removed, and the flops at
  the memories gated with their memory's access. FFT stages 2 to 4 clock from two cycles before their first point,
  and the flop delays of 16, 8 and 4 are rings of gated rows (doc/plan.rst, Clocking and RTL freeze).
- The compute tree is built for power: leaves of up to 20 flops within 35 um on `BUFx8`, no balancing load cells,
  repeaters for wide slow nets, and delay buffers taken out above late port registers. The specification's clock
  limits were derived again from the new tree.
- The scan chains are stitched again along the clock tree once it is built, which takes most hold buffers off the
  scan links, and synthesis no longer keeps the 11 comparator cells that drove nothing.
- The ECO measures the scale of its wire estimate on the run's own extraction.

The second release run (release-1.2b, commit bfe2946; runs/release_1_2b.rst) adds tests for the first run's two
new mutant survivors and corrects checks and flow steps:

- The bench run row_history reads row history entries that differ from the reading pixel in one frame tag bit, in
  row or in valid, at one, two and three engines, and catches bit 0 of the transform tag's frame stuck at 0. It is a
  second sign-off bench, since design.json holds twelve runs at most.
- The clock-gate idle check of `make bench` holds each of the 76 gates closed in idle and rejects the peak search's
  gate held open by its test enable. Two gates open in idle against the specification (known misses in the
  integration notes).
- The recurrences check names the one register that by design has no path from its group and fails on any other.
- The scan re-stitch frees the repeaters of each chain's old last link, which left one `BUFx6f` without a load, and
  the final stage fails on any cell that drives nothing.
- `make check-eco-reroute` measures the hold that the ECO's new route costs the nets that it leaves as they were:
  5.36 ps at most at FF on release-1.2b, under the 6 ps of margin and allowance, with one endpoint that lost 1.27 ps
  ending at +4.80 ps.
- The power script reads the memories' read data and drops the simulator's false first transitions, and equals
  sign-off's steady figure.

Still open: the release bars' mutants count, FFT stage 1 0.28 mW over its budget, a trunk that grew to 78 cells with
the delay chains, and the two gates open in idle. The release record lists the rest.

## Release 1.1

Release 1.1 is commit 11a625f (run release-1.1), with the RTL, floorplan and outline of release 1.0. It corrects the
hand-off set and the ECO's hold repair. `signoff run signoff/zalau_dce.toml --release` on release-1.1's build, with
its recorded figures, gave SIGNOFF PASS (29 passed).

- The hand-off SDC now gives each budget as the specification's number with `-reference_pin` on a named register, so
  the block timed alone against it gives the final timing's worst setup and hold within 1 ps at SS and FF in both
  modes. Release 1.0's files counted the budgets from the clock pin and read -159.3 ps of setup at SS.
  `make check-views` compares each mode and corner with the final timing and fails over 1 ps.
- The 930 drivers that the SPEF leaves without parasitics were traced, and none has a wire (integration notes,
  Hand-off views). `make check-views` fails on a driver with a wire that the SPEF leaves unannotated.
- The timing models are read back in a small top under a propagated clock (`make check-views-top`), which shows the
  block's insertion delay counted once. They are now written without the output load, which they counted before.
- The specification states the insertion delay and skew of each clock as limits derived from the tree's design
  (Clocking, Clock tree), and the clock-tree check fails over them and reports the global skew.
- The ECO's hold repair had taken two scan links as repaired on its own estimate of their wires, which ended at
  +0.4 and +1.0 ps at FF. It now judges each round on the extracted wires of every net that it leaves unchanged,
  repairs func and then shift with each mode's budgets, and leaves hold at +5.2 ps at FF.

Still open: the timing models carry no derates and one output table, so the chip's hold on the outputs reads up to
31.2 ps more slack at SS than the block's, the feed model is an assumption on the chip's bumps, the ECO routes every data
net again, and setup at SS stays thin (+3.9 ps on `res_ready`). The integration notes list the rest.

## Release 1.0

Release 1.0 is commit e91fb97 (run release-1) and its hand-off views, built by `make views` and read back by `make check-views`
(runs/views.rst): GDS, an abstract LEF, Liberty at SS, TT and FF, the netlist with and without supply pins, the SPEF,
each mode's SDC with the clocks' insertion delay, and the run records. The integration notes give the ports and
budgets, clocks, resets, scan chains, the bump feed that the chip must provide, the keep-out, the memories, and the
known misses and weaknesses. Every sign-off item is closed, and `signoff run signoff/zalau_dce.toml --release` on
release-1's build, with release-1's recorded figures, gave SIGNOFF PASS (29 passed). What stays open is listed there and below: the margins are
thin (+0.4 ps of hold at FF on one scan link and +4.1 ps of setup at SS on `res_ready`), the feed model is an
assumption on the chip's bumps, and the ECO routes every data net again.

Known weaknesses of the bench: sign-off's mutants check builds the bench at the default of one engine. In release 1.3's
draw 4 of the 30 mutants over all modules survive there, and each meets a test or a proof of the project's own, outside
sign-off's count. 5 of the 20 in control logic survive (runs/release_1_3.rst lists them). Two change no output, which
`make proofs` proves with SBY (smtbmc on z3, both copies from a start of all zeros): the pairing's issue condition stuck
at its round state (rtl/zalau_pairing.sv, line 203) and bit 3 of the engine's first weighted product stuck at 0
(rtl/zalau_engine_accumulate.sv, line 93). Each mutant is a patch in tests/proofs/, and `make proofs-bad-inputs` runs
the same proofs on mutants that do change an output and fails unless both proofs fail. The refinement's stepped-entry
match stuck at 1 (rtl/zalau_refine.sv, `newton_entry[engine] == 3'(entry)`, engine 0 against entry 5) is caught by
`make bench-engines`, which runs the fourteen runs at two and three engines. The refinement's `stepping` never cleared
(rtl/zalau_refine.sv, line 91) is caught by no run of the top-level bench at one, two or three engines, since the passes
never wait for the down list (at most 52 cycles after the refinement's start in every run at one engine, measured with a
probe in a copy of the RTL); it changes only the refinement's `done` and `busy`, which the top leaves open, and its bank
address while the read is off. The refinement's unit bench (`make unit`) rejects it at every engine count on `done`; no
proof covers it. The counters' snapshot load no longer waiting for an idle request is rejected in every run of
`make bench` by the crossing assertion (tb/zalau_dce_tb_crossings.sv), which sign-off's bench does not include, since
that bench may not reach inside the design and also runs on flat netlists. The peak search's unit gate held open by its
test enable (rtl/zalau_clock_gate.sv, line 8), a survivor of the last two draws, changes no output. The clock-gate idle
check (tb/zalau_dce_tb_gates.sv) rejects it in every run of `make bench` and `make bench-engines`, and
`make check-bad-inputs` builds that mutant and fails unless the check rejects it. CI runs `make bench-engines`,
`make unit` and `make proofs`. The bench no longer checks `scan_out`, which the interface specification leaves free in
mode func once the chains are stitched.

Known weaknesses of the project's own checks: the four-state check takes as its clock gates every instance of the
clock-gate wrapper (in a flat netlist, the wrapper's cell under the wrapper's name). It finds them in the scope lines
of Icarus's compiled design, a format that Icarus does not document, and it watches the gates' enables, not the gated
clocks. On the route-3 final netlist it fails from 0.85 us on through gate-level pessimism (the next state of
`framer.after_index[7]` in reset is formed as QN and not QN, which Icarus gives as x), so it passes on the RTL only.
Each item of the floorplan check is seen to fail on one fault on the clock-tree database, which has no signal wiring,
so the keep-out's wire, pin, blockage and obstruction tests and the low utilisation bound have no bad input. The scan
shift check shifts with `scan_en` high only, assumes one inversion a link, and does not check capture or each flop's
clock against its chain's. The clock tree limits rest on the tree's shape as release-1 built it, which the flow does
not pin, and do not cover OCV-derated arrivals or the memories' clock pins.

The block is flat, so the sign-off rule on flat timing across a hierarchy does not apply to it.

## Use

The sign-off tool `signoff` is a tool this project needs; only its verdict SIGNOFF PASS counts as signed off.
The other tools are Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, used where they are
installed, with the ASAP7 platform of OpenROAD-flow-scripts.

| command | does |
|---|---|
| `make test` | the project's test, as CI runs it: the memories' power views, sign-off's lock, design, bench, mutants and coverage checks, the bench at two and three engines, the unit benches, the two proofs, the flow through the clock tree, `signoff run --early` on the placed database, the floorplan check and the bad-input test of the project's own checks |
| `make signoff` | from a clean checkout: the flow to the GDS, the final timing, the hand-off views, the power views and the routed picture, then `signoff run signoff/zalau_dce.toml` and `make signoff-own`; it fails if either fails |
| `make bench` | builds the testbench with Verilator and runs its fourteen runs, each also held to the crossing check and the clock-gate idle check |
| `make bench-engines` | builds the testbench at two and three engines and runs the fourteen runs on each count's cases, with the same two checks |
| `make proofs` | proves with SBY that two surviving mutants change no output (`make proofs-bad-inputs` shows each proof failing on a mutant that does) |
| `make unit` | the unit benches of the control path, the transform, the interface and the refinement |
| `make cases` | regenerates tests/cases/ from the model |
| `make tables` | regenerates the cosine and Hann tables in rtl/ |
| `make model-test` | the model's self-test |
| `make flow` | synthesis to detailed placement, one database a stage under build/zalau_dce/ |
| `make gds`, `make timing` | the flow on to the clock tree, global and detailed routing, the clock-slew and hold ECO (`make eco`), fill, extraction, the GDS, and the final timing of each mode at SS and FF |
| `make views` | the hand-off views under build/zalau_dce/views/: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make check-views` | each view read back as the chip reads it: the abstract and models in small tops (`make check-views-top` under a propagated clock), each mode's SDC timed alone against the final timing at SS and FF, the SPEF's annotation, the LVS netlist and the GDS; `make check-views-bad-inputs` and `make check-views-top-bad-inputs` show each reading rejecting a bad view |
| `make power-views` | the memories' Liberty without internal power and leakage, which the power and drop checks read |
| `make power` | the workload simulated on the final netlist with a probe bound into the testbench, then power at TT over steady streaming, the whole workload and idle, by unit, clock-tree level, gate and register load (`POWER_DB`, `POWER_NETLIST` and `POWER_SPEF=placement` or `global_route` take a database before routing); `make power-window` takes any window and `make power-bad-inputs` shows each bad input rejected |
| `make signoff-own` | the project's own checks on the final database: four-state simulation, SLVT share, clock slew at every clock-tree pin in each mode and corner with insertion delay, global skew and port-register skew held to the specification's limits, scan shift simulation with each flop's place, floorplan, layers and pins |
| `make check-bad-inputs` | each own check on a copy of its input with one fault put in, which it must reject for that fault |
| `make check-floorplan` | the floorplan and scan target check on the placed database |

runs/ holds the table of runs and a record of each run that decided something.
