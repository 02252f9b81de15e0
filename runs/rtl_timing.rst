===================================
Long paths cut in the RTL (place-4)
===================================

Run place-3 met the placement target only with a 12-minute setup repair that resized 3,146 cells, and left the worst
paths within 10 ps of the period. Its violating endpoints before repair were read unit by unit::

    fft.stage_2.twiddle.rotation.real_part ... fft.stage_2.out_re[15]           -107.8
    refine...newton                        ... newton.quotient[0]               -101.0
    fft.stage_2.butterfly_one.delay        ... ram.macro_write_data[*]           -97.0
    refine...rotate                        ... accumulate.rotated_imag[*]        -74.0
    peak_search.search_chirp               ... up_list / down_list (238 ends)    -51.5

Each unit was then pipelined in the RTL, keeping the one-cycle recurrences one cycle and every result bit-exact
against the model (unit benches and all twelve runs of the top-level bench):

- transform: the twiddle and power products became radix-4 Booth multipliers kept in carry-save form over three
  register stages, and each delay loop got a flop on its write and read sides (read address five ahead of the write,
  loop lengths unchanged); latency P from 23 to 31 cycles, 3,777 fewer cells;
- engine: the tone rotation over four stages, the weight products over two, and the Newton step's 66-bit sums and
  division steps as 33-bit halves over two cycles each (a step now lands 94 cycles after its pass, within the 128
  available);
- peak search: the chirp select moved out of the top-three recurrence, whose compare is split into kept parts;
  framer coefficient looked up one sample ahead; pairing cost over five stages before its compare and select.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - SLVT share
     - stage time
   * - place-3
     - -8.7
     - -20.7
     - 77,772
     - 13.4%
     - 13 min
   * - place-4
     - +36.3
     - 0
     - 65,840
     - 10.3%
     - 70 s

The repair found almost nothing left to do, so the placed design is now 11,932 cells smaller. The die grew slightly
with the synthesised area, to 191.59 x 127.71 um at 52.96% starting utilisation. The slack is an estimate: ideal
clocks, placement wire estimates and the memories' typical-only views. The margin moves between runs by some tens of
picoseconds, because the synthesis script gives ABC no delay target and ABC relaxes every cone towards the slowest
one. Hold, the shift mode and the fast corner were not timed in this run.

.. figure:: layout_placed.png

   Placed layout, run place-4: memories in blue, standard cells in grey, the keep-out hatched.
