-- Lane and bank pipeline

const
  SUBBANDS: 2;

  -- words of a context in this bank, the fewest at which the next vector's
  -- update read of a word comes after the last write-back of that word
  WORDS: 3;

  -- export reads that the read pipeline and the output FIFO can hold
  FIFO_GROUPS: 2;

  -- cycles from the last issue to cov_tvalid of the first beat
  LATENCY_LIMIT: 8;

  -- cycles from a word's update read until its last entry has landed
  LANDED_AGE: 7;

  WRONG: 2;

  -- hold and prediction rules, false only to show what each one prevents
  HOLD_OWN_PENDING: true;
  HOLD_OWN_READING: true;
  HOLD_OTHER_PENDING: true;
  HOLD_EXPORT_BUSY: true;
  PREDICT_AHEAD: true;
  VALID_AHEAD: true;
  FORWARD: true;

type
  User: scalarset(2);
  Subband: 0..SUBBANDS-1;
  Position: 0..SUBBANDS-1;
  Word: 0..WORDS-1;

  -- A stored word is held as its difference from the number of vectors of
  -- its context that have had their last issue: 0 up to date, 1 updated by
  -- the vector now issuing, anything else wrong.
  Delta: -1..WRONG;

  Slot: 0..3;
  Beat: 0..3;
  Stage: 0..2;
  FifoIndex: 0..FIFO_GROUPS-1;
  FifoCount: 0..FIFO_GROUPS;
  Latency: 0..LATENCY_LIMIT;

  Head: record
    user: User;
    subband: Subband;
    hop_last: boolean;
  end;

  Vector: record
    user: User;
    subband: Subband;
    hop_last: boolean;
    predicted: boolean;
    valid: boolean;
  end;

  -- a word between its update read and its write-back
  Flight: record
    user: User;
    subband: Subband;
    word: Word;
    value: Delta;
  end;

  -- one export read, one word from each bank
  Group: record
    subband: Subband;
    word: Word;
  end;

var
  slot: Slot;

  -- buffer head and issue
  head: Head;
  committed: Vector;
  issuing: Vector;
  issue_word: Word;

  -- lane pipeline, index 0 read in this frame, 1 in the last, 2 in the one before
  flights: array [Stage] of Flight;

  -- bank and tracker
  bank: array [User] of array [Subband] of array [Word] of Delta;
  valid: array [User] of array [Subband] of boolean;
  fresh: array [User] of array [Subband] of boolean;

  -- export sequencer
  export_busy: boolean;
  export_reading: boolean;
  export_user: User;
  export_first: Subband;
  read_position: Position;
  read_word: Word;
  snapshot: array [Subband] of Delta;
  pipe: array [Stage] of Group;
  fifo: array [FifoIndex] of Group;
  fifo_count: FifoCount;
  beat: Beat;
  out_position: Position;
  out_word: Word;
  since_trigger: Latency;

function present_vector(v: Vector): boolean;
begin
  return !isundefined(v.subband);
end;

function present_flight(f: Flight): boolean;
begin
  return !isundefined(f.word);
end;

function present_group(g: Group): boolean;
begin
  return !isundefined(g.word);
end;

function older(d: Delta): Delta;
begin
  if d = WRONG | d = -1 then
    return WRONG;
  else
    return d - 1;
  endif;
end;

function newer(d: Delta): Delta;
begin
  if d = WRONG | d = 1 then
    return WRONG;
  else
    return d + 1;
  endif;
end;

-- Subband sent in a given position: the triggering one, then the rest ascending
function subband_at(first: Subband; position: Position): Subband;
begin
  if position = 0 then
    return first;
  elsif position <= first then
    return position - 1;
  else
    return position;
  endif;
end;

function pipe_count(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  for i: Stage do
    if present_group(pipe[i]) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function hold(h: Head; predicted: boolean): boolean;
var
  own_pending: boolean;
  other_pending: boolean;
begin
  own_pending := false;
  other_pending := false;
  if present_vector(issuing) then
    if issuing.predicted then
      other_pending := true;
      if issuing.user = h.user then
        own_pending := true;
      endif;
    endif;
  endif;
  if HOLD_OWN_PENDING & own_pending then
    return true;
  endif;
  if HOLD_OWN_READING & export_reading then
    if export_user = h.user then
      return true;
    endif;
  endif;
  if predicted then
    if HOLD_OTHER_PENDING & other_pending then
      return true;
    endif;
    if HOLD_EXPORT_BUSY & export_busy then
      return true;
    endif;
  endif;
  return false;
end;

-- Count the refresh that the vector ahead will make at its last issue
function predict(h: Head): boolean;
var
  ahead: boolean;
begin
  if !h.hop_last then
    return false;
  endif;
  for s: Subband do
    if s != h.subband & !fresh[h.user][s] then
      ahead := false;
      if PREDICT_AHEAD & present_vector(issuing) then
        ahead := issuing.user = h.user & issuing.subband = s & issuing.hop_last;
      endif;
      if !ahead then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Count a vector ahead into the same context as having made it valid
function valid_at_commit(h: Head): boolean;
begin
  if valid[h.user][h.subband] then
    return true;
  endif;
  if VALID_AHEAD & present_vector(issuing) then
    if issuing.user = h.user & issuing.subband = h.subband then
      return true;
    endif;
  endif;
  return false;
end;

procedure copy_group(var target: Group; source: Group);
begin
  if present_group(source) then
    target := source;
  else
    undefine target;
  endif;
end;

procedure copy_flight(var target: Flight; source: Flight);
begin
  if present_flight(source) then
    target := source;
  else
    undefine target;
  endif;
end;

-- Age every copy of a context's words by one vector at its last issue
procedure complete_vector(u: User; s: Subband);
begin
  for w: Word do
    if !isundefined(bank[u][s][w]) then
      bank[u][s][w] := older(bank[u][s][w]);
    endif;
  endfor;
  for i: Stage do
    if present_flight(flights[i]) then
      if flights[i].user = u & flights[i].subband = s then
        flights[i].value := older(flights[i].value);
      endif;
    endif;
  endfor;
  if export_busy then
    if export_user = u then
      snapshot[s] := older(snapshot[s]);
    endif;
  endif;
end;

procedure finish_export();
begin
  if !export_reading & pipe_count() = 0 & fifo_count = 0 then
    export_busy := false;
    undefine export_user;
    undefine export_first;
    undefine snapshot;
    undefine out_position;
    undefine out_word;
  endif;
end;

startstate "power-up"
begin
  slot := 0;
  undefine head;
  undefine committed;
  undefine issuing;
  undefine issue_word;
  undefine flights;
  undefine bank;
  for u: User do
    for s: Subband do
      valid[u][s] := false;
      fresh[u][s] := false;
    endfor;
  endfor;
  export_busy := false;
  export_reading := false;
  undefine export_user;
  undefine export_first;
  undefine read_position;
  undefine read_word;
  undefine snapshot;
  undefine pipe;
  undefine fifo;
  fifo_count := 0;
  beat := 0;
  undefine out_position;
  undefine out_word;
  undefine since_trigger;
end;

-- Let a vector reach the head of the buffer
ruleset u: User; s: Subband; hop_last: boolean do
rule "vector arrives"
  slot = 0 & isundefined(head.subband)
==>
begin
  head.user := u;
  head.subband := s;
  head.hop_last := hop_last;
end;
end;

-- Let a slot strobe age a context past its window
ruleset u: User; s: Subband do
rule "context ages out"
  (slot = 0 | slot = 3) & fresh[u][s]
==>
begin
  fresh[u][s] := false;
end;
end;

-- Core clock cycle
ruleset ready: boolean do
rule "clock"
  ready | fifo_count > 0
==>
var
  group: Group;
  found: boolean;
  age: 0..11;
  flight: Flight;
  value: Delta;
  user: User;
  subband: Subband;
  trigger: boolean;
  predicted: boolean;
begin
  -- count cycles from the trigger to the first beat
  if !isundefined(since_trigger) then
    assert since_trigger < LATENCY_LIMIT "export started late";
    since_trigger := since_trigger + 1;
  endif;

  -- present a beat in every cycle from the first beat to the last
  if export_busy & isundefined(since_trigger) then
    assert fifo_count > 0 "export output ran dry";
  endif;

  -- present the output head
  if fifo_count > 0 then
    if beat = 0 & !isundefined(since_trigger) then
      undefine since_trigger;
    endif;
    if ready then
      if beat = 0 then
        assert fifo[0].subband = subband_at(export_first, out_position)
             & fifo[0].word = out_word "export word out of order";
      endif;
      if beat = 3 then
        for i: FifoIndex do
          if i < FIFO_GROUPS - 1 then
            copy_group(fifo[i], fifo[i + 1]);
          endif;
        endfor;
        undefine fifo[FIFO_GROUPS - 1];
        fifo_count := fifo_count - 1;
        beat := 0;
        if out_word = WORDS - 1 then
          out_word := 0;
          if out_position < SUBBANDS - 1 then
            out_position := out_position + 1;
          endif;
        else
          out_word := out_word + 1;
        endif;
      else
        beat := beat + 1;
      endif;
    endif;
  endif;

  -- read the next export word in slots 1 and 3
  undefine group;
  if export_reading & (slot = 1 | slot = 3) & pipe_count() + fifo_count < FIFO_GROUPS then
    subband := subband_at(export_first, read_position);
    found := false;
    for i: Stage do
      if present_flight(flights[i]) then
        if flights[i].user = export_user & flights[i].subband = subband & flights[i].word = read_word then
          assert !found "two copies of a word in flight";
          found := true;
          age := 4 * i + slot;
          flight := flights[i];
        endif;
      endif;
    endfor;

    -- forward a word in flight once its last entry has landed
    undefine value;
    if found then
      if FORWARD & age >= LANDED_AGE then
        value := flight.value;
      endif;
    else
      assert !isundefined(bank[export_user][subband][read_word]) "export read an unwritten word";
      value := bank[export_user][subband][read_word];
    endif;

    if !isundefined(value) then
      assert value = snapshot[subband] "export word differs from snapshot";
      group.subband := subband;
      group.word := read_word;
      if read_word = WORDS - 1 then
        read_word := 0;
        if read_position = SUBBANDS - 1 then
          export_reading := false;
          undefine read_position;
          undefine read_word;
        else
          read_position := read_position + 1;
        endif;
      else
        read_word := read_word + 1;
      endif;
    endif;
  endif;

  -- shift the export pipeline into the output FIFO
  if present_group(pipe[2]) then
    assert fifo_count < FIFO_GROUPS "output FIFO overflow";
    fifo[fifo_count] := pipe[2];
    fifo_count := fifo_count + 1;
  endif;
  copy_group(pipe[2], pipe[1]);
  copy_group(pipe[1], pipe[0]);
  copy_group(pipe[0], group);

  -- write back the oldest word in slot 2
  if slot = 2 & present_flight(flights[2]) then
    flight := flights[2];
    bank[flight.user][flight.subband][flight.word] := flight.value;
    undefine flights[2];
  endif;

  -- start a frame in slot 0
  if slot = 0 then
    assert !present_flight(flights[2]) "word not written back";
    copy_flight(flights[2], flights[1]);
    copy_flight(flights[1], flights[0]);
    undefine flights[0];

    -- read the word that this frame updates
    if present_vector(issuing) then
      user := issuing.user;
      subband := issuing.subband;
      for i: Stage do
        if present_flight(flights[i]) then
          assert !(flights[i].user = user & flights[i].subband = subband & flights[i].word = issue_word)
                 "update read of a word in flight";
        endif;
      endfor;
      flights[0].user := user;
      flights[0].subband := subband;
      flights[0].word := issue_word;
      if issuing.valid then
        assert !isundefined(bank[user][subband][issue_word]) "update read an unwritten word";
        flights[0].value := newer(bank[user][subband][issue_word]);
      elsif valid[user][subband] then
        flights[0].value := WRONG;
      else
        flights[0].value := 1;
      endif;
    endif;

    -- commit the head a frame before its first issue
    if !isundefined(head.subband) & !present_vector(committed)
       & (!present_vector(issuing) | issue_word = 0) then
      predicted := predict(head);
      if !hold(head, predicted) then
        committed.user := head.user;
        committed.subband := head.subband;
        committed.hop_last := head.hop_last;
        committed.predicted := predicted;
        committed.valid := valid_at_commit(head);
        undefine head;
      endif;
    endif;
  endif;

  -- end a frame in slot 3
  if slot = 3 then
    if present_vector(issuing) then
      if issue_word = 0 then
        user := issuing.user;
        subband := issuing.subband;
        complete_vector(user, subband);
        valid[user][subband] := true;

        -- refresh and trigger at the vector's last issue
        if issuing.hop_last then
          fresh[user][subband] := true;
          trigger := true;
          for s: Subband do
            if !fresh[user][s] then
              trigger := false;
            endif;
          endfor;
          if trigger then
            assert issuing.predicted "unpredicted vector triggered";
            assert !export_busy "trigger while the export unit is busy";
            export_busy := true;
            export_reading := true;
            export_user := user;
            export_first := subband;
            read_position := 0;
            read_word := 0;
            out_position := 0;
            out_word := 0;
            for s: Subband do
              snapshot[s] := 0;
              fresh[user][s] := false;
            endfor;
            since_trigger := 0;
          endif;
        endif;
        undefine issuing;
        undefine issue_word;
      else
        issue_word := issue_word - 1;
      endif;
    endif;
    if !present_vector(issuing) & present_vector(committed) then
      issuing := committed;
      issue_word := WORDS - 1;
      undefine committed;
    endif;
  endif;

  finish_export();
  slot := (slot + 1) % 4;
end;
end;

liveness "buffer drains"
  isundefined(head.subband) & !present_vector(committed) & !present_vector(issuing) & !export_busy;

cover "export reads while a vector issues"
  export_reading & present_vector(issuing);

cover "export reads held by the output"
  export_reading & fifo_count = FIFO_GROUPS;

cover "word of the exported user in flight"
  export_reading & present_flight(flights[1]) & flights[1].user = export_user;

cover "vector waits behind a predicted vector"
  !isundefined(head.subband) & present_vector(issuing) & issuing.predicted;
