module zalau_sample_banks (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  write_bank,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        fft_rd_en,
  input  logic [7:0]  fft_rd_addr,
  output logic [31:0] fft_rd_data,

  input  logic        refine_rd_en,
  input  logic [7:0]  refine_rd_addr,
  output logic [31:0] refine_rd_data
);

  localparam int BANKS = 3;
  localparam int READ_LATENCY = 3;

  logic [1:0]  transform_bank;
  logic [1:0]  refine_bank;
  logic [31:0] bank_data [BANKS];

  // roles follow the write pointer
  always_comb begin
    case (write_bank)
      2'd0: begin
        transform_bank = 2'd2;
        refine_bank = 2'd1;
      end
      2'd1: begin
        transform_bank = 2'd0;
        refine_bank = 2'd2;
      end
      default: begin
        transform_bank = 2'd1;
        refine_bank = 2'd0;
      end
    endcase
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    logic       writing;
    logic       transforming;
    logic       refining;
    logic       chip_enable;
    logic [7:0] address;

    assign writing = write_bank == 2'(bank);
    assign transforming = transform_bank == 2'(bank);
    assign refining = refine_bank == 2'(bank);

    assign chip_enable = (writing & wr_en) | (transforming & fft_rd_en) | (refining & refine_rd_en);

    always_comb begin
      if (writing) begin
        address = wr_addr;
      end else if (transforming) begin
        address = fft_rd_addr;
      end else begin
        address = refine_rd_addr;
      end
    end

    zalau_sample_bank bank_memory (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .ce_in   (chip_enable),
      .we_in   (writing),
      .addr_in (address),
      .wd_in   (wr_data),
      .rd_out  (bank_data[bank])
    );
  end

  // a read returns from the bank that it addressed, even across a rotation
  logic [1:0] fft_bank_delay [READ_LATENCY];
  logic [1:0] refine_bank_delay [READ_LATENCY];

  always_ff @(posedge clk) begin
    fft_bank_delay[0] <= transform_bank;
    refine_bank_delay[0] <= refine_bank;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      fft_bank_delay[stage] <= fft_bank_delay[stage - 1];
      refine_bank_delay[stage] <= refine_bank_delay[stage - 1];
    end
  end

  assign fft_rd_data = bank_data[fft_bank_delay[READ_LATENCY - 1]];
  assign refine_rd_data = bank_data[refine_bank_delay[READ_LATENCY - 1]];

endmodule
