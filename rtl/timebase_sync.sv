// Symbol timebase, Gray input synchronized bit by bit
module timebase_sync (
  input  logic        clk,
  input  logic [23:0] time_gray,
  output logic [23:0] timebase
);

  logic [23:0] gray_synced;
  logic [23:0] binary;

  // one synchronizer per bit
  for (genvar i = 0; i < 24; i++) begin : g_bit
    sync_cell u_sync (
      .clk (clk),
      .d   (time_gray[i]),
      .q   (gray_synced[i])
    );
  end

  // Gray to binary
  for (genvar i = 0; i < 24; i++) begin : g_binary
    assign binary[i] = ^gray_synced[23:i];
  end

  always_ff @(posedge clk) begin
    timebase <= binary;
  end

endmodule
