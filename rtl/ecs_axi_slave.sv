// AXI4-Lite slave in the aclk domain, passing one access at a time to the core.
module ecs_axi_slave (
  input  logic        aclk,
  input  logic        rst,
  input  logic        quiesce,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  // Core state
  input  logic        core_busy,
  input  logic        core_reset,
  input  logic [2:1]  core_irq,

  // Register bus to the core
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_done
);

  localparam logic [11:2] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [11:2] ADDR_IRQ_ENABLE = 10'h005;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        arready_q;
  logic        awready_q;
  logic        wready_q;
  logic        read_take;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic        address_have;
  logic        data_have;
  logic        address_held_next;
  logic        data_held_next;
  logic [11:2] awaddr_held;
  logic [31:0] wdata_held;
  logic        issue_read;
  logic        issue_write;
  logic        response_wait;
  logic        response_stall;
  logic        idle_next;
  logic        open_next;
  logic        read_turn;
  logic        read_first;
  logic        write_done;
  logic [31:0] read_value;
  logic [3:0]  irq_enable;
  logic        core_reset_seen;
  logic        core_kept;
  logic [3:0]  irq_causes;

  // HANDSHAKES
  // The ready flops are gated by quiesce next to them, so every ready falls in
  // the first cycle after the reset pin is seen by the synchronizer.
  assign axi_arready = arready_q & ~quiesce;
  assign axi_awready = awready_q & ~quiesce;
  assign axi_wready = wready_q & ~quiesce;

  assign read_take = axi_arvalid & axi_arready;
  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;

  assign address_have = address_held | address_take;
  assign data_have = data_held | data_take;
  assign issue_read = read_take;
  assign issue_write = address_have & data_have;
  assign address_held_next = address_have & ~issue_write;
  assign data_held_next = data_have & ~issue_write;

  always_ff @(posedge aclk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_take) begin
      awaddr_held <= axi_awaddr[11:2];
    end
    if (data_take) begin
      wdata_held <= axi_wdata;
    end
  end

  // READY SCHEDULE
  // A read and a write are never offered together. After each access the
  // other kind goes first if both wait. A read may pass a write whose address
  // or data alone has been taken, since the write is not accepted yet.
  assign response_stall = (axi_bvalid & ~axi_bready) | (axi_rvalid & ~axi_rready);
  assign idle_next = ~issue_read & ~issue_write & ~bus_valid & ~response_wait & ~response_stall;
  assign open_next = idle_next & ~core_busy & ~quiesce;
  assign read_turn = axi_arvalid & (read_first | ~(axi_awvalid | axi_wvalid));

  always_ff @(posedge aclk) begin
    if (rst) begin
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      arready_q <= open_next & read_turn;
      awready_q <= open_next & ~read_turn & ~address_held_next;
      wready_q <= open_next & ~read_turn & ~data_held_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      read_first <= 1'b0;
    end else if (issue_read) begin
      read_first <= 1'b0;
    end else if (issue_write) begin
      read_first <= 1'b1;
    end
  end

  // REGISTER BUS
  // bus_valid is high for exactly one aclk cycle per access. The request
  // fields are loaded with it and held until the next access, so an AXI reset
  // never changes a request that the core is sampling.
  always_ff @(posedge aclk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      response_wait <= 1'b0;
    end else begin
      bus_valid <= issue_read | issue_write;
      response_wait <= bus_valid;
    end
  end

  always_ff @(posedge aclk) begin
    if (issue_read) begin
      bus_write <= 1'b0;
      bus_addr <= axi_araddr[11:2];
    end else if (issue_write) begin
      bus_write <= 1'b1;
      bus_addr <= address_take ? axi_awaddr[11:2] : awaddr_held;
      bus_wdata <= data_take ? axi_wdata : wdata_held;
    end
  end

  // RESPONSE
  // The core answers in fixed time. bus_rdata and bus_done are final two
  // aclk edges after bus_valid rises, when response_wait is high.
  // A core reset cycle in the response cycle also makes the answer SLVERR.
  // The core registers clear at the next clk edge, before the response
  // shows, so an OKAY would stand for a write that no longer holds.
  assign core_kept = bus_done & ~core_reset;

  always_comb begin
    read_value = bus_rdata;
    if (bus_addr == ADDR_IRQ_STATUS) begin
      read_value[0] = core_reset_seen;
    end
    if (bus_addr == ADDR_IRQ_ENABLE) begin
      read_value = {28'd0, irq_enable};
    end
    if (!core_kept) begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (response_wait && bus_write) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (response_wait && !bus_write) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
    end else if (response_wait) begin
      if (bus_write) begin
        axi_bresp <= core_kept ? RESP_OKAY : RESP_SLVERR;
      end else begin
        axi_rresp <= core_kept ? RESP_OKAY : RESP_SLVERR;
        axi_rdata <= read_value;
      end
    end
  end

  // AXI-DOMAIN REGISTERS
  assign write_done = response_wait & bus_write & core_kept;

  always_ff @(posedge aclk) begin
    if (rst) begin
      irq_enable <= 4'b0001;
    end else if (write_done && bus_addr == ADDR_IRQ_ENABLE) begin
      irq_enable <= bus_wdata[3:0];
    end
  end

  // A core reset cycle in the same aclk cycle as a clearing write wins.
  always_ff @(posedge aclk) begin
    if (rst) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= (core_reset_seen & ~(write_done && bus_addr == ADDR_IRQ_STATUS && bus_wdata[0])) | core_reset;
    end
  end

  // INTERRUPT
  assign irq_causes = {1'b0, core_irq, core_reset_seen};

  always_ff @(posedge aclk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= ~quiesce & (|(irq_causes & irq_enable));
    end
  end

endmodule
