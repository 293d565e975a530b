// Credit register, sequence number and strobe counters of one pipeline.
module ecs_credit_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        grant,          // slot cycle
  input  logic [9:0]  grant_flow,
  input  logic        empty_strobe,
  input  logic        overrun,
  output logic        credit_valid,
  output logic [11:0] credit_data,
  output logic [31:0] credits,
  output logic [31:0] empty_strobes,
  output logic [31:0] overruns
);

  // CREDIT REGISTER
  // The sequence number is the low two bits of CREDITS, since both count every credit from reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
      credit_data <= '0;
    end else begin
      credit_valid <= grant;
      credit_data <= grant ? {credits[1:0], grant_flow} : 12'd0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      empty_strobes <= '0;
      overruns <= '0;
    end else begin
      if (grant) begin
        credits <= credits + 32'd1;
      end
      if (empty_strobe) begin
        empty_strobes <= empty_strobes + 32'd1;
      end
      if (overrun) begin
        overruns <= overruns + 32'd1;
      end
    end
  end

endmodule
