`timescale 1ps/1fs

module zalau_result_buffer_tb;

  localparam int DEPTH = 4;
  localparam int CYCLES = 200000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         push = 1'b0;
  logic [127:0] push_data = '0;
  logic         res_ready = 1'b0;
  logic         res_valid;
  logic [127:0] res_data;
  logic         drop;
  logic         sent;

  always #444.4445 clk = ~clk;

  zalau_result_buffer dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .drop      (drop),
    .sent      (sent)
  );

  // reference: pops first, then a push that found four held is dropped
  logic [127:0] queue [$];
  logic         drop_pending = 1'b0;
  logic         expected_drop = 1'b0;
  logic         expected_sent = 1'b0;
  int           errors = 0;
  int           cycle = 0;
  int           inject = -1;
  int           dropped = 0;
  int           delivered = 0;
  int           gated_edges_idle = 0;
  logic         idle = 1'b0;

  task automatic fail(input string message);
    if (errors < 10) begin
      $display("FAIL result buffer: cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // outputs checked mid-cycle against the reference
  always @(negedge clk) begin
    logic [127:0] expected;
    expected = (queue.size() != 0) ? queue[0] : 128'd0;
    if (cycle == inject) begin
      expected[5] = ~expected[5];
    end
    if (res_valid !== (queue.size() != 0)) begin
      fail($sformatf("res_valid %b with %0d held", res_valid, queue.size()));
    end
    if (res_data !== expected) begin
      fail($sformatf("res_data %032h, expected %032h", res_data, expected));
    end
    if (drop !== expected_drop) begin
      fail($sformatf("drop %b, expected %b", drop, expected_drop));
    end
    if (sent !== expected_sent) begin
      fail($sformatf("sent %b, expected %b", sent, expected_sent));
    end
  end

  // reference update at the edge, from the values driven in this cycle
  always @(posedge clk) begin
    logic [127:0] word;
    int           held;
    cycle <= cycle + 1;
    if (reset) begin
      expected_sent = 1'b0;
      expected_drop = 1'b0;
      queue.delete();
      drop_pending = 1'b0;
    end else begin
      held = queue.size();
      expected_sent = (held != 0) & res_ready;
      expected_drop = push & (held == DEPTH);
      if (expected_sent) begin
        void'(queue.pop_front());
        delivered++;
      end
      if (push) begin
        if (held == DEPTH) begin
          drop_pending = 1'b1;
          dropped++;
        end else begin
          word = push_data;
          word[108] = drop_pending;
          drop_pending = 1'b0;
          queue.push_back(word);
        end
      end
    end
  end

  always @(posedge dut.gated_clk) begin
    if (idle) begin
      gated_edges_idle++;
    end
  end

  // traffic phases
  int push_percent;
  int ready_percent;

  task automatic run_phase(input int cycles, input int pushes, input int readies);
    push_percent = pushes;
    ready_percent = readies;
    repeat (cycles) begin
      @(negedge clk);
      push = ($urandom_range(99) < push_percent);
      push_data = {$urandom, $urandom, $urandom, $urandom};
      res_ready = ($urandom_range(99) < ready_percent);
    end
  endtask

  // pushes offered in reset are ignored; the first cycle after it may push
  task automatic reset_for(input int cycles, input logic push_after);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) begin
      push = 1'b1;
      push_data = {$urandom, $urandom, $urandom, $urandom};
      res_ready = 1'($urandom);
      @(negedge clk);
      if (res_valid !== 1'b0) begin
        fail("res_valid during reset");
      end
    end
    reset = 1'b0;
    push = push_after;
    push_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  initial begin
    void'($value$plusargs("inject=%d", inject));
    reset_for(3, 1'b1);

    // steady flow, back-pressure, overflow, bursts
    run_phase(2000, 20, 100);
    run_phase(2000, 100, 100);
    run_phase(2000, 100, 0);
    run_phase(2000, 50, 50);
    run_phase(2000, 100, 30);
    run_phase(2000, 5, 5);
    for (int round = 0; round < 200; round++) begin
      run_phase($urandom_range(1, 200), $urandom_range(100), $urandom_range(100));
      if ($urandom_range(9) == 0) begin
        reset_for($urandom_range(1, 4), 1'($urandom));
      end
    end

    // reset with the buffer full, res_ready low and no traffic
    run_phase(20, 100, 0);
    push = 1'b0;
    reset_for(1, 1'b0);
    run_phase(10, 0, 0);
    if (res_valid !== 1'b0) begin
      fail("results left after a reset with the buffer full");
    end

    // idle: the gated clock stops
    run_phase(4, 0, 100);
    idle = 1'b1;
    run_phase(50, 0, 100);
    idle = 1'b0;
    if (gated_edges_idle != 0) begin
      fail($sformatf("gated clock ran %0d times while idle", gated_edges_idle));
    end

    run_phase(10, 0, 100);
    if (dropped == 0 || delivered == 0) begin
      fail("traffic did not reach both outcomes");
    end
    if (errors == 0) begin
      $display("PASS result buffer: %0d results sent, %0d dropped", delivered, dropped);
    end else begin
      $display("FAIL result buffer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL result buffer: watchdog");
    $finish;
  end

endmodule
