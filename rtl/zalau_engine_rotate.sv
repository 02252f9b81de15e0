module zalau_engine_rotate (
  input  logic               clk,
  input  logic signed [12:0] sample_real,
  input  logic signed [12:0] sample_imag,
  input  logic        [14:0] cosine_magnitude,
  input  logic        [14:0] sine_magnitude,
  input  logic               cosine_negative,
  input  logic               sine_negative,
  output logic signed [14:0] rotated_real,
  output logic signed [14:0] rotated_imag
);

  localparam logic signed [28:0] ROUNDING = 29'sd8192;
  localparam logic signed [28:0] NEGATION = 29'sd257;

  // each product is split at bit 8 of the table value to halve the tree depth
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  sine_high;
  logic signed [21:0] real_cosine_low;
  logic signed [21:0] real_cosine_high;
  logic signed [21:0] imag_sine_low;
  logic signed [21:0] imag_sine_high;
  logic signed [21:0] imag_cosine_low;
  logic signed [21:0] imag_cosine_high;
  logic signed [21:0] real_sine_low;
  logic signed [21:0] real_sine_high;
  logic               cosine_subtract;
  logic               sine_subtract;
  logic signed [28:0] real_correction;
  logic signed [28:0] imag_correction;
  logic signed [28:0] real_sum;
  logic signed [28:0] imag_sum;

  assign cosine_low = $signed({1'b0, cosine_magnitude[7:0]});
  assign cosine_high = $signed({1'b0, cosine_magnitude[14:8]});
  assign sine_low = $signed({1'b0, sine_magnitude[7:0]});
  assign sine_high = $signed({1'b0, sine_magnitude[14:8]});

  // partial products
  always_ff @(posedge clk) begin
    real_cosine_low <= sample_real * cosine_low;
    real_cosine_high <= sample_real * cosine_high;
    imag_sine_low <= sample_imag * sine_low;
    imag_sine_high <= sample_imag * sine_high;
    imag_cosine_low <= sample_imag * cosine_low;
    imag_cosine_high <= sample_imag * cosine_high;
    real_sine_low <= sample_real * sine_low;
    real_sine_high <= sample_real * sine_high;
    cosine_subtract <= cosine_negative;
    sine_subtract <= sine_negative;
  end

  // a negated product enters the sum as ~high * 256 + ~low, and the correction adds back 257
  function automatic logic signed [28:0] term(input logic signed [21:0] value, input logic negate);
    return negate ? ~29'(value) : 29'(value);
  endfunction

  assign real_correction = ROUNDING + (cosine_subtract ? NEGATION : 29'sd0) + (sine_subtract ? NEGATION : 29'sd0);
  assign imag_correction = ROUNDING + (cosine_subtract ? NEGATION : 29'sd0) + (sine_subtract ? 29'sd0 : NEGATION);

  // sums modulo 2^29, rounded half up at bit 14
  assign real_sum = (term(real_cosine_high, cosine_subtract) <<< 8) + term(real_cosine_low, cosine_subtract)
                  + (term(imag_sine_high, sine_subtract) <<< 8) + term(imag_sine_low, sine_subtract)
                  + real_correction;
  assign imag_sum = (term(imag_cosine_high, cosine_subtract) <<< 8) + term(imag_cosine_low, cosine_subtract)
                  + (term(real_sine_high, !sine_subtract) <<< 8) + term(real_sine_low, !sine_subtract)
                  + imag_correction;

  always_ff @(posedge clk) begin
    rotated_real <= real_sum[28:14];
    rotated_imag <= imag_sum[28:14];
  end

endmodule
