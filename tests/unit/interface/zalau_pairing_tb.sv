`timescale 1ps/1fs

module zalau_pairing_tb;

  localparam int RESULT_LATENCY = 128;
  localparam int RESET_CYCLES = 45;
  localparam int CLEAR_CYCLES = 129;
  localparam int PIXEL = 0;
  localparam int RESET = 1;
  localparam int INTERRUPTED = 2;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         start = 1'b0;
  logic [149:0] refined_up = '0;
  logic [149:0] refined_down = '0;
  logic [8:0]   tag_row = '0;
  logic [6:0]   tag_column = '0;
  logic         tag_first = '0;
  logic         tag_window_enable = 1'b0;
  logic [18:0]  tag_cost_limit = '0;
  logic         history_clear = 1'b0;
  logic         history_ready;
  logic         result_valid;
  logic [127:0] result_data;

  always #444.4445 clk = ~clk;

  zalau_pairing #(
    .RESULT_LATENCY (RESULT_LATENCY)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .start             (start),
    .refined_up        (refined_up),
    .refined_down      (refined_down),
    .tag_row           (tag_row),
    .tag_column        (tag_column),
    .tag_first         (tag_first),
    .tag_window_enable (tag_window_enable),
    .tag_cost_limit    (tag_cost_limit),
    .history_clear     (history_clear),
    .history_ready     (history_ready),
    .result_valid      (result_valid),
    .result_data       (result_data)
  );

  // cycle count and result monitor, sampled mid-cycle
  int           cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           expected_cycle = -1;
  logic [127:0] expected_data;
  logic         expect_quiet = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (result_valid) begin
      if (cycle != expected_cycle) begin
        $display("FAIL pairing: result in cycle %0d, expected in %0d", cycle, expected_cycle);
        errors++;
      end else if (result_data !== expected_data) begin
        $display("FAIL pairing: result %032h, expected %032h", result_data, expected_data);
        errors++;
      end else begin
        checked++;
      end
      expected_cycle = -1;
    end else if (cycle == expected_cycle) begin
      $display("FAIL pairing: no result in cycle %0d", cycle);
      errors++;
      expected_cycle = -1;
    end
  end

  // the gated clock stays off between pixels
  always @(posedge dut.gated_clk) begin
    if (expect_quiet) begin
      $display("FAIL pairing: gated clock ran while idle in cycle %0d", cycle);
      errors++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic scramble_inputs();
    refined_up = {$urandom, $urandom, $urandom, $urandom, $urandom};
    refined_down = {$urandom, $urandom, $urandom, $urandom, $urandom};
    tag_row = 9'($urandom);
    tag_column = 7'($urandom);
    tag_first = 1'($urandom);
    tag_window_enable = 1'($urandom);
    tag_cost_limit = 19'($urandom);
  endtask

  task automatic apply_pixel(input logic [511:0] event_word);
    refined_up = event_word[427:278];
    refined_down = event_word[277:128];
    tag_row = event_word[436:428];
    tag_column = event_word[443:437];
    tag_first = event_word[444];
    tag_window_enable = event_word[452];
    tag_cost_limit = event_word[471:453];
  endtask

  // reset as the sequencer sees it, then the history clear one cycle after release
  task automatic reset_and_clear();
    int clear_cycle;
    expect_quiet = 1'b0;
    reset = 1'b1;
    wait_cycles(3);
    start = 1'b1;
    wait_cycles(1);
    start = 1'b0;
    wait_cycles(RESET_CYCLES - 4);
    reset = 1'b0;
    wait_cycles(1);
    history_clear = 1'b1;
    clear_cycle = cycle;
    wait_cycles(1);
    history_clear = 1'b0;
    while (!history_ready) begin
      if (cycle > clear_cycle + CLEAR_CYCLES) begin
        $display("FAIL pairing: history not ready %0d cycles after the clear", cycle - clear_cycle);
        errors++;
        break;
      end
      wait_cycles(1);
    end
    if (cycle != clear_cycle + CLEAR_CYCLES) begin
      $display("FAIL pairing: history ready %0d cycles after the clear, expected %0d", cycle - clear_cycle,
               CLEAR_CYCLES);
      errors++;
    end
    expect_quiet = 1'b1;
  endtask

  logic [511:0] events [4096];
  int           inject = -1;
  int           pixels = 0;

  initial begin
    string path;
    int    index;
    int    gap;
    int    kind;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL pairing: no +cases file");
      $finish;
    end
    void'($value$plusargs("inject=%d", inject));
    for (int entry = 0; entry < 4096; entry++) begin
      events[entry] = '1;
    end
    $readmemh(path, events);

    index = 0;
    forever begin
      kind = int'(events[index][479:472]);
      gap = int'(events[index][487:480]);
      if (kind == PIXEL) begin
        wait_cycles(gap);
        expect_quiet = 1'b0;
        apply_pixel(events[index]);
        start = 1'b1;
        expected_data = events[index][127:0];
        if (pixels == inject) begin
          expected_data[0] = ~expected_data[0];
        end
        expected_cycle = cycle + RESULT_LATENCY;
        wait_cycles(1);
        start = 1'b0;
        scramble_inputs();
        wait_cycles(RESULT_LATENCY + 1);
        expect_quiet = 1'b1;
        pixels++;
      end else if (kind == RESET) begin
        wait_cycles(gap);
        reset_and_clear();
      end else if (kind == INTERRUPTED) begin
        wait_cycles(gap);
        expect_quiet = 1'b0;
        apply_pixel(events[index]);
        start = 1'b1;
        wait_cycles(1);
        start = 1'b0;
        scramble_inputs();
        wait_cycles(int'(events[index][495:488]) - 1);
        reset_and_clear();
      end else begin
        break;
      end
      index++;
    end

    wait_cycles(4);
    if (checked != pixels) begin
      $display("FAIL pairing: %0d results checked of %0d pixels", checked, pixels);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS pairing: %0d pixels, %0d events", pixels, index);
    end else begin
      $display("FAIL pairing: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL pairing: watchdog");
    $finish;
  end

endmodule
