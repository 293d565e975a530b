// Shared widths and the key order of the scheduler.
package ecs_pkg;

  localparam int TAG_W  = 20;
  localparam int FLOW_W = 10;
  localparam int RANK_W = 4;
  localparam int KEY_W  = TAG_W + RANK_W + FLOW_W;

  // KEY FIELDS
  // Keys are {tag, rank, flow}.
  function automatic logic [KEY_W-1:0] make_key(input logic [TAG_W-1:0] tag, input logic [RANK_W-1:0] rank,
                                                input logic [FLOW_W-1:0] flow);
    return {tag, rank, flow};
  endfunction

  function automatic logic [TAG_W-1:0] key_tag(input logic [KEY_W-1:0] key);
    return key[KEY_W-1 -: TAG_W];
  endfunction

  function automatic logic [RANK_W-1:0] key_rank(input logic [KEY_W-1:0] key);
    return key[FLOW_W +: RANK_W];
  endfunction

  function automatic logic [FLOW_W-1:0] key_flow(input logic [KEY_W-1:0] key);
    return key[FLOW_W-1:0];
  endfunction

  // KEY ORDER
  // Tag a precedes tag b when (a - b) mod 2^20 >= 2^19.
  function automatic logic tag_precedes(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [TAG_W-1:0] diff;
    diff = a - b;
    return diff[TAG_W-1];
  endfunction

  function automatic logic tag_at_or_below(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    return (a == b) || tag_precedes(a, b);
  endfunction

  function automatic logic [TAG_W-1:0] tag_max(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    return tag_precedes(a, b) ? b : a;
  endfunction

  // Order of F and H: equal tags fall back to the lower flow, and the rank is ignored.
  function automatic logic key_less(input logic [KEY_W-1:0] x, input logic [KEY_W-1:0] y);
    if (key_tag(x) != key_tag(y)) begin
      return tag_precedes(key_tag(x), key_tag(y));
    end
    return key_flow(x) < key_flow(y);
  endfunction

  // Order of E: equal tags fall back to the lower rank, then the lower flow.
  // ECS_E_ORDER_WITHOUT_RANK reduces it to the order of F. It is defined only
  // for regression runs against a reference model that has no ranks.
  function automatic logic key_less_ranked(input logic [KEY_W-1:0] x, input logic [KEY_W-1:0] y);
`ifdef ECS_E_ORDER_WITHOUT_RANK
    return key_less(x, y);
`else
    if (key_tag(x) != key_tag(y)) begin
      return tag_precedes(key_tag(x), key_tag(y));
    end
    return {key_rank(x), key_flow(x)} < {key_rank(y), key_flow(y)};
`endif
  endfunction

endpackage
