module zalau_refine #(
  parameter int ENGINES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic [2:0][40:0] up_list,
  input  logic [2:0][40:0] down_list,
  input  logic             down_ready,
  output logic             refine_rd_en,
  output logic [7:0]       refine_rd_addr,
  input  logic [31:0]      refine_rd_data,
  output logic [2:0][49:0] refined_up,
  output logic [2:0][49:0] refined_down,
  output logic             done,
  output logic             busy
);

  localparam logic UP = 1'b0;
  localparam logic [2:0] PASSES = 3'd6;

  // candidate copies and working frequencies; entries 0 to 2 hold the up list, 3 to 5 the down list
  logic                     candidate_valid [6];
  logic [7:0]               candidate_bin [6];
  logic [31:0]              candidate_power [6];
  logic                     candidate_coarse [6];
  logic [15:0]              candidate_stepped [6];
  logic [15:0]              candidate_frequency [6];
  logic                     candidate_noconv [6];

  logic                     running;
  logic                     down_waiting;
  logic                     capture_down;
  logic [2:0]               next_pass;
  logic                     next_chirp;
  logic [1:0]               next_round;
  logic                     stepping;
  logic                     current_chirp;
  logic [6:0]               step_index;
  logic                     last_step;
  logic                     chirp_ready;
  logic                     begin_pass;
  logic                     finish;
  logic                     step_first;

  wire  [ENGINES-1:0]       slot_valid;
  logic [ENGINES-1:0]       engine_active;
  logic [15:0]              engine_frequency [ENGINES];
  logic [2:0]               engine_entry [ENGINES];
  logic [ENGINES-1:0]       newton_pending;
  logic [2:0]               newton_entry [ENGINES];
  wire  [15:0]              stepped_frequency [ENGINES];
  wire  [ENGINES-1:0]       engine_enable;
  wire  [ENGINES-1:0]       engine_clock;
  wire  [ENGINES-1:0]       engine_busy;
  wire  [ENGINES-1:0]       result_valid;
  wire  [ENGINES-1:0]       result_noconv;
  wire  signed [8:0]        result_step [ENGINES];

  // run control
  assign capture_down = (start | down_waiting) & down_ready;
  assign last_step = stepping && (step_index == 7'd127);
  assign next_chirp = next_pass[0];
  assign next_round = next_pass[2:1];
  assign chirp_ready = (next_chirp == UP) || !down_waiting;
  assign begin_pass = running && (next_pass != PASSES) && (!stepping || last_step) && chirp_ready;
  assign finish = running && (next_pass == PASSES) && !stepping && !(|newton_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      done <= 1'b0;
      down_waiting <= 1'b0;
      next_pass <= 3'd0;
      stepping <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      down_waiting <= !down_ready;
      next_pass <= 3'd0;
      stepping <= 1'b0;
    end else begin
      if (capture_down) begin
        down_waiting <= 1'b0;
      end
      if (begin_pass) begin
        next_pass <= next_pass + 3'd1;
        stepping <= 1'b1;
      end else if (last_step) begin
        stepping <= 1'b0;
      end
      if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_pass) begin
      current_chirp <= next_chirp;
      step_index <= 7'd0;
    end else if (stepping) begin
      step_index <= step_index + 7'd1;
    end
  end

  assign busy = running;

  // step broadcast and bank reads, one sample per cycle; the bank answers as the tone reaches the multipliers
  assign step_first = stepping && (step_index == 7'd0);
  assign refine_rd_addr = {current_chirp, step_index};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      refine_rd_en <= 1'b0;
    end else if (begin_pass) begin
      refine_rd_en <= |slot_valid;
    end else if (last_step) begin
      refine_rd_en <= 1'b0;
    end
  end

  // per engine: its item in the next pass, its pass registers and the Newton step it owes.
  // A result lands 94 cycles after the last step of its pass, and the next pass of the same chirp begins 128 or more
  // cycles after that step, so no pass waits for a Newton step.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_slot
    logic [1:0] candidate;
    logic [2:0] entry;

    // engine e takes item round * ENGINES + e of the chirp, which is candidate (item mod 3)
    always_comb begin
      case (next_round)
        2'd0: candidate = 2'(engine % 3);
        2'd1: candidate = 2'((ENGINES + engine) % 3);
        default: candidate = 2'((2 * ENGINES + engine) % 3);
      endcase
    end

    assign entry = next_chirp ? 3'(candidate) + 3'd3 : 3'(candidate);
    assign slot_valid[engine] = candidate_valid[entry] && !candidate_noconv[entry];

    always_ff @(posedge clk) begin
      if (reset || start) begin
        engine_active[engine] <= 1'b0;
      end else if (begin_pass) begin
        engine_active[engine] <= slot_valid[engine];
      end else if (last_step) begin
        engine_active[engine] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (begin_pass) begin
        engine_frequency[engine] <= candidate_frequency[entry];
        engine_entry[engine] <= entry;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || start) begin
        newton_pending[engine] <= 1'b0;
      end else if (last_step && engine_active[engine]) begin
        newton_pending[engine] <= 1'b1;
      end else if (result_valid[engine]) begin
        newton_pending[engine] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (last_step && engine_active[engine]) begin
        newton_entry[engine] <= engine_entry[engine];
      end
    end

    assign stepped_frequency[engine] = candidate_frequency[newton_entry[engine]] + 16'(result_step[engine]);
  end

  // List copies and stepped frequencies each share one gate, so that every entry of an array is written on one clock
  // and the arrays stay flops. A copy loads once a pixel and a step six times.
  logic copy_clock;
  logic step_clock;
  logic step_any;

  zalau_clock_gate copy_gate (
    .clk_in      (clk),
    .enable      (start | capture_down | reset),
    .test_enable (scan_en),
    .clk_out     (copy_clock)
  );

  assign step_any = |(result_valid & ~result_noconv);

  zalau_clock_gate step_gate (
    .clk_in      (clk),
    .enable      (step_any | reset),
    .test_enable (scan_en),
    .clk_out     (step_clock)
  );

  // candidate entries: captured with their list, then updated by each Newton step
  for (genvar entry = 0; entry < 6; entry++) begin : gen_candidate
    localparam int LIST_INDEX = entry % 3;

    logic        capture;
    logic [40:0] list_entry;

    if (entry < 3) begin : gen_up
      assign capture = start;
      assign list_entry = up_list[LIST_INDEX];
    end else begin : gen_down
      assign capture = capture_down;
      assign list_entry = down_list[LIST_INDEX];
    end

    // A capture follows the rotation late in its cycle, so it loads only copies and flags, and an entry reads as its
    // coarse bin until a step moves it.
    always_ff @(posedge clk) begin
      if (reset) begin
        candidate_valid[entry] <= 1'b0;
        candidate_noconv[entry] <= 1'b0;
      end else if (capture) begin
        candidate_valid[entry] <= list_entry[40];
        candidate_noconv[entry] <= 1'b0;
      end else begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (result_valid[engine] && newton_entry[engine] == 3'(entry) && result_noconv[engine]) begin
            candidate_noconv[entry] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        candidate_coarse[entry] <= 1'b1;
      end else begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (result_valid[engine] && newton_entry[engine] == 3'(entry)) begin
            candidate_coarse[entry] <= result_noconv[engine];
          end
        end
      end
    end

    always_ff @(posedge copy_clock) begin
      if (capture) begin
        candidate_bin[entry] <= list_entry[39:32];
        candidate_power[entry] <= list_entry[31:0];
      end
    end

    always_ff @(posedge step_clock) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (result_valid[engine] && newton_entry[engine] == 3'(entry) && !result_noconv[engine]) begin
          candidate_stepped[entry] <= stepped_frequency[engine];
        end
      end
    end

    assign candidate_frequency[entry] = candidate_coarse[entry] ? {candidate_bin[entry], 8'd0}
                                                                : candidate_stepped[entry];
  end

  // refined lists, fields of an absent candidate read as zero
  for (genvar candidate = 0; candidate < 3; candidate++) begin : gen_refined
    assign refined_up[candidate] = candidate_valid[candidate]
                                 ? {1'b1, candidate_frequency[candidate], candidate_noconv[candidate],
                                    candidate_power[candidate]}
                                 : '0;
    assign refined_down[candidate] = candidate_valid[candidate + 3]
                                   ? {1'b1, candidate_frequency[candidate + 3], candidate_noconv[candidate + 3],
                                      candidate_power[candidate + 3]}
                                   : '0;
  end

  // engines, each behind its own clock gate
  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    assign engine_enable[engine] = engine_active[engine] | engine_busy[engine] | reset;

    zalau_clock_gate gate (
      .clk_in      (clk),
      .enable      (engine_enable[engine]),
      .test_enable (scan_en),
      .clk_out     (engine_clock[engine])
    );

    zalau_engine engine_unit (
      .clk           (engine_clock[engine]),
      .free_clk      (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .cancel        (start),
      .step_first    (step_first),
      .step_last     (last_step),
      .active        (engine_active[engine]),
      .frequency     (engine_frequency[engine]),
      .sample        (refine_rd_data),
      .busy          (engine_busy[engine]),
      .result_valid  (result_valid[engine]),
      .result_noconv (result_noconv[engine]),
      .result_step   (result_step[engine])
    );
  end

endmodule
