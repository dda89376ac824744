// Receive lane: DDR capture of the I/O die's flits, decode, and the crossing into the core domain.
// Bit-time 0 is captured on the rising edge of clk_rx and bit-time 1 on the falling edge, and the
// flit is assembled at the next rising edge. HEAD flits go into an asynchronous FIFO, and LINK flits
// and sideband words give the I/O die's link state and consumed command count, which cross by
// handshake. A reset of either domain runs the ordered reset handshake, which empties the FIFO and
// restarts both pointers at zero, and rx_reset_active is high from the moment the core side sees
// the reset until the handshake ends. Completions are then taken only after the I/O die's reset code.
module nqs_rx_lane (
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic [63:0]  rx_data,
  input  logic [1:0]   rx_frame,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         fifo_valid,
  output logic [127:0] fifo_data,
  input  logic         fifo_pop,
  output logic [1:0]   io_state,
  output logic [7:0]   io_cmd_count,
  output logic         io_cmd_count_valid,
  output logic         rx_reset_active
);

  localparam logic [1:0] KIND_LINK   = 2'b00;
  localparam logic [1:0] KIND_HEAD   = 2'b01;
  localparam logic [1:0] STATE_RESET = 2'd0;

  logic [65:0]  rise_q;
  logic [65:0]  fall_q;
  logic [65:0]  flit_low_q;
  logic [65:0]  flit_high_q;
  logic [1:0]   kind;
  logic [1:0]   sideband;
  logic [127:0] flit_data;
  logic         link_flit;
  logic         reset_code;
  logic         head_flit;
  logic         synced_q;
  logic [1:0]   sideband_index_q;
  logic [5:0]   sideband_bits_q;
  logic         word_done;
  logic [1:0]   report_state_q;
  logic [7:0]   report_count_q;
  logic         report_pending_q;
  logic         report_reset_q;
  logic         report_load;
  logic         status_idle;
  logic         fifo_full;
  logic [9:0]   status_data;
  logic         core_run;
  logic         core_clear;
  logic         far_run;
  logic         far_clear;
  logic         lane_run_q;

  // capture and assembly, data only
  always_ff @(posedge clk_rx) begin
    rise_q <= {rx_frame, rx_data};
  end

  always_ff @(negedge clk_rx) begin
    fall_q <= {rx_frame, rx_data};
  end

  always_ff @(posedge clk_rx) begin
    flit_low_q  <= rise_q;
    flit_high_q <= fall_q;
  end

  // decode
  assign kind       = flit_low_q[65:64];
  assign sideband   = flit_high_q[65:64];
  assign flit_data  = {flit_high_q[63:0], flit_low_q[63:0]};
  assign link_flit  = kind == KIND_LINK;
  assign reset_code = link_flit && (flit_low_q[1:0] == STATE_RESET);
  assign head_flit  = synced_q && (kind == KIND_HEAD);

  // After a reset of either side, completions are dropped until the I/O die's
  // reset code arrives: those sent before it saw our reset are discarded or
  // resent by the I/O die. Sideband words are counted from the same point.
  assign word_done = synced_q && !reset_code && (sideband_index_q == 2'd3);

  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n || far_clear) begin
      synced_q         <= 1'b0;
      sideband_index_q <= '0;
    end else if (reset_code) begin
      synced_q         <= 1'b1;
      sideband_index_q <= '0;
    end else begin
      sideband_index_q <= sideband_index_q + 2'd1;
    end
  end

  always_ff @(posedge clk_rx) begin
    sideband_bits_q <= {sideband, sideband_bits_q[5:2]};
  end

  // Latest report of the I/O die. A reset code is kept until it has been sent,
  // so a short reset of the I/O die is never overwritten before the core sees it.
  assign report_load = report_pending_q && status_idle;

  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n) begin
      report_state_q   <= STATE_RESET;
      report_count_q   <= '0;
      report_pending_q <= 1'b0;
      report_reset_q   <= 1'b0;
    end else begin
      if (link_flit) begin
        report_state_q <= flit_low_q[1:0];
        report_count_q <= flit_low_q[15:8];
      end else if (word_done) begin
        report_count_q <= {sideband, sideband_bits_q};
      end
      report_pending_q <= (report_pending_q && !report_load) || link_flit || word_done;
      report_reset_q   <= (report_reset_q && !report_load) || reset_code;
    end
  end

  assign status_data = {report_reset_q ? STATE_RESET : report_state_q, report_count_q};

  // crossing into the core domain
  nqs_reset_handshake u_reset_handshake (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_far    (clk_rx),
    .rst_far_n  (rst_rx_n),
    .core_run   (core_run),
    .core_clear (core_clear),
    .far_run    (far_run),
    .far_clear  (far_clear)
  );

  nqs_async_fifo #(
    .WIDTH (128)
  ) u_fifo (
    .clk_wr   (clk_rx),
    .wr_run   (far_run),
    .wr_clear (far_clear),
    .wr_valid (head_flit),
    .wr_data  (flit_data),
    .wr_full  (fifo_full),
    .clk_rd   (clk_core),
    .rst_rd_n (rst_core_n),
    .rd_run   (core_run),
    .rd_clear (core_clear),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_pop   (fifo_pop)
  );

  // The status source stops on a flopped copy of rst_rx_n, so the
  // asynchronous assertion never reaches the toggle and the held word through
  // logic. A report that loads at the edge where the reset asserts loads whole.
  always_ff @(posedge clk_rx) begin
    lane_run_q <= rst_rx_n;
  end

  nqs_handshake_sync #(
    .WIDTH (10)
  ) u_status (
    .clk_src   (clk_rx),
    .src_run   (far_run && lane_run_q),
    .src_clear (far_clear),
    .src_load  (report_load),
    .src_data  (status_data),
    .src_idle  (status_idle),
    .clk_dst   (clk_core),
    .rst_dst_n (rst_core_n),
    .dst_run   (core_run),
    .dst_clear (core_clear),
    .dst_valid (io_cmd_count_valid),
    .dst_data  ({io_state, io_cmd_count})
  );

  assign rx_reset_active = !core_run;

  // The core pops each lane at least every other core cycle, which is the
  // lane's full rate, so a HEAD flit that meets a full FIFO is a lost completion.
  assert property (@(posedge clk_rx) disable iff (!rst_rx_n) !(far_run && head_flit && fifo_full));

endmodule
