// The waveform engine's top level: four pixel lanes, the stream buffers, the
// sequencer and the control units. The lanes are hardened partitions, so every
// signal to or from a lane passes a register on each side of its pins.
module wfe
  import wfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk_phase,

  // Frame-buffer read stream
  input  logic        fb_rd_valid,
  output logic        fb_rd_ready,
  input  logic [63:0] fb_rd_data,
  input  logic        fb_rd_sof,

  // Frame-buffer writeback stream
  output logic        fb_wb_valid,
  input  logic        fb_wb_ready,
  output logic [63:0] fb_wb_data,
  output logic [3:0]  fb_wb_strb,
  output logic        fb_wb_sof,

  // Source driver
  output logic [7:0]  src_code,
  output logic        src_line_valid,
  output logic        src_frame_start,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Interrupts
  output logic        irq_slot_done,
  output logic        irq_error,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int COUNT_BITS = $clog2(NUM_SLOTS + 1);

  // Clocks and resets
  logic aclk;
  logic core_rst_n;
  logic [3:0] lane_rst_n;

  wfe_clock_gate u_aclk_gate (
    .clk(clk),
    .enable(aclk_phase),
    .test_enable(scan_en),
    .gated_clk(aclk)
  );

  wfe_reset_sync #(
    .STAGES(2)
  ) u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  wfe_reset_sync #(
    .STAGES(1)
  ) u_lane0_rst (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n[0])
  );

  wfe_reset_sync #(
    .STAGES(1)
  ) u_lane1_rst (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n[1])
  );

  wfe_reset_sync #(
    .STAGES(1)
  ) u_lane2_rst (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n[2])
  );

  wfe_reset_sync #(
    .STAGES(1)
  ) u_lane3_rst (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n[3])
  );

  // Host interface
  logic        write_request;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_done;
  logic        write_error;
  logic        read_request;
  logic [15:2] read_address;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_data;
  logic        slot_done_interrupt;
  logic        error_interrupt;

  wfe_axi u_axi (
    .aclk(aclk),
    .rst_n(core_rst_n),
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
    .slot_done_interrupt(slot_done_interrupt),
    .error_interrupt(error_interrupt),
    .irq_slot_done(irq_slot_done),
    .irq_error(irq_error),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_done(write_done),
    .write_error(write_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_done(read_done),
    .read_error(read_error),
    .read_data(read_data)
  );

  // Registers
  logic                 cfg_enable;
  logic [11:0]          cfg_line_cycles;
  logic [9:0]           cfg_active_words;
  logic [11:0]          cfg_frame_lines;
  logic [11:0]          cfg_active_lines;
  logic                 seq_running;
  logic                 seq_start;
  logic                 seq_void;
  logic                 seq_frame_end;
  logic                 seq_frame_void;
  logic                 seq_geom_error;
  logic                 seq_underrun;
  logic                 seq_overflow;
  logic                 seq_framing;
  logic                 submit_request;
  logic [11:0]          submit_x0;
  logic [11:0]          submit_x1;
  logic [11:0]          submit_y0;
  logic [11:0]          submit_y1;
  logic [2:0]           submit_mode;
  logic [1:0]           submit_policy;
  logic [5:0]           submit_length;
  logic                 submit_done;
  logic                 submit_accepted;
  logic [SLOT_BITS-1:0] submit_slot;
  logic [NUM_SLOTS-1:0] done_set;
  logic [NUM_SLOTS-1:0] slot_busy;
  logic                 collect_done;
  logic [NUM_SLOTS-1:0] collision_flags;
  logic [NUM_SLOTS-1:0] allocate_mask;
  logic                 slot_read_request;
  logic [SLOT_BITS-1:0] slot_read_index;
  logic                 slot_read_done;
  logic                 wave_request;
  logic                 wave_write;
  logic [2:0]           wave_mode;
  logic [8:0]           wave_word;
  logic                 wave_half;
  logic [31:0]          wave_write_data;
  logic [3:0]           wave_write_strobe;
  logic                 wave_done;
  logic                 wave_error;
  logic [31:0]          wave_read_data;

  // Slot table read port, shared by the host and the table builder
  logic [SLOT_BITS-1:0] slot_index;
  logic [11:0]          slot_x0;
  logic [11:0]          slot_x1;
  logic [11:0]          slot_y0;
  logic [11:0]          slot_y1;
  logic [2:0]           slot_mode;
  logic [1:0]           slot_policy;
  logic [5:0]           slot_length;
  logic [5:0]           slot_frame;
  logic [2:0]           slot_state;

  wfe_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_done(write_done),
    .write_error(write_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_done(read_done),
    .read_error(read_error),
    .read_data(read_data),
    .slot_done_interrupt(slot_done_interrupt),
    .error_interrupt(error_interrupt),
    .cfg_enable(cfg_enable),
    .cfg_line_cycles(cfg_line_cycles),
    .cfg_active_words(cfg_active_words),
    .cfg_frame_lines(cfg_frame_lines),
    .cfg_active_lines(cfg_active_lines),
    .seq_running(seq_running),
    .seq_start(seq_start),
    .seq_void(seq_void),
    .seq_frame_end(seq_frame_end),
    .seq_geom_error(seq_geom_error),
    .seq_underrun(seq_underrun),
    .seq_overflow(seq_overflow),
    .seq_framing(seq_framing),
    .submit_request(submit_request),
    .submit_x0(submit_x0),
    .submit_x1(submit_x1),
    .submit_y0(submit_y0),
    .submit_y1(submit_y1),
    .submit_mode(submit_mode),
    .submit_policy(submit_policy),
    .submit_length(submit_length),
    .submit_done(submit_done),
    .submit_accepted(submit_accepted),
    .submit_slot(submit_slot),
    .done_set(done_set),
    .slot_busy(slot_busy),
    .slot_read_request(slot_read_request),
    .slot_read_index(slot_read_index),
    .slot_read_done(slot_read_done),
    .slot_read_state(slot_state),
    .slot_read_mode(slot_mode),
    .slot_read_policy(slot_policy),
    .slot_read_frame(slot_frame),
    .slot_read_length(slot_length),
    .collect_done(collect_done),
    .collision_flags(collision_flags),
    .allocate_mask(allocate_mask),
    .wave_request(wave_request),
    .wave_write(wave_write),
    .wave_mode(wave_mode),
    .wave_word(wave_word),
    .wave_half(wave_half),
    .wave_write_data(wave_write_data),
    .wave_write_strobe(wave_write_strobe),
    .wave_done(wave_done),
    .wave_error(wave_error),
    .wave_read_data(wave_read_data)
  );

  // Slot table and frame-end update
  logic                  chain_start_valid;
  logic [31:0]           chain_start_data;
  logic                  chain_end_valid;
  logic [31:0]           chain_end_data;
  logic [7:0]            mode_in_use;
  logic                  tables_start;
  logic [NUM_SLOTS-1:0]  pending_mask;
  logic [NUM_SLOTS-1:0]  active_mask;
  logic [NUM_SLOTS-1:0]  last_mask;
  logic [COUNT_BITS-1:0] pending_count;
  logic [SLOT_BITS-1:0]  order_index;
  logic [SLOT_BITS-1:0]  order_slot;
  logic                  builder_read_request;
  logic [SLOT_BITS-1:0]  builder_read_index;

  wfe_slots u_slots (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .seq_frame_end(seq_frame_end),
    .seq_frame_void(seq_frame_void),
    .submit_request(submit_request),
    .submit_x0(submit_x0),
    .submit_x1(submit_x1),
    .submit_y0(submit_y0),
    .submit_y1(submit_y1),
    .submit_mode(submit_mode),
    .submit_policy(submit_policy),
    .submit_length(submit_length),
    .submit_done(submit_done),
    .submit_accepted(submit_accepted),
    .submit_slot(submit_slot),
    .done_set(done_set),
    .slot_busy(slot_busy),
    .mode_in_use(mode_in_use),
    .chain_start_valid(chain_start_valid),
    .chain_start_data(chain_start_data),
    .chain_end_valid(chain_end_valid),
    .chain_end_data(chain_end_data),
    .collect_done(collect_done),
    .collision_flags(collision_flags),
    .allocate_mask(allocate_mask),
    .tables_start(tables_start),
    .pending_mask(pending_mask),
    .active_mask(active_mask),
    .last_mask(last_mask),
    .pending_count(pending_count),
    .order_index(order_index),
    .order_slot(order_slot),
    .builder_read_request(builder_read_request),
    .builder_read_index(builder_read_index),
    .host_read_request(slot_read_request),
    .host_read_index(slot_read_index),
    .host_read_done(slot_read_done),
    .read_index(slot_index),
    .read_x0(slot_x0),
    .read_x1(slot_x1),
    .read_y0(slot_y0),
    .read_y1(slot_y1),
    .read_mode(slot_mode),
    .read_policy(slot_policy),
    .read_length(slot_length),
    .read_frame(slot_frame),
    .read_state(slot_state)
  );

  // Table builder and waveform memories
  logic [7:0]       wave_read_enable;
  logic [8:0]       wave_read_address;
  logic [63:0]      wave_west_data;
  logic [63:0]      wave_east_data;
  logic             table_valid;
  logic [2:0]       table_op;
  logic [15:0]      table_data;

  wfe_lutgen u_lutgen (
    .clk(clk),
    .rst_n(core_rst_n),
    .tables_start(tables_start),
    .pending_mask(pending_mask),
    .active_mask(active_mask),
    .last_mask(last_mask),
    .pending_count(pending_count),
    .order_index(order_index),
    .order_slot(order_slot),
    .slot_port_request(builder_read_request),
    .slot_port_index(builder_read_index),
    .read_index(slot_index),
    .read_x0(slot_x0),
    .read_x1(slot_x1),
    .read_y0(slot_y0),
    .read_y1(slot_y1),
    .read_mode(slot_mode),
    .read_policy(slot_policy),
    .read_frame(slot_frame),
    .read_state(slot_state),
    .wave_read_enable(wave_read_enable),
    .wave_read_address(wave_read_address),
    .wave_west_data(wave_west_data),
    .wave_east_data(wave_east_data),
    .table_valid(table_valid),
    .table_op(table_op),
    .table_data(table_data)
  );

  wfe_wave u_wave (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .builder_read_enable(wave_read_enable),
    .builder_read_address(wave_read_address),
    .west_builder_data(wave_west_data),
    .east_builder_data(wave_east_data),
    .host_request(wave_request),
    .host_write(wave_write),
    .host_mode(wave_mode),
    .host_word(wave_word),
    .host_half(wave_half),
    .host_write_data(wave_write_data),
    .host_write_strobe(wave_write_strobe),
    .host_done(wave_done),
    .host_error(wave_error),
    .host_read_data(wave_read_data),
    .mode_in_use(mode_in_use)
  );

  // Stream buffers
  logic        inbuf_enable;
  logic        inbuf_discard;
  logic        inbuf_take;
  logic        inbuf_take_plan;
  logic        inbuf_take_plan_next;
  logic        inbuf_head_present;
  logic        inbuf_head_sof;
  logic [63:0] inbuf_head_data;
  logic        wb_push_valid;
  logic [63:0] wb_push_data;
  logic [3:0]  wb_push_strb;
  logic        wb_push_sof;
  logic        wb_overflow;
  logic        wb_busy;

  wfe_inbuf u_inbuf (
    .clk(clk),
    .rst_n(core_rst_n),
    .fb_rd_valid(fb_rd_valid),
    .fb_rd_ready(fb_rd_ready),
    .fb_rd_data(fb_rd_data),
    .fb_rd_sof(fb_rd_sof),
    .enable(inbuf_enable),
    .discard(inbuf_discard),
    .take(inbuf_take),
    .take_plan(inbuf_take_plan),
    .take_plan_next(inbuf_take_plan_next),
    .head_present(inbuf_head_present),
    .head_sof(inbuf_head_sof),
    .head_data(inbuf_head_data)
  );

  wfe_wbbuf u_wbbuf (
    .clk(clk),
    .rst_n(core_rst_n),
    .push_valid(wb_push_valid),
    .push_data(wb_push_data),
    .push_strb(wb_push_strb),
    .push_sof(wb_push_sof),
    .overflow(wb_overflow),
    .busy(wb_busy),
    .fb_wb_valid(fb_wb_valid),
    .fb_wb_ready(fb_wb_ready),
    .fb_wb_data(fb_wb_data),
    .fb_wb_strb(fb_wb_strb),
    .fb_wb_sof(fb_wb_sof)
  );

  // Sequencer
  logic [3:0]       lane_in_valid;
  logic [3:0][2:0]  lane_in_op;
  logic [3:0][15:0] lane_in_data;
  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_out_write;
  logic [3:0][1:0]  lane_out_code;
  logic [3:0][15:0] lane_out_state;

  wfe_seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_line_cycles(cfg_line_cycles),
    .cfg_active_words(cfg_active_words),
    .cfg_frame_lines(cfg_frame_lines),
    .cfg_active_lines(cfg_active_lines),
    .seq_running(seq_running),
    .seq_start(seq_start),
    .seq_void(seq_void),
    .seq_frame_end(seq_frame_end),
    .seq_frame_void(seq_frame_void),
    .seq_geom_error(seq_geom_error),
    .seq_underrun(seq_underrun),
    .seq_overflow(seq_overflow),
    .seq_framing(seq_framing),
    .table_valid(table_valid),
    .table_op(table_op),
    .table_data(table_data),
    .inbuf_enable(inbuf_enable),
    .inbuf_discard(inbuf_discard),
    .inbuf_take(inbuf_take),
    .inbuf_take_plan(inbuf_take_plan),
    .inbuf_take_plan_next(inbuf_take_plan_next),
    .inbuf_head_present(inbuf_head_present),
    .inbuf_head_sof(inbuf_head_sof),
    .inbuf_head_data(inbuf_head_data),
    .lane_in_valid(lane_in_valid),
    .lane_in_op(lane_in_op),
    .lane_in_data(lane_in_data),
    .lane_out_valid(lane_out_valid),
    .lane_out_write(lane_out_write),
    .lane_out_code(lane_out_code),
    .lane_out_state(lane_out_state),
    .wb_push_valid(wb_push_valid),
    .wb_push_data(wb_push_data),
    .wb_push_strb(wb_push_strb),
    .wb_push_sof(wb_push_sof),
    .wb_overflow(wb_overflow),
    .wb_busy(wb_busy),
    .src_code(src_code),
    .src_line_valid(src_line_valid),
    .src_frame_start(src_frame_start)
  );

  // Pixel lanes
  // The frame-end chain runs u_lane0, u_lane1, u_lane3, u_lane2, so that every
  // hop joins neighbouring chain pins at the centre of the quad. The scan
  // chains follow the same order.
  logic        chain01_valid;
  logic [31:0] chain01_data;
  logic        chain13_valid;
  logic [31:0] chain13_data;
  logic        chain32_valid;
  logic [31:0] chain32_data;
  logic [3:0]  scan01;
  logic [3:0]  scan13;
  logic [3:0]  scan32;

  // Scan lockup latches between partitions
  // Each partition hangs on its own branch of the clock tree, so the scan
  // data leaving one is held through the low phase before the next samples
  // it, and shift keeps its hold margin whatever the skew between branches.
  logic [3:0]  scan_lockup_01;
  logic [3:0]  scan_lockup_13;
  logic [3:0]  scan_lockup_32;

  always_latch begin
    if (!clk) begin
      scan_lockup_01 <= scan01;
      scan_lockup_13 <= scan13;
      scan_lockup_32 <= scan32;
    end
  end

  wfe_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .lane_id(2'd0),
    .lane_in_valid(lane_in_valid[0]),
    .lane_in_op(lane_in_op[0]),
    .lane_in_data(lane_in_data[0]),
    .lane_out_valid(lane_out_valid[0]),
    .lane_out_write(lane_out_write[0]),
    .lane_out_code(lane_out_code[0]),
    .lane_out_state(lane_out_state[0]),
    .chain_in_valid(chain_start_valid),
    .chain_in_data(chain_start_data),
    .chain_out_valid(chain01_valid),
    .chain_out_data(chain01_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan01)
  );

  wfe_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .lane_id(2'd1),
    .lane_in_valid(lane_in_valid[1]),
    .lane_in_op(lane_in_op[1]),
    .lane_in_data(lane_in_data[1]),
    .lane_out_valid(lane_out_valid[1]),
    .lane_out_write(lane_out_write[1]),
    .lane_out_code(lane_out_code[1]),
    .lane_out_state(lane_out_state[1]),
    .chain_in_valid(chain01_valid),
    .chain_in_data(chain01_data),
    .chain_out_valid(chain13_valid),
    .chain_out_data(chain13_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_lockup_01),
    .scan_out(scan13)
  );

  wfe_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .lane_id(2'd3),
    .lane_in_valid(lane_in_valid[3]),
    .lane_in_op(lane_in_op[3]),
    .lane_in_data(lane_in_data[3]),
    .lane_out_valid(lane_out_valid[3]),
    .lane_out_write(lane_out_write[3]),
    .lane_out_code(lane_out_code[3]),
    .lane_out_state(lane_out_state[3]),
    .chain_in_valid(chain13_valid),
    .chain_in_data(chain13_data),
    .chain_out_valid(chain32_valid),
    .chain_out_data(chain32_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_lockup_13),
    .scan_out(scan32)
  );

  wfe_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .lane_id(2'd2),
    .lane_in_valid(lane_in_valid[2]),
    .lane_in_op(lane_in_op[2]),
    .lane_in_data(lane_in_data[2]),
    .lane_out_valid(lane_out_valid[2]),
    .lane_out_write(lane_out_write[2]),
    .lane_out_code(lane_out_code[2]),
    .lane_out_state(lane_out_state[2]),
    .chain_in_valid(chain32_valid),
    .chain_in_data(chain32_data),
    .chain_out_valid(chain_end_valid),
    .chain_out_data(chain_end_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_lockup_32),
    .scan_out(scan_out)
  );

endmodule
