// Pulse synchroniser
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // Toggle on each source pulse
  logic src_toggle;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= ~src_toggle;
    end
  end

  // Bring the toggle across and detect its edges
  logic dst_toggle;
  logic dst_toggle_prev;

  sync_bit u_sync (
    .clk      (dst_clk),
    .rst_sync (dst_rst),
    .d        (src_toggle),
    .q        (dst_toggle)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_toggle_prev <= 1'b0;
    end else begin
      dst_toggle_prev <= dst_toggle;
    end
  end

  assign dst_pulse = dst_toggle ^ dst_toggle_prev;

endmodule
