// Scan shift through every chain of the stitched narthex_seq netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_SPACING = 3;

  // shift clocks at 100 MHz
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // ports
  logic               core_rst_n = 1'b1;
  logic               ring_rst_n = 1'b1;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  logic               desc_valid = 1'b0;
  logic               desc_ready;
  logic [127:0]       desc_data = '0;
  logic               cq_valid;
  logic               cq_ready = 1'b0;
  logic [63:0]        cq_data;
  logic               cfg_in_valid = 1'b0;
  logic [31:0]        cfg_in_data = '0;
  logic               cfg_out_valid;
  logic [31:0]        cfg_out_data;
  logic [23:0]        time_gray = '0;
  logic               eng_fft_valid;
  logic               eng_fft_ready = 1'b0;
  logic [127:0]       eng_fft_context;
  logic               eng_chest_valid;
  logic               eng_chest_ready = 1'b0;
  logic [127:0]       eng_chest_context;
  logic               eng_mimo_valid;
  logic               eng_mimo_ready = 1'b0;
  logic [127:0]       eng_mimo_context;
  logic               eng_ldpc_valid;
  logic               eng_ldpc_ready = 1'b0;
  logic [127:0]       eng_ldpc_context;
  logic               cpl_fft_valid = 1'b0;
  logic               cpl_fft_ready;
  logic [15:0]        cpl_fft_data = '0;
  logic               cpl_chest_valid = 1'b0;
  logic               cpl_chest_ready;
  logic [15:0]        cpl_chest_data = '0;
  logic               cpl_mimo_valid = 1'b0;
  logic               cpl_mimo_ready;
  logic [15:0]        cpl_mimo_data = '0;
  logic               cpl_ldpc_valid = 1'b0;
  logic               cpl_ldpc_ready;
  logic [15:0]        cpl_ldpc_data = '0;
  logic               llr_in_valid = 1'b0;
  logic [255:0]       llr_in_data = '0;
  logic               llr_out_valid;
  logic [255:0]       llr_out_data;

  narthex_seq dut (.*);

  // expected chains
  int expected_length [CHAINS];
  int inverting_cells [CHAINS];
  int longest = 0;

  task automatic read_chain_list();
    string path;
    int file;
    int index;
    int length;
    int inversions;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain list %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d\n", index, length, inversions) != 3 || index != line || length < 1)
        $fatal(1, "line %0d of %s is not chain %0d", line + 1, path, line);
      expected_length[index] = length;
      inverting_cells[index] = inversions;
      if (length > longest) longest = length;
    end
    $fclose(file);
  endtask

  // Pattern
  // Alternating bits fill every chain, then a single one walks through a
  // background of zeros. Each chain's one enters MARKER_SPACING cycles after
  // the previous chain's, so two crossed chains of equal length still differ.
  int fill_cycles;
  int marker_cycle [CHAINS];
  int total_cycles;
  bit pattern [CHAINS][];

  function automatic void build_pattern();
    fill_cycles = longest + 16;
    total_cycles = fill_cycles + MARKER_SPACING * CHAINS + longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      marker_cycle[chain] = fill_cycles + MARKER_SPACING * chain;
      pattern[chain] = new[total_cycles];
      for (int cycle = 0; cycle < total_cycles; cycle++)
        pattern[chain][cycle] = cycle < fill_cycles ? bit'((cycle + chain) % 2) : cycle == marker_cycle[chain];
    end
  endfunction

  // shift
  logic [CHAINS-1:0] observed [];

  task automatic shift(int flipped_chain, int flipped_cycle);
    observed = new[total_cycles];
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle > 0) observed[cycle - 1] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle] ^ (chain == flipped_chain && cycle == flipped_cycle);
    end
    @(negedge core_clk);
    observed[total_cycles - 1] = scan_out;
  endtask

  // The bit driven at cycle c leaves a chain of length n after the edge of
  // cycle c + n - 1, inverted by every inverting cell on the way.
  int failed_chains = 0;
  int flops = 0;

  function automatic void check_chain(int chain);
    int length = expected_length[chain];
    bit inverted = inverting_cells[chain] % 2;
    logic background = observed[total_cycles - 1][chain];
    int measured = -1;
    int mismatches = 0;
    int unknowns = 0;
    int first_bad = -1;
    string polarity = "unknown";
    string verdict = "pass";

    // measured length from the marker's exit
    if (!$isunknown(background))
      for (int cycle = total_cycles - 1; cycle >= marker_cycle[chain]; cycle--)
        if (observed[cycle][chain] !== background) begin
          measured = cycle - marker_cycle[chain] + 1;
          break;
        end

    // every bit after the chain has filled
    for (int cycle = length - 1; cycle < total_cycles; cycle++) begin
      logic value = observed[cycle][chain];
      if ($isunknown(value)) unknowns++;
      if (value !== (pattern[chain][cycle - length + 1] ^ inverted)) begin
        mismatches++;
        if (first_bad < 0) first_bad = cycle;
      end
    end

    if (!$isunknown(background)) polarity = background ? "inverting" : "plain";
    if (measured != length || background !== inverted || mismatches > 0) begin
      verdict = "FAIL";
      failed_chains++;
    end
    flops += length;
    $display("chain %2d  length %4d  expected %4d  inverting cells %4d  %9s  mismatches %4d  unknown %4d  %s",
             chain, measured, length, inverting_cells[chain], polarity, mismatches, unknowns, verdict);
    if (first_bad >= 0)
      $error("chain %0d: first mismatch at output cycle %0d, %b where %b was due", chain, first_bad,
             observed[first_bad][chain], pattern[chain][first_bad - length + 1] ^ inverted);
    else if (verdict != "pass")
      $error("chain %0d: length %0d and %s, where %0d and %s were due", chain, measured, polarity,
             length, inverted ? "inverting" : "plain");
  endfunction

  initial begin
    automatic int flipped_chain = -1;
    read_chain_list();
    build_pattern();

    // +flip_scan_in=N inverts one bit of chain N halfway through the fill, to see the check fail
    void'($value$plusargs("flip_scan_in=%d", flipped_chain));

    repeat (2) @(negedge core_clk);
    shift(flipped_chain, fill_cycles / 2);

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    // the last line is the verdict, and each $error above sets the exit status
    if (failed_chains > 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, total_cycles);
    $finish;
  end

endmodule
