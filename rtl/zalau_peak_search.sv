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

  // a 32-bit compare from its byte compares, most significant byte first
  function automatic logic greater_by_bytes(input logic [3:0] greater, input logic [3:1] equal);
    return greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1] | (equal[1] & greater[0])))));
  endfunction

  logic unit_clk;
  logic busy;
  logic threshold_clk;
  logic write_clk;
  logic search_clk;
  logic arrival_clk;
  logic window_clk;
  logic candidate_clk;
  logic list_clk;
  logic copy_clk;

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
  logic        arrival_valid;
  logic [31:0] arrival_power;
  logic [8:0]  receive_count;
  logic [31:0] power_current;
  logic [31:0] power_next;
  logic [3:0]  rising_greater;
  logic [3:1]  rising_equal;
  logic [3:0]  above_greater;
  logic [3:1]  above_equal;
  logic        rising_current;
  logic        rising_next;
  logic        above_current;
  logic        window_valid;
  logic [7:0]  window_bin;
  logic        local_maximum;

  // candidate and list
  logic        candidate_peak;
  logic        candidate_last;
  logic [7:0]  candidate_bin;
  logic [31:0] candidate_power;
  logic        search_done;
  logic        list_done;

  assign busy = start | in_valid | write_valid | pending_up | pending_down | searching | list_done | reset;

  zalau_clock_gate clock_gate (
    .clk_in      (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  // register groups, each on its load enable under the unit gate
  zalau_clock_gate threshold_gate (
    .clk_in      (unit_clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .clk_out     (threshold_clk)
  );

  zalau_clock_gate write_gate (
    .clk_in      (unit_clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  zalau_clock_gate search_gate (
    .clk_in      (unit_clk),
    .enable      (search_begins | reset),
    .test_enable (scan_en),
    .clk_out     (search_clk)
  );

  zalau_clock_gate arrival_gate (
    .clk_in      (unit_clk),
    .enable      (read_delay[READ_LATENCY-1] | reset),
    .test_enable (scan_en),
    .clk_out     (arrival_clk)
  );

  zalau_clock_gate window_gate (
    .clk_in      (unit_clk),
    .enable      (arrival_valid | reset),
    .test_enable (scan_en),
    .clk_out     (window_clk)
  );

  zalau_clock_gate candidate_gate (
    .clk_in      (unit_clk),
    .enable      (window_valid | reset),
    .test_enable (scan_en),
    .clk_out     (candidate_clk)
  );

  zalau_clock_gate list_gate (
    .clk_in      (unit_clk),
    .enable      (search_begins | candidate_peak | reset),
    .test_enable (scan_en),
    .clk_out     (list_clk)
  );

  zalau_clock_gate copy_gate (
    .clk_in      (unit_clk),
    .enable      (list_done | reset),
    .test_enable (scan_en),
    .clk_out     (copy_clk)
  );

  always_ff @(posedge threshold_clk) begin
    pixel_threshold_up <= threshold_up;
    pixel_threshold_down <= threshold_down;
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_chirp <= in_chirp;
    write_bin <= in_bin;
    write_power <= in_power;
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

  always_ff @(posedge search_clk) begin
    search_chirp <= next_chirp;
    search_threshold <= next_chirp ? pixel_threshold_down : pixel_threshold_up;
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
      .reset   (reset),
      .scan_en (scan_en),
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
      arrival_valid <= 1'b0;
    end else begin
      read_delay <= {read_delay[READ_LATENCY-2:0], issuing};
      arrival_valid <= read_delay[READ_LATENCY-1];
    end
  end

  // the bank output is registered again beside the search logic
  always_ff @(posedge arrival_clk) begin
    arrival_power <= read_data;
  end

  always_ff @(posedge unit_clk) begin
    if (reset | search_begins) begin
      receive_count <= 9'd0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= arrival_valid & (receive_count >= 9'd2);
      if (arrival_valid) begin
        receive_count <= receive_count + 9'd1;
      end
    end
  end

  // Each bin is compared byte by byte with its left neighbour and the threshold
  // as it arrives, and the byte results are joined a cycle later, so that no
  // stage holds a 32-bit carry chain.
  always_ff @(posedge window_clk) begin
    power_current <= power_next;
    power_next <= arrival_power;
    for (int part = 0; part < 4; part++) begin
      rising_greater[part] <= arrival_power[8*part+:8] > power_next[8*part+:8];
      above_greater[part] <= arrival_power[8*part+:8] > search_threshold[8*part+:8];
    end
    for (int part = 1; part < 4; part++) begin
      rising_equal[part] <= arrival_power[8*part+:8] == power_next[8*part+:8];
      above_equal[part] <= arrival_power[8*part+:8] == search_threshold[8*part+:8];
    end
    rising_current <= rising_next;
    above_current <= greater_by_bytes(above_greater, above_equal);
    window_bin <= 8'(receive_count - 9'd2);
  end

  assign rising_next = greater_by_bytes(rising_greater, rising_equal);

  // strict on the left, so a flat run has one peak at its first bin
  assign local_maximum = rising_current & ~rising_next & above_current;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      candidate_peak <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_peak <= window_valid & local_maximum;
      candidate_last <= window_valid & (window_bin == 8'd255);
    end
  end

  always_ff @(posedge candidate_clk) begin
    candidate_bin <= window_bin;
    candidate_power <= power_current;
  end

  assign search_done = candidate_last;

  // running top three
  // The insertion is a one-cycle recurrence and stays unpipelined. A candidate
  // goes behind entries of equal power, so the lower bin ranks first.
  logic [2:0][40:0] list;
  logic [2:0][40:0] inserted;
  logic [2:0]       lower;
  logic [40:0]      candidate_entry;

  assign candidate_entry = {1'b1, candidate_bin, candidate_power};

  // The compare is built as a tree, from nibbles to bytes to halves to the word,
  // and the results of each level are kept apart so that synthesis cannot fold
  // it into one 32-bit carry chain, which would not fit the cycle.
  (* keep *) logic [2:0][7:0] nibble_greater;
  (* keep *) logic [2:0][7:1] nibble_equal;
  (* keep *) logic [2:0][3:0] byte_greater;
  (* keep *) logic [2:0][3:1] byte_equal;
  (* keep *) logic [2:0][1:0] half_greater;
  (* keep *) logic [2:0]      half_equal;

  for (genvar entry = 0; entry < 3; entry++) begin : ranks
    for (genvar part = 0; part < 8; part++) begin : nibbles
      assign nibble_greater[entry][part] = candidate_power[4*part+:4] > list[entry][4*part+:4];
    end
    for (genvar part = 1; part < 8; part++) begin : upper_nibbles
      assign nibble_equal[entry][part] = candidate_power[4*part+:4] == list[entry][4*part+:4];
    end
    for (genvar part = 0; part < 4; part++) begin : bytes
      assign byte_greater[entry][part] = nibble_greater[entry][2*part+1]
                                       | (nibble_equal[entry][2*part+1] & nibble_greater[entry][2*part]);
    end
    for (genvar part = 1; part < 4; part++) begin : upper_bytes
      assign byte_equal[entry][part] = nibble_equal[entry][2*part+1] & nibble_equal[entry][2*part];
    end
    for (genvar part = 0; part < 2; part++) begin : halves
      assign half_greater[entry][part] = byte_greater[entry][2*part+1]
                                       | (byte_equal[entry][2*part+1] & byte_greater[entry][2*part]);
    end
    assign half_equal[entry] = byte_equal[entry][3] & byte_equal[entry][2];
    assign lower[entry] = ~list[entry][40] | half_greater[entry][1] | (half_equal[entry] & half_greater[entry][0]);
  end

  assign inserted[0] = lower[0] ? candidate_entry : list[0];
  assign inserted[1] = lower[0] ? list[0] : (lower[1] ? candidate_entry : list[1]);
  assign inserted[2] = lower[1] ? list[1] : (lower[2] ? candidate_entry : list[2]);

  // one working list for both chirps, so the chirp select stays out of the recurrence
  always_ff @(posedge list_clk) begin
    if (search_begins) begin
      list <= '0;
    end else begin
      list <= inserted;
    end
  end

  // the finished list is copied out a cycle after its last candidate
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      list_done <= 1'b0;
    end else begin
      list_done <= search_done;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      up_ready <= 1'b0;
    end else if (search_begins & ~next_chirp) begin
      up_ready <= 1'b0;
    end else if (list_done & ~search_chirp) begin
      up_ready <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      down_ready <= 1'b0;
    end else if (search_begins & next_chirp) begin
      down_ready <= 1'b0;
    end else if (list_done & search_chirp) begin
      down_ready <= 1'b1;
    end
  end

  // Both copies share one gate on the end of a search, so each keeps its own select.
  always_ff @(posedge copy_clk) begin
    if (reset) begin
      up_list <= '0;
    end else if (list_done & ~search_chirp & ~(search_begins & ~next_chirp)) begin
      up_list <= list;
    end
  end

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      down_list <= '0;
    end else if (list_done & search_chirp & ~(search_begins & next_chirp)) begin
      down_list <= list;
    end
  end

endmodule
