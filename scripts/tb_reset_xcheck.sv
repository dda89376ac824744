`timescale 1ns/1ps
// Four-state run from an unknown start: after each reset, with the clocks running, no control output is unknown
module tb_reset_xcheck;

  // Block ports, idle: no capsules, completions taken, the I/O die sending its reset code
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         rx0_clk = 1'b0;
  logic         rx0_rst_n;
  logic [63:0]  rx0_data = '0;
  logic [1:0]   rx0_frame = '0;
  logic         rx1_clk = 1'b0;
  logic         rx1_rst_n;
  logic [63:0]  rx1_data = '0;
  logic [1:0]   rx1_frame = '0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         te0_cmd_valid = 1'b0, te1_cmd_valid = 1'b0, te2_cmd_valid = 1'b0, te3_cmd_valid = 1'b0;
  logic         te0_cmd_first = 1'b0, te1_cmd_first = 1'b0, te2_cmd_first = 1'b0, te3_cmd_first = 1'b0;
  logic         te0_cmd_last = 1'b0, te1_cmd_last = 1'b0, te2_cmd_last = 1'b0, te3_cmd_last = 1'b0;
  logic [127:0] te0_cmd_data = '0, te1_cmd_data = '0, te2_cmd_data = '0, te3_cmd_data = '0;
  logic         te0_cmd_ready, te1_cmd_ready, te2_cmd_ready, te3_cmd_ready;
  logic         te0_cpl_ready = 1'b1, te1_cpl_ready = 1'b1, te2_cpl_ready = 1'b1, te3_cpl_ready = 1'b1;
  logic         te0_cpl_valid, te1_cpl_valid, te2_cpl_valid, te3_cpl_valid;
  logic [127:0] te0_cpl_data, te1_cpl_data, te2_cpl_data, te3_cpl_data;
  logic [63:0]  tx0_data, tx1_data;
  logic [1:0]   tx0_frame, tx1_frame;
  logic         tx0_clk, tx1_clk;

  nqs dut (.*);

  // Clocks
  // The lane clocks run slightly apart from each other and from core_clk, as they do in the package.
  always #0.5555 core_clk = ~core_clk;
  always #1.111 rx0_clk = ~rx0_clk;
  initial #0.3 forever #1.107 rx1_clk = ~rx1_clk;
  always #5 ring_clk = ~ring_clk;

  // Control outputs
  localparam int CONTROLS = 15;
  localparam string NAMES [CONTROLS] = '{
    "te0_cmd_ready", "te1_cmd_ready", "te2_cmd_ready", "te3_cmd_ready",
    "te0_cpl_valid", "te1_cpl_valid", "te2_cpl_valid", "te3_cpl_valid",
    "tx0_frame[0]", "tx0_frame[1]", "tx1_frame[0]", "tx1_frame[1]",
    "tx0_clk", "tx1_clk", "ring_out_valid"};
  wire [CONTROLS-1:0] control = {ring_out_valid, tx1_clk, tx0_clk, tx1_frame, tx0_frame,
                                 te3_cpl_valid, te2_cpl_valid, te1_cpl_valid, te0_cpl_valid,
                                 te3_cmd_ready, te2_cmd_ready, te1_cmd_ready, te0_cmd_ready};

  string phase = "power-on";
  bit armed = 1'b0;
  int unknown_events = 0;
  int phase_events = 0;
  int toggles [CONTROLS];
  logic [CONTROLS-1:0] last_control;

  task automatic report_unknown();
    string names = "";
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++)
      if ($isunknown(control[bit_index]))
        names = {names, " ", NAMES[bit_index]};
    unknown_events++;
    phase_events++;
    if (phase_events <= 3)
      $display("%t %s: unknown:%s", $realtime, phase, names);
  endtask

  // A change is judged 1 ps later, once the time step has settled
  always @(control) begin
    #0.001;
    if (armed && $isunknown(control))
      report_unknown();
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++)
      if (control[bit_index] !== last_control[bit_index])
        toggles[bit_index]++;
    last_control = control;
  end

  task automatic run_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic end_phase();
    if ($isunknown(control))
      report_unknown();
    $display("phase %s %0d unknown events", phase, phase_events);
    phase_events = 0;
  endtask

  // Resets
  // Every reset is held for more than three cycles of the slowest clock it
  // reaches (ring_clk), and every phase ends 200 ns after the release.
  initial begin
    $timeformat(-9, 3, " ns", 12);

    // The resets fall just after the start, so that their asynchronous
    // assertion is an event that the synchronizers see.
    #0.1;
    core_rst_n = 1'b0;
    rx0_rst_n = 1'b0;
    rx1_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    run_core(90);
    core_rst_n = 1'b1;
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    run_core(180);
    armed = 1'b1;
    end_phase();

    phase = "core_rst_n";
    core_rst_n = 1'b0;
    run_core(45);
    core_rst_n = 1'b1;
    run_core(180);
    end_phase();

    phase = "rx0_rst_n";
    rx0_rst_n = 1'b0;
    run_core(45);
    rx0_rst_n = 1'b1;
    run_core(180);
    end_phase();

    phase = "rx1_rst_n";
    rx1_rst_n = 1'b0;
    run_core(45);
    rx1_rst_n = 1'b1;
    run_core(180);
    end_phase();

    phase = "ring_rst_n";
    ring_rst_n = 1'b0;
    run_core(45);
    ring_rst_n = 1'b1;
    run_core(180);
    end_phase();

    // The forwarded clocks must run, not merely be known
    for (int bit_index = 12; bit_index <= 13; bit_index++)
      if (toggles[bit_index] < 100) begin
        $display("%s toggled only %0d times", NAMES[bit_index], toggles[bit_index]);
        unknown_events++;
      end

    if (unknown_events != 0)
      $error("RESET XCHECK FAIL: %0d events", unknown_events);
    else
      $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
