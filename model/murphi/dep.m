const
  WORDS_PER_BANK: 2;
  COUNT_MAX: 2;
  SKID_DEPTH: 2;
  RELEASE_DEPTH: 2;
  WAIT_LIMIT: 2;
  WORDS: 2 * WORDS_PER_BANK;
  CHOICES: WORDS * COUNT_MAX;

type
  bank_t: 0..1;
  link_t: 0..1;
  word_t: 0..WORDS-1;
  count_t: 0..COUNT_MAX;
  amount_t: 1..COUNT_MAX;
  choice_t: 0..CHOICES;
  skid_index_t: 0..SKID_DEPTH-1;
  release_index_t: 0..RELEASE_DEPTH-1;
  kind_t: enum { OP_SETUP, OP_COMPLETION };

  entry_t: record
    word: word_t;
    amount: amount_t;
  end;

  -- An operation between its read and its write. The expect fields hold the
  -- outcome of the same operation on the reference, taken when it started.
  operation_t: record
    kind: kind_t;
    word: word_t;
    amount: amount_t;
    read_count: count_t;
    expect_count: count_t;
    expect_release: boolean;
    expect_refused: boolean;
  end;

var
  -- unit state
  words: array [word_t] of count_t;
  skid: array [link_t] of array [skid_index_t] of entry_t;
  skid_count: array [link_t] of 0..SKID_DEPTH;
  cpl_ready: array [link_t] of boolean;
  stage: array [bank_t] of operation_t;
  stage_valid: array [bank_t] of boolean;
  forward_word: array [bank_t] of word_t;
  forward_valid: array [bank_t] of boolean;
  queue: array [release_index_t] of word_t;
  queue_count: 0..RELEASE_DEPTH;
  setup_held: 0..WORDS;
  link1_turn: array [bank_t] of boolean;

  -- reference and accounting
  reference: array [word_t] of count_t;
  owed: array [word_t] of 0..RELEASE_DEPTH + 2;
  reservation: 0..WORDS + RELEASE_DEPTH + 4;
  head_wait: array [link_t] of 0..WAIT_LIMIT;

function bank_of(word: word_t): bank_t;
begin
  return word % 2;
end;

function choice_word(choice: choice_t): word_t;
begin
  return (choice - 1) / COUNT_MAX;
end;

function choice_amount(choice: choice_t): amount_t;
begin
  return (choice - 1) % COUNT_MAX + 1;
end;

function completions_inside(): 0..2 * SKID_DEPTH + 2;
var
  total: 0..2 * SKID_DEPTH + 2;
begin
  total := skid_count[0] + skid_count[1];
  for b: bank_t do
    if stage_valid[b] & stage[b].kind = OP_COMPLETION then
      total := total + 1;
    end;
  end;
  return total;
end;

function link_holds_bank(bank: bank_t): boolean;
begin
  return exists l: link_t do
    exists i: skid_index_t do
      i < skid_count[l] & bank_of(skid[l][i].word) = bank
    end
  end;
end;

function queued(word: word_t): 0..RELEASE_DEPTH;
var
  total: 0..RELEASE_DEPTH;
begin
  total := 0;
  for i: release_index_t do
    if i < queue_count then
      if queue[i] = word then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- A refused set-up still holds its reservation until its pulse at the write.
function expected_reservation(): 0..WORDS + RELEASE_DEPTH + 4;
var
  total: 0..WORDS + RELEASE_DEPTH + 4;
begin
  total := (setup_held != 0 ? 1 : 0);
  for b: bank_t do
    if stage_valid[b] & stage[b].kind = OP_SETUP & stage[b].expect_refused then
      total := total + 1;
    end;
  end;
  for w: word_t do
    total := total + owed[w] + (reference[w] > 0 ? 1 : 0);
  end;
  return total;
end;

-- reference operation, applied in start order
procedure start(var op: operation_t);
begin
  op.expect_release := false;
  op.expect_refused := false;
  if op.kind = OP_SETUP then
    if reference[op.word] > 0 then
      op.expect_refused := true;
    else
      reference[op.word] := op.amount;
    end;
  else
    if reference[op.word] = 0 | op.amount > reference[op.word] then
      op.expect_refused := true;
    else
      reference[op.word] := reference[op.word] - op.amount;
      if reference[op.word] = 0 then
        op.expect_release := true;
        owed[op.word] := owed[op.word] + 1;
      end;
    end;
  end;
  op.expect_count := reference[op.word];
end;

startstate
begin
  for w: word_t do
    words[w] := 0;
    reference[w] := 0;
    owed[w] := 0;
  end;
  undefine skid;
  for l: link_t do
    skid_count[l] := 0;
    cpl_ready[l] := false;
    head_wait[l] := 0;
  end;
  undefine stage;
  undefine forward_word;
  for b: bank_t do
    stage_valid[b] := false;
    forward_valid[b] := false;
  end;
  undefine queue;
  queue_count := 0;
  setup_held := 0;
  for b: bank_t do
    link1_turn[b] := false;
  end;
  reservation := 0;
end;

-- Set-ups always arm with the largest count. Lower counts are reached by
-- decrements, and this keeps the run within its time limit.
ruleset input0: choice_t; input1: choice_t; setup_offer: 0..WORDS; release_ready: boolean do
rule "cycle"
  (input0 != 0 -> cpl_ready[0])
  & (input1 != 0 -> cpl_ready[1])
  & (release_ready -> queue_count > 0)
==>
var
  started: array [link_t] of boolean;
  next_stage: array [bank_t] of operation_t;
  next_valid: array [bank_t] of boolean;
  value_in: count_t;
  releases: 0..2;
  unreserves: 0..2;
  room: 0..RELEASE_DEPTH;
  needed: 0..2 * SKID_DEPTH + 6;
  moved: entry_t;
  next_ready: array [link_t] of boolean;
  next_turn: array [bank_t] of boolean;
  request: array [link_t] of array [bank_t] of boolean;
  setup_taken: boolean;
begin
  -- set-up input, not taken while a link holds a completion for its bank
  setup_taken := setup_offer != 0 & !link_holds_bank(bank_of(setup_offer - 1));

  -- bank arbitration: set-up, then link 0, then link 1, except that a link 1
  -- completion that lost its bank to link 0 goes first in the next cycle
  undefine next_stage;
  for l: link_t do
    for b: bank_t do
      request[l][b] := skid_count[l] > 0 & bank_of(skid[l][0].word) = b;
    end;
  end;
  for b: bank_t do
    next_valid[b] := false;
  end;
  for l: link_t do
    started[l] := false;
  end;
  for b: bank_t do
    if setup_held != 0 & bank_of(setup_held - 1) = b then
      next_valid[b] := true;
      next_stage[b].kind := OP_SETUP;
      next_stage[b].word := setup_held - 1;
      next_stage[b].amount := COUNT_MAX;

      -- The model has no port flops, so a completion transferred at the edge
      -- that took the set-up meets it here. Only that first cycle may be lost.
      for l: link_t do
        if skid_count[l] > 0 & bank_of(skid[l][0].word) = b then
          assert head_wait[l] = 0 "completion waits for a set-up taken after it";
        end;
      end;
    else
      for l: link_t do
        if !next_valid[b] & request[l][b]
           & !(l = 0 & request[1][b] & link1_turn[b]) then
          next_valid[b] := true;
          next_stage[b].kind := OP_COMPLETION;
          next_stage[b].word := skid[l][0].word;
          next_stage[b].amount := skid[l][0].amount;
          started[l] := true;
        end;
      end;
    end;
    next_turn[b] := request[1][b] & !started[1] & ((started[0] & request[0][b]) | link1_turn[b]);
    if next_valid[b] then
      next_stage[b].read_count := words[next_stage[b].word];
      start(next_stage[b]);
    end;
  end;

  -- The read above sees the word before this edge's write, as the two-port
  -- bank returns old data, so the write below is forwarded to the next cycle.
  releases := 0;
  unreserves := 0;
  for b: bank_t do
    if stage_valid[b] then
      if forward_valid[b] & forward_word[b] = stage[b].word then
        value_in := words[stage[b].word];
      else
        value_in := stage[b].read_count;
      end;
      forward_valid[b] := false;
      undefine forward_word[b];
      if stage[b].kind = OP_SETUP then
        if value_in > 0 then
          assert stage[b].expect_refused "set-up accepted that the reference refused";
          unreserves := unreserves + 1;
        else
          assert !stage[b].expect_refused "set-up refused that the reference accepted";
          words[stage[b].word] := stage[b].amount;
          forward_valid[b] := true;
          forward_word[b] := stage[b].word;
        end;
      else
        if value_in = 0 | stage[b].amount > value_in then
          assert stage[b].expect_refused "decrement refused that the reference applied";
        else
          assert !stage[b].expect_refused "decrement applied that the reference refused";
          words[stage[b].word] := value_in - stage[b].amount;
          forward_valid[b] := true;
          forward_word[b] := stage[b].word;
          if value_in = stage[b].amount then
            assert stage[b].expect_release "release the reference does not make";
            releases := releases + 1;
          else
            assert !stage[b].expect_release "release the reference makes is missing";
          end;
        end;
      end;
      assert words[stage[b].word] = stage[b].expect_count "word differs from the reference";
    else
      forward_valid[b] := false;
      undefine forward_word[b];
    end;
  end;

  -- The room rule reads the state at the start of the cycle, before the
  -- releases above enter the queue.
  room := RELEASE_DEPTH - queue_count;
  needed := completions_inside() + 2
            + (cpl_ready[0] ? 1 : 0) + (cpl_ready[1] ? 1 : 0);

  -- release queue toward the pool
  if release_ready then
    assert owed[queue[0]] > 0 "release the reference does not owe";
    owed[queue[0]] := owed[queue[0]] - 1;
    reservation := reservation - 1;
    for i: release_index_t do
      if i < queue_count - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;
  for b: bank_t do
    if stage_valid[b] & stage[b].kind = OP_COMPLETION & stage[b].expect_release then
      assert queue_count < RELEASE_DEPTH "release queue overflow, release dropped";
      queue[queue_count] := stage[b].word;
      queue_count := queue_count + 1;
    end;
  end;
  reservation := reservation - unreserves;

  -- A head waits at most one cycle for the held set-up and one more for a
  -- completion of the other link to the same bank.
  for l: link_t do
    if skid_count[l] > 0 & !started[l] then
      assert head_wait[l] < WAIT_LIMIT "completion waits too long for its bank";
      head_wait[l] := head_wait[l] + 1;
    else
      head_wait[l] := 0;
    end;
  end;

  -- skids: started heads leave, transfers enter
  for l: link_t do
    if started[l] then
      for i: skid_index_t do
        if i < skid_count[l] - 1 then
          moved := skid[l][i + 1];
          skid[l][i] := moved;
        end;
      end;
      undefine skid[l][skid_count[l] - 1];
      skid_count[l] := skid_count[l] - 1;
    end;
  end;
  -- Each ready counts a transfer at this edge whenever it is high, since
  -- cpl_valid reaches only the north-edge flops.
  for l: link_t do
    next_ready[l] := room >= needed
                     & skid_count[l] + (cpl_ready[l] ? 1 : 0) <= SKID_DEPTH - 1;
  end;

  if input0 != 0 then
    assert skid_count[0] < SKID_DEPTH "completion skid overflow";
    skid[0][skid_count[0]].word := choice_word(input0);
    skid[0][skid_count[0]].amount := choice_amount(input0);
    skid_count[0] := skid_count[0] + 1;
  end;
  if input1 != 0 then
    assert skid_count[1] < SKID_DEPTH "completion skid overflow";
    skid[1][skid_count[1]].word := choice_word(input1);
    skid[1][skid_count[1]].amount := choice_amount(input1);
    skid_count[1] := skid_count[1] + 1;
  end;

  cpl_ready := next_ready;

  -- set-up register
  if setup_taken then
    setup_held := setup_offer;
    reservation := reservation + 1;
  else
    setup_held := 0;
  end;

  stage := next_stage;
  stage_valid := next_valid;
  link1_turn := next_turn;
end;
end;

-- checks on every state
invariant "words match the reference once pending writes land"
  forall w: word_t do
    (stage_valid[bank_of(w)] & stage[bank_of(w)].word = w)
    | words[w] = reference[w]
  end;

invariant "every owed release is in the queue or on its way"
  forall w: word_t do
    owed[w] = (stage_valid[bank_of(w)] & stage[bank_of(w)].word = w
               & stage[bank_of(w)].kind = OP_COMPLETION
               & stage[bank_of(w)].expect_release ? 1 : 0)
              + queued(w)
  end;

invariant "reservation covers armed words, owed releases and set-ups in flight"
  reservation = expected_reservation();

liveness "pipeline drains once inputs stop"
  skid_count[0] = 0 & skid_count[1] = 0 & setup_held = 0
  & !stage_valid[0] & !stage_valid[1] & queue_count = 0;

liveness "completion links ready again"
  cpl_ready[0] & cpl_ready[1];
