// Overlay entry store
module head_overlay_store #(
  parameter int SPAN_ENTRIES = 16
) (
  input  logic                      clk,

  // Fill side, always the back bank
  input  logic                      fill_bank,
  input  logic                      field_write,
  input  logic [3:0]                field_slot,
  input  logic [33:0]               field_data,
  input  logic                      char_write,
  input  logic [3:0]                char_slot,
  input  logic [1:0]                char_word,
  input  logic [27:0]               char_data,

  // Walk side
  input  logic                      walk_bank,
  input  logic [3:0]                walk_slot,
  output logic                      walk_label_row,
  output logic [3:0]                walk_border,

  // Pixel side
  input  logic                      pixel_bank,
  input  logic [3:0]                pixel_slot,
  output logic [29:0]               pixel_fields,

  // Font fetch, one-hot selects
  input  logic [2*SPAN_ENTRIES-1:0] fetch_slot,
  input  logic [11:0]               fetch_char,
  output logic [6:0]                fetch_glyph,
  output logic [3:0]                fetch_row
);

  // Fields: glyph row, bar lit, label row, border row, W - B, tally, border, alpha
  logic [33:0] fields [2][SPAN_ENTRIES];
  logic [6:0]  chars [2][SPAN_ENTRIES][12];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SPAN_ENTRIES; s++) begin
        if (field_write && (fill_bank == 1'(b)) && (field_slot == 4'(s))) begin
          fields[b][s] <= field_data;
        end
        for (int c = 0; c < 12; c++) begin
          if (char_write && (fill_bank == 1'(b)) && (char_slot == 4'(s))
              && (char_word == 2'(c / 4))) begin
            chars[b][s][c] <= char_data[7 * (c % 4) +: 7];
          end
        end
      end
    end
  end

  // Read the walk and pixel fields
  assign walk_label_row = fields[walk_bank][walk_slot][28];
  assign walk_border = fields[walk_bank][walk_slot][11:8];
  assign pixel_fields = fields[pixel_bank][pixel_slot][29:0];

  // Select the glyph and row for a font read
  always_comb begin
    fetch_glyph = 7'd0;
    fetch_row = 4'd0;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SPAN_ENTRIES; s++) begin
        if (fetch_slot[b * SPAN_ENTRIES + s]) begin
          fetch_row = fetch_row | fields[b][s][33:30];
        end
        for (int c = 0; c < 12; c++) begin
          if (fetch_slot[b * SPAN_ENTRIES + s] && fetch_char[c]) begin
            fetch_glyph = fetch_glyph | chars[b][s][c];
          end
        end
      end
    end
  end

endmodule
