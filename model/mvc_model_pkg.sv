// Compositor reference model
package mvc_model_pkg;

  localparam int HEADS = 4;
  localparam int WINDOWS = 16;
  localparam int RINGS = 16;
  localparam int SPAN_ENTRIES = 10;
  localparam int LABEL_CHARS = 12;
  localparam int MAX_COLUMNS = 4096;

  localparam logic [29:0] RED = {10'd1023, 10'd0, 10'd0};
  localparam logic [29:0] GREEN = {10'd0, 10'd1023, 10'd0};
  localparam logic [29:0] AMBER = {10'd1023, 10'd768, 10'd0};
  localparam logic [29:0] WHITE = {10'd1023, 10'd1023, 10'd1023};

  // Ring pixel patterns
  localparam int PATTERN_HASH = 0;
  localparam int PATTERN_FLAT = 1;

  typedef logic [29:0] pixel_t;

  typedef struct {
    int x0;
    int width;
    int y0;
    int height;
    int layer;
    int ring;
    bit enable;
  } window_t;

  // One window line on a ring
  typedef struct {
    int line;
    int index;
    int row;
    int width;
    int beats;
  } segment_t;

  typedef struct {
    int h_active;
    int h_front;
    int h_sync;
    int h_back;
    int v_active;
    int v_front;
    int v_sync;
    int v_back;
    bit hd;
    bit fifo_bypass;
    pixel_t background;
    pixel_t border_colour;
  } raster_t;

  function automatic logic [63:0] encode_window(window_t w);
    logic [63:0] word;
    word = '0;
    word[12:0] = 13'(w.x0);
    word[25:13] = 13'(w.width);
    word[37:26] = 12'(w.y0);
    word[49:38] = 12'(w.height);
    word[53:50] = 4'(w.layer);
    word[57:54] = 4'(w.ring);
    word[58] = w.enable;
    return word;
  endfunction

  function automatic window_t make_window(int x0, int width, int y0, int height, int layer, int ring);
    window_t w;
    w.x0 = x0;
    w.width = width;
    w.y0 = y0;
    w.height = height;
    w.layer = layer;
    w.ring = ring;
    w.enable = 1'b1;
    return w;
  endfunction

  function automatic logic [31:0] make_attribute(int alpha, int border, int tally, bit label_en, bit meter_en, int level);
    logic [31:0] word;
    word = '0;
    word[7:0] = 8'(alpha);
    word[11:8] = 4'(border);
    word[13:12] = 2'(tally);
    word[14] = label_en;
    word[15] = meter_en;
    word[23:16] = 8'(level);
    return word;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  // Hash of head, window, frame, row and column; the scaler model and the checker share it
  function automatic pixel_t hash_pixel(int head, int index, int frame, int row, int column);
    logic [31:0] v;
    v = mix(32'(head * 16 + index) ^ (32'(frame) << 8));
    v = mix(v ^ 32'(row) ^ (32'(column) << 12));
    return v[29:0];
  endfunction

  // Font rows of the glyphs the benches draw
  function automatic logic [31:0] glyph_row(int glyph, int row);
    return mix(32'(glyph * 64 + row) ^ 32'h5A5A0000);
  endfunction

  function automatic pixel_t blend(pixel_t overlay, int alpha, pixel_t video);
    int weight;
    pixel_t result;
    weight = alpha + ((alpha >> 7) & 1);
    for (int channel = 0; channel < 3; channel++) begin
      int o;
      int v;
      o = int'(overlay[10 * channel +: 10]);
      v = int'(video[10 * channel +: 10]);
      result[10 * channel +: 10] = 10'((weight * o + (256 - weight) * v) >> 8);
    end
    return result;
  endfunction

  // Committed windows of one head
  class mvc_layout;
    window_t windows[WINDOWS];
    bit valid[WINDOWS];

    function new();
      for (int i = 0; i < WINDOWS; i++) begin
        windows[i] = make_window(0, 0, 0, 0, 0, 0);
        windows[i].enable = 1'b0;
        valid[i] = 1'b0;
      end
    endfunction

    function mvc_layout copy();
      mvc_layout other;
      other = new();
      other.windows = windows;
      other.valid = valid;
      return other;
    endfunction

    function bit covers(int index, int line);
      window_t w;
      w = windows[index];
      return valid[index] && w.enable && w.height > 0 && line >= w.y0 && line < w.y0 + w.height;
    endfunction
  endclass

  class mvc_model;
    raster_t raster[HEADS];
    logic [31:0] ring_alloc;
    logic [31:0] attribute[HEADS * WINDOWS];
    logic [31:0] label[HEADS * WINDOWS][3];
    int pattern[HEADS * WINDOWS];
    pixel_t flat_colour[HEADS * WINDOWS];
    logic [31:0] font[2048];
    bit font_known[2048];
    bit font_bad[2048];

    // Layouts by layout number, and the number of each displayed frame: from_frame[h][k] starts number[h][k]
    mvc_layout committed[HEADS];
    int layout_count[HEADS];
    mvc_layout numbered[HEADS][int];
    int number[HEADS][$];
    int from_frame[HEADS][$];

    // Prepared line of each head
    int column_window[HEADS][MAX_COLUMNS];
    int column_x[HEADS][MAX_COLUMNS];
    int column_alpha[HEADS][MAX_COLUMNS];
    pixel_t column_overlay[HEADS][MAX_COLUMNS];
    int prepared_row[HEADS][WINDOWS];
    int prepared_line[HEADS];
    int column_ring_table[HEADS][WINDOWS];
    int model_errors;

    function new();
      ring_alloc = 32'hFA50FA50;
      for (int h = 0; h < HEADS; h++) begin
        raster[h] = default_raster();
        prepared_line[h] = -1;
        clear_layouts(h);
      end
      for (int w = 0; w < HEADS * WINDOWS; w++) begin
        attribute[w] = '0;
        label[w] = '{default: '0};
        pattern[w] = PATTERN_HASH;
        flat_colour[w] = '0;
      end
      for (int a = 0; a < 2048; a++) begin
        font[a] = '0;
        font_known[a] = 1'b0;
        font_bad[a] = 1'b0;
      end
      model_errors = 0;
    endfunction

    function raster_t default_raster();
      raster_t r;
      r.h_active = 3840;
      r.h_front = 176;
      r.h_sync = 88;
      r.h_back = 296;
      r.v_active = 2160;
      r.v_front = 8;
      r.v_sync = 10;
      r.v_back = 72;
      r.hd = 1'b0;
      r.fifo_bypass = 1'b0;
      r.background = '0;
      r.border_colour = 30'h3FFFFFFF;
      return r;
    endfunction

    function int ring_owner(int ring);
      return int'(ring_alloc[2 * ring +: 2]);
    endfunction

    function void set_label(int head, int index, string text);
      int w;
      w = head * WINDOWS + index;
      label[w] = '{default: '0};
      for (int k = 0; k < LABEL_CHARS; k++) begin
        logic [7:0] character;
        character = k < text.len() ? text[k] : 8'h20;
        label[w][k / 4][8 * (k % 4) +: 8] = character;
      end
    endfunction

    // Layout numbers as the core reset leaves them
    function void clear_layouts(int head);
      committed[head] = new();
      layout_count[head] = 0;
      numbered[head].delete();
      numbered[head][0] = committed[head].copy();
      number[head].delete();
      from_frame[head].delete();
    endfunction

    // A commit that takes effect: the next layout number, shown from a displayed frame (-1 for the next restart)
    function void take_effect(int head, mvc_layout layout, int frame);
      committed[head] = layout.copy();
      layout_count[head]++;
      numbered[head][layout_count[head] % 256] = committed[head];
      if (frame >= 0) begin
        number[head].push_back(layout_count[head]);
        from_frame[head].push_back(frame);
      end
    endfunction

    function void restart(int head);
      number[head].delete();
      from_frame[head].delete();
      number[head].push_back(layout_count[head]);
      from_frame[head].push_back(0);
    endfunction

    function int number_for(int head, int frame);
      int found;
      found = layout_count[head];
      for (int k = 0; k < number[head].size(); k++) begin
        if (from_frame[head][k] <= frame) begin
          found = number[head][k];
        end
      end
      return found;
    endfunction

    function mvc_layout layout_for(int head, int frame);
      return numbered[head][number_for(head, frame) % 256];
    endfunction

    function mvc_layout layout_numbered(int head, int layout_number);
      if (!numbered[head].exists(layout_number)) begin
        if (model_errors < 4) begin
          $display("ERROR: model: head %0d has no layout number %0d", head, layout_number);
        end
        model_errors++;
        return committed[head];
      end
      return numbered[head][layout_number];
    endfunction

    // Span list of a line: kept windows, lowest priority dropped first
    function void kept_windows(mvc_layout layout, int line, ref int kept[$]);
      int order[$];
      kept.delete();
      for (int i = 0; i < WINDOWS; i++) begin
        if (layout.covers(i, line) && layout.windows[i].width > 0) begin
          kept.push_back(i);
        end
      end
      if (kept.size() > SPAN_ENTRIES) begin
        order = kept;
        order.sort() with ((15 - layout.windows[item].layer) * 64 + item);
        kept.delete();
        for (int k = 0; k < SPAN_ENTRIES; k++) begin
          kept.push_back(order[k]);
        end
      end
    endfunction

    function bit wins(mvc_layout layout, int challenger, int holder);
      if (holder < 0) begin
        return 1'b1;
      end
      if (layout.windows[challenger].layer != layout.windows[holder].layer) begin
        return layout.windows[challenger].layer > layout.windows[holder].layer;
      end
      return challenger < holder;
    endfunction

    // Overlay colour and alpha of a window pixel
    function void overlay(int head, int index, int x, int y, int width, int height, output pixel_t colour, output int alpha);
      logic [31:0] attr;
      int border;
      int tally;
      attr = attribute[head * WINDOWS + index];
      border = int'(attr[11:8]);
      tally = int'(attr[13:12]);
      colour = '0;
      alpha = 0;

      // Border
      if (border > 0 && (x < border || x >= width - border || y < border || y >= height - border)) begin
        case (tally)
          1: colour = RED;
          2: colour = GREEN;
          3: colour = AMBER;
          default: colour = raster[head].border_colour;
        endcase
        alpha = int'(attr[7:0]);
        return;
      end

      // Label
      if (attr[14] && y >= border && y < border + 16 && x >= border && x - border < 16 * LABEL_CHARS) begin
        int character;
        int glyph;
        int address;
        int pixel;
        int coverage;
        character = (x - border) / 16;
        glyph = int'(label[head * WINDOWS + index][character / 4][8 * (character % 4) +: 7]);
        address = 16 * glyph + (y - border);
        pixel = (x - border) % 16;
        if (!font_known[address]) begin
          if (model_errors < 4) begin
            $display("ERROR: model: font word %0d is shown but was never written", address);
          end
          model_errors++;
        end
        coverage = font_bad[address] ? 0 : int'(font[address][2 * pixel +: 2]);
        if (coverage > 0) begin
          colour = WHITE;
          alpha = 85 * coverage;
          return;
        end
      end

      // Level bar
      if (attr[15] && x >= width - border - 8 && x < width - border && y >= border && y < height - border) begin
        int lit;
        lit = (int'(attr[23:16]) * (height - 2 * border)) / 256;
        if (height - border - 1 - y < lit) begin
          colour = GREEN;
          alpha = int'(attr[7:0]);
          return;
        end
      end
    endfunction

    // Winner, overlay and window column of every active column of a line
    function void prepare_line(int head, int frame, int line);
      mvc_layout layout;
      int kept[$];
      int columns;
      layout = layout_for(head, frame);
      kept_windows(layout, line, kept);
      columns = raster[head].h_active;
      for (int c = 0; c < columns; c++) begin
        column_window[head][c] = -1;
      end
      foreach (kept[k]) begin
        int i;
        int last;
        i = kept[k];
        last = layout.windows[i].x0 + layout.windows[i].width;
        if (last > columns) begin
          last = columns;
        end
        for (int c = layout.windows[i].x0; c < last; c++) begin
          if (wins(layout, i, column_window[head][c])) begin
            column_window[head][c] = i;
          end
        end
      end
      for (int i = 0; i < WINDOWS; i++) begin
        prepared_row[head][i] = line - layout.windows[i].y0;
      end
      for (int c = 0; c < columns; c++) begin
        int i;
        i = column_window[head][c];
        if (i >= 0) begin
          column_x[head][c] = c - layout.windows[i].x0;
          overlay(head, i, column_x[head][c], prepared_row[head][i], layout.windows[i].width, layout.windows[i].height,
                  column_overlay[head][c], column_alpha[head][c]);
        end
      end
      prepared_ring_of(head, layout);
      prepared_line[head] = line;
    endfunction

    function void prepared_ring_of(int head, mvc_layout layout);
      for (int i = 0; i < WINDOWS; i++) begin
        column_ring_table[head][i] = layout.windows[i].ring;
      end
    endfunction

    // Ring of the window shown at a column, or -1 where the ring pixel does not reach the output
    function int column_ring(int head, int column);
      int i;
      i = column_window[head][column];
      if (i < 0 || column_alpha[head][column] == 255) begin
        return -1;
      end
      return column_ring_table[head][i];
    endfunction

    function pixel_t ring_pixel(int head, int index, int frame, int row, int column);
      int w;
      w = head * WINDOWS + index;
      if (pattern[w] == PATTERN_FLAT) begin
        return flat_colour[w];
      end
      return hash_pixel(head, index, frame, row, column);
    endfunction

    // Expected output pixel of a prepared line, with the ring's frame number
    function pixel_t expect_pixel(int head, int column, int ring_frame);
      int i;
      pixel_t video;
      i = column_window[head][column];
      if (i < 0) begin
        return raster[head].background;
      end
      video = ring_pixel(head, i, ring_frame, prepared_row[head][i], column_x[head][column]);
      if (column_alpha[head][column] == 0) begin
        return video;
      end
      return blend(column_overlay[head][column], column_alpha[head][column], video);
    endfunction

    // Window lines that a ring carries in one frame of a layout, in order
    function void ring_segments(int ring, mvc_layout layout, ref segment_t segments[$]);
      int head;
      segments.delete();
      head = ring_owner(ring);
      for (int line = 0; line < raster[head].v_active; line++) begin
        int order[$];
        for (int i = 0; i < WINDOWS; i++) begin
          if (layout.covers(i, line) && layout.windows[i].ring == ring) begin
            order.push_back(i);
          end
        end
        order.sort() with (layout.windows[item].x0 * 64 + item);
        foreach (order[k]) begin
          segment_t s;
          s.line = line;
          s.index = order[k];
          s.row = line - layout.windows[order[k]].y0;
          s.width = layout.windows[order[k]].width;
          s.beats = (s.width + 3) / 4;
          if (s.beats > 0) begin
            segments.push_back(s);
          end
        end
      end
    endfunction
  endclass

endpackage
