module zalau_peak_search (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             start,
  input  logic [31:0]      threshold_up,
  input  logic [31:0]      threshold_down,

  input  logic             in_valid,
  input  logic             in_chirp,
  input  logic [7:0]       in_bin,
  input  logic [31:0]      in_power,

  output logic [2:0][40:0] up_list,
  output logic             up_ready,
  output logic [2:0][40:0] down_list,
  output logic             down_ready
);

  localparam logic [8:0] LAST_READ = 9'd257;
  localparam int READ_LATENCY = 3;

  logic unit_clk;
  logic busy;

  // spectrum write
  logic        write_valid;
  logic        write_chirp;
  logic [7:0]  write_bin;
  logic [31:0] write_power;
  logic [7:0]  write_count;
  logic        chirp_written;

  // search control
  logic        pending_up;
  logic        pending_down;
  logic        searching;
  logic        search_chirp;
  logic        issuing;
  logic [8:0]  read_count;
  logic [7:0]  read_address;
  logic [31:0] pixel_threshold_up;
  logic [31:0] pixel_threshold_down;
  logic [31:0] search_threshold;
  logic        search_begins;
  logic        next_chirp;

  // bank read and neighbour window
  logic [31:0] bank_data [2];
  logic [31:0] read_data;
  logic [READ_LATENCY-1:0] read_delay;
  logic [8:0]  receive_count;
  logic [31:0] power_previous;
  logic [31:0] power_current;
  logic [31:0] power_next;
  logic        window_valid;
  logic [7:0]  window_bin;
  logic        local_maximum;

  // candidate and list
  logic        candidate_peak;
  logic        candidate_last;
  logic [7:0]  candidate_bin;
  logic [31:0] candidate_power;
  logic        search_done;

  assign busy = start | in_valid | write_valid | pending_up | pending_down | searching | reset;

  zalau_clock_gate clock_gate (
    .clk_in      (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (start) begin
      pixel_threshold_up <= threshold_up;
      pixel_threshold_down <= threshold_down;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      write_chirp <= in_chirp;
      write_bin <= in_bin;
      write_power <= in_power;
    end
  end

  // every bin of a chirp is written once, in any order
  always_ff @(posedge unit_clk) begin
    if (reset | start) begin
      write_count <= 8'd0;
    end else if (write_valid) begin
      write_count <= write_count + 8'd1;
    end
  end

  assign chirp_written = write_valid & (write_count == 8'd255);

  // search requests, up first
  assign search_begins = ~searching & (pending_up | pending_down);
  assign next_chirp = ~pending_up;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      pending_up <= 1'b0;
      pending_down <= 1'b0;
    end else begin
      if (chirp_written & ~write_chirp) begin
        pending_up <= 1'b1;
      end else if (search_begins & ~next_chirp) begin
        pending_up <= 1'b0;
      end
      if (chirp_written & write_chirp) begin
        pending_down <= 1'b1;
      end else if (search_begins & next_chirp) begin
        pending_down <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      searching <= 1'b0;
      issuing <= 1'b0;
      read_count <= 9'd0;
    end else if (search_begins) begin
      searching <= 1'b1;
      issuing <= 1'b1;
      read_count <= 9'd0;
    end else begin
      if (search_done) begin
        searching <= 1'b0;
      end
      if (issuing) begin
        read_count <= read_count + 9'd1;
        if (read_count == LAST_READ) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (search_begins) begin
      search_chirp <= next_chirp;
      search_threshold <= next_chirp ? pixel_threshold_down : pixel_threshold_up;
    end
  end

  // bins 255, 0, 1, ..., 255, 0 give every bin both neighbours
  assign read_address = read_count[7:0] - 8'd1;

  for (genvar chirp = 0; chirp < 2; chirp++) begin : banks
    logic       writing;
    logic       reading;
    logic [7:0] address;

    assign writing = write_valid & (write_chirp == 1'(chirp));
    assign reading = issuing & (search_chirp == 1'(chirp));
    assign address = writing ? write_bin : read_address;

    zalau_spectrum_bank bank_memory (
      .clk     (clk),
      .ce_in   (writing | reading),
      .we_in   (writing),
      .addr_in (address),
      .wd_in   (write_power),
      .rd_out  (bank_data[chirp])
    );
  end

  assign read_data = bank_data[search_chirp];

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[READ_LATENCY-2:0], issuing};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset | search_begins) begin
      receive_count <= 9'd0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= read_delay[READ_LATENCY-1] & (receive_count >= 9'd2);
      if (read_delay[READ_LATENCY-1]) begin
        receive_count <= receive_count + 9'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_delay[READ_LATENCY-1]) begin
      power_previous <= power_current;
      power_current <= power_next;
      power_next <= read_data;
      window_bin <= 8'(receive_count - 9'd2);
    end
  end

  // strict on the left, so a flat run has one peak at its first bin
  assign local_maximum = (power_current > power_previous) & (power_current >= power_next) & (power_current > search_threshold);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      candidate_peak <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_peak <= window_valid & local_maximum;
      candidate_last <= window_valid & (window_bin == 8'd255);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (window_valid) begin
      candidate_bin <= window_bin;
      candidate_power <= power_current;
    end
  end

  assign search_done = candidate_last;

  // running top three
  // The insertion is a one-cycle recurrence and stays unpipelined. A candidate
  // goes behind entries of equal power, so the lower bin ranks first.
  logic [2:0][40:0] list;
  logic [2:0][40:0] inserted;
  logic [2:0]       lower;
  logic [40:0]      candidate_entry;

  assign list = search_chirp ? down_list : up_list;
  assign candidate_entry = {1'b1, candidate_bin, candidate_power};

  for (genvar entry = 0; entry < 3; entry++) begin : ranks
    assign lower[entry] = ~list[entry][40] | (list[entry][31:0] < candidate_power);
  end

  assign inserted[0] = lower[0] ? candidate_entry : list[0];
  assign inserted[1] = lower[0] ? list[0] : (lower[1] ? candidate_entry : list[1]);
  assign inserted[2] = lower[1] ? list[1] : (lower[2] ? candidate_entry : list[2]);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      up_list <= '0;
      up_ready <= 1'b0;
    end else if (search_begins & ~next_chirp) begin
      up_list <= '0;
      up_ready <= 1'b0;
    end else if (~search_chirp & searching) begin
      if (candidate_peak) begin
        up_list <= inserted;
      end
      if (search_done) begin
        up_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      down_list <= '0;
      down_ready <= 1'b0;
    end else if (search_begins & next_chirp) begin
      down_list <= '0;
      down_ready <= 1'b0;
    end else if (search_chirp & searching) begin
      if (candidate_peak) begin
        down_list <= inserted;
      end
      if (search_done) begin
        down_ready <= 1'b1;
      end
    end
  end

endmodule
