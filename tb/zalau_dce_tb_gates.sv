// Bound to the RTL's clock-gate wrapper and top, so it joins the RTL bench of make bench only, like the crossing
// checks. The gates are judged in a final block because the idle time ends with the run. The bench prints its own
// verdict before that, so make reads this check's verdict from the log as well.
package zalau_gate_idle;

  localparam int WINDOW_CYCLES = 1024;
  localparam int QUIET_CYCLES = 1280;

  longint cycle = 0;
  string  names[$];
  bit     held_to_enable[$];
  longint last_rise[$];
  longint last_rise_unenabled[$];
  longint last_test_enable[$];

  function automatic int add(input string name, input bit follows_enable);
    names.push_back(name);
    held_to_enable.push_back(follows_enable);
    last_rise.push_back(-1);
    last_rise_unenabled.push_back(-1);
    last_test_enable.push_back(-1);
    return names.size() - 1;
  endfunction

endpackage

module zalau_gate_idle_watch (
  input logic clk_in,
  input logic enable,
  input logic test_enable,
  input logic clk_out
);

  int    index = -1;
  string name;
  logic  enable_held;

  function automatic bit ends_with(input string text, input string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // The counter snapshot repeats without pause, and the writing sample bank's data register is gated on the whole
  // writing role. Both gates therefore open in idle, and they are held to their own enable instead.
  initial begin
    name = $sformatf("%m");
    if (ends_with(name, ".gate_idle")) begin
      name = name.substr(0, name.len() - 11);
    end
    index = zalau_gate_idle::add(name, ends_with(name, ".counters.snapshot_gate")
                                       || ends_with(name, ".bank_memory.write_gate"));
  end

  // the cell's latch is open while the clock is low
  always @(negedge clk_in) begin
    enable_held <= enable;
    if (index >= 0 && test_enable !== 1'b0) begin
      zalau_gate_idle::last_test_enable[index] = zalau_gate_idle::cycle;
    end
  end

  always @(posedge clk_out) begin
    if (index >= 0) begin
      zalau_gate_idle::last_rise[index] = zalau_gate_idle::cycle;
      if (enable_held !== 1'b1) begin
        zalau_gate_idle::last_rise_unenabled[index] = zalau_gate_idle::cycle;
      end
    end
  end

endmodule

module zalau_gate_idle_check (
  input logic clk,
  input logic rst_n,
  input logic smp_valid,
  input logic res_valid
);

  longint last_activity = -1;

  always @(posedge clk) begin
    zalau_gate_idle::cycle++;
    if (rst_n !== 1'b1 || smp_valid !== 1'b0 || res_valid !== 1'b0) begin
      last_activity = zalau_gate_idle::cycle;
    end
  end

  final begin
    longint end_cycle;
    longint window_start;
    longint since;
    int     gates;
    int     checked;
    int     open;

    end_cycle = zalau_gate_idle::cycle;
    window_start = end_cycle - zalau_gate_idle::WINDOW_CYCLES;
    gates = zalau_gate_idle::names.size();
    checked = 0;
    open = 0;

    // The window is the run's last cycles, which the bench leaves without a result for its quiet time before the
    // final reads. A sample, result or reset closer to the end means that the run never reached idle.
    if (gates == 0) begin
      $display("ERROR gate idle: no clock gate in the design");
    end else if (last_activity < 0 || end_cycle - last_activity < zalau_gate_idle::QUIET_CYCLES) begin
      $display("ERROR gate idle: the run ended %0d cycles after its last sample, result or reset, fewer than %0d, so no gate was checked",
               end_cycle - last_activity, zalau_gate_idle::QUIET_CYCLES);
    end else begin
      for (int gate = 0; gate < gates; gate++) begin
        checked++;
        if (zalau_gate_idle::last_test_enable[gate] >= window_start) begin
          open++;
          since = end_cycle - zalau_gate_idle::last_test_enable[gate];
          $display("ERROR gate idle: %s open in idle, test enable high %0d cycles before the end of the run",
                   zalau_gate_idle::names[gate], since);
        end else if (zalau_gate_idle::held_to_enable[gate]) begin
          if (zalau_gate_idle::last_rise_unenabled[gate] >= window_start) begin
            open++;
            since = end_cycle - zalau_gate_idle::last_rise_unenabled[gate];
            $display("ERROR gate idle: %s open in idle without its enable, %0d cycles before the end of the run",
                     zalau_gate_idle::names[gate], since);
          end
        end else if (zalau_gate_idle::last_rise[gate] >= window_start) begin
          open++;
          since = end_cycle - zalau_gate_idle::last_rise[gate];
          $display("ERROR gate idle: %s open in idle, clock edge %0d cycles before the end of the run",
                   zalau_gate_idle::names[gate], since);
        end
      end
    end

    $display("gate idle: %0d of %0d clock gates checked over the last %0d cycles, %0d open", checked, gates,
             zalau_gate_idle::WINDOW_CYCLES, open);
    if (gates > 0 && checked == gates && open == 0) begin
      $display("GATE IDLE PASS");
    end else begin
      $display("GATE IDLE FAIL");
    end
  end

endmodule

bind zalau_clock_gate zalau_gate_idle_watch gate_idle (
  .clk_in(clk_in),
  .enable(enable),
  .test_enable(test_enable),
  .clk_out(clk_out)
);

bind zalau_dce zalau_gate_idle_check gate_idle_check (
  .clk(clk),
  .rst_n(rst_n),
  .smp_valid(smp_valid),
  .res_valid(res_valid)
);
