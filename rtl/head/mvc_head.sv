// Video head partition
module mvc_head #(
  parameter int SPAN_ENTRIES = mvc_pkg::SPAN_ENTRIES
) (
  input  logic         core_clk,
  input  logic         vclk_uhd,
  input  logic         vclk_hd,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         video_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [119:0] video_data,
  output logic         video_de,
  output logic         video_hs,
  output logic         video_vs,
  output logic         lb_req_valid,
  output logic [3:0]   lb_req_ring,
  output logic [6:0]   lb_req_addr,
  output logic [3:0]   lb_req_tag,
  input  logic         lb_req_credit,
  input  logic         lb_rsp_valid,
  input  logic [3:0]   lb_rsp_tag,
  input  logic [127:0] lb_rsp_data,
  input  logic [191:0] ring_wr_ptr,
  input  logic [191:0] ring_sof_ptr,
  input  logic [15:0]  ring_sof_valid,
  output logic [191:0] ring_rd_ptr,
  output logic         list_req_valid,
  output logic [11:0]  list_req_line,
  input  logic         list_wr_valid,
  input  logic [75:0]  list_wr_entry,
  input  logic         list_done_valid,
  input  logic [4:0]   list_done_count,
  input  logic [191:0] list_ring_skip,
  output logic         commit_open,
  output logic         frame_announce,
  output logic         font_req_valid,
  output logic [10:0]  font_req_addr,
  input  logic         font_req_grant,
  input  logic         font_rsp_valid,
  input  logic [31:0]  font_rsp_data,
  input  logic         font_rsp_error,
  output logic         label_req_valid,
  output logic [7:0]   label_req_addr,
  input  logic         label_req_grant,
  input  logic         label_rsp_valid,
  input  logic [31:0]  label_rsp_data,
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [5:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata
);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Clocks and resets
  logic clk_core;
  logic clk_video;
  logic core_rst;
  logic cross_rst;
  logic video_rst;
  logic control_hd;
  logic switching;

  head_clocks u_clocks (
    .core_clk    (core_clk),
    .vclk_uhd    (vclk_uhd),
    .vclk_hd     (vclk_hd),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .video_rst_n (video_rst_n),
    .test_mode   (test_mode),
    .control_hd  (control_hd),
    .clk_core    (clk_core),
    .clk_video   (clk_video),
    .core_rst    (core_rst),
    .cross_rst   (cross_rst),
    .video_rst   (video_rst),
    .switching   (switching)
  );

  // Registers and restart control
  logic         fifo_bypass;
  logic [12:0]  h_active;
  logic [12:0]  h_front;
  logic [12:0]  h_sync;
  logic [12:0]  h_back;
  logic [11:0]  v_active;
  logic [11:0]  v_front;
  logic [11:0]  v_sync;
  logic [11:0]  v_back;
  logic [29:0]  background;
  logic [29:0]  border_color;
  logic         core_quiet;
  logic         watchdog;
  logic         ovl_quiet;
  logic         video_held;
  logic         core_restart;
  logic         video_restart;
  logic         video_frame_start;
  logic         video_underflow;
  logic         frame_start;
  logic         line_begin;
  logic         walk_valid;
  logic         frame_begin;
  logic         fifo_wr_valid;
  logic [119:0] fifo_wr_data;
  logic         fifo_wr_last;
  logic         fifo_wr_ready;

  head_ctrl u_ctrl (
    .core_clk          (clk_core),
    .core_rst          (core_rst),
    .cross_rst         (cross_rst),
    .video_clk         (clk_video),
    .video_rst         (video_rst),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .control_hd        (control_hd),
    .fifo_bypass       (fifo_bypass),
    .h_active          (h_active),
    .h_front           (h_front),
    .h_sync            (h_sync),
    .h_back            (h_back),
    .v_active          (v_active),
    .v_front           (v_front),
    .v_sync            (v_sync),
    .v_back            (v_back),
    .background        (background),
    .border_color      (border_color),
    .switching         (switching),
    .core_quiet        (core_quiet),
    .ovl_quiet         (ovl_quiet),
    .video_held        (video_held),
    .watchdog          (watchdog),
    .core_restart      (core_restart),
    .video_restart     (video_restart),
    .video_frame_start (video_frame_start),
    .video_underflow   (video_underflow),
    .frame_start       (frame_start),
    .line_begin        (line_begin),
    .walk_valid        (walk_valid),
    .frame_begin       (frame_begin),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_ready     (fifo_wr_ready),
    .fifo_wr_last      (fifo_wr_last)
  );

  // Walker, fetch and line sequencing
  logic        list_wr_valid_q;
  logic [75:0] list_wr_entry_q;
  logic        list_done_valid_q;
  logic        ovl_back_free;
  logic        ovl_back_ready;
  logic        walk_first;
  logic        walk_hit;
  logic [4:0]  walk_entry;
  logic [12:0] walk_x;
  logic        pix_valid;
  logic        pix_ready;
  logic        pix_first;
  logic        pix_last;
  logic        pix_hit;
  logic [4:0]  pix_entry;
  logic [12:0] pix_x;
  logic [29:0] pix_data;

  head_core_front #(
    .SPAN_ENTRIES (SPAN_ENTRIES)
  ) u_core_front (
    .core_clk          (clk_core),
    .core_rst          (core_rst),
    .core_restart      (core_restart),
    .frame_start       (frame_start),
    .h_active          (h_active),
    .v_active          (v_active),
    .lb_req_valid      (lb_req_valid),
    .lb_req_ring       (lb_req_ring),
    .lb_req_addr       (lb_req_addr),
    .lb_req_tag        (lb_req_tag),
    .lb_req_credit     (lb_req_credit),
    .lb_rsp_valid      (lb_rsp_valid),
    .lb_rsp_tag        (lb_rsp_tag),
    .lb_rsp_data       (lb_rsp_data),
    .ring_wr_ptr       (ring_wr_ptr),
    .ring_sof_ptr      (ring_sof_ptr),
    .ring_sof_valid    (ring_sof_valid),
    .ring_rd_ptr       (ring_rd_ptr),
    .list_req_valid    (list_req_valid),
    .list_req_line     (list_req_line),
    .list_wr_valid     (list_wr_valid),
    .list_wr_entry     (list_wr_entry),
    .list_done_valid   (list_done_valid),
    .list_done_count   (list_done_count),
    .list_ring_skip    (list_ring_skip),
    .commit_open       (commit_open),
    .frame_announce    (frame_announce),
    .core_quiet        (core_quiet),
    .watchdog          (watchdog),
    .line_begin        (line_begin),
    .frame_begin       (frame_begin),
    .list_wr_valid_q   (list_wr_valid_q),
    .list_wr_entry_q   (list_wr_entry_q),
    .list_done_valid_q (list_done_valid_q),
    .ovl_back_free     (ovl_back_free),
    .ovl_back_ready    (ovl_back_ready),
    .walk_valid        (walk_valid),
    .walk_first        (walk_first),
    .walk_hit          (walk_hit),
    .walk_entry        (walk_entry),
    .walk_x            (walk_x),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_first         (pix_first),
    .pix_last          (pix_last),
    .pix_hit           (pix_hit),
    .pix_entry         (pix_entry),
    .pix_x             (pix_x),
    .pix_data          (pix_data)
  );

  // Overlay and blend
  head_pixel_back #(
    .SPAN_ENTRIES (SPAN_ENTRIES)
  ) u_pixel_back (
    .core_clk          (clk_core),
    .core_rst          (core_rst),
    .core_restart      (core_restart),
    .background        (background),
    .border_color      (border_color),
    .list_wr_valid_q   (list_wr_valid_q),
    .list_wr_entry_q   (list_wr_entry_q),
    .list_done_valid_q (list_done_valid_q),
    .ovl_back_free     (ovl_back_free),
    .ovl_back_ready    (ovl_back_ready),
    .walk_valid        (walk_valid),
    .walk_first        (walk_first),
    .walk_hit          (walk_hit),
    .walk_entry        (walk_entry),
    .walk_x            (walk_x),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_first         (pix_first),
    .pix_last          (pix_last),
    .pix_hit           (pix_hit),
    .pix_entry         (pix_entry),
    .pix_x             (pix_x),
    .pix_data          (pix_data),
    .font_req_valid    (font_req_valid),
    .font_req_addr     (font_req_addr),
    .font_req_grant    (font_req_grant),
    .font_rsp_valid    (font_rsp_valid),
    .font_rsp_data     (font_rsp_data),
    .font_rsp_error    (font_rsp_error),
    .label_req_valid   (label_req_valid),
    .label_req_addr    (label_req_addr),
    .label_req_grant   (label_req_grant),
    .label_rsp_valid   (label_rsp_valid),
    .label_rsp_data    (label_rsp_data),
    .ovl_quiet         (ovl_quiet),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_data      (fifo_wr_data),
    .fifo_wr_last      (fifo_wr_last),
    .fifo_wr_ready     (fifo_wr_ready)
  );

  // Output FIFO
  logic         fifo_flush;
  logic         fifo_advance;
  logic         fifo_available;
  logic         fifo_lead_ok;
  logic [119:0] fifo_rd_data;

  head_out_fifo u_fifo (
    .core_clk     (clk_core),
    .cross_rst    (cross_rst),
    .scan_en      (scan_en),
    .flush_write  (core_restart),
    .bypass       (fifo_bypass),
    .wr_valid     (fifo_wr_valid),
    .wr_data      (fifo_wr_data),
    .wr_ready     (fifo_wr_ready),
    .video_clk    (clk_video),
    .video_rst    (video_rst),
    .flush_read   (fifo_flush),
    .rd_advance   (fifo_advance),
    .rd_available (fifo_available),
    .rd_lead_ok   (fifo_lead_ok),
    .rd_data      (fifo_rd_data)
  );

  // Raster
  head_raster u_raster (
    .video_clk      (clk_video),
    .video_rst      (video_rst),
    .video_restart  (video_restart),
    .control_hd     (control_hd),
    .h_active       (h_active),
    .h_front        (h_front),
    .h_sync         (h_sync),
    .h_back         (h_back),
    .v_active       (v_active),
    .v_front        (v_front),
    .v_sync         (v_sync),
    .v_back         (v_back),
    .fifo_flush     (fifo_flush),
    .fifo_advance   (fifo_advance),
    .fifo_available (fifo_available),
    .fifo_lead_ok   (fifo_lead_ok),
    .fifo_data      (fifo_rd_data),
    .held           (video_held),
    .frame_start    (video_frame_start),
    .underflow      (video_underflow),
    .video_data     (video_data),
    .video_de       (video_de),
    .video_hs       (video_hs),
    .video_vs       (video_vs)
  );

endmodule
