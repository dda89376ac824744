// Request/acknowledge synchronizer with held data, one transfer in flight at a time
module nqs_handshake_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk_src,
  input  logic             src_run,
  input  logic             src_clear,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,
  input  logic             clk_dst,
  input  logic             rst_dst_n,
  input  logic             dst_run,
  input  logic             dst_clear,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_q;
  logic [WIDTH-1:0] held_q;
  logic             ack_q;
  logic             req_sync;
  logic             ack_sync;
  logic             dst_take;
  logic             dst_valid_q;
  logic [WIDTH-1:0] dst_data_q;

  // The toggles reset only in the clear phase of the reset handshake. A toggle
  // reset by its own domain alone would look like a new transfer to the other side.

  // source side
  // src_run and src_load must come from registers. They enable the toggle and
  // the held word, which no domain reset clears, so an asynchronously
  // asserting reset that reached them through logic could let the toggle
  // load while part of the word keeps the previous transfer.
  assign src_idle = src_run && (req_q == ack_sync);

  always_ff @(posedge clk_src) begin
    if (src_clear) begin
      req_q <= 1'b0;
    end else if (src_load && src_idle) begin
      req_q <= ~req_q;
    end
  end

  always_ff @(posedge clk_src) begin
    if (src_load && src_idle) begin
      held_q <= src_data;
    end
  end

  nqs_sync u_sync_ack (
    .clk (clk_src),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // destination side
  nqs_sync u_sync_req (
    .clk (clk_dst),
    .d   (req_q),
    .q   (req_sync)
  );

  assign dst_take = dst_run && (req_sync != ack_q);

  always_ff @(posedge clk_dst) begin
    if (dst_clear) begin
      ack_q <= 1'b0;
    end else if (dst_take) begin
      ack_q <= ~ack_q;
    end
  end

  always_ff @(posedge clk_dst) begin
    if (!rst_dst_n || dst_clear) begin
      dst_valid_q <= 1'b0;
    end else begin
      dst_valid_q <= dst_take;
    end
  end

  always_ff @(posedge clk_dst) begin
    if (!rst_dst_n) begin
      dst_data_q <= '0;
    end else if (dst_take) begin
      dst_data_q <= held_q;
    end
  end

  assign dst_valid = dst_valid_q;
  assign dst_data  = dst_data_q;

endmodule
