// Capsule unit of one transport-engine port.
// Beats enter a two-entry input buffer (the port register and a skid register), because
// the ready output is registered. The head beat is parsed: beat 0 looks up its namespace,
// beats 0..3 go to the submission bank of the drive, and inline data beats are paired into
// 256-bit rows for a write-data buffer. A bad capsule is dropped and answered with one
// error completion when it closes.
module nqs_capsule #(
  parameter int NUM_NS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [127:0]        cmd_data,
  input  logic                cmd_first,
  input  logic                cmd_last,
  input  logic [NUM_NS-1:0]   ns_enable,
  input  logic [NUM_NS*4-1:0] ns_drive,
  output logic                claim_valid,
  output logic [5:0]          claim_ns,
  output logic                release_valid,
  output logic [5:0]          release_ns,
  output logic                beat_wait,
  output logic                claim_dropping,
  output logic                alloc_req,
  output logic [3:0]          alloc_drive,
  input  logic                alloc_gnt,
  input  logic [3:0]          alloc_slot,
  output logic                dalloc_req,
  input  logic                dalloc_gnt,
  input  logic                dalloc_lane,
  input  logic [4:0]          dalloc_slot,
  output logic                bw_valid,
  input  logic                bw_ready,
  output logic [1:0]          bw_bank,
  output logic [7:0]          bw_row,
  output logic [127:0]        bw_data,
  output logic                bw_enq_valid,
  output nqs_pkg::enq_t       bw_enq,
  output logic                dw_valid,
  input  logic                dw_ready,
  output logic                dw_lane,
  output logic [7:0]          dw_row,
  output logic [255:0]        dw_data,
  output logic                dw_enq_valid,
  output nqs_pkg::enq_t       dw_enq,
  output logic                err_valid,
  input  logic                err_ready,
  output logic [15:0]         err_cid,
  output logic [14:0]         err_status
);

  localparam logic [14:0] STATUS_INVALID_FIELD = 15'h4002;
  localparam logic [14:0] STATUS_INVALID_NS    = 15'h400B;
  localparam logic [4:0]  BEAT_OVERSIZE        = 5'd20;

  // input buffer
  logic         ready_q;
  logic         head_valid_q;
  logic [127:0] head_data_q;
  logic         head_first_q;
  logic         head_last_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         skid_first_q;
  logic         skid_last_q;
  logic         accept;
  logic         pop;
  logic         head_load;
  logic         skid_valid_next;

  // parse state
  logic         in_capsule_q;
  logic [4:0]   beat_q;
  logic         drop_q;
  logic         malformed_q;
  logic         claimed_q;
  logic [15:0]  cid_q;
  logic [5:0]   ns_q;

  // capsule stage
  logic         stage_valid_q;
  logic         stage_is_row_q;
  logic [1:0]   stage_beat_q;
  logic         stage_enq_q;
  logic [127:0] low_q;
  logic [127:0] high_q;
  logic [3:0]   drive_q;
  logic [5:0]   stage_ns_q;
  logic [3:0]   slot_q;
  logic         slot_known_q;
  logic         data_wanted_q;
  logic         data_known_q;
  logic         data_lane_q;
  logic [4:0]   data_slot_q;
  logic [2:0]   data_row_q;
  logic [4:0]   data_flits_q;
  logic         stage_leave;
  logic         stage_take;

  // error and counting outputs
  logic         err_valid_q;
  logic [15:0]  err_cid_q;
  logic         err_bad_ns_q;
  logic         claim_valid_q;
  logic [5:0]   claim_ns_q;
  logic         release_valid_q;
  logic [5:0]   release_ns_q;

  // ready falls with the core reset, not at the next edge
  assign cmd_ready = ready_q & rst_n;
  assign accept    = cmd_valid & cmd_ready;

  // namespace map lookup on the head beat
  logic [31:0]  nsid;
  logic         lookup_ok;
  logic [3:0]   lookup_drive;
  logic [5:0]   lookup_ns;

  assign nsid      = head_data_q[63:32];
  assign lookup_ns = nsid[5:0] - 6'd1;

  always_comb begin
    lookup_ok    = 1'b0;
    lookup_drive = 4'd0;
    for (int n = 0; n < NUM_NS; n++) begin
      if (nsid[5:0] == 6'(n + 1)) begin
        lookup_ok    = lookup_ok | ns_enable[n];
        lookup_drive = lookup_drive | ns_drive[4*n +: 4];
      end
    end
    if (nsid[31:6] != 26'd0) begin
      lookup_ok = 1'b0;
    end
  end

  // head beat classification
  logic         starts;
  logic         interrupts;
  logic         continues;
  logic         early_last;
  logic         oversize;
  logic         to_stage;
  logic         closes_bad;
  logic         err_free;
  logic         close_interrupted;
  logic         err_fire;

  assign starts     = head_first_q & !in_capsule_q;
  assign interrupts = head_first_q & in_capsule_q;
  assign continues  = !head_first_q & in_capsule_q;
  assign early_last = continues & head_last_q & (beat_q < 5'd3);
  assign oversize   = continues & (beat_q == BEAT_OVERSIZE);
  assign err_free   = !err_valid_q;

  // A bad-namespace beat 0 also waits for the stage, so that the pop does not depend on the lookup.
  assign to_stage   = (starts & !head_last_q) | (continues & !drop_q & !early_last & !oversize);
  assign closes_bad = (starts & head_last_q) | early_last | (continues & head_last_q & (drop_q | oversize));

  assign pop = head_valid_q & !interrupts & (!to_stage | stage_take) & (!closes_bad | err_free);

  // A first beat in mid-capsule closes the old capsule here and is parsed again next cycle.
  assign close_interrupted = head_valid_q & interrupts & err_free;
  assign err_fire          = close_interrupted | (pop & closes_bad);

  // input buffer control
  assign head_load       = !head_valid_q | pop;
  assign skid_valid_next = !head_load & (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b1;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= !skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (head_load) begin
        head_valid_q <= skid_valid_q | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data_q  <= skid_valid_q ? skid_data_q : cmd_data;
      head_first_q <= skid_valid_q ? skid_first_q : cmd_first;
      head_last_q  <= skid_valid_q ? skid_last_q : cmd_last;
    end
    if (accept) begin
      skid_data_q  <= cmd_data;
      skid_first_q <= cmd_first;
      skid_last_q  <= cmd_last;
    end
  end

  // parse state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_capsule_q <= 1'b0;
      beat_q       <= 5'd0;
      drop_q       <= 1'b0;
      malformed_q  <= 1'b0;
      claimed_q    <= 1'b0;
    end else if (close_interrupted) begin
      in_capsule_q <= 1'b0;
    end else if (pop & starts) begin
      in_capsule_q <= !head_last_q;
      beat_q       <= 5'd1;
      drop_q       <= !lookup_ok;
      malformed_q  <= 1'b0;
      claimed_q    <= lookup_ok & !head_last_q;
    end else if (pop & continues) begin
      in_capsule_q <= !head_last_q;
      if (beat_q != BEAT_OVERSIZE) begin
        beat_q <= beat_q + 5'd1;
      end
      if (oversize) begin
        drop_q      <= 1'b1;
        malformed_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & starts) begin
      cid_q <= head_data_q[31:16];
      ns_q  <= lookup_ns;
    end
  end

  // capsule stage
  logic [3:0]   data_beat;

  assign data_beat   = beat_q[3:0] - 4'd4;
  assign stage_leave = stage_valid_q & (stage_is_row_q ? dw_ready : bw_ready);
  assign stage_take  = !stage_valid_q | stage_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q  <= 1'b0;
      stage_is_row_q <= 1'b0;
      stage_enq_q    <= 1'b0;
      slot_known_q   <= 1'b0;
      data_wanted_q  <= 1'b0;
      data_known_q   <= 1'b0;
    end else begin
      if (stage_leave) begin
        stage_valid_q <= 1'b0;
      end
      if (alloc_gnt) begin
        slot_known_q <= 1'b1;
      end
      if (dalloc_gnt) begin
        data_known_q <= 1'b1;
      end
      // A bad capsule stops asking for slots, and a beat of it still waiting here is
      // dropped, so that no grant comes after the crossbar has taken its grants back.
      if (err_fire & claimed_q & !starts) begin
        stage_valid_q <= 1'b0;
        data_wanted_q <= 1'b0;
      end
      if (pop & to_stage & starts) begin
        stage_valid_q  <= lookup_ok;
        stage_is_row_q <= 1'b0;
        stage_enq_q    <= 1'b0;
        slot_known_q   <= 1'b0;
        data_wanted_q  <= 1'b0;
        data_known_q   <= 1'b0;
      end else if (pop & to_stage & (beat_q < 5'd4)) begin
        stage_valid_q  <= 1'b1;
        stage_is_row_q <= 1'b0;
        stage_enq_q    <= head_last_q;
        if (beat_q[1:0] == 2'd3) begin
          data_wanted_q <= !head_last_q;
        end
      end else if (pop & to_stage) begin
        stage_valid_q  <= head_last_q | data_beat[0];
        stage_is_row_q <= 1'b1;
        stage_enq_q    <= head_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & to_stage & starts) begin
      drive_q      <= lookup_drive;
      stage_ns_q   <= lookup_ns;
      stage_beat_q <= 2'd0;
    end
    if (pop & to_stage & continues & (beat_q < 5'd4)) begin
      stage_beat_q <= beat_q[1:0];
    end
    if (pop & to_stage & (starts | (beat_q < 5'd4) | !data_beat[0])) begin
      low_q <= head_data_q;
    end
    if (pop & to_stage & continues & (beat_q >= 5'd4)) begin
      high_q       <= data_beat[0] ? head_data_q : 128'd0;
      data_row_q   <= data_beat[3:1];
      data_flits_q <= {1'b0, data_beat} + 5'd1;
    end
    if (alloc_gnt) begin
      slot_q <= alloc_slot;
    end
    if (dalloc_gnt) begin
      data_lane_q <= dalloc_lane;
      data_slot_q <= dalloc_slot;
    end
  end

  // slot requests
  assign alloc_req   = stage_valid_q & !stage_is_row_q & (stage_beat_q == 2'd0) & !slot_known_q;
  assign alloc_drive = drive_q;
  assign dalloc_req  = data_wanted_q & !data_known_q;

  // Beat 0 carries the slot granted in this cycle, and the crossbar takes it only with that grant.
  assign bw_valid     = stage_valid_q & !stage_is_row_q;
  assign bw_bank      = drive_q[1:0];
  assign bw_row       = {drive_q[3:2], slot_known_q ? slot_q : alloc_slot, stage_beat_q};
  assign bw_data      = low_q;
  assign bw_enq_valid = bw_valid & stage_enq_q;

  always_comb begin
    bw_enq       = '0;
    bw_enq.ns    = stage_ns_q;
    bw_enq.drive = drive_q;
    bw_enq.slot  = slot_q;
  end

  assign dw_valid     = stage_valid_q & stage_is_row_q & data_known_q;
  assign dw_lane      = data_lane_q;
  assign dw_row       = {data_slot_q, data_row_q};
  assign dw_data      = {high_q, low_q};
  assign dw_enq_valid = dw_valid & stage_enq_q;

  always_comb begin
    dw_enq            = '0;
    dw_enq.ns         = stage_ns_q;
    dw_enq.drive      = drive_q;
    dw_enq.slot       = slot_q;
    dw_enq.has_data   = 1'b1;
    dw_enq.data_lane  = data_lane_q;
    dw_enq.data_slot  = data_slot_q;
    dw_enq.data_flits = data_flits_q;
  end

  // error completion, claim and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q     <= 1'b0;
      claim_valid_q   <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      if (err_fire) begin
        err_valid_q <= 1'b1;
      end else if (err_ready) begin
        err_valid_q <= 1'b0;
      end
      claim_valid_q   <= pop & starts & lookup_ok & !head_last_q;
      release_valid_q <= err_fire & claimed_q & !starts;
    end
  end

  always_ff @(posedge clk) begin
    if (err_fire) begin
      err_cid_q    <= starts ? head_data_q[31:16] : cid_q;
      err_bad_ns_q <= continues & drop_q & !malformed_q & !oversize & !early_last;
      release_ns_q <= ns_q;
    end
    if (pop & starts) begin
      claim_ns_q <= lookup_ns;
    end
  end

  assign err_valid     = err_valid_q;
  assign err_cid       = err_cid_q;
  assign err_status    = err_bad_ns_q ? STATUS_INVALID_NS : STATUS_INVALID_FIELD;
  assign claim_valid   = claim_valid_q;
  assign claim_ns      = claim_ns_q;
  assign release_valid = release_valid_q;
  assign release_ns    = release_ns_q;

  // The transport engine has not yet sent the next beat of a capsule in progress
  assign beat_wait = in_capsule_q & !head_valid_q;

  // The claimed capsule will be dropped: too long, cut short or cut off by a new first beat
  assign claim_dropping = claimed_q & in_capsule_q & (drop_q | (head_valid_q & (interrupts | early_last | oversize)));

endmodule
