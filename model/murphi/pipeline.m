const
  VIDEO_PACKETS: 1;
  VIDEO_WORDS: 10;
  ETH_PACKETS: 2;
  ETH_WORDS: 2;
  AUDIO_PACKETS: 1;
  AUDIO_WORDS: 2;
  CONTROL_PACKETS: 2;
  CONTROL_WORDS: 2;
  MAX_WORDS: 10;

  LINK_DEPTH: 16;
  GEARBOX_START: 8;

  -- core cycles before a pop is seen in the write-side free count
  POP_LAG: 3;

  -- the link takes a word every 1.9 core cycles: while a fragment is being
  -- sent, a word leaves at least every second cycle, its first within three
  LINK_GAP: 2;
  LINK_FIRST_GAP: 3;

  -- a link that may hold its words for ever, which leaves the reserve alone
  -- to carry one control packet
  LINK_STALLS: false;

  CONTROL_SPACING: 16;
  LATENCY_BOUND: 12;

  -- one fragment crc and one control packet; words in flight are added
  RESERVE_BASE: 5;

  -- headers and crc words owed by the framer count as words in flight
  FLIGHT_COUNTS_ALL: true;

  -- a video or ethernet fragment starts only when its header and first
  -- payload word fit above the reserve
  THROTTLE_HEADER: true;

  LIST_SIZE: 10;

type
  class_t: enum { VIDEO, ETHERNET, AUDIO, CONTROL };
  packet_t: 0..1;
  count_t: 0..2;
  word_t: 0..MAX_WORDS;
  depth_t: 0..LINK_DEPTH;

  kind_t: enum { HEADER, DATA, CRC };

  -- framer write order: headers, payload words on their way through the
  -- read pipeline, held control words and crc words
  entry_t: record
    kind: kind_t;
    class: class_t;
    packet: packet_t;
    index: word_t;
    wait: 0..7;
    piped: boolean;
  end;

var
  -- descriptor heads
  head: array [class_t] of count_t;
  present: array [class_t] of count_t;
  saved: array [class_t] of word_t;

  -- scheduler
  active: boolean;
  current: class_t;
  issue: word_t;
  fragment_start: word_t;
  control_reads: 0..4;
  control_age: 0..LATENCY_BOUND;
  since_control: 0..CONTROL_SPACING;

  -- framer
  list: array [0..LIST_SIZE - 1] of entry_t;
  listed: 0..LIST_SIZE;

  -- link fifo: end marks of the words it holds
  fifo: array [0..LINK_DEPTH - 1] of boolean;
  occupancy: depth_t;
  unseen: array [0..POP_LAG - 1] of boolean;
  sending: boolean;
  allowance: 0..3;

  -- checks
  fragment_open: boolean;
  fragment_class: class_t;
  fragment_words: word_t;
  next_index: word_t;
  done_words: array [class_t] of word_t;
  done_packets: array [class_t] of count_t;

function packets(c: class_t): count_t;
begin
  switch c
    case VIDEO: return VIDEO_PACKETS;
    case ETHERNET: return ETH_PACKETS;
    case AUDIO: return AUDIO_PACKETS;
    else
      if LINK_STALLS then return 1; endif;
      return CONTROL_PACKETS;
  endswitch;
end;

function words(c: class_t): word_t;
begin
  switch c
    case VIDEO: return VIDEO_WORDS;
    case ETHERNET: return ETH_WORDS;
    case AUDIO: return AUDIO_WORDS;
    else return CONTROL_WORDS;
  endswitch;
end;

function free_seen(): depth_t;
var hidden: 0..POP_LAG;
begin
  hidden := 0;
  for i: 0..POP_LAG - 1 do
    if unseen[i] then hidden := hidden + 1; endif;
  end;
  return LINK_DEPTH - occupancy - hidden;
end;

-- words the framer owes the link fifo, other than control words
function in_flight(): 0..LIST_SIZE;
var n: 0..LIST_SIZE;
begin
  n := 0;
  for i: 0..LIST_SIZE - 1 do
    if i < listed then
      if FLIGHT_COUNTS_ALL | (list[i].kind = DATA & list[i].class != CONTROL) then
        if list[i].class != CONTROL then n := n + 1; endif;
      endif;
    endif;
  end;
  return n;
end;

function control_waiting(): boolean;
begin
  return head[CONTROL] < present[CONTROL];
end;

function all_sent(): boolean;
begin
  return (forall c: class_t do head[c] = packets(c) end) & !active & listed = 0;
end;

procedure push(kind: kind_t; c: class_t; index: word_t; wait: 0..7; piped: boolean);
begin
  assert listed < LIST_SIZE "framer list overflow";
  undefine list[listed];
  list[listed].kind := kind;
  list[listed].class := c;
  if kind != CRC then
    list[listed].index := index;
  endif;
  if c != CONTROL | kind = DATA then
    list[listed].packet := head[c];
  endif;
  list[listed].wait := wait;
  list[listed].piped := piped;
  listed := listed + 1;
end;

procedure pop_list();
begin
  for i: 0..LIST_SIZE - 2 do
    if i + 1 < listed then
      list[i] := list[i + 1];
    endif;
  end;
  listed := listed - 1;
  undefine list[listed];
end;

procedure check_write(e: entry_t);
begin
  switch e.kind
    case HEADER:
      assert !fragment_open "header inside a fragment";
      fragment_open := true;
      fragment_class := e.class;
      fragment_words := 0;
      assert e.index = done_words[e.class] "continuation offset differs from the words sent";
      next_index := e.index;
    case DATA:
      assert fragment_open & fragment_class = e.class "payload word outside its fragment";
      assert e.packet = done_packets[e.class] "payload word of the wrong packet";
      assert e.index = next_index "payload word out of order";
      next_index := next_index + 1;
      fragment_words := fragment_words + 1;
    case CRC:
      assert fragment_open & fragment_class = e.class "crc outside its fragment";
      assert fragment_words > 0 "fragment without payload";
      if next_index = words(e.class) then
        done_words[e.class] := 0;
        done_packets[e.class] := done_packets[e.class] + 1;
      else
        done_words[e.class] := next_index;
      endif;
      fragment_open := false;
      undefine fragment_class;
      undefine fragment_words;
      undefine next_index;
  endswitch;
end;

procedure write_fifo(last: boolean);
begin
  assert free_seen() > 0 "link fifo full when the framer writes";
  fifo[occupancy] := last;
  occupancy := occupancy + 1;
end;

procedure pop_fifo();
begin
  for i: 0..LINK_DEPTH - 2 do
    if i + 1 < occupancy then
      fifo[i] := fifo[i + 1];
    endif;
  end;
  occupancy := occupancy - 1;
  undefine fifo[occupancy];
end;

function end_mark_held(): boolean;
begin
  return exists i: 0..LINK_DEPTH - 1 do i < occupancy & fifo[i] end;
end;

startstate
begin
  for c: class_t do
    head[c] := 0;
    saved[c] := 0;
    done_words[c] := 0;
    done_packets[c] := 0;
  end;
  present[VIDEO] := VIDEO_PACKETS;
  present[ETHERNET] := 0;
  present[AUDIO] := 0;
  present[CONTROL] := 0;
  active := false;
  undefine current;
  undefine issue;
  undefine fragment_start;
  undefine control_reads;
  undefine control_age;
  since_control := CONTROL_SPACING;
  undefine list;
  listed := 0;
  undefine fifo;
  occupancy := 0;
  for i: 0..POP_LAG - 1 do unseen[i] := false; end;
  sending := false;
  undefine allowance;
  fragment_open := false;
  undefine fragment_class;
  undefine fragment_words;
  undefine next_index;
end;

ruleset pop: boolean; control_arrives: boolean; eth_arrives: boolean; audio_arrives: boolean do
rule "core clock edge"
  (!pop | (sending & occupancy > 0)) &
  (pop | !sending | occupancy = 0 | allowance > 0 | LINK_STALLS) &
  (!control_arrives | (present[CONTROL] < packets(CONTROL) & !control_waiting() &
                       since_control = CONTROL_SPACING)) &
  (!eth_arrives | present[ETHERNET] < ETH_PACKETS) &
  (!audio_arrives | present[AUDIO] < AUDIO_PACKETS)
==>
var
  free: depth_t;
  chose: boolean;
  e: entry_t;
  pending: 0..LIST_SIZE;
  framer_free: boolean;
begin
  -- cycle e: combinational decisions use the state after edge e
  free := free_seen();
  pending := in_flight();
  framer_free := listed = 0 | (listed = 1 & list[0].wait = 0);
  chose := false;

  -- link side: one word at most per core cycle
  for i := POP_LAG - 1 to 1 by -1 do unseen[i] := unseen[i - 1]; end;
  unseen[0] := false;
  if pop then
    if fifo[0] then
      sending := false;
      undefine allowance;
    else
      allowance := LINK_GAP - 1;
    endif;
    pop_fifo();
    unseen[0] := true;
  elsif sending & occupancy > 0 & allowance > 0 then
    allowance := allowance - 1;
  endif;

  -- framer write at edge e+1
  if listed > 0 then
    if list[0].wait = 0 then
      e := list[0];
      if e.kind = CRC & e.class = CONTROL then
        assert control_age < LATENCY_BOUND "control latency bound exceeded";
        undefine control_age;
        head[CONTROL] := head[CONTROL] + 1;
      endif;
      check_write(e);
      write_fifo(e.kind = CRC);
      pop_list();
    endif;
  endif;
  for i: 0..LIST_SIZE - 1 do
    if i < listed then
      if list[i].wait > 0 then
        list[i].wait := list[i].wait - 1;
      else
        -- a payload word left the capture register without being written
        assert !list[i].piped "capture register overwritten";
      endif;
    endif;
  end;

  -- scheduler choice and read issue, registered at edge e+1
  if active & current = CONTROL then
    control_reads := control_reads - 1;
    if control_reads = 0 then
      active := false;
      undefine current;
      undefine control_reads;
    endif;

  elsif control_waiting() & isundefined(control_reads) &
        (!active | ((current = VIDEO | current = ETHERNET) & issue > fragment_start)) &
        forall i: 0..LIST_SIZE - 1 do i >= listed | list[i].class != CONTROL end then
    if active then
      -- cut: the words already read drain into the fragment, then its crc
      saved[current] := issue;
      push(CRC, current, 0, 0, false);
    endif;
    active := true;
    current := CONTROL;
    undefine issue;
    undefine fragment_start;
    control_reads := 4;
    push(HEADER, CONTROL, 0, 1, false);
    push(DATA, CONTROL, 0, 3, false);
    push(DATA, CONTROL, 1, 5, false);
    push(CRC, CONTROL, 0, 0, false);

  elsif active then
    if current = AUDIO | free >= RESERVE_BASE + pending + 1 then
      push(DATA, current, issue, 2, true);
      issue := issue + 1;
      if issue = words(current) then
        push(CRC, current, 0, 0, false);
        saved[current] := 0;
        head[current] := head[current] + 1;
        active := false;
        undefine current;
        undefine issue;
        undefine fragment_start;
      endif;
    endif;

  elsif framer_free then
    -- new packet or continuation: audio, then ethernet, then video
    for c: class_t do
      if !chose & c != CONTROL & head[c] < present[c] then
        if (c = AUDIO & free >= RESERVE_BASE + pending + 2 + words(c)) |
           (c != AUDIO & (!THROTTLE_HEADER | free >= RESERVE_BASE + pending + 2)) then
          chose := true;
          active := true;
          current := c;
          issue := saved[c];
          fragment_start := saved[c];
          push(HEADER, c, saved[c], 1, false);
        endif;
      endif;
    end;
  endif;

  -- gearbox start rule
  if !sending & (end_mark_held() | occupancy >= GEARBOX_START) then
    sending := true;
    allowance := LINK_FIRST_GAP - 1;
  endif;

  -- control age and spacing
  if !isundefined(control_age) then
    control_age := control_age + 1;
  endif;
  if !isundefined(since_control) then
    if since_control < CONTROL_SPACING then
      since_control := since_control + 1;
    endif;
  endif;

  -- descriptors that become valid at edge e+1
  if control_arrives then
    present[CONTROL] := present[CONTROL] + 1;
    control_age := 0;
    if present[CONTROL] < packets(CONTROL) then
      since_control := 0;
    else
      undefine since_control;
    endif;
  endif;
  if eth_arrives then
    present[ETHERNET] := present[ETHERNET] + 1;
  endif;
  if audio_arrives then
    present[AUDIO] := present[AUDIO] + 1;
  endif;
end;
end;

invariant "control waits no longer than the bound"
  isundefined(control_age) | control_age < LATENCY_BOUND;

liveness "every packet reaches the link"
  all_sent() & occupancy = 0;
