`timescale 1ns / 1ps

module zalau_fft_tb;

  localparam int MAX_RUNS = 64;
  localparam int FIRST_OUTPUT = 288;
  localparam int LAST_OUTPUT = FIRST_OUTPUT + 511;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        start;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic        out_valid;
  logic        out_chirp;
  logic [7:0]  out_bin;
  logic [31:0] out_power;
  logic        busy;

  logic [31:0] bank [MAX_RUNS * 256];
  logic [31:0] expected [MAX_RUNS * 512];
  logic [31:0] run_count [1];
  string       cases;

  int          cycle;
  int          image;
  int          start_cycle;
  int          outputs;
  int          reads;
  int          errors;
  int          checked;
  int          first_latency;
  int          last_latency;
  int          busy_cycles;
  logic        running;

  logic [3:0][31:0] stage_edges;

  zalau_fft dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (start),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .out_valid (out_valid),
    .out_chirp (out_chirp),
    .out_bin   (out_bin),
    .out_power (out_power),
    .busy      (busy)
  );

  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sample bank stand-in, data three cycles after the address, noise when not read
  logic        read_1;
  logic [7:0]  address_1;
  logic [31:0] data_2;

  always @(posedge clk) begin
    read_1 <= rd_en;
    address_1 <= rd_addr;
    data_2 <= read_1 ? bank[image * 256 + address_1] : $urandom;
    rd_data <= data_2;
  end

  function automatic logic [7:0] reversed(input logic [7:0] value);
    for (int index = 0; index < 8; index++) begin
      reversed[index] = value[7 - index];
    end
  endfunction

  // output, read and busy checks
  always @(posedge clk) begin
    if (start) begin
      start_cycle <= cycle;
      outputs <= 0;
      reads <= 0;
      busy_cycles <= 0;
    end

    if (rd_en) begin
      if (rd_addr != 8'(reads)) begin
        $display("ERROR read %0d of run %0d at address %0d", reads, image, rd_addr);
        errors++;
      end
      reads <= reads + 1;
    end

    if (busy) begin
      busy_cycles <= busy_cycles + 1;
    end

    if (running && out_valid) begin
      if (outputs == 0) begin
        first_latency <= cycle - start_cycle;
      end
      if (outputs == 511) begin
        last_latency <= cycle - start_cycle;
      end
      if (out_chirp != outputs[8] || out_bin != reversed(outputs[7:0])) begin
        $display("ERROR output %0d of run %0d is chirp %0d bin %0d", outputs, image, out_chirp, out_bin);
        errors++;
      end else if (out_power !== expected[image * 512 + outputs[8] * 256 + out_bin]) begin
        $display("ERROR run %0d chirp %0d bin %0d power %0d, model %0d", image, out_chirp, out_bin, out_power,
                 expected[image * 512 + outputs[8] * 256 + out_bin]);
        errors++;
      end
      checked++;
      outputs <= outputs + 1;
    end

    if (out_valid && (!running || outputs >= 512)) begin
      $display("ERROR output outside a run at cycle %0d", cycle);
      errors++;
    end
  end

  always @(posedge dut.clock_1) begin
    stage_edges[0] <= stage_edges[0] + 1;
  end

  always @(posedge dut.clock_2) begin
    stage_edges[1] <= stage_edges[1] + 1;
  end

  always @(posedge dut.clock_3) begin
    stage_edges[2] <= stage_edges[2] + 1;
  end

  always @(posedge dut.clock_4) begin
    stage_edges[3] <= stage_edges[3] + 1;
  end

  // inputs change on the falling edge, clear of the gated clocks
  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic check_run(input int number, input logic complete);
    if (outputs != 512 && complete) begin
      $display("ERROR run %0d gave %0d outputs", number, outputs);
      errors++;
    end
    if (reads != 256 && complete) begin
      $display("ERROR run %0d made %0d reads", number, reads);
      errors++;
    end
    if (complete && (first_latency != FIRST_OUTPUT || last_latency != LAST_OUTPUT || busy_cycles != LAST_OUTPUT)) begin
      $display("ERROR run %0d latency %0d to %0d, busy for %0d cycles", number, first_latency, last_latency,
               busy_cycles);
      errors++;
    end
  endtask

  // one run, then idle until the next start
  task automatic transform(input int number, input int period);
    logic [3:0][31:0] edges;

    image = number;
    running = 1'b1;
    pulse_start();
    repeat (period - 1) @(posedge clk);
    if (busy || out_valid) begin
      $display("ERROR run %0d still busy after %0d cycles", number, period);
      errors++;
    end
    check_run(number, 1'b1);

    // gated clocks stay still while idle
    edges = stage_edges;
    repeat (5) @(posedge clk);
    if (edges != stage_edges) begin
      $display("ERROR clock of a stage runs while idle after run %0d", number);
      errors++;
    end
  endtask

  initial begin
    int runs;
    int partial;
    logic [3:0][31:0] edges;
    logic [19:0] controls;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/fft/cases";
    end
    run_count[0] = '0;
    $readmemh({cases, "/bank.hex"}, bank);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/runs.hex"}, run_count);
    runs = int'(run_count[0]);
    if (runs == 0 || runs > MAX_RUNS) begin
      $display("BENCH FAIL no cases in %s", cases);
      $finish;
    end

    cycle = 0;
    stage_edges = '0;
    errors = 0;
    checked = 0;
    running = 1'b0;
    image = 0;
    reset = 1'b1;
    scan_en = 1'b0;
    start = 1'b0;
    repeat (20) @(negedge clk);
    reset = 1'b0;
    repeat (10) @(negedge clk);

    // no control output unknown after reset
    controls = {busy, out_valid, out_chirp, out_bin, rd_en, rd_addr};
    if ($isunknown(controls)) begin
      $display("ERROR control output unknown after reset: %b", controls);
      errors++;
    end

    // first run gives the clock edges of every stage
    edges = stage_edges;
    transform(0, 1024);
    $display("FIGURE first_output_latency %0d", first_latency);
    $display("FIGURE last_output_latency %0d", last_latency);
    $display("stage clock edges in one run: %0d %0d %0d %0d", stage_edges[0] - edges[0], stage_edges[1] - edges[1],
             stage_edges[2] - edges[2], stage_edges[3] - edges[3]);

    // every case at the pixel period, then back to back as soon as busy falls
    for (int number = 1; number < runs; number++) begin
      transform(number, (number % 3 == 0) ? LAST_OUTPUT + 2 : 1024);
    end

    // reset in the middle of a run, after which the unit stays quiet and then runs exactly
    image = 1;
    partial = checked;
    pulse_start();
    repeat (400) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    running = 1'b0;
    repeat (50) begin
      @(negedge clk);
      if (busy || out_valid || rd_en) begin
        $display("ERROR unit active after a reset");
        errors++;
      end
    end
    partial = checked - partial;
    transform(runs - 1, 1024);
    transform(2, 1024);

    if (checked != (runs + 2) * 512 + partial) begin
      $display("ERROR %0d outputs checked, %0d expected", checked, (runs + 2) * 512 + partial);
      errors++;
    end
    if (errors == 0) begin
      $display("%0d runs, %0d outputs bit exact", runs + 2, checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
