// Core-domain global control: frame counter, clearing sweep, global registers and register bus.
module ecs_global_ctrl #(
  parameter int PIPELINES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      quiesce,

  // Register bus from the AXI slave
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [11:2]               bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic [31:0]               bus_rdata,
  output logic                      bus_done,

  // Core state seen by the AXI slave
  output logic                      core_busy,
  output logic                      core_reset,
  output logic [2:1]                core_irq,

  // Frame and global registers to the pipelines
  output logic                      sweep,
  output logic [7:0]                sweep_addr,
  output logic [1:0]                phase,
  output logic [PIPELINES-1:0]      enable,
  output logic [15:0]               delta_v,

  // Pipeline register windows
  output logic [PIPELINES-1:0]      reg_req,
  output logic                      reg_write,
  output logic [7:0]                reg_addr,
  output logic [31:0]               reg_wdata,
  input  logic [PIPELINES-1:0][31:0] reg_rdata,
  input  logic [PIPELINES-1:0]      parity_event,
  input  logic [PIPELINES-1:0]      overrun_event
);

  localparam logic [31:0] BLOCK_ID = 32'h4543_5301;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_CONTROL = 6'h02;
  localparam logic [5:0] WORD_DELTA_V = 6'h03;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h04;

  logic                 bus_valid_last;
  logic                 take;
  logic                 request_write;
  logic [11:2]          request_addr;
  logic [31:0]          request_wdata;
  logic                 request_live;
  logic                 global_req;
  logic                 global_write;
  logic                 read_select;
  logic [31:0]          global_rdata;
  logic [31:0]          read_value;
  logic                 rst_last;
  logic [2:1]           irq_status;
  logic [2:1]           irq_events;
  logic [2:1]           irq_clear;

  // FRAME COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // CLEARING SWEEP
  // The sweep flag is loaded in the last reset cycle (reset still high, pin
  // already released), so it is high from the first cycle out of reset and
  // never during reset itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= ~quiesce;
      sweep_addr <= 8'd0;
    end else if (sweep) begin
      sweep <= (sweep_addr != 8'hff);
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // CORE STATE FOR THE AXI SLAVE
  // These cross to aclk as single-cycle synchronous paths. core_reset covers
  // both core cycles of an aclk cycle, so the AXI slave sees every reset cycle.
  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  assign core_busy = quiesce | rst | sweep;
  assign core_reset = rst | rst_last;
  assign core_irq = irq_status;

  // REQUEST CAPTURE
  // The AXI slave holds bus_valid for exactly one aclk cycle, which is two
  // core cycles. Only its first core cycle counts, so each request is taken
  // once. bus_valid_last is set in reset so that a request overlapping the
  // end of a reset is never taken late with the wrong timing.
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid_last <= 1'b1;
    end else begin
      bus_valid_last <= bus_valid;
    end
  end

  assign take = bus_valid & ~bus_valid_last;

  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= bus_write;
      request_addr <= bus_addr;
      request_wdata <= bus_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_live <= 1'b0;
      global_req <= 1'b0;
      reg_req <= '0;
      read_select <= 1'b0;
    end else begin
      request_live <= take;
      global_req <= take & (bus_addr[11:8] == 4'd0);
      for (int p = 0; p < PIPELINES; p++) begin
        reg_req[p] <= take & (bus_addr[11:8] == 4'(p + 1));
      end
      read_select <= request_live;
    end
  end

  // Cleared by every core reset and set by every request taken, so it tells
  // the AXI slave whether its request ran without a reset in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_done <= 1'b0;
    end else if (take) begin
      bus_done <= 1'b1;
    end
  end

  assign reg_write = request_write;
  assign reg_addr = {request_addr[7:2], 2'b00};
  assign reg_wdata = request_wdata;

  // GLOBAL REGISTERS
  assign global_write = global_req & request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= '0;
    end else if (global_write && request_addr[7:2] == WORD_CONTROL) begin
      enable <= request_wdata[PIPELINES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_v <= 16'h0040;
    end else if (global_write && request_addr[7:2] == WORD_DELTA_V) begin
      delta_v <= request_wdata[15:0];
    end
  end

  // INTERRUPT CAUSES
  // An event in the cycle of a clearing write leaves its bit set.
  assign irq_events = {|overrun_event, |parity_event};
  assign irq_clear = (global_write && request_addr[7:2] == WORD_IRQ_STATUS) ? request_wdata[2:1] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (global_req) begin
      case (request_addr[7:2])
        WORD_ID:         global_rdata <= BLOCK_ID;
        WORD_CONFIG:     global_rdata <= 32'(PIPELINES);
        WORD_CONTROL:    global_rdata <= 32'(enable);
        WORD_DELTA_V:    global_rdata <= {16'd0, delta_v};
        WORD_IRQ_STATUS: global_rdata <= {29'd0, irq_status, 1'b0};
        default:         global_rdata <= 32'd0;
      endcase
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (request_addr[11:8] == 4'd0) begin
      read_value = global_rdata;
    end
    for (int p = 0; p < PIPELINES; p++) begin
      if (request_addr[11:8] == 4'(p + 1)) begin
        read_value = reg_rdata[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_rdata <= 32'd0;
    end else if (read_select) begin
      bus_rdata <= read_value;
    end
  end

endmodule
