module zalau_framer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_chirp_start,
  input  logic        in_pixel_start,
  input  logic        in_frame_start,
  input  logic        in_tagged,
  input  logic        window_enable,

  output logic        out_valid,
  output logic        out_chirp_start,
  output logic        out_pixel_start,
  output logic        out_frame_start,
  output logic        out_tagged,
  output logic [8:0]  out_index,
  output logic [31:0] out_data
);

  localparam logic [8:0]  INDEX_OUTSIDE = 9'd256;
  localparam logic [14:0] UNITY = 15'd16384;

  // the product is kept to the rounded bits and those below them
  localparam int SAMPLE_WIDTH = 12;
  localparam int SHIFT = 13;
  localparam int TOTAL = 16 + SHIFT;
  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;

  // Each Booth row has its sign bit inverted, which adds 2^(SAMPLE_WIDTH + 2i) to it. The constant takes
  // those additions off again and adds the rounding.
  function automatic logic [TOTAL-1:0] offset();
    logic [TOTAL-1:0] value;
    value = TOTAL'(1) << (SHIFT - 1);
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (TOTAL'(1) << (SAMPLE_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [TOTAL-1:0] OFFSET = offset();

  // radix-4 Booth digits of a coefficient, each as negative, two and one
  function automatic logic [DIGITS-1:0][2:0] booth_digits(input logic [15:0] coefficient);
    logic [16:0]            window;
    logic [2:0]             part;
    logic [DIGITS-1:0][2:0] digits;
    window = {coefficient, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      part = window[2*digit+:3];
      digits[digit] = {part[2],
                       (part[2] & ~part[1] & ~part[0]) | (~part[2] & part[1] & part[0]),
                       part[1] ^ part[0]};
    end
    return digits;
  endfunction

  // one Booth row, 0, x or 2x, inverted when negative, with its sign bit inverted
  function automatic logic [SAMPLE_WIDTH:0] booth_row(
    input logic signed [SAMPLE_WIDTH-1:0] x,
    input logic [2:0]                     digit
  );
    logic [SAMPLE_WIDTH:0] multiple;
    multiple = ({(SAMPLE_WIDTH + 1){digit[0]}} & {x[SAMPLE_WIDTH-1], x}) | ({(SAMPLE_WIDTH + 1){digit[1]}} & {x, 1'b0});
    multiple = multiple ^ {(SAMPLE_WIDTH + 1){digit[2]}};
    return {~multiple[SAMPLE_WIDTH], multiple[SAMPLE_WIDTH-1:0]};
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

  // the Booth rows of one sample, reduced from nine rows to two in four levels
  function automatic logic [1:0][TOTAL-1:0] product(
    input logic signed [SAMPLE_WIDTH-1:0] x,
    input logic [DIGITS-1:0][2:0]         digits
  );
    logic [ROWS-1:0][TOTAL-1:0] rows;
    logic [TOTAL-1:0]           corrections;
    logic [2:0]                 code;
    logic [1:0][TOTAL-1:0]      first;
    logic [1:0][TOTAL-1:0]      second;
    logic [1:0][TOTAL-1:0]      third;
    logic [1:0][TOTAL-1:0]      fourth;
    logic [1:0][TOTAL-1:0]      fifth;
    logic [1:0][TOTAL-1:0]      sixth;
    corrections = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      code = digits[digit];
      rows[digit] = TOTAL'(booth_row(x, code)) << (2 * digit);
      corrections[2*digit] = code[2];
    end
    rows[DIGITS] = corrections;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(rows[6], rows[7], rows[8]);
    fourth = compress(first[0], first[1], second[0]);
    fifth = compress(second[1], third[0], third[1]);
    sixth = compress(fourth[0], fourth[1], fifth[0]);
    return compress(sixth[0], sixth[1], fifth[1]);
  endfunction

  logic unit_clk;
  logic busy;
  logic sample_clk;
  logic sum_clk;
  logic output_clk;

  // sample index and coefficient
  logic [8:0]  sample_index;
  logic [8:0]  following_index;
  logic [8:0]  after_index;
  logic [8:0]  next_index;
  logic [8:0]  next_following;
  logic [8:0]  next_after;
  logic        pixel_window;
  logic        next_window;
  logic [5:0]  hann_index;
  logic [13:0] hann_value;
  logic [13:0] hann_first;
  logic [DIGITS-1:0][2:0] following_digits;
  logic [DIGITS-1:0][2:0] digits;

  // products in carry-save form
  logic                  valid_1;
  logic                  chirp_start_1;
  logic                  pixel_start_1;
  logic                  frame_start_1;
  logic                  tagged_1;
  logic [1:0][TOTAL-1:0] product_i_1;
  logic [1:0][TOTAL-1:0] product_q_1;

  // rounding and the sums of three parts
  logic                  valid_2;
  logic                  chirp_start_2;
  logic                  pixel_start_2;
  logic                  frame_start_2;
  logic                  tagged_2;
  logic [8:0]            index_2;
  logic [1:0][TOTAL-1:0] rounded_i;
  logic [1:0][TOTAL-1:0] rounded_q;
  logic [SHIFT:0]        lower_i;
  logic [SHIFT:0]        lower_q;
  logic [8:0]            middle_i;
  logic [8:0]            middle_q;
  logic [7:0]            top_i;
  logic [7:0]            top_q;
  logic [7:0]            middle_i_2;
  logic [7:0]            middle_q_2;
  logic [7:0]            top_i_2;
  logic [7:0]            top_q_2;
  logic                  lower_carry_i_2;
  logic                  lower_carry_q_2;
  logic                  middle_carry_i_2;
  logic                  middle_carry_q_2;
  logic                  top_carry_i;
  logic                  top_carry_q;

  assign busy = in_valid | valid_1 | valid_2 | out_valid | reset;

  zalau_clock_gate clock_gate (
    .clk_in      (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  // Each pipeline stage loads one cycle in four, so it has a gate of its own on its valid under the unit gate.
  zalau_clock_gate sample_gate (
    .clk_in      (unit_clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .clk_out     (sample_clk)
  );

  zalau_clock_gate sum_gate (
    .clk_in      (unit_clk),
    .enable      (valid_1 | reset),
    .test_enable (scan_en),
    .clk_out     (sum_clk)
  );

  zalau_clock_gate output_gate (
    .clk_in      (unit_clk),
    .enable      (valid_2 | reset),
    .test_enable (scan_en),
    .clk_out     (output_clk)
  );

  // Each coefficient is looked up and Booth coded while the sample before it
  // passes, so a product starts from a register and the select for a pixel start.
  // The index two samples ahead is held as well, so no increment comes before the table.
  always_comb begin
    next_index = following_index;
    next_following = after_index;
    next_after = (after_index != INDEX_OUTSIDE) ? after_index + 9'd1 : INDEX_OUTSIDE;
    next_window = pixel_window;
    if (in_pixel_start) begin
      next_index = 9'd0;
      next_following = 9'd1;
      next_after = 9'd2;
      next_window = window_enable;
    end
  end

  // the window is symmetric, so the second half of a chirp reads the table backwards
  assign hann_index = next_following[6] ? ~next_following[5:0] : next_following[5:0];

  zalau_hann_table hann_table (
    .index (hann_index),
    .value (hann_value)
  );

  zalau_hann_table first_table (
    .index (6'd0),
    .value (hann_first)
  );

  always_comb begin
    digits = following_digits;
    if (in_pixel_start) begin
      digits = booth_digits(window_enable ? {2'b00, hann_first} : {1'b0, UNITY});
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      sample_index <= INDEX_OUTSIDE;
      following_index <= INDEX_OUTSIDE;
      after_index <= INDEX_OUTSIDE;
      pixel_window <= 1'b0;
      following_digits <= booth_digits({1'b0, UNITY});
    end else begin
      sample_index <= next_index;
      following_index <= next_following;
      after_index <= next_after;
      pixel_window <= next_window;
      following_digits <= booth_digits(next_window ? {2'b00, hann_value} : {1'b0, UNITY});
    end
  end

  always_ff @(posedge sample_clk) begin
    chirp_start_1 <= in_chirp_start;
    pixel_start_1 <= in_pixel_start;
    frame_start_1 <= in_frame_start;
    tagged_1 <= in_tagged;
    product_i_1 <= product(in_i, digits);
    product_q_1 <= product(in_q, digits);
  end

  // The rounding constant joins the carry-save pair, whose sum is formed in three
  // parts, below the rounded bit, in the next eight bits and in the top eight
  // bits. The carries join in the last stage as two increments, so that no stage
  // holds a carry chain of more than 13 bits.
  assign rounded_i = compress(product_i_1[0], product_i_1[1], OFFSET);
  assign rounded_q = compress(product_q_1[0], product_q_1[1], OFFSET);
  assign lower_i = {1'b0, rounded_i[0][SHIFT-1:0]} + {1'b0, rounded_i[1][SHIFT-1:0]};
  assign lower_q = {1'b0, rounded_q[0][SHIFT-1:0]} + {1'b0, rounded_q[1][SHIFT-1:0]};
  assign middle_i = {1'b0, rounded_i[0][SHIFT+7:SHIFT]} + {1'b0, rounded_i[1][SHIFT+7:SHIFT]};
  assign middle_q = {1'b0, rounded_q[0][SHIFT+7:SHIFT]} + {1'b0, rounded_q[1][SHIFT+7:SHIFT]};
  assign top_i = rounded_i[0][TOTAL-1:SHIFT+8] + rounded_i[1][TOTAL-1:SHIFT+8];
  assign top_q = rounded_q[0][TOTAL-1:SHIFT+8] + rounded_q[1][TOTAL-1:SHIFT+8];

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge sum_clk) begin
    chirp_start_2 <= chirp_start_1;
    pixel_start_2 <= pixel_start_1;
    frame_start_2 <= frame_start_1;
    tagged_2 <= tagged_1;
    index_2 <= sample_index;
    middle_i_2 <= middle_i[7:0];
    middle_q_2 <= middle_q[7:0];
    top_i_2 <= top_i;
    top_q_2 <= top_q;
    lower_carry_i_2 <= lower_i[SHIFT];
    lower_carry_q_2 <= lower_q[SHIFT];
    middle_carry_i_2 <= middle_i[8];
    middle_carry_q_2 <= middle_q[8];
  end

  // A middle part that overflows has at most 254 in its bits, so its carry and
  // that of the increment never come together.
  assign top_carry_i = middle_carry_i_2 | (lower_carry_i_2 & (&middle_i_2));
  assign top_carry_q = middle_carry_q_2 | (lower_carry_q_2 & (&middle_q_2));

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge output_clk) begin
    out_chirp_start <= chirp_start_2;
    out_pixel_start <= pixel_start_2;
    out_frame_start <= frame_start_2;
    out_tagged <= tagged_2;
    out_index <= index_2;
    out_data <= {top_q_2 + 8'(top_carry_q), middle_q_2 + 8'(lower_carry_q_2),
                 top_i_2 + 8'(top_carry_i), middle_i_2 + 8'(lower_carry_i_2)};
  end

endmodule
