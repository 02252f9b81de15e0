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

  localparam int CHUNKS = 3;
  localparam logic signed [24:0] ROUNDING = 25'sd8192;

  logic signed [12:0] operand_real;
  logic signed [12:0] operand_imag;
  logic signed [5:0]  cosine_chunk [CHUNKS];
  logic signed [5:0]  sine_chunk [CHUNKS];
  logic signed [17:0] real_cosine [CHUNKS];
  logic signed [17:0] imag_sine [CHUNKS];
  logic signed [17:0] imag_cosine [CHUNKS];
  logic signed [17:0] real_sine [CHUNKS];
  logic signed [18:0] real_part [CHUNKS];
  logic signed [18:0] imag_part [CHUNKS];
  logic signed [24:0] real_low;
  logic signed [24:0] imag_low;
  logic signed [14:0] real_low_top;
  logic signed [14:0] imag_low_top;
  logic signed [18:0] real_high;
  logic signed [18:0] imag_high;
  logic signed [19:0] real_total;
  logic signed [19:0] imag_total;

  // signed five-bit chunks of the table values, so that every product is a short 13 x 6 multiply and the sums
  // below need no sign handling
  always_ff @(posedge clk) begin
    operand_real <= sample_real;
    operand_imag <= sample_imag;
  end

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : gen_chunk
    always_ff @(posedge clk) begin
      if (cosine_negative) begin
        cosine_chunk[chunk] <= -$signed({1'b0, cosine_magnitude[5 * chunk +: 5]});
      end else begin
        cosine_chunk[chunk] <= $signed({1'b0, cosine_magnitude[5 * chunk +: 5]});
      end
      if (sine_negative) begin
        sine_chunk[chunk] <= -$signed({1'b0, sine_magnitude[5 * chunk +: 5]});
      end else begin
        sine_chunk[chunk] <= $signed({1'b0, sine_magnitude[5 * chunk +: 5]});
      end
    end

    // partial products
    always_ff @(posedge clk) begin
      real_cosine[chunk] <= operand_real * cosine_chunk[chunk];
      imag_sine[chunk] <= operand_imag * sine_chunk[chunk];
      imag_cosine[chunk] <= operand_imag * cosine_chunk[chunk];
      real_sine[chunk] <= operand_real * sine_chunk[chunk];
    end

    // chunk sums
    always_ff @(posedge clk) begin
      real_part[chunk] <= 19'(real_cosine[chunk]) + 19'(imag_sine[chunk]);
      imag_part[chunk] <= 19'(imag_cosine[chunk]) - 19'(real_sine[chunk]);
    end
  end

  // lower two chunks with the rounding, of which bits 24:10 reach the result
  assign real_low = 25'(real_part[0]) + (25'(real_part[1]) <<< 5) + ROUNDING;
  assign imag_low = 25'(imag_part[0]) + (25'(imag_part[1]) <<< 5) + ROUNDING;

  always_ff @(posedge clk) begin
    real_low_top <= real_low[24:10];
    imag_low_top <= imag_low[24:10];
    real_high <= real_part[2];
    imag_high <= imag_part[2];
  end

  // top chunk, then bits 28:14 of the whole sum
  assign real_total = 20'(real_high) + 20'(real_low_top);
  assign imag_total = 20'(imag_high) + 20'(imag_low_top);

  always_ff @(posedge clk) begin
    rotated_real <= real_total[18:4];
    rotated_imag <= imag_total[18:4];
  end

endmodule
