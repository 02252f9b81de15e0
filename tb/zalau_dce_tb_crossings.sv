// Bound to the RTL's crossing wrappers, so it joins the RTL bench of make bench only. Sign-off's bench reaches no
// signal inside the design and also runs on flat netlists, where these modules do not exist.
module zalau_crossing_hold #(
  parameter int    WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             clk,
  input logic             request,
  input logic             acknowledge,
  input logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] held;
  logic             busy;
  logic             started;

  initial started = 1'b0;

  // values read here are those before the edge, so a change made by the previous edge meets the handshake
  // state that stood before that edge
  always @(posedge clk) begin
    if (started && busy && data !== held) begin
      $display("ERROR %0.3f ns: %s changed from 0x%h to 0x%h between request and acknowledge", $realtime, NAME,
               held, data);
      $error("%s changed during its handshake", NAME);
    end
    held <= data;
    busy <= request | acknowledge;
    started <= 1'b1;
  end

endmodule

bind zalau_counters zalau_crossing_hold #(
  .WIDTH(65),
  .NAME("counter snapshot")
) snapshot_hold (
  .clk(clk),
  .request(snapshot_request),
  .acknowledge(snapshot_acknowledge),
  .data({snapshot_marker_errors, snapshot_pixels_discarded, snapshot_results_dropped, snapshot_results_sent,
         snapshot_config_valid})
);

bind zalau_registers zalau_crossing_hold #(
  .WIDTH(85),
  .NAME("configuration shadow")
) shadow_hold (
  .clk(hclk),
  .request(config_request),
  .acknowledge(config_acknowledge),
  .data({shadow_enable, shadow_window_enable, shadow_threshold_up, shadow_threshold_down, shadow_cost_limit})
);
