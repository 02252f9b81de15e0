# ZALAU-DCE

ZALAU-DCE is one slice of the Doppler-compensated chirp estimator of a coherent FMCW flash-lidar receiver. For each
pixel it windows 256 I/Q beat samples, transforms the up and the down chirp in a 256-point radix-2² FFT, finds the three
strongest peaks of each, refines their frequencies by a Newton step, pairs them into at most two targets under three
Doppler-folding hypotheses against the pixel above, and sends one 128-bit result. It runs at 1.125 GHz with an AHB-Lite
register port at 400 MHz, and is hardened flat on ASAP7 as the level `zalau_dce` with nine SRAM macros.

![Routed layout, run route-3: memories in blue, M4 to M7 wires, the keep-out hatched](runs/layout_routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review findings with their
fixes and tests are in doc/design_review.rst, and doc/integration.rst gives the integration notes.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,024 cycles per pixel | 1,024 (`bench_cycles_per_pixel`) | route-3 sign-off, d101323 |
| refinement engines | 1 to 3 after trial synthesis | 1 (nearest the planned 49,000 cells) | synth-e1 to synth-e3, dffcfe1 |
| placed cells | about 49,000 | 70,792 (taps, fill and memories excluded), 10,004 um2 | route-3 sign-off, d101323 |
| setup, func at SS | WNS >= 0 | +6.0 ps (estimate: typical-only SRAM views) | route-3 sign-off, d101323 |
| hold at SS and FF | >= 0 | +17.1 ps at SS, +1.95 ps at FF, func and shift (estimate) | route-3 sign-off, d101323 |
| outline | 1.5:1 at 53% starting utilisation, fixed at RTL freeze | 191.592 x 127.710 um (1.5002:1, 24,468.2 um2), 52.96% at the start, 54.0% routed; fixed | route-3, d101323 |
| ports | samples west, results east, AHB-Lite north | as specified, held by the floorplan check | route-3 own checks, d101323 |
| keep-out | 20 x 20 um south-east, no cells, no routing on M1 to M5 | clear of cells, pins and M1 to M5 shapes | route-3 own checks, d101323 |
| SLVT share | at most 32% of cells | 10.15% | route-3 own checks, d101323 |
| layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7, M8 and M9 VDD and VSS only; 0 router violations, DRC and LVS passed | route-3 sign-off and own checks, d101323 |
| clock slew | at most 60 ps at every clock-tree pin, built at SS | under 60 ps at every pin in func and shift at SS, TT and FF (50.5 ps worst on the extracted wires before the ECO) | route-3 own checks, d101323 |
| one-cycle recurrences | non-negative slack at SS with OCV | all ten met, worst +47.7 ps (Newton step) (estimate) | route-3 own checks, d101323 |
| power | with 1.2 mW for each SRAM | 39.43 mW at TT on the workload, of which the memories 10.81 mW (9 x 1.2) | route-3 sign-off, d101323 |
| static IR drop | at most 3% per rail | VSS 4.57%, VDD 3.33%: missed, in signoff/pending | route-3 sign-off, d101323 |
| equivalence | no register moved across a recurrence | final against synthesised netlist proved; final against RTL open (signoff/pending) | route-3 sign-off, d101323 |
| mutants, coverage | sign-off bars, 90% of lines and branches | passed (the generated cosine table excluded, with its reason) | route-3 sign-off, d101323 |

## Status

The RTL is frozen at the RTL of commit 4063595, and the outline is fixed at 191.592 x 127.710 um (24,468.2 um2, 1.5:1;
the cells and macros of the frozen netlist at 52.96% of the core outside the keep-out; doc/plan.rst, RTL freeze).
A later RTL change needs a reason from a report, a review or a failing test.

The design has been taken from the frozen RTL to a routed, filled and streamed layout with a whole sign-off run
(runs/signoff_first.rst), whose verdict is SIGNOFF OPEN: 27 checks pass, among them timing in both modes at SS, TT and
FF, DRC, LVS, routing, power, crossings, equivalence with the synthesised netlist and the gate-level bench, and the
project's own checks all pass. Two items stay open: the static drop
(VSS 4.57% and VDD 3.33% against 3%, at the south-west corner, far from the assumed feed points) and the comparison
of the final netlist with the RTL (runs/signoff_first.rst gives both). Every open sign-off item stands in signoff/pending with its figure. The design is
not signed off.

Known weaknesses of the bench: sign-off's mutants check builds the bench at the default of one engine, and five of its
mutants survive there. Each now meets a test or a proof of the project's own, outside sign-off's count. Two change no
output, which `make proofs` proves with SBY (smtbmc on z3, both copies from a start of all zeros): the pairing's issue
condition stuck at its round state (rtl/zalau_pairing.sv, line 176) and bit 3 of the engine's first weighted product
stuck at 0 (rtl/zalau_engine_accumulate.sv, line 89). Each mutant is a patch in tests/proofs/, and
`make proofs-bad-inputs` runs the same proofs on mutants that do change an output and fails unless both proofs fail.
The refinement's stepped-entry match stuck at 1 (rtl/zalau_refine.sv, line 229, engine 0 against entry 5) is caught by
`make bench-engines`, which runs the twelve runs at two and three engines. The refinement's `stepping` never cleared
(rtl/zalau_refine.sv, line 91) is caught by no run of the top-level bench at one, two or three engines, since the
passes never wait for the down list (at most 52 cycles after the refinement's start in every run at one engine,
measured with a probe in a copy of the RTL); it changes only the refinement's `done` and `busy`, which the top leaves
open, and its bank address while the read is off. The refinement's unit bench (`make unit`) rejects it at every
engine count on `done`; no proof covers it. The counters' snapshot load no longer waiting for an idle request is
rejected in every run of `make bench` by the crossing assertion (tb/zalau_dce_tb_crossings.sv), which sign-off's bench
does not include, since that bench may not reach inside the design and also runs on flat netlists. CI runs
`make bench-engines`, `make unit` and `make proofs`. The bench no longer checks `scan_out`, which the interface
specification leaves free in mode func once the chains are stitched.

Known weaknesses of the project's own checks: the four-state check takes as its clock gates every instance of the
clock-gate wrapper (in a flat netlist, the wrapper's cell under the wrapper's name). It finds them in the scope lines
of Icarus's compiled design, a format that Icarus does not document, and it watches the gates' enables, not the gated
clocks. On the route-3 final netlist it fails from 0.85 us on through gate-level pessimism (the next state of
`framer.after_index[7]` in reset is formed as QN and not QN, which Icarus gives as x), so it passes on the RTL only.
Each item of the floorplan check is seen to fail on one fault on the clock-tree database, which has no signal wiring,
so the keep-out's wire, pin, blockage and obstruction tests and the low utilisation bound have no bad input. The scan
shift check shifts with `scan_en` high only, assumes one inversion a link, and does not check capture or each flop's
clock against its chain's. The clock-tree check has no limit on insertion delay and applies the skew limit at the port
registers only.

The block is flat, so the sign-off rule on flat timing across a hierarchy does not apply to it.

## Use

The sign-off tool `signoff` is a tool this project needs; only its verdict SIGNOFF PASS counts as signed off.
The other tools are Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, used where they are
installed, with the ASAP7 platform of OpenROAD-flow-scripts.

| command | does |
|---|---|
| `make test` | the project's test, as CI runs it: the memories' power views, sign-off's lock, design, bench, mutants and coverage checks, the bench at two and three engines, the unit benches, the two proofs, the flow through the clock tree, `signoff run --early` on the placed database, the floorplan check and the bad-input test of the project's own checks |
| `make signoff` | from a clean checkout: the flow to the GDS, the final timing, the hand-off views, the power views and the routed picture, then `signoff run signoff/zalau_dce.toml` and `make signoff-own`; it fails if either fails |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-engines` | builds the testbench at two and three engines and runs the twelve runs on each count's cases |
| `make proofs` | proves with SBY that two surviving mutants change no output (`make proofs-bad-inputs` shows each proof failing on a mutant that does) |
| `make unit` | the unit benches of the control path, the transform, the interface and the refinement |
| `make cases` | regenerates tests/cases/ from the model |
| `make tables` | regenerates the cosine and Hann tables in rtl/ |
| `make model-test` | the model's self-test |
| `make flow` | synthesis to detailed placement, one database a stage under build/zalau_dce/ |
| `make gds`, `make timing` | the flow on to the clock tree, global and detailed routing, the clock-slew and hold ECO (`make eco`), fill, extraction, the GDS, and the final timing of each mode at SS and FF |
| `make views` | the hand-off views under build/zalau_dce/views/: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make power-views` | the memories' Liberty without internal power and leakage, which the power and drop checks read |
| `make signoff-own` | the project's own checks on the final database: four-state simulation, SLVT share, clock slew at every clock-tree pin in each mode and corner with skew and insertion delay at the registers, scan shift simulation with each flop's place, floorplan, layers and pins |
| `make check-bad-inputs` | each own check on a copy of its input with one fault put in, which it must reject for that fault |
| `make check-floorplan` | the floorplan and scan target check on the placed database |

runs/ holds the table of runs and a record of each run that decided something.
