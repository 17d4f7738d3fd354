// Store arbiter: four heads round-robin, one APB client
module mvc_font_server_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request,
  input  logic       apb_waiting,
  output logic [3:0] grant,
  output logic [1:0] grant_index,
  output logic       grant_apb
);

  logic [1:0] next_head;
  logic [3:0] head_run;

  // Give APB the cycle when no head asks or after eight head grants in a row
  assign grant_apb = apb_waiting && ((request == 4'd0) || (head_run == 4'd8));

  // Pick the first requesting head from the round-robin pointer
  logic       head_found;
  logic [1:0] head_pick;

  always_comb begin
    head_found = 1'b0;
    head_pick = next_head;
    for (int k = 3; k >= 0; k--) begin
      if (request[2'(next_head + 2'(k))]) begin
        head_found = 1'b1;
        head_pick = 2'(next_head + 2'(k));
      end
    end
  end

  always_comb begin
    grant = 4'd0;
    if (head_found && !grant_apb) begin
      grant[head_pick] = 1'b1;
    end
  end

  assign grant_index = head_pick;

  // Advance the pointer past the granted head
  always_ff @(posedge clk) begin
    if (rst) begin
      next_head <= 2'd0;
    end else if (grant != 4'd0) begin
      next_head <= head_pick + 2'd1;
    end
  end

  // Count head grants while APB waits
  always_ff @(posedge clk) begin
    if (rst) begin
      head_run <= 4'd0;
    end else if (!apb_waiting || grant_apb) begin
      head_run <= 4'd0;
    end else if (grant != 4'd0) begin
      head_run <= head_run + 4'd1;
    end
  end

endmodule
