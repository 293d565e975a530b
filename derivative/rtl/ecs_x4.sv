// Egress credit scheduler with four pipelines, each a hardened slice.
module ecs_x4 #(
  localparam int PIPELINES = 4,
  localparam int SLICE_CHAINS = 8,
  localparam int SCAN_CHAINS = PIPELINES * SLICE_CHAINS + 2
) (
  input  logic                     clk,
  input  logic                     aclk,
  input  logic                     rst_n,
  input  logic                     aresetn,
  input  logic [PIPELINES-1:0]     status_valid,
  input  logic [16*PIPELINES-1:0]  status_data,
  output logic [PIPELINES-1:0]     status_ready,
  input  logic [PIPELINES-1:0]     credit_slot,
  output logic [PIPELINES-1:0]     credit_valid,
  output logic [12*PIPELINES-1:0]  credit_data,
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [11:0]              axi_awaddr,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,   // ignored, every write is a word write
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  input  logic [11:0]              axi_araddr,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     irq,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic                          core_quiesce;
  logic                          core_rst;
  logic                          axi_quiesce;
  logic                          axi_rst;

  logic                          bus_valid;
  logic                          bus_write;
  logic [11:2]                   bus_addr;
  logic [31:0]                   bus_wdata;
  logic [31:0]                   bus_rdata;
  logic                          bus_done;
  logic                          core_busy;
  logic                          core_reset;
  logic [3:1]                    core_irq;

  logic                          sweep;
  logic [7:0]                    sweep_addr;
  logic [1:0]                    phase;
  logic [PIPELINES-1:0]          enable;
  logic [15:0]                   delta_v;
  logic [PIPELINES-1:0]          reg_req;
  logic                          reg_write;
  logic [7:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic [PIPELINES-1:0][31:0]    reg_rdata;
  logic [PIPELINES-1:0]          parity_event;
  logic [PIPELINES-1:0]          overrun_event;
  logic [PIPELINES-1:0][3:0]     heap_parity;

  // RESETS
  ecs_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .quiesce (core_quiesce),
    .rst     (core_rst)
  );

  ecs_reset_sync u_axi_reset (
    .clk     (aclk),
    .reset_n (aresetn),
    .quiesce (axi_quiesce),
    .rst     (axi_rst)
  );

  // AXI SLAVE
  ecs_axi_slave u_axi (
    .aclk        (aclk),
    .rst         (axi_rst),
    .quiesce     (axi_quiesce),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .core_busy   (core_busy),
    .core_reset  (core_reset),
    .core_irq    (core_irq),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rdata   (bus_rdata),
    .bus_done    (bus_done)
  );

  // GLOBAL CONTROL
  ecs_global_ctrl #(
    .PIPELINES (PIPELINES)
  ) u_global (
    .clk           (clk),
    .rst           (core_rst),
    .quiesce       (core_quiesce),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (bus_rdata),
    .bus_done      (bus_done),
    .core_busy     (core_busy),
    .core_reset    (core_reset),
    .core_irq      (core_irq),
    .sweep         (sweep),
    .sweep_addr    (sweep_addr),
    .phase         (phase),
    .enable        (enable),
    .delta_v       (delta_v),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .parity_event  (parity_event),
    .overrun_event (overrun_event),
    .heap_parity   (heap_parity)
  );

  // PIPELINES
  // The port registers stay at the top, next to the die pins.
  logic [PIPELINES-1:0]       strobe;
  logic [PIPELINES-1:0]       egress_valid;
  logic [PIPELINES-1:0][11:0] egress_data;

  for (genvar p = 0; p < PIPELINES; p++) begin : u_strobe_port
    ecs_strobe_port u_port (
      .clk         (clk),
      .credit_slot (credit_slot[p]),
      .strobe      (strobe[p])
    );
  end

  logic [PIPELINES-1:0] slice_status_ready;

  // An instance array, so that the copies are named u_slice[0] to u_slice[3]
  // at every level. Vector connections are split across the copies, copy 0
  // taking the low bits.
  ecs_slice u_slice [PIPELINES-1:0] (
    .clk           (clk),
    .rst           (core_rst),
    .quiesce       (core_quiesce),
    .sweep         (sweep),
    .sweep_addr    (sweep_addr),
    .phase         (phase),
    .enable        (enable),
    .delta_v       (delta_v),
    .status_valid  (status_valid),
    .status_data   (status_data),
    .status_ready  (slice_status_ready),
    .strobe        (strobe),
    .credit_valid  (egress_valid),
    .credit_data   (egress_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .parity_event  (parity_event),
    .overrun_event (overrun_event),
    .heap_parity   (heap_parity),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_CHAINS*PIPELINES-1:0]),
    .scan_out      (scan_out[SLICE_CHAINS*PIPELINES-1:0])
  );

  // STATUS READY
  // The slice's ready already drops with quiesce. The gate is repeated next
  // to the pin so that the asynchronously asserted reset reaches the port
  // without crossing the channel and the slice.
  assign status_ready = slice_status_ready & {PIPELINES{~core_quiesce}};

  for (genvar p = 0; p < PIPELINES; p++) begin : u_credit_port
    ecs_credit_port u_port (
      .clk          (clk),
      .egress_valid (egress_valid[p]),
      .egress_data  (egress_data[p]),
      .credit_valid (credit_valid[p]),
      .credit_data  (credit_data[12*p +: 12])
    );
  end

  // SCAN
  // The top's own chains, one a clock domain, are stitched after placement,
  // which replaces this tie.
  assign scan_out[SCAN_CHAINS-1 -: 2] = '0;

endmodule
