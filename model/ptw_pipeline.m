const
  WALKER_COUNT: 2;
  WAY_COUNT: 2;
  FILTER_WAYS: 2;
  SNOOPS_IN_FLIGHT: 1;
  COMPLETION_SLOTS: 1;
  -- cycles a fill waits for the data SRAMs before it takes them from the hits;
  -- 0 lets the fill take them in any cycle it waits (covers every bound)
  FILL_WAIT: 0;
  BUS_ERRORS: false;
  NOT_PRESENT_FAULTS: false;
  FOLLOWERS: true;
  -- the reply port may hold a queued walk for any number of cycles
  RSP_STALLS: false;
  -- misses and stores between two quiescent states
  MISS_BUDGET: 2;
  STORE_BUDGET: 1;

  -- a hit that loses the data SRAMs to a waited-out fill repeats from L0
  FIX_HIT_REPEAT: true;
  -- completions in L3 and L4 hold completion room
  FIX_ROOM_HELD: true;
  -- S3 compares the install buffer as it is then, not as it was in S1
  FIX_INSTALL_SNOOP_WINDOW: true;
  -- no install write while a snoop to its filter set is in S1, S2 or S3
  FIX_FILTER_WRITE_WINDOW: true;
  -- an install left over from an aborted or reallocated walk releases no follower
  FIX_ORPHAN_INSTALL: true;
  -- a lookup that misses a line waiting in the install buffer parks its walk
  -- until that install ends
  FIX_INSTALL_WAIT: true;
  -- also check the AR against the install buffer (a read decided before the
  -- line's fill can still go out while the line waits there)
  CHECK_AR_AGAINST_INSTALL: false;

type
  walker_t: 0..WALKER_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  filter_way_t: 0..FILTER_WAYS-1;
  line_t: enum { LINE_A, LINE_B };
  depth_t: 0..2;
  wait_t: 0..FILL_WAIT;
  phase_t: enum { IDLE, FOLLOW, LOOKUP, PIPE, FETCH, READ, REPLY };
  step_t: enum { TAG_READ, READING, HOLDING };

  walker_r: record
    phase: phase_t;
    consumed: depth_t;
    has_leader: boolean;
    leader: walker_t;
    has_way: boolean;
    way: way_t;
    stale: array[0..1] of boolean;
    discard: boolean;
    discard_has_way: boolean;
    discard_way: way_t;
    parked: boolean;
  end;

  stage_r: record
    valid: boolean;
    walker: walker_t;
    held: boolean;
    match: array[way_t] of boolean;
    data: line_t;
    stale: boolean;
    credit: boolean;
    bus_error: boolean;
    installed: boolean;
  end;

  read_r: record
    pending: boolean;
    line: line_t;
    stale: boolean;
  end;

  beat_r: record
    valid: boolean;
    walker: walker_t;
    line: line_t;
    stale: boolean;
    bus_error: boolean;
  end;

  cache_r: record
    valid: boolean;
    reserved: boolean;
    tag: line_t;
    data: line_t;
    stale: boolean;
    has_record: boolean;
    filter_way: filter_way_t;
  end;

  filter_r: record
    valid: boolean;
    tag: line_t;
    way: way_t;
  end;

  install_r: record
    valid: boolean;
    step: step_t;
    line: line_t;
    way: way_t;
    stale: boolean;
    level: 0..1;
    owner: walker_t;
    orphan: boolean;
    cancelled: boolean;
  end;

  snoop_r: record
    valid: boolean;
    line: line_t;
    hit: boolean;
    filter_way: filter_way_t;
    way: way_t;
    abort: array[walker_t] of boolean;
    cancel: boolean;
    match: array[filter_way_t] of boolean;
    named: array[filter_way_t] of way_t;
  end;

var
  walker: array[walker_t] of walker_r;
  lookup: array[1..4] of stage_r;
  fabric: array[walker_t] of read_r;
  beat: beat_r;
  fill_wait: wait_t;
  cache: array[way_t] of cache_r;
  filter: array[filter_way_t] of filter_r;
  filter_recent: filter_way_t;
  install: install_r;
  pop_done: boolean;
  snoop: array[1..4] of snoop_r;
  draining: boolean;
  misses_left: 0..MISS_BUDGET;
  stores_left: 0..STORE_BUDGET;

-- every walk reads A at level 0 and B at level 1 (its leaf); a follower
-- shares level 0 with its leader and has a leaf entry of its own in B
function line_of(level: depth_t): line_t;
begin
  if level = 0 then return LINE_A; else return LINE_B; endif;
end;

function current_line(w: walker_t): line_t;
begin
  return line_of(walker[w].consumed);
end;

function active(w: walker_t): boolean;
begin
  return walker[w].phase = LOOKUP | walker[w].phase = PIPE
       | walker[w].phase = FETCH | walker[w].phase = READ;
end;

function snoop_count(): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: 1..4 do
    if snoop[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function queued(): 0..WALKER_COUNT;
var n: 0..WALKER_COUNT;
begin
  n := 0;
  for w: walker_t do
    if walker[w].phase = REPLY then n := n + 1; endif;
  endfor;
  return n;
end;

function hit_count(l: line_t): 0..WAY_COUNT;
var n: 0..WAY_COUNT;
begin
  n := 0;
  for v: way_t do
    if cache[v].valid & cache[v].tag = l then n := n + 1; endif;
  endfor;
  return n;
end;

-- stale copies that can still reach a reply or the cache
function live_stale(l: line_t): boolean;
begin
  for v: way_t do
    if cache[v].valid & cache[v].tag = l & cache[v].stale then return true; endif;
  endfor;
  if install.valid & !install.cancelled & install.line = l & install.stale then return true; endif;
  for w: walker_t do
    if walker[w].phase != IDLE & walker[w].phase != FOLLOW then
      for i: 0..1 do
        if i < walker[w].consumed & line_of(i) = l & walker[w].stale[i] then return true; endif;
      endfor;
    endif;
    if walker[w].phase = READ & !walker[w].discard & fabric[w].pending
       & fabric[w].line = l & fabric[w].stale then
      return true;
    endif;
  endfor;
  if beat.valid & beat.line = l & beat.stale & walker[beat.walker].phase = READ
     & !walker[beat.walker].discard then
    return true;
  endif;
  for s: 3..4 do
    if lookup[s].valid & !isundefined(lookup[s].data) then
      if lookup[s].stale & lookup[s].data = l then return true; endif;
    endif;
  endfor;
  return false;
end;

function quiescent(): boolean;
begin
  return (forall w: walker_t do walker[w].phase = IDLE & !walker[w].discard endforall)
       & !install.valid & !pop_done & !beat.valid
       & (forall s: 1..4 do !snoop[s].valid & !lookup[s].valid endforall);
end;

-- one rule is one clock cycle, and every register takes its next value from
-- the values at the start of the cycle; the inputs are a miss (allocate or
-- follow), a snoop, an R beat and its response, the L0 grant, the reply port,
-- the fill's wait running out and a not-present entry
ruleset miss: 0..2; store: 0..2; returning: 0..WALKER_COUNT; bus_error: boolean;
        grant: 0..WALKER_COUNT; send: boolean; force: boolean; absent: boolean do
  rule "cycle"
    (!force | FILL_WAIT = 0 & beat.valid)
    & (!bus_error | BUS_ERRORS & returning != WALKER_COUNT)
    & (returning = WALKER_COUNT | fabric[returning].pending)
    & (!absent | NOT_PRESENT_FAULTS & lookup[4].valid & !lookup[4].bus_error
       & walker[lookup[4].walker].consumed = 0)
    & (grant = WALKER_COUNT | walker[grant].phase = LOOKUP & !walker[grant].parked)
    & (store = 2 | !draining & stores_left > 0 & !snoop[1].valid & snoop_count() < SNOOPS_IN_FLIGHT)
    & (miss = 0 | !draining & misses_left > 0 & (walker[0].phase = IDLE | walker[WALKER_COUNT-1].phase = IDLE))
    & (miss != 2 | FOLLOWERS & exists w: walker_t do active(w) & walker[w].consumed = 0 endexists)
    & (send = exists w: walker_t do walker[w].phase = REPLY endexists | RSP_STALLS & !send)
    & (grant != WALKER_COUNT
       | !exists w: walker_t do walker[w].phase = LOOKUP & !walker[w].parked endexists)
  ==>
  var next_walker: array[walker_t] of walker_r;
  var next_lookup: array[1..4] of stage_r;
  var next_fabric: array[walker_t] of read_r;
  var next_beat: beat_r;
  var next_cache: array[way_t] of cache_r;
  var next_filter: array[filter_way_t] of filter_r;
  var next_install: install_r;
  var next_pop_done: boolean;
  var next_snoop: array[1..4] of snoop_r;
  var aborted: array[walker_t] of boolean;
  var released: array[walker_t] of boolean;
  var free_slots: 0..COMPLETION_SLOTS;
  var held_room: 0..3;
  var commit_ok: boolean;
  var fill_request: boolean;
  var fill_credit: boolean;
  var forced: boolean;
  var data_read: boolean;
  var hit_way: way_t;
  var l2_hit: boolean;
  var l2_leaf: boolean;
  var stall: boolean;
  var fill_go: boolean;
  var next_fill_wait: wait_t;
  var next_recent: filter_way_t;
  var popped: boolean;
  var tag_busy: boolean;
  var duplicate: boolean;
  var blocked: boolean;
  var issued: boolean;
  var allocated: boolean;
  var read_decided: boolean;
  var hits: 0..WAY_COUNT;
  var b: walker_t;
  var w: walker_t;
  var u2: walker_t;
  var v: way_t;
  var f: filter_way_t;
  var l: line_t;
  var found: boolean;
  var room: boolean;
  begin
    next_walker := walker;
    next_fabric := fabric;
    next_cache := cache;
    next_filter := filter;
    next_install := install;
    for s: 1..4 do
      undefine next_lookup[s];
      next_lookup[s].valid := false;
      undefine next_snoop[s];
      next_snoop[s].valid := false;
    endfor;
    next_beat := beat;
    for u: walker_t do
      aborted[u] := false;
      released[u] := false;
    endfor;

    -- S3: clear filter and cache valid, abort walks
    if snoop[3].valid then
      if snoop[3].hit then
        undefine next_filter[snoop[3].filter_way];
        next_filter[snoop[3].filter_way].valid := false;
        next_cache[snoop[3].way].valid := false;
        next_cache[snoop[3].way].has_record := false;
        undefine next_cache[snoop[3].way].filter_way;
      endif;
      for u: walker_t do
        if snoop[3].abort[u] & walker[u].phase != IDLE then aborted[u] := true; endif;
      endfor;
    endif;

    -- S4: ack
    if snoop[4].valid then
      assert !live_stale(snoop[4].line) "stale copy live at the ack";
    endif;

    -- completion room: free queue slots less the completions in flight
    free_slots := COMPLETION_SLOTS - queued();
    held_room := 0;
    if FIX_ROOM_HELD then
      if lookup[4].valid & lookup[4].credit then held_room := held_room + 1; endif;
    endif;
    -- a not-present entry found at L4 completes only into room that nothing in flight holds
    room := free_slots > 0;
    if FIX_ROOM_HELD & absent & room then held_room := held_room + 1; endif;
    commit_ok := free_slots > held_room;

    -- L2 hit, and the head beat's claim on the data SRAMs
    l2_hit := false;
    l2_leaf := false;
    if lookup[2].valid then
      w := lookup[2].walker;
      l2_leaf := walker[w].consumed = 1;
      hits := 0;
      for u: way_t do
        if (cache[u].valid | lookup[2].held) & lookup[2].match[u] then
          hits := hits + 1;
          hit_way := u;
        endif;
      endfor;
      assert hits <= 1 "line hits in two ways";
      l2_hit := hits = 1;
    endif;

    fill_request := false;
    fill_credit := false;
    if beat.valid then
      b := beat.walker;
      if !walker[b].discard & !aborted[b] then
        assert walker[b].phase = READ "R beat for a walker that is not reading";
        fill_request := true;
        fill_credit := !(walker[b].consumed = 1 | beat.bus_error) | commit_ok;
      endif;
    endif;
    if FILL_WAIT = 0 then
      forced := fill_request & fill_credit & force;
    else
      forced := fill_request & fill_credit & fill_wait = FILL_WAIT;
    endif;
    data_read := l2_hit & !forced & (!l2_leaf | commit_ok);
    if lookup[2].valid & lookup[2].held then data_read := true; endif;
    fill_go := fill_request & fill_credit & !data_read;
    stall := false;

    -- install buffer: cancel by S3's compare
    if install.valid & snoop[3].valid then
      if FIX_INSTALL_SNOOP_WINDOW then
        if snoop[3].line = install.line then next_install.cancelled := true; endif;
      else
        if snoop[3].cancel then next_install.cancelled := true; endif;
      endif;
    endif;

    -- L4: select the entry, update the walker or complete the walk
    if lookup[4].valid & !aborted[lookup[4].walker] then
      w := lookup[4].walker;
      if lookup[4].bus_error then
        assert free_slots > 0 "completion refused at L4";
        next_walker[w].phase := REPLY;
        released[w] := true;
      else
        assert !isundefined(lookup[4].data) & lookup[4].data = current_line(w)
          "lookup returns another line's data";
        if walker[w].consumed = 1 then
          assert free_slots > 0 "completion refused at L4";
          next_walker[w].stale[1] := lookup[4].stale;
          next_walker[w].consumed := 2;
          next_walker[w].phase := REPLY;
        elsif absent then
          if room then
            next_walker[w].stale[0] := lookup[4].stale;
            next_walker[w].consumed := 1;
            next_walker[w].phase := REPLY;
            released[w] := true;
          else
            next_walker[w].phase := LOOKUP;
          endif;
        else
          next_walker[w].stale[0] := lookup[4].stale;
          next_walker[w].consumed := 1;
          next_walker[w].phase := LOOKUP;
          if !lookup[4].installed then released[w] := true; endif;
        endif;
      endif;
    endif;

    -- L2: hits read the data SRAMs first; a miss reserves a victim way
    read_decided := false;
    if lookup[2].valid then
      w := lookup[2].walker;
      if l2_hit then
        if data_read then
          if !aborted[w] then
            next_lookup[4].valid := true;
            next_lookup[4].walker := w;
            next_lookup[4].held := false;
            if !isundefined(cache[hit_way].data) then
              next_lookup[4].data := cache[hit_way].data;
              next_lookup[4].stale := cache[hit_way].stale;
            endif;
            next_lookup[4].credit := l2_leaf;
            next_lookup[4].bus_error := false;
            next_lookup[4].installed := false;
          endif;
        elsif !aborted[w] then
          if forced & !FIX_HIT_REPEAT then
            -- keep the compare and read after the fill, holding L1 and L0
            stall := true;
            next_lookup[2] := lookup[2];
            next_lookup[2].held := true;
          else
            next_walker[w].phase := LOOKUP;
          endif;
        endif;
      elsif !aborted[w] then
        if FIX_INSTALL_WAIT & install.valid & !install.cancelled
           & install.line = current_line(w) then
          next_walker[w].phase := LOOKUP;
          next_walker[w].parked := true;
        else
          found := false;
          for u: way_t do
            if !found & !cache[u].reserved then
              found := true;
              next_cache[u].reserved := true;
              next_walker[w].has_way := true;
              next_walker[w].way := u;
            endif;
          endfor;
          next_walker[w].phase := FETCH;
          read_decided := true;
        endif;
      endif;
    endif;

    -- fill from the head beat of the R skid buffer
    popped := false;
    if beat.valid then
      b := beat.walker;
      if walker[b].discard then
        if walker[b].discard_has_way then
          next_cache[walker[b].discard_way].reserved := false;
        endif;
        next_walker[b].discard := false;
        next_walker[b].discard_has_way := false;
        undefine next_walker[b].discard_way;
        popped := true;
      elsif aborted[b] then
        -- aborted in the cycle its beat is taken: the beat is dropped here
        if walker[b].has_way then next_cache[walker[b].way].reserved := false; endif;
        next_walker[b].has_way := false;
        undefine next_walker[b].way;
        popped := true;
      elsif fill_go then
        assert beat.line = current_line(b) "beat carries another line";
        popped := true;
        next_lookup[4].valid := true;
        next_lookup[4].walker := b;
        next_lookup[4].held := false;
        next_lookup[4].data := beat.line;
        next_lookup[4].stale := beat.stale;
        next_lookup[4].credit := walker[b].consumed = 1 | beat.bus_error;
        next_lookup[4].bus_error := beat.bus_error;
        next_lookup[4].installed := false;
        if walker[b].has_way then
          v := walker[b].way;
          if !beat.bus_error & !install.valid then
            -- data SRAM write, valid clear, clear of the replaced line's filter entry
            if cache[v].valid & cache[v].has_record then
              if filter[cache[v].filter_way].valid & filter[cache[v].filter_way].way = v then
                undefine next_filter[cache[v].filter_way];
                next_filter[cache[v].filter_way].valid := false;
              endif;
            endif;
            next_cache[v].valid := false;
            next_cache[v].has_record := false;
            undefine next_cache[v].filter_way;
            next_cache[v].data := beat.line;
            next_cache[v].stale := beat.stale;
            next_install.valid := true;
            next_install.step := TAG_READ;
            next_install.line := beat.line;
            next_install.way := v;
            next_install.stale := beat.stale;
            next_install.level := walker[b].consumed;
            next_install.owner := b;
            next_install.orphan := false;
            next_install.cancelled := false;
            next_lookup[4].installed := true;
          else
            next_cache[v].reserved := false;
          endif;
        endif;
        next_walker[b].phase := PIPE;
        next_walker[b].has_way := false;
        undefine next_walker[b].way;
      endif;
    endif;
    next_fill_wait := fill_wait;
    if FILL_WAIT > 0 then
      if popped | !fill_request then
        next_fill_wait := 0;
      elsif fill_credit & fill_wait < FILL_WAIT then
        next_fill_wait := fill_wait + 1;
      endif;
    endif;
    if popped then
      undefine next_beat;
      next_beat.valid := false;
    endif;

    -- install: tag read and row rewrite in cycles without an L1 lookup, with
    -- the filter write, valid set and filter valid set in the rewrite cycle
    tag_busy := lookup[1].valid;
    next_recent := filter_recent;
    if install.valid then
      v := install.way;
      duplicate := exists u: way_t do u != v & cache[u].valid & cache[u].tag = install.line endexists;
      -- an invalid filter way first, else the way written less recently
      f := 0;
      if filter[0].valid then
        if !filter[FILTER_WAYS-1].valid then
          f := FILTER_WAYS-1;
        else
          f := FILTER_WAYS-1 - filter_recent;
        endif;
      endif;
      -- the S1 filter read has the way SRAMs
      blocked := snoop[1].valid;
      if FIX_FILTER_WRITE_WINDOW then
        for s: 1..3 do
          if snoop[s].valid then blocked := true; endif;
        endfor;
      endif;
      -- a cancelled install reads no tag row and ends in HOLDING, so that it
      -- ends no earlier than the L4 cycle of its fill
      if install.step = HOLDING & install.cancelled then
        next_cache[v].reserved := false;
        undefine next_install;
        next_install.valid := false;
      elsif install.step = TAG_READ then
        if !tag_busy | install.cancelled then next_install.step := READING; endif;
      elsif install.step = READING then
        next_install.step := HOLDING;
      elsif duplicate then
        next_cache[v].reserved := false;
        undefine next_install;
        next_install.valid := false;
      elsif !tag_busy & !blocked then
        if filter[f].valid then
          for u: way_t do
            if cache[u].valid & cache[u].has_record & cache[u].filter_way = f then
              next_cache[u].valid := false;
              next_cache[u].has_record := false;
              undefine next_cache[u].filter_way;
            endif;
          endfor;
        endif;
        next_filter[f].valid := true;
        next_filter[f].tag := install.line;
        next_filter[f].way := v;
        next_recent := f;
        next_cache[v].tag := install.line;
        next_cache[v].valid := true;
        next_cache[v].has_record := true;
        next_cache[v].filter_way := f;
        next_cache[v].reserved := false;
        undefine next_install;
        next_install.valid := false;
      endif;

      -- the end of a level-0 install is the leader's consumption of its line
      if !next_install.valid & install.level = 0 & (!install.orphan | !FIX_ORPHAN_INSTALL) then
        assert !install.orphan | aborted[install.owner]
               | !exists u: walker_t do walker[u].phase = FOLLOW & walker[u].leader = install.owner endexists
          "follower released by an install of an earlier walk";
        released[install.owner] := true;
      endif;
    endif;

    -- the pop of an install (written or dropped) is registered, and wakes the
    -- parked walks in the next cycle
    next_pop_done := FIX_INSTALL_WAIT & install.valid & !next_install.valid;
    if pop_done then
      for u: walker_t do
        if walker[u].parked then next_walker[u].parked := false; endif;
      endfor;
    endif;

    -- the line of a read decided in L2 is not in the install buffer
    if read_decided then
      l := current_line(lookup[2].walker);
      assert !(install.valid & !install.cancelled & install.line = l)
        "no read of a line being installed";
    endif;

    -- L1: tag SRAM read
    if lookup[1].valid & !aborted[lookup[1].walker] then
      if stall then
        next_lookup[1] := lookup[1];
      else
        next_lookup[2].valid := true;
        next_lookup[2].walker := lookup[1].walker;
        next_lookup[2].held := false;
        -- the row read holds every tag; only the compare result is kept
        for u: way_t do
          next_lookup[2].match[u] := !isundefined(cache[u].tag);
          if next_lookup[2].match[u] then
            next_lookup[2].match[u] := cache[u].tag = current_line(lookup[1].walker);
          endif;
        endfor;
      endif;
    endif;

    -- L0: grant
    if grant != WALKER_COUNT & !stall then
      if !aborted[grant] then
        next_lookup[1].valid := true;
        next_lookup[1].walker := grant;
        next_walker[grant].phase := PIPE;
      endif;
    endif;

    -- snoop S2: filter tag compare
    if snoop[2].valid then
      next_snoop[3] := snoop[2];
      next_snoop[3].hit := false;
      for g: filter_way_t do
        if !next_snoop[3].hit & snoop[2].match[g] then
          next_snoop[3].hit := true;
          next_snoop[3].filter_way := g;
          next_snoop[3].way := snoop[2].named[g];
        endif;
      endfor;
      undefine next_snoop[3].match;
      undefine next_snoop[3].named;
    endif;

    -- snoop S1: filter read, walker and install compares
    if snoop[1].valid then
      l := snoop[1].line;
      next_snoop[2].valid := true;
      next_snoop[2].line := l;
      for g: filter_way_t do
        -- the read data is kept only as its tag compare and named way
        next_snoop[2].match[g] := filter[g].valid;
        if filter[g].valid then
          next_snoop[2].match[g] := filter[g].tag = l;
        endif;
        if next_snoop[2].match[g] then next_snoop[2].named[g] := filter[g].way; endif;
      endfor;
      for u: walker_t do
        next_snoop[2].abort[u] := false;
        if active(u) then
          if current_line(u) = l then next_snoop[2].abort[u] := true; endif;
        endif;
        if walker[u].phase != IDLE & walker[u].phase != FOLLOW then
          for i: 0..1 do
            if i < walker[u].consumed & line_of(i) = l then
              next_snoop[2].abort[u] := true;
            endif;
          endfor;
        endif;
      endfor;
      next_snoop[2].cancel := install.valid & install.line = l;
    endif;

    next_snoop[4] := snoop[3];
    if next_snoop[4].valid then
      undefine next_snoop[4].hit;
      undefine next_snoop[4].filter_way;
      undefine next_snoop[4].way;
      undefine next_snoop[4].abort;
      undefine next_snoop[4].cancel;
    endif;

    -- R capture into the skid buffer's head, one entry modelled
    if returning != WALKER_COUNT & !next_beat.valid then
      next_beat.valid := true;
      next_beat.walker := returning;
      next_beat.line := fabric[returning].line;
      next_beat.stale := fabric[returning].stale;
      next_beat.bus_error := bus_error;
      undefine next_fabric[returning];
      next_fabric[returning].pending := false;
    endif;

    -- AR, one per cycle, lowest walker first
    issued := false;
    for u: walker_t do
      if !issued & walker[u].phase = FETCH & !walker[u].discard & !aborted[u] then
        assert !fabric[u].pending "ARID reused while outstanding";
        if CHECK_AR_AGAINST_INSTALL then
          assert !(install.valid & !install.cancelled & install.line = current_line(u))
            "AR of a line being installed";
        endif;
        issued := true;
        next_fabric[u].pending := true;
        next_fabric[u].line := current_line(u);
        next_fabric[u].stale := false;
        next_walker[u].phase := READ;
      endif;
    endfor;

    -- reply port: the replies of the oldest queued walk are sent and its walker is freed
    if send then
      found := false;
      for u: walker_t do
        if !found & walker[u].phase = REPLY then
          found := true;
          if !aborted[u] then
            next_walker[u].phase := IDLE;
            undefine next_walker[u].consumed;
            undefine next_walker[u].stale;
            released[u] := true;
          endif;
        endif;
      endfor;
    endif;

    -- aborts restart the walk at L0
    for u: walker_t do
      if aborted[u] then
        if walker[u].phase = READ & !(beat.valid & beat.walker = u) then
          assert !walker[u].discard "second discard for one walker";
          next_walker[u].discard := true;
          next_walker[u].discard_has_way := walker[u].has_way;
          if walker[u].has_way then next_walker[u].discard_way := walker[u].way; endif;
        elsif walker[u].phase = FETCH & walker[u].has_way then
          next_cache[walker[u].way].reserved := false;
        endif;
        next_walker[u].phase := LOOKUP;
        next_walker[u].parked := false;
        next_walker[u].consumed := 0;
        next_walker[u].has_way := false;
        undefine next_walker[u].way;
        undefine next_walker[u].stale;
        released[u] := true;
        if next_install.valid & next_install.owner = u then next_install.orphan := true; endif;
      endif;
    endfor;

    -- I1: allocate the lowest free walker, following the lowest walker at level 0
    if miss != 0 then
      allocated := false;
      for u: walker_t do
        if !allocated & walker[u].phase = IDLE then
          allocated := true;
          next_walker[u].phase := LOOKUP;
          next_walker[u].consumed := 0;
          next_walker[u].has_way := false;
          next_walker[u].has_leader := false;
            if next_install.valid & next_install.owner = u then next_install.orphan := true; endif;
          if miss = 2 then
            found := false;
            for m: walker_t do
              if !found & active(m) & walker[m].consumed = 0 then
                found := true;
                next_walker[u].phase := FOLLOW;
                next_walker[u].has_leader := true;
                next_walker[u].leader := m;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endif;

    -- followers: the leader's event in this cycle counts, the allocation's included
    for u: walker_t do
      if next_walker[u].phase = FOLLOW then
        u2 := next_walker[u].leader;
        if released[u2] then
          next_walker[u].phase := LOOKUP;
          next_walker[u].has_leader := false;
          undefine next_walker[u].leader;
        endif;
      endif;
    endfor;

    -- S0: the store is in memory from the handshake cycle on
    if store != 2 then
      if store = 0 then l := LINE_A; else l := LINE_B; endif;
      next_snoop[1].valid := true;
      next_snoop[1].line := l;
      for u: way_t do
        if !isundefined(next_cache[u].data) then
          if next_cache[u].data = l then next_cache[u].stale := true; endif;
        endif;
      endfor;
      if next_install.valid & next_install.line = l then next_install.stale := true; endif;
      for u: walker_t do
        if next_fabric[u].pending & next_fabric[u].line = l then next_fabric[u].stale := true; endif;
        if next_walker[u].phase != IDLE & next_walker[u].phase != FOLLOW then
          for i: 0..1 do
            if i < next_walker[u].consumed & line_of(i) = l then
              next_walker[u].stale[i] := true;
            endif;
          endfor;
        endif;
      endfor;
      if next_beat.valid & next_beat.line = l then next_beat.stale := true; endif;
      for s: 3..4 do
        if next_lookup[s].valid & !isundefined(next_lookup[s].data) then
          if next_lookup[s].data = l then next_lookup[s].stale := true; endif;
        endif;
      endfor;
    endif;

    -- unreserved invalid ways keep only their tag
    for u: way_t do
      if !next_cache[u].valid & !next_cache[u].reserved then
        undefine next_cache[u].data;
        undefine next_cache[u].stale;
      endif;
    endfor;

    walker := next_walker;
    lookup := next_lookup;
    fabric := next_fabric;
    beat := next_beat;
    fill_wait := next_fill_wait;
    cache := next_cache;
    filter := next_filter;
    filter_recent := next_recent;
    install := next_install;
    pop_done := next_pop_done;
    snoop := next_snoop;
    if miss != 0 then misses_left := misses_left - 1; endif;
    if store != 2 then stores_left := stores_left - 1; endif;
  end;
end;

startstate
begin
  for w: walker_t do
    undefine walker[w];
    walker[w].phase := IDLE;
    walker[w].has_leader := false;
    walker[w].has_way := false;
    walker[w].discard := false;
    walker[w].discard_has_way := false;
    walker[w].parked := false;
    undefine fabric[w];
    fabric[w].pending := false;
  endfor;
  for s: 1..4 do
    undefine lookup[s];
    lookup[s].valid := false;
    undefine snoop[s];
    snoop[s].valid := false;
  endfor;
  undefine beat;
  beat.valid := false;
  fill_wait := 0;
  for v: way_t do
    undefine cache[v];
    cache[v].valid := false;
    cache[v].reserved := false;
    cache[v].has_record := false;
  endfor;
  for f: filter_way_t do
    undefine filter[f];
    filter[f].valid := false;
  endfor;
  filter_recent := 0;
  undefine install;
  install.valid := false;
  pop_done := false;
  draining := false;
  misses_left := MISS_BUDGET;
  stores_left := STORE_BUDGET;
end;

-- deadlock: with misses and snoops stopped, every state must change until
-- the block is quiescent, or the checker reports a stuttering deadlock
rule "inputs stop"
  !draining & !quiescent()
==>
begin
  draining := true;
end;

rule "drained"
  (draining | misses_left < MISS_BUDGET | stores_left < STORE_BUDGET) & quiescent()
==>
begin
  draining := false;
  misses_left := MISS_BUDGET;
  stores_left := STORE_BUDGET;
end;

-- ownership
invariant "line valid in one way at most"
  forall l: line_t do hit_count(l) <= 1 endforall;

invariant "every cached line is in the filter"
  forall v: way_t do
    cache[v].valid ->
      exists f: filter_way_t do
        filter[f].valid & filter[f].tag = cache[v].tag & filter[f].way = v
      endexists
  endforall;

invariant "filter names only cached lines"
  forall f: filter_way_t do
    filter[f].valid -> cache[filter[f].way].valid & cache[filter[f].way].tag = filter[f].tag
  endforall;

invariant "every reserved way has one holder"
  forall v: way_t do
    cache[v].reserved =
      ((exists w: walker_t do
         (walker[w].has_way & walker[w].way = v)
         | (walker[w].discard & walker[w].discard_has_way & walker[w].discard_way = v) endexists)
       | (install.valid & install.way = v))
  endforall;
