// Clock muxes, the transmit clock dividers and the reset synchronizers of every domain
module nqs_clocks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rx0_clk,
  input  logic rx0_rst_n,
  input  logic rx1_clk,
  input  logic rx1_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_core,
  output logic clk_tx,
  output logic clk_tx90,
  output logic clk_rx0,
  output logic clk_rx1,
  output logic clk_ring,
  output logic rst_core_n,
  output logic rst_tx_n,
  output logic rst_rx0_n,
  output logic rst_rx1_n,
  output logic rst_ring_n
);

  logic [3:0] core_rst_late_q;
  logic       tx_div_rst_n;
  logic       tx_div_clk;
  logic [3:0] tx_div_run_q;
  logic       tx_rst_in_n;
  logic       tx90_q;
  logic       tx90_buf_clk;

  // core clock
  nqs_clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_core)
  );

  nqs_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  // A core reset stops the divider four core cycles after it asserts, not at
  // once, so the transmit registers reset while clk_tx and clk_tx90 still run:
  // the pins go to the reset code and the forwarded clock low before the clocks stop.
  always_ff @(posedge clk_core) begin
    core_rst_late_q <= {core_rst_late_q[2:0], rst_core_n};
  end

  assign tx_div_rst_n = rst_core_n | core_rst_late_q[3];

  // transmit clock, core_clk / 2
  nqs_clock_div u_tx_div (
    .clk     (core_clk),
    .rst_n   (tx_div_rst_n),
    .clk_out (tx_div_clk)
  );

  nqs_clock_mux u_tx_mux (
    .clk0    (tx_div_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_tx)
  );

  // tx_clk90 samples the divided clock on the falling core_clk edge, so it
  // trails tx_clk by exactly one quarter of its period and needs no reset
  always_ff @(negedge core_clk) begin
    tx90_q <= tx_div_clk;
  end

  BUFx4_ASAP7_75t_L u_tx90_buf (
    .A (tx90_q),
    .Y (tx90_buf_clk)
  );

  nqs_clock_mux u_tx90_mux (
    .clk0    (tx90_buf_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_tx90)
  );

  // The transmit registers reset synchronously, so they must see clock edges
  // while in reset. rst_tx_n asserts with the core reset, and its synchronizer
  // input is held low for two clk_tx cycles after the divider restarts, so the
  // synchronizer is cleared on a clock edge even when the reset has been low
  // since power-up. It is released four clk_tx cycles after the divider.
  always_ff @(posedge clk_core) begin
    tx_div_run_q <= {tx_div_run_q[2:0], tx_div_rst_n};
  end

  assign tx_rst_in_n = core_rst_n & tx_div_run_q[3];

  nqs_reset_sync u_tx_rst_sync (
    .clk       (clk_tx),
    .rst_in_n  (tx_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_tx_n)
  );

  // receive lanes
  nqs_clock_mux u_rx0_mux (
    .clk0    (rx0_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_rx0)
  );

  nqs_reset_sync u_rx0_rst_sync (
    .clk       (clk_rx0),
    .rst_in_n  (rx0_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_rx0_n)
  );

  nqs_clock_mux u_rx1_mux (
    .clk0    (rx1_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_rx1)
  );

  nqs_reset_sync u_rx1_rst_sync (
    .clk       (clk_rx1),
    .rst_in_n  (rx1_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_rx1_n)
  );

  // register ring
  nqs_clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_ring)
  );

  nqs_reset_sync u_ring_rst_sync (
    .clk       (clk_ring),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ring_n)
  );

endmodule
