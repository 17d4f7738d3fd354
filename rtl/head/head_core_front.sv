// Head core front end
module head_core_front #(
  parameter int SPAN_ENTRIES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         core_restart,
  input  logic         frame_start,
  input  logic [12:0]  h_active,
  input  logic [11:0]  v_active,
  output logic         core_quiet,
  output logic         watchdog,
  output logic         line_begin,
  output logic         frame_begin,

  output logic         list_wr_valid_q,
  output logic [75:0]  list_wr_entry_q,
  output logic         list_done_valid_q,
  input  logic         ovl_back_free,
  input  logic         ovl_back_ready,

  output logic         walk_valid,
  output logic         walk_first,
  output logic         walk_hit,
  output logic [4:0]   walk_entry,
  output logic [12:0]  walk_x,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_first,
  output logic         pix_last,
  output logic         pix_hit,
  output logic [4:0]   pix_entry,
  output logic [12:0]  pix_x,
  output logic [29:0]  pix_data,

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
  output logic         frame_announce
);

  localparam int N = SPAN_ENTRIES;

  logic                flush;
  logic                scan_run;
  logic                load_clear;
  logic                list_complete;
  logic                line_start;
  logic                line_zero;
  logic                line_end;
  logic                pix_first_taken;
  logic                resync_start;
  logic                resync_done;
  logic                stale_lock;
  logic                reads_pending;
  logic                walk_hold;
  logic                frame_end;
  logic [4:0]          list_done_count_q;
  logic [191:0]        list_ring_skip_q;

  logic                stall;
  logic [15:0]         ring_in_step;
  logic                col_valid;
  logic                col_first;
  logic                col_last;
  logic                col_hit;
  logic [12:0]         col_c;
  logic [4:0]          col_slot;
  logic [12:0]         col_x;
  logic [11:0]         col_word;
  logic [3:0]          col_ring;
  logic [N-1:0]        col_cover;
  logic [N-1:0]        col_stay;
  logic [N-1:0]        entry_valid;
  logic [N*4-1:0]      entry_ring;
  logic [N*2-1:0]      entry_lane;
  logic [N*12-1:0]     entry_origin;
  logic [N*12-1:0]     entry_stop;
  logic [191:0]        line_advance;

  head_seq u_seq (
    .clk               (core_clk),
    .rst               (core_rst),
    .core_restart      (core_restart),
    .frame_start       (frame_start),
    .v_active          (v_active),
    .list_req_valid    (list_req_valid),
    .list_req_line     (list_req_line),
    .list_wr_valid     (list_wr_valid),
    .list_wr_entry     (list_wr_entry),
    .list_done_valid   (list_done_valid),
    .list_done_count   (list_done_count),
    .list_ring_skip    (list_ring_skip),
    .commit_open       (commit_open),
    .frame_announce    (frame_announce),
    .watchdog          (watchdog),
    .list_wr_valid_q   (list_wr_valid_q),
    .list_wr_entry_q   (list_wr_entry_q),
    .list_done_valid_q (list_done_valid_q),
    .list_done_count_q (list_done_count_q),
    .list_ring_skip_q  (list_ring_skip_q),
    .ovl_back_free     (ovl_back_free),
    .ovl_back_ready    (ovl_back_ready),
    .flush             (flush),
    .scan_run          (scan_run),
    .load_clear        (load_clear),
    .list_complete     (list_complete),
    .line_start        (line_start),
    .line_zero         (line_zero),
    .line_end          (line_end),
    .pix_first_taken   (pix_first_taken),
    .resync_start      (resync_start),
    .resync_done       (resync_done),
    .reads_pending     (reads_pending),
    .walk_hold         (walk_hold),
    .stale_lock        (stale_lock),
    .frame_end         (frame_end),
    .core_quiet        (core_quiet)
  );

  head_walker #(
    .SPAN_ENTRIES (SPAN_ENTRIES)
  ) u_walker (
    .clk               (core_clk),
    .rst               (core_rst),
    .flush             (flush),
    .h_active          (h_active),
    .load_clear        (load_clear),
    .list_wr_valid_q   (list_wr_valid_q),
    .list_wr_entry_q   (list_wr_entry_q),
    .list_done_valid_q (list_done_valid_q),
    .list_done_count_q (list_done_count_q),
    .list_ring_skip_q  (list_ring_skip_q),
    .list_complete     (list_complete),
    .line_start        (line_start),
    .line_zero         (line_zero),
    .stall             (stall),
    .ring_in_step      (ring_in_step),
    .walk_hold         (walk_hold),
    .col_valid         (col_valid),
    .col_first         (col_first),
    .col_last          (col_last),
    .col_hit           (col_hit),
    .col_c             (col_c),
    .col_slot          (col_slot),
    .col_x             (col_x),
    .col_word          (col_word),
    .col_ring          (col_ring),
    .col_cover         (col_cover),
    .col_stay          (col_stay),
    .walk_valid        (walk_valid),
    .walk_first        (walk_first),
    .walk_hit          (walk_hit),
    .walk_entry        (walk_entry),
    .walk_x            (walk_x),
    .line_begin        (line_begin),
    .frame_begin       (frame_begin),
    .entry_valid       (entry_valid),
    .entry_ring        (entry_ring),
    .entry_lane        (entry_lane),
    .entry_origin      (entry_origin),
    .entry_stop        (entry_stop),
    .line_advance      (line_advance)
  );

  head_fetch #(
    .SPAN_ENTRIES (SPAN_ENTRIES)
  ) u_fetch (
    .clk               (core_clk),
    .rst               (core_rst),
    .flush             (flush),
    .restart           (core_restart),
    .scan_run          (scan_run),
    .resync_start      (resync_start),
    .resync_done       (resync_done),
    .stale_lock        (stale_lock),
    .frame_end         (frame_end),
    .reads_pending     (reads_pending),
    .col_valid         (col_valid),
    .col_first         (col_first),
    .col_last          (col_last),
    .col_hit           (col_hit),
    .col_c             (col_c),
    .col_slot          (col_slot),
    .col_x             (col_x),
    .col_word          (col_word),
    .col_ring          (col_ring),
    .col_cover         (col_cover),
    .col_stay          (col_stay),
    .stall             (stall),
    .line_end          (line_end),
    .entry_valid       (entry_valid),
    .entry_ring        (entry_ring),
    .entry_lane        (entry_lane),
    .entry_origin      (entry_origin),
    .entry_stop        (entry_stop),
    .line_advance      (line_advance),
    .ring_in_step      (ring_in_step),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_first         (pix_first),
    .pix_last          (pix_last),
    .pix_hit           (pix_hit),
    .pix_entry         (pix_entry),
    .pix_x             (pix_x),
    .pix_data          (pix_data),
    .pix_first_taken   (pix_first_taken),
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
    .ring_rd_ptr       (ring_rd_ptr)
  );

endmodule
