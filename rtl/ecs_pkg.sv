// Shared widths and the key order of the scheduler.
package ecs_pkg;

  localparam int TAG_W  = 20;
  localparam int FLOW_W = 10;
  localparam int RANK_W = 4;
  localparam int KEY_W  = TAG_W + FLOW_W;

  // KEY FIELDS
  function automatic logic [KEY_W-1:0] make_key(input logic [TAG_W-1:0] tag, input logic [RANK_W-1:0] rank,
                                                input logic [FLOW_W-1:0] flow);
    return {tag, flow};
  endfunction

  function automatic logic [TAG_W-1:0] key_tag(input logic [KEY_W-1:0] key);
    return key[KEY_W-1 -: TAG_W];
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

  // Keys are {tag, flow}; equal tags fall back to the lower flow.
  function automatic logic key_less(input logic [KEY_W-1:0] x, input logic [KEY_W-1:0] y);
    logic [TAG_W-1:0]  x_tag;
    logic [TAG_W-1:0]  y_tag;
    logic [FLOW_W-1:0] x_flow;
    logic [FLOW_W-1:0] y_flow;
    x_tag = x[KEY_W-1:FLOW_W];
    y_tag = y[KEY_W-1:FLOW_W];
    x_flow = x[FLOW_W-1:0];
    y_flow = y[FLOW_W-1:0];
    if (x_tag != y_tag) begin
      return tag_precedes(x_tag, y_tag);
    end
    return x_flow < y_flow;
  endfunction

endpackage
