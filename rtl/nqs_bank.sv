// Submission bank: one 256x128 SRAM, crossbar writes and dispatch reads
module nqs_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [7:0]         wr_row,
  input  logic [127:0]       wr_data,
  input  logic               rd_valid,
  input  logic [7:0]         rd_row,
  input  nqs_pkg::rd_meta_t  rd_meta,
  output logic               rdo_valid,
  output logic [127:0]       rdo_data,
  output nqs_pkg::rd_meta_t  rdo_meta
);

  logic              read_pending_q;
  nqs_pkg::rd_meta_t read_meta_q;
  logic [127:0]      ram_rdata;

  // reads first
  assign wr_ready = !rd_valid;

  nqs_sram_256x128 u_ram (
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

  // meta follows the SRAM read
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_meta_q <= rd_meta;
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      rdo_data <= ram_rdata;
      rdo_meta <= read_meta_q;
    end
  end

endmodule
