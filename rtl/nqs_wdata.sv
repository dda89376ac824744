// Write-data buffer of one lane: one 256x256 SRAM, crossbar writes and lane reads
module nqs_wdata (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  output logic         rdo_valid,
  output logic [255:0] rdo_data
);

  logic         read_pending_q;
  logic [255:0] ram_rdata;

  // the lane's reads first
  assign wr_ready = !rd_valid;

  nqs_sram_256x256 u_ram (
    .clk   (clk),
    .ce    (rd_valid | wr_valid),
    .we    (wr_valid & !rd_valid),
    .addr  (rd_valid ? rd_row : wr_row),
    .wdata (wr_data),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      rdo_valid      <= 1'b0;
    end else begin
      read_pending_q <= rd_valid;
      rdo_valid      <= read_pending_q;
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      rdo_data <= ram_rdata;
    end
  end

endmodule
