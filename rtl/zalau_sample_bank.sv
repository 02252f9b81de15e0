module zalau_sample_bank (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // macro inputs come from flops beside the macro for its hold requirement
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] macro_data;
  logic        read_returned;

  always_ff @(posedge clk) begin
    chip_enable <= ce_in;
    write_enable <= we_in;
    address <= addr_in;
    write_data <= wd_in;
  end

  fakeram7_256x32 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  always_ff @(posedge clk) begin
    read_returned <= chip_enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      rd_out <= macro_data;
    end
  end

endmodule
