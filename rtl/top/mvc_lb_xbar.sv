// Line-buffer crossbar
module mvc_lb_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         lb_wr_valid,
  input  logic [2:0]   lb_wr_bank,
  input  logic [7:0]   lb_wr_addr,
  input  logic [127:0] lb_wr_data,
  input  logic [3:0]   head_req_valid,
  input  logic [15:0]  head_req_ring,
  input  logic [27:0]  head_req_addr,
  input  logic [15:0]  head_req_tag,
  output logic [3:0]   head_req_credit,
  output logic [3:0]   head_rsp_valid,
  output logic [15:0]  head_rsp_tag,
  output logic [511:0] head_rsp_data
);

  localparam int HEADS = 4;
  localparam int BANKS = 8;

  // Write register beside the banks
  logic         write_valid;
  logic [2:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lb_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= lb_wr_bank;
    write_addr <= lb_wr_addr;
    write_data <= lb_wr_data;
  end

  // Top request registers
  logic [HEADS-1:0] request_valid;
  logic [3:0]       request_ring [HEADS];
  logic [6:0]       request_addr [HEADS];
  logic [3:0]       request_tag [HEADS];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      request_valid <= head_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      request_ring[h] <= head_req_ring[4 * h +: 4];
      request_addr[h] <= head_req_addr[7 * h +: 7];
      request_tag[h] <= head_req_tag[4 * h +: 4];
    end
  end

  // Request queues
  logic [HEADS-1:0] pop;
  logic [HEADS-1:0] queue_valid;
  logic [2:0]       queue_bank [HEADS];
  logic [7:0]       queue_addr [HEADS];
  logic [3:0]       queue_tag [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_queue
    mvc_lb_xbar_queue u_queue (
      .clk        (clk),
      .rst        (rst),
      .push       (request_valid[h]),
      .push_bank  (request_ring[h][3:1]),
      .push_addr  ({request_ring[h][0], request_addr[h]}),
      .push_tag   (request_tag[h]),
      .pop        (pop[h]),
      .head_valid (queue_valid[h]),
      .head_bank  (queue_bank[h]),
      .head_addr  (queue_addr[h]),
      .head_tag   (queue_tag[h])
    );
  end

  // Bank arbitration
  // The ingress write always takes its bank, because a stalled write would
  // hold every ring. Heads share the other banks round-robin.
  logic [HEADS-1:0] bank_request [BANKS];
  logic [HEADS-1:0] bank_grant [BANKS];
  logic [1:0]       last_grant [BANKS];
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = write_valid & (write_bank == 3'(b));
      for (int h = 0; h < HEADS; h++) begin
        bank_request[b][h] = queue_valid[h] & (queue_bank[h] == 3'(b)) & ~bank_write[b];
      end
      bank_grant[b] = '0;
      for (int step = HEADS; step >= 1; step--) begin
        if (bank_request[b][last_grant[b] + 2'(step)]) begin
          bank_grant[b] = '0;
          bank_grant[b][last_grant[b] + 2'(step)] = 1'b1;
        end
      end
      bank_read[b] = |bank_request[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        last_grant[b] <= 2'(b);
      end else if (bank_read[b]) begin
        for (int h = 0; h < HEADS; h++) begin
          if (bank_grant[b][h]) begin
            last_grant[b] <= 2'(h);
          end
        end
      end
    end
  end

  // Pop the granted queue heads
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      pop[h] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop[h] = pop[h] | bank_grant[b][h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_req_credit <= '0;
    end else begin
      head_req_credit <= pop;
    end
  end

  // Bank macros
  logic [7:0]   bank_addr [BANKS];
  logic [127:0] bank_rdata [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] = '0;
      if (bank_write[b]) begin
        bank_addr[b] = write_addr;
      end else begin
        for (int h = 0; h < HEADS; h++) begin
          bank_addr[b] = bank_addr[b] | (queue_addr[h] & {8{bank_grant[b][h]}});
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lb_bank_ram u_lb_bank (
      .clk    (clk),
      .enable (bank_write[b] | bank_read[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (write_data),
      .rdata  (bank_rdata[b])
    );
  end

  // Bank read registers
  logic [BANKS-1:0] bank_read_q;
  logic [127:0]     bank_data [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_q <= '0;
    end else begin
      bank_read_q <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_read_q[b]) begin
        bank_data[b] <= bank_rdata[b];
      end
    end
  end

  // Return bookkeeping per head
  logic [HEADS-1:0] read_valid [2];
  logic [BANKS-1:0] read_bank [HEADS][2];
  logic [3:0]       read_tag [HEADS][2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid[0] <= '0;
      read_valid[1] <= '0;
    end else begin
      read_valid[0] <= pop;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      for (int b = 0; b < BANKS; b++) begin
        read_bank[h][0][b] <= bank_grant[b][h];
      end
      read_tag[h][0] <= queue_tag[h];
      read_bank[h][1] <= read_bank[h][0];
      read_tag[h][1] <= read_tag[h][0];
    end
  end

  // Read-data mux to each head
  logic [HEADS-1:0] mux_valid;
  logic [3:0]       mux_tag [HEADS];
  logic [127:0]     mux_data [HEADS];
  logic [127:0]     mux_next [HEADS];

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      mux_next[h] = '0;
      for (int b = 0; b < BANKS; b++) begin
        mux_next[h] = mux_next[h] | (bank_data[b] & {128{read_bank[h][1][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mux_valid <= '0;
    end else begin
      mux_valid <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      mux_tag[h] <= read_tag[h][1];
      mux_data[h] <= mux_next[h];
    end
  end

  // Top return registers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_rsp_valid <= '0;
    end else begin
      head_rsp_valid <= mux_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      head_rsp_tag[4 * h +: 4] <= mux_tag[h];
      head_rsp_data[128 * h +: 128] <= mux_data[h];
    end
  end

endmodule
