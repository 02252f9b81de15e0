module zalau_fft_controller (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  output logic       busy,
  output logic [3:0] stage_active,
  output logic       read_enable,
  output logic [7:0] read_address,
  output logic       sample_valid,
  output logic [7:0] position_1,
  output logic [5:0] position_2,
  output logic [3:0] position_3,
  output logic [1:0] position_4,
  output logic       out_valid,
  output logic       out_chirp,
  output logic [7:0] out_bin
);

  // Cycle of point 0 at each stage input and at the output, with start in cycle 0. A stage with a twiddle
  // takes 3 * POINTS / 4 + 7 cycles, the last stage 7, and the power 3.
  localparam int READ_LATENCY = 3;
  localparam int INPUT_1 = READ_LATENCY + 2;
  localparam int INPUT_2 = INPUT_1 + 3 * 256 / 4 + 7;
  localparam int INPUT_3 = INPUT_2 + 3 * 64 / 4 + 7;
  localparam int INPUT_4 = INPUT_3 + 3 * 16 / 4 + 7;
  localparam int FIRST_OUTPUT = INPUT_4 + 7 + 3;
  localparam int LAST_OUTPUT = FIRST_OUTPUT + 511;

  logic [9:0]              count;
  logic [READ_LATENCY-1:0] read_valid;
  logic [9:0]              output_index;

  // cycle count from start
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 10'd1;
    end else if (busy) begin
      busy <= (count != 10'(LAST_OUTPUT));
      count <= count + 1'b1;
    end
  end

  // A stage's clock starts two cycles before its point 0 arrives, since what it holds before then only reaches
  // outputs that come ahead of point 0. It stops once point 511 has reached its output register, since the stage
  // after it holds its positions from this counter and needs no further input. The last stage and the power run
  // until the last output.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_active <= '0;
    end else if (start) begin
      stage_active <= 4'b0001;
    end else begin
      if (count == 10'(INPUT_2 + 510)) begin
        stage_active[0] <= 1'b0;
      end
      if (count == 10'(INPUT_2 - 3)) begin
        stage_active[1] <= 1'b1;
      end else if (count == 10'(INPUT_3 + 510)) begin
        stage_active[1] <= 1'b0;
      end
      if (count == 10'(INPUT_3 - 3)) begin
        stage_active[2] <= 1'b1;
      end else if (count == 10'(INPUT_4 + 510)) begin
        stage_active[2] <= 1'b0;
      end
      if (count == 10'(INPUT_4 - 3)) begin
        stage_active[3] <= 1'b1;
      end else if (count == 10'(LAST_OUTPUT)) begin
        stage_active[3] <= 1'b0;
      end
    end
  end

  // bank reads: up chirp at points 0 to 127, down chirp at 256 to 383, zeros elsewhere
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else if (start) begin
      read_enable <= 1'b1;
      read_address <= '0;
    end else begin
      read_enable <= busy && (count < 10'd512) && !count[7];
      read_address <= {count[8], count[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-2:0], read_enable};
    end
  end

  assign sample_valid = read_valid[READ_LATENCY-1];

  // element index at each stage input
  always_ff @(posedge clk) begin
    if (reset) begin
      position_1 <= '0;
      position_2 <= '0;
      position_3 <= '0;
      position_4 <= '0;
    end else if (start) begin
      position_1 <= 8'(1 - INPUT_1);
      position_2 <= 6'(1 - INPUT_2);
      position_3 <= 4'(1 - INPUT_3);
      position_4 <= 2'(1 - INPUT_4);
    end else begin
      position_1 <= position_1 + 1'b1;
      position_2 <= position_2 + 1'b1;
      position_3 <= position_3 + 1'b1;
      position_4 <= position_4 + 1'b1;
    end
  end

  // output markers, the transform leaves in bit-reversed order
  assign output_index = count - 10'(FIRST_OUTPUT - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_chirp <= 1'b0;
      out_bin <= '0;
    end else begin
      out_valid <= !start && busy && (count >= 10'(FIRST_OUTPUT - 1)) && (count < 10'(LAST_OUTPUT));
      out_chirp <= output_index[8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        out_bin[bit_index] <= output_index[7 - bit_index];
      end
    end
  end

endmodule
