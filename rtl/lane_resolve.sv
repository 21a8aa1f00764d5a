// The resolver settles what happens to each pixel once the claim tree has named
// the newest matching region. We look up the owner's pending, active and last bits
// in the cycle of the match, then decide claim, merge, defer or restart, release
// and completion in the next one and register the new state word, its write flag,
// the LUT drive enable and the slot to count.
module lane_resolve
  import wfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [15:0]          op_data,
  input  logic                 status_write,
  input  logic [2:0]           status_index,

  input  logic                 pixel_valid,
  output logic                 pixel_lookup,

  input  logic                 claim_any,
  input  logic [SLOT_BITS-1:0] claim_slot,
  input  logic [1:0]           claim_policy,

  output logic                 result_valid,
  output logic [15:0]          result_state,
  output logic                 result_write,
  output logic                 result_drive,
  output logic                 count_valid,
  output logic [SLOT_BITS-1:0] count_slot,
  output logic                 collision_valid,
  output logic [SLOT_BITS-1:0] collision_slot
);

  localparam int KIND_PENDING = 0;
  localparam int KIND_ACTIVE = 1;
  localparam int KIND_LAST = 2;

  logic [2:0][31:0]      status;
  logic                  owned;
  logic [SLOT_BITS-1:0]  owner_slot;
  logic                  valid_e4;
  logic [15:0]           state_e4;
  logic                  owner_active;
  logic                  owner_pending;
  logic                  owner_last;
  logic                  differs;
  logic                  settled;
  logic                  claimed;
  logic                  drive;
  logic                  complete;
  logic                  keep;
  logic                  release_owner;
  logic                  same_owner;
  logic [15:0]           next_state;

  // Status bits
  // Six transfers of 16 bits each (pending, active, last, low half first). Each
  // group has its own clock gate, and bits of slots that do not exist read zero.
  for (genvar kind = 0; kind < 3; kind++) begin : gen_kind
    for (genvar half = 0; half < 2; half++) begin : gen_half
      localparam int FIRST = 16 * half;
      localparam int WIDTH = (NUM_SLOTS - FIRST >= 16) ? 16 : NUM_SLOTS - FIRST;

      if (WIDTH > 0) begin : gen_bits
        logic             group_clk;
        logic [WIDTH-1:0] bits;

        wfe_clock_gate u_gate (
          .clk(clk),
          .enable(status_write && (status_index == 3'(2 * kind + half))),
          .test_enable(scan_en),
          .gated_clk(group_clk)
        );

        always_ff @(posedge group_clk or negedge rst_n) begin
          if (!rst_n) begin
            bits <= '0;
          end else begin
            bits <= op_data[WIDTH-1:0];
          end
        end

        assign status[kind][FIRST +: 16] = 16'(bits);
      end else begin : gen_none
        assign status[kind][FIRST +: 16] = '0;
      end
    end
  end

  // Owner lookup
  assign owned = op_data[13];
  assign owner_slot = op_data[12:8];
  assign pixel_lookup = pixel_valid && owned && status[KIND_ACTIVE][owner_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
      state_e4 <= '0;
      owner_active <= 1'b0;
      owner_pending <= 1'b0;
      owner_last <= 1'b0;
    end else begin
      valid_e4 <= pixel_valid;
      state_e4 <= op_data;
      owner_active <= owned && status[KIND_ACTIVE][owner_slot];
      owner_pending <= owned && status[KIND_PENDING][owner_slot];
      owner_last <= status[KIND_LAST][owner_slot];
    end
  end

  // Decision
  // An active owner keeps the pixel against merge and defer regions, and the
  // region only takes it over on restart. A pending or dead owner always loses.
  // An active owner's pixel whose request came back equal to its current level
  // needs no waveform, so it is released rather than driven with an open target.
  assign differs = claim_any && (state_e4[7:4] != state_e4[3:0]);
  assign settled = state_e4[7:4] == state_e4[3:0];
  assign claimed = differs && (!owner_active || (claim_policy == POLICY_RESTART));
  assign drive = owner_active && !claimed && !settled;
  assign complete = drive && owner_last;
  assign keep = !owner_active && owner_pending && !claimed;
  assign release_owner = state_e4[13] && !claimed && (owner_active ? settled : !owner_pending);
  assign same_owner = state_e4[13] && (state_e4[12:8] == claim_slot);

  // A pixel taken from another owner is written with its target equal to its current level. The DMA then brings
  // the request plane's target in the next frame, and the new owner's first drive writes that target back. A
  // release also sets target to current, so no unowned word with different levels is ever written, which the
  // writeback buffer relies on.
  always_comb begin
    next_state = state_e4;
    if (claimed) begin
      next_state[13] = 1'b1;
      next_state[12:8] = claim_slot;
      if (state_e4[13] && !same_owner) begin
        next_state[7:4] = state_e4[3:0];
      end
    end else if (complete) begin
      next_state[13] = 1'b0;
      next_state[3:0] = state_e4[7:4];
    end else if (release_owner) begin
      next_state[13] = 1'b0;
      next_state[7:4] = state_e4[3:0];
    end
  end

  // Result registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_state <= '0;
      result_write <= 1'b0;
      result_drive <= 1'b0;
      count_valid <= 1'b0;
      count_slot <= '0;
      collision_valid <= 1'b0;
      collision_slot <= '0;
    end else begin
      result_valid <= valid_e4;
      result_state <= next_state;
      result_write <= valid_e4 && (claimed ? !same_owner : (drive || release_owner));
      result_drive <= valid_e4 && drive;
      count_valid <= valid_e4 && (claimed || drive || keep);
      count_slot <= claimed ? claim_slot : state_e4[12:8];
      collision_valid <= valid_e4 && differs && owner_active;
      collision_slot <= claim_slot;
    end
  end

endmodule
