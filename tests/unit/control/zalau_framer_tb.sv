module zalau_framer_tb;

  localparam int MAX_EVENTS = 8192;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        in_chirp_start = 1'b0;
  logic        in_pixel_start = 1'b0;
  logic        in_frame_start = 1'b0;
  logic        in_tagged = 1'b0;
  logic        window_enable = 1'b0;

  logic        out_valid;
  logic        out_chirp_start;
  logic        out_pixel_start;
  logic        out_frame_start;
  logic        out_tagged;
  logic [8:0]  out_index;
  logic [31:0] out_data;

  zalau_framer dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_chirp_start  (in_chirp_start),
    .in_pixel_start  (in_pixel_start),
    .in_frame_start  (in_frame_start),
    .in_tagged       (in_tagged),
    .window_enable   (window_enable),
    .out_valid       (out_valid),
    .out_chirp_start (out_chirp_start),
    .out_pixel_start (out_pixel_start),
    .out_frame_start (out_frame_start),
    .out_tagged      (out_tagged),
    .out_index       (out_index),
    .out_data        (out_data)
  );

  always #1 clk = ~clk;

  logic [63:0] stimulus [MAX_EVENTS];
  logic [63:0] expected [MAX_EVENTS];
  logic [31:0] count [1];
  string       cases;
  int          received = 0;
  int          errors = 0;

  // compare every output in order
  always @(posedge clk) begin
    if (!reset && out_valid) begin
      if (out_index != expected[received][56:48]
          || out_tagged != expected[received][43]
          || out_frame_start != expected[received][42]
          || out_pixel_start != expected[received][41]
          || out_chirp_start != expected[received][40]
          || (expected[received][44] && out_data != expected[received][31:0])) begin
        if (errors < 10) begin
          $display("ERROR sample %0d: index %0d data %08x markers %b%b%b%b, expected %016x",
                   received, out_index, out_data, out_tagged, out_frame_start, out_pixel_start,
                   out_chirp_start, expected[received]);
        end
        errors++;
      end
      received++;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("BENCH FAIL: no +cases directory");
      $finish;
    end
    $readmemh({cases, "/framer_stimulus.hex"}, stimulus);
    $readmemh({cases, "/framer_expected.hex"}, expected);
    $readmemh({cases, "/framer_count.hex"}, count);

    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int event_index = 0; event_index < int'(count[0]); event_index++) begin
      repeat (int'(stimulus[event_index][63:48]) - 1) begin
        @(negedge clk);
        in_valid = 1'b0;
        window_enable = ~window_enable;
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_tagged = stimulus[event_index][44];
      window_enable = stimulus[event_index][43];
      in_frame_start = stimulus[event_index][42];
      in_pixel_start = stimulus[event_index][41];
      in_chirp_start = stimulus[event_index][40];
      in_q = stimulus[event_index][23:12];
      in_i = stimulus[event_index][11:0];
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);

    if (received != int'(count[0])) begin
      $display("ERROR %0d outputs for %0d samples", received, count[0]);
      errors++;
    end
    $display("framer: %0d samples compared, %0d errors", received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
