module zalau_newton (
  input  logic               clk,
  input  logic               reset,
  input  logic               cancel,
  input  logic               sum_capture,
  input  logic               weighted_sum_capture,
  input  logic               square_sum_capture,
  input  logic signed [21:0] sum_real,
  input  logic signed [21:0] sum_imag,
  input  logic signed [27:0] weighted_sum_real,
  input  logic signed [27:0] weighted_sum_imag,
  input  logic signed [33:0] square_sum_real,
  input  logic signed [33:0] square_sum_imag,
  output logic               busy,
  output logic               result_valid,
  output logic               result_noconv,
  output logic signed [8:0]  result_step
);

  localparam int WIDTH = 66;
  localparam int NUMERATOR_LAST = 5;
  localparam int DENOMINATOR_LAST = 19;
  localparam int SCALE_FIRST = 20;
  localparam int PRODUCTS = 28;
  localparam int DIVIDE_FIRST = PRODUCTS + 3;
  localparam int DIVIDE_LAST = DIVIDE_FIRST + 8;
  localparam int FINISH = DIVIDE_LAST + 1;

  // 2 x 10430, so that the last group leaves 2M in the accumulator for the rounded division
  localparam logic signed [33:0] DOUBLE_SCALE = 34'sd20860;

  localparam logic [2:0] MULTIPLICAND_A1_REAL = 3'd0;
  localparam logic [2:0] MULTIPLICAND_A1_IMAG = 3'd1;
  localparam logic [2:0] MULTIPLICAND_A2_REAL = 3'd2;
  localparam logic [2:0] MULTIPLICAND_A2_IMAG = 3'd3;
  localparam logic [2:0] MULTIPLICAND_SCALE = 3'd4;

  localparam logic [2:0] WORD_A0_REAL = 3'd0;
  localparam logic [2:0] WORD_A0_IMAG = 3'd1;
  localparam logic [2:0] WORD_A1_REAL = 3'd2;
  localparam logic [2:0] WORD_A1_IMAG = 3'd3;
  localparam logic [2:0] WORD_NUMERATOR = 3'd4;

  logic signed [21:0]      a0_real;
  logic signed [21:0]      a0_imag;
  logic signed [27:0]      a1_real;
  logic signed [27:0]      a1_imag;
  logic signed [33:0]      a2_real;
  logic signed [33:0]      a2_imag;

  logic                    running;
  logic [5:0]              count;

  typedef struct packed {
    logic [2:0] multiplicand;
    logic [2:0] word;
    logic [2:0] digit;
    logic       digit_signed;
    logic       first;
    logic       shift;
    logic       negate;
  } operation_t;

  operation_t              operation;
  logic                    issue;
  logic                    issue_negate;
  logic                    issue_numerator_last;
  logic                    issue_denominator_last;
  logic signed [33:0]      multiplicand;
  logic signed [56:0]      multiplier_word;
  logic [7:0]              digit_field;
  logic signed [7:0]       digit;

  logic signed [33:0]      operand;
  logic signed [7:0]       operand_digit;
  logic                    operand_valid;
  logic                    operand_first;
  logic                    operand_shift;
  logic                    operand_negate;
  logic                    operand_numerator_last;
  logic                    operand_denominator_last;

  logic signed [24:0]      partial_low;
  logic signed [24:0]      partial_high;
  logic                    partial_valid;
  logic                    partial_first;
  logic                    partial_shift;
  logic                    partial_negate;
  logic                    partial_numerator_last;
  logic                    partial_denominator_last;

  logic signed [41:0]      product;
  logic                    product_valid;
  logic                    product_first;
  logic                    product_shift;
  logic                    product_negate;
  logic                    product_numerator_last;
  logic                    product_denominator_last;

  logic                    dividing;
  logic signed [WIDTH-1:0] accumulator;
  logic signed [WIDTH-1:0] base;
  logic signed [WIDTH-1:0] addend;
  logic                    subtract;
  logic                    remainder_negative;
  logic signed [WIDTH-1:0] total;
  logic signed [WIDTH-1:0] divisor;
  logic signed [50:0]      numerator;
  logic [8:0]              quotient;
  logic                    denominator_positive;
  logic [8:0]              rounded;
  logic [8:0]              magnitude;

  // accumulator capture
  always_ff @(posedge clk) begin
    if (sum_capture) begin
      a0_real <= sum_real;
      a0_imag <= sum_imag;
    end
    if (weighted_sum_capture) begin
      a1_real <= weighted_sum_real;
      a1_imag <= weighted_sum_imag;
    end
    if (square_sum_capture) begin
      a2_real <= square_sum_real;
      a2_imag <= square_sum_imag;
    end
  end

  // step counter
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      running <= 1'b0;
      count <= 6'd0;
    end else if (square_sum_capture) begin
      running <= 1'b1;
      count <= 6'd0;
    end else if (running) begin
      if (count == 6'(FINISH)) begin
        running <= 1'b0;
      end
      count <= count + 6'd1;
    end
  end

  // product schedule, most significant digit first within each sum:
  // Num = A0.re * A1.im - A0.im * A1.re, D = A0.re * A2.re + A0.im * A2.im - A1.re^2 - A1.im^2,
  // then 2M = 20860 * Num, negated when Num is negative
  always_comb begin
    case (count)
      //                  multiplicand           word            digit signed first  shift  negate
      6'd0:  operation = {MULTIPLICAND_A1_IMAG,  WORD_A0_REAL,   3'd2, 1'b1,  1'b1,  1'b0,  1'b0};
      6'd1:  operation = {MULTIPLICAND_A1_REAL,  WORD_A0_IMAG,   3'd2, 1'b1,  1'b0,  1'b0,  1'b1};
      6'd2:  operation = {MULTIPLICAND_A1_IMAG,  WORD_A0_REAL,   3'd1, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd3:  operation = {MULTIPLICAND_A1_REAL,  WORD_A0_IMAG,   3'd1, 1'b0,  1'b0,  1'b0,  1'b1};
      6'd4:  operation = {MULTIPLICAND_A1_IMAG,  WORD_A0_REAL,   3'd0, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd5:  operation = {MULTIPLICAND_A1_REAL,  WORD_A0_IMAG,   3'd0, 1'b0,  1'b0,  1'b0,  1'b1};
      6'd6:  operation = {MULTIPLICAND_A1_REAL,  WORD_A1_REAL,   3'd3, 1'b1,  1'b1,  1'b0,  1'b1};
      6'd7:  operation = {MULTIPLICAND_A1_IMAG,  WORD_A1_IMAG,   3'd3, 1'b1,  1'b0,  1'b0,  1'b1};
      6'd8:  operation = {MULTIPLICAND_A2_REAL,  WORD_A0_REAL,   3'd2, 1'b1,  1'b0,  1'b1,  1'b0};
      6'd9:  operation = {MULTIPLICAND_A2_IMAG,  WORD_A0_IMAG,   3'd2, 1'b1,  1'b0,  1'b0,  1'b0};
      6'd10: operation = {MULTIPLICAND_A1_REAL,  WORD_A1_REAL,   3'd2, 1'b0,  1'b0,  1'b0,  1'b1};
      6'd11: operation = {MULTIPLICAND_A1_IMAG,  WORD_A1_IMAG,   3'd2, 1'b0,  1'b0,  1'b0,  1'b1};
      6'd12: operation = {MULTIPLICAND_A2_REAL,  WORD_A0_REAL,   3'd1, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd13: operation = {MULTIPLICAND_A2_IMAG,  WORD_A0_IMAG,   3'd1, 1'b0,  1'b0,  1'b0,  1'b0};
      6'd14: operation = {MULTIPLICAND_A1_REAL,  WORD_A1_REAL,   3'd1, 1'b0,  1'b0,  1'b0,  1'b1};
      6'd15: operation = {MULTIPLICAND_A1_IMAG,  WORD_A1_IMAG,   3'd1, 1'b0,  1'b0,  1'b0,  1'b1};
      6'd16: operation = {MULTIPLICAND_A2_REAL,  WORD_A0_REAL,   3'd0, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd17: operation = {MULTIPLICAND_A2_IMAG,  WORD_A0_IMAG,   3'd0, 1'b0,  1'b0,  1'b0,  1'b0};
      6'd18: operation = {MULTIPLICAND_A1_REAL,  WORD_A1_REAL,   3'd0, 1'b0,  1'b0,  1'b0,  1'b1};
      6'd19: operation = {MULTIPLICAND_A1_IMAG,  WORD_A1_IMAG,   3'd0, 1'b0,  1'b0,  1'b0,  1'b1};
      6'd20: operation = {MULTIPLICAND_SCALE,    WORD_NUMERATOR, 3'd7, 1'b1,  1'b1,  1'b0,  1'b0};
      6'd21: operation = {MULTIPLICAND_SCALE,    WORD_NUMERATOR, 3'd6, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd22: operation = {MULTIPLICAND_SCALE,    WORD_NUMERATOR, 3'd5, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd23: operation = {MULTIPLICAND_SCALE,    WORD_NUMERATOR, 3'd4, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd24: operation = {MULTIPLICAND_SCALE,    WORD_NUMERATOR, 3'd3, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd25: operation = {MULTIPLICAND_SCALE,    WORD_NUMERATOR, 3'd2, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd26: operation = {MULTIPLICAND_SCALE,    WORD_NUMERATOR, 3'd1, 1'b0,  1'b0,  1'b1,  1'b0};
      6'd27: operation = {MULTIPLICAND_SCALE,    WORD_NUMERATOR, 3'd0, 1'b0,  1'b0,  1'b1,  1'b0};
      default: operation = '0;
    endcase
  end

  assign issue = running && (count < 6'(PRODUCTS));
  assign issue_negate = operation.negate || ((count >= 6'(SCALE_FIRST)) && numerator[50]);
  assign issue_numerator_last = (count == 6'(NUMERATOR_LAST));
  assign issue_denominator_last = (count == 6'(DENOMINATOR_LAST));

  // operand selection
  always_comb begin
    case (operation.multiplicand)
      MULTIPLICAND_A1_REAL: multiplicand = 34'(a1_real);
      MULTIPLICAND_A1_IMAG: multiplicand = 34'(a1_imag);
      MULTIPLICAND_A2_REAL: multiplicand = a2_real;
      MULTIPLICAND_A2_IMAG: multiplicand = a2_imag;
      default: multiplicand = DOUBLE_SCALE;
    endcase
    case (operation.word)
      WORD_A0_REAL: multiplier_word = 57'(a0_real);
      WORD_A0_IMAG: multiplier_word = 57'(a0_imag);
      WORD_A1_REAL: multiplier_word = 57'(a1_real);
      WORD_A1_IMAG: multiplier_word = 57'(a1_imag);
      default: multiplier_word = 57'(numerator);
    endcase
  end

  // seven-bit digits, the top one signed
  assign digit_field = multiplier_word[7 * operation.digit +: 8];
  assign digit = operation.digit_signed ? $signed(digit_field) : $signed({1'b0, digit_field[6:0]});

  always_ff @(posedge clk) begin
    operand <= multiplicand;
    operand_digit <= digit;
    operand_first <= operation.first;
    operand_shift <= operation.shift;
    operand_negate <= issue_negate;
    operand_numerator_last <= issue_numerator_last;
    operand_denominator_last <= issue_denominator_last;
    if (reset || cancel) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  // shared multiplier, two stages split at bit 17 of the multiplicand
  always_ff @(posedge clk) begin
    partial_low <= $signed({1'b0, operand[16:0]}) * operand_digit;
    partial_high <= $signed(operand[33:17]) * operand_digit;
    partial_first <= operand_first;
    partial_shift <= operand_shift;
    partial_negate <= operand_negate;
    partial_numerator_last <= operand_numerator_last;
    partial_denominator_last <= operand_denominator_last;
    if (reset || cancel) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product <= (42'(partial_high) <<< 17) + 42'(partial_low);
    product_first <= partial_first;
    product_shift <= partial_shift;
    product_negate <= partial_negate;
    product_numerator_last <= partial_numerator_last;
    product_denominator_last <= partial_denominator_last;
    if (reset || cancel) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  // accumulator, reused by a non-restoring division: each step adds or subtracts the divisor by the sign of the
  // remainder, and the sign of the result gives the same quotient bit as a restoring step
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      dividing <= 1'b0;
    end else if (running && count == 6'(DIVIDE_FIRST - 1)) begin
      dividing <= 1'b1;
    end else if (count == 6'(DIVIDE_LAST)) begin
      dividing <= 1'b0;
    end
  end

  assign remainder_negative = accumulator[WIDTH-1];

  always_comb begin
    if (dividing) begin
      base = accumulator;
      addend = divisor;
      subtract = !remainder_negative;
    end else begin
      subtract = product_negate;
      addend = WIDTH'(product);
      if (product_first) begin
        base = '0;
      end else if (product_shift) begin
        base = accumulator <<< 7;
      end else begin
        base = accumulator;
      end
    end
    if (subtract) begin
      total = base - addend;
    end else begin
      total = base + addend;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid || dividing) begin
      accumulator <= total;
    end
    if (product_valid && product_numerator_last) begin
      numerator <= total[50:0];
    end
    if (product_valid && product_denominator_last) begin
      divisor <= total <<< 8;
    end else if (dividing) begin
      divisor <= divisor >>> 1;
    end
  end

  // quotient of 2M by D: bit 8 is the clamp at M >= 128 D, bits 7:0 give floor(2M / D)
  always_ff @(posedge clk) begin
    if (dividing) begin
      quotient <= {quotient[7:0], !total[WIDTH-1]};
    end
    if (running && count == 6'(DIVIDE_FIRST)) begin
      denominator_positive <= !divisor[WIDTH-1] && (divisor != '0);
    end
  end

  // step: round half up of M / D, clamped to half a bin
  assign rounded = ({1'b0, quotient[7:0]} + 9'd1) >> 1;
  assign magnitude = quotient[8] ? 9'd128 : rounded;

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= running && (count == 6'(FINISH));
    end
    result_noconv <= !denominator_positive;
    if (numerator[50]) begin
      result_step <= -$signed(magnitude);
    end else begin
      result_step <= $signed(magnitude);
    end
  end

  assign busy = running | result_valid;

endmodule
