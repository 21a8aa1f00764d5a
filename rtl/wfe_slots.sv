// Slot table, allocator, submission order and frame-end update
//
// A submission takes the lowest FREE slot, chosen a cycle before the slot loads, and is appended to the order list,
// which keeps every SUBMITTED and PENDING slot oldest first. At each frame-end command we mark the SUBMITTED slots
// for promotion, send one zero chain word per slot 16 cycles later and collect the returning counts and collision
// flags. Every slot's next step is then registered in one cycle and applied in the next, the order list is
// compacted one entry a cycle, and the table builder is started.
module wfe_slots
  import wfe_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(NUM_SLOTS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Frame timing
  input  logic                  seq_frame_end,
  input  logic                  seq_frame_void,

  // Submission
  input  logic                  submit_request,
  input  logic [11:0]           submit_x0,
  input  logic [11:0]           submit_x1,
  input  logic [11:0]           submit_y0,
  input  logic [11:0]           submit_y1,
  input  logic [2:0]            submit_mode,
  input  logic [1:0]            submit_policy,
  input  logic [5:0]            submit_length,
  output logic                  submit_done,
  output logic                  submit_accepted,
  output logic [SLOT_BITS-1:0]  submit_slot,

  // Slot status
  output logic [NUM_SLOTS-1:0]  done_set,
  output logic [NUM_SLOTS-1:0]  slot_busy,
  output logic [7:0]            mode_in_use,

  // Chain
  output logic                  chain_start_valid,
  output logic [31:0]           chain_start_data,
  input  logic                  chain_end_valid,
  input  logic [31:0]           chain_end_data,

  // Collision status
  output logic                  collect_done,
  output logic [NUM_SLOTS-1:0]  collision_flags,
  output logic [NUM_SLOTS-1:0]  allocate_mask,

  // Table builder
  output logic                  tables_start,
  output logic [NUM_SLOTS-1:0]  pending_mask,
  output logic [NUM_SLOTS-1:0]  active_mask,
  output logic [NUM_SLOTS-1:0]  last_mask,
  output logic [COUNT_BITS-1:0] pending_count,
  input  logic [SLOT_BITS-1:0]  order_index,
  output logic [SLOT_BITS-1:0]  order_slot,

  // Slot read port
  input  logic                  builder_read_request,
  input  logic [SLOT_BITS-1:0]  builder_read_index,
  input  logic                  host_read_request,
  input  logic [SLOT_BITS-1:0]  host_read_index,
  output logic                  host_read_done,
  output logic [SLOT_BITS-1:0]  read_index,
  output logic [11:0]           read_x0,
  output logic [11:0]           read_x1,
  output logic [11:0]           read_y0,
  output logic [11:0]           read_y1,
  output logic [2:0]            read_mode,
  output logic [1:0]            read_policy,
  output logic [5:0]            read_length,
  output logic [5:0]            read_frame,
  output logic [2:0]            read_state
);

  localparam int CHAIN_DELAY = 16;

  typedef enum logic [2:0] {
    WORK_IDLE,
    WORK_DELAY,
    WORK_CHAIN,
    WORK_RETURN,
    WORK_UPDATE,
    WORK_COMPACT,
    WORK_DECIDE
  } work_t;

  // Step of one slot at the frame-end update
  typedef enum logic [2:0] {
    STEP_NONE,
    STEP_RETIRE,
    STEP_ACTIVATE,
    STEP_ADVANCE,
    STEP_FREE,
    STEP_PROMOTE
  } step_t;

  // Slot table
  logic [11:0] entry_x0 [NUM_SLOTS];
  logic [11:0] entry_x1 [NUM_SLOTS];
  logic [11:0] entry_y0 [NUM_SLOTS];
  logic [11:0] entry_y1 [NUM_SLOTS];
  logic [2:0] entry_mode [NUM_SLOTS];
  logic [1:0] entry_policy [NUM_SLOTS];
  logic [5:0] entry_length [NUM_SLOTS];
  logic [2:0] slot_state [NUM_SLOTS];
  logic [5:0] slot_frame [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] promote;
  logic [NUM_SLOTS-1:0] count_nonzero;
  logic [NUM_SLOTS-1:0] collision;

  // Order list
  logic [SLOT_BITS-1:0] order_list [NUM_SLOTS];
  logic [COUNT_BITS-1:0] order_count;

  // Frame-end work
  work_t work_state;
  logic frame_void;
  logic [4:0] delay_count;
  logic [COUNT_BITS-1:0] send_count;
  logic [COUNT_BITS-1:0] receive_count;
  logic end_valid;
  logic end_collision;
  logic end_count_nonzero;
  step_t slot_step [NUM_SLOTS];
  logic [COUNT_BITS-1:0] compact_read;
  logic [COUNT_BITS-1:0] compact_write;
  logic [COUNT_BITS-1:0] compact_pending;

  // Per-slot decode
  logic [NUM_SLOTS-1:0] is_free;
  logic [NUM_SLOTS-1:0] is_submitted;
  logic [NUM_SLOTS-1:0] is_pending;
  logic [NUM_SLOTS-1:0] is_active;
  logic [NUM_SLOTS-1:0] is_last;
  logic [NUM_SLOTS-1:0] keep;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      is_free[s] = slot_state[s] == SLOT_FREE;
      is_submitted[s] = slot_state[s] == SLOT_SUBMITTED;
      is_pending[s] = slot_state[s] == SLOT_PENDING;
      is_active[s] = slot_state[s] == SLOT_ACTIVE;
      is_last[s] = slot_frame[s] == entry_length[s];
      keep[s] = is_submitted[s] || is_pending[s];
    end
  end

  // Allocator
  // The choice of slot is registered before the entry clock gates see it. No choice is made in the update and
  // compaction cycles, so a chosen slot is still FREE when it loads and the order list is not being rewritten.
  logic submit_waiting;
  logic submit_allowed;
  logic free_found;
  logic [SLOT_BITS-1:0] free_slot;
  logic allocate_pending;
  logic allocate_found;
  logic [SLOT_BITS-1:0] allocate_slot;
  logic allocate;
  logic [NUM_SLOTS-1:0] load_entry;

  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (is_free[s]) begin
        free_found = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  assign submit_allowed = (work_state != WORK_UPDATE) && (work_state != WORK_COMPACT);
  assign allocate = allocate_pending && allocate_found;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      load_entry[s] = allocate && (allocate_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      submit_waiting <= 1'b0;
      allocate_pending <= 1'b0;
      allocate_found <= 1'b0;
      allocate_slot <= '0;
      submit_done <= 1'b0;
      submit_accepted <= 1'b0;
      submit_slot <= '0;
    end else begin
      allocate_pending <= 1'b0;
      submit_done <= 1'b0;
      if (submit_request) begin
        submit_waiting <= 1'b1;
      end else if (submit_waiting && submit_allowed) begin
        submit_waiting <= 1'b0;
        allocate_pending <= 1'b1;
        allocate_found <= free_found;
        allocate_slot <= free_slot;
      end
      if (allocate_pending) begin
        submit_done <= 1'b1;
        submit_accepted <= allocate_found;
        submit_slot <= allocate_slot;
      end
    end
  end

  // Entry banks load only at allocation, so each slot gets its own clock gate
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_entry
    logic entry_clk;

    wfe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load_entry[s]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [11:0] x0;
    logic [11:0] x1;
    logic [11:0] y0;
    logic [11:0] y1;
    logic [2:0] mode;
    logic [1:0] policy;
    logic [5:0] length;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        x0 <= '0;
        x1 <= '0;
        y0 <= '0;
        y1 <= '0;
        mode <= '0;
        policy <= '0;
        length <= '0;
      end else begin
        x0 <= submit_x0;
        x1 <= submit_x1;
        y0 <= submit_y0;
        y1 <= submit_y1;
        mode <= submit_mode;
        policy <= submit_policy;
        length <= submit_length;
      end
    end

    assign entry_x0[s] = x0;
    assign entry_x1[s] = x1;
    assign entry_y0[s] = y0;
    assign entry_y1[s] = y1;
    assign entry_mode[s] = mode;
    assign entry_policy[s] = policy;
    assign entry_length[s] = length;
  end

  // Frame-end update
  // Each slot's step is decided from the returned chain words and registered, and the steps are applied in the
  // next cycle. A slot loaded by a submission in between was FREE when its step was decided, so its step is none.
  logic update;

  assign update = (work_state == WORK_UPDATE) && !frame_void;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_step[s] <= STEP_NONE;
      end
    end else if (work_state == WORK_DECIDE) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_step[s] <= STEP_NONE;
        if (is_pending[s]) begin
          if ((entry_policy[s] == POLICY_DEFER) && collision[s]) begin
            slot_step[s] <= STEP_NONE;
          end else if (!count_nonzero[s]) begin
            slot_step[s] <= STEP_RETIRE;
          end else begin
            slot_step[s] <= STEP_ACTIVATE;
          end
        end else if (is_active[s]) begin
          if (is_last[s] || !count_nonzero[s]) begin
            slot_step[s] <= STEP_RETIRE;
          end else begin
            slot_step[s] <= STEP_ADVANCE;
          end
        end else if (slot_state[s] == SLOT_QUARANTINE) begin
          slot_step[s] <= STEP_FREE;
        end else if (is_submitted[s] && promote[s]) begin
          slot_step[s] <= STEP_PROMOTE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_frame[s] <= '0;
      end
      done_set <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        done_set[s] <= update && (slot_step[s] == STEP_RETIRE);
        if (load_entry[s]) begin
          slot_state[s] <= SLOT_SUBMITTED;
          slot_frame[s] <= '0;
        end else if (update) begin
          case (slot_step[s])
            STEP_RETIRE: slot_state[s] <= SLOT_QUARANTINE;
            STEP_ACTIVATE: begin
              slot_state[s] <= SLOT_ACTIVE;
              slot_frame[s] <= '0;
            end
            STEP_ADVANCE: slot_frame[s] <= slot_frame[s] + 6'd1;
            STEP_FREE: slot_state[s] <= SLOT_FREE;
            STEP_PROMOTE: slot_state[s] <= SLOT_PENDING;
            default: ;
          endcase
        end
      end
    end
  end

  // Order list append and compaction
  // Compaction reads the old list one entry a cycle into a register, looks up whether that slot stays in a second
  // register, and writes the kept entries back from the front. Writes trail reads, so no unread entry is lost.
  logic compact_issue;
  logic compact_read_valid;
  logic [SLOT_BITS-1:0] compact_read_slot;
  logic compact_keep_valid;
  logic compact_keep;
  logic compact_keep_pending;
  logic [SLOT_BITS-1:0] compact_keep_slot;
  logic compact_busy;

  assign compact_issue = (work_state == WORK_COMPACT) && (compact_read != order_count);
  assign compact_busy = compact_issue || compact_read_valid || compact_keep_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compact_read_valid <= 1'b0;
      compact_read_slot <= '0;
      compact_keep_valid <= 1'b0;
      compact_keep <= 1'b0;
      compact_keep_pending <= 1'b0;
      compact_keep_slot <= '0;
    end else begin
      compact_read_valid <= compact_issue;
      compact_read_slot <= order_list[SLOT_BITS'(compact_read)];
      compact_keep_valid <= compact_read_valid;
      compact_keep <= keep[compact_read_slot];
      compact_keep_pending <= is_pending[compact_read_slot];
      compact_keep_slot <= compact_read_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_SLOTS; k++) begin
        order_list[k] <= '0;
      end
      order_count <= '0;
      order_slot <= '0;
    end else begin
      order_slot <= order_list[order_index];
      if (allocate) begin
        order_list[SLOT_BITS'(order_count)] <= allocate_slot;
        order_count <= order_count + 1'b1;
      end else if (compact_keep_valid && compact_keep) begin
        order_list[SLOT_BITS'(compact_write)] <= compact_keep_slot;
      end else if ((work_state == WORK_COMPACT) && !compact_busy) begin
        order_count <= compact_write;
      end
    end
  end

  // Frame-end sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_state <= WORK_IDLE;
      frame_void <= 1'b0;
      promote <= '0;
      delay_count <= '0;
      send_count <= '0;
      chain_start_valid <= 1'b0;
      compact_read <= '0;
      compact_write <= '0;
      compact_pending <= '0;
      pending_count <= '0;
      tables_start <= 1'b0;
    end else begin
      tables_start <= 1'b0;
      case (work_state)
        WORK_IDLE: begin
          if (seq_frame_end) begin
            promote <= is_submitted;
            frame_void <= seq_frame_void;
            delay_count <= '0;
            work_state <= WORK_DELAY;
          end
        end

        WORK_DELAY: begin
          delay_count <= delay_count + 5'd1;
          if (delay_count == 5'(CHAIN_DELAY - 2)) begin
            chain_start_valid <= 1'b1;
            send_count <= '0;
            work_state <= WORK_CHAIN;
          end
        end

        WORK_CHAIN: begin
          send_count <= send_count + 1'b1;
          if (send_count == COUNT_BITS'(NUM_SLOTS - 1)) begin
            chain_start_valid <= 1'b0;
            work_state <= WORK_RETURN;
          end
        end

        WORK_RETURN: begin
          if (receive_count == COUNT_BITS'(NUM_SLOTS)) begin
            work_state <= WORK_DECIDE;
          end
        end

        WORK_DECIDE: begin
          work_state <= WORK_UPDATE;
        end

        WORK_UPDATE: begin
          compact_read <= '0;
          compact_write <= '0;
          compact_pending <= '0;
          work_state <= WORK_COMPACT;
        end

        WORK_COMPACT: begin
          if (compact_issue) begin
            compact_read <= compact_read + 1'b1;
          end
          if (compact_keep_valid && compact_keep) begin
            compact_write <= compact_write + 1'b1;
          end
          if (compact_keep_valid && compact_keep_pending) begin
            compact_pending <= compact_pending + 1'b1;
          end
          if (!compact_busy) begin
            pending_count <= compact_pending;
            tables_start <= 1'b1;
            work_state <= WORK_IDLE;
          end
        end

        default: work_state <= WORK_IDLE;
      endcase
    end
  end

  assign chain_start_data = 32'd0;

  // Chain return, registered at the input because it comes from the far lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_collision <= 1'b0;
      end_count_nonzero <= 1'b0;
      receive_count <= '0;
      count_nonzero <= '0;
      collision <= '0;
    end else begin
      end_valid <= chain_end_valid;
      end_collision <= chain_end_data[31];
      end_count_nonzero <= |chain_end_data[30:0];
      if (seq_frame_end && (work_state == WORK_IDLE)) begin
        receive_count <= '0;
      end else if (end_valid && (receive_count != COUNT_BITS'(NUM_SLOTS))) begin
        receive_count <= receive_count + 1'b1;
        count_nonzero[SLOT_BITS'(receive_count)] <= end_count_nonzero;
        collision[SLOT_BITS'(receive_count)] <= end_collision;
      end
    end
  end

  // Collision status
  // The flags are complete in the decide cycle and change again only when the next frame's chain returns.
  assign collect_done = work_state == WORK_DECIDE;
  assign collision_flags = collision;
  assign allocate_mask = load_entry;

  // Status outputs
  logic [7:0] mode_used;

  assign slot_busy = ~is_free;

  always_comb begin
    mode_used = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (is_submitted[s] || is_pending[s] || is_active[s]) begin
        mode_used = mode_used | 8'(1 << entry_mode[s]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_in_use <= '0;
      pending_mask <= '0;
      active_mask <= '0;
      last_mask <= '0;
    end else begin
      mode_in_use <= mode_used;
      pending_mask <= is_pending;
      active_mask <= is_active;
      last_mask <= is_active & is_last;
    end
  end

  // Slot read port, builder first
  // The index is registered as a one-hot select, and the fields are taken through an AND-OR tree a cycle later, so
  // a read returns two cycles after its index. The select has one copy per field group, kept apart in synthesis,
  // because a single copy would drive 68 gates spread over the whole table.
  logic host_read_waiting;
  logic host_read_grant;
  logic [SLOT_BITS-1:0] port_index;
  logic [SLOT_BITS-1:0] select_index;
  logic [NUM_SLOTS-1:0] select_x;
  logic [NUM_SLOTS-1:0] select_y;
  logic [NUM_SLOTS-1:0] select_info;
  logic [11:0] select_x0;
  logic [11:0] select_x1;
  logic [11:0] select_y0;
  logic [11:0] select_y1;
  logic [2:0] select_mode;
  logic [1:0] select_policy;
  logic [5:0] select_length;
  logic [5:0] select_frame;
  logic [2:0] select_state;

  assign port_index = builder_read_request ? builder_read_index : host_read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_waiting <= 1'b0;
      host_read_grant <= 1'b0;
      host_read_done <= 1'b0;
      select_index <= '0;
    end else begin
      host_read_grant <= 1'b0;
      if (host_read_request) begin
        host_read_waiting <= 1'b1;
      end else if (host_read_waiting && !builder_read_request) begin
        host_read_waiting <= 1'b0;
        host_read_grant <= 1'b1;
      end
      host_read_done <= host_read_grant;
      select_index <= port_index;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_x <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        select_x[s] <= port_index == SLOT_BITS'(s);
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_y <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        select_y[s] <= port_index == SLOT_BITS'(s);
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_info <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        select_info[s] <= port_index == SLOT_BITS'(s);
      end
    end
  end

  always_comb begin
    select_x0 = '0;
    select_x1 = '0;
    select_y0 = '0;
    select_y1 = '0;
    select_mode = '0;
    select_policy = '0;
    select_length = '0;
    select_frame = '0;
    select_state = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      select_x0 = select_x0 | (entry_x0[s] & {12{select_x[s]}});
      select_x1 = select_x1 | (entry_x1[s] & {12{select_x[s]}});
      select_y0 = select_y0 | (entry_y0[s] & {12{select_y[s]}});
      select_y1 = select_y1 | (entry_y1[s] & {12{select_y[s]}});
      select_mode = select_mode | (entry_mode[s] & {3{select_info[s]}});
      select_policy = select_policy | (entry_policy[s] & {2{select_info[s]}});
      select_length = select_length | (entry_length[s] & {6{select_info[s]}});
      select_frame = select_frame | (slot_frame[s] & {6{select_info[s]}});
      select_state = select_state | (slot_state[s] & {3{select_info[s]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_x0 <= '0;
      read_x1 <= '0;
      read_y0 <= '0;
      read_y1 <= '0;
      read_mode <= '0;
      read_policy <= '0;
      read_length <= '0;
      read_frame <= '0;
      read_state <= '0;
    end else begin
      read_index <= select_index;
      read_x0 <= select_x0;
      read_x1 <= select_x1;
      read_y0 <= select_y0;
      read_y1 <= select_y1;
      read_mode <= select_mode;
      read_policy <= select_policy;
      read_length <= select_length;
      read_frame <= select_frame;
      read_state <= select_state;
    end
  end

endmodule
