-- Message model of the nqs package link: tags, drive SQ credits, completion and
-- command credits, and the link states through our core reset and rx resets.
--
-- Size. Two ports of two tags, two drives with an SQ of two entries, two lanes,
-- one command credit per lane (16 in the design), port completion queues of one
-- entry (16), receive FIFOs of one entry (8) and a resend log of one completion
-- per lane at the I/O die. Running counts are kept modulo the least number that
-- still tells every difference they must express apart: lane command counts,
-- port consumed counts and receipt counts all mod 2.
--
-- Head counts. The design keeps 16-bit counts of freed SQ entries, and we keep
-- them here mod HEAD_MOD. A stamp is wrongly accepted only when it is older than
-- our head by at least HEAD_MOD - SQ_DEPTH. The I/O die stamps the count when it
-- sends (or resends) a completion, and the merge alternates between the FIFOs,
-- so the age of a stamp is bounded by the entries freed while one completion
-- overtakes another from the other lane. That bound is SQ_DEPTH here, so 5 is
-- the least safe modulus (4 fails, and 2 is the stale head of the first plan).
-- In the design the bound is the queue depth plus what one FIFO of 8 and the
-- synchronizers let through, well under 50 against 65,520, and it does not grow
-- with time because no completion is stamped before it is sent.
--
-- Timing. A flit from the I/O die is captured when it is sent, so our rx side
-- sees the I/O die's flits in order, and the core reads the LINK state and count
-- through the handshake synchronizer as they stand. The I/O die sends a
-- completion only when our FIFO has room or will drop it, which stands for the
-- FIFO never filling at one pop per core cycle. It reads our port consumed
-- counts and, while both ends run, our receipt counts as they are now (sideband
-- words and LINK flits arrive in order with our reset code, so no count from
-- before a reset is taken after it). It takes a command as it arrives, so the
-- flits on our wire stand for its lane buffer. A drive fetches and completes a
-- command in one step. Our lane leaves RESET only on a reset code that the I/O
-- die sent after taking our latest one, which the design meets by holding its
-- reset code for longer than a round trip before it looks for the answer.
--
-- Runs. The full size (two drives, two resets of any kind after the power-up
-- reset, the drain check) does not finish in five minutes, so the Makefile runs
-- three cuts of it: two drives without resets with the drain check, one drive
-- with two resets without it, and one drive with one reset with it.
--
-- Left out: inline data, the lane queue and the bank pipeline (a command is one
-- message), order between completions of one port (free by specification), the
-- I/O die's own reset, scan and the ring.

const
  PORTS: 2;
  TAGS_PER_PORT: 2;
  DRIVES: 2;
  LANES: 2;
  SQ_DEPTH: 2;
  HEAD_MOD: 5;
  LANE_CREDITS: 1;
  LANE_MOD: 2;
  PORT_QUEUE: 1;
  PORT_MOD: 2;
  FIFO_DEPTH: 1;
  LOG_DEPTH: 1;
  RECEIPT_MOD: 2;
  WIRE_DEPTH: 3;
  RESETS: 2;
  CHECK_DRAIN: true;

type
  Port: scalarset(PORTS);
  Index: scalarset(TAGS_PER_PORT);
  Drive: scalarset(DRIVES);
  Lane: scalarset(LANES);
  Head: 0..HEAD_MOD-1;
  LaneCount: 0..LANE_MOD-1;
  PortCount: 0..PORT_MOD-1;
  Receipt: 0..RECEIPT_MOD-1;
  LinkState: enum {RESET, INIT, RUN};

  -- stale: the reference is to an older command of the tag (checking only)
  Command: record
    port: Port;
    index: Index;
    drive: Drive;
    stale: boolean;
  end;

  Completion: record
    port: Port;
    index: Index;
    drive: Drive;
    sqhd: Head;
    stale: boolean;
  end;

  TxKind: enum {TX_CMD, TX_RESET, TX_INIT};
  TxFlit: record
    kind: TxKind;
    cmd: Command;
    receipt: Receipt;
    core: boolean;
  end;

  Where: enum {IDLE, IN_SQ, DONE};
  DieCommand: record
    where: Where;
    drive: Drive;
    stale: boolean;
  end;

var
  -- our core
  ctx: array[Port] of array[Index] of boolean;
  -- head and tail are kept as tail - head; every count of freed entries is kept
  -- relative to our head, which is exact because only differences mod HEAD_MOD
  -- reach a decision
  used: array[Drive] of 0..SQ_DEPTH;
  core_flag: boolean;
  lane: array[Lane] of record
    state: LinkState;
    sent: LaneCount;
  end;
  rx: array[Lane] of record
    reset: boolean;
    seen: boolean;
    link_state: LinkState;
    link_count: LaneCount;
    fifo: array[0..FIFO_DEPTH-1] of Completion;
    count: 0..FIFO_DEPTH;
    receipt: Receipt;
  end;
  merge: Lane;
  port_queue: array[Port] of 0..PORT_QUEUE;
  port_count: array[Port] of PortCount;

  -- our transmit wires, in order
  wire: array[Lane] of record
    flits: array[0..WIRE_DEPTH-1] of TxFlit;
    count: 0..WIRE_DEPTH;
  end;

  -- the I/O die
  die: array[Lane] of record
    state: LinkState;
    ours: LinkState;
    ours_receipt: Receipt;
    ours_core: boolean;
    consumed: LaneCount;
    log: array[0..LOG_DEPTH-1] of Command;
    length: 0..LOG_DEPTH;
    next: 0..LOG_DEPTH;
    base: Receipt;
  end;
  command: array[Port] of array[Index] of DieCommand;
  sq_count: array[Drive] of 0..SQ_DEPTH;
  freed: array[Drive] of Head;
  port_sent: array[Port] of PortCount;

  -- checking only
  resets_left: 0..RESETS;

-- utility functions

-- our head moves to an accepted SQHD: shift every count of the drive
procedure move_head(d: Drive; sqhd: Head);
begin
  used[d] := used[d] - sqhd;
  freed[d] := (freed[d] + HEAD_MOD - sqhd) % HEAD_MOD;
  for l: Lane do
    for k := 0 to FIFO_DEPTH-1 do
      if k < rx[l].count & rx[l].fifo[k].drive = d then
        rx[l].fifo[k].sqhd := (rx[l].fifo[k].sqhd + HEAD_MOD - sqhd) % HEAD_MOD;
      end;
    end;
  end;
end;

function reset_pending(l: Lane): boolean;
begin
  for k := 0 to WIRE_DEPTH-1 do
    if k < wire[l].count & wire[l].flits[k].kind = TX_RESET then
      return true;
    end;
  end;
  return false;
end;

function commands_on_wire(l: Lane): 0..WIRE_DEPTH;
var count: 0..WIRE_DEPTH;
begin
  count := 0;
  for k := 0 to WIRE_DEPTH-1 do
    if k < wire[l].count & wire[l].flits[k].kind = TX_CMD then
      count := count + 1;
    end;
  end;
  return count;
end;

function wire_idle(l: Lane): boolean;
begin
  for k := 0 to WIRE_DEPTH-1 do
    if k < wire[l].count & wire[l].flits[k].kind != TX_CMD then
      return false;
    end;
  end;
  return true;
end;

procedure put_flit(l: Lane; kind: TxKind);
var flit: TxFlit;
begin
  assert wire[l].count < WIRE_DEPTH "transmit wire overflow";
  undefine flit;
  flit.kind := kind;
  if kind = TX_INIT then
    flit.receipt := rx[l].receipt;
    flit.core := core_flag;
  end;
  wire[l].flits[wire[l].count] := flit;
  wire[l].count := wire[l].count + 1;
end;

-- our lane enters RESET: the reset code follows whatever is on the wire
procedure lane_reset(l: Lane);
begin
  if lane[l].state != RESET then
    put_flit(l, TX_RESET);
  end;
  lane[l].state := RESET;
  lane[l].sent := 0;
  rx[l].seen := false;
  rx[l].link_state := RESET;
  rx[l].link_count := 0;
  rx[l].count := 0;
  undefine rx[l].fifo;
end;

-- a completion flit reaches our rx lane
procedure deliver(l: Lane; entry: Command);
begin
  if !rx[l].reset & rx[l].seen then
    assert rx[l].count < FIFO_DEPTH "receive FIFO overflow";
    rx[l].fifo[rx[l].count].port := entry.port;
    rx[l].fifo[rx[l].count].index := entry.index;
    rx[l].fifo[rx[l].count].stale := entry.stale;
    rx[l].fifo[rx[l].count].drive := entry.drive;
    rx[l].fifo[rx[l].count].sqhd := freed[entry.drive];
    rx[l].count := rx[l].count + 1;
  end;
end;

-- every reference to a tag now belongs to an older command
procedure mark_stale(p: Port; i: Index);
begin
  for l: Lane do
    for k := 0 to WIRE_DEPTH-1 do
      if k < wire[l].count & wire[l].flits[k].kind = TX_CMD
         & wire[l].flits[k].cmd.port = p & wire[l].flits[k].cmd.index = i then
        wire[l].flits[k].cmd.stale := true;
      end;
    end;
    for k := 0 to LOG_DEPTH-1 do
      if k < die[l].length & die[l].log[k].port = p & die[l].log[k].index = i then
        die[l].log[k].stale := true;
      end;
    end;
    for k := 0 to FIFO_DEPTH-1 do
      if k < rx[l].count & rx[l].fifo[k].port = p & rx[l].fifo[k].index = i then
        rx[l].fifo[k].stale := true;
      end;
    end;
  end;
  if command[p][i].where != IDLE then
    command[p][i].stale := true;
  end;
end;

-- the I/O die drops what our receipt count covers
procedure trim(l: Lane; receipt: Receipt);
var drop: 0..RECEIPT_MOD-1;
begin
  drop := (receipt + RECEIPT_MOD - die[l].base) % RECEIPT_MOD;
  assert drop <= die[l].next "receipt count beyond the completions sent";
  for k := 0 to LOG_DEPTH-1 do
    if k + drop < die[l].length then
      die[l].log[k] := die[l].log[k + drop];
    else
      undefine die[l].log[k];
    end;
  end;
  die[l].length := die[l].length - drop;
  die[l].next := die[l].next - drop;
  die[l].base := receipt;
end;

-- both ends run and no state change is on its way, so our receipt count is the
-- one the I/O die would read from our next LINK flit
function steady(l: Lane): boolean;
begin
  return die[l].state = RUN & lane[l].state = RUN & wire_idle(l);
end;

function rx_open(l: Lane): boolean;
begin
  return !rx[l].reset & rx[l].seen;
end;

procedure clear_die_lane(l: Lane);
begin
  die[l].length := 0;
  die[l].next := 0;
  die[l].base := 0;
  die[l].consumed := 0;
  undefine die[l].log;
end;

startstate
begin
  for p: Port do
    for i: Index do
      ctx[p][i] := false;
      command[p][i].where := IDLE;
      undefine command[p][i].drive;
      undefine command[p][i].stale;
    end;
    port_queue[p] := 0;
    port_count[p] := 0;
    port_sent[p] := 0;
  end;
  for d: Drive do
    used[d] := 0;
    sq_count[d] := 0;
    freed[d] := 0;
  end;
  for l: Lane do
    lane[l].state := RESET;
    lane[l].sent := 0;
    rx[l].reset := false;
    rx[l].seen := false;
    rx[l].link_state := RESET;
    rx[l].link_count := 0;
    undefine rx[l].fifo;
    rx[l].count := 0;
    rx[l].receipt := 0;
    undefine wire[l].flits;
    wire[l].count := 1;
    wire[l].flits[0].kind := TX_RESET;
    die[l].state := RUN;
    die[l].ours := RUN;
    undefine die[l].ours_receipt;
    die[l].ours_core := false;
    clear_die_lane(l);
    merge := l;
  end;
  core_flag := true;
  resets_left := RESETS;
end;

-- our core: dispatch

ruleset p: Port; i: Index; d: Drive; l: Lane do
  rule "dispatch"
    !ctx[p][i]
    & lane[l].state = RUN
    & (lane[l].sent + LANE_MOD - rx[l].link_count) % LANE_MOD < LANE_CREDITS
    & used[d] < SQ_DEPTH
    & wire[l].count < WIRE_DEPTH
  ==>
  begin
    ctx[p][i] := true;
    mark_stale(p, i);
    used[d] := used[d] + 1;
    lane[l].sent := (lane[l].sent + 1) % LANE_MOD;
    put_flit(l, TX_CMD);
    wire[l].flits[wire[l].count - 1].cmd.port := p;
    wire[l].flits[wire[l].count - 1].cmd.index := i;
    wire[l].flits[wire[l].count - 1].cmd.stale := false;
    wire[l].flits[wire[l].count - 1].cmd.drive := d;
  end;
end;

-- our core: completion merge, credit decode and context

ruleset l: Lane do
  rule "pop completion"
    rx[l].count > 0
    & !rx[l].reset
    & (merge = l | forall k: Lane do k = l | rx[k].count = 0 end)
  ==>
  var c: Completion;
  begin
    c := rx[l].fifo[0];
    for k := 0 to FIFO_DEPTH-1 do
      if k + 1 < rx[l].count then
        rx[l].fifo[k] := rx[l].fifo[k+1];
      end;
    end;
    rx[l].count := rx[l].count - 1;
    undefine rx[l].fifo[rx[l].count];
    rx[l].receipt := (rx[l].receipt + 1) % RECEIPT_MOD;
    for k: Lane do
      if k != l then
        merge := k;
      end;
    end;

    if c.sqhd <= used[c.drive] then
      move_head(c.drive, c.sqhd);
    end;

    assert ctx[c.port][c.index] "completion for a tag with no command";
    assert !c.stale "completion of an older command on a reissued tag";
    ctx[c.port][c.index] := false;
    assert port_queue[c.port] < PORT_QUEUE "port completion queue overflow";
    port_queue[c.port] := port_queue[c.port] + 1;

    if steady(l) then
      trim(l, rx[l].receipt);
    end;
  end;
end;

ruleset p: Port do
  rule "te port takes a completion"
    port_queue[p] > 0
  ==>
  begin
    port_queue[p] := port_queue[p] - 1;
    port_count[p] := (port_count[p] + 1) % PORT_MOD;
  end;
end;

-- our lane state, the I/O die's state and count through the handshake synchronizer

ruleset l: Lane do
  -- after a core reset no lane sends INIT before every lane has had its answer,
  -- so the I/O die never pairs an INIT from before the reset with one from after
  rule "lane leaves RESET"
    lane[l].state = RESET & !rx[l].reset & rx[l].seen & wire[l].count < WIRE_DEPTH
    & (!core_flag | forall k: Lane do lane[k].state != RESET | (rx[k].seen & !rx[k].reset) end)
  ==>
  begin
    lane[l].state := INIT;
    lane[l].sent := 0;
    put_flit(l, TX_INIT);
  end;

  rule "lane enters RUN"
    lane[l].state = INIT & rx[l].link_state = RUN
  ==>
  begin
    lane[l].state := RUN;
    core_flag := false;
  end;
end;

-- resets

rule "core reset"
  resets_left > 0
  & forall l: Lane do lane[l].state = RESET | wire[l].count < WIRE_DEPTH end
==>
begin
  for p: Port do
    for i: Index do
      ctx[p][i] := false;
      mark_stale(p, i);
    end;
    port_queue[p] := 0;
    port_count[p] := 0;
  end;
  -- the I/O die's count is out of step until it recreates its queues, and every
  -- stamp taken from it before then belongs to a stale completion
  for d: Drive do
    used[d] := 0;
  end;
  for l: Lane do
    lane_reset(l);
    rx[l].receipt := 0;
    merge := l;
  end;
  core_flag := true;
  resets_left := resets_left - 1;
end;

ruleset l: Lane do
  rule "rx reset asserted"
    resets_left > 0 & !rx[l].reset & (lane[l].state = RESET | wire[l].count < WIRE_DEPTH)
  ==>
  begin
    rx[l].reset := true;
    lane_reset(l);
    resets_left := resets_left - 1;
  end;

  rule "rx reset released"
    rx[l].reset
  ==>
  begin
    rx[l].reset := false;
  end;
end;

rule "resets stop"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- the I/O die: our flits, in order

ruleset l: Lane do
  rule "die takes a flit"
    wire[l].count > 0
  ==>
  var flit: TxFlit;
  begin
    flit := wire[l].flits[0];
    for k := 0 to WIRE_DEPTH-1 do
      if k + 1 < wire[l].count then
        wire[l].flits[k] := wire[l].flits[k+1];
      end;
    end;
    wire[l].count := wire[l].count - 1;
    undefine wire[l].flits[wire[l].count];

    switch flit.kind
    case TX_CMD:
      assert die[l].state = RUN "command on a lane that is not running";
      assert command[flit.cmd.port][flit.cmd.index].where = IDLE "tag held by two commands";
      assert sq_count[flit.cmd.drive] < SQ_DEPTH "drive SQ entry overwritten while live";
      sq_count[flit.cmd.drive] := sq_count[flit.cmd.drive] + 1;
      command[flit.cmd.port][flit.cmd.index].where := IN_SQ;
      command[flit.cmd.port][flit.cmd.index].stale := flit.cmd.stale;
      command[flit.cmd.port][flit.cmd.index].drive := flit.cmd.drive;
      die[l].consumed := (die[l].consumed + 1) % LANE_MOD;
      if rx_open(l) then
        rx[l].link_count := die[l].consumed;
      end;
    case TX_RESET:
      die[l].state := RESET;
      die[l].ours := RESET;
      undefine die[l].ours_receipt;
      die[l].ours_core := false;
    case TX_INIT:
      assert die[l].ours = RESET "INIT without a reset code before it";
      die[l].ours := INIT;
      die[l].ours_receipt := flit.receipt;
      die[l].ours_core := flit.core;
    endswitch;
  end;

  -- LINK flits and the reset code are levels; our rx keeps the latest
  rule "die sends its reset code"
    die[l].state = RESET & die[l].ours = RESET & !reset_pending(l)
    & !rx[l].reset & !rx[l].seen
  ==>
  begin
    rx[l].seen := true;
    rx[l].link_state := RESET;
    rx[l].link_count := 0;
  end;

  rule "die sends a LINK flit"
    die[l].state = RUN & rx_open(l)
    & (rx[l].link_state != RUN | rx[l].link_count != die[l].consumed)
  ==>
  begin
    rx[l].link_state := RUN;
    rx[l].link_count := die[l].consumed;
  end;

  -- an INIT with the core flag is an ordinary one when the other lane already
  -- runs or shows an INIT without the flag: the queues were recreated for it
  rule "die leaves RESET after our rx reset"
    die[l].state = RESET & die[l].ours = INIT
    & (!die[l].ours_core
       | exists k: Lane do
           k != l & (die[k].state = RUN | (die[k].ours = INIT & !die[k].ours_core))
         end)
  ==>
  begin
    trim(l, die[l].ours_receipt);
    die[l].next := 0;
    die[l].consumed := 0;
    die[l].state := RUN;
  end;
end;

rule "die recreates its queues after our core reset"
  forall l: Lane do
    die[l].state = RESET & die[l].ours = INIT & die[l].ours_core
  end
==>
begin
  for p: Port do
    for i: Index do
      command[p][i].where := IDLE;
      undefine command[p][i].drive;
      undefine command[p][i].stale;
    end;
    port_sent[p] := 0;
  end;
  for d: Drive do
    sq_count[d] := 0;
    freed[d] := 0;
  end;
  for l: Lane do
    clear_die_lane(l);
    die[l].state := RUN;
  end;
end;

-- the drives

ruleset p: Port; i: Index do
  -- fetch and completion are one step: the count goes with the send, not the post
  rule "drive runs a command"
    command[p][i].where = IN_SQ
  ==>
  begin
    command[p][i].where := DONE;
    sq_count[command[p][i].drive] := sq_count[command[p][i].drive] - 1;
    freed[command[p][i].drive] := (freed[command[p][i].drive] + 1) % HEAD_MOD;
  end;
end;

-- the I/O die: completions to our lanes

ruleset p: Port; i: Index; l: Lane do
  -- a new completion goes out at once unless a resend is still under way
  rule "die sends a completion"
    command[p][i].where = DONE
    & die[l].state = RUN
    & die[l].length < LOG_DEPTH
    & die[l].next = die[l].length
    & (!rx_open(l) | rx[l].count < FIFO_DEPTH)
    & (port_sent[p] + PORT_MOD - port_count[p]) % PORT_MOD < PORT_QUEUE
  ==>
  begin
    die[l].log[die[l].length].port := p;
    die[l].log[die[l].length].index := i;
    die[l].log[die[l].length].stale := command[p][i].stale;
    die[l].log[die[l].length].drive := command[p][i].drive;
    die[l].length := die[l].length + 1;
    deliver(l, die[l].log[die[l].next]);
    die[l].next := die[l].next + 1;
    port_sent[p] := (port_sent[p] + 1) % PORT_MOD;
    command[p][i].where := IDLE;
    undefine command[p][i].drive;
    undefine command[p][i].stale;
  end;
end;

ruleset l: Lane do
  rule "die resends a completion"
    die[l].state = RUN
    & die[l].next < die[l].length
    & (!rx_open(l) | rx[l].count < FIFO_DEPTH)
  ==>
  begin
    deliver(l, die[l].log[die[l].next]);
    die[l].next := die[l].next + 1;
  end;

  rule "die trims its log to our receipt count"
    steady(l) & rx[l].receipt != die[l].base
  ==>
  begin
    trim(l, rx[l].receipt);
  end;
end;

-- properties

invariant "our head never passes the entries the drive has freed"
  core_flag | forall d: Drive do freed[d] <= used[d] end;

-- the I/O die consumes a command as it takes it, so whatever is on the wire
-- stands for its lane buffer
invariant "commands on a lane never exceed its credits"
  forall l: Lane do commands_on_wire(l) <= LANE_CREDITS end;

-- with resets stopped, every state can drain to an idle link with every command
-- completed and every credit returned
liveness "drains to idle"
  !CHECK_DRAIN
  | resets_left = 0
  & (forall p: Port do
       port_queue[p] = 0
       & forall i: Index do !ctx[p][i] & command[p][i].where = IDLE end
     end)
  & (forall d: Drive do used[d] = 0 & sq_count[d] = 0 end)
  & (forall l: Lane do
       lane[l].state = RUN & die[l].state = RUN & wire[l].count = 0 & rx[l].count = 0
       & lane[l].sent = rx[l].link_count & die[l].length = 0
     end);
