// Overlay back bank fill
module head_overlay_fill #(
  parameter int SPAN_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,

  // List snoop
  input  logic        list_wr_valid,
  input  logic [49:13] list_wr_geometry,
  input  logic [3:0]  list_wr_index,
  input  logic        list_done_valid,
  input  logic        walk_start,

  // Label store port
  output logic        label_req_valid,
  output logic [7:0]  label_req_addr,
  input  logic        label_req_grant,
  input  logic        label_rsp_valid,
  input  logic [30:0] label_rsp_data,

  // Store writes
  output logic        field_write,
  output logic [3:0]  field_slot,
  output logic [33:0] field_data,
  output logic        char_write,
  output logic [3:0]  char_slot,
  output logic [1:0]  char_word,
  output logic [27:0] char_data,

  output logic        back_ready,
  output logic        label_idle
);

  // Register the label port inputs
  logic        grant_q;
  logic        response_q;
  logic [30:0] response_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
      response_q <= 1'b0;
    end else begin
      grant_q <= label_req_grant;
      response_q <= label_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data_q <= label_rsp_data;
  end

  // Stage the geometry of each arriving entry
  logic [12:0] stage_width [SPAN_ENTRIES];
  logic [11:0] stage_row [SPAN_ENTRIES];
  logic [11:0] stage_height [SPAN_ENTRIES];
  logic [3:0]  stage_index [SPAN_ENTRIES];
  logic [4:0]  entry_count;
  logic        list_done_seen;

  always_ff @(posedge clk) begin
    if (list_wr_valid && !restart && (entry_count < 5'(SPAN_ENTRIES))) begin
      stage_width[entry_count[3:0]] <= list_wr_geometry[25:13];
      stage_row[entry_count[3:0]] <= list_wr_geometry[37:26];
      stage_height[entry_count[3:0]] <= list_wr_geometry[49:38];
      stage_index[entry_count[3:0]] <= list_wr_index;
    end
  end

  // Label request port, one read outstanding
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_WAIT
  } port_state_t;

  port_state_t port_state;
  logic        port_start;
  logic [7:0]  port_addr;
  logic        port_done;

  assign port_done = (port_state == PORT_WAIT) && response_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_state <= PORT_IDLE;
      label_req_valid <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_start) begin
            label_req_valid <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (grant_q) begin
            label_req_valid <= 1'b0;
            port_state <= PORT_WAIT;
          end
        end
        default: begin
          if (response_q) begin
            label_req_valid <= port_start;
            port_state <= port_start ? PORT_REQUEST : PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_start) begin
      label_req_addr <= port_addr;
    end
  end

  assign label_idle = (port_state == PORT_IDLE);

  // Entry sequencer
  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_ATTRIBUTE,
    FILL_DERIVE,
    FILL_WORDS,
    FILL_FINISH
  } fill_state_t;

  fill_state_t fill_state;
  logic [4:0]  fill_pointer;
  logic [1:0]  word_number;
  logic [12:0] work_width;
  logic [11:0] work_row;
  logic [11:0] work_height;
  logic [3:0]  work_index;
  logic [23:0] attribute;

  // Derive the row and column figures of the entry
  logic [11:0] work_room;
  logic [3:0]  border;
  logic [13:0] width_less_border;
  logic        row_top;
  logic        row_bottom;
  logic [11:0] row_less_border;
  logic        row_label;
  logic [11:0] bar_room;
  logic [12:0] bar_span;

  always_ff @(posedge clk) begin
    work_room <= work_height - work_row;
  end

  always_comb begin
    border = attribute[11:8];
    width_less_border = {1'b0, work_width} - {10'd0, border};
    row_top = (work_row < {8'd0, border});
    row_bottom = (work_room <= {8'd0, border});
    row_less_border = work_row - {8'd0, border};
    row_label = attribute[14] && !row_top && (row_less_border[11:4] == 8'd0);
    bar_room = work_room - {8'd0, border};
    bar_span = {1'b0, work_height} - {8'd0, border, 1'b0};
  end

  // Enable the derived registers from a flop of their own, away from the state decode
  logic derive_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      derive_step <= 1'b0;
    end else begin
      derive_step <= (fill_state == FILL_ATTRIBUTE) && port_done && !restart && !walk_start;
    end
  end

  logic [12:0] derived_wb;
  logic        derived_border_row;
  logic        derived_label_row;
  logic [3:0]  derived_glyph_row;
  logic [11:0] derived_bar_room;

  // Multiply level by the bar span a bit a cycle, low bit first, keeping only the part above 2^8
  logic [12:0] bar_quotient;
  logic [12:0] bar_span_q;
  logic [7:0]  bar_level;
  logic [3:0]  bar_steps;
  logic [13:0] bar_sum;
  logic        bar_lit;

  assign bar_sum = {1'b0, bar_quotient} + (bar_level[0] ? {1'b0, bar_span_q} : 14'd0);
  assign bar_lit = attribute[15] && !derived_border_row && (bar_quotient >= {1'b0, derived_bar_room});

  always_ff @(posedge clk) begin
    if (rst) begin
      bar_steps <= 4'd0;
    end else if (derive_step) begin
      bar_steps <= 4'd8;
    end else if (bar_steps != 4'd0) begin
      bar_steps <= bar_steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (derive_step) begin
      bar_quotient <= 13'd0;
      bar_span_q <= bar_span;
      bar_level <= attribute[23:16];
    end else if (bar_steps != 4'd0) begin
      bar_quotient <= 13'(bar_sum >> 1);
      bar_level <= {1'b0, bar_level[7:1]};
    end
  end

  // Sequence one entry: attribute word, derive, label words, fields
  always_comb begin
    port_start = 1'b0;
    port_addr = {2'b00, work_index, word_number};
    case (fill_state)
      FILL_IDLE: begin
        port_addr = {2'b00, stage_index[fill_pointer[3:0]], 2'd0};
        port_start = !restart && (fill_pointer != entry_count) && (port_state == PORT_IDLE);
      end
      FILL_DERIVE: begin
        port_addr = {2'b00, work_index, 2'd1};
        port_start = !restart && row_label;
      end
      FILL_WORDS: begin
        port_addr = {2'b00, work_index, word_number + 2'd1};
        port_start = !restart && port_done && (word_number != 2'd3);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || restart || walk_start) begin
      fill_state <= FILL_IDLE;
      fill_pointer <= 5'd0;
      entry_count <= 5'd0;
      list_done_seen <= 1'b0;
    end else begin
      if (list_wr_valid && (entry_count < 5'(SPAN_ENTRIES))) begin
        entry_count <= entry_count + 5'd1;
      end
      if (list_done_valid) begin
        list_done_seen <= 1'b1;
      end
      case (fill_state)
        FILL_IDLE: begin
          if (port_start) begin
            fill_state <= FILL_ATTRIBUTE;
          end
        end
        FILL_ATTRIBUTE: begin
          if (port_done) begin
            fill_state <= FILL_DERIVE;
          end
        end
        FILL_DERIVE: begin
          fill_state <= row_label ? FILL_WORDS : FILL_FINISH;
        end
        FILL_WORDS: begin
          if (port_done && (word_number == 2'd3)) begin
            fill_state <= FILL_FINISH;
          end
        end
        default: begin
          if (bar_steps == 4'd0) begin
            fill_state <= FILL_IDLE;
            fill_pointer <= fill_pointer + 5'd1;
          end
        end
      endcase
    end
  end

  // Follow the entry under work, whose staged copy is never rewritten while it is in work
  always_ff @(posedge clk) begin
    work_width <= stage_width[fill_pointer[3:0]];
    work_row <= stage_row[fill_pointer[3:0]];
    work_height <= stage_height[fill_pointer[3:0]];
    work_index <= stage_index[fill_pointer[3:0]];
  end

  always_ff @(posedge clk) begin
    if ((fill_state == FILL_ATTRIBUTE) && port_done) begin
      attribute <= response_data_q[23:0];
    end
    if (derive_step) begin
      derived_wb <= width_less_border[13] ? 13'd0 : width_less_border[12:0];
      derived_border_row <= row_top || row_bottom;
      derived_label_row <= row_label;
      derived_glyph_row <= row_less_border[3:0];
      derived_bar_room <= bar_room;
      word_number <= 2'd1;
    end else if ((fill_state == FILL_WORDS) && port_done) begin
      word_number <= word_number + 2'd1;
    end
  end

  // Write the label characters and the fields from registers, a cycle after each is known
  always_ff @(posedge clk) begin
    if (rst) begin
      char_write <= 1'b0;
      field_write <= 1'b0;
    end else begin
      char_write <= (fill_state == FILL_WORDS) && port_done && !restart;
      field_write <= (fill_state == FILL_FINISH) && (bar_steps == 4'd0) && !restart;
    end
  end

  always_ff @(posedge clk) begin
    char_slot <= fill_pointer[3:0];
    char_word <= word_number - 2'd1;
    char_data <= {response_data_q[30:24], response_data_q[22:16],
                  response_data_q[14:8], response_data_q[6:0]};
    field_slot <= fill_pointer[3:0];
    field_data <= {derived_glyph_row, bar_lit, derived_label_row, derived_border_row,
                   derived_wb, attribute[13:12], attribute[11:8], attribute[7:0]};
  end

  // Report the bank ready once every entry of a complete list is in
  always_ff @(posedge clk) begin
    if (rst || restart || walk_start) begin
      back_ready <= 1'b0;
    end else begin
      back_ready <= list_done_seen && (fill_pointer == entry_count) && (fill_state == FILL_IDLE)
                    && !field_write;
    end
  end

endmodule
