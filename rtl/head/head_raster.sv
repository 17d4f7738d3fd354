// Video raster
module head_raster (
  input  logic         video_clk,
  input  logic         video_rst,
  input  logic         video_restart,
  input  logic         control_hd,
  input  logic [12:0]  h_active,
  input  logic [12:0]  h_front,
  input  logic [12:0]  h_sync,
  input  logic [12:0]  h_back,
  input  logic [11:0]  v_active,
  input  logic [11:0]  v_front,
  input  logic [11:0]  v_sync,
  input  logic [11:0]  v_back,
  output logic         fifo_flush,
  output logic         fifo_advance,
  input  logic         fifo_available,
  input  logic         fifo_lead_ok,
  input  logic [119:0] fifo_data,
  output logic         held,
  output logic         frame_start,
  output logic         underflow,
  output logic [119:0] video_data,
  output logic         video_de,
  output logic         video_hs,
  output logic         video_vs
);

  // Bring the restart request and the mode across
  logic hold;
  logic hd;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_restart (
    .clk      (video_clk),
    .rst_sync (video_rst),
    .d        (video_restart),
    .q        (hold)
  );

  sync_bit u_sync_hd (
    .clk      (video_clk),
    .rst_sync (video_rst),
    .d        (control_hd),
    .q        (hd)
  );

  assign fifo_flush = hold;

  // Answer the hold one clock after the read pointer is cleared
  logic held_stage;

  always_ff @(posedge video_clk) begin
    if (video_rst) begin
      held_stage <= 1'b1;
      held       <= 1'b1;
    end else begin
      held_stage <= hold;
      held       <= hold & held_stage;
    end
  end

  // Register the line and frame boundaries.
  // The timing registers are static while the raster runs, so they are used here without synchronisers.
  logic [2:0]  step;
  logic [14:0] h_end_front;
  logic [14:0] h_end_sync;
  logic [14:0] h_last;
  logic [13:0] v_end_front;
  logic [13:0] v_end_sync;
  logic [13:0] v_last;

  assign step = hd ? 3'd2 : 3'd4;

  always_ff @(posedge video_clk) begin
    h_end_front <= {2'b00, h_active} + {2'b00, h_front};
    h_end_sync  <= {2'b00, h_active} + {2'b00, h_front} + {2'b00, h_sync};
    h_last      <= {2'b00, h_active} + {2'b00, h_front} + {2'b00, h_sync} + {2'b00, h_back} - {12'd0, step};
    v_end_front <= {2'b00, v_active} + {2'b00, v_front};
    v_end_sync  <= {2'b00, v_active} + {2'b00, v_front} + {2'b00, v_sync};
    v_last      <= {2'b00, v_active} + {2'b00, v_front} + {2'b00, v_sync} + {2'b00, v_back} - 14'd1;
  end

  // Count pixels and lines, restarting at the first front-porch line
  logic [14:0] h_pos;
  logic [13:0] v_pos;

  always_ff @(posedge video_clk) begin
    if (video_rst || hold) begin
      h_pos <= '0;
      v_pos <= {2'b00, v_active};
    end else if (h_pos >= h_last) begin
      h_pos <= '0;
      if (v_pos >= v_last) begin
        v_pos <= '0;
      end else begin
        v_pos <= v_pos + 1'b1;
      end
    end else begin
      h_pos <= h_pos + {12'd0, step};
    end
  end

  // Decode the position
  logic line_active;
  logic pixel_active;
  logic in_hsync;
  logic in_vsync;
  logic at_frame_start;

  assign line_active    = v_pos < {2'b00, v_active};
  assign pixel_active   = h_pos < {2'b00, h_active};
  assign in_hsync       = (h_pos >= h_end_front) && (h_pos < h_end_sync);
  assign in_vsync       = (v_pos >= v_end_front) && (v_pos < v_end_sync);
  assign at_frame_start = (v_pos == v_end_front) && (h_pos == '0);

  // Hold de and data at 0 until the first frame start
  logic clean;

  always_ff @(posedge video_clk) begin
    if (video_rst || hold) begin
      clean <= 1'b0;
    end else if (at_frame_start) begin
      clean <= 1'b1;
    end
  end

  // Take one word per clock in UHD and one per two clocks in HD.
  // A missed word still moves the read pointer, so the late word lands in a passed slot and is dropped.
  logic         shown;
  logic         need_word;
  logic [119:0] word;
  logic [59:0]  upper_half;

  assign shown        = line_active & pixel_active & clean;
  assign need_word    = shown & ~(hd & h_pos[1]);
  assign fifo_advance = need_word & (fifo_available | fifo_lead_ok);
  assign word         = fifo_available ? fifo_data : '0;

  always_ff @(posedge video_clk) begin
    if (need_word) begin
      upper_half <= word[119:60];
    end
  end

  // Output registers
  always_ff @(posedge video_clk) begin
    if (video_rst || hold) begin
      video_data  <= '0;
      video_de    <= 1'b0;
      video_hs    <= 1'b0;
      video_vs    <= 1'b0;
      frame_start <= 1'b0;
      underflow   <= 1'b0;
    end else begin
      video_de    <= shown;
      video_hs    <= in_hsync;
      video_vs    <= in_vsync;
      frame_start <= at_frame_start;
      underflow   <= need_word & ~fifo_available;
      if (!shown) begin
        video_data <= '0;
      end else if (!hd) begin
        video_data <= word;
      end else if (!h_pos[1]) begin
        video_data <= {60'd0, word[59:0]};
      end else begin
        video_data <= {60'd0, upper_half};
      end
    end
  end

endmodule
