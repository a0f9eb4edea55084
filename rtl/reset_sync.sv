// Reset synchronizer, synchronous assertion and release
//
// Both edges of the pin pass through two flops, so the reset that the logic
// and the port gating see changes only after a clock edge. In test mode the
// pin drives the reset directly, so the tester controls it during scan.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = test_mode ? ~rst_n : ~stage2;

endmodule
