// Four-state reset bench of the top: no control output is unknown once its reset has acted.
`timescale 1ns/1ps
module txc_top_reset_tb;

  localparam int CORE_RESET_CYCLES      = 64;   // core_rst_n low, core cycles
  localparam int CORE_RESET_RING_CYCLES = 4;    // and ring cycles
  localparam int RING_RESET_CYCLES      = 8;    // ring_rst_n low, ring cycles
  localparam int RING_RESET_CORE_CYCLES = 64;   // and core cycles
  localparam int RUN_CYCLES             = 400;  // core cycles after the later release
  localparam int OUTPUTS                = 9;
  localparam real RING_PERIOD           = 10.0;

  // CLOCKS
  // core_clk at the period of +period_ns, ring_clk at 10 ns with its own phase.
  logic core_clk;
  logic ring_clk = 1'b0;
  real  core_period;

  txc_reset_clock u_core_clock (
    .clk    (core_clk),
    .period (core_period)
  );

  initial begin
    #3.1;
    forever begin
      ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
      #5;
    end
  end

  // RESETS
  // Core and ring edges since each reset fell, numbered E and H as in
  // Copal-TXC interface, section Resets.
  logic core_rst_n;
  logic ring_rst_n;
  int   core_edges = 0;
  int   ring_edges = 0;

  always @(posedge core_clk)
    if (core_rst_n !== 1'bx)
      core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    if (ring_rst_n !== 1'bx)
      ring_edges <= ring_edges + 1;

  // TOP
  logic         req_ready;
  logic         tex_valid;
  logic [511:0] tex_data;
  logic [15:0]  tex_en;
  logic         l2_req_valid;
  logic [29:0]  l2_req_line;
  logic [5:0]   l2_req_id;
  logic         l2_fill_ready;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [36:0]  scan_out;

  txc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (37'd0),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_en         (4'd0),
    .req_line       (120'd0),
    .req_sel        (64'd0),
    .req_sel_en     (16'd0),
    .tex_valid      (tex_valid),
    .tex_ready      (1'b1),
    .tex_data       (tex_data),
    .tex_en         (tex_en),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (1'b1),
    .l2_req_line    (l2_req_line),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (1'b0),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_id     (6'd0),
    .l2_fill_beat   (1'b0),
    .l2_fill_data   (256'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (8'h21)
  );

  // CONTROL OUTPUTS
  // Each output is checked from the edge at which its reset has acted: the
  // port enable closes the core ports at E3 and the units take their reset at
  // E6; the ring reset flop gates ring_in_ready and ring_out_valid from H1
  // and the ring logic is reset at H2. Data buses, the packet address and
  // data, the L2 request payload and scan_out are left out.
  string names [OUTPUTS] = '{"req_ready", "tex_valid", "l2_req_valid", "l2_fill_ready", "tex_en",
                             "ring_in_ready", "ring_out_valid", "ring_out_write", "ring_out_ack"};
  bit    on_ring [OUTPUTS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1};
  int    acted_edge [OUTPUTS] = '{3, 3, 3, 3, 6, 1, 1, 2, 2};
  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    unknown_at_start = 0;
  real   port_open = 0.0;

  function automatic logic [15:0] control(int index);
    case (index)
      0: return {15'd0, req_ready};
      1: return {15'd0, tex_valid};
      2: return {15'd0, l2_req_valid};
      3: return {15'd0, l2_fill_ready};
      4: return tex_en;
      5: return {15'd0, ring_in_ready};
      6: return {15'd0, ring_out_valid};
      7: return {15'd0, ring_out_write};
      default: return {15'd0, ring_out_ack};
    endcase
  endfunction

  task automatic sample(bit ring_side, int edges);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (on_ring[i] == ring_side && edges >= acted_edge[i]) begin
        checked[i]++;
        if ($isunknown(control(i))) begin
          if (unknown[i] == 0)
            first_unknown[i] = edges;
          unknown[i]++;
        end
      end
    end
  endtask

  // Sampled mid-cycle of each output's own clock.
  always @(negedge core_clk)
    sample(1'b0, core_edges);

  always @(negedge ring_clk)
    sample(1'b1, ring_edges);

  always @(posedge core_clk)
    if (port_open == 0.0 && req_ready === 1'b1)
      port_open = $realtime;

  // SEQUENCE
  // Both resets fall together after time 0 and each rises once its minimum
  // edge counts and its minimum time have passed. The time is the later one
  // here, and it ends between clock edges.
  initial begin
    int  total;
    real fall;
    real core_reset_ns;
    real ring_reset_ns;
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fall = $realtime;

    // Each minimum time is the longer of its two cycle counts.
    core_reset_ns = CORE_RESET_CYCLES * core_period;
    if (core_reset_ns < CORE_RESET_RING_CYCLES * RING_PERIOD)
      core_reset_ns = CORE_RESET_RING_CYCLES * RING_PERIOD;
    ring_reset_ns = RING_RESET_CYCLES * RING_PERIOD;
    if (ring_reset_ns < RING_RESET_CORE_CYCLES * core_period)
      ring_reset_ns = RING_RESET_CORE_CYCLES * core_period;

    #0.1;
    for (int i = 0; i < OUTPUTS; i++)
      unknown_at_start += $isunknown(control(i));
    fork
      begin
        wait (core_edges >= CORE_RESET_CYCLES && ring_edges >= CORE_RESET_RING_CYCLES);
        if ($realtime < fall + core_reset_ns)
          #(fall + core_reset_ns - $realtime);
        core_rst_n = 1'b1;
        $display("RESET core_rst_n low for %0.3f ns, released after E%0d and H%0d", $realtime - fall, core_edges, ring_edges);
      end
      begin
        wait (ring_edges >= RING_RESET_CYCLES && core_edges >= RING_RESET_CORE_CYCLES);
        if ($realtime < fall + ring_reset_ns)
          #(fall + ring_reset_ns - $realtime);
        ring_rst_n = 1'b1;
        $display("RESET ring_rst_n low for %0.3f ns, released after H%0d and E%0d", $realtime - fall, ring_edges, core_edges);
      end
    join
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    total = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("RESET output %s from %s%0d checked %0d unknown %0d first_unknown_edge %0d",
               names[i], on_ring[i] ? "H" : "E", acted_edge[i], checked[i], unknown[i], first_unknown[i]);
      total += unknown[i];
      if (unknown[i] != 0 || checked[i] == 0)
        $error("%s unknown after its reset acted, first after edge %0d", names[i], first_unknown[i]);
    end
    // An all-unknown start shows in the outputs before any edge.
    $display("RESET note outputs unknown at start %0d", unknown_at_start);
    if (unknown_at_start == 0)
      $error("no control output was unknown at the start, so the run did not start from unknown");
    if (port_open > 0.0)
      $display("RESET note req_ready first high at %0.3f ns", port_open);
    else
      $display("RESET note req_ready stayed low");
    $display("RESET edges %0d outputs %0d unknown %0d", core_edges, OUTPUTS, total);
    $finish;
  end

endmodule
