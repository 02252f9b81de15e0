module zalau_fft_delay #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             memory_clk,
  input  logic             memory_register_clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             memory_enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  generate
    if (DEPTH >= 32) begin : ram_delay
      localparam int ADDRESS_WIDTH = $clog2(DEPTH);

      logic [ADDRESS_WIDTH-1:0] write_address;
      logic [ADDRESS_WIDTH-1:0] read_address;
      logic [WIDTH-1:0]         write_data;
      logic [WIDTH-1:0]         read_data;

      always_ff @(posedge clk) begin
        if (reset) begin
          write_address <= '0;
        end else begin
          write_address <= write_address + 1'b1;
        end
      end

      // The wrapper's flops sit at the macro, so a flop beside the butterfly on each side keeps the trip to
      // the macro and back out of the butterfly logic.
      always_ff @(posedge clk) begin
        write_data <= in_data;
        out_data <= read_data;
      end

      // A word presented in cycle t is held in t + 1 and written at the end of t + 2, after the wrapper's input
      // flop. The read presented in t + DEPTH - 4 reaches the macro in t + DEPTH - 3, the wrapper's output
      // register in t + DEPTH - 1 and the flop here in t + DEPTH, so the read address leads the write address
      // by five and the loop is exactly DEPTH long.
      assign read_address = write_address + ADDRESS_WIDTH'(5);

      zalau_delay_ram #(
        .DEPTH (DEPTH),
        .WIDTH (WIDTH)
      ) ram (
        .clk           (memory_clk),
        .register_clk  (memory_register_clk),
        .read_enable   (memory_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (memory_enable),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end else if (DEPTH >= 4) begin : ring_delay
      localparam int ROWS = DEPTH - 1;

      logic [ROWS-1:0]            select;
      logic [ROWS-1:0][WIDTH-1:0] selected;
      logic [WIDTH-1:0]           oldest;

      // A word is written to one row of a ring and read a lap later into the output register, so each row is
      // clocked once a lap. The row that the pointer selects is read in the cycle it is written again.
      always_ff @(posedge clk) begin
        if (reset) begin
          select <= ROWS'(1);
        end else begin
          select <= {select[ROWS-2:0], select[ROWS-1]};
        end
      end

      for (genvar row = 0; row < ROWS; row++) begin : entries
        logic             row_clk;
        logic [WIDTH-1:0] value;

        zalau_clock_gate gate (
          .clk_in      (clk),
          .enable      (select[row] | reset),
          .test_enable (scan_en),
          .clk_out     (row_clk)
        );

        always_ff @(posedge row_clk) begin
          value <= in_data;
        end

        assign selected[row] = value & {WIDTH{select[row]}};
      end

      always_comb begin
        oldest = '0;
        for (int row = 0; row < ROWS; row++) begin
          oldest = oldest | selected[row];
        end
      end

      always_ff @(posedge clk) begin
        out_data <= oldest;
      end
    end else begin : flop_delay
      logic [WIDTH-1:0] line [DEPTH];

      always_ff @(posedge clk) begin
        line[0] <= in_data;
        for (int index = 1; index < DEPTH; index++) begin
          line[index] <= line[index-1];
        end
      end

      assign out_data = line[DEPTH-1];
    end
  endgenerate

endmodule
