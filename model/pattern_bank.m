-- CONSTANTS

const
  ALTERNATING: true;          -- consecutive records alternate p[0]
  OLD_WORD: true;             -- a read that meets a write of its word returns the old word
  STALE: 2;                   -- two or more updates behind
  UNDEFINED: -1;

-- TYPES

type
  bit_t: 0..1;
  bank_t: 0..3;
  word_t: 0..1;
  half_t: 0..1;
  cycle_t: 0..3;
  stage_t: 1..6;

  -- The mapping bits of a pattern. The other word bits p[7:2] are held at 0, so a bank has two words.
  pattern_t: record
    p0: bit_t;
    p1: bit_t;
    p8: bit_t;
    p9: bit_t;
  end;

  -- A stored value, named by the number of updates of its entry that it lacks.
  age_t: UNDEFINED..STALE;

  slot_t: record
    valid: boolean;
    pattern: pattern_t;
    word: array [half_t] of age_t;        -- macro output after E2, read data register at E3
    ahead: array [1..3] of boolean;       -- forward compares registered at E3
    result: age_t;                        -- update register at E4, pending results at E5 and E6
  end;

-- STATE

var
  cycle: cycle_t;                         -- core cycle within the ingress round
  bubbles: boolean;                       -- this round merges no records
  last_p0: bit_t;
  pipe: array [stage_t] of slot_t;
  bank: array [bank_t] of array [word_t] of array [half_t] of age_t;

-- BANK MAPPING

function Bank(p: pattern_t): bank_t;
begin
  return p.p0 * 2 + p.p9;
end;

function Word(p: pattern_t): word_t;
begin
  return p.p8;
end;

function Half(p: pattern_t): half_t;
begin
  return p.p1;
end;

function SameWord(a: pattern_t; b: pattern_t): boolean;
begin
  return Bank(a) = Bank(b) & Word(a) = Word(b);
end;

function SameEntry(a: pattern_t; b: pattern_t): boolean;
begin
  return SameWord(a, b) & Half(a) = Half(b);
end;

-- GHOST ORDER

function Older(age: age_t): age_t;
begin
  if age = UNDEFINED | age = STALE then
    return age;
  endif;
  return age + 1;
end;

-- The ghost copy of the entries takes each update in record order, at E4.
-- Every other copy of the updated entry then lacks one more update.
procedure Advance(p: pattern_t; var next: array [stage_t] of slot_t);
begin
  bank[Bank(p)][Word(p)][Half(p)] := Older(bank[Bank(p)][Word(p)][Half(p)]);

  for s := 2 to 3 do
    if next[s].valid then
      if SameWord(next[s].pattern, p) then
        next[s].word[Half(p)] := Older(next[s].word[Half(p)]);
      endif;
    endif;
  endfor;

  for s := 5 to 6 do
    if next[s].valid then
      if SameEntry(next[s].pattern, p) then
        next[s].result := Older(next[s].result);
      endif;
    endif;
  endfor;
end;

-- PIPELINE

procedure Edge(enter: boolean; p: pattern_t);
var
  next: array [stage_t] of slot_t;
  base: age_t;
begin
  -- E1: pattern register
  undefine next[1];
  next[1].valid := enter;
  if enter then
    next[1].pattern := p;
  endif;

  -- E2: read address into the macro, which returns the word as it was before this edge
  next[2] := pipe[1];
  if pipe[1].valid then
    for h: half_t do
      next[2].word[h] := bank[Bank(pipe[1].pattern)][Word(pipe[1].pattern)][h];
    endfor;
    if pipe[4].valid then
      if SameWord(pipe[1].pattern, pipe[4].pattern) then
        -- The undefined-word run leaves this case to the data check.
        if ALTERNATING & OLD_WORD then
          error "a read meets a write of its word at one edge";
        endif;
        if !OLD_WORD then
          for h: half_t do
            next[2].word[h] := UNDEFINED;
          endfor;
        endif;
      endif;
    endif;
  endif;

  -- E3: read data and forward compares registered
  next[3] := pipe[2];
  if pipe[2].valid then
    for k := 1 to 3 do
      next[3].ahead[k] := pipe[2 + k].valid;
      if pipe[2 + k].valid then
        next[3].ahead[k] := pipe[2 + k].pattern = pipe[2].pattern;
      endif;
    endfor;
  endif;

  -- E4: 4:1 forward select and update
  next[4] := pipe[3];
  undefine next[4].word;
  undefine next[4].ahead;
  if pipe[3].valid then
    if pipe[3].ahead[1] then
      base := pipe[4].result;
    elsif pipe[3].ahead[2] then
      base := pipe[5].result;
    elsif pipe[3].ahead[3] then
      base := pipe[6].result;
    else
      base := pipe[3].word[Half(pipe[3].pattern)];
    endif;
    if base = UNDEFINED then
      error "an update used an undefined word";
    endif;
    if base != 0 then
      error "an update read a value that is not the latest of its entry";
    endif;
    next[4].result := 0;
  endif;

  -- E5: update register written to its half of the word
  next[5] := pipe[4];
  if pipe[4].valid then
    bank[Bank(pipe[4].pattern)][Word(pipe[4].pattern)][Half(pipe[4].pattern)] := pipe[4].result;
  endif;

  -- E6: result held for the record three cycles behind
  next[6] := pipe[5];

  if pipe[3].valid then
    Advance(pipe[3].pattern, next);
  endif;

  pipe := next;
end;

-- RESET

ruleset first: bit_t do
  startstate "banks cleared"
  begin
    cycle := 0;
    bubbles := true;
    undefine last_p0;
    if ALTERNATING then
      last_p0 := first;
    endif;
    undefine pipe;
    for s: stage_t do
      pipe[s].valid := false;
    endfor;
    for b: bank_t do
      for w: word_t do
        for h: half_t do
          bank[b][w][h] := 0;
        endfor;
      endfor;
    endfor;
  end;
endruleset;

-- CORE CYCLE

-- A round of four cycles merges four records or none (a marker or idle round).
-- With free polarity p[9] is held at 0 to keep the run short, and p[0] alone picks the bank.
ruleset p0: bit_t; p1: bit_t; p8: bit_t; p9: bit_t; bubble: boolean do
  rule "core cycle"
    (cycle = 0 | bubble = bubbles)
    & (bubble -> p0 = 0 & p1 = 0 & p8 = 0 & p9 = 0)
    & (!bubble & ALTERNATING -> p0 != last_p0)
    & (!ALTERNATING -> p9 = 0)
  ==>
  var
    p: pattern_t;
  begin
    if cycle = 0 then
      bubbles := bubble;
    endif;

    undefine p;
    if !bubble then
      p.p0 := p0;
      p.p1 := p1;
      p.p8 := p8;
      p.p9 := p9;
      if ALTERNATING then
        last_p0 := p0;
      endif;
    endif;

    Edge(!bubble, p);
    cycle := (cycle + 1) % 4;
  end;
endruleset;
