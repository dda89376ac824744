-- Cycle model of the context SRAM in u_cpl: completion reads, the dispatch write
-- buffer and the full flag that stops the scheduler from issuing tags.
--
-- One rule fires per core cycle. In a cycle at most one completion reads the
-- context of a live tag, and the scheduler may pick a free tag unless the
-- registered full flag is set. A completion read searches the write buffer
-- first, and a hit takes the entry out of the buffer. The SRAM has one port and
-- completion reads come first, so the oldest buffered write drains only in a
-- cycle without a completion (a hit counts as a read, because the SRAM read is
-- started in parallel with the search). A picked tag reaches the buffer
-- PIPE_STAGES cycles after its pick register (beat 0 read and its data
-- register in the design).
--
-- Size. The design has a buffer of 16 entries, a full flag at 12 or more, and
-- three cycles from the pick register to the buffer. Here the buffer holds 3 and
-- the pick reaches it after one stage. What must hold is that the margin above
-- the threshold covers every pick the scheduler can make before it sees the
-- flag: the last count seen low, plus one insert in that cycle, plus the picks
-- still in the stages. That gives THRESHOLD = BUFFER - PIPE_STAGES here, and at
-- most 16 - 3 = 13 in the design, so 12 keeps one entry spare. A burst can only
-- fill the buffer while its completions read contexts that have already drained,
-- so the overflow is reachable only with BUFFER + PIPE_STAGES + 2 = 6 tags (with
-- five, a threshold of 3 passes).
--
-- Left out: the context contents (a check bit per reference stands for them),
-- the completion FIFOs and merge (any live tag may complete in any cycle), and
-- the order of completions. A completion is assumed never to arrive before its
-- own context write has reached the buffer: the command leaves the pins after
-- beat 0 is read, and a round trip through the I/O die takes far longer than the
-- stages modelled here.

const
  TAGS: 6;
  BUFFER: 3;
  THRESHOLD: 2;
  PIPE_STAGES: 1;

type
  Tag: scalarset(TAGS);
  TagState: enum {FREE, PICKED, LIVE};

  -- stale: written for an older command of the tag (checking only)
  Entry: record
    tag: Tag;
    stale: boolean;
  end;

var
  state: array[Tag] of TagState;
  pipe: array[0..PIPE_STAGES-1] of record
    valid: boolean;
    entry: Entry;
  end;
  buffer: array[0..BUFFER-1] of Entry;
  count: 0..BUFFER;
  full: boolean;

  -- checking only: the SRAM row holds the context of the tag's current command,
  -- and completions may still arrive
  row_current: array[Tag] of boolean;
  bursting: boolean;

-- one core cycle

procedure cycle(read: boolean; completed: Tag; pick: boolean; picked: Tag);
var hit: boolean;
var arriving: Entry;
var arrives: boolean;
begin
  -- completion read: the buffer first, then the SRAM row
  if read then
    assert state[completed] = LIVE "completion for a tag that is not live";
    hit := false;
    for k := 0 to BUFFER-1 do
      if !hit & k < count & buffer[k].tag = completed then
        hit := true;
        assert !buffer[k].stale "completion read an older context from the buffer";
        for j := 0 to BUFFER-1 do
          if j >= k & j + 1 < count then
            buffer[j] := buffer[j+1];
          end;
        end;
        count := count - 1;
        undefine buffer[count];
      end;
    end;
    if !hit then
      assert row_current[completed] "completion read a context that was never written";
    end;
    state[completed] := FREE;
  end;

  -- the oldest write drains when no completion reads
  if !read & count > 0 then
    assert !buffer[0].stale "older context overwrites a live row";
    row_current[buffer[0].tag] := true;
    for j := 0 to BUFFER-1 do
      if j + 1 < count then
        buffer[j] := buffer[j+1];
      end;
    end;
    count := count - 1;
    undefine buffer[count];
  end;

  -- the last stage enters the buffer
  arrives := pipe[PIPE_STAGES-1].valid;
  arriving := pipe[PIPE_STAGES-1].entry;
  for k := 0 to PIPE_STAGES-1 do
    if k < PIPE_STAGES-1 then
      pipe[PIPE_STAGES-1-k] := pipe[PIPE_STAGES-2-k];
    end;
  end;
  undefine pipe[0];
  pipe[0].valid := false;
  if arrives then
    assert count < BUFFER "context write buffer overflow";
    buffer[count] := arriving;
    count := count + 1;
    state[arriving.tag] := LIVE;
  end;

  -- a pick is stopped only by the flag as it was registered last cycle
  if pick then
    assert !full & state[picked] = FREE "pick while full or of a busy tag";
    for k := 0 to BUFFER-1 do
      if k < count & buffer[k].tag = picked then
        buffer[k].stale := true;
      end;
    end;
    row_current[picked] := false;
    state[picked] := PICKED;
    pipe[0].valid := true;
    pipe[0].entry.tag := picked;
    pipe[0].entry.stale := false;
  end;

  full := count >= THRESHOLD;
end;

startstate
begin
  for t: Tag do
    state[t] := FREE;
    row_current[t] := false;
  end;
  for k := 0 to PIPE_STAGES-1 do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
  undefine buffer;
  count := 0;
  full := false;
  bursting := true;
end;

ruleset c: Tag; p: Tag do
  rule "completion and pick"
    bursting & state[c] = LIVE & !full & state[p] = FREE
  ==>
  begin
    cycle(true, c, true, p);
  end;
end;

ruleset c: Tag do
  rule "completion"
    bursting & state[c] = LIVE
  ==>
  begin
    cycle(true, c, false, c);
  end;
end;

ruleset p: Tag do
  rule "pick"
    !full & state[p] = FREE
  ==>
  begin
    cycle(false, p, true, p);
  end;
end;

ruleset t: Tag do
  rule "idle cycle"
    true
  ==>
  begin
    cycle(false, t, false, t);
  end;
end;

-- a free tag has no context left in the buffer, so no late write can land on
-- the row of its next command
invariant "no buffered context for a free tag"
  forall k: 0..BUFFER-1 do k >= count | state[buffer[k].tag] != FREE end;

invariant "every live tag has its context in the buffer or the SRAM"
  forall t: Tag do
    state[t] != LIVE
    | row_current[t]
    | exists k: 0..BUFFER-1 do k < count & buffer[k].tag = t & !buffer[k].stale end
  end;

rule "completions end"
  bursting
==>
begin
  bursting := false;
end;

-- once completions stop, cycles without one drain the buffer and the scheduler
-- may issue again
liveness "dispatch resumes"
  !bursting & count = 0 & !full;
