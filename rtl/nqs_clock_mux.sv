// Clock select between the functional clock (clk0) and the scan clock (clk1)
module nqs_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  assign sel_n = ~sel;

  // The kit has no clock mux. An AO22 with a static select passes either clock
  // without a glitch and gives the constraints a fixed cell to name.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
