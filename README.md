# ZALAU-DCE

ZALAU-DCE is one slice of the Doppler-compensated chirp estimator of a coherent FMCW flash-lidar receiver. For each
pixel it windows 256 I/Q beat samples, transforms the up and the down chirp in a 256-point radix-2² FFT, finds the three
strongest peaks of each, refines their frequencies by a Newton step, pairs them into at most two targets under three
Doppler-folding hypotheses against the pixel above, and sends one 128-bit result. It runs at 1.125 GHz with an AHB-Lite
register port at 400 MHz, and is hardened flat on ASAP7 as the level `zalau_dce` with nine SRAM macros.

![Placed layout, run place-4](runs/layout_placed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review findings with their
fixes and tests are in doc/design_review.rst, and doc/integration.rst gives the integration notes.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,024 cycles per pixel | 1,024 (`FIGURE cycles_per_pixel`) | bench workload, 4063595 |
| refinement engines | 1 to 3 after trial synthesis | 1 (nearest the planned 49,000 cells) | synth-e1 to synth-e3, dffcfe1 |
| placed cells | about 49,000 | 65,840 (taps and memories excluded) | place-4, 4063595 |
| setup, func at SS | WNS >= 0 at sign-off; at placement no worse than -44 ps | +36.3 ps WNS, 0 TNS at detailed placement (estimate: ideal clocks, typical-only SRAM views) | place-4, 4063595 |
| hold at SS and FF | >= 0 | +11.9 ps at SS, +5.0 ps at FF after global route, on the RTL of fe7d00a (estimate, trial) | route-1, 210726c |
| outline | 1.5:1 at 53% starting utilisation | 191.59 x 127.71 um, 1.500:1, 52.96% (not frozen) | place-4, 4063595 |
| keep-out | 20 x 20 um south-east, no cells, no M1 to M5 | placement blockage and M1 to M5 obstructions, held by the floorplan check | place-4, 4063595 |
| SLVT share | at most 32% of cells | 10.3% | place-4, 4063595 |
| layers | signals M1 to M7, power on M8 and M9 | global route on M1 to M7 without overflow; no detailed route yet | route-1, 210726c |
| static IR drop | at most 3% per rail | not run | |
| clock slew | at most 60 ps at every clock pin, built at SS | 55.1 ps worst at SS, about 300 ps insertion, after the tree (trial, old RTL) | route-1, 210726c |
| mutants | sign-off bars | passed | signoff --only mutants, 4063595 |
| coverage | 90% of lines and branches | passed (the generated cosine table excluded, with its reason) | signoff --only coverage, 4063595 |

## Status

Closed: the full RTL at one engine with all nine macros, the bit-exact model and its self-test, the top-level bench
(twelve runs, all passing), mutants and coverage, constraints for both modes, and the flow through detailed placement
with setup repair. Open: the detailed route, GDS, the hand-off views, the project's own checks on a final database
and a whole sign-off run. The scan stitch, clock tree and global route stages exist and have run once as a trial on
older RTL (runs/route_trial.rst). The RTL is not frozen and the outline is not fixed.
Every open sign-off item stands in signoff/pending with its figure. The design is not signed off.

Known weaknesses of the bench: five mutants survive (commit 4063595 and its bench): the pairing's issue condition
stuck at its round state and bit 3 of the engine's first weighted product stuck at 0 change no output (scratch
proofs, not committed); the refinement's `stepping` never cleared and its stepped-entry match stuck at 1 change no
output at one engine and the specified timing; the counters' snapshot load no longer waiting for an idle request makes
counter reads fresher, which the interface specification allows, so no test can reject it. The window between 100 and
400 cycles after `rst_n` rises, in which frame-start acceptance begins, is not tested at its edge.

The block is flat, so the sign-off rule on flat timing across a hierarchy does not apply to it.

## Use

The sign-off tool `signoff` is a tool this project needs; only its verdict SIGNOFF PASS counts as signed off.
The other tools are Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, used where they are
installed, with the ASAP7 platform of OpenROAD-flow-scripts.

| command | does |
|---|---|
| `make test` | the project's test, as CI runs it: sign-off's lock, design, bench, mutants and coverage checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make cases` | regenerates tests/cases/ from the model |
| `make tables` | regenerates the cosine and Hann tables in rtl/ |
| `make model-test` | the model's self-test |
| `make flow` | synthesis to detailed placement, one database a stage under build/zalau_dce/ |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `make signoff-own` | the project's own checks on the final database: four-state simulation, SLVT share, clock slew and skew, scan shift simulation, floorplan |

runs/ holds the table of runs and a record of each run that decided something.
