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
  logic functional;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // The test bypass is built from cells, so that with test_mode held low no
  // path leads from the pin past the synchronizer. Synthesis would otherwise
  // add a consensus term that keeps the pin in the cone of every reset.
  INVx1_ASAP7_75t_L u_mode (
    .A (test_mode),
    .Y (functional)
  );

  AOI22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage2),
    .Y  (reset)
  );

endmodule
