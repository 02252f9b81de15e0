module zalau_fft_stage #(
  parameter int POINTS = 256,
  parameter int INPUT_WIDTH = 13,
  parameter int OUTPUT_WIDTH = 15
) (
  input  logic                           clk,
  input  logic                           memory_clk,
  input  logic                           memory_register_clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           memory_enable,
  input  logic [$clog2(POINTS)-1:0]      position,
  input  logic signed [INPUT_WIDTH-1:0]  in_re,
  input  logic signed [INPUT_WIDTH-1:0]  in_im,
  output logic signed [OUTPUT_WIDTH-1:0] out_re,
  output logic signed [OUTPUT_WIDTH-1:0] out_im
);

  localparam int BITS = $clog2(POINTS);
  localparam int HALF = POINTS / 2;
  localparam int QUARTER = POINTS / 4;

  logic [BITS-1:0]               second_position;
  logic signed [INPUT_WIDTH:0]   first_re;
  logic signed [INPUT_WIDTH:0]   first_im;
  logic signed [INPUT_WIDTH+1:0] second_re;
  logic signed [INPUT_WIDTH+1:0] second_im;

  zalau_fft_butterfly_one #(
    .DEPTH (HALF),
    .WIDTH (INPUT_WIDTH)
  ) butterfly_one (
    .clk                 (clk),
    .memory_clk          (memory_clk),
    .memory_register_clk (memory_register_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .memory_enable       (memory_enable),
    .second_half         (position[BITS-1]),
    .in_re               (in_re),
    .in_im               (in_im),
    .out_re              (first_re),
    .out_im              (first_im)
  );

  // first butterfly output, half a block behind its input
  always_ff @(posedge clk) begin
    second_position <= position ^ BITS'(HALF);
  end

  zalau_fft_butterfly_two #(
    .DEPTH (QUARTER),
    .WIDTH (INPUT_WIDTH + 1)
  ) butterfly_two (
    .clk                 (clk),
    .memory_clk          (memory_clk),
    .memory_register_clk (memory_register_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .memory_enable       (memory_enable),
    .quarter             (second_position[BITS-1:BITS-2]),
    .in_re               (first_re),
    .in_im               (first_im),
    .out_re              (second_re),
    .out_im              (second_im)
  );

  generate
    if (POINTS > 4) begin : twiddle
      logic [BITS-1:0] element;
      logic [1:0]      factor;
      logic [BITS-1:0] multiple;
      logic [9:0]      angle_ahead;

      // Angle (1024 / POINTS) * n3 * (k1 + 2 * k2) of the element that leaves the second butterfly in the
      // next cycle, two cycles after it entered. It reaches the twiddle a cycle ahead of the data, for the
      // table lookup.
      assign element = second_position - BITS'(QUARTER);
      assign factor = {element[BITS-2], element[BITS-1]};
      assign multiple = element[BITS-3:0] * factor;

      always_ff @(posedge clk) begin
        angle_ahead <= 10'(multiple) << (10 - BITS);
      end

      zalau_fft_twiddle #(
        .WIDTH        (INPUT_WIDTH + 2),
        .OUTPUT_WIDTH (OUTPUT_WIDTH)
      ) rotation (
        .clk         (clk),
        .angle_ahead (angle_ahead),
        .in_re       (second_re),
        .in_im       (second_im),
        .out_re      (out_re),
        .out_im      (out_im)
      );
    end else begin : saturation
      localparam logic signed [INPUT_WIDTH+1:0] TOP_LIMIT = (1 <<< OUTPUT_WIDTH) - 1;
      localparam logic signed [INPUT_WIDTH+1:0] BOTTOM_LIMIT = -(1 <<< OUTPUT_WIDTH) - 2;
      localparam logic signed [OUTPUT_WIDTH-1:0] HIGHEST = (1 <<< (OUTPUT_WIDTH - 1)) - 1;
      localparam logic signed [OUTPUT_WIDTH-1:0] LOWEST = -(1 <<< (OUTPUT_WIDTH - 1));

      logic signed [INPUT_WIDTH+1:0] rounded_re;
      logic signed [INPUT_WIDTH+1:0] rounded_im;

      // Scale by one half, rounding half up, then clip. The limits are compared before scaling, beside
      // the rounding adder rather than after it.
      assign rounded_re = second_re + 1'b1;
      assign rounded_im = second_im + 1'b1;

      always_ff @(posedge clk) begin
        if (second_re >= TOP_LIMIT) begin
          out_re <= HIGHEST;
        end else if (second_re <= BOTTOM_LIMIT) begin
          out_re <= LOWEST;
        end else begin
          out_re <= rounded_re[OUTPUT_WIDTH:1];
        end

        if (second_im >= TOP_LIMIT) begin
          out_im <= HIGHEST;
        end else if (second_im <= BOTTOM_LIMIT) begin
          out_im <= LOWEST;
        end else begin
          out_im <= rounded_im[OUTPUT_WIDTH:1];
        end
      end
    end
  endgenerate

endmodule
