module zalau_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        marker_error,
  input  logic        pixel_discarded,
  input  logic        result_dropped,
  input  logic        result_sent,
  input  logic        config_valid,

  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  output logic [15:0] snapshot_marker_errors,
  output logic [15:0] snapshot_pixels_discarded,
  output logic [15:0] snapshot_results_dropped,
  output logic [15:0] snapshot_results_sent,
  output logic        snapshot_config_valid
);

  // saturating event counters
  logic [15:0] marker_errors;
  logic [15:0] pixels_discarded;
  logic [15:0] results_dropped;
  logic [15:0] results_sent;

  logic counter_clock;

  zalau_clock_gate counter_gate (
    .clk_in      (clk),
    .enable      (marker_error | pixel_discarded | result_dropped | result_sent | reset),
    .test_enable (scan_en),
    .clk_out     (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (reset) begin
      marker_errors <= 16'd0;
      pixels_discarded <= 16'd0;
      results_dropped <= 16'd0;
      results_sent <= 16'd0;
    end else begin
      if (marker_error & (marker_errors != 16'hFFFF)) begin
        marker_errors <= marker_errors + 16'd1;
      end
      if (pixel_discarded & (pixels_discarded != 16'hFFFF)) begin
        pixels_discarded <= pixels_discarded + 16'd1;
      end
      if (result_dropped & (results_dropped != 16'hFFFF)) begin
        results_dropped <= results_dropped + 16'd1;
      end
      if (result_sent & (results_sent != 16'hFFFF)) begin
        results_sent <= results_sent + 16'd1;
      end
    end
  end

  // snapshot sender: four-phase handshake, repeated without pause
  logic acknowledge_sync;
  logic snapshot_load;

  zalau_synchronizer acknowledge_synchronizer (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (acknowledge_sync)
  );

  assign snapshot_load = ~reset & ~snapshot_request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b1;
    end else if (acknowledge_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  // The snapshot has no reset, so a compute reset cannot change it while the fabric reads it. The reset opens its
  // gate as it opens every gate, so the load still selects.
  logic snapshot_clock;

  zalau_clock_gate snapshot_gate (
    .clk_in      (clk),
    .enable      (snapshot_load | reset),
    .test_enable (scan_en),
    .clk_out     (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (snapshot_load) begin
      snapshot_marker_errors <= marker_errors;
      snapshot_pixels_discarded <= pixels_discarded;
      snapshot_results_dropped <= results_dropped;
      snapshot_results_sent <= results_sent;
      snapshot_config_valid <= config_valid;
    end
  end

endmodule
