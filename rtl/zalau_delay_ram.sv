module zalau_delay_ram #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     register_clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int MACRO_WIDTH = (DEPTH == 32) ? 46 : 64;

  logic                     read_enable_q;
  logic [ADDRESS_WIDTH-1:0] read_address_q;
  logic                     write_enable_q;
  logic [ADDRESS_WIDTH-1:0] write_address_q;
  logic [WIDTH-1:0]         write_data_q;
  logic [MACRO_WIDTH-1:0]   macro_write_data;
  logic [MACRO_WIDTH-1:0]   macro_write_mask;
  logic [MACRO_WIDTH-1:0]   macro_read_data;

  // macro inputs from flops at the macro
  always_ff @(posedge register_clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // unused bits written low and never read
  assign macro_write_data = {{(MACRO_WIDTH - WIDTH){1'b0}}, write_data_q};
  assign macro_write_mask = '1;

  generate
    if (DEPTH == 128) begin : depth_128
      fakeregfile_128x64 macro (
        .rdata_out (macro_read_data),
        .raddr_in  (read_address_q),
        .ren_in    (read_enable_q),
        .wdata_in  (macro_write_data),
        .waddr_in  (write_address_q),
        .wen_in    (write_enable_q),
        .wmask_in  (macro_write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end else if (DEPTH == 64) begin : depth_64
      fakeregfile_64x64 macro (
        .rdata_out (macro_read_data),
        .raddr_in  (read_address_q),
        .ren_in    (read_enable_q),
        .wdata_in  (macro_write_data),
        .waddr_in  (write_address_q),
        .wen_in    (write_enable_q),
        .wmask_in  (macro_write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end else if (DEPTH == 32) begin : depth_32
      fakeregfile_32x46 macro (
        .rdata_out (macro_read_data),
        .raddr_in  (read_address_q),
        .ren_in    (read_enable_q),
        .wdata_in  (macro_write_data),
        .waddr_in  (write_address_q),
        .wen_in    (write_enable_q),
        .wmask_in  (macro_write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end
  endgenerate

  // output registered at the macro
  always_ff @(posedge register_clk) begin
    read_data <= macro_read_data[WIDTH-1:0];
  end

endmodule
