// Input stream buffer between the frame-buffer read port and the sequencer.
// The read port is registered at the pins before any logic, together with the ready value that the word saw.
// Stream words are numbered as they arrive: even words go to u_inbuf0 and odd words to u_inbuf1 at row index[9:1],
// through one staging register per macro, and the macros alternate write cycles with read cycles, so a row write and a
// row read each move two words every two cycles whatever the gaps on the stream.
// The read side fills one output register per macro as far ahead as the sequencer's planned takes allow. The indices
// of the sof words in the buffer are kept in a list, and a discard drops every word before the oldest of them, or,
// when none is held, every word up to the next one that arrives.
module wfe_inbuf (
  input  logic        clk,
  input  logic        rst_n,

  // Frame-buffer read stream
  input  logic        fb_rd_valid,
  output logic        fb_rd_ready,
  input  logic [63:0] fb_rd_data,
  input  logic        fb_rd_sof,

  // Sequencer side
  input  logic        enable,
  input  logic        discard,
  input  logic        take,
  input  logic        take_plan,
  input  logic        take_plan_next,
  output logic        head_present,
  output logic        head_sof,
  output logic [63:0] head_data
);

  // The ready register sees the fill three cycles late (its own register, the pin register and the write
  // index), so it drops three words early
  localparam logic [10:0] READY_LIMIT = 11'd1021;

  // A correctly framed stream never has two sof words in the buffer, since a frame holds at least 2,400 words.
  // A faulty one can, and every sof word must stay in the list, so ready falls while two are held. The same three
  // cycles of latency let two more arrive after that, so the list holds four.
  localparam int SOF_DEPTH = 4;
  localparam logic [2:0] SOF_READY_LIMIT = 3'd2;

  logic             phase_write;
  logic             ready;
  logic             port_valid;
  logic             port_ready;
  logic [63:0]      port_data;
  logic             port_sof;
  logic             dropping;
  logic [10:0]      write_index;
  logic [10:0]      commit_index;
  logic [10:0]      read_index;
  logic [10:0]      loaded_index;
  logic [10:0]      consume_index;
  logic [2:0]       sof_count;
  logic [SOF_DEPTH-1:0][10:0] sof_index;
  logic [1:0]       stage_valid;
  logic [1:0][8:0]  stage_row;
  logic [1:0][63:0] stage_data;
  logic [1:0][63:0] sram_data;
  logic [1:0][63:0] out_data;

  logic             accept;
  logic             sof_arriving;
  logic             flush;
  logic             sof_held;
  logic             sof_push;
  logic             sof_pop;
  logic [2:0]       sof_remain;
  logic             store_word;
  logic [10:0]      discard_target;
  logic [10:0]      fill;
  logic [1:0]       write_now;
  logic [1:0]       write_count;
  logic [10:0]      committed;
  logic [10:0]      ahead;
  logic [2:0]       take_sum;
  logic             read_first;
  logic             read_second;
  logic [8:0]       read_next_row;
  logic [1:0]       read_now;
  logic [1:0][8:0]  read_row;
  logic [1:0]       read_count;
  logic [1:0][8:0]  sram_address;

  // Read port registers, with nothing in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_sof <= 1'b0;
    end else begin
      port_valid <= fb_rd_valid;
      port_ready <= ready;
      port_sof <= fb_rd_sof;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= fb_rd_data;
  end

  // Stream acceptance
  assign accept = port_valid & port_ready;
  assign sof_arriving = accept & port_sof;
  assign sof_held = sof_count != 3'd0;
  assign flush = discard & ~sof_held & ~sof_arriving;
  assign store_word = accept & (~dropping | port_sof) & ~flush;
  assign discard_target = sof_held ? sof_index[0] : write_index;
  assign fill = write_index - consume_index;
  assign fb_rd_ready = ready;

  // Row writes
  assign write_now = stage_valid & {2{phase_write}};
  assign write_count = {1'b0, write_now[0]} + {1'b0, write_now[1]};

  // Row reads, at most two words beyond the last planned take
  assign committed = commit_index - read_index;
  assign ahead = read_index - consume_index;
  assign take_sum = {2'b0, take_plan} + {2'b0, take_plan_next};
  assign read_first = ~phase_write & (committed != 11'd0) & (ahead[10:3] == 8'd0) & (ahead[2:0] <= take_sum + 3'd1);
  assign read_second = read_first & (committed[10:1] != 10'd0) & (ahead[2:0] <= take_sum);
  assign read_next_row = read_index[9:1] + 9'd1;
  assign read_now[0] = read_index[0] ? read_second : read_first;
  assign read_now[1] = read_index[0] ? read_first : read_second;
  assign read_row[0] = read_index[0] ? read_next_row : read_index[9:1];
  assign read_row[1] = read_index[9:1];
  assign read_count = {1'b0, read_first} + {1'b0, read_second};

  // Head word for the sequencer
  assign head_present = consume_index != loaded_index;
  assign head_sof = sof_held & (sof_index[0] == consume_index);

  // Sof list, oldest first
  assign sof_push = sof_arriving & store_word;
  assign sof_pop = take & head_sof;
  assign sof_remain = sof_count - {2'b0, sof_pop};
  assign head_data = consume_index[0] ? out_data[1] : out_data[0];

  // Macros
  assign sram_address[0] = phase_write ? stage_row[0] : read_row[0];
  assign sram_address[1] = phase_write ? stage_row[1] : read_row[1];

  wfe_sram_512x64 u_inbuf0 (
    .clk(clk),
    .enable(write_now[0] | read_now[0]),
    .write(phase_write),
    .address(sram_address[0]),
    .write_data(stage_data[0]),
    .write_mask({64{1'b1}}),
    .read_data(sram_data[0])
  );

  wfe_sram_512x64 u_inbuf1 (
    .clk(clk),
    .enable(write_now[1] | read_now[1]),
    .write(phase_write),
    .address(sram_address[1]),
    .write_data(stage_data[1]),
    .write_mask({64{1'b1}}),
    .read_data(sram_data[1])
  );

  // Pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_write <= 1'b0;
      ready <= 1'b0;
      dropping <= 1'b1;
      write_index <= '0;
      commit_index <= '0;
      read_index <= '0;
      loaded_index <= '0;
      consume_index <= '0;
      sof_count <= '0;
      sof_index <= '0;
      stage_valid <= '0;
      stage_row <= '0;
    end else begin
      phase_write <= ~phase_write;
      ready <= enable & (fill <= READY_LIMIT) & (sof_count < SOF_READY_LIMIT);

      if (flush) begin
        dropping <= 1'b1;
      end else if (sof_arriving) begin
        dropping <= 1'b0;
      end

      if (store_word) begin
        write_index <= write_index + 11'd1;
      end

      if (flush) begin
        commit_index <= write_index;
      end else begin
        commit_index <= commit_index + {9'd0, write_count};
      end

      if (discard) begin
        read_index <= discard_target;
        loaded_index <= discard_target;
        consume_index <= discard_target;
      end else begin
        read_index <= read_index + {9'd0, read_count};
        loaded_index <= read_index;
        if (take) begin
          consume_index <= consume_index + 11'd1;
        end
      end

      if (flush) begin
        sof_count <= '0;
      end else begin
        sof_count <= sof_remain + {2'b0, sof_push};
      end
      for (int entry = 0; entry < SOF_DEPTH; entry++) begin
        if (sof_push && sof_remain == 3'(entry)) begin
          sof_index[entry] <= write_index;
        end else if (sof_pop && entry < SOF_DEPTH - 1) begin
          sof_index[entry] <= sof_index[(entry + 1) % SOF_DEPTH];
        end
      end

      for (int p = 0; p < 2; p++) begin
        if (flush) begin
          stage_valid[p] <= 1'b0;
        end else if (store_word && write_index[0] == 1'(p)) begin
          stage_valid[p] <= 1'b1;
          stage_row[p] <= write_index[9:1];
        end else if (write_now[p]) begin
          stage_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Staging data
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (store_word && write_index[0] == 1'(p)) begin
        stage_data[p] <= port_data;
      end
    end
  end

  // Macro outputs, registered with nothing in front; a macro holds its output between reads
  always_ff @(posedge clk) begin
    out_data <= sram_data;
  end

endmodule
