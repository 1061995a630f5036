-- RX deskew and collect pipeline of one direction, one core cycle per step

const
  LANES: 3;
  SKEW_MAX: 3;
  JOIN_SKEW_MAX: 4;
  DESKEW_DEPTH: 4;
  FLIT_WORDS: 8;
  FLIT_NUMBERS: 8;
  FIFO_DEPTH: 2;
  SEQUENCE_MAX: 3;
  DRAIN_IDLE_CYCLES: 3;
  JOIN_WAIT: 3;
  SKIPS: 1;
  CHANGES: 2;

  -- rules that can be switched off to replay the case that each closes
  REBASE_AT_ONCE: true;
  JOIN_WITHIN_RING: true;

type
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  lane_choice_t: 0..LANES;
  mask_t: array [lane_t] of boolean;
  skew_t: 0..JOIN_SKEW_MAX;
  offset_t: 0..DESKEW_DEPTH;
  age_t: 0..JOIN_SKEW_MAX + DESKEW_DEPTH - 1;
  number_t: 0..FLIT_NUMBERS-1;
  word_index_t: 0..FLIT_WORDS-1;
  sequence_t: 1..SEQUENCE_MAX;

  -- a data word carries its flit's number, counted from the next flit to leave, and its TX key
  kind_t: enum { IDLE, SKIP, DATA, MARKER };
  word_t: record
    kind: kind_t;
    number: number_t;
    index: word_index_t;
    key: boolean;
    sequence: sequence_t;
    mask: mask_t;
  end;

  -- crossbar register: a data word, the RX key that descrambles it and its place in the flit
  slot_t: record
    valid: boolean;
    word: word_t;
    key: boolean;
    place: word_index_t;
  end;

var
  -- transmitter
  tx_mask: mask_t;
  tx_sequence: sequence_t;
  tx_tail: 0..DRAIN_IDLE_CYCLES;
  tx_key: mask_t;
  fifo_count: 0..FIFO_DEPTH;
  head_flit: number_t;
  head_word: word_index_t;
  skips: 0..SKIPS;
  changes: 0..CHANGES;

  -- lane history by age since the TX sent it; ages skew .. skew + 3 are the deskew ring
  skew: array [lane_t] of skew_t;
  history: array [lane_t] of array [age_t] of word_t;

  -- read stage: mask register, word count, read offsets and keys
  rx_mask: mask_t;
  rx_count: word_index_t;
  rx_expected: sequence_t;
  offset: array [lane_t] of offset_t;
  rx_key: mask_t;
  rebase: boolean;
  joining: mask_t;
  join_wait: 0..JOIN_WAIT;
  rx_error: boolean;

  -- crossbar register and flit assembly
  crossbar: array [lane_t] of slot_t;
  assembled: 0..FLIT_WORDS;
  delivered: number_t;

-- helpers

function Count(m: mask_t): lane_count_t;
var n: lane_count_t;
begin
  n := 0;
  for l: lane_t do
    if m[l] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function NextSequence(s: sequence_t): sequence_t;
begin
  if s = SEQUENCE_MAX then
    return 1;
  endif;
  return s + 1;
end;

function Code(k: kind_t): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := k;
  return w;
end;

function Marker(s: sequence_t; m: mask_t): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := MARKER;
  w.sequence := s;
  w.mask := m;
  return w;
end;

function Entry(l: lane_t; k: offset_t): word_t;
begin
  return history[l][skew[l] + k];
end;

-- transmitter: data from the lowest lane, idle past a skip or an empty FIFO

procedure Transmit(target: mask_t; skip_lane: lane_choice_t);
var out: array [lane_t] of word_t;
    drain: boolean;
    stop: boolean;
    w: word_t;
begin
  for l: lane_t do
    out[l] := Code(IDLE);
  end;

  if tx_tail > 0 then
    tx_tail := tx_tail - 1;
  elsif target != tx_mask then
    drain := true;
    for l: lane_t do
      if tx_mask[l] | target[l] then
        out[l] := Marker(tx_sequence, target);
      endif;
      if target[l] & !tx_mask[l] then
        drain := false;
      endif;
      tx_key[l] := false;
    end;
    tx_mask := target;
    tx_sequence := NextSequence(tx_sequence);
    if drain then
      tx_tail := DRAIN_IDLE_CYCLES;
    endif;
  else
    stop := false;
    for l: lane_t do
      if tx_mask[l] & !stop & fifo_count > 0 then
        if l = skip_lane then
          out[l] := Code(SKIP);
          skips := skips - 1;
          stop := true;
        else
          undefine w;
          w.kind := DATA;
          w.number := head_flit;
          w.index := head_word;
          w.key := tx_key[l];
          out[l] := w;
          if head_word = FLIT_WORDS - 1 then
            head_word := 0;
            head_flit := head_flit + 1;
            fifo_count := fifo_count - 1;
          else
            head_word := head_word + 1;
          endif;
        endif;
        tx_key[l] := !tx_key[l];
      endif;
    end;
  endif;

  -- every lane shifts by one age
  for l: lane_t do
    for a: age_t do
      if a > 0 then
        history[l][JOIN_SKEW_MAX + DESKEW_DEPTH - a] := history[l][JOIN_SKEW_MAX + DESKEW_DEPTH - 1 - a];
      endif;
    end;
    history[l][0] := out[l];
  end;
end;

-- descramble and assembly stage

procedure Assemble();
var w: word_t;
begin
  for l: lane_t do
    if crossbar[l].valid then
      w := crossbar[l].word;
      if w.key != crossbar[l].key then
        error "word descrambled with another key";
      endif;
      if w.index != crossbar[l].place | w.index != assembled % FLIT_WORDS then
        error "word out of place in its flit";
      endif;
      if w.number != delivered then
        error "flit out of order, repeated or lost";
      endif;
      if assembled = FLIT_WORDS - 1 then
        assembled := 0;
        delivered := delivered + 1;
      else
        assembled := assembled + 1;
      endif;
    endif;
  end;
  undefine crossbar;
  for l: lane_t do
    crossbar[l].valid := false;
  end;
end;

-- read stage

-- a receive error is right only when the lanes of the mask spread wider than the ring
procedure ReceiveError();
var low: skew_t;
    high: skew_t;
begin
  low := JOIN_SKEW_MAX;
  high := 0;
  for l: lane_t do
    if rx_mask[l] then
      if skew[l] < low then
        low := skew[l];
      endif;
      if skew[l] > high then
        high := skew[l];
      endif;
    endif;
  end;
  if high - low < DESKEW_DEPTH then
    error "receive error with the lanes within the deskew ring";
  endif;
  rx_error := true;
end;

procedure StartJoin(m: word_t);
var found: boolean;
begin
  for l: lane_t do
    if m.mask[l] & !rx_mask[l] then
      -- the joining marker may already be in the ring
      found := false;
      for k: offset_t do
        if k < DESKEW_DEPTH & !found then
          if !isundefined(history[l][skew[l] + k].kind) then
            if Entry(l, k) = m then
              found := true;
              offset[l] := k;
            endif;
          endif;
        endif;
      end;
      joining[l] := !found;
    endif;
  end;
  join_wait := 0;
end;

procedure Read();
var w: word_t;
    marker: word_t;
    votes: lane_count_t;
    best: lane_count_t;
    place: word_index_t;
    removes: boolean;
    adds: boolean;
    latest: offset_t;
begin
  -- join stall: stop reading until every joining marker is written
  if Count(joining) > 0 then
    for l: lane_t do
      if !joining[l] & rx_mask[l] then
        offset[l] := offset[l] + 1;
      endif;
      if joining[l] & history[l][skew[l] + 0].kind = MARKER then
        joining[l] := false;
        offset[l] := 0;
      endif;
    end;
    join_wait := join_wait + 1;
    if Count(joining) > 0 & join_wait = JOIN_WAIT then
      ReceiveError();
      return;
    endif;
    for l: lane_t do
      if rx_mask[l] & offset[l] = DESKEW_DEPTH then
        if JOIN_WITHIN_RING then
          ReceiveError();
          return;
        endif;
        error "deskew ring overwritten before it was read";
      endif;
    end;
    -- every offset points at its marker, so reading resumes next cycle after them
    return;
  endif;

  -- drain re-base: the latest remaining lane reads at offset zero again
  if rebase then
    latest := DESKEW_DEPTH;
    for l: lane_t do
      if rx_mask[l] & offset[l] < latest then
        latest := offset[l];
      endif;
    end;
    if !REBASE_AT_ONCE & latest > 1 then
      latest := 1;
    endif;
    for l: lane_t do
      if rx_mask[l] then
        for k: offset_t do
          if k < latest then
            w := Entry(l, offset[l] - k);
            if w.kind != IDLE then
              error "re-base skipped a word that was not idle";
            endif;
          endif;
        end;
        offset[l] := offset[l] - latest;
      endif;
    end;
    rebase := !REBASE_AT_ONCE & latest > 0;
  endif;

  -- majority marker among the lanes of the mask
  undefine marker;
  best := 0;
  for l: lane_t do
    if rx_mask[l] then
      w := Entry(l, offset[l]);
      if w.kind = MARKER then
        votes := 0;
        for k: lane_t do
          if rx_mask[k] & Entry(k, offset[k]) = w then
            votes := votes + 1;
          endif;
        end;
        if votes > best then
          best := votes;
          marker := w;
        endif;
      endif;
    endif;
  end;

  if best > 0 then
    if 2 * best <= Count(rx_mask) | marker.sequence != rx_expected | Count(marker.mask) = 0 then
      ReceiveError();
      return;
    endif;
    removes := false;
    adds := false;
    for l: lane_t do
      if rx_mask[l] & !marker.mask[l] then
        removes := true;
      endif;
      if !rx_mask[l] & marker.mask[l] then
        adds := true;
      endif;
      rx_key[l] := false;
    end;
    if adds then
      StartJoin(marker);
    endif;
    rx_mask := marker.mask;
    rx_expected := NextSequence(rx_expected);
    rebase := removes & !adds;
    return;
  endif;

  -- data cycle: places follow the word count, which is updated in the same cycle
  place := rx_count;
  for l: lane_t do
    if rx_mask[l] then
      w := Entry(l, offset[l]);
      if w.kind = DATA then
        crossbar[l].valid := true;
        crossbar[l].word := w;
        crossbar[l].key := rx_key[l];
        crossbar[l].place := place;
        place := (place + 1) % FLIT_WORDS;
      endif;
      if w.kind = DATA | w.kind = SKIP then
        rx_key[l] := !rx_key[l];
      endif;
    endif;
  end;
  rx_count := place;
end;

-- numbers move down after every delivered flit, and the history past each read offset is dropped
procedure Settle();
var keep: age_t;
begin
  if rx_error then
    return;
  endif;
  if delivered > 0 then
    head_flit := head_flit - delivered;
    for l: lane_t do
      for a: age_t do
        if !isundefined(history[l][a].kind) then
          if history[l][a].kind = DATA then
            history[l][a].number := (history[l][a].number + FLIT_NUMBERS - delivered) % FLIT_NUMBERS;
          endif;
        endif;
      end;
      if crossbar[l].valid then
        crossbar[l].word.number := (crossbar[l].word.number + FLIT_NUMBERS - delivered) % FLIT_NUMBERS;
      endif;
    end;
    delivered := 0;
  endif;
  for l: lane_t do
    if rx_mask[l] & Count(joining) = 0 then
      keep := skew[l] + offset[l];
    else
      keep := skew[l] + DESKEW_DEPTH - 1;
    endif;
    for a: age_t do
      if a > keep then
        undefine history[l][a];
      endif;
    end;
  end;
end;

-- a retune takes far longer than the lane's flight time, so a lane rejoins with nothing left on it
function Quiet(l: lane_t): boolean;
begin
  if rx_mask[l] then
    return false;
  endif;
  for a: age_t do
    if !isundefined(history[l][a].kind) then
      if history[l][a].kind != IDLE then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- one core cycle; the environment picks a push, a change of the transmit mask and a skip

ruleset push: 0..1; change: lane_choice_t; new_skew: skew_t; skip_lane: lane_choice_t do
  rule "core cycle"
    !rx_error
    & (push = 0 | fifo_count < FIFO_DEPTH)
    & (change = LANES & new_skew = 0
       | change < LANES & tx_tail = 0 & changes > 0 & (tx_mask[change] & Count(tx_mask) > 1 & new_skew = 0
                                         | !tx_mask[change] & Quiet(change)))
    & (skip_lane = LANES | change = LANES & skips > 0 & tx_tail = 0 & tx_mask[skip_lane])
  ==>
  var target: mask_t;
  begin
    if push = 1 then
      fifo_count := fifo_count + 1;
      if head_flit + fifo_count >= FLIT_NUMBERS then
        error "flit numbers exhausted";
      endif;
    endif;

    -- a joining lane comes back with a new skew
    target := tx_mask;
    if change < LANES then
      changes := changes - 1;
      target[change] := !tx_mask[change];
      if target[change] then
        skew[change] := new_skew;
      endif;
    endif;

    Transmit(target, skip_lane);
    Assemble();
    Read();
    Settle();
  end;
end;

-- aligned at the start, every lane up, latest lane at offset zero; only the spread of the skews matters

ruleset s0: 0..SKEW_MAX; s1: 0..SKEW_MAX; s2: 0..SKEW_MAX do
  startstate
  var latest: skew_t;
  begin
    assume s0 = 0 | s1 = 0 | s2 = 0;
    undefine history;
    skew[0] := s0;
    skew[1] := s1;
    skew[2] := s2;
    latest := 0;
    for l: lane_t do
      tx_mask[l] := true;
      rx_mask[l] := true;
      tx_key[l] := false;
      rx_key[l] := false;
      joining[l] := false;
      if skew[l] > latest then
        latest := skew[l];
      endif;
    end;
    for l: lane_t do
      offset[l] := latest - skew[l];
      for a: age_t do
        if a <= skew[l] + offset[l] then
          history[l][a] := Code(IDLE);
        endif;
      end;
    end;
    tx_sequence := 1;
    tx_tail := 0;
    fifo_count := 0;
    head_flit := 0;
    head_word := 0;
    skips := SKIPS;
    changes := CHANGES;
    rx_count := 0;
    rx_expected := 1;
    rebase := false;
    undefine join_wait;
    rx_error := false;
    undefine crossbar;
    for l: lane_t do
      crossbar[l].valid := false;
    end;
    assembled := 0;
    delivered := 0;
  end;
end;

invariant "the word count follows the assembled words"
  rx_error | Count(joining) > 0 |
  (assembled + (crossbar[0].valid ? 1 : 0) + (crossbar[1].valid ? 1 : 0) + (crossbar[2].valid ? 1 : 0)) % FLIT_WORDS
  = rx_count;
