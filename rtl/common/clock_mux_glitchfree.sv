// Glitch-free video clock mux
module clock_mux_glitchfree (
  input  logic clk_uhd,
  input  logic rst_uhd,
  input  logic clk_hd,
  input  logic rst_hd,
  input  logic ctrl_clk,
  input  logic ctrl_rst,
  input  logic select_hd,
  output logic clk_out,
  output logic switching
);

  logic enable_uhd;
  logic enable_hd;
  logic select_held;

  // Watch both leg enables from the control side
  logic uhd_on_ctrl;
  logic hd_on_ctrl;
  logic settled;

  sync_bit u_sync_uhd_on_ctrl (
    .clk      (ctrl_clk),
    .rst_sync (ctrl_rst),
    .d        (enable_uhd),
    .q        (uhd_on_ctrl)
  );

  sync_bit u_sync_hd_on_ctrl (
    .clk      (ctrl_clk),
    .rst_sync (ctrl_rst),
    .d        (enable_hd),
    .q        (hd_on_ctrl)
  );

  assign settled = select_held ? (hd_on_ctrl & ~uhd_on_ctrl) : (uhd_on_ctrl & ~hd_on_ctrl);

  // Pass a new select only once the last switch has settled.
  // A leg then sees the other leg's enable no later than the select, so the two legs are never on together.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      select_held <= 1'b0;
      switching   <= 1'b1;
    end else begin
      if (settled) begin
        select_held <= select_hd;
      end
      switching <= ~settled | (select_hd ^ select_held);
    end
  end

  // UHD leg
  logic select_hd_in_uhd;
  logic hd_on_in_uhd;

  sync_bit u_sync_select_uhd (
    .clk      (clk_uhd),
    .rst_sync (rst_uhd),
    .d        (select_held),
    .q        (select_hd_in_uhd)
  );

  // Leave the enables and their crossings out of reset.
  // The select synchronisers reset to UHD, so a reset switches the mux as a CONTROL.hd write would, the
  // enables settle within a few leg clocks, and the muxed clock keeps running for the video reset.
  sync_bit u_sync_hd_on_uhd (
    .clk      (clk_uhd),
    .rst_sync (1'b0),
    .d        (enable_hd),
    .q        (hd_on_in_uhd)
  );

  always_ff @(posedge clk_uhd) begin
    enable_uhd <= ~select_hd_in_uhd & ~hd_on_in_uhd;
  end

  // HD leg
  logic select_hd_in_hd;
  logic uhd_on_in_hd;

  sync_bit u_sync_select_hd (
    .clk      (clk_hd),
    .rst_sync (rst_hd),
    .d        (select_held),
    .q        (select_hd_in_hd)
  );

  sync_bit u_sync_uhd_on_hd (
    .clk      (clk_hd),
    .rst_sync (1'b0),
    .d        (enable_uhd),
    .q        (uhd_on_in_hd)
  );

  always_ff @(posedge clk_hd) begin
    enable_hd <= select_hd_in_hd & ~uhd_on_in_hd;
  end

  // Gate each leg in its low phase and join them.
  // The mode constraints hold the enable of the unused leg's gate at 0, so keep these instance names.
  logic gated_uhd;
  logic gated_hd;

  clock_gate u_gate_uhd (
    .clk         (clk_uhd),
    .enable      (enable_uhd),
    .test_enable (1'b0),
    .clk_gated   (gated_uhd)
  );

  clock_gate u_gate_hd (
    .clk         (clk_hd),
    .enable      (enable_hd),
    .test_enable (1'b0),
    .clk_gated   (gated_hd)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A (gated_uhd),
    .B (gated_hd),
    .Y (clk_out)
  );

endmodule
