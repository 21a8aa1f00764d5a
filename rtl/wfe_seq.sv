// Line sequencer: feeds the four lanes, collects their results and drives the north port and the writeback.
// The timing unit plans each cycle's lane operation ahead, and here the plan takes the input buffer's head word into
// the lane feed registers, or detects underrun and framing errors instead. Results are registered on arrival from
// each lane, aligned, and sent to the source driver and the writeback buffer, where an overflow is detected.
// Any error makes the rest of the frame void: no more pixel operations, code 00, no writeback, and a discard of the
// input up to the next sof word.
module wfe_seq (
  input  logic             clk,
  input  logic             rst_n,

  // Host controls and status
  input  logic             cfg_enable,
  input  logic [11:0]      cfg_line_cycles,
  input  logic [9:0]       cfg_active_words,
  input  logic [11:0]      cfg_frame_lines,
  input  logic [11:0]      cfg_active_lines,
  output logic             seq_running,
  output logic             seq_start,
  output logic             seq_void,
  output logic             seq_frame_end,
  output logic             seq_frame_void,
  output logic             seq_geom_error,
  output logic             seq_underrun,
  output logic             seq_overflow,
  output logic             seq_framing,

  // Table broadcast
  input  logic             table_valid,
  input  logic [2:0]       table_op,
  input  logic [15:0]      table_data,

  // Input buffer
  output logic             inbuf_enable,
  output logic             inbuf_discard,
  output logic             inbuf_take,
  output logic             inbuf_take_plan,
  output logic             inbuf_take_plan_next,
  input  logic             inbuf_head_present,
  input  logic             inbuf_head_sof,
  input  logic [63:0]      inbuf_head_data,

  // Lanes, index p is u_lane p
  output logic [3:0]       lane_in_valid,
  output logic [3:0][2:0]  lane_in_op,
  output logic [3:0][15:0] lane_in_data,
  input  logic [3:0]       lane_out_valid,
  input  logic [3:0]       lane_out_write,
  input  logic [3:0][1:0]  lane_out_code,
  input  logic [3:0][15:0] lane_out_state,

  // Writeback buffer
  output logic             wb_push_valid,
  output logic [63:0]      wb_push_data,
  output logic [3:0]       wb_push_strb,
  output logic             wb_push_sof,
  input  logic             wb_overflow,
  input  logic             wb_busy,

  // Source driver
  output logic [7:0]       src_code,
  output logic             src_line_valid,
  output logic             src_frame_start
);

  import wfe_pkg::*;

  // Lane feed to north output register, in cycles
  localparam int RESULT_DELAY = 8;

  logic                    running;
  logic                    starting;
  logic                    geom_error;
  logic                    plan_frame_end;
  logic                    plan_start;
  logic                    plan_line;
  logic                    plan_pixel;
  logic                    plan_first;
  logic [11:0]             plan_y;

  logic                    issue_frame_end;
  logic                    issue_start;
  logic                    issue_line;
  logic                    issue_pixel;
  logic                    issue_first;
  logic [11:0]             issue_y;
  logic                    frame_void;
  logic                    result_void;
  logic                    discard;
  logic [RESULT_DELAY-1:0] window_pipe;
  logic [RESULT_DELAY-1:0] first_pipe;
  logic [3:0]              collect_valid;
  logic [3:0]              collect_write;
  logic [3:0][1:0]         collect_code;
  logic [3:0][15:0]        collect_state;
  logic                    align_valid;
  logic [3:0]              align_write;
  logic [7:0]              align_code;
  logic [63:0]             align_state;

  logic                    feed_live;
  logic                    missing;
  logic                    misframed;
  logic                    take;
  logic                    push;
  logic                    error_now;
  logic                    result_window;

  // Frame and line timing
  wfe_seq_timing u_timing (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_enable(cfg_enable),
    .cfg_line_cycles(cfg_line_cycles),
    .cfg_active_words(cfg_active_words),
    .cfg_frame_lines(cfg_frame_lines),
    .cfg_active_lines(cfg_active_lines),
    .running(running),
    .starting(starting),
    .geom_error(geom_error),
    .plan_frame_end(plan_frame_end),
    .plan_start(plan_start),
    .plan_line(plan_line),
    .plan_pixel(plan_pixel),
    .plan_first(plan_first),
    .plan_y(plan_y)
  );

  // Head word checks
  assign feed_live = issue_pixel & ~frame_void;
  assign missing = feed_live & ~inbuf_head_present;
  assign misframed = feed_live & inbuf_head_present & (inbuf_head_sof != issue_first);
  assign take = feed_live & inbuf_head_present & (inbuf_head_sof == issue_first);

  // Writeback push and overflow
  assign push = align_valid & ~result_void;
  assign error_now = missing | misframed | wb_overflow;
  assign result_window = window_pipe[RESULT_DELAY-1];

  assign wb_push_valid = push;
  assign wb_push_data = align_state;
  assign wb_push_strb = align_write;
  assign wb_push_sof = first_pipe[RESULT_DELAY-1];

  // Input buffer control
  assign inbuf_enable = running;
  assign inbuf_discard = discard;
  assign inbuf_take = take;
  assign inbuf_take_plan = issue_pixel & ~frame_void;
  assign inbuf_take_plan_next = plan_pixel & ~frame_void;

  // Status
  // STATUS.running stays up after a stop until the writeback buffer has sent its last word, so that a host which
  // waits for it before closing the writeback channel loses no state word
  assign seq_running = running | wb_busy;
  assign seq_start = starting;
  assign seq_void = frame_void;
  assign seq_geom_error = geom_error;

  // Issue stage and frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_frame_end <= 1'b0;
      issue_start <= 1'b0;
      issue_line <= 1'b0;
      issue_pixel <= 1'b0;
      issue_first <= 1'b0;
      issue_y <= '0;
      frame_void <= 1'b0;
      result_void <= 1'b0;
      discard <= 1'b0;
      seq_frame_end <= 1'b0;
      seq_frame_void <= 1'b0;
      seq_underrun <= 1'b0;
      seq_framing <= 1'b0;
      seq_overflow <= 1'b0;
    end else begin
      issue_frame_end <= plan_frame_end;
      issue_start <= plan_start;
      issue_line <= plan_line;
      issue_pixel <= plan_pixel;
      issue_first <= plan_first;
      issue_y <= plan_y;

      if (issue_frame_end) begin
        frame_void <= 1'b0;
      end else if (error_now) begin
        frame_void <= 1'b1;
      end
      if (issue_frame_end) begin
        result_void <= 1'b0;
      end else if (wb_overflow) begin
        result_void <= 1'b1;
      end
      discard <= error_now | issue_start;

      seq_frame_end <= issue_frame_end;
      seq_frame_void <= issue_frame_end & (frame_void | error_now | issue_start);
      seq_underrun <= missing;
      seq_framing <= misframed;
      seq_overflow <= wb_overflow;
    end
  end

  // Lane feed registers, one set per lane. The lanes' valid and op bits are equal, and synthesis merged them into
  // one register that drove all four partitions round the quad (-0.43 ns in flat timing), so each lane's block is
  // kept: every partition gets its own copy, which the placer puts beside its pins.
  for (genvar p = 0; p < 4; p++) begin : g_feed
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_in_valid[p] <= 1'b0;
        lane_in_op[p] <= '0;
        lane_in_data[p] <= '0;
      end else begin
        if (issue_frame_end) begin
          lane_in_valid[p] <= 1'b1;
          lane_in_op[p] <= OP_FRAME_END;
          lane_in_data[p] <= '0;
        end else if (issue_line) begin
          lane_in_valid[p] <= 1'b1;
          lane_in_op[p] <= OP_LINE;
          lane_in_data[p] <= {4'd0, issue_y};
        end else if (take) begin
          lane_in_valid[p] <= 1'b1;
          lane_in_op[p] <= OP_PIXEL;
          lane_in_data[p] <= inbuf_head_data[16*p +: 16];
        end else if (table_valid) begin
          lane_in_valid[p] <= 1'b1;
          lane_in_op[p] <= table_op;
          lane_in_data[p] <= table_data;
        end else begin
          lane_in_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Window timing beside the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pipe <= '0;
      first_pipe <= '0;
    end else begin
      window_pipe <= {window_pipe[RESULT_DELAY-2:0], issue_pixel};
      first_pipe <= {first_pipe[RESULT_DELAY-2:0], issue_first};
    end
  end

  // Lane collect and alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_valid <= '0;
      collect_write <= '0;
      collect_code <= '0;
      collect_state <= '0;
      align_valid <= 1'b0;
      align_write <= '0;
      align_code <= '0;
      align_state <= '0;
    end else begin
      collect_valid <= lane_out_valid;
      collect_write <= lane_out_write;
      collect_code <= lane_out_code;
      collect_state <= lane_out_state;
      align_valid <= &collect_valid;
      align_write <= collect_write;
      align_code <= collect_code;
      align_state <= collect_state;
    end
  end

  // North output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_code <= '0;
      src_line_valid <= 1'b0;
      src_frame_start <= 1'b0;
    end else begin
      src_line_valid <= result_window;
      src_frame_start <= result_window & first_pipe[RESULT_DELAY-1];
      if (result_window & push & ~wb_overflow) begin
        src_code <= align_code;
      end else begin
        src_code <= '0;
      end
    end
  end

endmodule
