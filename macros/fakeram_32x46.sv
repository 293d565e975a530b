// Behavioural model of the single-port 32x46 SRAM macro.
package fakeram_32x46_pins;

  localparam int INSTANCES = 24;

  int       instances = 0;
  string    path[INSTANCES];
  bit       ce[INSTANCES];
  bit       we[INSTANCES];
  bit [7:0] address[INSTANCES];
  bit       zero[INSTANCES];       // write data all zero
  bit       unknown[INSTANCES];    // enable or write enable unknown
  int       edges[INSTANCES];      // edges since the bench last took the pins

endpackage

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] memory [0:31];

  // A write returns the old word on rd_out.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // PINS FOR THE BENCH
  // The pins of each edge are kept for the bench's access-frame check, so
  // that the bench needs no path into the block.
  int pin_slot;

  initial begin
    pin_slot = fakeram_32x46_pins::instances;
    fakeram_32x46_pins::instances++;
    if (pin_slot < fakeram_32x46_pins::INSTANCES) begin
      fakeram_32x46_pins::path[pin_slot] = $sformatf("%m");
    end
  end

  always @(posedge clk) begin
    if (pin_slot < fakeram_32x46_pins::INSTANCES) begin
      fakeram_32x46_pins::ce[pin_slot] = ce_in === 1'b1;
      fakeram_32x46_pins::we[pin_slot] = we_in === 1'b1;
      fakeram_32x46_pins::address[pin_slot] = 8'(addr_in);
      fakeram_32x46_pins::zero[pin_slot] = wd_in === '0;
      fakeram_32x46_pins::unknown[pin_slot] = $isunknown({ce_in, we_in});
      fakeram_32x46_pins::edges[pin_slot]++;
    end
  end

endmodule
