module zalau_fft_butterfly_one #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 13
) (
  input  logic                    clk,
  input  logic                    memory_clk,
  input  logic                    memory_register_clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    memory_enable,
  input  logic                    second_half,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic [2*WIDTH+1:0]    held;
  logic signed [WIDTH:0] held_re;
  logic signed [WIDTH:0] held_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;
  logic signed [WIDTH:0] store_re;
  logic signed [WIDTH:0] store_im;

  assign held_re = held[2*WIDTH+1:WIDTH+1];
  assign held_im = held[WIDTH:0];

  assign sum_re = held_re + in_re;
  assign sum_im = held_im + in_im;
  assign difference_re = held_re - in_re;
  assign difference_im = held_im - in_im;

  // first half of a block is stored, the second half is combined with it
  assign store_re = second_half ? difference_re : in_re;
  assign store_im = second_half ? difference_im : in_im;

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
    out_re <= second_half ? sum_re : held_re;
    out_im <= second_half ? sum_im : held_im;
  end

endmodule
