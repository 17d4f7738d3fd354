// snowfall-mvc top level
module mvc_top (
  input  logic         core_clk,
  input  logic         vclk_uhd,
  input  logic         vclk_hd,
  input  logic         apb_clk,
  input  logic         xbus_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic         video_rst_n,

  // Ingress
  input  logic [127:0] ingress_tdata,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic         ingress_tlast,
  input  logic [3:0]   ingress_tdest,
  input  logic [2:0]   ingress_tuser,
  output logic [15:0]  ingress_ring_ready,
  output logic [3:0]   ingress_frame_start,
  output logic [31:0]  ingress_frame_layout,
  output logic [7:0]   ingress_frame_tag,

  // Video of head 0
  output logic [119:0] video0_data,
  output logic         video0_de,
  output logic         video0_hs,
  output logic         video0_vs,

  // Video of head 1
  output logic [119:0] video1_data,
  output logic         video1_de,
  output logic         video1_hs,
  output logic         video1_vs,

  // Video of head 2
  output logic [119:0] video2_data,
  output logic         video2_de,
  output logic         video2_hs,
  output logic         video2_vs,

  // Video of head 3
  output logic [119:0] video3_data,
  output logic         video3_de,
  output logic         video3_hs,
  output logic         video3_vs,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Frame-store pass-through
  input  logic [511:0] xbus_in,
  output logic [511:0] xbus_out,

  // Test
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Clock roots and resets
  logic core_clk_root;
  logic apb_clk_root;
  logic xbus_clk_root;
  logic core_rst;
  logic hub_core_rst;
  logic hub_apb_rst;

  mvc_top_clocks u_clocks (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .xbus_clk      (xbus_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .core_clk_root (core_clk_root),
    .apb_clk_root  (apb_clk_root),
    .xbus_clk_root (xbus_clk_root),
    .core_rst      (core_rst),
    .hub_core_rst  (hub_core_rst),
    .hub_apb_rst   (hub_apb_rst)
  );

  // Scan chains of the top itself come with scan insertion
  logic unused_top_scan;

  assign unused_top_scan = ^{scan_in[3:0], apb_pprot};
  assign scan_out[3:0] = 4'd0;

  // Head buses, head h in bits [N*h+N-1:N*h]
  logic [767:0] head_ring_rd_ptr;
  logic [191:0] ring_wr_ptr;
  logic [191:0] ring_sof_ptr;
  logic [63:0]  ring_sof_valid;
  logic         ring_overflow;
  logic         mark_tag;

  logic [3:0]   lb_req_valid;
  logic [15:0]  lb_req_ring;
  logic [27:0]  lb_req_addr;
  logic [15:0]  lb_req_tag;
  logic [3:0]   lb_req_credit;
  logic [3:0]   lb_rsp_valid;
  logic [15:0]  lb_rsp_tag;
  logic [511:0] lb_rsp_data;

  logic [3:0]   list_req_valid;
  logic [47:0]  list_req_line;
  logic [3:0]   list_wr_valid;
  logic [303:0] list_wr_entry;
  logic [3:0]   list_done_valid;
  logic [19:0]  list_done_count;
  logic [767:0] list_ring_skip;
  logic [3:0]   commit_open;
  logic [3:0]   frame_announce;

  logic [3:0]   font_req_valid;
  logic [43:0]  font_req_addr;
  logic [3:0]   font_req_grant;
  logic [3:0]   font_rsp_valid;
  logic [127:0] font_rsp_data;
  logic [3:0]   font_rsp_error;
  logic [3:0]   label_req_valid;
  logic [31:0]  label_req_addr;
  logic [3:0]   label_req_grant;
  logic [3:0]   label_rsp_valid;
  logic [127:0] label_rsp_data;

  logic [3:0]   reg_req_valid;
  logic         reg_req_write;
  logic [5:0]   reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic [3:0]   reg_rsp_valid;
  logic [127:0] reg_rsp_rdata;

  // Builder, hub and server links
  logic         desc_read_enable;
  logic [6:0]   desc_read_addr;
  logic [63:0]  desc_read_data;
  logic [63:0]  win_front;
  logic [63:0]  win_valid;
  logic [31:0]  layout;
  logic [3:0]   span_overflow;
  logic [31:0]  ring_alloc;
  logic         store_req_valid;
  logic         store_req_write;
  logic         store_req_font;
  logic [10:0]  store_req_addr;
  logic [31:0]  store_req_wdata;
  logic [13:0]  ecc_inject;
  logic         store_rsp_valid;
  logic [31:0]  store_rsp_rdata;
  logic         font_corrected;
  logic         font_uncorrectable;

  logic         lb_wr_valid;
  logic [2:0]   lb_wr_bank;
  logic [7:0]   lb_wr_addr;
  logic [127:0] lb_wr_data;

  // Ingress
  mvc_ingress u_ingress (
    .clk                  (core_clk_root),
    .rst                  (core_rst),
    .ingress_tdata        (ingress_tdata),
    .ingress_tvalid       (ingress_tvalid),
    .ingress_tready       (ingress_tready),
    .ingress_tlast        (ingress_tlast),
    .ingress_tdest        (ingress_tdest),
    .ingress_tuser        (ingress_tuser),
    .ingress_ring_ready   (ingress_ring_ready),
    .ingress_frame_start  (ingress_frame_start),
    .ingress_frame_layout (ingress_frame_layout),
    .ingress_frame_tag    (ingress_frame_tag),
    .ring_alloc           (ring_alloc),
    .head_announce        (frame_announce),
    .layout               (layout),
    .head_rd_ptr          (head_ring_rd_ptr),
    .ring_wr_ptr          (ring_wr_ptr),
    .ring_sof_ptr         (ring_sof_ptr),
    .ring_sof_valid       (ring_sof_valid),
    .ring_overflow        (ring_overflow),
    .mark_tag             (mark_tag),
    .lb_wr_valid          (lb_wr_valid),
    .lb_wr_bank           (lb_wr_bank),
    .lb_wr_addr           (lb_wr_addr),
    .lb_wr_data           (lb_wr_data)
  );

  // Line-buffer crossbar
  mvc_lb_xbar u_lb_xbar (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .lb_wr_valid     (lb_wr_valid),
    .lb_wr_bank      (lb_wr_bank),
    .lb_wr_addr      (lb_wr_addr),
    .lb_wr_data      (lb_wr_data),
    .head_req_valid  (lb_req_valid),
    .head_req_ring   (lb_req_ring),
    .head_req_addr   (lb_req_addr),
    .head_req_tag    (lb_req_tag),
    .head_req_credit (lb_req_credit),
    .head_rsp_valid  (lb_rsp_valid),
    .head_rsp_tag    (lb_rsp_tag),
    .head_rsp_data   (lb_rsp_data)
  );

  // List builder
  mvc_list_builder #(
    .SPAN_ENTRIES (mvc_pkg::SPAN_ENTRIES)
  ) u_list_builder (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .head_req_valid   (list_req_valid),
    .head_req_line    (list_req_line),
    .head_wr_valid    (list_wr_valid),
    .head_wr_entry    (list_wr_entry),
    .head_done_valid  (list_done_valid),
    .head_done_count  (list_done_count),
    .head_ring_skip   (list_ring_skip),
    .desc_read_enable (desc_read_enable),
    .desc_read_addr   (desc_read_addr),
    .desc_read_data   (desc_read_data),
    .win_front        (win_front),
    .win_valid        (win_valid),
    .span_overflow    (span_overflow)
  );

  // APB slave and register hub
  mvc_apb_hub u_apb_hub (
    .apb_clk            (apb_clk_root),
    .apb_rst            (hub_apb_rst),
    .core_clk           (core_clk_root),
    .core_rst           (core_rst),
    .hub_rst            (hub_core_rst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .desc_read_enable   (desc_read_enable),
    .desc_read_addr     (desc_read_addr),
    .desc_read_data     (desc_read_data),
    .win_front          (win_front),
    .win_valid          (win_valid),
    .head_commit_open   (commit_open),
    .ring_alloc         (ring_alloc),
    .layout             (layout),
    .span_overflow      (span_overflow),
    .ring_overflow      (ring_overflow),
    .mark_tag           (mark_tag),
    .reg_req_valid      (reg_req_valid),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_rdata      (reg_rsp_rdata),
    .store_req_valid    (store_req_valid),
    .store_req_write    (store_req_write),
    .store_req_font     (store_req_font),
    .store_req_addr     (store_req_addr),
    .store_req_wdata    (store_req_wdata),
    .ecc_inject         (ecc_inject),
    .store_rsp_valid    (store_rsp_valid),
    .store_rsp_rdata    (store_rsp_rdata),
    .font_corrected     (font_corrected),
    .font_uncorrectable (font_uncorrectable)
  );

  // Font and label server
  mvc_font_server u_font_server (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .font_req_valid     (font_req_valid),
    .font_req_addr      (font_req_addr),
    .font_req_grant     (font_req_grant),
    .font_rsp_valid     (font_rsp_valid),
    .font_rsp_data      (font_rsp_data),
    .font_rsp_error     (font_rsp_error),
    .label_req_valid    (label_req_valid),
    .label_req_addr     (label_req_addr),
    .label_req_grant    (label_req_grant),
    .label_rsp_valid    (label_rsp_valid),
    .label_rsp_data     (label_rsp_data),
    .apb_req_valid      (store_req_valid),
    .apb_req_write      (store_req_write),
    .apb_req_font       (store_req_font),
    .apb_req_addr       (store_req_addr),
    .apb_req_wdata      (store_req_wdata),
    .ecc_inject         (ecc_inject),
    .apb_rsp_valid      (store_rsp_valid),
    .apb_rsp_rdata      (store_rsp_rdata),
    .font_corrected     (font_corrected),
    .font_uncorrectable (font_uncorrectable)
  );

  // Frame-store pass-through
  mvc_xbus_pass u_xbus_pass (
    .clk      (xbus_clk_root),
    .xbus_in  (xbus_in),
    .xbus_out (xbus_out)
  );

  // Head 0
  mvc_head u_head0 (
    .core_clk        (core_clk),
    .vclk_uhd        (vclk_uhd),
    .vclk_hd         (vclk_hd),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .video_rst_n     (video_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .video_data      (video0_data),
    .video_de        (video0_de),
    .video_hs        (video0_hs),
    .video_vs        (video0_vs),
    .lb_req_valid    (lb_req_valid[0]),
    .lb_req_ring     (lb_req_ring[3:0]),
    .lb_req_addr     (lb_req_addr[6:0]),
    .lb_req_tag      (lb_req_tag[3:0]),
    .lb_req_credit   (lb_req_credit[0]),
    .lb_rsp_valid    (lb_rsp_valid[0]),
    .lb_rsp_tag      (lb_rsp_tag[3:0]),
    .lb_rsp_data     (lb_rsp_data[127:0]),
    .ring_wr_ptr     (ring_wr_ptr),
    .ring_sof_ptr    (ring_sof_ptr),
    .ring_sof_valid  (ring_sof_valid[15:0]),
    .ring_rd_ptr     (head_ring_rd_ptr[191:0]),
    .list_req_valid  (list_req_valid[0]),
    .list_req_line   (list_req_line[11:0]),
    .list_wr_valid   (list_wr_valid[0]),
    .list_wr_entry   (list_wr_entry[75:0]),
    .list_done_valid (list_done_valid[0]),
    .list_done_count (list_done_count[4:0]),
    .list_ring_skip  (list_ring_skip[191:0]),
    .commit_open     (commit_open[0]),
    .frame_announce  (frame_announce[0]),
    .font_req_valid  (font_req_valid[0]),
    .font_req_addr   (font_req_addr[10:0]),
    .font_req_grant  (font_req_grant[0]),
    .font_rsp_valid  (font_rsp_valid[0]),
    .font_rsp_data   (font_rsp_data[31:0]),
    .font_rsp_error  (font_rsp_error[0]),
    .label_req_valid (label_req_valid[0]),
    .label_req_addr  (label_req_addr[7:0]),
    .label_req_grant (label_req_grant[0]),
    .label_rsp_valid (label_rsp_valid[0]),
    .label_rsp_data  (label_rsp_data[31:0]),
    .reg_req_valid   (reg_req_valid[0]),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid[0]),
    .reg_rsp_rdata   (reg_rsp_rdata[31:0])
  );

  // Head 1
  mvc_head u_head1 (
    .core_clk        (core_clk),
    .vclk_uhd        (vclk_uhd),
    .vclk_hd         (vclk_hd),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .video_rst_n     (video_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .video_data      (video1_data),
    .video_de        (video1_de),
    .video_hs        (video1_hs),
    .video_vs        (video1_vs),
    .lb_req_valid    (lb_req_valid[1]),
    .lb_req_ring     (lb_req_ring[7:4]),
    .lb_req_addr     (lb_req_addr[13:7]),
    .lb_req_tag      (lb_req_tag[7:4]),
    .lb_req_credit   (lb_req_credit[1]),
    .lb_rsp_valid    (lb_rsp_valid[1]),
    .lb_rsp_tag      (lb_rsp_tag[7:4]),
    .lb_rsp_data     (lb_rsp_data[255:128]),
    .ring_wr_ptr     (ring_wr_ptr),
    .ring_sof_ptr    (ring_sof_ptr),
    .ring_sof_valid  (ring_sof_valid[31:16]),
    .ring_rd_ptr     (head_ring_rd_ptr[383:192]),
    .list_req_valid  (list_req_valid[1]),
    .list_req_line   (list_req_line[23:12]),
    .list_wr_valid   (list_wr_valid[1]),
    .list_wr_entry   (list_wr_entry[151:76]),
    .list_done_valid (list_done_valid[1]),
    .list_done_count (list_done_count[9:5]),
    .list_ring_skip  (list_ring_skip[383:192]),
    .commit_open     (commit_open[1]),
    .frame_announce  (frame_announce[1]),
    .font_req_valid  (font_req_valid[1]),
    .font_req_addr   (font_req_addr[21:11]),
    .font_req_grant  (font_req_grant[1]),
    .font_rsp_valid  (font_rsp_valid[1]),
    .font_rsp_data   (font_rsp_data[63:32]),
    .font_rsp_error  (font_rsp_error[1]),
    .label_req_valid (label_req_valid[1]),
    .label_req_addr  (label_req_addr[15:8]),
    .label_req_grant (label_req_grant[1]),
    .label_rsp_valid (label_rsp_valid[1]),
    .label_rsp_data  (label_rsp_data[63:32]),
    .reg_req_valid   (reg_req_valid[1]),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid[1]),
    .reg_rsp_rdata   (reg_rsp_rdata[63:32])
  );

  // Head 2
  mvc_head u_head2 (
    .core_clk        (core_clk),
    .vclk_uhd        (vclk_uhd),
    .vclk_hd         (vclk_hd),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .video_rst_n     (video_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .video_data      (video2_data),
    .video_de        (video2_de),
    .video_hs        (video2_hs),
    .video_vs        (video2_vs),
    .lb_req_valid    (lb_req_valid[2]),
    .lb_req_ring     (lb_req_ring[11:8]),
    .lb_req_addr     (lb_req_addr[20:14]),
    .lb_req_tag      (lb_req_tag[11:8]),
    .lb_req_credit   (lb_req_credit[2]),
    .lb_rsp_valid    (lb_rsp_valid[2]),
    .lb_rsp_tag      (lb_rsp_tag[11:8]),
    .lb_rsp_data     (lb_rsp_data[383:256]),
    .ring_wr_ptr     (ring_wr_ptr),
    .ring_sof_ptr    (ring_sof_ptr),
    .ring_sof_valid  (ring_sof_valid[47:32]),
    .ring_rd_ptr     (head_ring_rd_ptr[575:384]),
    .list_req_valid  (list_req_valid[2]),
    .list_req_line   (list_req_line[35:24]),
    .list_wr_valid   (list_wr_valid[2]),
    .list_wr_entry   (list_wr_entry[227:152]),
    .list_done_valid (list_done_valid[2]),
    .list_done_count (list_done_count[14:10]),
    .list_ring_skip  (list_ring_skip[575:384]),
    .commit_open     (commit_open[2]),
    .frame_announce  (frame_announce[2]),
    .font_req_valid  (font_req_valid[2]),
    .font_req_addr   (font_req_addr[32:22]),
    .font_req_grant  (font_req_grant[2]),
    .font_rsp_valid  (font_rsp_valid[2]),
    .font_rsp_data   (font_rsp_data[95:64]),
    .font_rsp_error  (font_rsp_error[2]),
    .label_req_valid (label_req_valid[2]),
    .label_req_addr  (label_req_addr[23:16]),
    .label_req_grant (label_req_grant[2]),
    .label_rsp_valid (label_rsp_valid[2]),
    .label_rsp_data  (label_rsp_data[95:64]),
    .reg_req_valid   (reg_req_valid[2]),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid[2]),
    .reg_rsp_rdata   (reg_rsp_rdata[95:64])
  );

  // Head 3
  mvc_head u_head3 (
    .core_clk        (core_clk),
    .vclk_uhd        (vclk_uhd),
    .vclk_hd         (vclk_hd),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .video_rst_n     (video_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .video_data      (video3_data),
    .video_de        (video3_de),
    .video_hs        (video3_hs),
    .video_vs        (video3_vs),
    .lb_req_valid    (lb_req_valid[3]),
    .lb_req_ring     (lb_req_ring[15:12]),
    .lb_req_addr     (lb_req_addr[27:21]),
    .lb_req_tag      (lb_req_tag[15:12]),
    .lb_req_credit   (lb_req_credit[3]),
    .lb_rsp_valid    (lb_rsp_valid[3]),
    .lb_rsp_tag      (lb_rsp_tag[15:12]),
    .lb_rsp_data     (lb_rsp_data[511:384]),
    .ring_wr_ptr     (ring_wr_ptr),
    .ring_sof_ptr    (ring_sof_ptr),
    .ring_sof_valid  (ring_sof_valid[63:48]),
    .ring_rd_ptr     (head_ring_rd_ptr[767:576]),
    .list_req_valid  (list_req_valid[3]),
    .list_req_line   (list_req_line[47:36]),
    .list_wr_valid   (list_wr_valid[3]),
    .list_wr_entry   (list_wr_entry[303:228]),
    .list_done_valid (list_done_valid[3]),
    .list_done_count (list_done_count[19:15]),
    .list_ring_skip  (list_ring_skip[767:576]),
    .commit_open     (commit_open[3]),
    .frame_announce  (frame_announce[3]),
    .font_req_valid  (font_req_valid[3]),
    .font_req_addr   (font_req_addr[43:33]),
    .font_req_grant  (font_req_grant[3]),
    .font_rsp_valid  (font_rsp_valid[3]),
    .font_rsp_data   (font_rsp_data[127:96]),
    .font_rsp_error  (font_rsp_error[3]),
    .label_req_valid (label_req_valid[3]),
    .label_req_addr  (label_req_addr[31:24]),
    .label_req_grant (label_req_grant[3]),
    .label_rsp_valid (label_rsp_valid[3]),
    .label_rsp_data  (label_rsp_data[127:96]),
    .reg_req_valid   (reg_req_valid[3]),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid[3]),
    .reg_rsp_rdata   (reg_rsp_rdata[127:96])
  );

endmodule
