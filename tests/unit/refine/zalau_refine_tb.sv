module zalau_refine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int ENGINES = 2;

  localparam int MAXIMUM_CASES = 64;
  localparam int RUN_LIMIT = 1024;
  localparam int FLAG_CANCELLED = 1;
  localparam int FLAG_RESET = 2;
  localparam int RESET_CYCLES = 5;

  logic             clk = 1'b0;
  logic             reset;
  logic             start;
  logic [122:0]     up_list;
  logic [122:0]     down_list;
  logic             down_ready;
  logic             refine_rd_en;
  logic [7:0]       refine_rd_addr;
  logic [31:0]      refine_rd_data;
  logic [149:0]     refined_up;
  logic [149:0]     refined_down;
  logic             done;
  logic             busy;

  logic [31:0]      bank [MAXIMUM_CASES * 256];
  logic [301:0]     controls [MAXIMUM_CASES];
  logic [312:0]     expected [MAXIMUM_CASES];
  int               case_count;
  int               bank_base;
  int               errors;
  int               longest;
  longint           now;
  int               gated_edges [ENGINES];

  always #0.5 clk = ~clk;

  zalau_refine #(
    .ENGINES (ENGINES)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .start          (start),
    .up_list        (up_list),
    .down_list      (down_list),
    .down_ready     (down_ready),
    .refine_rd_en   (refine_rd_en),
    .refine_rd_addr (refine_rd_addr),
    .refine_rd_data (refine_rd_data),
    .refined_up     (refined_up),
    .refined_down   (refined_down),
    .done           (done),
    .busy           (busy)
  );

  // refining bank stand-in with a read latency of three cycles; cycles without a read return noise
  logic        read_enable_1;
  logic        read_enable_2;
  logic [7:0]  read_address;
  logic [31:0] read_data_2;

  always_ff @(posedge clk) begin
    read_enable_1 <= refine_rd_en;
    read_address <= refine_rd_addr;
    read_enable_2 <= read_enable_1;
    read_data_2 <= bank[bank_base + int'(read_address)];
    refine_rd_data <= read_enable_2 ? read_data_2 : $urandom();
  end

  // gated clock edges of each engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_count
    always @(posedge dut.engine_clock[engine]) begin
      gated_edges[engine]++;
    end
  end

  task automatic tick();
    @(negedge clk);
    now++;
  endtask

  function automatic logic [122:0] noise_list();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", now, message);
    end
  endtask

  task automatic compare_lists(input int number, input logic [299:0] wanted);
    logic [49:0] got;
    logic [49:0] entry;
    string       chirp;
    for (int index = 0; index < 6; index++) begin
      got = index < 3 ? refined_up[50 * index +: 50] : refined_down[50 * (index - 3) +: 50];
      entry = wanted[50 * index +: 50];
      chirp = index < 3 ? "up" : "down";
      if (got !== entry) begin
        fail($sformatf("case %0d %s %0d: got valid %0b frequency %04x noconv %0b power %08x, expected %0b %04x %0b %08x",
                       number, chirp, index % 3, got[49], got[48:33], got[32], got[31:0],
                       entry[49], entry[48:33], entry[32], entry[31:0]));
      end
    end
  endtask

  // run state carried from one case to the next
  logic         holding;
  logic [299:0] held;
  logic         cleared;

  // one case from the opening of its window (its start, or its down list when that comes first) to the next window
  task automatic run_case(input int number, input longint case_start, input longint window_end);
    logic [122:0]     case_up;
    logic [122:0]     case_down;
    int               delay;
    int               hold;
    int               gap;
    int               flags;
    int               run;
    int               reads;
    logic [299:0]     wanted;
    int               wanted_reads;
    logic [2:0]       wanted_used;
    longint           relative;
    logic             done_seen;

    case_up = controls[number][122:0];
    case_down = controls[number][245:123];
    delay = int'($signed(controls[number][261:246]));
    hold = int'(controls[number][277:262]);
    gap = int'(controls[number][293:278]);
    flags = int'(controls[number][301:294]);
    wanted = expected[number][299:0];
    wanted_reads = int'(expected[number][309:300]);
    wanted_used = expected[number][312:310];
    done_seen = 1'b0;
    reads = 0;
    run = 0;

    while (now < window_end) begin
      relative = now - case_start;

      // outputs of this cycle
      if (relative == 1) begin
        holding = 1'b0;
        cleared = 1'b0;
        for (int engine = 0; engine < ENGINES; engine++) begin
          gated_edges[engine] = 0;
        end
      end
      if ((flags & FLAG_RESET) != 0 && relative > gap - RESET_CYCLES) begin
        cleared = 1'b1;
      end
      if (holding) begin
        compare_lists(number - 1, held);
        if (done !== 1'b1 || busy !== 1'b0) begin
          fail($sformatf("case %0d: done %0b busy %0b while its lists are held", number - 1, done, busy));
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (gated_edges[engine] != 0) begin
            fail($sformatf("case %0d: engine %0d clocked after done", number - 1, engine));
          end
        end
      end
      if (cleared) begin
        if (done !== 1'b0 || busy !== 1'b0 || refine_rd_en !== 1'b0 || refined_up !== '0 || refined_down !== '0) begin
          fail($sformatf("case %0d: outputs not cleared by reset", number));
        end
      end else if (relative >= 1) begin
        if (refine_rd_en === 1'b1 && !done_seen) begin
          reads++;
        end
        if (!done_seen && done === 1'b1) begin
          done_seen = 1'b1;
          run = int'(relative);
          if (run > longest) begin
            longest = run;
          end
          if (run > RUN_LIMIT) begin
            fail($sformatf("case %0d: done %0d cycles after start", number, run));
          end
          if (busy !== 1'b0) begin
            fail($sformatf("case %0d: busy with done", number));
          end
          compare_lists(number, wanted);
          if (reads != wanted_reads) begin
            fail($sformatf("case %0d: %0d bank reads, expected %0d", number, reads, wanted_reads));
          end
          for (int engine = 0; engine < ENGINES; engine++) begin
            if (wanted_used[engine] && gated_edges[engine] == 0) begin
              fail($sformatf("case %0d: engine %0d never clocked", number, engine));
            end
            if (!wanted_used[engine] && gated_edges[engine] != 0) begin
              fail($sformatf("case %0d: idle engine %0d clocked %0d times", number, engine, gated_edges[engine]));
            end
            gated_edges[engine] = 0;
          end
          holding = 1'b1;
          held = wanted;
        end else if (!done_seen && (busy !== 1'b1 || done !== 1'b0)) begin
          fail($sformatf("case %0d: done %0b busy %0b during the run", number, done, busy));
        end
      end

      // inputs of this cycle
      start = (relative == 0);
      if (relative == 0) begin
        bank_base = number * 256;
        up_list = case_up;
      end else if (relative > 0) begin
        up_list = noise_list();
      end
      if (relative >= delay && relative < delay + hold) begin
        down_ready = 1'b1;
        down_list = case_down;
      end else begin
        down_ready = 1'b0;
        down_list = noise_list();
      end
      reset = ((flags & FLAG_RESET) != 0) && (relative >= gap - RESET_CYCLES) && (relative < gap);

      tick();
    end

    if (flags == 0 && !done_seen) begin
      fail($sformatf("case %0d: no done before the next start", number));
    end
    if (flags != 0 && done_seen) begin
      fail($sformatf("case %0d: done although the run was cut short", number));
    end
    if (done_seen) begin
      $display("case %0d: done after %0d cycles", number, run);
    end
  endtask

  initial begin
    string  directory;
    longint starts [MAXIMUM_CASES + 1];
    longint opens [MAXIMUM_CASES + 1];
    int     delay;

    errors = 0;
    longest = 0;
    now = 0;
    holding = 1'b0;
    cleared = 1'b0;
    bank_base = 0;
    if (!$value$plusargs("cases=%s", directory) || !$value$plusargs("count=%d", case_count)) begin
      $display("BENCH FAIL: +cases=DIRECTORY and +count=N are required");
      $finish;
    end
    if (case_count < 1 || case_count > MAXIMUM_CASES) begin
      $display("BENCH FAIL: case count %0d out of range", case_count);
      $finish;
    end
    $readmemh({directory, "/bank.hex"}, bank, 0, case_count * 256 - 1);
    $readmemh({directory, "/cases.hex"}, controls, 0, case_count - 1);
    $readmemh({directory, $sformatf("/expected_%0d.hex", ENGINES)}, expected, 0, case_count - 1);

    reset = 1'b1;
    start = 1'b0;
    down_ready = 1'b0;
    up_list = noise_list();
    down_list = noise_list();
    repeat (RESET_CYCLES) tick();
    reset = 1'b0;
    cleared = 1'b1;

    starts[0] = now + 400;
    for (int number = 0; number < case_count; number++) begin
      starts[number + 1] = starts[number] + longint'(controls[number][293:278]);
      delay = int'($signed(controls[number][261:246]));
      opens[number] = starts[number] + longint'(delay < 0 ? delay : 0);
    end
    opens[case_count] = starts[case_count];

    while (now < opens[0]) begin
      if (done !== 1'b0 || busy !== 1'b0 || refine_rd_en !== 1'b0 || refined_up !== '0 || refined_down !== '0) begin
        fail("outputs not cleared by reset");
      end
      tick();
    end
    for (int number = 0; number < case_count; number++) begin
      run_case(number, starts[number], opens[number + 1]);
    end
    repeat (20) tick();

    $display("FIGURE refine_cycles %0d", longest);
    $display("refine ENGINES=%0d: %0d cases, %0d errors", ENGINES, case_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(MAXIMUM_CASES * 2000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
