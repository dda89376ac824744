// Asynchronous FIFO of eight entries with Gray pointers and a registered read port
module nqs_async_fifo #(
  parameter int WIDTH = 128
) (
  input  logic             clk_wr,
  input  logic             wr_run,
  input  logic             wr_clear,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             clk_rd,
  input  logic             rst_rd_n,
  input  logic             rd_run,
  input  logic             rd_clear,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  logic [7:0][WIDTH-1:0] mem_q;
  logic [3:0]            wr_bin_q;
  logic [3:0]            wr_gray_q;
  logic [3:0]            wr_bin_next;
  logic [3:0]            rd_bin_q;
  logic [3:0]            rd_gray_q;
  logic [3:0]            rd_bin_next;
  logic [3:0]            wr_gray_sync;
  logic [3:0]            rd_gray_sync;
  logic                  wr_enable;
  logic                  rd_empty;
  logic                  rd_load;
  logic                  out_valid_q;
  logic [WIDTH-1:0]      out_data_q;

  // Pointers are cleared only through the reset handshake, never by a
  // domain reset: the other side reads them through its synchronizer at all times.

  // write side
  assign wr_full     = wr_gray_q == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign wr_enable   = wr_run && wr_valid && !wr_full;
  assign wr_bin_next = wr_bin_q + 4'd1;

  always_ff @(posedge clk_wr) begin
    if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_enable) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_wr) begin
    if (wr_enable) begin
      mem_q[wr_bin_q[2:0]] <= wr_data;
    end
  end

  nqs_sync #(
    .WIDTH (4)
  ) u_sync_rptr (
    .clk (clk_wr),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  // read side
  nqs_sync #(
    .WIDTH (4)
  ) u_sync_wptr (
    .clk (clk_rd),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  assign rd_empty    = rd_gray_q == wr_gray_sync;
  assign rd_load     = rd_run && !rd_empty && (!out_valid_q || rd_pop);
  assign rd_bin_next = rd_bin_q + 4'd1;

  always_ff @(posedge clk_rd) begin
    if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_load) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // output register, emptied whenever the read side stops
  always_ff @(posedge clk_rd) begin
    if (!rst_rd_n || !rd_run) begin
      out_valid_q <= 1'b0;
    end else if (rd_load) begin
      out_valid_q <= 1'b1;
    end else if (rd_pop) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_rd) begin
    if (rd_load) begin
      out_data_q <= mem_q[rd_bin_q[2:0]];
    end
  end

  assign rd_valid = out_valid_q;
  assign rd_data  = out_data_q;

endmodule
