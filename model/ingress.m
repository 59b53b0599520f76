-- CONSTANTS

const
  LANES: 4;
  FRAME: 17;                  -- words per frame: marker, idle and fifteen records
  SKEW: 2;                    -- largest lane-to-lane skew in words
  WAIT: 6;                    -- rounds that a marker waits for the others
  LOW: 2;                     -- an empty round comes before the idle round below this fill
  HIGH: 3;                    -- the idle round is dropped above this fill
  SETTLE: LOW;                -- rounds from alignment to the marker round
  LIMIT: 12;                  -- fill at which a lane that holds its marker ends the wait
  DEPTH: LIMIT + 1;           -- words per elastic buffer: the limit and one word not yet seen
  DISCARD: 3;                 -- words a search round discards per lane, one fewer every third round
  PACE: 8;                    -- word times between two drift steps
  FAULTS: 1;
  MARKER_FAULTS: true;        -- lost and extra markers
  RESET_FAULTS: true;         -- lane resets
  RECORDS: LANES * (FRAME - 2);

-- TYPES

type
  lane_t: 0..LANES - 1;
  index_t: 0..FRAME - 1;
  number_t: 0..RECORDS - 1;
  fill_t: 0..DEPTH;

  -- Frames are counted from the one that the transmitter is sending (0).
  frame_t: -2..2;

  kind_t: enum { MARKER, IDLE, EDGE };

  word_t: record
    kind: kind_t;
    index: index_t;           -- word index at the transmitter
    frame: frame_t;
    damaged: boolean;         -- changed on the link by a fault
  end;

  buffer_t: record
    count: fill_t;
    word: array [0..DEPTH - 1] of word_t;
  end;

  phase_t: enum { SEARCH, SETTLE_ROUND, MARKER_ROUND, EMPTY_ROUND, IDLE_ROUND, DROP_ROUND, EDGE_ROUND };

  slip_t: enum { STEADY, FAST, SLOW };

  record_t: record
    frame: frame_t;
    number: number_t;
  end;

-- STATE

var
  -- transmitter and lanes
  sent: index_t;                          -- word index sent in this word time
  skew: array [lane_t] of 0..SKEW;
  buffer: array [lane_t] of buffer_t;
  held: array [lane_t] of boolean;        -- lane in reset
  damage: array [lane_t] of boolean;      -- next word on the lane arrives damaged
  early: array [lane_t] of boolean;       -- the lane writes before the core's round
  pace: 0..PACE;                          -- word times since the last drift step

  -- reader
  phase: phase_t;
  position: index_t;                      -- next word index in a record round
  waited: 0..WAIT;                        -- rounds of the marker wait or of the settling
  beat: 0..2;                             -- search rounds, modulo three

  -- checker
  faults: 0..FAULTS;
  recovering: boolean;
  resume: frame_t;                        -- frame whose first record comes next
  late: boolean;                          -- or the first record of the frame after it
  start: frame_t;                         -- frame that may open ahead of a fault
  misaligned: boolean;                    -- the last marker round took a damaged marker
  last: record_t;

-- LANE WORDS

function Incoming(i: lane_t): word_t;
var
  w: word_t;
begin
  w.index := (sent + FRAME - skew[i]) % FRAME;
  w.frame := (sent < skew[i] ? -1 : 0);
  if w.index = 0 then
    w.kind := MARKER;
  elsif w.index = 1 then
    w.kind := IDLE;
  else
    w.kind := EDGE;
  endif;
  w.damaged := false;
  return w;
end;

function Arriving(i: lane_t; kind: kind_t): boolean;
var
  w: word_t;
begin
  w := Incoming(i);
  return w.kind = kind;
end;

function Head(i: lane_t; kind: kind_t): boolean;
begin
  if buffer[i].count = 0 then
    return false;
  endif;
  return buffer[i].word[0].kind = kind;
end;

-- CHECKER

-- Merging must resume with the first record of frame f, or, where the fault came during a
-- search, with that of the frame after it.
procedure Expect(f: frame_t; later: boolean);
begin
  recovering := true;
  resume := f;
  late := later;
end;

function Later(a: frame_t; b: frame_t): frame_t;
begin
  return (a > b ? a : b);
end;

-- Frame of the next marker that lane i gives the reader.
function NextMarker(i: lane_t): frame_t;
var
  w: word_t;
begin
  for k := 0 to DEPTH - 1 do
    if k < buffer[i].count then
      if buffer[i].word[k].kind = MARKER then
        return buffer[i].word[k].frame;
      endif;
    endif;
  endfor;
  w := Incoming(i);
  return (w.kind = MARKER ? w.frame : w.frame + 1);
end;

function Follows(f: frame_t; number: number_t): boolean;
begin
  if isundefined(last.number) then
    return false;
  endif;
  if last.number = RECORDS - 1 then
    return f = last.frame + 1 & number = 0;
  endif;
  return f = last.frame & number = last.number + 1;
end;

function Starts(f: frame_t; number: number_t): boolean;
begin
  if isundefined(start) then
    return false;
  endif;
  return f = start & number = 0;
end;

function Resumes(f: frame_t; number: number_t): boolean;
begin
  if isundefined(resume) | isundefined(late) | number != 0 then
    return false;
  endif;
  return f = resume | (late & f = resume + 1);
end;

-- Records ahead of a damaged word may still merge until the reader reaches it.
function Unread(): boolean;
begin
  return exists i: lane_t do
    exists k: 0..DEPTH - 1 do
      k < buffer[i].count & buffer[i].word[k].damaged
    endexists
  endexists;
end;

procedure Merge(w: word_t; i: lane_t);
var
  number: number_t;
begin
  if w.damaged then
    error "a damaged word was merged";
  endif;
  number := (w.index - 2) * LANES + i;

  if recovering then
    if misaligned then
      -- lanes ahead of the damaged one still give a frame's first records, in order
      if !(isundefined(last.number) & number = 0 | Follows(w.frame, number)) then
        error "a record was merged out of order after aligning on a damaged marker";
      endif;
    elsif Resumes(w.frame, number) then
      recovering := false;
      undefine resume;
      undefine late;
      undefine start;
    elsif !((Follows(w.frame, number) | Starts(w.frame, number)) & Unread()) then
      error "a record was merged between a fault and the next markers";
    endif;
  elsif !Follows(w.frame, number) then
    error "a merged record was lost or repeated";
  endif;

  last.frame := w.frame;
  last.number := number;
end;

-- Every frame number in the state moves back by one when the transmitter starts a frame.
procedure NextFrame();
begin
  for i: lane_t do
    for k := 0 to DEPTH - 1 do
      if k < buffer[i].count then
        if buffer[i].word[k].frame = -2 then
          error "a buffered word is more than two frames old";
        endif;
        buffer[i].word[k].frame := buffer[i].word[k].frame - 1;
      endif;
    endfor;
  endfor;

  if !isundefined(last.frame) then
    if last.frame = -2 then
      error "the last merged record is more than two frames old";
    endif;
    last.frame := last.frame - 1;
  endif;

  if !isundefined(start) then
    start := start - 1;
  endif;

  if !isundefined(resume) then
    if exists i: lane_t do held[i] endexists then
      -- a lane in reset: the expected frame is only a lower bound, and it may pass
      if resume <= 0 then
        undefine resume;
      else
        resume := resume - 1;
      endif;
    elsif resume + (late ? 1 : 0) = -1 then
      error "the ingress did not resume at the next markers";
    else
      resume := resume - 1;
    endif;
  endif;
end;

-- ELASTIC BUFFERS

procedure Write(i: lane_t);
var
  w: word_t;
begin
  if held[i] then
    return;
  endif;

  w := Incoming(i);
  if damage[i] then
    damage[i] := false;
    w.damaged := true;
    w.kind := (w.kind = MARKER ? EDGE : MARKER);
    if recovering & !isundefined(resume) then
      start := resume;
      Expect(Later(resume, w.frame + 1), true);
    else
      undefine start;
      Expect(w.frame + 1, false);
    endif;
  endif;

  if buffer[i].count = DEPTH then
    error "a word arrived at a full elastic buffer";
  endif;
  buffer[i].word[buffer[i].count] := w;
  buffer[i].count := buffer[i].count + 1;
end;

procedure Pop(i: lane_t);
begin
  for k := 1 to DEPTH - 1 do
    if k < buffer[i].count then
      buffer[i].word[k - 1] := buffer[i].word[k];
    endif;
  endfor;
  buffer[i].count := buffer[i].count - 1;
  undefine buffer[i].word[buffer[i].count];
end;

-- READER

procedure Fail();
begin
  if !recovering then
    error "the ingress flagged an error without a fault";
  endif;
  phase := SEARCH;
  undefine position;
  undefine waited;
  undefine last;
  undefine start;
  misaligned := false;
end;

procedure Take(i: lane_t; kind: kind_t; var ok: boolean);
var
  w: word_t;
begin
  if buffer[i].count = 0 then
    Fail();
    ok := false;
    return;
  endif;
  w := buffer[i].word[0];
  Pop(i);
  if w.damaged & w.kind = MARKER & kind = MARKER then
    misaligned := true;
  endif;
  if w.kind != kind then
    Fail();
    ok := false;
  elsif kind = EDGE then
    Merge(w, i);
  endif;
end;

function Full(): boolean;
begin
  return exists i: lane_t do
    Head(i, MARKER) & buffer[i].count >= LIMIT
  endexists;
end;

-- The waiting markers are discarded, as at a timeout.
procedure EndWait();
begin
  for i: lane_t do
    if Head(i, MARKER) then
      Pop(i);
    endif;
  endfor;
  undefine waited;
end;

-- The reader discards two words in three core cycles on each lane, so three, three and two in
-- rounds that follow each other. The lanes share this pattern.
procedure Discard();
begin
  if isundefined(beat) then
    beat := 0;
  endif;
  for i: lane_t do
    for n := 1 to DISCARD do
      if buffer[i].count > 0 & !Head(i, MARKER) & (n < DISCARD | beat < 2) then
        Pop(i);
      endif;
    endfor;
  endfor;
  beat := (beat + 1) % 3;
end;

procedure Search();
var
  all: boolean;
  some: boolean;
begin
  -- fill limit
  if Full() then
    EndWait();
    Discard();
    return;
  endif;

  -- alignment
  all := true;
  for i: lane_t do
    all := all & Head(i, MARKER);
  endfor;
  if all then
    phase := SETTLE_ROUND;
    waited := 0;
    undefine beat;
    return;
  endif;

  -- discard up to the markers
  Discard();

  -- bounded wait
  all := true;
  some := false;
  for i: lane_t do
    all := all & Head(i, MARKER);
    some := some | Head(i, MARKER);
  endfor;
  if !some then
    undefine waited;
  elsif !all then
    waited := (isundefined(waited) ? 0 : waited + 1);
    if waited = WAIT then
      for i: lane_t do
        if Head(i, MARKER) then
          Pop(i);
        endif;
      endfor;
      undefine waited;
    endif;
  endif;
end;

-- The fill of every lane is sampled when the marker round ends, after the markers are taken.
procedure Decide();
var
  least: fill_t;
begin
  least := DEPTH;
  for i: lane_t do
    if buffer[i].count < least then
      least := buffer[i].count;
    endif;
  endfor;
  if least < LOW then
    phase := EMPTY_ROUND;
  elsif least > HIGH then
    phase := DROP_ROUND;
  else
    phase := IDLE_ROUND;
  endif;
end;

procedure Round();
var
  ok: boolean;
begin
  ok := true;
  switch phase
  case SEARCH:
    Search();

  case SETTLE_ROUND:
    if Full() then
      phase := SEARCH;
      EndWait();
      Discard();
      return;
    endif;
    waited := waited + 1;
    if waited = SETTLE then
      phase := MARKER_ROUND;
      undefine waited;
    endif;

  case MARKER_ROUND:
    for i: lane_t do
      if ok then
        Take(i, MARKER, ok);
      endif;
    endfor;
    if ok then
      Decide();
    endif;

  case EMPTY_ROUND:
    phase := IDLE_ROUND;

  case IDLE_ROUND:
    for i: lane_t do
      if ok then
        Take(i, IDLE, ok);
      endif;
    endfor;
    if ok then
      phase := EDGE_ROUND;
      position := 2;
    endif;

  case DROP_ROUND:
    for i: lane_t do
      if ok then
        Take(i, IDLE, ok);
      endif;
      if ok then
        Take(i, EDGE, ok);
      endif;
    endfor;
    if ok then
      phase := EDGE_ROUND;
      position := 3;
    endif;

  case EDGE_ROUND:
    for i: lane_t do
      if ok then
        Take(i, EDGE, ok);
      endif;
    endfor;
    if ok then
      if position = FRAME - 1 then
        phase := MARKER_ROUND;
        undefine position;
      else
        position := position + 1;
      endif;
    endif;
  endswitch;
end;

-- RESET

-- Every lane starts writing in the same word time, each at its own skew behind the transmitter,
-- and ahead of the core's round. Drift reaches the other arrangements.
ruleset first: index_t; d0: 0..SKEW; d1: 0..SKEW; d2: 0..SKEW; d3: 0..SKEW do
  startstate "core reset released"
  begin
    sent := first;
    skew[0] := d0;
    skew[1] := d1;
    skew[2] := d2;
    skew[3] := d3;
    for i: lane_t do
      buffer[i].count := 0;
      undefine buffer[i].word;
      held[i] := false;
      damage[i] := false;
      early[i] := true;
    endfor;
    pace := PACE;

    phase := SEARCH;
    undefine position;
    undefine waited;
    undefine beat;

    faults := 0;
    misaligned := false;
    undefine last;
    undefine start;
    Expect((first > d0 | first > d1 | first > d2 | first > d3) ? 1 : 0, false);
  end;
endruleset;

-- WORD TIME

-- Each lane writes once in a word time, before or after the core's round.
-- Drift moves the round across the lane writes, one lane at a time. Once it has
-- passed every lane, the core takes one round more or one fewer in a word time.
ruleset slip: slip_t do
  rule "word time"
    slip = STEADY
    | (slip = FAST & pace = PACE & forall i: lane_t do !early[i] endforall)
    | (slip = SLOW & pace = PACE & forall i: lane_t do early[i] endforall)
  ==>
  begin
    for i: lane_t do
      if early[i] & slip != FAST then
        Write(i);
      endif;
    endfor;

    if slip != SLOW then
      Round();
    endif;

    for i: lane_t do
      if !early[i] | slip = FAST then
        Write(i);
      endif;
    endfor;

    if slip = FAST then
      Round();
    endif;

    if slip != STEADY then
      pace := 0;
      for i: lane_t do
        early[i] := slip = FAST;
      endfor;
    elsif pace < PACE then
      pace := pace + 1;
    endif;

    if sent = FRAME - 1 then
      sent := 0;
      NextFrame();
    else
      sent := sent + 1;
    endif;
  end;
endruleset;

ruleset i: lane_t do
  rule "drift across a lane"
    pace = PACE
  ==>
  begin
    early[i] := !early[i];
    pace := 0;
  end;
endruleset;

-- FAULTS

ruleset i: lane_t do
  rule "marker lost"
    MARKER_FAULTS & faults < FAULTS & !held[i] & Arriving(i, MARKER)
  ==>
  begin
    faults := faults + 1;
    damage[i] := true;
  end;

  rule "extra marker"
    MARKER_FAULTS & faults < FAULTS & !held[i] & Arriving(i, EDGE)
  ==>
  begin
    faults := faults + 1;
    damage[i] := true;
  end;

  rule "lane reset"
    RESET_FAULTS & faults < FAULTS
  ==>
  var
    bound: frame_t;
  begin
    faults := faults + 1;
    held[i] := true;
    buffer[i].count := 0;
    undefine buffer[i].word;

    undefine bound;
    if recovering & !isundefined(resume) then
      bound := resume;
    endif;
    for j: lane_t do
      if j != i then
        bound := (isundefined(bound) ? NextMarker(j) : Later(bound, NextMarker(j)));
      endif;
    endfor;
    recovering := true;
    resume := bound;
    undefine late;

    -- the settling and the wait share one timer, which runs on in the search
    if phase = SETTLE_ROUND then
      phase := SEARCH;
    elsif phase != SEARCH then
      Fail();
    endif;
  end;

  -- Merging resumes with the first marker that the lane writes after the release, unless
  -- a later frame was already expected.
  rule "lane reset released"
    held[i]
  ==>
  begin
    held[i] := false;
    if isundefined(resume) then
      Expect(NextMarker(i), false);
    else
      Expect(Later(resume, NextMarker(i)), false);
    endif;
  end;
endruleset;

-- INVARIANTS

-- A common skew moves only the transmitter's word index, so the earliest lane has none.
assume "skews are counted from the earliest lane"
  exists i: lane_t do skew[i] = 0 endexists;

invariant "the reader searches only after a fault or a reset"
  phase = SEARCH -> recovering;

invariant "a false alignment comes only during a recovery"
  misaligned -> recovering;

invariant "no marker waits while aligned"
  phase != SEARCH & phase != SETTLE_ROUND -> isundefined(waited);

invariant "the discard pattern runs only in the search"
  phase != SEARCH -> isundefined(beat);
