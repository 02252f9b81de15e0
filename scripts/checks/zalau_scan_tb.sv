`timescale 1ns / 1ps

module zalau_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int WINDOW = 512;
  localparam int MAXIMUM_CYCLES = 16384;
  localparam int SNAPSHOTS = 24;
  localparam int SHOWN = 8;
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
  string flop_names [CHAINS][$];
  bit pattern [CHAINS][MAXIMUM_CYCLES];
  bit observed [CHAINS][MAXIMUM_CYCLES];
  bit outputs [CHAINS][MAXIMUM_CYCLES];
  bit [SNAPSHOTS-1:0] held [CHAINS][MAXIMUM_CYCLES];
  int place_of [bit [SNAPSHOTS-1:0]];
  int failures;

  // LISTED_FLOPS, and the output of each chain's flop N on outputs[chain][N], from the report and the netlist
  `include "scan_flops.svh"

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
    string flop;
    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = -1;
      expected_inverts[index] = -1;
      listed_flops[index] = 0;
      flop_names[index].delete();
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
        flop = line.substr(4, line.len() - 1);
        if (flop.getc(flop.len() - 1) == 8'h0a) begin
          flop = flop.substr(0, flop.len() - 2);
        end
        flop_names[current].push_back(flop);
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
      end else if (listed_flops[index] != LISTED_FLOPS[index]) begin
        fail($sformatf("chain %0d: the report lists %0d flops, but the netlist references were made for %0d", index,
                       listed_flops[index], LISTED_FLOPS[index]));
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

  // A maximal-length 16-bit sequence holds every 16-bit window once a period. Its four taps make the complement
  // break the recurrence, so 17 or more successive bits tell every place of the period from every other place and
  // from its complement.
  function automatic bit [15:0] next_state(input bit [15:0] state);
    return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
  endfunction

  // what flop POSITION holds in the snapshots from cycle FIRST on, with an inversion at every link
  function automatic bit [SNAPSHOTS-1:0] expected_bits(input int chain, input int position, input int first);
    bit [SNAPSHOTS-1:0] bits;
    for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
      bits[snapshot] = pattern[chain][first + snapshot - position] ^ 1'(position % 2);
    end
    return bits;
  endfunction

  function automatic void read_flops(input int snapshot);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LISTED_FLOPS[chain]; position++) begin
        held[chain][position][snapshot] = outputs[chain][position];
      end
    end
  endfunction

  // every place of every chain by the bits that it holds, which must differ for the order to be told
  task automatic map_places(input int first, input int reach);
    bit [SNAPSHOTS-1:0] bits;
    int place;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= reach; position++) begin
        bits = expected_bits(chain, position, first);
        if (place_of.exists(bits)) begin
          place = place_of[bits];
          fail($sformatf("chain %0d flop %0d and chain %0d flop %0d hold the same bits", place / MAXIMUM_CYCLES,
                         place % MAXIMUM_CYCLES, chain, position));
          return;
        end
        place_of[bits] = chain * MAXIMUM_CYCLES + position;
      end
    end
  endtask

  // each flop's bits against its place in the report, and the place whose bits it holds where they differ
  task automatic check_order(input int chain, input int first);
    bit [SNAPSHOTS-1:0] bits;
    int misplaced;
    int place;
    string name;
    misplaced = 0;
    for (int position = 1; position <= expected_length[chain]; position++) begin
      bits = held[chain][position];
      if (bits == expected_bits(chain, position, first)) begin
        continue;
      end
      misplaced++;
      if (misplaced > SHOWN) begin
        continue;
      end
      name = flop_names[chain][position - 1];
      if (!place_of.exists(bits)) begin
        fail($sformatf("chain %0d: flop %0d of %0d, %s, holds bits of no place in a chain", chain, position,
                       expected_length[chain], name));
        continue;
      end
      place = place_of[bits];
      if (place / MAXIMUM_CYCLES == chain) begin
        fail($sformatf("chain %0d: flop %0d of %0d, %s, holds the bits of flop %0d", chain, position,
                       expected_length[chain], name, place % MAXIMUM_CYCLES));
      end else begin
        fail($sformatf("chain %0d: flop %0d of %0d, %s, holds the bits of flop %0d of chain %0d", chain, position,
                       expected_length[chain], name, place % MAXIMUM_CYCLES, place / MAXIMUM_CYCLES));
      end
    end
    if (misplaced > 0) begin
      fail($sformatf("chain %0d: %0d of %0d flops hold other bits than their place in the report gives", chain,
                     misplaced, expected_length[chain]));
    end
  endtask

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
    int first;
    int failures_before;
    int differing;
    bit [15:0] state;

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
    if (CHAINS * cycles >= 65535) begin
      fail($sformatf("%0d chains of %0d cycles overrun one period of the pattern", CHAINS, cycles));
      $finish;
    end

    // each chain takes the next stretch of one sequence, so no two places anywhere hold the same bits
    state = 16'($urandom) | 16'h0001;
    for (int index = 0; index < CHAINS; index++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[index][cycle] = state[0];
        state = next_state(state);
      end
    end

    // shift at 100 MHz: scan_out is read and scan_in set at each falling edge, and the flops read in the last cycles
    first = cycles - SNAPSHOTS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        observed[index][cycle] = scan_out[index];
        scan_in[index] = pattern[index][cycle];
      end
      if (cycle >= first) begin
        read_flops(cycle - first);
      end
    end

    map_places(first, longest + MARGIN);
    if (failures != 0) begin
      $display("FAIL scan-shift: the pattern cannot tell every place in the chains apart");
      $finish;
    end

    differing = 0;
    for (int index = 0; index < CHAINS; index++) begin
      failures_before = failures;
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
      check_order(index, first);
      if (failures == failures_before) begin
        $display("scan-shift: chain %0d: every flop holds the bits of its place in the report", index);
      end else begin
        differing++;
      end
    end

    if (failures == 0) begin
      $display("PASS scan-shift: %0d chains shifted %0d cycles at 100 MHz, %0s", CHAINS, cycles,
               "every length, inversion and flop place as stitched");
    end else begin
      $display("FAIL scan-shift: %0d of %0d chains differ from the stitching", differing, CHAINS);
    end
    $finish;
  end

endmodule
