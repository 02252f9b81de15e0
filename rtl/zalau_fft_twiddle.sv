module zalau_fft_twiddle #(
  parameter int WIDTH = 15,
  parameter int OUTPUT_WIDTH = 15
) (
  input  logic                           clk,
  input  logic [9:0]                     angle_ahead,
  input  logic signed [WIDTH-1:0]        in_re,
  input  logic signed [WIDTH-1:0]        in_im,
  output logic signed [OUTPUT_WIDTH-1:0] out_re,
  output logic signed [OUTPUT_WIDTH-1:0] out_im
);

  localparam int SCALED_WIDTH = WIDTH - 1;

  logic [1:0]                     quadrant;
  logic [7:0]                     direct_index;
  logic [8:0]                     mirror_index;
  logic [14:0]                    direct_value;
  logic [14:0]                    mirror_value;
  logic signed [15:0]             cosine_magnitude;
  logic signed [15:0]             sine_magnitude;
  logic signed [WIDTH-1:0]        rounded_re;
  logic signed [WIDTH-1:0]        rounded_im;
  logic signed [SCALED_WIDTH-1:0] scaled_re;
  logic signed [SCALED_WIDTH-1:0] scaled_im;
  logic signed [15:0]             cosine;
  logic signed [15:0]             sine;

  // table indices, in step with the data
  always_ff @(posedge clk) begin
    quadrant <= angle_ahead[9:8];
    direct_index <= angle_ahead[7:0];
    mirror_index <= 9'd256 - {1'b0, angle_ahead[7:0]};
  end

  // cosine and sine from the quarter table
  zalau_cosine_table direct_table (
    .index ({1'b0, direct_index}),
    .value (direct_value)
  );

  zalau_cosine_table mirror_table (
    .index (mirror_index),
    .value (mirror_value)
  );

  assign cosine_magnitude = {1'b0, quadrant[0] ? mirror_value : direct_value};
  assign sine_magnitude = {1'b0, quadrant[0] ? direct_value : mirror_value};

  // scale by one half, rounding half up
  assign rounded_re = in_re + 1'b1;
  assign rounded_im = in_im + 1'b1;

  // multiplier inputs
  always_ff @(posedge clk) begin
    scaled_re <= rounded_re[WIDTH-1:1];
    scaled_im <= rounded_im[WIDTH-1:1];
    cosine <= (quadrant[0] ^ quadrant[1]) ? -cosine_magnitude : cosine_magnitude;
    sine <= quadrant[1] ? -sine_magnitude : sine_magnitude;
  end

  // rotation, each part rounded once after its two products
  zalau_fft_product_sum #(
    .A_WIDTH      (SCALED_WIDTH),
    .SHIFT        (14),
    .RESULT_WIDTH (OUTPUT_WIDTH),
    .SUBTRACT     (1'b0)
  ) real_part (
    .clk    (clk),
    .a      (scaled_re),
    .b      (cosine),
    .c      (scaled_im),
    .d      (sine),
    .result (out_re)
  );

  zalau_fft_product_sum #(
    .A_WIDTH      (SCALED_WIDTH),
    .SHIFT        (14),
    .RESULT_WIDTH (OUTPUT_WIDTH),
    .SUBTRACT     (1'b1)
  ) imaginary_part (
    .clk    (clk),
    .a      (scaled_im),
    .b      (cosine),
    .c      (scaled_re),
    .d      (sine),
    .result (out_im)
  );

endmodule
