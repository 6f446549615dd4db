-- each "enabled edge" processes exactly one link word; the vertex strobe,
-- the halt request level and rst_n change between enabled edges

const
  TAGS: 2;
  REPLAY_WORDS: 3;
  LANE_STAGES: 3;
  RESETS: 1;

type
  buffer_index: 0..1;
  set_index: 0..1;
  tag_t: 0..TAGS-1;
  age_t: 0..TAGS;
  word_index: 0..REPLAY_WORDS-1;
  stage_index: 1..LANE_STAGES;

  buffer_state: enum { empty, filling, full, replaying };
  link_state: enum { waiting, discarding, in_event, dropping };
  word_kind: enum { first_header, first_last, middle, last };

  -- age counts first headers since the event's own, so TAGS means that its
  -- tag has been issued again
  buffer_t: record
    state: buffer_state;
    tag: tag_t;
    age: age_t;
    set: set_index;
  end;

  read_t: record
    valid: boolean;
    buffer: buffer_index;
    word: word_index;
    set: set_index;
  end;

  -- own is the set that the pair's vertex wrote, set is the one its lane reads
  pair_t: record
    valid: boolean;
    set: set_index;
    own: set_index;
  end;

var
  buffer: array [buffer_index] of buffer_t;
  link: link_state;
  link_buffer: buffer_index;
  vertex_pending: boolean;
  vertex_tag: tag_t;
  set_select: set_index;
  address: read_t;
  capture: read_t;
  read: read_t;
  lane: array [stage_index] of pair_t;
  halt: boolean;
  next_tag: tag_t;
  resets_left: 0..RESETS;

-- buffer messages

procedure buffer_open(b: buffer_index; t: tag_t);
begin
  switch buffer[b].state
  case empty:
    buffer[b].state := filling;
    buffer[b].tag := t;
    buffer[b].age := 0;
  else
    error "open of a buffer that is not empty";
  endswitch;
end;

procedure buffer_write(b: buffer_index);
begin
  switch buffer[b].state
  case filling:
  else
    error "link write to a buffer that is not filling";
  endswitch;
end;

procedure buffer_close(b: buffer_index);
begin
  switch buffer[b].state
  case filling:
    buffer[b].state := full;
  else
    error "trk_last for a buffer that is not filling";
  endswitch;
end;

procedure buffer_discard(b: buffer_index; var lost: 0..3);
begin
  switch buffer[b].state
  case filling, full:
    undefine buffer[b];
    buffer[b].state := empty;
    lost := lost + 1;
  else
    error "discard of a buffer that is neither filling nor full";
  endswitch;
end;

procedure buffer_start(b: buffer_index; s: set_index);
begin
  switch buffer[b].state
  case full:
    buffer[b].state := replaying;
    buffer[b].set := s;
    undefine buffer[b].age;
  else
    error "replay start of a buffer that is not full";
  endswitch;
end;

procedure buffer_release(b: buffer_index);
begin
  switch buffer[b].state
  case replaying:
    undefine buffer[b];
    buffer[b].state := empty;
  else
    error "replay end of a buffer that is not replaying";
  endswitch;
end;

-- replay and lanes

function replay_active(): boolean;
begin
  return exists b: buffer_index do buffer[b].state = replaying endexists;
end;

function set_in_use(s: set_index): boolean;
begin
  return (address.valid & address.set = s)
       | (capture.valid & capture.set = s)
       | (read.valid & read.set = s)
       | exists i: stage_index do lane[i].valid & lane[i].own = s endexists;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_pair(var p: pair_t);
begin
  undefine p;
  p.valid := false;
end;

-- the link may not touch a buffer that a later read stage still reads:
-- the address stage reads the SRAM at the next edge, and the capture stage
-- reads the counts and axes at the next edge; the buffer is freed when the
-- SRAM captures its last word, so a link write at the next edge is safe
procedure check_link_write(b: buffer_index);
begin
  assert !(address.valid & address.buffer = b) "link writes a buffer whose SRAM the replay reads";
  assert !(capture.valid & capture.buffer = b) "link writes a buffer whose counts the replay reads";
end;

procedure link_close(b: buffer_index; var lost: 0..3; var strobe: boolean);
var
  other: buffer_index;
begin
  check_link_write(b);
  buffer_close(b);
  other := 1 - b;
  if buffer[other].state = full then
    buffer_discard(other, lost);
    strobe := true;
  endif;
  link := waiting;
  undefine link_buffer;
end;

procedure reset_all();
begin
  for b: buffer_index do
    undefine buffer[b];
    buffer[b].state := empty;
  endfor;
  link := waiting;
  undefine link_buffer;
  vertex_pending := false;
  undefine vertex_tag;
  set_select := 0;
  clear_read(address);
  clear_read(capture);
  clear_read(read);
  for i: stage_index do
    clear_pair(lane[i]);
  endfor;
end;

-- start

ruleset budget: 0..RESETS; tag: tag_t; level: boolean do
  startstate "power on"
  begin
    reset_all();
    halt := level;
    next_tag := tag;
    resets_left := budget;
  end;
endruleset;

-- environment

ruleset tag: tag_t do
  rule "vertex strobe"
  begin
    if !vertex_pending then
      vertex_pending := true;
      vertex_tag := tag;
    endif;
  end;
endruleset;

rule "halt request changes"
begin
  halt := !halt;
end;

rule "rst_n"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := resets_left - 1;
end;

-- enabled edge

ruleset kind: word_kind; choice: buffer_index do
  rule "enabled edge"
  var
    before: array [buffer_index] of buffer_state;
    accept: boolean;
    target: buffer_index;
    released: boolean;
    lost: 0..3;
    strobe: boolean;
    opened: boolean;
    closed: boolean;
    pick: buffer_index;
  begin
    for b: buffer_index do
      before[b] := buffer[b].state;
    endfor;
    lost := 0;
    strobe := false;
    released := false;
    closed := false;

    -- vertex decision
    accept := false;
    if vertex_pending & !halt & !replay_active() then
      for b: buffer_index do
        if buffer[b].state = full & buffer[b].tag = vertex_tag then
          accept := true;
          target := b;
        endif;
      endfor;
    endif;
    vertex_pending := false;
    undefine vertex_tag;

    -- lanes and read pipeline
    for i := LANE_STAGES to 2 by -1 do
      lane[i] := lane[i - 1];
    endfor;
    if read.valid then
      lane[1].valid := true;
      lane[1].set := read.set;
      lane[1].own := read.set;
    else
      clear_pair(lane[1]);
    endif;
    read := capture;
    capture := address;
    if address.valid & address.word < REPLAY_WORDS - 1 then
      address.word := address.word + 1;
    else
      clear_read(address);
    endif;

    -- vertex accepted
    if accept then
      cover "vertex while pairs are in the lanes" exists i: stage_index do lane[i].valid endexists;
      assert buffer[target].age < TAGS "vertex pairs with an older event of the same tag";
      assert !set_in_use(set_select) "operand set rewritten while a pair still uses it";
      buffer_start(target, set_select);
      address.valid := true;
      address.buffer := target;
      address.word := 0;
      address.set := set_select;
      set_select := 1 - set_select;
    endif;

    -- last word captured by the SRAM
    if capture.valid & capture.word = REPLAY_WORDS - 1 then
      buffer_release(capture.buffer);
      released := true;
    endif;

    -- link word
    switch kind
    case first_header, first_last:
      for b: buffer_index do
        if !isundefined(buffer[b].age) & buffer[b].age < TAGS then
          buffer[b].age := buffer[b].age + 1;
        endif;
      endfor;

      -- open event cut
      if link = in_event then
        buffer_discard(link_buffer, lost);
        strobe := true;
      endif;

      -- tag issued again
      for b: buffer_index do
        if buffer[b].state = full & buffer[b].tag = next_tag then
          cover "tag issued again while its event is full" true;
          buffer_discard(b, lost);
          strobe := true;
        endif;
      endfor;

      -- empty buffer, as seen before the edge or freed by the link
      opened := false;
      if !halt then
        for b: buffer_index do
          if buffer[b].state = empty & !(released & before[b] = replaying) & (!opened | b = choice) then
            opened := true;
            pick := b;
          endif;
        endfor;
      endif;

      if opened then
        check_link_write(pick);
        buffer_open(pick, next_tag);
        link := in_event;
        link_buffer := pick;
        if kind = first_last then
          link_close(pick, lost, strobe);
          closed := true;
        endif;
      else
        lost := lost + 1;
        strobe := true;
        if kind = first_last then
          link := waiting;
        else
          link := dropping;
        endif;
        undefine link_buffer;
      endif;
      next_tag := (next_tag + 1) % TAGS;

    case middle:
      switch link
      case in_event:
        check_link_write(link_buffer);
        buffer_write(link_buffer);
      case waiting:
        strobe := true;
        link := discarding;
      case discarding, dropping:
      endswitch;

    case last:
      switch link
      case in_event:
        link_close(link_buffer, lost, strobe);
        closed := true;
      case waiting:
        strobe := true;
        link := discarding;
      case dropping:
        link := waiting;
      case discarding:
      endswitch;
    endswitch;

    cover "vertex at a completion" accept & closed;
    cover "first header at the edge that frees a buffer" released & (kind = first_header | kind = first_last);
    cover "one word loses two events" lost >= 2;
    assert lost = 0 | strobe "event lost without trk_ovf_event";
  end;
endruleset;

-- properties

invariant "at most one full buffer"
  !(buffer[0].state = full & buffer[1].state = full);

invariant "the tag of a full buffer is unique"
  forall b: buffer_index do
    buffer[b].state = full -> buffer[b].age < TAGS
  endforall;

invariant "replay reads its own buffer"
  (address.valid -> buffer[address.buffer].state = replaying & buffer[address.buffer].set = address.set)
  & (capture.valid & capture.word < REPLAY_WORDS - 1
     -> buffer[capture.buffer].state = replaying & buffer[capture.buffer].set = capture.set);

invariant "pair reads its own operand set"
  forall i: stage_index do
    lane[i].valid -> lane[i].set = lane[i].own
  endforall;

invariant "at most one replay"
  !(buffer[0].state = replaying & buffer[1].state = replaying);

cover "two events in the lanes"
  exists i: stage_index do exists j: stage_index do
    lane[i].valid & lane[j].valid & lane[i].own != lane[j].own
  endexists endexists;

liveness "a replay can start"
  exists b: buffer_index do buffer[b].state = replaying endexists;

liveness "the block can drain"
  forall b: buffer_index do buffer[b].state = empty endforall
  & forall i: stage_index do !lane[i].valid endforall
  & !read.valid;
