// Testbench sequencer
package mvc_tests_pkg;

  import mvc_model_pkg::*;
  import mvc_bench_pkg::*;

  class mvc_tests;
    localparam int APB_TIMEOUT = 400;
    localparam logic [31:0] ID_VALUE = 32'h4D564301;
    localparam logic [31:0] RING_ALLOC_DEFAULT = 32'hFA50FA50;
    localparam int LABEL_MARGIN = 40;
    localparam int AHEAD_MARGIN = 4;
    localparam real RACE_LEAD = 12.0;

    localparam logic [15:0] ID = 16'h0000;
    localparam logic [15:0] RING_ALLOC = 16'h0004;
    localparam logic [15:0] COMMIT = 16'h0008;
    localparam logic [15:0] STATUS = 16'h000C;
    localparam logic [15:0] ECC_INJECT = 16'h0010;
    localparam logic [15:0] WINDOW_VALID = 16'h0014;
    localparam logic [15:0] LAYOUT = 16'h0018;
    localparam logic [15:0] DESCRIPTORS = 16'h0200;
    localparam logic [15:0] LABELS = 16'h0400;
    localparam logic [15:0] HEAD_BLOCK = 16'h1000;
    localparam logic [15:0] FONT = 16'h2000;

    localparam int CONTROL = 0;
    localparam int H_ACTIVE = 1;
    localparam int H_FRONT = 2;
    localparam int H_SYNC = 3;
    localparam int H_BACK = 4;
    localparam int V_ACTIVE = 5;
    localparam int V_FRONT = 6;
    localparam int V_SYNC = 7;
    localparam int V_BACK = 8;
    localparam int BACKGROUND = 9;
    localparam int BORDER_COLOR = 10;
    localparam int HEAD_STATUS = 11;
    localparam int LINE_CYCLES = 12;
    localparam int LINE_CYCLES_MAX = 13;
    localparam int FRAME_COUNT = 14;

    virtual mvc_bench_if bus;

    // Layouts written over APB and not yet committed
    mvc_layout written[4];
    int apb_longest_wait;
    realtime apb_edge;
    bit first_after_reset;
    bit slow_core;
    bit started[4];
    int head_figure[4];

    function new(virtual mvc_bench_if bus);
      this.bus = bus;
      for (int h = 0; h < 4; h++) begin
        written[h] = new();
      end
      apb_longest_wait = 0;
      apb_edge = -1.0;
      first_after_reset = 1'b0;
      slow_core = 1'b0;
    endfunction

    // APB master

    task apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                    output logic [31:0] rdata, output bit error);
      int waited;
      waited = 0;

      // Start from a rising edge, so that the setup phase is applied at the falling edge after it
      if ($realtime != apb_edge) begin
        @(posedge bus.apb_clk);
      end
      state.apb_psel = 1'b1;
      state.apb_penable = 1'b0;
      state.apb_pwrite = write;
      state.apb_paddr = address;
      state.apb_pwdata = write ? wdata : 32'h0;
      state.apb_pstrb = write ? strobe : 4'h0;
      @(posedge bus.apb_clk);
      state.apb_penable = 1'b1;
      forever begin
        @(posedge bus.apb_clk);
        if (bus.apb_pready === 1'b1) begin
          break;
        end
        waited++;
        if (waited == APB_TIMEOUT) begin
          state.fail($sformatf("APB: %s of %h waited %0d cycles for PREADY", write ? "write" : "read", address, waited));
          break;
        end
      end
      if (!slow_core && waited > apb_longest_wait) begin
        apb_longest_wait = waited;
      end
      if (!slow_core && waited > (first_after_reset ? 12 : 5)) begin
        state.fail($sformatf("APB: %s of %h took %0d wait states", write ? "write" : "read", address, waited));
      end
      first_after_reset = 1'b0;
      rdata = bus.apb_prdata;
      error = bus.apb_pslverr === 1'b1;
      state.apb_psel = 1'b0;
      state.apb_penable = 1'b0;
      apb_edge = $realtime;
    endtask

    // Wait for a rising APB clock edge, from which an access can start at once
    task apb_align();
      @(posedge bus.apb_clk);
      apb_edge = $realtime;
    endtask

    task apb_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, 4'hF, unused, error);
      if (error) begin
        state.fail($sformatf("APB: write of %h to %h completed with PSLVERR", data, address));
      end
    endtask

    task apb_read(input logic [15:0] address, output logic [31:0] data);
      bit error;
      apb_access(1'b0, address, 32'h0, 4'h0, data, error);
      if (error) begin
        state.fail($sformatf("APB: read of %h completed with PSLVERR", address));
      end
    endtask

    task apb_check(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== expected) begin
        state.fail($sformatf("APB: %s at %h reads %h, expected %h", what, address, data, expected));
      end
    endtask

    task apb_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input string what);
      logic [31:0] rdata;
      bit error;
      apb_access(write, address, data, strobe, rdata, error);
      if (!error) begin
        state.fail($sformatf("APB: %s at %h completed without PSLVERR", what, address));
      end
      if (!write && rdata !== 32'h0) begin
        state.fail($sformatf("APB: %s at %h reads %h, expected zero", what, address, rdata));
      end
    endtask

    function logic [15:0] head_register(int head, int register);
      return HEAD_BLOCK + 16'(256 * head + 4 * register);
    endfunction

    task write_window(int head, int index, window_t window);
      logic [63:0] word;
      logic [15:0] address;
      logic [31:0] unused;
      bit low_error;
      bit high_error;
      word = encode_window(window);
      address = DESCRIPTORS + 16'(8 * (16 * head + index));
      apb_access(1'b1, address, word[31:0], 4'hF, unused, low_error);
      apb_access(1'b1, address + 16'd4, word[63:32], 4'hF, unused, high_error);
      if (low_error || high_error) begin
        state.fail($sformatf("APB: descriptor write of window %0d completed with PSLVERR", 16 * head + index));
      end
      written[head].windows[index] = window;
      written[head].valid[index] = 1'b1;
    endtask

    task write_refused(int head, int index, window_t window);
      logic [63:0] word;
      logic [15:0] address;
      word = encode_window(window);
      address = DESCRIPTORS + 16'(8 * (16 * head + index));
      apb_expect_error(1'b1, address, word[31:0], 4'hF, "descriptor low word during a pending commit");
      apb_expect_error(1'b1, address + 16'd4, word[63:32], 4'hF, "descriptor high word during a pending commit");
    endtask

    task wait_commit_clear(logic [3:0] heads, int limit_ns);
      logic [31:0] status;
      realtime started;
      started = $realtime;
      forever begin
        apb_read(STATUS, status);
        if ((status[3:0] & heads) == 4'h0) begin
          break;
        end
        if ($realtime - started > limit_ns) begin
          state.fail($sformatf("commit of heads %b still pending after %0d ns", heads, limit_ns));
          break;
        end
      end
    endtask

    // Commit a head's written windows, effective from a displayed frame
    task commit(logic [3:0] heads, int limit_ns);
      apb_write(COMMIT, {28'h0, heads});
      wait_commit_clear(heads, limit_ns);
    endtask

    // A commit that takes effect, shown from a displayed frame or from the next restart (-1)
    function void take_commit(int head, int frame);
      model.take_effect(head, written[head], frame);
    endfunction

    task write_attributes(int head, int index);
      int w;
      w = 16 * head + index;
      apb_write(LABELS + 16'(16 * w), model.attribute[w]);
      if (model.attribute[w][14]) begin
        for (int n = 0; n < 3; n++) begin
          apb_write(LABELS + 16'(16 * w + 4 * (n + 1)), model.label[w][n]);
        end
      end
    endtask

    task write_font_word(int address, logic [31:0] data);
      apb_write(FONT + 16'(4 * address), data);
      model.font[address] = data;
      model.font_known[address] = 1'b1;
    endtask

    // Write the font rows that the labels of the written layouts show
    task write_needed_font();
      bit needed[int];
      for (int h = 0; h < 4; h++) begin
        for (int i = 0; i < 16; i++) begin
          int w;
          int border;
          int rows;
          w = 16 * h + i;
          if (written[h].valid[i] && model.attribute[w][14]) begin
            border = int'(model.attribute[w][11:8]);
            rows = written[h].windows[i].height - 2 * border;
            if (rows > 16) begin
              rows = 16;
            end
            for (int k = 0; k < 12; k++) begin
              int glyph;
              glyph = int'(model.label[w][k / 4][8 * (k % 4) +: 7]);
              for (int r = 0; r < rows; r++) begin
                needed[16 * glyph + r] = 1'b1;
              end
            end
          end
        end
      end
      foreach (needed[address]) begin
        if (!model.font_known[address]) begin
          write_font_word(address, glyph_row(address / 16, address % 16));
        end
      end
    endtask

    task program_raster(int head);
      raster_t r;
      r = model.raster[head];
      apb_write(head_register(head, H_ACTIVE), 32'(r.h_active));
      apb_write(head_register(head, H_FRONT), 32'(r.h_front));
      apb_write(head_register(head, H_SYNC), 32'(r.h_sync));
      apb_write(head_register(head, H_BACK), 32'(r.h_back));
      apb_write(head_register(head, V_ACTIVE), 32'(r.v_active));
      apb_write(head_register(head, V_FRONT), 32'(r.v_front));
      apb_write(head_register(head, V_SYNC), 32'(r.v_sync));
      apb_write(head_register(head, V_BACK), 32'(r.v_back));
      apb_write(head_register(head, BACKGROUND), 32'(r.background));
      apb_write(head_register(head, BORDER_COLOR), 32'(r.border_colour));
    endtask

    function logic [31:0] control_word(int head, bit enable);
      return {29'h0, model.raster[head].fifo_bypass, model.raster[head].hd, enable};
    endfunction

    // Enable a head and check it from its first frame start
    task start_head(int head);
      apb_write(head_register(head, CONTROL), control_word(head, 1'b1));
      state.hd_select[head] = model.raster[head].hd;
      model.restart(head);
      state.quiet[head] = 1'b1;
      state.armed[head] = 1'b1;
      started[head] = 1'b1;
    endtask

    function void disarm(int head);
      state.armed[head] = 1'b0;
      state.quiet[head] = 1'b0;
      state.clean[head] = 1'b0;
      state.frame[head] = -1;
      state.line[head] = -1;
    endfunction

    // Raster with enough blanking for the core side
    function raster_t short_raster(int active, int lines, bit hd);
      raster_t r;
      real pixel_ns;
      int total;
      int line_ns;
      r = model.default_raster();
      pixel_ns = hd ? 6.734 : 1.6835;
      total = int'($ceil((active + 800) * 1.03 / pixel_ns));
      if (total < active + 48) begin
        total = active + 48;
      end
      total = (total + 3) / 4 * 4;
      r.h_active = active;
      r.h_front = 16;
      r.h_sync = 16;
      r.h_back = total - active - 32;
      r.v_active = lines;
      r.v_front = 1;
      r.v_sync = 1;
      line_ns = int'(total * pixel_ns);
      r.v_back = (1100 + line_ns - 1) / line_ns - 1;
      if (r.v_back < 1) begin
        r.v_back = 1;
      end
      r.hd = hd;
      return r;
    endfunction

    // Let the scaler send on every ring once the heads announce
    task start_scaler();
      for (int r = 0; r < 16; r++) begin
        state.ring_on[r] = 1'b1;
      end
    endtask

    // Bring up the heads: registers, labels, font, windows, commit before raster enable
    task bring_up(logic [3:0] heads);
      for (int h = 0; h < 4; h++) begin
        if (heads[h]) begin
          program_raster(h);
          for (int i = 0; i < 16; i++) begin
            if (written[h].valid[i]) begin
              write_attributes(h, i);
            end
          end
        end
      end
      write_needed_font();
      for (int h = 0; h < 4; h++) begin
        if (heads[h]) begin
          for (int i = 0; i < 16; i++) begin
            if (written[h].valid[i]) begin
              write_window(h, i, written[h].windows[i]);
            end
          end
        end
      end
      commit(heads, 3000);
      for (int h = 0; h < 4; h++) begin
        if (heads[h]) begin
          take_commit(h, -1);
        end
      end
      start_scaler();
      for (int h = 0; h < 4; h++) begin
        if (heads[h]) begin
          start_head(h);
        end
      end
      $display("%t: heads %b started", $realtime, heads);
    endtask

    // Waits on the video monitors
    task wait_frames(logic [3:0] heads, int count, int limit_us);
      int target[4];
      realtime started;
      bit done;
      started = $realtime;
      for (int h = 0; h < 4; h++) begin
        target[h] = state.frames_done[h] + count;
      end
      forever begin
        @(posedge bus.apb_clk);
        done = 1'b1;
        for (int h = 0; h < 4; h++) begin
          if (heads[h] && state.frames_done[h] < target[h]) begin
            done = 1'b0;
          end
        end
        if (done) begin
          break;
        end
        if ($realtime - started > 1000.0 * limit_us) begin
          state.fail($sformatf("heads %b did not show %0d clean frames within %0d us", heads, count, limit_us));
          break;
        end
      end
    endtask

    // Wait until a head shows a given active line of a frame since it was armed
    task wait_line(int head, int frame, int line, int limit_us);
      realtime started;
      started = $realtime;
      forever begin
        @(posedge bus.apb_clk);
        if (state.clean[head] && (state.frame[head] > frame || (state.frame[head] == frame && state.line[head] >= line))) begin
          break;
        end
        if ($realtime - started > 1000.0 * limit_us) begin
          state.fail($sformatf("head %0d did not reach frame %0d line %0d within %0d us", head, frame, line, limit_us));
          break;
        end
      end
    endtask

    task report_progress(logic [3:0] heads);
      for (int h = 0; h < 4; h++) begin
        if (heads[h]) begin
          $display("%t: head %0d frame %0d, %0d pixels checked", $realtime, h, state.frames_done[h], state.pixels_checked[h]);
        end
      end
    endtask

    // Reset every domain, then wait for the APB side
    task reset_all();
      state.core_rst_n = 1'b0;
      state.apb_rst_n = 1'b0;
      state.video_rst_n = 1'b0;
      #100;
      state.active = 1'b1;
      apb_align();
      state.core_rst_n = 1'b1;
      state.apb_rst_n = 1'b1;
      state.video_rst_n = 1'b1;
      first_after_reset = 1'b1;
      apb_check(ID, ID_VALUE, "ID");
    endtask

    // Largest line figure of some heads, keeping each head's own in head_figure
    task line_figure(logic [3:0] heads, output int largest);
      logic [31:0] value;
      largest = 0;
      for (int h = 0; h < 4; h++) begin
        head_figure[h] = 0;
        if (heads[h]) begin
          apb_read(head_register(h, LINE_CYCLES_MAX), value);
          $display("%t: head %0d LINE_CYCLES_MAX %0d", $realtime, h, value);
          head_figure[h] = int'(value);
          if (value == 0) begin
            state.fail($sformatf("head %0d: LINE_CYCLES_MAX is zero after the measured lines", h));
          end
          if (int'(value) > largest) begin
            largest = int'(value);
          end
        end
      end
    endtask

    task clear_line_figures(logic [3:0] heads);
      for (int h = 0; h < 4; h++) begin
        if (heads[h]) begin
          apb_write(head_register(h, LINE_CYCLES_MAX), 32'h0);
        end
      end
    endtask

    // Verdict
    task finish_bench();
      int errors;
      for (int h = 0; h < 4; h++) begin
        if (started[h] && state.frames_done[h] == 0) begin
          state.fail($sformatf("head %0d was started but showed no complete clean frame", h));
        end
      end
      errors = state.errors + model.model_errors;
      for (int h = 0; h < 4; h++) begin
        $display("head %0d: %0d clean frames, %0d pixels checked, %0d zero words accepted", h, state.frames_done[h],
                 state.pixels_checked[h], state.zero_words[h]);
      end
      $display("longest APB wait: %0d cycles, %0d frame-store bus cycles checked", apb_longest_wait, state.xbus_checked);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    `include "mvc_tb_tests.svh"
  endclass

endpackage
