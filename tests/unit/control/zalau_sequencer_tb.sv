module zalau_sequencer_tb;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_ROTATIONS = 256;
  localparam int MAX_CONFIGS = 256;
  localparam int HISTORY_CLEAR_CYCLES = 128;
  localparam int READ_LATENCY = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // pins as the top level registers them
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_chirp_start = 1'b0;
  logic        smp_pixel_start = 1'b0;
  logic        smp_frame_start = 1'b0;
  logic        pin_valid;
  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic        pin_chirp_start;
  logic        pin_pixel_start;
  logic        pin_frame_start;

  always_ff @(posedge clk) begin
    pin_valid <= reset ? 1'b0 : smp_valid;
    pin_i <= smp_i;
    pin_q <= smp_q;
    pin_chirp_start <= smp_chirp_start;
    pin_pixel_start <= smp_pixel_start;
    pin_frame_start <= smp_frame_start;
  end

  // configuration and history as the neighbouring units deliver them
  logic        config_valid = 1'b0;
  logic        config_enable = 1'b0;
  logic        config_window_enable = 1'b1;
  logic [31:0] config_threshold_up = 32'h0001_0000;
  logic [31:0] config_threshold_down = 32'h0001_0000;
  logic [18:0] config_cost_limit = 19'h7FFFF;
  logic        history_ready = 1'b0;

  logic        front_tagged;
  logic        sample_valid;
  logic        sample_chirp_start;
  logic        sample_pixel_start;
  logic        sample_frame_start;
  logic        sample_tagged;
  logic [8:0]  sample_index;
  logic [31:0] sample_data;
  logic [1:0]  write_bank;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic        history_clear;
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

  logic        fft_rd_en = 1'b0;
  logic [7:0]  fft_rd_addr = '0;
  logic [31:0] fft_rd_data;
  logic        refine_rd_en = 1'b0;
  logic [7:0]  refine_rd_addr = '0;
  logic [31:0] refine_rd_data;

  zalau_framer framer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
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
    .scan_en               (1'b0),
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
    .wr_en                 (wr_en),
    .wr_addr               (wr_addr),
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

  zalau_sample_banks sample_banks (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .write_bank     (write_bank),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (sample_data),
    .fft_rd_en      (fft_rd_en),
    .fft_rd_addr    (fft_rd_addr),
    .fft_rd_data    (fft_rd_data),
    .refine_rd_en   (refine_rd_en),
    .refine_rd_addr (refine_rd_addr),
    .refine_rd_data (refine_rd_data)
  );

  // expectations from the model
  logic [95:0]  stimulus [MAX_SAMPLES];
  logic [127:0] configs [MAX_CONFIGS];
  logic [159:0] rotations [MAX_ROTATIONS];
  logic [31:0]  words [MAX_ROTATIONS * 256];
  logic [31:0]  summary [6];
  string        cases;

  int cycle = -1;
  int errors = 0;
  int rotation_count = 0;
  int transformed = 0;
  int marker_errors = 0;
  int pixels_discarded = 0;
  int history_clears = 0;
  int words_checked = 0;

  task automatic fail(string message);
    if (errors < 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // rotations, starts and tags
  always @(posedge clk) begin
    if (cycle >= 0) begin
      history_clears <= history_clears + int'(history_clear);
      marker_errors <= marker_errors + int'(marker_error);
      pixels_discarded <= pixels_discarded + int'(pixel_discarded);
      if (fft_start | refine_start | pairing_start) begin
        if (rotation_count >= int'(summary[3])) begin
          fail("rotation beyond the model's");
        end else begin
          if (cycle != int'(rotations[rotation_count][159:128])
              || {fft_start, refine_start, pairing_start} != rotations[rotation_count][127:125]) begin
            fail($sformatf("rotation %0d starts %b, model: cycle %0d starts %b", rotation_count,
                           {fft_start, refine_start, pairing_start}, rotations[rotation_count][159:128],
                           rotations[rotation_count][127:125]));
          end
          if (fft_start && {start_threshold_up, start_threshold_down} != rotations[rotation_count][63:0]) begin
            fail($sformatf("thresholds %h %h, model %h", start_threshold_up, start_threshold_down,
                           rotations[rotation_count][63:0]));
          end
          if (pairing_start && {pairing_row, pairing_column, 7'd0, pairing_first, pairing_window_enable, pairing_cost_limit}
                               != rotations[rotation_count][124:81]) begin
            fail($sformatf("pairing tag %0d %0d %b %b %h, model %h", pairing_row, pairing_column, pairing_first,
                           pairing_window_enable, pairing_cost_limit, rotations[rotation_count][124:81]));
          end
        end
        rotation_count <= rotation_count + 1;
      end
    end
  end

  // both read ports go over the pixel that each stage has just taken
  int fft_address = 256;
  int fft_pixel = 0;
  int refine_address = 256;
  int refine_pixel = 0;
  // a read is presented in the cycle after it is scheduled here
  localparam int CHECK_DELAY = READ_LATENCY + 1;

  logic [CHECK_DELAY-1:0] fft_pending = '0;
  logic [CHECK_DELAY-1:0] refine_pending = '0;
  int fft_expected [CHECK_DELAY];
  int refine_expected [CHECK_DELAY];

  always @(posedge clk) begin
    if (fft_start) begin
      fft_address = 0;
      fft_pixel = transformed;
      transformed <= transformed + 1;
    end
    if (refine_start) begin
      refine_address = 0;
      refine_pixel = transformed - 1;
    end

    words_checked <= words_checked + int'(fft_pending[CHECK_DELAY-1]) + int'(refine_pending[CHECK_DELAY-1]);
    if (fft_pending[CHECK_DELAY-1]) begin
      if (fft_rd_data != words[fft_expected[CHECK_DELAY-1]]) begin
        fail($sformatf("transform bank word %0d: %h, model %h", fft_expected[CHECK_DELAY-1] % 256, fft_rd_data,
                       words[fft_expected[CHECK_DELAY-1]]));
      end
    end
    if (refine_pending[CHECK_DELAY-1]) begin
      if (refine_rd_data != words[refine_expected[CHECK_DELAY-1]]) begin
        fail($sformatf("refine bank word %0d: %h, model %h", refine_expected[CHECK_DELAY-1] % 256, refine_rd_data,
                       words[refine_expected[CHECK_DELAY-1]]));
      end
    end

    for (int stage = CHECK_DELAY - 1; stage > 0; stage--) begin
      fft_expected[stage] = fft_expected[stage - 1];
      refine_expected[stage] = refine_expected[stage - 1];
    end
    fft_pending <= {fft_pending[CHECK_DELAY-2:0], fft_address < 256};
    refine_pending <= {refine_pending[CHECK_DELAY-2:0], refine_address < 256};
    fft_expected[0] = fft_pixel * 256 + fft_address;

    fft_rd_en <= fft_address < 256;
    fft_rd_addr <= 8'(fft_address);
    refine_rd_en <= refine_address < 256;
    refine_rd_addr <= 8'(255 - refine_address);
    refine_expected[0] = refine_pixel * 256 + 255 - refine_address;
    if (fft_address < 256) begin
      fft_address = fft_address + 1;
    end
    if (refine_address < 256) begin
      refine_address = refine_address + 1;
    end
  end

  // stimulus, one cycle per falling edge
  int stimulus_index = 0;
  int config_index = 0;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("BENCH FAIL: no +cases directory");
      $finish;
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/configs.hex"}, configs);
    $readmemh({cases, "/rotations.hex"}, rotations);
    $readmemh({cases, "/words.hex"}, words);
    $readmemh({cases, "/summary.hex"}, summary);

    repeat (4) @(negedge clk);
    for (int now = 0; now < int'(summary[0]); now++) begin
      @(negedge clk);
      cycle = now;
      reset = 1'b0;
      history_ready = now >= HISTORY_CLEAR_CYCLES;
      if (config_index < int'(summary[2]) && now == int'(configs[config_index][127:96])) begin
        config_valid = 1'b1;
        config_enable = configs[config_index][84];
        config_window_enable = configs[config_index][83];
        config_threshold_up = configs[config_index][82:51];
        config_threshold_down = configs[config_index][50:19];
        config_cost_limit = configs[config_index][18:0];
        config_index++;
      end
      smp_valid = 1'b0;
      if (stimulus_index < int'(summary[1]) && now == int'(stimulus[stimulus_index][95:64])) begin
        smp_valid = 1'b1;
        smp_frame_start = stimulus[stimulus_index][42];
        smp_pixel_start = stimulus[stimulus_index][41];
        smp_chirp_start = stimulus[stimulus_index][40];
        smp_q = stimulus[stimulus_index][23:12];
        smp_i = stimulus[stimulus_index][11:0];
        stimulus_index++;
      end
    end
    @(negedge clk);

    if (rotation_count != int'(summary[3])) begin
      fail($sformatf("%0d rotations, model %0d", rotation_count, summary[3]));
    end
    if (marker_errors != int'(summary[4]) || pixels_discarded != int'(summary[5])) begin
      fail($sformatf("%0d marker errors and %0d discarded, model %0d and %0d", marker_errors, pixels_discarded,
                     summary[4], summary[5]));
    end
    if (history_clears != 1) begin
      fail($sformatf("%0d history clear pulses", history_clears));
    end
    $display("sequencer: %0d rotations, %0d pixels, %0d words, %0d marker errors, %0d discarded, %0d errors",
             rotation_count, transformed, words_checked, marker_errors, pixels_discarded, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
