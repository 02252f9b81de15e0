=============================================
The project's own checks on the first routed run
=============================================

``make check-clock-tree check-slvt check-final-floorplan check-xprop`` on run route-2's final database (the checks of
commit 1eb2e2e; the scan shift check was being changed to trace each flop's place and was not run on route-2).

- xprop: ``PASS xcheck: no unknown control output in 17239 clk cycles from power-up, 2 results taken, 1222 bus reads,
  9 clock gates open in 2 resets``.
- slvt: ``PASS slvt: 7202 of 70702 placed cells SLVT (10.19%, limit 32%), LVT 13844, RVT 49656``.
- final-floorplan: outline, keep-out, pins, macros and scan passed; layers failed with ``_000000_ has a wire on V2``
  on every via. The check took a via's cut for a wire; it now traces only a via's metal shapes (commit 0066e32), and
  then passed: ``PASS layers: signal wiring and pins on M1 to M7 (3404253 segments), M8 and M9 carry VDD and VSS
  only``.
- clock-tree: failed in every mode and corner::

      FAIL clock-tree func/SS: clk: 7 clock pins over 60 ps, worst 63.5 ps at clkbuf_leaf_38_fft.clock_2/A
      FAIL clock-tree func/TT: clk: 4 clock pins over 60 ps, worst 61.4 ps at clkbuf_leaf_38_fft.clock_2/A
      FAIL clock-tree func/FF: clk: 7 clock pins over 60 ps, worst 63.5 ps at clkbuf_leaf_38_fft.clock_2/A

  The pins are the leaf-buffer inputs of the one ``fft.clock_2`` net that run route-2's global route also read over
  60 ps (runs/route_first.rst); the slew there is set by the wire, so it barely changes with the corner. Insertion
  delay at SS was 289.9 ps on clk (267.7 to 343.5 ps over its registers), with the port registers within 20.9 ps of
  the mean, and 103.9 ps on hclk. The fix is the split of such nets in the clock tree's repair (commit e3f5212), with
  the ECO stage (commit 2784067) for any net that the extracted wires still put over 58 ps.
