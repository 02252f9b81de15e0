module zalau_newton (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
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

  // The 66-bit sums are split into two 33-bit halves, the low half one cycle ahead of the high half, so every
  // product and every division step takes two cycles.
  localparam int HALF = 33;
  localparam int SPILL = 7;
  localparam int NUMERATOR_LAST = 5;
  localparam int DENOMINATOR_LAST = 19;
  localparam int SCALE_FIRST = 20;
  localparam int PRODUCTS = 28;
  localparam int ISSUE_END = 2 * PRODUCTS;
  localparam int MULTIPLIER_STAGES = 4;
  localparam int QUOTIENT_BITS = 9;
  localparam int DIVIDE_FIRST = ISSUE_END + MULTIPLIER_STAGES;
  localparam int DIVIDE_LAST = DIVIDE_FIRST + 2 * QUOTIENT_BITS - 1;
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
  logic [6:0]              count;
  logic [5:0]              op_index;

  typedef struct packed {
    logic [2:0] multiplicand;
    logic [2:0] word;
    logic [2:0] digit;
    logic       digit_signed;
    logic       first;
    logic       shift;
    logic       negate;
  } operation_t;

  // flags that travel with a product
  typedef struct packed {
    logic first;
    logic shift;
    logic negate;
    logic numerator_last;
    logic denominator_last;
  } flags_t;

  operation_t              operation;
  logic                    issue;
  flags_t                  issue_flags;
  logic signed [33:0]      multiplicand;
  logic signed [56:0]      multiplier_word;
  logic [7:0]              digit_field;
  logic signed [7:0]       digit;

  logic signed [33:0]      operand;
  logic signed [7:0]       operand_digit;
  logic                    operand_valid;
  flags_t                  operand_flags;

  logic signed [16:0]      piece_0;
  logic signed [16:0]      piece_1;
  logic signed [16:0]      piece_2;
  logic signed [14:0]      piece_3;
  logic                    piece_valid;
  flags_t                  piece_flags;

  logic signed [25:0]      pair_low;
  logic signed [23:0]      pair_high;
  logic                    pair_valid;
  flags_t                  pair_flags;

  logic signed [41:0]      product;
  logic signed [65:0]      addend;
  logic                    addend_valid;
  logic                    addend_high;
  flags_t                  addend_flags;

  logic                    dividing;
  logic                    low_step;
  logic                    high_step;
  logic [HALF-1:0]         accumulator_low;
  logic signed [HALF-1:0]  accumulator_high;
  logic                    carry;
  logic [SPILL-1:0]        spill;
  logic [HALF-1:0]         base_low;
  logic [HALF-1:0]         base_high;
  logic [HALF:0]           total_low;
  logic signed [HALF-1:0]  total_high;
  logic signed [65:0]      divisor;
  logic signed [50:0]      numerator;
  logic [8:0]              quotient;
  logic                    denominator_positive;
  logic [8:0]              rounded;
  logic [8:0]              magnitude;

  logic                    a0_clock;
  logic                    a1_clock;
  logic                    a2_clock;
  logic                    step_clock;

  // accumulator capture, once a pass
  zalau_clock_gate a0_gate (
    .clk_in      (clk),
    .enable      (sum_capture | reset),
    .test_enable (scan_en),
    .clk_out     (a0_clock)
  );

  zalau_clock_gate a1_gate (
    .clk_in      (clk),
    .enable      (weighted_sum_capture | reset),
    .test_enable (scan_en),
    .clk_out     (a1_clock)
  );

  zalau_clock_gate a2_gate (
    .clk_in      (clk),
    .enable      (square_sum_capture | reset),
    .test_enable (scan_en),
    .clk_out     (a2_clock)
  );

  always_ff @(posedge a0_clock) begin
    a0_real <= sum_real;
    a0_imag <= sum_imag;
  end

  always_ff @(posedge a1_clock) begin
    a1_real <= weighted_sum_real;
    a1_imag <= weighted_sum_imag;
  end

  always_ff @(posedge a2_clock) begin
    a2_real <= square_sum_real;
    a2_imag <= square_sum_imag;
  end

  // The step logic below is clocked from the last capture to the result. Outside that time its valid flags are
  // already clear, so a cancel that finds the gate shut has nothing to clear but the count, which the next capture
  // clears.
  zalau_clock_gate step_gate (
    .clk_in      (clk),
    .enable      (square_sum_capture | running | result_valid | reset),
    .test_enable (scan_en),
    .clk_out     (step_clock)
  );

  // step counter
  always_ff @(posedge step_clock) begin
    if (reset || cancel) begin
      running <= 1'b0;
      count <= 7'd0;
    end else if (square_sum_capture) begin
      running <= 1'b1;
      count <= 7'd0;
    end else if (running) begin
      if (count == 7'(FINISH)) begin
        running <= 1'b0;
      end
      count <= count + 7'd1;
    end
  end

  // each operation is presented for two cycles, so every stage of the multiplier holds its value for the high half
  assign op_index = count[6:1];

  // product schedule, most significant digit first within each sum:
  // Num = A0.re * A1.im - A0.im * A1.re, D = A0.re * A2.re + A0.im * A2.im - A1.re^2 - A1.im^2,
  // then 2M = 20860 * Num, negated when Num is negative
  always_comb begin
    case (op_index)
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

  assign issue = running && !count[0] && (count < 7'(ISSUE_END));
  assign issue_flags.first = operation.first;
  assign issue_flags.shift = operation.shift;
  assign issue_flags.negate = operation.negate || ((op_index >= 6'(SCALE_FIRST)) && numerator[50]);
  assign issue_flags.numerator_last = (op_index == 6'(NUMERATOR_LAST));
  assign issue_flags.denominator_last = (op_index == 6'(DENOMINATOR_LAST));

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

  always_ff @(posedge step_clock) begin
    operand <= multiplicand;
    operand_digit <= digit;
    operand_flags <= issue_flags;
    if (reset || cancel) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  // shared multiplier: nine-bit pieces of the multiplicand, then pairs of pieces, then the product
  always_ff @(posedge step_clock) begin
    piece_0 <= $signed({1'b0, operand[8:0]}) * operand_digit;
    piece_1 <= $signed({1'b0, operand[17:9]}) * operand_digit;
    piece_2 <= $signed({1'b0, operand[26:18]}) * operand_digit;
    piece_3 <= $signed(operand[33:27]) * operand_digit;
    piece_flags <= operand_flags;
    if (reset || cancel) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= operand_valid;
    end
  end

  always_ff @(posedge step_clock) begin
    pair_low <= (26'(piece_1) <<< 9) + 26'(piece_0);
    pair_high <= (24'(piece_3) <<< 9) + 24'(piece_2);
    pair_flags <= piece_flags;
    if (reset || cancel) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= piece_valid;
    end
  end

  assign product = (42'(pair_high) <<< 18) + 42'(pair_low);

  // The addend register holds each product for both of its halves, and during the division the divisor, shifted
  // right after every step, so that the adders never select between the two.
  always_ff @(posedge step_clock) begin
    if (count == 7'(DIVIDE_FIRST - 1)) begin
      addend <= divisor;
    end else if (dividing) begin
      if (count[0]) begin
        addend <= addend >>> 1;
      end
    end else begin
      addend <= 66'(product);
    end
    if (reset || cancel) begin
      addend_valid <= 1'b0;
      addend_high <= 1'b0;
    end else begin
      addend_valid <= pair_valid;
      addend_high <= addend_valid;
    end
  end

  // a division step subtracts while the remainder is not negative, so its flag is the sign of the last high half
  always_ff @(posedge step_clock) begin
    addend_flags.first <= pair_flags.first;
    addend_flags.shift <= pair_flags.shift;
    addend_flags.numerator_last <= pair_flags.numerator_last;
    addend_flags.denominator_last <= pair_flags.denominator_last;
    if (count == 7'(DIVIDE_FIRST - 1) || (dividing && count[0])) begin
      addend_flags.negate <= !total_high[HALF-1];
    end else if (!dividing) begin
      addend_flags.negate <= pair_flags.negate;
    end
  end

  always_ff @(posedge step_clock) begin
    if (reset || cancel) begin
      dividing <= 1'b0;
    end else if (running && count == 7'(DIVIDE_FIRST - 1)) begin
      dividing <= 1'b1;
    end else if (count == 7'(DIVIDE_LAST)) begin
      dividing <= 1'b0;
    end
  end

  // accumulator halves, reused by a non-restoring division: each step adds or subtracts the divisor by the sign of
  // the remainder, and the sign of the result gives the same quotient bit as a restoring step.
  // The division starts on an even count, so its low halves fall on even counts as the products' do.
  assign low_step = addend_valid || (dividing && !count[0]);
  assign high_step = addend_high || (dividing && count[0]);

  // the high half shifts in the top bits that the low half held before its own step
  always_comb begin
    if (addend_flags.first) begin
      base_low = '0;
      base_high = '0;
    end else if (addend_flags.shift) begin
      base_low = {accumulator_low[HALF-SPILL-1:0], SPILL'(0)};
      base_high = {accumulator_high[HALF-SPILL-1:0], spill};
    end else begin
      base_low = accumulator_low;
      base_high = accumulator_high;
    end
  end

  assign total_low = {1'b0, base_low} + {1'b0, addend[HALF-1:0] ^ {HALF{addend_flags.negate}}}
                   + (HALF + 1)'(addend_flags.negate);
  assign total_high = base_high + (addend[2*HALF-1:HALF] ^ {HALF{addend_flags.negate}}) + HALF'(carry);

  always_ff @(posedge step_clock) begin
    if (low_step) begin
      accumulator_low <= total_low[HALF-1:0];
      carry <= total_low[HALF];
      spill <= accumulator_low[HALF-1:HALF-SPILL];
    end
    if (high_step) begin
      accumulator_high <= total_high;
    end
  end

  // Num, and D scaled by 256 for the first step of the division
  always_ff @(posedge step_clock) begin
    if (addend_valid && addend_flags.numerator_last) begin
      numerator[HALF-1:0] <= total_low[HALF-1:0];
    end
    if (addend_high && addend_flags.numerator_last) begin
      numerator[50:HALF] <= total_high[50-HALF:0];
    end
    if (addend_valid && addend_flags.denominator_last) begin
      divisor[HALF+7:0] <= {total_low[HALF-1:0], 8'd0};
    end
    if (addend_high && addend_flags.denominator_last) begin
      divisor[65:HALF+8] <= total_high[65-HALF-8:0];
    end
  end

  // quotient of 2M by D: bit 8 is the clamp at M >= 128 D, bits 7:0 give floor(2M / D)
  always_ff @(posedge step_clock) begin
    if (dividing && count[0]) begin
      quotient <= {quotient[7:0], !total_high[HALF-1]};
    end
    if (running && count == 7'(DIVIDE_FIRST)) begin
      denominator_positive <= !divisor[65] && (divisor != '0);
    end
  end

  // step: round half up of M / D, clamped to half a bin
  assign rounded = ({1'b0, quotient[7:0]} + 9'd1) >> 1;
  assign magnitude = quotient[8] ? 9'd128 : rounded;

  always_ff @(posedge step_clock) begin
    if (reset || cancel) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= running && (count == 7'(FINISH));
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
