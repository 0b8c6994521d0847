const
  VIDEO_PACKETS: 2;
  VIDEO_WORDS: 3;
  ETH_PACKETS: 1;
  ETH_WORDS: 2;
  CONTROL_PACKETS: 2;
  CONTROL_WORDS: 2;
  MAX_WORDS: 3;

  -- longest fragment: header, payload and crc
  FRAGMENT_WORDS: MAX_WORDS + 2;

  -- receiver gives up on a fragment after FRAGMENT_WORDS words without an end flag
  RECEIVER_BOUND: true;

  -- idle words the gearbox sends after a link reset before the next start code
  RESET_GAP: FRAGMENT_WORDS;

  -- receiver matches a continuation on sequence as well as offset
  CHECK_SEQUENCE: true;

  RESETS: 1;
  CORRUPTIONS: 1;

type
  class_t: enum { VIDEO, ETHERNET, CONTROL };
  packet_t: 0..1;
  count_t: 0..2;
  word_t: 0..MAX_WORDS;
  index_t: 0..MAX_WORDS - 1;

  kind_t: enum { IDLE, START, HEADER, DATA, CRC };

  -- packet and index of a data word are its contents, which only the checks read
  token_t: record
    kind: kind_t;
    class: class_t;
    sequence: packet_t;
    continuation: boolean;
    offset: word_t;
    packet: packet_t;
    index: index_t;
    good: boolean;
  end;

  phase_t: enum { SEND_START, SEND_HEADER, SEND_DATA, SEND_CRC };
  receive_t: enum { HUNT, TAKE_HEADER, TAKE_DATA };

  partial_t: record
    held: word_t;
    sequence: packet_t;
    intact: boolean;
  end;

var
  link: token_t;

  -- transmitter
  busy: boolean;
  current: class_t;
  phase: phase_t;
  position: word_t;
  fragment_offset: word_t;
  head: array [class_t] of count_t;
  sent_before: array [class_t] of word_t;
  gap: 0..RESET_GAP;
  resets_left: 0..RESETS;
  corruptions_left: 0..CORRUPTIONS;

  -- receiver
  receive: receive_t;
  taken: 0..FRAGMENT_WORDS;
  skewed: boolean;
  header: token_t;
  payload: word_t;
  fragment_intact: boolean;
  partial: array [class_t] of partial_t;

  -- checks
  lost: array [class_t] of array [packet_t] of boolean;
  delivered: array [class_t] of array [packet_t] of boolean;

function packets(c: class_t): count_t;
begin
  switch c
    case VIDEO: return VIDEO_PACKETS;
    case ETHERNET: return ETH_PACKETS;
    else return CONTROL_PACKETS;
  endswitch;
end;

function words(c: class_t): word_t;
begin
  switch c
    case VIDEO: return VIDEO_WORDS;
    case ETHERNET: return ETH_WORDS;
    else return CONTROL_WORDS;
  endswitch;
end;

function transmitter_done(): boolean;
begin
  return !busy & gap = 0 & forall c: class_t do head[c] = packets(c) end;
end;

procedure send(t: token_t);
begin
  link := t;
end;

procedure discard_head(c: class_t);
begin
  if head[c] < packets(c) then
    lost[c][head[c]] := true;
    head[c] := head[c] + 1;
  endif;
  sent_before[c] := 0;
end;

procedure clear_fragment();
begin
  undefine header;
  undefine payload;
  undefine fragment_intact;
  undefine taken;
  skewed := false;
  receive := HUNT;
end;

procedure deliver(c: class_t; p: packet_t);
begin
  assert !delivered[c][p] "packet delivered twice";
  for q: packet_t do
    if q < p then
      assert delivered[c][q] | lost[c][q] "packet delivered ahead of an earlier one";
    endif;
    if q > p then
      assert !delivered[c][q] "packet delivered after a later one";
    endif;
  end;
  delivered[c][p] := true;
end;

procedure close_fragment(good: boolean);
var c: class_t;
begin
  c := header.class;
  if good then
    assert payload > 0 "fragment with a good crc and no payload";
    if !header.continuation then
      partial[c].held := payload;
      partial[c].sequence := header.sequence;
      partial[c].intact := fragment_intact;
    elsif partial[c].held > 0 & partial[c].held = header.offset &
          (!CHECK_SEQUENCE | partial[c].sequence = header.sequence) then
      partial[c].held := partial[c].held + payload;
      partial[c].intact := partial[c].intact & fragment_intact &
                           partial[c].sequence = header.sequence;
    else
      -- continuation that does not follow what is held: drop both
      partial[c].held := 0;
      undefine partial[c].sequence;
      undefine partial[c].intact;
    endif;
    if partial[c].held = words(c) then
      assert partial[c].intact "packet delivered with words of another packet";
      deliver(c, partial[c].sequence);
      partial[c].held := 0;
      undefine partial[c].sequence;
      undefine partial[c].intact;
    endif;
  endif;
  clear_fragment();
end;

startstate
begin
  undefine link;
  busy := false;
  undefine current;
  undefine phase;
  undefine position;
  undefine fragment_offset;
  for c: class_t do
    head[c] := 0;
    sent_before[c] := 0;
    partial[c].held := 0;
    undefine partial[c].sequence;
    undefine partial[c].intact;
    for p: packet_t do
      lost[c][p] := (p >= packets(c));
      delivered[c][p] := false;
    end;
  end;
  gap := 0;
  resets_left := RESETS;
  corruptions_left := CORRUPTIONS;
  clear_fragment();
end;

-- transmitter

ruleset c: class_t do
  rule "start a fragment"
    !busy & gap = 0 & isundefined(link.kind) & head[c] < packets(c)
  ==>
  var t: token_t;
  begin
    busy := true;
    current := c;
    fragment_offset := sent_before[c];
    position := sent_before[c];
    phase := SEND_HEADER;
    undefine t;
    t.kind := START;
    send(t);
  end;
end;

rule "send header"
  busy & phase = SEND_HEADER & isundefined(link.kind)
==>
var t: token_t;
begin
  undefine t;
  t.kind := HEADER;
  t.class := current;
  t.sequence := head[current];
  t.continuation := fragment_offset > 0;
  t.offset := fragment_offset;
  send(t);
  phase := SEND_DATA;
end;

rule "send payload word"
  busy & phase = SEND_DATA & isundefined(link.kind)
==>
var t: token_t;
begin
  undefine t;
  t.kind := DATA;
  t.packet := head[current];
  t.index := position;
  send(t);
  position := position + 1;
  if position = words(current) then
    phase := SEND_CRC;
  endif;
end;

-- control takes the next word boundary: at least one payload word is in the
-- fragment and at least one is left for the continuation
rule "cut for control"
  busy & phase = SEND_DATA & current != CONTROL &
  position > fragment_offset & position < words(current) &
  head[CONTROL] < packets(CONTROL)
==>
begin
  phase := SEND_CRC;
end;

ruleset good: boolean do
  rule "send crc"
    busy & phase = SEND_CRC & isundefined(link.kind) & (good | corruptions_left > 0)
  ==>
  var t: token_t;
  begin
    undefine t;
    t.kind := CRC;
    t.good := good;
    send(t);
    if !good then
      corruptions_left := corruptions_left - 1;
      lost[current][head[current]] := true;
    endif;
    if position = words(current) then
      head[current] := head[current] + 1;
      sent_before[current] := 0;
    else
      sent_before[current] := position;
    endif;
    busy := false;
    undefine current;
    undefine phase;
    undefine position;
    undefine fragment_offset;
    end;
end;

-- link reset: the gearbox stops at once, the packet in progress and every
-- cut packet are discarded, idle follows
rule "link reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if busy then
    discard_head(current);
  endif;
  for c: class_t do
    if sent_before[c] > 0 then
      discard_head(c);
    endif;
  end;
  busy := false;
  undefine current;
  undefine phase;
  undefine position;
  undefine fragment_offset;
  gap := RESET_GAP;
end;

-- datapath reset: every queue is emptied, a packet on the link is closed
-- with an inverted crc
rule "datapath reset"
  resets_left > 0 & isundefined(link.kind)
==>
var t: token_t;
begin
  resets_left := resets_left - 1;
  if busy then
    undefine t;
    t.kind := CRC;
    t.good := false;
    send(t);
  endif;
  for c: class_t do
    while head[c] < packets(c) do
      discard_head(c);
    end;
  end;
  busy := false;
  undefine current;
  undefine phase;
  undefine position;
  undefine fragment_offset;
end;

rule "send idle after reset"
  gap > 0 & isundefined(link.kind)
==>
var t: token_t;
begin
  undefine t;
  t.kind := IDLE;
  send(t);
  gap := gap - 1;
end;

-- receiver

rule "receive"
  !isundefined(link.kind)
==>
var t: token_t;
begin
  t := link;
  undefine link;

  if receive != HUNT & skewed then
    -- cut off inside a fragment: word boundaries no longer match the sender
    assert t.kind = IDLE "fragment end mistaken: a new fragment is read inside a cut-off one";
    if taken < FRAGMENT_WORDS then
      taken := taken + 1;
    endif;
    if RECEIVER_BOUND & taken = FRAGMENT_WORDS then
      clear_fragment();
    endif;

  elsif receive = HUNT then
    assert t.kind = IDLE | t.kind = START "words outside a fragment";
    if t.kind = START then
      receive := TAKE_HEADER;
      taken := 0;
    endif;

  elsif t.kind = IDLE then
    -- idle symbols are read as zero words with no end flag
    skewed := true;
    taken := taken + 1;
    if RECEIVER_BOUND & taken = FRAGMENT_WORDS then
      clear_fragment();
    endif;

  elsif receive = TAKE_HEADER then
    taken := taken + 1;
    if t.kind = CRC then
      assert !t.good "end flag on a header word";
      clear_fragment();
    else
      assert t.kind = HEADER "first word of a fragment is not a header";
      header := t;
      payload := 0;
      fragment_intact := true;
      receive := TAKE_DATA;
    endif;

  else
    taken := taken + 1;
    assert t.kind = DATA | t.kind = CRC "start code inside a fragment";
    if t.kind = CRC then
      close_fragment(t.good);
    else
      assert payload < MAX_WORDS "fragment longer than a packet";
      fragment_intact := fragment_intact & t.packet = header.sequence &
                         t.index = header.offset + payload;
      payload := payload + 1;
      if RECEIVER_BOUND & taken = FRAGMENT_WORDS then
        clear_fragment();
      endif;
    endif;
  endif;
end;

invariant "every packet not discarded is delivered"
  (transmitter_done() & isundefined(link.kind) & receive = HUNT) ->
  forall c: class_t do forall p: packet_t do delivered[c][p] | lost[c][p] end end;

invariant "no discarded packet is delivered"
  forall c: class_t do forall p: packet_t do !(delivered[c][p] & lost[c][p]) end end;

liveness "link drains"
  transmitter_done() & isundefined(link.kind) & receive = HUNT;
