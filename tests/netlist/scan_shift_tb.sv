// Shifts one pattern through every scan chain of the netlist and compares scan_out.
`timescale 1ps/1ps

// The block's netlist is the default top; a derivative's flat netlist names
// its own with +define+NETLIST_TOP.
`ifndef NETLIST_TOP
`define NETLIST_TOP ecs
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int HALF_PERIOD = 5000;

  // PATTERN
  // Each chain takes its length in alternating bits and then its length in
  // random bits, and the shift runs until the longest pattern is out.
  function automatic int max_length();
    int result = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int LONGEST = max_length();
  localparam int SHIFT_CYCLES = 3 * LONGEST;

  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 1;
  logic aresetn = 1;
  logic scan_en = 1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

`ifdef SCAN_SHIFT_SLICE
  // A slice of the derivative, with its synchronous reset released and every
  // other input at 0.
  wire status_ready;
  wire credit_valid;
  wire [11:0] credit_data;
  wire [31:0] reg_rdata;
  wire parity_event;
  wire overrun_event;
  wire [3:0] heap_parity;

  ecs_slice dut (
    .clk(clk),
    .rst(1'b0),
    .quiesce(1'b0),
    .sweep(1'b0),
    .sweep_addr(8'h0),
    .phase(2'h0),
    .enable(1'b0),
    .delta_v(16'h0),
    .status_valid(1'b0),
    .status_data(16'h0),
    .status_ready(status_ready),
    .strobe(1'b0),
    .credit_valid(credit_valid),
    .credit_data(credit_data),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'h0),
    .reg_wdata(32'h0),
    .reg_rdata(reg_rdata),
    .parity_event(parity_event),
    .overrun_event(overrun_event),
    .heap_parity(heap_parity),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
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
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'h0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'h0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // CLOCKS
  // Both clock pins run at the tester's rate with aligned edges.
  always #HALF_PERIOD begin
    clk = ~clk;
    aclk = ~aclk;
  end

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge. After
  // rising edge n the last flop of a chain of length L holds the bit that
  // went in before edge n - L + 1.
  bit sent [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int reported = 0;

  function automatic bit pattern_bit(int chain, int position);
    if (position < CHAIN_LENGTH[chain]) begin
      return position[0];
    end
    if (position < 2 * CHAIN_LENGTH[chain]) begin
      return 1'($urandom);
    end
    return 1'b0;
  endfunction

  initial begin
    int total_mismatches;
    int total_unknowns;
    int total_compared;
    int incomplete;
    int shortest;
    void'($urandom(CHAIN_COUNT * LONGEST));
    shortest = LONGEST;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
    end
    $display("scan shift: %0d chains, lengths %0d to %0d, %0d shift cycles", CHAIN_COUNT, shortest, LONGEST,
             SHIFT_CYCLES);

    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && cycle < 3 * CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && reported < 10) begin
            reported++;
            $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     expected);
          end
        end
      end
      if (cycle < SHIFT_CYCLES) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          scan_in[chain] = pattern_bit(chain, cycle);
          sent[chain].push_back(scan_in[chain]);
        end
      end
    end

    total_mismatches = 0;
    total_unknowns = 0;
    total_compared = 0;
    incomplete = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      total_mismatches += mismatches[chain];
      total_unknowns += unknowns[chain];
      total_compared += compared[chain];
      if (compared[chain] == 0 || compared[chain] != 2 * CHAIN_LENGTH[chain]) begin
        incomplete++;
      end
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] == 0
          || compared[chain] != 2 * CHAIN_LENGTH[chain]) begin
        $display("scan shift: chain %0d length %0d: %0d compared, %0d mismatches, %0d unknown", chain,
                 CHAIN_LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain]);
      end
    end
    $display("scan shift: %0d bits compared, %0d mismatches, %0d unknown", total_compared, total_mismatches,
             total_unknowns);
    // A chain that the chain list lacks has length 0 and counts as incomplete.
    if (total_mismatches != 0 || total_unknowns != 0 || incomplete != 0) begin
      $error("FAIL scan_shift_tb");
    end else begin
      $display("PASS scan_shift_tb");
    end
    $finish;
  end

endmodule
