const
  WALKER_COUNT: 2;
  WAY_COUNT: 2;
  SNOOPS_IN_FLIGHT: 1;
  -- walk shapes, 1 or 2 (see line_of)
  KINDS: 1;

  -- an install whose line meets a snoop in S1, S2 or S3 is cancelled then
  FIX_INSTALL_SNOOP_WINDOW: true;
  -- a hit that loses the data SRAMs to a fill repeats from L0
  FIX_HIT_REPEAT: true;
  -- the L2 compare sees the valid clear of a fill in the same cycle
  FIX_FILL_BYPASS: true;
  -- a filter way is not written while a snoop in S2 or S3 may clear it
  FIX_FILTER_WRITE_WINDOW: true;

type
  walker_t: 0..WALKER_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  filter_way_t: 0..1;
  line_t: enum { LINE_A, LINE_B };
  kind_t: 0..KINDS-1;
  depth_t: 0..2;
  phase_t: enum { IDLE, LOOKUP, PIPE, FETCH, READ, REPLY };
  step_t: enum { TAG_READ, TAG_WRITE, FILTER_WRITE, SET_VALID };

  walker_r: record
    phase: phase_t;
    kind: kind_t;
    consumed: depth_t;
    has_way: boolean;
    way: way_t;
    stale: array[0..1] of boolean;
    discard: boolean;
    discard_has_way: boolean;
    discard_way: way_t;
  end;

  stage_r: record
    valid: boolean;
    walker: walker_t;
    way: way_t;
    match: array[way_t] of boolean;
    data: line_t;
    stale: boolean;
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
    filter_way: filter_way_t;
  end;

  snoop_r: record
    valid: boolean;
    line: line_t;
    hit: boolean;
    filter_way: filter_way_t;
    way: way_t;
    abort: array[walker_t] of boolean;
    cancel: boolean;
    read: array[filter_way_t] of boolean;
    match: array[filter_way_t] of boolean;
    named: array[filter_way_t] of way_t;
  end;

var
  walker: array[walker_t] of walker_r;
  lookup: array[1..4] of stage_r;
  fabric: array[walker_t] of read_r;
  beat: beat_r;
  cache: array[way_t] of cache_r;
  filter: array[filter_way_t] of filter_r;
  install: install_r;
  snoop: array[1..4] of snoop_r;
  draining: boolean;

-- kind 0 reads A then B, kind 1 reads B then A
function line_of(kind: kind_t; level: depth_t): line_t;
begin
  if (kind = 0) = (level = 0) then return LINE_A; else return LINE_B; endif;
end;

function current_line(w: walker_t): line_t;
begin
  return line_of(walker[w].kind, walker[w].consumed);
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
  if install.valid & install.line = l & install.stale then return true; endif;
  for w: walker_t do
    if walker[w].phase != IDLE then
      for i: 0..1 do
        if i < walker[w].consumed & line_of(walker[w].kind, i) = l & walker[w].stale[i] then
          return true;
        endif;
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
  if lookup[3].valid & !isundefined(cache[lookup[3].way].data) then
    if cache[lookup[3].way].stale & cache[lookup[3].way].data = l then return true; endif;
  endif;
  if lookup[4].valid & !isundefined(lookup[4].data) then
    if lookup[4].stale & lookup[4].data = l then return true; endif;
  endif;
  return false;
end;

-- one rule is one clock cycle, and every register takes its next value from
-- the values at the start of the cycle; the inputs are a miss, a snoop, an R
-- beat, the L0 grant and the filter way an install evicts
ruleset miss: 0..KINDS; store: 0..2; returning: 0..WALKER_COUNT; grant: 0..WALKER_COUNT;
        evict: filter_way_t do
  rule "cycle"
    (miss = KINDS | !draining & exists w: walker_t do walker[w].phase = IDLE endexists)
    & (store = 2 | !draining & snoop_count() < SNOOPS_IN_FLIGHT)
    & (returning = WALKER_COUNT | fabric[returning].pending)
    & (grant = WALKER_COUNT | walker[grant].phase = LOOKUP)
    & (grant != WALKER_COUNT | !exists w: walker_t do walker[w].phase = LOOKUP endexists)
    & (evict = 0 | install.valid & install.step = FILTER_WRITE
       & filter[0].valid & filter[1].valid)
  ==>
  var next_walker: array[walker_t] of walker_r;
  var next_lookup: array[1..4] of stage_r;
  var next_fabric: array[walker_t] of read_r;
  var next_beat: beat_r;
  var next_cache: array[way_t] of cache_r;
  var next_filter: array[filter_way_t] of filter_r;
  var next_install: install_r;
  var next_snoop: array[1..4] of snoop_r;
  var aborted: array[walker_t] of boolean;
  var cancel: boolean;
  var fill_write: boolean;
  var tag_busy: boolean;
  var issued: boolean;
  var allocated: boolean;
  var hits: 0..WAY_COUNT;
  var b: walker_t;
  var w: walker_t;
  var v: way_t;
  var f: filter_way_t;
  var l: line_t;
  var found: boolean;
  var blocked: boolean;
  var fill_way: way_t;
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
    undefine next_beat;
    next_beat.valid := false;
    for u: walker_t do aborted[u] := false; endfor;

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

    -- install cancel: S3 by the S1 compare, or any snoop in S1..S3 with the fix
    cancel := false;
    if install.valid then
      cancel := snoop[3].valid & snoop[3].cancel;
      if FIX_INSTALL_SNOOP_WINDOW then
        for s: 1..3 do
          if snoop[s].valid & snoop[s].line = install.line then cancel := true; endif;
        endfor;
      endif;
    endif;
    if cancel then
      if install.step = SET_VALID then
        undefine next_filter[install.filter_way];
        next_filter[install.filter_way].valid := false;
      endif;
      next_cache[install.way].reserved := false;
      undefine next_install;
      next_install.valid := false;
    endif;

    -- fill from the beat captured last cycle
    fill_write := false;
    if beat.valid then
      b := beat.walker;
      if walker[b].discard then
        if walker[b].discard_has_way then
          next_cache[walker[b].discard_way].reserved := false;
        endif;
        next_walker[b].discard := false;
        next_walker[b].discard_has_way := false;
        undefine next_walker[b].discard_way;
      elsif aborted[b] then
        -- aborted in the cycle its beat arrives: the beat is dropped here
        assert walker[b].phase = READ "R beat for a walker that is not reading";
        if walker[b].has_way then next_cache[walker[b].way].reserved := false; endif;
        next_walker[b].has_way := false;
        undefine next_walker[b].way;
      else
        assert walker[b].phase = READ "R beat for a walker that is not reading";
        assert beat.line = current_line(b) "beat carries another line";
        if walker[b].has_way then
          v := walker[b].way;
          fill_write := true;
          fill_way := v;
          if cache[v].has_record then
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
          if install.valid & !cancel then
            next_cache[v].reserved := false;
          else
            next_install.valid := true;
            next_install.step := TAG_READ;
            next_install.line := beat.line;
            next_install.way := v;
            next_install.stale := beat.stale;
            undefine next_install.filter_way;
          endif;
        endif;
        next_walker[b].stale[walker[b].consumed] := beat.stale;
        next_walker[b].consumed := walker[b].consumed + 1;
        next_walker[b].has_way := false;
        undefine next_walker[b].way;
        if walker[b].consumed = 0 then
          next_walker[b].phase := LOOKUP;
        else
          next_walker[b].phase := REPLY;
        endif;
      endif;
    endif;

    -- L4: select the entry, update the walker
    if lookup[4].valid & !aborted[lookup[4].walker] then
      w := lookup[4].walker;
      assert !isundefined(lookup[4].data) & lookup[4].data = current_line(w)
        "lookup returns another line's data";
      next_walker[w].stale[walker[w].consumed] := lookup[4].stale;
      next_walker[w].consumed := walker[w].consumed + 1;
      if walker[w].consumed = 0 then
        next_walker[w].phase := LOOKUP;
      else
        next_walker[w].phase := REPLY;
      endif;
    endif;

    -- L3: data SRAM read, lost to a fill write
    if lookup[3].valid & !aborted[lookup[3].walker] then
      w := lookup[3].walker;
      if fill_write then
        if FIX_HIT_REPEAT then next_walker[w].phase := LOOKUP; endif;
      else
        next_lookup[4].valid := true;
        next_lookup[4].walker := w;
        if !isundefined(cache[lookup[3].way].data) then
          next_lookup[4].data := cache[lookup[3].way].data;
          next_lookup[4].stale := cache[lookup[3].way].stale;
        endif;
      endif;
    endif;

    -- L2: tag compare with the valid flip-flops, victim reservation
    if lookup[2].valid & !aborted[lookup[2].walker] then
      w := lookup[2].walker;
      l := current_line(w);
      hits := 0;
      for u: way_t do
        if cache[u].valid & !(FIX_FILL_BYPASS & fill_write & fill_way = u) & lookup[2].match[u] then
          hits := hits + 1;
          v := u;
        endif;
      endfor;
      assert hits <= 1 "line hits in two ways";
      if hits = 1 then
        next_lookup[3].valid := true;
        next_lookup[3].walker := w;
        next_lookup[3].way := v;
      else
        found := false;
        for u: way_t do
          if !found & !cache[u].reserved & !next_cache[u].reserved then
            found := true;
            next_cache[u].reserved := true;
            next_walker[w].has_way := true;
            next_walker[w].way := u;
          endif;
        endfor;
        next_walker[w].phase := FETCH;
      endif;
    endif;

    -- L1: tag SRAM read
    tag_busy := lookup[1].valid;
    if lookup[1].valid & !aborted[lookup[1].walker] then
      next_lookup[2].valid := true;
      next_lookup[2].walker := lookup[1].walker;
      -- the row read holds every tag; only the compare result is kept
      for u: way_t do
        next_lookup[2].match[u] := !isundefined(cache[u].tag);
        if next_lookup[2].match[u] then
          next_lookup[2].match[u] := cache[u].tag = current_line(lookup[1].walker);
        endif;
      endfor;
    endif;

    -- L0: grant
    if grant != WALKER_COUNT then
      if !aborted[grant] then
        next_lookup[1].valid := true;
        next_lookup[1].walker := grant;
        next_walker[grant].phase := PIPE;
      endif;
    endif;

    -- install steps
    if install.valid & !cancel then
      v := install.way;
      switch install.step
      case TAG_READ:
        if !tag_busy then next_install.step := TAG_WRITE; endif;
      case TAG_WRITE:
        if !tag_busy then
          if exists u: way_t do u != v & cache[u].valid & cache[u].tag = install.line endexists then
            next_cache[v].reserved := false;
            undefine next_install;
            next_install.valid := false;
          else
            next_cache[v].tag := install.line;
            next_install.step := FILTER_WRITE;
          endif;
        endif;
      case FILTER_WRITE:
        if !filter[0].valid then
          f := 0;
        elsif !filter[1].valid then
          f := 1;
        else
          f := evict;
        endif;
        -- a snoop in S1 reads every valid way
        blocked := snoop[1].valid & filter[f].valid;
        if FIX_FILTER_WRITE_WINDOW then
          for s: 2..3 do
            if snoop[s].valid & snoop[s].read[f] then blocked := true; endif;
          endfor;
        endif;
        if !blocked then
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
          next_install.filter_way := f;
          next_install.step := SET_VALID;
        endif;
      case SET_VALID:
        next_cache[v].valid := true;
        next_cache[v].has_record := true;
        next_cache[v].filter_way := install.filter_way;
        next_cache[v].reserved := false;
        undefine next_install;
        next_install.valid := false;
      endswitch;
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
        next_snoop[2].read[g] := filter[g].valid;
        next_snoop[2].match[g] := filter[g].valid;
        if filter[g].valid then
          next_snoop[2].match[g] := filter[g].tag = l;
        endif;
        if next_snoop[2].match[g] then next_snoop[2].named[g] := filter[g].way; endif;
      endfor;
      for u: walker_t do
        next_snoop[2].abort[u] := false;
        if walker[u].phase = LOOKUP | walker[u].phase = PIPE
           | walker[u].phase = FETCH | walker[u].phase = READ then
          if current_line(u) = l then next_snoop[2].abort[u] := true; endif;
        endif;
        if walker[u].phase != IDLE then
          for i: 0..1 do
            if i < walker[u].consumed & line_of(walker[u].kind, i) = l then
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
      undefine next_snoop[4].read;
    endif;

    -- R capture
    if returning != WALKER_COUNT then
      next_beat.valid := true;
      next_beat.walker := returning;
      next_beat.line := fabric[returning].line;
      next_beat.stale := fabric[returning].stale;
      undefine next_fabric[returning];
      next_fabric[returning].pending := false;
    endif;

    -- AR, one per cycle, lowest walker first
    issued := false;
    for u: walker_t do
      if !issued & walker[u].phase = FETCH & !walker[u].discard & !aborted[u] then
        assert !fabric[u].pending "ARID reused while outstanding";
        issued := true;
        next_fabric[u].pending := true;
        next_fabric[u].line := current_line(u);
        next_fabric[u].stale := false;
        next_walker[u].phase := READ;
      endif;
    endfor;

    -- replies, one cycle per walk
    for u: walker_t do
      if walker[u].phase = REPLY & !aborted[u] then
        next_walker[u].phase := IDLE;
        undefine next_walker[u].kind;
        undefine next_walker[u].consumed;
        undefine next_walker[u].stale;
      endif;
    endfor;

    -- I1: allocate the lowest free walker
    if miss != KINDS then
      allocated := false;
      for u: walker_t do
        if !allocated & walker[u].phase = IDLE then
          allocated := true;
          next_walker[u].phase := LOOKUP;
          next_walker[u].kind := miss;
          next_walker[u].consumed := 0;
          next_walker[u].has_way := false;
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
        next_walker[u].consumed := 0;
        next_walker[u].has_way := false;
        undefine next_walker[u].way;
        undefine next_walker[u].stale;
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
        if next_walker[u].phase != IDLE then
          for i: 0..1 do
            if i < next_walker[u].consumed & line_of(next_walker[u].kind, i) = l then
              next_walker[u].stale[i] := true;
            endif;
          endfor;
        endif;
      endfor;
      if next_beat.valid & next_beat.line = l then next_beat.stale := true; endif;
      if next_lookup[4].valid & !isundefined(next_lookup[4].data) then
        if next_lookup[4].data = l then next_lookup[4].stale := true; endif;
      endif;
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
    cache := next_cache;
    filter := next_filter;
    install := next_install;
    snoop := next_snoop;
  end;
end;

startstate
begin
  for w: walker_t do
    undefine walker[w];
    walker[w].phase := IDLE;
    walker[w].has_way := false;
    walker[w].discard := false;
    walker[w].discard_has_way := false;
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
  undefine install;
  install.valid := false;
  draining := false;
end;

function quiescent(): boolean;
begin
  return (forall w: walker_t do walker[w].phase = IDLE & !walker[w].discard endforall)
       & !install.valid & !beat.valid
       & (forall s: 1..4 do !snoop[s].valid & !lookup[s].valid endforall);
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
  draining & quiescent()
==>
begin
  draining := false;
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

