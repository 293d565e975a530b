// Decision of one heap position against the node word of its children.
module ecs_heap_node
  import ecs_pkg::*;
#(
  parameter int COUNT_W    = 3,
  parameter bit RANK_ORDER = 0
) (
  input  logic                    sift,           // a hole at the position, filled by key or a child
  input  logic                    carry,          // a pushed key passing the occupied position
  input  logic [KEY_W-1:0]        key,
  input  logic                    key_valid,      // 0 for a hole without key
  input  logic [KEY_W-1:0]        resident,       // entry at the position, used by a carry
  input  logic [3:0][KEY_W-1:0]   child_key,
  input  logic [3:0][COUNT_W-1:0] child_count,    // subtree occupancy, 0 for an empty child
  input  logic [3:0]              known_first,    // smallest child among those of known order
  input  logic [3:0]              fresh,          // child whose order is not stored yet, if any
  input  logic [KEY_W-1:0]        fresh_key,
  input  logic                    fresh_first,    // the fresh child comes before known_first
  output logic [KEY_W-1:0]        known_key,
  output logic                    fresh_taken,    // the fresh child is the smallest
  output logic                    take_key,       // the position takes key
  output logic                    slot_write,     // the position changes
  output logic                    next_sift,
  output logic                    next_carry,
  output logic [1:0]              next_index,     // child that the operation enters
  output logic [1:0]              room,           // child that a carry enters
  output logic [KEY_W-1:0]        next_key,
  output logic                    next_key_valid,
  output logic                    count_down      // a hole without key enters the child
);

  function automatic logic less(input logic [KEY_W-1:0] x, input logic [KEY_W-1:0] y);
    return RANK_ORDER ? key_less_ranked(x, y) : key_less(x, y);
  endfunction

  logic [3:0]       child_valid;
  logic             known_valid;
  logic             fresh_valid;
  logic [KEY_W-1:0] operand;
  logic             below;
  logic             below_fresh;
  logic             stay;
  logic [3:0]       first;
  logic [1:0]       first_index;

  always_comb begin
    known_key = '0;
    for (int e = 0; e < 4; e++) begin
      child_valid[e] = |child_count[e];
      known_key      = known_key | (child_key[e] & {KEY_W{known_first[e]}});
    end
  end

  assign known_valid = |(known_first & child_valid);
  assign fresh_valid = |(fresh & child_valid);

  // KEY AGAINST THE SMALLEST CHILD
  // A carry compares with the resident instead, through the same comparator.
  assign operand     = carry ? resident : known_key;
  assign below       = less(key, operand);
  assign below_fresh = less(key, fresh_key);

  assign stay = ~(known_valid | fresh_valid) | (key_valid & (~known_valid | below) & (~fresh_valid | below_fresh));

  assign fresh_taken = fresh_valid & (~known_valid | fresh_first);
  assign first       = fresh_taken ? fresh : known_first;
  assign first_index = {first[3] | first[2], first[3] | first[1]};

  // ROOM FOR A CARRY
  ecs_heap_least #(
    .COUNT_W (COUNT_W)
  ) u_room (
    .count (child_count),
    .index (room)
  );

  // RESULT
  assign take_key       = carry ? below : stay;
  assign slot_write     = sift | (carry & below);
  assign next_index     = carry ? room : first_index;
  assign next_key       = (carry & below) ? resident : key;
  assign next_key_valid = key_valid | carry;
  assign next_sift      = (sift & ~stay) | (carry & ~child_valid[room]);
  assign next_carry     = carry & child_valid[room];
  // A hole without key always moves on when there is a child.
  assign count_down     = sift & ~key_valid & (known_valid | fresh_valid);

endmodule
