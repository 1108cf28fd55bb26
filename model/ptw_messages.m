const
  WALKER_COUNT: 2;
  WAY_COUNT: 2;
  GENERATIONS: 2;
  -- walk shapes, 2 or 3 (see line_of)
  KINDS: 2;
  -- not-present faults at level 0 (bus errors are always modelled)
  NOT_PRESENT_FAULTS: false;

  -- replacing a cached line clears its filter entry
  FIX_FILTER_CLEAR: true;
  -- followers wait for the leader's install to complete or drop
  FIX_FOLLOW_AFTER_INSTALL: true;
  -- an install is dropped when its line is valid in another way
  FIX_INSTALL_DROP: true;
  -- an install left over from an aborted or reallocated walk releases no follower
  FIX_ORPHAN_INSTALL: true;
  -- the filter names only cached lines (the specification's exact contents)
  CHECK_EXACT_FILTER: true;

type
  walker_t: scalarset(WALKER_COUNT);
  way_t: 0..WAY_COUNT-1;
  filter_way_t: 0..1;
  gen_t: 0..GENERATIONS-1;
  line_t: enum { LINE_A, LINE_B };
  kind_t: 0..KINDS-1;
  depth_t: 0..2;
  phase_t: enum { IDLE, FOLLOW, LOOKUP, FETCH, READ, REPLY };
  fault_t: enum { NO_FAULT, NOT_PRESENT, BUS_ERROR };

  walker_r: record
    phase: phase_t;
    kind: kind_t;
    consumed: depth_t;
    has_leader: boolean;
    leader: walker_t;
    has_way: boolean;
    way: way_t;
    stale: array[0..1] of boolean;
  end;

  discard_r: record
    pending: boolean;
    has_way: boolean;
    way: way_t;
  end;

  read_r: record
    pending: boolean;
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
    line: line_t;
    way: way_t;
    stale: boolean;
    owner: walker_t;
    orphan: boolean;
  end;

  snoop_r: record
    pending: boolean;
    line: line_t;
  end;

var
  walker: array[walker_t] of walker_r;
  discard: array[walker_t] of discard_r;
  fabric: array[walker_t] of array[gen_t] of read_r;
  cache: array[way_t] of cache_r;
  filter: array[filter_way_t] of filter_r;
  install: install_r;
  snoop: snoop_r;
  generation: gen_t;
  draining: boolean;

-- kind 0 reads A then B, kind 1 reads A then A, kind 2 reads B then A; kinds
-- 0 and 1 share their level-0 key, and no two kinds share a leaf key
function line_of(kind: kind_t; level: depth_t): line_t;
begin
  if kind = 2 then
    if level = 0 then return LINE_B; else return LINE_A; endif;
  elsif kind = 0 & level = 1 then
    return LINE_B;
  else
    return LINE_A;
  endif;
end;

function same_root_key(a: kind_t; b: kind_t): boolean;
begin
  return (a != 2) & (b != 2);
end;

function active(w: walker_t): boolean;
begin
  return walker[w].phase = FOLLOW | walker[w].phase = LOOKUP
       | walker[w].phase = FETCH | walker[w].phase = READ;
end;

function current_line(w: walker_t): line_t;
begin
  return line_of(walker[w].kind, walker[w].consumed);
end;

function merge_target(k: kind_t; w: walker_t): boolean;
begin
  return active(w) & walker[w].kind = k;
end;

function follow_target(k: kind_t; w: walker_t): boolean;
begin
  return active(w) & walker[w].kind != k
       & same_root_key(walker[w].kind, k) & walker[w].consumed = 0;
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

function hit_way(l: line_t): way_t;
begin
  for v: way_t do
    if cache[v].valid & cache[v].tag = l then return v; endif;
  endfor;
  error "no hit way";
end;

function all_reserved(): boolean;
begin
  return forall v: way_t do cache[v].reserved endforall;
end;

function install_of(w: walker_t): boolean;
begin
  return install.valid & install.owner = w;
end;

-- stale copies that can still reach a reply or the cache
function live_stale(): boolean;
begin
  for v: way_t do
    if cache[v].valid & cache[v].stale then return true; endif;
  endfor;
  if install.valid & install.stale then return true; endif;
  for w: walker_t do
    if walker[w].phase != IDLE then
      for i: 0..1 do
        if i < walker[w].consumed & walker[w].stale[i] then return true; endif;
      endfor;
    endif;
    if walker[w].phase = READ & !discard[w].pending
       & fabric[w][generation].pending & fabric[w][generation].stale then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_walker(w: walker_t);
begin
  walker[w].phase := IDLE;
  undefine walker[w].kind;
  undefine walker[w].consumed;
  walker[w].has_leader := false;
  undefine walker[w].leader;
  walker[w].has_way := false;
  undefine walker[w].way;
  undefine walker[w].stale;
end;

procedure release_followers(w: walker_t);
begin
  for f: walker_t do
    if walker[f].phase = FOLLOW & walker[f].leader = w then
      walker[f].phase := LOOKUP;
      walker[f].has_leader := false;
      undefine walker[f].leader;
    endif;
  endfor;
end;

procedure release_way(v: way_t);
begin
  assert cache[v].reserved "released a way that was not reserved";
  cache[v].reserved := false;
  if !cache[v].valid then
    undefine cache[v].data;
    undefine cache[v].stale;
  endif;
end;

procedure drop_install();
var owner: walker_t;
var orphan: boolean;
begin
  owner := install.owner;
  orphan := install.orphan;
  release_way(install.way);
  undefine install;
  install.valid := false;
  if FIX_FOLLOW_AFTER_INSTALL & !(FIX_ORPHAN_INSTALL & orphan) then
    assert !orphan
           | !exists f: walker_t do walker[f].phase = FOLLOW & walker[f].leader = owner endexists
      "follower released by an install of an earlier walk";
    release_followers(owner);
  endif;
end;

-- an unreserved invalid way keeps nothing the model needs
procedure invalidate_way(v: way_t);
begin
  cache[v].valid := false;
  cache[v].has_record := false;
  undefine cache[v].filter_way;
  undefine cache[v].tag;
  if !cache[v].reserved then
    undefine cache[v].data;
    undefine cache[v].stale;
  endif;
end;

-- level-0 or leaf line taken by the walk, from a hit or a beat
procedure consume(w: walker_t; stale: boolean; fault: fault_t; install_pending: boolean);
var level: depth_t;
begin
  level := walker[w].consumed;
  walker[w].stale[level] := stale;
  walker[w].consumed := level + 1;
  walker[w].has_way := false;
  undefine walker[w].way;
  if level = 0 & fault = NO_FAULT then
    walker[w].phase := LOOKUP;
    if !(FIX_FOLLOW_AFTER_INSTALL & install_pending) then release_followers(w); endif;
  else
    walker[w].phase := REPLY;
    release_followers(w);
  endif;
end;

procedure abort_walk(w: walker_t);
begin
  if walker[w].phase = READ then
    assert !discard[w].pending "second discard for one walker";
    discard[w].pending := true;
    discard[w].has_way := walker[w].has_way;
    if walker[w].has_way then discard[w].way := walker[w].way; endif;
  elsif walker[w].phase = FETCH & walker[w].has_way then
    release_way(walker[w].way);
  endif;
  release_followers(w);
  if install_of(w) then install.orphan := true; endif;
  walker[w].phase := LOOKUP;
  walker[w].consumed := 0;
  walker[w].has_leader := false;
  undefine walker[w].leader;
  walker[w].has_way := false;
  undefine walker[w].way;
  undefine walker[w].stale;
end;

procedure start_walk(w: walker_t; k: kind_t);
begin
  if install_of(w) then install.orphan := true; endif;
  walker[w].kind := k;
  walker[w].consumed := 0;
  walker[w].has_way := false;
end;

-- intake
-- a miss that matches a walk's leaf key merges onto its list and takes no walker
ruleset k: kind_t; f: walker_t; w: walker_t do
  rule "miss follows"
    !draining & walker[f].phase = IDLE & follow_target(k, w)
    & !(exists m: walker_t do merge_target(k, m) endexists)
  ==>
  begin
    start_walk(f, k);
    walker[f].phase := FOLLOW;
    walker[f].has_leader := true;
    walker[f].leader := w;
  end;
end;

ruleset k: kind_t; f: walker_t do
  rule "miss allocates"
    !draining & walker[f].phase = IDLE
    & !(exists m: walker_t do merge_target(k, m) | follow_target(k, m) endexists)
  ==>
  begin
    start_walk(f, k);
    walker[f].phase := LOOKUP;
  end;
end;

-- lookup
ruleset w: walker_t; fault: fault_t do
  rule "lookup hits"
    walker[w].phase = LOOKUP & hit_count(current_line(w)) > 0
    & fault != BUS_ERROR & (fault = NO_FAULT | NOT_PRESENT_FAULTS & walker[w].consumed = 0)
  ==>
  var v: way_t;
  begin
    assert hit_count(current_line(w)) = 1 "line valid in two ways";
    v := hit_way(current_line(w));
    assert cache[v].data = current_line(w) "hit returns another line's data";
    consume(w, cache[v].stale, fault, false);
  end;
end;

ruleset w: walker_t; v: way_t do
  rule "lookup misses and reserves"
    walker[w].phase = LOOKUP & hit_count(current_line(w)) = 0 & !cache[v].reserved
  ==>
  begin
    cache[v].reserved := true;
    walker[w].has_way := true;
    walker[w].way := v;
    walker[w].phase := FETCH;
  end;
end;

ruleset w: walker_t do
  rule "lookup misses with every way reserved"
    walker[w].phase = LOOKUP & hit_count(current_line(w)) = 0 & all_reserved()
  ==>
  begin
    walker[w].phase := FETCH;
  end;
end;

-- fabric read
ruleset w: walker_t do
  rule "AR"
    walker[w].phase = FETCH & !discard[w].pending
  ==>
  begin
    assert !fabric[w][generation].pending "ARID reused while outstanding";
    fabric[w][generation].pending := true;
    fabric[w][generation].line := current_line(w);
    fabric[w][generation].stale := false;
    walker[w].phase := READ;
  end;
end;

ruleset w: walker_t; g: gen_t; fault: fault_t do
  rule "R"
    fabric[w][g].pending
    & (fault = NO_FAULT | g = generation & walker[w].phase = READ & !discard[w].pending
       & (fault = BUS_ERROR | NOT_PRESENT_FAULTS & walker[w].consumed = 0))
  ==>
  var beat: read_r;
  var v: way_t;
  var buffered: boolean;
  begin
    beat := fabric[w][g];
    undefine fabric[w][g];
    fabric[w][g].pending := false;

    if g != generation then
      -- beat of a read issued before a core reset
    elsif discard[w].pending then
      if discard[w].has_way then release_way(discard[w].way); endif;
      undefine discard[w];
      discard[w].pending := false;
    elsif walker[w].phase != READ then
      error "R beat for a walker that is not reading";
    else
      assert beat.line = current_line(w) "beat carries another line";
      buffered := false;
      if walker[w].has_way & fault = BUS_ERROR then
        release_way(walker[w].way);
      elsif walker[w].has_way then
        v := walker[w].way;

        -- fill: data write, valid clear
        if FIX_FILTER_CLEAR & cache[v].has_record then
          if filter[cache[v].filter_way].valid & filter[cache[v].filter_way].way = v then
            undefine filter[cache[v].filter_way];
            filter[cache[v].filter_way].valid := false;
          endif;
        endif;
        invalidate_way(v);
        cache[v].data := beat.line;
        cache[v].stale := beat.stale;

        if install.valid then
          release_way(v);
        else
          install.valid := true;
          install.line := beat.line;
          install.way := v;
          install.stale := beat.stale;
          install.owner := w;
          install.orphan := false;
          buffered := true;
        endif;
      endif;

      if fault = BUS_ERROR then
        walker[w].phase := REPLY;
        walker[w].has_way := false;
        undefine walker[w].way;
        release_followers(w);
      else
        consume(w, beat.stale, fault, buffered);
      endif;
    endif;
  end;
end;

-- install: tag rewrite, filter write, valid set
ruleset f: filter_way_t do
  rule "install"
    install.valid
    & (!filter[f].valid | forall g: filter_way_t do filter[g].valid endforall)
  ==>
  var v: way_t;
  var evicted: way_t;
  begin
    v := install.way;
    if FIX_INSTALL_DROP & exists u: way_t do u != v & cache[u].valid & cache[u].tag = install.line endexists then
      drop_install();
    else
      if filter[f].valid then
        evicted := filter[f].way;
        invalidate_way(evicted);
      endif;
      filter[f].valid := true;
      filter[f].tag := install.line;
      filter[f].way := v;
      assert cache[v].data = install.line "install over another line's data";
      cache[v].tag := install.line;
      cache[v].valid := true;
      cache[v].has_record := true;
      cache[v].filter_way := f;
      drop_install();
    endif;
  end;
end;

-- snoop: filter read and compare, clear, cancel, abort
ruleset l: line_t do
  rule "snoop"
    !draining & !snoop.pending
  ==>
  var hit: boolean;
  var cancel: boolean;
  begin
    for v: way_t do
      if !isundefined(cache[v].data) & cache[v].data = l then cache[v].stale := true; endif;
    endfor;
    if install.valid & install.line = l then install.stale := true; endif;
    for w: walker_t do
      for g: gen_t do
        if fabric[w][g].pending & fabric[w][g].line = l then fabric[w][g].stale := true; endif;
      endfor;
      if walker[w].phase != IDLE then
        for i: 0..1 do
          if i < walker[w].consumed & line_of(walker[w].kind, i) = l then
            walker[w].stale[i] := true;
          endif;
        endfor;
      endif;
    endfor;

    -- the compare hits in at most one filter way, way 0 first
    hit := false;
    for f: filter_way_t do
      if !hit & filter[f].valid & filter[f].tag = l then
        hit := true;
        invalidate_way(filter[f].way);
        undefine filter[f];
        filter[f].valid := false;
      endif;
    endfor;

    if install.valid & install.line = l then drop_install(); endif;

    for w: walker_t do
      cancel := false;
      if walker[w].phase = LOOKUP | walker[w].phase = FETCH | walker[w].phase = READ then
        cancel := current_line(w) = l;
      endif;
      if walker[w].phase != IDLE & walker[w].phase != FOLLOW then
        for i: 0..1 do
          if i < walker[w].consumed & line_of(walker[w].kind, i) = l then cancel := true; endif;
        endfor;
      endif;
      if cancel then abort_walk(w); endif;
    endfor;

    snoop.pending := true;
    snoop.line := l;
  end;
end;

rule "ack"
  snoop.pending
==>
begin
  assert !live_stale() "stale copy live at the ack";
  undefine snoop;
  snoop.pending := false;
end;

-- replies, one message per walk
ruleset w: walker_t do
  rule "replies sent"
    walker[w].phase = REPLY
  ==>
  begin
    clear_walker(w);
  end;
end;

-- core reset; a read is assumed to return before the generation wraps onto it
rule "core reset"
  !draining
  & !(exists w: walker_t do fabric[w][(generation + 1) % GENERATIONS].pending endexists)
==>
begin
  for w: walker_t do
    clear_walker(w);
    undefine discard[w];
    discard[w].pending := false;
  endfor;
  for v: way_t do
    cache[v].reserved := false;
    invalidate_way(v);
  endfor;
  for f: filter_way_t do
    undefine filter[f];
    filter[f].valid := false;
  endfor;
  undefine install;
  install.valid := false;
  generation := (generation + 1) % GENERATIONS;
end;

startstate
begin
  for w: walker_t do
    clear_walker(w);
    undefine discard[w];
    discard[w].pending := false;
    for g: gen_t do
      undefine fabric[w][g];
      fabric[w][g].pending := false;
    endfor;
  endfor;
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
  undefine snoop;
  snoop.pending := false;
  generation := 0;
  draining := false;
end;

function quiescent(): boolean;
begin
  return (forall w: walker_t do walker[w].phase = IDLE & !discard[w].pending endforall)
       & !install.valid & !snoop.pending;
end;

-- deadlock: with misses, snoops and resets stopped, some message must stay
-- possible until the block is quiescent, or the checker reports a deadlock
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

invariant "filter names only cached lines"
  CHECK_EXACT_FILTER ->
  forall f: filter_way_t do
    filter[f].valid -> cache[filter[f].way].valid & cache[filter[f].way].tag = filter[f].tag
  endforall;

invariant "every reserved way has one holder"
  forall v: way_t do
    cache[v].reserved =
      ((exists w: walker_t do
         (walker[w].has_way & walker[w].way = v)
         | (discard[w].pending & discard[w].has_way & discard[w].way = v) endexists)
       | (install.valid & install.way = v))
  endforall;

-- data
invariant "no stale copy is live after the ack"
  snoop.pending | !live_stale();

