-- ---------------------------------------------------------------------------
-- tag_slot.m   Tag, slot, cancel and completion protocol
-- ---------------------------------------------------------------------------

const
  QP_COUNT      : 2;
  TAG_COUNT     : 3;
  SLOT_COUNT    : 4;
  MAX_READ      : 2;
  STACK_DEPTH   : 3;
  SKID_DEPTH    : 1;
  LOOKUP_DEPTH  : 1;
  MISS_REGS     : 1;
  POSTED        : 3;
  POSTED_QP1    : 2;
  TAG_RESERVE   : 1;

  -- Design rules under test. Each is set false only in a variant that
  -- must fail, to show that the rule is needed.
  GEN_CHECK     : true;
  REALLOC_GUARD : true;
  MISS_WAIT     : true;
  STACK_KEEPS   : true;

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

  SlotState : enum { S_FREE, S_WAIT, S_DATA };
  XlatState : enum { X_NONE, X_LOOK, X_MISS, X_UNTR, X_DONE };
  TagState  : enum { T_FREE, T_READ, T_CANCELLED, T_XLAT };

  SlotEntry : record
    state : SlotState;
    gen   : Gen;
    owner : Qp;
    index : Index;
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

var
  fi           : array [Qp] of Index;
  di           : array [Qp] of Index;
  list         : array [Qp] of array [Position] of Slot;
  slots        : array [Slot] of SlotEntry;
  tags         : array [Tag] of TagEntry;
  stack        : array [0..STACK_DEPTH-1] of Fetch;
  depth        : 0..STACK_DEPTH;
  skid         : array [0..SKID_DEPTH-1] of Event;
  skid_count   : 0..SKID_DEPTH;
  lookup       : array [0..LOOKUP_DEPTH-1] of Event;
  lookup_count : 0..LOOKUP_DEPTH;
  miss         : array [Miss] of MissReg;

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

-- A freed slot is held back while a skid entry or lookup still names it
-- with the other generation, because one more allocation would make the
-- stale event match again.
function allocatable(s : Slot) : boolean;
begin
  if slots[s].state != S_FREE then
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

function allocatable_count() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for s : Slot do
    if allocatable(s) then
      n := n + 1;
    endif;
  endfor;
  return n;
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

-- ---------------------------------------------------------------------------
-- Slot, stack and queue updates
-- ---------------------------------------------------------------------------

procedure allocate(s : Slot; q : Qp; i : Index);
begin
  slots[s].state := S_WAIT;
  slots[s].gen   := 1 - slots[s].gen;
  slots[s].owner := q;
  slots[s].index := i;
  slots[s].xlat  := X_NONE;
  slots[s].wait  := 0;
  list[q][i - di[q]] := s;
end;

procedure release(s : Slot);
begin
  slots[s].state := S_FREE;
  slots[s].wait  := 0;
  undefine slots[s].owner;
  undefine slots[s].index;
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

-- Cancel the youngest live speculative fetch
procedure cancel_top();
var victim : Fetch;
    p      : Qp;
begin
  victim := stack[depth - 1];
  p := victim.qp;
  assert victim.first + victim.count = fi[p]
    "cancel victim is not the last fetch of its QP";

  for k := 0 to MAX_READ-1 do
    if k < victim.count then
      release(list[p][victim.first - di[p] + k]);
      undefine list[p][victim.first - di[p] + k];
    endif;
  endfor;
  fi[p] := victim.first;

  if victim.live then
    tags[victim.tag].state := T_CANCELLED;
    undefine tags[victim.tag].qp;
    undefine tags[victim.tag].first;
    undefine tags[victim.tag].slot;
    undefine tags[victim.tag].gen;
  endif;

  undefine stack[depth - 1];
  depth := depth - 1;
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

-- ---------------------------------------------------------------------------
-- Fetch issue and cancel
-- ---------------------------------------------------------------------------

ruleset q : Qp; n : Count; a : Slot; b : Slot do
  rule "fetch issue"
    (n = 1 -> a = b)
    & (n = 2 -> a != b)
    & fi[q] + n <= posted(q)
    & (fi[q] = di[q] | depth < STACK_DEPTH)
    & allocatable(a)
    & (n = 2 -> allocatable(b))
    & free_tags() > (fi[q] = di[q] ? 0 : TAG_RESERVE)
  ==>
  var t : Tag;
  begin
    t := first_free_tag();
    if fi[q] != di[q] then
      stack[depth].qp    := q;
      stack[depth].first := fi[q];
      stack[depth].count := n;
      stack[depth].live  := true;
      stack[depth].tag   := t;
      depth := depth + 1;
    endif;

    tags[t].state := T_READ;
    tags[t].qp    := q;
    tags[t].first := fi[q];
    tags[t].count := n;
    tags[t].beat  := 0;

    allocate(a, q, fi[q]);
    tags[t].slot[0] := a;
    tags[t].gen[0]  := slots[a].gen;
    if n = 2 then
      allocate(b, q, fi[q] + 1);
      tags[t].slot[1] := b;
      tags[t].gen[1]  := slots[b].gen;
    endif;

    fi[q] := fi[q] + n;
  endrule;
endruleset;

ruleset q : Qp; n : Count do
  rule "cancel for demand fetch"
    fi[q] = di[q]
    & fi[q] + n <= posted(q)
    & allocatable_count() < n
    & depth > 0
  ==>
  begin
    cancel_top();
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
-- Delivery
-- ---------------------------------------------------------------------------

ruleset q : Qp do
  rule "deliver head"
    fi[q] > di[q]
    & slots[list[q][0]].state = S_DATA
    & slots[list[q][0]].xlat = X_DONE
  ==>
  var s : Slot;
  begin
    s := list[q][0];
    assert slots[s].data = desc(q, di[q])
      "delivered descriptor is not the one fetched for its ring index";
    assert slots[s].xid = desc(q, di[q])
      "delivered descriptor carries another descriptor's translation";
    release(s);

    for k := 0 to SLOT_COUNT-2 do
      if k + 1 < fi[q] - di[q] then
        list[q][k] := list[q][k + 1];
      endif;
    endfor;
    undefine list[q][fi[q] - di[q] - 1];
    di[q] := di[q] + 1;

    -- A speculative fetch leaves the stack when its first descriptor is the head
    for j := STACK_DEPTH-1 to 0 by -1 do
      if j < depth then
        if stack[j].qp = q & stack[j].first = di[q] then
          stack_remove(j);
        endif;
      endif;
    endfor;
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
  endfor;
  for s : Slot do
    undefine slots[s];
    slots[s].state := S_FREE;
    slots[s].gen   := 0;
    slots[s].wait  := 0;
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
endstartstate;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function slot_ownership() : boolean;
var seen : array [Slot] of boolean;
    s    : Slot;
begin
  for x : Slot do
    seen[x] := false;
  endfor;
  for q : Qp do
    for k := 0 to SLOT_COUNT-1 do
      if k < fi[q] - di[q] then
        s := list[q][k];
        if seen[s] | slots[s].state = S_FREE then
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
  endfor;
  return true;
end;

function ring_order() : boolean;
var s : Slot;
begin
  for q : Qp do
    if fi[q] - di[q] > SLOT_COUNT then
      return false;
    endif;
    for k := 0 to SLOT_COUNT-1 do
      if k < fi[q] - di[q] then
        s := list[q][k];
        if slots[s].state = S_FREE then
          return false;
        endif;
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

function finished() : boolean;
begin
  return (forall q : Qp do di[q] = posted(q) endforall)
    & (forall t : Tag do tags[t].state = T_FREE endforall)
    & (forall m : Miss do !miss[m].busy endforall)
    & skid_count = 0
    & lookup_count = 0;
end;

invariant "slot ownership" slot_ownership();
invariant "ring order" ring_order();
invariant "buffer data" buffer_data();
invariant "tag ownership" tag_ownership();
liveness "outstanding work can finish" finished();
