// NR slot job sequencer with dependency scoreboard
//
// Descriptors from the L1 control processor are held in eight rings, given
// slots, counted down by their predecessors' completions and issued earliest
// deadline first to four engine ports. Completions and deadline aborts release
// successors and are reported through the completion queue.
module narthex_seq #(
  parameter int READY_DEPTH = 16,
  parameter int NODE_ID     = 1
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // completion queue
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [63:0]  cq_data,

  // register ring
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,

  // timebase
  input  logic [23:0]  time_gray,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // engine ports
  output logic         eng_fft_valid,
  input  logic         eng_fft_ready,
  output logic [127:0] eng_fft_context,
  output logic         eng_chest_valid,
  input  logic         eng_chest_ready,
  output logic [127:0] eng_chest_context,
  output logic         eng_mimo_valid,
  input  logic         eng_mimo_ready,
  output logic [127:0] eng_mimo_context,
  output logic         eng_ldpc_valid,
  input  logic         eng_ldpc_ready,
  output logic [127:0] eng_ldpc_context,

  // engine completions
  input  logic         cpl_fft_valid,
  output logic         cpl_fft_ready,
  input  logic [15:0]  cpl_fft_data,
  input  logic         cpl_chest_valid,
  output logic         cpl_chest_ready,
  input  logic [15:0]  cpl_chest_data,
  input  logic         cpl_mimo_valid,
  output logic         cpl_mimo_ready,
  input  logic [15:0]  cpl_mimo_data,
  input  logic         cpl_ldpc_valid,
  output logic         cpl_ldpc_ready,
  input  logic [15:0]  cpl_ldpc_data,

  // LLR feedthrough
  input  logic         llr_in_valid,
  input  logic [255:0] llr_in_data,
  output logic         llr_out_valid,
  output logic [255:0] llr_out_data
);

  // Scan chains are stitched after placement; the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
