// nqs: NVMe-over-Fabrics command scheduler and its package link
module nqs #(
  parameter int NUM_NS = 16
) (
  // transport engines (west)
  input  logic         te0_cmd_valid,
  output logic         te0_cmd_ready,
  input  logic [127:0] te0_cmd_data,
  input  logic         te0_cmd_first,
  input  logic         te0_cmd_last,
  output logic         te0_cpl_valid,
  input  logic         te0_cpl_ready,
  output logic [127:0] te0_cpl_data,
  input  logic         te1_cmd_valid,
  output logic         te1_cmd_ready,
  input  logic [127:0] te1_cmd_data,
  input  logic         te1_cmd_first,
  input  logic         te1_cmd_last,
  output logic         te1_cpl_valid,
  input  logic         te1_cpl_ready,
  output logic [127:0] te1_cpl_data,
  input  logic         te2_cmd_valid,
  output logic         te2_cmd_ready,
  input  logic [127:0] te2_cmd_data,
  input  logic         te2_cmd_first,
  input  logic         te2_cmd_last,
  output logic         te2_cpl_valid,
  input  logic         te2_cpl_ready,
  output logic [127:0] te2_cpl_data,
  input  logic         te3_cmd_valid,
  output logic         te3_cmd_ready,
  input  logic [127:0] te3_cmd_data,
  input  logic         te3_cmd_first,
  input  logic         te3_cmd_last,
  output logic         te3_cpl_valid,
  input  logic         te3_cpl_ready,
  output logic [127:0] te3_cpl_data,
  // register ring (north)
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // transmit lanes (east)
  output logic [63:0]  tx0_data,
  output logic [1:0]   tx0_frame,
  output logic         tx0_clk,
  output logic [63:0]  tx1_data,
  output logic [1:0]   tx1_frame,
  output logic         tx1_clk,

  // receive lanes (east)
  input  logic [63:0]  rx0_data,
  input  logic [1:0]   rx0_frame,
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [63:0]  rx1_data,
  input  logic [1:0]   rx1_frame,
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,

  // core clock, reset and scan (south)
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_tx;
  logic clk_tx90;
  logic clk_rx0;
  logic clk_rx1;
  logic clk_ring;
  logic rst_core_n;
  logic rst_tx_n;
  logic rst_rx0_n;
  logic rst_rx1_n;
  logic rst_ring_n;

  // namespace configuration
  logic [NUM_NS-1:0]   ns_enable;
  logic [NUM_NS*4-1:0] ns_drive;
  logic [NUM_NS*8-1:0] ns_quantum;
  logic [NUM_NS-1:0]   ns_hold;

  // capsule units to the scheduler and the completion unit
  logic [3:0]          claim_valid;
  logic [23:0]         claim_ns;
  logic [3:0]          release_valid;
  logic [23:0]         release_ns;
  logic [3:0]          err_valid;
  logic [3:0]          err_ready;
  logic [63:0]         err_cid;
  logic [59:0]         err_status;

  // capsule units to the crossbar
  logic [3:0]          alloc_req;
  logic [15:0]         alloc_drive;
  logic [3:0]          alloc_gnt;
  logic [3:0]          alloc_slot;
  logic [3:0]          dalloc_req;
  logic [3:0]          dalloc_gnt;
  logic [3:0]          alloc_blocked;
  logic [3:0]          dalloc_blocked;
  logic [3:0]          beat_wait;
  logic [3:0]          claim_dropping;
  logic                dalloc_lane;
  logic [4:0]          dalloc_slot;
  logic [3:0]          bw_valid;
  logic [3:0]          bw_ready;
  logic [7:0]          bw_bank;
  logic [31:0]         bw_row;
  logic [511:0]        bw_data;
  logic [3:0]          bw_enq_valid;
  nqs_pkg::enq_t [3:0] bw_enq;
  logic [3:0]          dw_valid;
  logic [3:0]          dw_ready;
  logic [3:0]          dw_lane;
  logic [31:0]         dw_row;
  logic [1023:0]       dw_data;
  logic [3:0]          dw_enq_valid;
  nqs_pkg::enq_t [3:0] dw_enq;

  // crossbar to the banks, the write-data buffers and the scheduler
  logic [3:0]          bank_wr_valid;
  logic [3:0]          bank_wr_ready;
  logic [31:0]         bank_wr_row;
  logic [511:0]        bank_wr_data;
  logic [1:0]          wd_wr_valid;
  logic [1:0]          wd_wr_ready;
  logic [15:0]         wd_wr_row;
  logic [511:0]        wd_wr_data;
  logic                enq_valid;
  logic                enq_ready;
  nqs_pkg::enq_t       enq;
  logic                slot_free_valid;
  logic [3:0]          slot_free_drive;
  logic [3:0]          slot_free_slot;
  logic [1:0]          dslot_free_valid;
  logic [9:0]          dslot_free_slot;

  // dispatch reads and their returns
  logic [3:0]              bank_rd_valid;
  logic [31:0]             bank_rd_row;
  nqs_pkg::rd_meta_t [3:0] bank_rd_meta;
  logic [3:0]              rdo_valid;
  logic [511:0]            rdo_data;
  nqs_pkg::rd_meta_t [3:0] rdo_meta;
  logic [1:0]              wd_rd_valid;
  logic [15:0]             wd_rd_row;
  logic [1:0]              wd_rdo_valid;
  logic [511:0]            wd_rdo_data;
  logic [1:0]              lane_room;
  logic [1:0]              lane_reserve;
  logic                    dispatch_pulse;

  // receive lanes, completions and credits
  logic [1:0]          fifo_valid;
  logic [255:0]        fifo_data;
  logic [1:0]          fifo_pop;
  logic [3:0]          io_state;
  logic [15:0]         io_cmd_count;
  logic [1:0]          io_cmd_count_valid;
  logic [1:0]          rx_reset_active;
  logic [23:0]         port_count;
  logic [31:0]         rcpt_count;
  logic [3:0]          link_state;
  logic                ctx_full;
  logic                hd_valid;
  logic [3:0]          hd_drive;
  logic [15:0]         hd_head;
  logic                tfree_valid;
  logic [7:0]          tfree_tag;
  logic [5:0]          tfree_ns;
  logic [3:0]          te_cpl_valid;
  logic [3:0]          te_cpl_ready;
  logic [511:0]        te_cpl_data;
  logic                cpl_pulse;
  logic                err_pulse;

  // Scan chains are stitched after synthesis; until then scan_en and scan_in are not read.
  assign scan_out = 8'd0;

  nqs_clocks u_clocks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx0_clk    (rx0_clk),
    .rx0_rst_n  (rx0_rst_n),
    .rx1_clk    (rx1_clk),
    .rx1_rst_n  (rx1_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .clk_core   (clk_core),
    .clk_tx     (clk_tx),
    .clk_tx90   (clk_tx90),
    .clk_rx0    (clk_rx0),
    .clk_rx1    (clk_rx1),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_tx_n   (rst_tx_n),
    .rst_rx0_n  (rst_rx0_n),
    .rst_rx1_n  (rst_rx1_n),
    .rst_ring_n (rst_ring_n)
  );

  // command path
  nqs_capsule #(
    .NUM_NS (NUM_NS)
  ) u_capsule0 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .cmd_valid     (te0_cmd_valid),
    .cmd_ready     (te0_cmd_ready),
    .cmd_data      (te0_cmd_data),
    .cmd_first     (te0_cmd_first),
    .cmd_last      (te0_cmd_last),
    .ns_enable     (ns_enable),
    .ns_drive      (ns_drive),
    .claim_valid   (claim_valid[0]),
    .claim_ns      (claim_ns[5:0]),
    .release_valid (release_valid[0]),
    .release_ns    (release_ns[5:0]),
    .beat_wait     (beat_wait[0]),
    .claim_dropping (claim_dropping[0]),
    .alloc_req     (alloc_req[0]),
    .alloc_drive   (alloc_drive[3:0]),
    .alloc_gnt     (alloc_gnt[0]),
    .alloc_slot    (alloc_slot),
    .dalloc_req    (dalloc_req[0]),
    .dalloc_gnt    (dalloc_gnt[0]),
    .dalloc_lane   (dalloc_lane),
    .dalloc_slot   (dalloc_slot),
    .bw_valid      (bw_valid[0]),
    .bw_ready      (bw_ready[0]),
    .bw_bank       (bw_bank[1:0]),
    .bw_row        (bw_row[7:0]),
    .bw_data       (bw_data[127:0]),
    .bw_enq_valid  (bw_enq_valid[0]),
    .bw_enq        (bw_enq[0]),
    .dw_valid      (dw_valid[0]),
    .dw_ready      (dw_ready[0]),
    .dw_lane       (dw_lane[0]),
    .dw_row        (dw_row[7:0]),
    .dw_data       (dw_data[255:0]),
    .dw_enq_valid  (dw_enq_valid[0]),
    .dw_enq        (dw_enq[0]),
    .err_valid     (err_valid[0]),
    .err_ready     (err_ready[0]),
    .err_cid       (err_cid[15:0]),
    .err_status    (err_status[14:0])
  );

  nqs_capsule #(
    .NUM_NS (NUM_NS)
  ) u_capsule1 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .cmd_valid     (te1_cmd_valid),
    .cmd_ready     (te1_cmd_ready),
    .cmd_data      (te1_cmd_data),
    .cmd_first     (te1_cmd_first),
    .cmd_last      (te1_cmd_last),
    .ns_enable     (ns_enable),
    .ns_drive      (ns_drive),
    .claim_valid   (claim_valid[1]),
    .claim_ns      (claim_ns[11:6]),
    .release_valid (release_valid[1]),
    .release_ns    (release_ns[11:6]),
    .beat_wait     (beat_wait[1]),
    .claim_dropping (claim_dropping[1]),
    .alloc_req     (alloc_req[1]),
    .alloc_drive   (alloc_drive[7:4]),
    .alloc_gnt     (alloc_gnt[1]),
    .alloc_slot    (alloc_slot),
    .dalloc_req    (dalloc_req[1]),
    .dalloc_gnt    (dalloc_gnt[1]),
    .dalloc_lane   (dalloc_lane),
    .dalloc_slot   (dalloc_slot),
    .bw_valid      (bw_valid[1]),
    .bw_ready      (bw_ready[1]),
    .bw_bank       (bw_bank[3:2]),
    .bw_row        (bw_row[15:8]),
    .bw_data       (bw_data[255:128]),
    .bw_enq_valid  (bw_enq_valid[1]),
    .bw_enq        (bw_enq[1]),
    .dw_valid      (dw_valid[1]),
    .dw_ready      (dw_ready[1]),
    .dw_lane       (dw_lane[1]),
    .dw_row        (dw_row[15:8]),
    .dw_data       (dw_data[511:256]),
    .dw_enq_valid  (dw_enq_valid[1]),
    .dw_enq        (dw_enq[1]),
    .err_valid     (err_valid[1]),
    .err_ready     (err_ready[1]),
    .err_cid       (err_cid[31:16]),
    .err_status    (err_status[29:15])
  );

  nqs_capsule #(
    .NUM_NS (NUM_NS)
  ) u_capsule2 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .cmd_valid     (te2_cmd_valid),
    .cmd_ready     (te2_cmd_ready),
    .cmd_data      (te2_cmd_data),
    .cmd_first     (te2_cmd_first),
    .cmd_last      (te2_cmd_last),
    .ns_enable     (ns_enable),
    .ns_drive      (ns_drive),
    .claim_valid   (claim_valid[2]),
    .claim_ns      (claim_ns[17:12]),
    .release_valid (release_valid[2]),
    .release_ns    (release_ns[17:12]),
    .beat_wait     (beat_wait[2]),
    .claim_dropping (claim_dropping[2]),
    .alloc_req     (alloc_req[2]),
    .alloc_drive   (alloc_drive[11:8]),
    .alloc_gnt     (alloc_gnt[2]),
    .alloc_slot    (alloc_slot),
    .dalloc_req    (dalloc_req[2]),
    .dalloc_gnt    (dalloc_gnt[2]),
    .dalloc_lane   (dalloc_lane),
    .dalloc_slot   (dalloc_slot),
    .bw_valid      (bw_valid[2]),
    .bw_ready      (bw_ready[2]),
    .bw_bank       (bw_bank[5:4]),
    .bw_row        (bw_row[23:16]),
    .bw_data       (bw_data[383:256]),
    .bw_enq_valid  (bw_enq_valid[2]),
    .bw_enq        (bw_enq[2]),
    .dw_valid      (dw_valid[2]),
    .dw_ready      (dw_ready[2]),
    .dw_lane       (dw_lane[2]),
    .dw_row        (dw_row[23:16]),
    .dw_data       (dw_data[767:512]),
    .dw_enq_valid  (dw_enq_valid[2]),
    .dw_enq        (dw_enq[2]),
    .err_valid     (err_valid[2]),
    .err_ready     (err_ready[2]),
    .err_cid       (err_cid[47:32]),
    .err_status    (err_status[44:30])
  );

  nqs_capsule #(
    .NUM_NS (NUM_NS)
  ) u_capsule3 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .cmd_valid     (te3_cmd_valid),
    .cmd_ready     (te3_cmd_ready),
    .cmd_data      (te3_cmd_data),
    .cmd_first     (te3_cmd_first),
    .cmd_last      (te3_cmd_last),
    .ns_enable     (ns_enable),
    .ns_drive      (ns_drive),
    .claim_valid   (claim_valid[3]),
    .claim_ns      (claim_ns[23:18]),
    .release_valid (release_valid[3]),
    .release_ns    (release_ns[23:18]),
    .beat_wait     (beat_wait[3]),
    .claim_dropping (claim_dropping[3]),
    .alloc_req     (alloc_req[3]),
    .alloc_drive   (alloc_drive[15:12]),
    .alloc_gnt     (alloc_gnt[3]),
    .alloc_slot    (alloc_slot),
    .dalloc_req    (dalloc_req[3]),
    .dalloc_gnt    (dalloc_gnt[3]),
    .dalloc_lane   (dalloc_lane),
    .dalloc_slot   (dalloc_slot),
    .bw_valid      (bw_valid[3]),
    .bw_ready      (bw_ready[3]),
    .bw_bank       (bw_bank[7:6]),
    .bw_row        (bw_row[31:24]),
    .bw_data       (bw_data[511:384]),
    .bw_enq_valid  (bw_enq_valid[3]),
    .bw_enq        (bw_enq[3]),
    .dw_valid      (dw_valid[3]),
    .dw_ready      (dw_ready[3]),
    .dw_lane       (dw_lane[3]),
    .dw_row        (dw_row[31:24]),
    .dw_data       (dw_data[1023:768]),
    .dw_enq_valid  (dw_enq_valid[3]),
    .dw_enq        (dw_enq[3]),
    .err_valid     (err_valid[3]),
    .err_ready     (err_ready[3]),
    .err_cid       (err_cid[63:48]),
    .err_status    (err_status[59:45])
  );

  nqs_xbar u_xbar (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .abandon          (release_valid),
    .tag_free_valid   (tfree_valid),
    .tag_free_port    (tfree_tag[7:6]),
    .alloc_req        (alloc_req),
    .alloc_drive      (alloc_drive),
    .alloc_gnt        (alloc_gnt),
    .alloc_slot       (alloc_slot),
    .dalloc_req       (dalloc_req),
    .dalloc_gnt       (dalloc_gnt),
    .alloc_blocked    (alloc_blocked),
    .dalloc_blocked   (dalloc_blocked),
    .dalloc_lane      (dalloc_lane),
    .dalloc_slot      (dalloc_slot),
    .bw_valid         (bw_valid),
    .bw_ready         (bw_ready),
    .bw_bank          (bw_bank),
    .bw_row           (bw_row),
    .bw_data          (bw_data),
    .bw_enq_valid     (bw_enq_valid),
    .bw_enq           (bw_enq),
    .dw_valid         (dw_valid),
    .dw_ready         (dw_ready),
    .dw_lane          (dw_lane),
    .dw_row           (dw_row),
    .dw_data          (dw_data),
    .dw_enq_valid     (dw_enq_valid),
    .dw_enq           (dw_enq),
    .bank_wr_valid    (bank_wr_valid),
    .bank_wr_ready    (bank_wr_ready),
    .bank_wr_row      (bank_wr_row),
    .bank_wr_data     (bank_wr_data),
    .wd_wr_valid      (wd_wr_valid),
    .wd_wr_ready      (wd_wr_ready),
    .wd_wr_row        (wd_wr_row),
    .wd_wr_data       (wd_wr_data),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq              (enq),
    .slot_free_valid  (slot_free_valid),
    .slot_free_drive  (slot_free_drive),
    .slot_free_slot   (slot_free_slot),
    .dslot_free_valid (dslot_free_valid),
    .dslot_free_slot  (dslot_free_slot)
  );

  nqs_bank u_bank0 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .wr_valid  (bank_wr_valid[0]),
    .wr_ready  (bank_wr_ready[0]),
    .wr_row    (bank_wr_row[7:0]),
    .wr_data   (bank_wr_data[127:0]),
    .rd_valid  (bank_rd_valid[0]),
    .rd_row    (bank_rd_row[7:0]),
    .rd_meta   (bank_rd_meta[0]),
    .rdo_valid (rdo_valid[0]),
    .rdo_data  (rdo_data[127:0]),
    .rdo_meta  (rdo_meta[0])
  );

  nqs_bank u_bank1 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .wr_valid  (bank_wr_valid[1]),
    .wr_ready  (bank_wr_ready[1]),
    .wr_row    (bank_wr_row[15:8]),
    .wr_data   (bank_wr_data[255:128]),
    .rd_valid  (bank_rd_valid[1]),
    .rd_row    (bank_rd_row[15:8]),
    .rd_meta   (bank_rd_meta[1]),
    .rdo_valid (rdo_valid[1]),
    .rdo_data  (rdo_data[255:128]),
    .rdo_meta  (rdo_meta[1])
  );

  nqs_bank u_bank2 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .wr_valid  (bank_wr_valid[2]),
    .wr_ready  (bank_wr_ready[2]),
    .wr_row    (bank_wr_row[23:16]),
    .wr_data   (bank_wr_data[383:256]),
    .rd_valid  (bank_rd_valid[2]),
    .rd_row    (bank_rd_row[23:16]),
    .rd_meta   (bank_rd_meta[2]),
    .rdo_valid (rdo_valid[2]),
    .rdo_data  (rdo_data[383:256]),
    .rdo_meta  (rdo_meta[2])
  );

  nqs_bank u_bank3 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .wr_valid  (bank_wr_valid[3]),
    .wr_ready  (bank_wr_ready[3]),
    .wr_row    (bank_wr_row[31:24]),
    .wr_data   (bank_wr_data[511:384]),
    .rd_valid  (bank_rd_valid[3]),
    .rd_row    (bank_rd_row[31:24]),
    .rd_meta   (bank_rd_meta[3]),
    .rdo_valid (rdo_valid[3]),
    .rdo_data  (rdo_data[511:384]),
    .rdo_meta  (rdo_meta[3])
  );

  nqs_sched #(
    .NUM_NS (NUM_NS)
  ) u_sched (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq             (enq),
    .ns_quantum      (ns_quantum),
    .ns_drive        (ns_drive),
    .claim_valid     (claim_valid),
    .claim_ns        (claim_ns),
    .alloc_blocked   (alloc_blocked),
    .dalloc_blocked  (dalloc_blocked),
    .beat_wait       (beat_wait),
    .claim_dropping  (claim_dropping),
    .release_valid   (release_valid),
    .release_ns      (release_ns),
    .tfree_valid     (tfree_valid),
    .tfree_tag       (tfree_tag),
    .tfree_ns        (tfree_ns),
    .ns_hold         (ns_hold),
    .hd_valid        (hd_valid),
    .hd_drive        (hd_drive),
    .hd_head         (hd_head),
    .lane_room       (lane_room),
    .lane_reserve    (lane_reserve),
    .ctx_full        (ctx_full),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_row     (bank_rd_row),
    .bank_rd_meta    (bank_rd_meta),
    .slot_free_valid (slot_free_valid),
    .slot_free_drive (slot_free_drive),
    .slot_free_slot  (slot_free_slot),
    .dispatch_pulse  (dispatch_pulse)
  );

  nqs_wdata u_wdata0 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .wr_valid  (wd_wr_valid[0]),
    .wr_ready  (wd_wr_ready[0]),
    .wr_row    (wd_wr_row[7:0]),
    .wr_data   (wd_wr_data[255:0]),
    .rd_valid  (wd_rd_valid[0]),
    .rd_row    (wd_rd_row[7:0]),
    .rdo_valid (wd_rdo_valid[0]),
    .rdo_data  (wd_rdo_data[255:0])
  );

  nqs_wdata u_wdata1 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .wr_valid  (wd_wr_valid[1]),
    .wr_ready  (wd_wr_ready[1]),
    .wr_row    (wd_wr_row[15:8]),
    .wr_data   (wd_wr_data[511:256]),
    .rd_valid  (wd_rd_valid[1]),
    .rd_row    (wd_rd_row[15:8]),
    .rdo_valid (wd_rdo_valid[1]),
    .rdo_data  (wd_rdo_data[511:256])
  );

  // transmit and receive lanes
  nqs_tx_lane #(
    .LANE (0)
  ) u_tx0 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_tx             (clk_tx),
    .clk_tx90           (clk_tx90),
    .rst_tx_n           (rst_tx_n),
    .reserve            (lane_reserve[0]),
    .room               (lane_room[0]),
    .rdo_valid          (rdo_valid),
    .rdo_data           (rdo_data),
    .rdo_meta           (rdo_meta),
    .wd_rd_valid        (wd_rd_valid[0]),
    .wd_rd_row          (wd_rd_row[7:0]),
    .wd_rdo_valid       (wd_rdo_valid[0]),
    .wd_rdo_data        (wd_rdo_data[255:0]),
    .dslot_free_valid   (dslot_free_valid[0]),
    .dslot_free_slot    (dslot_free_slot[4:0]),
    .io_state           (io_state[1:0]),
    .io_cmd_count       (io_cmd_count[7:0]),
    .io_cmd_count_valid (io_cmd_count_valid[0]),
    .rx_reset_active    (rx_reset_active[0]),
    .port_count         (port_count),
    .rcpt_count         (rcpt_count[15:0]),
    .link_state         (link_state[1:0]),
    .tx_data            (tx0_data),
    .tx_frame           (tx0_frame),
    .tx_clk_out         (tx0_clk)
  );

  nqs_tx_lane #(
    .LANE (1)
  ) u_tx1 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_tx             (clk_tx),
    .clk_tx90           (clk_tx90),
    .rst_tx_n           (rst_tx_n),
    .reserve            (lane_reserve[1]),
    .room               (lane_room[1]),
    .rdo_valid          (rdo_valid),
    .rdo_data           (rdo_data),
    .rdo_meta           (rdo_meta),
    .wd_rd_valid        (wd_rd_valid[1]),
    .wd_rd_row          (wd_rd_row[15:8]),
    .wd_rdo_valid       (wd_rdo_valid[1]),
    .wd_rdo_data        (wd_rdo_data[511:256]),
    .dslot_free_valid   (dslot_free_valid[1]),
    .dslot_free_slot    (dslot_free_slot[9:5]),
    .io_state           (io_state[3:2]),
    .io_cmd_count       (io_cmd_count[15:8]),
    .io_cmd_count_valid (io_cmd_count_valid[1]),
    .rx_reset_active    (rx_reset_active[1]),
    .port_count         (port_count),
    .rcpt_count         (rcpt_count[31:16]),
    .link_state         (link_state[3:2]),
    .tx_data            (tx1_data),
    .tx_frame           (tx1_frame),
    .tx_clk_out         (tx1_clk)
  );

  nqs_rx_lane u_rx0 (
    .clk_rx             (clk_rx0),
    .rst_rx_n           (rst_rx0_n),
    .rx_data            (rx0_data),
    .rx_frame           (rx0_frame),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .fifo_valid         (fifo_valid[0]),
    .fifo_data          (fifo_data[127:0]),
    .fifo_pop           (fifo_pop[0]),
    .io_state           (io_state[1:0]),
    .io_cmd_count       (io_cmd_count[7:0]),
    .io_cmd_count_valid (io_cmd_count_valid[0]),
    .rx_reset_active    (rx_reset_active[0])
  );

  nqs_rx_lane u_rx1 (
    .clk_rx             (clk_rx1),
    .rst_rx_n           (rst_rx1_n),
    .rx_data            (rx1_data),
    .rx_frame           (rx1_frame),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .fifo_valid         (fifo_valid[1]),
    .fifo_data          (fifo_data[255:128]),
    .fifo_pop           (fifo_pop[1]),
    .io_state           (io_state[3:2]),
    .io_cmd_count       (io_cmd_count[15:8]),
    .io_cmd_count_valid (io_cmd_count_valid[1]),
    .rx_reset_active    (rx_reset_active[1])
  );

  // completion path
  nqs_cpl u_cpl (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_pop     (fifo_pop),
    .rdo_valid    (rdo_valid),
    .rdo_data     (rdo_data),
    .rdo_meta     (rdo_meta),
    .ctx_full     (ctx_full),
    .hd_valid     (hd_valid),
    .hd_drive     (hd_drive),
    .hd_head      (hd_head),
    .tfree_valid  (tfree_valid),
    .tfree_tag    (tfree_tag),
    .tfree_ns     (tfree_ns),
    .err_valid    (err_valid),
    .err_ready    (err_ready),
    .err_cid      (err_cid),
    .err_status   (err_status),
    .te_cpl_valid (te_cpl_valid),
    .te_cpl_ready (te_cpl_ready),
    .te_cpl_data  (te_cpl_data),
    .port_count   (port_count),
    .rcpt_count   (rcpt_count),
    .cpl_pulse    (cpl_pulse),
    .err_pulse    (err_pulse)
  );

  assign te0_cpl_valid   = te_cpl_valid[0];
  assign te1_cpl_valid   = te_cpl_valid[1];
  assign te2_cpl_valid   = te_cpl_valid[2];
  assign te3_cpl_valid   = te_cpl_valid[3];
  assign te_cpl_ready    = {te3_cpl_ready, te2_cpl_ready, te1_cpl_ready, te0_cpl_ready};
  assign te0_cpl_data    = te_cpl_data[127:0];
  assign te1_cpl_data    = te_cpl_data[255:128];
  assign te2_cpl_data    = te_cpl_data[383:256];
  assign te3_cpl_data    = te_cpl_data[511:384];

  // configuration
  nqs_ring #(
    .NUM_NS (NUM_NS)
  ) u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ns_enable      (ns_enable),
    .ns_drive       (ns_drive),
    .ns_quantum     (ns_quantum),
    .ns_hold        (ns_hold),
    .link_state     (link_state),
    .dispatch_pulse (dispatch_pulse),
    .cpl_pulse      (cpl_pulse),
    .err_pulse      (err_pulse)
  );

endmodule
