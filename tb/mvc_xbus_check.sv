// Frame-store pass-through check
module mvc_xbus_check (
  input  logic         xbus_clk,
  output logic [511:0] xbus_in,
  input  logic [511:0] xbus_out
);

  import mvc_bench_pkg::state;

  logic [511:0] sent[3];
  int cycles;
  int mismatches;

  initial begin
    xbus_in = '0;
    cycles = 0;
    mismatches = 0;
    for (int k = 0; k < 3; k++) begin
      sent[k] = '0;
    end
  end

  // Drive a rotating pattern and expect it two cycles later
  always @(posedge xbus_clk) begin
    logic [511:0] next;
    if (cycles >= 3 && state != null) begin
      state.xbus_checked++;
    end
    if (cycles >= 3 && state != null && xbus_out !== sent[2]) begin
      if (mismatches < 4) begin
        state.fail($sformatf("xbus: xbus_out differs from xbus_in of two cycles before in bits %h", xbus_out ^ sent[2]));
      end else begin
        state.errors++;
      end
      mismatches++;
    end
    next = {xbus_in[510:0], xbus_in[511] ^ xbus_in[300] ^ 1'b1} ^ {16{32'(cycles)}};
    xbus_in <= next;
    sent[2] = sent[1];
    sent[1] = sent[0];
    sent[0] = next;
    if (cycles < 1000000000) begin
      cycles++;
    end
  end

endmodule
