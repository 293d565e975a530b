// First of the four entries of a node word in its stored order.
module ecs_heap_first (
  input  logic [5:0] order,     // pairs 01, 02, 03, 12, 13, 23: the lower index comes first
  input  logic [3:0] exclude,
  output logic [3:0] first
);

  assign first[0] = ~exclude[0] & (exclude[1] | order[0]) & (exclude[2] | order[1]) & (exclude[3] | order[2]);
  assign first[1] = ~exclude[1] & (exclude[0] | ~order[0]) & (exclude[2] | order[3]) & (exclude[3] | order[4]);
  assign first[2] = ~exclude[2] & (exclude[0] | ~order[1]) & (exclude[1] | ~order[3]) & (exclude[3] | order[5]);
  assign first[3] = ~exclude[3] & (exclude[0] | ~order[2]) & (exclude[1] | ~order[4]) & (exclude[2] | ~order[5]);

endmodule
