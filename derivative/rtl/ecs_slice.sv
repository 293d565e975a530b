// One scheduling pipeline with its leaf parity, hardened as a block of its own.
module ecs_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        quiesce,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic [1:0]  phase,
  input  logic        enable,
  input  logic [15:0] delta_v,
  input  logic        status_valid,
  input  logic [15:0] status_data,
  output logic        status_ready,
  input  logic        strobe,
  output logic        credit_valid,
  output logic [11:0] credit_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        parity_event,
  output logic        overrun_event,
  output logic [3:0]  heap_parity,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic pipe_parity_event;
  logic pipe_overrun_event;

  // PIPELINE
  ecs_pipeline u_pipeline (
    .clk           (clk),
    .rst           (rst),
    .quiesce       (quiesce),
    .sweep         (sweep),
    .sweep_addr    (sweep_addr),
    .phase         (phase),
    .enable        (enable),
    .delta_v       (delta_v),
    .status_valid  (status_valid),
    .status_data   (status_data),
    .status_ready  (status_ready),
    .strobe        (strobe),
    .credit_valid  (credit_valid),
    .credit_data   (credit_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .parity_event  (pipe_parity_event),
    .overrun_event (pipe_overrun_event),
    .heap_parity   (heap_parity)
  );

  // EVENT REGISTERS
  // Both events are decoded in the pipeline and would otherwise run through
  // the slice edge to the interrupt logic at the top. The register moves the
  // interrupt one clk cycle later than in the flat block.
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_event <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      parity_event <= pipe_parity_event;
      overrun_event <= pipe_overrun_event;
    end
  end

  // SCAN
  // Chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
