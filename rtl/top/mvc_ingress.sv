// Ingress and ring write side
module mvc_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] ingress_tdata,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic         ingress_tlast,
  input  logic [3:0]   ingress_tdest,
  input  logic [2:0]   ingress_tuser,
  output logic [15:0]  ingress_ring_ready,
  output logic [3:0]   ingress_frame_start,
  output logic [31:0]  ingress_frame_layout,
  output logic [7:0]   ingress_frame_tag,
  input  logic [31:0]  ring_alloc,
  input  logic [3:0]   head_announce,
  input  logic [31:0]  layout,
  input  logic [767:0] head_rd_ptr,
  output logic [191:0] ring_wr_ptr,
  output logic [191:0] ring_sof_ptr,
  output logic [63:0]  ring_sof_valid,
  output logic         ring_overflow,
  output logic         mark_tag,
  output logic         lb_wr_valid,
  output logic [2:0]   lb_wr_bank,
  output logic [7:0]   lb_wr_addr,
  output logic [127:0] lb_wr_data
);

  localparam int RINGS = 16;

  // Ready after reset
  // The write path never stalls, so ready only waits out the reset. The port
  // is also gated by the reset itself, which asserts without a clock edge.
  logic settle;
  logic ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      settle <= 1'b1;
      ready_q <= settle;
    end
  end

  assign ingress_tready = ready_q & ~rst;

  // Announcements.
  // The heads' announcements are registered here first. A head's tag steps and its rings'
  // valid bits clear in the cycle after, on the same edge as the port registers, so the
  // scaler array sees an announcement only once the ingress has taken it. The layout numbers
  // come from the hub and are registered once more beside the ports.
  localparam int HEADS = 4;

  logic [HEADS-1:0] announce_q;
  logic [1:0]       tag [HEADS];
  logic [HEADS-1:0] announced;
  logic [31:0]      layout_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      announce_q <= '0;
      announced <= '0;
      layout_q <= '0;
      ingress_frame_start <= '0;
      ingress_frame_layout <= '0;
      ingress_frame_tag <= '0;
      for (int h = 0; h < HEADS; h++) begin
        tag[h] <= 2'd0;
      end
    end else begin
      announce_q <= head_announce;
      layout_q <= layout;
      ingress_frame_start <= announce_q;
      for (int h = 0; h < HEADS; h++) begin
        if (announce_q[h]) begin
          tag[h] <= tag[h] + 2'd1;
          announced[h] <= 1'b1;
          ingress_frame_tag[2 * h +: 2] <= tag[h] + 2'd1;
          ingress_frame_layout[8 * h +: 8] <= layout_q[8 * h +: 8];
        end
      end
    end
  end

  // Beat register
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beat_ring;
  logic         beat_sof;
  logic [1:0]   beat_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ingress_tvalid & ready_q;
    end
  end

  // Take the payload every cycle to keep tvalid off the data enables
  always_ff @(posedge clk) begin
    beat_data <= ingress_tdata;
    beat_ring <= ingress_tdest;
    beat_sof <= ingress_tuser[0];
    beat_tag <= ingress_tuser[2:1];
  end

  // Owning head's release position
  logic [11:0] release_pos [RINGS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      release_pos[r] <= head_rd_ptr[192 * ring_alloc[2 * r +: 2] + 12 * r +: 12];
    end
  end

  // Published ring state
  logic [11:0] write_pos [RINGS];
  logic [11:0] sof_pos [RINGS];
  logic [RINGS-1:0] sof_valid [HEADS];

  // Beats decided in the last three cycles and not yet in the bank
  logic [RINGS-1:0] accept;
  logic [RINGS-1:0] accept_q;
  logic [RINGS-1:0] accept_q2;
  logic [RINGS-1:0] accept_q3;
  logic             accept_sof_q;
  logic             accept_sof_q2;
  logic [1:0]       accept_tag_q;
  logic [1:0]       accept_tag_q2;
  logic [1:0]       accept_owner_q;
  logic [1:0]       accept_owner_q2;

  // Fill level flags
  // Each flag compares the occupancy of the cycle before with a threshold
  // lowered by the beats still on their way to the bank, so the accept
  // decision is only a flag select. A late release position only errs on the
  // safe side.
  logic [11:0]      used [RINGS];
  logic [3:0]       room_flag [RINGS];
  logic [4:0]       ready_flag [RINGS];

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      used[r] = write_pos[r] - release_pos[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      for (int j = 0; j < 4; j++) begin
        room_flag[r][j] <= $signed(used[r]) <= $signed(12'(127 - j));
      end
      for (int j = 0; j < 5; j++) begin
        ready_flag[r][j] <= $signed(used[r]) <= $signed(12'(120 - j));
      end
    end
  end

  // Accept or drop the held beat
  logic [RINGS-1:0] held;
  logic [RINGS-1:0] room;
  logic [RINGS-1:0] ready_next;
  logic [2:0]       in_flight [RINGS];

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      held[r] = beat_valid & (beat_ring == 4'(r));
      in_flight[r] = 3'(accept_q[r]) + 3'(accept_q2[r]) + 3'(accept_q3[r]);
      room[r] = room_flag[r][in_flight[r][1:0]];
      accept[r] = held[r] & room[r];
      ready_next[r] = ready_flag[r][in_flight[r] + 3'(held[r])];
    end
  end

  // Ring address of the next beat of each ring
  logic [6:0] next_address [RINGS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      if (rst) begin
        next_address[r] <= '0;
      end else if (accept[r]) begin
        next_address[r] <= next_address[r] + 7'd1;
      end
    end
  end

  // Decision and bank write
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= '0;
      accept_q2 <= '0;
      accept_q3 <= '0;
      accept_sof_q <= 1'b0;
      accept_sof_q2 <= 1'b0;
      lb_wr_valid <= 1'b0;
      ring_overflow <= 1'b0;
      ingress_ring_ready <= '0;
    end else begin
      accept_q <= accept;
      accept_q2 <= accept_q;
      accept_q3 <= accept_q2;
      accept_sof_q <= beat_sof;
      accept_sof_q2 <= accept_sof_q;
      lb_wr_valid <= |accept;
      ring_overflow <= beat_valid & ~(|accept);
      ingress_ring_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    accept_tag_q <= beat_tag;
    accept_tag_q2 <= accept_tag_q;
    accept_owner_q <= ring_alloc[2 * beat_ring +: 2];
    accept_owner_q2 <= accept_owner_q;
  end

  always_ff @(posedge clk) begin
    lb_wr_bank <= beat_ring[3:1];
    lb_wr_addr <= {beat_ring[0], next_address[beat_ring]};
    lb_wr_data <= beat_data;
  end

  // Judge a mark against its owning head's latest tag.
  // An announcement in the cycle of the mark is taken first, so the mark meets the new tag.
  // Before a head's first announcement since the core reset its marks are plain data.
  logic       owner_announce;
  logic [1:0] owner_tag;
  logic       owner_announced;
  logic       mark_valid;
  logic       mark_match;
  logic       record;

  assign owner_announce = announce_q[accept_owner_q2];
  assign owner_tag = owner_announce ? tag[accept_owner_q2] + 2'd1 : tag[accept_owner_q2];
  assign owner_announced = announced[accept_owner_q2] | owner_announce;
  assign mark_valid = accept_sof_q2 & owner_announced;
  assign mark_match = accept_tag_q2 == owner_tag;
  assign record = mark_valid & mark_match;

  // Publish once the word is in the bank
  // The crossbar registers the write and performs it one cycle after
  // lb_wr_valid; the published registers change on that same edge.
  // Each head has its own valid bits, set for the marks judged against its tag, so that a
  // head never sees a mark of a ring that another head owns.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < RINGS; r++) begin
        write_pos[r] <= '0;
        sof_pos[r] <= '0;
      end
      for (int h = 0; h < HEADS; h++) begin
        sof_valid[h] <= '0;
      end
      mark_tag <= 1'b0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (accept_q2[r]) begin
          write_pos[r] <= write_pos[r] + 12'd1;
          if (record) begin
            sof_pos[r] <= write_pos[r];
          end
        end
        for (int h = 0; h < HEADS; h++) begin
          if (accept_q2[r] && record && accept_owner_q2 == 2'(h)) begin
            sof_valid[h][r] <= 1'b1;
          end else if (announce_q[h]) begin
            sof_valid[h][r] <= 1'b0;
          end
        end
      end
      mark_tag <= (|accept_q2) & mark_valid & ~mark_match;
    end
  end

  // Flatten the ring state
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      ring_wr_ptr[12 * r +: 12] = write_pos[r];
      ring_sof_ptr[12 * r +: 12] = sof_pos[r];
    end
  end

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      ring_sof_valid[16 * h +: 16] = sof_valid[h];
    end
  end

  // Line ends are not needed for ring addressing
  logic unused_tlast;
  assign unused_tlast = ingress_tlast;

endmodule
