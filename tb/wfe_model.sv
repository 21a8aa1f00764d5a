// Reference model of the engine at frame level, for the testbench scoreboard
package wfe_model;

  import wfe_pkg::*;

  typedef struct {
    logic [2:0] state;
    int x0;
    int x1;
    int y0;
    int y1;
    int mode;
    int policy;
    int length_m1;
    int counter;
  } slot_t;

  typedef struct {
    int x0;
    int x1;
    int y0;
    int y1;
    int policy;
    int slot;
  } rect_t;

  class reference;

    // Sizes read from CAPS; the table loops run to variables so that they are not unrolled
    int slots_n = 32;
    int slot_total = 32;
    int level_total = 16;
    int min_vblank = 0;

    // Host-visible state
    slot_t slot [32];
    int order [$];
    logic [31:0] done = '0;
    logic [31:0] done_enable = '0;
    logic [31:0] ctrl = '0;
    logic [31:0] sub_x = '0;
    logic [31:0] sub_y = '0;
    logic [31:0] sub_mode = '0;
    logic [31:0] sub_result = '0;
    logic [31:0] geom_reg [4];
    int mode_len [8];

    // Collision status, with the bits that the latest frame end set and those it may have set
    logic [31:0] collided = '0;
    logic [31:0] collided_fresh = '0;
    logic [31:0] collided_unsure = '0;
    bit collided_swapped = 0;
    logic [63:0] wave [8][512];
    logic [7:0] wave_known [8][512];
    int frame_ends = 0;

    // Tables the lanes hold for the running frame
    bit tab_pending [32];
    bit tab_active [32];
    bit tab_last [32];
    rect_t tab_rect [$];
    logic [31:0] tab_lut [32][16];
    bit tab_lut_known [32][16];

    // Frame accumulators
    int count [32];
    bit collision [32];

    // How often each rule applied, so that runs can show they reached their cases
    localparam int CASES = 22;
    longint case_count [CASES];
    string case_name [CASES] = '{"claim", "claim kept", "restart", "merge collision", "defer collision", "drive",
                                 "completion", "pending kept", "release", "overlap", "activation", "pending retired",
                                 "last-frame retirement", "zero-count retirement", "defer held", "quarantine freed",
                                 "void frame end", "refused in quarantine", "refused when full", "refused rectangle",
                                 "claim from another owner", "settled release"};

    // Copy of the slot state for the two readings of an access in blanking
    slot_t saved_slot [32];
    int saved_order [$];
    logic [31:0] saved_done;
    int saved_frame_ends;
    int saved_count [32];
    longint saved_cases [CASES];
    bit saved_collision [32];
    logic [31:0] saved_collided;
    logic [31:0] saved_fresh;
    logic [31:0] saved_unsure;

    // The waveform SRAMs keep their contents over a reset, but start unknown
    function new();
      for (int c = 0; c < CASES; c++) case_count[c] = 0;
      for (int m = 0; m < 8; m++) begin
        for (int w = 0; w < 512; w++) begin
          wave[m][w] = '0;
          wave_known[m][w] = '0;
        end
      end
      reset_state();
    endfunction

    // Reset values
    function void reset_state();
      for (int s = 0; s < slot_total; s++) begin
        slot[s] = '{state: SLOT_FREE, x0: 0, x1: 0, y0: 0, y1: 0, mode: 0, policy: 0, length_m1: 0, counter: 0};
        tab_pending[s] = 0;
        tab_active[s] = 0;
        tab_last[s] = 0;
        count[s] = 0;
        collision[s] = 0;
        for (int c = 0; c < level_total; c++) begin
          tab_lut[s][c] = '0;
          tab_lut_known[s][c] = 0;
        end
      end
      order.delete();
      tab_rect.delete();
      done = '0;
      done_enable = '0;
      ctrl = '0;
      sub_x = '0;
      sub_y = '0;
      sub_mode = '0;
      sub_result = '0;
      collided = '0;
      collided_fresh = '0;
      collided_unsure = '0;
      collided_swapped = 0;
      geom_reg[0] = 32'd832;
      geom_reg[1] = 32'd800;
      geom_reg[2] = 32'd2410;
      geom_reg[3] = 32'd2400;
      for (int m = 0; m < 8; m++) begin
        mode_len[m] = 1;
      end
      frame_ends = 0;
    endfunction

    // Geometry limits applied when the shadow registers load
    function bit geometry_legal(int line_cycles, int active_words, int frame_lines, int active_lines);
      return active_words >= 1 && active_words <= 800 && line_cycles - active_words >= MIN_HBLANK &&
             active_lines >= 1 && active_lines <= 2400 && active_lines < frame_lines && frame_lines <= 4095 &&
             (frame_lines - active_lines) * line_cycles >= min_vblank &&
             active_lines * active_words >= MIN_FRAME_WORDS && line_cycles <= 4095;
    endfunction

    function logic [31:0] slot_mask();
      return (slots_n >= 32) ? 32'hFFFF_FFFF : ((32'd1 << slots_n) - 32'd1);
    endfunction

    function bit mode_in_use(int m);
      for (int s = 0; s < slots_n; s++) begin
        if (slot[s].mode == m &&
            (slot[s].state == SLOT_SUBMITTED || slot[s].state == SLOT_PENDING || slot[s].state == SLOT_ACTIVE)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int lowest_free();
      for (int s = 0; s < slots_n; s++) begin
        if (slot[s].state == SLOT_FREE) return s;
      end
      return -1;
    endfunction

    function logic [31:0] busy();
      logic [31:0] value = '0;
      for (int s = 0; s < slots_n; s++) begin
        if (slot[s].state != SLOT_FREE) value[s] = 1'b1;
      end
      return value;
    endfunction

    // Submission from the SUB_* registers; returns the slot, or -1 when refused
    function int submit();
      if (sub_x[11:0] > sub_x[27:16] || int'(sub_x[27:16]) > MAX_X || sub_y[11:0] > sub_y[27:16] ||
          int'(sub_y[27:16]) > MAX_Y || sub_mode[5:4] == 2'd3) begin
        case_count[19]++;
        return -1;
      end
      if (lowest_free() < 0) begin
        bit quarantine = 0;
        for (int s = 0; s < slots_n; s++) begin
          if (slot[s].state == SLOT_QUARANTINE) quarantine = 1;
        end
        case_count[quarantine ? 17 : 18]++;
        return -1;
      end
      return submit_to(lowest_free());
    endfunction

    // The slot is given where a submission meets a frame-end update part done
    function int submit_to(int s);
      int mode = int'(sub_mode[2:0]);
      slot[s] = '{state: SLOT_SUBMITTED, x0: int'(sub_x[11:0]), x1: int'(sub_x[27:16]), y0: int'(sub_y[11:0]),
                  y1: int'(sub_y[27:16]), mode: mode, policy: int'(sub_mode[5:4]), length_m1: mode_len[mode] - 1,
                  counter: 0};
      order.push_back(s);
      sub_result = 32'h8000_0000 | 32'(s);
      collided[s] = 1'b0;
      collided_fresh[s] = 1'b0;
      collided_unsure[s] = 1'b0;
      return s;
    endfunction

    // Lane tables from the slot state
    function void build_tables();
      tab_rect.delete();
      for (int s = 0; s < slot_total; s++) begin
        tab_pending[s] = (s < slots_n) && slot[s].state == SLOT_PENDING;
        tab_active[s] = (s < slots_n) && slot[s].state == SLOT_ACTIVE;
        tab_last[s] = tab_active[s] && slot[s].counter == slot[s].length_m1;
        for (int c = 0; c < level_total; c++) begin
          tab_lut_known[s][c] = 0;
          if (tab_active[s]) begin
            int m = slot[s].mode;
            int word = slot[s].counter * 8 + c / 2;
            logic [7:0] known = wave_known[m][word];
            tab_lut[s][c] = (c % 2 == 0) ? wave[m][word][31:0] : wave[m][word][63:32];
            tab_lut_known[s][c] = (c % 2 == 0) ? (known[3:0] == 4'hF) : (known[7:4] == 4'hF);
          end
        end
      end
      foreach (order[i]) begin
        int s = order[i];
        if (slot[s].state == SLOT_PENDING) begin
          tab_rect.push_back('{x0: slot[s].x0, x1: slot[s].x1, y0: slot[s].y0, y1: slot[s].y1,
                               policy: slot[s].policy, slot: s});
        end
      end
    endfunction

    // One pixel of the running frame; known is cleared when the code comes from an unwritten table entry
    function void pixel(input logic [15:0] state_in, input int x, input int y, output logic [15:0] state_out,
                        output logic [1:0] code, output bit write, output bit known);
      logic [3:0] current = state_in[3:0];
      logic [3:0] target = state_in[7:4];
      int owner = int'(state_in[12:8]);
      bit owned = state_in[13];
      bit owner_active = owned && tab_active[owner];
      bit owner_pending = owned && tab_pending[owner];
      int winner = -1;
      bit claimed = 0;
      bit driven = 0;

      state_out = state_in;
      code = 2'b00;
      known = 1;

      foreach (tab_rect[e]) begin
        if (x >= tab_rect[e].x0 && x <= tab_rect[e].x1 && y >= tab_rect[e].y0 && y <= tab_rect[e].y1) begin
          if (winner >= 0 && target != current) case_count[9]++;
          winner = e;
        end
      end

      // Claim by the newest matching region
      if (winner >= 0 && target != current) begin
        int claimer = tab_rect[winner].slot;
        if (owner_active) begin
          collision[claimer] = 1;
          if (tab_rect[winner].policy == int'(POLICY_RESTART)) begin
            state_out[13] = 1'b1;
            state_out[12:8] = 5'(claimer);
            state_out[7:4] = current;
            count[claimer]++;
            claimed = 1;
            case_count[2]++;
          end else begin
            case_count[tab_rect[winner].policy == int'(POLICY_DEFER) ? 4 : 3]++;
          end
        end else begin
          // Taken from another owner: the target is left open for the DMA to bring the request
          state_out[13] = 1'b1;
          state_out[12:8] = 5'(claimer);
          if (owned && owner != claimer) begin
            state_out[7:4] = current;
            case_count[20]++;
          end
          count[claimer]++;
          claimed = 1;
          case_count[(owned && owner == claimer) ? 1 : 0]++;
        end
      end

      // Drive, keep or release
      if (!claimed) begin
        if (owner_active && target == current) begin
          // The request came back equal to the level, so the pixel needs no waveform
          state_out[13] = 1'b0;
          case_count[21]++;
        end else if (owner_active) begin
          logic [31:0] row = tab_lut[owner][current];
          code = row[2 * target +: 2];
          known = tab_lut_known[owner][current];
          count[owner]++;
          driven = 1;
          case_count[5]++;
          if (tab_last[owner]) begin
            state_out[3:0] = target;
            state_out[13] = 1'b0;
            case_count[6]++;
          end
        end else if (owner_pending) begin
          count[owner]++;
          case_count[7]++;
        end else if (owned) begin
          state_out[13] = 1'b0;
          state_out[7:4] = current;
          case_count[8]++;
        end
      end

      // A driven pixel is written as read, so that the target the DMA brought is fixed in the state plane
      write = (state_out != state_in) || driven;
    endfunction

    // A lane may have flagged a pixel whose result an overflow dropped
    function void collision_unsure(input logic [15:0] state_in, input int x, input int y);
      int owner = int'(state_in[12:8]);
      int winner = -1;
      foreach (tab_rect[e]) begin
        if (x >= tab_rect[e].x0 && x <= tab_rect[e].x1 && y >= tab_rect[e].y0 && y <= tab_rect[e].y1) winner = e;
      end
      if (winner >= 0 && state_in[7:4] != state_in[3:0] && state_in[13] && tab_active[owner]) begin
        int claimer = tab_rect[winner].slot;
        if (!collision[claimer] && !collided[claimer]) collided_unsure[claimer] = 1'b1;
      end
    endfunction

    // Frame-end update; a void frame changes no slot, but its collision flags count
    function logic [31:0] frame_end(bit void_frame);
      logic [31:0] retired = '0;
      logic [31:0] flags = '0;
      for (int s = 0; s < slots_n; s++) flags[s] = collision[s];
      collided_fresh = flags & ~collided;
      collided = collided | flags;
      collided_unsure = collided_unsure & ~flags;
      frame_ends++;
      if (void_frame && busy() != 0) case_count[16]++;
      if (!void_frame) begin
        for (int s = 0; s < slots_n; s++) begin
          case (slot[s].state)
            SLOT_PENDING: begin
              if (slot[s].policy == int'(POLICY_DEFER) && collision[s]) begin
                case_count[14]++;
              end else if (count[s] == 0) begin
                retired[s] = 1'b1;
                case_count[11]++;
              end else begin
                slot[s].state = SLOT_ACTIVE;
                slot[s].counter = 0;
                case_count[10]++;
              end
            end
            SLOT_ACTIVE: begin
              if (slot[s].counter == slot[s].length_m1) begin
                retired[s] = 1'b1;
                case_count[12]++;
              end else if (count[s] == 0) begin
                retired[s] = 1'b1;
                case_count[13]++;
              end else begin
                slot[s].counter++;
              end
            end
            SLOT_QUARANTINE: begin
              slot[s].state = SLOT_FREE;
              case_count[15]++;
            end
            SLOT_SUBMITTED: slot[s].state = SLOT_PENDING;
            default: ;
          endcase
        end
        for (int s = 0; s < slots_n; s++) begin
          if (retired[s]) begin
            slot[s].state = SLOT_QUARANTINE;
            done[s] = 1'b1;
            for (int i = order.size() - 1; i >= 0; i--) begin
              if (order[i] == s) order.delete(i);
            end
          end
        end
      end
      for (int s = 0; s < slot_total; s++) begin
        count[s] = 0;
        collision[s] = 0;
      end
      build_tables();
      return retired;
    endfunction

    function void save_state();
      saved_cases = case_count;
      saved_slot = slot;
      saved_order = order;
      saved_done = done;
      saved_frame_ends = frame_ends;
      saved_count = count;
      saved_collision = collision;
      saved_collided = collided;
      saved_fresh = collided_fresh;
      saved_unsure = collided_unsure;
    endfunction

    function void restore_state();
      case_count = saved_cases;
      slot = saved_slot;
      order = saved_order;
      done = saved_done;
      frame_ends = saved_frame_ends;
      count = saved_count;
      collision = saved_collision;
      collided = saved_collided;
      collided_fresh = saved_fresh;
      collided_unsure = saved_unsure;
      build_tables();
    endfunction

    // Exchanges the live and the saved slot state, for reads that may precede the update. COLLIDED before the
    // update is taken from the live value less the bits that the update set, so that allocations made since
    // then stay applied.
    function void swap_saved();
      slot_t slot_copy [32] = slot;
      int order_copy [$] = order;
      logic [31:0] done_copy = done;
      int frame_ends_copy = frame_ends;
      slot = saved_slot;
      order = saved_order;
      done = saved_done;
      frame_ends = saved_frame_ends;
      saved_slot = slot_copy;
      saved_order = order_copy;
      saved_done = done_copy;
      saved_frame_ends = frame_ends_copy;
      if (!collided_swapped) begin
        saved_collided = collided;
        collided = collided & ~collided_fresh;
      end else begin
        collided = saved_collided;
      end
      collided_swapped = !collided_swapped;
    endfunction

    // SLOT_STATE value; fields other than the state keep their values after retirement
    function void slot_state_value(input int s, output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask = 32'hFFFF_FFFF;
      value[2:0] = slot[s].state;
      value[6:4] = 3'(slot[s].mode);
      value[9:8] = 2'(slot[s].policy);
      value[21:16] = 6'(slot[s].counter);
      value[29:24] = 6'(slot[s].length_m1);
    endfunction

    // Register read: expected data, the bits that are fixed, response; returns 0 when the model does not cover it
    function bit read_value(input logic [15:0] address_in, output logic [31:0] value, output logic [31:0] mask,
                                      output logic [1:0] resp);
      logic [15:0] address = address_in;
      value = '0;
      mask = 32'hFFFF_FFFF;
      resp = 2'b00;
      if (address[15]) begin
        int m = int'(address[14:12]);
        int word = int'(address[11:3]);
        logic [3:0] known = address[2] ? wave_known[m][word][7:4] : wave_known[m][word][3:0];
        value = address[2] ? wave[m][word][63:32] : wave[m][word][31:0];
        for (int b = 0; b < 4; b++) begin
          mask[8 * b +: 8] = known[b] ? 8'hFF : 8'h00;
        end
        return 1;
      end
      address[1:0] = 2'b00;
      if (address >= 16'h0100 && address < 16'h0100 + 16'(4 * slots_n)) begin
        slot_state_value(int'(address[7:2]), value, mask);
        return 1;
      end
      if (address >= 16'h0040 && address < 16'h0060) begin
        value = 32'(mode_len[address[4:2]]);
        return 1;
      end
      case (address)
        16'h0000: value = 32'h5746_4502;
        16'h0004: value = {16'(MIN_VBLANK), 10'd0, 6'(NUM_SLOTS)};
        16'h0008: value = ctrl;
        16'h000C: return 0;
        16'h0010: value = done & slot_mask();
        16'h0014: value = done_enable;
        16'h0018: value = busy();
        16'h001C: value = 32'(frame_ends & 16'hFFFF);
        16'h0020: value = geom_reg[0];
        16'h0024: value = geom_reg[1];
        16'h0028: value = geom_reg[2];
        16'h002C: value = geom_reg[3];
        16'h0060: value = sub_x;
        16'h0064: value = sub_y;
        16'h0068: value = sub_mode;
        16'h006C: value = '0;
        16'h0070: value = sub_result;
        16'h0074: begin
          value = collided & slot_mask();
          mask = ~collided_unsure;
        end
        default: resp = 2'b10;
      endcase
      return 1;
    endfunction

    function string case_summary();
      string text = "";
      for (int c = 0; c < CASES; c++) text = {text, $sformatf("%s%s %0d", c == 0 ? "" : ", ", case_name[c], case_count[c])};
      return text;
    endfunction

    // Read compared under the current state: the model's value and the bits it fixes
    function bit read_check(input logic [15:0] address, input logic [31:0] data, input logic [1:0] resp,
                            output logic [31:0] expect_value, output logic [31:0] mask);
      logic [1:0] expect_resp;
      if (!read_value(address, expect_value, mask, expect_resp)) begin
        mask = '0;
        return 1;
      end
      if (resp != expect_resp) return 0;
      if (expect_resp == 2'b10) return data == '0;
      return (data & mask) == (expect_value & mask);
    endfunction

    function bit mapped(logic [15:0] address);
      logic [31:0] value;
      logic [31:0] mask;
      logic [1:0] resp;
      if (address[15]) return 1;
      if (address == 16'h000C) return 1;
      void'(read_value(address, value, mask, resp));
      return resp == 2'b00;
    endfunction

    // Register write: applies it and returns the expected response
    function logic [1:0] write_access(input logic [15:0] address_in, input logic [31:0] data,
                                                input logic [3:0] strobe, output int submitted);
      logic [15:0] address = {address_in[15:2], 2'b00};
      submitted = -2;
      if (address[15]) begin
        int m = int'(address[14:12]);
        int word = int'(address[11:3]);
        if (mode_in_use(m)) return 2'b10;
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            int bit_base = (address[2] ? 32 : 0) + 8 * b;
            wave[m][word][bit_base +: 8] = data[8 * b +: 8];
            wave_known[m][word][(address[2] ? 4 : 0) + b] = 1'b1;
          end
        end
        return 2'b00;
      end
      if (!mapped(address)) return 2'b10;
      if (address >= 16'h0040 && address < 16'h0060) begin
        if (data == 0 || data > 64) return 2'b10;
        mode_len[address[4:2]] = int'(data);
        return 2'b00;
      end
      case (address)
        16'h0008: ctrl = data & 32'h3;
        16'h0010: done = done & ~data;
        16'h0014: done_enable = data & slot_mask();
        16'h0020: geom_reg[0] = data & 32'hFFF;
        16'h0024: geom_reg[1] = data & 32'h3FF;
        16'h0028: geom_reg[2] = data & 32'hFFF;
        16'h002C: geom_reg[3] = data & 32'hFFF;
        16'h0060: sub_x = data & 32'h0FFF_0FFF;
        16'h0064: sub_y = data & 32'h0FFF_0FFF;
        16'h0068: sub_mode = data & 32'h37;
        16'h006C: begin
          submitted = submit();
          if (submitted < 0) return 2'b10;
        end
        default: ;
      endcase
      return 2'b00;
    endfunction

  endclass

endpackage
