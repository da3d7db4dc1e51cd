// Miss table: per-slice miss queues, id allocation and the L2 request register.
module txc_miss_table
  import txc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_en,
  input  logic [6:0]            miss_limit,

  // SLICE MISSES
  input  logic [3:0]            slice_miss_valid,
  input  logic [3:0][SET_W-1:0] slice_miss_set,
  input  logic [3:0][TAG_W-1:0] slice_miss_tag,
  input  logic [3:0][WAY_W-1:0] slice_miss_way,
  output logic [3:0]            slice_miss_credit,

  // L2 REQUEST PORT
  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic [LINE_W-1:0]     l2_req_line,
  output logic [ID_W-1:0]       l2_req_id,

  // FILL LOOKUP
  input  logic                  lookup_en,
  input  logic [ID_W-1:0]       lookup_id,
  output logic                  lookup_valid,
  output logic                  lookup_first,
  output logic [63:0]           lookup_data,

  // STATUS
  output logic [6:0]            outstanding,
  output logic                  idle
);

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
  } miss_t;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [ID_W-1:0]   id;
  } request_t;

  localparam int DEPTH = MISS_QUEUE_DEPTH;

  // SPINE REGISTERS
  logic [3:0]  in_valid_q;
  miss_t [3:0] in_miss_q;

  // QUEUES
  miss_t [3:0][DEPTH-1:0] queue_q;
  logic [3:0][1:0] write_ptr_q;
  logic [3:0][1:0] read_ptr_q;
  logic [3:0][2:0] occupancy_q;
  logic [3:0][2:0] credit_pending_q;
  logic [3:0]      credit_q;

  // OUTSTANDING IDS
  logic [MISSES-1:0] valid_q;
  logic [MISSES-1:0] first_q;
  logic [6:0]        outstanding_q;
  logic [1:0]        last_grant_q;

  // OUTPUT REGISTERS
  logic     out_valid_q;
  request_t out_q;
  logic     stage_valid_q;
  request_t stage_q;

  // CONTROL
  logic [3:0]     nonempty;
  logic [1:0]     grant;
  logic           any_request;
  logic           any_free;
  logic [ID_W-1:0] free_id;
  logic           slot_ok;
  logic           alloc;
  logic [3:0]     pop;
  miss_t          grant_miss;
  request_t       alloc_request;
  logic           alloc_to_out;
  logic           alloc_to_stage;
  logic           taken;
  logic           stage_to_out;
  logic           out_load;
  logic           release_id;

  // SPINE INPUT
  for (genvar s = 0; s < 4; s++) begin : g_input
    logic  in_clk;
    miss_t in_q;

    txc_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (slice_miss_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_q.tag <= slice_miss_tag[s];
      in_q.set <= slice_miss_set[s];
      in_q.way <= slice_miss_way[s];
    end

    assign in_miss_q[s] = in_q;
  end

  // QUEUE STORAGE
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (in_valid_q[s]) begin
        queue_q[s][write_ptr_q[s]] <= in_miss_q[s];
      end
    end
  end

  // ROUND ROBIN ARBITER
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      nonempty[s] = occupancy_q[s] != 3'd0;
    end
    any_request = |nonempty;
    grant       = last_grant_q;
    for (int step = 4; step >= 1; step--) begin
      if (nonempty[2'(last_grant_q + 2'(step))]) begin
        grant = 2'(last_grant_q + 2'(step));
      end
    end
  end

  // LOWEST FREE ID
  always_comb begin
    any_free = !(&valid_q);
    free_id  = '0;
    for (int i = MISSES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_id = ID_W'(i);
      end
    end
  end

  // ALLOCATION
  assign slot_ok = !(out_valid_q & stage_valid_q);
  assign alloc   = any_request & any_free & (outstanding_q < miss_limit) & slot_ok;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s] = alloc & (grant == 2'(s));
    end
  end

  assign grant_miss         = queue_q[grant][read_ptr_q[grant]];
  assign alloc_request.line = {grant_miss.tag, grant_miss.set, grant};
  assign alloc_request.id   = free_id;

  // MISS RAM
  txc_miss_ram u_ram (
    .clk        (clk),
    .read_en    (lookup_en),
    .read_addr  (lookup_id),
    .read_data  (lookup_data),
    .write_en   (alloc),
    .write_addr (free_id),
    .write_data ({32'd0, alloc_request.line, grant_miss.way})
  );

  // FLAG LOOKUP
  assign lookup_valid = valid_q[lookup_id];
  assign lookup_first = first_q[lookup_id];
  assign release_id   = lookup_en & lookup_valid & lookup_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q       <= '0;
      first_q       <= '0;
      outstanding_q <= '0;
    end else begin
      if (lookup_en && lookup_valid) begin
        if (lookup_first) begin
          valid_q[lookup_id] <= 1'b0;
        end else begin
          first_q[lookup_id] <= 1'b1;
        end
      end
      if (alloc) begin
        valid_q[free_id] <= 1'b1;
        first_q[free_id] <= 1'b0;
      end
      outstanding_q <= outstanding_q + {6'd0, alloc} - {6'd0, release_id};
    end
  end

  // QUEUE POINTERS, ARBITER AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q       <= '0;
      write_ptr_q      <= '0;
      read_ptr_q       <= '0;
      occupancy_q      <= '0;
      last_grant_q     <= '0;
      credit_pending_q <= {4{3'(DEPTH)}};
      credit_q         <= '0;
    end else begin
      in_valid_q <= slice_miss_valid;
      for (int s = 0; s < 4; s++) begin
        write_ptr_q[s]      <= write_ptr_q[s] + {1'b0, in_valid_q[s]};
        read_ptr_q[s]       <= read_ptr_q[s] + {1'b0, pop[s]};
        occupancy_q[s]      <= occupancy_q[s] + {2'd0, in_valid_q[s]} - {2'd0, pop[s]};
        credit_q[s]         <= (credit_pending_q[s] != 3'd0) | pop[s];
        credit_pending_q[s] <= credit_pending_q[s] - {2'd0, (credit_pending_q[s] != 3'd0) & !pop[s]};
      end
      if (alloc) begin
        last_grant_q <= grant;
      end
    end
  end

  assign slice_miss_credit = credit_q;

  // L2 REQUEST REGISTERS
  assign taken          = out_valid_q & port_en & l2_req_ready;
  assign alloc_to_out   = alloc & !out_valid_q & !stage_valid_q;
  assign alloc_to_stage = alloc & !alloc_to_out;
  assign stage_to_out   = stage_valid_q & (!out_valid_q | taken);
  assign out_load       = alloc_to_out | stage_to_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      stage_valid_q <= 1'b0;
    end else begin
      out_valid_q   <= out_load | (out_valid_q & !taken);
      stage_valid_q <= alloc_to_stage | (stage_valid_q & !stage_to_out);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else if (out_load) begin
      out_q <= stage_valid_q ? stage_q : alloc_request;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_to_stage) begin
      stage_q <= alloc_request;
    end
  end

  assign l2_req_valid = out_valid_q & port_en;
  assign l2_req_line  = out_q.line;
  assign l2_req_id    = out_q.id;

  assign outstanding = outstanding_q;
  assign idle = !(|in_valid_q) & (occupancy_q == '0) & (outstanding_q == 7'd0) & !out_valid_q & !stage_valid_q;

endmodule
