module zalau_config_receive (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        config_request,
  input  logic        shadow_enable,
  input  logic        shadow_window_enable,
  input  logic [31:0] shadow_threshold_up,
  input  logic [31:0] shadow_threshold_down,
  input  logic [18:0] shadow_cost_limit,
  output logic        config_acknowledge,
  output logic        compute_in_reset,

  output logic        enable,
  output logic        window_enable,
  output logic [31:0] threshold_up,
  output logic [31:0] threshold_down,
  output logic [18:0] cost_limit,
  output logic        config_valid
);

  // reset state seen by the fabric
  always_ff @(posedge clk) begin
    compute_in_reset <= reset;
  end

  // four-phase receiver: the acknowledge follows the synchronised request
  logic request_sync;

  zalau_synchronizer request_synchronizer (
    .clk (clk),
    .d   (config_request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= request_sync;
    end
  end

  // compute copy, clocked only while the synchronised request is high, for which time the shadow holds still
  logic copy_clock;

  zalau_clock_gate copy_gate (
    .clk_in      (clk),
    .enable      (request_sync | reset),
    .test_enable (scan_en),
    .clk_out     (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (reset) begin
      enable <= 1'b0;
      window_enable <= 1'b1;
      threshold_up <= 32'h0001_0000;
      threshold_down <= 32'h0001_0000;
      cost_limit <= 19'h7FFFF;
      config_valid <= 1'b0;
    end else begin
      enable <= shadow_enable;
      window_enable <= shadow_window_enable;
      threshold_up <= shadow_threshold_up;
      threshold_down <= shadow_threshold_down;
      cost_limit <= shadow_cost_limit;
      config_valid <= 1'b1;
    end
  end

endmodule
