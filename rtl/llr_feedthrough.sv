// LLR bus feedthrough, three stations on the core clock
module llr_feedthrough (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  // Station 1 sits at the north edge, station 2 in the centre and station 3
  // at the south edge. Keep them free of reset and enable so that the bus
  // passes through either reset.
  logic         station1_valid;
  logic [255:0] station1_data;
  logic         station2_valid;
  logic [255:0] station2_data;
  logic         station3_valid;
  logic [255:0] station3_data;

  always_ff @(posedge clk) begin
    station1_valid <= in_valid;
    station1_data  <= in_data;
    station2_valid <= station1_valid;
    station2_data  <= station1_data;
    station3_valid <= station2_valid;
    station3_data  <= station2_data;
  end

  assign out_valid = station3_valid;
  assign out_data  = station3_data;

endmodule
