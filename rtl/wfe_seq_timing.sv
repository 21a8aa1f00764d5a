// Frame and line timing of the sequencer, three cycles ahead of the lane feed registers.
// The host geometry is checked in a two-stage pipeline and copied into the shadow registers at each frame-end
// command if it is legal. The line and cycle counters then plan, for every cycle, the operation that the lane feed
// registers will hold three cycles later, and the plan leaves this module registered.
module wfe_seq_timing (
  input  logic        clk,
  input  logic        rst_n,

  // Host controls
  input  logic        cfg_enable,
  input  logic [11:0] cfg_line_cycles,
  input  logic [9:0]  cfg_active_words,
  input  logic [11:0] cfg_frame_lines,
  input  logic [11:0] cfg_active_lines,

  // Sequence state
  output logic        running,
  output logic        starting,
  output logic        geom_error,

  // Plan, two cycles ahead of the lane feed registers
  output logic        plan_frame_end,
  output logic        plan_start,
  output logic        plan_line,
  output logic        plan_pixel,
  output logic        plan_first,
  output logic [11:0] plan_y
);

  import wfe_pkg::*;

  // Panel geometry
  localparam logic [11:0] RESET_LINE_LAST = 12'd831;
  localparam logic [11:0] RESET_PIXEL_LAST = 12'd807;
  localparam logic [11:0] RESET_FRAME_LAST = 12'd2409;
  localparam logic [11:0] RESET_BLANK_LAST = 12'd9;

  // First pixel operation of a line, after the line operation
  localparam logic [11:0] PIXEL_FIRST = 12'd8;

  logic [11:0] check_line_cycles;
  logic [9:0]  check_active_words;
  logic [11:0] check_frame_lines;
  logic [11:0] check_active_lines;
  logic [11:0] check_blank_lines;
  logic        check_simple_ok;
  logic [11:0] legal_line_cycles;
  logic [9:0]  legal_active_words;
  logic [11:0] legal_frame_lines;
  logic [11:0] legal_blank_lines;
  logic        legal_simple_ok;
  logic [17:0] blank_cycles_low;
  logic [17:0] blank_cycles_high;
  logic [15:0] frame_words_low;
  logic [15:0] frame_words_high;
  logic [23:0] blank_cycles;
  logic [21:0] frame_words;
  logic        legal;

  logic [11:0] line_last;
  logic [11:0] pixel_last;
  logic [11:0] frame_last;
  logic [11:0] blank_last;
  logic [11:0] line_cycle;
  logic [11:0] line_number;
  logic [11:0] active_y;
  logic        active;

  logic        start;
  logic        line_end;
  logic        frame_wrap;
  logic        active_begin;
  logic        load_shadow;
  logic        stop;

  // Geometry check: stage one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_line_cycles <= '0;
      check_active_words <= '0;
      check_frame_lines <= '0;
      check_active_lines <= '0;
      check_blank_lines <= '0;
      check_simple_ok <= 1'b0;
    end else begin
      check_line_cycles <= cfg_line_cycles;
      check_active_words <= cfg_active_words;
      check_frame_lines <= cfg_frame_lines;
      check_active_lines <= cfg_active_lines;
      check_blank_lines <= cfg_frame_lines - cfg_active_lines;
      check_simple_ok <= (cfg_active_words != 10'd0)
                       & (cfg_active_words <= 10'((MAX_X + 1) / 4))
                       & ({1'b0, cfg_line_cycles} >= {3'b0, cfg_active_words} + 13'(MIN_HBLANK))
                       & (cfg_active_lines != 12'd0)
                       & (cfg_active_lines <= 12'(MAX_Y + 1))
                       & (cfg_active_lines < cfg_frame_lines);
    end
  end

  // Geometry check: stage two, products split in halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      legal_line_cycles <= '0;
      legal_active_words <= '0;
      legal_frame_lines <= '0;
      legal_blank_lines <= '0;
      legal_simple_ok <= 1'b0;
      blank_cycles_low <= '0;
      blank_cycles_high <= '0;
      frame_words_low <= '0;
      frame_words_high <= '0;
    end else begin
      legal_line_cycles <= check_line_cycles;
      legal_active_words <= check_active_words;
      legal_frame_lines <= check_frame_lines;
      legal_blank_lines <= check_blank_lines;
      legal_simple_ok <= check_simple_ok;
      blank_cycles_low <= 18'(check_blank_lines[5:0]) * 18'(check_line_cycles);
      blank_cycles_high <= 18'(check_blank_lines[11:6]) * 18'(check_line_cycles);
      frame_words_low <= 16'(check_active_lines[5:0]) * 16'(check_active_words);
      frame_words_high <= 16'(check_active_lines[11:6]) * 16'(check_active_words);
    end
  end

  assign blank_cycles = 24'(blank_cycles_low) + {blank_cycles_high, 6'd0};
  assign frame_words = 22'(frame_words_low) + {frame_words_high, 6'd0};
  assign legal = legal_simple_ok & (blank_cycles >= 24'(MIN_VBLANK)) & (frame_words >= 22'(MIN_FRAME_WORDS));

  // Counters
  assign start = ~running & cfg_enable;
  assign line_end = line_cycle == line_last;
  assign frame_wrap = running & line_end & (line_number == frame_last);
  assign active_begin = running & line_end & (line_number == blank_last);
  assign load_shadow = start | frame_wrap;
  assign stop = active_begin & ~cfg_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_last <= RESET_LINE_LAST;
      pixel_last <= RESET_PIXEL_LAST;
      frame_last <= RESET_FRAME_LAST;
      blank_last <= RESET_BLANK_LAST;
      geom_error <= 1'b0;
    end else begin
      geom_error <= load_shadow & ~legal;
      if (load_shadow & legal) begin
        line_last <= legal_line_cycles - 12'd1;
        pixel_last <= {2'b0, legal_active_words} + PIXEL_FIRST - 12'd1;
        frame_last <= legal_frame_lines - 12'd1;
        blank_last <= legal_blank_lines - 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      starting <= 1'b0;
      line_cycle <= '0;
      line_number <= '0;
      active_y <= '0;
      active <= 1'b0;
    end else begin
      starting <= start;
      if (start) begin
        running <= 1'b1;
        line_cycle <= '0;
        line_number <= '0;
        active_y <= '0;
        active <= 1'b0;
      end else if (running) begin
        if (stop) begin
          running <= 1'b0;
        end
        if (line_end) begin
          line_cycle <= '0;
        end else begin
          line_cycle <= line_cycle + 12'd1;
        end
        if (frame_wrap) begin
          line_number <= '0;
          active <= 1'b0;
        end else if (line_end) begin
          line_number <= line_number + 12'd1;
        end
        if (active_begin) begin
          active <= 1'b1;
          active_y <= '0;
        end else if (line_end & active) begin
          active_y <= active_y + 12'd1;
        end
      end
    end
  end

  // Plan registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_frame_end <= 1'b0;
      plan_start <= 1'b0;
      plan_line <= 1'b0;
      plan_pixel <= 1'b0;
      plan_first <= 1'b0;
      plan_y <= '0;
    end else begin
      plan_frame_end <= running & (line_number == 12'd0) & (line_cycle == 12'd0);
      plan_start <= running & starting;
      plan_line <= running & active & (line_cycle == 12'd0);
      plan_pixel <= running & active & (line_cycle >= PIXEL_FIRST) & (line_cycle <= pixel_last);
      plan_first <= running & active & (active_y == 12'd0) & (line_cycle == PIXEL_FIRST);
      plan_y <= active_y;
    end
  end

endmodule
