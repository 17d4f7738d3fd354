// Output FIFO
module head_out_fifo (
  input  logic         core_clk,
  input  logic         cross_rst,
  input  logic         scan_en,
  input  logic         flush_write,
  input  logic         bypass,
  input  logic         wr_valid,
  input  logic [119:0] wr_data,
  output logic         wr_ready,
  input  logic         video_clk,
  input  logic         video_rst,
  input  logic         flush_read,
  input  logic         rd_advance,
  output logic         rd_available,
  output logic         rd_lead_ok,
  output logic [119:0] rd_data
);

  // Pointers count words modulo 4096 so that the read side can run ahead of the write side.
  // A word written to a slot that the read side has already passed is never read, which is how
  // the raster discards the late words of an underflow.
  localparam int PTR_BITS = 12;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Write pointer
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic                room;
  logic                push;

  assign push     = wr_valid & room & ~bypass & ~flush_write;
  assign wr_ready = room | bypass | flush_write;

  always_ff @(posedge core_clk) begin
    if (cross_rst || flush_write) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // Bring the read pointer to the core side
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_core;
  logic [PTR_BITS-1:0] rd_bin_core;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync_rd
    sync_bit u_sync (
      .clk      (core_clk),
      .rst_sync (cross_rst),
      .d        (rd_gray[i]),
      .q        (rd_gray_core[i])
    );
  end

  always_ff @(posedge core_clk) begin
    if (cross_rst) begin
      rd_bin_core <= '0;
    end else begin
      rd_bin_core <= from_gray(rd_gray_core);
    end
  end

  // Register the room for the next cycle, counting this cycle's write
  logic [PTR_BITS-1:0] count_core;
  logic                below_15;
  logic                below_16;

  assign count_core = wr_bin - rd_bin_core;
  assign below_16   = count_core[PTR_BITS-1] | (count_core[PTR_BITS-2:4] == '0);
  assign below_15   = count_core[PTR_BITS-1] | ((count_core[PTR_BITS-2:4] == '0) & (count_core[3:0] != 4'd15));

  always_ff @(posedge core_clk) begin
    if (cross_rst || flush_write) begin
      room <= 1'b0;
    end else begin
      room <= push ? below_15 : below_16;
    end
  end

  // Store words in rows on gated clocks
  logic [15:0]  row_clk;
  logic [119:0] rows [16];

  for (genvar row = 0; row < 16; row++) begin : g_row
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push && wr_bin[3:0] == row),
      .test_enable (scan_en),
      .clk_gated   (row_clk[row])
    );

    logic [119:0] row_data;

    always_ff @(posedge row_clk[row]) begin
      row_data <= wr_data;
    end

    assign rows[row] = row_data;
  end

  // Bring the write pointer to the video side
  logic [PTR_BITS-1:0] wr_gray_video;
  logic [PTR_BITS-1:0] wr_bin_video;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] count_video;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync_wr
    sync_bit u_sync (
      .clk      (video_clk),
      .rst_sync (video_rst),
      .d        (wr_gray[i]),
      .q        (wr_gray_video[i])
    );
  end

  assign wr_bin_video = from_gray(wr_gray_video);
  assign count_video  = wr_bin_video - rd_bin;

  // Allow the read side to lead by at most 1,024 words
  assign rd_available = ~count_video[PTR_BITS-1] & (count_video != '0);
  assign rd_lead_ok   = ~count_video[PTR_BITS-1] | count_video[PTR_BITS-2];

  // Read pointer
  always_ff @(posedge video_clk) begin
    if (video_rst || flush_read) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_advance) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  assign rd_data = rows[rd_bin[3:0]];

endmodule
