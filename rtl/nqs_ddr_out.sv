// DDR output pin: the rising- and falling-edge registers recombined by an XOR, then the port buffer
module nqs_ddr_out (
  input  logic q_rise,
  input  logic q_fall,
  output logic pad
);

  logic pin_value;

  XOR2x1_ASAP7_75t_L u_xor (
    .A (q_rise),
    .B (q_fall),
    .Y (pin_value)
  );

  BUFx6f_ASAP7_75t_L u_buf (
    .A (pin_value),
    .Y (pad)
  );

endmodule
