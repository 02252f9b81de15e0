module zalau_engine (
  input  logic              clk,
  input  logic              free_clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              cancel,
  input  logic              step_first,
  input  logic              step_last,
  input  logic              active,
  input  logic [15:0]       frequency,
  input  logic [31:0]       sample,
  output logic              busy,
  output logic              result_valid,
  output logic              result_noconv,
  output logic signed [8:0] result_step
);

  // stages from the step registers to the rotated sample: phase, index, lookup, signed chunks, products, chunk sums,
  // low sum, total
  localparam int STAGES = 8;

  logic                     tone_valid;
  logic                     tone_first;
  logic                     tone_last;
  logic [15:0]              tone_frequency;
  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0]        stage_first;
  logic [STAGES-1:0]        stage_last;
  logic signed [12:0]       sample_real;
  logic signed [12:0]       sample_imag;
  logic [14:0]              cosine_magnitude;
  logic [14:0]              sine_magnitude;
  logic                     cosine_negative;
  logic                     sine_negative;
  logic [6:0]               sample_index;
  logic signed [14:0]       rotated_real;
  logic signed [14:0]       rotated_imag;
  logic signed [21:0]       sum_real;
  logic signed [21:0]       sum_imag;
  logic signed [27:0]       weighted_sum_real;
  logic signed [27:0]       weighted_sum_imag;
  logic signed [33:0]       square_sum_real;
  logic signed [33:0]       square_sum_imag;
  logic                     sum_final;
  logic                     weighted_sum_final;
  logic                     square_sum_final;
  logic                     accumulate_busy;
  logic                     newton_busy;
  logic                     pipeline_busy;
  logic                     pipeline_clock;
  logic                     frequency_clock;

  // step broadcast, registered at the engine
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= active;
    end
    tone_first <= step_first;
    tone_last <= step_last;
  end

  // The data gates below take the free clock, not the engine's gated clock, so that no gate sits below another in
  // the tree. Each enable implies the engine gate's own.

  // pass frequency, loaded with the first step
  zalau_clock_gate frequency_gate (
    .clk_in      (free_clk),
    .enable      ((step_first & active) | reset),
    .test_enable (scan_en),
    .clk_out     (frequency_clock)
  );

  always_ff @(posedge frequency_clock) begin
    tone_frequency <= frequency;
  end

  // step flags travelling with the sample
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], tone_valid};
    end
    stage_first <= {stage_first[STAGES-2:0], tone_first};
    stage_last <= {stage_last[STAGES-2:0], tone_last};
  end

  // Tone, rotation and weight data are clocked only while an item is in them, so the rotate multipliers see no
  // new operands between passes or while the Newton step runs.
  assign pipeline_busy = tone_valid | (|stage_valid) | accumulate_busy;

  zalau_clock_gate pipeline_gate (
    .clk_in      (free_clk),
    .enable      (pipeline_busy | reset),
    .test_enable (scan_en),
    .clk_out     (pipeline_clock)
  );

  // sample index n, ready with the rotated sample
  always_ff @(posedge pipeline_clock) begin
    if (stage_valid[STAGES-2]) begin
      if (stage_first[STAGES-2]) begin
        sample_index <= 7'd0;
      end else begin
        sample_index <= sample_index + 7'd1;
      end
    end
  end

  // sample broadcast, registered at the engine beside the tone it meets;
  // the framer bounds every bank sample to [-4096, 4095], so 13 bits of each 16-bit half are kept
  always_ff @(posedge pipeline_clock) begin
    sample_real <= sample[12:0];
    sample_imag <= sample[28:16];
  end

  zalau_engine_tone tone (
    .clk              (pipeline_clock),
    .advance          (tone_valid),
    .restart          (tone_first),
    .frequency        (tone_frequency),
    .cosine_magnitude (cosine_magnitude),
    .sine_magnitude   (sine_magnitude),
    .cosine_negative  (cosine_negative),
    .sine_negative    (sine_negative)
  );

  zalau_engine_rotate rotate (
    .clk              (pipeline_clock),
    .sample_real      (sample_real),
    .sample_imag      (sample_imag),
    .cosine_magnitude (cosine_magnitude),
    .sine_magnitude   (sine_magnitude),
    .cosine_negative  (cosine_negative),
    .sine_negative    (sine_negative),
    .rotated_real     (rotated_real),
    .rotated_imag     (rotated_imag)
  );

  zalau_engine_accumulate accumulate (
    .clk                (clk),
    .data_clk           (pipeline_clock),
    .reset              (reset),
    .cancel             (cancel),
    .sample_valid       (stage_valid[STAGES-1]),
    .sample_first       (stage_first[STAGES-1]),
    .sample_last        (stage_last[STAGES-1]),
    .sample_index       (sample_index),
    .rotated_real       (rotated_real),
    .rotated_imag       (rotated_imag),
    .sum_real           (sum_real),
    .sum_imag           (sum_imag),
    .weighted_sum_real  (weighted_sum_real),
    .weighted_sum_imag  (weighted_sum_imag),
    .square_sum_real    (square_sum_real),
    .square_sum_imag    (square_sum_imag),
    .sum_final          (sum_final),
    .weighted_sum_final (weighted_sum_final),
    .square_sum_final   (square_sum_final),
    .busy               (accumulate_busy)
  );

  zalau_newton newton (
    .clk                  (free_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cancel               (cancel),
    .sum_capture          (sum_final),
    .weighted_sum_capture (weighted_sum_final),
    .square_sum_capture   (square_sum_final),
    .sum_real             (sum_real),
    .sum_imag             (sum_imag),
    .weighted_sum_real    (weighted_sum_real),
    .weighted_sum_imag    (weighted_sum_imag),
    .square_sum_real      (square_sum_real),
    .square_sum_imag      (square_sum_imag),
    .busy                 (newton_busy),
    .result_valid         (result_valid),
    .result_noconv        (result_noconv),
    .result_step          (result_step)
  );

  assign busy = pipeline_busy | newton_busy;

endmodule
