-- ---------------------------------------------------------------------------
-- tag_slot.m   Tag, slot, cancel and completion protocol
-- ---------------------------------------------------------------------------

const
  QP_COUNT      : 2;
  TAG_COUNT     : 3;
  SLOT_COUNT    : 3;
  MAX_READ      : 2;
  STACK_DEPTH   : 3;
  SKID_DEPTH    : 1;
  LOOKUP_DEPTH  : 1;
  MISS_REGS     : 1;
  OUT_DEPTH     : 2;
  POSTED        : 3;
  POSTED_QP1    : 2;
  TAG_RESERVE   : 1;

  -- Design rules under test. Each is set false only in a variant that
  -- must fail, to show that the rule is needed.
  GEN_CHECK     : true;
  REALLOC_GUARD : true;
  MISS_WAIT     : true;
  STACK_KEEPS   : true;
  ISSUE_FENCE   : true;
  PROMOTE_WAIT  : true;
  FREE_EDGE     : true;

type
  Qp        : 0..QP_COUNT-1;
  Tag       : scalarset(TAG_COUNT);
  Slot      : scalarset(SLOT_COUNT);
  Gen       : 0..1;
  Index     : 0..POSTED;
  Desc      : 0..QP_COUNT*POSTED-1;
  Miss      : 1..MISS_REGS;
  MissRef   : 0..MISS_REGS;
  Beat      : 0..MAX_READ-1;
  Count     : 1..MAX_READ;
  Position  : 0..SLOT_COUNT-1;
  Length    : 0..SLOT_COUNT;
  Output    : 0..QP_COUNT+1;

  SlotState : enum { S_FREE, S_WAIT, S_DATA };
  XlatState : enum { X_NONE, X_LOOK, X_MISS, X_UNTR, X_DONE };
  TagState  : enum { T_FREE, T_ISSUED, T_READ, T_CANCELLED, T_XLAT };

  -- A free slot keeps only its free-map bit, generation and miss record
  SlotEntry : record
    state : SlotState;
    free  : boolean;
    gen   : Gen;
    owner : Qp;
    index : Index;
    first : Index;
    spec  : boolean;
    head  : boolean;
    data  : Desc;
    xlat  : XlatState;
    xid   : Desc;
    wait  : MissRef;
  end;

  TagEntry : record
    state : TagState;
    qp    : Qp;
    first : Index;
    count : Count;
    beat  : Beat;
    slot  : array [Beat] of Slot;
    gen   : array [Beat] of Gen;
    miss  : Miss;
  end;

  Event : record
    slot : Slot;
    gen  : Gen;
    data : Desc;
  end;

  Fetch : record
    qp    : Qp;
    first : Index;
    count : Count;
    live  : boolean;
    tag   : Tag;
  end;

  MissReg : record
    busy : boolean;
    slot : Slot;
    gen  : Gen;
    data : Desc;
  end;

  -- Read issued in one cycle and written to its slots at the next edge
  Allocation : record
    valid  : boolean;
    fresh  : boolean;
    qp     : Qp;
    first  : Index;
    count  : Count;
    slot   : array [Beat] of Slot;
    linked : boolean;
    spec   : boolean;
    tag    : Tag;
  end;

  -- Speculative read named by a promotion or a cancel
  ReadRef : record
    valid : boolean;
    qp    : Qp;
    first : Index;
    count : Count;
  end;

  HeadEvent : record
    valid : boolean;
    slot  : Slot;
  end;

var
  fi           : array [Qp] of Index;
  di           : array [Qp] of Index;
  list         : array [Qp] of array [Position] of Slot;
  listed       : array [Qp] of Length;
  slots        : array [Slot] of SlotEntry;
  tags         : array [Tag] of TagEntry;
  stack        : array [0..STACK_DEPTH-1] of Fetch;
  depth        : 0..STACK_DEPTH;
  skid         : array [0..SKID_DEPTH-1] of Event;
  skid_count   : 0..SKID_DEPTH;
  lookup       : array [0..LOOKUP_DEPTH-1] of Event;
  lookup_count : 0..LOOKUP_DEPTH;
  miss         : array [Miss] of MissReg;
  alloc        : Allocation;
  output       : array [0..OUT_DEPTH-1] of Slot;
  out_count    : 0..OUT_DEPTH;
  head_event   : HeadEvent;
  promote      : ReadRef;
  cancel       : ReadRef;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function desc(q : Qp; i : Index) : Desc;
begin
  return q * POSTED + i;
end;

function posted(q : Qp) : Index;
begin
  if q = 0 then
    return POSTED;
  endif;
  return POSTED_QP1;
end;

-- Free tags hold no state and nothing refers to them, so taking the first
-- one loses no behaviour under tag symmetry.
function first_free_tag() : Tag;
begin
  for t : Tag do
    if tags[t].state = T_FREE then
      return t;
    endif;
  endfor;
  error "no free tag";
end;

function free_tags() : 0..TAG_COUNT;
var n : 0..TAG_COUNT;
begin
  n := 0;
  for t : Tag do
    if tags[t].state = T_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_slots() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for s : Slot do
    if slots[s].free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A freed slot is held back while a skid entry or lookup still names it
-- with the other generation, because one more allocation would make the
-- stale event match again.
function allocatable(s : Slot) : boolean;
begin
  if !slots[s].free then
    return false;
  endif;
  if REALLOC_GUARD then
    for k := 0 to SKID_DEPTH-1 do
      if k < skid_count then
        if skid[k].slot = s & skid[k].gen != slots[s].gen then
          return false;
        endif;
      endif;
    endfor;
    for k := 0 to LOOKUP_DEPTH-1 do
      if k < lookup_count then
        if lookup[k].slot = s & lookup[k].gen != slots[s].gen then
          return false;
        endif;
      endif;
    endfor;
  endif;
  return true;
end;

function current(e : Event) : boolean;
begin
  if slots[e.slot].state = S_FREE then
    return false;
  endif;
  return !GEN_CHECK | slots[e.slot].gen = e.gen;
end;

function miss_free() : boolean;
begin
  return exists m : Miss do !miss[m].busy endexists;
end;

function claimed(s : Slot) : boolean;
begin
  return exists k : 0..OUT_DEPTH-1 do k < out_count & output[k] = s endexists;
end;

function position(s : Slot) : Position;
begin
  for k := 0 to SLOT_COUNT-1 do
    if k < listed[slots[s].owner] then
      if list[slots[s].owner][k] = s then
        return k;
      endif;
    endif;
  endfor;
  error "busy slot is in no list";
end;

-- Head slot of a QP that the output can claim, if any
function claimable(q : Qp) : boolean;
begin
  return exists k : Position do
    k < listed[q]
    & slots[list[q][k]].head
    & slots[list[q][k]].state = S_DATA
    & slots[list[q][k]].xlat = X_DONE
    & !claimed(list[q][k])
  endexists;
end;

function claim_slot(q : Qp) : Slot;
begin
  for k := 0 to SLOT_COUNT-1 do
    if k < listed[q] then
      if slots[list[q][k]].head
         & slots[list[q][k]].state = S_DATA
         & slots[list[q][k]].xlat = X_DONE
         & !claimed(list[q][k]) then
        return list[q][k];
      endif;
    endif;
  endfor;
  error "no claimable slot";
end;

-- A cancel is requested by a demand read that finds no free slot at all
function cancel_wanted() : boolean;
begin
  return depth > 0
    & free_slots() = 0
    & exists q : Qp do fi[q] = di[q] & fi[q] < posted(q) endexists;
end;

function same_read(s : Slot; r : ReadRef) : boolean;
begin
  return slots[s].state != S_FREE & slots[s].spec
    & slots[s].owner = r.qp & slots[s].first = r.first;
end;

-- ---------------------------------------------------------------------------
-- Slot, stack and queue updates
-- ---------------------------------------------------------------------------

procedure release(s : Slot);
begin
  slots[s].state := S_FREE;
  slots[s].free  := true;
  slots[s].wait  := 0;
  slots[s].spec  := false;
  slots[s].head  := false;
  undefine slots[s].owner;
  undefine slots[s].index;
  undefine slots[s].first;
  undefine slots[s].data;
  undefine slots[s].xlat;
  undefine slots[s].xid;
end;

procedure free_tag(t : Tag);
begin
  -- The tag can be reissued in the next cycle, so every stack reference
  -- to it is cleared with it.
  for k := 0 to STACK_DEPTH-1 do
    if k < depth then
      if stack[k].live then
        if stack[k].tag = t then
          stack[k].live := false;
          undefine stack[k].tag;
        endif;
      endif;
    endif;
  endfor;
  undefine tags[t];
  tags[t].state := T_FREE;
end;

procedure stack_remove(k : 0..STACK_DEPTH-1);
begin
  for j := k to STACK_DEPTH-2 do
    if j + 1 < depth then
      stack[j] := stack[j + 1];
    endif;
  endfor;
  undefine stack[depth - 1];
  depth := depth - 1;
end;

procedure stack_remove_read(q : Qp; f : Index);
begin
  for j := STACK_DEPTH-1 to 0 by -1 do
    if j < depth then
      if stack[j].qp = q & stack[j].first = f then
        stack_remove(j);
      endif;
    endif;
  endfor;
end;

procedure push_lookup(s : Slot; g : Gen; d : Desc);
begin
  lookup[lookup_count].slot := s;
  lookup[lookup_count].gen  := g;
  lookup[lookup_count].data := d;
  lookup_count := lookup_count + 1;
end;

procedure pop_lookup();
begin
  for k := 0 to LOOKUP_DEPTH-1 do
    if k + 1 < lookup_count then
      lookup[k] := lookup[k + 1];
    endif;
  endfor;
  undefine lookup[lookup_count - 1];
  lookup_count := lookup_count - 1;
end;

procedure pop_skid();
begin
  for k := 0 to SKID_DEPTH-1 do
    if k + 1 < skid_count then
      skid[k] := skid[k + 1];
    endif;
  endfor;
  undefine skid[skid_count - 1];
  skid_count := skid_count - 1;
end;

procedure fill(m : Miss);
var s : Slot;
begin
  if MISS_WAIT then
    for x : Slot do
      if slots[x].wait = m then
        assert slots[x].state = S_DATA & slots[x].xlat = X_MISS
          "fill wakes a slot that is not waiting for a fill";
        slots[x].xlat := X_DONE;
        slots[x].xid  := miss[m].data;
        slots[x].wait := 0;
      endif;
    endfor;
  else
    s := miss[m].slot;
    if slots[s].state = S_DATA then
      if slots[s].gen = miss[m].gen
         & (slots[s].xlat = X_MISS | slots[s].xlat = X_UNTR) then
        slots[s].xlat := X_DONE;
        slots[s].xid  := miss[m].data;
      endif;
    endif;
  endif;
  undefine miss[m];
  miss[m].busy := false;
end;

-- Write register: the slots of last cycle's read take their state, join
-- the tail of the QP's list, and a speculative read is pushed.
procedure write_allocation();
var q : Qp;
    s : Slot;
    t : Tag;
begin
  q := alloc.qp;
  t := alloc.tag;
  for k := 0 to MAX_READ-1 do
    if k < alloc.count then
      s := alloc.slot[k];
      assert slots[s].state = S_FREE "allocation writes a slot that is in use";
      slots[s].state := S_WAIT;
      slots[s].gen   := 1 - slots[s].gen;
      slots[s].owner := q;
      slots[s].index := alloc.first + k;
      slots[s].first := alloc.first;
      slots[s].spec  := alloc.spec;
      slots[s].head  := k = 0 & !alloc.linked;
      slots[s].xlat  := X_NONE;
      slots[s].wait  := 0;
      list[q][listed[q]] := s;
      listed[q] := listed[q] + 1;
      tags[t].slot[k] := s;
      tags[t].gen[k]  := slots[s].gen;
    endif;
  endfor;
  tags[t].state := T_READ;

  if alloc.spec then
    stack[depth].qp    := q;
    stack[depth].first := alloc.first;
    stack[depth].count := alloc.count;
    stack[depth].live  := true;
    stack[depth].tag   := t;
    depth := depth + 1;
  endif;

  undefine alloc;
  alloc.valid := false;
end;

-- Registered cancel: the broadcast frees every speculative slot of the
-- victim, which must be the last slots of its QP's list.
procedure apply_cancel();
var p     : Qp;
    freed : Length;
begin
  p := cancel.qp;
  freed := 0;
  for s : Slot do
    if same_read(s, cancel) then
      assert !claimed(s) "cancel frees a slot that the output has claimed";
      assert position(s) >= listed[p] - cancel.count
        "cancel frees a slot that is not at the tail of its QP";
      release(s);
      freed := freed + 1;
    endif;
  endfor;
  assert freed = cancel.count "cancel frees another number of slots than its read holds";
  for k := 0 to SLOT_COUNT-1 do
    if k >= listed[p] - cancel.count & k < listed[p] then
      undefine list[p][k];
    endif;
  endfor;
  listed[p] := listed[p] - cancel.count;
end;

-- ---------------------------------------------------------------------------
-- Fetch issue
-- ---------------------------------------------------------------------------

-- A read takes its tag and slots in its issue cycle and is written at the
-- next edge, so one read is in the write register at a time. The tail it
-- links to is the last slot listed for its QP. Other QPs may issue in the
-- cycle after a cancel decision, which the scheduler never does, so that
-- the free edge of the cancel is checked without that fence.
ruleset q : Qp; n : Count; a : Slot; b : Slot do
  rule "fetch issue"
    !alloc.valid
    & !(cancel.valid & cancel.qp = q)
    & (n = 1 -> a = b)
    & (n = 2 -> a != b)
    & fi[q] + n <= posted(q)
    & (fi[q] = di[q] | depth < STACK_DEPTH)
    & allocatable(a)
    & (n = 2 -> allocatable(b))
    & free_tags() > (fi[q] = di[q] ? 0 : TAG_RESERVE)
  ==>
  var t : Tag;
  begin
    -- The host sees the read after the write edge, so no beat names the
    -- tag before then.
    t := first_free_tag();
    tags[t].state := T_ISSUED;
    tags[t].qp    := q;
    tags[t].first := fi[q];
    tags[t].count := n;
    tags[t].beat  := 0;

    alloc.valid   := true;
    alloc.fresh   := true;
    alloc.qp      := q;
    alloc.first   := fi[q];
    alloc.count   := n;
    alloc.slot[0] := a;
    slots[a].free := false;
    if n = 2 then
      alloc.slot[1] := b;
      slots[b].free := false;
    endif;
    alloc.linked  := listed[q] > 0;
    alloc.spec    := fi[q] != di[q] & listed[q] > 0;
    alloc.tag     := t;

    fi[q] := fi[q] + n;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Completions
-- ---------------------------------------------------------------------------

-- Beats of one tag arrive in order, beats of different tags interleave.
-- A beat of a cancelled tag is dropped, and its last beat frees the tag.
ruleset t : Tag do
  rule "completion beat"
    (tags[t].state = T_READ | tags[t].state = T_CANCELLED)
    & skid_count < SKID_DEPTH
  ==>
  var k    : Beat;
      last : boolean;
  begin
    k := tags[t].beat;
    last := k + 1 = tags[t].count;

    if tags[t].state = T_READ then
      skid[skid_count].slot := tags[t].slot[k];
      skid[skid_count].gen  := tags[t].gen[k];
      skid[skid_count].data := desc(tags[t].qp, tags[t].first + k);
      skid_count := skid_count + 1;
    endif;

    if last then
      if !STACK_KEEPS & tags[t].state = T_READ then
        for j := STACK_DEPTH-1 to 0 by -1 do
          if j < depth then
            if stack[j].live then
              if stack[j].tag = t then
                stack_remove(j);
              endif;
            endif;
          endif;
        endfor;
      endif;
      free_tag(t);
    else
      tags[t].beat := k + 1;
    endif;
  endrule;
endruleset;

ruleset t : Tag do
  rule "table read completion"
    tags[t].state = T_XLAT
  ==>
  begin
    fill(tags[t].miss);
    free_tag(t);
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Buffer write and translation
-- ---------------------------------------------------------------------------

rule "skid drain"
  skid_count > 0 & lookup_count < LOOKUP_DEPTH
==>
var e : Event;
begin
  e := skid[0];
  pop_skid();
  if current(e) then
    assert slots[e.slot].state = S_WAIT "buffer row written twice";
    slots[e.slot].state := S_DATA;
    slots[e.slot].data  := e.data;
    slots[e.slot].xlat  := X_LOOK;
    push_lookup(e.slot, slots[e.slot].gen, e.data);
  endif;
endrule;

rule "lookup hit"
  lookup_count > 0 & current(lookup[0])
==>
var e : Event;
begin
  e := lookup[0];
  pop_lookup();
  assert slots[e.slot].xlat = X_LOOK "lookup result for a slot not looking up";
  slots[e.slot].xlat := X_DONE;
  slots[e.slot].xid  := e.data;
endrule;

ruleset m : Miss do
  rule "lookup miss"
    lookup_count > 0 & current(lookup[0])
    & !miss[m].busy & free_tags() > 0
  ==>
  var e : Event;
      t : Tag;
  begin
    t := first_free_tag();
    e := lookup[0];
    pop_lookup();
    assert slots[e.slot].xlat = X_LOOK "lookup result for a slot not looking up";
    miss[m].busy := true;
    miss[m].slot := e.slot;
    miss[m].gen  := e.gen;
    miss[m].data := e.data;
    tags[t].state := T_XLAT;
    tags[t].miss  := m;
    slots[e.slot].xlat := X_MISS;
    if MISS_WAIT then
      slots[e.slot].wait := m;
    endif;
  endrule;
endruleset;

rule "lookup miss untranslated"
  lookup_count > 0 & current(lookup[0])
  & (!miss_free() | free_tags() = 0)
==>
var e : Event;
begin
  e := lookup[0];
  pop_lookup();
  assert slots[e.slot].xlat = X_LOOK "lookup result for a slot not looking up";
  slots[e.slot].xlat := X_UNTR;
endrule;

rule "lookup stale"
  lookup_count > 0 & !current(lookup[0])
==>
begin
  pop_lookup();
endrule;

ruleset s : Slot do
  rule "reread untranslated row"
    slots[s].state = S_DATA & slots[s].xlat = X_UNTR
    & lookup_count < LOOKUP_DEPTH
  ==>
  begin
    slots[s].xlat := X_LOOK;
    push_lookup(s, slots[s].gen, slots[s].data);
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- Each cycle the output claims a ready head, or delivers its oldest claim,
-- or does neither, and the tag table may decide a cancel. The registers of
-- the previous cycle act at the same edge: a head mark and its promotion
-- check, a promotion, the registered cancel and the write register. Every
-- choice of the cycle is made from the state before the edge.
ruleset out : Output; decide : boolean do
  rule "cycle"
    (out >= 1 & out <= QP_COUNT -> (out_count < OUT_DEPTH & claimable(out - 1)))
    & (out = QP_COUNT + 1 -> out_count > 0)
    & (decide -> cancel_wanted() & !cancel.valid)
    & (decide & ISSUE_FENCE -> !alloc.valid)
    & (decide & PROMOTE_WAIT -> (!head_event.valid & !promote.valid))
  ==>
  var claim      : Slot;
      delivered  : Slot;
      q          : Qp;
      next_head  : HeadEvent;
      next_prom  : ReadRef;
      next_cncl  : ReadRef;
      victim     : Fetch;
      mark       : Slot;
  begin
    undefine next_head;
    next_head.valid := false;
    undefine next_prom;
    next_prom.valid := false;
    undefine next_cncl;
    next_cncl.valid := false;

    -- Claim and its head mark for the next slot of the list
    if out >= 1 & out <= QP_COUNT then
      claim := claim_slot(out - 1);
      q := out - 1;
      if position(claim) + 1 < listed[q] then
        next_head.valid := true;
        next_head.slot  := list[q][position(claim) + 1];
      endif;
    endif;

    -- Delivery, with its head mark when the link came after the claim.
    -- A read issued in this cycle does not link to a tail that leaves.
    if out = QP_COUNT + 1 then
      delivered := output[0];
      q := slots[delivered].owner;
      assert list[q][0] = delivered "delivered slot is not the first of its QP";
      if listed[q] > 1 then
        next_head.valid := true;
        next_head.slot  := list[q][1];
      elsif alloc.valid & !alloc.fresh & alloc.qp = q & alloc.linked then
        next_head.valid := true;
        next_head.slot  := alloc.slot[0];
      endif;
      if alloc.valid & alloc.fresh & alloc.qp = q & listed[q] = 1 then
        alloc.linked := false;
        alloc.spec   := false;
      endif;
    endif;

    -- Head mark of the previous cycle and its promotion check. The cancel
    -- and the promotion share one broadcast register, and a cancel decided
    -- in this cycle takes it.
    if head_event.valid then
      mark := head_event.slot;
      if slots[mark].state != S_FREE then
        if position(mark) > 0 then
          assert claimed(list[slots[mark].owner][position(mark) - 1])
            "head mark for a slot whose predecessor is not claimed";
        endif;
        if slots[mark].spec
           & !(cancel.valid & same_read(mark, cancel)) then
          next_prom.valid := true;
          next_prom.qp    := slots[mark].owner;
          next_prom.first := slots[mark].first;
        endif;
        slots[mark].head := true;
      endif;
    endif;

    -- Cancel decision
    if decide then
      victim := stack[depth - 1];
      assert victim.first + victim.count = fi[victim.qp]
        "cancel victim is not the last fetch of its QP";
      if next_prom.valid then
        next_prom.qp    := victim.qp;
        next_prom.first := victim.first;
      endif;
    endif;

    -- Registered cancel and promotion of the previous cycle. Both match
    -- the slots as they were before the edge.
    if cancel.valid then
      apply_cancel();
    endif;
    if promote.valid then
      stack_remove_read(promote.qp, promote.first);
      for s : Slot do
        if same_read(s, promote) then
          slots[s].spec := false;
        endif;
      endfor;
    endif;

    -- Delivery leaves the list
    if out = QP_COUNT + 1 then
      for k := 0 to OUT_DEPTH-2 do
        if k + 1 < out_count then
          output[k] := output[k + 1];
        endif;
      endfor;
      undefine output[out_count - 1];
      out_count := out_count - 1;

      assert slots[delivered].data = desc(q, di[q])
        "delivered descriptor is not the one fetched for its ring index";
      assert slots[delivered].xid = desc(q, di[q])
        "delivered descriptor carries another descriptor's translation";
      release(delivered);
      for k := 0 to SLOT_COUNT-2 do
        if k + 1 < listed[q] then
          list[q][k] := list[q][k + 1];
        endif;
      endfor;
      undefine list[q][listed[q] - 1];
      listed[q] := listed[q] - 1;
      di[q] := di[q] + 1;
    endif;

    -- Write register
    if alloc.valid & !alloc.fresh then
      write_allocation();
    endif;

    if out >= 1 & out <= QP_COUNT then
      output[out_count] := claim;
      out_count := out_count + 1;
    endif;

    -- Cancel decision at the edge: the stack pops, FI rewinds, the tag is
    -- marked and the slots wait for the broadcast of the next cycle.
    if decide then
      stack_remove_read(victim.qp, victim.first);
      fi[victim.qp] := victim.first;
      if victim.live then
        tags[victim.tag].state := T_CANCELLED;
        undefine tags[victim.tag].qp;
        undefine tags[victim.tag].first;
        undefine tags[victim.tag].slot;
        undefine tags[victim.tag].gen;
      endif;
      next_cncl.valid := true;
      next_cncl.qp    := victim.qp;
      next_cncl.first := victim.first;
      next_cncl.count := victim.count;
      if !FREE_EDGE then
        for s : Slot do
          if same_read(s, next_cncl) then
            slots[s].free := true;
          endif;
        endfor;
      endif;
    endif;

    if alloc.valid then
      alloc.fresh := false;
    endif;
    head_event := next_head;
    promote    := next_prom;
    cancel     := next_cncl;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for q : Qp do
    fi[q] := 0;
    di[q] := 0;
    undefine list[q];
    listed[q] := 0;
  endfor;
  for s : Slot do
    undefine slots[s];
    slots[s].state := S_FREE;
    slots[s].free  := true;
    slots[s].gen   := 0;
    slots[s].wait  := 0;
    slots[s].spec  := false;
    slots[s].head  := false;
  endfor;
  for t : Tag do
    undefine tags[t];
    tags[t].state := T_FREE;
  endfor;
  undefine stack;
  depth := 0;
  undefine skid;
  skid_count := 0;
  undefine lookup;
  lookup_count := 0;
  for m : Miss do
    undefine miss[m];
    miss[m].busy := false;
  endfor;
  undefine alloc;
  alloc.valid := false;
  undefine output;
  out_count := 0;
  undefine head_event;
  head_event.valid := false;
  undefine promote;
  promote.valid := false;
  undefine cancel;
  cancel.valid := false;
endstartstate;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function in_allocation(s : Slot) : boolean;
begin
  return alloc.valid
    & exists k : Beat do k < alloc.count & alloc.slot[k] = s endexists;
end;

-- Every listed slot is in use and listed once, every slot in use is
-- listed, and a slot in the write register is neither in use nor free.
function slot_ownership() : boolean;
var seen : array [Slot] of boolean;
    s    : Slot;
begin
  for x : Slot do
    seen[x] := false;
  endfor;
  for q : Qp do
    for k := 0 to SLOT_COUNT-1 do
      if k < listed[q] then
        s := list[q][k];
        if seen[s] | slots[s].state = S_FREE | in_allocation(s) then
          return false;
        endif;
        seen[s] := true;
      endif;
    endfor;
  endfor;
  for x : Slot do
    if !seen[x] & slots[x].state != S_FREE then
      return false;
    endif;
    if in_allocation(x) & (slots[x].state != S_FREE | slots[x].free) then
      return false;
    endif;
    if slots[x].state = S_FREE & !slots[x].free & !in_allocation(x) then
      return false;
    endif;
  endfor;
  return true;
end;

-- The list holds the QP's reads from DI on, less one being written and
-- plus a cancelled one not yet broadcast.
function ring_order() : boolean;
var s      : Slot;
    length : 0..POSTED+MAX_READ;
begin
  for q : Qp do
    length := fi[q] - di[q];
    if alloc.valid & alloc.qp = q then
      if length < alloc.count then
        return false;
      endif;
      length := length - alloc.count;
    endif;
    if cancel.valid & cancel.qp = q then
      length := length + cancel.count;
    endif;
    if listed[q] != length then
      return false;
    endif;
    for k := 0 to SLOT_COUNT-1 do
      if k < listed[q] then
        s := list[q][k];
        if slots[s].owner != q | slots[s].index != di[q] + k then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function buffer_data() : boolean;
begin
  for s : Slot do
    if slots[s].state = S_DATA then
      if slots[s].data != desc(slots[s].owner, slots[s].index) then
        return false;
      endif;
      if slots[s].xlat = X_DONE then
        if slots[s].xid != desc(slots[s].owner, slots[s].index) then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- A read names only its own unwritten slots, and every stack reference
-- to a tag points at the read that the stack entry describes.
function tag_ownership() : boolean;
var s : Slot;
begin
  for t : Tag do
    if tags[t].state = T_READ then
      for k := 0 to MAX_READ-1 do
        if k >= tags[t].beat & k < tags[t].count then
          s := tags[t].slot[k];
          if slots[s].state != S_WAIT then
            return false;
          endif;
          if slots[s].owner != tags[t].qp
             | slots[s].index != tags[t].first + k
             | slots[s].gen != tags[t].gen[k] then
            return false;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  for j := 0 to STACK_DEPTH-1 do
    if j < depth then
      if stack[j].live then
        if tags[stack[j].tag].state != T_READ then
          return false;
        endif;
        if tags[stack[j].tag].qp != stack[j].qp
           | tags[stack[j].tag].first != stack[j].first then
          return false;
        endif;
        for i := j + 1 to STACK_DEPTH-1 do
          if i < depth then
            if stack[i].live then
              if stack[i].tag = stack[j].tag then
                return false;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  for m : Miss do
    if miss[m].busy
       != (exists t : Tag do tags[t].state = T_XLAT & tags[t].miss = m endexists) then
      return false;
    endif;
  endfor;
  return true;
end;

-- Claims follow list order, and a read on the speculative stack has no
-- head slot unless its promotion is due.
function head_marks() : boolean;
var s : Slot;
begin
  for q : Qp do
    for k := 1 to SLOT_COUNT-1 do
      if k < listed[q] then
        if claimed(list[q][k]) & !claimed(list[q][k - 1]) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  for j := 0 to STACK_DEPTH-1 do
    if j < depth then
      for x : Slot do
        if slots[x].state != S_FREE & slots[x].head
           & slots[x].owner = stack[j].qp & slots[x].index = stack[j].first
           & !(promote.valid & promote.qp = stack[j].qp
               & promote.first = stack[j].first) then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function finished() : boolean;
begin
  return (forall q : Qp do di[q] = posted(q) endforall)
    & (forall t : Tag do tags[t].state = T_FREE endforall)
    & (forall m : Miss do !miss[m].busy endforall)
    & skid_count = 0
    & lookup_count = 0
    & !cancel.valid;
end;

invariant "slot ownership" slot_ownership();
invariant "ring order" ring_order();
invariant "buffer data" buffer_data();
invariant "tag ownership" tag_ownership();
invariant "head marks" head_marks();
liveness "outstanding work can finish" finished();
