// Four-state reset check: no control output of narthex_seq is unknown after reset
module xcheck_tb;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.588 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // ports
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         cq_valid;
  logic         cq_ready = 1'b1;
  logic [63:0]  cq_data;
  logic         cfg_in_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic [23:0]  time_gray = '0;
  logic [15:0]  scan_out;
  logic [3:0]   eng_valid;
  logic [3:0]   eng_ready = 4'hF;
  logic [127:0] eng_context [4];
  logic [3:0]   cpl_valid = '0;
  logic [3:0]   cpl_ready;
  logic [15:0]  cpl_data [4] = '{default: '0};
  logic         llr_valid_driven = 1'b0;
  logic [255:0] llr_in_data = '0;
  logic         llr_out_valid;
  logic [255:0] llr_out_data;

  // +float_llr_valid leaves one input undriven, to see the check fail
  bit float_llr_valid;
  wire llr_in_valid = float_llr_valid ? 1'bz : llr_valid_driven;

  narthex_seq dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .cq_valid          (cq_valid),
    .cq_ready          (cq_ready),
    .cq_data           (cq_data),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_data      (cfg_out_data),
    .time_gray         (time_gray),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .eng_fft_valid     (eng_valid[0]),
    .eng_fft_ready     (eng_ready[0]),
    .eng_fft_context   (eng_context[0]),
    .eng_chest_valid   (eng_valid[1]),
    .eng_chest_ready   (eng_ready[1]),
    .eng_chest_context (eng_context[1]),
    .eng_mimo_valid    (eng_valid[2]),
    .eng_mimo_ready    (eng_ready[2]),
    .eng_mimo_context  (eng_context[2]),
    .eng_ldpc_valid    (eng_valid[3]),
    .eng_ldpc_ready    (eng_ready[3]),
    .eng_ldpc_context  (eng_context[3]),
    .cpl_fft_valid     (cpl_valid[0]),
    .cpl_fft_ready     (cpl_ready[0]),
    .cpl_fft_data      (cpl_data[0]),
    .cpl_chest_valid   (cpl_valid[1]),
    .cpl_chest_ready   (cpl_ready[1]),
    .cpl_chest_data    (cpl_data[1]),
    .cpl_mimo_valid    (cpl_valid[2]),
    .cpl_mimo_ready    (cpl_ready[2]),
    .cpl_mimo_data     (cpl_data[2]),
    .cpl_ldpc_valid    (cpl_valid[3]),
    .cpl_ldpc_ready    (cpl_ready[3]),
    .cpl_ldpc_data     (cpl_data[3]),
    .llr_in_valid      (llr_in_valid),
    .llr_in_data       (llr_in_data),
    .llr_out_valid     (llr_out_valid),
    .llr_out_data      (llr_out_data)
  );

  int core_cycle = 0;
  int ring_cycle = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int unknowns = 0;
  int accepted = 0;
  int completed = 0;
  int records = 0;
  int answers = 0;
  bit [23:0] timebase = 24'h000100;

  function automatic void report(string name, logic [3:0] value);
    if (!$isunknown(value)) return;
    unknowns++;
    if (unknowns <= 10) $error("%s is %b at core cycle %0d", name, value, core_cycle);
  endfunction

  // engines hand back each job four cycles after they take it
  bit [15:0] pending[4][$];
  int pending_due[4][$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_checking) begin
      report("desc_ready", {3'b000, desc_ready});
      report("cq_valid", {3'b000, cq_valid});
      report("llr_out_valid", {3'b000, llr_out_valid});
      report("eng_valid", eng_valid);
      report("cpl_ready", cpl_ready);
    end

    for (int c = 0; c < 4; c++) begin
      if (cpl_valid[c] && cpl_ready[c] === 1'b1) begin
        completed++;
        void'(pending[c].pop_front());
        void'(pending_due[c].pop_front());
      end
      if (eng_valid[c] === 1'b1 && eng_ready[c] && !$isunknown(eng_context[c][15:0])) begin
        pending[c].push_back(eng_context[c][15:0]);
        pending_due[c].push_back(core_cycle + 4);
      end
      if (pending[c].size() > 0 && pending_due[c][0] <= core_cycle) begin
        cpl_valid[c] <= 1'b1;
        cpl_data[c] <= pending[c][0];
      end else begin
        cpl_valid[c] <= 1'b0;
      end
    end

    if (cq_valid === 1'b1) records++;
    if (desc_valid && desc_ready === 1'b1) begin
      accepted++;
      desc_valid <= 1'b0;
    end
    if (core_checking && core_cycle % 7 == 0 && !(desc_valid && desc_ready !== 1'b1)) begin
      desc_valid <= 1'b1;
      desc_data <= {41'(core_cycle * 977), 24'(timebase + 24'd2000), 54'h0, 3'b000, 3'b000, 3'(core_cycle / 7)};
    end

    llr_valid_driven <= core_cycle % 3 == 0;
    llr_in_data <= {8{32'(core_cycle * 2654435761)}};
    if (core_cycle % 2 == 0) timebase = timebase + 24'd1;
    time_gray <= timebase ^ (timebase >> 1);
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (cfg_out_valid === 1'b1 && cfg_out_data[27]) answers++;
    if (ring_checking && $isunknown(cfg_out_valid)) begin
      unknowns++;
      if (unknowns <= 10) $error("cfg_out_valid is %b at ring cycle %0d", cfg_out_valid, ring_cycle);
    end
    cfg_in_valid <= ring_checking && ring_cycle % 20 == 0;
    cfg_in_data <= {4'd1, 1'b0, 1'b0, 2'b00, 8'(ring_cycle / 20 % 12), 16'h0000};
  end

  initial begin
    float_llr_valid = $test$plusargs("float_llr_valid");
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // both synchronizers have released their resets three edges later
    repeat (3) @(negedge ring_clk);
    ring_checking = 1'b1;
    repeat (3) @(negedge core_clk);
    core_checking = 1'b1;

    repeat (600) @(negedge core_clk);
    if (unknowns > 0) $fatal(1, "%0d unknown control outputs after reset", unknowns);
    $display("no unknown control output in %0d core cycles after reset: %0d descriptors, %0d completions, %0d records, %0d register answers",
             core_cycle, accepted, completed, records, answers);
    $finish;
  end

endmodule
