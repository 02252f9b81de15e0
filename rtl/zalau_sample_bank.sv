module zalau_sample_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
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
  logic        write_clk;
  logic        read_clk;

  always_ff @(posedge clk) begin
    chip_enable <= ce_in;
    write_enable <= we_in;
    address <= addr_in;
  end

  // The bank's chip enable is too deep for a gate's enable, so the data register follows the bank's whole
  // writing period.
  zalau_clock_gate write_gate (
    .clk_in      (clk),
    .enable      (we_in | reset),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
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

  zalau_clock_gate read_gate (
    .clk_in      (clk),
    .enable      (read_returned | reset),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_out <= macro_data;
  end

endmodule
