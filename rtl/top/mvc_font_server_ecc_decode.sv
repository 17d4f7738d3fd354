// Font word SEC-DED decoder
module mvc_font_server_ecc_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same Hsiao matrix as the encoder
  localparam logic [31:0] CHECK_MASK [7] = '{
    32'h112C4B1B,
    32'h0254956D,
    32'h249926B6,
    32'h48E238C7,
    32'h8F03C0F8,
    32'hF003FF00,
    32'hFFFC0000
  };

  localparam logic [6:0] DATA_COLUMN [32] = '{
    7'h0B, 7'h0D, 7'h0E, 7'h13, 7'h15, 7'h16, 7'h1A, 7'h1C,
    7'h23, 7'h25, 7'h26, 7'h29, 7'h2A, 7'h2C, 7'h31, 7'h32,
    7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49, 7'h4A, 7'h4C,
    7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h64, 7'h68, 7'h70
  };

  // Compute the syndrome
  logic [6:0] syndrome;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      syndrome[j] = word[32 + j] ^ (^(word[31:0] & CHECK_MASK[j]));
    end
  end

  // Locate a single data bit error
  logic [31:0] flip;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == DATA_COLUMN[i]);
    end
  end

  // Classify the syndrome
  logic check_error;

  assign check_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);

  assign corrected = check_error || (flip != 32'd0);
  assign uncorrectable = (syndrome != 7'd0) && !corrected;

  // An uncorrectable word keeps its stored data bits
  assign data = word[31:0] ^ flip;

endmodule
