module zalau_pairing #(
  parameter int RESULT_LATENCY = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic [149:0] refined_up,
  input  logic [149:0] refined_down,
  input  logic [8:0]   tag_row,
  input  logic [6:0]   tag_column,
  input  logic         tag_first,
  input  logic         tag_window_enable,
  input  logic [18:0]  tag_cost_limit,

  input  logic         history_clear,
  output logic         history_ready,

  output logic         result_valid,
  output logic [127:0] result_data
);

  // the result leaves a fixed number of cycles after start, between 81 and 255
  localparam logic [7:0] HISTORY_RETURN = 8'd3;
  localparam logic [7:0] RESULT_CYCLE = 8'(RESULT_LATENCY - 1);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    READ,
    WAIT,
    REFERENCE,
    ROUND,
    DRAIN,
    WINNER,
    MINIMUM,
    EXPONENT,
    MANTISSA,
    WRITE,
    HOLD
  } state_t;

  // Compares are split into four parts whose results are kept apart, so that
  // synthesis cannot fold a compare into one carry chain too long for the cycle.
  function automatic logic [4:0] part_of(input logic [18:0] value, input int part);
    return 5'({1'b0, value} >> (5 * part));
  endfunction

  function automatic logic greater_by_parts(input logic [3:0] greater, input logic [3:1] equal);
    return greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1] | (equal[1] & greater[0])))));
  endfunction

  state_t state;
  logic   gated_clk;
  logic   busy;

  // clock gate
  assign busy = (state != IDLE) | result_valid;

  zalau_clock_gate gate (
    .clk_in      (clk),
    .enable      (busy | start | history_clear | reset),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // pixel held for the whole run
  logic [2:0]       up_valid;
  logic [2:0][15:0] up_frequency;
  logic [2:0]       up_noconv;
  logic [2:0][31:0] up_power;
  logic [2:0]       down_valid;
  logic [2:0][15:0] down_frequency;
  logic [2:0]       down_noconv;
  logic [2:0][31:0] down_power;
  logic [8:0]       row;
  logic [6:0]       column;
  logic             window_enable;
  logic [18:0]      cost_limit;
  logic             accept;

  logic             pixel_clock;

  assign accept = start & (state == IDLE);

  zalau_clock_gate pixel_gate (
    .clk_in      (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .clk_out     (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    for (int entry = 0; entry < 3; entry++) begin
      up_valid[entry] <= refined_up[50 * entry + 49];
      up_frequency[entry] <= refined_up[50 * entry + 33 +: 16];
      up_noconv[entry] <= refined_up[50 * entry + 32];
      up_power[entry] <= refined_up[50 * entry +: 32];
      down_valid[entry] <= refined_down[50 * entry + 49];
      down_frequency[entry] <= refined_down[50 * entry + 33 +: 16];
      down_noconv[entry] <= refined_down[50 * entry + 32];
      down_power[entry] <= refined_down[50 * entry +: 32];
    end
    row <= tag_row;
    column <= tag_column;
    window_enable <= tag_window_enable;
    cost_limit <= tag_cost_limit;
  end

  // row history
  logic        history_enable;
  logic        history_write;
  logic [6:0]  history_address;
  logic [63:0] history_write_data;
  logic [63:0] history_read_data;
  logic [6:0]  clear_address;
  logic [51:0] target0;
  logic [51:0] target1;

  assign history_enable = (state == CLEAR) | (state == READ) | (state == WRITE);
  assign history_write = (state == CLEAR) | (state == WRITE);
  assign history_address = (state == CLEAR) ? clear_address : column;

  // entry: valid, row, velocity of target 0 (zero when not valid)
  assign history_write_data = (state == WRITE) ? {27'd0, target0[51], 8'd0, row, 1'b0, target0[34:17]} : 64'd0;

  // the macro and its flops run on the free clock, so every request above
  // is decoded from the state and falls to zero once the unit is idle
  zalau_history_ram history (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (history_enable),
    .write_enable (history_write),
    .address      (history_address),
    .write_data   (history_write_data),
    .read_data    (history_read_data)
  );

  // columns written in this frame
  logic [127:0] written;
  logic         written_clock;

  // The first pixel of a frame to reach pairing comes before every other of its frame, so it clears the marks and
  // an entry from any earlier frame is never used.
  zalau_clock_gate written_gate (
    .clk_in      (clk),
    .enable      ((accept & tag_first) | (state == WRITE) | reset),
    .test_enable (scan_en),
    .clk_out     (written_clock)
  );

  always_ff @(posedge written_clock) begin
    if (reset | (accept & tag_first)) begin
      written <= '0;
    end else if (state == WRITE) begin
      written[column] <= 1'b1;
    end
  end

  // reference from the pixel above
  logic        reference_valid;
  logic [17:0] reference_velocity;
  logic        entry_matches;

  assign entry_matches = history_read_data[36]
                       & written[column]
                       & (row != 9'd0)
                       & (history_read_data[27:19] == row - 9'd1);

  always_ff @(posedge gated_clk) begin
    if (state == REFERENCE) begin
      reference_valid <= entry_matches;
      reference_velocity <= entry_matches ? history_read_data[17:0] : 18'd0;
    end
  end

  // triple issue: up peak, down peak, then hypothesis 0, -1, +1; after a round the
  // issue registers hold the winner, so the second stage then holds its range and velocity
  logic [1:0] issue_up;
  logic [1:0] issue_down;
  logic [1:0] issue_hypothesis;
  logic       issue_last;
  logic       round;
  logic       best_valid;
  logic [1:0] best_up;
  logic [1:0] best_down;
  logic [1:0] best_hypothesis;

  assign issue_last = (issue_up == 2'd2) & (issue_down == 2'd2) & (issue_hypothesis == 2'd2);

  always_ff @(posedge gated_clk) begin
    if (state == REFERENCE | state == WRITE) begin
      issue_up <= 2'd0;
      issue_down <= 2'd0;
      issue_hypothesis <= 2'd0;
    end else if (state == DRAIN) begin
      issue_up <= best_up;
      issue_down <= best_down;
      issue_hypothesis <= best_hypothesis;
    end else if (state == ROUND) begin
      if (issue_hypothesis != 2'd2) begin
        issue_hypothesis <= issue_hypothesis + 2'd1;
      end else begin
        issue_hypothesis <= 2'd0;
        if (issue_down != 2'd2) begin
          issue_down <= issue_down + 2'd1;
        end else begin
          issue_down <= 2'd0;
          issue_up <= issue_up + 2'd1;
        end
      end
    end
  end

  // cost pipeline: selection, lower and upper halves of velocity and difference,
  // magnitude, limit
  logic        s0_valid;
  logic        s0_pair_valid;
  logic [1:0]  s0_up;
  logic [1:0]  s0_down;
  logic [1:0]  s0_hypothesis;
  logic [15:0] s0_up_frequency;
  logic [15:0] s0_down_frequency;
  logic [1:0]  s0_offset_top;
  logic        s1_valid;
  logic        s1_pair_valid;
  logic [1:0]  s1_up;
  logic [1:0]  s1_down;
  logic [1:0]  s1_hypothesis;
  logic [12:0] velocity_low;
  logic [12:0] range_low;
  logic [11:0] s1_velocity_low;
  logic [11:0] s1_range_low;
  logic        s1_velocity_borrow;
  logic        s1_range_carry;
  logic [3:0]  s1_up_top;
  logic [3:0]  s1_down_top;
  logic [1:0]  s1_offset_top;
  logic        s2_valid;
  logic        s2_pair_valid;
  logic [1:0]  s2_up;
  logic [1:0]  s2_down;
  logic [1:0]  s2_hypothesis;
  logic [12:0] difference_low;
  logic [12:0] reverse_low;
  logic [5:0]  velocity_high;
  logic [4:0]  range_high;
  logic [11:0] s2_velocity_low;
  logic [16:0] s2_range;
  logic [11:0] s2_difference_low;
  logic [11:0] s2_reverse_low;
  logic        s2_difference_carry;
  logic        s2_reverse_carry;
  logic [6:0]  s2_velocity_high;
  logic        s3_valid;
  logic        s3_pair_valid;
  logic [1:0]  s3_up;
  logic [1:0]  s3_down;
  logic [1:0]  s3_hypothesis;
  logic [6:0]  difference_high;
  logic [6:0]  reverse_high;
  logic [18:0] s3_difference;
  logic [18:0] s3_reverse;
  logic        s3_negative;
  logic        s3_within;
  logic        s4_valid;
  logic        s4_eligible;
  logic [1:0]  s4_up;
  logic [1:0]  s4_down;
  logic [1:0]  s4_hypothesis;
  logic [18:0] s4_cost;
  logic [1:0]  issue_offset_top;
  logic [6:0]  reference_high;

  // top two bits of h * 65536 in 18 bits for hypothesis index 0, 1, 2 (h = 0, -1, +1)
  always_comb begin
    case (issue_hypothesis)
      2'd1:    issue_offset_top = 2'b11;
      2'd2:    issue_offset_top = 2'b01;
      default: issue_offset_top = 2'b00;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s0_valid <= (state == ROUND);
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Range and velocity are formed in a lower and an upper half in consecutive
  // stages, and so is the difference from the reference, both ways so that the
  // magnitude needs no negation. No stage holds a carry chain of more than 13 bits.
  assign velocity_low = {1'b0, s0_down_frequency[11:0]} - {1'b0, s0_up_frequency[11:0]};
  assign range_low = {1'b0, s0_up_frequency[11:0]} + {1'b0, s0_down_frequency[11:0]};
  assign velocity_high = {2'b00, s1_down_top} - {2'b00, s1_up_top} + {s1_offset_top, 4'h0} - 6'(s1_velocity_borrow);
  assign range_high = {1'b0, s1_up_top} + {1'b0, s1_down_top} + {s1_offset_top[0], 4'h0} + 5'(s1_range_carry);
  assign difference_low = {1'b0, s1_velocity_low} + {1'b0, ~reference_velocity[11:0]} + 13'd1;
  assign reverse_low = {1'b0, reference_velocity[11:0]} + {1'b0, ~s1_velocity_low} + 13'd1;
  assign reference_high = {reference_velocity[17], reference_velocity[17:12]};
  assign difference_high = s2_velocity_high + ~reference_high + 7'(s2_difference_carry);
  assign reverse_high = reference_high + ~s2_velocity_high + 7'(s2_reverse_carry);

  always_ff @(posedge gated_clk) begin
    s0_pair_valid <= up_valid[issue_up] & down_valid[issue_down];
    s0_up <= issue_up;
    s0_down <= issue_down;
    s0_hypothesis <= issue_hypothesis;
    s0_up_frequency <= up_frequency[issue_up];
    s0_down_frequency <= down_frequency[issue_down];
    s0_offset_top <= issue_offset_top;

    s1_pair_valid <= s0_pair_valid;
    s1_up <= s0_up;
    s1_down <= s0_down;
    s1_hypothesis <= s0_hypothesis;
    s1_velocity_low <= velocity_low[11:0];
    s1_range_low <= range_low[11:0];
    s1_velocity_borrow <= velocity_low[12];
    s1_range_carry <= range_low[12];
    s1_up_top <= s0_up_frequency[15:12];
    s1_down_top <= s0_down_frequency[15:12];
    s1_offset_top <= s0_offset_top;

    s2_pair_valid <= s1_pair_valid;
    s2_up <= s1_up;
    s2_down <= s1_down;
    s2_hypothesis <= s1_hypothesis;
    s2_difference_low <= difference_low[11:0];
    s2_reverse_low <= reverse_low[11:0];
    s2_difference_carry <= difference_low[12];
    s2_reverse_carry <= reverse_low[12];
    s2_velocity_high <= {velocity_high[5], velocity_high};
    s2_velocity_low <= s1_velocity_low;
    s2_range <= {range_high, s1_range_low};

    s3_pair_valid <= s2_pair_valid;
    s3_up <= s2_up;
    s3_down <= s2_down;
    s3_hypothesis <= s2_hypothesis;
    s3_difference <= {difference_high, s2_difference_low};
    s3_reverse <= {reverse_high, s2_reverse_low};

    s4_eligible <= s3_valid & s3_pair_valid & s3_within;
    s4_up <= s3_up;
    s4_down <= s3_down;
    s4_hypothesis <= s3_hypothesis;
    s4_cost <= s3_negative ? s3_reverse : s3_difference;
  end

  // magnitude against the limit, both ways at once
  (* keep *) logic [3:0] difference_part_greater;
  (* keep *) logic [3:1] difference_part_equal;
  (* keep *) logic [3:0] reverse_part_greater;
  (* keep *) logic [3:1] reverse_part_equal;

  for (genvar part = 0; part < 4; part++) begin : limit_parts
    assign difference_part_greater[part] = part_of(s3_difference, part) > part_of(cost_limit, part);
    assign reverse_part_greater[part] = part_of(s3_reverse, part) > part_of(cost_limit, part);
  end

  for (genvar part = 1; part < 4; part++) begin : limit_upper_parts
    assign difference_part_equal[part] = part_of(s3_difference, part) == part_of(cost_limit, part);
    assign reverse_part_equal[part] = part_of(s3_reverse, part) == part_of(cost_limit, part);
  end

  assign s3_negative = s3_difference[18];
  assign s3_within = s3_negative ? ~greater_by_parts(reverse_part_greater, reverse_part_equal)
                                 : ~greater_by_parts(difference_part_greater, difference_part_equal);

  // one-cycle compare and select against the assigned-peak mask
  logic [2:0]  mask_up;
  logic [2:0]  mask_down;
  logic [18:0] best_cost;
  logic        cost_lower;
  logic        take;

  (* keep *) logic [3:0] best_part_greater;
  (* keep *) logic [3:1] best_part_equal;

  for (genvar part = 0; part < 4; part++) begin : best_parts
    assign best_part_greater[part] = part_of(best_cost, part) > part_of(s4_cost, part);
  end

  for (genvar part = 1; part < 4; part++) begin : best_upper_parts
    assign best_part_equal[part] = part_of(best_cost, part) == part_of(s4_cost, part);
  end

  assign cost_lower = greater_by_parts(best_part_greater, best_part_equal);

  assign take = s4_eligible
              & ~mask_up[s4_up]
              & ~mask_down[s4_down]
              & (~best_valid | cost_lower);

  always_ff @(posedge gated_clk) begin
    if (state == REFERENCE | state == MANTISSA) begin
      best_valid <= 1'b0;
    end else if (take) begin
      best_valid <= 1'b1;
      best_cost <= s4_cost;
      best_up <= s4_up;
      best_down <= s4_down;
      best_hypothesis <= s4_hypothesis;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      mask_up <= 3'b000;
      mask_down <= 3'b000;
    end else if (state == WINNER & best_valid) begin
      mask_up[issue_up] <= 1'b1;
      mask_down[issue_down] <= 1'b1;
    end
  end

  // winner: noconv and the weaker peak's power; the hypothesis code is the offset's top two bits
  logic        finish_valid;
  logic [1:0]  finish_hypothesis;
  logic        finish_noconv;
  logic [31:0] finish_minimum;
  logic [31:0] finish_down_power;
  logic [4:0]  finish_exponent;
  logic        down_weaker;
  logic        record_clock;

  // winner record, clocked from WINNER to MANTISSA only; like the pixel gate it takes the free clock, since its
  // enable implies the unit gate's
  zalau_clock_gate record_gate (
    .clk_in      (clk),
    .enable      ((state == WINNER) | (state == MINIMUM) | (state == EXPONENT) | (state == MANTISSA) | reset),
    .test_enable (scan_en),
    .clk_out     (record_clock)
  );

  // weaker power, compared by bytes
  (* keep *) logic [3:0] power_byte_greater;
  (* keep *) logic [3:1] power_byte_equal;

  for (genvar part = 0; part < 4; part++) begin : power_bytes
    assign power_byte_greater[part] = finish_minimum[8*part+:8] > finish_down_power[8*part+:8];
  end

  for (genvar part = 1; part < 4; part++) begin : power_upper_bytes
    assign power_byte_equal[part] = finish_minimum[8*part+:8] == finish_down_power[8*part+:8];
  end

  assign down_weaker = greater_by_parts(power_byte_greater, power_byte_equal);

  always_ff @(posedge record_clock) begin
    if (state == WINNER) begin
      finish_valid <= best_valid;
      finish_hypothesis <= issue_offset_top;
      finish_noconv <= up_noconv[issue_up] | down_noconv[issue_down];
      finish_minimum <= up_power[issue_up];
      finish_down_power <= down_power[issue_down];
    end else if (state == MINIMUM & down_weaker) begin
      finish_minimum <= finish_down_power;
    end
  end

  // magnitude: leading-one position, then the eight bits below it
  logic [4:0]  leading_one;
  logic [39:0] aligned;
  logic [51:0] record;

  always_comb begin
    leading_one = 5'd0;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      if (finish_minimum[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge record_clock) begin
    if (state == EXPONENT) begin
      finish_exponent <= leading_one;
    end
  end

  assign aligned = {finish_minimum, 8'h00} >> finish_exponent;

  assign record = finish_valid ? {1'b1, finish_hypothesis, finish_noconv, finish_exponent, aligned[7:0],
                                  s2_velocity_high[5:0], s2_velocity_low, s2_range} : 52'd0;

  always_ff @(posedge record_clock) begin
    if (state == MANTISSA) begin
      if (round) begin
        target1 <= record;
      end else begin
        target0 <= record;
      end
    end
  end

  // sequence of one pixel
  logic [7:0] elapsed;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      elapsed <= 8'd1;
    end else begin
      elapsed <= elapsed + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      result_valid <= 1'b0;
      history_ready <= 1'b0;
      clear_address <= 7'd0;
      round <= 1'b0;
    end else if (history_clear) begin
      state <= CLEAR;
      result_valid <= 1'b0;
      history_ready <= 1'b0;
      clear_address <= 7'd0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            round <= 1'b0;
          end
        end
        CLEAR: begin
          clear_address <= clear_address + 7'd1;
          if (clear_address == 7'd127) begin
            state <= IDLE;
            history_ready <= 1'b1;
          end
        end
        READ: begin
          state <= WAIT;
        end
        WAIT: begin
          if (elapsed == HISTORY_RETURN) begin
            state <= REFERENCE;
          end
        end
        REFERENCE: begin
          state <= ROUND;
        end
        ROUND: begin
          if (issue_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!s0_valid & !s1_valid & !s2_valid & !s3_valid & !s4_valid) begin
            state <= WINNER;
          end
        end
        WINNER: begin
          state <= MINIMUM;
        end
        MINIMUM: begin
          state <= EXPONENT;
        end
        EXPONENT: begin
          state <= MANTISSA;
        end
        MANTISSA: begin
          if (round) begin
            state <= HOLD;
          end else begin
            state <= WRITE;
          end
        end
        WRITE: begin
          state <= ROUND;
          round <= 1'b1;
        end
        HOLD: begin
          if (elapsed == RESULT_CYCLE) begin
            state <= IDLE;
            result_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // result word; the buffer sets the drop flag (bit 108)
  assign result_data = {
    row,
    column,
    4'b0000,
    window_enable,
    ~|down_valid,
    ~|up_valid,
    reference_valid,
    target1,
    target0
  };

endmodule
