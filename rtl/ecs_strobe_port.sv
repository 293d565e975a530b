// Left-edge input register of one credit-slot strobe.
module ecs_strobe_port (
  input  logic clk,
  input  logic credit_slot,
  output logic strobe
);

  always_ff @(posedge clk) begin
    strobe <= credit_slot;
  end

endmodule
