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
  output logic [RANK_W-1:0]      message_rank,
  output logic [RANK_W-1:0]      e_rank,           // registered with the increment of E's root
  output logic [TAG_W-1:0]       vtime
);

  logic [TAG_W-1:0] vtime_slot;
  logic [TAG_W-1:0] vtime_credit;
  logic [TAG_W-1:0] profile_next;
  logic [TAG_W-1:0] increment_e;

  logic [15:0][RANK_W-1:0] rank;
  logic                    change;
  logic [3:0]              change_index;
  logic [15:0]             new_below;        // the written value below profile j
  logic [15:0]             new_above;
  logic [15:0]             old_below;        // the old value below profile j
  logic [RANK_W-1:0]       new_rank;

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

  // PROFILE RANKS
  // rank[k] counts the profiles with an increment below profile k. A write
  // changes one increment, so the write cycle compares the old and the new
  // value with the other profiles, and the next cycle moves each rank by at
  // most one and counts the rank of the written profile. This takes 48
  // comparators instead of the 120 of a full recount, and the ranks still
  // follow a PROFILE value one cycle after it is held.
  always_ff @(posedge clk) begin
    if (rst) begin
      change <= 1'b0;
    end else begin
      change <= profile_write;
    end
    if (profile_write) begin
      change_index <= profile_index;
      for (int j = 0; j < 16; j++) begin
        new_below[j] <= profile_data < profile[j];
        new_above[j] <= profile[j] < profile_data;
        old_below[j] <= profile[profile_index] < profile[j];
      end
    end
  end

  always_comb begin
    new_rank = '0;
    for (int j = 0; j < 16; j++) begin
      if (change_index != 4'(j)) begin
        new_rank = new_rank + RANK_W'(new_above[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (rst) begin
        rank[k] <= '0;
      end else if (change && change_index == 4'(k)) begin
        rank[k] <= new_rank;
      end else if (change) begin
        rank[k] <= rank[k] + RANK_W'(new_below[k]) - RANK_W'(old_below[k]);
      end
    end
  end

  // Ranks against a full recount of the profiles held one cycle before.
  function automatic logic [15:0][RANK_W-1:0] recount(input logic [15:0][TAG_W-1:0] increment);
    logic [15:0][RANK_W-1:0] count;
    for (int k = 0; k < 16; k++) begin
      count[k] = '0;
      for (int j = 0; j < 16; j++) begin
        count[k] = count[k] + RANK_W'(increment[j] < increment[k]);
      end
    end
    return count;
  endfunction

  assert property (@(posedge clk) disable iff (rst) rank == recount($past(profile)));

  // KEYS
  assign admission_tag = vtime + profile[message_profile];
  assign message_rank  = rank[message_profile];

  // Both are loaded in every cycle, and a slot uses what the odd cycle before it left: the
  // increment of E's root from the prefetched profile, and E's root against V, which hold still
  // from that cycle into the slot.
  always_ff @(posedge clk) begin
    increment_e <= profile[e_profile];
    e_rank      <= rank[e_profile];
    e_at_or_below_v <= tag_at_or_below(e_tag, vtime);
  end

  assign move_tag = e_tag + increment_e;

endmodule
