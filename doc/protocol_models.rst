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

``make model`` (``make -C model model`` from the top) translates both models
with rumur (Debian package ``rumur``), compiles the verifiers with
``gcc -O2 -mcx16`` into ``build/model/``, runs them with four threads each and
fails on any error, counterexample, deadlock or a run longer than 300 s.
``make -C model plan-variants`` builds a copy of a model with one or more fixes
switched off and passes only if that copy fails with the expected property.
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
       filter holds exactly the cached lines); every reserved way has a holder
       (walker, discarded read or install)
     - both (the last two in the message model)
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
       acked in S4 and in arrival order (fixed pipeline)
     - message model; pipeline model
   * - deadlock
     - with misses, snoops and resets stopped, some step stays possible until
       the block is quiescent (no walk, discard, install, beat, lookup or snoop);
       a state that only repeats itself is reported by the verifier's
       stuttering check
     - both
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
can end any read of the current generation.

Left out, to keep the run under five minutes:

- a third walker and a third walk kind (B then A with another key); a first
  version with three walkers, three kinds and four generations passed 45
  million states in ten minutes without ending;
- four cache ways (two suffice for a duplicate line and for a replaced way);
- four generations: the model has two, with the assumption that a read returns
  before the generation counter comes back to its value;
- not-present faults (``NOT_PRESENT_FAULTS``); they end a walk like a bus error
  but after consuming the line;
- merged-miss lists and the list drain (a walk's replies are one step), root
  writes, BIST, and more than one snoop waiting for its ack.

Pipeline model
--------------

One rule is one cycle, with a miss, a snoop, an R beat, the L0 grant and the
evicted filter way as its inputs. Every register takes its next value from the
values at the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - as modelled
   * - intake
     - I1 allocates the lowest free walker; the walker can be granted from the
       next cycle
   * - lookup
     - L0 grants one requesting walker; L1 reads the tag row (the tag SRAM is
       busy); L2 compares the row with the valid flip-flops and, on a miss,
       reserves the lowest unreserved way and moves the walker to fetch; L3
       reads the data SRAMs; L4 selects the entry and updates the walker
   * - fetch and fill
     - one AR per cycle, lowest walker first; the R beat is captured into the
       skid register and filled in the next cycle (data SRAM write, valid
       clear, clear of the replaced line's filter entry, walker update, install
       buffer load or drop)
   * - install
     - tag read and tag write in cycles without an L1 lookup, filter write to an
       invalid way, or to the evicted way when no snoop reads it, then valid set
       in a later cycle
   * - snoop
     - S0 handshake; S1 filter read of the valid ways, exact and partial walker
       compares, install compare; S2 filter tag compare; S3 filter and cache
       valid clear, install cancel, aborts; S4 ack
   * - abort
     - the walk restarts at L0, its lookup in L1..L4 is dropped, and a read in
       flight is discarded when its beat returns

Left out: a second walk kind (B then A) and more than one snoop in S1..S4 at
a time (with both, the run had not ended after 280 s, and with the second kind
alone it took 263 s), follow and merge and core reset (all in the message
model), and the round-robin victim pointer (the lowest unreserved way is taken
instead). Replies take one cycle per walk.

Findings
--------

Every row is a counterexample of the model named, with the fix that removes
it. The verifier's threads may find another trace of the same fault first, so
the traces are described, not counted. The first four are the fixes of the design review; the other two were
found by the pipeline model and are new to the specification.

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
       With the drop rule alone the model passes (10,673,800 states, 114 s),
       so this rule saves a second fetch and is not needed for safety.
     - Followers are released once the leader's install has completed or was
       dropped.
   * - ``FIX_INSTALL_SNOOP_WINDOW``
     - pipeline
     - A store to A is handshaken in the cycle that the beat of A is captured.
       The fill loads the install buffer at the end of S1, after S1's install
       compare, so S3 cancels nothing and the install of old data goes on after
       the ack.
     - The install buffer is compared with the snoops in S1, S2 and S3 in every
       cycle, and a match cancels the install at once, clearing the filter
       entry it may already have written.
   * - ``FIX_HIT_REPEAT``
     - pipeline
     - A hit in L3 loses the data SRAMs to a fill of another walker. The lookup
       is lost and its walker waits forever (deadlock).
     - The hit repeats from L0.
   * - ``FIX_FILL_BYPASS`` (new)
     - pipeline
     - Walker 1 reserved way 0, which holds A, as the victim for B. Walker 0's
       L2 finds A valid in way 0 in the cycle that B's fill writes way 0, and
       its L3 reads B's data as A.
     - The L2 compare treats the way filled in the same cycle as invalid.
   * - ``FIX_FILTER_WRITE_WINDOW`` (new)
     - pipeline
     - A snoop to A reads filter way 0 (A) in S1. In the same cycle a fill that
       replaces A's way clears that filter entry, and in S2 the install of B
       writes B into the now invalid way 0. S3 clears way 0, and B's valid is
       set with no filter entry.
     - A filter way is not written while a snoop in S2 or S3 read it in its S1.

Decisions
---------

The models had to fix these rules, which the specification must state:

- A line is valid in at most one cache way and has at most one filter entry,
  so the L2 compare and the S2 filter compare each act on one hit.
- The cache keeps per line its PA[13:12] and filter way. A fill clears the
  replaced line's filter entry if that entry is valid and names the same cache
  way, and a filter eviction finds its cached line the same way.
- The victim is an unreserved way. With every way of the set reserved, the walk
  fetches the line without a way and the line is not cached.
- A way stays reserved until its install completes, is dropped or is
  cancelled, or until the discarded beat of an aborted read returns. A fill
  that finds the install buffer busy writes the data SRAMs and releases the
  way. A beat with a bus error writes nothing and releases the way.
- A walker with a discard pending issues no AR until the discarded beat has
  returned, so no ARID is ever outstanding twice. The discard belongs to the
  walker index and outlasts the walk.
- An abort drops the walker's lookup in L1..L4. A beat that arrives in its
  walker's abort cycle is discarded. An abort that reaches a walker which has
  ended since S1 is ignored, and one that reaches a reallocated walker restarts
  that walk needlessly.
- A follower is not compared by snoops, since it has read nothing.
- The ARID generation must not return to the value of a read still
  outstanding. The model assumes it; the bench must hold the fabric to it, or
  the counter must stop a reset release while a read of the next value is
  outstanding.

Not checked: livelock cycles (only fixed points are found), and how long an
install that must evict a filter way can wait when a snoop reads the set every
cycle. A follower waits with that install, so the specification must bound the
wait or drop the install after a number of cycles.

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
   * - snoop at fill
     - Sweep a store to A from four cycles before to two cycles after the
       capture of A's beat. After each ack, a miss that reads A must fetch it
       again and reply with the new entry.
   * - hit against fill
     - Walker X hits A while another walker's beat fills the data SRAMs in X's
       L3 cycle. X must complete (watchdog) with the right entry.
   * - hit on a replaced way
     - Cache A in way w, make a walk that misses B reserve way w, and time a
       lookup of A so that its L2 falls in the cycle of B's fill. The reply for
       A must carry A's entry, never B's data.
   * - filter write window
     - Cache A, then store to A in the cycle that a fill replaces A's way,
       with the install of B ready to write the filter. After the ack, store to
       B and send a miss that reads B: it must fetch B again.

Results
-------

Runs of ``make model`` and ``make -C model plan-variants`` on the project's
machine, four threads each, rumur 2025.02.02 and gcc 12.4:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - states
     - time (s)
     - result
   * - message model, all fixes
     - 10,846,792
     - 117
     - no error
   * - pipeline model, all fixes
     - 2,766,352
     - 39
     - no error
   * - message model without ``FIX_FOLLOW_AFTER_INSTALL``
     - 10,673,800
     - 114
     - no error
   * - eight variants of ``plan-variants``
     - 433 to 132,457
     - 57 in all
     - each fails with its expected property
