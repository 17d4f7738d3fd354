// APB slave and register hub
module mvc_apb_hub (
  input  logic         apb_clk,
  input  logic         apb_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         hub_rst,

  // APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Descriptor table read port and window state for the builder
  input  logic         desc_read_enable,
  input  logic [6:0]   desc_read_addr,
  output logic [63:0]  desc_read_data,
  output logic [63:0]  win_front,
  output logic [63:0]  win_valid,
  input  logic [3:0]   head_commit_open,

  // Global registers and events
  output logic [31:0]  ring_alloc,
  output logic [31:0]  layout,
  input  logic [3:0]   span_overflow,
  input  logic         ring_overflow,
  input  logic         mark_tag,

  // Head register buses
  output logic [3:0]   reg_req_valid,
  output logic         reg_req_write,
  output logic [5:0]   reg_req_addr,
  output logic [31:0]  reg_req_wdata,
  input  logic [3:0]   reg_rsp_valid,
  input  logic [127:0] reg_rsp_rdata,

  // Font and label server
  output logic         store_req_valid,
  output logic         store_req_write,
  output logic         store_req_font,
  output logic [10:0]  store_req_addr,
  output logic [31:0]  store_req_wdata,
  output logic [13:0]  ecc_inject,
  input  logic         store_rsp_valid,
  input  logic [31:0]  store_rsp_rdata,
  input  logic         font_corrected,
  input  logic         font_uncorrectable
);

  // Handshake between the two sides
  logic        xfer_req;
  logic [2:0]  xfer_op;
  logic        xfer_write;
  logic [10:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_commit;
  logic [63:0] written;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic [3:0]  commit_done_core;
  logic [3:0]  commit_done_apb;

  // Descriptor write port
  logic        desc_write_enable;
  logic [6:0]  desc_write_addr;
  logic [63:0] desc_write_data;

  mvc_apb_hub_apb u_apb (
    .clk               (apb_clk),
    .rst               (apb_rst),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .pstrb             (apb_pstrb),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .desc_write_enable (desc_write_enable),
    .desc_write_addr   (desc_write_addr),
    .desc_write_data   (desc_write_data),
    .xfer_req          (xfer_req),
    .xfer_op           (xfer_op),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_commit       (xfer_commit),
    .written           (written),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .win_front         (win_front),
    .commit_done       (commit_done_apb)
  );

  mvc_apb_hub_core u_core (
    .clk                (core_clk),
    .core_rst           (core_rst),
    .hub_rst            (hub_rst),
    .xfer_req           (xfer_req),
    .xfer_op            (xfer_op),
    .xfer_write         (xfer_write),
    .xfer_addr          (xfer_addr),
    .xfer_wdata         (xfer_wdata),
    .xfer_commit        (xfer_commit),
    .written            (written),
    .xfer_ack           (xfer_ack),
    .xfer_rdata         (xfer_rdata),
    .win_front          (win_front),
    .win_valid          (win_valid),
    .head_commit_open   (head_commit_open),
    .commit_done        (commit_done_core),
    .layout             (layout),
    .ring_alloc         (ring_alloc),
    .ecc_inject         (ecc_inject),
    .span_overflow      (span_overflow),
    .ring_overflow      (ring_overflow),
    .mark_tag           (mark_tag),
    .font_corrected     (font_corrected),
    .font_uncorrectable (font_uncorrectable),
    .reg_req_valid      (reg_req_valid),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_rdata      (reg_rsp_rdata),
    .store_req_valid    (store_req_valid),
    .store_req_write    (store_req_write),
    .store_req_font     (store_req_font),
    .store_req_addr     (store_req_addr),
    .store_req_wdata    (store_req_wdata),
    .store_rsp_valid    (store_rsp_valid),
    .store_rsp_rdata    (store_rsp_rdata)
  );

  // Tell the APB side that a head's commit took effect
  for (genvar h = 0; h < 4; h++) begin : g_commit_done
    pulse_sync u_commit_done (
      .src_clk   (core_clk),
      .src_rst   (hub_rst),
      .src_pulse (commit_done_core[h]),
      .dst_clk   (apb_clk),
      .dst_rst   (apb_rst),
      .dst_pulse (commit_done_apb[h])
    );
  end

  // Descriptor table
  desc_regfile u_desc (
    .write_clk    (apb_clk),
    .write_enable (desc_write_enable),
    .write_addr   (desc_write_addr),
    .write_data   (desc_write_data),
    .read_clk     (core_clk),
    .read_enable  (desc_read_enable),
    .read_addr    (desc_read_addr),
    .read_data    (desc_read_data)
  );

endmodule
