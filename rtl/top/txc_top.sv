// Texel cache top: request crossbar, miss table, fill router, gather, ring node and four slices.
module txc_top (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,

  // QUAD REQUESTS
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_en,
  input  logic [119:0] req_line,
  input  logic [63:0]  req_sel,
  input  logic [15:0]  req_sel_en,

  // TEXELS
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [511:0] tex_data,
  output logic [15:0]  tex_en,

  // L2 MISS REQUESTS
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [29:0]  l2_req_line,
  output logic [5:0]   l2_req_id,

  // L2 FILL BEATS
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [5:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [255:0] l2_fill_data,

  // REGISTER RING
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic [7:0]   ring_node_id
);

  import txc_pkg::*;

  localparam int UNITS = 5;

  // RESET AND PORT ENABLE
  logic             slice_rst_n;
  logic [UNITS-1:0] unit_rst_n;
  logic             port_en;
  logic             config_loaded;

  // SLICE SPINE
  logic [3:0]             slice_req_valid;
  logic [3:0][SET_W-1:0]  slice_req_set;
  logic [3:0][TAG_W-1:0]  slice_req_tag;
  logic [3:0][15:0]       slice_req_sel;
  logic [3:0][3:0]        slice_req_sel_en;
  logic [3:0]             slice_req_credit;
  logic [3:0]             slice_tex_valid;
  logic [3:0][127:0]      slice_tex_data;
  logic [3:0][3:0]        slice_tex_en;
  logic [3:0]             slice_tex_credit;
  logic [3:0]             slice_miss_valid;
  logic [3:0][SET_W-1:0]  slice_miss_set;
  logic [3:0][TAG_W-1:0]  slice_miss_tag;
  logic [3:0][WAY_W-1:0]  slice_miss_way;
  logic [3:0]             slice_miss_credit;
  logic [3:0]             slice_fill_valid;
  logic [SET_W-1:0]       slice_fill_set;
  logic [WAY_W-1:0]       slice_fill_way;
  logic                   slice_fill_beat;
  logic                   slice_fill_last;
  logic [BEAT_W-1:0]      slice_fill_data;
  logic [3:0]             slice_fill_credit;
  logic [3:0]             slice_evt_hit;
  logic [3:0]             slice_evt_miss;
  logic [3:0]             slice_evt_stall;
  logic [3:0]             slice_evt_conflict;
  logic [3:0]             slice_cfg_invalidate;
  logic [3:0]             slice_cfg_idle;

  // TOP UNITS
  logic             hold;
  logic             order_room;
  logic             order_write;
  logic [11:0]      order_data;
  logic [6:0]       miss_limit;
  logic             lookup_en;
  logic [ID_W-1:0]  lookup_id;
  logic             lookup_valid;
  logic             lookup_first;
  logic [63:0]      lookup_data;
  logic [2:0]       evt_requests;
  logic             evt_fill_beat;
  logic             evt_dropped_beat;
  logic             evt_tex_transfer;
  logic             xbar_idle;
  logic             miss_idle;
  logic             fill_idle;
  logic             gather_idle;

  // RING CROSSING
  logic             cfg_req;
  logic [8:0]       cfg_data;
  logic             cfg_ack;
  logic             cfg_pull;
  logic             snap_req;
  logic             snap_ack;
  logic [264:0]     snap_data;
  logic [6:0]       miss_outstanding;

  // RESET
  txc_reset #(
    .UNITS (UNITS)
  ) u_reset (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .config_loaded (config_loaded),
    .slice_rst_n   (slice_rst_n),
    .unit_rst_n    (unit_rst_n),
    .port_en       (port_en)
  );

  // REQUEST CROSSBAR
  txc_req_xbar u_req_xbar (
    .clk              (core_clk),
    .rst_n            (unit_rst_n[0]),
    .scan_en          (scan_en),
    .port_en          (port_en),
    .hold             (hold),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_en           (req_en),
    .req_line         (req_line),
    .req_sel          (req_sel),
    .req_sel_en       (req_sel_en),
    .slice_req_valid  (slice_req_valid),
    .slice_req_set    (slice_req_set),
    .slice_req_tag    (slice_req_tag),
    .slice_req_sel    (slice_req_sel),
    .slice_req_sel_en (slice_req_sel_en),
    .slice_req_credit (slice_req_credit),
    .order_room       (order_room),
    .order_write      (order_write),
    .order_data       (order_data),
    .evt_requests     (evt_requests),
    .idle             (xbar_idle)
  );

  // MISS TABLE
  txc_miss_table u_miss_table (
    .clk               (core_clk),
    .rst_n             (unit_rst_n[1]),
    .scan_en           (scan_en),
    .port_en           (port_en),
    .miss_limit        (miss_limit),
    .slice_miss_valid  (slice_miss_valid),
    .slice_miss_set    (slice_miss_set),
    .slice_miss_tag    (slice_miss_tag),
    .slice_miss_way    (slice_miss_way),
    .slice_miss_credit (slice_miss_credit),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_line       (l2_req_line),
    .l2_req_id         (l2_req_id),
    .lookup_en         (lookup_en),
    .lookup_id         (lookup_id),
    .lookup_valid      (lookup_valid),
    .lookup_first      (lookup_first),
    .lookup_data       (lookup_data),
    .outstanding       (miss_outstanding),
    .idle              (miss_idle)
  );

  // FILL ROUTER
  txc_fill_router u_fill_router (
    .clk               (core_clk),
    .rst_n             (unit_rst_n[2]),
    .scan_en           (scan_en),
    .port_en           (port_en),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .lookup_en         (lookup_en),
    .lookup_id         (lookup_id),
    .lookup_valid      (lookup_valid),
    .lookup_first      (lookup_first),
    .lookup_data       (lookup_data),
    .slice_fill_valid  (slice_fill_valid),
    .slice_fill_set    (slice_fill_set),
    .slice_fill_way    (slice_fill_way),
    .slice_fill_beat   (slice_fill_beat),
    .slice_fill_last   (slice_fill_last),
    .slice_fill_data   (slice_fill_data),
    .slice_fill_credit (slice_fill_credit),
    .evt_fill_beat     (evt_fill_beat),
    .evt_dropped_beat  (evt_dropped_beat),
    .idle              (fill_idle)
  );

  // GATHER
  txc_gather u_gather (
    .clk              (core_clk),
    .rst_n            (unit_rst_n[3]),
    .scan_en          (scan_en),
    .port_en          (port_en),
    .slice_tex_valid  (slice_tex_valid),
    .slice_tex_data   (slice_tex_data),
    .slice_tex_en     (slice_tex_en),
    .slice_tex_credit (slice_tex_credit),
    .order_write      (order_write),
    .order_data       (order_data),
    .order_room       (order_room),
    .tex_valid        (tex_valid),
    .tex_ready        (tex_ready),
    .tex_data         (tex_data),
    .tex_en           (tex_en),
    .evt_tex_transfer (evt_tex_transfer),
    .idle             (gather_idle)
  );

  // CORE CONTROL
  txc_core_ctrl u_core_ctrl (
    .clk                  (core_clk),
    .rst_n                (unit_rst_n[4]),
    .scan_en              (scan_en),
    .port_en              (port_en),
    .cfg_req              (cfg_req),
    .cfg_data             (cfg_data),
    .cfg_ack              (cfg_ack),
    .cfg_pull             (cfg_pull),
    .snap_req             (snap_req),
    .snap_ack             (snap_ack),
    .snap_data            (snap_data),
    .miss_limit           (miss_limit),
    .miss_outstanding     (miss_outstanding),
    .config_loaded        (config_loaded),
    .hold                 (hold),
    .slice_evt_hit        (slice_evt_hit),
    .slice_evt_miss       (slice_evt_miss),
    .slice_evt_stall      (slice_evt_stall),
    .slice_evt_conflict   (slice_evt_conflict),
    .evt_requests         (evt_requests),
    .evt_fill_beat        (evt_fill_beat),
    .evt_dropped_beat     (evt_dropped_beat),
    .evt_tex_transfer     (evt_tex_transfer),
    .slice_cfg_idle       (slice_cfg_idle),
    .units_idle           (xbar_idle & miss_idle & fill_idle & gather_idle),
    .slice_cfg_invalidate (slice_cfg_invalidate)
  );

  // RING NODE
  txc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_pull       (cfg_pull),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_data      (snap_data)
  );

  // SLICES
  txc_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .req_valid      (slice_req_valid[0]),
    .req_set        (slice_req_set[0]),
    .req_tag        (slice_req_tag[0]),
    .req_sel        (slice_req_sel[0]),
    .req_sel_en     (slice_req_sel_en[0]),
    .req_credit     (slice_req_credit[0]),
    .tex_valid      (slice_tex_valid[0]),
    .tex_data       (slice_tex_data[0]),
    .tex_en         (slice_tex_en[0]),
    .tex_credit     (slice_tex_credit[0]),
    .miss_valid     (slice_miss_valid[0]),
    .miss_set       (slice_miss_set[0]),
    .miss_tag       (slice_miss_tag[0]),
    .miss_way       (slice_miss_way[0]),
    .miss_credit    (slice_miss_credit[0]),
    .fill_valid     (slice_fill_valid[0]),
    .fill_set       (slice_fill_set),
    .fill_way       (slice_fill_way),
    .fill_beat      (slice_fill_beat),
    .fill_last      (slice_fill_last),
    .fill_data      (slice_fill_data),
    .fill_credit    (slice_fill_credit[0]),
    .evt_hit        (slice_evt_hit[0]),
    .evt_miss       (slice_evt_miss[0]),
    .evt_stall      (slice_evt_stall[0]),
    .evt_conflict   (slice_evt_conflict[0]),
    .cfg_invalidate (slice_cfg_invalidate[0]),
    .cfg_idle       (slice_cfg_idle[0])
  );

  txc_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .req_valid      (slice_req_valid[1]),
    .req_set        (slice_req_set[1]),
    .req_tag        (slice_req_tag[1]),
    .req_sel        (slice_req_sel[1]),
    .req_sel_en     (slice_req_sel_en[1]),
    .req_credit     (slice_req_credit[1]),
    .tex_valid      (slice_tex_valid[1]),
    .tex_data       (slice_tex_data[1]),
    .tex_en         (slice_tex_en[1]),
    .tex_credit     (slice_tex_credit[1]),
    .miss_valid     (slice_miss_valid[1]),
    .miss_set       (slice_miss_set[1]),
    .miss_tag       (slice_miss_tag[1]),
    .miss_way       (slice_miss_way[1]),
    .miss_credit    (slice_miss_credit[1]),
    .fill_valid     (slice_fill_valid[1]),
    .fill_set       (slice_fill_set),
    .fill_way       (slice_fill_way),
    .fill_beat      (slice_fill_beat),
    .fill_last      (slice_fill_last),
    .fill_data      (slice_fill_data),
    .fill_credit    (slice_fill_credit[1]),
    .evt_hit        (slice_evt_hit[1]),
    .evt_miss       (slice_evt_miss[1]),
    .evt_stall      (slice_evt_stall[1]),
    .evt_conflict   (slice_evt_conflict[1]),
    .cfg_invalidate (slice_cfg_invalidate[1]),
    .cfg_idle       (slice_cfg_idle[1])
  );

  txc_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .req_valid      (slice_req_valid[2]),
    .req_set        (slice_req_set[2]),
    .req_tag        (slice_req_tag[2]),
    .req_sel        (slice_req_sel[2]),
    .req_sel_en     (slice_req_sel_en[2]),
    .req_credit     (slice_req_credit[2]),
    .tex_valid      (slice_tex_valid[2]),
    .tex_data       (slice_tex_data[2]),
    .tex_en         (slice_tex_en[2]),
    .tex_credit     (slice_tex_credit[2]),
    .miss_valid     (slice_miss_valid[2]),
    .miss_set       (slice_miss_set[2]),
    .miss_tag       (slice_miss_tag[2]),
    .miss_way       (slice_miss_way[2]),
    .miss_credit    (slice_miss_credit[2]),
    .fill_valid     (slice_fill_valid[2]),
    .fill_set       (slice_fill_set),
    .fill_way       (slice_fill_way),
    .fill_beat      (slice_fill_beat),
    .fill_last      (slice_fill_last),
    .fill_data      (slice_fill_data),
    .fill_credit    (slice_fill_credit[2]),
    .evt_hit        (slice_evt_hit[2]),
    .evt_miss       (slice_evt_miss[2]),
    .evt_stall      (slice_evt_stall[2]),
    .evt_conflict   (slice_evt_conflict[2]),
    .cfg_invalidate (slice_cfg_invalidate[2]),
    .cfg_idle       (slice_cfg_idle[2])
  );

  txc_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .req_valid      (slice_req_valid[3]),
    .req_set        (slice_req_set[3]),
    .req_tag        (slice_req_tag[3]),
    .req_sel        (slice_req_sel[3]),
    .req_sel_en     (slice_req_sel_en[3]),
    .req_credit     (slice_req_credit[3]),
    .tex_valid      (slice_tex_valid[3]),
    .tex_data       (slice_tex_data[3]),
    .tex_en         (slice_tex_en[3]),
    .tex_credit     (slice_tex_credit[3]),
    .miss_valid     (slice_miss_valid[3]),
    .miss_set       (slice_miss_set[3]),
    .miss_tag       (slice_miss_tag[3]),
    .miss_way       (slice_miss_way[3]),
    .miss_credit    (slice_miss_credit[3]),
    .fill_valid     (slice_fill_valid[3]),
    .fill_set       (slice_fill_set),
    .fill_way       (slice_fill_way),
    .fill_beat      (slice_fill_beat),
    .fill_last      (slice_fill_last),
    .fill_data      (slice_fill_data),
    .fill_credit    (slice_fill_credit[3]),
    .evt_hit        (slice_evt_hit[3]),
    .evt_miss       (slice_evt_miss[3]),
    .evt_stall      (slice_evt_stall[3]),
    .evt_conflict   (slice_evt_conflict[3]),
    .cfg_invalidate (slice_cfg_invalidate[3]),
    .cfg_idle       (slice_cfg_idle[3])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis; until then their inputs
  // are unread and their outputs are tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in     = scan_in[36:32];
  assign scan_out[36:32] = '0;

endmodule
