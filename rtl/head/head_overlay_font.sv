// Overlay font rows
module head_overlay_font #(
  parameter int SPAN_ENTRIES = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      restart,

  // Walk stream: {bank, slot, character} of each label column
  input  logic                      hint_valid,
  input  logic [8:0]                hint_id,

  // Pixel stream lookup
  input  logic                      look_valid,
  input  logic [8:0]                look_id,
  input  logic [3:0]                look_pixel,
  output logic                      look_ready,
  output logic [1:0]                look_coverage,

  // Pixel stream moved to a new line
  input  logic                      line_change,
  input  logic                      line_bank,

  // Store read for the request address
  output logic [2*SPAN_ENTRIES-1:0] read_slot,
  output logic [11:0]               read_char,
  input  logic [6:0]                read_glyph,
  input  logic [3:0]                read_row,

  // Font port
  output logic                      font_req_valid,
  output logic [10:0]               font_req_addr,
  input  logic                      font_req_grant,
  input  logic                      font_rsp_valid,
  input  logic [31:0]               font_rsp_data,
  input  logic                      font_rsp_error,

  output logic                      font_idle
);

  localparam int ROWS = 4;
  localparam int ROW_BITS = $clog2(ROWS);

  // Register the font port inputs
  logic        grant_q;
  logic        response_q;
  logic [31:0] response_data_q;
  logic        response_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
      response_q <= 1'b0;
    end else begin
      grant_q <= font_req_grant;
      response_q <= font_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data_q <= font_rsp_data;
    response_error_q <= font_rsp_error;
  end

  // Row cache
  logic [8:0]      row_tag [ROWS];
  logic [31:0]     row_data [ROWS];
  logic [ROWS-1:0] row_error;
  logic [ROWS-1:0] row_valid;
  logic [ROWS-1:0] row_busy;

  // Look up the pixel stream's row
  logic [ROWS-1:0] look_hit;
  logic [ROWS-1:0] look_usable;
  logic            look_present;

  always_comb begin
    look_coverage = 2'd0;
    for (int i = 0; i < ROWS; i++) begin
      look_hit[i] = row_valid[i] && (row_tag[i] == look_id);
      look_usable[i] = look_hit[i] && !row_busy[i];
      if (look_usable[i] && !row_error[i]) begin
        look_coverage = look_coverage | row_data[i][2 * look_pixel +: 2];
      end
    end
    look_present = |look_hit;
    look_ready = |look_usable;
  end

  // The walk stream asks for the first character of each run of a label, the pixel
  // stream for the character after its own. Asking for every character from the walk
  // stream runs up to 40 columns ahead and evicts rows the pixel stream still needs.
  logic [8:0] walk_last;
  logic       walk_last_valid;
  logic [8:0] pixel_last;
  logic       pixel_last_valid;
  logic [8:0] hint_current;
  logic       hint_current_valid;
  logic [8:0] hint_next;
  logic       hint_next_valid;
  logic       walk_jump;
  logic       hint_new;
  logic       next_new;

  assign walk_jump = (hint_id[8:4] != walk_last[8:4])
                     || ((hint_id[3:0] != walk_last[3:0]) && (hint_id[3:0] != walk_last[3:0] + 4'd1));
  assign hint_new = hint_valid && (!walk_last_valid || walk_jump);
  assign next_new = look_valid && (!pixel_last_valid || (look_id != pixel_last));

  logic current_present;
  logic next_present;

  always_comb begin
    current_present = 1'b0;
    next_present = 1'b0;
    for (int i = 0; i < ROWS; i++) begin
      current_present = current_present || (row_valid[i] && (row_tag[i] == hint_current));
      next_present = next_present || (row_valid[i] && (row_tag[i] == hint_next));
    end
  end

  // A hint clears itself once its row is present
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      walk_last_valid <= 1'b0;
      pixel_last_valid <= 1'b0;
      hint_current_valid <= 1'b0;
      hint_next_valid <= 1'b0;
    end else begin
      if (hint_valid) begin
        walk_last_valid <= 1'b1;
      end
      if (look_valid) begin
        pixel_last_valid <= 1'b1;
      end
      if (hint_new) begin
        hint_current_valid <= 1'b1;
      end else if (current_present || (line_change && (hint_current[8] != line_bank))) begin
        hint_current_valid <= 1'b0;
      end
      if (next_new) begin
        hint_next_valid <= (look_id[3:0] != 4'd11);
      end else if (next_present || (line_change && (hint_next[8] != line_bank))) begin
        hint_next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hint_valid) begin
      walk_last <= hint_id;
    end
    if (hint_new) begin
      hint_current <= hint_id;
    end
    if (look_valid) begin
      pixel_last <= look_id;
    end
    if (next_new) begin
      hint_next <= look_id + 9'd1;
    end
  end

  // Fetch sequence
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_ADDRESS,
    FETCH_REQUEST,
    FETCH_WAIT
  } fetch_state_t;

  fetch_state_t fetch_state;

  // Pick the pixel stream's miss first, then the hinted rows. The candidates are registered.
  // They are a cycle old, but fresh again before the next pick because a fetch leaves the
  // idle state for several cycles.
  logic       demand_q;
  logic [8:0] demand_id_q;
  logic       current_need_q;
  logic       next_need_q;
  logic       pick_any;
  logic [8:0] pick_id;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      demand_q <= 1'b0;
      current_need_q <= 1'b0;
      next_need_q <= 1'b0;
    end else begin
      demand_q <= look_valid && !look_present && !pick_any;
      current_need_q <= hint_current_valid && !current_present && !hint_new && !pick_any;
      next_need_q <= hint_next_valid && !next_present && !next_new && !pick_any;
    end
  end

  always_ff @(posedge clk) begin
    demand_id_q <= look_id;
  end

  always_comb begin
    pick_any = (fetch_state == FETCH_IDLE) && !restart
               && (demand_q || current_need_q || next_need_q);
    if (demand_q) begin
      pick_id = demand_id_q;
    end else if (current_need_q) begin
      pick_id = hint_current;
    end else begin
      pick_id = hint_next;
    end
  end

  // Choose the next victim a cycle ahead, an empty row first, never a busy row or the pixel stream's row
  logic [ROW_BITS-1:0] victim_next;
  logic [ROW_BITS-1:0] victim_ahead;
  logic [ROW_BITS-1:0] victim;
  logic [ROWS-1:0] row_free;
  logic            victim_found;

  always_comb begin
    row_free = ~row_busy & ~(look_hit & {ROWS{look_valid}});
    victim_next = victim + ROW_BITS'(1);
    victim_found = 1'b0;
    for (int j = 0; j < ROWS; j++) begin
      if (!victim_found && row_free[j] && !row_valid[j]) begin
        victim_next = ROW_BITS'(j);
        victim_found = 1'b1;
      end
    end
    for (int j = 1; j <= ROWS; j++) begin
      if (!victim_found && row_free[victim + ROW_BITS'(j)]) begin
        victim_next = victim + ROW_BITS'(j);
        victim_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_ahead <= '0;
    end else if (!pick_any) begin
      victim_ahead <= victim_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      font_req_valid <= 1'b0;
      victim <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (pick_any) begin
            victim <= victim_ahead;
            fetch_state <= FETCH_ADDRESS;
          end
        end
        FETCH_ADDRESS: begin
          if (restart) begin
            fetch_state <= FETCH_IDLE;
          end else begin
            font_req_valid <= 1'b1;
            fetch_state <= FETCH_REQUEST;
          end
        end
        FETCH_REQUEST: begin
          if (grant_q) begin
            font_req_valid <= 1'b0;
            fetch_state <= FETCH_WAIT;
          end
        end
        default: begin
          if (response_q) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  assign font_idle = (fetch_state == FETCH_IDLE);

  // Decode the store selects of the picked row
  always_ff @(posedge clk) begin
    if (pick_any) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < SPAN_ENTRIES; s++) begin
          read_slot[b * SPAN_ENTRIES + s] <= (pick_id[8:4] == {1'(b), 4'(s)});
        end
      end
      for (int c = 0; c < 12; c++) begin
        read_char[c] <= (pick_id[3:0] == 4'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_ADDRESS) begin
      font_req_addr <= {read_glyph, read_row};
    end
  end

  // Update the rows: allocate, fill, then drop rows of a finished line
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      row_valid <= '0;
    end else begin
      for (int i = 0; i < ROWS; i++) begin
        if (pick_any && (victim_ahead == ROW_BITS'(i))) begin
          row_valid[i] <= (pick_id[8] == line_bank) || !line_change;
        end else if (line_change && (row_tag[i][8] != line_bank)) begin
          row_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_busy <= '0;
    end else begin
      for (int i = 0; i < ROWS; i++) begin
        if (pick_any && (victim_ahead == ROW_BITS'(i))) begin
          row_busy[i] <= 1'b1;
        end else if ((fetch_state == FETCH_WAIT) && response_q && (victim == ROW_BITS'(i))) begin
          row_busy[i] <= 1'b0;
        end else if ((fetch_state == FETCH_ADDRESS) && restart && (victim == ROW_BITS'(i))) begin
          row_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (pick_any && (victim_ahead == ROW_BITS'(i))) begin
        row_tag[i] <= pick_id;
      end
      if ((fetch_state == FETCH_WAIT) && response_q && (victim == ROW_BITS'(i))) begin
        row_data[i] <= response_data_q;
        row_error[i] <= response_error_q;
      end
    end
  end

endmodule
