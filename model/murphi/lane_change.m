-- Lane-set change protocol between two linked ends, one core cycle per step

const
  LANES: 3;
  SKEW_MAX: 2;
  FLIT_WORDS: 2;
  FLIT_NUMBERS: 8;
  FIFO_DEPTH: 2;
  SEQUENCE_MAX: 3;
  TRAIN_INTERVAL: 6;
  TRAIN_CONFIRM: 2;
  DRAIN_IDLE_CYCLES: 3;
  SEARCH_WAIT: 3;
  DESKEW_DEPTH: SEARCH_WAIT + 1;

  -- the far receiver takes a marker within its deskew delay plus a join stall
  DRAIN_SETTLE: 2 * SKEW_MAX + 1;

  -- events per run
  RETUNES: 1;
  FAR_RETUNES: 1;
  ABANDONS: 1;
  RETRAINS: 1;
  FAULTS: 1;
  SKIPS: 1;
  ENABLE_WRITES: 1;

  -- protocol rules; each can be switched off to replay the case that it closes
  HOLD_RETUNED_LANE: true;
  CONFIRM_SAME_MASK: true;
  OFFER_IN_TRAINING: true;
  DRAIN_WHILE_UP: true;
  EXIT_AT_INTERVAL: true;
  RETUNE_FROM_BOTH_MASKS: true;
  MARK_OLD_LANES: true;
  KEEP_MASK_IF_EMPTY: true;
  WATCH_OUTSIDE_LANES: true;

  -- the two ends never retune one wavelength at overlapping times
  SEPARATE_RETUNES: true;

  -- liveness is proved on the control alone, because the proof does not scale to the data states
  TRACK_DATA: true;

type
  end_t: 0..1;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  lane_choice_t: 0..LANES;
  mask_t: array [lane_t] of boolean;
  skew_t: 0..SKEW_MAX;
  -- a lane's ring holds ages skew .. skew + DESKEW_DEPTH - 1
  reach_t: 0..SKEW_MAX + DESKEW_DEPTH - 1;
  age_t: 1..SKEW_MAX + DESKEW_DEPTH - 1;
  number_t: 0..FLIT_NUMBERS-1;
  word_index_t: 0..FLIT_WORDS-1;
  sequence_t: 0..SEQUENCE_MAX;

  -- a data word carries its flit's number, counted from the flit that the receiver must deliver next
  kind_t: enum { IDLE, SKIP, CUT, DATA, MARKER };
  word_t: record
    kind: kind_t;
    number: number_t;
    index: word_index_t;
    sequence: sequence_t;
    mask: mask_t;
    request: mask_t;
    aligned: boolean;
  end;
  cycle_t: array [lane_t] of word_t;

  tx_mode_t: enum { TX_RESET, TX_TRAIN, TX_RUN };
  rx_mode_t: enum { RX_RESET, RX_SEARCH, RX_ALIGNED };
  step_t: enum { SEQ_IDLE, SEQ_DRAIN, SEQ_REQUEST, SEQ_RELEASE, SEQ_READMIT };
  photonics_t: enum { PH_IDLE, PH_BUSY, PH_DONE };

  node_t: record
    -- transmitter
    tx_mode: tx_mode_t;
    tx_mask: mask_t;
    tx_target: mask_t;
    tx_sequence: 1..SEQUENCE_MAX;
    tx_tail: 0..DRAIN_IDLE_CYCLES;
    tx_timer: 0..TRAIN_INTERVAL-1;
    tx_confirm: 0..TRAIN_CONFIRM;
    announced: mask_t;
    far_request: mask_t;
    skips: 0..SKIPS;
    fifo_count: 0..FIFO_DEPTH;
    head_flit: number_t;
    head_word: word_index_t;

    -- receiver
    rx_mode: rx_mode_t;
    rx_mask: mask_t;
    rx_delay: skew_t;
    rx_stall: skew_t;
    rx_expected: 1..SEQUENCE_MAX;
    far_aligned: boolean;
    rx_count: word_index_t;
    rx_corrupt: boolean;
    search_wait: 0..SEARCH_WAIT;
    search_first: skew_t;
    search_mask: mask_t;
    search_aligned: boolean;
    search_request: mask_t;
    search_seen: mask_t;

    -- LANE_ENABLE, sequencer and the photonics controller behind it
    lane_enable: mask_t;
    seq_step: step_t;
    seq_lane: lane_t;
    seq_settle: 0..DRAIN_SETTLE;
    retunes: 0..RETUNES;
    pctl_req: boolean;
    photonics: photonics_t;
    photonics_lane: lane_t;
  end;

var
  node: array [end_t] of node_t;

  -- channel state is indexed by the sending end
  skew: array [end_t] of array [lane_t] of skew_t;
  line: array [end_t] of array [lane_t] of array [age_t] of word_t;
  wire: array [end_t] of cycle_t;
  lossy: array [end_t] of boolean;
  loss_limit: array [end_t] of 0..FLIT_NUMBERS;
  expect: array [end_t] of number_t;
  fault_seen: array [end_t] of boolean;
  corrupt: array [end_t] of boolean;

  faults: 0..FAULTS;
  enable_writes: 0..ENABLE_WRITES;
  retrains: 0..RETRAINS;
  abandons: 0..ABANDONS;

-- helpers

function Other(e: end_t): end_t;
begin
  return 1 - e;
end;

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

function TrainingMarker(m: mask_t; request: mask_t; aligned: boolean): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := MARKER;
  w.sequence := 0;
  w.mask := m;
  w.request := request;
  w.aligned := aligned;
  return w;
end;

function ChangeMarker(s: sequence_t; m: mask_t; request: mask_t): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := MARKER;
  w.sequence := s;
  w.mask := m;
  w.request := request;
  return w;
end;

function DataWord(f: number_t; i: word_index_t): word_t;
var w: word_t;
begin
  undefine w;
  w.kind := DATA;
  w.number := f;
  w.index := i;
  return w;
end;

function IsTraining(w: word_t): boolean;
begin
  return w.kind = MARKER & w.sequence = 0;
end;

function View(d: end_t; l: lane_t; a: reach_t): word_t;
begin
  if a = 0 then
    return wire[d][l];
  endif;
  return line[d][l][a];
end;

function LatestSkew(d: end_t; m: mask_t): skew_t;
var s: skew_t;
begin
  s := 0;
  for l: lane_t do
    if m[l] & skew[d][l] > s then
      s := skew[d][l];
    endif;
  end;
  return s;
end;

function LinkUp(e: end_t): boolean;
begin
  return node[e].tx_mode = TX_RUN & node[e].rx_mode = RX_ALIGNED;
end;

function Cut(l: lane_t): boolean;
begin
  for e: end_t do
    if node[e].photonics = PH_BUSY & node[e].photonics_lane = l then
      return true;
    endif;
  end;
  return false;
end;

-- lane_request: LANE_ENABLE, less the lane under retune
function Request(e: end_t): mask_t;
var r: mask_t;
begin
  for l: lane_t do
    r[l] := node[e].lane_enable[l];
    if (node[e].seq_step = SEQ_DRAIN | node[e].seq_step = SEQ_REQUEST | node[e].seq_step = SEQ_RELEASE)
       & node[e].seq_lane = l then
      r[l] := false;
    endif;
    if HOLD_RETUNED_LANE & node[e].photonics != PH_IDLE & node[e].photonics_lane = l then
      r[l] := false;
    endif;
  end;
  return r;
end;

-- target from both requests; a lane newly requested joins at once
function Target(e: end_t): mask_t;
var request: mask_t;
    t: mask_t;
begin
  request := Request(e);
  for l: lane_t do
    t[l] := request[l] & (node[e].far_request[l] | !node[e].announced[l]);
  end;
  return t;
end;

-- in running, tx_target follows the edges of lane_request
function KeepsTarget(e: end_t): boolean;
begin
  return node[e].tx_mode = TX_RUN | node[e].tx_mode = TX_TRAIN & !OFFER_IN_TRAINING;
end;

procedure FollowRequest(e: end_t; before: mask_t);
var after: mask_t;
begin
  if !KeepsTarget(e) then
    return;
  endif;
  after := Request(e);
  for l: lane_t do
    if before[l] & !after[l] then
      node[e].tx_target[l] := false;
    endif;
    if !before[l] & after[l] then
      node[e].tx_target[l] := true;
    endif;
  end;
end;

-- scoreboard

-- after every delivered or lost flit the numbers move down, so equal histories give equal states
procedure Renumber(d: end_t; step: number_t);
begin
  alias n: node[d] do
    n.head_flit := (n.head_flit + FLIT_NUMBERS - step) % FLIT_NUMBERS;
  end;
  for l: lane_t do
    if !isundefined(wire[d][l].kind) then
      if wire[d][l].kind = DATA then
        wire[d][l].number := (wire[d][l].number + FLIT_NUMBERS - step) % FLIT_NUMBERS;
      endif;
    endif;
    for a: age_t do
      if !isundefined(line[d][l][a].kind) then
        if line[d][l][a].kind = DATA then
          line[d][l][a].number := (line[d][l][a].number + FLIT_NUMBERS - step) % FLIT_NUMBERS;
        endif;
      endif;
    end;
  end;
  if loss_limit[d] > step then
    loss_limit[d] := loss_limit[d] - step;
  else
    loss_limit[d] := 0;
  endif;
end;

-- flits that are nowhere in transit any more were lost
procedure WriteOff(d: end_t);
var low: number_t;
begin
  if expect[d] > 0 then
    Renumber(d, expect[d]);
    expect[d] := 0;
  endif;
  low := node[d].head_flit;
  for l: lane_t do
    for a: age_t do
      if !isundefined(line[d][l][a].kind) then
        if line[d][l][a].kind = DATA & line[d][l][a].number < low then
          low := line[d][l][a].number;
        endif;
      endif;
    end;
  end;
  if node[Other(d)].rx_mode = RX_ALIGNED then
    if node[Other(d)].rx_count > 0 then
      low := 0;
    endif;
  endif;
  if low > loss_limit[d] then
    error "flit lost";
  endif;
  if low > 0 then
    Renumber(d, low);
  endif;
end;

-- flits below loss_limit were sent toward a failed receiver and may be missing
procedure MayLose(d: end_t; limit: number_t);
begin
  if limit > loss_limit[d] then
    loss_limit[d] := limit;
  endif;
end;

-- transmitter

procedure Push(e: end_t; p: 0..1);
begin
  if p = 0 then
    return;
  endif;
  node[e].fifo_count := node[e].fifo_count + 1;
  if node[e].head_flit + node[e].fifo_count >= FLIT_NUMBERS then
    error "flit numbers exhausted";
  endif;
end;

procedure SendWord(e: end_t);
begin
  alias n: node[e] do
    if n.head_word < FLIT_WORDS - 1 then
      n.head_word := n.head_word + 1;
      return;
    endif;
    n.fifo_count := n.fifo_count - 1;
    n.head_flit := n.head_flit + 1;
    n.head_word := 0;
    if lossy[e] then
      MayLose(e, n.head_flit);
    endif;
  end;
end;

procedure EnterTraining(e: end_t);
begin
  alias n: node[e] do
    if n.tx_mode != TX_RUN then
      return;
    endif;
    n.tx_mode := TX_TRAIN;
    n.tx_timer := 0;
    n.tx_confirm := 0;
    undefine n.tx_sequence;
    undefine n.tx_tail;
    if OFFER_IN_TRAINING then
      undefine n.tx_target;
    endif;

    -- the far receiver drops the partial flit, so it is sent again from word 0
    n.head_word := 0;
    lossy[e] := false;
  end;
end;

procedure LeaveTraining(e: end_t);
begin
  alias n: node[e] do
    n.tx_mode := TX_RUN;
    n.tx_sequence := 1;
    n.tx_tail := 0;
    undefine n.tx_confirm;
    undefine n.tx_timer;
    if OFFER_IN_TRAINING then
      n.tx_target := Target(e);
    endif;
  end;
end;

-- a target of no lanes sends no change
function Changing(e: end_t): boolean;
begin
  return node[e].tx_mask != node[e].tx_target & Count(node[e].tx_target) > 0;
end;

procedure Transmit(e: end_t; skip_lane: lane_choice_t);
var drain: boolean;
    stop: boolean;
    previous: mask_t;
    request: mask_t;
    marked: boolean;
begin
  alias n: node[e] do
    for l: lane_t do
      wire[e][l] := Code(IDLE);
    end;

    -- training marker every TRAIN_INTERVAL cycles, and data from where the next one would be
    marked := false;
    if n.tx_mode = TX_TRAIN then
      if n.tx_timer = 0 & EXIT_AT_INTERVAL & n.tx_confirm = TRAIN_CONFIRM
         & n.rx_mode = RX_ALIGNED & n.far_aligned then
        LeaveTraining(e);
      elsif n.tx_timer = 0 then
        previous := n.tx_mask;
        marked := true;
        request := Request(e);
        if OFFER_IN_TRAINING then
          n.tx_mask := Target(e);
        else
          n.tx_mask := n.tx_target;
        endif;

        -- Requests with no lane in common keep the last mask, because a marker for no lanes
        -- leaves the link with none. The old lanes carry the marker too, so that a far receiver
        -- aligned on them sees the new mask.
        if KEEP_MASK_IF_EMPTY & Count(n.tx_mask) = 0 then
          n.tx_mask := previous;
        endif;
        for l: lane_t do
          if n.tx_mask[l] | MARK_OLD_LANES & previous[l] then
            wire[e][l] := TrainingMarker(n.tx_mask, request, n.rx_mode = RX_ALIGNED);
          endif;
        end;
        n.announced := request;
        if n.rx_mode = RX_ALIGNED & n.far_aligned then
          if CONFIRM_SAME_MASK & previous != n.tx_mask | n.tx_confirm = TRAIN_CONFIRM then
            n.tx_confirm := 1;
          else
            n.tx_confirm := n.tx_confirm + 1;
          endif;
        else
          n.tx_confirm := 0;
        endif;
      endif;
      if n.tx_mode = TX_TRAIN then
        if n.tx_confirm = TRAIN_CONFIRM & !EXIT_AT_INTERVAL then
          LeaveTraining(e);
        else
          n.tx_timer := (n.tx_timer + 1) % TRAIN_INTERVAL;
        endif;
      endif;
    endif;

    if n.tx_mode = TX_RUN & !marked then
      -- idle tail after a drain
      if n.tx_tail > 0 then
        n.tx_tail := n.tx_tail - 1;

      -- change marker on the old lanes and the joining lanes
      elsif Changing(e) then
        drain := true;
        request := Request(e);
        n.announced := request;
        for l: lane_t do
          if n.tx_mask[l] | n.tx_target[l] then
            wire[e][l] := ChangeMarker(n.tx_sequence, n.tx_target, request);
          endif;
          if n.tx_target[l] & !n.tx_mask[l] then
            drain := false;
          endif;
        end;
        n.tx_mask := n.tx_target;
        n.tx_sequence := NextSequence(n.tx_sequence);
        if drain then
          n.tx_tail := DRAIN_IDLE_CYCLES;
        endif;

      -- data from the lowest active lane, idle after the FIFO runs dry or after a skip
      else
        stop := false;
        for l: lane_t do
          if n.tx_mask[l] & !stop & n.fifo_count > 0 then
            if l = skip_lane then
              wire[e][l] := Code(SKIP);
              n.skips := n.skips - 1;
              stop := true;
            else
              wire[e][l] := DataWord(n.head_flit, n.head_word);
              SendWord(e);
            endif;
          endif;
        end;
      endif;
    endif;
  end;
end;

-- receiver

procedure ClearSearch(r: end_t);
begin
  undefine node[r].search_wait;
  undefine node[r].search_first;
  undefine node[r].search_mask;
  undefine node[r].search_aligned;
  undefine node[r].search_request;
  undefine node[r].search_seen;
end;

procedure LoseAlignment(r: end_t; failed: boolean);
var d: end_t;
begin
  d := Other(r);
  alias n: node[r] do
    n.rx_mode := RX_SEARCH;
    for l: lane_t do
      n.rx_mask[l] := false;
    end;
    undefine n.rx_delay;
    undefine n.rx_stall;
    undefine n.rx_expected;
    undefine n.far_aligned;
    undefine n.rx_count;
    undefine n.rx_corrupt;
    ClearSearch(r);
  end;

  -- flits sent toward a failed receiver may be lost, until the far end learns of the failure
  if failed then
    lossy[d] := true;
    MayLose(d, node[d].head_flit);
  endif;
  EnterTraining(r);
end;

procedure TakeTraining(r: end_t; far_request: mask_t; aligned: boolean);
begin
  alias n: node[r] do
    n.far_aligned := aligned;
    n.rx_count := 0;
    n.rx_corrupt := false;
    n.rx_expected := 1;
    n.far_request := far_request;
    if !OFFER_IN_TRAINING then
      n.tx_target := Request(r);
    endif;
  end;
  if !aligned then
    lossy[r] := false;
    EnterTraining(r);
  endif;
end;

procedure Align(r: end_t);
var d: end_t;
    aligned: boolean;
    far_request: mask_t;
begin
  d := Other(r);
  alias n: node[r] do
    n.rx_mode := RX_ALIGNED;
    n.rx_mask := n.search_mask;
    n.rx_delay := LatestSkew(d, n.rx_mask);
    n.rx_stall := 0;
    aligned := n.search_aligned;
    far_request := n.search_request;
    ClearSearch(r);
  end;
  TakeTraining(r, far_request, aligned);
end;

procedure Search(r: end_t);
var d: end_t;
    w: word_t;
    complete: boolean;
begin
  d := Other(r);
  alias n: node[r] do
    if !isundefined(n.search_wait) then
      n.search_wait := n.search_wait + 1;
    endif;

    -- every lane, at its own arrival time
    for l: lane_t do
      w := View(d, l, skew[d][l]);
      if IsTraining(w) & corrupt[r] then
        corrupt[r] := false;
        w := Code(CUT);
      endif;
      if IsTraining(w) then
        if isundefined(n.search_wait) then
          n.search_wait := 0;
          n.search_first := skew[d][l];
          n.search_mask := w.mask;
          n.search_aligned := w.aligned;
          n.search_request := w.request;
          for k: lane_t do
            n.search_seen[k] := (k = l);
          end;
        elsif w.mask = n.search_mask & w.aligned = n.search_aligned & !n.search_seen[l] then
          if n.search_first + n.search_wait != skew[d][l] then
            error "training markers of two intervals lined up as one";
          endif;
          n.search_seen[l] := true;
        endif;
      endif;
    end;

    -- three cycles after the first sighting every lane of the mask must have shown it
    if !isundefined(n.search_wait) then
      if n.search_wait = SEARCH_WAIT then
        complete := Count(n.search_mask) > 0;
        for l: lane_t do
          if n.search_mask[l] & !n.search_seen[l] then
            complete := false;
          endif;
        end;
        if complete then
          Align(r);
        else
          ClearSearch(r);
        endif;
      endif;
    endif;
  end;
end;

procedure TakeChange(r: end_t; m: word_t);
var d: end_t;
    request: mask_t;
    joining: boolean;
    latest: skew_t;
    w: word_t;
begin
  d := Other(r);
  request := Request(r);
  alias n: node[r] do
    if Count(m.mask) = 0 then
      if !fault_seen[d] then
        error "change to an empty mask taken";
      endif;
      LoseAlignment(r, true);
      return;
    endif;

    -- joining lanes show the marker in the same deskewed cycle
    joining := false;
    latest := n.rx_delay;
    for l: lane_t do
      if m.mask[l] & !n.rx_mask[l] then
        joining := true;
        if View(d, l, n.rx_delay) != m then
          if !fault_seen[d] then
            error "joining lane shows no marker";
          endif;
          LoseAlignment(r, true);
          return;
        endif;
        if skew[d][l] > latest then
          latest := skew[d][l];
        endif;
      endif;
    end;

    n.far_request := m.request;

    -- tx_target events
    if KeepsTarget(r) then
      for l: lane_t do
        if n.rx_mask[l] & !m.mask[l] then
          n.tx_target[l] := false;
        endif;
        if !n.rx_mask[l] & m.mask[l] then
          n.tx_target[l] := request[l];
        endif;
      end;
    endif;

    if joining then
      -- join stall until the latest joining marker is written
      n.rx_stall := latest - n.rx_delay;
      n.rx_delay := latest;
    else
      -- drain re-base: the skipped cycles are the idle tail
      latest := LatestSkew(d, m.mask);
      for a: skew_t do
        if a >= latest & a < n.rx_delay then
          for l: lane_t do
            if m.mask[l] then
              w := View(d, l, a);
              if w.kind = DATA | w.kind = SKIP | w.kind = MARKER & !IsTraining(w) then
                error "re-base after a drain skipped a word";
              endif;
            endif;
          end;
        endif;
      end;
      n.rx_delay := latest;
    endif;

    n.rx_mask := m.mask;
    n.rx_expected := NextSequence(n.rx_expected);
  end;
end;

-- a corrupted word read as data must be dropped with its partial flit before more data comes
procedure CollectCorrupt(r: end_t);
begin
  alias n: node[r] do
    if n.rx_count = FLIT_WORDS - 1 then
      error "corrupted word delivered in a flit";
    endif;
    n.rx_corrupt := true;
    n.rx_count := n.rx_count + 1;
  end;
end;

procedure Collect(r: end_t; w: word_t);
var d: end_t;
begin
  d := Other(r);
  alias n: node[r] do
    if n.rx_corrupt then
      error "data word joined a corrupted partial flit";
    endif;
    if n.rx_count = 0 & w.number != expect[d] then
      if w.number < expect[d] | w.number > loss_limit[d] then
        error "flit out of order, repeated or lost";
      endif;
      expect[d] := w.number;
    elsif w.number != expect[d] then
      error "words of two flits mixed in one";
    endif;
    if w.index != n.rx_count then
      error "word out of place in its flit";
    endif;
    if n.rx_count = FLIT_WORDS - 1 then
      n.rx_count := 0;
      expect[d] := expect[d] + 1;
    else
      n.rx_count := n.rx_count + 1;
    endif;
  end;
end;

procedure ReceiveAligned(r: end_t);
var d: end_t;
    w: word_t;
    marker: word_t;
    votes: lane_count_t;
    best: lane_count_t;
    cycle: cycle_t;
    first: lane_choice_t;
    outside: boolean;
begin
  d := Other(r);
  alias n: node[r] do
    if n.rx_stall > 0 then
      n.rx_stall := n.rx_stall - 1;
      return;
    endif;

    -- A training marker in the oldest ring entry of a lane outside the mask means that the far
    -- end moved its lanes. We search again once this cycle's words are taken, as late as the
    -- ring allows, so that the data sent ahead of the marker is still collected.
    outside := false;
    for l: lane_t do
      if WATCH_OUTSIDE_LANES & !n.rx_mask[l] then
        w := View(d, l, skew[d][l] + DESKEW_DEPTH - 1);
        if !isundefined(w.kind) then
          if IsTraining(w) then
            outside := true;
          endif;
        endif;
      endif;
    end;

    -- deskewed cycle, with an armed fault spoiling one of two or more marker copies
    undefine cycle;
    votes := 0;
    first := LANES;
    for l: lane_t do
      if n.rx_mask[l] then
        cycle[l] := View(d, l, n.rx_delay);
        if cycle[l].kind = MARKER then
          votes := votes + 1;
          if first = LANES then
            first := l;
          endif;
        endif;
      endif;
    end;
    if corrupt[r] & votes > 1 then
      corrupt[r] := false;
      cycle[first] := Code(CUT);
    endif;

    -- marker with the most votes among the lanes of the mask
    undefine marker;
    best := 0;
    for l: lane_t do
      if n.rx_mask[l] then
        w := cycle[l];
        if w.kind = MARKER then
          votes := 0;
          for k: lane_t do
            if n.rx_mask[k] & cycle[k] = w then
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
      if outside then
        LoseAlignment(r, false);
      elsif marker.sequence = 0 then
        if best = Count(n.rx_mask) & marker.mask = n.rx_mask then
          TakeTraining(r, marker.request, marker.aligned);
        else
          LoseAlignment(r, fault_seen[d]);
        endif;
      elsif 2 * best > Count(n.rx_mask) & marker.sequence = n.rx_expected then
        TakeChange(r, marker);
      else
        if !fault_seen[d] then
          error "marker without a majority or with another sequence number";
        endif;
        LoseAlignment(r, true);
      endif;
      return;
    endif;

    -- data cycle in lane order
    for l: lane_t do
      if n.rx_mask[l] then
        w := cycle[l];
        switch w.kind
          case CUT:
            if !fault_seen[d] then
              error "word taken from a lane under retune";
            endif;
            CollectCorrupt(r);
          case DATA:
            Collect(r, w);
        endswitch;
      endif;
    end;
    if outside then
      LoseAlignment(r, false);
    endif;
  end;
end;

procedure Receive(r: end_t);
begin
  if node[r].rx_mode = RX_SEARCH then
    Search(r);
  elsif node[r].rx_mode = RX_ALIGNED then
    ReceiveAligned(r);
  endif;
end;

-- history past the last age that a receiver can still read is dropped
procedure Trim(d: end_t);
var r: end_t;
    keep: skew_t;
    w: word_t;
begin
  r := Other(d);
  for l: lane_t do
    keep := skew[d][l];
    if node[r].rx_mode = RX_ALIGNED then
      if node[r].rx_delay > keep then
        keep := node[r].rx_delay;
      endif;
    else
      for k: lane_t do
        if skew[d][k] > keep then
          keep := skew[d][k];
        endif;
      end;
    endif;
    -- past the read ages only the kind of a training marker is kept, for the watch on lanes
    -- outside the mask
    for a: age_t do
      if a > keep then
        w := line[d][l][a];
        undefine line[d][l][a];
        if !isundefined(w.kind) & WATCH_OUTSIDE_LANES & a < skew[d][l] + DESKEW_DEPTH
           & !(node[r].rx_mode = RX_ALIGNED & node[r].rx_mask[l]) then
          if IsTraining(w) then
            line[d][l][a].kind := MARKER;
            line[d][l][a].sequence := 0;
          endif;
        endif;
      endif;
    end;
  end;
end;

procedure Shift(d: end_t);
begin
  for l: lane_t do
    for a: age_t do
      if a > 1 then
        line[d][l][SKEW_MAX + DESKEW_DEPTH + 1 - a] := line[d][l][SKEW_MAX + DESKEW_DEPTH - a];
      endif;
    end;
    line[d][l][1] := wire[d][l];
  end;
  undefine wire[d];
  Trim(d);
end;

function PushAllowed(e: end_t; p: 0..1): boolean;
begin
  return p = 0 | node[e].tx_mode != TX_RESET & node[e].fifo_count < FIFO_DEPTH;
end;

-- a skip is chosen only where this cycle places a data word
function SkipAllowed(e: end_t; s: lane_choice_t): boolean;
var below: lane_count_t;
begin
  if s = LANES then
    return true;
  endif;
  alias n: node[e] do
    if n.skips = 0 | n.tx_mode != TX_RUN then
      return false;
    endif;
    if n.tx_tail > 0 | Changing(e) | !n.tx_mask[s] then
      return false;
    endif;
    below := 0;
    for l: lane_t do
      if l < s & n.tx_mask[l] then
        below := below + 1;
      endif;
    end;
    return n.fifo_count * FLIT_WORDS - n.head_word > below;
  end;
end;

-- sequencer waits, one step per core cycle at most

procedure Sequence(e: end_t);
var before: mask_t;
    l: lane_t;
begin
  alias n: node[e] do
    if n.seq_step = SEQ_IDLE then
      return;
    endif;
    l := n.seq_lane;
    if n.seq_step = SEQ_DRAIN then
      if !n.tx_mask[l] & n.seq_settle < DRAIN_SETTLE then
        n.seq_settle := n.seq_settle + 1;
      endif;
      if !n.tx_mask[l] & !n.rx_mask[l] & n.photonics = PH_IDLE & (LinkUp(e) | !DRAIN_WHILE_UP)
         & n.seq_settle = DRAIN_SETTLE then
        undefine n.seq_settle;
        n.seq_step := SEQ_REQUEST;
        n.pctl_req := true;
        n.photonics := PH_BUSY;
        n.photonics_lane := l;

        -- words still on the wavelength are lost
        for d: end_t do
          for a: age_t do
            if !isundefined(line[d][l][a].kind) then
              line[d][l][a] := Code(CUT);
            endif;
          end;
        end;
      endif;
    elsif n.seq_step = SEQ_REQUEST then
      if n.photonics = PH_DONE then
        n.pctl_req := false;
        n.seq_step := SEQ_RELEASE;
      endif;
    elsif n.seq_step = SEQ_RELEASE then
      if n.photonics = PH_IDLE then
        before := Request(e);
        n.seq_step := SEQ_READMIT;
        FollowRequest(e, before);
      endif;
    elsif n.tx_mask[l] & n.rx_mask[l] | !n.lane_enable[l] then
      n.seq_step := SEQ_IDLE;
      undefine n.seq_lane;
    endif;
  end;
end;

-- one core cycle at both ends; data runs from A to B, while B sends markers and idle

ruleset push: 0..1; skip_lane: lane_choice_t do
  rule "core cycle"
    (TRACK_DATA | push = 0) & PushAllowed(0, push) & SkipAllowed(0, skip_lane)
  ==>
  begin
    Push(0, push);
    Transmit(0, skip_lane);
    Transmit(1, LANES);

    -- a retune cuts both directions of its wavelength
    for l: lane_t do
      if Cut(l) then
        for e: end_t do
          wire[e][l] := Code(CUT);
        end;
      endif;
    end;

    Receive(1);
    Receive(0);
    Shift(0);
    Shift(1);
    WriteOff(0);
    for e: end_t do
      Sequence(e);
    end;
  end;
end;

-- reset release, in either order and at any distance

ruleset e: end_t do
  rule "leave reset"
    node[e].tx_mode = TX_RESET
  ==>
  begin
    alias n: node[e] do
      n.tx_mode := TX_TRAIN;
      n.tx_mask := Request(e);
      if !OFFER_IN_TRAINING then
        n.tx_target := n.tx_mask;
      endif;
      n.tx_timer := 0;
      n.tx_confirm := 0;
      for l: lane_t do
        n.announced[l] := true;
        n.far_request[l] := true;
      end;
      n.rx_mode := RX_SEARCH;
    end;
  end;
end;

-- sequencer

function OtherRetunes(e: end_t; l: lane_t): boolean;
begin
  alias o: node[Other(e)] do
    return (o.seq_step != SEQ_IDLE & o.seq_lane = l) | (o.photonics != PH_IDLE & o.photonics_lane = l);
  end;
end;

procedure Abandon(e: end_t);
var before: mask_t;
begin
  before := Request(e);
  node[e].seq_step := SEQ_IDLE;
  undefine node[e].seq_lane;
  undefine node[e].seq_settle;
  node[e].pctl_req := false;
  FollowRequest(e, before);
end;

ruleset e: end_t; l: lane_t do
  rule "retune start"
    node[e].seq_step = SEQ_IDLE & node[e].retunes > 0 & LinkUp(e)
    & !(SEPARATE_RETUNES & OtherRetunes(e, l))
  ==>
  var before: mask_t;
      tx_left: mask_t;
      rx_left: mask_t;
  begin
    node[e].retunes := node[e].retunes - 1;
    tx_left := node[e].tx_mask;
    tx_left[l] := false;
    rx_left := node[e].rx_mask;
    rx_left[l] := false;

    -- refused: a drain that empties either mask, and a lane that is not up both ways, whose drain
    -- the far end would never answer
    if Count(tx_left) > 0 & Count(rx_left) > 0
       & (node[e].tx_mask[l] & node[e].rx_mask[l] | !RETUNE_FROM_BOTH_MASKS) then
      before := Request(e);
      node[e].seq_step := SEQ_DRAIN;
      node[e].seq_lane := l;
      node[e].seq_settle := 0;
      FollowRequest(e, before);
    endif;
  end;
end;

ruleset e: end_t; new_skew: skew_t do
  rule "photonics done"
    node[e].photonics = PH_BUSY
  ==>
  var l: lane_t;
  begin
    node[e].photonics := PH_DONE;

    -- the retuned lane may come back with another skew, the same both ways
    l := node[e].photonics_lane;
    skew[0][l] := new_skew;
    skew[1][l] := new_skew;
    for d: end_t do
      for a: age_t do
        line[d][l][a] := Code(CUT);
      end;
      Trim(d);
    end;
  end;
end;

ruleset e: end_t do
  rule "photonics released"
    node[e].photonics = PH_DONE & !node[e].pctl_req
  ==>
  var before: mask_t;
  begin
    before := Request(e);
    node[e].photonics := PH_IDLE;
    undefine node[e].photonics_lane;
    FollowRequest(e, before);
  end;

  -- cfg_rst_n and a wait time-out both abandon the retune in the same way
  rule "configuration reset or time-out"
    node[e].seq_step != SEQ_IDLE & abandons > 0
  ==>
  begin
    abandons := abandons - 1;
    Abandon(e);
  end;

  rule "retrain"
    node[e].tx_mode = TX_RUN & retrains > 0
  ==>
  begin
    retrains := retrains - 1;
    EnterTraining(e);
  end;

  rule "receiver loses alignment"
    node[e].rx_mode = RX_ALIGNED & faults > 0
  ==>
  begin
    faults := faults - 1;
    fault_seen[Other(e)] := true;
    LoseAlignment(e, true);
  end;
end;

-- a LANE_ENABLE write during training clears one or two lanes, so the request may share no lane
-- with the lanes in use
ruleset e: end_t; first: lane_t; second: lane_choice_t do
  rule "lane enable written"
    node[e].tx_mode = TX_TRAIN & enable_writes > 0 & first < second
  ==>
  var before: mask_t;
  begin
    enable_writes := enable_writes - 1;
    before := Request(e);
    node[e].lane_enable[first] := false;
    if second < LANES then
      node[e].lane_enable[second] := false;
    endif;
    FollowRequest(e, before);
  end;
end;

-- one copy of the next marker that the receiver reads on two or more lanes fails its check
ruleset r: end_t do
  rule "marker corrupted"
    faults > 0 & node[r].rx_mode != RX_RESET & !corrupt[r]
  ==>
  begin
    faults := faults - 1;
    fault_seen[Other(r)] := true;
    corrupt[r] := true;
  end;
end;

-- both ends in reset; each direction starts once with equal, rising and falling skews

function StartSkew(pattern: 0..2; l: lane_t): skew_t;
begin
  if pattern = 0 then
    return 0;
  elsif pattern = 1 then
    return l * SKEW_MAX / (LANES - 1);
  endif;
  return (LANES - 1 - l) * SKEW_MAX / (LANES - 1);
end;

ruleset pattern: 0..2 do
  startstate
  begin
    undefine node;
    for e: end_t do
      alias n: node[e] do
        n.tx_mode := TX_RESET;
        n.rx_mode := RX_RESET;
        for l: lane_t do
          n.rx_mask[l] := false;
        end;
        n.skips := SKIPS;
        for l: lane_t do
          n.lane_enable[l] := true;
        end;
        n.fifo_count := 0;
        n.head_flit := 0;
        n.head_word := 0;
        n.seq_step := SEQ_IDLE;
        n.retunes := (e = 0 ? RETUNES : FAR_RETUNES);
        n.pctl_req := false;
        n.photonics := PH_IDLE;
      end;
      lossy[e] := false;
      loss_limit[e] := 0;
      corrupt[e] := false;
      expect[e] := 0;
      fault_seen[e] := false;
    end;
    for l: lane_t do
      skew[0][l] := StartSkew(pattern, l);
      skew[1][l] := StartSkew((pattern + 1) % 3, l);
    end;
    undefine line;
    undefine wire;
    for d: end_t do
      for l: lane_t do
        for a: age_t do
          if a <= skew[d][l] then
            line[d][l][a] := Code(IDLE);
          endif;
        end;
      end;
    end;
    faults := FAULTS;
    enable_writes := ENABLE_WRITES;
    retrains := RETRAINS;
    abandons := ABANDONS;
  end;
end;

-- properties

invariant "a wavelength under retune carries no traffic"
  forall l: lane_t do
    Cut(l) ->
      forall e: end_t do
        !(node[e].tx_mode = TX_RUN & node[e].tx_mask[l]) & !(node[e].rx_mode = RX_ALIGNED & node[e].rx_mask[l])
      end
  end;

invariant "pctl_req only with the lane out of both masks at its own end"
  forall e: end_t do
    (node[e].pctl_req & node[e].seq_step = SEQ_REQUEST) ->
      (!node[e].tx_mask[node[e].seq_lane] & !node[e].rx_mask[node[e].seq_lane])
  end;

liveness "the link comes up"
  TRACK_DATA | forall e: end_t do LinkUp(e) end;

function RequestsShare(): boolean;
var near: mask_t;
    far: mask_t;
begin
  near := Request(0);
  far := Request(1);
  for l: lane_t do
    if near[l] & far[l] then
      return true;
    endif;
  end;
  return false;
end;

-- A retune waits for its time-out when the two requests share no lane, because no change can
-- then be sent, and so does a readmit of a lane that the far end's LANE_ENABLE clears.
liveness "every retune ends"
  TRACK_DATA | forall e: end_t do
    node[e].seq_step = SEQ_IDLE & node[e].photonics = PH_IDLE
    | node[e].seq_step = SEQ_READMIT & !node[Other(e)].lane_enable[node[e].seq_lane]
  end
  | !RequestsShare();
