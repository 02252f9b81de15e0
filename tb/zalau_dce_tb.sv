`timescale 1ns / 1ps

module zalau_dce_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int AHB_DEPTH = 16384;
  localparam int RESULT_DEPTH = 4096;
  localparam int ALTERNATIVES = 3;
  localparam int SETTLE_CYCLES = 768;
  localparam int DRAIN_CYCLES = 6144;
  localparam int QUIET_CYCLES = 1280;
  localparam int FINAL_READ_DELAY = 64;
  localparam int HCLK_RESET_CYCLES = 16;
  localparam int RESET_EFFECT_CYCLES = 4;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int CYCLES_PER_PIXEL_GOAL = 1024;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real RST_N_MINIMUM_NS = 40.0;
  localparam real COUNTER_AGE_NS = 50.0;

  // stimulus line: [63:48] gap, [47:44] operation, [42:40] markers, [31:0] argument or sample
  localparam logic [3:0] OP_SAMPLE = 4'h0;
  localparam logic [3:0] OP_IDLE = 4'h1;
  localparam logic [3:0] OP_COMPUTE_RESET = 4'h2;
  localparam logic [3:0] OP_READY = 4'h3;
  localparam logic [3:0] OP_MEASURE = 4'h4;
  localparam logic [3:0] OP_END = 4'hF;

  // ahb line: [79:64] trigger, [63:48] kind, [47:44] variant, [43:32] address, [31:0] data
  localparam logic [15:0] KIND_WRITE = 16'd1;
  localparam logic [15:0] KIND_READ = 16'd2;
  localparam logic [15:0] KIND_READ_OR_ZERO = 16'd3;
  localparam logic [15:0] KIND_MASK = 16'd4;
  localparam logic [15:0] KIND_IDLE = 16'd5;
  localparam logic [15:0] KIND_RESET = 16'd6;
  localparam logic [15:0] KIND_SENT_AGE = 16'd7;
  localparam logic [15:0] KIND_END = 16'hFFFF;
  localparam logic [15:0] BEFORE_STREAMING = 16'hFFFF;

  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_MARKER_ERRORS = 12'h018;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0004;

  // ports
  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic smp_chirp_start;
  logic smp_pixel_start;
  logic smp_frame_start;
  logic res_valid;
  logic [127:0] res_data;
  logic res_ready;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  zalau_dce dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_chirp_start(smp_chirp_start),
    .smp_pixel_start(smp_pixel_start),
    .smp_frame_start(smp_frame_start),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [79:0] ahb_lines [AHB_DEPTH];
  logic [127:0] expected [RESULT_DEPTH];
  logic [127:0] alternatives [ALTERNATIVES * RESULT_DEPTH];
  logic [63:0] deadlines [RESULT_DEPTH];
  logic [31:0] counters [4];
  int stimulus_count;
  int ahb_count;
  int expected_count;

  string test_name;
  int unsigned seed;
  real clk_period_ns;
  real hclk_offset_ns;
  real rst_n_release_ns;

  // reset sources
  logic initial_compute_reset;
  logic stimulus_compute_reset;
  logic ahb_compute_reset;
  logic initial_fabric_reset;
  logic ahb_fabric_reset;

  assign rst_n = !(initial_compute_reset || stimulus_compute_reset || ahb_compute_reset);
  assign hresetn = !(initial_fabric_reset || ahb_fabric_reset);
  assign scan_en = 1'b0;

  // progress shared by the two sides
  int line_reached;
  bit prestream_done;
  bit streaming;
  bit stimulus_finished;
  bit ahb_finished;
  bit final_request;
  bit final_done;
  int error_count;
  int result_index;
  int reads_checked;
  int samples_sent;

  // result handshakes since the last compute reset, each at the rising edge that takes it
  real handshake_edges [$];

  function automatic int sent_count_at(input real moment);
    int count;
    count = 0;
    foreach (handshake_edges[index]) begin
      if (handshake_edges[index] <= moment) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic string describe_target(input logic [51:0] target);
    return $sformatf("{valid %0d hypothesis %b noconv %0d magnitude 0x%h velocity %0d range %0d}",
                     target[51], target[50:49], target[48], target[47:35],
                     $signed(target[34:17]), target[16:0]);
  endfunction

  function automatic string describe_result(input logic [127:0] word);
    return $sformatf("row %0d column %0d flags %b target0 %s target1 %s",
                     word[127:119], word[118:112], word[108:104],
                     describe_target(word[51:0]), describe_target(word[103:52]));
  endfunction

  // results that the specification leaves open between several values
  function automatic bit is_alternative(input int index, input logic [127:0] word);
    logic [127:0] alternative;
    for (int choice = 0; choice < ALTERNATIVES; choice++) begin
      alternative = alternatives[ALTERNATIVES * index + choice];
      if (alternative !== '1 && word === alternative) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // file loading
  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case();
    string directory;
    directory = {"tests/cases/", test_name, "/"};
    foreach (stimulus[index]) stimulus[index] = '1;
    foreach (ahb_lines[index]) ahb_lines[index] = '1;
    foreach (expected[index]) expected[index] = '1;
    foreach (alternatives[index]) alternatives[index] = '1;
    foreach (deadlines[index]) deadlines[index] = '1;
    foreach (counters[index]) counters[index] = '1;
    if (!file_exists({directory, "stimulus.hex"}) || !file_exists({directory, "ahb.hex"})
        || !file_exists({directory, "expected.hex"}) || !file_exists({directory, "counters.hex"})
        || !file_exists({directory, "deadlines.hex"}) || !file_exists({directory, "alternatives.hex"})) begin
      report_error($sformatf("case files missing in %s", directory));
      return;
    end
    $readmemh({directory, "stimulus.hex"}, stimulus);
    $readmemh({directory, "ahb.hex"}, ahb_lines);
    $readmemh({directory, "expected.hex"}, expected);
    $readmemh({directory, "deadlines.hex"}, deadlines);
    $readmemh({directory, "alternatives.hex"}, alternatives);
    $readmemh({directory, "counters.hex"}, counters);

    // the files end where the preset pattern starts
    stimulus_count = 0;
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][47:44] != OP_END) begin
      stimulus_count++;
    end
    ahb_count = 0;
    while (ahb_count < AHB_DEPTH && ahb_lines[ahb_count][63:48] != KIND_END) begin
      ahb_count++;
    end
    expected_count = 0;
    while (expected_count < RESULT_DEPTH && expected[expected_count][111:109] == 3'b000) begin
      expected_count++;
    end
    for (int index = 0; index < 4; index++) begin
      if (counters[index] === '1) begin
        report_error("counters.hex holds fewer than four words");
      end
    end
    for (int index = 0; index < expected_count; index++) begin
      if (deadlines[index] === '1) begin
        report_error("deadlines.hex is shorter than expected.hex");
        break;
      end
    end
    if (stimulus_count == 0) begin
      report_error("stimulus.hex is empty");
    end
    $display("case %s: %0d stimulus lines, %0d bus lines, %0d results", test_name, stimulus_count,
             ahb_count, expected_count);
  endtask

  // clocks
  task automatic generate_clk();
    real next_edge;
    next_edge = 0.0;
    clk = 1'b0;
    forever begin
      next_edge = next_edge + clk_period_ns / 2.0;
      #(next_edge - $realtime);
      clk = !clk;
    end
  endtask

  // hclk runs from a seeded phase, so each run meets clk at other relative positions
  task automatic generate_hclk();
    real next_edge;
    next_edge = hclk_offset_ns;
    hclk = 1'b0;
    forever begin
      #(next_edge - $realtime);
      hclk = !hclk;
      next_edge = next_edge + HCLK_PERIOD_NS / 2.0;
    end
  endtask

  task automatic release_initial_compute_reset();
    #(rst_n_release_ns);
    initial_compute_reset = 1'b0;
  endtask

  // compute side: drive at the falling edge, check what the rising edge will see
  task automatic run_compute_side();
    longint cycle;
    longint stream_cycle;
    longint line_due;
    longint settle_left;
    longint last_line_cycle;
    longint phase_start;
    longint last_transfer;
    longint longest_interval;
    int line;
    int reset_left;
    int low_count;
    int ready_mode;
    int phase;
    int intervals;
    bit measuring;
    bit measured;
    bit hold_pending;
    bit late_reported;
    bit sample_set;
    bit ready;
    logic [127:0] hold_data;
    logic [127:0] data;
    logic [63:0] entry;
    logic valid;

    cycle = 0;
    line = 0;
    reset_left = 0;
    low_count = 0;
    ready_mode = 1;
    phase = 0;
    measuring = 1'b0;
    measured = 1'b0;
    hold_pending = 1'b0;
    late_reported = 1'b0;
    last_transfer = -1;
    longest_interval = 0;
    intervals = 0;
    settle_left = SETTLE_CYCLES;
    stream_cycle = 0;
    line_due = 0;
    last_line_cycle = 0;
    phase_start = 0;

    forever begin
      @(negedge clk);
      cycle++;

      // sample the outputs of the cycle
      valid = res_valid;
      data = res_data;
      if (rst_n === 1'b0) begin
        low_count++;
        handshake_edges.delete();
      end else begin
        low_count = 0;
      end

      if (cycle > RESET_EFFECT_CYCLES) begin
        if (valid !== 1'b1 && valid !== 1'b0) begin
          report_error("res_valid is unknown");
        end
        if (valid !== 1'b1 && data !== '0) begin
          report_error($sformatf("res_data is 0x%h while res_valid is 0", data));
        end
        if (low_count >= RESET_EFFECT_CYCLES && valid !== 1'b0) begin
          report_error("res_valid is 1 during compute reset");
        end
        if (hold_pending && low_count == 0 && (valid !== 1'b1 || data !== hold_data)) begin
          report_error($sformatf("result changed while res_ready was low: held %s, now valid %0d %s",
                                 describe_result(hold_data), valid, describe_result(data)));
        end
      end

      // stream start
      if (!streaming && prestream_done) begin
        settle_left--;
        if (settle_left == 0) begin
          streaming = 1'b1;
          stream_cycle = 0;
          if (stimulus_count > 0) begin
            line_due = longint'(stimulus[0][63:48]);
          end
        end
      end else if (streaming) begin
        stream_cycle++;
      end

      // compute reset from the stimulus
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          stimulus_compute_reset = 1'b0;
        end
      end

      // stimulus lines due in this cycle
      sample_set = 1'b0;
      smp_valid = 1'b0;
      smp_i = 12'($urandom);
      smp_q = 12'($urandom);
      smp_chirp_start = 1'($urandom);
      smp_pixel_start = 1'($urandom);
      smp_frame_start = 1'($urandom);
      scan_in = 8'($urandom);
      while (streaming && line < stimulus_count && line_due == stream_cycle) begin
        entry = stimulus[line];
        case (entry[47:44])
          OP_SAMPLE: begin
            if (sample_set) begin
              report_error($sformatf("stimulus line %0d: two samples in one cycle", line));
            end
            sample_set = 1'b1;
            smp_valid = 1'b1;
            smp_frame_start = entry[42];
            smp_pixel_start = entry[41];
            smp_chirp_start = entry[40];
            smp_q = entry[23:12];
            smp_i = entry[11:0];
            samples_sent++;
          end
          OP_IDLE: begin
          end
          OP_COMPUTE_RESET: begin
            stimulus_compute_reset = 1'b1;
            reset_left = int'(entry[31:0]);
          end
          OP_READY: begin
            ready_mode = int'(entry[31:0]);
          end
          OP_MEASURE: begin
            measuring = entry[0];
            measured = measured || entry[0];
          end
          default: begin
            report_error($sformatf("stimulus line %0d: unknown operation %0d", line, entry[47:44]));
          end
        endcase
        line_reached = line;
        last_line_cycle = stream_cycle;
        line++;
        if (line < stimulus_count) begin
          line_due = line_due + longint'(stimulus[line][63:48]);
        end
      end
      if (streaming && line >= stimulus_count) begin
        stimulus_finished = 1'b1;
      end

      // result port
      case (ready_mode)
        0: ready = 1'b0;
        1: ready = 1'b1;
        default: ready = 1'($urandom);
      endcase
      if (cycle > RESET_EFFECT_CYCLES && valid === 1'b1 && ready) begin
        if (result_index >= expected_count) begin
          report_error($sformatf("unexpected result %0d: %s", result_index, describe_result(data)));
        end else if (data !== expected[result_index] && !is_alternative(result_index, data)) begin
          report_error($sformatf("result %0d mismatch\n  got      %h %s\n  expected %h %s", result_index,
                                 data, describe_result(data), expected[result_index],
                                 describe_result(expected[result_index])));
          for (int choice = 0; choice < ALTERNATIVES; choice++) begin
            if (alternatives[ALTERNATIVES * result_index + choice] !== '1) begin
              report_error($sformatf("  nor the alternative %h %s",
                                     alternatives[ALTERNATIVES * result_index + choice],
                                     describe_result(alternatives[ALTERNATIVES * result_index + choice])));
            end
          end
        end
        handshake_edges.push_back($realtime + clk_period_ns / 2.0);
        if (result_index < expected_count && stream_cycle < longint'(deadlines[result_index][63:32])) begin
          report_error($sformatf("result %0d sent at cycle %0d, before cycle %0d", result_index, stream_cycle,
                                 deadlines[result_index][63:32]));
        end
        if (measuring) begin
          if (last_transfer >= 0) begin
            intervals++;
            if (stream_cycle - last_transfer > longest_interval) begin
              longest_interval = stream_cycle - last_transfer;
            end
          end
          last_transfer = stream_cycle;
        end
        result_index++;
      end
      hold_pending = cycle > RESET_EFFECT_CYCLES && valid === 1'b1 && !ready;
      hold_data = data;
      res_ready = ready;

      // deadline of the next result, in cycles from the stream start
      if (streaming && result_index < expected_count && deadlines[result_index][31:0] != 0
          && stream_cycle > longint'(deadlines[result_index][31:0]) && !late_reported) begin
        report_error($sformatf("result %0d not sent by cycle %0d", result_index, deadlines[result_index][31:0]));
        late_reported = 1'b1;
      end

      // end of the run
      case (phase)
        0: begin
          if (stimulus_finished && ahb_finished) begin
            phase = 1;
            phase_start = stream_cycle;
          end
        end
        1: begin
          if (result_index >= expected_count) begin
            phase = 2;
            phase_start = stream_cycle;
          end else if (stream_cycle - last_line_cycle > DRAIN_CYCLES) begin
            report_error($sformatf("watchdog: %0d of %0d results after the drain, next expected %s",
                                   result_index, expected_count, describe_result(expected[result_index])));
            phase = 2;
            phase_start = stream_cycle;
          end
        end
        2: begin
          if (stream_cycle - phase_start >= QUIET_CYCLES) begin
            phase = 3;
            final_request = 1'b1;
          end
        end
        default: begin
          if (final_done) begin
            if (measured) begin
              if (intervals == 0) begin
                report_error("no interval between results was measured");
              end
              $display("FIGURE cycles_per_pixel %0d", longest_interval);
              if (longest_interval > CYCLES_PER_PIXEL_GOAL) begin
                report_error($sformatf("longest interval between results is %0d cycles", longest_interval));
              end
            end
            $display("%0d samples, %0d of %0d results, %0d bus reads checked, %0d errors", samples_sent,
                     result_index, expected_count, reads_checked, error_count);
            if (error_count == 0) begin
              $display("BENCH PASS");
            end else begin
              $display("BENCH FAIL");
            end
            $finish;
          end
        end
      endcase
    end
  endtask

  // fabric side: address phase driven at the falling edge, data phase checked one cycle later
  task automatic run_fabric_side();
    longint cycle;
    int index;
    int wait_left;
    int fabric_reset_left;
    int compute_reset_left;
    int final_step;
    int final_read;
    bit read_pending;
    bit read_or_zero;
    bit read_sent_age;
    bit write_pending;
    bit issued;
    bit accepted;
    logic [31:0] read_expected;
    logic [31:0] read_mask;
    logic [31:0] next_mask;
    logic [31:0] write_data;
    logic [11:0] read_address;
    logic [79:0] entry;
    logic [15:0] kind;
    logic [3:0] variant;
    logic [31:0] argument;
    logic [31:0] observed;
    real address_edge;
    int oldest;
    int newest;

    cycle = 0;
    index = 0;
    wait_left = 0;
    fabric_reset_left = 0;
    compute_reset_left = 0;
    final_step = 0;
    read_pending = 1'b0;
    read_or_zero = 1'b0;
    read_sent_age = 1'b0;
    address_edge = 0.0;
    write_pending = 1'b0;
    next_mask = '1;
    read_mask = '1;
    read_expected = '0;
    read_address = '0;
    write_data = '0;

    forever begin
      @(negedge hclk);
      cycle++;
      observed = hrdata;

      // outputs of the cycle
      if (cycle > 1) begin
        if (hreadyout !== 1'b1) begin
          report_error($sformatf("hreadyout is %b", hreadyout));
        end
        if (hresp !== 1'b0) begin
          report_error($sformatf("hresp is %b", hresp));
        end
        if (read_pending) begin
          reads_checked++;
          if (read_sent_age) begin
            oldest = sent_count_at(address_edge - COUNTER_AGE_NS);
            newest = sent_count_at(address_edge);
            if (!(read_or_zero && observed === '0)
                && (observed < 32'(oldest) || observed > 32'(newest) || $isunknown(observed))) begin
              if (observed < 32'(oldest)) begin
                report_error($sformatf("read 0x%h returned %0d, a count last valid %0.3f ns before its address phase, over the %0.0f ns bound by %0.3f ns (counts %0d to %0d allowed)",
                                       read_address, observed, address_edge - handshake_edges[observed],
                                       COUNTER_AGE_NS, address_edge - handshake_edges[observed] - COUNTER_AGE_NS,
                                       oldest, newest));
              end else begin
                report_error($sformatf("read 0x%h returned 0x%h, outside the counts %0d to %0d of the last %0.0f ns",
                                       read_address, observed, oldest, newest, COUNTER_AGE_NS));
              end
            end
          end else if (read_or_zero) begin
            if (observed !== read_expected && observed !== '0) begin
              report_error($sformatf("read 0x%h returned 0x%h, expected 0x%h or zero", read_address, observed,
                                     read_expected));
            end
          end else if ((observed & read_mask) !== (read_expected & read_mask)) begin
            report_error($sformatf("read 0x%h returned 0x%h, expected 0x%h under mask 0x%h", read_address,
                                   observed, read_expected, read_mask));
          end
        end else if (observed !== '0) begin
          report_error($sformatf("hrdata is 0x%h outside a read data phase", observed));
        end
      end
      read_pending = 1'b0;

      // data phase of the write taken at the last rising edge
      if (write_pending) begin
        hwdata = write_data;
      end else begin
        hwdata = $urandom;
      end
      write_pending = 1'b0;

      // reset pulses
      if (initial_fabric_reset && cycle >= HCLK_RESET_CYCLES) begin
        initial_fabric_reset = 1'b0;
      end
      if (fabric_reset_left > 0) begin
        fabric_reset_left--;
        if (fabric_reset_left == 0) begin
          ahb_fabric_reset = 1'b0;
        end
      end
      if (compute_reset_left > 0) begin
        compute_reset_left--;
        if (compute_reset_left == 0) begin
          ahb_compute_reset = 1'b0;
        end
      end

      // lines of the case
      issued = 1'b0;
      if (wait_left > 0) begin
        wait_left--;
      end
      while (!issued && wait_left == 0 && !initial_fabric_reset && index < ahb_count) begin
        entry = ahb_lines[index];
        if (entry[79:64] == BEFORE_STREAMING) begin
          if (prestream_done) begin
            report_error($sformatf("bus line %0d: before-streaming line after other lines", index));
          end
        end else if (!streaming || int'(entry[79:64]) > line_reached) begin
          break;
        end
        kind = entry[63:48];
        variant = entry[47:44];
        argument = entry[31:0];
        case (kind)
          KIND_WRITE, KIND_READ, KIND_READ_OR_ZERO, KIND_SENT_AGE: begin
            issued = 1'b1;
            hsel = !variant[3];
            htrans = variant[2] ? 2'b01 : 2'b10;
            hready = !variant[1];
            hsize = variant[0] ? 3'b000 : 3'b010;
            hwrite = (kind == KIND_WRITE);
            haddr = entry[43:32];
            accepted = hsel && htrans[1] && hready && !initial_fabric_reset && !ahb_fabric_reset;
            if (accepted && kind == KIND_WRITE) begin
              write_pending = 1'b1;
              write_data = argument;
            end
            if (accepted && kind != KIND_WRITE) begin
              read_pending = 1'b1;
              read_or_zero = (kind == KIND_READ_OR_ZERO) || (kind == KIND_SENT_AGE && argument[0]);
              read_sent_age = (kind == KIND_SENT_AGE);
              address_edge = $realtime + HCLK_PERIOD_NS / 2.0;
              read_expected = argument;
              read_mask = next_mask;
              read_address = entry[43:32];
            end
            if (kind != KIND_WRITE) begin
              next_mask = '1;
            end
          end
          KIND_MASK: begin
            next_mask = argument;
          end
          KIND_IDLE: begin
            wait_left = int'(argument[15:0]);
          end
          KIND_RESET: begin
            if (argument[16]) begin
              ahb_fabric_reset = 1'b1;
              fabric_reset_left = int'(argument[15:0]);
            end
            if (argument[17]) begin
              ahb_compute_reset = 1'b1;
              compute_reset_left = int'(argument[15:0]);
            end
            if (argument[18]) begin
              wait_left = int'(argument[15:0]);
            end
          end
          default: begin
            report_error($sformatf("bus line %0d: unknown kind %0d", index, kind));
          end
        endcase
        index++;
        if (wait_left > 0) begin
          break;
        end
      end

      // end of the lines before streaming
      if (!prestream_done && !initial_fabric_reset && wait_left == 0 && fabric_reset_left == 0
          && compute_reset_left == 0 && initial_compute_reset == 1'b0
          && (index >= ahb_count || ahb_lines[index][79:64] != BEFORE_STREAMING)) begin
        prestream_done = 1'b1;
      end
      if (streaming && index >= ahb_count && wait_left == 0 && fabric_reset_left == 0
          && compute_reset_left == 0 && !issued) begin
        ahb_finished = 1'b1;
      end

      // status and counters once the run has drained
      if (final_request && !issued && !final_done) begin
        final_step++;
        if (final_step > FINAL_READ_DELAY) begin
          final_read = final_step - FINAL_READ_DELAY - 1;
          if (final_read <= 4) begin
            issued = 1'b1;
            hsel = 1'b1;
            htrans = 2'b10;
            hready = 1'b1;
            hsize = 3'b010;
            hwrite = 1'b0;
            haddr = (final_read == 0) ? ADDRESS_STATUS : ADDRESS_MARKER_ERRORS + 12'(4 * (final_read - 1));
            read_pending = 1'b1;
            read_or_zero = 1'b0;
            read_sent_age = 1'b0;
            read_expected = (final_read == 0) ? STATUS_IDLE : counters[final_read - 1];
            read_mask = '1;
            read_address = haddr;
          end else begin
            final_done = 1'b1;
          end
        end
      end

      // idle cycle: no transfer, the other signals are noise
      if (!issued) begin
        hsel = 1'($urandom);
        htrans = 2'b00;
        hready = 1'b1;
        hsize = 3'($urandom);
        hwrite = 1'($urandom);
        haddr = 12'($urandom);
      end
    end
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    report_error($sformatf("watchdog: simulation time limit of %0.0f ns reached", limit_ns));
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real limit_ns;
    longint total_cycles;
    longint fabric_cycles;

    initial_compute_reset = 1'b1;
    initial_fabric_reset = 1'b1;
    stimulus_compute_reset = 1'b0;
    ahb_compute_reset = 1'b0;
    ahb_fabric_reset = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    smp_chirp_start = 1'b0;
    smp_pixel_start = 1'b0;
    smp_frame_start = 1'b0;
    res_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    scan_in = '0;
    line_reached = -1;
    prestream_done = 1'b0;
    streaming = 1'b0;
    stimulus_finished = 1'b0;
    ahb_finished = 1'b0;
    final_request = 1'b0;
    final_done = 1'b0;
    error_count = 0;
    result_index = 0;
    reads_checked = 0;
    samples_sent = 0;
    stimulus_count = 0;
    ahb_count = 0;
    expected_count = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    clk_period_ns = 0.888889;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    seed = 0;
    for (int position = 0; position < test_name.len(); position++) begin
      seed = seed * 31 + int'(test_name[position]);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_offset_ns = 0.1 + real'($urandom % 2300) / 1000.0;
    rst_n_release_ns = RST_N_MINIMUM_NS + real'($urandom % 1000) / 1000.0;
    $display("test %s seed %0d clk period %0.6f ns hclk phase %0.3f ns", test_name, seed, clk_period_ns,
             hclk_offset_ns);

    load_case();
    // time limit from the case: its cycles, its bus waits and a fixed allowance
    total_cycles = 0;
    for (int index = 0; index < stimulus_count; index++) begin
      total_cycles += longint'(stimulus[index][63:48]);
    end
    fabric_cycles = ahb_count + 2 * FINAL_READ_DELAY;
    for (int index = 0; index < ahb_count; index++) begin
      if (ahb_lines[index][63:48] == KIND_IDLE || ahb_lines[index][63:48] == KIND_RESET) begin
        fabric_cycles += longint'(ahb_lines[index][15:0]);
      end
    end
    limit_ns = real'(total_cycles + SETTLE_CYCLES + DRAIN_CYCLES + 2 * QUIET_CYCLES) * clk_period_ns
               + real'(fabric_cycles) * HCLK_PERIOD_NS + 20000.0;

    fork
      generate_clk();
      generate_hclk();
      release_initial_compute_reset();
      run_compute_side();
      run_fabric_side();
      watchdog(limit_ns);
    join_none
  end

endmodule
