module zalau_registers #(
  parameter int ENGINES = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        config_request,
  input  logic        config_acknowledge,
  input  logic        compute_in_reset,
  output logic        shadow_enable,
  output logic        shadow_window_enable,
  output logic [31:0] shadow_threshold_up,
  output logic [31:0] shadow_threshold_down,
  output logic [18:0] shadow_cost_limit,

  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  input  logic [15:0] snapshot_marker_errors,
  input  logic [15:0] snapshot_pixels_discarded,
  input  logic [15:0] snapshot_results_dropped,
  input  logic [15:0] snapshot_results_sent,
  input  logic        snapshot_config_valid
);

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CONTROL_INDEX = 10'h001;
  localparam logic [9:0] THRESHOLD_UP_INDEX = 10'h002;
  localparam logic [9:0] THRESHOLD_DOWN_INDEX = 10'h003;
  localparam logic [9:0] COST_LIMIT_INDEX = 10'h004;
  localparam logic [9:0] STATUS_INDEX = 10'h005;
  localparam logic [9:0] MARKER_ERRORS_INDEX = 10'h006;
  localparam logic [9:0] PIXELS_DISCARDED_INDEX = 10'h007;
  localparam logic [9:0] RESULTS_DROPPED_INDEX = 10'h008;
  localparam logic [9:0] RESULTS_SENT_INDEX = 10'h009;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [31:0] IDENTIFICATION = {16'h5ADC, 8'h01, 8'(ENGINES)};

  // zero wait states, never an error
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  logic       transfer;
  logic       write_request;
  logic [9:0] index;

  assign transfer = hsel & htrans[1] & hready;
  assign write_request = transfer & hwrite;
  assign index = haddr[11:2];

  // data phase of a write
  logic       write_control;
  logic       write_threshold_up;
  logic       write_threshold_down;
  logic       write_cost_limit;
  logic [2:0] data_phase_size;
  logic       write_word;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_control <= 1'b0;
      write_threshold_up <= 1'b0;
      write_threshold_down <= 1'b0;
      write_cost_limit <= 1'b0;
    end else begin
      write_control <= write_request & (index == CONTROL_INDEX);
      write_threshold_up <= write_request & (index == THRESHOLD_UP_INDEX);
      write_threshold_down <= write_request & (index == THRESHOLD_DOWN_INDEX);
      write_cost_limit <= write_request & (index == COST_LIMIT_INDEX);
    end
  end

  always_ff @(posedge hclk) begin
    data_phase_size <= hsize;
  end

  assign write_word = (data_phase_size == SIZE_WORD);

  // programmed registers and their values after this cycle's write
  logic [1:0]  control;
  logic [31:0] threshold_up;
  logic [31:0] threshold_down;
  logic [18:0] cost_limit;
  logic [1:0]  control_next;
  logic [31:0] threshold_up_next;
  logic [31:0] threshold_down_next;
  logic [18:0] cost_limit_next;
  logic        config_written;

  assign control_next = (write_control & write_word) ? hwdata[1:0] : control;
  assign threshold_up_next = (write_threshold_up & write_word) ? hwdata : threshold_up;
  assign threshold_down_next = (write_threshold_down & write_word) ? hwdata : threshold_down;
  assign cost_limit_next = (write_cost_limit & write_word) ? hwdata[18:0] : cost_limit;
  assign config_written = write_word & (write_control | write_threshold_up | write_threshold_down | write_cost_limit);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control <= 2'b10;
      threshold_up <= 32'h0001_0000;
      threshold_down <= 32'h0001_0000;
      cost_limit <= 19'h7FFFF;
    end else begin
      control <= control_next;
      threshold_up <= threshold_up_next;
      threshold_down <= threshold_down_next;
      cost_limit <= cost_limit_next;
    end
  end

  // crossing synchronisers
  logic in_reset_sync;
  logic acknowledge_sync;
  logic request_sync;

  zalau_synchronizer in_reset_synchronizer (
    .clk (hclk),
    .d   (compute_in_reset),
    .q   (in_reset_sync)
  );

  zalau_synchronizer acknowledge_synchronizer (
    .clk (hclk),
    .d   (config_acknowledge),
    .q   (acknowledge_sync)
  );

  zalau_synchronizer request_synchronizer (
    .clk (hclk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  // configuration sender; a transfer is abandoned while the compute domain is in reset
  logic send_pending;
  logic shadow_load;

  assign shadow_load = hresetn & send_pending & ~config_request & ~acknowledge_sync & ~in_reset_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      send_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      send_pending <= config_written | in_reset_sync | (send_pending & ~shadow_load);
      config_request <= shadow_load | (config_request & ~acknowledge_sync & ~in_reset_sync);
    end
  end

  // the shadow has no reset, so a fabric reset cannot change it while the compute side loads it
  always_ff @(posedge hclk) begin
    if (shadow_load) begin
      shadow_enable <= control[0];
      shadow_window_enable <= control[1];
      shadow_threshold_up <= threshold_up;
      shadow_threshold_down <= threshold_down;
      shadow_cost_limit <= cost_limit;
    end
  end

  // snapshot receiver, cleared while the compute domain is in reset
  logic [15:0] marker_errors;
  logic [15:0] pixels_discarded;
  logic [15:0] results_dropped;
  logic [15:0] results_sent;
  logic        config_received;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= request_sync;
    end
  end

  // A request that is already high when hresetn ends carries a snapshot taken before or during the reset, which can
  // be older than the read bound. It is acknowledged without a copy, and only a request seen low first is copied.
  logic request_fresh;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_fresh <= 1'b0;
    end else if (!request_sync) begin
      request_fresh <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn | in_reset_sync) begin
      marker_errors <= 16'd0;
      pixels_discarded <= 16'd0;
      results_dropped <= 16'd0;
      results_sent <= 16'd0;
      config_received <= 1'b0;
    end else if (request_sync & request_fresh) begin
      marker_errors <= snapshot_marker_errors;
      pixels_discarded <= snapshot_pixels_discarded;
      results_dropped <= snapshot_results_dropped;
      results_sent <= snapshot_results_sent;
      config_received <= snapshot_config_valid;
    end
  end

  // read data, registered; a read right after a write to its address sees the new value
  logic [31:0] read_value;
  logic [31:0] status;
  logic        pending;
  logic        received;

  // A write and the synchronised compute reset reach the status and the snapshot copy one edge late, so the read
  // word takes them directly and reads as if they had already landed.
  assign pending = send_pending | config_request | config_written | in_reset_sync;
  assign received = config_received & ~in_reset_sync;
  assign status = {29'd0, received, pending, in_reset_sync};

  always_comb begin
    case (index)
      ID_INDEX:               read_value = IDENTIFICATION;
      CONTROL_INDEX:          read_value = {30'd0, control_next};
      THRESHOLD_UP_INDEX:     read_value = threshold_up_next;
      THRESHOLD_DOWN_INDEX:   read_value = threshold_down_next;
      COST_LIMIT_INDEX:       read_value = {13'd0, cost_limit_next};
      STATUS_INDEX:           read_value = status;
      MARKER_ERRORS_INDEX:    read_value = {16'd0, marker_errors & ~{16{in_reset_sync}}};
      PIXELS_DISCARDED_INDEX: read_value = {16'd0, pixels_discarded & ~{16{in_reset_sync}}};
      RESULTS_DROPPED_INDEX:  read_value = {16'd0, results_dropped & ~{16{in_reset_sync}}};
      RESULTS_SENT_INDEX:     read_value = {16'd0, results_sent & ~{16{in_reset_sync}}};
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (transfer & ~hwrite) begin
      hrdata <= read_value;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
