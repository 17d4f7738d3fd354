// Font and label server
module mvc_font_server (
  input  logic         clk,
  input  logic         rst,

  // Head font reads
  input  logic [3:0]   font_req_valid,
  input  logic [43:0]  font_req_addr,
  output logic [3:0]   font_req_grant,
  output logic [3:0]   font_rsp_valid,
  output logic [127:0] font_rsp_data,
  output logic [3:0]   font_rsp_error,

  // Head label reads
  input  logic [3:0]   label_req_valid,
  input  logic [31:0]  label_req_addr,
  output logic [3:0]   label_req_grant,
  output logic [3:0]   label_rsp_valid,
  output logic [127:0] label_rsp_data,

  // APB accesses from the hub, one at a time
  input  logic         apb_req_valid,
  input  logic         apb_req_write,
  input  logic         apb_req_font,
  input  logic [10:0]  apb_req_addr,
  input  logic [31:0]  apb_req_wdata,
  input  logic [13:0]  ecc_inject,
  output logic         apb_rsp_valid,
  output logic [31:0]  apb_rsp_rdata,

  // Font error events
  output logic         font_corrected,
  output logic         font_uncorrectable
);

  // Register the head requests at the boundary
  logic [3:0]  font_valid_in;
  logic [10:0] font_addr_in [4];
  logic [3:0]  label_valid_in;
  logic [5:0]  label_addr_in [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      font_valid_in <= 4'd0;
      label_valid_in <= 4'd0;
    end else begin
      font_valid_in <= font_req_valid;
      label_valid_in <= label_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      font_addr_in[h] <= font_req_addr[11*h +: 11];
      label_addr_in[h] <= label_req_addr[8*h +: 6];
    end
  end

  // Label address bits 7:6 of a head are always zero
  logic unused_label_addr;

  assign unused_label_addr = ^{label_req_addr[31:30], label_req_addr[23:22],
                               label_req_addr[15:14], label_req_addr[7:6]};

  // Encode an APB font write and apply the injected flips
  logic [38:0] apb_code;
  logic [38:0] inject_mask;

  mvc_font_server_ecc_encode u_encode (
    .data (apb_req_wdata),
    .word (apb_code)
  );

  always_comb begin
    inject_mask = 39'd0;
    for (int p = 0; p < 39; p++) begin
      if (ecc_inject[6] && (ecc_inject[5:0] == 6'(p))) begin
        inject_mask[p] = ~inject_mask[p];
      end
      if (ecc_inject[13] && (ecc_inject[12:7] == 6'(p))) begin
        inject_mask[p] = ~inject_mask[p];
      end
    end
  end

  // Hold the waiting APB access
  logic        apb_wait_font;
  logic        apb_wait_label;
  logic        apb_write;
  logic [10:0] apb_addr;
  logic [38:0] apb_wdata;
  logic        font_grant_apb;
  logic        label_grant_apb;

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_wait_font <= 1'b0;
      apb_wait_label <= 1'b0;
    end else if (apb_req_valid) begin
      apb_wait_font <= apb_req_font;
      apb_wait_label <= !apb_req_font;
    end else begin
      apb_wait_font <= apb_wait_font && !font_grant_apb;
      apb_wait_label <= apb_wait_label && !label_grant_apb;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_req_valid) begin
      apb_write <= apb_req_write;
      apb_addr <= apb_req_addr;
      if (apb_req_font) begin
        apb_wdata <= apb_code ^ inject_mask;
      end else begin
        apb_wdata <= {7'd0, apb_req_wdata};
      end
    end
  end

  // Font pipeline stages
  logic       font_s1_valid;
  logic       font_s1_apb;
  logic       font_s1_read;
  logic [1:0] font_s1_head;
  logic       font_s2_valid;
  logic       font_s2_apb;
  logic       font_s2_read;
  logic [1:0] font_s2_head;
  logic       font_s3_valid;
  logic       font_s3_apb;
  logic       font_s3_read;
  logic [1:0] font_s3_head;
  logic       font_s4_valid;
  logic       font_s4_apb;
  logic       font_s4_read;
  logic [1:0] font_s4_head;

  // Keep a head out of arbitration from its grant until its data leaves
  logic [3:0] font_busy;

  always_comb begin
    font_busy = font_rsp_valid;
    if (font_s1_valid && !font_s1_apb) begin
      font_busy[font_s1_head] = 1'b1;
    end
    if (font_s2_valid && !font_s2_apb) begin
      font_busy[font_s2_head] = 1'b1;
    end
    if (font_s3_valid && !font_s3_apb) begin
      font_busy[font_s3_head] = 1'b1;
    end
    if (font_s4_valid && !font_s4_apb) begin
      font_busy[font_s4_head] = 1'b1;
    end
  end

  // Arbitrate the font
  logic [3:0] font_grant;
  logic [1:0] font_grant_index;

  mvc_font_server_arbiter u_font_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (font_valid_in & ~font_busy),
    .apb_waiting (apb_wait_font),
    .grant       (font_grant),
    .grant_index (font_grant_index),
    .grant_apb   (font_grant_apb)
  );

  // Register the grant and the macro inputs
  logic        font_enable;
  logic        font_write;
  logic [10:0] font_addr;
  logic [38:0] font_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      font_req_grant <= 4'd0;
      font_enable <= 1'b0;
      font_write <= 1'b0;
      font_s1_valid <= 1'b0;
    end else begin
      font_req_grant <= font_grant;
      font_enable <= (font_grant != 4'd0) || font_grant_apb;
      font_write <= font_grant_apb && apb_write;
      font_s1_valid <= (font_grant != 4'd0) || font_grant_apb;
    end
  end

  always_ff @(posedge clk) begin
    font_s1_apb <= font_grant_apb;
    font_s1_read <= !(font_grant_apb && apb_write);
    font_s1_head <= font_grant_index;
    font_wdata <= apb_wdata;
    if (font_grant_apb) begin
      font_addr <= apb_addr;
    end else begin
      font_addr <= font_addr_in[font_grant_index];
    end
  end

  // Font store
  logic [38:0] font_rdata;

  font_ram u_font (
    .clk    (clk),
    .enable (font_enable),
    .write  (font_write),
    .addr   (font_addr),
    .wdata  (font_wdata),
    .rdata  (font_rdata)
  );

  // Advance the font pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      font_s2_valid <= 1'b0;
      font_s3_valid <= 1'b0;
      font_s4_valid <= 1'b0;
    end else begin
      font_s2_valid <= font_s1_valid;
      font_s3_valid <= font_s2_valid;
      font_s4_valid <= font_s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    font_s2_apb <= font_s1_apb;
    font_s2_read <= font_s1_read;
    font_s2_head <= font_s1_head;
    font_s3_apb <= font_s2_apb;
    font_s3_read <= font_s2_read;
    font_s3_head <= font_s2_head;
    font_s4_apb <= font_s3_apb;
    font_s4_read <= font_s3_read;
    font_s4_head <= font_s3_head;
  end

  // Capture the read word in the cycle after the access
  logic [38:0] font_word;

  always_ff @(posedge clk) begin
    if (font_s2_valid && font_s2_read) begin
      font_word <= font_rdata;
    end
  end

  // Correct the word
  logic [31:0] font_fixed;
  logic        font_fixed_corrected;
  logic        font_fixed_uncorrectable;

  mvc_font_server_ecc_decode u_decode (
    .word          (font_word),
    .data          (font_fixed),
    .corrected     (font_fixed_corrected),
    .uncorrectable (font_fixed_uncorrectable)
  );

  logic [31:0] font_s4_data;
  logic        font_s4_corrected;
  logic        font_s4_uncorrectable;

  always_ff @(posedge clk) begin
    font_s4_data <= font_fixed;
    font_s4_corrected <= font_fixed_corrected;
    font_s4_uncorrectable <= font_fixed_uncorrectable;
  end

  // Label pipeline stages
  logic       label_s1_valid;
  logic       label_s1_apb;
  logic       label_s1_read;
  logic [1:0] label_s1_head;
  logic       label_s2_valid;
  logic       label_s2_apb;
  logic       label_s2_read;
  logic [1:0] label_s2_head;
  logic       label_s3_valid;
  logic       label_s3_apb;
  logic [1:0] label_s3_head;
  logic       label_s4_valid;
  logic       label_s4_apb;
  logic [1:0] label_s4_head;

  logic [3:0] label_busy;

  always_comb begin
    label_busy = label_rsp_valid;
    if (label_s1_valid && !label_s1_apb) begin
      label_busy[label_s1_head] = 1'b1;
    end
    if (label_s2_valid && !label_s2_apb) begin
      label_busy[label_s2_head] = 1'b1;
    end
    if (label_s3_valid && !label_s3_apb) begin
      label_busy[label_s3_head] = 1'b1;
    end
    if (label_s4_valid && !label_s4_apb) begin
      label_busy[label_s4_head] = 1'b1;
    end
  end

  // Arbitrate the label store
  logic [3:0] label_grant;
  logic [1:0] label_grant_index;

  mvc_font_server_arbiter u_label_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (label_valid_in & ~label_busy),
    .apb_waiting (apb_wait_label),
    .grant       (label_grant),
    .grant_index (label_grant_index),
    .grant_apb   (label_grant_apb)
  );

  logic        label_enable;
  logic        label_write;
  logic [7:0]  label_addr;
  logic [31:0] label_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      label_req_grant <= 4'd0;
      label_enable <= 1'b0;
      label_write <= 1'b0;
      label_s1_valid <= 1'b0;
    end else begin
      label_req_grant <= label_grant;
      label_enable <= (label_grant != 4'd0) || label_grant_apb;
      label_write <= label_grant_apb && apb_write;
      label_s1_valid <= (label_grant != 4'd0) || label_grant_apb;
    end
  end

  // Place a head's label read in its own quarter of the store
  always_ff @(posedge clk) begin
    label_s1_apb <= label_grant_apb;
    label_s1_read <= !(label_grant_apb && apb_write);
    label_s1_head <= label_grant_index;
    label_wdata <= apb_wdata[31:0];
    if (label_grant_apb) begin
      label_addr <= apb_addr[7:0];
    end else begin
      label_addr <= {label_grant_index, label_addr_in[label_grant_index]};
    end
  end

  // Label store
  logic [31:0] label_rdata;

  label_ram u_label (
    .clk    (clk),
    .enable (label_enable),
    .write  (label_write),
    .addr   (label_addr),
    .wdata  (label_wdata),
    .rdata  (label_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      label_s2_valid <= 1'b0;
      label_s3_valid <= 1'b0;
      label_s4_valid <= 1'b0;
    end else begin
      label_s2_valid <= label_s1_valid;
      label_s3_valid <= label_s2_valid;
      label_s4_valid <= label_s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    label_s2_apb <= label_s1_apb;
    label_s2_read <= label_s1_read;
    label_s2_head <= label_s1_head;
    label_s3_apb <= label_s2_apb;
    label_s3_head <= label_s2_head;
    label_s4_apb <= label_s3_apb;
    label_s4_head <= label_s3_head;
  end

  logic [31:0] label_word;
  logic [31:0] label_s4_data;

  always_ff @(posedge clk) begin
    if (label_s2_valid && label_s2_read) begin
      label_word <= label_rdata;
    end
    label_s4_data <= label_word;
  end

  // Return head data
  always_ff @(posedge clk) begin
    if (rst) begin
      font_rsp_valid <= 4'd0;
      label_rsp_valid <= 4'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        font_rsp_valid[h] <= font_s4_valid && !font_s4_apb && (font_s4_head == 2'(h));
        label_rsp_valid[h] <= label_s4_valid && !label_s4_apb && (label_s4_head == 2'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (font_s4_valid && !font_s4_apb && (font_s4_head == 2'(h))) begin
        font_rsp_data[32*h +: 32] <= font_s4_data;
        font_rsp_error[h] <= font_s4_uncorrectable;
      end
      if (label_s4_valid && !label_s4_apb && (label_s4_head == 2'(h))) begin
        label_rsp_data[32*h +: 32] <= label_s4_data;
      end
    end
  end

  // Return APB data and report font errors
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_rsp_valid <= 1'b0;
      font_corrected <= 1'b0;
      font_uncorrectable <= 1'b0;
    end else begin
      apb_rsp_valid <= (font_s4_valid && font_s4_apb) || (label_s4_valid && label_s4_apb);
      font_corrected <= font_s4_valid && font_s4_read && font_s4_corrected;
      font_uncorrectable <= font_s4_valid && font_s4_read && font_s4_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (font_s4_valid && font_s4_apb) begin
      apb_rsp_rdata <= font_s4_data;
    end else if (label_s4_valid && label_s4_apb) begin
      apb_rsp_rdata <= label_s4_data;
    end
  end

endmodule
