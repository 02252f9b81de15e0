module zalau_peak_search_tb;

  localparam int RECORD = 520;
  localparam int MAX_CASES = 32;
  localparam int FIRST_OUTPUT = 280;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic [31:0] threshold_up = '0;
  logic [31:0] threshold_down = '0;
  logic        in_valid = 1'b0;
  logic        in_chirp = 1'b0;
  logic [7:0]  in_bin = '0;
  logic [31:0] in_power = '0;

  logic [2:0][40:0] up_list;
  logic             up_ready;
  logic [2:0][40:0] down_list;
  logic             down_ready;

  zalau_peak_search dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .start          (start),
    .threshold_up   (threshold_up),
    .threshold_down (threshold_down),
    .in_valid       (in_valid),
    .in_chirp       (in_chirp),
    .in_bin         (in_bin),
    .in_power       (in_power),
    .up_list        (up_list),
    .up_ready       (up_ready),
    .down_list      (down_list),
    .down_ready     (down_ready)
  );

  always #1 clk = ~clk;

  logic [63:0] records [RECORD * MAX_CASES];
  logic [31:0] count [1];
  string       cases;
  int          errors = 0;
  int          up_checked = 0;
  int          down_checked = 0;
  logic        up_ready_before = 1'b0;
  logic        down_ready_before = 1'b0;
  int          cycle = 0;
  int          start_cycle = 0;
  logic [2:0][40:0] up_held;
  logic [2:0][40:0] down_held;

  function automatic logic [2:0][40:0] expected_list(int case_index, int offset);
    logic [2:0][40:0] words;
    for (int entry = 0; entry < 3; entry++) begin
      words[entry] = records[case_index * RECORD + offset + entry][40:0];
    end
    return words;
  endfunction

  // a list is checked when its ready rises and must hold while ready stays high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start) begin
      start_cycle <= cycle;
    end
    if (!reset) begin
      if (up_checked == 0 && up_ready && !up_ready_before) begin
        $display("up list ready %0d cycles after start", cycle - start_cycle);
      end
      if (down_checked == 0 && down_ready && !down_ready_before) begin
        $display("down list ready %0d cycles after start", cycle - start_cycle);
      end
      up_ready_before <= up_ready;
      down_ready_before <= down_ready;
      if (up_ready && !up_ready_before) begin
        if (up_list != expected_list(up_checked, 514)) begin
          $display("ERROR case %0d up list %h, expected %h", up_checked, up_list, expected_list(up_checked, 514));
          errors++;
        end
        up_held <= up_list;
        up_checked++;
      end else if (up_ready && up_list != up_held) begin
        $display("ERROR up list changed while ready");
        errors++;
      end
      if (down_ready && !down_ready_before) begin
        if (down_list != expected_list(down_checked, 517)) begin
          $display("ERROR case %0d down list %h, expected %h", down_checked, down_list,
                   expected_list(down_checked, 517));
          errors++;
        end
        down_held <= down_list;
        down_checked++;
      end else if (down_ready && down_list != down_held) begin
        $display("ERROR down list changed while ready");
        errors++;
      end
    end
  end

  function automatic logic [7:0] reversed(int value);
    logic [7:0] bits;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bits[bit_index] = value[7 - bit_index];
    end
    return bits;
  endfunction

  // one pixel as the transform delivers it, with the next start 1024 cycles after this one
  task automatic run_case(int case_index, int period);
    @(negedge clk);
    start = 1'b1;
    threshold_up = records[case_index * RECORD][31:0];
    threshold_down = records[case_index * RECORD + 1][31:0];
    @(negedge clk);
    start = 1'b0;
    threshold_up = 32'hFFFF_FFFF;
    threshold_down = 32'd0;
    repeat (FIRST_OUTPUT - 1) @(negedge clk);
    for (int point = 0; point < 512; point++) begin
      in_valid = 1'b1;
      in_chirp = point >= 256;
      in_bin = reversed(point);
      in_power = records[case_index * RECORD + 2 + (point / 256) * 256 + int'(reversed(point))][31:0];
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (period - FIRST_OUTPUT - 512 - 1) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("BENCH FAIL: no +cases directory");
      $finish;
    end
    $readmemh({cases, "/peak_cases.hex"}, records);
    $readmemh({cases, "/peak_count.hex"}, count);

    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int case_index = 0; case_index < int'(count[0]); case_index++) begin
      run_case(case_index, (case_index % 5 == 4) ? 1500 : 1024);
    end
    repeat (400) @(negedge clk);

    if (up_checked != int'(count[0]) || down_checked != int'(count[0])) begin
      $display("ERROR %0d up and %0d down lists for %0d cases", up_checked, down_checked, count[0]);
      errors++;
    end
    $display("peak search: %0d cases, %0d errors", count[0], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
