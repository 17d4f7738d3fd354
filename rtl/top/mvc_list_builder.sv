// Span list builder
module mvc_list_builder #(
  parameter int SPAN_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   head_req_valid,
  input  logic [47:0]  head_req_line,
  output logic [3:0]   head_wr_valid,
  output logic [303:0] head_wr_entry,
  output logic [3:0]   head_done_valid,
  output logic [19:0]  head_done_count,
  output logic [767:0] head_ring_skip,
  output logic         desc_read_enable,
  output logic [6:0]   desc_read_addr,
  input  logic [63:0]  desc_read_data,
  input  logic [63:0]  win_front,
  input  logic [63:0]  win_valid,
  output logic [3:0]   span_overflow
);

  localparam int HEADS = 4;
  localparam int WINDOWS = 16;
  localparam int RINGS = 16;
  localparam logic [4:0] LIMIT = 5'(SPAN_ENTRIES);
  localparam bit CAN_DROP = SPAN_ENTRIES < WINDOWS;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SCAN_DRAIN,
    THRESHOLD,
    EMIT,
    EMIT_DRAIN,
    DONE
  } state_t;

  // Pending requests
  logic [HEADS-1:0] pending;
  logic [11:0]      pending_line [HEADS];
  logic [HEADS-1:0] start_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~start_head) | head_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (head_req_valid[h]) begin
        pending_line[h] <= head_req_line[12 * h +: 12];
      end
    end
  end

  // Reserved descriptor bits
  logic [4:0] unused_reserved;
  assign unused_reserved = desc_read_data[63:59];

  // Pick the next head round-robin
  state_t      state;
  logic [1:0]  head;
  logic [1:0]  next_head;
  logic [11:0] line;

  always_comb begin
    next_head = head;
    for (int step = HEADS; step >= 1; step--) begin
      if (pending[head + 2'(step)]) begin
        next_head = head + 2'(step);
      end
    end
    start_head = '0;
    if (state == IDLE && pending != '0) begin
      start_head[next_head] = 1'b1;
    end
  end

  // Read pipeline tags
  // Stage a holds the read, m is the macro's cycle and b holds the data.
  logic        issue;
  logic [3:0]  issue_index;
  logic        issue_copy;
  logic        issue_flag;
  logic [3:0]  issue_order;
  logic        a_valid;
  logic [3:0]  a_index;
  logic        a_copy;
  logic        a_flag;
  logic [3:0]  a_order;
  logic        m_valid;
  logic [3:0]  m_index;
  logic        m_copy;
  logic        m_flag;
  logic [3:0]  m_order;
  logic        b_valid;
  logic [3:0]  b_index;
  logic        b_copy;
  logic        b_flag;
  logic [3:0]  b_order;
  logic [58:0] b_data;

  // Sorted list
  logic        sort_insert;
  logic [12:0] sort_x0;
  logic [3:0]  sort_index;
  logic        sort_copy;
  logic [3:0]  sort_order;
  logic        sort_shift;
  logic        sort_valid;
  logic [3:0]  sort_first_index;
  logic        sort_first_copy;
  logic [3:0]  sort_first_order;

  mvc_list_builder_sort #(
    .SLOTS (WINDOWS)
  ) u_sort (
    .clk          (clk),
    .rst          (rst),
    .clear        (state == IDLE),
    .insert       (sort_insert),
    .insert_x0    (sort_x0),
    .insert_index (sort_index),
    .insert_copy  (sort_copy),
    .insert_order (sort_order),
    .shift        (sort_shift),
    .first_valid  (sort_valid),
    .first_index  (sort_first_index),
    .first_copy   (sort_first_copy),
    .first_order  (sort_first_order)
  );

  // Sequencer
  logic [3:0] scan_index;
  logic [4:0] found;
  logic [4:0] layer_hist [WINDOWS];
  logic [3:0] walk_layer;
  logic [4:0] walk_total;
  logic [4:0] walk_sum;
  logic       dropping;
  logic [3:0] cut_layer;
  logic [4:0] cut_quota;
  logic       in_flight;
  logic       c_valid;
  logic       e_valid;

  assign in_flight = a_valid | m_valid | b_valid | c_valid | e_valid;
  assign sort_shift = state == EMIT && sort_valid;
  assign walk_sum = walk_total + layer_hist[walk_layer];

  always_comb begin
    issue = 1'b0;
    issue_index = scan_index;
    issue_copy = win_front[{head, scan_index}];
    issue_flag = win_valid[{head, scan_index}];
    issue_order = '0;
    if (state == SCAN) begin
      issue = 1'b1;
    end else if (state == EMIT) begin
      issue = sort_valid;
      issue_index = sort_first_index;
      issue_copy = sort_first_copy;
      issue_flag = 1'b1;
      issue_order = sort_first_order;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      head <= 2'd3;
      line <= '0;
      scan_index <= '0;
      walk_layer <= '0;
      walk_total <= '0;
      dropping <= 1'b0;
      cut_layer <= '0;
      cut_quota <= '0;
      span_overflow <= '0;
      head_done_valid <= '0;
    end else begin
      span_overflow <= '0;
      head_done_valid <= '0;
      case (state)
        IDLE: begin
          scan_index <= '0;
          dropping <= 1'b0;
          if (pending != '0) begin
            head <= next_head;
            line <= pending_line[next_head];
            state <= SCAN;
          end
        end
        SCAN: begin
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'(WINDOWS - 1)) begin
            state <= SCAN_DRAIN;
          end
        end
        SCAN_DRAIN: begin
          walk_layer <= 4'(WINDOWS - 1);
          walk_total <= '0;
          if (!in_flight) begin
            if (CAN_DROP && found > LIMIT) begin
              dropping <= 1'b1;
              span_overflow[head] <= 1'b1;
              state <= THRESHOLD;
            end else begin
              state <= EMIT;
            end
          end
        end
        THRESHOLD: begin
          // Walk down the layers until the kept windows reach the limit
          if (walk_sum >= LIMIT) begin
            cut_layer <= walk_layer;
            cut_quota <= LIMIT - walk_total;
            state <= EMIT;
          end else begin
            walk_total <= walk_sum;
            walk_layer <= walk_layer - 4'd1;
          end
        end
        EMIT: begin
          if (!sort_valid) begin
            state <= EMIT_DRAIN;
          end
        end
        EMIT_DRAIN: begin
          if (!in_flight) begin
            state <= DONE;
          end
        end
        DONE: begin
          head_done_valid[head] <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end


  // Descriptor reads
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_read_enable <= 1'b0;
      a_valid <= 1'b0;
      m_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      desc_read_enable <= issue;
      a_valid <= issue;
      m_valid <= a_valid;
      b_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_read_addr <= {issue_copy, head, issue_index};
    a_index <= issue_index;
    a_copy <= issue_copy;
    a_flag <= issue_flag;
    a_order <= issue_order;
    m_index <= a_index;
    m_copy <= a_copy;
    m_flag <= a_flag;
    m_order <= a_order;
    b_index <= m_index;
    b_copy <= m_copy;
    b_flag <= m_flag;
    b_order <= m_order;
    b_data <= desc_read_data[58:0];
  end

  // Descriptor fields
  logic [12:0] b_x0;
  logic [12:0] b_width;
  logic [11:0] b_y0;
  logic [11:0] b_height;
  logic [3:0]  b_layer;
  logic [3:0]  b_ring;
  logic        b_enable;

  assign b_x0 = b_data[12:0];
  assign b_width = b_data[25:13];
  assign b_y0 = b_data[37:26];
  assign b_height = b_data[49:38];
  assign b_layer = b_data[53:50];
  assign b_ring = b_data[57:54];
  assign b_enable = b_data[58];

  // Row, word count and priority cut
  logic        c_shown;
  logic [11:0] c_row;
  logic [12:0] c_x0;
  logic [12:0] c_width;
  logic [11:0] c_height;
  logic [3:0]  c_layer;
  logic [3:0]  c_ring;
  logic [3:0]  c_index;
  logic        c_copy;
  logic [11:0] c_words;
  logic        c_keep;
  logic [12:0] row_difference;

  assign row_difference = {1'b0, line} - {1'b0, b_y0};

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_shown <= b_flag & b_enable & (b_width != '0) & (b_height != '0) & ~row_difference[12];
    c_row <= row_difference[11:0];
    c_x0 <= b_x0;
    c_width <= b_width;
    c_height <= b_height;
    c_layer <= b_layer;
    c_ring <= b_ring;
    c_index <= b_index;
    c_copy <= b_copy;
    c_words <= {1'b0, b_width[12:2]} + {11'd0, b_width[1:0] != 2'd0};
    c_keep <= !CAN_DROP || !dropping || b_layer > cut_layer || (b_layer == cut_layer && {1'b0, b_order} < cut_quota);
  end

  // Scan: keep windows that cover the line
  logic       scanning;
  logic [12:0] e_x0;
  logic [3:0] e_index;
  logic       e_copy;
  logic [3:0] e_layer;

  assign scanning = state == SCAN || state == SCAN_DRAIN;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= scanning & c_valid & c_shown & (c_row < c_height);
    end
  end

  always_ff @(posedge clk) begin
    e_x0 <= c_x0;
    e_index <= c_index;
    e_copy <= c_copy;
    e_layer <= c_layer;
  end

  // Insert into the sorted list and count each layer
  assign sort_insert = e_valid;
  assign sort_x0 = e_x0;
  assign sort_index = e_index;
  assign sort_copy = e_copy;
  assign sort_order = layer_hist[e_layer][3:0];

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      found <= '0;
      for (int l = 0; l < WINDOWS; l++) begin
        layer_hist[l] <= '0;
      end
    end else if (e_valid) begin
      found <= found + 5'd1;
      layer_hist[e_layer] <= layer_hist[e_layer] + 5'd1;
    end
  end

  // Emit: send kept windows, carry the words of dropped ones
  logic        emitting;
  logic [11:0] ring_skip [RINGS];
  logic [11:0] skip_here;
  logic [12:0] last_x0;
  logic        have_last;
  logic [4:0]  sent;
  logic [75:0] entry;
  logic [HEADS-1:0] wr_valid;

  assign emitting = state == EMIT || state == EMIT_DRAIN;
  assign skip_here = ring_skip[c_ring];

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      for (int r = 0; r < RINGS; r++) begin
        ring_skip[r] <= '0;
      end
      have_last <= 1'b0;
      sent <= '0;
    end else if (emitting && c_valid) begin
      if (c_keep) begin
        ring_skip[c_ring] <= '0;
        have_last <= 1'b1;
        sent <= sent + 5'd1;
      end else begin
        ring_skip[c_ring] <= skip_here + c_words;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= '0;
      if (emitting && c_valid && c_keep) begin
        wr_valid[head] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emitting && c_valid && c_keep) begin
      last_x0 <= c_x0;
      entry <= {skip_here, 1'b0, have_last && c_x0 == last_x0, c_index, c_ring, c_layer, c_height, c_row, c_width, c_x0};
    end
  end

  // Head outputs
  // One set of entry, count and skip registers feeds every head; each is
  // meaningful only with that head's valid pulse.
  assign head_wr_valid = wr_valid;
  assign head_wr_entry = {HEADS{entry}};
  assign head_done_count = {HEADS{sent}};

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      for (int h = 0; h < HEADS; h++) begin
        head_ring_skip[192 * h + 12 * r +: 12] = ring_skip[r];
      end
    end
  end

endmodule
