module zalau_history_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_write_enable;
  logic [6:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        macro_reading;
  logic        request_clock;
  logic        read_clock;

  // macro inputs from flops beside the macro, for its hold requirement
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write_enable <= 1'b0;
      macro_reading <= 1'b0;
    end else begin
      macro_enable <= enable;
      macro_write_enable <= write_enable;
      macro_reading <= macro_enable & ~macro_write_enable;
    end
  end

  // address and data load only with a request, since the macro ignores them without ce_in
  zalau_clock_gate request_gate (
    .clk_in      (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .clk_out     (request_clock)
  );

  always_ff @(posedge request_clock) begin
    macro_address <= address;
    macro_write_data <= write_data;
  end

  fakeram7_128x64 macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // output register at the macro, loaded after a read, the only cycle that changes rd_out
  zalau_clock_gate read_gate (
    .clk_in      (clk),
    .enable      (macro_reading | reset),
    .test_enable (scan_en),
    .clk_out     (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_read_data;
  end

endmodule
