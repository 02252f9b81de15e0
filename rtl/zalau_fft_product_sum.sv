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

  // Only the kept bits and those below them are formed, since the result is the sum modulo 2^TOTAL.
  localparam int TOTAL = RESULT_WIDTH + SHIFT;
  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;

  // The carry-propagate sum is split, the low part is added in the second stage and the high part in the
  // final one, so that neither holds a full-width carry chain.
  localparam int LOW = (SHIFT > 0) ? SHIFT : TOTAL / 2;
  localparam int HIGH = TOTAL - LOW;
  localparam int KEPT_LOW = LOW - SHIFT;
  localparam logic [RESULT_WIDTH-1:0] KEPT_MASK = (RESULT_WIDTH'(1) << KEPT_LOW) - 1'b1;

  // Each Booth row has its sign bit inverted, which adds 2^(A_WIDTH + 2i) to it. The constant takes those
  // additions off again for the rows of both products, and adds the rounding.
  function automatic logic [TOTAL-1:0] offset();
    logic [TOTAL-1:0] value;
    value = (SHIFT > 0) ? TOTAL'(1) << (SHIFT - 1) : '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (TOTAL'(2) << (A_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [TOTAL-1:0] OFFSET = offset();

  // one radix-4 Booth row, 0, x or 2x, inverted when negative, with its sign bit inverted
  function automatic logic [A_WIDTH:0] booth_row(
    input logic signed [A_WIDTH-1:0] x,
    input logic [2:0]                window,
    input logic                      negative
  );
    logic             one;
    logic             two;
    logic [A_WIDTH:0] multiple;
    one = window[1] ^ window[0];
    two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    multiple = ({(A_WIDTH + 1){one}} & {x[A_WIDTH-1], x}) | ({(A_WIDTH + 1){two}} & {x, 1'b0});
    multiple = multiple ^ {(A_WIDTH + 1){negative}};
    return {~multiple[A_WIDTH], multiple[A_WIDTH-1:0]};
  endfunction

  // three rows to a sum row and a carry row
  function automatic logic [1:0][TOTAL-1:0] compress(
    input logic [TOTAL-1:0] x,
    input logic [TOTAL-1:0] y,
    input logic [TOTAL-1:0] z
  );
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // nine rows to two, in four levels
  function automatic logic [1:0][TOTAL-1:0] reduce(input logic [ROWS-1:0][TOTAL-1:0] rows);
    logic [1:0][TOTAL-1:0] first;
    logic [1:0][TOTAL-1:0] second;
    logic [1:0][TOTAL-1:0] third;
    logic [1:0][TOTAL-1:0] fourth;
    logic [1:0][TOTAL-1:0] fifth;
    logic [1:0][TOTAL-1:0] sixth;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(rows[6], rows[7], rows[8]);
    fourth = compress(first[0], first[1], second[0]);
    fifth = compress(second[1], third[0], third[1]);
    sixth = compress(fourth[0], fourth[1], fifth[0]);
    return compress(sixth[0], sixth[1], fifth[1]);
  endfunction

  logic [16:0]                b_window;
  logic [16:0]                d_window;
  logic [ROWS-1:0][TOTAL-1:0] ab_rows;
  logic [ROWS-1:0][TOTAL-1:0] cd_rows;
  logic [1:0][TOTAL-1:0]      ab_partial;
  logic [1:0][TOTAL-1:0]      cd_partial;
  logic [1:0][TOTAL-1:0]      first_join;
  logic [1:0][TOTAL-1:0]      second_join;
  logic [1:0][TOTAL-1:0]      joined;
  logic [LOW:0]               low_sum;
  logic [1:0][HIGH-1:0]       high_partial;
  logic [KEPT_LOW:0]          low_part;
  logic [HIGH-1:0]            high_sum;

  // Booth rows, the last row of each product holds the +1 of every negative row
  assign b_window = {b, 1'b0};
  assign d_window = {d, 1'b0};

  always_comb begin
    ab_rows = '0;
    cd_rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      ab_rows[digit] = TOTAL'(booth_row(a, b_window[2*digit+:3], b[2*digit+1])) << (2 * digit);
      cd_rows[digit] = TOTAL'(booth_row(c, d_window[2*digit+:3], d[2*digit+1] ^ SUBTRACT)) << (2 * digit);
      ab_rows[DIGITS][2*digit] = b[2*digit+1];
      cd_rows[DIGITS][2*digit] = d[2*digit+1] ^ SUBTRACT;
    end
  end

  // first partial-product stage, each product in carry-save form
  always_ff @(posedge clk) begin
    ab_partial <= reduce(ab_rows);
    cd_partial <= reduce(cd_rows);
  end

  // second partial-product stage, both products and the offset in carry-save form, the low bits summed
  assign first_join = compress(ab_partial[0], ab_partial[1], cd_partial[0]);
  assign second_join = compress(first_join[0], first_join[1], cd_partial[1]);
  assign joined = compress(second_join[0], second_join[1], OFFSET);
  assign low_sum = joined[0][LOW-1:0] + joined[1][LOW-1:0];

  always_ff @(posedge clk) begin
    high_partial[0] <= joined[0][TOTAL-1:LOW];
    high_partial[1] <= joined[1][TOTAL-1:LOW];
    low_part <= low_sum[LOW:SHIFT];
  end

  // final sum, the high bits with the carry out of the low ones
  assign high_sum = high_partial[0] + high_partial[1] + low_part[KEPT_LOW];

  always_ff @(posedge clk) begin
    result <= (RESULT_WIDTH'(high_sum) << KEPT_LOW) | (RESULT_WIDTH'(low_part) & KEPT_MASK);
  end

endmodule
