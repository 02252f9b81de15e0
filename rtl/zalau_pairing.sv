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
  input  logic [7:0]   tag_frame,
  input  logic         tag_window_enable,
  input  logic [18:0]  tag_cost_limit,

  input  logic         history_clear,
  output logic         history_ready,

  output logic         result_valid,
  output logic [127:0] result_data
);

  // the result leaves a fixed number of cycles after start, between 80 and 255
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
  logic [7:0]       frame;
  logic             window_enable;
  logic [18:0]      cost_limit;
  logic             accept;

  assign accept = start & (state == IDLE);

  always_ff @(posedge gated_clk) begin
    if (accept) begin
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
      frame <= tag_frame;
      window_enable <= tag_window_enable;
      cost_limit <= tag_cost_limit;
    end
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

  // entry: valid, frame, row, velocity of target 0 (zero when not valid)
  assign history_write_data = (state == WRITE) ? {27'd0, target0[51], frame, row, 1'b0, target0[34:17]} : 64'd0;

  // the macro and its flops run on the free clock, so every request above
  // is decoded from the state and falls to zero once the unit is idle
  zalau_history_ram history (
    .clk          (clk),
    .reset        (reset),
    .enable       (history_enable),
    .write_enable (history_write),
    .address      (history_address),
    .write_data   (history_write_data),
    .read_data    (history_read_data)
  );

  // reference from the pixel above
  logic        reference_valid;
  logic [17:0] reference_velocity;
  logic        entry_matches;

  assign entry_matches = history_read_data[36]
                       & (history_read_data[35:28] == frame)
                       & (row != 9'd0)
                       & (history_read_data[27:19] == row - 9'd1);

  always_ff @(posedge gated_clk) begin
    if (state == REFERENCE) begin
      reference_valid <= entry_matches;
      reference_velocity <= entry_matches ? history_read_data[17:0] : 18'd0;
    end
  end

  // triple issue: up peak, down peak, then hypothesis 0, -1, +1; after a round the
  // issue registers hold the winner, so the first stage also gives its range and velocity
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

  // cost pipeline: velocity, difference, magnitude
  logic        s1_valid;
  logic        s1_pair_valid;
  logic [1:0]  s1_up;
  logic [1:0]  s1_down;
  logic [1:0]  s1_hypothesis;
  logic [17:0] s1_velocity;
  logic [16:0] s1_range;
  logic        s2_valid;
  logic        s2_pair_valid;
  logic [1:0]  s2_up;
  logic [1:0]  s2_down;
  logic [1:0]  s2_hypothesis;
  logic [18:0] s2_difference;
  logic        s3_valid;
  logic        s3_pair_valid;
  logic [1:0]  s3_up;
  logic [1:0]  s3_down;
  logic [1:0]  s3_hypothesis;
  logic [18:0] s3_cost;
  logic [17:0] issue_offset;

  // h * 65536 in 18 bits for hypothesis index 0, 1, 2 (h = 0, -1, +1)
  always_comb begin
    case (issue_hypothesis)
      2'd1:    issue_offset = 18'h30000;
      2'd2:    issue_offset = 18'h10000;
      default: issue_offset = 18'h00000;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= (state == ROUND);
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_pair_valid <= up_valid[issue_up] & down_valid[issue_down];
    s1_up <= issue_up;
    s1_down <= issue_down;
    s1_hypothesis <= issue_hypothesis;
    s1_velocity <= {2'b00, down_frequency[issue_down]} - {2'b00, up_frequency[issue_up]} + issue_offset;
    s1_range <= {1'b0, up_frequency[issue_up]} + {1'b0, down_frequency[issue_down]} + {issue_offset[16], 16'h0000};

    s2_pair_valid <= s1_pair_valid;
    s2_up <= s1_up;
    s2_down <= s1_down;
    s2_hypothesis <= s1_hypothesis;
    s2_difference <= {s1_velocity[17], s1_velocity} - {reference_velocity[17], reference_velocity};

    s3_pair_valid <= s2_pair_valid;
    s3_up <= s2_up;
    s3_down <= s2_down;
    s3_hypothesis <= s2_hypothesis;
    s3_cost <= s2_difference[18] ? -s2_difference : s2_difference;
  end

  // one-cycle compare and select against the assigned-peak mask
  logic [2:0]  mask_up;
  logic [2:0]  mask_down;
  logic [18:0] best_cost;
  logic        take;

  assign take = s3_valid
              & s3_pair_valid
              & ~mask_up[s3_up]
              & ~mask_down[s3_down]
              & (s3_cost <= cost_limit)
              & (~best_valid | (s3_cost < best_cost));

  always_ff @(posedge gated_clk) begin
    if (state == REFERENCE | state == MANTISSA) begin
      best_valid <= 1'b0;
    end else if (take) begin
      best_valid <= 1'b1;
      best_cost <= s3_cost;
      best_up <= s3_up;
      best_down <= s3_down;
      best_hypothesis <= s3_hypothesis;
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

  always_ff @(posedge gated_clk) begin
    if (state == WINNER) begin
      finish_valid <= best_valid;
      finish_hypothesis <= issue_offset[17:16];
      finish_noconv <= up_noconv[issue_up] | down_noconv[issue_down];
      finish_minimum <= up_power[issue_up];
      finish_down_power <= down_power[issue_down];
    end else if (state == MINIMUM & (finish_down_power < finish_minimum)) begin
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

  always_ff @(posedge gated_clk) begin
    if (state == EXPONENT) begin
      finish_exponent <= leading_one;
    end
  end

  assign aligned = {finish_minimum, 8'h00} >> finish_exponent;

  assign record = finish_valid ? {1'b1, finish_hypothesis, finish_noconv, finish_exponent, aligned[7:0],
                                  s1_velocity, s1_range} : 52'd0;

  always_ff @(posedge gated_clk) begin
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
          if (!s1_valid & !s2_valid & !s3_valid) begin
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
