`timescale 1ns/1ps
// Top-level self-checking testbench of the waveform engine
module wfe_tb;

  import wfe_pkg::*;
  import wfe_host::*;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aclk_phase = 1'b0;
  logic        fb_rd_valid = 1'b0;
  logic        fb_rd_ready;
  logic [63:0] fb_rd_data = '0;
  logic        fb_rd_sof = 1'b0;
  logic        fb_wb_valid;
  logic        fb_wb_ready = 1'b0;
  logic [63:0] fb_wb_data;
  logic [3:0]  fb_wb_strb;
  logic        fb_wb_sof;
  logic [7:0]  src_code;
  logic        src_line_valid;
  logic        src_frame_start;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq_slot_done;
  logic        irq_error;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  wfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk_phase(aclk_phase),
    .fb_rd_valid(fb_rd_valid),
    .fb_rd_ready(fb_rd_ready),
    .fb_rd_data(fb_rd_data),
    .fb_rd_sof(fb_rd_sof),
    .fb_wb_valid(fb_wb_valid),
    .fb_wb_ready(fb_wb_ready),
    .fb_wb_data(fb_wb_data),
    .fb_wb_strb(fb_wb_strb),
    .fb_wb_sof(fb_wb_sof),
    .src_code(src_code),
    .src_line_valid(src_line_valid),
    .src_frame_start(src_frame_start),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq_slot_done(irq_slot_done),
    .irq_error(irq_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reference model, and the object through which the test sequences reach the bus and the bench state
  wfe_model::reference model = new();
  axi_port host = new(model);

  // Run control
  real     period_ns = 8.31;
  longint  cycle = 0;
  longint  watchdog_cycles = 400000;
  string   test_name = "workload";
  int      seed = 1;
  bit      debug = 0;

  bit      clock_ready = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.31;
    clock_ready = 1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    host.cycle = cycle;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  function automatic void fail(string message);
    host.report(message);
  endfunction

  // AXI clock phase and handshakes seen at each aclk edge
  bit         edge_aclk = 0;
  bit         hs_aw = 0;
  bit         hs_w = 0;
  bit         hs_b = 0;
  bit         hs_ar = 0;
  bit         hs_r = 0;
  logic [1:0] cap_bresp = '0;
  logic [31:0] cap_rdata = '0;
  logic [1:0] cap_rresp = '0;
  bit         cap_irq_done = 0;
  bit         cap_irq_error = 0;
  bit         b_stalled = 0;
  bit         r_stalled = 0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;
  int         writes_open = 0;
  longint     last_ar_cycle = 0;
  longint     release_cycle = 0;
  int         reads_open = 0;
  bit         aw_taken = 0;
  int         since_release = 99;
  bit         reset_acted = 0;
  int         reset_edges = 0;
  bit         w_taken = 0;
  bit         ar_taken = 0;

  always @(negedge clk) aclk_phase <= ~aclk_phase;

  always @(posedge clk) begin
    edge_aclk = aclk_phase;
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;
    if (aclk_phase && rst_n) begin
      hs_aw = s_axi_awvalid && s_axi_awready;
      hs_w = s_axi_wvalid && s_axi_wready;
      hs_b = s_axi_bvalid && s_axi_bready;
      hs_ar = s_axi_arvalid && s_axi_arready;
      hs_r = s_axi_rvalid && s_axi_rready;
      if (hs_ar) last_ar_cycle = cycle;
      if (hs_b) cap_bresp = s_axi_bresp;
      if (hs_r) begin
        cap_rdata = s_axi_rdata;
        cap_rresp = s_axi_rresp;
      end
      cap_irq_done = irq_slot_done;
      cap_irq_error = irq_error;

      // Response channels hold until taken
      if (b_stalled && !(s_axi_bvalid && s_axi_bresp == b_held)) fail("AXI B response changed or withdrawn before bready");
      if (r_stalled && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held)) fail("AXI R response changed or withdrawn before rready");
      b_stalled = s_axi_bvalid && !s_axi_bready;
      b_held = s_axi_bresp;
      r_stalled = s_axi_rvalid && !s_axi_rready;
      r_held = {s_axi_rresp, s_axi_rdata};
      if (s_axi_bvalid && writes_open == 0) fail("AXI bvalid with no write outstanding");
      if (s_axi_rvalid && reads_open == 0) fail("AXI rvalid with no read outstanding");

      // A ready is high while its channel is free, and low from its handshake to the response
      if (since_release > 8) begin
        if (s_axi_awready !== !aw_taken) fail($sformatf("s_axi_awready %0b with the write address %s", s_axi_awready, aw_taken ? "taken" : "free"));
        if (s_axi_wready !== !w_taken) fail($sformatf("s_axi_wready %0b with the write data %s", s_axi_wready, w_taken ? "taken" : "free"));
        if (s_axi_arready !== !ar_taken) fail($sformatf("s_axi_arready %0b with the read address %s", s_axi_arready, ar_taken ? "taken" : "free"));
      end
      if (hs_aw) aw_taken = 1;
      if (hs_w) w_taken = 1;
      if (hs_b) begin
        aw_taken = 0;
        w_taken = 0;
      end
      if (hs_ar) ar_taken = 1;
      if (hs_r) ar_taken = 0;
    end
  end

  // Nothing is accepted or offered while the reset is asserted or being synchronized. The reset held
  // from time 0 has no falling edge, so in simulation it acts at clock edges: the synchronizer's at the
  // first clk edge, and a register on the gated AXI clock only at its own edge when the synchronizer's
  // output started low. The first reset is therefore judged from its fourth clk edge (two aclk edges).
  always @(posedge clk) begin
    if (!rst_n) begin
      since_release = 0;
    end else if (since_release < 99) begin
      since_release++;
    end
    if (reset_acted && (!rst_n || since_release <= 2)) begin
      if (fb_rd_ready !== 1'b0) fail("fb_rd_ready not low during reset");
      if (fb_wb_valid !== 1'b0) fail("fb_wb_valid not low during reset");
      if (src_line_valid !== 1'b0 || src_frame_start !== 1'b0) fail("north port active during reset");
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) fail("AXI ready high during reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("AXI response valid during reset");
      if (irq_slot_done !== 1'b0 || irq_error !== 1'b0) fail("interrupt high during reset");
      if (src_code !== '0 || fb_wb_data !== '0 || fb_wb_strb !== '0 || fb_wb_sof !== 1'b0) fail("data output not low during reset");
      if (s_axi_rdata !== '0 || s_axi_rresp !== '0 || s_axi_bresp !== '0) fail("AXI data output not low during reset");
    end
    if (!rst_n && reset_edges < 4) reset_edges++;
    if (reset_edges >= 4) reset_acted = 1;
  end

  // Read stream
  typedef struct {
    logic [63:0] data;
    bit          sof;
    bit          marker;
    longint      t;
  } stream_word_t;

  stream_word_t accepted [$];
  bit     dma_run = 0;
  int     dma_gap_mode = 0;
  bit     dma_target_from_request = 0;
  int     dma_default_words = 2400;
  int     dma_size_queue [$];
  int     dma_frame_size = 2400;
  int     dma_index = 0;
  int     dma_burst = 0;
  int     dma_burst_limit = 25;
  bit     dma_present = 0;
  bit     dma_taken = 0;
  logic [63:0] dma_word = '0;
  int     dma_stall_at = -1;
  bit     dma_stalled = 0;
  bit     dma_release = 0;
  bit     dma_release_in_frame = 0;
  bit     dma_stop_at_frame_end = 0;
  int     dma_frames = 0;

  // Extra fb_rd_sof marks on the words of one stream frame, for a misframed stream
  int     dma_mark_frame = -1;
  int     dma_marks [$];

  // Port log: words taken, and the count and cycle of every marked word
  longint rd_taken = 0;
  longint rd_sof_index [$];
  longint rd_sof_time [$];

  always @(posedge clk) begin
    dma_taken = fb_rd_valid && fb_rd_ready;
    if (dma_taken) begin
      accepted.push_back('{data: fb_rd_data, sof: fb_rd_sof, marker: 1'b0, t: cycle});
      if (fb_rd_sof) begin
        rd_sof_index.push_back(rd_taken);
        rd_sof_time.push_back(cycle);
      end
      rd_taken++;
    end
  end

  function automatic bit dma_marked(int index);
    if (index == 0) return 1;
    if (dma_frames != dma_mark_frame) return 0;
    foreach (dma_marks[i]) begin
      if (dma_marks[i] == index) return 1;
    end
    return 0;
  endfunction

  function automatic void dma_next_frame();
    dma_frames++;
    dma_index = 0;
    dma_frame_size = (dma_size_queue.size() > 0) ? dma_size_queue.pop_front() : dma_default_words;
    if (dma_stop_at_frame_end) begin
      dma_run = 0;
      dma_stop_at_frame_end = 0;
    end
  endfunction

  always @(negedge clk) begin
    if (dma_taken) begin
      dma_taken = 0;
      dma_present = 0;
      dma_burst++;
      dma_index++;
      if (dma_index >= dma_frame_size) dma_next_frame();
    end

    // Planned stall: the engine will miss the next word
    if (!dma_stalled && !dma_present && dma_stall_at >= 0 && dma_index == dma_stall_at) begin
      dma_stalled = 1;
      dma_stall_at = -1;
      accepted.push_back('{data: '0, sof: 1'b0, marker: 1'b1, t: cycle});
    end
    if (dma_stalled && dma_release) begin
      dma_stalled = 0;
      dma_release = 0;
      if (dma_index != 0 && !dma_release_in_frame) dma_next_frame();
    end

    if (!dma_present && dma_run && !dma_stalled) begin
      if (dma_gap_mode != 0 && dma_burst >= dma_burst_limit) begin
        dma_burst = 0;
        dma_burst_limit = (dma_gap_mode == 1) ? 25 : host.rand_range(25, 40);
      end else begin
        dma_word = host.form_word(dma_index, dma_target_from_request);
        dma_present = 1;
      end
    end
    fb_rd_valid <= dma_present;
    fb_rd_data <= dma_word;
    fb_rd_sof <= dma_present && dma_marked(dma_index);
  end

  // Writeback sink
  typedef struct {
    logic [63:0] data;
    logic [3:0]  strobe;
    bit          sof;
    longint      t;
  } wb_word_t;

  wb_word_t wb_words [$];
  int     sink_mode = 0;
  bit     sink_hold = 0;
  int     sink_hold_last = 0;
  int     sink_burst = 0;
  int     sink_burst_limit = 25;
  bit     sink_taken = 0;
  int     wb_index = 0;
  bit     wb_synced = 0;
  bit     wb_stalled = 0;
  logic [68:0] wb_held = '0;
  longint sink_free_from = 0;

  // Port log: words taken, the count at every fb_wb_sof, and the cycle of the last word
  longint wb_taken = 0;
  longint wb_sof_index [$];
  longint wb_last_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && wb_stalled && !(fb_wb_valid && {fb_wb_sof, fb_wb_strb, fb_wb_data} == wb_held)) begin
      fail("writeback word changed or withdrawn before fb_wb_ready");
    end
    wb_stalled = rst_n && fb_wb_valid && !fb_wb_ready;
    wb_held = {fb_wb_sof, fb_wb_strb, fb_wb_data};
    sink_taken = rst_n && fb_wb_valid && fb_wb_ready;
    if (sink_taken) begin
      if (fb_wb_sof) begin
        if (debug) $display("debug: writeback sof at cycle %0d after %0d words", cycle, wb_index);
        wb_index = 0;
        wb_synced = 1;
      end else if (!wb_synced) begin
        fail("writeback word before any fb_wb_sof");
      end
      for (int p = 0; p < 4; p++) begin
        if (fb_wb_strb[p]) host.state_plane[(wb_index * 4 + p) % PLANE_PIXELS] = fb_wb_data[16 * p +: 16];
      end
      wb_index++;
      wb_words.push_back('{data: fb_wb_data, strobe: fb_wb_strb, sof: fb_wb_sof, t: cycle});
      if (fb_wb_sof) wb_sof_index.push_back(wb_taken);
      wb_taken++;
      wb_last_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    bit ready;
    ready = 1;
    if (sink_taken) begin
      sink_taken = 0;
      sink_burst++;
    end
    if (sink_mode != 0 && sink_burst >= sink_burst_limit) begin
      ready = 0;
      sink_burst = 0;
      sink_burst_limit = (sink_mode == 1) ? 25 : host.rand_range(25, 40);
    end
    // A frame's last word of sink_hold_last words can be held alone in the port
    if (sink_hold || (sink_hold_last > 0 && wb_synced && wb_index == sink_hold_last - 1)) begin
      ready = 0;
      sink_free_from = cycle;
    end
    fb_wb_ready <= ready;
  end

  // North port monitor: one record per frame, windows and codes in order
  localparam int RING = 8;
  localparam int RING_WORDS = 8192;
  localparam int MAX_WINDOWS = 2400;

  logic [7:0] rec_codes [RING][RING_WORDS];
  longint rec_start [RING][MAX_WINDOWS];
  int     rec_length [RING][MAX_WINDOWS];
  int     rec_epoch [RING];
  int     rec_frame [RING];
  int     rec_windows [RING];
  int     rec_ended [RING];
  int     rec_words [RING];
  bit     rec_closed [RING];
  longint rec_valid_cycles [RING];
  longint mon_seq = 0;
  int     mon_epoch = 0;
  int     mon_epoch_seen = -1;
  int     mon_frame = 0;
  bit     mon_open = 0;
  bit     mon_in_window = 0;
  int     mon_ring = 0;
  longint chk_seq = 0;

  // Each frame start, with the read port's word count 12 cycles before it, where the frame's word 0 is still in
  // the input buffer whatever the pipeline's length
  localparam int TAKE_LEAD = 12;
  localparam int TAKE_HISTORY = 16;
  longint frame_start_time [$];
  longint frame_start_taken [$];
  longint rd_taken_before [TAKE_HISTORY];

  always @(posedge clk) begin
    if (src_frame_start && src_line_valid) begin
      frame_start_time.push_back(cycle);
      frame_start_taken.push_back(rd_taken_before[int'((cycle + TAKE_HISTORY - TAKE_LEAD) % TAKE_HISTORY)]);
    end
  end

  always @(negedge clk) rd_taken_before[int'(cycle % TAKE_HISTORY)] = rd_taken;

  always @(posedge clk) begin
    if (rst_n) begin
      if (src_frame_start && !src_line_valid) fail("src_frame_start outside a line window");
      if (src_line_valid) begin
        if (!mon_in_window) begin
          if (src_frame_start) begin
            if (mon_open) rec_closed[mon_ring] = 1;
            if (mon_seq - chk_seq >= RING) fail("scoreboard is more than eight frames behind the north port");
            mon_ring = int'(mon_seq % RING);
            mon_seq++;
            if (mon_epoch_seen != mon_epoch) begin
              mon_epoch_seen = mon_epoch;
              mon_frame = 1;
            end else begin
              mon_frame++;
            end
            rec_epoch[mon_ring] = mon_epoch;
            rec_frame[mon_ring] = mon_frame;
            rec_windows[mon_ring] = 0;
            rec_ended[mon_ring] = 0;
            rec_words[mon_ring] = 0;
            rec_closed[mon_ring] = 0;
            rec_valid_cycles[mon_ring] = 0;
            mon_open = 1;
          end else if (!mon_open) begin
            fail("line window before the first src_frame_start");
          end
          if (mon_open) begin
            if (rec_windows[mon_ring] < MAX_WINDOWS) begin
              rec_start[mon_ring][rec_windows[mon_ring]] = cycle;
              rec_length[mon_ring][rec_windows[mon_ring]] = 0;
            end
            rec_windows[mon_ring]++;
          end
          mon_in_window = 1;
        end else if (src_frame_start) begin
          fail("src_frame_start in the middle of a line window");
        end
        if (mon_open) begin
          int window;
          window = rec_windows[mon_ring] - 1;
          if (rec_words[mon_ring] < RING_WORDS) rec_codes[mon_ring][rec_words[mon_ring]] = src_code;
          rec_words[mon_ring]++;
          rec_valid_cycles[mon_ring]++;
          if (window < MAX_WINDOWS) rec_length[mon_ring][window]++;
        end
      end else if (mon_in_window) begin
        mon_in_window = 0;
        if (mon_open) rec_ended[mon_ring]++;
      end
    end
  end

  // Bench state that the test sequences read, refreshed before they resume
  always @(negedge clk) begin
    bit current;
    current = mon_open && mon_epoch_seen == mon_epoch;
    host.mon_seq = mon_seq;
    host.current = current;
    host.current_windows = current ? rec_windows[mon_ring] : 0;
    host.current_ended = current ? rec_ended[mon_ring] : 0;
    host.current_first = (current && rec_windows[mon_ring] > 0) ? rec_start[mon_ring][0] : 0;
    host.current_last = (current && rec_windows[mon_ring] >= host.bench_al && host.bench_al <= MAX_WINDOWS) ?
                        rec_start[mon_ring][host.bench_al - 1] : 0;
    host.safe_left = -1;
    if (current && rec_windows[mon_ring] > 0 && rec_windows[mon_ring] <= host.bench_al && cycle > host.current_first + 2) begin
      longint end_safe;
      end_safe = host.current_first + longint'(host.bench_al - 1) * host.bench_lc +
                 ((host.bench_aw < host.bench_lc - 48) ? host.bench_aw : host.bench_lc - 48);
      host.safe_left = end_safe - cycle;
    end
    host.irq_slot_done = irq_slot_done;
    host.irq_error = irq_error;
    host.src_line_valid = src_line_valid;
    host.fb_wb_valid = fb_wb_valid;
    host.fb_rd_ready = fb_rd_ready;
    host.last_ar_cycle = last_ar_cycle;
    host.release_cycle = release_cycle;
    ->host.tick;
  end

  // Host accesses, kept in order for the scoreboard
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  resp;
    longint      t_req;
    longint      t_done;
    bit          irq_done;
    bit          irq_error;
    bit          late_only;
    bit          unchecked;
  } host_event_t;

  host_event_t events [$];
  bit     axi_write_busy = 0;
  bit     axi_read_busy = 0;
  longint axi_write_start = 0;
  longint axi_read_start = 0;
  int     reset_count = 0;
  longint axi_accesses = 0;

  task automatic next_aclk_edge();
    do @(negedge clk); while (!edge_aclk);
  endtask

  // AXI master: requests come from the tests through the port object, one process per direction

  initial begin : axi_write_master
    forever begin
      host_event_t event_record;
      bit aw_done;
      bit w_done;
      bit aborted;
      int generation;
      int aw_delay;
      int w_delay;
      int b_delay;
      while (!host.write_pending) @(host.request_event);
      generation = reset_count;
      aw_done = 0;
      w_done = 0;
      aborted = 0;
      aw_delay = host.aw_delay;
      w_delay = host.w_delay;
      b_delay = host.b_delay;
      axi_write_busy = 1;
      host.write_response = 2'bxx;
      next_aclk_edge();
      if (generation != reset_count || !rst_n) aborted = 1;
      if (!aborted) begin
        axi_write_start = cycle;
        event_record = '{write: 1'b1, address: host.write_address, data: host.write_data,
                         strobe: host.write_strobe, resp: 2'b00, t_req: cycle, t_done: 0, irq_done: 1'b0,
                         irq_error: 1'b0, late_only: host.late_only, unchecked: 1'b0};
        writes_open++;
        forever begin
          s_axi_awaddr = host.write_address;
          s_axi_wdata = host.write_data;
          s_axi_wstrb = host.write_strobe;
          s_axi_awvalid = !aw_done && aw_delay <= 0;
          s_axi_wvalid = !w_done && w_delay <= 0;
          s_axi_bready = aw_done && w_done && b_delay <= 0;
          next_aclk_edge();
          if (generation != reset_count) begin
            aborted = 1;
            break;
          end
          if (hs_aw) aw_done = 1;
          if (hs_w) w_done = 1;
          if (hs_b) begin
            if (!(aw_done && w_done)) fail($sformatf("AXI B response at 0x%04h before the write was taken", host.write_address));
            break;
          end
          aw_delay--;
          w_delay--;
          if (aw_done && w_done) b_delay--;
        end
      end
      if (aborted) begin
        writes_open = 0;
      end else begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        writes_open--;
        host.write_response = cap_bresp;
        event_record.resp = cap_bresp;
        event_record.t_done = cycle;
        event_record.irq_done = cap_irq_done;
        event_record.irq_error = cap_irq_error;
        events.push_back(event_record);
        axi_accesses++;
      end
      axi_write_busy = 0;
      host.write_pending = 0;
      host.writes_done++;
      ->host.write_event;
    end
  end

  initial begin : axi_read_master
    forever begin
      host_event_t event_record;
      bit ar_done;
      bit aborted;
      int generation;
      int r_delay;
      while (!host.read_pending) @(host.request_event);
      generation = reset_count;
      ar_done = 0;
      aborted = 0;
      r_delay = host.r_delay;
      axi_read_busy = 1;
      host.read_response = 2'bxx;
      host.read_data = 'x;
      if (!host.immediate) next_aclk_edge();
      if (generation != reset_count || !rst_n) aborted = 1;
      if (!aborted) begin
        axi_read_start = cycle;
        event_record = '{write: 1'b0, address: host.read_address, data: '0, strobe: 4'h0, resp: 2'b00,
                         t_req: cycle, t_done: 0, irq_done: 1'b0, irq_error: 1'b0, late_only: 1'b0,
                         unchecked: host.unchecked};
        reads_open++;
        forever begin
          s_axi_araddr = host.read_address;
          s_axi_arvalid = !ar_done;
          s_axi_rready = ar_done && r_delay <= 0;
          next_aclk_edge();
          if (generation != reset_count) begin
            aborted = 1;
            break;
          end
          if (hs_ar) ar_done = 1;
          if (hs_r) begin
            if (!ar_done) fail($sformatf("AXI R response at 0x%04h before the address was taken", host.read_address));
            break;
          end
          if (ar_done) r_delay--;
        end
      end
      if (aborted) begin
        reads_open = 0;
      end else begin
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        reads_open--;
        host.read_data = cap_rdata;
        host.read_response = cap_rresp;
        event_record.data = cap_rdata;
        event_record.resp = cap_rresp;
        event_record.t_done = cycle;
        event_record.irq_done = cap_irq_done;
        event_record.irq_error = cap_irq_error;
        events.push_back(event_record);
        axi_accesses++;
      end
      axi_read_busy = 0;
      host.read_pending = 0;
      host.reads_done++;
      ->host.read_event;
    end
  end

  // Scoreboard
  localparam int ZONE_BEFORE = 0;
  localparam int ZONE_AFTER = 1;
  localparam int ZONE_EITHER = 2;

  int     shadow [4] = '{832, 800, 2410, 2400};
  int     previous_shadow [4] = '{832, 800, 2410, 2400};
  int     previous_epoch = -1;
  int     previous_frame = -1;
  longint previous_first = 0;
  int     chk_phase = 0;
  bit     cons_discarding = 1;
  bit     frame_void = 0;
  int     frame_void_at = 0;
  longint frame_elo = 0;
  longint frame_ehi = 0;
  longint frame_uhi = 0;
  longint frame_last_start = 0;
  bit     frame_updated = 0;
  int     overflow_epoch = -1;
  int     overflow_frame = -1;
  int     overflow_words = -1;
  bit     geometry_error_seen = 0;
  longint last_irq_write = -1000;
  longint frames_checked = 0;
  longint void_frames = 0;
  longint words_checked = 0;
  longint updates_done = 0;
  int     figure_epoch = -1;
  int     figure_from = 1 << 30;
  longint figure_words = 0;
  longint figure_cycles = 0;
  longint figure_frames = 0;
  int     mismatch_count [5] = '{0, 0, 0, 0, 0};
  int     mismatch_frames [5] = '{0, 0, 0, 0, 0};
  string  mismatch_first [5] = '{"", "", "", "", ""};
  string  mismatch_names [5] = '{"writeback strobe mismatches", "writeback data mismatches on strobed pixels",
                                 "writeback data mismatches on unchanged pixels", "fb_wb_sof mismatches",
                                 "north code mismatches"};
  int     last_void_epoch = -1;
  int     last_void_frame = -1;
  string  last_void_cause = "";
  int     last_void_word = -1;
  int     pending_close_ring = -1;
  int     pending_close_lines = 0;
  int     resolved_late = 0;
  int     resolved_early = 0;

  // Stream words of the frame under check
  logic [63:0] frame_words [RING_WORDS];
  int     peek_void_at = 0;
  int     peek_used = 0;
  bit     peek_discarding = 0;
  string  peek_cause = "";
  bit     peek_done = 0;
  int     peek_k [RING_WORDS];
  int     peek_late_from = 0;
  int     peek_late_surely = 0;
  bit     peek_uncertain = 0;
  int     late_allowed_epoch = -1;
  localparam int LATE_SURE_IN_TIME = 48;
  localparam int LATE_SURELY = 6;

  // Words that can still reach the lanes after the result that an overflow drops
  localparam int OVERFLOW_IN_FLIGHT = 16;

  // Engine state: started by an enable seen while idle, stopped at the check at the end of a vertical blanking.
  // The check lies in the last STOP_CHECK_SPAN cycles before the next frame's first window, and a CTRL write that
  // meets that span is resolved by whether the next frame came in the same epoch.
  localparam int STOP_CHECK_SPAN = 64;
  bit     engine_running = 0;
  bit     stop_check_pending = 0;
  longint stop_check_lo = 0;
  longint stop_check_hi = 0;

  // Writeback data of a pixel whose strobe is clear: unowned with target and current apart
  localparam logic [15:0] UNWRITTEN_MARK = 16'h0010;

  function automatic bit is_submit(host_event_t ev);
    return ev.write && ev.address == REG_SUBMIT;
  endfunction

  function automatic void load_shadow();
    int lc = int'(model.geom_reg[0]);
    int aw = int'(model.geom_reg[1]);
    int fl = int'(model.geom_reg[2]);
    int al = int'(model.geom_reg[3]);
    if (model.geometry_legal(lc, aw, fl, al)) begin
      shadow = '{lc, aw, fl, al};
    end else begin
      geometry_error_seen = 1;
    end
  endfunction

  function automatic void check_read(host_event_t ev, int zone);
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [31:0] other_value;
    bit good = 0;
    if (ev.unchecked) return;

    // During the update each slot, and each bit of DONE and BUSY, is either before or after it
    for (int variant = 0; variant < 2 && !good; variant++) begin
      if (variant == 1) begin
        if (zone != ZONE_EITHER) break;
        if (frame_updated) begin
          model.swap_saved();
        end else begin
          model.save_state();
          void'(model.frame_end(frame_void));
        end
      end
      good = model.read_check(ev.address, ev.data, ev.resp, variant == 0 ? expect_value : other_value, mask);
      if (variant == 1) begin
        if (frame_updated) model.swap_saved();
        else model.restore_state();
        if (!good && ev.resp == OKAY && (ev.address == REG_DONE || ev.address == REG_BUSY)) begin
          good = (((ev.data ^ expect_value) & (ev.data ^ other_value)) == 32'h0);
        end
      end
    end
    if (!good) begin
      fail($sformatf("AXI read 0x%04h at cycle %0d: seen 0x%08h resp %0d, expected 0x%08h (mask 0x%08h)",
                     ev.address, ev.t_req, ev.data, ev.resp, expect_value, mask));
    end
    if (ev.address == REG_DONE && zone == ZONE_BEFORE && ev.t_req > last_irq_write + 16) begin
      bit expect_irq = |(model.done & model.done_enable);
      if (ev.irq_done != expect_irq) begin
        fail($sformatf("irq_slot_done %0d at cycle %0d, expected %0d (DONE 0x%08h, DONE_EN 0x%08h)",
                       ev.irq_done, ev.t_done, expect_irq, model.done, model.done_enable));
      end
    end
  endfunction

  // The SUB_RESULT read that follows a submission
  function automatic int submission_slot(int index);
    for (int j = index + 1; j < events.size(); j++) begin
      if (!events[j].write && events[j].address == REG_SUB_RESULT) return events[j].data[31] ? int'(events[j].data[4:0]) : -1;
      if (is_submit(events[j])) return -2;
    end
    return -3;
  endfunction

  function automatic void apply_write(host_event_t ev, int zone);
    logic [1:0] expect_resp;
    int submitted;
    bit enabled_before = model.ctrl[0];

    if (zone == ZONE_EITHER) begin
      if (ev.address == REG_DONE) fail($sformatf("bench: DONE written at cycle %0d while a frame end was in progress", ev.t_req));
      if (ev.address >= REG_LINE_CYCLES && ev.address <= REG_ACTIVE_LINES) begin
        fail($sformatf("bench: geometry written at cycle %0d while a frame end was in progress", ev.t_req));
      end
      if (ev.address == REG_CTRL) fail($sformatf("bench: CTRL written at cycle %0d while a frame end was in progress", ev.t_req));
      if (ev.address[15]) begin
        int mode = int'(ev.address[14:12]);
        bit used_now = model.mode_in_use(mode);
        bit used_other;
        if (frame_updated) begin
          model.swap_saved();
          used_other = model.mode_in_use(mode);
          model.swap_saved();
        end else begin
          model.save_state();
          void'(model.frame_end(frame_void));
          used_other = model.mode_in_use(mode);
          model.restore_state();
        end
        if (used_now != used_other) fail($sformatf("bench: waveform write at cycle %0d races a frame end", ev.t_req));
      end
    end

    // A submission while the update runs takes the lowest slot FREE in its own cycle
    if (is_submit(ev) && zone == ZONE_AFTER && ev.t_req <= frame_uhi && ev.resp == OKAY) begin
      int seen_slot = submission_slot(0);
      if (seen_slot >= 0 && seen_slot < model.slots_n && seen_slot != model.lowest_free() &&
          model.slot[seen_slot].state == SLOT_FREE) begin
        int lowest_before = model.slots_n;
        for (int s = model.slots_n - 1; s >= 0; s--) begin
          if (model.saved_slot[s].state == SLOT_FREE && model.slot[s].state == SLOT_FREE) lowest_before = s;
        end
        if (seen_slot <= lowest_before) begin
          void'(model.submit_to(seen_slot));
          return;
        end
      end
    end

    // A CTRL write that meets the stop check: the north port shows which came first
    if (ev.address == REG_CTRL && stop_check_pending && ev.t_done >= stop_check_lo && ev.t_req <= stop_check_hi) begin
      bit stopped = stop_observed(ev);
      if (stopped && enabled_before && ev.data[0]) fail($sformatf("engine stopped at the check beside a CTRL write at cycle %0d, with enable set throughout", ev.t_req));
      if (!stopped && !enabled_before && !ev.data[0]) fail($sformatf("engine ran on past the check beside a CTRL write at cycle %0d, with enable clear throughout", ev.t_req));
      stop_check_pending = 0;
      if (stopped) engine_running = 0;
    end

    expect_resp = model.write_access(ev.address, ev.data, ev.strobe, submitted);
    if (ev.resp != expect_resp) begin
      fail($sformatf("AXI write 0x%04h data 0x%08h at cycle %0d: resp %0d, expected %0d", ev.address, ev.data,
                     ev.t_req, ev.resp, expect_resp));
    end
    if (ev.address == REG_DONE || ev.address == REG_DONE_EN) last_irq_write = ev.t_done;

    // Start from idle: a void frame end, then the input discards up to the first sof
    if (ev.address == REG_CTRL && !engine_running && model.ctrl[0]) begin
      longint blanking;
      engine_running = 1;
      model.frame_ends = 0;
      load_shadow();
      void'(model.frame_end(1));
      cons_discarding = 1;
      blanking = longint'(shadow[2] - shadow[3]) * shadow[0];
      stop_check_pending = 1;
      stop_check_lo = ev.t_req + blanking - STOP_CHECK_SPAN;
      stop_check_hi = ev.t_done + blanking + STOP_CHECK_SPAN;
    end
  endfunction

  // Whether the engine stopped at the pending check, from the epoch of the frame that followed it
  function automatic bit stop_observed(host_event_t ev);
    if (chk_seq >= mon_seq) begin
      fail($sformatf("bench: CTRL write at cycle %0d beside a stop check resolved before the next frame began", ev.t_req));
      return 0;
    end
    return rec_epoch[int'(chk_seq % RING)] != previous_epoch;
  endfunction

  // The stop check, once an access comes after it
  function automatic void pass_stop_check(longint t);
    if (stop_check_pending && t > stop_check_hi) begin
      stop_check_pending = 0;
      if (!model.ctrl[0]) engine_running = 0;
    end
  endfunction

  function automatic void apply_event(host_event_t ev, int zone);
    if (ev.write) apply_write(ev, zone);
    else check_read(ev, zone);
  endfunction

  function automatic void take_event(int zone);
    pass_stop_check(events[0].t_req);
    apply_event(events[0], zone);
    void'(events.pop_front());
  endfunction

  function automatic void process_events_before(longint t);
    while (events.size() > 0 && events[0].t_done < t) take_event(ZONE_BEFORE);
  endfunction

  // Which frame a submission near the frame-end command counted in: -1 unknown yet, 0 before, 1 after
  function automatic int classify_submit(int index);
    host_event_t ev = events[index];
    int slot_number;
    if (ev.t_done < frame_elo) return 0;
    if (ev.t_req > frame_ehi) return 1;
    slot_number = submission_slot(index);
    if (slot_number == -3) return -1;
    if (slot_number < 0 || ev.resp != OKAY) begin
      if (ev.resp == OKAY) fail($sformatf("bench: submission at cycle %0d not followed by a SUB_RESULT read", ev.t_req));
      return frame_updated ? 1 : 0;
    end
    for (int j = index + 1; j < events.size(); j++) begin
      if (!events[j].write && events[j].address == REG_SLOT_STATE + 16'(4 * slot_number) && events[j].t_req > frame_uhi) begin
        logic [2:0] state = events[j].data[2:0];
        if (state == SLOT_PENDING) begin
          resolved_early++;
          return 0;
        end
        if (state == SLOT_SUBMITTED) begin
          resolved_late++;
          return 1;
        end
        fail($sformatf("submission to slot %0d at cycles %0d..%0d near a frame end: SLOT_STATE after it reads state %0d, expected SUBMITTED or PENDING",
                       slot_number, ev.t_req, ev.t_done, state));
        return 1;
      end
    end
    if (cycle > frame_uhi + 20000) begin
      fail($sformatf("bench: submission at cycle %0d near a frame end was never resolved by a SLOT_STATE read", ev.t_req));
      return 1;
    end
    return -1;
  endfunction

  function automatic void do_update();
    logic [31:0] retired;
    model.save_state();
    retired = model.frame_end(frame_void);
    load_shadow();
    frame_updated = 1;
    updates_done++;
  endfunction

  // Frame end: host accesses up to the command, then the slot update
  function automatic bit frame_end_step();
    if (cycle <= frame_uhi + 8) return 0;
    if (axi_write_busy && axi_write_start <= frame_uhi) return 0;
    if (axi_read_busy && axi_read_start <= frame_uhi) return 0;
    while (events.size() > 0) begin
      host_event_t ev = events[0];
      int side;
      int zone;
      if (ev.t_done < frame_elo) begin
        if (frame_updated) fail($sformatf("bench: access at cycle %0d out of order", ev.t_req));
        zone = ZONE_BEFORE;
      end else if (ev.t_req > frame_uhi) begin
        break;
      end else begin
        if (is_submit(ev)) begin
          side = classify_submit(0);
          if (side < 0) return 0;
          if (side == 0 && ev.late_only) begin
            fail($sformatf("submission at cycle %0d made after irq_slot_done rose counted in the frame that had just ended", ev.t_req));
          end
        end else begin
          side = ZONE_EITHER;
        end
        if (side == ZONE_BEFORE) begin
          if (frame_updated) fail($sformatf("submission at cycle %0d counted before the frame end after a later one counted after it", ev.t_req));
          zone = ZONE_BEFORE;
        end else if (side == ZONE_AFTER) begin
          if (!frame_updated) do_update();
          zone = ZONE_AFTER;
        end else begin
          zone = ZONE_EITHER;
        end
      end
      take_event(zone);
    end
    if (!frame_updated) do_update();
    stop_check_pending = 1;
    stop_check_hi = frame_last_start + previous_shadow[0] + longint'(shadow[2] - shadow[3]) * shadow[0];
    stop_check_lo = stop_check_hi - STOP_CHECK_SPAN;
    return 1;
  endfunction

  // Which words of the accepted stream form this frame, without consuming them, and which came late
  function automatic void consume_peek(int words, int r);
    int k = 0;
    int aw = shadow[1];
    bit discarding = cons_discarding;
    peek_void_at = words;
    peek_cause = "";
    peek_late_from = words;
    peek_late_surely = words;
    while (discarding) begin
      if (k >= accepted.size()) begin
        peek_void_at = 0;
        peek_cause = "no word with fb_rd_sof delivered";
        peek_late_from = 0;
        peek_late_surely = 0;
        break;
      end
      if (!accepted[k].marker && accepted[k].sof) begin
        discarding = 0;
      end else begin
        k++;
      end
    end
    if (!discarding) begin
      for (int i = 0; i < words; i++) begin
        longint needed;
        longint arrival;
        peek_k[i] = k;
        if (k >= accepted.size()) begin
          peek_void_at = i;
          peek_cause = "stream word not delivered";
          if (peek_late_from > i) peek_late_from = i;
          if (peek_late_surely > i) peek_late_surely = i;
          discarding = 1;
          break;
        end
        if (accepted[k].marker) begin
          k++;
          peek_void_at = i;
          peek_cause = "underrun";
          discarding = 1;
          break;
        end
        if (i == 0 && !accepted[k].sof) begin
          k++;
          peek_void_at = 0;
          peek_cause = "framing, first word without sof";
          discarding = 1;
          break;
        end
        if (i > 0 && accepted[k].sof) begin
          peek_void_at = i;
          peek_cause = "framing, early sof";
          break;
        end
        frame_words[i] = accepted[k].data;

        // Buffer rows take words in pairs, so a word can wait for the next one
        needed = (i / aw < MAX_WINDOWS) ? rec_start[r][i / aw] + longint'(i % aw) : 0;
        arrival = accepted[k].t;
        if (k + 1 < accepted.size() && accepted[k + 1].t > arrival) arrival = accepted[k + 1].t;
        if (peek_late_from == words && arrival > needed - LATE_SURE_IN_TIME) peek_late_from = i;
        if (peek_late_surely == words && accepted[k].t > needed - LATE_SURELY) peek_late_surely = i;
        k++;
      end
    end
    if (peek_void_at < words) peek_k[peek_void_at] = k;
    peek_used = k;
    peek_discarding = discarding;
  endfunction

  // Writeback words of the frame under check, sent before the next frame began
  function automatic int wb_words_before(longint boundary);
    int n = 0;
    while (n < wb_words.size() && wb_words[n].t < boundary && (n == 0 || !wb_words[n].sof)) n++;
    return n;
  endfunction

  function automatic int wb_run_length();
    int n = 0;
    if (wb_words.size() == 0 || !wb_words[0].sof) return 0;
    n = 1;
    while (n < wb_words.size() && !wb_words[n].sof) n++;
    return n;
  endfunction

  function automatic bit frame_ready(int r);
    int aw = shadow[1];
    int al = shadow[3];
    int words = aw * al;
    bit lines_done = rec_ended[r] >= al || rec_closed[r];
    if (!lines_done) return 0;
    if (!peek_done) begin
      consume_peek(words, r);
      peek_uncertain = (rec_epoch[r] == overflow_epoch && rec_frame[r] == overflow_frame) || peek_late_from < peek_void_at;
      peek_done = 1;
    end

    // Where the void point is observed, the next frame's start bounds this frame's writeback
    if (peek_uncertain) return mon_seq > chk_seq + 1 || cycle > rec_start[r][0] + longint'(al) * shadow[0] + 12000;
    if (wb_words.size() >= peek_void_at) return 1;
    if (cycle > rec_start[r][0] + longint'(al) * shadow[0] + 4000 && cycle > sink_free_from + 4000) begin
      fail($sformatf("frame %0d.%0d: only %0d of %0d writeback words arrived", rec_epoch[r], rec_frame[r],
                     wb_words.size(), peek_void_at));
      return 1;
    end
    return 0;
  endfunction

  function automatic void check_frame(int r);
    int lc = shadow[0];
    int aw = shadow[1];
    int fl = shadow[2];
    int al = shadow[3];
    int words = aw * al;
    int void_at;
    string cause;

    // Line timing
    if (rec_ended[r] < al) fail($sformatf("frame %0d.%0d has %0d line windows, expected %0d", rec_epoch[r], rec_frame[r], rec_ended[r], al));
    for (int k = 0; k < al && k < rec_ended[r] && k < MAX_WINDOWS; k++) begin
      if (rec_length[r][k] != aw) begin
        fail($sformatf("frame %0d.%0d line %0d: src_line_valid high for %0d cycles, expected %0d", rec_epoch[r], rec_frame[r], k, rec_length[r][k], aw));
      end
      if (k > 0 && rec_start[r][k] - rec_start[r][k - 1] != lc) begin
        fail($sformatf("frame %0d.%0d line %0d starts %0d cycles after the previous one, expected %0d", rec_epoch[r], rec_frame[r], k,
                       rec_start[r][k] - rec_start[r][k - 1], lc));
      end
    end
    if (previous_epoch == rec_epoch[r] && previous_frame + 1 == rec_frame[r]) begin
      longint expect_gap = longint'(previous_shadow[3]) * previous_shadow[0] + longint'(fl - al) * lc;
      if (rec_start[r][0] - previous_first != expect_gap) begin
        fail($sformatf("frame %0d.%0d starts %0d cycles after the previous frame, expected %0d", rec_epoch[r], rec_frame[r],
                       rec_start[r][0] - previous_first, expect_gap));
      end
    end

    if (debug) begin
      int discarded = 0;
      while (discarded < accepted.size() && !(accepted[discarded].sof && !accepted[discarded].marker)) discarded++;
      $display("debug: frame %0d.%0d first window %0d, %0d stream words queued, %0d before the first sof, writeback run %0d of %0d queued",
               rec_epoch[r], rec_frame[r], rec_start[r][0], accepted.size(), discarded, wb_run_length(), wb_words.size());
    end

    // Void point
    void_at = peek_void_at;
    cause = peek_cause;
    if (peek_uncertain) begin
      int next_ring = int'((chk_seq + 1) % RING);
      longint boundary = (mon_seq > chk_seq + 1) ? rec_start[next_ring][0] - 100 : cycle - 100;
      int seen = wb_words_before(boundary);
      if (rec_epoch[r] == overflow_epoch && rec_frame[r] == overflow_frame) begin
        overflow_words = seen;
        if (seen < void_at) begin
          void_at = seen;
          cause = "overflow";
        end
      end
      if (peek_late_from < peek_void_at) begin
        int latest = (peek_late_surely < peek_void_at) ? peek_late_surely : peek_void_at;
        if (!(rec_epoch[r] == late_allowed_epoch && rec_frame[r] <= 2)) begin
          fail($sformatf("frame %0d.%0d: stream word %0d arrived less than %0d cycles before the north port sent it",
                         rec_epoch[r], rec_frame[r], peek_late_from, LATE_SURE_IN_TIME));
        end
        if (seen < peek_late_from || seen > latest) begin
          fail($sformatf("frame %0d.%0d: %0d writeback words, expected the frame to go void between word %0d (first late word) and %0d",
                         rec_epoch[r], rec_frame[r], seen, peek_late_from, latest));
        end else if (seen < void_at) begin
          void_at = seen;
          cause = "underrun, stream word late";
        end
      end
      // An overflow at word 0 comes after the frame has taken that word, so its sof starts no frame
      if (void_at < peek_void_at) begin
        peek_used = peek_k[void_at] + ((cause == "overflow" && void_at == 0) ? 1 : 0);
        peek_discarding = 1;
      end
    end

    // Pixels, codes and writeback
    for (int i = 0; i < words && i < RING_WORDS; i++) begin
      logic [7:0] expect_code = '0;
      logic [7:0] seen_code = rec_codes[r][i];
      if (i < void_at) begin
        logic [63:0] word_in = frame_words[i];
        logic [63:0] word_out;
        logic [3:0] strobe;
        int y = i / aw;
        int w = i % aw;
        for (int p = 0; p < 4; p++) begin
          logic [15:0] state_out;
          logic [1:0] code;
          bit write;
          bit known;
          model.pixel(word_in[16 * p +: 16], 4 * w + p, y, state_out, code, write, known);
          if (!known) fail($sformatf("bench: frame %0d.%0d pixel (%0d,%0d) is driven from a waveform entry the test never wrote",
                                     rec_epoch[r], rec_frame[r], 4 * w + p, y));
          word_out[16 * p +: 16] = state_out;
          strobe[p] = write;
          expect_code[2 * p +: 2] = code;
        end
        if (wb_words.size() > 0) begin
          wb_word_t seen_wb = wb_words.pop_front();
          for (int p = 0; p < 4; p++) begin
            int kind = -1;
            // An unchanged pixel carries the marker 16'h0010, which the engine never writes
            logic [15:0] expect_data = strobe[p] ? word_out[16 * p +: 16] : UNWRITTEN_MARK;
            if (seen_wb.strobe[p] != strobe[p]) kind = 0;
            else if (seen_wb.data[16 * p +: 16] != expect_data) kind = strobe[p] ? 1 : 2;
            if (kind >= 0) begin
              mismatch_count[kind]++;
              if (mismatch_first[kind] == "") begin
                mismatch_first[kind] = $sformatf("word %0d pixel (%0d,%0d): state read 0x%04h, written 0x%04h strobe %0d, expected 0x%04h strobe %0d",
                                                 i, 4 * w + p, y, word_in[16 * p +: 16], seen_wb.data[16 * p +: 16],
                                                 seen_wb.strobe[p], expect_data, strobe[p]);
              end
            end
          end
          if (seen_wb.sof != (i == 0)) begin
            mismatch_count[3]++;
            if (mismatch_first[3] == "") mismatch_first[3] = $sformatf("word %0d: fb_wb_sof %0d", i, seen_wb.sof);
          end
        end
      end
      if (seen_code != expect_code) begin
        mismatch_count[4]++;
        if (mismatch_first[4] == "") begin
          mismatch_first[4] = $sformatf("word %0d (line %0d, pixels %0d..%0d): src_code 0x%02h, expected 0x%02h%s (read 0x%016h)",
                                        i, i / aw, 4 * (i % aw), 4 * (i % aw) + 3, seen_code, expect_code,
                                        i >= void_at ? " in the void part" : "", i < void_at ? frame_words[i] : 64'h0);
        end
      end
    end
    for (int kind = 0; kind < 5; kind++) begin
      if (mismatch_count[kind] > 0) begin
        mismatch_frames[kind]++;
        if (mismatch_frames[kind] <= 3) begin
          string note = (mismatch_frames[kind] == 3) ? " (later frames with this kind of mismatch are counted, not printed)" : "";
          fail({$sformatf("frame %0d.%0d: %0d %s, first at ", rec_epoch[r], rec_frame[r], mismatch_count[kind],
                          mismatch_names[kind]), mismatch_first[kind], note});
        end else begin
          host.failures++;
        end
      end
      mismatch_count[kind] = 0;
      mismatch_first[kind] = "";
    end
    words_checked += longint'(words);

    // Collision flags of the words whose results an overflow dropped
    if (cause == "overflow") begin
      for (int i = void_at; i < void_at + OVERFLOW_IN_FLIGHT && i < peek_void_at && i < RING_WORDS; i++) begin
        for (int p = 0; p < 4; p++) model.collision_unsure(frame_words[i][16 * p +: 16], 4 * (i % aw) + p, i / aw);
      end
    end

    // Consume the stream words of this frame
    for (int k = 0; k < peek_used; k++) void'(accepted.pop_front());
    cons_discarding = peek_discarding;
    peek_done = 0;

    frame_void = void_at < words;
    frame_void_at = void_at;
    if (frame_void) begin
      void_frames++;
      last_void_epoch = rec_epoch[r];
      last_void_frame = rec_frame[r];
      last_void_cause = cause;
      last_void_word = void_at;
      $display("frame %0d.%0d void from word %0d (%s)", rec_epoch[r], rec_frame[r], void_at, cause);
    end
    if (rec_epoch[r] == figure_epoch && rec_frame[r] >= figure_from) begin
      figure_frames++;
      figure_cycles += rec_valid_cycles[r];
      if (!frame_void) figure_words += longint'(words);
    end
    frames_checked++;

    // Frame-end command window, from the last line's timing
    frame_last_start = rec_start[r][al - 1];
    frame_elo = frame_last_start + lc - 48;
    frame_ehi = frame_last_start + lc - 8;
    frame_uhi = frame_ehi + model.min_vblank;
    frame_updated = 0;
    previous_shadow = shadow;
    previous_epoch = rec_epoch[r];
    previous_frame = rec_frame[r];
    previous_first = rec_start[r][0];
    pending_close_ring = r;
    pending_close_lines = al;
  endfunction

  function automatic void check_closed_record();
    if (pending_close_ring >= 0 && rec_closed[pending_close_ring]) begin
      if (rec_windows[pending_close_ring] != pending_close_lines) begin
        fail($sformatf("frame %0d.%0d had %0d line windows, expected %0d", rec_epoch[pending_close_ring],
                       rec_frame[pending_close_ring], rec_windows[pending_close_ring], pending_close_lines));
      end
      pending_close_ring = -1;
    end
  endfunction

  function automatic void checker_step();
    for (int guard = 0; guard < 4; guard++) begin
      check_closed_record();
      if (chk_phase == 0) begin
        int r;
        if (chk_seq >= mon_seq) return;
        r = int'(chk_seq % RING);
        if (rec_windows[r] == 0) return;
        process_events_before(rec_start[r][0]);
        if (stop_check_pending && rec_start[r][0] > stop_check_lo) begin
          if (!model.ctrl[0] && rec_epoch[r] == previous_epoch) begin
            fail($sformatf("frame %0d.%0d ran after a stop check with CTRL.enable clear", rec_epoch[r], rec_frame[r]));
          end
          stop_check_pending = 0;
          if (!model.ctrl[0]) engine_running = 0;
        end
        if (!frame_ready(r)) return;
        check_frame(r);
        chk_phase = 1;
      end else begin
        if (!frame_end_step()) return;
        chk_phase = 0;
        chk_seq++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) checker_step();
  end

  // Reset of every bench model with the engine
  function automatic void flush_models();
    if (axi_write_busy && host.write_address[15]) begin
      for (int b = 0; b < 4; b++) begin
        if (host.write_strobe[b]) model.wave_known[host.write_address[14:12]][host.write_address[11:3]][4 * host.write_address[2] + b] = 1'b0;
      end
    end
    accepted.delete();
    wb_words.delete();
    events.delete();
    model.reset_state();
    engine_running = 0;
    stop_check_pending = 0;
    shadow = '{832, 800, 2410, 2400};
    previous_epoch = -1;
    chk_phase = 0;
    chk_seq = mon_seq;
    if (mon_open) rec_closed[mon_ring] = 1;
    mon_open = 0;
    mon_in_window = 0;
    pending_close_ring = -1;
    cons_discarding = 1;
    peek_done = 0;
    frame_updated = 0;
    wb_synced = 0;
    wb_stalled = 0;
    b_stalled = 0;
    r_stalled = 0;
    aw_taken = 0;
    w_taken = 0;
    ar_taken = 0;
    writes_open = 0;
    reads_open = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    reset_count++;
  endfunction

  // Asynchronous assertion between edges, release after exactly the given number of rising edges
  task automatic pulse_reset(int cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    flush_models();
    repeat (cycles) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    release_cycle = cycle;
  endtask

  task automatic enable_engine(bit error_irq);
    mon_epoch++;
    host.reg_write(REG_CTRL, {30'd0, error_irq, 1'b1});
  endtask

  // Drains the scoreboard up to the running frame
  task automatic settle();
    longint limit = cycle + 30000;
    while (cycle < limit) begin
      bit current_open = mon_open && mon_seq > 0 && !rec_closed[int'((mon_seq - 1) % RING)] &&
                         rec_ended[int'((mon_seq - 1) % RING)] < host.bench_al;
      if (chk_seq >= mon_seq || (chk_seq == mon_seq - 1 && current_open && chk_phase == 0)) break;
      @(negedge clk);
    end
    if (cycle >= limit) fail("scoreboard did not catch up with the north port");
  endtask

  task automatic drain_events();
    while (axi_write_busy || axi_read_busy) @(negedge clk);
    process_events_before(cycle + 1);
  endtask

  // Reset, sizes, short frame, waveform modes, streams, enable
  task automatic start_run(bit gaps, int owned_percent);
    logic [31:0] caps;
    // The power-up reset runs with the scan enable high, so that every clock gate passes the clock while the
    // reset is low. In simulation a reset net that starts low has no falling edge, and a register bank behind
    // a closed gate would keep its random start until its first load.
    scan_en = 1;
    rst_n = 0;
    flush_models();
    host.wait_cycles(8);
    scan_en = 0;
    host.wait_cycles(1);
    #(period_ns / 4.0);
    rst_n = 1;
    host.wait_cycles(4);
    host.reg_read(REG_CAPS, caps);
    model.slots_n = int'(caps[5:0]);
    model.min_vblank = int'(caps[31:16]);
    if (caps[5:0] < 16 || caps[5:0] > 32) fail($sformatf("CAPS.NUM_SLOTS %0d outside 16..32", caps[5:0]));
    $display("CAPS: %0d slots, minimum blanking %0d cycles", model.slots_n, model.min_vblank);
    host.init_frame_buffer(owned_percent);
    host.write_geometry(832, 800, 5, 3);
    dma_gap_mode = gaps ? 1 : 0;
    sink_mode = gaps ? 1 : 0;
    dma_default_words = 2400;
    dma_frame_size = 2400;
    dma_index = 0;
    dma_run = 1;
  endtask

  task automatic check_reset_values(string what);
    host.check_reset_values(what);
    drain_events();
  endtask

  // Setup again after a reset. The stream runs on through a reset, so the first frames may find their words late.
  task automatic restart_engine(int lengths [8], bit error_irq);
    host.write_geometry(832, 800, 5, 3);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(error_irq);
    late_allowed_epoch = mon_epoch;
  endtask

  task automatic finish_run();
    settle();
    drain_events();
  endtask

  // The run must have reached each of these rule cases at least once
  function automatic void require_cases(int cases [$]);
    foreach (cases[i]) begin
      if (model.case_count[cases[i]] == 0) fail($sformatf("run never reached the case \"%s\"", model.case_name[cases[i]]));
    end
  endfunction

  // Sustained traffic at the required stream rates
  task automatic run_workload();
    int lengths [8] = '{1, 2, 3, 4, 5, 6, 8, 12};
    int frames = 20;
    real figure;
    logic [31:0] data;
    void'($value$plusargs("frames=%d", frames));
    watchdog_cycles = 40000 + longint'(frames + 6) * 4160;
    start_run(1, 5);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    figure_epoch = mon_epoch + 1;
    figure_from = 3;
    enable_engine(1);
    host.wait_frame();
    for (int f = 1; f < frames; f++) begin
      host.traffic_frame(host.rand_range(1, 3), 1);
      host.wait_frame();
    end
    host.wait_safe(200);
    host.expect_status(32'h0000_0F01, 32'h0000_0001, "after the workload");
    finish_run();
    if (void_frames != 0) fail($sformatf("%0d void frames under sustained traffic", void_frames));
    if (figure_frames < frames - 4 || figure_cycles == 0) begin
      fail($sformatf("only %0d frames measured", figure_frames));
    end else begin
      figure = 4.0 * real'(figure_words) / real'(figure_cycles);
      $display("measured %0d frames: %0d north words of non-void frames in %0d line-valid cycles", figure_frames,
               figure_words, figure_cycles);
      $display("FIGURE pixels_per_cycle %0.3f", figure);
      if (figure < 4.0) fail($sformatf("pixels per cycle %0.3f below 4.0", figure));
    end
    require_cases('{0, 2, 3, 4, 5, 6, 10, 12});
  endtask

  // Design review S2: requests written while a pixel's word is in flight, between its read by the DMA and its
  // writeback, in the frame where the engine claims the pixel and in the one where it completes it
  localparam int S2_X0 = 2000;
  localparam int S2_Y = 2;

  task automatic write_in_flight(int x0, string what);
    int word = host.pixel_index(x0, S2_Y) / 4;
    int pixel = 4 * word;
    while (!(dma_index > word && dma_index < word + 200)) @(negedge clk);
    if (!wb_synced || wb_index >= word) fail($sformatf("bench: S2 %s, word %0d already written back", what, word));
    for (int p = 0; p < 4; p++) begin
      logic [15:0] state = host.state_plane[pixel + p];
      logic [3:0] base = state[13] ? state[7:4] : host.request_plane[pixel + p];
      host.request_plane[pixel + p] = base + 4'(host.rand_range(1, 15));
    end
  endtask

  task automatic review_s2();
    int claimer;
    int later;
    logic [1:0] resp;
    int wrong = 0;
    host.wait_safe(600);
    host.request_change(S2_X0, S2_X0 + 7, S2_Y, S2_Y);
    host.submit_region(S2_X0, S2_X0 + 7, S2_Y, S2_Y, 3, POLICY_MERGE, claimer, resp);

    // Claimed in this frame with the request read before the write
    host.wait_frame_begin();
    write_in_flight(S2_X0, "claim");

    // Completed in this frame at the target fixed at the claim
    wait_slot_frame(claimer, SLOT_ACTIVE, 1, "S2 claiming slot");
    write_in_flight(S2_X0 + 4, "completion");

    // A later region claims every pixel with the request written in flight and drives it there
    host.wait_frame();
    host.wait_safe(600);
    host.submit_region(S2_X0, S2_X0 + 7, S2_Y, S2_Y, 3, POLICY_MERGE, later, resp);
    host.wait_frames(2);
    host.wait_safe(100);
    for (int x = S2_X0; x < S2_X0 + 8; x++) begin
      int pixel = host.pixel_index(x, S2_Y);
      logic [15:0] state = host.state_plane[pixel];
      if (!state[13] || state[12:8] != 5'(later) || state[7:4] != host.request_plane[pixel]) begin
        if (wrong++ == 0) fail($sformatf("S2: pixel (%0d,%0d) state 0x%04h after the later region's pending frame, expected slot %0d with target %0d",
                                         x, S2_Y, state, later, host.request_plane[pixel]));
      end
    end
    host.wait_idle_slots(6);
    for (int x = S2_X0; x < S2_X0 + 8; x++) begin
      int pixel = host.pixel_index(x, S2_Y);
      logic [15:0] state = host.state_plane[pixel];
      if (state[13] || state[3:0] != host.request_plane[pixel]) begin
        if (wrong++ == 0) fail($sformatf("S2: pixel (%0d,%0d) state 0x%04h after the later region, expected level %0d",
                                         x, S2_Y, state, host.request_plane[pixel]));
      end
    end
    $display("S2: requests written in flight in the claim frame (pixels %0d..%0d) and the completion frame (pixels %0d..%0d) of slot %0d, all reached through slot %0d",
             S2_X0, S2_X0 + 3, S2_X0 + 4, S2_X0 + 7, claimer, later);
  endtask

  // Host requests written to idle pixels at any time are never lost
  task automatic run_requests();
    int lengths [8] = '{1, 2, 3, 2, 4, 1, 2, 3};
    int frames = 12;
    int slot_number;
    int mismatches = 0;
    logic [1:0] resp;
    logic [31:0] data;
    longint writes = 0;
    watchdog_cycles = 40000 + longint'(frames + 30) * 4160;
    start_run(1, 0);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();
    for (int f = 0; f < frames; f++) begin
      longint start = mon_seq;
      host.traffic_frame(host.rand_range(1, 2), 1);
      while (mon_seq == start) begin
        host.wait_cycles(host.rand_range(10, 120));
        for (int k = 0; k < 24; k++) begin
          int pixel = host.rand_range(0, 4 * 2400 - 1);
          if (!host.state_plane[pixel][13]) begin
            host.request_plane[pixel] = 4'($urandom);
            writes++;
          end
        end
      end
    end
    $display("%0d requests written to idle pixels in mid-frame", writes);

    // Final pass over the whole frame, then every pixel shows its last request
    host.wait_idle_slots(40);
    review_s2();
    host.wait_frames(2);
    host.wait_safe(400);
    host.submit_region(0, 4 * host.bench_aw - 1, 0, host.bench_al - 1, 1, POLICY_MERGE, slot_number, resp);
    if (resp != OKAY) fail("final whole-frame region refused");
    host.wait_frame();
    host.wait_idle_slots(10);
    host.wait_frame();
    finish_run();
    for (int i = 0; i < 4 * 2400; i++) begin
      if (host.state_plane[i][13] || host.state_plane[i][3:0] != host.request_plane[i]) begin
        if (mismatches < 4) begin
          fail($sformatf("pixel (%0d,%0d): state 0x%04h after the final pass, request %0d", i % (4 * host.bench_aw),
                         i / (4 * host.bench_aw), host.state_plane[i], host.request_plane[i]));
        end
        mismatches++;
      end
    end
    if (mismatches > 0) fail($sformatf("%0d pixels lost their request", mismatches));
    require_cases('{0, 5, 6, 12});
  endtask

  // Design review S1: a restart region submitted in the last frame of the slot that drives its pixels, with a
  // newer request written before that frame. The slot finishes the pixels at the target fixed at its claim, and
  // the region then claims them with the newer request and drives a whole waveform from there.
  localparam int S1_X0 = 3104;
  localparam int S1_X1 = 3111;
  localparam int S1_Y = 1;

  // State plane of a band on one line, under a mask
  task automatic check_band(int x0, int x1, int y, logic [15:0] mask, logic [15:0] value, string what);
    int wrong = 0;
    for (int x = x0; x <= x1; x++) begin
      logic [15:0] state = host.state_plane[host.pixel_index(x, y)];
      if ((state & mask) != (value & mask)) begin
        if (wrong == 0) fail($sformatf("%s: pixel (%0d,%0d) state 0x%04h, expected 0x%04h under mask 0x%04h", what, x, y, state, value, mask));
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("%s: %0d pixels of %0d..%0d on line %0d in the wrong state", what, wrong, x0, x1, y));
  endtask

  task automatic check_s1_pixels(logic [15:0] mask, logic [15:0] value, string what);
    check_band(S1_X0, S1_X1, S1_Y, mask, value, {"S1 ", what});
  endtask

  task automatic wait_slot_frame(int slot_number, logic [2:0] state, bit last, string what);
    logic [31:0] data;
    for (int f = 0; f < 8; f++) begin
      host.wait_frame();
      host.wait_safe(300);
      host.read_slot_state(slot_number, data);
      if (data[2:0] == state && (!last || data[21:16] == data[29:24])) return;
    end
    fail($sformatf("%s: slot %0d never reached state %0d%s", what, slot_number, state, last ? " in its last frame" : ""));
  endtask

  task automatic review_s1();
    int a, b;
    logic [1:0] resp;
    host.wait_safe(600);
    host.request_rect(S1_X0, S1_X1, S1_Y, S1_Y, 15);
    host.submit_region(S1_X0, S1_X1, S1_Y, S1_Y, 1, POLICY_MERGE, a, resp);
    wait_slot_frame(a, SLOT_ACTIVE, 0, "S1 slot A");
    host.request_rect(S1_X0, S1_X1, S1_Y, S1_Y, 5);
    wait_slot_frame(a, SLOT_ACTIVE, 1, "S1 slot A");
    host.submit_region(S1_X0, S1_X1, S1_Y, S1_Y, 2, POLICY_RESTART, b, resp);
    if (resp != OKAY) fail("S1 restart region refused");

    // Frame N written back: A finished at 15, unowned
    host.wait_frame();
    host.wait_safe(100);
    check_s1_pixels(16'h20FF, 16'h00FF, "after the last frame of A");

    // Pending frame of B: claimed with target 5 from the request plane, still at 15
    host.wait_frame();
    host.wait_safe(100);
    check_s1_pixels(16'h3FFF, {3'b001, 5'(b), 8'h5F}, "after the pending frame of B");

    // B drives its whole waveform and finishes at 5
    host.wait_frames(2);
    host.wait_safe(100);
    check_s1_pixels(16'h20FF, 16'h0055, "after the last frame of B");
    $display("S1: slot %0d finished pixels %0d..%0d of line %0d at 15 in its last frame, restart slot %0d submitted in that frame claimed them with request 5 and drove them from 15 to 5",
             a, S1_X0, S1_X1, S1_Y, b);
  endtask

  // A newer request written under an active slot, then a region of each policy over its band. Restart takes the
  // band at once and drives it a whole waveform to the newer request, whether the slot is in an earlier frame or
  // in its last one, and releases the pixels whose request is their own level in its first driving frame. Merge
  // leaves the band to the slot, which finishes at its own target, and a later update reaches the request. Defer
  // waits for the slot and then drives the band to the request. The defer region also claims free pixels beside the
  // band while it is held, a newer merge region of one frame takes half of them from it, and the defer region is
  // held again while that region is active.
  localparam int NEWER_Y = 1;
  localparam int NEWER_WIDTH = 100;
  localparam int NEWER_RESTART_X = 1000;
  localparam int NEWER_SETTLED_X = 1090;
  localparam int NEWER_LAST_X = 1200;
  localparam int NEWER_MERGE_X = 1400;
  localparam int NEWER_DEFER_X = 1600;
  localparam int NEWER_FREE_X = 1700;
  localparam int NEWER_TAKEN_X = 1750;

  function automatic logic [15:0] owned_state(int slot_number, logic [3:0] target, logic [3:0] level);
    return {3'b001, 5'(slot_number), target, level};
  endfunction

  task automatic expect_slot(int slot_number, logic [2:0] state, string what);
    logic [31:0] data;
    host.read_slot_state(slot_number, data);
    if (data[2:0] != state) fail($sformatf("%s: slot %0d in state %0d, expected %0d", what, slot_number, data[2:0], state));
  endtask

  task automatic next_frame();
    host.wait_frame();
    host.wait_safe(600);
  endtask

  task automatic newer_requests();
    int bands [4] = '{NEWER_RESTART_X, NEWER_LAST_X, NEWER_MERGE_X, NEWER_DEFER_X};
    int owners [4];
    int restart, last_restart, merge, defer, later, taker;
    logic [1:0] resp;
    host.wait_idle_slots(12);
    host.wait_frame();
    host.wait_safe(600);
    for (int x = NEWER_FREE_X; x < NEWER_FREE_X + NEWER_WIDTH; x++) host.state_plane[host.pixel_index(x, NEWER_Y)] = 16'h0000;
    host.request_rect(NEWER_FREE_X, NEWER_FREE_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 9);

    // Bands at level 0, each owned from the next frame by a slot of mode 0 with four frames
    foreach (bands[b]) begin
      for (int x = bands[b]; x < bands[b] + NEWER_WIDTH; x++) host.state_plane[host.pixel_index(x, NEWER_Y)] = 16'h0000;
      host.request_rect(bands[b], bands[b] + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, b == 1 ? 15 : 6);
    end
    host.reg_write(REG_MODE_LEN, 32'd4);
    foreach (bands[b]) begin
      host.submit_region(bands[b], bands[b] + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 0, POLICY_MERGE, owners[b], resp);
      if (resp != OKAY) fail("newer request: owner region refused");
    end
    next_frame();
    next_frame();
    foreach (owners[b]) expect_slot(owners[b], SLOT_ACTIVE, "newer request owner");

    // Owners in frame 1: request 12, then a region of each policy
    next_frame();
    host.request_rect(NEWER_RESTART_X, NEWER_SETTLED_X - 1, NEWER_Y, NEWER_Y, 12);
    host.request_rect(NEWER_SETTLED_X, NEWER_RESTART_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 0);
    host.request_rect(NEWER_MERGE_X, NEWER_MERGE_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 12);
    host.request_rect(NEWER_DEFER_X, NEWER_DEFER_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 12);
    host.submit_region(NEWER_RESTART_X, NEWER_RESTART_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 0, POLICY_RESTART, restart, resp);
    host.submit_region(NEWER_MERGE_X, NEWER_MERGE_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 0, POLICY_MERGE, merge, resp);
    host.submit_region(NEWER_DEFER_X, NEWER_FREE_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 0, POLICY_DEFER, defer, resp);

    // Owners in frame 2, the one before the last: request 5 and a restart region over the second band, and a merge
    // region over pixels that the held defer region claims in this frame
    next_frame();
    host.request_rect(NEWER_LAST_X, NEWER_LAST_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 5);
    host.submit_region(NEWER_LAST_X, NEWER_LAST_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 0, POLICY_RESTART, last_restart, resp);
    host.request_rect(NEWER_TAKEN_X, NEWER_FREE_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 11);
    host.submit_region(NEWER_TAKEN_X, NEWER_FREE_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 3, POLICY_MERGE, taker, resp);

    // Owners in their last frame
    next_frame();
    check_band(NEWER_RESTART_X, NEWER_RESTART_X + NEWER_WIDTH - 1, NEWER_Y, 16'h3FFF, owned_state(restart, 4'd0, 4'd0),
               "restart over an active slot, after its pending frame");
    check_band(NEWER_MERGE_X, NEWER_MERGE_X + NEWER_WIDTH - 1, NEWER_Y, 16'h3FFF, owned_state(owners[2], 4'd6, 4'd0),
               "merge over an active slot, after its pending frame");
    check_band(NEWER_DEFER_X, NEWER_DEFER_X + NEWER_WIDTH - 1, NEWER_Y, 16'h3FFF, owned_state(owners[3], 4'd6, 4'd0),
               "defer over an active slot, after its pending frame");
    expect_slot(merge, SLOT_QUARANTINE, "merge region wholly inside an active slot, after its pending frame");
    expect_slot(defer, SLOT_PENDING, "defer region inside an active slot, after its pending frame");
    check_band(NEWER_FREE_X, NEWER_TAKEN_X - 1, NEWER_Y, 16'h3FFF, owned_state(defer, 4'd9, 4'd0),
               "held defer region, its free pixels after its pending frame");
    check_band(NEWER_TAKEN_X, NEWER_FREE_X + NEWER_WIDTH - 1, NEWER_Y, 16'h3FFF, owned_state(defer, 4'd11, 4'd0),
               "held defer region, its free pixels with a newer request after its pending frame");

    // Restart regions driving, owners done
    next_frame();
    check_band(NEWER_RESTART_X, NEWER_SETTLED_X - 1, NEWER_Y, 16'h3FFF, owned_state(restart, 4'd12, 4'd0),
               "restart over an active slot, after its first driving frame");
    check_band(NEWER_SETTLED_X, NEWER_RESTART_X + NEWER_WIDTH - 1, NEWER_Y, 16'h20FF, 16'h0000,
               "restart over an active slot, pixels requested at their own level after its first driving frame");
    check_band(NEWER_LAST_X, NEWER_LAST_X + NEWER_WIDTH - 1, NEWER_Y, 16'h3FFF, owned_state(last_restart, 4'd0, 4'd0),
               "restart over a slot in its last frame, after its pending frame");
    check_band(NEWER_MERGE_X, NEWER_MERGE_X + NEWER_WIDTH - 1, NEWER_Y, 16'h20FF, 16'h0066,
               "merge over an active slot, after the slot's last frame");
    check_band(NEWER_DEFER_X, NEWER_DEFER_X + NEWER_WIDTH - 1, NEWER_Y, 16'h20FF, 16'h0066,
               "defer over an active slot, after the slot's last frame");
    expect_slot(defer, SLOT_PENDING, "defer region after the slot's last frame");
    check_band(NEWER_FREE_X, NEWER_TAKEN_X - 1, NEWER_Y, 16'h3FFF, owned_state(defer, 4'd9, 4'd0),
               "held defer region, its own pixels after a second frame");
    check_band(NEWER_TAKEN_X, NEWER_FREE_X + NEWER_WIDTH - 1, NEWER_Y, 16'h3FFF, owned_state(taker, 4'd0, 4'd0),
               "merge region taking pixels from a pending slot, after its pending frame");
    host.submit_region(NEWER_MERGE_X, NEWER_MERGE_X + NEWER_WIDTH - 1, NEWER_Y, NEWER_Y, 0, POLICY_MERGE, later, resp);

    next_frame();
    check_band(NEWER_LAST_X, NEWER_LAST_X + NEWER_WIDTH - 1, NEWER_Y, 16'h3FFF, owned_state(last_restart, 4'd5, 4'd0),
               "restart over a slot in its last frame, after its first driving frame");
    check_band(NEWER_DEFER_X, NEWER_DEFER_X + NEWER_WIDTH - 1, NEWER_Y, 16'h3FFF, owned_state(defer, 4'd12, 4'd6),
               "defer over an active slot, after its claim");
    check_band(NEWER_TAKEN_X, NEWER_FREE_X + NEWER_WIDTH - 1, NEWER_Y, 16'h20FF, 16'h00BB,
               "merge region taking pixels from a pending slot, after its one driving frame");
    expect_slot(defer, SLOT_PENDING, "defer region beside the active merge region");
    next_frame();
    expect_slot(restart, SLOT_ACTIVE, "restart over an active slot, in its fourth driving frame");

    // Every band ends at the newer request
    next_frame();
    check_band(NEWER_RESTART_X, NEWER_SETTLED_X - 1, NEWER_Y, 16'h20FF, 16'h00CC,
               "restart over an active slot, after its last frame");
    check_band(NEWER_SETTLED_X, NEWER_RESTART_X + NEWER_WIDTH - 1, NEWER_Y, 16'h20FF, 16'h0000,
               "restart over an active slot, pixels requested at their own level after its last frame");
    expect_slot(restart, SLOT_QUARANTINE, "restart over an active slot, after four driving frames");
    next_frame();
    check_band(NEWER_LAST_X, NEWER_LAST_X + NEWER_WIDTH - 1, NEWER_Y, 16'h20FF, 16'h0055,
               "restart over a slot in its last frame, after its last frame");
    for (int f = 0; f < 2; f++) next_frame();
    check_band(NEWER_DEFER_X, NEWER_DEFER_X + NEWER_WIDTH - 1, NEWER_Y, 16'h20FF, 16'h00CC,
               "defer over an active slot, after its last frame");
    check_band(NEWER_FREE_X, NEWER_TAKEN_X - 1, NEWER_Y, 16'h20FF, 16'h0099,
               "held defer region, its own pixels after its last frame");
    check_band(NEWER_MERGE_X, NEWER_MERGE_X + NEWER_WIDTH - 1, NEWER_Y, 16'h20FF, 16'h00CC,
               "later merge region, after its last frame");
    host.read_all_slots();
    $display("newer request 12 under active slots: restart slot %0d reached it, merge slot %0d left the band at 6 and slot %0d reached it later, defer slot %0d reached it after the owner; restart slot %0d over a slot in its last frame reached request 5; merge slot %0d took pixels from the pending defer slot and reached request 11",
             restart, merge, later, defer, last_restart, taker);
  endtask

  // Merge, defer and restart against an active slot, target change under it, release
  task automatic run_policies();
    int lengths [8] = '{6, 3, 2, 1, 4, 2, 2, 2};
    int a, d, d2, d3, m, r, p1, p2;
    int deferred_frames = 0;
    logic [1:0] resp;
    logic [31:0] state_a;
    logic [31:0] state_d;
    watchdog_cycles = 40000 + 60 * 4160;
    start_run(0, 10);
    for (int x = S1_X0; x <= S1_X1; x++) begin
      int pixel = host.pixel_index(x, S1_Y);
      host.state_plane[pixel] = {host.state_plane[pixel][15:14], 14'h0000};
      host.request_plane[pixel] = 4'd0;
    end
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();

    // Slot A over the left half
    host.wait_safe(600);
    host.request_rect(0, 1599, 0, 2, -1);
    host.submit_region(0, 1599, 0, 2, 0, POLICY_MERGE, a, resp);
    host.wait_frames(2);

    // Regions of every policy against A, and two overlapping ones
    host.wait_safe(2000);
    host.request_rect(100, 199, 0, 2, -1);
    host.submit_region(100, 199, 0, 2, 1, POLICY_DEFER, d, resp);
    host.submit_region(250, 299, 0, 2, 3, POLICY_DEFER, d3, resp);
    host.request_rect(1600, 2399, 0, 2, -1);
    host.submit_region(1200, 2399, 0, 2, 4, POLICY_MERGE, m, resp);
    host.submit_region(1500, 1899, 0, 2, 1, POLICY_DEFER, d2, resp);
    host.submit_region(600, 699, 0, 2, 2, POLICY_RESTART, r, resp);
    host.request_rect(2400, 2999, 0, 2, -1);
    host.submit_region(2400, 2799, 0, 2, 3, POLICY_MERGE, p1, resp);
    host.submit_region(2600, 2999, 0, 1, 2, POLICY_RESTART, p2, resp);
    host.read_all_slots();
    host.wait_frame();

    // Targets changed under A for two frames
    host.wait_safe(400);
    dma_target_from_request = 1;
    host.request_rect(300, 499, 0, 2, -1);

    // Pixels held by the pending defer region now read their current level as target
    for (int y = 0; y < 3; y++) begin
      for (int x = 1600; x < 1700; x++) host.request_plane[host.pixel_index(x, y)] = host.state_plane[host.pixel_index(x, y)][3:0];
    end
    host.read_all_slots();
    host.wait_frames(2);
    dma_target_from_request = 0;

    for (int f = 0; f < 14; f++) begin
      logic [31:0] busy;
      host.wait_safe(800);
      host.read_all_slots();
      host.read_slot_state(a, state_a);
      host.read_slot_state(d, state_d);
      if (state_a[2:0] == SLOT_ACTIVE && state_d[2:0] == SLOT_PENDING) deferred_frames++;
      host.reg_read(REG_BUSY, busy);
      if (busy == 0) break;
      host.wait_frame();
    end
    review_s1();
    newer_requests();
    finish_run();
    if (deferred_frames < 2) fail($sformatf("defer region inside the active slot was pending for %0d frames only", deferred_frames));
    $display("defer region inside the active slot stayed pending for %0d frames", deferred_frames);
    require_cases('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 14, 20, 21});
  endtask

  // Submissions around the frame-end command, and one answering irq_slot_done
  task automatic probe_cutoff(int offset, int index, output int outcome);
    longint last_start;
    longint target;
    int slot_number;
    logic [1:0] resp;
    logic [31:0] data;
    int x0 = (index * 160) % 3200;
    host.wait_safe(300);
    host.request_rect(x0, x0 + 159, 2, 2, -1);
    host.reg_write(REG_SUB_X, {4'd0, 12'(x0 + 159), 4'd0, 12'(x0)});
    host.reg_write(REG_SUB_Y, {4'd0, 12'd2, 4'd0, 12'd2});
    host.reg_write(REG_SUB_MODE, {26'd0, 2'(POLICY_MERGE), 4'd0});
    host.wait_last_line(last_start);
    target = last_start + host.bench_lc - 28 + offset;
    if (cycle >= target) fail("bench: cutoff probe started too late");
    while (cycle < target) @(negedge clk);
    host.submit_now(0, slot_number, resp);
    if (resp != OKAY) begin
      fail("cutoff probe refused");
      outcome = -1;
      return;
    end
    host.wait_frame();
    host.wait_safe(100);
    host.read_slot_state(slot_number, data);
    outcome = (data[2:0] == SLOT_PENDING) ? 0 : (data[2:0] == SLOT_SUBMITTED) ? 1 : -1;
    $display("cutoff probe at offset %0d: slot %0d %s", offset, slot_number,
             outcome == 0 ? "counted in the ending frame" : outcome == 1 ? "counted in the next frame" : "in an unexpected state");
    if (outcome < 0) fail($sformatf("cutoff probe slot %0d in state %0d", slot_number, data[2:0]));
  endtask

  task automatic run_cutoff();
    int lengths [8] = '{1, 2, 1, 1, 1, 1, 1, 1};
    int early = -64;
    int late = 64;
    int outcome;
    int index = 0;
    int slot_number;
    logic [1:0] resp;
    logic [31:0] data;
    watchdog_cycles = 40000 + 30 * 4160;
    start_run(0, 0);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();

    probe_cutoff(early, index++, outcome);
    if (outcome != 0) fail($sformatf("submission %0d cycles before the estimated frame end counted late", -early));
    probe_cutoff(late, index++, outcome);
    if (outcome != 1) fail($sformatf("submission %0d cycles after the estimated frame end counted early", late));
    while (late - early > 2) begin
      int middle = (early + late) / 2;
      probe_cutoff(middle, index++, outcome);
      if (outcome == 0) early = middle;
      else late = middle;
    end
    probe_cutoff(early, index++, outcome);
    if (outcome != 0) fail($sformatf("repeated probe at offset %0d changed outcome", early));
    probe_cutoff(late, index++, outcome);
    if (outcome != 1) fail($sformatf("repeated probe at offset %0d changed outcome", late));
    $display("cutoff lies between offsets %0d and %0d; %0d probes resolved early, %0d late", early, late,
             resolved_early, resolved_late);

    // Answer to irq_slot_done
    host.wait_idle_slots(8);
    host.wait_safe(600);
    host.reg_read(REG_DONE, data);
    host.reg_write(REG_DONE, data);
    host.request_rect(3000, 3199, 1, 1, -1);
    host.submit_region(3000, 3199, 1, 1, 0, POLICY_MERGE, slot_number, resp);
    host.request_rect(2800, 2999, 1, 1, -1);
    host.reg_write(REG_SUB_X, {4'd0, 12'd2999, 4'd0, 12'd2800});
    host.wait_pins_settled();
    host.expect_irq(0, 0, "before the answer");
    while (irq_slot_done !== 1'b1) @(negedge clk);
    host.submit_now(1, slot_number, resp);
    host.wait_frame();
    host.wait_safe(200);
    host.read_slot_state(slot_number, data);
    if (data[2:0] != SLOT_SUBMITTED) fail($sformatf("submission in answer to irq_slot_done: slot %0d state %0d, expected SUBMITTED", slot_number, data[2:0]));
    host.wait_frames(3);
    host.wait_safe(200);
    host.read_all_slots();
    finish_run();
    if (resolved_early == 0 || resolved_late == 0) fail("cutoff sweep did not see both outcomes near the frame end");
    require_cases('{0, 6});
  endtask

  // One-pixel columns on lines 0 to 2, column c at x = 96 c, in lane (c + shift) % 4 or in all four lanes
  task automatic submit_columns(int first, int count, int shift, bit all_lanes, int mode, int policy, bit change,
                                output int slots [$]);
    int slot_number;
    logic [1:0] resp;
    slots.delete();
    host.reg_write(REG_SUB_Y, {4'd0, 12'd2, 4'd0, 12'd0});
    host.reg_write(REG_SUB_MODE, {26'd0, 2'(policy), 1'b0, 3'(mode)});
    for (int c = first; c < first + count; c++) begin
      int x0 = 96 * c + (all_lanes ? 0 : (c + shift) % 4);
      int x1 = all_lanes ? x0 + 3 : x0;
      if (change) host.request_change(x0, x1, 0, 2);
      host.write(REG_SUB_X, {4'd0, 12'(x1), 4'd0, 12'(x0)}, 4'hF, resp);
      host.submit_now(0, slot_number, resp);
      if (resp != OKAY) fail($sformatf("column %0d refused", c));
      slots.push_back(slot_number);
    end
  endtask

  task automatic expect_states(int slots [$], logic [2:0] state, string what);
    logic [31:0] data;
    int wrong = 0;
    foreach (slots[i]) begin
      host.read_slot_state(slots[i], data);
      if (data[2:0] != state) begin
        if (wrong == 0) fail($sformatf("%s: slot %0d in state %0d, expected %0d", what, slots[i], data[2:0], state));
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("%s: %0d slots in the wrong state", what, wrong));
  endtask

  // Every table entry, every count and every chain word in use: all slots pending at once, each claiming in
  // every lane or in one lane, so that a count lost in one lane turns an activation into a retirement. A defer
  // sweep also shows that no collision flag of an earlier frame holds a region back.
  task automatic sweep_round(int shift, bit all_lanes, int mode, int frames, int policy = POLICY_MERGE);
    int slots [$];
    host.wait_idle_slots(8);
    host.wait_safe(40 * model.slots_n + 400);
    submit_columns(0, model.slots_n, shift, all_lanes, mode, policy, 1, slots);
    foreach (slots[i]) begin
      if (slots[i] != i) fail($sformatf("sweep column %0d went to slot %0d", i, slots[i]));
    end
    host.wait_frame();
    host.wait_safe(40 * model.slots_n + 200);
    expect_states(slots, SLOT_PENDING, "sweep, pending frame");
    host.wait_frame();
    host.wait_safe(40 * model.slots_n + 200);
    expect_states(slots, SLOT_ACTIVE, "sweep, first active frame");
    host.wait_frames(frames);
    begin
      string where = all_lanes ? "in all lanes" : $sformatf("with one lane a slot, slot s in lane (s + %0d) %% 4", shift);
      if (policy == POLICY_DEFER) where = {where, " with defer regions"};
      $display("sweep %s: %0d slots pending at once, every one activated and driven", where, slots.size());
    end
  endtask

  // Active slots that lose every pixel to restart regions retire by the zero count, with the victims first in
  // the lower and then in the upper half of the slot numbers
  task automatic zero_count_round(bit upper);
    int half = model.slots_n / 2;
    int victims [$];
    int restarts [$];
    int fillers [$];
    longint zero_before = model.case_count[13];
    host.wait_idle_slots(8);
    host.wait_safe(40 * model.slots_n + 400);
    if (upper) begin
      // Regions that claim nothing hold the lower half for a frame and retire from pending
      host.reg_write(REG_SUB_Y, {4'd0, 12'd2, 4'd0, 12'd0});
      host.reg_write(REG_SUB_MODE, {26'd0, 2'(POLICY_MERGE), 1'b0, 3'd0});
      for (int k = 0; k < half; k++) begin
        int slot_number;
        logic [1:0] resp;
        host.write(REG_SUB_X, {4'd0, 12'(3100 + 4 * k), 4'd0, 12'(3100 + 4 * k)}, 4'hF, resp);
        host.submit_now(0, slot_number, resp);
        fillers.push_back(slot_number);
      end
    end
    submit_columns(upper ? half : 0, half, upper ? 1 : 0, 0, 1, POLICY_MERGE, 1, victims);
    host.wait_frames(upper ? 3 : 2);
    host.wait_safe(20 * model.slots_n + 400);
    expect_states(victims, SLOT_ACTIVE, "zero-count victims");
    submit_columns(upper ? half : 0, half, upper ? 1 : 0, 0, 0, POLICY_RESTART, 0, restarts);
    foreach (restarts[i]) begin
      if ((restarts[i] >= half) == upper) fail($sformatf("restart region in slot %0d, same half as its victims", restarts[i]));
    end
    host.wait_frames(2);
    host.wait_safe(20 * model.slots_n + 200);
    expect_states(victims, SLOT_QUARANTINE, "victims after losing every pixel");
    expect_states(restarts, SLOT_ACTIVE, "restart regions");
    settle();
    if (model.case_count[13] - zero_before != longint'(half)) begin
      fail($sformatf("%0d zero-count retirements, expected %0d", model.case_count[13] - zero_before, half));
    end
    $display("zero-count retirement of slots %0d to %0d, each losing its pixels in one lane to a restart region",
             victims[0], victims[victims.size() - 1]);
  endtask

  // Defer regions that collide in lane 0 alone, one for every slot number. The lower half of the slots first own
  // the lane 0 pixels of columns 0 to 15, and defer regions in the upper half over all four lanes of those columns
  // are held. They then claim the columns, and defer regions in the lower half over the lane 0 pixels are held in
  // turn. A collision flag lost in lane 0 would let a region go ahead.
  task automatic defer_hold_round();
    int half = model.slots_n / 2;
    int owners [$];
    int upper [$];
    int lower [$];
    logic [1:0] resp;
    host.wait_idle_slots(8);
    host.wait_safe(40 * model.slots_n + 400);
    host.reg_write(REG_SUB_Y, {4'd0, 12'd2, 4'd0, 12'd0});
    host.reg_write(REG_SUB_MODE, {26'd0, 2'(POLICY_MERGE), 1'b0, 3'd3});
    for (int c = 0; c < half; c++) begin
      int slot_number;
      host.request_change(96 * c, 96 * c, 0, 2);
      host.write(REG_SUB_X, {4'd0, 12'(96 * c), 4'd0, 12'(96 * c)}, 4'hF, resp);
      host.submit_now(0, slot_number, resp);
      owners.push_back(slot_number);
    end
    host.wait_frames(2);
    host.wait_safe(40 * model.slots_n + 400);
    expect_states(owners, SLOT_ACTIVE, "lane 0 owners");

    // The owned pixels get a request one level above the owner's target, for when the owner has finished
    host.reg_write(REG_SUB_MODE, {26'd0, 2'(POLICY_DEFER), 1'b0, 3'd3});
    for (int c = 0; c < half; c++) begin
      int slot_number;
      for (int y = 0; y < 3; y++) begin
        int pixel = host.pixel_index(96 * c, y);
        host.request_plane[pixel] = host.request_plane[pixel] + 4'd1;
      end
      host.request_change(96 * c + 1, 96 * c + 3, 0, 2);
      host.write(REG_SUB_X, {4'd0, 12'(96 * c + 3), 4'd0, 12'(96 * c)}, 4'hF, resp);
      host.submit_now(0, slot_number, resp);
      if (slot_number < half) fail($sformatf("defer hold round: region in slot %0d, expected the upper half", slot_number));
      upper.push_back(slot_number);
    end
    host.wait_frames(2);
    host.wait_safe(20 * model.slots_n + 400);
    expect_states(upper, SLOT_PENDING, "defer regions colliding in lane 0 alone");
    host.wait_frame();
    host.wait_safe(40 * model.slots_n + 400);
    expect_states(upper, SLOT_ACTIVE, "defer regions after the lane 0 owners finished");

    // Now the upper half owns the columns
    for (int c = 0; c < half; c++) begin
      int slot_number;
      host.write(REG_SUB_X, {4'd0, 12'(96 * c), 4'd0, 12'(96 * c)}, 4'hF, resp);
      host.submit_now(0, slot_number, resp);
      if (slot_number >= half) fail($sformatf("defer hold round: region in slot %0d, expected the lower half", slot_number));
      lower.push_back(slot_number);
    end
    host.wait_frames(2);
    host.wait_safe(20 * model.slots_n + 200);
    expect_states(lower, SLOT_PENDING, "lower defer regions colliding in lane 0 alone");
    $display("defer regions colliding in lane 0 alone held back: slots %0d to %0d, then slots %0d to %0d",
             upper[0], upper[upper.size() - 1], lower[0], lower[lower.size() - 1]);
  endtask

  // Allocation, refusal, retirement, quarantine, lengths, done bits
  task automatic run_slots();
    int lengths [8] = '{1, 5, 8, 2, 2, 2, 2, 2};
    int slot_number;
    int first;
    int long_slot;
    int a, r;
    int long_length = 64;
    logic [1:0] resp;
    logic [31:0] data;
    void'($value$plusargs("long=%d", long_length));
    watchdog_cycles = 60000 + longint'(76 + long_length) * 4160;
    start_run(0, 0);
    host.program_modes(lengths);
    host.program_mode(7, long_length);
    host.reg_write(REG_DONE_EN, 32'h5555_5555);
    enable_engine(1);
    host.wait_frame();

    // Refused submissions change nothing
    host.wait_safe(800);
    host.submit_region(20, 10, 0, 0, 0, POLICY_MERGE, slot_number, resp);
    host.submit_region(0, 3200, 0, 0, 0, POLICY_MERGE, slot_number, resp);
    host.submit_region(0, 10, 2, 1, 0, POLICY_MERGE, slot_number, resp);
    host.submit_region(0, 10, 0, 2400, 0, POLICY_MERGE, slot_number, resp);
    host.submit_region(0, 10, 0, 0, 0, 3, slot_number, resp);
    host.submit_region(3199, 3199, 2399, 2399, 0, POLICY_RESTART, slot_number, resp);
    host.read_all_slots();
    host.wait_frames(3);

    // Every slot taken, then one more
    host.wait_safe(40 * model.slots_n + 400);
    for (int k = 0; k <= model.slots_n; k++) begin
      host.write(REG_SUB_X, {4'd0, 12'(k + 10), 4'd0, 12'(k)}, 4'hF, resp);
      host.submit_now(0, slot_number, resp);
    end
    host.read_all_slots();
    host.wait_frame();
    host.wait_safe(400);
    host.read_all_slots();
    host.wait_frame();
    host.wait_safe(800);
    host.read_all_slots();
    host.submit_now(0, slot_number, resp);
    host.reg_read(REG_DONE, data);
    host.reg_write(REG_DONE, 32'h0000_00F0);
    host.reg_read(REG_DONE, data);
    host.wait_frame();
    host.wait_safe(800);
    host.read_all_slots();
    host.submit_now(0, slot_number, resp);
    host.reg_write(REG_DONE, 32'hFFFF_FFFF);
    host.reg_read(REG_DONE, data);

    // Every slot in every lane, then each slot alone in each lane
    for (int shift = 1; shift <= 4; shift++) sweep_round(shift, 0, 0, 1);
    zero_count_round(0);
    zero_count_round(1);
    defer_hold_round();
    sweep_round(0, 1, 3, 2, POLICY_DEFER);
    host.wait_idle_slots(8);
    host.reg_read(REG_DONE, data);
    host.reg_write(REG_DONE, 32'hFFFF_FFFF);

    // Length copied at submission
    host.request_rect(0, 499, 0, 2, -1);
    host.submit_region(0, 499, 0, 2, 1, POLICY_MERGE, first, resp);
    host.reg_write(REG_MODE_LEN + 16'd4, 32'd2);
    host.reg_write(REG_MODE_LEN + 16'd4, 32'd0);
    host.reg_write(REG_MODE_LEN + 16'd4, 32'd65);
    host.reg_write(REG_MODE_LEN + 16'd4, 32'd128);
    host.reg_read(REG_MODE_LEN + 16'd4, data);

    // The pixels right of the second region get requests too, and no region may reach them
    host.request_rect(500, 999, 0, 2, -1);
    host.submit_region(500, 899, 0, 2, 1, POLICY_MERGE, slot_number, resp);
    host.read_slot_state(first, data);

    // Long slot on mode 7
    host.request_rect(2000, 2399, 0, 1, -1);
    host.submit_region(2000, 2399, 0, 1, 7, POLICY_MERGE, long_slot, resp);
    host.wait_frames(2);

    // An active slot that loses every pixel to a restart retires early
    host.wait_safe(600);
    host.request_rect(1000, 1399, 0, 2, -1);
    host.submit_region(1000, 1399, 0, 2, 2, POLICY_MERGE, a, resp);
    host.wait_frames(2);
    host.wait_safe(600);
    host.submit_region(1000, 1399, 0, 2, 3, POLICY_RESTART, r, resp);
    host.reg_write(REG_MODE_LEN + 16'd4, 32'd64);
    host.reg_read(REG_MODE_LEN + 16'd4, data);
    host.reg_write(REG_MODE_LEN + 16'd4, 32'd5);
    for (int f = 0; f < long_length + 4; f++) begin
      host.wait_frame();
      host.wait_safe(200);
      if (f % 4 == 0 || f > long_length - 2) host.read_all_slots();
      host.reg_read(REG_BUSY, data);
      if (data == 0) break;
    end
    if (data != 0) fail("slots still busy at the end");
    finish_run();
    require_cases('{11, 12, 13, 15, 17, 18, 19});
  endtask

  // Geometry limits, minimum blanking, mid-frame writes, another frame shape, disable
  task automatic try_geometry(int lc, int aw, int fl, int al);
    host.wait_frame_begin();
    host.wait_safe(400);
    host.reg_write(REG_LINE_CYCLES, 32'(lc));
    host.reg_write(REG_ACTIVE_WORDS, 32'(aw));
    host.reg_write(REG_FRAME_LINES, 32'(fl));
    host.reg_write(REG_ACTIVE_LINES, 32'(al));
    if (model.geometry_legal(lc, aw, fl, al)) fail("bench: refused geometry case is legal");
    host.wait_frame();
    host.wait_safe(400);
    host.expect_status(32'h0000_0800, 32'h0000_0800, $sformatf("geometry %0d/%0d/%0d/%0d refused", lc, aw, fl, al));
    host.reg_write(REG_STATUS, 32'h0000_0800);
    host.expect_status(32'h0000_0800, 32'h0, "geom_err cleared");
    host.write_geometry(host.bench_lc, host.bench_aw, host.bench_fl, host.bench_al);
  endtask

  task automatic use_geometry(int lc, int aw, int fl, int al, int frames);
    host.wait_frame_begin();
    host.wait_safe(400);
    if (!model.geometry_legal(lc, aw, fl, al)) fail("bench: geometry case is not legal");
    dma_default_words = aw * al;
    host.write_geometry(lc, aw, fl, al);
    host.traffic_frame(2, 1);
    host.wait_frame();
    for (int f = 0; f < frames; f++) begin
      host.traffic_frame(2, 1);
      host.wait_frame();
    end
    host.expect_status(32'h0000_0F00, 32'h0, $sformatf("geometry %0d/%0d/%0d/%0d", lc, aw, fl, al));
  endtask

  // Every pending entry in use on a tall frame. Entry e covers the four pixels of band e % bands on the lines from
  // step * e + offset, so that neighbouring entries alternate odd and even y0, and the last entry reaches the top
  // line. Every pixel of the frame has a request, so a rectangle one line too high or too low shows.
  task automatic tall_round(int lc, int aw, int al, int bands, int step, int offset, bit restore);
    int need = 45 * model.slots_n + 400;
    int fl = al + (model.min_vblank + lc - 1) / lc;
    int span = al - 12;
    int slots [$];
    int first_y0 = al;
    int last_y0 = 0;
    int odd = 0;
    host.wait_idle_slots(16);
    if (host.safe_left < need + 1200) host.wait_frame_begin();
    host.wait_safe(need);
    host.request_change_words(aw * al);
    host.reg_write(REG_SUB_MODE, {26'd0, 2'(POLICY_MERGE), 4'd0});
    for (int e = 0; e < model.slots_n; e++) begin
      int x0 = 4 * (e % bands);
      int y0 = (step * e + offset) % span;
      int y1 = (e == model.slots_n - 1) ? al - 1 : y0 + (5 * e) % 12;
      int slot_number;
      logic [1:0] resp;
      host.write(REG_SUB_X, {4'd0, 12'(x0 + 3), 4'd0, 12'(x0)}, 4'hF, resp);
      host.write(REG_SUB_Y, {4'd0, 12'(y1), 4'd0, 12'(y0)}, 4'hF, resp);
      host.submit_now(0, slot_number, resp);
      if (resp != OKAY) fail($sformatf("tall frame rectangle %0d refused", e));
      slots.push_back(slot_number);
      if (y0 < first_y0) first_y0 = y0;
      if (y0 > last_y0) last_y0 = y0;
      if (y0 % 2 == 1) odd++;
    end
    host.write_geometry(lc, aw, fl, al);

    // Pending frame on the new shape
    host.wait_frame();
    if (restore) host.write_geometry(832, 800, 5, 3);
    host.wait_frame();
    host.wait_safe(20 * model.slots_n + 200);
    expect_states(slots, SLOT_ACTIVE, $sformatf("tall frame of %0d lines", al));
    $display("tall frame, %0d active lines, ACTIVE_WORDS %0d: %0d rectangles pending at once, y0 from %0d to %0d, %0d of them odd, the last up to line %0d",
             al, aw, slots.size(), first_y0, last_y0, odd, al - 1);
  endtask

  // Stop with enable cleared in mid-frame, seen on STATUS.running, with the sink always ready
  task automatic stop_engine(string what);
    host.wait_safe(300);
    host.reg_write(REG_CTRL, 32'h2);
    host.wait_cycles(host.bench_fl * host.bench_lc + 200);
    host.expect_status(32'h0000_0001, 32'h0, what);
  endtask

  // FRAME over an enable cleared and set again between two stop checks, from the start of a frame
  task automatic enable_toggle(int clear_at, int set_at, string what);
    logic [31:0] frame_before;
    logic [31:0] frame_after;
    logic [31:0] frame_later;
    longint start;
    host.wait_frame();
    start = frame_start_time[$];
    while (cycle < start + clear_at) @(negedge clk);
    host.reg_read(REG_FRAME, frame_before);
    host.reg_write(REG_CTRL, 32'h2);
    while (cycle < start + set_at) @(negedge clk);
    host.reg_write(REG_CTRL, 32'h3);
    host.reg_read(REG_FRAME, frame_after);
    if (set_at < host.bench_al * host.bench_lc) host.wait_frame();
    host.wait_safe(300);
    host.reg_read(REG_FRAME, frame_later);
    if (frame_after != frame_before + ((set_at < host.bench_al * host.bench_lc) ? 0 : 1) || frame_later != frame_before + 1) begin
      fail($sformatf("%s: FRAME %0d before, %0d after and %0d one frame later, with enable cleared at %0d and set at %0d cycles into the frame",
                     what, frame_before, frame_after, frame_later, clear_at, set_at));
    end
    if (frame_start_time[$] - start != longint'(host.bench_fl) * host.bench_lc) begin
      fail($sformatf("%s: frame start %0d cycles after the previous one, expected %0d", what, frame_start_time[$] - start,
                     host.bench_fl * host.bench_lc));
    end
  endtask

  // Enable set again near the stop check, offset from the next frame's expected start: either the engine runs on,
  // or it stops and starts again with FRAME cleared. Returns whether it stopped.
  task automatic restart_probe(int offset, output bit stopped);
    logic [31:0] frame_before;
    logic [31:0] frame_after;
    longint expected;
    host.wait_frame();
    host.wait_safe(1200);
    expected = frame_start_time[$] + longint'(host.bench_fl) * host.bench_lc;
    host.reg_read(REG_FRAME, frame_before);
    host.reg_write(REG_CTRL, 32'h2);
    while (cycle < expected + offset) @(negedge clk);
    host.reg_write(REG_CTRL, 32'h3);
    while (cycle < expected + 40) @(negedge clk);
    stopped = frame_start_time[$] < expected - 8;
    if (stopped) begin
      mon_epoch++;
      host.wait_frame();
    end
    host.wait_safe(300);
    host.reg_read(REG_FRAME, frame_after);
    if (frame_after != (stopped ? 32'd1 : frame_before + 32'd1)) begin
      fail($sformatf("enable set %0d cycles from the expected frame start: FRAME %0d, expected %0d since the engine %s",
                     offset, frame_after, stopped ? 1 : frame_before + 1, stopped ? string'("stopped and started again") : string'("ran on")));
    end
  endtask

  // The stop check between the last offset that runs on and the first that stops, found by halving in the span
  // where it must lie
  task automatic restart_sweep();
    int early = -STOP_CHECK_SPAN;
    int late = 0;
    bit stopped;
    restart_probe(-300, stopped);
    if (stopped) fail("enable set 300 cycles before the expected frame start, and the engine stopped");
    restart_probe(64, stopped);
    if (!stopped) fail("enable set 64 cycles after the expected frame start, and the engine ran on");
    restart_probe(early, stopped);
    if (stopped) fail($sformatf("enable set %0d cycles before the expected frame start, and the engine stopped", -early));
    restart_probe(late, stopped);
    if (!stopped) fail("enable set at the expected frame start, and the engine ran on");
    while (late - early > 1) begin
      int middle = (early + late) / 2;
      restart_probe(middle, stopped);
      if (stopped) late = middle;
      else early = middle;
    end
    restart_probe(early - 1, stopped);
    if (stopped) fail($sformatf("enable set at offset %0d: engine stopped, before the boundary between %0d and %0d", early - 1, early, late));
    restart_probe(late + 1, stopped);
    if (!stopped) fail($sformatf("enable set at offset %0d: engine ran on, after the boundary between %0d and %0d", late + 1, early, late));
    $display("enable set up to %0d cycles before the expected frame start runs on, from %0d cycles before it stops and starts again with FRAME cleared",
             -early, -late);
  endtask

  typedef struct {
    longint t_req;
    longint t_done;
    bit     running;
  } status_read_t;

  // A stop while the sink holds the last frame's writeback: STATUS.running stays high until the last word is taken,
  // also while that word alone waits in the port, and with a start while the words wait it never falls
  task automatic stop_with_writeback_held(int hold, bit start_while_held, string what);
    longint start;
    longint next_start;
    longint release_at;
    longint taken_at_stop;
    longint reads_low_early = 0;
    longint reads_high_late = 0;
    longint reads_low = 0;
    longint first_low = -1;
    longint words_before;
    longint last_held_from = -1;
    bit started = 0;
    int start_delay = 600;
    int last_hold = 500;
    logic [31:0] data;
    status_read_t reads [$];
    host.wait_frame();
    start = frame_start_time[$];
    next_start = start + longint'(host.bench_fl) * host.bench_lc;
    host.reg_write(REG_CTRL, 32'h2);
    while (cycle < start + longint'(host.bench_al - 1) * host.bench_lc) @(negedge clk);
    sink_hold = 1;
    release_at = cycle + hold;
    words_before = wb_taken;
    taken_at_stop = -1;
    data = '1;
    if (!start_while_held) sink_hold_last = host.bench_aw * host.bench_al;
    while (cycle < release_at + 400 || (!start_while_held && cycle < release_at + 4000 && (data[0] || sink_hold_last > 0))) begin
      longint t0 = cycle;
      if (cycle >= release_at) sink_hold = 0;
      if (sink_hold_last > 0 && last_held_from < 0 && wb_index == sink_hold_last - 1 && fb_wb_valid) last_held_from = cycle;
      if (last_held_from >= 0 && cycle >= last_held_from + last_hold) sink_hold_last = 0;
      if (taken_at_stop < 0 && cycle >= next_start) taken_at_stop = rd_taken;
      if (start_while_held && cycle >= next_start + start_delay && !started) begin
        logic [31:0] frames;
        enable_engine(1);
        started = 1;
        host.reg_read(REG_FRAME, frames);
        if (frames != 32'd1) fail($sformatf("%s: FRAME %0d after the start, expected 1", what, frames));
      end
      host.reg_read(REG_STATUS, data);
      reads.push_back('{t_req: t0, t_done: cycle, running: data[0]});
      host.wait_cycles(12);
    end
    sink_hold = 0;
    sink_hold_last = 0;
    for (int quiet = 0; quiet < 20 && cycle < release_at + 4000; quiet = fb_wb_valid ? 0 : quiet + 1) @(negedge clk);
    if (wb_taken == words_before) fail($sformatf("%s: no writeback word taken after the sink was released", what));
    if (!start_while_held && last_held_from < 0) fail($sformatf("bench: %s, the frame's last writeback word was never held alone", what));

    // Every read answered before the last word was taken shows running, and every one begun well after shows it low
    foreach (reads[i]) begin
      if (!reads[i].running) begin
        reads_low++;
        if (first_low < 0) first_low = reads[i].t_req;
        if (reads[i].t_done <= wb_last_cycle || start_while_held) reads_low_early++;
      end else if (!start_while_held && reads[i].t_req > wb_last_cycle + 24) begin
        reads_high_late++;
      end
    end
    if (reads_low_early > 0) begin
      fail($sformatf("%s: STATUS.running read 0 %0d times, from cycle %0d, while the last writeback word was taken at cycle %0d",
                     what, reads_low_early, first_low, wb_last_cycle));
    end
    if (reads_high_late > 0) fail($sformatf("%s: STATUS.running still 1 in %0d reads after the last writeback word", what, reads_high_late));
    if (!start_while_held && reads_low == 0) fail($sformatf("%s: STATUS.running never fell", what));
    if (!start_while_held && rd_taken != taken_at_stop) fail($sformatf("%s: %0d stream words taken after the stop", what, rd_taken - taken_at_stop));
    if (start_while_held) begin
      $display("%s: sink held for %0d cycles from the last active line, engine started %0d cycles after the expected frame start, STATUS.running read low %0d times",
               what, hold, start_delay, reads_low);
    end else begin
      $display("%s: sink held for %0d cycles from the last active line and %0d more with the last word alone, last writeback word taken %0d cycles after the expected frame start, STATUS.running read low from %0d cycles after it",
               what, hold, last_hold, wb_last_cycle - next_start, first_low - next_start);
    end
    if (!start_while_held) enable_engine(1);
  endtask

  task automatic run_config();
    int lengths [8] = '{1, 2, 3, 2, 4, 3, 2, 5};
    int vblank;
    int aw_min;
    int al_min;
    logic [31:0] data;
    logic [1:0] resp;
    int slot_number;
    int outside;
    watchdog_cycles = 80000 + 46 * 5400 + 160000 + 50 * 4160;
    start_run(0, 5);
    vblank = model.min_vblank;
    aw_min = (vblank - 16 < 800) ? vblank - 16 : 800;
    al_min = (2400 + aw_min - 1) / aw_min;
    host.program_modes(lengths);

    // Each half of a mode 4 table row reads like a pixel that wants another level, owned by slot 0 to 31 in turn.
    // The rows cross the lane inputs while the defer region right of the active width (below) is matched against
    // the position of the last pixel, and must mark no collision there.
    for (int word = 0; word < 8 * lengths[4]; word++) begin
      for (int half = 0; half < 2; half++) begin
        int owner = 4 * (word % 8) + 2 * half;
        host.reg_write(WAVE_BASE + 16'h4000 + 16'(8 * word + 4 * half),
                       {16'h20A5 | 16'(owner + 1) << 8, 16'h20A5 | 16'(owner) << 8});
      end
    end
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();

    // Field widths, then the bench values again before the frame ends
    host.wait_safe(400);
    for (int k = 0; k < 4; k++) begin
      host.reg_write(REG_LINE_CYCLES + 16'(4 * k), 32'hFFFF_FFFF);
      host.reg_read(REG_LINE_CYCLES + 16'(4 * k), data);
    end
    host.write_geometry(host.bench_lc, host.bench_aw, host.bench_fl, host.bench_al);
    host.traffic_frame(2, 1);

    // Refused: blanking one cycle short, and each other limit
    try_geometry(vblank - 1, (vblank - 17 < 800) ? vblank - 17 : 800, al_min + 1, al_min);
    try_geometry(815, 800, 5, 3);
    try_geometry(832, 799, 5, 3);
    try_geometry(832, 0, 5, 3);
    try_geometry(832, 801, 5, 3);
    try_geometry(832, 800, 5, 0);
    try_geometry(832, 800, 3, 3);
    try_geometry(832, 800, 2410, 2401);

    // Legal extremes with traffic: blanking exactly the minimum, hblank exactly 16, a tall frame
    use_geometry(vblank, aw_min, al_min + 1, al_min, 3);
    use_geometry(816, 800, 5, 3, 2);
    use_geometry(116, 100, 24 + (vblank + 115) / 116, 24, 3);

    // Mode length written under an active slot
    host.wait_safe(600);
    host.request_rect(0, 399, 0, 23, -1);
    host.submit_region(0, 399, 0, 23, 4, POLICY_MERGE, slot_number, resp);
    host.wait_frames(2);
    host.wait_safe(300);
    host.reg_write(REG_MODE_LEN + 16'd16, 32'd1);
    host.read_slot_state(slot_number, data);

    // A defer region right of the active width claims nothing and retires after its pending frame, while the
    // slot above drives the last pixel of every line next to it
    host.submit_region(400, 3199, 0, 23, 0, POLICY_DEFER, outside, resp);
    host.wait_frames(2);
    host.wait_safe(300);
    host.read_all_slots();
    host.read_slot_state(outside, data);
    if (data[2:0] != SLOT_QUARANTINE) begin
      fail($sformatf("defer region outside the active width: slot %0d in state %0d after its pending frame, expected QUARANTINE",
                     outside, data[2:0]));
    end else begin
      $display("defer region outside the active width retired after its pending frame beside an active slot");
    end
    host.reg_write(REG_MODE_LEN + 16'd16, 32'd4);
    use_geometry(832, 800, 5, 3, 1);

    // Rectangles over every bit of the line number: 300 lines of eight words, then 2,400 lines of one word
    tall_round(24, 8, 300, 8, 9, 0, 0);
    tall_round(17, 1, 2400, 1, 75, 37, 1);
    host.wait_idle_slots(4);

    // Disable at a frame boundary of the stream, then enable again
    host.wait_frame_begin();
    host.request_rect(1000, 1999, 0, 2, -1);
    host.wait_safe(600);
    host.submit_region(1000, 1999, 0, 2, 7, POLICY_RESTART, slot_number, resp);
    host.wait_frame_begin();
    dma_stop_at_frame_end = 1;
    host.wait_safe(300);
    host.reg_write(REG_CTRL, 32'h2);
    host.wait_cycles(3 * 4160);
    host.expect_status(32'h0000_0F01, 32'h0, "after disable");
    begin
      longint frames_before = mon_seq;
      host.wait_cycles(6000);
      if (mon_seq != frames_before) fail("north port still running after disable");
    end
    host.read_all_slots();
    drain_events();
    dma_run = 1;
    enable_engine(1);
    host.wait_frame();
    for (int f = 0; f < 5; f++) begin
      host.traffic_frame(1, 1);
      host.read_all_slots();
      host.wait_frame();
    end

    // Enable toggles after a start, within an active line and across the blanking
    stop_engine("stop before the enable toggles");
    enable_engine(1);
    host.reg_read(REG_FRAME, data);
    if (data != 32'd1) fail($sformatf("FRAME %0d after the start, expected 1", data));
    enable_toggle(500, 800, "enable cleared and set again in the first active line");
    enable_toggle(2 * host.bench_lc + 100, host.bench_fl * host.bench_lc - 300, "enable cleared in the last active line and set again in the blanking");
    restart_sweep();

    // Stops with the writeback held
    stop_with_writeback_held(4000, 0, "stop with the writeback held");
    host.wait_frame();
    stop_with_writeback_held(4000, 1, "start again with the writeback held");
    host.wait_frame();
    host.traffic_frame(1, 1);
    host.wait_frame();
    host.wait_safe(200);
    host.expect_status(32'h0000_0F01, 32'h1, "end of config");
    finish_run();
    require_cases('{5, 6});
  endtask

  // Underrun, overflow, early and late sof, irq_error gating
  task automatic expect_error_bit(int bit_index, string what);
    host.wait_safe(400);
    host.expect_status(32'h0000_0F02, 32'h1 << bit_index, what);
    host.wait_pins_settled();
    if (irq_error !== 1'b1) fail($sformatf("%s: irq_error low", what));
    host.reg_write(REG_STATUS, 32'h1 << bit_index);
    host.expect_status(32'h0000_0F00, 32'h0, {what, " cleared"});
    host.wait_pins_settled();
    if (irq_error !== 1'b0) fail($sformatf("%s: irq_error still high after clearing", what));
  endtask

  task automatic check_dma_position(string what);
    if (dma_index > 1400 || dma_stalled) fail($sformatf("bench: stream at word %0d when %s was planned", dma_index, what));
  endtask

  task automatic run_errors();
    int lengths [8] = '{8, 2, 3, 1, 2, 2, 2, 2};
    int slot_number;
    logic [1:0] resp;
    logic [31:0] data;
    int void_before;
    longint held_from;
    watchdog_cycles = 60000 + 34 * 4160;
    start_run(0, 5);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();

    // Slots in every state while frames go void
    host.wait_safe(800);
    host.request_rect(0, 799, 0, 2, -1);
    host.submit_region(0, 799, 0, 2, 0, POLICY_MERGE, slot_number, resp);
    host.request_rect(800, 1199, 0, 2, -1);
    host.submit_region(800, 1199, 0, 2, 3, POLICY_MERGE, slot_number, resp);
    host.wait_frame();
    host.wait_safe(800);
    host.request_rect(200, 1000, 1, 2, -1);
    host.submit_region(200, 1000, 1, 2, 1, POLICY_DEFER, slot_number, resp);
    host.submit_region(1200, 1299, 0, 0, 2, POLICY_MERGE, slot_number, resp);
    host.wait_frame();

    // Underrun in mid-frame
    host.wait_frame_begin();
    check_dma_position("the underrun");
    dma_stall_at = 1500;
    host.wait_safe(300);
    host.request_rect(1600, 1999, 0, 2, -1);
    host.submit_region(1600, 1999, 0, 2, 1, POLICY_MERGE, slot_number, resp);
    while (rec_ended[mon_ring] < 2) @(negedge clk);
    host.wait_cycles(150);
    host.expect_status(32'h0000_0102, 32'h0000_0102, "during the underrun frame");
    while (rec_ended[mon_ring] < host.bench_al) @(negedge clk);
    host.wait_cycles(100);
    dma_release = 1;
    host.read_all_slots();
    host.wait_frame();
    expect_error_bit(8, "underrun");
    host.read_all_slots();

    // Overflow: writeback held off for most of two lines
    host.wait_frame_begin();
    overflow_epoch = mon_epoch;
    overflow_frame = mon_frame;
    sink_hold = 1;
    held_from = wb_taken;
    host.wait_cycles(1350);
    sink_hold = 0;
    host.wait_frame();
    expect_error_bit(9, "overflow");
    host.read_all_slots();
    host.wait_frame();
    settle();
    // From an empty buffer: 1,024 places, with the frame-start mark's place freed once the mark is read out, and
    // seven words after the macros
    if (!(held_from inside {wb_sof_index})) fail("bench: overflow frame's first word taken before the sink was held");
    if (overflow_words != 1031) begin
      fail($sformatf("overflow frame wrote back %0d words before going void, expected 1,031", overflow_words));
    end else begin
      $display("overflow frame wrote back %0d words before going void", overflow_words);
    end

    // Early sof: a short stream frame
    host.wait_frame_begin();
    check_dma_position("the short frame");
    dma_size_queue.push_back(1000);
    host.wait_frames(2);
    expect_error_bit(10, "early sof");
    host.read_all_slots();

    // Late sof: a long stream frame, the next engine frame is void from word 0
    host.wait_frame_begin();
    check_dma_position("the long frame");
    dma_size_queue.push_back(2700);
    host.wait_frames(2);
    host.wait_safe(400);
    host.expect_status(32'h0000_0402, 32'h0000_0402, "during the frame after the long one");
    host.wait_frame();
    expect_error_bit(10, "late sof");

    // Underrun at word 0, with error interrupts masked
    host.wait_safe(300);
    host.reg_write(REG_CTRL, 32'h1);
    host.wait_frame_begin();
    check_dma_position("the missing frame");
    dma_stall_at = 0;
    host.wait_frame();
    while (rec_ended[mon_ring] < host.bench_al) @(negedge clk);
    host.wait_cycles(100);
    dma_release = 1;
    host.wait_frame();
    host.wait_safe(400);
    host.expect_status(32'h0000_0F02, 32'h0000_0100, "underrun at word 0");
    host.wait_pins_settled();
    if (irq_error !== 1'b0) fail("irq_error high while error_irq_en is clear");
    host.reg_write(REG_CTRL, 32'h3);
    host.wait_pins_settled();
    if (irq_error !== 1'b1) fail("irq_error low after error_irq_en set with underrun pending");
    host.reg_write(REG_STATUS, 32'h0000_0F00);
    host.wait_pins_settled();
    if (irq_error !== 1'b0) fail("irq_error high after clearing every error bit");
    host.read_all_slots();

    // Normal frames again
    void_before = int'(void_frames);
    for (int f = 0; f < 3; f++) begin
      host.traffic_frame(1, 1);
      host.read_all_slots();
      host.wait_frame();
    end
    finish_run();
    if (void_frames != void_before) fail("void frames after the errors were cleared");
    if (void_frames != 5) fail($sformatf("%0d void frames, expected 5", void_frames));
    require_cases('{16, 5});
  endtask

  // Register map, reserved bits, strobes, handshake orders, waveform memory
  task automatic run_axi();
    int lengths [8] = '{2, 2, 8, 2, 2, 2, 2, 2};
    logic [31:0] data;
    logic [31:0] seen;
    logic [1:0] resp;
    int slot_number;
    longint last_start;
    logic [15:0] holes [$];
    watchdog_cycles = 120000;
    start_run(0, 0);
    host.read_registers();
    host.expect_status(32'hFFFF_FFFF, 32'h0, "after reset");

    // Holes and read-only registers
    holes = '{16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0078, 16'h00FC, 16'h0FFC, 16'h1000, 16'h4000, 16'h7FFC};
    if (model.slots_n < 32) holes.push_back(REG_SLOT_STATE + 16'(4 * model.slots_n));
    else holes.push_back(16'h0180);
    foreach (holes[i]) begin
      host.read(holes[i], data, resp);
      host.write(holes[i], 32'hFFFF_FFFF, 4'hF, resp);
    end
    host.reg_write(REG_ID, 32'h0);
    host.reg_write(REG_CAPS, 32'h0);
    host.reg_write(REG_BUSY, 32'hFFFF_FFFF);
    host.reg_write(REG_FRAME, 32'hFFFF_FFFF);
    host.reg_write(REG_SUB_RESULT, 32'hFFFF_FFFF);
    host.reg_write(REG_COLLIDED, 32'hFFFF_FFFF);
    host.reg_write(REG_SLOT_STATE, 32'hFFFF_FFFF);
    host.reg_write(REG_STATUS, 32'hFFFF_FFFF);
    host.read_registers();

    // Reserved bits read 0, strobes ignored on registers
    host.reg_write(REG_SUB_X, 32'hFFFF_FFFF);
    host.reg_write(REG_SUB_Y, 32'hFFFF_FFFF);
    host.reg_write(REG_SUB_MODE, 32'hFFFF_FFFF);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    host.reg_write(REG_CTRL, 32'hFFFF_FFFE);
    host.write(REG_SUB_X, 32'h0123_0456, 4'h1, resp);
    host.write(REG_SUB_Y, 32'h0002_0001, 4'h8, resp);
    host.write(REG_DONE_EN, 32'h00FF_00FF, 4'h0, resp);
    for (int m = 0; m < 8; m++) host.reg_write(REG_MODE_LEN + 16'(4 * m), 32'(m * 9 + 1));
    host.reg_write(REG_MODE_LEN, 32'd0);
    host.reg_write(REG_MODE_LEN, 32'd65);
    host.reg_write(REG_MODE_LEN + 16'd28, 32'd64);
    host.reg_write(REG_CTRL, 32'h0);
    host.read_registers();

    // Waveform memory with byte strobes
    for (int k = 0; k < 48; k++) begin
      logic [15:0] address = WAVE_BASE + 16'(host.rand_range(0, 7) * 16'h1000) + 16'(host.rand_range(0, 511) * 8) + 16'(host.rand_range(0, 1) * 4);
      host.write(address, $urandom, 4'hF, resp);
      host.write(address, $urandom, 4'($urandom), resp);
      host.read(address, data, resp);
    end

    // Every address bit of every mode: word 0 must keep its data after a write to the word that differs in one bit
    for (int m = 0; m < 8; m++) begin
      for (int b = 0; b < 9; b++) begin
        logic [15:0] base = WAVE_BASE + 16'(m * 16'h1000);
        host.write(base, {8'(m), 8'(b), 16'h0A0A}, 4'hF, resp);
        host.write(base + 16'(8 << b), {8'(m), 8'(b), 16'h5050}, 4'hF, resp);
        host.read(base, data, resp);
      end
    end

    // Handshake orders and back-pressure
    for (int k = 0; k < 24; k++) begin
      host.write(REG_DONE_EN, $urandom, 4'hF, resp, host.rand_range(0, 3), host.rand_range(0, 3), host.rand_range(0, 3));
      host.read(REG_DONE_EN, data, resp, host.rand_range(0, 3));
      host.write(WAVE_BASE + 16'h5000 + 16'(8 * k), $urandom, 4'hF, resp, host.rand_range(0, 3), host.rand_range(0, 3), host.rand_range(0, 3));
      host.read(WAVE_BASE + 16'h5000 + 16'(8 * k), data, resp, host.rand_range(0, 3));
    end

    // Read and write of one register in the same aclk cycle
    host.reg_write(REG_SUB_X, 32'h0001_0002);
    fork
      host.write(REG_SUB_X, 32'h0003_0004, 4'hF, resp);
      host.read(REG_SUB_X, seen, resp, 0, 1);
    join
    if (seen != 32'h0001_0002 && seen != 32'h0003_0004) fail($sformatf("read beside a write of SUB_X returned 0x%08h", seen));
    $display("read beside a write of the same register returned the %s value", seen == 32'h0003_0004 ? "new" : "old");
    host.reg_read(REG_SUB_X, data);

    // Modes in use refuse writes, and reads wait for the table builder
    host.write_geometry(832, 800, 5, 3);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();
    host.wait_safe(800);
    host.request_rect(0, 1599, 0, 2, -1);
    host.submit_region(0, 1599, 0, 2, 2, POLICY_MERGE, slot_number, resp);
    host.write(WAVE_BASE + 16'h2000, 32'h1234_5678, 4'hF, resp);
    host.write(WAVE_BASE + 16'h6008, 32'h1234_5678, 4'hF, resp);
    host.wait_frames(2);
    for (int k = 0; k < 3; k++) begin
      host.wait_last_line(last_start);
      while (cycle < last_start + host.bench_lc + 40) @(negedge clk);
      for (int j = 0; j < 24; j++) host.read(WAVE_BASE + 16'h2000 + 16'(8 * j), data, resp);
      host.write(WAVE_BASE + 16'h2010, 32'h0, 4'hF, resp);
      host.wait_safe(600);
      host.reg_read(REG_DONE, data);
      host.read_slot_state(slot_number, data);
    end
    host.wait_frames(8);
    host.wait_safe(400);
    host.reg_read(REG_DONE, data);
    host.reg_write(REG_DONE_EN, 32'h0);
    host.wait_pins_settled();
    host.reg_read(REG_DONE, data);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    host.wait_pins_settled();
    host.reg_read(REG_DONE, data);
    host.reg_write(REG_DONE, data);
    host.wait_pins_settled();
    host.reg_read(REG_DONE, data);
    host.write(WAVE_BASE + 16'h2000, 32'h1234_5678, 4'hF, resp);
    host.read(WAVE_BASE + 16'h2000, data, resp);
    host.read_registers();
    finish_run();
    require_cases('{5});
  endtask

  // Reset in mid-traffic with the stream running on
  task automatic recover(int lengths [8], string what);
    host.first_access(REG_ID, 32'h5746_4502, what);
    check_reset_values(what);
    restart_engine(lengths, 1);
    host.wait_frame();
    for (int f = 0; f < 3; f++) begin
      host.traffic_frame(2, 1);
      host.read_all_slots();
      host.wait_frame();
    end
    host.wait_safe(200);
    host.expect_status(32'h0000_0F01, 32'h1, {"after ", what});
    settle();
  endtask

  task automatic run_reset_mid();
    int lengths [8] = '{1, 2, 3, 4, 5, 2, 3, 2};
    watchdog_cycles = 60000 + 34 * 4160;
    start_run(1, 5);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();
    for (int f = 0; f < 3; f++) begin
      host.traffic_frame(2, 1);
      host.wait_frame();
    end

    // During active lines
    settle();
    host.wait_safe(900);
    host.wait_cycles(host.rand_range(0, 800));
    pulse_reset(host.rand_range(2, 12));
    recover(lengths, "a reset in active lines");

    // During the frame-end work in blanking
    begin
      longint last_start;
      host.traffic_frame(2, 1);
      settle();
      host.wait_last_line(last_start);
      while (cycle < last_start + host.bench_lc + 100) @(negedge clk);
      pulse_reset(3);
    end
    recover(lengths, "a reset in blanking");

    // With a writeback word waiting on the sink
    host.traffic_frame(2, 1);
    settle();
    host.wait_safe(600);
    sink_hold = 1;
    host.wait_cycles(200);
    if (fb_wb_valid !== 1'b1) fail("bench: no writeback word waiting before the reset");
    pulse_reset(2);
    sink_hold = 0;
    recover(lengths, "a reset with writeback pending");
    finish_run();
    require_cases('{8});
  endtask

  // Minimum reset from random states and in each cycle of an AXI transfer
  task automatic reset_during_transfer(bit write_transfer, int offset);
    logic [31:0] data;
    logic [1:0] resp;
    fork
      begin
        if (write_transfer) host.write(REG_DONE_EN, 32'hFFFF_FFFF, 4'hF, resp);
        else host.read(REG_CAPS, data, resp);
      end
      begin
        longint start;
        if (write_transfer) begin
          wait (writes_open > 0);
          start = axi_write_start;
        end else begin
          wait (reads_open > 0);
          start = axi_read_start;
        end
        while (cycle < start + offset) @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 0;
        flush_models();
        repeat (2) @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 1;
        release_cycle = cycle;
      end
    join
    host.first_access(write_transfer ? REG_DONE_EN : REG_ID, write_transfer ? 32'h0 : 32'h5746_4502,
                 $sformatf("reset in cycle %0d of an AXI %s", offset, write_transfer ? "write" : "read"));
    check_reset_values($sformatf("reset in cycle %0d of an AXI %s", offset, write_transfer ? "write" : "read"));
  endtask

  task automatic run_reset_min();
    int lengths [8] = '{1, 2, 3, 2, 1, 2, 3, 2};
    int write_cycles;
    int read_cycles;
    logic [31:0] data;
    logic [1:0] resp;
    longint start;
    watchdog_cycles = 80000 + 30 * 4160;
    start_run(1, 5);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();

    // Random traffic stopped at a random cycle
    for (int k = 0; k < 4; k++) begin
      int frames = host.rand_range(1, 3);
      for (int f = 0; f < frames; f++) begin
        host.traffic_frame(2, 1);
        host.wait_frame();
      end
      host.wait_cycles(host.rand_range(0, 4159));
      pulse_reset(2);
      $display("minimum reset %0d at cycle %0d", k, cycle);
      host.first_access(REG_ID, 32'h5746_4502, "minimum reset from traffic");
      check_reset_values($sformatf("minimum reset %0d from traffic", k));
      restart_engine(lengths, 1);
      host.wait_frame();
    end

    // Length of an undisturbed transfer
    start = cycle;
    host.reg_write(REG_DONE_EN, 32'h1);
    write_cycles = int'(cycle - start);
    start = cycle;
    host.reg_read(REG_CAPS, data);
    read_cycles = int'(cycle - start);
    $display("AXI write takes %0d cycles, read %0d cycles from the bench's first drive", write_cycles, read_cycles);
    settle();
    drain_events();

    for (int offset = 0; offset <= write_cycles + 1; offset++) reset_during_transfer(1, offset);
    for (int offset = 0; offset <= read_cycles + 1; offset++) reset_during_transfer(0, offset);

    // Traffic again after the last reset
    restart_engine(lengths, 1);
    host.wait_frame();
    for (int f = 0; f < 2; f++) begin
      host.traffic_frame(2, 1);
      host.wait_frame();
    end
    finish_run();
    require_cases('{8});
  endtask

  // Revision 2 collision status. Slots 3, 9, 14, 20, 26 and 31 take merge regions inside an active slot, so that
  // their flags come back on chain words far apart. Reads back to back are answered every eight clk cycles here,
  // on aclk edges, so the sequences that start 0, 2, 4 and 6 cycles late put a read on every aclk edge around the
  // cycle in which the bits are set.
  localparam int COLLECTION_SLOTS [6] = '{3, 9, 14, 20, 26, 31};
  localparam int COLLECTION_OFFSETS [6] = '{0, 2, 4, 6, 1, 5};
  localparam int COLLECTION_INTERLEAVED = 2;

  task automatic expect_collided(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    host.reg_read(REG_COLLIDED, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: COLLIDED 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
    end
  endtask

  // A submission clears its own slot's bit by the time SUBMIT is answered, and a refused one clears none
  task automatic submit_checking_collided(int x0, int x1, int y0, int y1, int mode, int policy, output int slot_number,
                                          input string what, input bit stopped = 0);
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] expect_value;
    logic [31:0] result;
    logic [1:0] resp;
    if (!stopped) host.wait_safe(200);
    host.reg_write(REG_SUB_X, {4'd0, 12'(x1), 4'd0, 12'(x0)});
    host.reg_write(REG_SUB_Y, {4'd0, 12'(y1), 4'd0, 12'(y0)});
    host.reg_write(REG_SUB_MODE, {26'd0, 2'(policy), 1'b0, 3'(mode)});
    host.reg_read(REG_COLLIDED, value_before);
    host.write(REG_SUBMIT, 32'h1, 4'hF, resp);
    host.reg_read(REG_COLLIDED, value_after);
    host.reg_read(REG_SUB_RESULT, result);
    slot_number = (resp == OKAY) ? int'(result[4:0]) : -1;
    expect_value = value_before;
    if (slot_number >= 0) expect_value[slot_number] = 1'b0;
    if (value_after != expect_value) begin
      fail($sformatf("%s: COLLIDED 0x%08h before and 0x%08h after a submission %s, expected 0x%08h", what, value_before,
                     value_after, slot_number >= 0 ? $sformatf("to slot %0d", slot_number) : "that was refused", expect_value));
    end
  endtask

  // Handler of irq_slot_done: DONE, then COLLIDED and the retired slots' states, then DONE cleared
  task automatic done_handler(logic [31:0] collided_slots, inout logic [31:0] waiting, input string what);
    logic [31:0] done;
    logic [31:0] collided;
    logic [31:0] data;
    longint limit = cycle + 12 * 4160;
    while (irq_slot_done !== 1'b1 && cycle < limit) @(negedge clk);
    if (irq_slot_done !== 1'b1) begin
      fail($sformatf("%s: no irq_slot_done while slots 0x%08h were still to retire", what, waiting));
      waiting = '0;
      return;
    end
    host.reg_read(REG_DONE, done);
    host.reg_read(REG_COLLIDED, collided);
    for (int s = 0; s < model.slots_n; s++) begin
      if (done[s] && waiting[s]) begin
        host.read_slot_state(s, data);
        if (data[2:0] != SLOT_QUARANTINE) fail($sformatf("%s: slot %0d done in state %0d", what, s, data[2:0]));
        if (collided[s] != collided_slots[s]) begin
          fail($sformatf("%s: COLLIDED bit %0d reads %0d in the handler of the slot's DONE interrupt, expected %0d", what,
                         s, collided[s], collided_slots[s]));
        end else begin
          $display("%s: slot %0d retired, COLLIDED bit %0d in its DONE handler", what, s, collided[s]);
        end
      end
    end
    waiting = waiting & ~done;
    host.wait_safe(200);
    host.reg_write(REG_DONE, done);
    host.wait_pins_settled();
  endtask

  task automatic handle_done(logic [31:0] collided_slots, logic [31:0] waiting, string what);
    for (int k = 0; k < 8 && waiting != 0; k++) done_handler(collided_slots, waiting, what);
    if (waiting != 0) fail($sformatf("%s: slots 0x%08h never retired", what, waiting));
  endtask

  // Reads back to back from before the frame-end command to the end of the frame-end work. Each COLLIDED read
  // returns the whole old or the whole new set, and once one read has seen the new set every later read does.
  // Interleaved with them, a watched slot's state and DONE change after COLLIDED, so a read of either that shows
  // the update is followed by COLLIDED reads of the new set, and a new set by reads that show the update.
  task automatic read_across_collection(int offset, bit interleaved, logic [31:0] old_value, logic [31:0] new_value,
                                        int watched, logic [2:0] watched_state, output int olds, output int news,
                                        output int last_old, output int first_new);
    longint last_start;
    longint stop;
    logic [31:0] data;
    bit seen_new = 0;
    bit update_seen = 0;
    int step = 0;
    olds = 0;
    news = 0;
    host.wait_last_line(last_start);
    while (cycle < last_start + host.bench_lc - 64 + offset) @(negedge clk);
    stop = last_start + host.bench_lc + model.min_vblank;
    while (cycle < stop) begin
      int kind = interleaved ? step % 4 : 0;
      if (kind == 1) begin
        host.read_slot_state(watched, data);
        if (data[2:0] == watched_state) update_seen = 1;
        else if (seen_new) fail($sformatf("collection reads: slot %0d in state %0d after COLLIDED showed the new set", watched, data[2:0]));
      end else if (kind == 3) begin
        host.reg_read(REG_DONE, data);
        if (data[watched]) update_seen = 1;
        else if (seen_new) fail($sformatf("collection reads: DONE 0x%08h after COLLIDED showed the new set", data));
      end else begin
        host.reg_read(REG_COLLIDED, data);
        if (data == new_value) begin
          if (!seen_new) first_new = int'(cycle - last_start);
          seen_new = 1;
          news++;
        end else if (data == old_value) begin
          last_old = int'(cycle - last_start);
          olds++;
          if (seen_new) fail("collection reads: COLLIDED returned the old set after the new one");
          if (update_seen) fail("collection reads: COLLIDED returned the old set after the slot update showed");
        end else begin
          fail($sformatf("collection reads: COLLIDED 0x%08h at cycle %0d, neither the old set 0x%08h nor the new set 0x%08h",
                         data, cycle, old_value, new_value));
        end
      end
      step++;
    end
    if (olds == 0 || news == 0) fail($sformatf("collection reads: %0d of the old set and %0d of the new set", olds, news));
  endtask

  task automatic run_collided();
    int lengths [8] = '{1, 6, 4, 3, 2, 4, 3, 40};
    int anchor, restart, merge, defer;
    int restart_void;
    int sticky_restart;
    int stopped_restart;
    int held;
    int slot_number;
    int olds;
    int news;
    int last_old;
    int first_new;
    int crossings = 0;
    logic [31:0] data;
    logic [31:0] collection_mask = '0;
    logic [31:0] old_value;
    logic [31:0] stopped_value;
    logic [31:0] expect_value;
    logic [1:0] resp;
    watchdog_cycles = 60000 + 75 * 4160;
    foreach (COLLECTION_SLOTS[k]) collection_mask[COLLECTION_SLOTS[k]] = 1'b1;
    start_run(0, 0);

    // Identifier, reset value, write ignored
    host.reg_read(REG_ID, data);
    if (data != 32'h5746_4502) fail($sformatf("ID 0x%08h, expected 0x57464502", data));
    expect_collided(32'hFFFF_FFFF, 32'h0, "after reset");
    host.write(REG_COLLIDED, 32'hFFFF_FFFF, 4'hF, resp);
    if (resp != OKAY) fail($sformatf("write to COLLIDED answered %0d", resp));
    expect_collided(32'hFFFF_FFFF, 32'h0, "after a write of ones");
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();

    // Design review E3: restart, merge and defer regions against an active slot, read on each DONE interrupt
    host.wait_safe(600);
    host.request_change(0, 999, 0, 2);
    host.submit_region(0, 799, 0, 2, 1, POLICY_MERGE, anchor, resp);
    host.wait_frames(2);
    host.wait_safe(1500);
    for (int y = 0; y < 3; y++) begin
      for (int x = 300; x < 400; x++) begin
        int pixel = host.pixel_index(x, y);
        host.request_plane[pixel] = host.state_plane[pixel][7:4] + 4'(host.rand_range(1, 15));
      end
    end
    submit_checking_collided(100, 199, 0, 2, 2, POLICY_RESTART, restart, "E3 restart region");
    submit_checking_collided(700, 999, 0, 2, 3, POLICY_MERGE, merge, "E3 merge region");
    submit_checking_collided(300, 399, 0, 2, 4, POLICY_DEFER, defer, "E3 defer region");
    host.wait_frames(2);
    host.wait_safe(600);
    expect_collided(32'hFFFF_FFFF, (32'h1 << restart) | (32'h1 << merge) | (32'h1 << defer), "E3 after the pending frame");
    handle_done((32'h1 << restart) | (32'h1 << merge) | (32'h1 << defer),
                (32'h1 << anchor) | (32'h1 << restart) | (32'h1 << merge) | (32'h1 << defer), "E3");
    host.wait_frame();
    host.wait_safe(600);
    host.read_all_slots();
    expect_collided(32'hFFFF_FFFF, (32'h1 << restart) | (32'h1 << merge) | (32'h1 << defer), "E3 with the slots FREE");

    // Refused submissions while the lowest FREE slot has its bit set
    submit_checking_collided(20, 10, 0, 0, 0, POLICY_MERGE, slot_number, "refused rectangle");
    submit_checking_collided(0, 10, 0, 0, 0, 3, slot_number, "refused policy");

    // Design review E4: an underrun in the pending frame of a restart region
    host.request_change(1600, 2399, 0, 2);
    submit_checking_collided(1600, 2399, 0, 2, 5, POLICY_MERGE, anchor, "E4 active slot");
    host.wait_frames(2);
    submit_checking_collided(1700, 1799, 0, 0, 6, POLICY_RESTART, restart_void, "E4 restart region");
    host.wait_frame_begin();
    check_dma_position("the underrun");
    dma_stall_at = 1500;
    while (rec_ended[mon_ring] < host.bench_al) @(negedge clk);
    host.wait_cycles(100);
    dma_release = 1;
    host.wait_frame();
    host.wait_safe(600);
    host.expect_status(32'h0000_0F00, 32'h0000_0100, "E4 after the void frame");
    host.read_slot_state(restart_void, data);
    if (data[2:0] != SLOT_PENDING) fail($sformatf("E4: restart slot %0d in state %0d after the void frame, expected PENDING", restart_void, data[2:0]));
    expect_collided(32'h1 << restart_void, 32'h1 << restart_void, "E4 after the void frame");
    $display("E4: restart slot %0d still PENDING after its void pending frame, with its COLLIDED bit set", restart_void);
    host.reg_write(REG_STATUS, 32'h0000_0100);
    handle_done(32'h1 << restart_void, (32'h1 << anchor) | (32'h1 << restart_void), "E4");
    host.wait_idle_slots(4);

    // Reads across the collection: an active slot on lines 0 and 1, fillers on line 2, and regions outside the
    // frame that hold slot 1 and the collection slots for one frame
    host.wait_frame_begin();
    host.wait_safe(2000);
    host.request_change(0, 1599, 0, 1);
    host.request_change(1600, 1855, 2, 2);
    host.submit_region(0, 1599, 0, 1, 7, POLICY_MERGE, anchor, resp);
    if (anchor != 0) fail($sformatf("collection anchor in slot %0d, expected 0", anchor));
    for (int s = 1; s < model.slots_n; s++) begin
      if (s == 1 || collection_mask[s]) host.submit_region(3196, 3199, 2399, 2399, 0, POLICY_MERGE, slot_number, resp);
      else host.submit_region(1600 + 8 * s, 1603 + 8 * s, 2, 2, 7, POLICY_MERGE, slot_number, resp);
      if (slot_number != s) fail($sformatf("collection setup region went to slot %0d, expected %0d", slot_number, s));
    end
    host.wait_frames(3);
    host.wait_safe(600);
    host.reg_write(REG_DONE, 32'hFFFF_FFFF);
    submit_checking_collided(1500, 1503, 0, 0, 7, POLICY_RESTART, sticky_restart, "collection restart region");
    host.wait_frame();

    foreach (COLLECTION_OFFSETS[round]) begin
      bit interleaved = round >= $size(COLLECTION_OFFSETS) - COLLECTION_INTERLEAVED;
      int offset = COLLECTION_OFFSETS[round];
      if (round > 0) submit_checking_collided(2000, 1990, 0, 0, 0, POLICY_MERGE, slot_number, "refused rectangle with collection bits set");
      foreach (COLLECTION_SLOTS[k]) begin
        submit_checking_collided(200 * k + 20, 200 * k + 90, 0, 1, 0, POLICY_MERGE, slot_number, "collection region");
        if (slot_number != COLLECTION_SLOTS[k]) fail($sformatf("collection region %0d went to slot %0d, expected %0d", k, slot_number, COLLECTION_SLOTS[k]));
      end
      host.wait_frame();
      host.wait_safe(400);
      host.reg_read(REG_COLLIDED, old_value);
      if ((old_value & collection_mask) != 0 || !old_value[sticky_restart]) fail($sformatf("collection round %0d: COLLIDED 0x%08h in the pending frame", round, old_value));
      read_across_collection(offset, interleaved, old_value, old_value | collection_mask, COLLECTION_SLOTS[round % 6], SLOT_QUARANTINE, olds, news,
                       last_old, first_new);
      crossings++;
      $display("collection reads, round %0d from offset %0d%s: %0d of the old set 0x%08h, the last answered %0d cycles after the last line began, then %0d of the new set 0x%08h from %0d cycles",
               round, offset, interleaved ? string'(" among SLOT_STATE and DONE reads") : string'(""), olds, old_value,
               last_old, news, old_value | collection_mask, first_new);

      // Every slot is taken or waits out its frame, so a submission is refused
      submit_checking_collided(2000, 2010, 0, 0, 0, POLICY_MERGE, slot_number, "refused with no FREE slot");
      host.reg_write(REG_DONE, collection_mask);
      host.wait_frame();
    end

    // Defer region held by the active slot, then the engine stopped
    submit_checking_collided(1200, 1290, 0, 1, 0, POLICY_DEFER, held, "held defer region");
    host.wait_frames(2);
    host.wait_safe(600);
    host.read_slot_state(held, data);
    if (data[2:0] != SLOT_PENDING) fail($sformatf("held defer region: slot %0d in state %0d", held, data[2:0]));
    expect_collided(32'h1 << held, 32'h1 << held, "held defer region");
    host.wait_frame_begin();
    dma_stop_at_frame_end = 1;
    host.wait_safe(300);
    host.reg_write(REG_CTRL, 32'h2);
    host.wait_cycles(2 * 4160);
    host.expect_status(32'h0000_0F01, 32'h0, "after disable");
    host.reg_read(REG_COLLIDED, stopped_value);
    begin
      longint frames_before = mon_seq;
      host.wait_cycles(4400);
      if (mon_seq != frames_before) fail("north port still running after disable");
    end
    expect_collided(32'hFFFF_FFFF, stopped_value, "while stopped");
    if (!stopped_value[model.lowest_free()]) fail("bench: lowest FREE slot has no COLLIDED bit while stopped");
    submit_checking_collided(1400, 1449, 0, 1, 6, POLICY_RESTART, stopped_restart, "submission while stopped", 1);
    submit_checking_collided(1400, 1449, 0, 1, 6, 3, slot_number, "refused while stopped", 1);
    expect_value = stopped_value & ~(32'h1 << stopped_restart);
    drain_events();
    dma_run = 1;
    enable_engine(1);
    host.wait_frame();
    host.wait_safe(600);
    expect_collided(32'hFFFF_FFFF, expect_value, "after the frame end that started the engine");
    host.wait_frames(2);
    host.wait_safe(600);
    expect_collided(32'hFFFF_FFFF, stopped_value, "restart region after the engine started again");
    $display("stopped engine: COLLIDED 0x%08h held, slot %0d cleared by a submission while stopped and set again two frames after the start",
             stopped_value, stopped_restart);

    // Writes ignored with bits set, then a minimum reset clears every bit
    host.write(REG_COLLIDED, 32'h0, 4'hF, resp);
    if (resp != OKAY) fail($sformatf("write to COLLIDED answered %0d", resp));
    host.write(REG_COLLIDED, 32'hFFFF_FFFF, 4'hF, resp);
    expect_collided(32'hFFFF_FFFF, stopped_value, "after writes to COLLIDED");
    host.wait_safe(600);
    pulse_reset(2);
    host.first_access(REG_COLLIDED, 32'h0, "minimum reset with COLLIDED bits set");
    check_reset_values("reset with COLLIDED bits set");
    finish_run();
    if (crossings != $size(COLLECTION_OFFSETS)) fail($sformatf("%0d collection read sequences, expected %0d", crossings, $size(COLLECTION_OFFSETS)));
    require_cases('{2, 3, 4, 11, 14, 16, 17, 19});
  endtask

  // Writeback frame lengths from a given fb_wb_sof on, one for each frame that has ended
  function automatic bit wb_lengths(int first, int expect_lengths [$], output string seen);
    bit good = 1;
    int lengths [$];
    foreach (expect_lengths[i]) begin
      longint length = (first + i + 1 < wb_sof_index.size()) ? wb_sof_index[first + i + 1] - wb_sof_index[first + i] : -1;
      lengths.push_back(int'(length));
      if (length != longint'(expect_lengths[i])) good = 0;
    end
    seen = list_text(lengths);
    return good;
  endfunction

  function automatic string list_text(int values [$]);
    string text = "";
    foreach (values[i]) begin
      if (i > 0) text = {text, ", "};
      text = {text, $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  // First active line of a frame, with the stream in the same frame and at least at the given word
  task automatic wait_stream_ahead(int low);
    while (!(host.current && host.current_windows == 1 && !dma_stalled && dma_index >= low && dma_index <= 1400)) @(negedge clk);
  endtask

  task automatic expect_stream_frame(int low, int high, string what);
    if (dma_stalled || dma_index < low || dma_index > high) begin
      fail($sformatf("bench: stream at word %0d%s when %s was planned", dma_index, dma_stalled ? string'(" and stalled") : string'(""), what));
    end
  endtask

  // Stream frame with fb_rd_sof also on the given words. Every marked word starts a frame, so the engine runs a
  // frame up to each mark, and the frame from the last mark goes void at the next stream frame's word 0. While two
  // marked words wait in the input buffer, at most three more words are taken.
  task automatic extra_marks(int marks [$]);
    int words = host.bench_aw * host.bench_al;
    int first_mark;
    int first_frame;
    int first_wb;
    int pairs = 0;
    int expect_lengths [$];
    string seen;
    wait_stream_ahead(400);
    dma_mark_frame = dma_frames + 1;
    dma_marks = marks;
    first_mark = rd_sof_index.size();
    first_frame = frame_start_time.size();
    first_wb = wb_sof_index.size();
    expect_lengths.push_back(marks[0]);
    for (int i = 1; i < marks.size(); i++) expect_lengths.push_back(marks[i] - marks[i - 1]);
    expect_lengths.push_back(words - marks[marks.size() - 1]);
    expect_lengths.push_back(words);
    host.wait_frames(marks.size() + 3);
    host.wait_cycles(100);
    dma_mark_frame = -1;

    if (!wb_lengths(first_wb, expect_lengths, seen)) begin
      fail($sformatf("stream frame marked also on words %s: writeback frames of %s words, expected %s", list_text(marks), seen,
                     list_text(expect_lengths)));
    end

    // Two marked words held: mark j is word 0 of the j-th frame, so it stays in the buffer until that frame begins
    for (int j = 0; j < marks.size() + 1; j++) begin
      if (first_mark + j + 1 < rd_sof_index.size() && first_frame + j < frame_start_time.size() &&
          rd_sof_time[first_mark + j + 1] < frame_start_time[first_frame + j] - TAKE_LEAD) begin
        longint more = frame_start_taken[first_frame + j] - rd_sof_index[first_mark + j + 1] - 1;
        pairs++;
        if (more > 3) fail($sformatf("stream frame marked also on words %s: %0d words taken while marks %0d and %0d waited in the input buffer, expected at most 3",
                                     list_text(marks), more, j, j + 1));
      end
    end
    if (debug) begin
      for (int j = 0; j < marks.size() + 2 && first_mark + j < rd_sof_index.size() && first_frame + j < frame_start_time.size(); j++) begin
        $display("debug: mark %0d taken at cycle %0d as stream word %0d, its frame begins at cycle %0d, %0d words taken by %0d cycles before",
                 j, rd_sof_time[first_mark + j], rd_sof_index[first_mark + j], frame_start_time[first_frame + j],
                 frame_start_taken[first_frame + j], TAKE_LEAD);
      end
    end
    if (pairs == 0) fail($sformatf("bench: marks on words %s never waited two at a time", list_text(marks)));
    expect_error_bit(10, $sformatf("marks on words %s", list_text(marks)));
    $display("stream frame marked also on words %s: writeback frames of %s words, %0d times two marks waited", list_text(marks),
             seen, pairs);
  endtask

  // Stream frames in a row whose word n is held back past the frame start, with the sink held from the blanking
  // before the first of them into the normal frame after them. Each leaves n writeback words and its own frame
  // start in the buffer, and no number of frame starts fills it.
  task automatic short_frames(int sizes [$]);
    int words = host.bench_aw * host.bench_al;
    int first_wb;
    int expect_lengths [$];
    longint last_start;
    string seen;
    wait_stream_ahead(400);
    dma_release_in_frame = 1;
    dma_stall_at = sizes[0];
    host.wait_last_line(last_start);
    while (cycle < last_start + host.bench_lc + 200) @(negedge clk);
    sink_hold = 1;
    first_wb = wb_sof_index.size();
    foreach (sizes[i]) begin
      host.wait_frame();
      while (cycle < frame_start_time[$] + 150) @(negedge clk);
      if (!dma_stalled || dma_index != sizes[i]) fail($sformatf("bench: stream at word %0d%s, expected held at word %0d", dma_index, dma_stalled ? string'("") : string'(" and running"), sizes[i]));
      dma_release = 1;
      expect_lengths.push_back(sizes[i]);
      if (i + 1 < sizes.size()) begin
        while (dma_index <= 40) @(negedge clk);
        dma_stall_at = sizes[i + 1];
      end
    end
    host.wait_frame();
    while (cycle < frame_start_time[$] + 300) @(negedge clk);
    sink_hold = 0;
    dma_release_in_frame = 0;
    expect_lengths.push_back(words);
    host.wait_frame();
    host.wait_cycles(100);
    if (!wb_lengths(first_wb, expect_lengths, seen)) begin
      fail($sformatf("short stream frames of %s words held in the writeback buffer: writeback frames of %s words, expected %s",
                     list_text(sizes), seen, list_text(expect_lengths)));
    end
    expect_error_bit(8, $sformatf("short frames of %s words", list_text(sizes)));
    $display("short stream frames of %s words held in the writeback buffer: writeback frames of %s words", list_text(sizes), seen);
  endtask

  // Sink held from an empty buffer over a frame void at word n and the frame after it. The buffer takes 1,031 words
  // from empty, and a frame's first result needs two places, so after 1,030 results of the short frame the next
  // frame overflows at its first result, and after 1,029 at its second.
  task automatic first_result_places(int n);
    int words = host.bench_aw * host.bench_al;
    int first_wb;
    int expect_lengths [$];
    longint last_start;
    string seen;
    wait_stream_ahead(n + 9);
    dma_stall_at = n;
    host.wait_last_line(last_start);
    while (cycle < last_start + host.bench_lc + 200) @(negedge clk);
    sink_hold = 1;
    first_wb = wb_sof_index.size();
    host.wait_frame();
    overflow_epoch = mon_epoch;
    overflow_frame = mon_frame + 1;
    while (rec_ended[mon_ring] < host.bench_al) @(negedge clk);
    host.wait_cycles(100);
    dma_release = 1;
    host.wait_frame();
    while (cycle < frame_start_time[$] + 300) @(negedge clk);
    sink_hold = 0;
    host.wait_frames(2);
    host.wait_cycles(100);
    expect_lengths.push_back(n);
    if (n < 1030) expect_lengths.push_back(1030 - n);
    expect_lengths.push_back(words);
    if (!wb_lengths(first_wb, expect_lengths, seen)) begin
      fail($sformatf("sink held over a frame void at word %0d and the next: writeback frames of %s words, expected %s", n, seen,
                     list_text(expect_lengths)));
    end
    host.wait_safe(400);
    host.expect_status(32'h0000_0F02, 32'h0000_0300, $sformatf("frame void at word %0d with the sink held, then an overflow", n));
    host.reg_write(REG_STATUS, 32'h0000_0300);
    $display("sink held over a frame void at word %0d and the next: writeback frames of %s words", n, seen);
  endtask

  task automatic run_framing();
    int lengths [8] = '{2, 3, 2, 1, 2, 4, 2, 2};
    watchdog_cycles = 60000 + 90 * 4160;
    start_run(0, 5);
    host.program_modes(lengths);
    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
    enable_engine(1);
    host.wait_frame();
    host.traffic_frame(2, 1);

    // Marks inside the buffer's span, next to each other and apart
    extra_marks('{100, 300});
    host.traffic_frame(1, 1);
    extra_marks('{1, 2});
    extra_marks('{1, 2, 3, 4});
    extra_marks('{622, 625});
    host.traffic_frame(1, 1);
    extra_marks('{50, 1000});
    extra_marks('{1500, 1600});

    // Frame starts in the writeback buffer
    host.traffic_frame(1, 1);
    short_frames('{8, 8, 8});
    host.traffic_frame(1, 1);
    short_frames('{7, 1, 30, 2, 9});
    first_result_places(1030);
    first_result_places(1029);
    host.wait_frame();
    host.traffic_frame(1, 1);
    host.wait_frame();
    host.wait_safe(200);
    host.expect_status(32'h0000_0F01, 32'h1, "end of framing");
    finish_run();
    require_cases('{0, 5, 16});
  endtask

  // One process per run keeps each run's code apart
  bit test_ready = 0;

  function automatic void end_run();
    $display("rule cases: %s", model.case_summary());
    $display("SUMMARY %s: %0d frames checked (%0d void), %0d words, %0d frame ends, %0d AXI accesses, %0d cycles, %0d failures",
             test_name, frames_checked, void_frames, words_checked, updates_done, axi_accesses, cycle, host.failures);
    if (host.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", host.failures);
    $finish;
  endfunction

  initial begin
    wait (clock_ready);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    $display("run %s, seed %0d, clock %0.2f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "requests", "policies", "cutoff", "slots", "config", "errors", "axi",
                            "reset_mid", "reset_min", "collided", "framing"})) begin
      fail($sformatf("unknown test %s", test_name));
      end_run();
    end
    test_ready = 1;
  end

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "requests") begin
      run_requests();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "policies") begin
      run_policies();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "cutoff") begin
      run_cutoff();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "slots") begin
      run_slots();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "config") begin
      run_config();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "errors") begin
      run_errors();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "axi") begin
      run_axi();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_mid") begin
      run_reset_mid();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_min") begin
      run_reset_min();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "collided") begin
      run_collided();
      end_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "framing") begin
      run_framing();
      end_run();
    end
  end

endmodule
