// Writeback buffer between the sequencer's results and the frame-buffer writeback port.
// Results are numbered as they arrive and written like the input buffer's words: even words to u_wbbuf0 and odd
// words to u_wbbuf1, one staging register per macro, on the write cycles of a strict read/write alternation.
// Row reads are issued only against free places in a five-word queue, a two-entry skid buffer and the port register,
// so every cycle with fb_wb_ready high can move a word. A pixel whose strobe is clear is stored as UNWRITTEN, and the
// strobes are decoded from the data again as a word enters the queue. A frame's first result is stored after a MARK
// word, which takes a place of its own and sets the sof bit of the word behind it as the pair lands.
module wfe_wbbuf (
  input  logic        clk,
  input  logic        rst_n,

  // Results from the sequencer
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [3:0]  push_strb,
  input  logic        push_sof,
  output logic        overflow,
  output logic        busy,

  // Frame-buffer writeback stream
  output logic        fb_wb_valid,
  input  logic        fb_wb_ready,
  output logic [63:0] fb_wb_data,
  output logic [3:0]  fb_wb_strb,
  output logic        fb_wb_sof
);

  // A lane never writes an unowned state word whose target differs from its current level, because a completion
  // sets current to target and a release sets target to current. Two such words mark a pixel without a strobe and
  // the start of a frame.
  localparam logic [15:0] UNWRITTEN = 16'h0010;
  localparam logic [15:0] MARK = 16'h0020;
  localparam int QUEUE_DEPTH = 5;
  localparam logic [3:0] CREDIT_LIMIT = 4'(QUEUE_DEPTH + 2);

  logic             phase_write;
  logic [10:0]      write_index;
  logic [10:0]      commit_index;
  logic [10:0]      read_index;
  logic [1:0]       stage_valid;
  logic [1:0][8:0]  stage_row;
  logic [1:0][63:0] stage_data;
  logic [1:0][63:0] sram_data;
  logic [1:0][63:0] out_data;
  logic             hold_valid;
  logic [63:0]      hold_data;
  logic [1:0]       fetch_count;
  logic             fetch_first;
  logic [1:0]       land_count;
  logic             land_first;
  logic             mark_pending;
  logic [63:0]      queue_data [QUEUE_DEPTH];
  logic             queue_sof [QUEUE_DEPTH];
  logic [3:0]       queue_strb [QUEUE_DEPTH];
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic [2:0]       queue_count;
  logic [1:0][63:0] skid_data;
  logic [1:0][3:0]  skid_strb;
  logic [1:0]       skid_sof;
  logic             skid_write;
  logic             skid_read;
  logic [1:0]       skid_count;
  logic             port_valid;
  logic [63:0]      port_data;
  logic [3:0]       port_strb;
  logic             port_sof;

  logic [10:0]      held;
  logic             accept;
  logic             enter;
  logic [63:0]      enter_data;
  logic [63:0]      encoded;
  logic [1:0]       write_now;
  logic [1:0]       write_count;
  logic [10:0]      committed;
  logic [3:0]       in_flight;
  logic             read_first;
  logic             read_second;
  logic [10:0]      read_next_index;
  logic [1:0]       read_now;
  logic [1:0][8:0]  read_row;
  logic [1:0]       read_count;
  logic [1:0][8:0]  sram_address;
  logic [63:0]      land_word0;
  logic [63:0]      land_word1;
  logic             skid_fill;
  logic             port_free;
  logic             port_load;
  logic [63:0]      head_word;
  logic [3:0]       land_strb0;
  logic [3:0]       land_strb1;
  logic             land_mark0;
  logic             land_mark1;
  logic [1:0]       enqueue_count;
  logic [63:0]      enqueue_word;
  logic [3:0]       enqueue_strb;

  function automatic logic [2:0] queue_step(input logic [2:0] position, input logic [1:0] amount);
    logic [2:0] sum;
    sum = position + {1'b0, amount};
    return (sum >= 3'(QUEUE_DEPTH)) ? sum - 3'(QUEUE_DEPTH) : sum;
  endfunction

  // Result acceptance
  // A frame's first result needs two places, one for its MARK. The MARK enters the staging first and the result
  // waits in the hold register, which empties in the next cycle without a result. A frame's first result comes
  // after the vertical blanking, when the hold is always empty.
  assign held = (write_index - read_index) + {10'd0, hold_valid};
  assign overflow = push_valid & (push_sof ? (held >= 11'd1023) : (held == 11'd1024));
  assign accept = push_valid & ~overflow;
  assign enter = hold_valid | accept;
  assign enter_data = hold_valid ? hold_data : (push_sof ? {48'd0, MARK} : encoded);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      encoded[16*p +: 16] = push_strb[p] ? push_data[16*p +: 16] : UNWRITTEN;
    end
  end

  // Row writes
  assign write_now = stage_valid & {2{phase_write}};
  assign write_count = {1'b0, write_now[0]} + {1'b0, write_now[1]};

  // Row reads against free places after the macros
  assign committed = commit_index - read_index;
  assign in_flight = {1'b0, queue_count} + {2'b0, skid_count} + {3'b0, port_valid} + {2'b0, fetch_count}
                   + {2'b0, land_count};
  assign read_first = ~phase_write & (committed != 11'd0) & (in_flight < CREDIT_LIMIT);
  assign read_second = read_first & (committed[10:1] != 10'd0) & (in_flight < CREDIT_LIMIT - 4'd1);
  assign read_next_index = read_index + 11'd1;
  assign read_now[0] = read_index[0] ? read_second : read_first;
  assign read_now[1] = read_index[0] ? read_first : read_second;
  assign read_row[0] = read_index[0] ? read_next_index[9:1] : read_index[9:1];
  assign read_row[1] = read_index[9:1];
  assign read_count = {1'b0, read_first} + {1'b0, read_second};

  // Macros
  assign sram_address[0] = phase_write ? stage_row[0] : read_row[0];
  assign sram_address[1] = phase_write ? stage_row[1] : read_row[1];

  wfe_sram_512x64 u_wbbuf0 (
    .clk(clk),
    .enable(write_now[0] | read_now[0]),
    .write(phase_write),
    .address(sram_address[0]),
    .write_data(stage_data[0]),
    .write_mask({64{1'b1}}),
    .read_data(sram_data[0])
  );

  wfe_sram_512x64 u_wbbuf1 (
    .clk(clk),
    .enable(write_now[1] | read_now[1]),
    .write(phase_write),
    .address(sram_address[1]),
    .write_data(stage_data[1]),
    .write_mask({64{1'b1}}),
    .read_data(sram_data[1])
  );

  // Queue, skid buffer and port
  // fb_wb_ready arrives late and the port register is wide, so the port loads only from the skid entries, which the
  // queue fills on registered counts alone. The port valid, the skid read pointer and count and the port's data
  // select are all that fb_wb_ready reaches.
  assign land_word0 = land_first ? out_data[1] : out_data[0];
  assign land_word1 = land_first ? out_data[0] : out_data[1];
  assign head_word = queue_data[queue_head];
  assign skid_fill = (queue_count != 3'd0) & (skid_count != 2'd2);
  assign port_free = ~port_valid | fb_wb_ready;
  assign port_load = port_free & (skid_count != 2'd0);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      land_strb0[p] = land_word0[16*p +: 16] != UNWRITTEN;
      land_strb1[p] = land_word1[16*p +: 16] != UNWRITTEN;
    end
  end

  // MARK words leave the stream here; a MARK is always followed by its frame's first result
  assign land_mark0 = (land_count != 2'd0) & (land_word0[15:0] == MARK);
  assign land_mark1 = (land_count == 2'd2) & (land_word1[15:0] == MARK);
  assign enqueue_count = land_count - {1'b0, land_mark0} - {1'b0, land_mark1};
  assign enqueue_word = land_mark0 ? land_word1 : land_word0;
  assign enqueue_strb = land_mark0 ? land_strb1 : land_strb0;

  assign fb_wb_valid = port_valid;
  assign fb_wb_data = port_data;
  assign fb_wb_strb = port_strb;
  assign fb_wb_sof = port_sof;

  // Pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_write <= 1'b0;
      write_index <= '0;
      commit_index <= '0;
      read_index <= '0;
      stage_valid <= '0;
      stage_row <= '0;
      hold_valid <= 1'b0;
      fetch_count <= '0;
      fetch_first <= 1'b0;
      land_count <= '0;
      land_first <= 1'b0;
      mark_pending <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
      port_valid <= 1'b0;
      port_data <= '0;
      port_strb <= '0;
      port_sof <= 1'b0;
      busy <= 1'b0;
    end else begin
      phase_write <= ~phase_write;

      hold_valid <= hold_valid ? accept : (accept & push_sof);
      if (enter) begin
        write_index <= write_index + 11'd1;
      end
      commit_index <= commit_index + {9'd0, write_count};
      read_index <= read_index + {9'd0, read_count};

      for (int p = 0; p < 2; p++) begin
        if (enter && write_index[0] == 1'(p)) begin
          stage_valid[p] <= 1'b1;
          stage_row[p] <= write_index[9:1];
        end else if (write_now[p]) begin
          stage_valid[p] <= 1'b0;
        end
      end

      fetch_count <= read_count;
      fetch_first <= read_index[0];
      land_count <= fetch_count;
      land_first <= fetch_first;
      if (land_count == 2'd2) begin
        mark_pending <= land_mark1;
      end else if (land_count == 2'd1) begin
        mark_pending <= land_mark0;
      end

      queue_tail <= queue_step(queue_tail, enqueue_count);
      queue_head <= queue_step(queue_head, {1'b0, skid_fill});
      queue_count <= queue_count + {1'b0, enqueue_count} - {2'b0, skid_fill};

      if (skid_fill) begin
        skid_write <= ~skid_write;
      end
      if (port_load) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count + {1'b0, skid_fill} - {1'b0, port_load};

      if (port_free) begin
        port_valid <= skid_count != 2'd0;
      end
      if (port_load) begin
        port_data <= skid_data[skid_read];
        port_strb <= skid_strb[skid_read];
        port_sof <= skid_sof[skid_read];
      end

      busy <= (held != 11'd0) | (fetch_count != 2'd0) | (land_count != 2'd0) | (queue_count != 3'd0)
            | (skid_count != 2'd0) | port_valid;
    end
  end

  // Skid entries
  always_ff @(posedge clk) begin
    if (skid_fill) begin
      skid_data[skid_write] <= head_word;
      skid_strb[skid_write] <= queue_strb[queue_head];
      skid_sof[skid_write] <= queue_sof[queue_head];
    end
  end

  // Staging data and hold
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (enter && write_index[0] == 1'(p)) begin
        stage_data[p] <= enter_data;
      end
    end
    if (accept && (hold_valid || push_sof)) begin
      hold_data <= encoded;
    end
  end

  // Macro outputs, registered with nothing in front
  always_ff @(posedge clk) begin
    out_data <= sram_data;
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (enqueue_count != 2'd0) begin
      queue_data[queue_tail] <= enqueue_word;
      queue_strb[queue_tail] <= enqueue_strb;
      queue_sof[queue_tail] <= land_mark0 | mark_pending;
    end
    if (enqueue_count == 2'd2) begin
      queue_data[queue_step(queue_tail, 2'd1)] <= land_word1;
      queue_strb[queue_step(queue_tail, 2'd1)] <= land_strb1;
      queue_sof[queue_step(queue_tail, 2'd1)] <= 1'b0;
    end
  end

endmodule
