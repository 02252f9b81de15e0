module zalau_result_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_data,

  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_ready,

  output logic         drop,
  output logic         sent
);

  // three entries behind the output register, filled only while it is valid
  logic [2:0][127:0] entries;
  logic [1:0]        stored;
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic              drop_pending;
  logic              gated_clk;

  zalau_clock_gate gate (
    .clk_in      (clk),
    .enable      (res_valid | push | drop | sent | reset),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // a push that finds four results held is dropped, even when one leaves in that cycle
  logic         full;
  logic         accept;
  logic         advance;
  logic         bypass;
  logic         store;
  logic         unload;
  logic [127:0] incoming;

  assign full = res_valid & (stored == 2'd3);
  assign accept = push & ~full;
  assign advance = ~res_valid | res_ready;
  assign unload = advance & (stored != 2'd0);
  assign bypass = advance & (stored == 2'd0) & accept;
  assign store = accept & ~bypass;

  always_comb begin
    incoming = push_data;
    incoming[108] = drop_pending;
  end

  // every accepted result is written at the free entry, so res_ready reaches only the
  // pointers and the output register; a result that bypasses to the output is overwritten later
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      entries[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stored <= 2'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      stored <= stored + {1'b0, store} - {1'b0, unload};
      if (store) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (unload) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // output register, zero when empty; res_ready steers its next state
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (advance) begin
      if (unload) begin
        res_valid <= 1'b1;
        res_data <= entries[read_pointer];
      end else if (bypass) begin
        res_valid <= 1'b1;
        res_data <= incoming;
      end else begin
        res_valid <= 1'b0;
        res_data <= '0;
      end
    end
  end

  // drop flag for the next result that enters, and counter pulses
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      drop_pending <= 1'b0;
      drop <= 1'b0;
      sent <= 1'b0;
    end else begin
      drop_pending <= (push & full) | (drop_pending & ~accept);
      drop <= push & full;
      sent <= res_valid & res_ready;
    end
  end

endmodule
