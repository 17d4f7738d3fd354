// Register hub, APB side
module mvc_apb_hub_apb (
  input  logic        clk,
  input  logic        rst,

  // APB4 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Descriptor table write port
  output logic        desc_write_enable,
  output logic [6:0]  desc_write_addr,
  output logic [63:0] desc_write_data,

  // Request to the core side, held while xfer_req is 1
  output logic        xfer_req,
  output logic [2:0]  xfer_op,
  output logic        xfer_write,
  output logic [10:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  output logic [3:0]  xfer_commit,
  output logic [63:0] written,

  // Answer from the core side, held while xfer_ack is 1
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic [63:0] win_front,

  // Commit taken effect on the core side, per head
  input  logic [3:0]  commit_done
);

  localparam logic [2:0] OP_READBACK = 3'd0;
  localparam logic [2:0] OP_COMMIT   = 3'd1;
  localparam logic [2:0] OP_GLOBAL   = 3'd2;
  localparam logic [2:0] OP_HEAD     = 3'd3;
  localparam logic [2:0] OP_LABEL    = 3'd4;
  localparam logic [2:0] OP_FONT     = 3'd5;

  localparam logic [31:0] ID_VALUE = 32'h4D564301;

  typedef enum logic [2:0] {
    S_SYNC_START,
    S_SYNC_WAIT,
    S_IDLE,
    S_ACK_LOW,
    S_ACK_WAIT,
    S_DONE
  } state_t;

  // Synchronise the acknowledge
  logic ack_sync;

  sync_bit u_ack_sync (
    .clk      (clk),
    .rst_sync (rst),
    .d        (xfer_ack),
    .q        (ack_sync)
  );

  // Decode the address
  logic       region_global;
  logic       region_desc;
  logic       region_label;
  logic       region_head;
  logic       region_font;
  logic [5:0] desc_window;
  logic       desc_high;
  logic [1:0] desc_head;

  assign region_global = (paddr[15:5] == 11'd0) && (paddr[4:2] <= 3'd6);
  assign region_desc = (paddr[15:9] == 7'b0000001);
  assign region_label = (paddr[15:10] == 6'b000001);
  assign region_head = (paddr[15:10] == 6'b000100);
  assign region_font = (paddr[15:13] == 3'b001);
  assign desc_window = paddr[8:3];
  assign desc_high = paddr[2];
  assign desc_head = paddr[8:7];

  // Byte address bits 1:0 are ignored
  logic unused_paddr;

  assign unused_paddr = ^paddr[1:0];

  logic strobe_fault;

  assign strobe_fault = pwrite && (pstrb != 4'hF);

  // APB side state
  state_t      state;
  logic [3:0]  pending;
  logic [63:0] front;
  logic        held_valid;
  logic [5:0]  held_window;
  logic [31:0] held_low;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        status_read;

  // Heads that this COMMIT write adds
  logic [3:0] commit_new;

  assign commit_new = pwdata[3:0] & ~pending;

  // Mark heads pending from their COMMIT write until the core side is done
  logic [3:0] commit_set;

  assign commit_set = ((state == S_IDLE) && psel && pwrite && !strobe_fault && region_global &&
                       (paddr[4:2] == 3'd2)) ? commit_new : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 4'd0;
    end else begin
      pending <= (pending & ~commit_done) | commit_set;
    end
  end

  // Turn each descriptor write into its table write or a refusal
  logic desc_pending;
  logic desc_low_ok;
  logic desc_high_ok;

  assign desc_pending = pending[desc_head];
  assign desc_low_ok = !desc_pending && !desc_high;
  assign desc_high_ok = !desc_pending && desc_high && held_valid && (held_window == desc_window);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_SYNC_START;
      xfer_req <= 1'b0;
      written <= 64'd0;
      front <= 64'd0;
      held_valid <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      desc_write_enable <= 1'b0;
      status_read <= 1'b0;
    end else begin
      desc_write_enable <= 1'b0;

      // Retire commits that took effect
      for (int h = 0; h < 4; h++) begin
        if (commit_done[h]) begin
          written[16*h +: 16] <= 16'd0;
          front[16*h +: 16] <= front[16*h +: 16] ^ written[16*h +: 16];
        end
      end

      case (state)
        // Read back the front selects after a reset
        S_SYNC_START: begin
          if (!ack_sync) begin
            xfer_req <= 1'b1;
            state <= S_SYNC_WAIT;
          end
        end

        // Take the core's selects as they stand. They cannot move while the acknowledge
        // is up, because the reset that led here also dropped every pending commit.
        S_SYNC_WAIT: begin
          if (ack_sync) begin
            front <= win_front;
            xfer_req <= 1'b0;
            state <= S_IDLE;
          end
        end

        // Decode a new access in its setup phase
        S_IDLE: begin
          if (psel) begin
            held_valid <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b0;
            rdata_q <= 32'd0;
            status_read <= 1'b0;
            state <= S_DONE;
            if (strobe_fault) begin
              error_q <= 1'b1;
            end else if (region_global) begin
              case (paddr[4:2])
                3'd0: begin
                  rdata_q <= pwrite ? 32'd0 : ID_VALUE;
                end
                3'd2: begin
                  if (pwrite && (commit_new != 4'd0)) begin
                    ready_q <= 1'b0;
                    state <= ack_sync ? S_ACK_LOW : S_ACK_WAIT;
                    xfer_req <= !ack_sync;
                  end
                end
                3'd5: begin
                end
                // RING_ALLOC, STATUS, ECC_INJECT and LAYOUT live on the core side, where a
                // write to a read-only register is ignored
                default: begin
                  status_read <= !pwrite && (paddr[4:2] == 3'd3);
                  ready_q <= 1'b0;
                  state <= ack_sync ? S_ACK_LOW : S_ACK_WAIT;
                  xfer_req <= !ack_sync;
                end
              endcase
            end else if (region_desc) begin
              if (pwrite) begin
                error_q <= !(desc_low_ok || desc_high_ok);
                if (desc_low_ok) begin
                  held_valid <= 1'b1;
                  held_window <= desc_window;
                  held_low <= pwdata;
                end
                if (desc_high_ok) begin
                  desc_write_enable <= 1'b1;
                  written[desc_window] <= 1'b1;
                end
              end
            end else if (region_label || region_head || region_font) begin
              ready_q <= 1'b0;
              state <= ack_sync ? S_ACK_LOW : S_ACK_WAIT;
              xfer_req <= !ack_sync;
            end else begin
              error_q <= 1'b1;
            end
          end
        end

        // Wait for the previous handshake to close
        S_ACK_LOW: begin
          if (!ack_sync) begin
            xfer_req <= 1'b1;
            state <= S_ACK_WAIT;
          end
        end

        S_ACK_WAIT: begin
          if (ack_sync) begin
            xfer_req <= 1'b0;
            ready_q <= 1'b1;
            rdata_q <= xfer_rdata;
            state <= S_DONE;
          end
        end

        // Complete the access phase
        default: begin
          if (psel && penable) begin
            ready_q <= 1'b0;
            error_q <= 1'b0;
            status_read <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request fields of the access
  always_ff @(posedge clk) begin
    if ((state == S_IDLE) && psel) begin
      xfer_write <= pwrite;
      xfer_addr <= paddr[12:2];
      xfer_wdata <= pwdata;
      xfer_commit <= commit_new;
      if (region_global && (paddr[4:2] == 3'd2)) begin
        xfer_op <= OP_COMMIT;
      end else if (region_global) begin
        xfer_op <= OP_GLOBAL;
      end else if (region_label) begin
        xfer_op <= OP_LABEL;
      end else if (region_head) begin
        xfer_op <= OP_HEAD;
      end else begin
        xfer_op <= OP_FONT;
      end
    end else if (state == S_SYNC_START) begin
      xfer_op <= OP_READBACK;
    end
  end

  // Write the whole descriptor to the spare copy at the end of the access phase,
  // while the master still holds the high half on PWDATA
  always_ff @(posedge clk) begin
    if ((state == S_IDLE) && psel) begin
      desc_write_addr <= {~front[desc_window], desc_window};
    end
  end

  assign desc_write_data = {pwdata, held_low};

  // Drive the APB answer, with PREADY held low through reset
  assign pready = ready_q && !rst;
  assign pslverr = error_q;
  assign prdata = status_read ? (rdata_q | {28'd0, pending}) : rdata_q;

endmodule
