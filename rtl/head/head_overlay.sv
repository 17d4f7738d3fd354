// Overlay
module head_overlay #(
  parameter int SPAN_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic [29:0] background,
  input  logic [29:0] border_color,

  // List snoop and bank handshake
  input  logic        list_wr_valid,
  input  logic [49:13] list_wr_geometry,
  input  logic [3:0]  list_wr_index,
  input  logic        list_done_valid,
  output logic        back_free,
  output logic        back_ready,
  output logic        quiet,

  // Walk stream
  input  logic        walk_valid,
  input  logic        walk_first,
  input  logic        walk_hit,
  input  logic [3:0]  walk_entry,
  input  logic [12:0] walk_x,

  // Pixel stream
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic        pix_hit,
  input  logic [3:0]  pix_entry,
  input  logic [12:0] pix_x,
  input  logic [29:0] pix_data,

  // Pipeline hold and overlay result
  input  logic        hold,
  output logic        font_wait,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [29:0] out_color,
  output logic [7:0]  out_alpha,
  output logic [29:0] out_video,

  // Font and label ports
  output logic        font_req_valid,
  output logic [10:0] font_req_addr,
  input  logic        font_req_grant,
  input  logic        font_rsp_valid,
  input  logic [31:0] font_rsp_data,
  input  logic        font_rsp_error,
  output logic        label_req_valid,
  output logic [7:0]  label_req_addr,
  input  logic        label_req_grant,
  input  logic        label_rsp_valid,
  input  logic [30:0] label_rsp_data
);

  localparam logic [29:0] COLOR_RED = {10'd1023, 10'd0, 10'd0};
  localparam logic [29:0] COLOR_GREEN = {10'd0, 10'd1023, 10'd0};
  localparam logic [29:0] COLOR_AMBER = {10'd1023, 10'd768, 10'd0};
  localparam logic [29:0] COLOR_WHITE = {10'd1023, 10'd1023, 10'd1023};

  // Bank pointers
  logic walk_bank;
  logic pixel_bank;
  logic done_bank;

  // Walk stream input register
  logic        walk_in_valid;
  logic        walk_in_first;
  logic        walk_in_hit;
  logic [3:0]  walk_in_slot;
  logic [12:0] walk_in_x;
  logic        walk_item_bank;
  logic        walk_start;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      walk_in_valid <= 1'b0;
    end else begin
      walk_in_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_in_first <= walk_first;
    walk_in_hit <= walk_hit;
    walk_in_slot <= walk_entry;
    walk_in_x <= walk_x;
  end

  assign walk_item_bank = walk_in_first ? !walk_bank : walk_bank;
  assign walk_start = walk_in_valid && walk_in_first;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      walk_bank <= 1'b0;
    end else if (walk_in_valid) begin
      walk_bank <= walk_item_bank;
    end
  end

  // Store
  logic        field_write;
  logic [3:0]  field_slot;
  logic [33:0] field_data;
  logic        char_write;
  logic [3:0]  char_slot;
  logic [1:0]  char_word;
  logic [27:0] char_data;
  logic        walk_label_row;
  logic [3:0]  walk_border;
  logic [3:0]  queue_slot;
  logic        queue_bank;
  logic [29:0] pixel_fields;
  logic [2*SPAN_ENTRIES-1:0] read_slot;
  logic [11:0] read_char;
  logic [6:0]  read_glyph;
  logic [3:0]  read_row;

  head_overlay_store #(
    .SPAN_ENTRIES (SPAN_ENTRIES)
  ) u_store (
    .clk            (clk),
    .fill_bank      (!walk_bank),
    .field_write    (field_write),
    .field_slot     (field_slot),
    .field_data     (field_data),
    .char_write     (char_write),
    .char_slot      (char_slot),
    .char_word      (char_word),
    .char_data      (char_data),
    .walk_bank      (walk_item_bank),
    .walk_slot      (walk_in_slot),
    .walk_label_row (walk_label_row),
    .walk_border    (walk_border),
    .pixel_bank     (queue_bank),
    .pixel_slot     (queue_slot),
    .pixel_fields   (pixel_fields),
    .fetch_slot     (read_slot),
    .fetch_char     (read_char),
    .fetch_glyph    (read_glyph),
    .fetch_row      (read_row)
  );

  // Fill the back bank from the list and the label store
  logic label_idle;

  head_overlay_fill #(
    .SPAN_ENTRIES (SPAN_ENTRIES)
  ) u_fill (
    .clk              (clk),
    .rst              (rst),
    .restart          (restart),
    .list_wr_valid    (list_wr_valid),
    .list_wr_geometry (list_wr_geometry),
    .list_wr_index    (list_wr_index),
    .list_done_valid  (list_done_valid),
    .walk_start       (walk_start),
    .label_req_valid  (label_req_valid),
    .label_req_addr   (label_req_addr),
    .label_req_grant  (label_req_grant),
    .label_rsp_valid  (label_rsp_valid),
    .label_rsp_data   (label_rsp_data),
    .field_write      (field_write),
    .field_slot       (field_slot),
    .field_data       (field_data),
    .char_write       (char_write),
    .char_slot        (char_slot),
    .char_word        (char_word),
    .char_data        (char_data),
    .back_ready       (back_ready),
    .label_idle       (label_idle)
  );

  // Walk stage 1: entry fields
  logic        walk_label_valid;
  logic        walk_label_bank;
  logic [3:0]  walk_label_slot;
  logic [12:0] walk_label_x;
  logic [3:0]  walk_label_border;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      walk_label_valid <= 1'b0;
    end else begin
      walk_label_valid <= walk_in_valid && walk_in_hit && walk_label_row;
    end
  end

  always_ff @(posedge clk) begin
    walk_label_bank <= walk_item_bank;
    walk_label_slot <= walk_in_slot;
    walk_label_x <= walk_in_x;
    walk_label_border <= walk_border;
  end

  // Walk stage 2: character under the column
  logic [9:0] walk_character;
  logic       walk_in_label;
  logic       hint_valid;
  logic [8:0] hint_id;

  assign walk_character = {1'b0, walk_label_x[12:4]}
                          - {9'd0, (walk_label_x[3:0] < walk_label_border)};
  assign walk_in_label = !walk_character[9] && (walk_character[8:4] == 5'd0)
                         && !(walk_character[3] && walk_character[2]);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      hint_valid <= 1'b0;
    end else begin
      hint_valid <= walk_label_valid && walk_in_label;
    end
  end

  always_ff @(posedge clk) begin
    hint_id <= {walk_label_bank, walk_label_slot, walk_character[3:0]};
  end

  // Pixel input queue: two places, so the ready can come from a flop
  logic        queue_valid;
  logic        queue_first;
  logic        queue_last;
  logic        queue_hit;
  logic [12:0] queue_x;
  logic [29:0] queue_data;
  logic        spare_valid;
  logic        spare_first;
  logic        spare_last;
  logic        spare_hit;
  logic [3:0]  spare_slot;
  logic [12:0] spare_x;
  logic [29:0] spare_data;
  logic        take;
  logic        pop;

  assign take = pix_valid && pix_ready;
  assign pop = queue_valid && !hold;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      queue_valid <= 1'b0;
      spare_valid <= 1'b0;
      pix_ready <= 1'b1;
    end else begin
      if (pop || !queue_valid) begin
        queue_valid <= spare_valid || take;
        spare_valid <= 1'b0;
        pix_ready <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b1;
        pix_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !queue_valid) begin
      if (spare_valid) begin
        queue_first <= spare_first;
        queue_last <= spare_last;
        queue_hit <= spare_hit;
        queue_slot <= spare_slot;
        queue_x <= spare_x;
        queue_data <= spare_data;
      end else begin
        queue_first <= pix_first;
        queue_last <= pix_last;
        queue_hit <= pix_hit;
        queue_slot <= pix_entry;
        queue_x <= pix_x;
        queue_data <= pix_data;
      end
    end
    if (take && !(pop || !queue_valid)) begin
      spare_first <= pix_first;
      spare_last <= pix_last;
      spare_hit <= pix_hit;
      spare_slot <= pix_entry;
      spare_x <= pix_x;
      spare_data <= pix_data;
    end
  end

  // Switch the pixel bank on the first column of a line
  assign queue_bank = queue_first ? !pixel_bank : pixel_bank;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      pixel_bank <= 1'b0;
    end else if (pop) begin
      pixel_bank <= queue_bank;
    end
  end

  // Pixel stage 1: entry fields
  logic        fields_valid;
  logic        fields_first;
  logic        fields_last;
  logic        fields_hit;
  logic        fields_bank;
  logic [3:0]  fields_slot;
  logic [12:0] fields_x;
  logic [29:0] fields_data;
  logic [7:0]  fields_alpha;
  logic [3:0]  fields_border;
  logic [1:0]  fields_tally;
  logic [12:0] fields_wb;
  logic        fields_border_row;
  logic        fields_label_row;
  logic        fields_bar_lit;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fields_valid <= 1'b0;
    end else if (!hold) begin
      fields_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      fields_first <= queue_first;
      fields_last <= queue_last;
      fields_hit <= queue_hit;
      fields_bank <= queue_bank;
      fields_slot <= queue_slot;
      fields_x <= queue_x;
      fields_data <= queue_data;
      {fields_bar_lit, fields_label_row, fields_border_row, fields_wb,
       fields_tally, fields_border, fields_alpha} <= pixel_fields;
    end
  end

  // Pixel stage 2: border, label and bar tests
  logic [13:0] left_offset;
  logic [13:0] right_offset;
  logic        border_left;
  logic        border_right;
  logic        bar_column;
  logic        label_column;
  logic        is_border;
  logic        is_bar;
  logic [29:0] border_paint;

  always_comb begin
    left_offset = {1'b0, fields_x} - {10'd0, fields_border};
    right_offset = {1'b0, fields_x} - {1'b0, fields_wb};
    border_left = left_offset[13];
    border_right = !right_offset[13];
    bar_column = (right_offset >= 14'h3ff8);
    label_column = fields_label_row && !left_offset[13] && (left_offset[12:8] == 5'd0)
                   && !(left_offset[7] && left_offset[6]);
    is_border = fields_hit && (fields_border_row || border_left || border_right);
    is_bar = fields_hit && fields_bar_lit && bar_column;
    case (fields_tally)
      2'd1: border_paint = COLOR_RED;
      2'd2: border_paint = COLOR_GREEN;
      2'd3: border_paint = COLOR_AMBER;
      default: border_paint = border_color;
    endcase
  end

  logic        tests_valid;
  logic        tests_first;
  logic        tests_last;
  logic        tests_label;
  logic        tests_border;
  logic        tests_paint;
  logic [8:0]  tests_id;
  logic [3:0]  tests_pixel;
  logic [29:0] tests_border_color;
  logic [7:0]  tests_alpha;
  logic [29:0] tests_video;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      tests_valid <= 1'b0;
      tests_label <= 1'b0;
    end else if (!hold) begin
      tests_valid <= fields_valid;
      tests_label <= fields_valid && fields_hit && label_column && !is_border;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      tests_first <= fields_first;
      tests_last <= fields_last;
      tests_border <= is_border;
      tests_paint <= is_border || is_bar;
      tests_id <= {fields_bank, fields_slot, left_offset[7:4]};
      tests_pixel <= left_offset[3:0];
      tests_border_color <= border_paint;
      tests_alpha <= fields_alpha;
      tests_video <= fields_hit ? fields_data : background;
    end
  end

  // Pixel stage 3: glyph coverage, wait for a missing font row
  logic       look_ready;
  logic [1:0] look_coverage;
  logic       label_paint;
  logic       font_idle;

  head_overlay_font #(
    .SPAN_ENTRIES (SPAN_ENTRIES)
  ) u_font (
    .clk            (clk),
    .rst            (rst),
    .restart        (restart),
    .hint_valid     (hint_valid),
    .hint_id        (hint_id),
    .look_valid     (tests_label),
    .look_id        (tests_id),
    .look_pixel     (tests_pixel),
    .look_ready     (look_ready),
    .look_coverage  (look_coverage),
    .line_change    (tests_valid && tests_first),
    .line_bank      (tests_id[8]),
    .read_slot      (read_slot),
    .read_char      (read_char),
    .read_glyph     (read_glyph),
    .read_row       (read_row),
    .font_req_valid (font_req_valid),
    .font_req_addr  (font_req_addr),
    .font_req_grant (font_req_grant),
    .font_rsp_valid (font_rsp_valid),
    .font_rsp_data  (font_rsp_data),
    .font_rsp_error (font_rsp_error),
    .font_idle      (font_idle)
  );

  assign font_wait = tests_label && !look_ready;
  assign label_paint = tests_label && (look_coverage != 2'd0);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= tests_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_first <= tests_first;
      out_last <= tests_last;
      out_color <= label_paint ? COLOR_WHITE : (tests_border ? tests_border_color : COLOR_GREEN);
      out_alpha <= label_paint ? {4{look_coverage}} : (tests_paint ? tests_alpha : 8'd0);
      out_video <= tests_video;
    end
  end

  // The back bank is free once the pixel stream has left it, and falls at once on a new line
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      done_bank <= 1'b0;
    end else if (tests_valid && tests_first) begin
      done_bank <= tests_id[8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      back_free <= 1'b0;
      quiet <= 1'b0;
    end else begin
      back_free <= (walk_bank == done_bank) && !(walk_valid && walk_first) && !walk_start;
      quiet <= label_idle && font_idle;
    end
  end

endmodule
