Protocol models
===============

The snoop, fill, install, abort and reset rules of the walker, and the lookup
and snoop pipelines that read and write its tables, are checked with two Murphi
models in ``model/``. The message model (``ptw_messages.m``) treats each
transfer as one atomic step and a message that a state does not expect as an
error. The pipeline model (``ptw_pipeline.m``) advances every register once per
clock cycle, with the valid, way-reserved and filter-valid tables, the walkers'
exact and partial line compares, and only the stalls and bypasses that the
specification states.

Both models use the smallest size at which requests collide: two table lines
(A and B) that share one cache set and one filter set, two walkers, two cache
ways and the two filter ways. Each fix that the models needed is a boolean
constant at the top of its file, so the design without that fix can be checked
again.

Running
-------

``make model`` (``make -C model model`` from the top) translates the models
with rumur (Debian package ``rumur``), compiles the verifiers with
``gcc -O2 -mcx16`` into ``build/model/``, runs them with four threads each and
fails on any error, counterexample, deadlock or a run longer than 300 s. The
pipeline model runs twice, once with followers and once with bus errors and
not-present entries instead, because the two together run past that limit.
``make -C model plan-variants`` builds a copy of a model with one or more fixes
switched off, or with a check switched on, and passes only if that copy fails
with the expected property.
Neither target runs in CI.

Fields of idle records (a walker without a walk, an empty install buffer, an
empty pipeline register, an unreserved invalid way) are undefined, so that
states that differ only there are one state.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - property
     - check
     - model
   * - ownership
     - every valid cache way has a filter entry with its tag and way; a line is
       valid in one way at most; every filter entry names a cached line (the
       filter holds exactly the cached lines); every reserved way has one
       holder (walker, discarded read or install)
     - both
   * - ownership
     - every line a walk depends on is compared by the snoop: the current line
       exactly, consumed lines by partial address
     - both, by construction of the compare
   * - data
     - at the ack of a store to line L, no copy of L from before the store can
       still reach a reply or the cache: a valid way, the install buffer, a
       consumed line of a live walk, a beat or read the walker still expects,
       or a lookup in L3 or L4; a hit returns the data of the line it looked up
     - both
   * - order
     - no ARID is issued while a read with that ID is outstanding, so the
       same-ID order of the fabric is never relied on; every accepted snoop is
       acked in S4 and in arrival order (fixed pipeline); a leaf line or a bus
       error is never refused by the completion queue at L4
     - message model; pipeline model
   * - followers
     - a follower is released only by its leader's own walk: never by an
       install left over from the walker's walk before an abort or a new
       allocation
     - both
   * - deadlock
     - with misses and snoops stopped, some step stays possible until the
       block is quiescent (no walk, discard, install, beat, lookup, queued
       completion or snoop); a state that only repeats itself is reported by
       the verifier's stuttering check, so a follower that is never released,
       a parked walk that is never woken or a beat that never takes the data
       SRAMs is found
     - both
   * - install wait
     - no lookup that misses in L2 decides a read of a line that is in the
       install buffer and not cancelled
     - pipeline model
   * - messages
     - an R beat of the current generation for a walker that is not reading, a
       beat for another line, a release of an unreserved way and a second
       discard for one walker are errors
     - both

A store is taken to be in memory from its snoop's handshake cycle (S0) on. A
read issued before S0 returns old data, even when its beat is captured later.

Message model
-------------

Messages are: miss (merge, follow or allocate, from the level-qualified key
compare), lookup (hit, or miss with a victim way), AR, R with generation and
walker index (fill when expected), install (tag rewrite, filter write and valid
set as one step), snoop (filter compare, clear, install cancel, walker compares
and aborts as one step), ack, replies and core reset. Walk kind 0 reads A and
then B. Kind 1 has the same level-0 key and reads A twice (its level-1 table
lies in the same line), so it follows kind 0 or merges with kind 1. A bus error
can end any read of the current generation. A follower is released when its
leader consumes the shared line from a hit, when the leader's install of that
line completes or is dropped, and at once when the leader faults, is aborted
or ends. The install remembers its walker, and an abort or a new allocation of
that walker marks it as left over, so that its end releases nobody.

Left out, to keep the run under five minutes:

- a third walker and a third walk kind (B then A with another key); a first
  version with three walkers, three kinds and four generations passed 45
  million states in ten minutes without ending;
- four cache ways (two suffice for a duplicate line and for a replaced way);
- four generations: the model has two, with the assumption that a read returns
  before the generation counter comes back to its value;
- not-present faults (``NOT_PRESENT_FAULTS``); they end a walk like a bus error
  but after consuming the line;
- the completion queue and its room (in the pipeline model), merged-miss lists
  and the list drain (a walk's replies are one step), root writes, BIST, and
  more than one snoop waiting for its ack.

Pipeline model
--------------

One rule is one cycle, with a miss (allocate, or follow the lowest walker at
level 0), a snoop, an R beat and its response, the L0 grant, the reply port,
the fill's claim on the data SRAMs and a not-present entry at L4 as its inputs.
Every register takes its next value from the values at the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - as modelled
   * - intake
     - I1 allocates the lowest free walker, as a follower of the lowest walker
       still at level 0 when the miss shares that level's key; an event of
       the leader in the allocation cycle counts for the new follower
   * - lookup
     - L0 grants one requesting walker; L1 reads the tag row (the tag SRAM is
       busy); L2 compares the row with the valid flip-flops and on a hit reads
       the data SRAMs, or on a miss reserves the lowest unreserved way and
       moves the walker to fetch; L4 selects the entry and updates the walker
       or queues its completion
   * - data SRAMs
     - a hit in L2 has them first; the head beat of the R skid buffer waits
       while a hit reads them, and in any cycle of its wait it may take them
       (``FILL_WAIT`` = 0), which covers the RTL's bound of 15 cycles; the hit
       that loses them repeats from L0
   * - completion room
     - one queue slot; a leaf hit reads, and a leaf or bus-error beat fills,
       only while the free slots exceed the completions held in L4 and a
       not-present entry found at L4 this cycle; a leaf hit without room
       repeats from L0 and a beat without room waits; a not-present entry at
       L4 completes only into room that nothing in flight holds, or repeats
       its lookup
   * - fetch and fill
     - one AR per cycle, lowest walker first; the R beat is captured into the
       skid buffer's head and filled when it wins the data SRAMs (data SRAM
       write, valid clear, clear of the replaced line's filter entry, install
       buffer load, or release of the way when the buffer is full or the beat
       is a bus error); the fill takes the place of a hit in L4
   * - install
     - tag read in a cycle without an L1 lookup, then a held cycle, then the
       tag row, filter entry (an invalid way first, else the way written less
       recently), valid and filter valid written in one cycle without an L1
       lookup and without a snoop in S1..S3; dropped when its line is valid in
       another way or when a snoop cancelled it; the end of a level-0 install
       releases the followers of its walker unless the walk was aborted or the
       walker reallocated since its fill
   * - snoop
     - S0 handshake; S1 filter read of the valid ways, exact and partial walker
       compares; S2 filter tag compare; S3 filter and cache valid clear,
       cancel of an install of the same line, aborts; S4 ack
   * - abort
     - the walk restarts at L0, its lookup in L1..L4 is dropped, its followers
       are released, a read in flight is discarded when its beat returns, and
       its install, if any, is marked as left over
   * - reply
     - a queued walk is sent and its walker freed in the next cycle, which
       releases its followers

Left out, to keep each run under five minutes:

- the hit's L3 cycle: hits and fills go from L2 to L4 in one step, and the
  completion room counts the one stage between them;
- followers together with faults: one run has followers and no faults, the
  other bus errors and not-present entries at level 0 and no followers;
- the fill's counter: the fill may win in any waiting cycle instead of after
  15 (with two walkers no hit can follow another in the next cycle, so a
  counter of any bound from 1 would never force a fill against a hit);
- back-pressure at the reply port (``RSP_STALLS``): a queued walk is sent in
  the next cycle, and the queue holds one walk, so a full queue is still met;
- the install timeout and the install buffer's other three entries;
- more misses and stores between two quiescent states than the budgets
  (``MISS_BUDGET``, ``STORE_BUDGET``): three misses and one store in the run
  with followers, two misses and one store in the run with faults; with three
  misses and two stores neither run had ended after 295 s and 1.6 million
  states, and without budgets the runs grew past 3 million states;
- a second walk kind, more than one snoop in S1..S4, merges, core reset (in the
  message model) and the round-robin victim pointer (the lowest unreserved way
  is taken instead); with two lines a full filter set never meets an install
  (the install of a line valid elsewhere is dropped first), so the
  less-recently-written eviction is modelled but not exercised.

Findings
--------

Every row is a counterexample of the model named, with the fix that removes
it. The verifier's threads may find another trace of the same fault first, so
the traces are described, not counted.

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - switch
     - model
     - counterexample without the fix
     - fix
   * - ``FIX_FILTER_CLEAR``
     - messages
     - A walk fetches A into way 0 and installs it (filter way 0). Its leaf B
       misses, reserves way 0 and fills it, so filter way 0 still names A in a
       way that holds B. With the exact-contents check off, the stale entry
       becomes a data error: A is fetched again into way 1, and its install
       evicts B's filter way, so the set holds two entries for A. A snoop to A
       clears the first, way 0, and A stays valid in way 1 with the old data
       after the ack.
     - A fill clears the filter entry of the line it replaces, found from the
       PA[13:12] and filter way that the cache keeps per line.
   * - ``FIX_INSTALL_DROP``
     - messages
     - One walk reads A at levels 0 and 1. The level-0 beat fills way 0 and
       waits in the install buffer. The level-1 lookup misses, fetches A into
       way 1, and both installs complete: A is valid in two ways.
     - An install is dropped if its line is valid in another way.
   * - ``FIX_FOLLOW_AFTER_INSTALL`` with the above
     - messages
     - A follower released when its leader consumes A misses the pending
       install, fetches A again and installs it in the other way.
       With the drop rule alone the model passed (10,673,800 states, 114 s,
       before the left-over install rule was added), so this rule saves a
       second fetch and is not needed for safety.
     - Followers are released once the leader's install has completed or was
       dropped.
   * - ``FIX_ORPHAN_INSTALL``
     - both
     - Walker 0 fills A at level 0 and its install waits. Walker 0 is aborted
       by a store to B (its current line), or ends and is given a new walk,
       and a new miss follows walker 0 at level 0. The old install of A then
       ends and releases the follower before walker 0's new walk has read A.
     - An abort or a new allocation of the walker marks its install as left
       over, and a left-over install releases nobody.
   * - ``FIX_INSTALL_SNOOP_WINDOW``
     - pipeline
     - A store to A is handshaken in the cycle that the beat of A is filled.
       The install buffer is loaded at the end of S1, after S1's install
       compare, so S3 cancels nothing and the install of old data goes on after
       the ack.
     - S3 compares the line with the install buffer as it is in S3. A fill of
       the line in S3's own cycle is discarded, because its walker is aborted
       in that cycle.
   * - ``FIX_FILTER_WRITE_WINDOW``
     - pipeline
     - A store to B reads the filter in S1 and finds nothing. The install of B
       (old data) writes the filter and sets valid in S2. S3 cancels nothing,
       because the install has left the buffer, and B stays cached with old
       data after the ack.
     - No install writes while a snoop to its filter set is in S1, S2 or S3.
   * - ``FIX_HIT_REPEAT``
     - pipeline
     - The hazard of a hit on A in L2 in the cycle that B's fill writes A's
       way, under hits-first with the fill's wait bound, traced cycle by cycle
       below. If the losing hit kept its L2 compare and read the data SRAMs in
       the next cycle, it would return B's data as A.
     - The hit that loses the data SRAMs to a fill whose wait has run out
       repeats from L0 with a new tag and valid check.
   * - ``FIX_ROOM_HELD``
     - pipeline
     - With one free slot, two leaf hits pass L2 in consecutive cycles, each
       seeing the slot free. The first completion takes it, and the second is
       refused at L4, so its walker would have to read the line again.
     - The room counted is the free slots less the completions in L3 and L4
       and a not-present entry completing at L4 in that cycle.

Trace of the hit against a waited-out fill (``FIX_HIT_REPEAT`` off), with A
cached in way 0 of the set:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - events
   * - 1
     - Walker 0 (leaf B) misses B in L2 and reserves way 0, which holds A.
       Walker 1 is allocated for a walk through A.
   * - 2
     - Walker 0's AR for B. Walker 1 is granted at L0.
   * - 3
     - Walker 1 reads the tag row in L1. B's beat is captured into the R skid
       buffer.
   * - 4
     - Walker 1's L2 finds A valid in way 0. B's beat has waited out its bound
       and fills way 0, clearing its valid bit. The hit loses the data SRAMs.
   * - 5
     - With the fix, walker 1 is back at L0, and its next L2 finds way 0
       invalid and fetches A. Without it, walker 1 reads way 0 and takes B's
       line as A.

Decisions
---------

The models had to fix these rules, which the specification must state:

- A line is valid in at most one cache way and has at most one filter entry,
  so the L2 compare and the S2 filter compare each act on one hit.
- The cache keeps per line its PA[13:12] and filter way. A fill clears the
  replaced line's filter entry if that line is valid, and a filter eviction
  finds its cached line the same way.
- The victim is an unreserved way. With every way of the set reserved, the walk
  fetches the line without a way and the line is not cached.
- A way stays reserved until its install completes, is dropped or is
  cancelled, or until the discarded beat of an aborted read returns. A fill
  that finds the install buffer full writes no SRAM and releases the way. A
  beat with a bus error writes nothing and releases the way.
- A walker with a discard pending issues no AR until the discarded beat has
  returned, so no ARID is ever outstanding twice. The discard belongs to the
  walker index and outlasts the walk.
- An abort drops the walker's lookup in L1..L4. A beat that arrives in its
  walker's abort cycle is discarded. An abort that reaches a walker which has
  ended since S1 is ignored, and one that reaches a reallocated walker restarts
  that walk needlessly.
- A follower is not compared by snoops, since it has read nothing.
- A hit that loses the data SRAMs in L2 repeats from L0; it never keeps its
  compare across the cycle of a fill.
- An install ends (completes or is dropped) no earlier than the L4 cycle of
  its fill, so no follower is released before its leader's walker has taken
  the line. The RTL holds the install for two cycles after its fill.
- A snoop cancels installs by comparing its line with the install buffer in
  S3, and an install does not write while a snoop to its filter set is in S1,
  S2 or S3. This replaces the rule that a fill is compared as it enters the
  buffer.
- The completion room held in flight includes a not-present entry that
  completes at L4 in the same cycle.
- The ARID generation must not return to the value of a read still
  outstanding. The model assumes it; the bench must hold the fabric to it, or
  the counter must stop a reset release while a read of the next value is
  outstanding.

Not checked: livelock cycles (only fixed points are found), so neither the
fill's bound of 15 cycles against a stream of hits nor the install timeout is
shown to be enough. The models also leave open one rule of followers: levels
that the leader had passed at allocation count as consumed, so a follower that
shares a level whose install is still pending looks that line up at once and
may fetch it again (a second fetch, not a data error, since the duplicate
install is dropped). The model's walks have one level above the leaf, so this
case does not arise in them. The RTL parks such a lookup (section Install wait
below).

Bench cases
-----------

Each counterexample becomes a directed case. Lines A and B below share
PA[13:6], so they fall in one cache set and one filter set.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - stimulus and expected result
   * - replaced line
     - Cache A by a walk, then run walks whose lines of A's set bring the
       round-robin pointer back to A's way and replace A there. Fetch A again,
       store to A, and after the ack send a miss that reads A. A must be
       fetched again (AR seen) and the reply must carry the new entry.
   * - same line twice
     - A walk whose level-1 table lies in its level-0 line, with the read of
       that line returned before its install completes. At the end, A is valid
       in one way only (bench assertion on valid and tags), and one AR for A or
       two are both allowed.
   * - follower
     - A miss follows a walk at level 0 while the leader's read of A is
       outstanding; the beat returns with the install delayed by L1 lookups on
       every cycle. The follower's lookup of A must come after the install,
       with one AR for A in total.
   * - left-over install
     - Walker W fills A at level 0 with its install held back by lookups; a
       store to W's level-1 line aborts W, and a miss that shares A's level
       follows W. The follower must issue no lookup of A before W's new walk
       has consumed A (one further AR for A at most, from W).
   * - snoop at fill
     - Sweep a store to A from four cycles before to two cycles after the
       fill of A's beat. After each ack, a miss that reads A must fetch it
       again and reply with the new entry.
   * - forced fill against a hit
     - Cache A in way w, make walker X miss B and reserve way w, hold B's beat
       in the skid buffer with a stream of hits in L2 for 15 cycles, and time
       walker Y's lookup of A so that its L2 falls in the 16th cycle, in which
       B's fill writes way w. Y must repeat its lookup, fetch A, and reply with
       A's entry, never B's data.
   * - filter write window
     - Fill B with a read issued before a store to B, and time the store so
       that its S1 falls between the install's tag read and its write. After
       the ack, a miss that reads B must fetch it again.
   * - completion room
     - Hold ``rsp_ready`` low with the completion queue one slot from full,
       and send two leaf hits in consecutive cycles plus a leaf beat. Every
       leaf line must be read once (one AR or one hit per walk), and no walk
       may read its leaf line again.

Results
-------

Runs of ``make model`` and ``make -C model plan-variants`` on the models of
release 1.0, on the project's machine with four threads each, rumur 2025.02.02
and gcc 12.4:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - states
     - time (s)
     - result
   * - message model, all fixes
     - 11,801,952
     - 139
     - no error
   * - pipeline model, followers, three misses and one store
     - 1,771,287
     - 173
     - no error
   * - pipeline model, bus errors and not-present entries, two misses and one
       store
     - 420,263
     - 46
     - no error
   * - ten variants of ``plan-variants``
     - 277 to 19,651
     - 111 in all
     - each fails with its expected property

Install wait
------------

Release 1.1 (ECO 1) adds one rule to the lookup, and the mainline RTL has it
(Loure-PTW specification, section Install wait). The pipeline model has the
rule as ``FIX_INSTALL_WAIT``, which is on in ``make model``. A lookup that
misses in L2 while its line is held by an install buffer entry that is not
cancelled parks its walk. The parked walk stays in LOOKUP, so the snoop
still compares its current line exactly, but it requests no lookup. The pop
of the entry (written, or dropped as a duplicate or after a cancel) is
registered and wakes the parked walks in the next cycle, and each of them
looks its line up again from L0. An abort clears the parked state and restarts the walk. With the
switch off, the model behaves as release 1.0: the lookup misses, the line is
read a second time, and the second install is dropped as a duplicate.

A parked walk that is never woken leaves, once misses and stores stop, a
state that only repeats itself, and the verifier reports a deadlock. A copy
of the model in which the pop wakes only the walks parked at the start of its
own cycle deadlocked within 2,194 states, because a walk that parks in the
cycle of the pop is then never woken. The wake must stay registered.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - switch
     - counterexample
     - outcome
   * - ``FIX_INSTALL_WAIT`` off
     - Walker 0 reads A and then B. Walker 1 follows it at level 0, is
       released by the end of the install of A, hits A, and looks up B while
       walker 0's install of B is still in the install buffer. The lookup
       misses and walker 1 reads B again. The shortest trace (231 states)
       has a walk allocated without a match while walker 0 reads A, which
       looks A up while walker 0's install of A waits in the buffer.
     - fails with ``no read of a line being installed``; removed by the rule
   * - ``CHECK_AR_AGAINST_INSTALL`` on, rule on
     - Walker 0 is aborted by a store to A while its read of A is outstanding,
       and walker 1 reads A. Walker 0 restarts, misses A in the cycle that
       walker 1's beat is captured, and waits to issue its AR until its
       discarded beat has returned. Walker 1's beat fills A first, and walker
       0's AR for A is issued while A waits in the install buffer.
     - fails with ``AR of a line being installed``; not removed by the rule

The rule acts where the read is decided, in L2, and not at the AR. A read
decided before the fill of its line can still be issued after it when its AR
waits, in the model for the walker's discarded beat, and in the RTL also for
the AR arbiter or ``m_axi_arready``. Such a read has the outcome of release
1.0: a second read of the line and a dropped duplicate install, with no wrong
reply. ``CHECK_AR_AGAINST_INSTALL`` is off in ``make model`` and on in one
variant, which must fail.

The install buffer has one entry in the model, so the following is left out:

- the four entries and their slot numbers (a parked walk keeps no slot, and
  every pop wakes every parked walk, which is the same with one entry);
- two entries that hold one line, where the walk parks on the one nearest the
  head and parks again on the other if that install is dropped;
- a slot that pops and is loaded again in one cycle;
- the install timeout, so the timeout drop is not seen as a wake.

Not checked: that parked walks leave the install enough tag SRAM cycles,
which is a livelock property. The follower allocated while its leader is past
the shared level does not arise (the walks have one level above the leaf).
The window is reached instead by a follower whose leaf line is the leader's
leaf line, and by a walk allocated without a match while another walk reads
the same line.

Runs with the rule on, with four threads each, rumur 2025.02.02 and gcc 12.4
(``make model`` and ``make -C model plan-variants``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - states
     - time (s)
     - result
   * - message model, all fixes (not changed by the rule)
     - 11,801,952
     - 147
     - no error
   * - pipeline model, followers, three misses and one store
     - 1,834,057
     - 174
     - no error
   * - pipeline model, bus errors and not-present entries, two misses and one
       store
     - 421,735
     - 48
     - no error
   * - twelve variants of ``plan-variants``
     - 231 to 90,272
     - 138 in all, translation and compilation included
     - each fails with its expected property
