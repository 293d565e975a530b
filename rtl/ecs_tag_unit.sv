// Virtual time, weight profiles and the tags of admissions and moves.
module ecs_tag_unit
  import ecs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [15:0]            delta_v,

  // SLOT
  input  logic                   slot,
  input  logic                   grant,
  input  logic                   grantable,
  input  logic                   e_valid,
  input  logic [TAG_W-1:0]       e_tag,
  output logic                   e_at_or_below_v,  // registered
  output logic [TAG_W-1:0]       move_tag,

  // PROFILES
  input  logic [3:0]             message_profile,
  input  logic [3:0]             e_profile,        // odd cycles, from the flow table
  input  logic                   profile_write,
  input  logic [3:0]             profile_index,
  input  logic [TAG_W-1:0]       profile_data,
  output logic [15:0][TAG_W-1:0] profile,
  output logic [TAG_W-1:0]       admission_tag,
  output logic [TAG_W-1:0]       vtime
);

  logic [TAG_W-1:0] vtime_slot;
  logic [TAG_W-1:0] vtime_credit;
  logic [TAG_W-1:0] profile_next;
  logic [TAG_W-1:0] increment_e;

  // VIRTUAL TIME
  // A grant implies a grantable F, for which the slot's virtual time is V itself.
  assign vtime_slot = (grantable || !e_valid) ? vtime : tag_max(vtime, e_tag);
  assign vtime_credit = vtime + TAG_W'(delta_v);

  always_ff @(posedge clk) begin
    if (rst) begin
      vtime <= '0;
    end else if (slot) begin
      vtime <= grant ? vtime_credit : vtime_slot;
    end
  end

  // PROFILE REGISTERS
  // Reset loads 64 through the shared write data, so the registers need no reset gates of their own.
  assign profile_next = rst ? TAG_W'(64) : profile_data;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (rst || (profile_write && profile_index == 4'(k))) begin
        profile[k] <= profile_next;
      end
    end
  end

  // KEYS
  assign admission_tag = vtime + profile[message_profile];

  // Both are loaded in every cycle, and a slot uses what the odd cycle before it left: the
  // increment of E's root from the prefetched profile, and E's root against V, which hold still
  // from that cycle into the slot.
  always_ff @(posedge clk) begin
    increment_e <= profile[e_profile];
    e_at_or_below_v <= tag_at_or_below(e_tag, vtime);
  end

  assign move_tag = e_tag + increment_e;

endmodule
