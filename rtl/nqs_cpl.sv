// Completion unit. We take one completion a cycle from the two receive FIFOs and hand its SQ head
// to the scheduler on the next edge, without waiting for anything else. The tag's context is read
// from the SRAM, or taken from the write buffer that holds dispatch contexts not yet written, and
// the completion then waits in its port's queue with the host command ID restored. Each te port
// takes link and error completions round robin from its two queues.
module nqs_cpl
  import nqs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic [1:0]     fifo_valid,
  input  logic [255:0]   fifo_data,
  output logic [1:0]     fifo_pop,
  input  logic [3:0]     rdo_valid,
  input  logic [511:0]   rdo_data,
  input  rd_meta_t [3:0] rdo_meta,
  output logic           ctx_full,
  output logic           hd_valid,
  output logic [3:0]     hd_drive,
  output logic [15:0]    hd_head,
  output logic           tfree_valid,
  output logic [7:0]     tfree_tag,
  output logic [5:0]     tfree_ns,
  input  logic [3:0]     err_valid,
  output logic [3:0]     err_ready,
  input  logic [63:0]    err_cid,
  input  logic [59:0]    err_status,
  output logic [3:0]     te_cpl_valid,
  input  logic [3:0]     te_cpl_ready,
  output logic [511:0]   te_cpl_data,
  output logic [23:0]    port_count,
  output logic [31:0]    rcpt_count,
  output logic           cpl_pulse,
  output logic           err_pulse
);

  localparam int BUFFER_DEPTH = 16;
  localparam int BUFFER_FULL  = 12;

  // Completion as it waits for its port (DW0, host CID, status)
  typedef struct packed {
    logic [31:0] dw0;
    logic [15:0] cid;
    logic [14:0] status;
  } cqe_t;

  typedef struct packed {
    logic [15:0] cid;
    logic [14:0] status;
  } err_t;

  function automatic logic [15:0] first16(input logic [15:0] x);
    logic [15:0] y;
    y = x;
    for (int k = 1; k < 16; k = k * 2) begin
      y = y | (y << k);
    end
    return x & ~(y << 1);
  endfunction

  // FIFO merge, alternating when both lanes have a completion
  logic         pop_lane;
  logic         pop;
  logic [127:0] flit;
  logic         last_lane_q;

  assign pop      = |fifo_valid;
  assign pop_lane = (&fifo_valid) ? !last_lane_q : fifo_valid[1];
  assign fifo_pop = {fifo_valid[1] && pop_lane, fifo_valid[0] && !pop_lane};
  assign flit     = pop_lane ? fifo_data[255:128] : fifo_data[127:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane_q <= 1'b0;
    end else if (pop) begin
      last_lane_q <= pop_lane;
    end
  end

  // Receipt counts per lane
  logic [15:0] rcpt_q [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!rst_n) begin
        rcpt_q[l] <= '0;
      end else if (fifo_pop[l]) begin
        rcpt_q[l] <= rcpt_q[l] + 16'd1;
      end
    end
  end

  assign rcpt_count = {rcpt_q[1], rcpt_q[0]};

  // Credit decode and first pipeline stage
  logic             s1_valid_q;
  logic [TAG_W-1:0] s1_tag_q;
  logic [31:0]      s1_dw0_q;
  logic [14:0]      s1_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= pop;
    end
  end

  assign hd_valid = s1_valid_q;

  always_ff @(posedge clk) begin
    if (pop) begin
      hd_drive    <= flit[83:80];
      hd_head     <= flit[79:64];
      s1_tag_q    <= flit[103:96];
      s1_dw0_q    <= flit[31:0];
      s1_status_q <= flit[127:113];
    end
  end

  // Context writes from dispatch: the beat 0 read return carries the host CID
  logic [3:0]       ctx_write_banks;
  logic             ctx_write_valid;
  logic [TAG_W-1:0] ctx_write_tag;
  logic [NS_W-1:0]  ctx_write_ns;
  logic [15:0]      ctx_write_cid;

  always_comb begin
    ctx_write_valid = 1'b0;
    ctx_write_tag   = '0;
    ctx_write_ns    = '0;
    ctx_write_cid   = '0;
    for (int b = 0; b < 4; b++) begin
      ctx_write_banks[b] = rdo_valid[b] && (rdo_meta[b].beat == 2'd0);
      if (ctx_write_banks[b]) begin
        ctx_write_valid = 1'b1;
        ctx_write_tag   = ctx_write_tag | rdo_meta[b].tag;
        ctx_write_ns    = ctx_write_ns | rdo_meta[b].ns;
        ctx_write_cid   = ctx_write_cid | rdo_data[128*b+16 +: 16];
      end
    end
  end

  // Context write buffer
  logic [BUFFER_DEPTH-1:0] buffer_valid_q;
  logic [TAG_W-1:0]        buffer_tag_q [BUFFER_DEPTH];
  logic [NS_W-1:0]         buffer_ns_q  [BUFFER_DEPTH];
  logic [15:0]             buffer_cid_q [BUFFER_DEPTH];
  logic [4:0]              buffer_count_q;

  logic [BUFFER_DEPTH-1:0] buffer_hit;
  logic [BUFFER_DEPTH-1:0] buffer_insert;
  logic [BUFFER_DEPTH-1:0] buffer_drain;
  logic [BUFFER_DEPTH-1:0] buffer_remove;
  logic [TAG_W-1:0]        drain_tag;
  logic [NS_W-1:0]         drain_ns;
  logic [15:0]             drain_cid;
  logic [NS_W-1:0]         hit_ns;
  logic [15:0]             hit_cid;

  always_comb begin
    buffer_insert = ctx_write_valid ? first16(~buffer_valid_q) : '0;
    buffer_drain  = s1_valid_q ? '0 : first16(buffer_valid_q);
    drain_tag     = '0;
    drain_ns      = '0;
    drain_cid     = '0;
    hit_ns        = '0;
    hit_cid       = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      buffer_hit[e] = s1_valid_q && buffer_valid_q[e] && (buffer_tag_q[e] == s1_tag_q);
      drain_tag     = drain_tag | ({TAG_W{buffer_drain[e]}} & buffer_tag_q[e]);
      drain_ns      = drain_ns | ({NS_W{buffer_drain[e]}} & buffer_ns_q[e]);
      drain_cid     = drain_cid | ({16{buffer_drain[e]}} & buffer_cid_q[e]);
      hit_ns        = hit_ns | ({NS_W{buffer_hit[e]}} & buffer_ns_q[e]);
      hit_cid       = hit_cid | ({16{buffer_hit[e]}} & buffer_cid_q[e]);
    end
    buffer_remove = buffer_hit | buffer_drain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= '0;
      buffer_count_q <= '0;
      ctx_full   <= 1'b0;
    end else begin
      logic [4:0] count;
      count = buffer_count_q + 5'(ctx_write_valid) - 5'(|buffer_remove);
      buffer_valid_q <= (buffer_valid_q & ~buffer_remove) | buffer_insert;
      buffer_count_q <= count;
      ctx_full   <= count >= 5'(BUFFER_FULL);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (buffer_insert[e]) begin
        buffer_tag_q[e] <= ctx_write_tag;
        buffer_ns_q[e]  <= ctx_write_ns;
        buffer_cid_q[e] <= ctx_write_cid;
      end
    end
  end

  // Context SRAM: completion reads first, buffer drains in the other cycles
  logic [63:0] ram_rdata;

  nqs_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (s1_valid_q || (|buffer_valid_q)),
    .we    (!s1_valid_q),
    .addr  (s1_valid_q ? s1_tag_q : drain_tag),
    .wdata ({41'd0, 1'b1, drain_ns, drain_cid}),
    .rdata (ram_rdata)
  );

  // Live tags. The SRAM keeps old rows through a reset and a completed tag's row is not
  // rewritten, so whether a tag has a context is decided here.
  logic [255:0] live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
    end else begin
      live_q <= (live_q & ~(s1_valid_q ? (256'd1 << s1_tag_q) : 256'd0))
              | (ctx_write_valid ? (256'd1 << ctx_write_tag) : 256'd0);
    end
  end

  // Second stage: the SRAM read is under way, and a completion without a live tag stops here
  logic             s2_valid_q;
  logic             s2_hit_q;
  logic [TAG_W-1:0] s2_tag_q;
  logic [31:0]      s2_dw0_q;
  logic [14:0]      s2_status_q;
  logic [NS_W-1:0]  s2_hit_ns_q;
  logic [15:0]      s2_hit_cid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q && live_q[s1_tag_q];
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      s2_hit_q     <= |buffer_hit;
      s2_tag_q     <= s1_tag_q;
      s2_dw0_q     <= s1_dw0_q;
      s2_status_q  <= s1_status_q;
      s2_hit_ns_q  <= hit_ns;
      s2_hit_cid_q <= hit_cid;
    end
  end

  // Third stage: context known, tag freed, completion queued
  logic [NS_W-1:0] ctx_ns;
  logic [15:0]     ctx_cid;
  cqe_t            s3_cqe;

  assign ctx_ns  = s2_hit_q ? s2_hit_ns_q : ram_rdata[21:16];
  assign ctx_cid = s2_hit_q ? s2_hit_cid_q : ram_rdata[15:0];
  assign s3_cqe  = '{dw0: s2_dw0_q, cid: ctx_cid, status: s2_status_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tfree_valid <= 1'b0;
    end else begin
      tfree_valid <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      tfree_tag <= s2_tag_q;
      tfree_ns  <= ctx_ns;
    end
  end

  // Port completion queues
  cqe_t       cq_mem_q   [4][16];
  logic [3:0] cq_wptr_q  [4];
  logic [3:0] cq_rptr_q  [4];
  logic [4:0] cq_count_q [4];
  logic [3:0] cq_push;
  logic [3:0] cq_pop;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cq_push[p] = s2_valid_q && (s2_tag_q[7:6] == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        cq_wptr_q[p]  <= '0;
        cq_rptr_q[p]  <= '0;
        cq_count_q[p] <= '0;
      end else begin
        cq_wptr_q[p]  <= cq_wptr_q[p] + 4'(cq_push[p]);
        cq_rptr_q[p]  <= cq_rptr_q[p] + 4'(cq_pop[p]);
        cq_count_q[p] <= cq_count_q[p] + 5'(cq_push[p]) - 5'(cq_pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (cq_push[p]) begin
        cq_mem_q[p][cq_wptr_q[p]] <= s3_cqe;
      end
    end
  end

  // Port error queues, two entries each
  err_t       err_mem_q   [4][2];
  logic [3:0] err_wptr_q;
  logic [3:0] err_rptr_q;
  logic [1:0] err_count_q [4];
  logic [3:0] err_push;
  logic [3:0] err_pop;

  // The error pulse counts one a cycle while up to four ports can take an error completion at
  // once, so new errors are held off while four pulses are pending. That bounds the backlog
  // at 19 (3 pending, 8 queued, 4 in the output registers, 4 taken in one cycle).
  logic       err_room;
  logic [4:0] err_pending_q;

  assign err_room = err_pending_q < 5'd4;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      err_ready[p] = !err_count_q[p][1] && err_room;
      err_push[p]  = err_valid[p] && err_ready[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        err_wptr_q[p]  <= 1'b0;
        err_rptr_q[p]  <= 1'b0;
        err_count_q[p] <= '0;
      end else begin
        err_wptr_q[p]  <= err_wptr_q[p] ^ err_push[p];
        err_rptr_q[p]  <= err_rptr_q[p] ^ err_pop[p];
        err_count_q[p] <= err_count_q[p] + 2'(err_push[p]) - 2'(err_pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (err_push[p]) begin
        err_mem_q[p][err_wptr_q[p]] <= '{cid: err_cid[16*p +: 16], status: err_status[15*p +: 15]};
      end
    end
  end

  // te output registers. Which queue a port takes from is decided from registers alone, so
  // te_cpl_ready, which arrives late, only enables the load.
  logic [3:0] out_valid_q;
  logic [3:0] out_err_q;
  cqe_t       out_cqe_q [4];
  logic [3:0] prefer_err_q;
  logic [3:0] take_err;
  logic [3:0] take_link;
  logic [3:0] can_load;
  cqe_t       next_cqe [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take_err[p]  = (err_count_q[p] != 2'd0) && (prefer_err_q[p] || (cq_count_q[p] == 5'd0));
      take_link[p] = !take_err[p] && (cq_count_q[p] != 5'd0);
      can_load[p]  = !out_valid_q[p] || te_cpl_ready[p];
      if (take_err[p]) begin
        next_cqe[p] = '{dw0: 32'd0,
                        cid: err_mem_q[p][err_rptr_q[p]].cid,
                        status: err_mem_q[p][err_rptr_q[p]].status};
      end else begin
        next_cqe[p] = cq_mem_q[p][cq_rptr_q[p]];
      end
    end
    cq_pop  = take_link & can_load;
    err_pop = take_err & can_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= '0;
      out_err_q    <= '0;
      prefer_err_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (can_load[p]) begin
          out_valid_q[p] <= take_err[p] || take_link[p];
          if (take_err[p] || take_link[p]) begin
            out_err_q[p]    <= take_err[p];
            prefer_err_q[p] <= take_link[p];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (can_load[p] && (take_err[p] || take_link[p])) begin
        out_cqe_q[p] <= next_cqe[p];
      end
    end
  end

  // Valid is masked by the reset synchronizer output, which asserts at once, so no completion
  // transfers while the core is in reset.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      te_cpl_valid[p]           = out_valid_q[p] & rst_n;
      te_cpl_data[128*p +: 128] = {out_cqe_q[p].status, 1'b0, out_cqe_q[p].cid, 64'd0, out_cqe_q[p].dw0};
    end
  end

  // Counts at the te ports. Link completions arrive one a cycle, so the link pulse falls behind
  // by at most what the queues and output registers hold (68).
  logic [3:0] link_take;
  logic [3:0] err_take;
  logic [5:0] port_count_q [4];
  logic [6:0] cpl_pending_q;

  assign link_take = out_valid_q & te_cpl_ready & ~out_err_q;
  assign err_take  = out_valid_q & te_cpl_ready & out_err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        port_count_q[p] <= '0;
      end
      cpl_pending_q <= '0;
      err_pending_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        port_count_q[p] <= port_count_q[p] + 6'(link_take[p]);
      end
      cpl_pending_q <= cpl_pending_q - 7'(cpl_pulse)
                     + 7'(link_take[0]) + 7'(link_take[1]) + 7'(link_take[2]) + 7'(link_take[3]);
      err_pending_q <= err_pending_q - 5'(err_pulse)
                     + 5'(err_take[0]) + 5'(err_take[1]) + 5'(err_take[2]) + 5'(err_take[3]);
    end
  end

  assign port_count = {port_count_q[3], port_count_q[2], port_count_q[1], port_count_q[0]};
  assign cpl_pulse  = |cpl_pending_q;
  assign err_pulse  = |err_pending_q;

  // Internal invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!ctx_write_valid || (buffer_valid_q != '1));
      assert ((ctx_write_banks & (ctx_write_banks - 4'd1)) == 4'd0);
      assert (err_pending_q <= 5'd19);
      assert (cpl_pending_q <= 7'd70);
      for (int p = 0; p < 4; p++) begin
        assert (!cq_push[p] || (cq_count_q[p] != 5'd16) || cq_pop[p]);
      end
    end
  end

endmodule
