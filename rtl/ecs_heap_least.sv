// Index of the smallest of four subtree counts, the lower index on a tie.
module ecs_heap_least #(
  parameter int COUNT_W = 3
) (
  input  logic [3:0][COUNT_W-1:0] count,
  output logic [1:0]              index
);

  logic               high_in_low;    // count 1 below count 0
  logic               high_in_high;   // count 3 below count 2
  logic [COUNT_W-1:0] low_count;
  logic [COUNT_W-1:0] high_count;
  logic               take_high;

  assign high_in_low  = count[1] < count[0];
  assign high_in_high = count[3] < count[2];
  assign low_count    = high_in_low ? count[1] : count[0];
  assign high_count   = high_in_high ? count[3] : count[2];
  assign take_high    = high_count < low_count;

  assign index = take_high ? {1'b1, high_in_high} : {1'b0, high_in_low};

endmodule
