// Stored order of a node word after one entry has taken a new value.
module ecs_heap_reorder
  import ecs_pkg::*;
#(
  parameter bit RANK_ORDER = 0
) (
  input  logic [3:0][KEY_W-1:0] key,
  input  logic [3:0]            valid,
  input  logic [5:0]            order,
  input  logic [1:0]            index,       // entry that changed
  input  logic [KEY_W-1:0]      value,       // its new key
  input  logic                  value_valid,
  output logic [3:0]            ahead,       // the changed entry comes before each other entry
  output logic [5:0]            next_order
);

  function automatic logic less(input logic [KEY_W-1:0] x, input logic [KEY_W-1:0] y);
    return RANK_ORDER ? key_less_ranked(x, y) : key_less(x, y);
  endfunction

  // Valid entries come first, in key order, so an empty entry goes last.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      ahead[e] = value_valid & (~valid[e] | less(value, key[e]));
    end
  end

  assign next_order[0] = (index == 2'd0) ? ahead[1] : ((index == 2'd1) ? ~ahead[0] : order[0]);
  assign next_order[1] = (index == 2'd0) ? ahead[2] : ((index == 2'd2) ? ~ahead[0] : order[1]);
  assign next_order[2] = (index == 2'd0) ? ahead[3] : ((index == 2'd3) ? ~ahead[0] : order[2]);
  assign next_order[3] = (index == 2'd1) ? ahead[2] : ((index == 2'd2) ? ~ahead[1] : order[3]);
  assign next_order[4] = (index == 2'd1) ? ahead[3] : ((index == 2'd3) ? ~ahead[1] : order[4]);
  assign next_order[5] = (index == 2'd2) ? ahead[3] : ((index == 2'd3) ? ~ahead[2] : order[5]);

endmodule
