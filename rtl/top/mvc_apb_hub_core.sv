// Register hub, core side
module mvc_apb_hub_core (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         hub_rst,

  // Request from the APB side, held while xfer_req is 1
  input  logic         xfer_req,
  input  logic [2:0]   xfer_op,
  input  logic         xfer_write,
  input  logic [10:0]  xfer_addr,
  input  logic [31:0]  xfer_wdata,
  input  logic [3:0]   xfer_commit,
  input  logic [63:0]  written,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,

  // Window selects and commit
  output logic [63:0]  win_front,
  output logic [63:0]  win_valid,
  input  logic [3:0]   head_commit_open,
  output logic [3:0]   commit_done,
  output logic [31:0]  layout,

  // Global registers and events
  output logic [31:0]  ring_alloc,
  output logic [13:0]  ecc_inject,
  input  logic [3:0]   span_overflow,
  input  logic         ring_overflow,
  input  logic         mark_tag,
  input  logic         font_corrected,
  input  logic         font_uncorrectable,

  // Head register buses
  output logic [3:0]   reg_req_valid,
  output logic         reg_req_write,
  output logic [5:0]   reg_req_addr,
  output logic [31:0]  reg_req_wdata,
  input  logic [3:0]   reg_rsp_valid,
  input  logic [127:0] reg_rsp_rdata,

  // Font and label server
  output logic         store_req_valid,
  output logic         store_req_write,
  output logic         store_req_font,
  output logic [10:0]  store_req_addr,
  output logic [31:0]  store_req_wdata,
  input  logic         store_rsp_valid,
  input  logic [31:0]  store_rsp_rdata
);

  localparam logic [2:0] OP_COMMIT   = 3'd1;
  localparam logic [2:0] OP_GLOBAL   = 3'd2;
  localparam logic [2:0] OP_HEAD     = 3'd3;
  localparam logic [2:0] OP_LABEL    = 3'd4;
  localparam logic [2:0] OP_FONT     = 3'd5;

  localparam logic [31:0] RING_ALLOC_RESET = 32'hFA50FA50;

  typedef enum logic [1:0] {
    S_IDLE,
    S_HEAD,
    S_STORE,
    S_ACK
  } state_t;

  // Synchronise the request
  logic req_sync;

  sync_bit u_req_sync (
    .clk      (clk),
    .rst_sync (hub_rst),
    .d        (xfer_req),
    .q        (req_sync)
  );

  // Register the head answers and commit windows at the boundary
  logic [3:0]  head_rsp_valid;
  logic [3:0]  window_open;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_rsp_valid <= 4'd0;
      window_open <= 4'd0;
    end else begin
      head_rsp_valid <= reg_rsp_valid;
      window_open <= head_commit_open;
    end
  end

  // Decode the held request
  state_t     state;
  logic       start;
  logic [1:0] head;
  logic [2:0] global_index;
  logic       write_ring_alloc;
  logic       write_status;
  logic       write_ecc_inject;

  assign start = (state == S_IDLE) && req_sync;
  assign head = xfer_addr[7:6];
  assign global_index = xfer_addr[2:0];
  assign write_ring_alloc = start && (xfer_op == OP_GLOBAL) && xfer_write && (global_index == 3'd1);
  assign write_status = start && (xfer_op == OP_GLOBAL) && xfer_write && (global_index == 3'd3);
  assign write_ecc_inject = start && (xfer_op == OP_GLOBAL) && xfer_write && (global_index == 3'd4);

  // Global registers
  logic [3:0] span_overflow_seen;
  logic       ring_overflow_seen;
  logic       font_uncorrectable_seen;
  logic       font_corrected_seen;
  logic       mark_tag_seen;
  logic [31:0] status;

  assign status = {20'd0, mark_tag_seen, font_corrected_seen, font_uncorrectable_seen, ring_overflow_seen,
                   span_overflow_seen, 4'd0};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ring_alloc <= RING_ALLOC_RESET;
      ecc_inject <= 14'd0;
    end else begin
      if (write_ring_alloc) begin
        ring_alloc <= xfer_wdata;
      end
      if (write_ecc_inject) begin
        ecc_inject <= {xfer_wdata[14:8], xfer_wdata[6:0]};
      end
    end
  end

  // Set status bits on events and clear them on a one written
  logic [7:0] status_clear;

  assign status_clear = write_status ? xfer_wdata[11:4] : 8'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      span_overflow_seen <= 4'd0;
      ring_overflow_seen <= 1'b0;
      font_uncorrectable_seen <= 1'b0;
      font_corrected_seen <= 1'b0;
      mark_tag_seen <= 1'b0;
    end else begin
      span_overflow_seen <= (span_overflow_seen & ~status_clear[3:0]) | span_overflow;
      ring_overflow_seen <= (ring_overflow_seen && !status_clear[4]) || ring_overflow;
      font_uncorrectable_seen <= (font_uncorrectable_seen && !status_clear[5]) || font_uncorrectable;
      font_corrected_seen <= (font_corrected_seen && !status_clear[6]) || font_corrected;
      mark_tag_seen <= (mark_tag_seen && !status_clear[7]) || mark_tag;
    end
  end

  // Hold each head's commit until the head opens its commit window, at its frame end or in
  // its restart. A commit that arrives in a cycle of the window sets its pending bit only at
  // the end of that cycle, so a one-cycle window at a frame end does not take it.
  logic [3:0]  commit_pending;
  logic [15:0] commit_mask [4];
  logic [3:0]  apply;

  assign apply = commit_pending & window_open;

  always_ff @(posedge clk) begin
    if (hub_rst) begin
      commit_pending <= 4'd0;
      commit_done <= 4'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (start && (xfer_op == OP_COMMIT) && xfer_commit[h]) begin
          commit_pending[h] <= 1'b1;
        end else if (apply[h]) begin
          commit_pending[h] <= 1'b0;
        end
      end
      commit_done <= apply;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (start && (xfer_op == OP_COMMIT) && xfer_commit[h]) begin
        commit_mask[h] <= written[16*h +: 16];
      end
    end
  end

  // Count the commits that took effect on each head
  always_ff @(posedge clk) begin
    if (core_rst) begin
      layout <= 32'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (apply[h]) begin
          layout[8*h +: 8] <= layout[8*h +: 8] + 8'd1;
        end
      end
    end
  end

  // Swap the written windows of a head and mark them valid
  always_ff @(posedge clk) begin
    if (core_rst) begin
      win_front <= 64'd0;
      win_valid <= 64'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (apply[h]) begin
          win_front[16*h +: 16] <= win_front[16*h +: 16] ^ commit_mask[h];
          win_valid[16*h +: 16] <= win_valid[16*h +: 16] | commit_mask[h];
        end
      end
    end
  end

  // Serve the request
  always_ff @(posedge clk) begin
    if (hub_rst) begin
      state <= S_IDLE;
      xfer_ack <= 1'b0;
      reg_req_valid <= 4'd0;
      store_req_valid <= 1'b0;
    end else begin
      reg_req_valid <= 4'd0;
      store_req_valid <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            case (xfer_op)
              OP_HEAD: begin
                reg_req_valid[head] <= 1'b1;
                state <= S_HEAD;
              end
              OP_LABEL, OP_FONT: begin
                store_req_valid <= 1'b1;
                state <= S_STORE;
              end
              default: begin
                xfer_ack <= 1'b1;
                state <= S_ACK;
              end
            endcase
          end
        end

        S_HEAD: begin
          if (head_rsp_valid[head]) begin
            xfer_ack <= 1'b1;
            state <= S_ACK;
          end
        end

        S_STORE: begin
          if (store_rsp_valid) begin
            xfer_ack <= 1'b1;
            state <= S_ACK;
          end
        end

        default: begin
          if (!req_sync) begin
            xfer_ack <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the read data while the acknowledge is up
  always_ff @(posedge clk) begin
    if (start && (xfer_op == OP_GLOBAL)) begin
      case (global_index)
        3'd1: xfer_rdata <= ring_alloc;
        3'd3: xfer_rdata <= status;
        3'd4: xfer_rdata <= {17'd0, ecc_inject[13:7], 1'b0, ecc_inject[6:0]};
        3'd6: xfer_rdata <= layout;
        default: xfer_rdata <= 32'd0;
      endcase
    end else if ((state == S_HEAD) && reg_rsp_valid[head]) begin
      xfer_rdata <= reg_rsp_rdata[32*head +: 32];
    end else if ((state == S_STORE) && store_rsp_valid) begin
      xfer_rdata <= store_rsp_rdata;
    end
  end

  // Drive the head register buses from one set of flops, since one access is out at a time
  always_ff @(posedge clk) begin
    if (start && (xfer_op == OP_HEAD)) begin
      reg_req_write <= xfer_write;
      reg_req_addr <= xfer_addr[5:0];
      reg_req_wdata <= xfer_wdata;
    end
  end

  // Drive the server request
  always_ff @(posedge clk) begin
    if (start) begin
      store_req_write <= xfer_write;
      store_req_font <= (xfer_op == OP_FONT);
      store_req_addr <= (xfer_op == OP_FONT) ? xfer_addr[10:0] : {3'd0, xfer_addr[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      store_req_wdata <= xfer_wdata;
    end
  end

endmodule
