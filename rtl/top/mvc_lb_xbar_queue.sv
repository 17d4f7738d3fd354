// Crossbar request queue of one head
module mvc_lb_xbar_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [2:0]  push_bank,
  input  logic [7:0]  push_addr,
  input  logic [3:0]  push_tag,
  input  logic        pop,
  output logic        head_valid,
  output logic [2:0]  head_bank,
  output logic [7:0]  head_addr,
  output logic [3:0]  head_tag
);

  // Entry 0 is the oldest, so the arbiters see it without a read mux
  logic [DEPTH-1:0] valid;
  logic [2:0]       bank [DEPTH];
  logic [7:0]       addr [DEPTH];
  logic [3:0]       tag [DEPTH];

  // Shift on a pop, fill the first free entry on a push
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] load_push;
  logic [DEPTH-1:0] load_shift;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic above;
      logic here;
      above = (i + 1 < DEPTH) ? valid[(i + 1) % DEPTH] : 1'b0;
      here = valid[i];
      if (pop) begin
        load_shift[i] = above;
        load_push[i] = push & here & ~above;
        valid_next[i] = above | (push & here);
      end else begin
        load_shift[i] = 1'b0;
        load_push[i] = push & ~here & (i == 0 || valid[(i + DEPTH - 1) % DEPTH]);
        valid_next[i] = here | load_push[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load_push[i]) begin
        bank[i] <= push_bank;
        addr[i] <= push_addr;
        tag[i] <= push_tag;
      end else if (load_shift[i]) begin
        bank[i] <= bank[(i + 1) % DEPTH];
        addr[i] <= addr[(i + 1) % DEPTH];
        tag[i] <= tag[(i + 1) % DEPTH];
      end
    end
  end

  assign head_valid = valid[0];
  assign head_bank = bank[0];
  assign head_addr = addr[0];
  assign head_tag = tag[0];

endmodule
