// Resets the netlist from an unknown state and checks that its control outputs are known afterwards.
`timescale 1ps/1ps

// The block's netlist is the default top; a derivative's flat netlist names
// its own with +define+NETLIST_TOP.
`ifndef NETLIST_TOP
`define NETLIST_TOP ecs
`endif

module four_state_tb #(
  parameter int PIPELINES = 4,
  parameter int SCAN_CHAINS = 32
);

  localparam int CLK_HIGH = 425;
  localparam int CLK_LOW = 426;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 400;
  localparam int WAIT_LIMIT = 1000;
  localparam logic [31:0] ID_VALUE = 32'h4543_5301;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h008;

  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;

  logic axi_awvalid = 0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 0;
  logic [31:0] axi_wdata = '0;
  logic axi_bready = 0;
  logic axi_arvalid = 0;
  logic [11:0] axi_araddr = '0;
  logic axi_rready = 0;

  wire [PIPELINES-1:0] status_ready;
  wire [PIPELINES-1:0] credit_valid;
  wire [12*PIPELINES-1:0] credit_data;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;
  wire [SCAN_CHAINS-1:0] scan_out;

  `NETLIST_TOP dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .status_valid('0),
    .status_data('0),
    .status_ready(status_ready),
    .credit_slot('0),
    .credit_valid(credit_valid),
    .credit_data(credit_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(4'hf),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // aclk toggles at every rising edge of clk, so its rising edges fall on clk's.
  always begin
    #CLK_LOW;
    clk = 1;
    aclk = ~aclk;
    #CLK_HIGH;
    clk = 0;
  end

  // CONTROL OUTPUT CHECK
  // Sampled at every falling clk edge once both resets are released. The
  // first falling edge must see them unknown, or the netlist did not start
  // from an unknown state.
  logic checking = 0;
  logic first_edge = 1;
  logic started_unknown = 0;
  int samples = 0;
  int unknown_samples = 0;
  int data_unknown_samples = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (first_edge) begin
      first_edge = 0;
      started_unknown = $isunknown({status_ready, credit_valid, axi_awready, axi_wready, axi_arready, irq});
    end
    if (checking) begin
      samples++;
      if ($isunknown({status_ready, credit_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq})) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("four-state: %0t status_ready %b credit_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   $time, status_ready, credit_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                   irq);
        end
      end
      if ($isunknown({credit_data, axi_bresp, axi_rresp, axi_rdata})) begin
        data_unknown_samples++;
      end
    end
  end

  // AXI MASTER
  // Valid and data change at falling aclk edges, and a ready seen there is
  // taken at the next rising edge.
  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int count;
    data = 'x;
    @(negedge aclk);
    axi_arvalid = 1;
    axi_araddr = addr;
    for (count = 0; !axi_arready && count < WAIT_LIMIT; count++) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    axi_arvalid = 0;
    axi_rready = 1;
    for (count = 0; axi_rvalid !== 1 && count < WAIT_LIMIT; count++) begin
      @(negedge aclk);
    end
    if (axi_rvalid === 1) begin
      data = axi_rdata;
    end else begin
      errors++;
      $display("four-state: read of 0x%03h not answered", addr);
    end
    @(negedge aclk);
    axi_rready = 0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int count;
    @(negedge aclk);
    axi_awvalid = 1;
    axi_awaddr = addr;
    axi_wvalid = 1;
    axi_wdata = data;
    for (count = 0; (axi_awvalid || axi_wvalid) && count < WAIT_LIMIT; count++) begin
      logic address_taken;
      logic data_taken;
      address_taken = axi_awready === 1;
      data_taken = axi_wready === 1;
      @(negedge aclk);
      if (address_taken) axi_awvalid = 0;
      if (data_taken) axi_wvalid = 0;
    end
    axi_bready = 1;
    for (count = 0; axi_bvalid !== 1 && count < WAIT_LIMIT; count++) begin
      @(negedge aclk);
    end
    if (axi_bvalid !== 1) begin
      errors++;
      $display("four-state: write of 0x%03h not answered", addr);
    end
    @(negedge aclk);
    axi_bready = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
  endtask

  // SEQUENCE
  // Both resets are held for their minimum length, counted in rising edges
  // of their own clock, and released at a falling clk edge.
  initial begin
    logic [31:0] data;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1;
      end
    join
    checking = 1;
    $display("four-state: resets released at %0t", $time);

    repeat (SETTLE_CYCLES) @(negedge clk);

    axi_read(ID_ADDR, data);
    if (data !== ID_VALUE) begin
      errors++;
      $display("four-state: ID reads 0x%08h, expected 0x%08h", data, ID_VALUE);
    end
    axi_write(CONTROL_ADDR, (1 << PIPELINES) - 1);
    axi_read(CONTROL_ADDR, data);
    if (data !== (1 << PIPELINES) - 1) begin
      errors++;
      $display("four-state: CONTROL reads 0x%08h, expected 0x%08h", data, (1 << PIPELINES) - 1);
    end
    repeat (20) @(negedge clk);
    if (status_ready !== '1) begin
      errors++;
      $display("four-state: status_ready %b with every pipeline enabled", status_ready);
    end
    repeat (20) @(negedge clk);

    $display("four-state: control outputs unknown at the first falling edge: %0s", started_unknown ? "yes" : "no");
    $display("four-state: %0d samples of the control outputs, %0d with an unknown bit", samples, unknown_samples);
    $display("four-state: %0d samples with an unknown bit on credit_data, axi_bresp, axi_rresp or axi_rdata",
             data_unknown_samples);
    if (!started_unknown || unknown_samples != 0 || errors != 0 || samples == 0) begin
      $error("FAIL four_state_tb");
    end else begin
      $display("PASS four_state_tb");
    end
    $finish;
  end

endmodule
