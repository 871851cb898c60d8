// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage1_q;
  logic stage2_q;

  // Assertion and release both pass through the two flops, so every clear behind them is synchronous.
  // No ASAP7 scan flop has an asynchronous reset, which is why these are plain flops.
  always_ff @(posedge clk) begin
    stage1_q <= reset_pin_n;
    stage2_q <= stage1_q;
  end

  // Pass the pin through in scan mode
  assign reset_n = scan_mode ? reset_pin_n : stage2_q;

endmodule
