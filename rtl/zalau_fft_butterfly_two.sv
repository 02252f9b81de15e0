module zalau_fft_butterfly_two #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    memory_clk,
  input  logic                    memory_register_clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    memory_enable,
  input  logic [1:0]              quarter,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic                    last;
  logic                    combine;
  logic                    rotate;
  logic [2*WIDTH+1:0]      held;
  logic signed [WIDTH:0]   held_re;
  logic signed [WIDTH:0]   held_im;
  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   plus_im;
  logic signed [WIDTH:0]   minus_im;
  logic signed [WIDTH:0]   store_re;
  logic signed [WIDTH:0]   store_im;

  assign held_re = held[2*WIDTH+1:WIDTH+1];
  assign held_im = held[WIDTH:0];

  // Quarters 1 and 3 are combined with the stored quarter before them, the last one multiplied by -j. The
  // input is registered with that swap already made, so the adders start from flops.
  assign last = quarter[1] & quarter[0];

  always_ff @(posedge clk) begin
    combine <= quarter[0];
    rotate <= last;
    operand_re <= last ? in_im : in_re;
    operand_im <= last ? in_re : in_im;
  end

  assign sum_re = held_re + operand_re;
  assign difference_re = held_re - operand_re;
  assign plus_im = held_im + operand_im;
  assign minus_im = held_im - operand_im;

  assign store_re = combine ? difference_re : operand_re;
  assign store_im = combine ? (rotate ? plus_im : minus_im) : operand_im;

  zalau_fft_delay #(
    .DEPTH (DEPTH),
    .WIDTH (2 * WIDTH + 2)
  ) delay (
    .clk                 (clk),
    .memory_clk          (memory_clk),
    .memory_register_clk (memory_register_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .memory_enable       (memory_enable),
    .in_data             ({store_re, store_im}),
    .out_data            (held)
  );

  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re : held_re;
    out_im <= combine ? (rotate ? minus_im : plus_im) : held_im;
  end

endmodule
