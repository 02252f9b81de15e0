module zalau_framer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_chirp_start,
  input  logic        in_pixel_start,
  input  logic        in_frame_start,
  input  logic        in_tagged,
  input  logic        window_enable,

  output logic        out_valid,
  output logic        out_chirp_start,
  output logic        out_pixel_start,
  output logic        out_frame_start,
  output logic        out_tagged,
  output logic [8:0]  out_index,
  output logic [31:0] out_data
);

  localparam logic [8:0]  INDEX_OUTSIDE = 9'd256;
  localparam logic [14:0] UNITY = 15'd16384;
  localparam int SLICES = 3;
  localparam int SLICE_BITS = 5;

  logic unit_clk;
  logic busy;

  // sample index and coefficient
  logic [8:0]  sample_index;
  logic [8:0]  next_index;
  logic        pixel_window;
  logic        next_window;
  logic [5:0]  hann_index;
  logic [13:0] hann_value;

  logic        valid_1;
  logic        chirp_start_1;
  logic        pixel_start_1;
  logic        frame_start_1;
  logic        tagged_1;
  logic [11:0] sample_i_1;
  logic [11:0] sample_q_1;
  logic [14:0] coefficient_1;

  // partial products
  logic               valid_2;
  logic               chirp_start_2;
  logic               pixel_start_2;
  logic               frame_start_2;
  logic               tagged_2;
  logic [8:0]         index_2;
  logic signed [17:0] partial_i_2 [SLICES];
  logic signed [17:0] partial_q_2 [SLICES];

  // rounding
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  assign busy = in_valid | valid_1 | valid_2 | out_valid | reset;

  zalau_clock_gate clock_gate (
    .clk_in      (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  always_comb begin
    next_index = sample_index;
    next_window = pixel_window;
    if (in_pixel_start) begin
      next_index = 9'd0;
      next_window = window_enable;
    end else if (sample_index != INDEX_OUTSIDE) begin
      next_index = sample_index + 9'd1;
    end
  end

  // the window is symmetric, so the second half of a chirp reads the table backwards
  assign hann_index = next_index[6] ? ~next_index[5:0] : next_index[5:0];

  zalau_hann_table hann_table (
    .index (hann_index),
    .value (hann_value)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      sample_index <= INDEX_OUTSIDE;
      pixel_window <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      if (in_valid) begin
        sample_index <= next_index;
        pixel_window <= next_window;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      chirp_start_1 <= in_chirp_start;
      pixel_start_1 <= in_pixel_start;
      frame_start_1 <= in_frame_start;
      tagged_1 <= in_tagged;
      sample_i_1 <= in_i;
      sample_q_1 <= in_q;
      coefficient_1 <= next_window ? {1'b0, hann_value} : UNITY;
    end
  end

  // the 12 x 15 bit product is taken as three 12 x 5 bit products, summed in
  // the next stage, so that no stage holds both a multiplier and a wide adder
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (valid_1) begin
      chirp_start_2 <= chirp_start_1;
      pixel_start_2 <= pixel_start_1;
      frame_start_2 <= frame_start_1;
      tagged_2 <= tagged_1;
      index_2 <= sample_index;
      for (int slice = 0; slice < SLICES; slice++) begin
        partial_i_2[slice] <= $signed(sample_i_1) * $signed({1'b0, coefficient_1[slice * SLICE_BITS +: SLICE_BITS]});
        partial_q_2[slice] <= $signed(sample_q_1) * $signed({1'b0, coefficient_1[slice * SLICE_BITS +: SLICE_BITS]});
      end
    end
  end

  // round half up to 16 bits
  always_comb begin
    sum_i = 28'sd4096;
    sum_q = 28'sd4096;
    for (int slice = 0; slice < SLICES; slice++) begin
      sum_i = sum_i + (28'(partial_i_2[slice]) <<< (slice * SLICE_BITS));
      sum_q = sum_q + (28'(partial_q_2[slice]) <<< (slice * SLICE_BITS));
    end
  end
  assign rounded_i = 16'(sum_i >>> 13);
  assign rounded_q = 16'(sum_q >>> 13);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (valid_2) begin
      out_chirp_start <= chirp_start_2;
      out_pixel_start <= pixel_start_2;
      out_frame_start <= frame_start_2;
      out_tagged <= tagged_2;
      out_index <= index_2;
      out_data <= {rounded_q, rounded_i};
    end
  end

endmodule
