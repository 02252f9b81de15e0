=================
Integration notes
=================

ZALAU-DCE is delivered as one hard block, ``zalau_dce``, flat on ASAP7, with samples entering on the west edge,
results leaving on the east edge and the AHB-Lite slave on the north edge. The receiver carries four copies, one for
each 128 columns of the pixel array. These notes give what the chip must provide around each copy. The ports and
registers are defined in the ZALAU-DCE interface specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Source
   * - ``clk``
     - 1.125 GHz
     - 100 MHz
     - the clock of the converter interface, four times its sample rate
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - the fabric clock of the AHB-Lite bus

The two clocks are asynchronous, and the block synchronises all crossings between them. Both must run whenever either
reset is held, because both resets act on clock edges. ``hclk`` may stop while neither reset is held. The
interface's 40 ns and 50 ns bounds then count only the time in which ``hclk`` runs. In mode ``shift`` the tester drives
both clocks and holds ``scan_en`` at 1. In mode ``func`` ``scan_en`` must be held at 0.

The block's insertion delay is bounded in the specification's table Clock tree limits (Clocking, Clock tree) for
each clock at SS, TT and FF in both modes. The bound is the latest arrival at any register from the clock pin, and
the table also bounds the spread over all registers of a clock and the distance of the port registers from their
mean arrival. The chip can plan its trees on these limits before a layout of the block is final, and the block's own
check fails on a layout that exceeds them. The limits count arrivals midway between early and late, so the chip adds
its own OCV derates.

The port budgets below count from the clock arrival at the register nearest the mean over each clock's registers,
which lies below the limit. The chip's trees must therefore clock the registers that talk to the block's ports that
much later than the block's clock pin, and the chip's timing counts each budget from those registers' clock pins.
The block is timed with a propagated clock up to its pin and no further, since the timing models already hold the
block's own tree. Hand-off views gives the mean of the release run at each corner.

Resets
======

``rst_n`` resets the compute domain. It may be asserted and released at any time without reference to ``clk``, since a
two-stage synchroniser inside the block takes it. ``hresetn`` resets the fabric domain and must come from the fabric's
reset controller synchronous to ``hclk``, as AHB-Lite requires. Each must be held low for at least 40 ns, which is 16
``hclk`` cycles and 45 ``clk`` cycles, with both clocks running.

The resets may be released in either order, and either may be pulsed alone later. A suitable power-up sequence is to
hold both low until both clocks are stable, keep them low for the minimum length, and release them. Software then writes
the thresholds, the cost limit and ``CONTROL`` with enable set, and waits until ``STATUS`` bit 1 reads 0. The converter
interface should send its first frame start after the bound that the interface specification gives under Resets at the
ports. A frame start that comes earlier is ignored, and the slice waits for the next one. A frame whose first pixel
starts before enable has reached the compute domain is not processed.

Scan
====

The block has eight scan chains of multiplexed scan flops (``SDFHx1`` to ``SDFHx3``), stitched by location after
placement. ``scan_en`` high selects the chain input of every flop and opens every clock gate, and ``scan_en`` must be
held low in mode ``func``. A flop's scan output is its inverted output ``QN``, so each link inverts, and the tester
must expect ``scan_out`` inverted from ``scan_in`` when a chain has an odd number of links.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` to ``scan_out``
   * - 0 to 2, 4 to 6
     - ``clk``
     - 1,270 each
     - not inverted
   * - 3
     - ``clk``
     - 1,269
     - inverted
   * - 7
     - ``hclk``
     - 284
     - not inverted

No chain mixes clocks or ends on a synchroniser's first stage. The flow writes each chain's order to
reports/scan_chains.txt, and ``make check-scan-shift`` shifts a pattern through every chain on the final netlist.

Port timing
===========

Each budget is the external delay that the chip may use, counted from the mean clock arrival at the port registers. The
block leaves the rest of the period for its own logic.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
     - Inside the block
   * - ``smp_*``
     - ``clk``
     - input 355 ps of 888.889 ps
     - registered at the pins
   * - ``res_valid``, ``res_data``
     - ``clk``
     - output 400 ps
     - straight from flops
   * - ``res_ready``
     - ``clk``
     - input 400 ps
     - feeds the output flops' next state
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - input 1.25 ns of 2.5 ns
     - registered at the pins, or feed the register flops' next state
   * - AHB-Lite outputs
     - ``hclk``
     - output 1.25 ns
     - ``hrdata`` straight from flops, ``hreadyout`` and ``hresp`` tied to 1 and 0
   * - ``scan_*``
     - ``clk`` for chains 0 to 6, ``hclk`` for chain 7
     - 50% of the period
     - scan flops
   * - ``rst_n``
     - none
     - asynchronous
     - two-stage synchroniser

In mode ``shift`` every port has 50% of the 10 ns period. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each
input and a 5 fF load on each output.

Pins and keep-out
=================

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west, middle third
     - M4
     - ``clk``, ``rst_n``, ``smp_*``
   * - north, west third
     - M5
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
   * - east, from 22 um above the south edge
     - M4
     - ``res_valid``, ``res_data``, ``res_ready``
   * - south, west third
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - whole area
     - M9
     - ``VDD``, ``VSS``

The south-east corner holds a 20 x 20 um keep-out for the chip's process and thermal monitor. The block places no cell
there and draws no shape on M1 to M5, power included, so the chip owns those layers inside it. Block shapes on M6 to
M9 may cross it. The result pins start 2 um above the keep-out so that their access wires stay clear of it.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9 straps over the whole area: 1.6 um wide at a
6.4 um pitch for each rail, alternating ``VDD`` and ``VSS`` 3.2 um apart. M8 and M9 carry power only, and signals use
M1 to M7. The block's static drop is held to 3% per rail at the typical corner, from the feed points to the cells, on
the power of the sustained workload with 1.2 mW for each of the nine SRAM macros. On run release-1.3 the workload drew
34.99 mW at TT over steady streaming, of which the memories 10.81 mW, and the drop was 1.17% (8.17 mV), an estimate.
The chip's own drop from the package to the feed points comes on top of the block's, so the chip grid must be budgeted
for it.

The block needs its feed from bumps over it, as follows. This is a requirement on the chip.

- Each rail has bumps on a square lattice of at most 50 um pitch, and the two lattices are staggered, each ``VSS``
  bump moved by half a pitch in x and in y from a ``VDD`` bump, so that the rails alternate with equal counts.
- Each bump's pad covers at least 16 x 16 um and joins every M9 strap of its rail under it.
- Each bump carries up to 5 mA of the block's current in steady state (56.9 mA over 12 bumps a rail, release-1's power).

The drop run models this with the two lattices point-symmetric about the centre of the fixed outline of 191.592 x
127.710 um, which gives each rail 12 bumps on the die. A pad that reaches past the die edge is clipped to it. Each
bump feeds the grid at points along every M9 strap of its rail under its pad, one strap width apart (250 points a
rail). scripts/bump_points.tcl prints the points from the database with the power grid, and signoff/zalau_dce.toml
holds them. Bump centres, in um from the south-west corner:

.. list-table::
   :header-rows: 1

   * - Rail
     - x
     - y
     - Bumps
   * - ``VDD``
     - 33.296, 83.296, 133.296, 183.296
     - 1.355, 51.355, 101.355
     - 12
   * - ``VSS``
     - 8.296, 58.296, 108.296, 158.296
     - 26.355, 76.355, 126.355
     - 12

The earlier model, one strap-wide point per bump on a ``VDD`` lattice centred on the die with the ``VSS`` lattice
moved by 25 um, gave ``VSS`` only 6 bumps on this outline. The run record of the closing run gives the drop under both
models. If the chip's bumps over the block are sparser or smaller than stated here, the drop must be run again with
the real positions before the block is accepted.

Hand-off views
==============

``make views`` builds the hand-off views from the final database into build/zalau_dce/views/, after the flow to the
GDS where that has not run. Each view is rebuilt only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``zalau_dce.gds``
     - the layout with the kit cells merged; the memories' cells are empty, since the kit ships no layout for them
   * - LEF
     - ``zalau_dce.lef``
     - abstract with the signal pins, ``VDD`` and ``VSS`` on M9 and obstructions bloated from the layout's shapes by
       ten pitches; the keep-out is open on M1 to M5, where only M6 to M9 straps cross it
   * - Liberty
     - ``zalau_dce_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in an OpenROAD session with that corner alone, from the func constraints without
       their driving cells, so that no arc counts the port's driver; ``write_timing_model`` leaves out the
       constraints' derates, so the chip applies its own to the block's arcs
   * - netlist for simulation
     - ``zalau_dce.v``
     - the final Verilog netlist with the scan chains stitched, without supply pins, fill or taps
   * - netlist for LVS
     - ``zalau_dce_pg.v``
     - every instance of the layout, fill and taps included, each with its ``VDD`` and ``VSS`` pins tied
   * - SPEF
     - ``zalau_dce.spef``
     - wires extracted with the kit's rules, which hold one model only, so this one file serves SS, TT and FF and no
       file is written for each corner
   * - SDC
     - ``zalau_dce_func.sdc``, ``zalau_dce_shift.sdc``
     - each mode's constraints as plain SDC, replayed from constraints/ with their comments, the port delays as the
       budgets' numbers against the clock pin of one named register for each clock (``-reference_pin``), and the
       named registers and the insertion delay of the layout stated in a comment at the top
   * - run records
     - ``runs/``
     - a copy of runs/ with ``list.txt``, the SHA-256 sum of each record

The committed constraints take their port delays from the sign-off tool's SDC procedures, which refer each budget
to the clock arrival at the register nearest the mean over the block's registers, found when the constraints are read
on the layout. The hand-off SDC sources no file. Each budget stands as the specification's number (355 ps for the
samples, 400 ps for the results, 1,250 ps for AHB-Lite, half the period for scan and 5,000 ps in mode ``shift``) with
``-reference_pin`` on the clock pin of a named register, so that the block timed alone against the file, with the
netlist and the SPEF, gives the slack of the flow's final timing. The final timing and sign-off load one corner a
session, and each takes the register nearest that corner's mean, which at SS and FF is not the same register. One
file must serve both, so the writer names the register whose early and late clock arrivals lie nearest those of the
SS and the FF pick. The header of each file gives the offsets at SS, TT and FF. On run release-1.3's layout they are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Named register
     - Early and late arrival less the pick's, SS
     - FF
   * - ``clk``
     - ``fft.stage_2.butterfly_two.delay.ring_delay.entries[12].value[18]$_DFF_P_``
     - +0.89 and -0.89 ps
     - -0.49 and +0.51 ps
   * - ``hclk``
     - ``config_receive.shadow_threshold_up[1]$_DFFE_PP_``
     - -0.09 and -0.33 ps
     - +0.16 and +0.34 ps

The timer takes the named register's late or its early arrival depending on the check, so both are matched, not only
their mean, which picks the register. On run release-1's layout, naming the SS pick gave the final timing's setup
at SS exactly, while the FF pick arrived 2.3 ps earlier than the SS pick at SS, so the named register is chosen
against both corners.

A reader that drops ``-reference_pin`` counts the budgets from the clock pin, as release 1.0's files did. The block's
inputs then gain and its outputs lose the insertion delay below, which the chip's tree must allow for in any case by
bringing each clock to the block's pin that much ahead of the registers that talk to its ports. The figures are the
mean over the registers in mode ``func`` on the extracted wires of run release-1.3, written by ``make views``. Mode
``shift`` uses the same tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 374.4 ps
     - 282.6 ps
     - 230.2 ps
   * - ``hclk``
     - 108.2 ps
     - 81.1 ps
     - 65.5 ps

Each timing model counts its port arcs from the block's clock pin, so they hold the block's own tree. A setup or hold
arc is the check at the register less the clock's arrival there, and a clock-to-output arc starts at the pin. The clock
tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) give the earliest and latest arrival at the registers.
OpenSTA shows them as internal latency and adds them to no check, so the chip must not add them again. The models
are written without the constraints' port drivers and output loads, so that the chip's own come in through the
models' tables.

The SPEF annotates every driver whose net reaches another pin or a port, read on the simulation netlist as the chip
reads it. The drivers that it leaves without parasitics have no wire to extract, and on run release-1.1's layout they
are these:

.. list-table::
   :header-rows: 1

   * - Drivers
     - Count
     - Cause
   * - outputs of the clock tree's load cells (``clkload*``)
     - 786
     - inverters and buffers that the tree builder adds as loads to balance the tree, with their outputs open
   * - memory outputs
     - 130
     - data bits that no cell reads: 36 of the 128-word, 34 of the 64-word and 14 of the 32-word delay macro, 28 of
       the row history and 6 of each sample bank
   * - cell outputs
     - 11
     - comparator cells of the peak search (9) and the pairing (2) whose nets synthesis left without a load
   * - input ports
     - 3
     - ``haddr[1:0]`` and ``htrans[0]``, which the slave does not read, since it takes word accesses only and starts
       a transfer on ``htrans[1]``

None of them comes from the names, the ``assign`` statements of the scan outputs and the tied AHB-Lite outputs, the
tie cells or the macro pins, which all match between the netlist and the SPEF. Read hierarchically under a top with
``read_spef -path``, the block's drivers are annotated alike, and the drivers of nets that cross the block's ports
stay partly annotated until the chip's own parasitics are read.

``make check-views`` reads each view back as the chip would. Each corner's model and the abstract go into a small
top netlist that places the block, puts a flop on ``smp_valid`` and one on ``res_valid``, and times both paths with
an ideal clock. ``make check-views-top``, a step of it, reads the abstract and the SS and FF models into a small top
under a propagated clock. A modelled chip tree brings each clock to the block's pin through one buffer, and to one
register of the chip through another that is later by the block's own arrival at the register its budgets count
from. The top's ports feed the block's pins directly and read the block's func constraint files, so every budget
counts from the chip's register. Each port's setup and hold slack must equal the block's own, from a session on the
final database with the same files, to within 3 ps for inputs without derates and to within half the corner's
smallest insertion otherwise. ``make check-views-top-bad-inputs`` must reject a model whose ``clk`` arcs count the
insertion twice, and a chip tree without the insertion. Each mode's SDC is read on the simulation netlist, where a query that matches nothing or a warning
inside ``read_sdc`` fails. The block is then timed alone against each mode's SDC at SS and at FF, one corner a session,
on the simulation netlist with the SPEF read before the SDC, and the session fails when its worst setup or hold
differs by more than 1 ps from the flow's final timing report of that mode and corner, or when that figure is missing
from the report. A separate session reads the SPEF on the simulation netlist and fails on a warning inside
``read_spef``, on a partly annotated driver, and on an unannotated driver whose net reaches another pin or a port. It
writes the unannotated drivers with their cause to build/zalau_dce/views_check/parasitics_causes.txt. The LVS netlist
is linked against the abstracts with each supply checked, and the GDS is read with KLayout against the abstract's
size. ``make check-views-bad-inputs`` gives the same readings an SDC that names a port the netlist lacks, an abstract
without ``res_valid``, the func SDC without its ``-reference_pin`` words (release 1.0's form) and a SPEF without the
section of ``res_valid``'s net, and each must be rejected for that fault. ``make signoff`` runs ``make check-views``.

``make power-views`` writes, under build/views/power/, run-time copies of the five memory views without internal
power and leakage, which the sign-off run's power and drop checks read so that each memory counts 1.2 mW alone.

Memories
========

The nine SRAM macros are the kit's ``fakeram7`` and ``fakeregfile`` parts, so the chip needs their own layout views,
and the GDS holds their cells empty. Their timing and power views are typical only. The flow and sign-off read the
typical view at every corner, with the memories' own delays derated by 10% early and late, and every timing figure
that rests on them is an estimate. The power and drop figures count each macro at the specified 1.2 mW alone.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``fakeram7_256x32``
     - 5
     - three sample banks, two spectrum banks
   * - ``fakeram7_128x64``
     - 1
     - pairing row history
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``
     - 1 each
     - the FFT's three long feedback delays

Known misses and weaknesses
===========================

The run records in runs/ give each figure with its run. What follows is known to be missing or weak in the block or
in its checks at this release.

- Every timing figure rests on the memories' typical-only views and is an estimate.
- Sign-off's mutants check catches 26 of the 30 mutants drawn over all modules and 15 of the 20 in control logic
  with the design's own twelve runs (run release-1.3). Of the survivors, two change no output (``make proofs``), the
  counter snapshot's load and the peak search's gate held open are rejected by checks that ``make bench`` binds into
  the design, and four control survivors have no test of the project's own.
- The ECO's new route of the nets that it leaves as they were took up to 2.75 ps of hold on release-1.3 (5.36 ps at
  FF on release-1.2b, with 1.27 ps from one endpoint that ended at +4.80 ps), measured by ``make check-eco-reroute``.
  The 1 ps allowance holds near the margin on most endpoints but not on every one.
- The specification closes every ``clk`` gate in idle, but two open there: the counter snapshot, which repeats by
  design, and the data register of the writing sample bank, whose gate follows the whole writing role and not each
  write. The clock-gate idle check holds these two to their own enable only, so a fault that holds either enable
  high is not seen.
- The feed model of the drop run is this block's assumption of the chip's bumps (Power). Sparser or smaller bumps
  need a new drop run.
- The timing models carry no derates. With the chip's 5% derates the inputs read up to 29.9 ps more setup and hold
  slack at SS (16.9 ps at FF) than the block's own timing (run release-1.1).
- Each output of a timing model has one delay table, the late one, so the chip's hold check on ``res_valid``,
  ``res_data`` and ``hrdata`` reads up to 31.2 ps more slack at SS and 16.4 ps at FF than the block's (run
  release-1.1). The chip's capture registers should keep that margin or be timed flat. ``make check-views-top`` holds
  outputs, and every port with derates, only to half the corner's smallest insertion for that reason.
- The hand-off SDC gives the final timing's worst setup and hold within 1 ps, not exactly, since one register stands
  for the picks at SS and FF (at most 0.3 ps off on run release-1.1's layout). ``make check-views`` compares the
  worst figure of each mode and corner, not each path.
- ``hreadyout`` and ``hresp`` are tied to 1 and 0, since every transfer is answered in one cycle with OKAY.
- The four-state check passes on the RTL only. On the final netlist Icarus keeps a flop of the framer at x in reset,
  because its next state is formed as QN and not QN.
- The ECO routes every signal net again after its hold buffers are placed. It repairs hold to 6 ps on the extracted
  wires, of which 1 ps covers that new route. It estimates the nets that it changes from a share of the layers' RC
  that each run measures on its own extraction, but the 1 ps allowance is only reported against the new route's
  measured change of the other nets, not derived from it.
- The refinement's ``stepping`` never cleared, a mutant of sign-off's count, is rejected only by the refinement's
  unit bench. The snapshot load that no longer waits for the idle handshake is rejected only by the bench's crossing
  assertion, which sign-off's bench does not include.
- The frame-start window's closing edge is tested at its cycle bound, not at its condition that ``hresetn`` has been
  high for the last 40 ns.
- The clock tree limits of the specification are derived from the tree of trial cts-b1, which the flow does not
  pin. A tree built differently needs the limits derived again, and the clock-tree check fails on one that exceeds
  them. The limits do not cover OCV-derated arrivals or the memories' clock pins. The flow's slew repair and its
  balance of the port registers are heuristics of the project's own, and the balance can only take delay buffers out.
- The fabric domain has no register group gates. Gates for its programmed registers, shadow and snapshot receiver
  passed the testbench, but the four-state check expects every gate to open within four ``clk`` cycles of a compute
  reset and cannot judge a gate on ``hresetn``.
- The scan shift check shifts with ``scan_en`` high only and does not check capture.
