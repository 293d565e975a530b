// Pin-side output register of one pipeline's credit port.
module ecs_credit_port (
  input  logic        clk,
  input  logic        egress_valid,
  input  logic [11:0] egress_data,
  output logic        credit_valid,
  output logic [11:0] credit_data
);

  // No reset, so that a credit granted in the last slot before a core reset
  // still reaches the pins. The egress register behind it is cleared.
  always_ff @(posedge clk) begin
    credit_valid <= egress_valid;
    credit_data <= egress_data;
  end

endmodule
