// Head registers and restart control
module head_ctrl (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        cross_rst,
  input  logic        video_clk,
  input  logic        video_rst,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [5:0]  reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        control_hd,
  output logic        fifo_bypass,
  output logic [12:0] h_active,
  output logic [12:0] h_front,
  output logic [12:0] h_sync,
  output logic [12:0] h_back,
  output logic [11:0] v_active,
  output logic [11:0] v_front,
  output logic [11:0] v_sync,
  output logic [11:0] v_back,
  output logic [29:0] background,
  output logic [29:0] border_color,
  input  logic        switching,
  input  logic        core_quiet,
  input  logic        ovl_quiet,
  input  logic        video_held,
  input  logic        watchdog,
  output logic        core_restart,
  output logic        video_restart,
  input  logic        video_frame_start,
  input  logic        video_underflow,
  output logic        frame_start,
  input  logic        line_begin,
  input  logic        walk_valid,
  input  logic        frame_begin,
  input  logic        fifo_wr_valid,
  input  logic        fifo_wr_ready,
  input  logic        fifo_wr_last
);

  // Register map, word addresses
  localparam logic [5:0] ADDR_CONTROL         = 6'd0;
  localparam logic [5:0] ADDR_H_ACTIVE        = 6'd1;
  localparam logic [5:0] ADDR_H_FRONT         = 6'd2;
  localparam logic [5:0] ADDR_H_SYNC          = 6'd3;
  localparam logic [5:0] ADDR_H_BACK          = 6'd4;
  localparam logic [5:0] ADDR_V_ACTIVE        = 6'd5;
  localparam logic [5:0] ADDR_V_FRONT         = 6'd6;
  localparam logic [5:0] ADDR_V_SYNC          = 6'd7;
  localparam logic [5:0] ADDR_V_BACK          = 6'd8;
  localparam logic [5:0] ADDR_BACKGROUND      = 6'd9;
  localparam logic [5:0] ADDR_BORDER_COLOR    = 6'd10;
  localparam logic [5:0] ADDR_HEAD_STATUS     = 6'd11;
  localparam logic [5:0] ADDR_LINE_CYCLES     = 6'd12;
  localparam logic [5:0] ADDR_LINE_CYCLES_MAX = 6'd13;
  localparam logic [5:0] ADDR_FRAME_COUNT     = 6'd14;

  // Register the access
  logic        req_valid;
  logic        req_write;
  logic [5:0]  req_addr;
  logic [29:0] req_wdata;
  logic        write_now;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= reg_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req_valid) begin
      req_write <= reg_req_write;
      req_addr  <= reg_req_addr;
      req_wdata <= reg_req_wdata[29:0];
    end
  end

  assign write_now = req_valid & req_write;

  // Writable registers
  logic raster_enable;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      raster_enable <= 1'b0;
      control_hd    <= 1'b0;
      fifo_bypass   <= 1'b0;
      h_active      <= 13'd3840;
      h_front       <= 13'd176;
      h_sync        <= 13'd88;
      h_back        <= 13'd296;
      v_active      <= 12'd2160;
      v_front       <= 12'd8;
      v_sync        <= 12'd10;
      v_back        <= 12'd72;
      background    <= 30'd0;
      border_color  <= 30'h3FFF_FFFF;
    end else if (write_now) begin
      case (req_addr)
        ADDR_CONTROL: begin
          raster_enable <= req_wdata[0];
          control_hd    <= req_wdata[1];
          fifo_bypass   <= req_wdata[2];
        end
        ADDR_H_ACTIVE:     h_active     <= req_wdata[12:0];
        ADDR_H_FRONT:      h_front      <= req_wdata[12:0];
        ADDR_H_SYNC:       h_sync       <= req_wdata[12:0];
        ADDR_H_BACK:       h_back       <= req_wdata[12:0];
        ADDR_V_ACTIVE:     v_active     <= req_wdata[11:0];
        ADDR_V_FRONT:      v_front      <= req_wdata[11:0];
        ADDR_V_SYNC:       v_sync       <= req_wdata[11:0];
        ADDR_V_BACK:       v_back       <= req_wdata[11:0];
        ADDR_BACKGROUND:   background   <= req_wdata[29:0];
        ADDR_BORDER_COLOR: border_color <= req_wdata[29:0];
        default: begin
        end
      endcase
    end
  end

  // Bring the video side's events and state across
  logic frame_start_core;
  logic underflow_core;
  logic held_core;

  pulse_sync u_sync_frame_start (
    .src_clk   (video_clk),
    .src_rst   (video_rst),
    .src_pulse (video_frame_start),
    .dst_clk   (core_clk),
    .dst_rst   (cross_rst),
    .dst_pulse (frame_start_core)
  );

  pulse_sync u_sync_underflow (
    .src_clk   (video_clk),
    .src_rst   (video_rst),
    .src_pulse (video_underflow),
    .dst_clk   (core_clk),
    .dst_rst   (cross_rst),
    .dst_pulse (underflow_core)
  );

  sync_bit u_sync_held (
    .clk      (core_clk),
    .rst_sync (cross_rst),
    .d        (video_held),
    .q        (held_core)
  );

  always_ff @(posedge core_clk) begin
    if (cross_rst) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_start_core;
    end
  end

  // Register the core side's events
  logic quiet;
  logic line_begin_q;
  logic frame_begin_q;
  logic last_write_q;
  logic stall_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      quiet         <= 1'b0;
      line_begin_q  <= 1'b0;
      frame_begin_q <= 1'b0;
      last_write_q  <= 1'b0;
      stall_q       <= 1'b0;
    end else begin
      quiet         <= core_quiet & ovl_quiet;
      line_begin_q  <= line_begin;
      frame_begin_q <= frame_begin;
      last_write_q  <= fifo_wr_valid & fifo_wr_ready & fifo_wr_last;
      stall_q       <= ~fifo_wr_ready & ~walk_valid;
    end
  end

  // Step the restart sequence.
  // The video side is released only when the core side is quiet, and the core side only once the video side runs.
  // The core side's watchdog restarts the head as a raster_enable toggle does.
  typedef enum logic [1:0] {
    RESTART_HOLD,
    RESTART_RELEASE,
    RESTART_RUN
  } restart_state_t;

  restart_state_t restart_state;
  restart_state_t restart_next;
  logic           restart_cause;

  assign restart_cause = ~raster_enable | switching | cross_rst | watchdog;

  always_comb begin
    restart_next = restart_state;
    case (restart_state)
      RESTART_HOLD: begin
        if (!restart_cause && quiet && held_core) begin
          restart_next = RESTART_RELEASE;
        end
      end
      RESTART_RELEASE: begin
        if (restart_cause) begin
          restart_next = RESTART_HOLD;
        end else if (!held_core) begin
          restart_next = RESTART_RUN;
        end
      end
      default: begin
        if (restart_cause) begin
          restart_next = RESTART_HOLD;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      restart_state <= RESTART_HOLD;
      core_restart  <= 1'b1;
      video_restart <= 1'b1;
    end else begin
      restart_state <= restart_next;
      core_restart  <= restart_next != RESTART_RUN;
      video_restart <= restart_next == RESTART_HOLD;
    end
  end

  // Count cycles that are not output stalls
  // A cycle counts as held by the FIFO only when the FIFO is full and the walker issues no column. A waiting
  // word alone is not enough, since the pipeline behind it keeps filling while the walker still moves.
  logic [23:0] useful_cycles;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      useful_cycles <= '0;
    end else if (!stall_q) begin
      useful_cycles <= useful_cycles + 1'b1;
    end
  end

  // Queue up to four line start stamps, because lines overlap between the walker and the FIFO
  logic [23:0] stamps [4];
  logic [1:0]  stamp_wr;
  logic [1:0]  stamp_rd;
  logic [2:0]  stamp_count;
  logic        stamp_push;
  logic        stamp_pop;

  assign stamp_push = line_begin_q & (stamp_count != 3'd4);
  assign stamp_pop  = last_write_q & (stamp_count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst || core_restart) begin
      stamp_wr    <= '0;
      stamp_rd    <= '0;
      stamp_count <= '0;
    end else begin
      if (stamp_push) begin
        stamp_wr <= stamp_wr + 1'b1;
      end
      if (stamp_pop) begin
        stamp_rd <= stamp_rd + 1'b1;
      end
      stamp_count <= stamp_count + {2'b00, stamp_push} - {2'b00, stamp_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (stamp_push) begin
      stamps[stamp_wr] <= useful_cycles;
    end
  end

  // Take the line figure, then its maximum
  logic [23:0] figure;
  logic        figure_valid;
  logic [23:0] line_cycles;
  logic [23:0] line_cycles_max;
  logic        clear_max;

  assign clear_max = write_now && req_addr == ADDR_LINE_CYCLES_MAX;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      figure_valid <= 1'b0;
    end else begin
      figure_valid <= stamp_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stamp_pop) begin
      figure <= useful_cycles - stamps[stamp_rd];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      line_cycles     <= '0;
      line_cycles_max <= '0;
    end else begin
      if (figure_valid) begin
        line_cycles <= figure;
      end
      if (clear_max) begin
        line_cycles_max <= '0;
      end else if (figure_valid && figure > line_cycles_max) begin
        line_cycles_max <= figure;
      end
    end
  end

  // Count frames and show the head running from its first frame
  logic [31:0] frame_count;
  logic        running;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_count <= '0;
    end else if (frame_begin_q) begin
      frame_count <= frame_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || core_restart) begin
      running <= 1'b0;
    end else if (frame_begin_q) begin
      running <= 1'b1;
    end
  end

  // Keep underflow until written with a one
  logic underflow_seen;
  logic clear_underflow;

  assign clear_underflow = write_now && req_addr == ADDR_HEAD_STATUS && req_wdata[0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      underflow_seen <= 1'b0;
    end else if (underflow_core) begin
      underflow_seen <= 1'b1;
    end else if (clear_underflow) begin
      underflow_seen <= 1'b0;
    end
  end

  // Keep each watchdog restart until written with a one; a restart in the cycle of the clear wins
  logic watchdog_seen;
  logic clear_watchdog;

  assign clear_watchdog = write_now && req_addr == ADDR_HEAD_STATUS && req_wdata[3];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      watchdog_seen <= 1'b0;
    end else if (watchdog) begin
      watchdog_seen <= 1'b1;
    end else if (clear_watchdog) begin
      watchdog_seen <= 1'b0;
    end
  end

  // Answer the access
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (req_addr)
      ADDR_CONTROL:         read_data = {29'd0, fifo_bypass, control_hd, raster_enable};
      ADDR_H_ACTIVE:        read_data = {19'd0, h_active};
      ADDR_H_FRONT:         read_data = {19'd0, h_front};
      ADDR_H_SYNC:          read_data = {19'd0, h_sync};
      ADDR_H_BACK:          read_data = {19'd0, h_back};
      ADDR_V_ACTIVE:        read_data = {20'd0, v_active};
      ADDR_V_FRONT:         read_data = {20'd0, v_front};
      ADDR_V_SYNC:          read_data = {20'd0, v_sync};
      ADDR_V_BACK:          read_data = {20'd0, v_back};
      ADDR_BACKGROUND:      read_data = {2'd0, background};
      ADDR_BORDER_COLOR:    read_data = {2'd0, border_color};
      ADDR_HEAD_STATUS:     read_data = {28'd0, watchdog_seen, switching, running, underflow_seen};
      ADDR_LINE_CYCLES:     read_data = {8'd0, line_cycles};
      ADDR_LINE_CYCLES_MAX: read_data = {8'd0, line_cycles_max};
      ADDR_FRAME_COUNT:     read_data = frame_count;
      default:              read_data = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
    end else begin
      reg_rsp_valid <= req_valid;
      reg_rsp_rdata <= (req_valid && !req_write) ? read_data : 32'd0;
    end
  end

endmodule
