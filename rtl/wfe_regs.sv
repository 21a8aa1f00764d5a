// Register file on the core clock
//
// A pending host request is a request toggle that differs from our done toggle. We serve one at a time, a write
// ahead of a read that arrives in the same cycle, and flip the matching done toggle when the access is complete.
// Plain registers finish in one cycle. A submission waits for the slot table, a SLOT_STATE read for the slot read
// port and a waveform access for the waveform memories.
module wfe_regs
  import wfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Host requests
  input  logic                 write_request,
  input  logic [15:2]          write_address,
  input  logic [31:0]          write_data,
  input  logic [3:0]           write_strobe,
  output logic                 write_done,
  output logic                 write_error,
  input  logic                 read_request,
  input  logic [15:2]          read_address,
  output logic                 read_done,
  output logic                 read_error,
  output logic [31:0]          read_data,

  // Interrupt levels
  output logic                 slot_done_interrupt,
  output logic                 error_interrupt,

  // Sequencer
  output logic                 cfg_enable,
  output logic [11:0]          cfg_line_cycles,
  output logic [9:0]           cfg_active_words,
  output logic [11:0]          cfg_frame_lines,
  output logic [11:0]          cfg_active_lines,
  input  logic                 seq_running,
  input  logic                 seq_start,
  input  logic                 seq_void,
  input  logic                 seq_frame_end,
  input  logic                 seq_geom_error,
  input  logic                 seq_underrun,
  input  logic                 seq_overflow,
  input  logic                 seq_framing,

  // Submission
  output logic                 submit_request,
  output logic [11:0]          submit_x0,
  output logic [11:0]          submit_x1,
  output logic [11:0]          submit_y0,
  output logic [11:0]          submit_y1,
  output logic [2:0]           submit_mode,
  output logic [1:0]           submit_policy,
  output logic [5:0]           submit_length,
  input  logic                 submit_done,
  input  logic                 submit_accepted,
  input  logic [SLOT_BITS-1:0] submit_slot,

  // Slot status
  input  logic [NUM_SLOTS-1:0] done_set,
  input  logic [NUM_SLOTS-1:0] slot_busy,
  output logic                 slot_read_request,
  output logic [SLOT_BITS-1:0] slot_read_index,
  input  logic                 slot_read_done,
  input  logic [2:0]           slot_read_state,
  input  logic [2:0]           slot_read_mode,
  input  logic [1:0]           slot_read_policy,
  input  logic [5:0]           slot_read_frame,
  input  logic [5:0]           slot_read_length,

  // Collision status
  input  logic                 collect_done,
  input  logic [NUM_SLOTS-1:0] collision_flags,
  input  logic [NUM_SLOTS-1:0] allocate_mask,

  // Waveform memory
  output logic                 wave_request,
  output logic                 wave_write,
  output logic [2:0]           wave_mode,
  output logic [8:0]           wave_word,
  output logic                 wave_half,
  output logic [31:0]          wave_write_data,
  output logic [3:0]           wave_write_strobe,
  input  logic                 wave_done,
  input  logic                 wave_error,
  input  logic [31:0]          wave_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5746_4502;
  localparam logic [15:0] VBLANK_VALUE = 16'(MIN_VBLANK);
  localparam logic [5:0] SLOTS_VALUE = 6'(NUM_SLOTS);

  // Register word indexes (byte offset / 4)
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CAPS = 10'h001;
  localparam logic [9:0] INDEX_CTRL = 10'h002;
  localparam logic [9:0] INDEX_STATUS = 10'h003;
  localparam logic [9:0] INDEX_DONE = 10'h004;
  localparam logic [9:0] INDEX_DONE_EN = 10'h005;
  localparam logic [9:0] INDEX_BUSY = 10'h006;
  localparam logic [9:0] INDEX_FRAME = 10'h007;
  localparam logic [9:0] INDEX_LINE_CYCLES = 10'h008;
  localparam logic [9:0] INDEX_ACTIVE_WORDS = 10'h009;
  localparam logic [9:0] INDEX_FRAME_LINES = 10'h00A;
  localparam logic [9:0] INDEX_ACTIVE_LINES = 10'h00B;
  localparam logic [9:0] INDEX_SUB_X = 10'h018;
  localparam logic [9:0] INDEX_SUB_Y = 10'h019;
  localparam logic [9:0] INDEX_SUB_MODE = 10'h01A;
  localparam logic [9:0] INDEX_SUBMIT = 10'h01B;
  localparam logic [9:0] INDEX_SUB_RESULT = 10'h01C;
  localparam logic [9:0] INDEX_COLLIDED = 10'h01D;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_SUBMIT,
    SERVE_SLOT,
    SERVE_WAVE
  } serve_t;

  serve_t serve_state;
  logic serving_write;

  // Host registers
  logic error_irq_enable;
  logic status_underrun;
  logic status_overflow;
  logic status_framing;
  logic status_geom_error;
  logic [NUM_SLOTS-1:0] done_bits;
  logic [NUM_SLOTS-1:0] done_enable;
  logic [NUM_SLOTS-1:0] collided_bits;
  logic [15:0] frame_count;
  logic [5:0] mode_length [8];
  logic [11:0] sub_x0;
  logic [11:0] sub_x1;
  logic [11:0] sub_y0;
  logic [11:0] sub_y1;
  logic [2:0] sub_mode;
  logic [1:0] sub_policy;
  logic sub_result_valid;
  logic [SLOT_BITS-1:0] sub_result_slot;

  // Request decode
  logic write_pending;
  logic read_pending;
  logic take_write;
  logic take_read;
  logic write_to_wave;
  logic write_to_registers;
  logic [9:0] write_index;
  logic read_from_wave;
  logic read_from_registers;
  logic [9:0] read_index;
  logic read_is_slot;

  assign write_pending = write_request != write_done;
  assign read_pending = read_request != read_done;
  assign take_write = (serve_state == SERVE_IDLE) && write_pending;
  assign take_read = (serve_state == SERVE_IDLE) && !write_pending && read_pending;

  assign write_to_wave = write_address[15];
  assign write_to_registers = write_address[15:12] == 4'd0;
  assign write_index = write_address[11:2];
  assign read_from_wave = read_address[15];
  assign read_from_registers = read_address[15:12] == 4'd0;
  assign read_index = read_address[11:2];
  assign read_is_slot = (read_index[9:5] == 5'd2) && (32'(read_index[4:0]) < NUM_SLOTS);

  // Write decode
  logic write_is_slot;
  logic write_is_mode_length;
  logic write_known;
  logic write_register;
  logic write_submit;
  logic mode_length_legal;
  logic submission_legal;

  assign write_is_slot = (write_index[9:5] == 5'd2) && (32'(write_index[4:0]) < NUM_SLOTS);
  assign write_is_mode_length = write_index[9:3] == 7'd2;
  assign mode_length_legal = (write_data[6:0] != 7'd0) && (write_data[6:0] <= 7'd64);

  always_comb begin
    case (write_index)
      INDEX_ID,
      INDEX_CAPS,
      INDEX_CTRL,
      INDEX_STATUS,
      INDEX_DONE,
      INDEX_DONE_EN,
      INDEX_BUSY,
      INDEX_FRAME,
      INDEX_LINE_CYCLES,
      INDEX_ACTIVE_WORDS,
      INDEX_FRAME_LINES,
      INDEX_ACTIVE_LINES,
      INDEX_SUB_X,
      INDEX_SUB_Y,
      INDEX_SUB_MODE,
      INDEX_SUBMIT,
      INDEX_SUB_RESULT,
      INDEX_COLLIDED: write_known = 1'b1;
      default: write_known = write_is_slot || write_is_mode_length;
    endcase
  end

  assign write_register = take_write && write_to_registers && write_known;
  assign write_submit = write_register && (write_index == INDEX_SUBMIT);

  assign submission_legal = (sub_x0 <= sub_x1)
                          && (sub_x1 <= 12'(MAX_X))
                          && (sub_y0 <= sub_y1)
                          && (sub_y1 <= 12'(MAX_Y))
                          && (sub_policy != 2'd3);

  // Submission fields
  assign submit_x0 = sub_x0;
  assign submit_x1 = sub_x1;
  assign submit_y0 = sub_y0;
  assign submit_y1 = sub_y1;
  assign submit_mode = sub_mode;
  assign submit_policy = sub_policy;
  assign submit_length = mode_length[sub_mode];

  // Waveform access fields
  assign wave_write = serving_write;
  assign wave_mode = serving_write ? write_address[14:12] : read_address[14:12];
  assign wave_word = serving_write ? write_address[11:3] : read_address[11:3];
  assign wave_half = serving_write ? write_address[2] : read_address[2];
  assign wave_write_data = write_data;
  assign wave_write_strobe = write_strobe;

  assign slot_read_index = read_index[SLOT_BITS-1:0];

  // Register read mux
  logic [31:0] register_value;
  logic register_readable;

  always_comb begin
    register_value = 32'd0;
    register_readable = 1'b1;
    case (read_index)
      INDEX_ID: register_value = ID_VALUE;
      INDEX_CAPS: register_value = {VBLANK_VALUE, 10'd0, SLOTS_VALUE};
      INDEX_CTRL: register_value = {30'd0, error_irq_enable, cfg_enable};
      INDEX_STATUS: register_value = {20'd0, status_geom_error, status_framing, status_overflow, status_underrun,
                                      6'd0, seq_void, seq_running};
      INDEX_DONE: register_value = 32'(done_bits);
      INDEX_DONE_EN: register_value = 32'(done_enable);
      INDEX_BUSY: register_value = 32'(slot_busy);
      INDEX_FRAME: register_value = {16'd0, frame_count};
      INDEX_LINE_CYCLES: register_value = {20'd0, cfg_line_cycles};
      INDEX_ACTIVE_WORDS: register_value = {22'd0, cfg_active_words};
      INDEX_FRAME_LINES: register_value = {20'd0, cfg_frame_lines};
      INDEX_ACTIVE_LINES: register_value = {20'd0, cfg_active_lines};
      INDEX_SUB_X: register_value = {4'd0, sub_x1, 4'd0, sub_x0};
      INDEX_SUB_Y: register_value = {4'd0, sub_y1, 4'd0, sub_y0};
      INDEX_SUB_MODE: register_value = {26'd0, sub_policy, 1'b0, sub_mode};
      INDEX_SUBMIT: register_value = 32'd0;
      INDEX_SUB_RESULT: register_value = {sub_result_valid, 26'd0, sub_result_slot};
      INDEX_COLLIDED: register_value = 32'(collided_bits);
      default: begin
        if (read_index[9:3] == 7'd2) begin
          register_value = {25'd0, 7'(mode_length[read_index[2:0]]) + 7'd1};
        end else begin
          register_value = 32'd0;
          register_readable = 1'b0;
        end
      end
    endcase
  end

  // Request service
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      serving_write <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
      read_done <= 1'b0;
      read_error <= 1'b0;
      read_data <= '0;
      submit_request <= 1'b0;
      slot_read_request <= 1'b0;
      wave_request <= 1'b0;
      sub_result_valid <= 1'b0;
      sub_result_slot <= '0;
    end else begin
      submit_request <= 1'b0;
      slot_read_request <= 1'b0;
      wave_request <= 1'b0;

      case (serve_state)
        SERVE_IDLE: begin
          if (take_write) begin
            serving_write <= 1'b1;
            if (write_to_wave) begin
              wave_request <= 1'b1;
              serve_state <= SERVE_WAVE;
            end else if (write_submit && submission_legal) begin
              submit_request <= 1'b1;
              serve_state <= SERVE_SUBMIT;
            end else begin
              write_done <= write_request;
              write_error <= !write_register
                          || write_submit
                          || (write_is_mode_length && !mode_length_legal);
            end
          end else if (take_read) begin
            serving_write <= 1'b0;
            if (read_from_wave) begin
              wave_request <= 1'b1;
              serve_state <= SERVE_WAVE;
            end else if (read_from_registers && read_is_slot) begin
              slot_read_request <= 1'b1;
              serve_state <= SERVE_SLOT;
            end else begin
              read_done <= read_request;
              read_error <= !(read_from_registers && register_readable);
              read_data <= (read_from_registers && register_readable) ? register_value : 32'd0;
            end
          end
        end

        SERVE_SUBMIT: begin
          if (submit_done) begin
            if (submit_accepted) begin
              sub_result_valid <= 1'b1;
              sub_result_slot <= submit_slot;
            end
            write_done <= write_request;
            write_error <= !submit_accepted;
            serve_state <= SERVE_IDLE;
          end
        end

        SERVE_SLOT: begin
          if (slot_read_done) begin
            read_done <= read_request;
            read_error <= 1'b0;
            read_data <= {2'd0, slot_read_length, 2'd0, slot_read_frame, 6'd0, slot_read_policy, 1'b0,
                          slot_read_mode, 1'b0, slot_read_state};
            serve_state <= SERVE_IDLE;
          end
        end

        SERVE_WAVE: begin
          if (wave_done) begin
            if (serving_write) begin
              write_done <= write_request;
              write_error <= wave_error;
            end else begin
              read_done <= read_request;
              read_error <= 1'b0;
              read_data <= wave_read_data;
            end
            serve_state <= SERVE_IDLE;
          end
        end

        default: serve_state <= SERVE_IDLE;
      endcase
    end
  end

  // Control, geometry and submission registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      error_irq_enable <= 1'b0;
      done_enable <= '0;
      cfg_line_cycles <= 12'd832;
      cfg_active_words <= 10'd800;
      cfg_frame_lines <= 12'd2410;
      cfg_active_lines <= 12'd2400;
      sub_x0 <= '0;
      sub_x1 <= '0;
      sub_y0 <= '0;
      sub_y1 <= '0;
      sub_mode <= '0;
      sub_policy <= '0;
      for (int m = 0; m < 8; m++) begin
        mode_length[m] <= 6'd0;
      end
    end else if (write_register) begin
      case (write_index)
        INDEX_CTRL: begin
          cfg_enable <= write_data[0];
          error_irq_enable <= write_data[1];
        end
        INDEX_DONE_EN: done_enable <= write_data[NUM_SLOTS-1:0];
        INDEX_LINE_CYCLES: cfg_line_cycles <= write_data[11:0];
        INDEX_ACTIVE_WORDS: cfg_active_words <= write_data[9:0];
        INDEX_FRAME_LINES: cfg_frame_lines <= write_data[11:0];
        INDEX_ACTIVE_LINES: cfg_active_lines <= write_data[11:0];
        INDEX_SUB_X: begin
          sub_x0 <= write_data[11:0];
          sub_x1 <= write_data[27:16];
        end
        INDEX_SUB_Y: begin
          sub_y0 <= write_data[11:0];
          sub_y1 <= write_data[27:16];
        end
        INDEX_SUB_MODE: begin
          sub_mode <= write_data[2:0];
          sub_policy <= write_data[5:4];
        end
        default: begin
          if (write_is_mode_length && mode_length_legal) begin
            mode_length[write_index[2:0]] <= 6'(write_data[6:0] - 7'd1);
          end
        end
      endcase
    end
  end

  // Sticky status and done bits; a set beats a clear in the same cycle
  logic clear_status;
  logic clear_done;

  assign clear_status = write_register && (write_index == INDEX_STATUS);
  assign clear_done = write_register && (write_index == INDEX_DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_underrun <= 1'b0;
      status_overflow <= 1'b0;
      status_framing <= 1'b0;
      status_geom_error <= 1'b0;
      done_bits <= '0;
      frame_count <= '0;
    end else begin
      status_underrun <= seq_underrun || (status_underrun && !(clear_status && write_data[8]));
      status_overflow <= seq_overflow || (status_overflow && !(clear_status && write_data[9]));
      status_framing <= seq_framing || (status_framing && !(clear_status && write_data[10]));
      status_geom_error <= seq_geom_error || (status_geom_error && !(clear_status && write_data[11]));

      if (clear_done) begin
        done_bits <= done_set | (done_bits & ~write_data[NUM_SLOTS-1:0]);
      end else begin
        done_bits <= done_set | done_bits;
      end

      frame_count <= (seq_start ? 16'd0 : frame_count) + 16'(seq_frame_end);
    end
  end

  // Collided bits; an allocation beats a set of the same slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collided_bits <= '0;
    end else begin
      collided_bits <= (collided_bits | (collision_flags & {NUM_SLOTS{collect_done}})) & ~allocate_mask;
    end
  end

  // Interrupt levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done_interrupt <= 1'b0;
      error_interrupt <= 1'b0;
    end else begin
      slot_done_interrupt <= |(done_bits & done_enable);
      error_interrupt <= error_irq_enable && (status_underrun || status_overflow || status_framing);
    end
  end

endmodule
