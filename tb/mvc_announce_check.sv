// Frame announcement checker
module mvc_announce_check (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [3:0]  frame_start,
  input logic [31:0] frame_layout,
  input logic [7:0]  frame_tag
);

  import mvc_bench_pkg::state;
  import mvc_bench_pkg::model;

  localparam int HEADS = 4;
  localparam int PRINTED = 6;

  logic [31:0] last_layout;
  logic [7:0] last_tag;
  int reset_cycles;
  int errors;

  initial begin
    last_layout = '0;
    last_tag = '0;
    reset_cycles = 0;
    errors = 0;
  end

  function automatic void report(string message);
    if (errors < PRINTED) begin
      state.fail($sformatf("announcement: %s", message));
    end else begin
      state.errors++;
    end
    errors++;
  endfunction

  always @(posedge core_clk) begin
    if (state != null && model != null && state.active) begin

      // Ports cleared by the core reset, and the tags counted again from 0
      if (!core_rst_n) begin
        reset_cycles++;
        if (reset_cycles > 4 && (frame_start !== '0 || frame_layout !== '0 || frame_tag !== '0)) begin
          report($sformatf("start %b layout %h tag %h during the core reset, expected zero", frame_start, frame_layout,
                           frame_tag));
        end
        last_layout = '0;
        last_tag = '0;
      end else begin
        reset_cycles = 0;
        for (int h = 0; h < HEADS; h++) begin
          logic [7:0] layout_number;
          logic [1:0] tag;
          layout_number = frame_layout[8 * h +: 8];
          tag = frame_tag[2 * h +: 2];
          if (frame_start[h] === 1'b1) begin
            if (tag !== last_tag[2 * h +: 2] + 2'd1) begin
              report($sformatf("head %0d announced tag %0d after tag %0d", h, tag, last_tag[2 * h +: 2]));
            end
            if (layout_number !== 8'(model.layout_count[h])
                && !(state.commit_racing[h] && layout_number === 8'(model.layout_count[h] + 1))) begin
              report($sformatf("head %0d announced layout %0d after %0d commits took effect", h, layout_number,
                               model.layout_count[h] % 256));
            end
          end else if (frame_start[h] !== 1'b0 || layout_number !== last_layout[8 * h +: 8] || tag !== last_tag[2 * h +: 2]) begin
            report($sformatf("head %0d: layout %h tag %h start %b changed without an announcement", h, layout_number, tag,
                             frame_start[h]));
          end
          last_layout[8 * h +: 8] = layout_number;
          last_tag[2 * h +: 2] = tag;
        end
      end
    end
  end

endmodule
