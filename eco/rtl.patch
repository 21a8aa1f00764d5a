--- a/rtl/wfe_slots.sv
+++ b/rtl/wfe_slots.sv
@@ -42,6 +42,11 @@
   input  logic                  chain_end_valid,
   input  logic [31:0]           chain_end_data,
 
+  // Collision status
+  output logic                  collect_done,
+  output logic [NUM_SLOTS-1:0]  collision_flags,
+  output logic [NUM_SLOTS-1:0]  allocate_mask,
+
   // Table builder
   output logic                  tables_start,
   output logic [NUM_SLOTS-1:0]  pending_mask,
@@ -479,6 +484,12 @@
     end
   end
 
+  // Collision status
+  // The flags are complete in the decide cycle and change again only when the next frame's chain returns.
+  assign collect_done = work_state == WORK_DECIDE;
+  assign collision_flags = collision;
+  assign allocate_mask = load_entry;
+
   // Status outputs
   logic [7:0] mode_used;
 
--- a/rtl/wfe_regs.sv
+++ b/rtl/wfe_regs.sv
@@ -66,6 +66,11 @@
   input  logic [5:0]           slot_read_frame,
   input  logic [5:0]           slot_read_length,
 
+  // Collision status
+  input  logic                 collect_done,
+  input  logic [NUM_SLOTS-1:0] collision_flags,
+  input  logic [NUM_SLOTS-1:0] allocate_mask,
+
   // Waveform memory
   output logic                 wave_request,
   output logic                 wave_write,
@@ -79,7 +84,7 @@
   input  logic [31:0]          wave_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5746_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5746_4502;
   localparam logic [15:0] VBLANK_VALUE = 16'(MIN_VBLANK);
   localparam logic [5:0] SLOTS_VALUE = 6'(NUM_SLOTS);
 
@@ -101,6 +106,7 @@
   localparam logic [9:0] INDEX_SUB_MODE = 10'h01A;
   localparam logic [9:0] INDEX_SUBMIT = 10'h01B;
   localparam logic [9:0] INDEX_SUB_RESULT = 10'h01C;
+  localparam logic [9:0] INDEX_COLLIDED = 10'h01D;
 
   typedef enum logic [1:0] {
     SERVE_IDLE,
@@ -120,6 +126,7 @@
   logic status_geom_error;
   logic [NUM_SLOTS-1:0] done_bits;
   logic [NUM_SLOTS-1:0] done_enable;
+  logic [NUM_SLOTS-1:0] collided_bits;
   logic [15:0] frame_count;
   logic [5:0] mode_length [8];
   logic [11:0] sub_x0;
@@ -189,7 +196,8 @@
       INDEX_SUB_Y,
       INDEX_SUB_MODE,
       INDEX_SUBMIT,
-      INDEX_SUB_RESULT: write_known = 1'b1;
+      INDEX_SUB_RESULT,
+      INDEX_COLLIDED: write_known = 1'b1;
       default: write_known = write_is_slot || write_is_mode_length;
     endcase
   end
@@ -249,6 +257,7 @@
       INDEX_SUB_MODE: register_value = {26'd0, sub_policy, 1'b0, sub_mode};
       INDEX_SUBMIT: register_value = 32'd0;
       INDEX_SUB_RESULT: register_value = {sub_result_valid, 26'd0, sub_result_slot};
+      INDEX_COLLIDED: register_value = 32'(collided_bits);
       default: begin
         if (read_index[9:3] == 7'd2) begin
           register_value = {25'd0, 7'(mode_length[read_index[2:0]]) + 7'd1};
@@ -435,6 +444,15 @@
     end
   end
 
+  // Collided bits; an allocation beats a set of the same slot
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      collided_bits <= '0;
+    end else begin
+      collided_bits <= (collided_bits | (collision_flags & {NUM_SLOTS{collect_done}})) & ~allocate_mask;
+    end
+  end
+
   // Interrupt levels
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/wfe.sv
+++ b/rtl/wfe.sv
@@ -194,6 +194,9 @@
   logic [SLOT_BITS-1:0] submit_slot;
   logic [NUM_SLOTS-1:0] done_set;
   logic [NUM_SLOTS-1:0] slot_busy;
+  logic                 collect_done;
+  logic [NUM_SLOTS-1:0] collision_flags;
+  logic [NUM_SLOTS-1:0] allocate_mask;
   logic                 slot_read_request;
   logic [SLOT_BITS-1:0] slot_read_index;
   logic                 slot_read_done;
@@ -269,6 +272,9 @@
     .slot_read_policy(slot_policy),
     .slot_read_frame(slot_frame),
     .slot_read_length(slot_length),
+    .collect_done(collect_done),
+    .collision_flags(collision_flags),
+    .allocate_mask(allocate_mask),
     .wave_request(wave_request),
     .wave_write(wave_write),
     .wave_mode(wave_mode),
@@ -321,6 +327,9 @@
     .chain_start_data(chain_start_data),
     .chain_end_valid(chain_end_valid),
     .chain_end_data(chain_end_data),
+    .collect_done(collect_done),
+    .collision_flags(collision_flags),
+    .allocate_mask(allocate_mask),
     .tables_start(tables_start),
     .pending_mask(pending_mask),
     .active_mask(active_mask),
