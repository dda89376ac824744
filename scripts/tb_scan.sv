`timescale 1ns/1ps
// Scan shift through every chain: a random pattern in at scan_in, compared at scan_out, while every functional
// input takes random values
module tb_scan;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam realtime PERIOD = 10ns;

  // Block ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         rx0_clk = 1'b0;
  logic         rx0_rst_n = 1'b1;
  logic [63:0]  rx0_data = '0;
  logic [1:0]   rx0_frame = '0;
  logic         rx1_clk = 1'b0;
  logic         rx1_rst_n = 1'b1;
  logic [63:0]  rx1_data = '0;
  logic [1:0]   rx1_frame = '0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         te0_cmd_valid = 1'b0, te1_cmd_valid = 1'b0, te2_cmd_valid = 1'b0, te3_cmd_valid = 1'b0;
  logic         te0_cmd_first = 1'b0, te1_cmd_first = 1'b0, te2_cmd_first = 1'b0, te3_cmd_first = 1'b0;
  logic         te0_cmd_last = 1'b0, te1_cmd_last = 1'b0, te2_cmd_last = 1'b0, te3_cmd_last = 1'b0;
  logic [127:0] te0_cmd_data = '0, te1_cmd_data = '0, te2_cmd_data = '0, te3_cmd_data = '0;
  logic         te0_cmd_ready, te1_cmd_ready, te2_cmd_ready, te3_cmd_ready;
  logic         te0_cpl_ready = 1'b0, te1_cpl_ready = 1'b0, te2_cpl_ready = 1'b0, te3_cpl_ready = 1'b0;
  logic         te0_cpl_valid, te1_cpl_valid, te2_cpl_valid, te3_cpl_valid;
  logic [127:0] te0_cpl_data, te1_cpl_data, te2_cpl_data, te3_cpl_data;
  logic [63:0]  tx0_data, tx1_data;
  logic [1:0]   tx0_frame, tx1_frame;
  logic         tx0_clk, tx1_clk;

  nqs dut (.*);

  // Functional inputs
  // With scan_en = 1 no scanned flop may load them, so every input other than the scan controls gets new random values
  // once in every shift cycle, at a random sixteenth of the period away from both scan_clk edges. Clocks and resets
  // are among them, since every clock mux selects scan_clk and the reset synchronizer outputs are held.
  int input_changes;

  task automatic drive_functional_inputs();
    {te0_cmd_valid, te0_cmd_first, te0_cmd_last, te0_cpl_ready} = 4'($urandom);
    {te1_cmd_valid, te1_cmd_first, te1_cmd_last, te1_cpl_ready} = 4'($urandom);
    {te2_cmd_valid, te2_cmd_first, te2_cmd_last, te2_cpl_ready} = 4'($urandom);
    {te3_cmd_valid, te3_cmd_first, te3_cmd_last, te3_cpl_ready} = 4'($urandom);
    te0_cmd_data = {$urandom, $urandom, $urandom, $urandom};
    te1_cmd_data = {$urandom, $urandom, $urandom, $urandom};
    te2_cmd_data = {$urandom, $urandom, $urandom, $urandom};
    te3_cmd_data = {$urandom, $urandom, $urandom, $urandom};
    {ring_in_valid, ring_in_data} = 9'($urandom);
    rx0_data = {$urandom, $urandom};
    rx1_data = {$urandom, $urandom};
    {rx0_frame, rx1_frame} = 4'($urandom);
    {core_clk, rx0_clk, rx1_clk, ring_clk} = 4'($urandom);
    {core_rst_n, rx0_rst_n, rx1_rst_n, ring_rst_n} = 4'($urandom);
    input_changes++;
  endtask

  initial begin
    int sixteenth;

    drive_functional_inputs();
    forever begin
      @(posedge scan_clk);
      do
        sixteenth = $urandom_range(1, 15);
      while (sixteenth == 8);
      #(PERIOD * sixteenth / 16);
      drive_functional_inputs();
    end
  end

  int latency [CHAINS];
  int invert [CHAINS];
  int pattern_bits = 256;
  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  // Each chain's latency in scan_clk cycles and its inversion come from the runner
  initial begin
    int longest;
    int failed;

    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "chain %0d: no +latency%0d or +invert%0d given", chain, chain, chain);
      if (latency[chain] > longest)
        longest = latency[chain];
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    cycles = longest + pattern_bits;
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d cycles are more than the testbench holds", cycles);

    // Rising edge at the start of each cycle, new scan_in a quarter later,
    // falling edge at the half, scan_out sampled just before the next rise.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD / 4);
      pattern[cycle] = CHAINS'($urandom);
      scan_in = pattern[cycle];
      #(PERIOD / 4);
      scan_clk = 1'b0;
      #(PERIOD * 3 / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain]) begin
          logic expected;
          expected = pattern[cycle - latency[chain]][chain] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      #(PERIOD / 8);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: latency %0d, inverted %0d, %0d bits compared, %0d mismatches",
               chain, latency[chain], invert[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed++;
    end
    $display("functional inputs changed %0d times", input_changes);
    if (input_changes < cycles)
      $error("SCAN FAIL: the functional inputs changed in fewer than %0d cycles", cycles);
    else if (failed != 0)
      $error("SCAN FAIL: %0d chains", failed);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
