// Behavioural model of the single-port 256x128 SRAM macro.
package fakeram_256x128_pins;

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

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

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
    pin_slot = fakeram_256x128_pins::instances;
    fakeram_256x128_pins::instances++;
    if (pin_slot < fakeram_256x128_pins::INSTANCES) begin
      fakeram_256x128_pins::path[pin_slot] = $sformatf("%m");
    end
  end

  always @(posedge clk) begin
    if (pin_slot < fakeram_256x128_pins::INSTANCES) begin
      fakeram_256x128_pins::ce[pin_slot] = ce_in === 1'b1;
      fakeram_256x128_pins::we[pin_slot] = we_in === 1'b1;
      fakeram_256x128_pins::address[pin_slot] = 8'(addr_in);
      fakeram_256x128_pins::zero[pin_slot] = wd_in === '0;
      fakeram_256x128_pins::unknown[pin_slot] = $isunknown({ce_in, we_in});
      fakeram_256x128_pins::edges[pin_slot]++;
    end
  end

endmodule
