// Texel gather: quad-order FIFO, per-slice texel buffers, in-order assembly of 16 texels and a two-entry output stage.
module txc_gather
  import txc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_en,

  // SLICE TEXELS
  input  logic [3:0]            slice_tex_valid,
  input  logic [3:0][127:0]     slice_tex_data,
  input  logic [3:0][3:0]       slice_tex_en,
  output logic [3:0]            slice_tex_credit,

  // QUAD ORDER
  input  logic                  order_write,
  input  logic [11:0]           order_data,
  output logic                  order_room,

  // TEXEL PORT
  output logic                  tex_valid,
  input  logic                  tex_ready,
  output logic [511:0]          tex_data,
  output logic [15:0]           tex_en,

  // STATUS
  output logic                  evt_tex_transfer,
  output logic                  idle
);

  localparam int DEPTH       = GATHER_DEPTH;
  localparam int ORDER_DEPTH = 128;

  typedef struct packed {
    logic [3:0]   en;
    logic [127:0] data;
  } entry_t;

  typedef struct packed {
    logic [15:0]  en;
    logic [511:0] data;
  } quad_t;

  // SPINE REGISTERS AND BUFFERS
  logic [3:0]              in_valid_q;
  entry_t [3:0]            in_entry_q;
  entry_t [3:0][DEPTH-1:0] buffer_q;
  logic [3:0][2:0]         write_ptr_q;
  logic [3:0][2:0]         read_ptr_q;
  logic [3:0][3:0]         count_q;
  logic [3:0][3:0]         credit_pending_q;
  logic [3:0][3:0]         credit_total;
  logic [3:0]              credit_q;

  // QUAD-ORDER FIFO
  logic [6:0]      order_write_ptr_q;
  logic [6:0]      order_read_ptr_q;
  logic [7:0]      order_stored_q;
  logic [7:0]      order_total_q;
  logic [7:0]      order_stored_next;
  logic [7:0]      order_total_next;
  logic            order_read;
  logic [63:0]     order_read_data;
  logic            fetch_valid_q;
  logic            fetch_to_head;
  logic            head_valid_q;
  logic [3:0]      head_en_q;
  logic [3:0][1:0] head_slice_q;
  logic [3:0][1:0] head_rank_q;
  logic [3:0][2:0] head_need_q;
  logic [3:0]      fetch_en;
  logic [3:0][1:0] fetch_slice;
  logic [3:0][1:0] fetch_rank;
  logic [3:0][2:0] fetch_need;

  // ASSEMBLY
  logic            quad_ready;
  logic            fire;
  logic [3:0]      slice_ready;
  logic [3:0][2:0] pop;
  entry_t [3:0]    lane;
  quad_t           assembled;

  // OUTPUT STAGE
  logic            taken;
  logic            hold;
  logic            output_load;
  logic            skid_load;
  quad_t           output_next;
  logic            tex_valid_q;
  logic [511:0]    tex_data_q;
  logic [15:0]     tex_en_q;
  logic            tex_clk;
  logic            skid_valid_q;
  quad_t           skid_q;
  logic            skid_clk;

  // SPINE INPUT AND BUFFER STORAGE
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic   in_clk;
    entry_t in_q;

    txc_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (slice_tex_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_q.en   <= slice_tex_en[s];
      in_q.data <= slice_tex_data[s];
    end

    assign in_entry_q[s] = in_q;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic   entry_clk;
      entry_t entry_q;

      txc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_valid_q[s] && write_ptr_q[s] == 3'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= in_entry_q[s];
      end

      assign buffer_q[s][e] = entry_q;
    end
  end

  // QUAD-ORDER RAM
  txc_fifo_ram u_order_ram (
    .clk        (clk),
    .read_en    (order_read),
    .read_addr  (order_read_ptr_q),
    .read_data  (order_read_data),
    .write_en   (order_write),
    .write_addr (order_write_ptr_q),
    .write_data ({52'd0, order_data})
  );

  assign order_room = order_total_q != 8'(ORDER_DEPTH);

  // FETCHED ENTRY DECODE
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      fetch_en[r]    = order_read_data[8 + r];
      fetch_slice[r] = order_read_data[2*r +: 2];
    end

    for (int r = 0; r < 4; r++) begin
      fetch_rank[r] = 2'd0;
      for (int q = 0; q < r; q++) begin
        if (fetch_en[q] && fetch_slice[q] == fetch_slice[r]) begin
          fetch_rank[r] = fetch_rank[r] + 2'd1;
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      fetch_need[s] = 3'd0;
      for (int r = 0; r < 4; r++) begin
        if (fetch_en[r] && fetch_slice[r] == 2'(s)) begin
          fetch_need[s] = fetch_need[s] + 3'd1;
        end
      end
    end
  end

  // The RAM output register is the fetch stage; it holds while no read is issued.
  assign fetch_to_head = fetch_valid_q & (!head_valid_q | fire);
  assign order_read    = (order_stored_q != 8'd0) & (!fetch_valid_q | fetch_to_head);

  // The counts move by one at most, so the late write, read and fire select between
  // neighbours of the registered count instead of entering a carry chain.
  always_comb begin
    case ({order_write, order_read})
      2'b10:   order_stored_next = order_stored_q + 8'd1;
      2'b01:   order_stored_next = order_stored_q - 8'd1;
      default: order_stored_next = order_stored_q;
    endcase
    case ({order_write, fire})
      2'b10:   order_total_next = order_total_q + 8'd1;
      2'b01:   order_total_next = order_total_q - 8'd1;
      default: order_total_next = order_total_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_ptr_q <= '0;
      order_read_ptr_q  <= '0;
      order_stored_q    <= '0;
      order_total_q     <= '0;
      fetch_valid_q     <= 1'b0;
      head_valid_q      <= 1'b0;
    end else begin
      order_write_ptr_q <= order_write_ptr_q + {6'd0, order_write};
      order_read_ptr_q  <= order_read_ptr_q + {6'd0, order_read};
      order_stored_q    <= order_stored_next;
      order_total_q     <= order_total_next;
      fetch_valid_q     <= order_read | (fetch_valid_q & !fetch_to_head);
      head_valid_q      <= fetch_to_head | (head_valid_q & !fire);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_to_head) begin
      head_en_q    <= fetch_en;
      head_slice_q <= fetch_slice;
      head_rank_q  <= fetch_rank;
      head_need_q  <= fetch_need;
    end
  end

  // ASSEMBLY
  // Request r of the head quad takes entry rank r of its slice, counted from
  // the oldest; the entry in the spine register follows the stored ones.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_ready[s] = {1'b0, head_need_q[s]} <= (count_q[s] + {3'd0, in_valid_q[s]});
    end
    quad_ready = head_valid_q & (&slice_ready);

    for (int r = 0; r < 4; r++) begin
      lane[r] = '0;
      for (int s = 0; s < 4; s++) begin
        if (head_en_q[r] && head_slice_q[r] == 2'(s)) begin
          if ({2'd0, head_rank_q[r]} < count_q[s]) begin
            for (int e = 0; e < DEPTH; e++) begin
              if (3'(read_ptr_q[s] + {1'b0, head_rank_q[r]}) == 3'(e)) begin
                lane[r] = lane[r] | buffer_q[s][e];
              end
            end
          end else begin
            lane[r] = lane[r] | in_entry_q[s];
          end
        end
      end
    end
  end

  // The assembly advances on the registered room of the output stage, so the late
  // tex_ready reaches only the output stage's load enables and valid flops.
  assign fire = quad_ready & !skid_valid_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s]          = fire ? head_need_q[s] : 3'd0;
      credit_total[s] = credit_pending_q[s] + {1'b0, pop[s]};
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      assembled.data[128*r +: 128] = lane[r].data;
      assembled.en[4*r +: 4]       = lane[r].en;
    end
  end

  // OUTPUT STAGE
  // A quad assembled while the output register waits goes to the skid register,
  // which then refills the output register at the transfer.
  assign taken       = tex_valid_q & port_en & tex_ready;
  assign hold        = tex_valid_q & !taken;
  assign output_load = !hold & (skid_valid_q | fire);
  assign skid_load   = hold & fire;
  assign output_next = skid_valid_q ? skid_q : assembled;

  // The output register's clock also opens in reset, so that tex_en clears
  // without a select after tex_ready.
  txc_clock_gate u_tex_gate (
    .clk         (clk),
    .enable      (output_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tex_clk)
  );

  txc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge tex_clk) begin
    tex_data_q <= output_next.data;
    if (!rst_n) begin
      tex_en_q <= '0;
    end else begin
      tex_en_q <= output_next.en;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= assembled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tex_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      tex_valid_q  <= hold | skid_valid_q | fire;
      skid_valid_q <= hold & (skid_valid_q | fire);
    end
  end

  assign tex_valid = tex_valid_q & port_en;
  assign tex_data  = tex_data_q;
  assign tex_en    = tex_en_q;

  // BUFFER POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q       <= '0;
      write_ptr_q      <= '0;
      read_ptr_q       <= '0;
      count_q          <= '0;
      credit_pending_q <= {4{4'(DEPTH)}};
      credit_q         <= '0;
    end else begin
      in_valid_q <= slice_tex_valid;
      for (int s = 0; s < 4; s++) begin
        write_ptr_q[s]      <= write_ptr_q[s] + {2'd0, in_valid_q[s]};
        read_ptr_q[s]       <= read_ptr_q[s] + pop[s];
        count_q[s]          <= count_q[s] + {3'd0, in_valid_q[s]} - {1'b0, pop[s]};
        credit_q[s]         <= credit_total[s] != 4'd0;
        credit_pending_q[s] <= credit_total[s] - {3'd0, credit_total[s] != 4'd0};
      end
    end
  end

  assign slice_tex_credit = credit_q;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_tex_transfer <= 1'b0;
    end else begin
      evt_tex_transfer <= taken;
    end
  end

  // The skid register is full only behind a full output register.
  assign idle = (order_total_q == 8'd0) & (count_q == '0) & !(|in_valid_q) & !tex_valid_q;

endmodule
