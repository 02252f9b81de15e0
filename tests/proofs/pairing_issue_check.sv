// registers of both copies by group
`define EQUAL_ALWAYS(apply) \
  `apply(history_ready, 1) `apply(result_valid, 1) `apply(result_data, 128) \
  `apply(round, 1) `apply(state, 4) `apply(up_valid, 3) `apply(up_frequency, 48) `apply(up_noconv, 3) `apply(up_power, 96) \
  `apply(down_valid, 3) `apply(down_frequency, 48) `apply(down_noconv, 3) `apply(down_power, 96) `apply(row, 9) \
  `apply(column, 7) `apply(written, 128) `apply(window_enable, 1) `apply(cost_limit, 19) `apply(clear_address, 7) \
  `apply(target0, 52) `apply(target1, 52) `apply(reference_valid, 1) `apply(reference_velocity, 18) `apply(issue_down, 2) \
  `apply(issue_hypothesis, 2) `apply(best_valid, 1) `apply(best_up, 2) `apply(best_down, 2) `apply(best_hypothesis, 2) \
  `apply(s0_valid, 1) `apply(s1_valid, 1) `apply(s2_valid, 1) `apply(s3_valid, 1) `apply(s4_valid, 1) `apply(s4_eligible, 1) \
  `apply(mask_up, 3) `apply(mask_down, 3) `apply(best_cost, 19) `apply(finish_valid, 1) `apply(finish_hypothesis, 2) \
  `apply(finish_noconv, 1) `apply(finish_minimum, 32) `apply(finish_down_power, 32) `apply(finish_exponent, 5) \
  `apply(elapsed, 8)

`define EQUAL_ISSUE(apply) \
  `apply(issue_up, 2)

`define EQUAL_STAGE0(apply) \
  `apply(s0_pair_valid, 1) `apply(s0_up, 2) `apply(s0_down, 2) `apply(s0_hypothesis, 2) `apply(s0_up_frequency, 16) \
  `apply(s0_down_frequency, 16) `apply(s0_offset_top, 2)

`define EQUAL_STAGE1(apply) \
  `apply(s1_pair_valid, 1) `apply(s1_up, 2) `apply(s1_down, 2) `apply(s1_hypothesis, 2) `apply(s1_velocity_low, 12) \
  `apply(s1_range_low, 12) `apply(s1_velocity_borrow, 1) `apply(s1_range_carry, 1) `apply(s1_up_top, 4) \
  `apply(s1_down_top, 4) `apply(s1_offset_top, 2)

`define EQUAL_STAGE2(apply) \
  `apply(s2_pair_valid, 1) `apply(s2_up, 2) `apply(s2_down, 2) `apply(s2_hypothesis, 2) `apply(s2_velocity_low, 12) \
  `apply(s2_range, 17) `apply(s2_difference_low, 12) `apply(s2_reverse_low, 12) `apply(s2_difference_carry, 1) \
  `apply(s2_reverse_carry, 1) `apply(s2_velocity_high, 7)

`define EQUAL_STAGE3(apply) \
  `apply(s3_pair_valid, 1) `apply(s3_up, 2) `apply(s3_down, 2) `apply(s3_hypothesis, 2) `apply(s3_difference, 19) \
  `apply(s3_reverse, 19)

`define EQUAL_STAGE4(apply) \
  `apply(s4_up, 2) `apply(s4_down, 2) `apply(s4_hypothesis, 2) `apply(s4_cost, 19)

`define DECLARE(name, width) logic [width-1:0] gold_``name, gate_``name;
`define GOLD(name, width) .name(gold_``name),
`define GATE(name, width) .name(gate_``name),
`define ASSERT(name, width) assert (gold_``name == gate_``name);

`define ALL(apply) \
  `EQUAL_ALWAYS(apply) `EQUAL_ISSUE(apply) `EQUAL_STAGE0(apply) `EQUAL_STAGE1(apply) `EQUAL_STAGE2(apply) \
  `EQUAL_STAGE3(apply) `EQUAL_STAGE4(apply)

module pairing_issue_check (
  input logic         clk,
  input logic         reset,
  input logic         scan_en,
  input logic         start,
  input logic [149:0] refined_up,
  input logic [149:0] refined_down,
  input logic [8:0]   tag_row,
  input logic [6:0]   tag_column,
  input logic         tag_first,
  input logic         tag_window_enable,
  input logic [18:0]  tag_cost_limit,
  input logic         history_clear,
  input logic [63:0]  history_read_data
);

  localparam logic [3:0] ROUND = 4'd5;
  localparam logic [3:0] DRAIN = 4'd6;
  localparam logic [3:0] WINNER = 4'd7;
  localparam logic [3:0] MINIMUM = 4'd8;
  localparam logic [3:0] EXPONENT = 4'd9;
  localparam logic [3:0] MANTISSA = 4'd10;

  `ALL(DECLARE)

  // history macro pins of each copy; the read data is shared, so both copies must drive the same pins
  logic        gold_history_reset, gate_history_reset;
  logic        gold_history_enable, gate_history_enable;
  logic        gold_history_write_enable, gate_history_write_enable;
  logic [6:0]  gold_history_address, gate_history_address;
  logic [63:0] gold_history_write_data, gate_history_write_data;
  logic        gold_history_clk, gate_history_clk;

  gold gold_copy (
    `ALL(GOLD)
    .\history.reset (gold_history_reset),
    .\history.enable (gold_history_enable),
    .\history.write_enable (gold_history_write_enable),
    .\history.address (gold_history_address),
    .\history.write_data (gold_history_write_data),
    .\history.clk (gold_history_clk),
    .\history.read_data (history_read_data),
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .start (start),
    .refined_up (refined_up),
    .refined_down (refined_down),
    .tag_row (tag_row),
    .tag_column (tag_column),
    .tag_first (tag_first),
    .tag_window_enable (tag_window_enable),
    .tag_cost_limit (tag_cost_limit),
    .history_clear (history_clear)
  );

  gate gate_copy (
    `ALL(GATE)
    .\history.reset (gate_history_reset),
    .\history.enable (gate_history_enable),
    .\history.write_enable (gate_history_write_enable),
    .\history.address (gate_history_address),
    .\history.write_data (gate_history_write_data),
    .\history.clk (gate_history_clk),
    .\history.read_data (history_read_data),
    .clk (clk),
    .reset (reset),
    .scan_en (scan_en),
    .start (start),
    .refined_up (refined_up),
    .refined_down (refined_down),
    .tag_row (tag_row),
    .tag_column (tag_column),
    .tag_first (tag_first),
    .tag_window_enable (tag_window_enable),
    .tag_cost_limit (tag_cost_limit),
    .history_clear (history_clear)
  );

  always_comb begin
    assert (gold_history_reset == gate_history_reset);
    assert (gold_history_enable == gate_history_enable);
    assert (gold_history_write_enable == gate_history_write_enable);
    assert (gold_history_address == gate_history_address);
    assert (gold_history_write_data == gate_history_write_data);
    assert (gold_history_clk == gate_history_clk);

    `EQUAL_ALWAYS(ASSERT)

    // The mutant's issue_up may differ outside a round, and the cost pipeline, loaded from it in every clocked cycle,
    // with it. Each stage is therefore compared only while it carries a pair, or hands the winner to the record.
    if (gold_state == ROUND || gold_state == DRAIN || gold_state == WINNER) begin
      `EQUAL_ISSUE(ASSERT)
    end

    if (gold_s0_valid || gold_state == MINIMUM) begin
      `EQUAL_STAGE0(ASSERT)
    end

    if (gold_s1_valid || gold_state == EXPONENT) begin
      `EQUAL_STAGE1(ASSERT)
    end

    if (gold_s2_valid || gold_state == MANTISSA) begin
      `EQUAL_STAGE2(ASSERT)
    end

    if (gold_s3_valid) begin
      `EQUAL_STAGE3(ASSERT)
    end

    if (gold_s4_valid || gold_s4_eligible) begin
      `EQUAL_STAGE4(ASSERT)
    end
  end

endmodule
