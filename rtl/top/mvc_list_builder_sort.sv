// Window list sorted by start column
module mvc_list_builder_sort #(
  parameter int SLOTS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        insert,
  input  logic [12:0] insert_x0,
  input  logic [3:0]  insert_index,
  input  logic        insert_copy,
  input  logic [3:0]  insert_order,
  input  logic        shift,
  output logic        first_valid,
  output logic [3:0]  first_index,
  output logic        first_copy,
  output logic [3:0]  first_order
);

  // Slots 0 up to the count are filled, in order of x0 and then of arrival
  logic [SLOTS-1:0] valid;
  logic [12:0]      x0 [SLOTS];
  logic [3:0]       index [SLOTS];
  logic             copy [SLOTS];
  logic [3:0]       order [SLOTS];

  // Find the insertion point
  // A new window goes after every slot whose x0 is not greater, so windows
  // with equal x0 stay in arrival order, which is window order.
  logic [SLOTS-1:0] stay;
  logic [SLOTS-1:0] take_new;
  logic [SLOTS-1:0] take_below;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stay[s] = valid[s] & (x0[s] <= insert_x0);
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (s == 0) begin
        take_new[s] = ~stay[s];
        take_below[s] = 1'b0;
      end else begin
        take_new[s] = ~stay[s] & stay[(s + SLOTS - 1) % SLOTS];
        take_below[s] = ~stay[s] & ~stay[(s + SLOTS - 1) % SLOTS];
      end
    end
  end

  // Insert, or hand out slot 0 and move the rest down
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else if (insert) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (take_new[s]) begin
          valid[s] <= 1'b1;
        end else if (take_below[s]) begin
          valid[s] <= valid[(s + SLOTS - 1) % SLOTS];
        end
      end
    end else if (shift) begin
      valid <= valid >> 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (insert) begin
        if (take_new[s]) begin
          x0[s] <= insert_x0;
          index[s] <= insert_index;
          copy[s] <= insert_copy;
          order[s] <= insert_order;
        end else if (take_below[s]) begin
          x0[s] <= x0[(s + SLOTS - 1) % SLOTS];
          index[s] <= index[(s + SLOTS - 1) % SLOTS];
          copy[s] <= copy[(s + SLOTS - 1) % SLOTS];
          order[s] <= order[(s + SLOTS - 1) % SLOTS];
        end
      end else if (shift && s + 1 < SLOTS) begin
        x0[s] <= x0[(s + 1) % SLOTS];
        index[s] <= index[(s + 1) % SLOTS];
        copy[s] <= copy[(s + 1) % SLOTS];
        order[s] <= order[(s + 1) % SLOTS];
      end
    end
  end

  assign first_valid = valid[0];
  assign first_index = index[0];
  assign first_copy = copy[0];
  assign first_order = order[0];

endmodule
