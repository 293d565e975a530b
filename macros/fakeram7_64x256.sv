// Behavioural model of the single-port 64x256 SRAM macro.
package fakeram7_64x256_pins;

  localparam int INSTANCES = 8;

  int       instances = 0;
  string    path[INSTANCES];
  bit       ce[INSTANCES];
  bit       we[INSTANCES];
  bit [7:0] address[INSTANCES];
  bit       zero[INSTANCES];       // write data all zero
  bit       unknown[INSTANCES];    // enable or write enable unknown
  int       edges[INSTANCES];      // edges since the bench last took the pins

endpackage

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];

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
    pin_slot = fakeram7_64x256_pins::instances;
    fakeram7_64x256_pins::instances++;
    if (pin_slot < fakeram7_64x256_pins::INSTANCES) begin
      fakeram7_64x256_pins::path[pin_slot] = $sformatf("%m");
    end
  end

  always @(posedge clk) begin
    if (pin_slot < fakeram7_64x256_pins::INSTANCES) begin
      fakeram7_64x256_pins::ce[pin_slot] = ce_in === 1'b1;
      fakeram7_64x256_pins::we[pin_slot] = we_in === 1'b1;
      fakeram7_64x256_pins::address[pin_slot] = 8'(addr_in);
      fakeram7_64x256_pins::zero[pin_slot] = wd_in === '0;
      fakeram7_64x256_pins::unknown[pin_slot] = $isunknown({ce_in, we_in});
      fakeram7_64x256_pins::edges[pin_slot]++;
    end
  end

endmodule
