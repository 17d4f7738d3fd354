// Overlay and blend
module head_pixel_back #(
  parameter int SPAN_ENTRIES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_restart,
  input  logic [29:0]  background,
  input  logic [29:0]  border_color,

  // List snoop and bank handshake
  input  logic         list_wr_valid_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [75:0]  list_wr_entry_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         list_done_valid_q,
  output logic         ovl_back_free,
  output logic         ovl_back_ready,

  // Walk stream
  input  logic         walk_valid,
  input  logic         walk_first,
  input  logic         walk_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   walk_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  walk_x,

  // Pixel stream
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic         pix_first,
  input  logic         pix_last,
  input  logic         pix_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   pix_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  pix_x,
  input  logic [29:0]  pix_data,

  // Font and label ports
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  label_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Output FIFO write
  output logic         ovl_quiet,
  output logic         fifo_wr_valid,
  output logic [119:0] fifo_wr_data,
  output logic         fifo_wr_last,
  input  logic         fifo_wr_ready
);

  // One hold for the whole pixel pipeline
  logic hold;
  logic font_wait;
  logic out_hold;

  assign hold = font_wait || out_hold;

  logic        overlay_valid;
  logic        overlay_first;
  logic        overlay_last;
  logic [29:0] overlay_color;
  logic [7:0]  overlay_alpha;
  logic [29:0] overlay_video;

  head_overlay #(
    .SPAN_ENTRIES (SPAN_ENTRIES)
  ) u_overlay (
    .clk             (core_clk),
    .rst             (core_rst),
    .restart         (core_restart),
    .background      (background),
    .border_color    (border_color),
    .list_wr_valid   (list_wr_valid_q),
    .list_wr_geometry (list_wr_entry_q[49:13]),
    .list_wr_index   (list_wr_entry_q[61:58]),
    .list_done_valid (list_done_valid_q),
    .back_free       (ovl_back_free),
    .back_ready      (ovl_back_ready),
    .quiet           (ovl_quiet),
    .walk_valid      (walk_valid),
    .walk_first      (walk_first),
    .walk_hit        (walk_hit),
    .walk_entry      (walk_entry[3:0]),
    .walk_x          (walk_x),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_first       (pix_first),
    .pix_last        (pix_last),
    .pix_hit         (pix_hit),
    .pix_entry       (pix_entry[3:0]),
    .pix_x           (pix_x),
    .pix_data        (pix_data),
    .hold            (hold),
    .font_wait       (font_wait),
    .out_valid       (overlay_valid),
    .out_first       (overlay_first),
    .out_last        (overlay_last),
    .out_color       (overlay_color),
    .out_alpha       (overlay_alpha),
    .out_video       (overlay_video),
    .font_req_valid  (font_req_valid),
    .font_req_addr   (font_req_addr),
    .font_req_grant  (font_req_grant),
    .font_rsp_valid  (font_rsp_valid),
    .font_rsp_data   (font_rsp_data),
    .font_rsp_error  (font_rsp_error),
    .label_req_valid (label_req_valid),
    .label_req_addr  (label_req_addr),
    .label_req_grant (label_req_grant),
    .label_rsp_valid (label_rsp_valid),
    .label_rsp_data  (label_rsp_data[30:0])
  );

  head_blend u_blend (
    .clk           (core_clk),
    .rst           (core_rst),
    .restart       (core_restart),
    .hold          (hold),
    .out_hold      (out_hold),
    .in_valid      (overlay_valid),
    .in_first      (overlay_first),
    .in_last       (overlay_last),
    .in_color      (overlay_color),
    .in_alpha      (overlay_alpha),
    .in_video      (overlay_video),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_wr_last  (fifo_wr_last),
    .fifo_wr_ready (fifo_wr_ready)
  );

endmodule
