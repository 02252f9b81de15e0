module zalau_fft_product_sum #(
  parameter int A_WIDTH = 16,
  parameter int SHIFT = 14,
  parameter int RESULT_WIDTH = 16,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                           clk,
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic signed [15:0]             b,
  input  logic signed [A_WIDTH-1:0]      c,
  input  logic signed [15:0]             d,
  output logic signed [RESULT_WIDTH-1:0] result
);

  localparam int PRODUCT_WIDTH = A_WIDTH + 8;
  localparam int SUM_WIDTH = A_WIDTH + 18;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = (SHIFT > 0) ? (1 << (SHIFT - 1)) : 0;

  logic signed [7:0]               b_high;
  logic signed [8:0]               b_low;
  logic signed [7:0]               d_high;
  logic signed [8:0]               d_low;
  logic signed [PRODUCT_WIDTH-1:0] ab_high;
  logic signed [PRODUCT_WIDTH-1:0] ab_low;
  logic signed [PRODUCT_WIDTH-1:0] cd_high;
  logic signed [PRODUCT_WIDTH-1:0] cd_low;
  logic signed [SUM_WIDTH-1:0]     sum;

  // b and d split into a signed high byte and an unsigned low byte
  assign b_high = b[15:8];
  assign b_low = {1'b0, b[7:0]};
  assign d_high = d[15:8];
  assign d_low = {1'b0, d[7:0]};

  // One product per register, so that each stage holds a single carry chain. Summing two products
  // here would put two carry chains in series.
  always_ff @(posedge clk) begin
    ab_high <= a * b_high;
    ab_low <= a * b_low;
    cd_high <= c * d_high;
    cd_low <= c * d_low;
  end

  // weighted sum, rounded once
  generate
    if (SUBTRACT) begin : difference
      assign sum = (ab_high <<< 8) + ab_low - (cd_high <<< 8) - cd_low + ROUNDING;
    end else begin : addition
      assign sum = (ab_high <<< 8) + ab_low + (cd_high <<< 8) + cd_low + ROUNDING;
    end
  endgenerate

  always_ff @(posedge clk) begin
    result <= sum[RESULT_WIDTH+SHIFT-1:SHIFT];
  end

endmodule
