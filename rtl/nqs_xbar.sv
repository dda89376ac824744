// Crossbar between the four capsule units, the four submission banks and the two
// write-data buffers. It keeps the bank-slot and data-slot bitmaps and a count of each
// port's unreserved tags, and grants at most one slot of each kind per cycle, round robin
// over the ports. Command beats and data rows are steered into one output register per
// bank and per buffer, and the enqueue event that rides on the last write of a command is
// held per source until the scheduler takes it.
module nqs_xbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            abandon,
  input  logic                  tag_free_valid,
  input  logic [1:0]            tag_free_port,
  input  logic [3:0]            alloc_req,
  input  logic [15:0]           alloc_drive,
  output logic [3:0]            alloc_gnt,
  output logic [3:0]            alloc_slot,
  output logic [3:0]            alloc_blocked,
  input  logic [3:0]            dalloc_req,
  output logic [3:0]            dalloc_gnt,
  output logic [3:0]            dalloc_blocked,
  output logic                  dalloc_lane,
  output logic [4:0]            dalloc_slot,
  input  logic [3:0]            bw_valid,
  output logic [3:0]            bw_ready,
  input  logic [7:0]            bw_bank,
  input  logic [31:0]           bw_row,
  input  logic [511:0]          bw_data,
  input  logic [3:0]            bw_enq_valid,
  input  nqs_pkg::enq_t [3:0]   bw_enq,
  input  logic [3:0]            dw_valid,
  output logic [3:0]            dw_ready,
  input  logic [3:0]            dw_lane,
  input  logic [31:0]           dw_row,
  input  logic [1023:0]         dw_data,
  input  logic [3:0]            dw_enq_valid,
  input  nqs_pkg::enq_t [3:0]   dw_enq,
  output logic [3:0]            bank_wr_valid,
  input  logic [3:0]            bank_wr_ready,
  output logic [31:0]           bank_wr_row,
  output logic [511:0]          bank_wr_data,
  output logic [1:0]            wd_wr_valid,
  input  logic [1:0]            wd_wr_ready,
  output logic [15:0]           wd_wr_row,
  output logic [511:0]          wd_wr_data,
  output logic                  enq_valid,
  input  logic                  enq_ready,
  output nqs_pkg::enq_t         enq,
  input  logic                  slot_free_valid,
  input  logic [3:0]            slot_free_drive,
  input  logic [3:0]            slot_free_slot,
  input  logic [1:0]            dslot_free_valid,
  input  logic [9:0]            dslot_free_slot
);

  // round robin: lowest request at or above the mask, else the lowest request
  function automatic logic [7:0] pick(input logic [7:0] request, input logic [7:0] mask);
    logic [7:0] upper;
    logic [7:0] candidates;
    upper      = request & mask;
    candidates = (upper != 8'd0) ? upper : request;
    return candidates & ~(candidates - 8'd1);
  endfunction

  function automatic logic [7:0] above(input logic [7:0] grant);
    return ~(grant | (grant - 8'd1));
  endfunction

  function automatic logic [4:0] first_zero(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (!bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // tag reservations
  logic [6:0]  tag_available_q [4];
  logic [3:0]  tag_ready;

  // enqueue order
  logic [3:0]  port_event_q;

  // bank slots
  logic [15:0] used_q [16];
  logic [15:0] used_next [16];
  logic [15:0] any_free_q;
  logic [3:0]  first_free_q [16];
  logic [3:0]  alloc_mask_q;

  logic [3:0]  port_drive [4];
  logic [3:0]  candidate_slot [4];
  logic [3:0]  available;
  logic [3:0]  alloc_pick;
  logic [3:0]  alloc_ok;
  logic        granted;
  logic [3:0]  granted_drive;

  // The grants of each port are kept until its enqueue is accepted. A bad capsule never
  // sends one, so its unit reports it (abandon) in the cycle after it ends, and whatever
  // it was granted, its tag reservation included, is given back in that cycle.
  logic [3:0]  reserved_q;
  logic [3:0]  reserved_drive_q [4];
  logic [3:0]  reserved_slot_q [4];
  logic [3:0]  data_reserved_q;
  logic [3:0]  data_reserved_lane_q;
  logic [4:0]  data_reserved_slot_q [4];
  logic [3:0]  given_back;
  logic [3:0]  data_given_back;

  assign given_back      = abandon & reserved_q;
  assign data_given_back = abandon & data_reserved_q;

  // grant of the last cycle, applied to the bitmap now
  logic        grant_valid_q;
  logic [3:0]  grant_drive_q;
  logic [3:0]  grant_slot_q;

  // Every bank-slot grant reserves a tag of its port, and the reservation passes to the
  // queued command and ends at its pick, which takes one free tag. The count is therefore
  // the port's free tags less its reservations, and only a completion or a bad capsule
  // raises it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tag_ready[p] = tag_available_q[p] != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic freed;
      freed = tag_free_valid & (tag_free_port == 2'(p));
      if (!rst_n) begin
        tag_available_q[p] <= 7'd64;
      end else begin
        tag_available_q[p] <= tag_available_q[p] + 7'(freed) + 7'(given_back[p]) - 7'(alloc_gnt[p]);
        assert (8'(tag_available_q[p]) + 8'(freed) + 8'(given_back[p]) >= 8'(alloc_gnt[p]));
        assert (8'(tag_available_q[p]) + 8'(freed) + 8'(given_back[p]) - 8'(alloc_gnt[p]) <= 8'd64);
      end
    end
  end

  // The first free slot of each drive is registered from the bitmap, which takes a grant
  // one cycle late. The drive granted in the last cycle is therefore skipped for one cycle.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_drive[p]     = alloc_drive[4*p +: 4];
      candidate_slot[p] = first_free_q[port_drive[p]];
      available[p]      = any_free_q[port_drive[p]] & !(grant_valid_q & (grant_drive_q == port_drive[p]));
    end
  end

  // A port without an unreserved tag is left out of the pick. The pick does not wait for the
  // slot lookup, and the pointer moves on even when the picked drive is full, so a port
  // waiting for a full drive only costs its own turns.
  assign alloc_pick = 4'(pick({4'd0, alloc_req & tag_ready}, {4'hF, alloc_mask_q}));
  assign alloc_gnt  = alloc_pick & available;
  assign granted    = |alloc_gnt;
  assign alloc_ok   = ~alloc_req | alloc_gnt;

  // A request that waits for a tag or for a drive with no free slot, either of which can last
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      alloc_blocked[p] = alloc_req[p] & !(tag_ready[p] & any_free_q[port_drive[p]]);
    end
  end

  always_comb begin
    alloc_slot    = 4'd0;
    granted_drive = 4'd0;
    for (int p = 0; p < 4; p++) begin
      if (alloc_gnt[p]) begin
        alloc_slot    = alloc_slot | candidate_slot[p];
        granted_drive = granted_drive | port_drive[p];
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      used_next[d] = used_q[d];
    end
    // after the grant, which may be the slot given back
    if (grant_valid_q) begin
      used_next[grant_drive_q][grant_slot_q] = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      if (given_back[p]) begin
        used_next[reserved_drive_q[p]][reserved_slot_q[p]] = 1'b0;
      end
    end
    if (slot_free_valid) begin
      used_next[slot_free_drive][slot_free_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 16; d++) begin
        used_q[d]       <= 16'd0;
        first_free_q[d] <= 4'd0;
      end
      any_free_q    <= 16'hFFFF;
      grant_valid_q <= 1'b0;
      alloc_mask_q  <= 4'hF;
    end else begin
      for (int d = 0; d < 16; d++) begin
        used_q[d]       <= used_next[d];
        first_free_q[d] <= 4'(first_zero({16'hFFFF, used_next[d]}));
        any_free_q[d]   <= !(&used_next[d]);
      end
      grant_valid_q <= granted;
      if (alloc_pick != 4'd0) begin
        alloc_mask_q <= 4'(above({4'd0, alloc_pick}));
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_drive_q <= granted_drive;
    grant_slot_q  <= alloc_slot;
  end

  // data slots
  logic [31:0] data_used_q [2];
  logic [31:0] data_taken [2];
  logic [31:0] data_used_next [2];
  logic [5:0]  data_free_q [2];
  logic [3:0]  data_mask_q;
  logic        data_grant_valid_q;
  logic        data_grant_lane_q;
  logic [4:0]  data_grant_slot_q;
  logic        lane_choice;
  logic        data_room;
  logic [3:0]  data_pick;
  logic        data_granted;
  logic [2:0]  data_returned [2];

  // the last grant counts as taken while the bitmap catches up
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      data_taken[l] = data_used_q[l];
      if (data_grant_valid_q & (data_grant_lane_q == 1'(l))) begin
        data_taken[l][data_grant_slot_q] = 1'b1;
      end
    end
  end

  // the buffer with more free slots, lane 0 on a tie
  assign lane_choice  = data_free_q[1] > data_free_q[0];
  assign data_room    = data_free_q[lane_choice] != 6'd0;
  assign data_pick    = 4'(pick({4'd0, dalloc_req}, {4'hF, data_mask_q}));
  assign dalloc_gnt   = data_pick & {4{data_room}};

  // A request that waits while both buffers are full, which only picks can end
  assign dalloc_blocked = dalloc_req & {4{!data_room}};
  assign data_granted = |dalloc_gnt;
  assign dalloc_lane  = lane_choice;
  assign dalloc_slot  = first_zero(data_taken[lane_choice]);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      data_used_next[l] = data_taken[l];
    end
    for (int p = 0; p < 4; p++) begin
      if (data_given_back[p]) begin
        data_used_next[data_reserved_lane_q[p]][data_reserved_slot_q[p]] = 1'b0;
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (dslot_free_valid[l]) begin
        data_used_next[l][dslot_free_slot[5*l +: 5]] = 1'b0;
      end
    end
  end

  // slots given back to each buffer
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      data_returned[l] = 3'd0;
      for (int p = 0; p < 4; p++) begin
        data_returned[l] = data_returned[l] + 3'(data_given_back[p] & (data_reserved_lane_q[p] == 1'(l)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        data_used_q[l] <= 32'd0;
        data_free_q[l] <= 6'd32;
      end
      data_grant_valid_q <= 1'b0;
      data_mask_q        <= 4'hF;
    end else begin
      for (int l = 0; l < 2; l++) begin
        data_used_q[l] <= data_used_next[l];
        data_free_q[l] <= data_free_q[l]
                          - 6'(data_granted & (lane_choice == 1'(l)))
                          + 6'(dslot_free_valid[l])
                          + 6'(data_returned[l]);
      end
      data_grant_valid_q <= data_granted;
      if (data_granted) begin
        data_mask_q <= 4'(above({4'd0, dalloc_gnt}));
      end
    end
  end

  always_ff @(posedge clk) begin
    data_grant_lane_q <= lane_choice;
    data_grant_slot_q <= dalloc_slot;
  end

  // reservations
  logic [3:0] bank_commit;
  logic [3:0] data_commit;

  assign bank_commit = (bw_ready & bw_enq_valid) | (dw_ready & dw_enq_valid);
  assign data_commit = dw_ready & dw_enq_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q      <= 4'd0;
      data_reserved_q <= 4'd0;
    end else begin
      reserved_q      <= alloc_gnt | (reserved_q & ~bank_commit & ~abandon);
      data_reserved_q <= dalloc_gnt | (data_reserved_q & ~data_commit & ~abandon);
      assert ((alloc_gnt & reserved_q) == 4'd0);
      assert ((dalloc_gnt & data_reserved_q) == 4'd0);
      assert ((abandon & (alloc_gnt | dalloc_gnt | bank_commit)) == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (alloc_gnt[p]) begin
        reserved_drive_q[p] <= port_drive[p];
        reserved_slot_q[p]  <= candidate_slot[p];
      end
      if (dalloc_gnt[p]) begin
        data_reserved_lane_q[p] <= lane_choice;
        data_reserved_slot_q[p] <= dalloc_slot;
      end
    end
  end

  // bank output registers
  logic [3:0]          bank_valid_q;
  logic [7:0]          bank_row_q [4];
  logic [127:0]        bank_data_q [4];
  logic [3:0]          bank_enq_valid_q;
  logic [13:0]         bank_command_q [4];
  logic [1:0]          bank_port_q [4];
  logic [3:0]          bank_mask_q [4];
  logic [3:0]          bank_request [4];
  logic [3:0]          bank_grant [4];
  logic [3:0]          bank_free;
  logic [3:0]          bank_written;
  logic [3:0]          port_granted;

  logic [5:0]          hold_valid_q;
  logic [5:0]          hold_drain;

  always_comb begin
    port_granted = 4'd0;
    for (int b = 0; b < 4; b++) begin
      // A beat 0 whose port has no tag would only take the bank's turn from the other ports.
      for (int p = 0; p < 4; p++) begin
        bank_request[b][p] = bw_valid[p] & (bw_bank[2*p +: 2] == 2'(b)) & (tag_ready[p] | !alloc_req[p])
                           & !(bw_enq_valid[p] & port_event_q[p]);
      end
      // An event held for the scheduler frees its place in the cycle it is taken,
      // so the next command's last beat need not wait a cycle behind it.
      bank_wr_valid[b] = bank_valid_q[b] & (!bank_enq_valid_q[b] | !hold_valid_q[b] | hold_drain[b]);
      bank_written[b]  = bank_wr_valid[b] & bank_wr_ready[b];
      bank_free[b]     = !bank_valid_q[b] | bank_written[b];
      bank_grant[b]    = 4'(pick({4'd0, bank_request[b]}, {4'hF, bank_mask_q[b]})) & {4{bank_free[b]}};
      port_granted     = port_granted | bank_grant[b];
    end
  end

  // a beat 0 without its slot moves only with the slot grant
  assign bw_ready = port_granted & alloc_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid_q <= 4'd0;
      for (int b = 0; b < 4; b++) begin
        bank_mask_q[b] <= 4'hF;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_valid_q[b] <= |(bank_grant[b] & alloc_ok) | (bank_valid_q[b] & !bank_written[b]);
        if (bank_grant[b] != 4'd0) begin
          bank_mask_q[b] <= 4'(above({4'd0, bank_grant[b]}));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (bank_grant[b][p]) begin
          bank_row_q[b]       <= bw_row[8*p +: 8];
          bank_data_q[b]      <= bw_data[128*p +: 128];
          bank_enq_valid_q[b] <= bw_enq_valid[p];
          bank_command_q[b]   <= {bw_enq[p].ns, bw_enq[p].drive, bw_enq[p].slot};
          bank_port_q[b]      <= 2'(p);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wr_row[8*b +: 8]      = bank_row_q[b];
      bank_wr_data[128*b +: 128] = bank_data_q[b];
    end
  end

  // Beat 3 of a command with data may still wait here for its bank while the data rows
  // are written. The last row, which carries the enqueue, waits until that beat is written.
  logic [3:0] beat3_pending;

  always_comb begin
    beat3_pending = 4'd0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (bank_valid_q[b] & !bank_enq_valid_q[b] & (bank_row_q[b][1:0] == 2'd3) & (bank_port_q[b] == 2'(p))) begin
          beat3_pending[p] = 1'b1;
        end
      end
    end
  end

  // data output registers
  logic [1:0]          lane_valid_q;
  logic [7:0]          lane_row_q [2];
  logic [255:0]        lane_data_q [2];
  logic [1:0]          lane_enq_valid_q;
  logic [13:0]         lane_command_q [2];
  logic [1:0]          lane_port_q [2];
  logic [4:0]          lane_data_slot_q [2];
  logic [4:0]          lane_flits_q [2];
  logic [3:0]          lane_mask_q [2];
  logic [3:0]          lane_request [2];
  logic [3:0]          lane_grant [2];
  logic [1:0]          lane_free;
  logic [1:0]          lane_written;

  always_comb begin
    dw_ready = 4'd0;
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) begin
        lane_request[l][p] = dw_valid[p] & (dw_lane[p] == 1'(l)) & !(dw_enq_valid[p] & port_event_q[p]);
      end
      wd_wr_valid[l]  = lane_valid_q[l] & (!lane_enq_valid_q[l] | (!hold_valid_q[4+l] & !beat3_pending[lane_port_q[l]]));
      lane_written[l] = wd_wr_valid[l] & wd_wr_ready[l];
      lane_free[l]    = !lane_valid_q[l] | lane_written[l];
      lane_grant[l]   = 4'(pick({4'd0, lane_request[l]}, {4'hF, lane_mask_q[l]})) & {4{lane_free[l]}};
      dw_ready        = dw_ready | lane_grant[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 2'd0;
      for (int l = 0; l < 2; l++) begin
        lane_mask_q[l] <= 4'hF;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        lane_valid_q[l] <= |lane_grant[l] | (lane_valid_q[l] & !lane_written[l]);
        if (lane_grant[l] != 4'd0) begin
          lane_mask_q[l] <= 4'(above({4'd0, lane_grant[l]}));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) begin
        if (lane_grant[l][p]) begin
          lane_row_q[l]       <= dw_row[8*p +: 8];
          lane_data_q[l]      <= dw_data[256*p +: 256];
          lane_enq_valid_q[l] <= dw_enq_valid[p];
          lane_command_q[l]   <= {dw_enq[p].ns, dw_enq[p].drive, dw_enq[p].slot};
          lane_port_q[l]      <= 2'(p);
          lane_data_slot_q[l] <= dw_enq[p].data_slot;
          lane_flits_q[l]     <= dw_enq[p].data_flits;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      wd_wr_row[8*l +: 8]      = lane_row_q[l];
      wd_wr_data[256*l +: 256] = lane_data_q[l];
    end
  end

  // enqueue events
  logic [13:0] hold_command_q [6];
  logic [1:0]  hold_port_q [6];
  logic [4:0]  hold_data_slot_q [2];
  logic [4:0]  hold_flits_q [2];
  logic [5:0]  hold_mask_q;
  logic [5:0]  hold_load;
  logic [5:0]  hold_pick;

  assign hold_load  = {lane_written & lane_enq_valid_q, bank_written & bank_enq_valid_q};
  assign hold_pick  = 6'(pick({2'd0, hold_valid_q}, {2'b11, hold_mask_q}));
  assign hold_drain = hold_pick & {6{enq_ready}};
  assign enq_valid  = |hold_valid_q;

  // bank sources hold commands without data, and buffer l holds those whose data is in lane l
  always_comb begin
    enq = '0;
    for (int s = 0; s < 6; s++) begin
      if (hold_pick[s]) begin
        {enq.ns, enq.drive, enq.slot} = {enq.ns, enq.drive, enq.slot} | hold_command_q[s];
        enq.port                      = enq.port | hold_port_q[s];
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (hold_pick[4+l]) begin
        enq.has_data   = 1'b1;
        enq.data_lane  = enq.data_lane | 1'(l);
        enq.data_slot  = enq.data_slot | hold_data_slot_q[l];
        enq.data_flits = enq.data_flits | hold_flits_q[l];
      end
    end
  end

  // The holds drain round robin, so a port hands over its next enqueue only after the
  // scheduler has taken its last one. Its events then reach the scheduler in capsule order.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        port_event_q[p] <= 1'b0;
      end else begin
        port_event_q[p] <= bank_commit[p] | (port_event_q[p] & !(enq_valid & enq_ready & (enq.port == 2'(p))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 6'd0;
      hold_mask_q  <= 6'h3F;
    end else begin
      hold_valid_q <= hold_load | (hold_valid_q & ~hold_drain);
      if (enq_valid & enq_ready) begin
        hold_mask_q <= 6'(above({2'd0, hold_pick}));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (hold_load[b]) begin
        hold_command_q[b] <= bank_command_q[b];
        hold_port_q[b]    <= bank_port_q[b];
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (hold_load[4+l]) begin
        hold_command_q[4+l]  <= lane_command_q[l];
        hold_port_q[4+l]     <= lane_port_q[l];
        hold_data_slot_q[l]  <= lane_data_slot_q[l];
        hold_flits_q[l]      <= lane_flits_q[l];
      end
    end
  end

endmodule
