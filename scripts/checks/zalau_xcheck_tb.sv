`timescale 1ns / 1ps

module zalau_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.888889;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.7;
  localparam real RST_N_MINIMUM_NS = 40.0;
  localparam int HRESETN_MINIMUM_CYCLES = 16;
  localparam int RESET_EFFECT_CYCLES = 4;
  localparam int SETTLE_CYCLES = 400;
  localparam int SAMPLE_SPACING = 4;
  localparam int SAMPLES_PER_PIXEL = 256;
  localparam int FILL_PIXELS = 8;
  localparam int FILL_TIMEOUT_CYCLES = 12000;
  localparam int QUIET_CYCLES = 2000;
  localparam int LATER_PIXELS = 2;
  localparam int DRAIN_CYCLES = 4500;
  localparam int ERROR_PRINT_LIMIT = 200;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD_UP = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD_DOWN = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_MARKER_ERRORS = 12'h018;
  localparam logic [11:0] ADDRESS_PIXELS_DISCARDED = 12'h01C;
  localparam logic [11:0] ADDRESS_RESULTS_DROPPED = 12'h020;
  localparam logic [11:0] ADDRESS_RESULTS_SENT = 12'h024;

  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic smp_chirp_start;
  logic smp_pixel_start;
  logic smp_frame_start;
  logic res_valid;
  logic [127:0] res_data;
  logic res_ready;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  zalau_dce dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_chirp_start(smp_chirp_start),
    .smp_pixel_start(smp_pixel_start),
    .smp_frame_start(smp_frame_start),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // compute clock gates, every instance of the clock-gate wrapper as found in the elaborated design
  `include "xcheck_gates.svh"

  int error_count;
  int results_seen;
  int reads_checked;
  longint clk_cycle;
  bit compute_checking;
  bit fabric_checking;
  bit compute_reset_window;
  bit stale_window;
  int compute_reset_cycles;
  logic [15:0] results_dropped_read;
  string reset_name;

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("FAIL xcheck: at %0.3f ns, %s", $realtime, message);
    end
  endtask

  // clocks from accumulated edges, so that the 1 ps resolution does not drift the period
  initial begin
    real next_edge;
    clk = 1'b0;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + CLK_PERIOD_NS / 2.0;
      #(next_edge - $realtime);
      clk = !clk;
    end
  end

  initial begin
    real next_edge;
    hclk = 1'b0;
    next_edge = HCLK_PHASE_NS;
    forever begin
      #(next_edge - $realtime);
      hclk = !hclk;
      next_edge = next_edge + HCLK_PERIOD_NS / 2.0;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // compute outputs, seen at the falling edge
  always @(negedge clk) begin
    if (compute_checking) begin
      if ($isunknown(res_valid)) begin
        report_error($sformatf("res_valid is %b", res_valid));
      end else if (res_valid && $isunknown(res_data)) begin
        report_error($sformatf("res_data holds unknown bits while res_valid is 1: %h", res_data));
      end else if (!res_valid && res_data !== '0) begin
        report_error($sformatf("res_data is %h while res_valid is 0", res_data));
      end
      // Once the chains are stitched, scan_out comes from flops without reset, which mode func leaves free.
      if (!FLAT_NETLIST && $isunknown(scan_out)) begin
        report_error($sformatf("scan_out is %b", scan_out));
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        results_seen++;
      end
    end
    if (compute_reset_window && compute_reset_cycles >= RESET_EFFECT_CYCLES && res_valid !== 1'b0) begin
      report_error($sformatf("res_valid is %b %0d cycles into the compute reset", res_valid, compute_reset_cycles));
    end
    if (stale_window && res_valid !== 1'b0) begin
      report_error($sformatf("res_valid is %b after the compute reset, with no new pixel", res_valid));
    end
  end

  // Every gate must be open while the compute reset is held, so that its flops see real
  // edges. The gate model passes an unknown enable as an unknown clock, and a 0 to x step
  // counts as a rising edge, so the flops behind a shut gate would still reset here.
  int rst_n_low_cycles;
  bit gate_reported [GATES];
  int gate_resets;

  always @(negedge rst_n) begin
    rst_n_low_cycles = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      gate_reported[gate] = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      rst_n_low_cycles++;
      if (rst_n_low_cycles == RESET_EFFECT_CYCLES) begin
        gate_resets++;
      end
      for (int gate = 0; gate < GATES; gate++) begin
        if (rst_n_low_cycles >= RESET_EFFECT_CYCLES && gate_enable[gate] !== 1'b1 && !gate_reported[gate]) begin
          gate_reported[gate] = 1'b1;
          report_error($sformatf("clock gate %s has enable %b %0d cycles into the %s", gate_name[gate],
                                 gate_enable[gate], rst_n_low_cycles, reset_name));
        end
      end
    end else if (compute_checking) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if ($isunknown(gate_enable[gate]) && !gate_reported[gate]) begin
          gate_reported[gate] = 1'b1;
          report_error($sformatf("clock gate %s has enable %b after the %s", gate_name[gate], gate_enable[gate],
                                 reset_name));
        end
      end
    end
  end

  // fabric outputs, seen at the falling edge; a read's data phase follows its address phase by one cycle
  logic read_pending;

  always @(posedge hclk) begin
    read_pending <= hresetn === 1'b1 && hsel === 1'b1 && htrans === 2'b10 && hready === 1'b1 && hwrite === 1'b0;
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      if ($isunknown(hreadyout)) begin
        report_error($sformatf("hreadyout is %b", hreadyout));
      end
      if ($isunknown(hresp)) begin
        report_error($sformatf("hresp is %b", hresp));
      end
      if (!FLAT_NETLIST && $isunknown(scan_out)) begin
        report_error($sformatf("scan_out is %b", scan_out));
      end
      if (read_pending) begin
        reads_checked++;
        if ($isunknown(hrdata)) begin
          report_error($sformatf("hrdata is %b in the data phase of a read", hrdata));
        end
      end else if (hrdata !== '0) begin
        report_error($sformatf("hrdata is %h outside a read data phase", hrdata));
      end
    end
  end

  // one bus transfer, address phase at the falling edge and write data one cycle later
  task automatic bus_idle();
    @(negedge hclk);
    hsel = 1'($urandom);
    htrans = 2'b00;
    hready = 1'b1;
    hwrite = 1'bx;
    hsize = 'x;
    haddr = 'x;
    hwdata = 'x;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hready = 1'b1;
    hwrite = 1'b1;
    hsize = 3'b010;
    haddr = address;
    hwdata = 'x;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 'x;
    haddr = 'x;
    hwdata = data;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hready = 1'b1;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = address;
    hwdata = 'x;
    @(negedge hclk);
    data = hrdata;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 'x;
    haddr = 'x;
  endtask

  // fabric side: reset, a write in the first cycle after it, then reads of every kind of register
  initial begin
    logic [31:0] data;
    logic [11:0] rotation [6];
    rotation[0] = ADDRESS_ID;
    rotation[1] = ADDRESS_CONTROL;
    rotation[2] = ADDRESS_STATUS;
    rotation[3] = ADDRESS_MARKER_ERRORS;
    rotation[4] = ADDRESS_PIXELS_DISCARDED;
    rotation[5] = ADDRESS_RESULTS_SENT;
    fabric_checking = 1'b0;
    results_dropped_read = '0;
    hresetn = 1'b0;
    hsel = 1'bx;
    htrans = 2'bx;
    hready = 1'bx;
    hwrite = 1'bx;
    hsize = 'x;
    haddr = 'x;
    hwdata = 'x;
    repeat (HRESETN_MINIMUM_CYCLES) @(posedge hclk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_checking = 1'b1;
      end
      bus_write(ADDRESS_CONTROL, 32'h0000_0003);
    join
    bus_write(ADDRESS_THRESHOLD_UP, 32'h0000_0400);
    bus_write(ADDRESS_THRESHOLD_DOWN, 32'h0000_0400);
    bus_idle();
    forever begin
      for (int index = 0; index < 6; index++) begin
        bus_read(rotation[index], data);
        repeat (3) bus_idle();
      end
      bus_read(ADDRESS_RESULTS_DROPPED, data);
      if (!$isunknown(data)) begin
        results_dropped_read = data[15:0];
      end
      repeat (3) bus_idle();
    end
  end

  // one sample every four cycles; data and markers are unknown between samples
  task automatic stream_pixels(input int count, input bit frame, input int tone);
    real angle;
    for (int pixel = 0; pixel < count; pixel++) begin
      for (int sample = 0; sample < SAMPLES_PER_PIXEL; sample++) begin
        @(negedge clk);
        angle = 6.283185307 * real'((tone + 3 * pixel) * sample) / 256.0;
        smp_valid = 1'b1;
        smp_i = 12'($rtoi(1400.0 * $cos(angle)) + int'($urandom % 64) - 32);
        smp_q = 12'($rtoi(1400.0 * $sin(angle)) + int'($urandom % 64) - 32);
        smp_chirp_start = (sample == 0) || (sample == 128);
        smp_pixel_start = (sample == 0);
        smp_frame_start = frame && (pixel == 0) && (sample == 0);
        for (int gap = 1; gap < SAMPLE_SPACING; gap++) begin
          @(negedge clk);
          stream_idle();
        end
      end
    end
  endtask

  task automatic stream_idle();
    smp_valid = 1'b0;
    smp_i = 'x;
    smp_q = 'x;
    smp_chirp_start = 1'bx;
    smp_pixel_start = 1'bx;
    smp_frame_start = 1'bx;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      stream_idle();
    end
  endtask

  // compute side
  initial begin
    int waited;
    error_count = 0;
    results_seen = 0;
    reads_checked = 0;
    clk_cycle = 0;
    compute_checking = 1'b0;
    compute_reset_window = 1'b0;
    stale_window = 1'b0;
    compute_reset_cycles = 0;
    gate_resets = 0;
    scan_en = 1'b0;
    scan_in = 'x;
    res_ready = 1'bx;
    smp_valid = 1'bx;
    smp_i = 'x;
    smp_q = 'x;
    smp_chirp_start = 1'bx;
    smp_pixel_start = 1'bx;
    smp_frame_start = 1'bx;

    // power-up with every flop and memory unknown, both resets at their minimum length
    reset_name = "power-up reset";
    rst_n = 1'b0;
    #(RST_N_MINIMUM_NS);
    rst_n = 1'b1;
    @(negedge clk);
    compute_checking = 1'b1;
    res_ready = 1'b0;
    stream_idle();
    idle_cycles(SETTLE_CYCLES);

    // a frame with res_ready low fills the buffer, and later results are dropped
    stream_pixels(FILL_PIXELS, 1'b1, 17);
    waited = 0;
    while (results_dropped_read == 0 && waited < FILL_TIMEOUT_CYCLES) begin
      idle_cycles(1);
      waited++;
    end
    idle_cycles(8);
    if (results_dropped_read == 0 || res_valid !== 1'b1) begin
      report_error($sformatf("the result buffer did not fill: RESULTS_DROPPED %0d, res_valid %b",
                             results_dropped_read, res_valid));
    end else begin
      $display("xcheck: buffer full at cycle %0d: RESULTS_DROPPED %0d, res_valid 1, res_ready 0", clk_cycle,
               results_dropped_read);
    end

    // compute reset alone, at its minimum length, with the buffer full and res_ready low
    reset_name = "compute reset with the result buffer full";
    rst_n = 1'b0;
    compute_reset_window = 1'b1;
    compute_reset_cycles = 0;
    while (compute_reset_cycles * CLK_PERIOD_NS < RST_N_MINIMUM_NS) begin
      @(negedge clk);
      stream_idle();
      compute_reset_cycles++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    stream_idle();
    compute_reset_window = 1'b0;
    stale_window = 1'b1;
    idle_cycles(QUIET_CYCLES);
    stale_window = 1'b0;

    // the block takes pixels again and its results leave
    res_ready = 1'b1;
    stream_pixels(LATER_PIXELS, 1'b1, 40);
    idle_cycles(DRAIN_CYCLES);

    if (results_seen == 0) begin
      report_error("no result left the block after the compute reset");
    end
    if (reads_checked == 0) begin
      report_error("no bus read was checked");
    end
    if (gate_resets != 2) begin
      report_error($sformatf("the clock gates were checked in %0d resets, not 2", gate_resets));
    end
    if (error_count == 0) begin
      $display("PASS xcheck: no unknown control output in %0d clk cycles from power-up, %0d results taken,", clk_cycle,
               results_seen, " %0d bus reads, %0d clock gates open in %0d resets", reads_checked, GATES,
               gate_resets);
    end else begin
      $display("FAIL xcheck: %0d errors in %0d clk cycles", error_count, clk_cycle);
    end
    $finish;
  end

  // a hung run fails
  initial begin
    #(200000.0);
    report_error("watchdog: 200 us of simulated time");
    $finish;
  end

endmodule
