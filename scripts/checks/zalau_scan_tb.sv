`timescale 1ns / 1ps

module zalau_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int WINDOW = 512;
  localparam int MAXIMUM_CYCLES = 16384;
  localparam real PERIOD_NS = 10.0;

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

  int expected_length [CHAINS];
  int expected_inverts [CHAINS];
  int listed_flops [CHAINS];
  bit pattern [CHAINS][MAXIMUM_CYCLES];
  bit observed [CHAINS][MAXIMUM_CYCLES];
  int failures;

  task automatic fail(input string message);
    failures++;
    $display("FAIL scan-shift: %s", message);
  endtask

  // chain order as the stitching wrote it: a header line for each chain, then one line for each of its flops
  task automatic read_chains(input string path);
    int descriptor;
    int chain;
    int count;
    int current;
    string line;
    string clock;
    string inverts;
    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = -1;
      expected_inverts[index] = -1;
      listed_flops[index] = 0;
    end
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open the chain report %s", path));
      return;
    end
    current = -1;
    while ($fgets(line, descriptor) != 0) begin
      if ($sscanf(line, "chain %d clock %s flops %d inverts %s", chain, clock, count, inverts) == 4) begin
        if (chain < 0 || chain >= CHAINS || expected_length[chain] != -1) begin
          fail($sformatf("chain report line out of place: %s", line));
          current = -1;
          continue;
        end
        expected_length[chain] = count;
        expected_inverts[chain] = (inverts == "yes") ? 1 : (inverts == "no") ? 0 : -1;
        current = chain;
      end else if (line.len() > 4 && line.substr(0, 3) == "    " && current >= 0) begin
        listed_flops[current]++;
      end else if (line.len() > 1) begin
        fail($sformatf("chain report line not understood: %s", line));
      end
    end
    $fclose(descriptor);
    for (int index = 0; index < CHAINS; index++) begin
      if (expected_length[index] < 1 || expected_inverts[index] < 0) begin
        fail($sformatf("the chain report gives no length or inversion for chain %0d", index));
      end else if (listed_flops[index] != expected_length[index]) begin
        fail($sformatf("chain %0d: the report counts %0d flops and lists %0d", index, expected_length[index],
                       listed_flops[index]));
      end else if (expected_inverts[index] != expected_length[index] % 2) begin
        fail($sformatf("chain %0d: %0d links that each invert, but the report says inverts %0d", index,
                       expected_length[index], expected_inverts[index]));
      end
    end
  endtask

  // the delay in shift cycles from scan_in to scan_out, and whether the chain inverts, over a window of WINDOW bits
  function automatic bit follows(input int chain, input int delay, input int cycles, output int inverts);
    inverts = observed[chain][delay] ^ pattern[chain][0];
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if ((observed[chain][cycle] ^ pattern[chain][cycle - delay]) != 1'(inverts)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    real half;
    half = PERIOD_NS / 2.0;
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(half);
      clk = !clk;
      hclk = !hclk;
    end
  end

  initial begin
    string path;
    int longest;
    int cycles;
    int measured;
    int inverts;
    int found_inverts;
    int seed;

    failures = 0;
    scan_en = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    smp_chirp_start = 1'b0;
    smp_pixel_start = 1'b0;
    smp_frame_start = 1'b0;
    res_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = '0;
    hwdata = '0;
    hready = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=REPORT given");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains(path);
    if (failures != 0) begin
      $finish;
    end

    // long enough for the longest chain and a margin, then a full window behind it
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      longest = (expected_length[index] > longest) ? expected_length[index] : longest;
    end
    cycles = longest + MARGIN + WINDOW;
    if (cycles > MAXIMUM_CYCLES) begin
      fail($sformatf("a chain of %0d flops is longer than this bench can shift", longest));
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        pattern[index][cycle] = 1'($urandom);
      end
    end

    // shift at 100 MHz: scan_out is read and scan_in set at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        observed[index][cycle] = scan_out[index];
        scan_in[index] = pattern[index][cycle];
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      measured = -1;
      found_inverts = 0;
      for (int delay = 1; delay <= longest + MARGIN && measured < 0; delay++) begin
        if (follows(index, delay, cycles, inverts)) begin
          measured = delay;
          found_inverts = inverts;
        end
      end
      if (measured < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] follows no delay of scan_in[%0d] up to %0d cycles", index, index,
                       index, longest + MARGIN));
      end else if (measured != expected_length[index] || found_inverts != expected_inverts[index]) begin
        fail($sformatf("chain %0d: %0d flops in the report (inverts %0d), %0d shift cycles measured (inverts %0d)",
                       index, expected_length[index], expected_inverts[index], measured, found_inverts));
      end else begin
        $display("scan-shift: chain %0d: %0d flops, %0d shift cycles from scan_in to scan_out, inverts %0d", index,
                 expected_length[index], measured, found_inverts);
      end
    end

    if (failures == 0) begin
      $display("PASS scan-shift: %0d chains shifted %0d cycles at 100 MHz, every length and inversion as stitched",
               CHAINS, cycles);
    end else begin
      $display("FAIL scan-shift: %0d chains differ from the stitching", failures);
    end
    $finish;
  end

endmodule
