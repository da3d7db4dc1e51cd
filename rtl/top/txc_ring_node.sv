// Register ring node: output queue, ring registers, counter shadows and the crossings to the core.
module txc_ring_node
  import txc_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // RING
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic                   ring_in_write,
  input  logic                   ring_in_ack,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic                   ring_out_write,
  output logic                   ring_out_ack,
  output logic [RING_ADDR_W-1:0] ring_out_addr,
  output logic [RING_DATA_W-1:0] ring_out_data,
  input  logic [7:0]             ring_node_id,

  // CORE CROSSING
  output logic                   cfg_req,
  output logic [8:0]             cfg_data,
  input  logic                   cfg_ack,
  input  logic                   cfg_pull,
  output logic                   snap_req,
  input  logic                   snap_ack,
  input  logic [264:0]           snap_data
);

  localparam int COUNTERS = 8;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_SETUP,
    CFG_REQUEST
  } cfg_state_t;

  typedef struct packed {
    logic                   write;
    logic                   ack;
    logic [RING_ADDR_W-1:0] addr;
    logic [RING_DATA_W-1:0] data;
  } packet_t;

  // RESET
  logic    rst_sync_n;
  logic    rst_n_q;

  // OUTPUT QUEUE
  logic    ready_q;
  logic    head_valid_q;
  packet_t head_q;
  logic    spare_valid_q;                 // second entry, behind the head
  packet_t spare_q;
  logic    take;
  logic    send;
  logic    head_load;
  logic    spare_load;
  logic    spare_valid_next;

  // DECODE
  logic    hit;
  logic [7:0] offset;
  logic    write_ctrl;
  logic    write_cmd;
  logic [RING_DATA_W-1:0] read_value;
  packet_t taken;

  // RING REGISTERS
  logic [6:0] ctrl_limit_q;
  logic       ctrl_count_enable_q;
  logic       cmd_invalidate_q;
  logic       status_done_q;
  logic [COUNTERS-1:0][31:0] shadow_counter_q;
  logic       shadow_ready_q;
  logic       shadow_inv_done_q;
  logic [6:0] shadow_peak_q;
  logic       config_current;

  // CONFIGURATION TRANSFER
  cfg_state_t cfg_state_q;
  logic       cfg_pending_q;
  logic       cfg_req_q;
  logic [8:0] cfg_data_q;
  logic       cfg_ack_sync;
  logic       pull_sync;
  logic       pull_seen_q;
  logic       cfg_load;
  logic       inv_complete;

  // SNAPSHOT TRANSFER
  logic       snap_req_q;
  logic       snap_ack_sync;
  logic       snap_clean_q;
  logic       snap_fresh_q;
  logic       snap_land;

  // RESET SYNCHRONIZER
  txc_reset_sync u_reset_sync (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    rst_n_q <= rst_sync_n;
  end

  // HANDSHAKES
  // Both handshake outputs are ANDed with the reset flop, so they fall on the
  // edge at which the ring logic enters reset and no packet moves after it.
  assign ring_in_ready  = ready_q & rst_n_q;
  assign ring_out_valid = head_valid_q & rst_n_q;
  assign take           = ring_in_valid & ring_in_ready;
  assign send           = ring_out_valid & ring_out_ready;

  // DECODE
  assign hit        = ring_in_addr[15:8] == ring_node_id;
  assign offset     = ring_in_addr[7:0];
  assign write_ctrl = take & hit & ring_in_write & (offset == 8'h04);
  assign write_cmd  = take & hit & ring_in_write & (offset == 8'h08);

  always_comb begin
    read_value = '0;
    case (offset)
      8'h00:   read_value = {24'h545843, ring_node_id};
      8'h04:   read_value = {23'd0, ctrl_count_enable_q, 1'b0, ctrl_limit_q};
      8'h08:   read_value = {31'd0, cmd_invalidate_q};
      8'h0C:   read_value = {29'd0, config_current, shadow_ready_q, status_done_q};
      8'h10:   read_value = shadow_counter_q[0];
      8'h14:   read_value = shadow_counter_q[1];
      8'h18:   read_value = shadow_counter_q[2];
      8'h1C:   read_value = shadow_counter_q[3];
      8'h20:   read_value = shadow_counter_q[4];
      8'h24:   read_value = shadow_counter_q[5];
      8'h28:   read_value = shadow_counter_q[6];
      8'h2C:   read_value = shadow_counter_q[7];
      8'h30:   read_value = {25'd0, shadow_peak_q};
      default: read_value = '0;
    endcase
  end

  // EXECUTE
  always_comb begin
    taken.write = ring_in_write;
    taken.ack   = ring_in_ack;
    taken.addr  = ring_in_addr;
    taken.data  = ring_in_data;
    if (hit) begin
      taken.ack = 1'b1;
      if (!ring_in_write) begin
        taken.data = read_value;
      end
    end
  end

  // OUTPUT QUEUE
  // Ready is high only while the queue holds at most one packet, so a packet
  // is never taken into a full queue whatever ring_out_ready does.
  assign head_load        = take & (!head_valid_q | send);
  assign spare_load       = take & head_valid_q & !send;
  assign spare_valid_next = spare_load | (spare_valid_q & !send);

  always_ff @(posedge ring_clk) begin
    if (!rst_n_q) begin
      ready_q       <= 1'b0;
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q       <= !spare_valid_next;
      head_valid_q  <= take | spare_valid_q | (head_valid_q & !send);
      spare_valid_q <= spare_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n_q) begin
      head_q <= '0;
    end else if (send && spare_valid_q) begin
      head_q <= spare_q;
    end else if (head_load) begin
      head_q <= taken;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (spare_load) begin
      spare_q <= taken;
    end
  end

  assign ring_out_write = head_q.write;
  assign ring_out_ack   = head_q.ack;
  assign ring_out_addr  = head_q.addr;
  assign ring_out_data  = head_q.data;

  // SYNCHRONIZERS
  txc_sync u_cfg_ack_sync (
    .clk      (ring_clk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  txc_sync u_pull_sync (
    .clk      (ring_clk),
    .async_in (cfg_pull),
    .sync_out (pull_sync)
  );

  txc_sync u_snap_ack_sync (
    .clk      (ring_clk),
    .async_in (snap_ack),
    .sync_out (snap_ack_sync)
  );

  // CONFIGURATION TRANSFER
  // Done counts only from a snapshot requested after the last transfer landed,
  // so a done flag left from an earlier invalidate is never taken for this one.
  assign cfg_load       = (cfg_state_q == CFG_IDLE) & cfg_pending_q & !cfg_ack_sync;
  assign config_current = (cfg_state_q == CFG_IDLE) & !cfg_pending_q;
  assign inv_complete   = cmd_invalidate_q & snap_fresh_q & shadow_inv_done_q & config_current;

  always_ff @(posedge ring_clk) begin
    if (!rst_n_q) begin
      cfg_state_q   <= CFG_IDLE;
      cfg_pending_q <= 1'b1;
      cfg_req_q     <= 1'b0;
      pull_seen_q   <= 1'b0;
    end else begin
      pull_seen_q <= pull_sync;
      cfg_pending_q <= write_ctrl | write_cmd | inv_complete | (pull_sync & !pull_seen_q) | (cfg_pending_q & !cfg_load);
      case (cfg_state_q)
        CFG_IDLE: begin
          if (cfg_load) begin
            cfg_state_q <= CFG_SETUP;
          end
        end
        CFG_SETUP: begin
          cfg_req_q   <= 1'b1;
          cfg_state_q <= CFG_REQUEST;
        end
        default: begin
          if (cfg_ack_sync) begin
            cfg_req_q   <= 1'b0;
            cfg_state_q <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_load) begin
      cfg_data_q <= {cmd_invalidate_q, ctrl_count_enable_q, ctrl_limit_q};
    end
  end

  assign cfg_req  = cfg_req_q;
  assign cfg_data = cfg_data_q;

  // RING REGISTERS
  always_ff @(posedge ring_clk) begin
    if (!rst_n_q) begin
      ctrl_limit_q        <= 7'h40;
      ctrl_count_enable_q <= 1'b1;
      cmd_invalidate_q    <= 1'b0;
      status_done_q       <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_limit_q        <= ring_in_data[6:0];
        ctrl_count_enable_q <= ring_in_data[8];
      end
      if (inv_complete) begin
        cmd_invalidate_q <= 1'b0;
        status_done_q    <= 1'b1;
      end
      if (write_cmd) begin
        status_done_q <= 1'b0;
        if (ring_in_data[0]) begin
          cmd_invalidate_q <= 1'b1;
        end
      end
    end
  end

  // SNAPSHOT TRANSFER
  assign snap_land = snap_req_q & snap_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!rst_n_q) begin
      snap_req_q        <= 1'b0;
      snap_clean_q      <= 1'b0;
      snap_fresh_q      <= 1'b0;
      shadow_counter_q  <= '0;
      shadow_ready_q    <= 1'b0;
      shadow_inv_done_q <= 1'b0;
      shadow_peak_q     <= '0;
    end else begin
      if (!snap_req_q && !snap_ack_sync) begin
        snap_req_q   <= 1'b1;
        snap_clean_q <= (cfg_state_q == CFG_IDLE) & !cfg_load;
      end else if (snap_land) begin
        snap_req_q        <= 1'b0;
        snap_fresh_q      <= snap_clean_q & !cfg_load;
        shadow_counter_q  <= snap_data[255:0];
        shadow_ready_q    <= snap_data[256];
        shadow_inv_done_q <= snap_data[257];
        shadow_peak_q     <= snap_data[264:258];
      end
      if (cfg_load) begin
        snap_clean_q <= 1'b0;
        snap_fresh_q <= 1'b0;
      end
    end
  end

  assign snap_req = snap_req_q;

endmodule
