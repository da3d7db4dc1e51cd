// Core-side control: configuration from the ring, event counters, snapshot and invalidate.
module txc_core_ctrl
  import txc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_en,

  // RING CROSSING
  input  logic         cfg_req,
  input  logic [8:0]   cfg_data,
  output logic         cfg_ack,
  output logic         cfg_pull,
  input  logic         snap_req,
  output logic         snap_ack,
  output logic [264:0] snap_data,

  // CONFIGURATION
  output logic [6:0]   miss_limit,
  input  logic [6:0]   miss_outstanding,
  output logic         config_loaded,
  output logic         hold,

  // EVENTS
  input  logic [3:0]   slice_evt_hit,
  input  logic [3:0]   slice_evt_miss,
  input  logic [3:0]   slice_evt_stall,
  input  logic [3:0]   slice_evt_conflict,
  input  logic [2:0]   evt_requests,
  input  logic         evt_fill_beat,
  input  logic         evt_dropped_beat,
  input  logic         evt_tex_transfer,

  // INVALIDATE
  input  logic [3:0]   slice_cfg_idle,
  input  logic         units_idle,
  output logic [3:0]   slice_cfg_invalidate
);

  localparam int COUNTERS      = 8;
  localparam int DRAIN_CYCLES  = 4;
  localparam int SETTLE_CYCLES = 2;

  // COUNTER INDEX
  localparam int REQUESTS       = 0;
  localparam int HITS           = 1;
  localparam int MISSES_COUNT   = 2;
  localparam int FILL_BEATS     = 3;
  localparam int DROPPED_BEATS  = 4;
  localparam int TAG_STALLS     = 5;
  localparam int BANK_CONFLICTS = 6;
  localparam int TEX_TRANSFERS  = 7;

  logic        cfg_req_sync;
  logic        snap_req_sync;
  logic        cfg_ack_q;
  logic        cfg_pull_q;
  logic        snap_ack_q;
  logic        cfg_copy;
  logic        snap_copy;

  // CONFIGURATION REGISTERS
  logic [6:0]  miss_limit_q;
  logic        count_enable_q;
  logic        inv_req_q;
  logic        inv_req_next;
  logic        inv_done_q;

  // INVALIDATE SEQUENCER
  logic        inv_active_q;
  logic [2:0]  inv_step_q;
  logic [3:0]  invalidate_q;
  logic        inv_finish;
  logic        all_idle;

  // EVENTS AND COUNTERS
  logic [3:0]  hit_q;
  logic [3:0]  miss_q;
  logic [3:0]  stall_q;
  logic [3:0]  conflict_q;
  logic [3:0]  slice_idle_q;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [6:0]   miss_peak_q;
  logic [264:0] snap_data_q;
  logic         snap_clk;

  // SYNCHRONIZERS
  txc_sync u_cfg_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  txc_sync u_snap_req_sync (
    .clk      (clk),
    .async_in (snap_req),
    .sync_out (snap_req_sync)
  );

  // CONFIGURATION HANDSHAKE
  // Data is copied on the rising request; the ring holds it stable until it sees the acknowledge.
  assign cfg_copy     = cfg_req_sync & !cfg_ack_q;
  assign inv_req_next = cfg_copy ? cfg_data[8] : inv_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q      <= 1'b0;
      cfg_pull_q     <= 1'b1;
      miss_limit_q   <= 7'd64;
      count_enable_q <= 1'b1;
      inv_req_q      <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync;
      if (cfg_copy) begin
        cfg_pull_q     <= 1'b0;
        count_enable_q <= cfg_data[7];
        inv_req_q      <= cfg_data[8];
        // Zero and values above 64 allow all 64 misses
        if (cfg_data[6:0] == 7'd0 || cfg_data[6:0] > 7'd64) begin
          miss_limit_q <= 7'd64;
        end else begin
          miss_limit_q <= cfg_data[6:0];
        end
      end
    end
  end

  assign cfg_ack       = cfg_ack_q;
  assign cfg_pull      = cfg_pull_q;
  assign miss_limit    = miss_limit_q;
  assign config_loaded = !cfg_pull_q;

  // INVALIDATE SEQUENCER
  // A started invalidate always runs to its end, even when a ring reset withdraws the request.
  assign all_idle   = (&slice_idle_q) & units_idle;
  assign inv_finish = inv_active_q & (inv_step_q == 3'(DRAIN_CYCLES + SETTLE_CYCLES));
  assign hold       = (inv_req_q & !inv_done_q) | inv_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_active_q <= 1'b0;
      inv_step_q   <= '0;
      invalidate_q <= '0;
      inv_done_q   <= 1'b0;
      slice_idle_q <= '0;
    end else begin
      slice_idle_q <= slice_cfg_idle;
      invalidate_q <= {4{inv_active_q && inv_step_q == 3'(DRAIN_CYCLES)}};

      if (!inv_active_q) begin
        inv_active_q <= inv_req_q & !inv_done_q;
        inv_step_q   <= '0;
      end else if (inv_finish) begin
        inv_active_q <= 1'b0;
      end else if (inv_step_q < 3'(DRAIN_CYCLES) && !all_idle) begin
        inv_step_q <= '0;
      end else begin
        inv_step_q <= inv_step_q + 3'd1;
      end

      if (inv_finish) begin
        inv_done_q <= inv_req_next;
      end else if (cfg_copy && !cfg_data[8]) begin
        inv_done_q <= 1'b0;
      end
    end
  end

  assign slice_cfg_invalidate = invalidate_q;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q      <= '0;
      miss_q     <= '0;
      stall_q    <= '0;
      conflict_q <= '0;
    end else begin
      hit_q      <= slice_evt_hit;
      miss_q     <= slice_evt_miss;
      stall_q    <= slice_evt_stall;
      conflict_q <= slice_evt_conflict;
    end
  end

  // COUNTERS
  always_comb begin
    increment[REQUESTS]       = evt_requests;
    increment[HITS]           = 3'(hit_q[0]) + 3'(hit_q[1]) + 3'(hit_q[2]) + 3'(hit_q[3]);
    increment[MISSES_COUNT]   = 3'(miss_q[0]) + 3'(miss_q[1]) + 3'(miss_q[2]) + 3'(miss_q[3]);
    increment[FILL_BEATS]     = 3'(evt_fill_beat);
    increment[DROPPED_BEATS]  = 3'(evt_dropped_beat);
    increment[TAG_STALLS]     = 3'(stall_q[0]) + 3'(stall_q[1]) + 3'(stall_q[2]) + 3'(stall_q[3]);
    increment[BANK_CONFLICTS] = 3'(conflict_q[0]) + 3'(conflict_q[1]) + 3'(conflict_q[2]) + 3'(conflict_q[3]);
    increment[TEX_TRANSFERS]  = 3'(evt_tex_transfer);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else if (count_enable_q) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_q[i] <= counter_q[i] + 32'(increment[i]);
      end
    end
  end

  // MISS PEAK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_peak_q <= '0;
    end else if (count_enable_q && miss_outstanding > miss_peak_q) begin
      miss_peak_q <= miss_outstanding;
    end
  end

  // SNAPSHOT HANDSHAKE
  // Reset holds the acknowledge low while the ring's request may be high, so
  // the copy is also held off in reset. The word then stays as the ring node
  // last saw it, and the shadows keep their values through a core reset.
  assign snap_copy = snap_req_sync & !snap_ack_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack_q <= 1'b0;
    end else begin
      snap_ack_q <= snap_req_sync;
    end
  end

  txc_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_copy),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_data_q <= {miss_peak_q, inv_done_q, port_en, counter_q};
  end

  assign snap_ack  = snap_ack_q;
  assign snap_data = snap_data_q;

endmodule
