// Alpha blend
module head_blend (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         hold,
  output logic         out_hold,

  // Overlay result
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [29:0]  in_color,
  input  logic [7:0]   in_alpha,
  input  logic [29:0]  in_video,

  // Output FIFO write
  output logic         fifo_wr_valid,
  output logic [119:0] fifo_wr_data,
  output logic         fifo_wr_last,
  input  logic         fifo_wr_ready
);

  // Stage 1: weight and colour differences
  logic               weigh_valid;
  logic               weigh_first;
  logic               weigh_last;
  logic [8:0]         weigh_alpha;
  logic signed [10:0] weigh_diff [3];
  logic [29:0]        weigh_video;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      weigh_valid <= 1'b0;
    end else if (!hold) begin
      weigh_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      weigh_first <= in_first;
      weigh_last <= in_last;
      weigh_alpha <= {1'b0, in_alpha} + {8'd0, in_alpha[7]};
      for (int c = 0; c < 3; c++) begin
        weigh_diff[c] <= $signed({1'b0, in_color[10 * c +: 10]})
                         - $signed({1'b0, in_video[10 * c +: 10]});
      end
      weigh_video <= in_video;
    end
  end

  // Stage 2: partial products of three weight bits each
  logic               scale_valid;
  logic               scale_first;
  logic               scale_last;
  logic signed [14:0] scale_part [3][3];
  logic [29:0]        scale_video;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      scale_valid <= 1'b0;
    end else if (!hold) begin
      scale_valid <= weigh_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      scale_first <= weigh_first;
      scale_last <= weigh_last;
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 3; k++) begin
          scale_part[c][k] <= $signed({1'b0, weigh_alpha[3 * k +: 3]}) * weigh_diff[c];
        end
      end
      scale_video <= weigh_video;
    end
  end

  // Stage 3: 256 v + a' (o - v), whose bits 17:8 are the blended channel
  logic        mix_valid;
  logic        mix_last;
  logic [1:0]  mix_lane;
  logic [1:0]  lane_next;
  logic [29:0] mix_pixel;
  logic [1:0]  scale_lane;
  logic signed [20:0] scale_total [3];

  assign scale_lane = scale_first ? 2'd0 : lane_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scale_total[c] = $signed({3'd0, scale_video[10 * c +: 10], 8'd0})
                       + 21'(scale_part[c][0]) + (21'(scale_part[c][1]) <<< 3)
                       + (21'(scale_part[c][2]) <<< 6);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      mix_valid <= 1'b0;
      lane_next <= 2'd0;
    end else if (!hold) begin
      mix_valid <= scale_valid;
      if (scale_valid) begin
        lane_next <= scale_lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      mix_last <= scale_last;
      mix_lane <= scale_lane;
      for (int c = 0; c < 3; c++) begin
        mix_pixel[10 * c +: 10] <= scale_total[c][17:8];
      end
    end
  end

  // Pack four pixels a word, lane 0 leftmost
  logic [29:0] pack_lane [3];
  logic        word_done;

  assign word_done = mix_valid && (mix_lane == 2'd3);

  always_ff @(posedge clk) begin
    if (!hold && mix_valid && !word_done) begin
      pack_lane[mix_lane] <= mix_pixel;
    end
  end

  // Hold the pipeline while a finished word finds the output word still waiting
  assign out_hold = fifo_wr_valid && word_done;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fifo_wr_valid <= 1'b0;
    end else if (!hold && word_done) begin
      fifo_wr_valid <= 1'b1;
    end else if (fifo_wr_ready) begin
      fifo_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && word_done) begin
      fifo_wr_data <= {mix_pixel, pack_lane[2], pack_lane[1], pack_lane[0]};
      fifo_wr_last <= mix_last;
    end
  end

endmodule
