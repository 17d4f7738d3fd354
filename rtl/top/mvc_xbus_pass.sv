// Frame-store pass-through
module mvc_xbus_pass (
  input  logic         clk,
  input  logic [511:0] xbus_in,
  output logic [511:0] xbus_out
);

  // West edge stage
  logic [511:0] west_stage;

  always_ff @(posedge clk) begin
    west_stage <= xbus_in;
  end

  // East edge stage
  logic [511:0] east_stage;

  always_ff @(posedge clk) begin
    east_stage <= west_stage;
  end

  assign xbus_out = east_stage;

endmodule
