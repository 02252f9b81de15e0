===================
ZALAU-DCE interface
===================

ZALAU-DCE takes a valid-only stream of I/Q samples on ``clk``, returns one 128-bit result per processed pixel on a
valid/ready port on ``clk``, and is configured through an AHB-Lite slave on ``hclk``. The two clocks are asynchronous.
The processing behind these ports is defined in the ZALAU-DCE specification.

Ports
=====

Budgets are the delay allowed outside the block in mode ``func``, counted from the mean clock arrival at the port
registers. In mode ``shift`` every port has 50% of the 10 ns period. Each input is driven by a ``BUFx4_ASAP7_75t_L``
and each output sees 5 fF. Outputs have a defined value in every cycle, and the reset value holds from the first
edge at which its domain is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Reset value
   * - ``clk``
     - in
     - 1
     -
     - period 888.889 ps
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - none, synchronised inside
     -
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - input 355 ps
     -
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each, signed
     - ``clk``
     - input 355 ps
     -
   * - ``smp_chirp_start``, ``smp_pixel_start``, ``smp_frame_start``
     - in
     - 1 each
     - ``clk``
     - input 355 ps
     -
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - output 400 ps
     - 0
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - output 400 ps
     - 0
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - input 400 ps
     -
   * - ``hclk``
     - in
     - 1
     -
     - period 2,500 ps
     -
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - input 1.25 ns
     -
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - ``hclk``
     - input 1.25 ns
     -
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - input 1.25 ns
     -
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - input 1.25 ns
     -
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - input 1.25 ns
     -
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - input 1.25 ns
     -
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - output 1.25 ns
     - constant 1
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - output 1.25 ns
     - constant 0
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - output 1.25 ns
     - 0
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``hclk``
     - 50% of the period
     -
   * - ``scan_in``
     - in
     - 8
     - bits 6:0 ``clk``, bit 7 ``hclk``
     - 50% of the period
     -
   * - ``scan_out``
     - out
     - 8
     - bits 6:0 ``clk``, bit 7 ``hclk``
     - 50% of the period
     - 0 in the RTL

``scan_en`` is 0 in mode ``func``. ``scan_out`` is tied low in the RTL and becomes the last flop of each chain when the
chains are stitched after placement; in mode ``func`` its value is then that flop's, and is not specified.

Sample stream
=============

A sample is taken in every cycle in which ``smp_valid`` is 1. The markers and data are ignored when ``smp_valid`` is 0.
There is no back-pressure. The specified rate is one sample every fourth cycle (281.25 MS/s), and a stream at that rate
or slower, with pauses between pixels, never loses a pixel. A sample may arrive in any cycle, and a faster stream loses
whole pixels, which are counted.

A pixel is 128 up-chirp samples followed by 128 down-chirp samples. The first sample carries ``smp_pixel_start`` and
``smp_chirp_start``, sample 128 carries ``smp_chirp_start``, and ``smp_frame_start`` comes only with
``smp_pixel_start``. The marker rules, the rows and columns, and the rules that discard a pixel are given in the
specification under Pixels, markers and frames and under Sequencer.

Result port
===========

A result leaves in a cycle in which ``res_valid`` and ``res_ready`` are both 1. Once ``res_valid`` is 1, it and
``res_data`` hold until the result leaves, except when the compute domain is reset. ``res_data`` is 0 whenever
``res_valid`` is 0. ``res_valid`` never depends on ``res_ready`` in the same cycle, and ``res_ready`` may change in any
cycle. Results leave in pixel order, one for every pixel of a processed frame that reaches pairing and is not dropped
at a full buffer.

When the stream runs back to back at the specified rate, a pixel's result enters the buffer 2,181 cycles after its last
sample is at the port, which is also true of the last pixel before a pause. With the buffer empty it leaves in the next
cycle if ``res_ready`` is 1, and with ``res_ready`` held at 1 results leave 1,024 cycles apart. A pixel that has started
and is not yet complete holds back the rotation, so a pause inside a pixel can delay the results ahead of it by up to
1,100 cycles.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
   * - 127:119
     - row
   * - 118:112
     - column
   * - 111:109
     - zero
   * - 108
     - dropped, 1 when a result was dropped at the full buffer since the previous result entered it
   * - 107
     - window enabled for this pixel
   * - 106
     - down list empty, no down peak above the threshold
   * - 105
     - up list empty, no up peak above the threshold
   * - 104
     - reference valid, the row history entry of the pixel above was used
   * - 103:52
     - target 1
   * - 51:0
     - target 0

.. list-table:: Target record, all zero when the target is not valid
   :header-rows: 1

   * - Bits
     - Field
   * - 51
     - valid
   * - 50:49
     - hypothesis h, 00 for 0, 01 for +1, 11 for -1
   * - 48
     - not converged, either peak was flagged by the refinement (D <= 0)
   * - 47:35
     - magnitude, exponent in 47:43 and mantissa in 42:35
   * - 34:17
     - velocity V, signed, 1/512 bin
   * - 16:0
     - range R, unsigned, 1/512 bin

AHB-Lite slave
==============

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are 1 at the edge that ends its address phase. The slave
adds no wait states and answers every transfer with OKAY. ``hreadyout`` is tied to 1 and ``hresp`` to 0, also while
``hresetn`` is low. ``haddr[11:2]`` selects the register and ``haddr[1:0]`` is ignored. A write takes effect only with
``hsize`` of 2 (word) and lands at the end of its data phase. A read returns the whole word at any ``hsize``. ``hrdata``
is 0 except in the data phase of a read. Writes to read-only or unmapped addresses are ignored, unmapped addresses read
0, and unused bits read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5ADC_0101
     - [31:16] 0x5ADC, [15:8] 0x01, [7:0] ``ENGINES``, 1 as built
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0002
     - [0] enable, [1] window enable
   * - 0x008
     - ``THRESHOLD_UP``
     - RW
     - 0x0001_0000
     - [31:0] power threshold of the up chirp
   * - 0x00C
     - ``THRESHOLD_DOWN``
     - RW
     - 0x0001_0000
     - [31:0] power threshold of the down chirp
   * - 0x010
     - ``COST_LIMIT``
     - RW
     - 0x0007_FFFF
     - [18:0] pairing cost limit
   * - 0x014
     - ``STATUS``
     - RO
     - see below
     - [0] compute in reset, [1] configuration pending, [2] configuration received
   * - 0x018
     - ``MARKER_ERRORS``
     - RO
     - 0
     - [15:0] marker errors
   * - 0x01C
     - ``PIXELS_DISCARDED``
     - RO
     - 0
     - [15:0] pixels discarded by the 1,100-cycle or the full-bank rule
   * - 0x020
     - ``RESULTS_DROPPED``
     - RO
     - 0
     - [15:0] results dropped at the full buffer
   * - 0x024
     - ``RESULTS_SENT``
     - RO
     - 0
     - [15:0] results that left the port

``STATUS`` bit 0 is 1 while the compute domain is in reset. It rises no later than 12 ns after ``rst_n`` falls and falls
no later than 12 ns after ``rst_n`` rises. Bit 1 is 1 from a word write to ``CONTROL``, ``THRESHOLD_UP``,
``THRESHOLD_DOWN`` or ``COST_LIMIT`` until a configuration transfer loaded after the write has been acknowledged by the
compute domain. Either reset also sets it, ``hresetn`` while it is low and ``rst_n`` while bit 0 is 1, and it then stays
1 until the first transfer after that reset has been acknowledged. Bit 2 reports, through the counter snapshot, that the
compute copy holds a configuration received since the last compute reset. It reads 0 from ``rst_n`` until the compute
side has received the first transfer after the reset and a snapshot has carried that back. After ``hresetn`` alone it
reads 0 only until the first snapshot arrives, which can be before the transfer of the reset values has been
acknowledged. After ``hresetn`` bit 1 reads 1 and bit 2 reads 0, and bit 0 shows the compute domain. With both resets
high, bit 1 falls within 40 ns of the end of the last write's data phase, of ``hresetn`` rising or of ``rst_n`` rising,
whichever is latest.

The counters are 16 bits, saturate at 65,535 and are cleared only by ``rst_n``. A marker error or a full-bank discard is
counted within 8 cycles of the sample that causes it, a 1,100-cycle discard within 8 cycles of its deadline, a dropped
result when it would have entered the buffer, and a sent result at its handshake. A counter read returns the count as it
stood at one instant within the 50 ns before the read's address phase. A counter read in whose address phase ``STATUS``
would read bit 0 as 1 returns 0.

Configuration in use
--------------------

A write to ``CONTROL``, ``THRESHOLD_UP``, ``THRESHOLD_DOWN`` or ``COST_LIMIT`` is used by every pixel whose first
sample reaches the port 40 ns or more after the end of the write's data phase. A pixel whose first sample arrives
earlier uses the old or the new value. Each pixel takes all its configuration values from the registers as they stood
at one edge. Window enable, thresholds and cost limit apply per pixel, and enable applies per frame, decided by the
first pixel of the frame.

Resets at the ports
===================

From the fourth ``clk`` edge after ``rst_n`` falls at the latest, ``res_valid`` and ``res_data`` are 0 and samples are
ignored. A handshake in the cycles before that delivers its result. After ``rst_n`` rises, a frame start that reaches
the port fewer than 129 cycles later is ignored, since the row history is still being cleared. One that arrives 200
cycles or more after ``rst_n`` rose is accepted, provided that ``hresetn`` has been high for the last 40 ns. Between
those bounds either can happen. Samples before the first accepted frame start are ignored and not counted. A compute
reset does not affect the AHB-Lite slave.

While ``hresetn`` is low, no transfer is taken and the AHB-Lite outputs hold their reset values. A fabric reset does not
affect the sample and result ports. Pixels whose first sample arrives 40 ns or more after ``hresetn`` rises use the
register reset values. The frame in progress therefore continues under the reset thresholds, and the next frame start
begins a frame that is not processed, since enable resets to 0. Each reset must be held low, with both clocks running,
for at least the minimum length that the specification derives under Resets.

Meeting requests
================

The table gives the outcome wherever two requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB-Lite write during a configuration transfer
     - The register takes the value at the end of the data phase and reads it back at once. The transfer under way
       carries the older contents, a further transfer carries the write, and ``STATUS`` bit 1 stays 1 until that one
       is acknowledged.
   * - read of ``STATUS`` in the address phase directly after a word write to ``CONTROL``, ``THRESHOLD_UP``,
       ``THRESHOLD_DOWN`` or ``COST_LIMIT``
     - Bit 1 reads 1, since the write has landed.
   * - two configuration writes within 40 ns
     - A pixel may use the first value without the second, never a mix within one register.
   * - read in the address phase directly after a write to the same address
     - The read returns the new value. After an ignored write (read-only register or ``hsize`` other than word) it
       returns the unchanged value.
   * - counter read while a snapshot arrives
     - The read returns the copy before or after the snapshot. The order is free.
   * - bank roles at a rotation
     - Each bank has one role at a time. The 256th write of a pixel precedes its rotation, reads issued before the
       rotation complete from the bank they addressed, and the transform starts on its new bank after the rotation.
       No sample is lost or mixed between pixels.
   * - pixel start that finds the writing bank full
     - The new pixel is discarded with all its samples and counted in ``PIXELS_DISCARDED``. The complete pixel is
       kept. The row and column advance. This holds also in the cycle in which the complete pixel rotates.
   * - result that finds the buffer full
     - With four results held the new result is dropped, also when one leaves in that cycle. ``RESULTS_DROPPED``
       counts it, and the next result that enters the buffer has bit 108 set.
   * - result leaving while another enters with fewer than four held
     - Both happen in that cycle.
   * - events on two counters in one cycle
     - Both count. A counter at 65,535 stays there.
   * - row history entry read and written for one column
     - A pixel reads the entry of the pixel above before it writes its own.
   * - ``rst_n`` falls while a result waits with ``res_ready`` at 0
     - The result is lost and not counted as sent, and ``res_valid`` falls as above.
   * - ``rst_n`` falls inside a pixel
     - That pixel and the pixels in the pipeline are lost without a result or a count.
   * - ``rst_n`` falls during a configuration transfer
     - The compute copy returns to the reset values and is marked not valid, and the registers keep their contents.
       The fabric sends again after it sees the reset end. No pixel runs under a torn or a reset configuration.
   * - ``rst_n`` falls during a counter snapshot
     - Until a snapshot taken after the reset arrives, at most 50 ns after ``rst_n`` rises, counter reads return the
       last snapshot before the reset or 0. Later reads count from 0. No read returns a torn value.
   * - ``rst_n`` falls during an AHB-Lite transfer
     - The transfer completes normally. A write reaches the compute domain with the transfer after the reset.
   * - ``hresetn`` falls during an AHB-Lite transfer
     - A transfer whose address phase ends at an edge with ``hresetn`` low is not taken, and a read then returns 0. A
       write whose data phase ends at such an edge does not land. A read whose data is already in ``hrdata``
       completes.
   * - ``hresetn`` falls during a configuration transfer
     - The compute domain keeps its last complete copy, never a torn one, and has the register reset values within
       40 ns after ``hresetn`` rises.
   * - ``hresetn`` falls during a counter snapshot
     - The counters keep counting. Reads in the first cycle after ``hresetn`` rises return 0, reads in the next 50 ns
       return 0 or the count, and later reads return the count.
   * - access in the first cycle after ``hresetn`` rises
     - The transfer is taken. A write lands, and a read returns the reset value, ``ID``, ``STATUS`` as above or 0 for
       a counter.
   * - access in the first cycle after ``rst_n`` rises
     - A sample is ignored, since no frame start has been accepted. ``res_ready`` has no effect. AHB-Lite transfers
       run normally, and ``STATUS`` bit 0 may still read 1.
   * - enable changed in mid-frame
     - The frame in progress continues as its first pixel decided. The new value applies from the next accepted frame
       start that takes it, by the 40 ns rule.
   * - frame start before the compute domain is ready after a reset
     - The frame start and its pixels are ignored and not counted.
