module zalau_dce #(
  parameter int ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [11:0]  smp_i,
  input  logic [11:0]  smp_q,
  input  logic         smp_chirp_start,
  input  logic         smp_pixel_start,
  input  logic         smp_frame_start,

  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // compute reset
  logic rst_sync_n;
  logic reset;

  zalau_reset_synchronizer reset_synchronizer (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  assign reset = ~rst_sync_n;

  // sample pins
  logic        pin_valid;
  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic        pin_chirp_start;
  logic        pin_pixel_start;
  logic        pin_frame_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_i <= smp_i;
    pin_q <= smp_q;
    pin_chirp_start <= smp_chirp_start;
    pin_pixel_start <= smp_pixel_start;
    pin_frame_start <= smp_frame_start;
  end

  // configuration crossing
  logic        config_request;
  logic        config_acknowledge;
  logic        compute_in_reset;
  logic        shadow_enable;
  logic        shadow_window_enable;
  logic [31:0] shadow_threshold_up;
  logic [31:0] shadow_threshold_down;
  logic [18:0] shadow_cost_limit;
  logic        config_enable;
  logic        config_window_enable;
  logic [31:0] config_threshold_up;
  logic [31:0] config_threshold_down;
  logic [18:0] config_cost_limit;
  logic        config_valid;

  // counter snapshot crossing
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [15:0] snapshot_marker_errors;
  logic [15:0] snapshot_pixels_discarded;
  logic [15:0] snapshot_results_dropped;
  logic [15:0] snapshot_results_sent;
  logic        snapshot_config_valid;

  zalau_registers #(
    .ENGINES (ENGINES)
  ) registers (
    .hclk                      (hclk),
    .hresetn                   (hresetn),
    .hsel                      (hsel),
    .haddr                     (haddr),
    .htrans                    (htrans),
    .hwrite                    (hwrite),
    .hsize                     (hsize),
    .hwdata                    (hwdata),
    .hready                    (hready),
    .hreadyout                 (hreadyout),
    .hresp                     (hresp),
    .hrdata                    (hrdata),
    .config_request            (config_request),
    .config_acknowledge        (config_acknowledge),
    .compute_in_reset          (compute_in_reset),
    .shadow_enable             (shadow_enable),
    .shadow_window_enable      (shadow_window_enable),
    .shadow_threshold_up       (shadow_threshold_up),
    .shadow_threshold_down     (shadow_threshold_down),
    .shadow_cost_limit         (shadow_cost_limit),
    .snapshot_request          (snapshot_request),
    .snapshot_acknowledge      (snapshot_acknowledge),
    .snapshot_marker_errors    (snapshot_marker_errors),
    .snapshot_pixels_discarded (snapshot_pixels_discarded),
    .snapshot_results_dropped  (snapshot_results_dropped),
    .snapshot_results_sent     (snapshot_results_sent),
    .snapshot_config_valid     (snapshot_config_valid)
  );

  zalau_config_receive config_receive (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .config_request        (config_request),
    .shadow_enable         (shadow_enable),
    .shadow_window_enable  (shadow_window_enable),
    .shadow_threshold_up   (shadow_threshold_up),
    .shadow_threshold_down (shadow_threshold_down),
    .shadow_cost_limit     (shadow_cost_limit),
    .config_acknowledge    (config_acknowledge),
    .compute_in_reset      (compute_in_reset),
    .enable                (config_enable),
    .window_enable         (config_window_enable),
    .threshold_up          (config_threshold_up),
    .threshold_down        (config_threshold_down),
    .cost_limit            (config_cost_limit),
    .config_valid          (config_valid)
  );

  // framer and sequencer
  logic        front_tagged;
  logic        sample_valid;
  logic        sample_chirp_start;
  logic        sample_pixel_start;
  logic        sample_frame_start;
  logic        sample_tagged;
  logic [8:0]  sample_index;
  logic [31:0] sample_data;

  logic [1:0]  write_bank;
  logic        bank_write_enable;
  logic [7:0]  bank_write_address;
  logic        history_clear;
  logic        history_ready;
  logic        fft_start;
  logic        refine_start;
  logic        pairing_start;
  logic [31:0] start_threshold_up;
  logic [31:0] start_threshold_down;
  logic [8:0]  pairing_row;
  logic [6:0]  pairing_column;
  logic        pairing_first;
  logic        pairing_window_enable;
  logic [18:0] pairing_cost_limit;
  logic        marker_error;
  logic        pixel_discarded;

  zalau_framer framer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (pin_valid),
    .in_i            (pin_i),
    .in_q            (pin_q),
    .in_chirp_start  (pin_chirp_start),
    .in_pixel_start  (pin_pixel_start),
    .in_frame_start  (pin_frame_start),
    .in_tagged       (front_tagged),
    .window_enable   (config_window_enable),
    .out_valid       (sample_valid),
    .out_chirp_start (sample_chirp_start),
    .out_pixel_start (sample_pixel_start),
    .out_frame_start (sample_frame_start),
    .out_tagged      (sample_tagged),
    .out_index       (sample_index),
    .out_data        (sample_data)
  );

  zalau_sequencer sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .config_valid          (config_valid),
    .enable                (config_enable),
    .window_enable         (config_window_enable),
    .threshold_up          (config_threshold_up),
    .threshold_down        (config_threshold_down),
    .cost_limit            (config_cost_limit),
    .front_valid           (pin_valid),
    .front_pixel_start     (pin_pixel_start),
    .front_frame_start     (pin_frame_start),
    .front_tagged          (front_tagged),
    .sample_valid          (sample_valid),
    .sample_chirp_start    (sample_chirp_start),
    .sample_pixel_start    (sample_pixel_start),
    .sample_frame_start    (sample_frame_start),
    .sample_tagged         (sample_tagged),
    .sample_index          (sample_index),
    .write_bank            (write_bank),
    .wr_en                 (bank_write_enable),
    .wr_addr               (bank_write_address),
    .history_clear         (history_clear),
    .history_ready         (history_ready),
    .fft_start             (fft_start),
    .refine_start          (refine_start),
    .pairing_start         (pairing_start),
    .start_threshold_up    (start_threshold_up),
    .start_threshold_down  (start_threshold_down),
    .pairing_row           (pairing_row),
    .pairing_column        (pairing_column),
    .pairing_first         (pairing_first),
    .pairing_window_enable (pairing_window_enable),
    .pairing_cost_limit    (pairing_cost_limit),
    .marker_error          (marker_error),
    .pixel_discarded       (pixel_discarded)
  );

  // sample banks
  logic        fft_rd_en;
  logic [7:0]  fft_rd_addr;
  logic [31:0] fft_rd_data;
  logic        refine_rd_en;
  logic [7:0]  refine_rd_addr;
  logic [31:0] refine_rd_data;

  zalau_sample_banks sample_banks (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_bank     (write_bank),
    .wr_en          (bank_write_enable),
    .wr_addr        (bank_write_address),
    .wr_data        (sample_data),
    .fft_rd_en      (fft_rd_en),
    .fft_rd_addr    (fft_rd_addr),
    .fft_rd_data    (fft_rd_data),
    .refine_rd_en   (refine_rd_en),
    .refine_rd_addr (refine_rd_addr),
    .refine_rd_data (refine_rd_data)
  );

  // transform and peak search
  logic        spectrum_valid;
  logic        spectrum_chirp;
  logic [7:0]  spectrum_bin;
  logic [31:0] spectrum_power;
  logic        fft_busy;

  zalau_fft fft (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (fft_start),
    .rd_en     (fft_rd_en),
    .rd_addr   (fft_rd_addr),
    .rd_data   (fft_rd_data),
    .out_valid (spectrum_valid),
    .out_chirp (spectrum_chirp),
    .out_bin   (spectrum_bin),
    .out_power (spectrum_power),
    .busy      (fft_busy)
  );

  logic [2:0][40:0] up_list;
  logic             up_ready;
  logic [2:0][40:0] down_list;
  logic             down_ready;

  zalau_peak_search peak_search (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start          (fft_start),
    .threshold_up   (start_threshold_up),
    .threshold_down (start_threshold_down),
    .in_valid       (spectrum_valid),
    .in_chirp       (spectrum_chirp),
    .in_bin         (spectrum_bin),
    .in_power       (spectrum_power),
    .up_list        (up_list),
    .up_ready       (up_ready),
    .down_list      (down_list),
    .down_ready     (down_ready)
  );

  // refinement
  logic [2:0][49:0] refined_up;
  logic [2:0][49:0] refined_down;
  logic             refine_done;
  logic             refine_busy;

  zalau_refine #(
    .ENGINES (ENGINES)
  ) refine (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start          (refine_start),
    .up_list        (up_list),
    .down_list      (down_list),
    .down_ready     (down_ready),
    .refine_rd_en   (refine_rd_en),
    .refine_rd_addr (refine_rd_addr),
    .refine_rd_data (refine_rd_data),
    .refined_up     (refined_up),
    .refined_down   (refined_down),
    .done           (refine_done),
    .busy           (refine_busy)
  );

  // pairing and results
  logic         result_valid;
  logic [127:0] result_data;
  logic         result_dropped;
  logic         result_sent;

  zalau_pairing pairing (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (pairing_start),
    .refined_up        (refined_up),
    .refined_down      (refined_down),
    .tag_row           (pairing_row),
    .tag_column        (pairing_column),
    .tag_first         (pairing_first),
    .tag_window_enable (pairing_window_enable),
    .tag_cost_limit    (pairing_cost_limit),
    .history_clear     (history_clear),
    .history_ready     (history_ready),
    .result_valid      (result_valid),
    .result_data       (result_data)
  );

  zalau_result_buffer result_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (result_valid),
    .push_data (result_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .drop      (result_dropped),
    .sent      (result_sent)
  );

  zalau_counters counters (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .marker_error              (marker_error),
    .pixel_discarded           (pixel_discarded),
    .result_dropped            (result_dropped),
    .result_sent               (result_sent),
    .config_valid              (config_valid),
    .snapshot_request          (snapshot_request),
    .snapshot_acknowledge      (snapshot_acknowledge),
    .snapshot_marker_errors    (snapshot_marker_errors),
    .snapshot_pixels_discarded (snapshot_pixels_discarded),
    .snapshot_results_dropped  (snapshot_results_dropped),
    .snapshot_results_sent     (snapshot_results_sent),
    .snapshot_config_valid     (snapshot_config_valid)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
