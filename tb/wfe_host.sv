// Test-sequence side of the testbench: AXI requests, frame-buffer planes, waits on the north port
package wfe_host;

  import wfe_pkg::*;

  // Register offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CAPS = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_DONE = 16'h0010;
  localparam logic [15:0] REG_DONE_EN = 16'h0014;
  localparam logic [15:0] REG_BUSY = 16'h0018;
  localparam logic [15:0] REG_FRAME = 16'h001C;
  localparam logic [15:0] REG_LINE_CYCLES = 16'h0020;
  localparam logic [15:0] REG_ACTIVE_WORDS = 16'h0024;
  localparam logic [15:0] REG_FRAME_LINES = 16'h0028;
  localparam logic [15:0] REG_ACTIVE_LINES = 16'h002C;
  localparam logic [15:0] REG_MODE_LEN = 16'h0040;
  localparam logic [15:0] REG_SUB_X = 16'h0060;
  localparam logic [15:0] REG_SUB_Y = 16'h0064;
  localparam logic [15:0] REG_SUB_MODE = 16'h0068;
  localparam logic [15:0] REG_SUBMIT = 16'h006C;
  localparam logic [15:0] REG_SUB_RESULT = 16'h0070;
  localparam logic [15:0] REG_COLLIDED = 16'h0074;
  localparam logic [15:0] REG_SLOT_STATE = 16'h0100;
  localparam logic [15:0] WAVE_BASE = 16'h8000;

  localparam int PLANE_PIXELS = 16384;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  class axi_port;

    // Write channel request and answer
    logic [15:0] write_address = '0;
    logic [31:0] write_data = '0;
    logic [3:0]  write_strobe = '0;
    int          aw_delay = 0;
    int          w_delay = 0;
    int          b_delay = 0;
    bit          late_only = 0;
    bit          write_pending = 0;
    logic [1:0]  write_response = '0;
    longint      writes_done = 0;
    event        write_event;

    // Read channel request and answer
    logic [15:0] read_address = '0;
    int          r_delay = 0;
    bit          unchecked = 0;
    bit          immediate = 0;
    bit          read_pending = 0;
    logic [31:0] read_data = '0;
    logic [1:0]  read_response = '0;
    longint      reads_done = 0;
    event        read_event;

    event        request_event;

    // Bench state that the testbench module keeps up to date
    wfe_model::reference model;
    longint      cycle = 0;
    int          failures = 0;
    int          bench_lc = 832;
    int          bench_aw = 800;
    int          bench_fl = 5;
    int          bench_al = 3;

    // Frame buffer: state plane written by honoured strobes, request plane by the test
    logic [15:0] state_plane [PLANE_PIXELS];
    logic [3:0]  request_plane [PLANE_PIXELS];

    // North port and pins as the bench saw them at the last falling edge
    event        tick;
    longint      mon_seq = 0;
    bit          current = 0;
    int          current_windows = 0;
    int          current_ended = 0;
    longint      current_first = 0;
    longint      current_last = 0;
    longint      safe_left = -1;
    bit          irq_slot_done = 0;
    bit          irq_error = 0;
    bit          src_line_valid = 0;
    bit          fb_wb_valid = 0;
    bit          fb_rd_ready = 0;
    longint      last_ar_cycle = 0;
    longint      release_cycle = 0;

    function new(wfe_model::reference reference_model);
      model = reference_model;
      for (int i = 0; i < PLANE_PIXELS; i++) begin
        state_plane[i] = '0;
        request_plane[i] = '0;
      end
    endfunction

    function void report(string message);
      failures++;
      if (failures <= 40) $display("BENCH FAIL @%0d %s", cycle, message);
      if (failures == 40) begin
        $display("BENCH FAIL stopping after %0d failures", failures);
        $finish;
      end
    endfunction

    task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] resp, input int aw_wait = 0, input int w_wait = 0, input int b_wait = 0,
                         input bit late = 0);
      longint ticket;
      while (write_pending) @(write_event);
      write_address = address;
      write_data = data;
      write_strobe = strobe;
      aw_delay = aw_wait;
      w_delay = w_wait;
      b_delay = b_wait;
      late_only = late;
      ticket = writes_done;
      write_pending = 1;
      ->request_event;
      while (writes_done == ticket) @(write_event);
      resp = write_response;
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                        input int r_wait = 0, input bit no_check = 0, input bit at_once = 0);
      longint ticket;
      while (read_pending) @(read_event);
      read_address = address;
      r_delay = r_wait;
      unchecked = no_check;
      immediate = at_once;
      ticket = reads_done;
      read_pending = 1;
      ->request_event;
      while (reads_done == ticket) @(read_event);
      data = read_data;
      resp = read_response;
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [1:0] resp;
      write(address, data, 4'hF, resp);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      logic [1:0] resp;
      read(address, data, resp);
    endtask

    task automatic write_geometry(int lc, int aw, int fl, int al);
      reg_write(REG_LINE_CYCLES, 32'(lc));
      reg_write(REG_ACTIVE_WORDS, 32'(aw));
      reg_write(REG_FRAME_LINES, 32'(fl));
      reg_write(REG_ACTIVE_LINES, 32'(al));
      if (model.geometry_legal(lc, aw, fl, al)) begin
        bench_lc = lc;
        bench_aw = aw;
        bench_fl = fl;
        bench_al = al;
      end
    endtask

    task automatic program_mode(int mode, int length);
      logic [1:0] resp;
      reg_write(REG_MODE_LEN + 16'(4 * mode), 32'(length));
      for (int word = 0; word < 8 * length; word++) begin
        write(WAVE_BASE + 16'(mode * 16'h1000) + 16'(word * 8), $urandom, 4'hF, resp);
        write(WAVE_BASE + 16'(mode * 16'h1000) + 16'(word * 8) + 16'd4, $urandom, 4'hF, resp);
      end
    endtask

    task automatic submit_region(int x0, int x1, int y0, int y1, int mode, int policy, output int slot_number,
                                 output logic [1:0] resp);
      logic [31:0] result;
      reg_write(REG_SUB_X, {4'd0, 12'(x1), 4'd0, 12'(x0)});
      reg_write(REG_SUB_Y, {4'd0, 12'(y1), 4'd0, 12'(y0)});
      reg_write(REG_SUB_MODE, {26'd0, 2'(policy), 1'b0, 3'(mode)});
      write(REG_SUBMIT, 32'h1, 4'hF, resp);
      reg_read(REG_SUB_RESULT, result);
      slot_number = (resp == OKAY) ? int'(result[4:0]) : -1;
    endtask

    task automatic submit_now(bit late, output int slot_number, output logic [1:0] resp);
      logic [31:0] result;
      write(REG_SUBMIT, 32'h1, 4'hF, resp, 0, 0, 0, late);
      reg_read(REG_SUB_RESULT, result);
      slot_number = (resp == OKAY) ? int'(result[4:0]) : -1;
    endtask

    task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if ((data & mask) != (value & mask)) report($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
    endtask

    task automatic read_slot_state(int slot_number, output logic [31:0] data);
      reg_read(REG_SLOT_STATE + 16'(4 * slot_number), data);
    endtask

    task automatic read_all_slots();
      logic [31:0] data;
      for (int s = 0; s < model.slots_n; s++) read_slot_state(s, data);
      reg_read(REG_BUSY, data);
      reg_read(REG_DONE, data);
      reg_read(REG_COLLIDED, data);
    endtask

    task automatic program_modes(int lengths [8]);
      for (int m = 0; m < 8; m++) program_mode(m, lengths[m]);
    endtask

    task automatic read_registers();
      logic [31:0] data;
      reg_read(REG_ID, data);
      reg_read(REG_CAPS, data);
      reg_read(REG_CTRL, data);
      reg_read(REG_DONE, data);
      reg_read(REG_DONE_EN, data);
      reg_read(REG_BUSY, data);
      reg_read(REG_FRAME, data);
      for (int k = 0; k < 4; k++) reg_read(REG_LINE_CYCLES + 16'(4 * k), data);
      for (int m = 0; m < 8; m++) reg_read(REG_MODE_LEN + 16'(4 * m), data);
      reg_read(REG_SUB_X, data);
      reg_read(REG_SUB_Y, data);
      reg_read(REG_SUB_MODE, data);
      reg_read(REG_SUBMIT, data);
      reg_read(REG_SUB_RESULT, data);
      reg_read(REG_COLLIDED, data);
      for (int s = 0; s < model.slots_n; s++) read_slot_state(s, data);
    endtask

    function int rand_range(int low, int high);
      if (high <= low) return low;
      return low + int'($urandom % 32'(high - low + 1));
    endfunction

    // Streamed word: the target comes from the request plane unless an owner has fixed it (owned, target not current)
    function logic [63:0] form_word(int index, bit target_from_request);
      logic [63:0] word;
      for (int p = 0; p < 4; p++) begin
        int pixel = (index * 4 + p) % PLANE_PIXELS;
        logic [15:0] state = state_plane[pixel];
        if (!state[13] || state[7:4] == state[3:0] || target_from_request) state[7:4] = request_plane[pixel];
        word[16 * p +: 16] = state;
      end
      return word;
    endfunction

    function int pixel_index(int x, int y);
      return (y * bench_aw * 4 + x) % PLANE_PIXELS;
    endfunction

    function void init_frame_buffer(int owned_percent);
      for (int i = 0; i < PLANE_PIXELS; i++) begin
        logic [15:0] state;
        state[3:0] = 4'($urandom);
        state[7:4] = state[3:0];
        state[12:8] = 5'($urandom);
        state[13] = rand_range(0, 99) < owned_percent;
        state[15:14] = 2'($urandom);
        state_plane[i] = state;
        request_plane[i] = state[3:0];
      end
    endfunction

    // Requests over a rectangle: a fixed level, or random when level < 0
    function void request_rect(int x0, int x1, int y0, int y1, int level);
      for (int y = y0; y <= y1 && y < bench_al; y++) begin
        for (int x = x0; x <= x1 && x < 4 * bench_aw; x++) begin
          request_plane[pixel_index(x, y)] = (level < 0) ? 4'($urandom) : 4'(level);
        end
      end
    endfunction

    // Requests that differ from the current level of every pixel in the rectangle
    function void request_change(int x0, int x1, int y0, int y1);
      for (int y = y0; y <= y1 && y < bench_al; y++) begin
        for (int x = x0; x <= x1 && x < 4 * bench_aw; x++) begin
          int pixel = pixel_index(x, y);
          request_plane[pixel] = state_plane[pixel][3:0] + 4'(rand_range(1, 15));
        end
      end
    endfunction

    // Requests that differ from the current level on every pixel of a frame's words, whatever its shape
    function void request_change_words(int words);
      for (int i = 0; i < 4 * words && i < PLANE_PIXELS; i++) begin
        request_plane[i] = state_plane[i][3:0] + 4'(rand_range(1, 15));
      end
    endfunction

    // Waits on the north port
    task automatic wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    task automatic wait_safe(int need = 800);
      while (safe_left <= need) @(tick);
    endtask

    task automatic wait_frame();
      longint start = mon_seq;
      while (mon_seq == start) @(tick);
    endtask

    task automatic wait_frames(int count);
      repeat (count) wait_frame();
    endtask

    task automatic wait_frame_begin();
      wait_frame();
      wait_cycles(4);
    endtask

    // Cycle at which the last line of the running frame began on the north port
    task automatic wait_last_line(output longint start);
      while (!(current && current_windows >= bench_al)) @(tick);
      start = current_last;
    endtask

    task automatic wait_pins_settled();
      wait_cycles(20);
    endtask

    task automatic expect_irq(bit done_level, bit error_level, string what);
      if (irq_slot_done != done_level) report($sformatf("%s: irq_slot_done %0b, expected %0b", what, irq_slot_done, done_level));
      if (irq_error != error_level) report($sformatf("%s: irq_error %0b, expected %0b", what, irq_error, error_level));
    endtask

    task automatic wait_idle_slots(int max_frames);
      logic [31:0] data;
      for (int f = 0; f < max_frames; f++) begin
        wait_safe(200);
        reg_read(REG_BUSY, data);
        if (data == 0) return;
        wait_frame();
      end
      report($sformatf("slots still busy after %0d frames", max_frames));
    endtask

    // An access presented at the release waits at most 8 cycles for its ready
    task automatic first_access(logic [15:0] address, logic [31:0] expect_value, string what);
      logic [31:0] data;
      logic [1:0] resp;
      read(address, data, resp, 0, 0, 1);
      if (resp !== OKAY || data !== expect_value) begin
        report($sformatf("%s: first access read 0x%08h resp %0d, expected 0x%08h", what, data, resp, expect_value));
      end
      if (last_ar_cycle - release_cycle > 10) begin
        report($sformatf("%s: read address taken %0d cycles after the release", what, last_ar_cycle - release_cycle));
      end
    endtask

    task automatic check_reset_values(string what);
      read_registers();
      expect_status(32'hFFFF_FFFF, 32'h0, what);
      expect_irq(0, 0, what);
      if (src_line_valid || fb_wb_valid || fb_rd_ready) report($sformatf("%s: engine not idle", what));
    endtask

    // Random regions of every policy
    task automatic traffic_frame(int submissions, bit clear_done);
      int slot_number;
      logic [1:0] resp;
      logic [31:0] data;
      wait_safe(300 * submissions + 300);
      for (int k = 0; k < submissions; k++) begin
        int x0 = rand_range(0, 4 * bench_aw - 1);
        int x1 = x0 + rand_range(0, 1200);
        int y0 = rand_range(0, bench_al - 1);
        int y1 = rand_range(y0, bench_al - 1);
        if (x1 > 4 * bench_aw - 1) x1 = 4 * bench_aw - 1;
        request_rect(x0, x1, y0, y1, rand_range(0, 3) == 0 ? rand_range(0, 15) : -1);
        submit_region(x0, x1, y0, y1, rand_range(0, 7), rand_range(0, 2), slot_number, resp);
      end
      reg_read(REG_BUSY, data);
      reg_read(REG_DONE, data);
      if (clear_done && data != 0) reg_write(REG_DONE, data);
      read_slot_state(rand_range(0, model.slots_n - 1), data);
    endtask

  endclass

endpackage
