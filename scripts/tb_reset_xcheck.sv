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
  int load_sources = 0;
  int load_sources_hit = 0;
  int load_changes = 0;
  event report_loads;

  // Offsets from the rising edge that samples a frame's last byte (the request loads at the next
  // one), and from a rising edge of rx{l}_clk, whose periods are 2.222 and 2.214 ns
  // The ring request source and the two lane status sources. The response source is in the core
  // domain, which no phase resets during a load.
  localparam int LOAD_SOURCES_SWEPT = 3;
  localparam realtime REQUEST_OFFSETS [3] = '{0.005, 5.0, 9.995};
  localparam realtime STATUS_OFFSETS [2][5] = '{'{0.005, 0.55, 1.1, 1.65, 2.217}, '{0.005, 0.55, 1.1, 1.65, 2.209}};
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

  // A frame for this node, bytes set at falling edges of ring_clk. Returns with the last byte on
  // the pins, 5 ns before the rising edge that samples it.
  task automatic ring_frame(input logic [7:0] op, input logic [7:0] addr);
    logic [7:0] bytes [7];
    bytes = '{8'h00, op, addr, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
    end
    fork
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    join_none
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

    // Resets that fall between clock edges, and just after and before them, while a handshake
    // source loads a word: ring_rst_n in the cycle after a request frame ends, and rx{l}_rst_n
    // while the lane reports the I/O die's flits.
    phase = "ring_request";
    for (int trial = 0; trial < 3; trial++) begin
      repeat (16) @(negedge ring_clk);
      ring_frame(8'h02, 8'h01);
      #(5.0 + REQUEST_OFFSETS[trial]);
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      ring_rst_n = 1'b1;
    end
    repeat (16) @(negedge ring_clk);
    end_phase();

    for (int lane = 0; lane < 2; lane++) begin
      phase = (lane == 0) ? "rx0_status" : "rx1_status";
      for (int trial = 0; trial < 5; trial++) begin
        repeat (30 + trial) begin
          if (lane == 0)
            @(posedge rx0_clk);
          else
            @(posedge rx1_clk);
        end
        #(STATUS_OFFSETS[lane][trial]);
        if (lane == 0)
          rx0_rst_n = 1'b0;
        else
          rx1_rst_n = 1'b0;
        run_core(8);
        rx0_rst_n = 1'b1;
        rx1_rst_n = 1'b1;
      end
      run_core(60);
      end_phase();
    end

    // Load enables, watched in the RTL only: the netlist has no handshake modules to bind to
    -> report_loads;
    #0.001;
    if (load_sources == 0) begin
      $display("load enable watch: not applied, no handshake source in this view");
    end else begin
      $display("load enable watch: %0d handshake sources, %0d with a reset during a load, %0d changes between clock edges",
               load_sources, load_sources_hit, load_changes);
      if (load_sources_hit < LOAD_SOURCES_SWEPT)
        $display("load enable watch: only %0d of the %0d swept handshake sources had a reset fall during a load",
                 load_sources_hit, LOAD_SOURCES_SWEPT);
    end

    // The forwarded clocks must run, not merely be known
    for (int bit_index = 12; bit_index <= 13; bit_index++)
      if (toggles[bit_index] < 100) begin
        $display("%s toggled only %0d times", NAMES[bit_index], toggles[bit_index]);
        unknown_events++;
      end

    if (unknown_events != 0 || load_changes != 0 || (load_sources != 0 && load_sources_hit < LOAD_SOURCES_SWEPT))
      $error("RESET XCHECK FAIL: %0d unknown events, %0d load enable changes between clock edges", unknown_events, load_changes);
    else
      $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
