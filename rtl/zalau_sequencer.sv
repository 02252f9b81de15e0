module zalau_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        config_valid,
  input  logic        enable,
  input  logic        window_enable,
  input  logic [31:0] threshold_up,
  input  logic [31:0] threshold_down,
  input  logic [18:0] cost_limit,

  input  logic        front_valid,
  input  logic        front_pixel_start,
  input  logic        front_frame_start,
  output logic        front_tagged,

  input  logic        sample_valid,
  input  logic        sample_chirp_start,
  input  logic        sample_pixel_start,
  input  logic        sample_frame_start,
  input  logic        sample_tagged,
  input  logic [8:0]  sample_index,

  output logic [1:0]  write_bank,
  output logic        wr_en,
  output logic [7:0]  wr_addr,

  output logic        history_clear,
  input  logic        history_ready,

  output logic        fft_start,
  output logic        refine_start,
  output logic        pairing_start,

  output logic [31:0] start_threshold_up,
  output logic [31:0] start_threshold_down,
  output logic [8:0]  pairing_row,
  output logic [6:0]  pairing_column,
  output logic        pairing_first,
  output logic        pairing_window_enable,
  output logic [18:0] pairing_cost_limit,

  output logic        marker_error,
  output logic        pixel_discarded
);

  localparam logic [10:0] PIXEL_TIMEOUT = 11'd1100;
  localparam logic [8:0]  DOWN_CHIRP_INDEX = 9'd128;
  localparam logic [8:0]  LAST_INDEX = 9'd255;
  localparam logic [6:0]  LAST_COLUMN = 7'd127;

  typedef struct packed {
    logic [8:0]  row;
    logic [6:0]  column;
    logic        window_enable;
    logic [18:0] cost_limit;
  } pixel_tag_t;

  // row history clear in the first cycle after reset
  logic history_clear_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      history_clear_sent <= 1'b0;
    end else begin
      history_clear_sent <= 1'b1;
    end
  end

  assign history_clear = ~reset & ~history_clear_sent;

  // frames, rows and columns, judged as a sample leaves the pin flops
  logic       frame_active;
  logic       frame_processed;
  logic [8:0] row;
  logic [6:0] column;
  logic       frame_start_accepted;
  logic       pixel_start_counted;
  logic [8:0] next_row;
  logic [6:0] next_column;

  assign frame_start_accepted = front_valid & front_pixel_start & front_frame_start & config_valid & history_ready;
  assign pixel_start_counted = front_valid & front_pixel_start & frame_active & ~frame_start_accepted;
  assign front_tagged = frame_start_accepted ? enable : (pixel_start_counted & frame_processed);

  always_comb begin
    next_row = row;
    next_column = column;
    if (frame_start_accepted) begin
      next_row = 9'd0;
      next_column = 7'd0;
    end else if (pixel_start_counted) begin
      next_column = column + 7'd1;
      if (column == LAST_COLUMN) begin
        next_row = row + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      frame_processed <= 1'b0;
      row <= 9'd0;
      column <= 7'd0;
    end else begin
      if (frame_start_accepted) begin
        frame_active <= 1'b1;
        frame_processed <= enable;
      end
      row <= next_row;
      column <= next_column;
    end
  end

  // configuration tag at the first sample
  pixel_tag_t  front_tag;
  logic [31:0] front_threshold_up;
  logic [31:0] front_threshold_down;
  logic        front_clk;

  // The gate opens on every pixel start, a superset of a tagged one, because the tag decision is too deep for a
  // gate's enable. The registers keep their own select.
  zalau_clock_gate front_gate (
    .clk_in      (clk),
    .enable      ((front_valid & front_pixel_start) | reset),
    .test_enable (scan_en),
    .clk_out     (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (front_tagged) begin
      front_tag.row <= next_row;
      front_tag.column <= next_column;
      front_tag.window_enable <= window_enable;
      front_tag.cost_limit <= cost_limit;
      front_threshold_up <= threshold_up;
      front_threshold_down <= threshold_down;
    end
  end

  // write stage at the framer output, where markers arrive with their samples
  logic        pixel_open;
  logic        bank_full;
  logic [10:0] pixel_age;
  logic [10:0] since_rotation;
  logic        transform_holds;
  logic        refine_holds;
  pixel_tag_t  write_tag;
  logic [31:0] write_threshold_up;
  logic [31:0] write_threshold_down;
  pixel_tag_t  transform_tag;
  pixel_tag_t  refine_tag;

  logic timeout;
  logic chirp_start_wrong;
  logic sample_in_pixel;
  logic sample_continues;
  logic sample_breaks_pixel;
  logic pixel_complete;
  logic pixel_opens;
  logic pixel_refused;

  assign timeout = pixel_open & (pixel_age == PIXEL_TIMEOUT);
  assign chirp_start_wrong = (sample_index == DOWN_CHIRP_INDEX) ? ~sample_chirp_start : sample_chirp_start;
  assign sample_in_pixel = sample_valid & pixel_open & ~timeout;
  assign sample_breaks_pixel = sample_in_pixel & (sample_pixel_start | sample_frame_start | chirp_start_wrong);
  assign sample_continues = sample_in_pixel & ~sample_pixel_start & ~sample_frame_start & ~chirp_start_wrong;
  assign pixel_complete = sample_continues & (sample_index == LAST_INDEX);

  // a pixel start finds the bank full even in the cycle of its rotation
  assign pixel_opens = sample_valid & sample_tagged & ~bank_full;
  assign pixel_refused = sample_valid & sample_tagged & bank_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_open <= 1'b0;
      pixel_age <= 11'd0;
    end else if (pixel_opens) begin
      pixel_open <= 1'b1;
      pixel_age <= 11'd1;
    end else if (timeout | sample_breaks_pixel | pixel_complete) begin
      pixel_open <= 1'b0;
    end else if (pixel_open) begin
      pixel_age <= pixel_age + 11'd1;
    end
  end

  logic write_clk;

  zalau_clock_gate write_gate (
    .clk_in      (clk),
    .enable      (pixel_opens | reset),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tag <= front_tag;
    write_threshold_up <= front_threshold_up;
    write_threshold_down <= front_threshold_down;
  end

  assign wr_en = pixel_opens | sample_continues;
  assign wr_addr = sample_index[7:0];

  // first pixel of a frame
  logic frame_begun;
  logic write_first;
  logic transform_first;
  logic refine_first;

  // A pixel that completes is the first of its frame to reach pairing when a processed frame start has reached the
  // write stage since the last pixel completed. Configuration and row history stay ready from the first accepted
  // frame start until reset, so a tagged sample with frame start is exactly the first pixel of a processed frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_begun <= 1'b0;
    end else if (sample_valid & sample_tagged & sample_frame_start) begin
      frame_begun <= 1'b1;
    end else if (pixel_complete) begin
      frame_begun <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_complete) begin
      write_first <= frame_begun;
    end
  end

  // rotation
  logic period_elapsed;
  logic rotate_complete;
  logic rotate_flush;
  logic rotate;

  // the count stops at 1024, the only value with bit 10 set
  assign period_elapsed = since_rotation[10];
  assign rotate_complete = bank_full & period_elapsed;
  assign rotate_flush = ~bank_full & ~pixel_open & ~(sample_valid & sample_tagged) & period_elapsed & (transform_holds | refine_holds);
  assign rotate = rotate_complete | rotate_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_full <= 1'b0;
    end else if (pixel_complete) begin
      bank_full <= 1'b1;
    end else if (rotate) begin
      bank_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      since_rotation <= 11'd1024;
      write_bank <= 2'd0;
      transform_holds <= 1'b0;
      refine_holds <= 1'b0;
    end else if (rotate) begin
      since_rotation <= 11'd1;
      write_bank <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
      transform_holds <= rotate_complete;
      refine_holds <= transform_holds;
    end else if (!period_elapsed) begin
      since_rotation <= since_rotation + 11'd1;
    end
  end

  // A rotation needs a full bank or a held pixel after a whole period, which the gate takes as its enable.
  logic rotation_clk;

  zalau_clock_gate rotation_gate (
    .clk_in      (clk),
    .enable      ((period_elapsed & (bank_full | transform_holds | refine_holds)) | reset),
    .test_enable (scan_en),
    .clk_out     (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    if (rotate) begin
      transform_tag <= write_tag;
      refine_tag <= transform_tag;
      transform_first <= write_first;
      refine_first <= transform_first;
    end
  end

  // stage starts in the rotation cycle, each with the tag of the pixel it takes
  assign fft_start = rotate_complete;
  assign refine_start = rotate & transform_holds;
  assign pairing_start = rotate & refine_holds;

  assign start_threshold_up = write_threshold_up;
  assign start_threshold_down = write_threshold_down;
  assign pairing_row = refine_tag.row;
  assign pairing_column = refine_tag.column;
  assign pairing_first = refine_first;
  assign pairing_window_enable = refine_tag.window_enable;
  assign pairing_cost_limit = refine_tag.cost_limit;

  // counter pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_error <= 1'b0;
      pixel_discarded <= 1'b0;
    end else begin
      marker_error <= sample_breaks_pixel;
      pixel_discarded <= timeout | pixel_refused;
    end
  end

endmodule
