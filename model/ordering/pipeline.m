const
  SLOTS: 4;
  ADDRESSES: 3;
  WRITES: 4;
  BEATS: 2;
  BLOCKS: 4;
  ISSUE_INTERVAL: 4;
  CIPHER_STAGES: 2;
  FIFO_BLOCKS: 2;
  ADMIT_LOCKOUT: 3;
  ADMIT_MARGIN: 1;
  ADMIT_WINDOW: BEATS + ADMIT_LOCKOUT + ADMIT_MARGIN;
  PLACE_WINDOW: BEATS;

  -- the rules as first written, each one switched on reproduces a counterexample
  BEAT_GAPS: false;
  STOP_SEES_OLD_PORT: false;

type
  slot_t: 0..SLOTS-1;
  pair_t: 0..1;
  address_t: 0..ADDRESSES-1;
  copy_t: 1..WRITES;
  block_t: 0..BLOCKS-1;
  generation_t: 0..1;

  slot_state_t: enum { FREE, RECEIVING, READY, ACTIVE, DRAINING };
  top_state_t: enum { TOP_IDLE, TOP_WAIT, TOP_BEATS };
  lba_kind_t: enum { GOOD, LONG_BAD, SHORT_BAD };
  bus_kind_t: enum { BUS_PROBE, BUS_BEAT };
  word_kind_t: enum { DATA, ABORT, CANCEL };

  slot_context_t: record
    state: slot_state_t;
    address: address_t;
    copy: copy_t;
    held: boolean;
    rearmed: boolean;
    generation: generation_t;
    next_block: 0..BLOCKS;
    offered: boolean;
    forced: boolean;
    gapped: boolean;
  end;

  tag_t: record
    slot: slot_t;
    generation: generation_t;
    block: block_t;
    copy: copy_t;
    address: address_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
  end;

  bus_t: record
    valid: boolean;
    kind: bus_kind_t;
    address: address_t;
    first: boolean;
    last: boolean;
    bad: boolean;
  end;

  word_t: record
    valid: boolean;
    kind: word_kind_t;
    address: address_t;
    copy: copy_t;
    slot: slot_t;
    block: block_t;
    rearmed: boolean;
    frees: boolean;
    live: boolean;
  end;

var
  -- top: ingress queue head and branch registers
  top_state: top_state_t;
  top_address: address_t;
  top_kind: lba_kind_t;
  top_beat: 0..BEATS;
  writes: 0..WRITES;
  lockout: 0..ADMIT_LOCKOUT;
  admit_seen: boolean;
  bus: bus_t;

  -- slice
  slots: array [slot_t] of slot_context_t;
  order: array [0..SLOTS-1] of slot_t;
  order_count: 0..SLOTS;
  receiving: slot_t;
  receiving_valid: boolean;
  copies: 0..WRITES;
  phase: 0..ISSUE_INTERVAL-1;
  cipher: array [0..CIPHER_STAGES-1] of stage_t;
  fifo: array [0..FIFO_BLOCKS-1] of tag_t;
  fifo_count: 0..FIFO_BLOCKS;
  port: word_t;
  behind: word_t;
  rewound: word_t;
  control: word_t;
  admit_register: boolean;

  -- channel controller
  open_copy: copy_t;
  open_address: address_t;
  open_block: 0..BLOCKS;
  open_valid: boolean;
  delivered: array [address_t] of 0..WRITES;
  undo_delivered: 0..WRITES;
  undo_address: address_t;
  undo_valid: boolean;
  last_started: 0..WRITES;

  -- observers
  newest: array [address_t] of 0..WRITES;
  disturbed: boolean;

-- slot table helpers

function live(s: slot_t): boolean;
begin
  return slots[s].state != FREE;
end;

function startable(s: slot_t): boolean;
begin
  return slots[s].state = READY & !slots[s].held;
end;

procedure clear_slot(var slot: slot_context_t);
begin
  slot.state := FREE;
  undefine slot.address;
  undefine slot.copy;
  slot.held := false;
  slot.rearmed := false;
  undefine slot.generation;
  slot.next_block := 0;
  slot.offered := false;
  slot.forced := false;
  slot.gapped := false;
end;

procedure order_remove(s: slot_t);
var position: 0..SLOTS;
begin
  position := SLOTS;
  for i: 0..SLOTS-1 do
    if i < order_count & position = SLOTS then
      if order[i] = s then position := i; endif;
    endif;
  endfor;
  assert position < SLOTS "slot missing from the order queue";
  for i: 0..SLOTS-2 do
    if i >= position & i+1 < order_count then order[i] := order[i+1]; endif;
  endfor;
  undefine order[order_count-1];
  order_count := order_count - 1;
end;

procedure order_append(s: slot_t);
begin
  assert order_count < SLOTS "order queue overflow";
  order[order_count] := s;
  order_count := order_count + 1;
end;

function active_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if slots[s].state = ACTIVE then return s; endif;
  endfor;
  return SLOTS;
end;

function first_startable(): 0..SLOTS;
begin
  for i: 0..SLOTS-1 do
    if i < order_count then
      if startable(order[i]) then return order[i]; endif;
    endif;
  endfor;
  return SLOTS;
end;

function next_in_line(): 0..SLOTS;
begin
  if first_startable() < SLOTS then return first_startable(); endif;
  if receiving_valid then return receiving; endif;
  return SLOTS;
end;

function issue_left(): 0..BLOCKS*ISSUE_INTERVAL;
var a: 0..SLOTS;
begin
  a := active_slot();
  if a = SLOTS then return 0; endif;
  return (BLOCKS - slots[a].next_block) * ISSUE_INTERVAL;
end;

function pair_has_free(p: pair_t): boolean;
begin
  return slots[2*p].state = FREE | slots[2*p+1].state = FREE;
end;

function pair_read(p: pair_t): boolean;
begin
  return slots[2*p].state = ACTIVE | slots[2*p+1].state = ACTIVE;
end;

function pair_has_ready(p: pair_t): boolean;
begin
  return slots[2*p].state = READY | slots[2*p+1].state = READY;
end;

function pair_clear(p: pair_t; window: 0..BLOCKS*ISSUE_INTERVAL+ADMIT_WINDOW): boolean;
var n: 0..SLOTS;
begin
  n := next_in_line();
  return pair_has_free(p) & !pair_read(p)
         & !(n < SLOTS & n / 2 = p & issue_left() < window);
end;

function admit_ok(): boolean;
begin
  return pair_clear(0, ADMIT_WINDOW) | pair_clear(1, ADMIT_WINDOW);
end;

function free_slot_of(p: pair_t): slot_t;
begin
  if slots[2*p].state = FREE then return 2*p; endif;
  return 2*p+1;
end;

function cipher_holds(s: slot_t): boolean;
begin
  return exists i: 0..CIPHER_STAGES-1 do cipher[i].valid & cipher[i].tag.slot = s endexists;
end;

function tag_current(t: tag_t): boolean;
begin
  return (slots[t.slot].state = ACTIVE | slots[t.slot].state = DRAINING) & !slots[t.slot].held
         & slots[t.slot].generation = t.generation;
end;

function words_in_flight(): 0..CIPHER_STAGES;
var count: 0..CIPHER_STAGES;
begin
  count := 0;
  for i: 0..CIPHER_STAGES-1 do
    if cipher[i].valid then count := count + 1; endif;
  endfor;
  return count;
end;

-- channel controller
function cancel_pending(c: copy_t): boolean;
begin
  return (control.valid & control.kind = CANCEL & control.copy = c)
         | (behind.valid & behind.kind = CANCEL & behind.copy = c);
end;

procedure channel_takes(w: word_t);
begin
  switch w.kind
  case CANCEL:
    assert !open_valid "cancel frame inside an open frame";
    assert undo_valid & undo_address = w.address "cancel frame without a frame to cancel";
    delivered[w.address] := undo_delivered;
    undo_valid := false;
    undefine undo_address;
    undo_delivered := 0;
  case ABORT:
    assert open_valid & open_address = w.address "abort word without an open frame";
    open_valid := false;
    undefine open_copy;
    undefine open_address;
    open_block := 0;
  case DATA:
    if w.block = 0 then
      assert !open_valid "frame cut without an abort word";
      assert w.rearmed | w.copy > last_started "frame out of acceptance order";
      if w.copy > last_started then last_started := w.copy; endif;
      open_valid := true;
      open_copy := w.copy;
      open_address := w.address;
      open_block := 0;
      undo_valid := false;
      undefine undo_address;
      undo_delivered := 0;
    endif;
    assert open_valid & open_copy = w.copy & open_block = w.block "word outside its frame";
    open_block := open_block + 1;
    if w.block = BLOCKS-1 then
      assert w.copy > delivered[w.address] "older copy delivered after a newer one";
      assert w.copy >= newest[w.address] | cancel_pending(w.copy)
             "stale copy delivered without a cancel frame";
      undo_delivered := delivered[w.address];
      undo_address := w.address;
      undo_valid := true;
      delivered[w.address] := w.copy;
      open_valid := false;
      undefine open_copy;
      undefine open_address;
      open_block := 0;
    endif;
  endswitch;
end;

-- one clock cycle

function top_choice_ok(choice: 0..3): boolean;
begin
  switch top_state
  case TOP_IDLE:
    return choice = 0 | (writes < WRITES & choice <= ADDRESSES);
  case TOP_WAIT:
    if lockout = 0 & admit_seen then return choice <= 2; endif;
    return choice = 0;
  case TOP_BEATS:
    return choice = 0 | (BEAT_GAPS & choice = 1);
  endswitch;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.kind;
  undefine w.address;
  undefine w.copy;
  undefine w.slot;
  undefine w.block;
  undefine w.rearmed;
  undefine w.frees;
  undefine w.live;
end;

procedure make_control(var w: word_t; kind: word_kind_t; s: slot_t);
begin
  w.valid := true;
  w.kind := kind;
  w.address := slots[s].address;
  w.copy := slots[s].copy;
  w.slot := s;
  w.block := 0;
  w.rearmed := false;
  w.frees := false;
  w.live := false;
end;

-- serializer word queue

procedure show(var w: word_t);
begin
  if w.valid & w.kind = DATA & w.live then
    slots[w.slot].offered := true;
  endif;
end;

procedure stop_words(s: slot_t);
begin
  assert !control.valid "second mark before the first was loaded";
  if port.valid & port.kind = DATA & port.live & port.slot = s then
    if port.block = BLOCKS-1 then
      make_control(control, CANCEL, s);
    else
      make_control(control, ABORT, s);
    endif;
    port.live := false;
    port.frees := false;
    if behind.valid then
      if behind.kind = DATA & behind.slot != s then
        assert !rewound.valid "second word taken back";
        rewound := behind;
      endif;
      clear_word(behind);
    endif;
  else
    if behind.valid & behind.kind = DATA & behind.slot = s then
      clear_word(behind);
    endif;
    if slots[s].offered then
      make_control(control, ABORT, s);
    endif;
  endif;
  if rewound.valid & rewound.slot = s then
    clear_word(rewound);
  endif;
end;


ruleset ready: boolean; choice: 0..3 do
  rule "clock"
    top_choice_ok(choice)
  ==>
  var handshake: boolean;
  var probing: boolean;
  var room: boolean;
  var issued: boolean;
  var blocked: boolean;
  var out: stage_t;
  var a: 0..SLOTS;
  var n: 0..SLOTS;
  var write_pair: 0..2;
  var chosen: slot_t;
  var next_bus: bus_t;
  var admit_next: boolean;
  var source: word_t;
  begin
    admit_next := admit_ok();

    -- stop at the rewrite point, on the words of this cycle
    probing := bus.valid & bus.kind = BUS_PROBE;
    if probing then
      for s: slot_t do
        if live(s) then
          if slots[s].address = bus.address & (slots[s].state = ACTIVE | slots[s].state = DRAINING) then
            stop_words(s);
          endif;
        endif;
      endfor;
    endif;

    -- channel handshake
    room := !behind.valid;
    handshake := port.valid & ready;
    if handshake then
      channel_takes(port);
      if port.kind = DATA & port.frees then
        assert slots[port.slot].state = DRAINING & !slots[port.slot].held "last word frees a slot that is not draining";
        order_remove(port.slot);
        clear_slot(slots[port.slot]);
      endif;
      port := behind;
      clear_word(behind);
      show(port);
    endif;

    -- serializer load, none at the rewrite point
    if room & (!probing | STOP_SEES_OLD_PORT) then
      clear_word(source);
      if control.valid then
        source := control;
        clear_word(control);
      elsif rewound.valid then
        source := rewound;
        clear_word(rewound);
      elsif fifo_count > 0 then
        source.valid := true;
        source.kind := DATA;
        source.address := fifo[0].address;
        source.copy := fifo[0].copy;
        source.slot := fifo[0].slot;
        source.block := fifo[0].block;
        source.rearmed := slots[fifo[0].slot].rearmed;
        source.frees := fifo[0].block = BLOCKS-1;
        source.live := true;
        for i: 0..FIFO_BLOCKS-2 do fifo[i] := fifo[i+1]; endfor;
        undefine fifo[FIFO_BLOCKS-1];
        fifo_count := fifo_count - 1;
      endif;
      if source.valid then
        if port.valid then
          behind := source;
        else
          port := source;
          show(port);
        endif;
      endif;
    endif;

    -- cipher output, stale blocks dropped by their tag
    out := cipher[CIPHER_STAGES-1];
    for i := CIPHER_STAGES-1 to 1 by -1 do cipher[i] := cipher[i-1]; endfor;
    cipher[0].valid := false;
    undefine cipher[0].tag;
    if out.valid then
      if tag_current(out.tag) then
        assert fifo_count < FIFO_BLOCKS "output FIFO overflow";
        fifo[fifo_count] := out.tag;
        fifo_count := fifo_count + 1;
      endif;
    endif;

    -- ingress write into the bank pair
    write_pair := 2;
    if bus.valid & bus.kind = BUS_BEAT then
      if bus.first then
        assert !receiving_valid "header while an LBA is received";
        assert exists s: slot_t do slots[s].state = FREE endexists "header with no free slot";
        if pair_clear(0, PLACE_WINDOW) & (!pair_clear(1, PLACE_WINDOW) | !pair_has_ready(0) | pair_has_ready(1)) then
          chosen := free_slot_of(0);
        elsif pair_clear(1, PLACE_WINDOW) then
          chosen := free_slot_of(1);
        elsif pair_has_free(0) & !pair_read(0) then
          chosen := free_slot_of(0);
        elsif pair_has_free(1) & !pair_read(1) then
          chosen := free_slot_of(1);
        else
          chosen := pair_has_free(0) ? free_slot_of(0) : free_slot_of(1);
        endif;
        slots[chosen].forced := !pair_clear(chosen / 2, PLACE_WINDOW);
        assert !slots[chosen].forced | disturbed "LBA placed in a pair that is read soon";
        disturbed := false;
        slots[chosen].state := RECEIVING;
        slots[chosen].address := bus.address;
        copies := copies + 1;
        slots[chosen].copy := copies;
        slots[chosen].generation := 0;
        receiving := chosen;
        receiving_valid := true;
      endif;
      assert receiving_valid "beat with no LBA received";
      write_pair := receiving / 2;
    elsif receiving_valid then
      slots[receiving].gapped := true;
    endif;

    -- issue
    issued := false;
    blocked := false;
    a := active_slot();
    if a < SLOTS & phase = 0 then
      if (FIFO_BLOCKS - fifo_count) - words_in_flight() > 0 then
        if write_pair = a / 2 then
          blocked := true;
          assert slots[receiving].forced | slots[receiving].gapped "bank read blocked by a write";
        else
          cipher[0].valid := true;
          cipher[0].tag.slot := a;
          cipher[0].tag.generation := slots[a].generation;
          cipher[0].tag.block := slots[a].next_block;
          cipher[0].tag.copy := slots[a].copy;
          cipher[0].tag.address := slots[a].address;
          slots[a].next_block := slots[a].next_block + 1;
          if slots[a].next_block = BLOCKS then slots[a].state := DRAINING; endif;
          phase := ISSUE_INTERVAL - 1;
          issued := true;
        endif;
      endif;
    elsif phase > 0 then
      phase := phase - 1;
    endif;
    if active_slot() = SLOTS then
      n := first_startable();
      if n < SLOTS then
        if !cipher_holds(n) then
          slots[n].state := ACTIVE;
          slots[n].generation := 1 - slots[n].generation;
          slots[n].next_block := 0;
          slots[n].offered := false;
          phase := 0;
        endif;
      endif;
    endif;

    -- probe: hold every live copy of the address and stop its frame
    if bus.valid & bus.kind = BUS_PROBE then
      assert !receiving_valid "probe while an LBA is received";
      for s: slot_t do
        if live(s) then
          if slots[s].address = bus.address then
            disturbed := true;
            slots[s].held := true;
            if slots[s].state = ACTIVE | slots[s].state = DRAINING then
              for i := FIFO_BLOCKS-1 to 0 by -1 do
                if i < fifo_count then
                  if fifo[i].slot = s then
                    for k: 0..FIFO_BLOCKS-2 do
                      if k >= i then fifo[k] := fifo[k+1]; endif;
                    endfor;
                    undefine fifo[FIFO_BLOCKS-1];
                    fifo_count := fifo_count - 1;
                  endif;
                endif;
              endfor;
              slots[s].state := READY;
              slots[s].next_block := 0;
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- last beat: replace or re-arm
    if bus.valid & bus.kind = BUS_BEAT & bus.last then
      if bus.bad then
        for s: slot_t do
          if slots[s].held then
            slots[s].held := false;
            slots[s].rearmed := true;
            disturbed := true;
          endif;
        endfor;
        clear_slot(slots[receiving]);
      else
        for s: slot_t do
          if slots[s].held then
            order_remove(s);
            clear_slot(slots[s]);
          endif;
        endfor;
        slots[receiving].state := READY;
        order_append(receiving);
        newest[slots[receiving].address] := slots[receiving].copy;
      endif;
      receiving_valid := false;
      undefine receiving;
    endif;

    -- top: probe, header and beats
    next_bus.valid := false;
    undefine next_bus.kind;
    undefine next_bus.address;
    undefine next_bus.first;
    undefine next_bus.last;
    undefine next_bus.bad;
    switch top_state
    case TOP_IDLE:
      if choice > 0 then
        top_address := choice - 1;
        top_state := TOP_WAIT;
        next_bus.valid := true;
        next_bus.kind := BUS_PROBE;
        next_bus.address := top_address;
      endif;
    case TOP_WAIT:
      if lockout = 0 & admit_seen then
        top_kind := choice = 0 ? GOOD : (choice = 1 ? LONG_BAD : SHORT_BAD);
        next_bus.valid := true;
        next_bus.kind := BUS_BEAT;
        next_bus.address := top_address;
        next_bus.first := true;
        next_bus.last := top_kind = SHORT_BAD;
        next_bus.bad := top_kind = SHORT_BAD;
        writes := writes + 1;
        lockout := ADMIT_LOCKOUT;
        top_beat := 1;
        top_state := top_kind = SHORT_BAD ? TOP_IDLE : TOP_BEATS;
      endif;
    case TOP_BEATS:
      if choice = 0 then
        next_bus.valid := true;
        next_bus.kind := BUS_BEAT;
        next_bus.address := top_address;
        next_bus.first := false;
        next_bus.last := top_beat = BEATS-1;
        next_bus.bad := top_beat = BEATS-1 & top_kind = LONG_BAD;
        top_beat := top_beat + 1;
        if top_beat = BEATS then top_state := TOP_IDLE; endif;
      endif;
    endswitch;
    if top_state = TOP_IDLE then
      undefine top_address;
      undefine top_kind;
      top_beat := 0;
    endif;
    if lockout > 0 & !(next_bus.valid & next_bus.kind = BUS_BEAT & next_bus.first) then
      lockout := lockout - 1;
    endif;
    bus := next_bus;

    -- registered admission, seen by the top one cycle later
    admit_seen := admit_register;
    admit_register := admit_next;
  end;
end;

-- end of the run

function finished(): boolean;
begin
  return writes = WRITES & top_state = TOP_IDLE & !bus.valid & !receiving_valid
         & fifo_count = 0 & !port.valid & !behind.valid & !rewound.valid & !control.valid
         & (forall i: 0..CIPHER_STAGES-1 do !cipher[i].valid endforall)
         & (forall s: slot_t do slots[s].state = FREE endforall);
end;

startstate "reset"
begin
  top_state := TOP_IDLE;
  undefine top_address;
  undefine top_kind;
  top_beat := 0;
  writes := 0;
  lockout := 0;
  admit_seen := false;
  bus.valid := false;
  undefine bus.kind;
  undefine bus.address;
  undefine bus.first;
  undefine bus.last;
  undefine bus.bad;
  for s: slot_t do clear_slot(slots[s]); endfor;
  undefine order;
  order_count := 0;
  undefine receiving;
  receiving_valid := false;
  copies := 0;
  phase := 0;
  for i: 0..CIPHER_STAGES-1 do
    cipher[i].valid := false;
    undefine cipher[i].tag;
  endfor;
  undefine fifo;
  fifo_count := 0;
  clear_word(port);
  clear_word(behind);
  clear_word(rewound);
  clear_word(control);
  admit_register := false;
  undefine open_copy;
  undefine open_address;
  open_block := 0;
  open_valid := false;
  for a: address_t do delivered[a] := 0; newest[a] := 0; endfor;
  undo_delivered := 0;
  undefine undo_address;
  undo_valid := false;
  last_started := 0;
  disturbed := false;
end;

-- properties

invariant "one live copy per address"
  forall s: slot_t do forall t: slot_t do
    (s != t & live(s) & live(t) & !slots[s].held & !slots[t].held) -> slots[s].address != slots[t].address
  endforall endforall;

invariant "at most one slot issues"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].state = ACTIVE) -> slots[t].state != ACTIVE
  endforall endforall;

invariant "last good copy delivered"
  finished() -> forall a: address_t do delivered[a] = newest[a] endforall;

liveness "run completes"
  finished();
