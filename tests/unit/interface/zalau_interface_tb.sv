`timescale 1ps/1fs

module zalau_interface_tb;

  localparam int COMPUTE_RESET_CYCLES = 45;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam logic [31:0] IDENTIFICATION = 32'h5ADC_0102;

  // clocks: compute 1.125 GHz, fabric 400 MHz, unrelated phase
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #444.4445 clk = ~clk;

  // the test moves the fabric clock's phase between trials by stretching one high phase
  realtime hclk_stretch = 0;

  initial begin
    #(317.123);
    forever begin
      #1250 hclk = ~hclk;
      if (hclk && hclk_stretch > 0) begin
        #(hclk_stretch);
        hclk_stretch = 0;
      end
    end
  end

  task automatic shift_phase();
    hclk_stretch = real'($urandom_range(2500)) + 0.123;
    @(negedge hclk);
  endtask

  // fabric side
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // crossing wires
  logic        config_request;
  logic        config_acknowledge;
  logic        compute_in_reset;
  logic        shadow_enable;
  logic        shadow_window_enable;
  logic [31:0] shadow_threshold_up;
  logic [31:0] shadow_threshold_down;
  logic [18:0] shadow_cost_limit;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [15:0] snapshot_marker_errors;
  logic [15:0] snapshot_pixels_discarded;
  logic [15:0] snapshot_results_dropped;
  logic [15:0] snapshot_results_sent;
  logic        snapshot_config_valid;

  // compute side
  logic        reset = 1'b1;
  logic [3:0]  increment = '0;
  logic        enable;
  logic        window_enable;
  logic [31:0] threshold_up;
  logic [31:0] threshold_down;
  logic [18:0] cost_limit;
  logic        config_valid;

  zalau_registers #(
    .ENGINES (2)
  ) u_registers (
    .hclk                      (hclk),
    .hresetn                   (hresetn),
    .hsel                      (hsel),
    .haddr                     (haddr),
    .htrans                    (htrans),
    .hwrite                    (hwrite),
    .hsize                     (hsize),
    .hwdata                    (hwdata),
    .hready                    (hready),
    .hreadyout                 (hreadyout),
    .hresp                     (hresp),
    .hrdata                    (hrdata),
    .config_request            (config_request),
    .config_acknowledge        (config_acknowledge),
    .compute_in_reset          (compute_in_reset),
    .shadow_enable             (shadow_enable),
    .shadow_window_enable      (shadow_window_enable),
    .shadow_threshold_up       (shadow_threshold_up),
    .shadow_threshold_down     (shadow_threshold_down),
    .shadow_cost_limit         (shadow_cost_limit),
    .snapshot_request          (snapshot_request),
    .snapshot_acknowledge      (snapshot_acknowledge),
    .snapshot_marker_errors    (snapshot_marker_errors),
    .snapshot_pixels_discarded (snapshot_pixels_discarded),
    .snapshot_results_dropped  (snapshot_results_dropped),
    .snapshot_results_sent     (snapshot_results_sent),
    .snapshot_config_valid     (snapshot_config_valid)
  );

  zalau_config_receive u_config (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .config_request        (config_request),
    .shadow_enable         (shadow_enable),
    .shadow_window_enable  (shadow_window_enable),
    .shadow_threshold_up   (shadow_threshold_up),
    .shadow_threshold_down (shadow_threshold_down),
    .shadow_cost_limit     (shadow_cost_limit),
    .config_acknowledge    (config_acknowledge),
    .compute_in_reset      (compute_in_reset),
    .enable                (enable),
    .window_enable         (window_enable),
    .threshold_up          (threshold_up),
    .threshold_down        (threshold_down),
    .cost_limit            (cost_limit),
    .config_valid          (config_valid)
  );

  zalau_counters u_counters (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (1'b0),
    .marker_error              (increment[0]),
    .pixel_discarded           (increment[1]),
    .result_dropped            (increment[2]),
    .result_sent               (increment[3]),
    .config_valid              (config_valid),
    .snapshot_request          (snapshot_request),
    .snapshot_acknowledge      (snapshot_acknowledge),
    .snapshot_marker_errors    (snapshot_marker_errors),
    .snapshot_pixels_discarded (snapshot_pixels_discarded),
    .snapshot_results_dropped  (snapshot_results_dropped),
    .snapshot_results_sent     (snapshot_results_sent),
    .snapshot_config_valid     (snapshot_config_valid)
  );

  int errors = 0;
  int inject = -1;
  int reads_checked = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL interface: %0t ps: %s", $realtime, message);
    end
    errors++;
  endtask

  // configuration as a packed value: enable, window, up, down, cost limit
  localparam logic [84:0] CONFIG_DEFAULT = {1'b0, 1'b1, 32'h0001_0000, 32'h0001_0000, 19'h7FFFF};

  logic [84:0] shadow_value;
  logic [84:0] copy_value;

  assign shadow_value = {shadow_enable, shadow_window_enable, shadow_threshold_up, shadow_threshold_down,
                         shadow_cost_limit};
  assign copy_value = {enable, window_enable, threshold_up, threshold_down, cost_limit};

  // fabric reference registers
  logic [1:0]  ref_control;
  logic [31:0] ref_threshold_up;
  logic [31:0] ref_threshold_down;
  logic [18:0] ref_cost_limit;
  logic [84:0] ref_config;

  assign ref_config = {ref_control[0], ref_control[1], ref_threshold_up, ref_threshold_down, ref_cost_limit};

  // compute reference counters
  logic [3:0][15:0] ref_counts = '0;

  always @(posedge clk) begin
    for (int counter = 0; counter < 4; counter++) begin
      if (reset) begin
        ref_counts[counter] <= 16'd0;
      end else if (increment[counter] & (ref_counts[counter] != 16'hFFFF)) begin
        ref_counts[counter] <= ref_counts[counter] + 16'd1;
      end
    end
  end

  // configuration crossing monitors
  logic [84:0] last_sent;
  logic [84:0] previous_copy;
  logic        previous_valid;
  logic        previous_request = 1'b0;
  logic        strict_first_capture = 1'b0;
  logic        awaiting_first_capture = 1'b0;
  int          captures = 0;

  // a sending register changes only while its receiver is idle or in reset, and never
  // within one receiving clock period before a capture
  logic [84:0] previous_shadow;
  logic        config_receiver_busy;
  realtime     shadow_changed_at = 0;

  always @(posedge hclk) begin
    config_receiver_busy = (u_config.request_synchronizer.stage1 | u_config.request_synchronizer.stage2
                            | config_acknowledge) & ~reset;
    #10;
    if (shadow_value !== previous_shadow) begin
      shadow_changed_at = $realtime - 10;
      if (config_receiver_busy) begin
        fail("configuration shadow loaded while the compute side was not idle");
      end
    end
    previous_shadow = shadow_value;
    if (config_request & ~previous_request) begin
      last_sent = shadow_value;
    end
    previous_request = config_request;
  end

  always @(posedge clk) begin
    logic was_reset;
    logic request_seen;
    was_reset = reset;
    request_seen = u_config.request_sync;
    if (!reset && u_config.request_sync && $realtime - shadow_changed_at < 888.0) begin
      fail("compute copy loaded within a clock period of a shadow change");
    end
    #10;
    if (u_config.request_sync & (shadow_value !== last_sent)) begin
      fail("configuration shadow changed while the compute side may load it");
    end
    if (was_reset) begin
      if (copy_value !== CONFIG_DEFAULT || config_valid !== 1'b0) begin
        fail("compute copy not at its reset value in reset");
      end
      awaiting_first_capture = 1'b1;
    end else if (copy_value !== previous_copy || config_valid !== previous_valid) begin
      captures++;
      if (!request_seen) begin
        fail("compute copy changed without a request");
      end
      if (copy_value !== last_sent || config_valid !== 1'b1) begin
        fail($sformatf("compute copy %022h is not the value sent %022h", copy_value, last_sent));
      end
      if (awaiting_first_capture && strict_first_capture && copy_value !== ref_config) begin
        fail($sformatf("first copy after reset %022h, registers hold %022h", copy_value, ref_config));
      end
      awaiting_first_capture = 1'b0;
    end else if (u_config.request_sync) begin
      awaiting_first_capture = 1'b0;
    end
    previous_copy = copy_value;
    previous_valid = config_valid;
  end

  // snapshot crossing monitors
  logic [64:0] snapshot_value;
  logic [64:0] fabric_copy;
  logic [64:0] last_snapshot;
  logic [64:0] previous_fabric_copy = '0;
  logic        previous_snapshot_request = 1'b0;
  int          snapshots = 0;

  assign snapshot_value = {snapshot_config_valid, snapshot_results_sent, snapshot_results_dropped,
                           snapshot_pixels_discarded, snapshot_marker_errors};
  assign fabric_copy = {u_registers.config_received, u_registers.results_sent, u_registers.results_dropped,
                        u_registers.pixels_discarded, u_registers.marker_errors};

  logic [64:0] previous_snapshot;
  logic        snapshot_receiver_busy;
  realtime     snapshot_changed_at = 0;

  always @(posedge clk) begin
    snapshot_receiver_busy = (u_registers.request_synchronizer.stage1 | u_registers.request_synchronizer.stage2
                              | snapshot_acknowledge) & hresetn;
    #10;
    if (snapshot_value !== previous_snapshot) begin
      snapshot_changed_at = $realtime - 10;
      if (snapshot_receiver_busy) begin
        fail("snapshot loaded while the fabric side was not idle");
      end
    end
    previous_snapshot = snapshot_value;
    if (snapshot_request & ~previous_snapshot_request) begin
      last_snapshot = snapshot_value;
    end
    previous_snapshot_request = snapshot_request;
    if ({u_counters.results_sent, u_counters.results_dropped, u_counters.pixels_discarded,
         u_counters.marker_errors} !== {ref_counts[3], ref_counts[2], ref_counts[1], ref_counts[0]}) begin
      fail("compute counters differ from the reference");
    end
  end

  always @(posedge hclk) begin
    logic was_clear;
    logic request_seen;
    was_clear = ~hresetn | u_registers.in_reset_sync;
    request_seen = u_registers.request_sync;
    if (!was_clear && u_registers.request_sync && $realtime - snapshot_changed_at < 2500.0) begin
      fail("fabric copy loaded within a clock period of a snapshot change");
    end
    #10;
    if (u_registers.request_sync & (snapshot_value !== last_snapshot)) begin
      fail("snapshot changed while the fabric may load it");
    end
    if (was_clear) begin
      if (fabric_copy !== '0) begin
        fail("fabric counter copy not cleared");
      end
    end else if (fabric_copy !== previous_fabric_copy) begin
      snapshots++;
      if (!request_seen) begin
        fail("fabric copy changed without a request");
      end
      if (fabric_copy !== last_snapshot) begin
        fail($sformatf("fabric copy %017h is not the snapshot sent %017h", fabric_copy, last_snapshot));
      end
    end
    previous_fabric_copy = fabric_copy;
  end

  // AHB-Lite master: one address phase per slot, pipelined with the data phase
  localparam int CHECK_REFERENCE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_LOGGED = 2;

  typedef struct {
    int          check;
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        ready;
  } slot_t;

  slot_t       slots [$];
  logic [43:0] read_log [$];
  logic        watching = 1'b0;
  logic [11:0] watch_counter = 12'h000;
  slot_t       presented;
  slot_t       in_data_phase;
  logic        data_phase_read = 1'b0;
  logic        data_phase_write = 1'b0;
  logic        read_exact = 1'b0;
  logic [31:0] read_expected;
  logic        counters_quiet = 1'b0;
  int          outstanding = 0;

  function automatic slot_t idle_slot();
    slot_t slot;
    slot.check = CHECK_REFERENCE;
    slot.select = 1'b0;
    slot.trans = 2'b00;
    slot.write = 1'b0;
    slot.address = 12'($urandom);
    slot.size = 3'b010;
    slot.data = $urandom;
    slot.ready = 1'b1;
    return slot;
  endfunction

  function automatic logic [31:0] reference_read(input logic [11:0] address, output logic exact);
    exact = 1'b1;
    case (address[11:2])
      10'h000: return IDENTIFICATION;
      10'h001: return {30'd0, ref_control};
      10'h002: return ref_threshold_up;
      10'h003: return ref_threshold_down;
      10'h004: return {13'd0, ref_cost_limit};
      10'h005: begin
        exact = counters_quiet;
        return 32'h0000_0004;
      end
      10'h006, 10'h007, 10'h008, 10'h009: begin
        exact = counters_quiet;
        return {16'd0, ref_counts[address[11:2] - 10'h006]};
      end
      default: return 32'd0;
    endcase
  endfunction

  task automatic reference_reset();
    ref_control = 2'b10;
    ref_threshold_up = 32'h0001_0000;
    ref_threshold_down = 32'h0001_0000;
    ref_cost_limit = 19'h7FFFF;
  endtask

  // reference at the edge: the data phase write lands before the next read is answered
  always @(posedge hclk) begin
    logic exact;
    if (!hresetn) begin
      reference_reset();
      data_phase_read <= 1'b0;
      data_phase_write <= 1'b0;
    end else begin
      if (data_phase_write && in_data_phase.size == 3'b010) begin
        case (in_data_phase.address[11:2])
          10'h001: ref_control = hwdata[1:0];
          10'h002: ref_threshold_up = hwdata;
          10'h003: ref_threshold_down = hwdata;
          10'h004: ref_cost_limit = hwdata[18:0];
          default: ;
        endcase
      end
      if (hsel & htrans[1] & hready) begin
        data_phase_write <= hwrite;
        data_phase_read <= ~hwrite;
        read_expected <= (presented.check == CHECK_EXACT) ? presented.data : reference_read(haddr, exact);
        read_exact <= (presented.check == CHECK_EXACT) | (exact & (presented.check == CHECK_REFERENCE));
      end else begin
        data_phase_write <= 1'b0;
        data_phase_read <= 1'b0;
      end
    end
    in_data_phase <= presented;
  end

  // drive mid-cycle: check this data phase, present the next address phase
  always @(negedge hclk) begin
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("hreadyout or hresp not at OKAY");
    end
    if (data_phase_read) begin
      if (read_exact) begin
        reads_checked++;
        if (reads_checked == inject) begin
          read_expected[3] = ~read_expected[3];
        end
        if (hrdata !== read_expected) begin
          fail($sformatf("read of %03h gave %08h, expected %08h", in_data_phase.address, hrdata, read_expected));
        end
      end
      if (in_data_phase.check == CHECK_LOGGED) begin
        read_log.push_back({in_data_phase.address, hrdata});
      end
    end else if (hrdata !== 32'd0) begin
      fail($sformatf("hrdata %08h outside a read data phase", hrdata));
    end
    hwdata = data_phase_write ? in_data_phase.data : 32'($urandom);
    if (watching) begin
      presented = idle_slot();
      presented.check = CHECK_LOGGED;
      presented.select = 1'b1;
      presented.trans = 2'b10;
      presented.address = 12'h014;
      if (watch_counter != 12'h000 && u_registers.in_reset_sync === 1'b1) begin
        presented.address = watch_counter;
        watch_counter = 12'h000;
      end
    end else if (slots.size() != 0) begin
      presented = slots.pop_front();
      outstanding--;
    end else begin
      presented = idle_slot();
    end
    hsel = presented.select;
    htrans = presented.trans;
    hwrite = presented.write;
    haddr = presented.address;
    hsize = presented.size;
    hready = presented.ready;
  end

  task automatic enqueue(input slot_t slot);
    slots.push_back(slot);
    outstanding++;
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size = 3'b010);
    slot_t slot;
    slot = idle_slot();
    slot.select = 1'b1;
    slot.trans = ($urandom_range(3) == 0) ? 2'b11 : 2'b10;
    slot.write = write;
    slot.address = address;
    slot.size = size;
    slot.data = data;
    enqueue(slot);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, data);
  endtask

  task automatic ahb_read(input logic [11:0] address);
    ahb_transfer(1'b0, address, 32'd0);
  endtask

  // slots that must not be taken: IDLE or BUSY to this slave, or another slave's transfer
  task automatic ahb_ignored(input int kind);
    slot_t slot;
    slot = idle_slot();
    slot.write = 1'($urandom);
    slot.address = 12'h004;
    case (kind)
      0: begin
        slot.select = 1'b1;
        slot.trans = 2'b00;
      end
      1: begin
        slot.select = 1'b1;
        slot.trans = 2'b01;
      end
      default: begin
        slot.select = 1'b0;
        slot.trans = 2'b10;
      end
    endcase
    enqueue(slot);
  endtask

  // another slave stretches its data phase while this slave's address phase waits
  task automatic ahb_waited(input int wait_states, input logic write, input logic [11:0] address,
                            input logic [31:0] data);
    slot_t slot;
    ahb_ignored(2);
    slot = idle_slot();
    slot.select = 1'b1;
    slot.trans = 2'b10;
    slot.write = write;
    slot.address = address;
    slot.data = data;
    slot.ready = 1'b0;
    repeat (wait_states) begin
      enqueue(slot);
    end
    slot.ready = 1'b1;
    enqueue(slot);
  endtask

  task automatic ahb_drain();
    while (outstanding != 0) begin
      @(negedge hclk);
    end
    repeat (3) @(negedge hclk);
  endtask

  // counter pulses in the compute domain
  int increment_percent = 0;

  always @(negedge clk) begin
    for (int counter = 0; counter < 4; counter++) begin
      increment[counter] = ($urandom_range(99) < increment_percent);
    end
  end

  task automatic compute_reset_for(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
  endtask

  task automatic fabric_reset_for(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // everything settled: the compute copy equals the registers, counters read exactly
  task automatic check_settled(input string label);
    increment_percent = 0;
    repeat (120) @(negedge hclk);
    if (copy_value !== ref_config || config_valid !== 1'b1) begin
      fail($sformatf("%s: compute copy %022h valid %b, registers %022h", label, copy_value, config_valid,
                     ref_config));
    end
    counters_quiet = 1'b1;
    ahb_read(12'h014);
    for (int address = 12'h018; address <= 12'h024; address += 4) begin
      ahb_read(12'(address));
    end
    ahb_drain();
    counters_quiet = 1'b0;
  endtask

  // a write and a STATUS read in its data phase
  task automatic status_after_write(input logic [11:0] address, input logic [31:0] data);
    slot_t slot;
    slot = idle_slot();
    slot.check = CHECK_EXACT;
    slot.select = 1'b1;
    slot.trans = 2'b10;
    slot.address = 12'h014;
    slot.data = 32'h0000_0004;
    enqueue(slot);
    slot.check = CHECK_REFERENCE;
    slot.write = 1'b1;
    slot.address = address;
    slot.data = data;
    enqueue(slot);
    slot.check = CHECK_EXACT;
    slot.write = 1'b0;
    slot.address = 12'h014;
    slot.data = 32'h0000_0006;
    enqueue(slot);
    ahb_drain();
  endtask

  // STATUS read in every cycle across a compute reset, and a counter read in place of the first STATUS read that
  // shows the reset
  task automatic status_across_reset(input logic [11:0] counter);
    int first;
    int counter_read;
    increment_percent = 40;
    repeat (200) @(negedge clk);
    increment_percent = 0;
    repeat (120) @(negedge hclk);
    if (ref_counts[0] == 0 || ref_counts[1] == 0 || ref_counts[2] == 0 || ref_counts[3] == 0) begin
      fail("a counter is zero before the compute reset");
    end

    read_log.delete();
    watch_counter = counter;
    watching = 1'b1;
    repeat (4) @(negedge hclk);
    compute_reset_for(COMPUTE_RESET_CYCLES);
    repeat (24) @(negedge hclk);
    watching = 1'b0;
    ahb_drain();

    first = -1;
    counter_read = -1;
    foreach (read_log[index]) begin
      logic [11:0] address;
      logic [31:0] data;
      address = read_log[index][43:32];
      data = read_log[index][31:0];
      if (address != 12'h014) begin
        counter_read = index;
        if (data !== 32'd0) begin
          fail($sformatf("read of %03h in the first cycle of the compute reset gave %08h", address, data));
        end
      end else if (data[0] === 1'b1) begin
        if (first < 0) begin
          first = index;
        end
        if (data !== 32'h0000_0003) begin
          fail($sformatf("STATUS read %0d of the compute reset gave %08h", index - first, data));
        end
      end else if (first < 0 && data !== 32'h0000_0004) begin
        fail($sformatf("STATUS before the compute reset gave %08h", data));
      end
    end
    if (first < 0) begin
      fail("STATUS never showed the compute reset");
    end
    if (counter != 12'h000 && (counter_read < 1 || first != counter_read + 1)) begin
      fail($sformatf("read of %03h not in the first cycle of the compute reset", counter));
    end
    check_settled($sformatf("STATUS across a compute reset, read of %03h", counter));
  endtask

  task automatic write_random_config();
    ahb_write(12'h004, $urandom);
    ahb_write(12'h008, $urandom);
    ahb_write(12'h00C, $urandom);
    ahb_write(12'h010, $urandom);
  endtask

  // random register traffic
  task automatic random_traffic(input int count);
    logic [11:0] addresses [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                     12'h01C, 12'h020, 12'h024, 12'h028, 12'hFFC};
    repeat (count) begin
      logic [11:0] address;
      address = addresses[$urandom_range(11)];
      case ($urandom_range(9))
        0, 1, 2: ahb_write(address, $urandom);
        3, 4, 5: ahb_read(address);
        6: ahb_transfer(1'b1, address, $urandom, 3'($urandom_range(2)));
        7: ahb_transfer(1'b0, address, 32'd0, 3'($urandom_range(2)));
        8: ahb_ignored($urandom_range(2));
        default: ahb_waited($urandom_range(1, 3), 1'($urandom), address, $urandom);
      endcase
    end
    ahb_drain();
  endtask

  int compute_reset_seen = 0;

  initial begin
    void'($value$plusargs("inject=%d", inject));
    reference_reset();
    presented = idle_slot();

    // both resets at their minimum length, released apart
    repeat (COMPUTE_RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);

    // an access in the first cycle after the fabric reset
    @(posedge hclk);
    ahb_write(12'h008, 32'h1234_5678);
    ahb_read(12'h008);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_drain();
    check_settled("after power-up");

    // register map
    ahb_read(12'h000);
    ahb_read(12'h004);
    ahb_read(12'h00C);
    ahb_read(12'h010);
    ahb_read(12'h028);
    ahb_read(12'h800);
    ahb_write(12'h004, 32'hFFFF_FFFF);
    ahb_read(12'h004);
    ahb_write(12'h010, 32'hFFFF_FFFF);
    ahb_read(12'h010);
    ahb_write(12'h000, 32'hFFFF_FFFF);
    ahb_write(12'h014, 32'hFFFF_FFFF);
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_write(12'h100, 32'hFFFF_FFFF);
    ahb_read(12'h000);
    ahb_read(12'h100);
    ahb_transfer(1'b1, 12'h008, 32'hDEAD_BEEF, 3'b000);
    ahb_transfer(1'b1, 12'h008, 32'hDEAD_BEEF, 3'b001);
    ahb_transfer(1'b0, 12'h008, 32'd0, 3'b000);
    ahb_write(12'h00C, 32'h0000_0042);
    ahb_write(12'h00C, 32'h0000_0043);
    ahb_read(12'h00C);
    ahb_read(12'h00C);
    ahb_ignored(0);
    ahb_ignored(1);
    ahb_ignored(2);
    ahb_read(12'h00C);
    ahb_waited(3, 1'b1, 12'h008, 32'hCAFE_0001);
    ahb_read(12'h008);
    ahb_waited(2, 1'b0, 12'h008, 32'd0);
    ahb_drain();
    check_settled("register map");

    // random traffic with the counters running
    increment_percent = 30;
    random_traffic(4000);
    check_settled("random traffic");

    // compute reset in each cycle of a configuration transfer
    strict_first_capture = 1'b1;
    for (int offset = 0; offset < 40; offset++) begin
      increment_percent = 20;
      shift_phase();
      write_random_config();
      ahb_drain();
      repeat (offset) @(negedge clk);
      fork
        compute_reset_for(COMPUTE_RESET_CYCLES);
        begin
          repeat (4) @(negedge hclk);
          if (offset % 2 == 0) begin
            write_random_config();
          end
        end
      join
      ahb_read(12'h014);
      ahb_drain();
      check_settled($sformatf("compute reset at offset %0d", offset));
    end

    // an access while the compute domain is in reset, and counters read zero there
    increment_percent = 50;
    repeat (200) @(negedge clk);
    fork
      compute_reset_for(COMPUTE_RESET_CYCLES);
      begin
        repeat (8) @(negedge hclk);
        counters_quiet = 1'b1;
        compute_reset_seen = u_registers.in_reset_sync;
        ahb_read(12'h018);
        ahb_read(12'h024);
        ahb_write(12'h004, 32'h3);
        ahb_read(12'h004);
        ahb_drain();
        counters_quiet = 1'b0;
      end
    join
    if (compute_reset_seen != 1) begin
      fail("STATUS did not show the compute reset");
    end
    check_settled("access during compute reset");
    strict_first_capture = 1'b0;

    // STATUS bit 1 from the data phase of a write
    status_after_write(12'h008, 32'h0000_1234);
    check_settled("STATUS after a write to THRESHOLD_UP");
    status_after_write(12'h004, {30'd0, ref_control});
    check_settled("STATUS after a write to CONTROL");
    status_after_write(12'h00C, $urandom);
    check_settled("STATUS after a write to THRESHOLD_DOWN");
    status_after_write(12'h010, $urandom);
    check_settled("STATUS after a write to COST_LIMIT");

    // STATUS and the counters in the first cycles of a compute reset
    status_across_reset(12'h000);
    for (int address = 12'h018; address <= 12'h024; address += 4) begin
      shift_phase();
      status_across_reset(12'(address));
    end

    // fabric reset in each cycle of a configuration transfer, then an access in its first cycle
    for (int offset = 0; offset < 16; offset++) begin
      increment_percent = 20;
      shift_phase();
      write_random_config();
      ahb_drain();
      repeat (offset) @(negedge hclk);
      fork
        fabric_reset_for(FABRIC_RESET_CYCLES);
        begin
          repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
          @(posedge hclk);
          ahb_write(12'h010, $urandom);
          ahb_read(12'h010);
        end
      join
      ahb_drain();
      check_settled($sformatf("fabric reset at offset %0d", offset));
    end

    // either reset in each cycle of a counter snapshot
    for (int offset = 0; offset < 24; offset++) begin
      increment_percent = 40;
      shift_phase();
      repeat (50) @(negedge clk);
      @(posedge snapshot_request);
      repeat (offset) @(negedge clk);
      compute_reset_for(COMPUTE_RESET_CYCLES);
      check_settled($sformatf("compute reset at snapshot offset %0d", offset));
      increment_percent = 40;
      repeat (50) @(negedge clk);
      @(posedge snapshot_request);
      repeat (offset / 3) @(negedge hclk);
      fabric_reset_for(FABRIC_RESET_CYCLES);
      check_settled($sformatf("fabric reset at snapshot offset %0d", offset));
    end

    // both resets together, from random offsets
    for (int trial = 0; trial < 40; trial++) begin
      int compute_offset;
      int fabric_offset;
      shift_phase();
      increment_percent = 30;
      compute_offset = $urandom_range(40);
      fabric_offset = $urandom_range(14);
      write_random_config();
      ahb_drain();
      fork
        begin
          repeat (compute_offset) @(negedge clk);
          compute_reset_for(COMPUTE_RESET_CYCLES + $urandom_range(20));
        end
        begin
          repeat (fabric_offset) @(negedge hclk);
          fabric_reset_for(FABRIC_RESET_CYCLES + $urandom_range(8));
        end
      join
      ahb_drain();
      check_settled($sformatf("both resets, offsets %0d and %0d", compute_offset, fabric_offset));
    end

    // saturation
    increment_percent = 100;
    repeat (65600) @(negedge clk);
    check_settled("saturated counters");
    if (ref_counts !== {4{16'hFFFF}}) begin
      fail("counters did not saturate");
    end

    if (captures < 100 || snapshots < 1000) begin
      fail($sformatf("only %0d configuration captures and %0d snapshots", captures, snapshots));
    end
    if (errors == 0) begin
      $display("PASS interface: %0d exact reads, %0d configuration captures, %0d snapshots", reads_checked,
               captures, snapshots);
    end else begin
      $display("FAIL interface: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL interface: watchdog");
    $finish;
  end

endmodule
