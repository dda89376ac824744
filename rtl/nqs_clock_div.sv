// Divide-by-two clock register and the buffer on which the divided clock is defined
module nqs_clock_div (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out
);

  logic div_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  BUFx4_ASAP7_75t_L u_buf (
    .A (div_q),
    .Y (clk_out)
  );

endmodule
