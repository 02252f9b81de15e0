module zalau_fft (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        out_valid,
  output logic        out_chirp,
  output logic [7:0]  out_bin,
  output logic [31:0] out_power,
  output logic        busy
);

  // Component widths follow the bounds for framer outputs of at most 4094: stage inputs of 13, 15, 16 and 18
  // bits, one more bit after each butterfly, and 16 bits after the last stage's saturation.
  localparam int WIDTH_1 = 13;
  localparam int WIDTH_2 = 15;
  localparam int WIDTH_3 = 16;
  localparam int WIDTH_4 = 18;
  localparam int WIDTH_OUT = 16;

  logic                        clock_1;
  logic                        clock_2;
  logic                        clock_3;
  logic                        clock_4;
  logic                        control_clock;
  logic [3:0]                  stage_active;
  logic [1:0]                  memory_trail_1;
  logic [1:0]                  memory_trail_2;
  logic                        memory_clock_1;
  logic                        memory_clock_2;
  logic                        sample_valid;
  logic [7:0]                  position_1;
  logic [5:0]                  position_2;
  logic [3:0]                  position_3;
  logic [1:0]                  position_4;
  logic signed [WIDTH_1-1:0]   sample_re;
  logic signed [WIDTH_1-1:0]   sample_im;
  logic signed [WIDTH_2-1:0]   stage_1_re;
  logic signed [WIDTH_2-1:0]   stage_1_im;
  logic signed [WIDTH_3-1:0]   stage_2_re;
  logic signed [WIDTH_3-1:0]   stage_2_im;
  logic signed [WIDTH_4-1:0]   stage_3_re;
  logic signed [WIDTH_4-1:0]   stage_3_im;
  logic signed [WIDTH_OUT-1:0] spectrum_re;
  logic signed [WIDTH_OUT-1:0] spectrum_im;

  // clock gates, one a stage, the last stage's also serves the power
  zalau_clock_gate gate_1 (
    .clk_in      (clk),
    .enable      (stage_active[0] | start | reset),
    .test_enable (scan_en),
    .clk_out     (clock_1)
  );

  zalau_clock_gate gate_2 (
    .clk_in      (clk),
    .enable      (stage_active[1] | reset),
    .test_enable (scan_en),
    .clk_out     (clock_2)
  );

  zalau_clock_gate gate_3 (
    .clk_in      (clk),
    .enable      (stage_active[2] | reset),
    .test_enable (scan_en),
    .clk_out     (clock_3)
  );

  zalau_clock_gate gate_4 (
    .clk_in      (clk),
    .enable      (stage_active[3] | reset),
    .test_enable (scan_en),
    .clk_out     (clock_4)
  );

  zalau_clock_gate control_gate (
    .clk_in      (clk),
    .enable      (busy | start | reset),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  // The flops beside the delay macros run two cycles past their stage, so that the read enables return low and
  // the last read reaches its register.
  always_ff @(posedge control_clock) begin
    if (reset) begin
      memory_trail_1 <= '0;
      memory_trail_2 <= '0;
    end else begin
      memory_trail_1 <= {memory_trail_1[0], stage_active[0]};
      memory_trail_2 <= {memory_trail_2[0], stage_active[1]};
    end
  end

  zalau_clock_gate memory_gate_1 (
    .clk_in      (clk),
    .enable      (stage_active[0] | (|memory_trail_1) | reset),
    .test_enable (scan_en),
    .clk_out     (memory_clock_1)
  );

  zalau_clock_gate memory_gate_2 (
    .clk_in      (clk),
    .enable      (stage_active[1] | (|memory_trail_2) | reset),
    .test_enable (scan_en),
    .clk_out     (memory_clock_2)
  );

  zalau_fft_controller controller (
    .clk          (control_clock),
    .reset        (reset),
    .start        (start),
    .busy         (busy),
    .stage_active (stage_active),
    .read_enable  (rd_en),
    .read_address (rd_addr),
    .sample_valid (sample_valid),
    .position_1   (position_1),
    .position_2   (position_2),
    .position_3   (position_3),
    .position_4   (position_4),
    .out_valid    (out_valid),
    .out_chirp    (out_chirp),
    .out_bin      (out_bin)
  );

  // bank word to stage input, zero outside the chirp samples
  always_ff @(posedge clock_1) begin
    sample_re <= sample_valid ? rd_data[WIDTH_1-1:0] : '0;
    sample_im <= sample_valid ? rd_data[16+WIDTH_1-1:16] : '0;
  end

  // The eight feedback loops, from a delay's output through its butterfly back to the delay's input, are
  // 128 and 64 cycles long in stage 1, 32 and 16 in stage 2, 8 and 4 in stage 3, and 2 and 1 in stage 4.
  zalau_fft_stage #(
    .POINTS       (256),
    .INPUT_WIDTH  (WIDTH_1),
    .OUTPUT_WIDTH (WIDTH_2)
  ) stage_1 (
    .clk                 (clock_1),
    .memory_clk          (clk),
    .memory_register_clk (memory_clock_1),
    .reset               (reset),
    .scan_en             (scan_en),
    .memory_enable       (stage_active[0]),
    .position            (position_1),
    .in_re               (sample_re),
    .in_im               (sample_im),
    .out_re              (stage_1_re),
    .out_im              (stage_1_im)
  );

  zalau_fft_stage #(
    .POINTS       (64),
    .INPUT_WIDTH  (WIDTH_2),
    .OUTPUT_WIDTH (WIDTH_3)
  ) stage_2 (
    .clk                 (clock_2),
    .memory_clk          (clk),
    .memory_register_clk (memory_clock_2),
    .reset               (reset),
    .scan_en             (scan_en),
    .memory_enable       (stage_active[1]),
    .position            (position_2),
    .in_re               (stage_1_re),
    .in_im               (stage_1_im),
    .out_re              (stage_2_re),
    .out_im              (stage_2_im)
  );

  zalau_fft_stage #(
    .POINTS       (16),
    .INPUT_WIDTH  (WIDTH_3),
    .OUTPUT_WIDTH (WIDTH_4)
  ) stage_3 (
    .clk                 (clock_3),
    .memory_clk          (clk),
    .memory_register_clk (clock_3),
    .reset               (reset),
    .scan_en             (scan_en),
    .memory_enable       (stage_active[2]),
    .position            (position_3),
    .in_re               (stage_2_re),
    .in_im               (stage_2_im),
    .out_re              (stage_3_re),
    .out_im              (stage_3_im)
  );

  zalau_fft_stage #(
    .POINTS       (4),
    .INPUT_WIDTH  (WIDTH_4),
    .OUTPUT_WIDTH (WIDTH_OUT)
  ) stage_4 (
    .clk                 (clock_4),
    .memory_clk          (clk),
    .memory_register_clk (clock_4),
    .reset               (reset),
    .scan_en             (scan_en),
    .memory_enable       (stage_active[3]),
    .position            (position_4),
    .in_re               (stage_3_re),
    .in_im               (stage_3_im),
    .out_re              (spectrum_re),
    .out_im              (spectrum_im)
  );

  // power, 2^31 at most, so 32 bits hold it unsigned
  zalau_fft_product_sum #(
    .A_WIDTH      (WIDTH_OUT),
    .SHIFT        (0),
    .RESULT_WIDTH (32),
    .SUBTRACT     (1'b0)
  ) power (
    .clk    (clock_4),
    .a      (spectrum_re),
    .b      (spectrum_re),
    .c      (spectrum_im),
    .d      (spectrum_im),
    .result (out_power)
  );

endmodule
