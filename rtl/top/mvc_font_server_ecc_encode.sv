// Font word SEC-DED encoder
module mvc_font_server_ecc_encode (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // Data bit i is covered by the check bits set in the i-th weight-three column
  // of the Hsiao matrix, ascending, without 0x07, 0x19 and 0x62
  localparam logic [31:0] CHECK_MASK [7] = '{
    32'h112C4B1B,
    32'h0254956D,
    32'h249926B6,
    32'h48E238C7,
    32'h8F03C0F8,
    32'hF003FF00,
    32'hFFFC0000
  };

  // Form the check bits
  logic [6:0] check;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & CHECK_MASK[j]);
    end
  end

  assign word = {check, data};

endmodule
