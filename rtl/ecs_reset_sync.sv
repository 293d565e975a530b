// Reset synchronizer and sequencer for one clock domain.
module ecs_reset_sync (
  input  logic clk,
  input  logic reset_n,                 // asynchronous pin
  output logic quiesce,
  output logic rst
);

  logic reset_n_sync;

  // Assertion is synchronized as well as release, so the pin reaches no logic
  // before the second flop.
  ecs_sync_cell u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_sync)
  );

  // QUIESCE, THEN RESET
  // Readies drop with quiesce, and the logic behind them enters reset one edge
  // later, so no port takes a transfer into logic that is being reset.
  assign quiesce = ~reset_n_sync;

  always_ff @(posedge clk) begin
    rst <= ~reset_n_sync;
  end

endmodule
