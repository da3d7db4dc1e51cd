// Dumps the design's activity as VCD over a window of the sustained workload run.
`timescale 1ns/1ps
module txc_vcd_dump;

  // WINDOW
  string  vcd_file = "workload.vcd";
  longint start_quad = 4096;     // accepted quads before the window opens
  longint window_cycles = 2048;

  // RECORDS
  longint quads = 0;
  longint cycles = 0;
  longint texels = 0;
  bit     dumping = 1'b0;
  realtime start_time = 0.0;

  initial begin
    void'($value$plusargs("vcd_file=%s", vcd_file));
    void'($value$plusargs("vcd_start_quad=%d", start_quad));
    void'($value$plusargs("vcd_cycles=%d", window_cycles));
    #1;
    if (txc_tb.test_name != "workload")
      $fatal(1, "VCD window needs +test=workload, not +test=%s", txc_tb.test_name);
  end

  // Handshakes are sampled at the rising edge, ahead of the design's own updates.
  always @(posedge txc_tb.core_clk) begin
    if (dumping) begin
      cycles++;
      if (txc_tb.tex_valid && txc_tb.tex_ready)
        texels += $countones(txc_tb.tex_en);
    end
    if (txc_tb.req_valid && txc_tb.req_ready)
      quads++;
  end

  // DUMP
  // The window opens on a falling edge, so it holds whole clock cycles.
  // The scope of $dumpvars and a $dumpoff are both ignored by Verilator,
  // so the trace files beside this one pick the nets, and the run stops
  // once the window has closed.
  initial begin
    wait (quads >= start_quad);
    @(negedge txc_tb.core_clk);
    start_time = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, txc_tb.dut);
    dumping = 1'b1;
    wait (cycles >= window_cycles);
    @(negedge txc_tb.core_clk);
    $dumpflush;
    $display("VCD window start_ns %0.3f end_ns %0.3f cycles %0d quads %0d texels %0d errors %0d",
             start_time, $realtime, cycles, quads, texels, txc_tb_pkg::error_count);
    $finish;
  end

endmodule
