module zalau_fft_delay #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             memory_clk,
  input  logic             reset,
  input  logic             memory_enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  generate
    if (DEPTH >= 32) begin : ram_delay
      localparam int ADDRESS_WIDTH = $clog2(DEPTH);

      logic [ADDRESS_WIDTH-1:0] write_address;
      logic [ADDRESS_WIDTH-1:0] read_address;

      always_ff @(posedge clk) begin
        if (reset) begin
          write_address <= '0;
        end else begin
          write_address <= write_address + 1'b1;
        end
      end

      // A word presented in cycle t is written at the end of t + 1, after the wrapper's input flop. The read
      // presented in t + DEPTH - 3 reaches the macro in t + DEPTH - 2 and the wrapper's output register in
      // t + DEPTH, so the read address leads the write address by three and the loop is exactly DEPTH long.
      assign read_address = write_address + ADDRESS_WIDTH'(3);

      zalau_delay_ram #(
        .DEPTH (DEPTH),
        .WIDTH (WIDTH)
      ) ram (
        .clk           (memory_clk),
        .read_enable   (memory_enable),
        .read_address  (read_address),
        .read_data     (out_data),
        .write_enable  (memory_enable),
        .write_address (write_address),
        .write_data    (in_data)
      );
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
