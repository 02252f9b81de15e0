module zalau_engine_accumulate (
  input  logic               clk,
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

  logic [6:0]         weight_index;
  logic               weight_valid;
  logic               weight_first;
  logic               weight_last;
  logic signed [21:0] weighted_real;
  logic signed [21:0] weighted_imag;
  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic signed [28:0] squared_real;
  logic signed [28:0] squared_imag;
  logic               total_valid;
  logic               total_last;

  // A0 and n * v
  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    weighted_real <= $signed({1'b0, sample_index}) * rotated_real;
    weighted_imag <= $signed({1'b0, sample_index}) * rotated_imag;
    weight_index <= sample_index;
  end

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= sample_valid;
    end
    weight_first <= sample_first;
    weight_last <= sample_last;
  end

  // A1 and n * n * v
  always_ff @(posedge clk) begin
    if (weight_valid) begin
      if (weight_first) begin
        weighted_sum_real <= 28'(weighted_real);
        weighted_sum_imag <= 28'(weighted_imag);
      end else begin
        weighted_sum_real <= weighted_sum_real + 28'(weighted_real);
        weighted_sum_imag <= weighted_sum_imag + 28'(weighted_imag);
      end
    end
  end

  always_ff @(posedge clk) begin
    squared_real <= $signed({1'b0, weight_index}) * weighted_real;
    squared_imag <= $signed({1'b0, weight_index}) * weighted_imag;
  end

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= weight_valid;
    end
    square_first <= weight_first;
    square_last <= weight_last;
  end

  // A2
  always_ff @(posedge clk) begin
    if (square_valid) begin
      if (square_first) begin
        square_sum_real <= 34'(squared_real);
        square_sum_imag <= 34'(squared_imag);
      end else begin
        square_sum_real <= square_sum_real + 34'(squared_real);
        square_sum_imag <= square_sum_imag + 34'(squared_imag);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= square_valid;
    end
    total_last <= square_last;
  end

  assign sum_final = weight_valid & weight_last;
  assign weighted_sum_final = square_valid & square_last;
  assign square_sum_final = total_valid & total_last;
  assign busy = weight_valid | square_valid | total_valid;

endmodule
