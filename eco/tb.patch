diff -ruN a/tb/wfe_host.sv b/tb/wfe_host.sv
--- a/tb/wfe_host.sv
+++ b/tb/wfe_host.sv
@@ -22,6 +22,7 @@
   localparam logic [15:0] REG_SUB_MODE = 16'h0068;
   localparam logic [15:0] REG_SUBMIT = 16'h006C;
   localparam logic [15:0] REG_SUB_RESULT = 16'h0070;
+  localparam logic [15:0] REG_COLLIDED = 16'h0074;
   localparam logic [15:0] REG_SLOT_STATE = 16'h0100;
   localparam logic [15:0] WAVE_BASE = 16'h8000;
 
@@ -205,6 +206,7 @@
       for (int s = 0; s < model.slots_n; s++) read_slot_state(s, data);
       reg_read(REG_BUSY, data);
       reg_read(REG_DONE, data);
+      reg_read(REG_COLLIDED, data);
     endtask
 
     task automatic program_modes(int lengths [8]);
@@ -227,6 +229,7 @@
       reg_read(REG_SUB_MODE, data);
       reg_read(REG_SUBMIT, data);
       reg_read(REG_SUB_RESULT, data);
+      reg_read(REG_COLLIDED, data);
       for (int s = 0; s < model.slots_n; s++) read_slot_state(s, data);
     endtask
 
diff -ruN a/tb/wfe_model.sv b/tb/wfe_model.sv
--- a/tb/wfe_model.sv
+++ b/tb/wfe_model.sv
@@ -44,6 +44,12 @@
     logic [31:0] sub_result = '0;
     logic [31:0] geom_reg [4];
     int mode_len [8];
+
+    // Collision status, with the bits that the latest frame end set and those it may have set
+    logic [31:0] collided = '0;
+    logic [31:0] collided_fresh = '0;
+    logic [31:0] collided_unsure = '0;
+    bit collided_swapped = 0;
     logic [63:0] wave [8][512];
     logic [7:0] wave_known [8][512];
     int frame_ends = 0;
@@ -76,6 +82,9 @@
     int saved_count [32];
     longint saved_cases [CASES];
     bit saved_collision [32];
+    logic [31:0] saved_collided;
+    logic [31:0] saved_fresh;
+    logic [31:0] saved_unsure;
 
     // The waveform SRAMs keep their contents over a reset, but start unknown
     function new();
@@ -112,6 +121,10 @@
       sub_y = '0;
       sub_mode = '0;
       sub_result = '0;
+      collided = '0;
+      collided_fresh = '0;
+      collided_unsure = '0;
+      collided_swapped = 0;
       geom_reg[0] = 32'd832;
       geom_reg[1] = 32'd800;
       geom_reg[2] = 32'd2410;
@@ -185,6 +198,9 @@
                   counter: 0};
       order.push_back(s);
       sub_result = 32'h8000_0000 | 32'(s);
+      collided[s] = 1'b0;
+      collided_fresh[s] = 1'b0;
+      collided_unsure[s] = 1'b0;
       return s;
     endfunction
 
@@ -286,9 +302,27 @@
       write = (state_out != state_in);
     endfunction
 
-    // Frame-end update; a void frame changes no slot
+    // A lane may have flagged a pixel whose result an overflow dropped
+    function void collision_unsure(input logic [15:0] state_in, input int x, input int y);
+      int owner = int'(state_in[12:8]);
+      int winner = -1;
+      foreach (tab_rect[e]) begin
+        if (x >= tab_rect[e].x0 && x <= tab_rect[e].x1 && y >= tab_rect[e].y0 && y <= tab_rect[e].y1) winner = e;
+      end
+      if (winner >= 0 && state_in[7:4] != state_in[3:0] && state_in[13] && tab_active[owner]) begin
+        int claimer = tab_rect[winner].slot;
+        if (!collision[claimer] && !collided[claimer]) collided_unsure[claimer] = 1'b1;
+      end
+    endfunction
+
+    // Frame-end update; a void frame changes no slot, but its collision flags count
     function logic [31:0] frame_end(bit void_frame);
       logic [31:0] retired = '0;
+      logic [31:0] flags = '0;
+      for (int s = 0; s < slots_n; s++) flags[s] = collision[s];
+      collided_fresh = flags & ~collided;
+      collided = collided | flags;
+      collided_unsure = collided_unsure & ~flags;
       frame_ends++;
       if (void_frame && busy() != 0) case_count[16]++;
       if (!void_frame) begin
@@ -351,6 +385,9 @@
       saved_frame_ends = frame_ends;
       saved_count = count;
       saved_collision = collision;
+      saved_collided = collided;
+      saved_fresh = collided_fresh;
+      saved_unsure = collided_unsure;
     endfunction
 
     function void restore_state();
@@ -361,10 +398,15 @@
       frame_ends = saved_frame_ends;
       count = saved_count;
       collision = saved_collision;
+      collided = saved_collided;
+      collided_fresh = saved_fresh;
+      collided_unsure = saved_unsure;
       build_tables();
     endfunction
 
-    // Exchanges the live and the saved slot state, for reads that may precede the update
+    // Exchanges the live and the saved slot state, for reads that may precede the update. COLLIDED before the
+    // update is taken from the live value less the bits that the update set, so that allocations made since
+    // then stay applied.
     function void swap_saved();
       slot_t slot_copy [32] = slot;
       int order_copy [$] = order;
@@ -378,6 +420,13 @@
       saved_order = order_copy;
       saved_done = done_copy;
       saved_frame_ends = frame_ends_copy;
+      if (!collided_swapped) begin
+        saved_collided = collided;
+        collided = collided & ~collided_fresh;
+      end else begin
+        collided = saved_collided;
+      end
+      collided_swapped = !collided_swapped;
     endfunction
 
     // SLOT_STATE value; fields other than the state keep their values after retirement
@@ -418,7 +467,7 @@
         return 1;
       end
       case (address)
-        16'h0000: value = 32'h5746_4501;
+        16'h0000: value = 32'h5746_4502;
         16'h0004: value = {16'(MIN_VBLANK), 10'd0, 6'(NUM_SLOTS)};
         16'h0008: value = ctrl;
         16'h000C: return 0;
@@ -435,6 +484,10 @@
         16'h0068: value = sub_mode;
         16'h006C: value = '0;
         16'h0070: value = sub_result;
+        16'h0074: begin
+          value = collided & slot_mask();
+          mask = ~collided_unsure;
+        end
         default: resp = 2'b10;
       endcase
       return 1;
diff -ruN a/tb/wfe_tb.sv b/tb/wfe_tb.sv
--- a/tb/wfe_tb.sv
+++ b/tb/wfe_tb.sv
@@ -691,6 +691,9 @@
   localparam int LATE_SURE_IN_TIME = 48;
   localparam int LATE_SURELY = 6;
 
+  // Words that can still reach the lanes after the result that an overflow drops
+  localparam int OVERFLOW_IN_FLIGHT = 16;
+
   function automatic bit is_submit(host_event_t ev);
     return ev.write && ev.address == REG_SUBMIT;
   endfunction
@@ -1163,6 +1166,13 @@
     end
     words_checked += longint'(words);
 
+    // Collision flags of the words whose results an overflow dropped
+    if (cause == "overflow") begin
+      for (int i = void_at; i < void_at + OVERFLOW_IN_FLIGHT && i < peek_void_at && i < RING_WORDS; i++) begin
+        for (int p = 0; p < 4; p++) model.collision_unsure(frame_words[i][16 * p +: 16], 4 * (i % aw) + p, i / aw);
+      end
+    end
+
     // Consume the stream words of this frame
     for (int k = 0; k < peek_used; k++) void'(accepted.pop_front());
     cons_discarding = peek_discarding;
@@ -2337,7 +2347,7 @@
     host.expect_status(32'hFFFF_FFFF, 32'h0, "after reset");
 
     // Holes and read-only registers
-    holes = '{16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0074, 16'h0078, 16'h00FC, 16'h0FFC, 16'h1000, 16'h4000, 16'h7FFC};
+    holes = '{16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0078, 16'h00FC, 16'h0FFC, 16'h1000, 16'h4000, 16'h7FFC};
     if (model.slots_n < 32) holes.push_back(REG_SLOT_STATE + 16'(4 * model.slots_n));
     else holes.push_back(16'h0180);
     foreach (holes[i]) begin
@@ -2349,6 +2359,7 @@
     host.reg_write(REG_BUSY, 32'hFFFF_FFFF);
     host.reg_write(REG_FRAME, 32'hFFFF_FFFF);
     host.reg_write(REG_SUB_RESULT, 32'hFFFF_FFFF);
+    host.reg_write(REG_COLLIDED, 32'hFFFF_FFFF);
     host.reg_write(REG_SLOT_STATE, 32'hFFFF_FFFF);
     host.reg_write(REG_STATUS, 32'hFFFF_FFFF);
     host.read_registers();
@@ -2447,7 +2458,7 @@
 
   // Reset in mid-traffic with the stream running on
   task automatic recover(int lengths [8], string what);
-    host.first_access(REG_ID, 32'h5746_4501, what);
+    host.first_access(REG_ID, 32'h5746_4502, what);
     check_reset_values(what);
     restart_engine(lengths, 1);
     host.wait_frame();
@@ -2534,7 +2545,7 @@
         release_cycle = cycle;
       end
     join
-    host.first_access(write_transfer ? REG_DONE_EN : REG_ID, write_transfer ? 32'h0 : 32'h5746_4501,
+    host.first_access(write_transfer ? REG_DONE_EN : REG_ID, write_transfer ? 32'h0 : 32'h5746_4502,
                  $sformatf("reset in cycle %0d of an AXI %s", offset, write_transfer ? "write" : "read"));
     check_reset_values($sformatf("reset in cycle %0d of an AXI %s", offset, write_transfer ? "write" : "read"));
   endtask
@@ -2563,7 +2574,7 @@
       host.wait_cycles(host.rand_range(0, 4159));
       pulse_reset(2);
       $display("minimum reset %0d at cycle %0d", k, cycle);
-      host.first_access(REG_ID, 32'h5746_4501, "minimum reset from traffic");
+      host.first_access(REG_ID, 32'h5746_4502, "minimum reset from traffic");
       check_reset_values($sformatf("minimum reset %0d from traffic", k));
       restart_engine(lengths, 1);
       host.wait_frame();
@@ -2594,6 +2605,313 @@
     require_cases('{8});
   endtask
 
+  // Revision 2 collision status. Slots 3, 9, 14, 20, 26 and 31 take merge regions inside an active slot, so that
+  // their flags come back on chain words far apart. Reads back to back are answered every eight clk cycles here,
+  // on aclk edges, so the sequences that start 0, 2, 4 and 6 cycles late put a read on every aclk edge around the
+  // cycle in which the bits are set.
+  localparam int COLLECTION_SLOTS [6] = '{3, 9, 14, 20, 26, 31};
+  localparam int COLLECTION_OFFSETS [6] = '{0, 2, 4, 6, 1, 5};
+  localparam int COLLECTION_INTERLEAVED = 2;
+
+  task automatic expect_collided(logic [31:0] mask, logic [31:0] value, string what);
+    logic [31:0] data;
+    host.reg_read(REG_COLLIDED, data);
+    if ((data & mask) != (value & mask)) begin
+      fail($sformatf("%s: COLLIDED 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
+    end
+  endtask
+
+  // A submission clears its own slot's bit by the time SUBMIT is answered, and a refused one clears none
+  task automatic submit_checking_collided(int x0, int x1, int y0, int y1, int mode, int policy, output int slot_number,
+                                          input string what, input bit stopped = 0);
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    logic [31:0] expect_value;
+    logic [31:0] result;
+    logic [1:0] resp;
+    if (!stopped) host.wait_safe(200);
+    host.reg_write(REG_SUB_X, {4'd0, 12'(x1), 4'd0, 12'(x0)});
+    host.reg_write(REG_SUB_Y, {4'd0, 12'(y1), 4'd0, 12'(y0)});
+    host.reg_write(REG_SUB_MODE, {26'd0, 2'(policy), 1'b0, 3'(mode)});
+    host.reg_read(REG_COLLIDED, value_before);
+    host.write(REG_SUBMIT, 32'h1, 4'hF, resp);
+    host.reg_read(REG_COLLIDED, value_after);
+    host.reg_read(REG_SUB_RESULT, result);
+    slot_number = (resp == OKAY) ? int'(result[4:0]) : -1;
+    expect_value = value_before;
+    if (slot_number >= 0) expect_value[slot_number] = 1'b0;
+    if (value_after != expect_value) begin
+      fail($sformatf("%s: COLLIDED 0x%08h before and 0x%08h after a submission %s, expected 0x%08h", what, value_before,
+                     value_after, slot_number >= 0 ? $sformatf("to slot %0d", slot_number) : "that was refused", expect_value));
+    end
+  endtask
+
+  // Handler of irq_slot_done: DONE, then COLLIDED and the retired slots' states, then DONE cleared
+  task automatic done_handler(logic [31:0] collided_slots, inout logic [31:0] waiting, input string what);
+    logic [31:0] done;
+    logic [31:0] collided;
+    logic [31:0] data;
+    longint limit = cycle + 12 * 4160;
+    while (irq_slot_done !== 1'b1 && cycle < limit) @(negedge clk);
+    if (irq_slot_done !== 1'b1) begin
+      fail($sformatf("%s: no irq_slot_done while slots 0x%08h were still to retire", what, waiting));
+      waiting = '0;
+      return;
+    end
+    host.reg_read(REG_DONE, done);
+    host.reg_read(REG_COLLIDED, collided);
+    for (int s = 0; s < model.slots_n; s++) begin
+      if (done[s] && waiting[s]) begin
+        host.read_slot_state(s, data);
+        if (data[2:0] != SLOT_QUARANTINE) fail($sformatf("%s: slot %0d done in state %0d", what, s, data[2:0]));
+        if (collided[s] != collided_slots[s]) begin
+          fail($sformatf("%s: COLLIDED bit %0d reads %0d in the handler of the slot's DONE interrupt, expected %0d", what,
+                         s, collided[s], collided_slots[s]));
+        end else begin
+          $display("%s: slot %0d retired, COLLIDED bit %0d in its DONE handler", what, s, collided[s]);
+        end
+      end
+    end
+    waiting = waiting & ~done;
+    host.wait_safe(200);
+    host.reg_write(REG_DONE, done);
+    host.wait_pins_settled();
+  endtask
+
+  task automatic handle_done(logic [31:0] collided_slots, logic [31:0] waiting, string what);
+    for (int k = 0; k < 8 && waiting != 0; k++) done_handler(collided_slots, waiting, what);
+    if (waiting != 0) fail($sformatf("%s: slots 0x%08h never retired", what, waiting));
+  endtask
+
+  // Reads back to back from before the frame-end command to the end of the frame-end work. Each COLLIDED read
+  // returns the whole old or the whole new set, and once one read has seen the new set every later read does.
+  // Interleaved with them, a watched slot's state and DONE change after COLLIDED, so a read of either that shows
+  // the update is followed by COLLIDED reads of the new set, and a new set by reads that show the update.
+  task automatic read_across_collection(int offset, bit interleaved, logic [31:0] old_value, logic [31:0] new_value,
+                                        int watched, logic [2:0] watched_state, output int olds, output int news,
+                                        output int last_old, output int first_new);
+    longint last_start;
+    longint stop;
+    logic [31:0] data;
+    bit seen_new = 0;
+    bit update_seen = 0;
+    int step = 0;
+    olds = 0;
+    news = 0;
+    host.wait_last_line(last_start);
+    while (cycle < last_start + host.bench_lc - 64 + offset) @(negedge clk);
+    stop = last_start + host.bench_lc + model.min_vblank;
+    while (cycle < stop) begin
+      int kind = interleaved ? step % 4 : 0;
+      if (kind == 1) begin
+        host.read_slot_state(watched, data);
+        if (data[2:0] == watched_state) update_seen = 1;
+        else if (seen_new) fail($sformatf("collection reads: slot %0d in state %0d after COLLIDED showed the new set", watched, data[2:0]));
+      end else if (kind == 3) begin
+        host.reg_read(REG_DONE, data);
+        if (data[watched]) update_seen = 1;
+        else if (seen_new) fail($sformatf("collection reads: DONE 0x%08h after COLLIDED showed the new set", data));
+      end else begin
+        host.reg_read(REG_COLLIDED, data);
+        if (data == new_value) begin
+          if (!seen_new) first_new = int'(cycle - last_start);
+          seen_new = 1;
+          news++;
+        end else if (data == old_value) begin
+          last_old = int'(cycle - last_start);
+          olds++;
+          if (seen_new) fail("collection reads: COLLIDED returned the old set after the new one");
+          if (update_seen) fail("collection reads: COLLIDED returned the old set after the slot update showed");
+        end else begin
+          fail($sformatf("collection reads: COLLIDED 0x%08h at cycle %0d, neither the old set 0x%08h nor the new set 0x%08h",
+                         data, cycle, old_value, new_value));
+        end
+      end
+      step++;
+    end
+    if (olds == 0 || news == 0) fail($sformatf("collection reads: %0d of the old set and %0d of the new set", olds, news));
+  endtask
+
+  task automatic run_collided();
+    int lengths [8] = '{1, 6, 4, 3, 2, 4, 3, 40};
+    int anchor, restart, merge, defer;
+    int restart_void;
+    int sticky_restart;
+    int stopped_restart;
+    int held;
+    int slot_number;
+    int olds;
+    int news;
+    int last_old;
+    int first_new;
+    int crossings = 0;
+    logic [31:0] data;
+    logic [31:0] collection_mask = '0;
+    logic [31:0] old_value;
+    logic [31:0] stopped_value;
+    logic [31:0] expect_value;
+    logic [1:0] resp;
+    watchdog_cycles = 60000 + 75 * 4160;
+    foreach (COLLECTION_SLOTS[k]) collection_mask[COLLECTION_SLOTS[k]] = 1'b1;
+    start_run(0, 0);
+
+    // Identifier, reset value, write ignored
+    host.reg_read(REG_ID, data);
+    if (data != 32'h5746_4502) fail($sformatf("ID 0x%08h, expected 0x57464502", data));
+    expect_collided(32'hFFFF_FFFF, 32'h0, "after reset");
+    host.write(REG_COLLIDED, 32'hFFFF_FFFF, 4'hF, resp);
+    if (resp != OKAY) fail($sformatf("write to COLLIDED answered %0d", resp));
+    expect_collided(32'hFFFF_FFFF, 32'h0, "after a write of ones");
+    host.program_modes(lengths);
+    host.reg_write(REG_DONE_EN, 32'hFFFF_FFFF);
+    enable_engine(1);
+    host.wait_frame();
+
+    // Design review E3: restart, merge and defer regions against an active slot, read on each DONE interrupt
+    host.wait_safe(600);
+    host.request_change(0, 999, 0, 2);
+    host.submit_region(0, 799, 0, 2, 1, POLICY_MERGE, anchor, resp);
+    host.wait_frames(2);
+    host.wait_safe(1500);
+    for (int y = 0; y < 3; y++) begin
+      for (int x = 300; x < 400; x++) begin
+        int pixel = host.pixel_index(x, y);
+        host.request_plane[pixel] = host.state_plane[pixel][7:4] + 4'(host.rand_range(1, 15));
+      end
+    end
+    submit_checking_collided(100, 199, 0, 2, 2, POLICY_RESTART, restart, "E3 restart region");
+    submit_checking_collided(700, 999, 0, 2, 3, POLICY_MERGE, merge, "E3 merge region");
+    submit_checking_collided(300, 399, 0, 2, 4, POLICY_DEFER, defer, "E3 defer region");
+    host.wait_frames(2);
+    host.wait_safe(600);
+    expect_collided(32'hFFFF_FFFF, (32'h1 << restart) | (32'h1 << merge) | (32'h1 << defer), "E3 after the pending frame");
+    handle_done((32'h1 << restart) | (32'h1 << merge) | (32'h1 << defer),
+                (32'h1 << anchor) | (32'h1 << restart) | (32'h1 << merge) | (32'h1 << defer), "E3");
+    host.wait_frame();
+    host.wait_safe(600);
+    host.read_all_slots();
+    expect_collided(32'hFFFF_FFFF, (32'h1 << restart) | (32'h1 << merge) | (32'h1 << defer), "E3 with the slots FREE");
+
+    // Refused submissions while the lowest FREE slot has its bit set
+    submit_checking_collided(20, 10, 0, 0, 0, POLICY_MERGE, slot_number, "refused rectangle");
+    submit_checking_collided(0, 10, 0, 0, 0, 3, slot_number, "refused policy");
+
+    // Design review E4: an underrun in the pending frame of a restart region
+    host.request_change(1600, 2399, 0, 2);
+    submit_checking_collided(1600, 2399, 0, 2, 5, POLICY_MERGE, anchor, "E4 active slot");
+    host.wait_frames(2);
+    submit_checking_collided(1700, 1799, 0, 0, 6, POLICY_RESTART, restart_void, "E4 restart region");
+    host.wait_frame_begin();
+    check_dma_position("the underrun");
+    dma_stall_at = 1500;
+    while (rec_ended[mon_ring] < host.bench_al) @(negedge clk);
+    host.wait_cycles(100);
+    dma_release = 1;
+    host.wait_frame();
+    host.wait_safe(600);
+    host.expect_status(32'h0000_0F00, 32'h0000_0100, "E4 after the void frame");
+    host.read_slot_state(restart_void, data);
+    if (data[2:0] != SLOT_PENDING) fail($sformatf("E4: restart slot %0d in state %0d after the void frame, expected PENDING", restart_void, data[2:0]));
+    expect_collided(32'h1 << restart_void, 32'h1 << restart_void, "E4 after the void frame");
+    $display("E4: restart slot %0d still PENDING after its void pending frame, with its COLLIDED bit set", restart_void);
+    host.reg_write(REG_STATUS, 32'h0000_0100);
+    handle_done(32'h1 << restart_void, (32'h1 << anchor) | (32'h1 << restart_void), "E4");
+    host.wait_idle_slots(4);
+
+    // Reads across the collection: an active slot on lines 0 and 1, fillers on line 2, and regions outside the
+    // frame that hold slot 1 and the collection slots for one frame
+    host.wait_frame_begin();
+    host.wait_safe(2000);
+    host.request_change(0, 1599, 0, 1);
+    host.request_change(1600, 1855, 2, 2);
+    host.submit_region(0, 1599, 0, 1, 7, POLICY_MERGE, anchor, resp);
+    if (anchor != 0) fail($sformatf("collection anchor in slot %0d, expected 0", anchor));
+    for (int s = 1; s < model.slots_n; s++) begin
+      if (s == 1 || collection_mask[s]) host.submit_region(3196, 3199, 2399, 2399, 0, POLICY_MERGE, slot_number, resp);
+      else host.submit_region(1600 + 8 * s, 1603 + 8 * s, 2, 2, 7, POLICY_MERGE, slot_number, resp);
+      if (slot_number != s) fail($sformatf("collection setup region went to slot %0d, expected %0d", slot_number, s));
+    end
+    host.wait_frames(3);
+    host.wait_safe(600);
+    host.reg_write(REG_DONE, 32'hFFFF_FFFF);
+    submit_checking_collided(1500, 1503, 0, 0, 7, POLICY_RESTART, sticky_restart, "collection restart region");
+    host.wait_frame();
+
+    foreach (COLLECTION_OFFSETS[round]) begin
+      bit interleaved = round >= $size(COLLECTION_OFFSETS) - COLLECTION_INTERLEAVED;
+      int offset = COLLECTION_OFFSETS[round];
+      if (round > 0) submit_checking_collided(2000, 1990, 0, 0, 0, POLICY_MERGE, slot_number, "refused rectangle with collection bits set");
+      foreach (COLLECTION_SLOTS[k]) begin
+        submit_checking_collided(200 * k + 20, 200 * k + 90, 0, 1, 0, POLICY_MERGE, slot_number, "collection region");
+        if (slot_number != COLLECTION_SLOTS[k]) fail($sformatf("collection region %0d went to slot %0d, expected %0d", k, slot_number, COLLECTION_SLOTS[k]));
+      end
+      host.wait_frame();
+      host.wait_safe(400);
+      host.reg_read(REG_COLLIDED, old_value);
+      if ((old_value & collection_mask) != 0 || !old_value[sticky_restart]) fail($sformatf("collection round %0d: COLLIDED 0x%08h in the pending frame", round, old_value));
+      read_across_collection(offset, interleaved, old_value, old_value | collection_mask, COLLECTION_SLOTS[round % 6], SLOT_QUARANTINE, olds, news,
+                       last_old, first_new);
+      crossings++;
+      $display("collection reads, round %0d from offset %0d%s: %0d of the old set 0x%08h, the last answered %0d cycles after the last line began, then %0d of the new set 0x%08h from %0d cycles",
+               round, offset, interleaved ? string'(" among SLOT_STATE and DONE reads") : string'(""), olds, old_value,
+               last_old, news, old_value | collection_mask, first_new);
+
+      // Every slot is taken or waits out its frame, so a submission is refused
+      submit_checking_collided(2000, 2010, 0, 0, 0, POLICY_MERGE, slot_number, "refused with no FREE slot");
+      host.reg_write(REG_DONE, collection_mask);
+      host.wait_frame();
+    end
+
+    // Defer region held by the active slot, then the engine stopped
+    submit_checking_collided(1200, 1290, 0, 1, 0, POLICY_DEFER, held, "held defer region");
+    host.wait_frames(2);
+    host.wait_safe(600);
+    host.read_slot_state(held, data);
+    if (data[2:0] != SLOT_PENDING) fail($sformatf("held defer region: slot %0d in state %0d", held, data[2:0]));
+    expect_collided(32'h1 << held, 32'h1 << held, "held defer region");
+    host.wait_frame_begin();
+    dma_stop_at_frame_end = 1;
+    host.wait_safe(300);
+    host.reg_write(REG_CTRL, 32'h2);
+    host.wait_cycles(2 * 4160);
+    host.expect_status(32'h0000_0F01, 32'h0, "after disable");
+    host.reg_read(REG_COLLIDED, stopped_value);
+    begin
+      longint frames_before = mon_seq;
+      host.wait_cycles(4400);
+      if (mon_seq != frames_before) fail("north port still running after disable");
+    end
+    expect_collided(32'hFFFF_FFFF, stopped_value, "while stopped");
+    if (!stopped_value[model.lowest_free()]) fail("bench: lowest FREE slot has no COLLIDED bit while stopped");
+    submit_checking_collided(1400, 1449, 0, 1, 6, POLICY_RESTART, stopped_restart, "submission while stopped", 1);
+    submit_checking_collided(1400, 1449, 0, 1, 6, 3, slot_number, "refused while stopped", 1);
+    expect_value = stopped_value & ~(32'h1 << stopped_restart);
+    drain_events();
+    dma_run = 1;
+    enable_engine(1);
+    host.wait_frame();
+    host.wait_safe(600);
+    expect_collided(32'hFFFF_FFFF, expect_value, "after the frame end that started the engine");
+    host.wait_frames(2);
+    host.wait_safe(600);
+    expect_collided(32'hFFFF_FFFF, stopped_value, "restart region after the engine started again");
+    $display("stopped engine: COLLIDED 0x%08h held, slot %0d cleared by a submission while stopped and set again two frames after the start",
+             stopped_value, stopped_restart);
+
+    // Writes ignored with bits set, then a minimum reset clears every bit
+    host.write(REG_COLLIDED, 32'h0, 4'hF, resp);
+    if (resp != OKAY) fail($sformatf("write to COLLIDED answered %0d", resp));
+    host.write(REG_COLLIDED, 32'hFFFF_FFFF, 4'hF, resp);
+    expect_collided(32'hFFFF_FFFF, stopped_value, "after writes to COLLIDED");
+    host.wait_safe(600);
+    pulse_reset(2);
+    host.first_access(REG_COLLIDED, 32'h0, "minimum reset with COLLIDED bits set");
+    check_reset_values("reset with COLLIDED bits set");
+    finish_run();
+    if (crossings != $size(COLLECTION_OFFSETS)) fail($sformatf("%0d collection read sequences, expected %0d", crossings, $size(COLLECTION_OFFSETS)));
+    require_cases('{2, 3, 4, 11, 14, 16, 17, 19});
+  endtask
+
   // One process per run keeps each run's code apart
   bit test_ready = 0;
 
@@ -2614,7 +2932,7 @@
     void'($urandom(seed));
     $display("run %s, seed %0d, clock %0.2f ns", test_name, seed, period_ns);
     if (!(test_name inside {"workload", "requests", "policies", "cutoff", "slots", "config", "errors", "axi",
-                            "reset_mid", "reset_min"})) begin
+                            "reset_mid", "reset_min", "collided"})) begin
       fail($sformatf("unknown test %s", test_name));
       end_run();
     end
@@ -2700,5 +3018,13 @@
       end_run();
     end
   end
+
+  initial begin
+    wait (test_ready);
+    if (test_name == "collided") begin
+      run_collided();
+      end_run();
+    end
+  end
 
 endmodule
