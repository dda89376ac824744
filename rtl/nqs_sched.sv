// Command scheduler. Each namespace keeps its queued commands in a linked list over the 256 bank
// slots, and we start at most one four-beat bank read of a head command per cycle.
// Fairness is deficit round robin in its surplus form. A namespace may send while its credit is
// positive and keeps the turn while credit is left, and each command costs 4 plus its data flits.
// When no eligible namespace has credit left, all of them get their quantum back at once (leftover
// credit is capped at one quantum, debt carries over), so every backlogged namespace gets its
// quantum per round to within one command.
// The pick fits in one cycle because we register queue heads, drive credit and namespace credit
// ahead of time and keep banks, lanes and tags as small registered vectors. The cycle then holds
// only the eligibility AND, a rotating find-first over NUM_NS bits and the winner's field select.
// The charge, list advance and tag refill follow in the next cycle, while the picked bank is busy.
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
  input  logic [3:0]          claim_valid,
  input  logic [23:0]         claim_ns,
  input  logic [3:0]          release_valid,
  input  logic [23:0]         release_ns,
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

  // Namespace credit, kept as flits spent against the quantum
  logic [8:0]        spent_q [NUM_NS];
  logic [NUM_NS-1:0] active_q;
  logic [NUM_NS-1:0] turn_mask_q;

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
  logic [NUM_NS-1:0] candidate;

  always_comb begin
    for (int i = 0; i < NUM_NS; i++) begin
      logic lane_fit;
      lane_fit = head_entry_q[i].has_data ? lane_free[head_entry_q[i].data_lane] : (|lane_free);
      eligible[i] = ready_q[i]
                 && bank_free[queue_drive_q[i][1:0]]
                 && tag_prefetch_valid_q[head_entry_q[i].port]
                 && lane_fit;
    end
    candidate = eligible & active_q;
  end

  // Rotating find-first from the namespace that holds the turn
  logic [63:0]       masked_prefix;
  logic [63:0]       full_prefix;
  logic [NUM_NS-1:0] masked_before;
  logic [NUM_NS-1:0] full_before;
  logic [NUM_NS-1:0] win;
  logic [NUM_NS-1:0] win_before;
  logic              any_masked;
  logic              any_candidate;
  logic              pick;
  logic              refill;

  always_comb begin
    masked_prefix = prefix_or(64'(candidate & turn_mask_q));
    full_prefix   = prefix_or(64'(candidate));
    masked_before = NUM_NS'(masked_prefix << 1);
    full_before   = NUM_NS'(full_prefix << 1);
    any_masked    = masked_prefix[NUM_NS-1];
    any_candidate = full_prefix[NUM_NS-1];
    win           = any_masked ? (candidate & turn_mask_q & ~masked_before) : (candidate & ~full_before);
    win_before    = any_masked ? masked_before : full_before;
    pick          = any_candidate && !ctx_full;
    refill        = !any_candidate && (|(eligible & ~active_q));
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
  logic [NUM_NS-1:0] drained;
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
      drained[i]   = picked_q[i] && head_last[i] && !enq_here[i];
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
  logic [8:0] picked_spent;
  logic [7:0] picked_quantum;
  logic [8:0] picked_charged;
  logic       picked_keeps_turn;

  always_comb begin
    picked_spent   = '0;
    picked_quantum = '0;
    for (int i = 0; i < NUM_NS; i++) begin
      picked_spent   = picked_spent | ({9{picked_q[i]}} & spent_q[i]);
      picked_quantum = picked_quantum | ({8{picked_q[i]}} & ns_quantum[8*i +: 8]);
    end
    if (picked_quantum == 8'd0) begin
      picked_quantum = 8'd1;
    end
    picked_charged    = picked_spent + 9'd4 + 9'(picked_flits_q);
    picked_keeps_turn = picked_charged < 9'(picked_quantum);
  end

  // A refill in the cycle after a pick applies to the picked namespace's credit after its charge
  logic [8:0] picked_refilled;
  logic       picked_refill_active;

  always_comb begin
    picked_refilled      = (picked_charged >= 9'(picked_quantum)) ? picked_charged - 9'(picked_quantum) : 9'd0;
    picked_refill_active = 10'(picked_charged) < {1'b0, picked_quantum, 1'b0};
  end

  // Turn and last pick. The winner keeps the turn for now. Until its bank is free it cannot win
  // again, so a search from it finds the same namespace as a search from the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q    <= '0;
      turn_mask_q <= '1;
    end else begin
      picked_q <= pick ? win : '0;
      if (pick) begin
        turn_mask_q <= win_before | win;
      end else if ((|picked_q) && !picked_keeps_turn) begin
        turn_mask_q <= turn_mask_q << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    picked_drive_q <= winner.drive;
    picked_slot_q  <= winner.slot;
    picked_flits_q <= winner.head.data_flits;
  end

  // Credit after a refill
  logic [8:0]        refilled [NUM_NS];
  logic [NUM_NS-1:0] refill_active;

  always_comb begin
    for (int i = 0; i < NUM_NS; i++) begin
      logic [7:0] quantum;
      quantum = ns_quantum[8*i +: 8];
      if (quantum == 8'd0) begin
        quantum = 8'd1;
      end
      refilled[i]      = (spent_q[i] >= 9'(quantum)) ? spent_q[i] - 9'(quantum) : 9'd0;
      refill_active[i] = 10'(spent_q[i]) < {1'b0, quantum, 1'b0};
    end
  end

  // Namespace credit. A drained namespace starts again with a full quantum, so that a command
  // reaching an idle namespace is picked at once.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_NS; i++) begin
      if (!rst_n) begin
        spent_q[i]  <= '0;
        active_q[i] <= 1'b1;
      end else if (drained[i]) begin
        spent_q[i]  <= '0;
        active_q[i] <= 1'b1;
      end else if (picked_q[i]) begin
        spent_q[i]  <= refill ? picked_refilled : picked_charged;
        active_q[i] <= refill ? picked_refill_active : picked_keeps_turn;
      end else if (refill) begin
        spent_q[i]  <= refilled[i];
        active_q[i] <= refill_active[i];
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
      assert ((picked_q & candidate) == '0);
      assert ((bank_beat0 & (bank_beat0 - 4'd1)) == 4'd0);
      assert ((bank_beat3 & (bank_beat3 - 4'd1)) == 4'd0);
    end
  end

endmodule
