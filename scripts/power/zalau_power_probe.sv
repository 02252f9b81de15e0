`timescale 1ns / 1ps

// Bound into the locked bench, the probe reads the DUT's ports and gates by hierarchical name and drives nothing.
module zalau_power_probe;

  real reset_release_ns = -1.0;
  real first_result_ns = -1.0;
  real last_result_ns = -1.0;
  real last_sample_ns = -1.0;
  real final_read_ns = -1.0;
  int results = 0;
  logic [11:0] final_read_address = '0;
  int samples = 0;

  string saif_file;
  real window_from_ns;
  real window_to_ns;
  bit window_requested;
  bit window_started;
  bit window_ended;

  // event times
  always @(posedge zalau_dce_tb.dut.rst_n) begin
    if (reset_release_ns < 0.0) begin
      reset_release_ns = $realtime;
    end
  end

  always @(posedge zalau_dce_tb.dut.clk) begin
    // before the first reset the result flops hold their power-up values
    if (reset_release_ns >= 0.0 && zalau_dce_tb.dut.res_valid === 1'b1 && zalau_dce_tb.dut.res_ready === 1'b1) begin
      if (first_result_ns < 0.0) begin
        first_result_ns = $realtime;
      end
      last_result_ns = $realtime;
      final_read_ns = -1.0;
      results++;
    end
    if (zalau_dce_tb.dut.smp_valid === 1'b1) begin
      last_sample_ns = $realtime;
      samples++;
    end
  end

  // The bench's final reads are the first bus transfers after the last result.
  always @(posedge zalau_dce_tb.dut.hclk) begin
    if (final_read_ns < 0.0 && zalau_dce_tb.dut.hsel === 1'b1 && zalau_dce_tb.dut.htrans === 2'b10
        && zalau_dce_tb.dut.hready === 1'b1 && results > 0) begin
      final_read_ns = $realtime;
      final_read_address = zalau_dce_tb.dut.haddr;
    end
  end

  // last rising edge of each clock gate's output
  `include "power_gates.svh"

  // activity window
  initial begin
    window_requested = $value$plusargs("power_saif=%s", saif_file);
    window_started = 1'b0;
    window_ended = 1'b0;
    if (window_requested) begin
      if (!$value$plusargs("power_from_ns=%f", window_from_ns) || !$value$plusargs("power_to_ns=%f", window_to_ns)) begin
        $display("FAIL power window: +power_saif needs +power_from_ns and +power_to_ns");
        $finish;
      end else if (window_to_ns <= window_from_ns || window_from_ns < 0.0) begin
        $display("FAIL power window: empty window %0.3f to %0.3f ns", window_from_ns, window_to_ns);
        $finish;
      end else begin
        #(window_from_ns);
        $dumpfile(saif_file);
        $dumpvars(0, zalau_dce_tb.dut);
        window_started = 1'b1;
        #(window_to_ns - window_from_ns);
        window_ended = 1'b1;
        $display("POWER window %0.3f %0.3f", window_from_ns, window_to_ns);
        $finish;
      end
    end
  end

  // the bench's own $finish ends a window that lies past the run
  final begin
    $display("POWER time reset_release %0.3f", reset_release_ns);
    $display("POWER time first_result %0.3f", first_result_ns);
    $display("POWER time last_sample %0.3f", last_sample_ns);
    $display("POWER time last_result %0.3f", last_result_ns);
    $display("POWER time final_read %0.3f address 0x%h", final_read_ns, final_read_address);
    $display("POWER time end %0.3f", $realtime);
    $display("POWER count results %0d samples %0d", results, samples);
    report_gates();
    if (window_requested && !window_ended) begin
      $display("FAIL power window: the run ended at %0.3f ns, before the window %0.3f to %0.3f ns", $realtime,
               window_from_ns, window_to_ns);
    end
  end

endmodule
