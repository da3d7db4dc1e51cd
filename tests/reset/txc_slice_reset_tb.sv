// Four-state reset bench of the slice: no control output is unknown once the reset has acted.
`timescale 1ns/1ps
module txc_slice_reset_tb;

  localparam int RESET_CYCLES = 64;   // minimum length of core_rst_n low
  localparam int RUN_CYCLES   = 400;  // after release
  localparam int ACTED_EDGE   = 2;    // pin registered at edge 1, units reset at edge 2
  localparam int OUTPUTS      = 10;

  // CLOCK
  logic core_clk;
  real  core_period;

  txc_reset_clock u_core_clock (
    .clk    (core_clk),
    .period (core_period)
  );

  // RESET
  logic core_rst_n;
  int   edges = 0;  // core edges since the reset pin fell, E1 the first

  always @(posedge core_clk)
    if (core_rst_n !== 1'bx)
      edges <= edges + 1;

  // SLICE
  logic         req_credit;
  logic         tex_valid;
  logic [127:0] tex_data;
  logic [3:0]   tex_en;
  logic         miss_valid;
  logic [4:0]   miss_set;
  logic [22:0]  miss_tag;
  logic [1:0]   miss_way;
  logic         fill_credit;
  logic         evt_hit;
  logic         evt_miss;
  logic         evt_stall;
  logic         evt_conflict;
  logic         cfg_idle;
  logic [7:0]   scan_out;

  txc_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_set        (5'd0),
    .req_tag        (23'd0),
    .req_sel        (16'd0),
    .req_sel_en     (4'd0),
    .req_credit     (req_credit),
    .tex_valid      (tex_valid),
    .tex_data       (tex_data),
    .tex_en         (tex_en),
    .tex_credit     (1'b0),
    .miss_valid     (miss_valid),
    .miss_set       (miss_set),
    .miss_tag       (miss_tag),
    .miss_way       (miss_way),
    .miss_credit    (1'b0),
    .fill_valid     (1'b0),
    .fill_set       (5'd0),
    .fill_way       (2'd0),
    .fill_beat      (1'b0),
    .fill_last      (1'b0),
    .fill_data      (256'd0),
    .fill_credit    (fill_credit),
    .evt_hit        (evt_hit),
    .evt_miss       (evt_miss),
    .evt_stall      (evt_stall),
    .evt_conflict   (evt_conflict),
    .cfg_invalidate (1'b0),
    .cfg_idle       (cfg_idle)
  );

  // CONTROL OUTPUTS
  // tex_data and the miss payload have no reset and scan_out carries scan
  // data, so they are left out.
  string names [OUTPUTS] = '{"req_credit", "tex_valid", "tex_en", "miss_valid", "fill_credit",
                             "evt_hit", "evt_miss", "evt_stall", "evt_conflict", "cfg_idle"};
  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    credit_pulses = 0;
  int    unknown_at_start = 0;

  function automatic logic [3:0] control(int index);
    case (index)
      0: return {3'b000, req_credit};
      1: return {3'b000, tex_valid};
      2: return tex_en;
      3: return {3'b000, miss_valid};
      4: return {3'b000, fill_credit};
      5: return {3'b000, evt_hit};
      6: return {3'b000, evt_miss};
      7: return {3'b000, evt_stall};
      8: return {3'b000, evt_conflict};
      default: return {3'b000, cfg_idle};
    endcase
  endfunction

  // Sampled mid-cycle, from the first falling edge after the acting edge.
  always @(negedge core_clk) begin
    if (edges >= ACTED_EDGE) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        checked[i]++;
        if ($isunknown(control(i))) begin
          if (unknown[i] == 0)
            first_unknown[i] = edges;
          unknown[i]++;
        end
      end
    end
  end

  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && req_credit === 1'b1)
      credit_pulses++;

  // SEQUENCE
  // The reset falls after time 0 and rises once its minimum edge count and
  // its minimum time have passed. The time is the later one, and it ends
  // between clock edges.
  initial begin
    int  total;
    real fall;
    real reset_ns;
    core_rst_n = 1'bx;
    #0.1 core_rst_n = 1'b0;
    fall = $realtime;
    reset_ns = RESET_CYCLES * core_period;
    #0.1;
    for (int i = 0; i < OUTPUTS; i++)
      unknown_at_start += $isunknown(control(i));
    wait (edges >= RESET_CYCLES);
    if ($realtime < fall + reset_ns)
      #(fall + reset_ns - $realtime);
    core_rst_n = 1'b1;
    $display("RESET core_rst_n low for %0.3f ns, released after E%0d", $realtime - fall, edges);
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    total = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("RESET output %s from E%0d checked %0d unknown %0d first_unknown_edge %0d",
               names[i], ACTED_EDGE, checked[i], unknown[i], first_unknown[i]);
      total += unknown[i];
      if (unknown[i] != 0 || checked[i] == 0)
        $error("%s unknown after the reset acted, first after edge %0d", names[i], first_unknown[i]);
    end
    // An all-unknown start shows in the outputs before any edge.
    $display("RESET note outputs unknown at start %0d", unknown_at_start);
    if (unknown_at_start == 0)
      $error("no control output was unknown at the start, so the run did not start from unknown");
    $display("RESET note req_credit pulses after release %0d", credit_pulses);
    $display("RESET edges %0d outputs %0d unknown %0d", edges, OUTPUTS, total);
    $finish;
  end

endmodule
