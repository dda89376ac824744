`timescale 1ns/1ps
// Load enable watch of the reset check, bound into every handshake source of the RTL
module tb_reset_xcheck_load_watch (
  input logic clk_src,
  input logic src_load,
  input logic src_idle
);

  // The enable of the request toggle and the held data. It may change only in the time step of a
  // rising edge of the source clock. A reset pin that reaches it through logic moves it between
  // edges, and at an edge where a word loads that splits the word in silicon.
  wire enable = src_load && src_idle;

  realtime edge_at = -1.0;
  logic settled = 1'b0;
  int changes = 0;
  int resets_in_load = 0;

  initial tb_reset_xcheck.load_sources++;

  always @(posedge clk_src) begin
    edge_at = $realtime;
    #0.001;
    settled = enable;
  end

  always @(enable)
    if (tb_reset_xcheck.armed && $realtime != edge_at) begin
      changes++;
      tb_reset_xcheck.load_changes++;
      if (changes <= 3)
        $display("%t %s: load enable %m went to %b between edges of its clock, %0.3f ns after the last rising edge",
                 $realtime, tb_reset_xcheck.phase, enable, $realtime - edge_at);
    end

  // A reset that falls while a word is being loaded is the case judged here
  always @(negedge tb_reset_xcheck.core_rst_n or negedge tb_reset_xcheck.ring_rst_n or
           negedge tb_reset_xcheck.rx0_rst_n or negedge tb_reset_xcheck.rx1_rst_n)
    if (tb_reset_xcheck.armed && settled === 1'b1) begin
      if (resets_in_load == 0)
        tb_reset_xcheck.load_sources_hit++;
      resets_in_load++;
    end

  always @(tb_reset_xcheck.report_loads)
    $display("load watch %m: %0d resets during a load, %0d changes between edges", resets_in_load, changes);

endmodule

bind nqs_handshake_sync tb_reset_xcheck_load_watch u_load_watch (.*);
