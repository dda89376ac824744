// Command scheduler. Each namespace keeps its queued commands in a linked list over the 256 bank
// slots, and we start at most one four-beat bank read of a head command per cycle, chosen by
// deficit round robin over signed namespace credits that each command charges 4 plus its data
// flits. When no waiting namespace (one with a command queued or on its way in) has credit left,
// every namespace gets its quantum added up to twice the quantum, and the pick of that cycle
// already sees the refilled credits through a registered flag. In a cycle without a refill in
// which no eligible namespace has credit, an eligible one borrows the pick and goes into debt,
// so a waiting namespace that cannot be picked holds back the refills but not the picks. The pick
// fits in one cycle because heads, credits and resources are registered ahead of it, and the
// charge, list advance and tag refill follow in the next cycle while the picked bank is busy.
module nqs_sched
  import nqs_pkg::*;
#(
  parameter int NUM_NS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enq_valid,
  output logic                enq_ready,
  input  enq_t                enq,
  input  logic [NUM_NS*8-1:0] ns_quantum,
  input  logic [NUM_NS*4-1:0] ns_drive,
  input  logic [3:0]          claim_valid,
  input  logic [23:0]         claim_ns,
  input  logic [3:0]          release_valid,
  input  logic [23:0]         release_ns,
  input  logic [3:0]          alloc_blocked,
  input  logic [3:0]          dalloc_blocked,
  input  logic [3:0]          beat_wait,
  input  logic [3:0]          claim_dropping,
  input  logic                tfree_valid,
  input  logic [7:0]          tfree_tag,
  input  logic [5:0]          tfree_ns,
  output logic [NUM_NS-1:0]   ns_hold,
  input  logic                hd_valid,
  input  logic [3:0]          hd_drive,
  input  logic [15:0]         hd_head,
  input  logic [1:0]          lane_room,
  output logic [1:0]          lane_reserve,
  input  logic                ctx_full,
  output logic [3:0]          bank_rd_valid,
  output logic [31:0]         bank_rd_row,
  output rd_meta_t [3:0]      bank_rd_meta,
  output logic                slot_free_valid,
  output logic [3:0]          slot_free_drive,
  output logic [3:0]          slot_free_slot,
  output logic                dispatch_pulse
);

  // Command fields kept in the slot table
  typedef struct packed {
    logic [1:0] port;
    logic       data_lane;
    logic [4:0] data_slot;
    logic [4:0] data_flits;
  } entry_t;

  // Head command of a namespace
  typedef struct packed {
    logic [1:0] port;
    logic       has_data;
    logic       data_lane;
    logic [4:0] data_slot;
    logic [4:0] data_flits;
  } head_t;

  // Fields the pick takes from the winner
  typedef struct packed {
    logic [NS_W-1:0] ns;
    logic [3:0]      drive;
    logic [3:0]      slot;
    head_t           head;
  } pick_t;

  // Inclusive prefix OR toward higher indices, in log depth
  function automatic logic [63:0] prefix_or(input logic [63:0] x);
    logic [63:0] y;
    y = x;
    for (int k = 1; k < 64; k = k * 2) begin
      y = y | (y << k);
    end
    return y;
  endfunction

  function automatic logic [5:0] encode64(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int j = 0; j < 64; j++) begin
      index = index | ({6{onehot[j]}} & 6'(j));
    end
    return index;
  endfunction

  // Every enqueue is taken: the slot table write never meets the list advance on one entry
  assign enq_ready = 1'b1;

  // Slot table, indexed by {drive, slot}. All commands of a namespace use its one drive, so a
  // next pointer holds the slot alone.
  entry_t     slot_entry_q [256];
  logic [3:0] slot_next_q  [256];

  // Namespace queues
  logic [NUM_NS-1:0] queue_valid_q;
  logic [3:0]        queue_head_q  [NUM_NS];
  logic [3:0]        queue_tail_q  [NUM_NS];
  logic [3:0]        queue_drive_q [NUM_NS];
  head_t             head_entry_q  [NUM_NS];
  logic [NUM_NS-1:0] ready_q;

  // Namespace credit in flits, which ten signed bits hold from the debt floor up to twice the
  // largest quantum. The flags tell whether the credit is positive now and after a refill.
  logic signed [9:0] credit_q [NUM_NS];
  logic [NUM_NS-1:0] active_q;
  logic [NUM_NS-1:0] refill_active_q;
  logic [NUM_NS-1:0] turn_mask_q;
  logic [NUM_NS-1:0] borrow_mask_q;

  // A debt stops here, so a namespace that borrows for long is picked on without a charge
  localparam logic signed [9:0] DEBT_FLOOR = -10'sd256;

  // Last pick
  logic [NUM_NS-1:0] picked_q;
  logic [3:0]        picked_drive_q;
  logic [3:0]        picked_slot_q;
  logic [4:0]        picked_flits_q;

  // Bank read sequencers
  logic [3:0]     rd_valid_q;
  logic [3:0]     rd_slot_q [4];
  rd_meta_t [3:0] rd_meta_q;

  // Drive SQ counts. The tail is kept with the entries in use (tail - head) instead of the head.
  logic [15:0] sq_tail_q [16];
  logic [4:0]  sq_used_q [16];

  // Tag pools
  logic [63:0] tag_free_q           [4];
  logic [3:0]  tag_prefetch_valid_q;
  logic [5:0]  tag_prefetch_index_q [4];

  // Nine bits cover a namespace's 256 tags, 16 slots and the commands still in the capsules
  logic [8:0] hold_q [NUM_NS];

  // Shared resources
  logic [3:0] bank_free;
  logic [3:0] bank_beat0;
  logic [3:0] bank_beat3;
  logic [1:0] lane_busy;
  logic [1:0] lane_free;

  always_comb begin
    lane_busy = '0;
    for (int b = 0; b < 4; b++) begin
      bank_free[b]  = !rd_valid_q[b] || (rd_meta_q[b].beat == 2'd3);
      bank_beat0[b] = rd_valid_q[b] && (rd_meta_q[b].beat == 2'd0);
      bank_beat3[b] = rd_valid_q[b] && (rd_meta_q[b].beat == 2'd3);
      if (!bank_free[b]) begin
        lane_busy[rd_meta_q[b].lane] = 1'b1;
      end
    end
    lane_free = lane_room & ~lane_busy;
  end

  // Eligibility
  logic [NUM_NS-1:0] eligible;

  always_comb begin
    for (int i = 0; i < NUM_NS; i++) begin
      logic lane_fit;
      lane_fit = head_entry_q[i].has_data ? lane_free[head_entry_q[i].data_lane] : (|lane_free);
      eligible[i] = ready_q[i]
                 && bank_free[queue_drive_q[i][1:0]]
                 && tag_prefetch_valid_q[head_entry_q[i].port]
                 && lane_fit;
    end
  end

  // Commands claimed in a capsule unit and not yet enqueued. One whose unit waits for a tag, for
  // a drive with no free slot, for a write-data slot while both buffers are full or for the next
  // beat from its transport engine does not count, because any of these can last.
  logic [3:0]        arriving_q [NUM_NS];
  logic [5:0]        claim_last_q [4];
  logic [3:0]        unit_held;
  logic [NUM_NS-1:0] held_back;
  logic [NUM_NS-1:0] arriving_now_q;
  logic [NUM_NS-1:0] waiting;

  always_comb begin
    unit_held = alloc_blocked | dalloc_blocked | beat_wait | claim_dropping;
    held_back = '0;
    for (int p = 0; p < 4; p++) begin
      logic [5:0] ns;
      ns = claim_valid[p] ? claim_ns[6*p +: 6] : claim_last_q[p];
      for (int i = 0; i < NUM_NS; i++) begin
        held_back[i] = held_back[i] || (unit_held[p] && (ns == 6'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (claim_valid[p]) begin
        claim_last_q[p] <= claim_ns[6*p +: 6];
      end
    end
    for (int i = 0; i < NUM_NS; i++) begin
      logic [2:0] up;
      logic [2:0] down;
      logic [3:0] count;
      up   = '0;
      down = 3'(enq_valid && (enq.ns == NS_W'(i)));
      for (int k = 0; k < 4; k++) begin
        up   = up + 3'(claim_valid[k] && (claim_ns[6*k +: 6] == NS_W'(i)));
        down = down + 3'(release_valid[k] && (release_ns[6*k +: 6] == NS_W'(i)));
      end
      count = arriving_q[i] + 4'(up) - 4'(down);
      if (!rst_n) begin
        arriving_q[i]     <= '0;
        arriving_now_q[i] <= 1'b0;
      end else begin
        arriving_q[i]     <= count;
        arriving_now_q[i] <= (count != 4'd0) && !held_back[i];
        assert (5'(arriving_q[i]) + 5'(up) >= 5'(down));
        assert (5'(arriving_q[i]) + 5'(up) - 5'(down) < 5'd16);
      end
    end
  end

  assign waiting = ready_q | (arriving_now_q & ~queue_valid_q);

  // Rotating find-first from the namespace that holds the turn, and for a borrow from the one
  // after the last borrower. We search the namespaces with credit and, side by side, those with
  // credit after a refill or, in a cycle without a refill, those that may borrow, and choose
  // between the two winners only at the end.
  logic [NUM_NS-1:0] search        [2];
  logic [63:0]       masked_prefix [2];
  logic [63:0]       full_prefix   [2];
  logic [NUM_NS-1:0] masked_before [2];
  logic [NUM_NS-1:0] full_before   [2];
  logic [NUM_NS-1:0] lead          [2];
  logic [NUM_NS-1:0] lead_before   [2];
  logic [1:0]        any_masked;
  logic [1:0]        found;
  logic [NUM_NS-1:0] start         [2];
  logic [NUM_NS-1:0] borrow_ok;
  logic              refilled_win;
  logic              credit_win;
  logic [NUM_NS-1:0] win;
  logic [NUM_NS-1:0] win_before;
  logic              pick;
  logic              refill;

  // The refill flags were set with last cycle's quanta. In the first cycle after its quantum
  // changes, a namespace is still refilled but not picked on refilled credit, because its flag
  // may be wrong.
  logic [NUM_NS*8-1:0] quantum_seen_q;
  logic [NUM_NS-1:0]   quantum_changed;

  always_ff @(posedge clk) begin
    quantum_seen_q <= ns_quantum;
  end

  always_comb begin
    for (int i = 0; i < NUM_NS; i++) begin
      quantum_changed[i] = ns_quantum[8*i +: 8] != quantum_seen_q[8*i +: 8];
    end
  end

  // No borrow on a bank where a namespace with credit holds back the refill with a command on
  // its way in. Reads come first at the bank, so borrowed reads would keep that command out, and
  // the bank's namespaces would not share it by their quanta.
  logic [3:0] bank_held;

  always_comb begin
    bank_held = '0;
    for (int i = 0; i < NUM_NS; i++) begin
      if (arriving_now_q[i] && !queue_valid_q[i] && active_q[i]) begin
        bank_held[ns_drive[4*i +: 2]] = 1'b1;
      end
    end
    for (int i = 0; i < NUM_NS; i++) begin
      borrow_ok[i] = !bank_held[ns_drive[4*i +: 2]];
    end
  end

  always_comb begin
    refill    = !(|(waiting & active_q)) && (|waiting) && !ctx_full;
    search[0] = eligible & active_q;
    search[1] = refill ? (eligible & refill_active_q & ~quantum_changed) : (eligible & borrow_ok);
    start[0]  = turn_mask_q;
    start[1]  = refill ? turn_mask_q : borrow_mask_q;
    for (int s = 0; s < 2; s++) begin
      masked_prefix[s] = prefix_or(64'(search[s] & start[s]));
      full_prefix[s]   = prefix_or(64'(search[s]));
      masked_before[s] = NUM_NS'(masked_prefix[s] << 1);
      full_before[s]   = NUM_NS'(full_prefix[s] << 1);
      any_masked[s]    = masked_prefix[s][NUM_NS-1];
      found[s]         = full_prefix[s][NUM_NS-1];
      lead[s]          = any_masked[s] ? (search[s] & start[s] & ~masked_before[s])
                                       : (search[s] & ~full_before[s]);
      lead_before[s]   = any_masked[s] ? masked_before[s] : full_before[s];
    end
    refilled_win = refill && found[1];
    credit_win   = found[0] || refill;
    win          = found[0] ? lead[0] : lead[1];
    win_before   = found[0] ? lead_before[0] : lead_before[1];
    pick         = (found[0] || found[1]) && !ctx_full;
  end

  // Winner fields
  pick_t            winner;
  logic             winner_lane;
  logic [TAG_W-1:0] winner_tag;

  always_comb begin
    winner = '0;
    for (int i = 0; i < NUM_NS; i++) begin
      pick_t field;
      field.ns    = NS_W'(i);
      field.drive = queue_drive_q[i];
      field.slot  = queue_head_q[i];
      field.head  = head_entry_q[i];
      winner = winner | ({$bits(pick_t){win[i]}} & field);
    end
    winner_lane = winner.head.has_data ? winner.head.data_lane : !lane_free[0];
    winner_tag  = {winner.head.port, tag_prefetch_index_q[winner.head.port]};
  end

  // Bank read sequencers, whose beat 0 is the pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rd_valid_q[b] <= (pick && (winner.drive[1:0] == 2'(b))) || !bank_free[b];
      end
    end
  end

  // A free bank loads the winner's fields whether it won or not, so that only the valid bit
  // waits for the bank compare at the end of the pick.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_free[b]) begin
        rd_slot_q[b]            <= winner.slot;
        rd_meta_q[b].lane       <= winner_lane;
        rd_meta_q[b].beat       <= 2'd0;
        rd_meta_q[b].tag        <= winner_tag;
        rd_meta_q[b].drive      <= winner.drive;
        rd_meta_q[b].ns         <= winner.ns;
        rd_meta_q[b].has_data   <= winner.head.has_data;
        rd_meta_q[b].data_slot  <= winner.head.data_slot;
        rd_meta_q[b].data_flits <= winner.head.data_flits;
      end else begin
        rd_meta_q[b].beat <= rd_meta_q[b].beat + 2'd1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_rd_valid[b]      = rd_valid_q[b];
      bank_rd_row[8*b +: 8] = {rd_meta_q[b].drive[3:2], rd_slot_q[b], rd_meta_q[b].beat};
      bank_rd_meta[b]       = rd_meta_q[b];
    end
  end

  // Beat 0 counts the dispatch and reserves the lane entry, beat 3 frees the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_pulse  <= 1'b0;
      lane_reserve    <= '0;
      slot_free_valid <= 1'b0;
    end else begin
      dispatch_pulse  <= |bank_beat0;
      lane_reserve    <= '0;
      slot_free_valid <= |bank_beat3;
      for (int b = 0; b < 4; b++) begin
        if (bank_beat0[b]) begin
          lane_reserve[rd_meta_q[b].lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_beat3[b]) begin
        slot_free_drive <= rd_meta_q[b].drive;
        slot_free_slot  <= rd_slot_q[b];
      end
    end
  end

  // Drive SQ credit. A head is accepted when tail - head (mod 65536) is at most the entries in
  // use. The difference is split at bit 5 so that only a 5-bit subtract follows hd_head, and only
  // the drive that hd_drive names is late, so each namespace selects it last.
  logic [15:0] hd_tail;
  logic [4:0]  hd_used;
  logic [4:0]  hd_used_new;
  logic        hd_borrow;
  logic        hd_in_range;
  logic        hd_accept;
  logic        hd_ok;
  logic [15:0] sq_inc;
  logic [15:0] base_ok;
  logic [4:0]  sq_used_d [16];

  always_comb begin
    hd_tail = sq_tail_q[hd_drive];
    hd_used = sq_used_q[hd_drive];
    {hd_borrow, hd_used_new} = {1'b0, hd_tail[4:0]} - {1'b0, hd_head[4:0]};
    hd_in_range = hd_borrow ? (hd_tail[15:5] == hd_head[15:5] + 11'd1) : (hd_tail[15:5] == hd_head[15:5]);
    hd_accept   = hd_valid && hd_in_range && (hd_used_new <= hd_used);
    for (int d = 0; d < 16; d++) begin
      logic [4:0] used;
      sq_inc[d]  = bank_beat0[d % 4] && (rd_meta_q[d % 4].drive == 4'(d));
      base_ok[d] = (sq_used_q[d] + 5'(sq_inc[d])) < 5'd16;
      used = (hd_accept && (hd_drive == 4'(d))) ? hd_used_new : sq_used_q[d];
      sq_used_d[d] = used + 5'(sq_inc[d]);
    end
    hd_ok = hd_accept ? ((hd_used_new + 5'(sq_inc[hd_drive])) < 5'd16) : base_ok[hd_drive];
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 16; d++) begin
      if (!rst_n) begin
        sq_tail_q[d] <= '0;
        sq_used_q[d] <= '0;
      end else begin
        sq_tail_q[d] <= sq_tail_q[d] + 16'(sq_inc[d]);
        sq_used_q[d] <= sq_used_d[d];
      end
    end
  end

  // Enqueue
  logic [NUM_NS-1:0] enq_here;
  logic [NUM_NS-1:0] head_last;
  logic [3:0]        enq_tail;
  logic              enq_links;
  entry_t            enq_entry;
  head_t             enq_head;

  always_comb begin
    enq_tail  = '0;
    enq_links = 1'b0;
    for (int i = 0; i < NUM_NS; i++) begin
      enq_here[i]  = enq_valid && (enq.ns == NS_W'(i));
      head_last[i] = queue_head_q[i] == queue_tail_q[i];
      if (enq_here[i]) begin
        enq_tail  = queue_tail_q[i];
        enq_links = queue_valid_q[i] && !(picked_q[i] && head_last[i]);
      end
    end
    enq_entry.port       = enq.port;
    enq_entry.data_lane  = enq.data_lane;
    enq_entry.data_slot  = enq.data_slot;
    enq_entry.data_flits = enq.data_flits;
    enq_head.port        = enq.port;
    enq_head.has_data    = enq.has_data;
    enq_head.data_lane   = enq.data_lane;
    enq_head.data_slot   = enq.data_slot;
    enq_head.data_flits  = enq.data_flits;
  end

  always_ff @(posedge clk) begin
    if (enq_valid) begin
      slot_entry_q[{enq.drive, enq.slot}] <= enq_entry;
    end
    if (enq_valid && enq_links) begin
      slot_next_q[{enq.drive, enq_tail}] <= enq.slot;
    end
  end

  // List advance. The drive's 16 entries are selected first because the next pointer is late.
  entry_t     drive_entries [16];
  logic [3:0] next_slot;
  head_t      next_head;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      drive_entries[s] = slot_entry_q[{picked_drive_q, 4'(s)}];
    end
    next_slot = slot_next_q[{picked_drive_q, picked_slot_q}];
    next_head.port       = drive_entries[next_slot].port;
    next_head.has_data   = |drive_entries[next_slot].data_flits;
    next_head.data_lane  = drive_entries[next_slot].data_lane;
    next_head.data_slot  = drive_entries[next_slot].data_slot;
    next_head.data_flits = drive_entries[next_slot].data_flits;
  end

  // Namespace queues
  logic [NUM_NS-1:0] queue_valid_d;
  logic [3:0]        queue_drive_d [NUM_NS];

  always_comb begin
    for (int i = 0; i < NUM_NS; i++) begin
      queue_valid_d[i] = enq_here[i] || (queue_valid_q[i] && !(picked_q[i] && head_last[i]));
      queue_drive_d[i] = enq_here[i] ? enq.drive : queue_drive_q[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_NS; i++) begin
      if (!rst_n) begin
        queue_valid_q[i] <= 1'b0;
        ready_q[i]       <= 1'b0;
      end else begin
        queue_valid_q[i] <= queue_valid_d[i];
        ready_q[i]       <= queue_valid_d[i]
                         && ((hd_valid && (queue_drive_d[i] == hd_drive)) ? hd_ok : base_ok[queue_drive_d[i]]);
      end
      queue_drive_q[i] <= queue_drive_d[i];
      if (enq_here[i]) begin
        queue_tail_q[i] <= enq.slot;
      end
      if (picked_q[i] && !head_last[i]) begin
        queue_head_q[i] <= next_slot;
        head_entry_q[i] <= next_head;
      end else if (enq_here[i] && (!queue_valid_q[i] || picked_q[i])) begin
        queue_head_q[i] <= enq.slot;
        head_entry_q[i] <= enq_head;
      end
    end
  end

  // Charge of the last pick, one cycle late, by one shared adder
  logic signed [9:0] picked_credit;
  logic signed [9:0] picked_charged;
  logic              picked_keeps_turn;

  always_comb begin
    picked_credit = '0;
    for (int i = 0; i < NUM_NS; i++) begin
      picked_credit = picked_credit | ({10{picked_q[i]}} & credit_q[i]);
    end
    picked_charged    = picked_credit - 10'd4 - 10'(picked_flits_q);
    if (picked_charged < DEBT_FLOOR) begin
      picked_charged = DEBT_FLOOR;
    end
    picked_keeps_turn = picked_charged > 10'sd0;
  end

  // Turn holder. It keeps the turn through picks of other namespaces while it has a command left
  // and credit after its own charge, so that a namespace held back only by its own bank read
  // is first again once the bank is free.
  logic [NUM_NS-1:0] holder;
  logic [NUM_NS-1:0] holder_credit;
  logic              holder_keeps;
  logic [NUM_NS-1:0] turn_next;

  always_comb begin
    holder        = turn_mask_q & ~(turn_mask_q << 1);
    holder_credit = (picked_q & {NUM_NS{picked_keeps_turn}}) | (~picked_q & active_q);
    holder_keeps  = |(holder & holder_credit & queue_valid_q & ~(picked_q & head_last));
    turn_next     = (|(turn_mask_q << 1)) ? (turn_mask_q << 1) : '1;
  end

  // Turn and last pick. A winner that takes the turn keeps it for now. Until its bank is free it
  // cannot win again, so a search from it finds the same namespace as a search from the next one.
  // A borrow leaves the turn where it is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q      <= '0;
      turn_mask_q   <= '1;
      borrow_mask_q <= '1;
    end else begin
      picked_q <= pick ? win : '0;
      if (pick && !credit_win) begin
        borrow_mask_q <= win_before;
      end
      if (pick && credit_win && !holder_keeps) begin
        turn_mask_q <= win_before | win;
      end else if ((|(picked_q & holder)) && !picked_keeps_turn) begin
        turn_mask_q <= turn_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    picked_drive_q <= winner.drive;
    picked_slot_q  <= winner.slot;
    picked_flits_q <= winner.head.data_flits;
  end

  // Credit for the next cycle. A refill in the cycle after a pick applies to the picked namespace's
  // credit after its charge. A quantum of 0 counts as 1.
  logic signed [9:0] credit_d [NUM_NS];
  logic [NUM_NS-1:0] active_d;
  logic [NUM_NS-1:0] refill_active_d;

  always_comb begin
    for (int i = 0; i < NUM_NS; i++) begin
      logic signed [10:0] quantum;
      logic signed [10:0] ceiling;
      logic signed [10:0] credit;
      logic signed [10:0] once;
      logic signed [10:0] twice;
      logic signed [10:0] refilled;
      quantum = {3'd0, ns_quantum[8*i +: 8]};
      if (quantum == 11'sd0) begin
        quantum = 11'sd1;
      end
      ceiling  = quantum <<< 1;
      credit   = picked_q[i] ? {picked_charged[9], picked_charged} : {credit_q[i][9], credit_q[i]};
      // A debt lasts while the namespace has a command queued or on its way in
      if (!queue_valid_q[i] && (arriving_q[i] == 4'd0) && (credit < 11'sd0)) begin
        credit = 11'sd0;
      end
      once     = credit + quantum;
      twice    = credit + ceiling;
      refilled = (credit >= ceiling) ? credit : ((once > ceiling) ? ceiling : once);

      // After a refill the credit is positive exactly when credit + Q is, and credit + Q is then
      // positive exactly when credit + 2Q is. The flags take these sums, so that the late refill
      // only selects.
      credit_d[i]        = 10'(refill ? refilled : credit);
      active_d[i]        = refill ? (once > 11'sd0) : (credit > 11'sd0);
      refill_active_d[i] = refill ? (twice > 11'sd0) : (once > 11'sd0);
    end
  end

  // Namespace credit
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_NS; i++) begin
      if (!rst_n) begin
        credit_q[i]        <= '0;
        active_q[i]        <= 1'b0;
        refill_active_q[i] <= 1'b1;
      end else begin
        credit_q[i]        <= credit_d[i];
        active_q[i]        <= active_d[i];
        refill_active_q[i] <= refill_active_d[i];
      end
    end
  end

  // Tag pools, one prefetched tag per port
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [63:0] first;
      logic        load;
      logic        freed;
      first = tag_free_q[p] & ~(prefix_or(tag_free_q[p]) << 1);
      load  = !tag_prefetch_valid_q[p] && (|tag_free_q[p]);
      freed = tfree_valid && (tfree_tag[7:6] == 2'(p));
      if (!rst_n) begin
        tag_free_q[p]           <= '1;
        tag_prefetch_valid_q[p] <= 1'b0;
        tag_prefetch_index_q[p] <= '0;
      end else begin
        tag_free_q[p] <= (tag_free_q[p] & ~(load ? first : 64'd0))
                       | (freed ? (64'd1 << tfree_tag[5:0]) : 64'd0);
        if (pick && (winner.head.port == 2'(p))) begin
          tag_prefetch_valid_q[p] <= 1'b0;
        end else if (load) begin
          tag_prefetch_valid_q[p] <= 1'b1;
        end
        if (load) begin
          tag_prefetch_index_q[p] <= encode64(first);
        end
      end
    end
  end

  // Namespace hold counts
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_NS; i++) begin
      logic [2:0] up;
      logic [2:0] down;
      up   = '0;
      down = 3'(tfree_valid && (tfree_ns == NS_W'(i)));
      for (int k = 0; k < 4; k++) begin
        up   = up + 3'(claim_valid[k] && (claim_ns[6*k +: 6] == NS_W'(i)));
        down = down + 3'(release_valid[k] && (release_ns[6*k +: 6] == NS_W'(i)));
      end
      if (!rst_n) begin
        hold_q[i] <= '0;
      end else begin
        hold_q[i] <= hold_q[i] + 9'(up) - 9'(down);
        assert (10'(hold_q[i]) + 10'(up) >= 10'(down));
        assert (10'(hold_q[i]) + 10'(up) - 10'(down) < 10'd512);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_NS; i++) begin
      ns_hold[i] = |hold_q[i];
    end
  end

  // Internal invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (enq_valid) begin
        assert (enq.ns < NS_W'(NUM_NS));
        assert (enq.has_data == (enq.data_flits != 5'd0));
      end
      for (int i = 0; i < NUM_NS; i++) begin
        assert (!enq_here[i] || !queue_valid_q[i] || (queue_drive_q[i] == enq.drive));
        assert (!ready_q[i] || queue_valid_q[i]);
      end
      for (int d = 0; d < 16; d++) begin
        assert (sq_used_q[d] <= 5'd16);
      end
      if (tfree_valid) begin
        assert (!tag_free_q[tfree_tag[7:6]][tfree_tag[5:0]]);
        assert (!tag_prefetch_valid_q[tfree_tag[7:6]] || (tag_prefetch_index_q[tfree_tag[7:6]] != tfree_tag[5:0]));
      end
      assert ((picked_q & eligible) == '0);
      for (int i = 0; i < NUM_NS; i++) begin
        assert (!(pick && refilled_win && !found[0] && win[i]) || (credit_d[i] > 10'sd0));
        assert (credit_q[i] >= DEBT_FLOOR);
      end
      assert ((bank_beat0 & (bank_beat0 - 4'd1)) == 4'd0);
      assert ((bank_beat3 & (bank_beat3 - 4'd1)) == 4'd0);
    end
  end

endmodule
