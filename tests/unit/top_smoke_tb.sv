// Unit check of the AXI slave, the register bus, global control and the reset sequencing.
`timescale 1ps/1ps
module top_smoke_tb;

  localparam int P = 4;
  localparam int CLK_HALF = 426;
  localparam int WAIT_LIMIT = 1200;               // aclk cycles before an access counts as lost

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_DELTA_V = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_HEAP_PARITY = 12'h018;
  localparam logic [31:0] BLOCK_ID = 32'h4543_5301;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic                clk = 1'b0;
  logic                aclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                aresetn = 1'b0;
  logic [P-1:0]        status_valid = '0;
  logic [16*P-1:0]     status_data = '0;
  logic [P-1:0]        status_ready;
  logic [P-1:0]        credit_slot = '0;
  logic [P-1:0]        credit_valid;
  logic [12*P-1:0]     credit_data;
  logic                axi_awvalid = 1'b0;
  logic                axi_awready;
  logic [11:0]         axi_awaddr = '0;
  logic                axi_wvalid = 1'b0;
  logic                axi_wready;
  logic [31:0]         axi_wdata = '0;
  logic                axi_bvalid;
  logic                axi_bready = 1'b0;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid = 1'b0;
  logic                axi_arready;
  logic [11:0]         axi_araddr = '0;
  logic                axi_rvalid;
  logic                axi_rready = 1'b0;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;
  logic                irq;
  logic [31:0]         scan_out;

  int                  errors = 0;
  int                  slverr_reads = 0;
  int                  slverr_writes = 0;
  int                  release_recorded = 0;

  ecs #(.PIPELINES(P)) dut (
    .clk, .aclk, .rst_n, .aresetn,
    .status_valid, .status_data, .status_ready,
    .credit_slot, .credit_valid, .credit_data,
    .axi_awvalid, .axi_awready, .axi_awaddr,
    .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb(4'hF),
    .axi_bvalid, .axi_bready, .axi_bresp,
    .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp,
    .irq,
    .scan_en(1'b0), .scan_in('0), .scan_out
  );

  // CLOCKS
  // Both edges are set by blocking assignments in one process, so every aclk
  // edge falls in the same time step as a clk edge, as on the chip.
  initial begin
    forever begin
      #CLK_HALF;
      clk = 1'b1;
      aclk = ~aclk;
      #CLK_HALF;
      clk = 1'b0;
    end
  end

  // ASSERTIONS AT POWER-UP
  // The RTL's concurrent assertions are held off from time 0 until both
  // resets have been asserted at a clk edge. From a random start state they
  // would otherwise judge registers that no reset has reached yet.
  initial begin
    $assertoff(0);
    do @(negedge clk); while (dut.core_rst !== 1'b1 || dut.axi_rst !== 1'b1);
    @(negedge clk);
    $asserton(0);
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // RESET MODELS
  // The expected state of each domain follows its reset pin as sampled at the
  // clock edges. With edge k the first to see the pin low and edge m the first
  // to see it high again: quiesce from k+1 to m, reset from k+2 to m+1, and in
  // the core the sweep from m+2 to m+257 with the frame counter 0 at m+2.
  logic [3:0] core_samples = '0;
  int         sweep_left = 0;
  logic [1:0] phase_model = '0;
  logic       core_busy_model;
  logic [2:0] axi_samples = '0;
  int         edges = 0;
  logic       checks_on;

  assign checks_on = edges > 8;
  assign core_busy_model = !core_samples[1] || !core_samples[2] || sweep_left > 0;

  always @(posedge clk) begin
    if (checks_on) begin
      if (dut.core_quiesce !== !core_samples[1]) fail("core quiesce out of step with rst_n");
      if (dut.core_rst !== !core_samples[2]) fail("core reset out of step with rst_n");
      if (dut.sweep !== (sweep_left > 0)) fail("sweep out of step with rst_n");
      if (dut.sweep && dut.sweep_addr !== 8'(256 - sweep_left)) fail("sweep address out of step");
      if (dut.phase !== phase_model) fail("frame counter out of step");
    end
    edges <= edges + 1;
    core_samples <= {core_samples[2:0], rst_n};
    if (!core_samples[2]) begin
      sweep_left <= core_samples[1] ? 256 : 0;
    end else if (sweep_left > 0) begin
      sweep_left <= sweep_left - 1;
    end
    phase_model <= !core_samples[2] ? 2'd0 : phase_model + 2'd1;
  end

  // CORE_RESET is expected after each aclk cycle in which the AXI slave is
  // out of reset and the core is in reset in either of its two clk cycles.
  logic core_reset_expected = 1'b0;

  always @(posedge aclk) begin
    axi_samples <= {axi_samples[1:0], aresetn};
    if (!axi_samples[2]) begin
      core_reset_expected <= 1'b0;
    end else if (!core_samples[2] || !core_samples[3]) begin
      core_reset_expected <= 1'b1;
    end
  end

  // READY AND IRQ CHECKS
  // At an aclk edge the ports still show the cycle that ends there, whose
  // ready flops were loaded one aclk edge earlier from the core state of the
  // clk cycle before that edge.
  logic ready_window_busy = 1'b1;

  always @(posedge aclk) begin
    logic any_ready;
    any_ready = axi_arready | axi_awready | axi_wready;
    if (checks_on) begin
      if (ready_window_busy && any_ready) begin
        fail("AXI ready high although the core was busy before the aclk cycle");
      end
      if ((!axi_samples[1] || !axi_samples[2]) && any_ready) begin
        fail("AXI ready high while aresetn was seen low or the AXI slave is in reset");
      end
      if (!axi_samples[2] && irq) begin
        fail("irq high while the AXI slave is in reset");
      end
    end
    ready_window_busy <= core_busy_model;
  end

  // REGISTER BUS
  // Each request stays stable while bus_valid is high, and the core acts on
  // it at most once: one request pulse within the four core cycles after
  // bus_valid rises.
  int   actions_left = 0;
  int   actions_seen = 0;
  logic bus_valid_last = 1'b0;

  always @(posedge clk) begin
    logic [11:2] addr_last;
    logic        write_last;
    logic [31:0] wdata_last;
    if (checks_on && bus_valid_last && dut.bus_valid) begin
      if (dut.bus_addr !== addr_last || dut.bus_write !== write_last || (dut.bus_write && dut.bus_wdata !== wdata_last)) begin
        fail("register bus request changed while bus_valid was high");
      end
    end
    if (checks_on && (dut.u_global.global_req || (|dut.reg_req))) begin
      actions_seen++;
      if (actions_left == 0) fail("core acted on a request without bus_valid");
      if (actions_seen > 1) fail("core acted twice on one request");
    end
    if (dut.bus_valid && !bus_valid_last) begin
      actions_left = 4;
      actions_seen = 0;
    end else if (actions_left > 0) begin
      actions_left--;
    end
    addr_last = dut.bus_addr;
    write_last = dut.bus_write;
    wdata_last = dut.bus_wdata;
    bus_valid_last <= dut.bus_valid;
  end

  // KNOWN OUTPUTS
  // Once both resets have taken effect, no handshake or interrupt output may
  // be unknown.
  always @(negedge aclk) begin
    if (checks_on && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, irq,
                                 status_ready, credit_valid, scan_out})) begin
      fail("a control output is unknown");
    end
  end

  // PORT REGISTERS
  // Both are plain delays of one cycle, also across a core reset.
  for (genvar p = 0; p < P; p++) begin : credit_check
    logic        valid_last;
    logic [11:0] data_last;
    logic        slot_last;
    always @(posedge clk) begin
      if (checks_on) begin
        if (credit_valid[p] !== valid_last || credit_data[12*p +: 12] !== data_last) begin
          fail($sformatf("credit port %0d is not one cycle behind the pipeline", p));
        end
        if (dut.strobe[p] !== slot_last) begin
          fail($sformatf("strobe register %0d is not one cycle behind credit_slot", p));
        end
      end
      valid_last <= dut.u_pipe[p].u_pipeline.credit_valid;
      data_last <= dut.u_pipe[p].u_pipeline.credit_data;
      slot_last <= credit_slot[p];
    end
  end

  // AXI MASTER
  // The master drives at falling aclk edges and looks at ready and valid
  // there, so a transfer is taken at the rising edge that follows.
  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit answered);
    int count;
    answered = 0;
    data = 'x;
    resp = 'x;
    @(negedge aclk);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    count = 0;
    while (!(axi_arready && axi_arvalid) && count < WAIT_LIMIT) begin
      @(negedge aclk);
      count++;
    end
    @(negedge aclk);
    axi_arvalid = 1'b0;
    if (count >= WAIT_LIMIT) begin
      return;
    end
    axi_rready = 1'b1;
    count = 0;
    while (!axi_rvalid && count < WAIT_LIMIT) begin
      @(negedge aclk);
      count++;
    end
    if (axi_rvalid && axi_rready) begin
      answered = 1;
      data = axi_rdata;
      resp = axi_rresp;
    end
    @(negedge aclk);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input int address_delay, input int data_delay,
                           output logic [1:0] resp, output bit answered);
    int count;
    answered = 0;
    resp = 'x;
    fork
      begin
        int address_count;
        repeat (address_delay + 1) @(negedge aclk);
        axi_awvalid = 1'b1;
        axi_awaddr = addr;
        address_count = 0;
        while (!(axi_awready && axi_awvalid) && address_count < WAIT_LIMIT) begin
          @(negedge aclk);
          address_count++;
        end
        @(negedge aclk);
        axi_awvalid = 1'b0;
      end
      begin
        int data_count;
        repeat (data_delay + 1) @(negedge aclk);
        axi_wvalid = 1'b1;
        axi_wdata = data;
        data_count = 0;
        while (!(axi_wready && axi_wvalid) && data_count < WAIT_LIMIT) begin
          @(negedge aclk);
          data_count++;
        end
        @(negedge aclk);
        axi_wvalid = 1'b0;
      end
    join
    axi_bready = 1'b1;
    count = 0;
    while (!axi_bvalid && count < WAIT_LIMIT) begin
      @(negedge aclk);
      count++;
    end
    if (axi_bvalid && axi_bready) begin
      answered = 1;
      resp = axi_bresp;
    end
    @(negedge aclk);
    axi_bready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          answered;
    axi_read(addr, data, resp, answered);
    if (!answered) begin
      fail($sformatf("%s: read of 0x%03h not answered", what, addr));
    end else if (resp !== OKAY || data !== value) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h resp %0d, expected 0x%08h OKAY", what, addr, data, resp, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input int address_delay, input int data_delay,
                              input string what);
    logic [1:0] resp;
    bit         answered;
    axi_write(addr, value, address_delay, data_delay, resp, answered);
    if (!answered) begin
      fail($sformatf("%s: write of 0x%03h not answered", what, addr));
    end else if (resp !== OKAY) begin
      fail($sformatf("%s: write of 0x%03h answered %0d", what, addr, resp));
    end
  endtask

  task automatic wait_core_ready();
    int count;
    count = 0;
    while ((core_busy_model || dut.core_busy) && count < 2000) begin
      @(posedge clk);
      count++;
    end
    repeat (4) @(posedge aclk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int cycles);
    @(negedge aclk);
    aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    repeat (cycles) @(negedge aclk);
    aresetn = 1'b1;
  endtask

  task automatic send_status(input int p, input logic [15:0] message);
    @(negedge clk);
    status_valid[p] = 1'b1;
    status_data[16*p +: 16] = message;
    while (!status_ready[p]) @(negedge clk);
    @(negedge clk);
    status_valid[p] = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    bit          answered;
    logic [3:0]  enable_before;

    // Both resets, AXI released first so that CORE_RESET is recorded
    repeat (6) @(negedge clk);
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    // Reset values
    expect_read(ADDR_ID, BLOCK_ID, "reset");
    expect_read(ADDR_CONFIG, P, "reset");
    expect_read(ADDR_CONTROL, 0, "reset");
    expect_read(ADDR_DELTA_V, 32'h40, "reset");
    expect_read(ADDR_IRQ_STATUS, 32'h1, "reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, "reset");
    expect_read(ADDR_HEAP_PARITY, 0, "reset");
    expect_read(12'h01C, 0, "unmapped");
    expect_read(ADDR_ID, BLOCK_ID, "before an unmapped window");
    expect_read(12'h500, 0, "unmapped window");
    expect_read(ADDR_ID, BLOCK_ID, "before an unmapped window");
    expect_read(12'hF04, 0, "unmapped window");
    if (irq !== 1'b1) fail("irq low with CORE_RESET set and enabled");

    // W1C of CORE_RESET drops irq
    expect_write(ADDR_IRQ_STATUS, 32'h1, 0, 0, "clear");
    expect_read(ADDR_IRQ_STATUS, 0, "clear");
    repeat (2) @(posedge aclk);
    if (irq !== 1'b0) fail("irq stays high after the clear");

    // Read-write registers, with AW and W at different edges
    expect_write(ADDR_CONTROL, 32'hFFFF_FFF5, 0, 3, "control");
    expect_read(ADDR_CONTROL, 32'h5, "control");
    expect_write(ADDR_DELTA_V, 32'h1234_5678, 4, 0, "delta_v");
    expect_read(ADDR_DELTA_V, 32'h5678, "delta_v");
    if (dut.delta_v !== 16'h5678) fail("delta_v not driven to the pipelines");
    expect_write(ADDR_ID, 32'h0, 1, 1, "read-only");
    expect_read(ADDR_ID, BLOCK_ID, "read-only");
    expect_write(12'h0FC, 32'hFFFF_FFFF, 0, 0, "unmapped write");
    expect_write(ADDR_IRQ_ENABLE, 32'h6, 2, 1, "irq enable");
    expect_read(ADDR_IRQ_ENABLE, 32'h6, "irq enable");

    // Pipeline windows
    for (int p = 0; p < P; p++) begin
      expect_write(12'(256 * (p + 1) + 'h4C), 32'h1000 + p, 0, 0, "profile");
    end
    for (int p = 0; p < P; p++) begin
      expect_read(12'(256 * (p + 1) + 'h4C), 32'h1000 + p, "profile");
      expect_read(12'(256 * (p + 1) + 'h40), 32'h40, "profile");
    end
    expect_read(12'h100 + 12'h000, 32'h2, "pipe status");
    expect_read(12'h200 + 12'h000, 32'h0, "pipe status");

    // Read and write waiting together, both answered once
    fork
      expect_write(ADDR_CONTROL, 32'h3, 0, 0, "together");
      expect_read(ADDR_DELTA_V, 32'h5678, "together");
    join
    // The read may return the old or the new value.
    fork
      begin
        axi_read(ADDR_DELTA_V, data, resp, answered);
        if (!answered || resp !== OKAY || (data !== 32'h5678 && data !== 32'h77)) begin
          fail($sformatf("together: read of DELTA_V gave 0x%08h resp %0d", data, resp));
        end
      end
      expect_write(ADDR_DELTA_V, 32'h77, 0, 0, "together");
    join
    expect_read(ADDR_CONTROL, 32'h3, "together");
    expect_read(ADDR_DELTA_V, 32'h77, "together");

    // READS AND WRITES IN TURN
    // Three writes are offered back to back while one read waits. The read
    // must be served no later than second.
    begin
      int writes_served;
      int read_position;
      writes_served = 0;
      read_position = -1;
      @(negedge aclk);
      axi_arvalid = 1'b1;
      axi_araddr = ADDR_ID;
      axi_awvalid = 1'b1;
      axi_awaddr = ADDR_DELTA_V;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h100;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      for (int count = 0; count < 200 && (writes_served < 3 || read_position < 0); count++) begin
        @(negedge aclk);
        if (axi_arvalid && axi_arready) begin
          read_position = writes_served;
        end
        if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) begin
          writes_served++;
        end
        // the handshakes seen here complete at the next rising edge
        @(posedge aclk);
        #1;
        if (read_position >= 0) begin
          axi_arvalid = 1'b0;
        end
        if (writes_served == 3) begin
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end else begin
          axi_wdata = 32'h100 + writes_served;
        end
      end
      repeat (8) @(negedge aclk);
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (writes_served != 3 || read_position < 0 || read_position > 1) begin
        fail($sformatf("reads and writes in turn: %0d writes, read served after %0d", writes_served, read_position));
      end
      expect_read(ADDR_DELTA_V, 32'h102, "reads and writes in turn");
      expect_write(ADDR_DELTA_V, 32'h77, 0, 0, "restore");
    end

    // STATUS_PARITY and STROBE_OVERRUN through the pipelines
    send_status(1, 16'h0001);
    repeat (4) @(posedge aclk);
    expect_read(ADDR_IRQ_STATUS, 32'h2, "parity");
    if (irq !== 1'b1) fail("irq low with STATUS_PARITY set and enabled");
    expect_read(12'h210, 1, "parity drops");
    // Three strobes in a row, so that one meets a pending strobe outside a
    // slot cycle whatever the frame phase.
    @(negedge clk);
    credit_slot[0] = 1'b1;
    repeat (3) @(negedge clk);
    credit_slot[0] = 1'b0;
    repeat (4) @(posedge aclk);
    expect_read(ADDR_IRQ_STATUS, 32'h6, "overrun");
    expect_write(ADDR_IRQ_STATUS, 32'h2, 0, 0, "clear parity");
    expect_read(ADDR_IRQ_STATUS, 32'h4, "clear parity");
    expect_write(ADDR_IRQ_STATUS, 32'h4, 0, 0, "clear overrun");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "clear overrun");
    repeat (2) @(posedge aclk);
    if (irq !== 1'b0) fail("irq stays high after the clears");

    // An event in the cycle of its clear wins. The event is forced in the
    // core cycle in which the clearing write is applied. It is forced back to
    // 0 for a cycle before the release, because a released variable keeps
    // the forced value until its driver changes.
    expect_read(ADDR_IRQ_STATUS, 32'h0, "before the meeting");
    fork
      expect_write(ADDR_IRQ_STATUS, 32'h6, 0, 0, "clear meets event");
      begin
        @(negedge clk);
        while (!dut.u_global.global_req) @(negedge clk);
        force dut.parity_event = 4'b0100;
        force dut.overrun_event = 4'b0001;
        @(negedge clk);
        force dut.parity_event = 4'b0000;
        force dut.overrun_event = 4'b0000;
        @(negedge clk);
        release dut.parity_event;
        release dut.overrun_event;
      end
    join
    expect_read(ADDR_IRQ_STATUS, 32'h6, "clear meets event");
    expect_write(ADDR_IRQ_STATUS, 32'h6, 0, 0, "clear");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "clear");

    // READY GATING AT AN AXI RESET
    // A new address arrives in the cycle of the edge that first sees aresetn
    // low. Its ready must not rise in the next cycle.
    @(negedge aclk);
    aresetn = 1'b0;
    @(negedge aclk);
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_ID;
    @(negedge aclk);
    axi_arvalid = 1'b0;
    repeat (4) @(negedge aclk);
    aresetn = 1'b1;
    expect_read(ADDR_IRQ_ENABLE, 32'h1, "after an AXI reset");
    axi_reset_pulse(4);
    expect_read(ADDR_IRQ_ENABLE, 32'h1, "after an AXI reset");
    expect_write(ADDR_IRQ_ENABLE, 32'h6, 0, 0, "irq enable");

    // CORE RESET ALONE, AT EACH OFFSET FROM A READ
    // A read is answered either with the data and OKAY or with 0 and SLVERR.
    for (int offset = 0; offset < 24; offset++) begin
      logic [11:0] addr;
      logic [31:0] value;
      addr = (offset < 12) ? ADDR_ID : ADDR_IRQ_ENABLE;
      value = (offset < 12) ? BLOCK_ID : 32'h6;
      @(posedge aclk);
      fork
        begin
          axi_read(addr, data, resp, answered);
        end
        begin
          repeat (offset % 12) @(posedge clk);
          core_reset_pulse(4);
        end
      join
      if (!answered) begin
        fail($sformatf("core reset at offset %0d: read not answered", offset));
      end else if (resp === SLVERR) begin
        slverr_reads++;
        if (data !== 0) fail($sformatf("core reset at offset %0d: SLVERR read returned 0x%08h", offset, data));
      end else if (resp !== OKAY || data !== value) begin
        fail($sformatf("core reset at offset %0d: read gave 0x%08h resp %0d", offset, data, resp));
      end
      wait_core_ready();
      expect_read(ADDR_IRQ_STATUS, 32'h1, "core reset recorded");
      expect_read(ADDR_IRQ_ENABLE, 32'h6, "AXI registers kept over a core reset");
      expect_read(ADDR_CONTROL, 32'h0, "core reset clears CONTROL");
      expect_write(ADDR_IRQ_STATUS, 32'h1, 0, 0, "clear");
    end

    // CORE RESET ALONE, AT EACH OFFSET FROM A WRITE
    // IRQ_ENABLE sits behind the register bus, so the write takes effect
    // exactly when it is answered OKAY.
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] previous;
      logic [31:0] value;
      axi_read(ADDR_IRQ_ENABLE, previous, resp, answered);
      value = (previous == 32'h6) ? 32'h3 : 32'h6;
      @(posedge aclk);
      fork
        begin
          axi_write(ADDR_IRQ_ENABLE, value, offset % 3, 0, resp, answered);
        end
        begin
          repeat (offset) @(posedge clk);
          core_reset_pulse(4);
        end
      join
      wait_core_ready();
      if (!answered) begin
        fail($sformatf("core reset at offset %0d: write not answered", offset));
      end else if (resp === SLVERR) begin
        slverr_writes++;
        expect_read(ADDR_IRQ_ENABLE, previous, "SLVERR write has no effect");
      end else if (resp === OKAY) begin
        expect_read(ADDR_IRQ_ENABLE, value, "OKAY write takes effect");
      end else begin
        fail($sformatf("core reset at offset %0d: write answered %0d", offset, resp));
      end
      expect_write(ADDR_IRQ_STATUS, 32'h1, 0, 0, "clear");
      expect_write(ADDR_IRQ_ENABLE, 32'h6, 0, 0, "restore");
    end
    if (slverr_reads == 0) fail("no read met the core in reset");
    if (slverr_writes == 0) fail("no write met the core in reset");

    // AXI RESET ALONE, AFTER A WRITE WAS PASSED TO THE CORE
    // The write completes in the core although its response is dropped.
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] value;
      value = 32'(offset + 1);
      expect_write(ADDR_CONTROL, 0, 0, 0, "clear control");
      expect_write(12'h300 + 12'h048, 32'h700, 0, 0, "profile");
      @(negedge aclk);
      axi_awvalid = 1'b1;
      axi_awaddr = ADDR_CONTROL;
      axi_wvalid = 1'b1;
      axi_wdata = value;
      while (!(axi_awready && axi_wready)) @(negedge aclk);
      @(negedge aclk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      repeat (offset) @(negedge aclk);
      axi_reset_pulse(4);
      // first cycle after the AXI reset
      expect_read(ADDR_CONTROL, value, "write passed before an AXI reset");
      expect_read(ADDR_IRQ_ENABLE, 32'h1, "AXI reset restores IRQ_ENABLE");
      expect_read(12'h300 + 12'h048, 32'h700, "AXI reset keeps the pipelines");
      expect_write(ADDR_IRQ_ENABLE, 32'h6, 0, 0, "restore");
    end

    // AXI RESET ALONE, DURING A READ AND WITH THE ENABLES SET
    expect_write(ADDR_DELTA_V, 32'h99, 0, 0, "delta_v");
    expect_write(ADDR_CONTROL, 32'hA, 0, 0, "control");
    enable_before = dut.enable;
    fork
      begin
        axi_read(ADDR_DELTA_V, data, resp, answered);
      end
      begin
        repeat (3) @(posedge aclk);
        axi_reset_pulse(4);
      end
    join
    expect_read(ADDR_DELTA_V, 32'h99, "AXI reset keeps DELTA_V");
    if (dut.enable !== enable_before) fail("AXI reset changed the enables");

    // RELEASE ORDER OF THE TWO RESETS
    // CORE_RESET must follow every aclk cycle that has the AXI slave out of
    // reset and the core in reset, also where they meet for one clk cycle.
    for (int shift = 0; shift < 12; shift++) begin
      @(negedge clk);
      rst_n = 1'b0;
      aresetn = 1'b0;
      repeat (8) @(negedge clk);
      if (shift < 6) begin
        aresetn = 1'b1;
        repeat (shift) @(negedge clk);
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        repeat (shift - 6) @(negedge clk);
        aresetn = 1'b1;
      end
      wait_core_ready();
      axi_read(ADDR_IRQ_STATUS, data, resp, answered);
      release_recorded += int'(core_reset_expected);
      if (!answered || resp !== OKAY || data[0] !== core_reset_expected) begin
        fail($sformatf("release shift %0d: IRQ_STATUS 0x%08h resp %0d, CORE_RESET expected %0d", shift, data, resp, core_reset_expected));
      end
    end

    if (release_recorded == 0 || release_recorded == 12) begin
      fail("release shifts did not give both outcomes of CORE_RESET");
    end

    // BOTH RESETS TOGETHER
    fork
      core_reset_pulse(8);
      axi_reset_pulse(4);
    join
    wait_core_ready();
    expect_read(ADDR_DELTA_V, 32'h40, "both resets");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, "both resets");
    expect_read(ADDR_CONTROL, 32'h0, "both resets");

    $display("core-reset reads answered SLVERR: %0d, writes: %0d; release shifts with CORE_RESET: %0d of 12",
             slverr_reads, slverr_writes, release_recorded);
    if (errors == 0) begin
      $display("PASS top_smoke_tb");
    end else begin
      $error("FAIL top_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(CLK_HALF * 2 * 60000);
    $error("FAIL top_smoke_tb: time-out");
    $finish;
  end

endmodule
