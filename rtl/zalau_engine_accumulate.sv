module zalau_engine_accumulate (
  input  logic               clk,
  input  logic               data_clk,
  input  logic               reset,
  input  logic               cancel,
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic [6:0]         sample_index,
  input  logic signed [14:0] rotated_real,
  input  logic signed [14:0] rotated_imag,
  output logic signed [21:0] sum_real,
  output logic signed [21:0] sum_imag,
  output logic signed [27:0] weighted_sum_real,
  output logic signed [27:0] weighted_sum_imag,
  output logic signed [33:0] square_sum_real,
  output logic signed [33:0] square_sum_imag,
  output logic               sum_final,
  output logic               weighted_sum_final,
  output logic               square_sum_final,
  output logic               busy
);

  // flags and index along the weight pipeline: part products, weighted sample, square parts, squared sample, total
  localparam int STAGES = 5;
  localparam int WEIGHT_PARTS = 0;
  localparam int WEIGHTED = 1;
  localparam int SQUARE_PARTS = 2;
  localparam int SQUARED = 3;
  localparam int TOTAL = 4;

  logic [STAGES-1:0]  stage_valid;
  logic [STAGES-1:0]  stage_first;
  logic [STAGES-1:0]  stage_last;
  logic [6:0]         stage_index [2];
  logic signed [15:0] weighted_real_low;
  logic signed [13:0] weighted_real_high;
  logic signed [15:0] weighted_imag_low;
  logic signed [13:0] weighted_imag_high;
  logic signed [21:0] weighted_real;
  logic signed [21:0] weighted_imag;
  logic signed [18:0] squared_real_low;
  logic signed [17:0] squared_real_high;
  logic signed [18:0] squared_imag_low;
  logic signed [17:0] squared_imag_high;
  logic signed [28:0] squared_real;
  logic signed [28:0] squared_imag;

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], sample_valid};
    end
    stage_first <= {stage_first[STAGES-2:0], sample_first};
    stage_last <= {stage_last[STAGES-2:0], sample_last};
  end

  always_ff @(posedge data_clk) begin
    stage_index[0] <= sample_index;
    stage_index[1] <= stage_index[0];
  end

  // A0
  always_ff @(posedge data_clk) begin
    if (sample_valid) begin
      if (sample_first) begin
        sum_real <= 22'(rotated_real);
        sum_imag <= 22'(rotated_imag);
      end else begin
        sum_real <= sum_real + 22'(rotated_real);
        sum_imag <= sum_imag + 22'(rotated_imag);
      end
    end
  end

  // n * v, split at bit 8 of the sample
  always_ff @(posedge data_clk) begin
    weighted_real_low <= $signed({1'b0, sample_index}) * $signed({1'b0, rotated_real[7:0]});
    weighted_real_high <= $signed({1'b0, sample_index}) * $signed(rotated_real[14:8]);
    weighted_imag_low <= $signed({1'b0, sample_index}) * $signed({1'b0, rotated_imag[7:0]});
    weighted_imag_high <= $signed({1'b0, sample_index}) * $signed(rotated_imag[14:8]);
  end

  always_ff @(posedge data_clk) begin
    weighted_real <= (22'(weighted_real_high) <<< 8) + 22'(weighted_real_low);
    weighted_imag <= (22'(weighted_imag_high) <<< 8) + 22'(weighted_imag_low);
  end

  // A1
  always_ff @(posedge data_clk) begin
    if (stage_valid[WEIGHTED]) begin
      if (stage_first[WEIGHTED]) begin
        weighted_sum_real <= 28'(weighted_real);
        weighted_sum_imag <= 28'(weighted_imag);
      end else begin
        weighted_sum_real <= weighted_sum_real + 28'(weighted_real);
        weighted_sum_imag <= weighted_sum_imag + 28'(weighted_imag);
      end
    end
  end

  // n * n * v, split at bit 11 of n * v
  always_ff @(posedge data_clk) begin
    squared_real_low <= $signed({1'b0, stage_index[1]}) * $signed({1'b0, weighted_real[10:0]});
    squared_real_high <= $signed({1'b0, stage_index[1]}) * $signed(weighted_real[21:11]);
    squared_imag_low <= $signed({1'b0, stage_index[1]}) * $signed({1'b0, weighted_imag[10:0]});
    squared_imag_high <= $signed({1'b0, stage_index[1]}) * $signed(weighted_imag[21:11]);
  end

  always_ff @(posedge data_clk) begin
    squared_real <= (29'(squared_real_high) <<< 11) + 29'(squared_real_low);
    squared_imag <= (29'(squared_imag_high) <<< 11) + 29'(squared_imag_low);
  end

  // A2
  always_ff @(posedge data_clk) begin
    if (stage_valid[SQUARED]) begin
      if (stage_first[SQUARED]) begin
        square_sum_real <= 34'(squared_real);
        square_sum_imag <= 34'(squared_imag);
      end else begin
        square_sum_real <= square_sum_real + 34'(squared_real);
        square_sum_imag <= square_sum_imag + 34'(squared_imag);
      end
    end
  end

  assign sum_final = stage_valid[WEIGHT_PARTS] & stage_last[WEIGHT_PARTS];
  assign weighted_sum_final = stage_valid[SQUARE_PARTS] & stage_last[SQUARE_PARTS];
  assign square_sum_final = stage_valid[TOTAL] & stage_last[TOTAL];
  assign busy = |stage_valid;

endmodule
