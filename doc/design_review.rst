=============
Design review
=============

The plan was checked by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each fault below was shown with
a failing case and was fixed in the plan, or is noted where no fix is needed.
R1 to R10 and m1 to m7 come from the first check, C1 to C5 from a second
check of the fixed plan, A1 to A21 from the same check of later changes to
the architecture, and E1 to E10 from the check of the plan of ECO 1 (release
1.1), in which the reviewer had only the requirements, the specification and
that plan, and G1 to G6 from the check of the Loure-PTW 1,000 MHz grade plan
against its budgets. The install wait of ECO 1 is part of the mainline RTL and testbench
from release 1.2, and E1 to E10 are covered there, except E9, which concerns
only the ECO layout of release 1.1. The cover names the testbench run
(``+test=<name>``), the protocol model (``make model``), the project's own
check (``make four-state``, ``make scan-shift``) or the report that shows the
fix, or states that nothing covers it yet.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - R1
     - The tag SRAM has one port and no write mask, so a fill cost a lookup read
       and a row read and rewrite. With every line fetched the block consumed
       333 lines per 1,000 cycles. Two misses to one set before either fill
       also took the same victim way, and the second fill overwrote the first.
     - serious
     - Lookups own the tag port. The data SRAMs are written at the fill, and the
       tag row is read and rewritten from an install buffer in free tag cycles.
       A line that finds no room stays uncached. Way-reserved flip-flops keep
       two fills off one way.
     - ``+test=workload`` (three FIGURE lines), ``+test=virus`` (a line every
       cycle), ``+test=basic`` (two fills to one set in adjacent cycles)
   * - R2
     - A snoop every cycle reads both filter SRAMs in S1, which left inserts no
       cycle, and lowering ``snp_ready`` for them breaks the 5-cycle ack.
     - serious
     - Lines being fetched are covered by comparing the snoop with every
       walker's current line in flip-flops. The filter holds only cached lines
       and is written at install in cycles that no snoop needs. ``snp_ready`` is
       not lowered for installs.
     - ``+test=virus`` with ``snp_ready`` held high, and a bench assertion in
       every run that each snoop is acked by S0 + 4
   * - R3
     - A hit gives no filter way and a lookup in L1 to L4 had no filter slot
       yet, so a store to a line found in the cache aborted nothing and the walk
       replied with the old entry.
     - serious
     - Each walker keeps its current line address in full and PA[21:6] of every
       consumed line, and the snoop compares all of them in S1.
     - ``+test=snoop`` (store to a line hit at each level, swept over 15 cycles
       after the miss is taken)
   * - R4
     - A beat captured in cycle c, with a snoop to its line arriving in c - 2 or
       c - 1, was invalidated in S3, and the fill's late row write then set
       valid with pre-store data and no filter entry.
     - serious
     - Any snoop to the line cancels its install, fills arriving in S1 to S3
       included, and valid is set last.
     - pipeline model, ``+test=snoop`` (store from c - 4 to c + 6 around the
       beat, at each level)
   * - R5
     - A discarded beat never cleared its line's in-flight filter entry, so the
       way was lost, and after about twenty aborts with reads outstanding an
       insert waited forever.
     - serious
     - Lines in flight are no longer in the filter SRAMs, and a discarded beat
       releases its reserved cache way.
     - message model, ``+test=abort`` (eight walks aborted 24 times with their
       reads outstanding, then full traffic and a check that the set still
       caches)
   * - R6
     - A miss following a walk at L2 waited forever when that walk faulted at L1
       or ended early, and a reused walker index could make two followers wait
       on each other.
     - serious
     - The leader releases its followers when it consumes the shared level,
       faults, aborts or ends, and the link is cleared.
     - ``+test=faults`` (not-present and bus error at each level, each with
       followers waiting at every deeper level)
   * - R7
     - A walk whose L0, L1 and L2 lines share PA[13:6] (tables in 16 KB-aligned
       frames, VA below 16 MB) filled both ways of one filter set, and its L2
       insert could take no way.
     - serious
     - No walk depends on a filter entry. An install into a full set evicts a
       way and invalidates the line it names, and nothing waits.
     - ``+test=abort`` (VA 0 and the first 16 MB with 16 KB-aligned tables),
       pipeline model
   * - R8
     - The walker was freed when the reply unit took its list, so a store to the
       leaf line during a long drain matched nothing, was acked, and the rest of
       the list replied with the old translation.
     - serious
     - The walker stays allocated until its list is drained, and a snoop to its
       lines restarts it with the undrained part. Only a reply already offered
       may leave after the ack.
     - ``+test=snoop`` (300 merges, a store to the leaf line mid-drain,
       ``rsp_ready`` held low)
   * - R9
     - After a core reset alone, a read outstanding at the reset returned with
       the same ARID as a new read and was consumed as the new line, and snoops
       in S1 to S4 lost their acks.
     - serious
     - ARID carries a generation from flip-flops without reset, advanced at each
       release, and older beats are dropped. Accepted snoops are acked and an
       offered AR is held through the reset.
     - ``+test=reset`` (five core resets with reads and four snoops
       outstanding, then a miss, a snoop and an APB read at the release)
   * - R10
     - With ``rsp_ready`` registered, a reply taken at one edge was still driven
       in the next cycle and sent twice, or valid fell every other cycle (500
       replies per 1,000 cycles). On AR, valid fell before ready.
     - serious
     - Sending ports take the incoming ready directly as the load enable of their
       output flip-flops. Only receiving ports have skid buffers.
     - ``+test=workload`` (reply rate), bench assertions of valid and ready
       stability on reply and AR in every run
   * - m1
     - The macro area was taken from Liberty (9,128 um²), while the LEF
       footprints give 9,329 um².
     - minor
     - The floorplan uses the LEF footprints.
     - floorplan script's macro area, sign-off's macro_area_um2
   * - m2
     - The kit's macro Liberty carries about 2.4 mW per SRAM at 850 MHz, which
       sign-off would add to the specification's SRAM power.
     - minor
     - The flow gives sign-off copies without that power, made at build time.
     - sign-off power report's macro power
   * - m3
     - Hold buffers on the 1,052 SRAM inputs and hold repair of scan shift add
       cells after synthesis.
     - minor
     - None needed. The size is counted at synthesis and the outline uses the
       starting utilization.
     - cell counts after synthesis and after routing in the runs table
   * - m4
     - The bank rule blocked merges when only the bank being drained had room.
     - minor
     - The merge takes that bank and the drain waits a cycle.
     - not yet covered, because no run fills the miss buffer
   * - m5
     - Evicting a filter way left its line cached with no filter entry.
     - minor
     - Each eviction clears the valid bit of the line it names.
     - ``+test=abort`` (VA 0 case), message model
   * - m6
     - BIST could start with reads, installs or replies pending, and left valid
       bits naming overwritten rows.
     - minor
     - BIST starts only when disabled and idle, and clears all valid bits and
       miss lists at its end.
     - ``+test=basic`` (start refused while enabled), ``+test=bist`` (walks
       after BIST read their lines again), ``+test=bist_fault`` (a stuck bit in
       each of the four macro types). A start while BIST runs is not yet
       covered.
   * - m7
     - An APB access pending at a core reset never completed, or ran after the
       release.
     - minor
     - It ends with ``apb_pslverr`` once the core-reset status reaches the APB
       side, and both sides of the handshake return to idle.
     - ``+test=reset`` (an access pending when a core reset starts, an APB
       reset in mid-access)
   * - C1
     - Replacing a cached line left its filter entry behind. The stale entry
       named a cache position that a later line took, so a later store could
       miss a cached copy.
     - serious
     - The cache keeps PA[13:12] and the filter way of each line. Whenever a
       cache valid bit is cleared or its way refilled, the filter valid bit it
       names is cleared.
     - message model (``FIX_FILTER_CLEAR``), ``+test=snoop`` (refill of a
       cached line, then stores to the old and the new line)
   * - C2
     - After a root register write, new misses could merge onto walks that
       still used the old root.
     - serious
     - A ``ROOT`` write aborts every walk of that context, draining ones too,
       before the APB access completes. They restart from the new root.
     - ``+test=basic`` (write with walks of the context in flight, and with
       walks draining under back-pressure)
   * - C3
     - A snoop missed a line whose install finished between its S1 and S3.
     - serious
     - An install does not complete while a snoop to its filter set is in S1
       to S3, so that snoop finds it in the install buffer in S3 and cancels
       it.
     - pipeline model, ``+test=snoop`` (store swept to six cycles after the
       beat)
   * - C4
     - A cache hit delayed by a fill could read the line that had just replaced
       it.
     - serious
     - A lookup that loses the data SRAMs to a fill repeats from L0 with its tag
       and valid check.
     - pipeline model (``FIX_HIT_REPEAT``), ``+test=snoop`` (fill into the
       victim way while walks hit the line it holds)
   * - C5
     - Followers released before the shared line was installed fetched it
       again and made duplicate copies.
     - serious
     - Followers are released only when the leader's install completes or is
       dropped. An install is dropped if the tag row shows the line valid in
       another way.
     - message model, ``+test=basic`` (followers at every level of a leader
       whose installs are pending). Two contexts sharing tables are not yet
       covered.
   * - A1
     - With fills taking the data SRAMs first, every hit whose L2 cycle met a
       fill lost its read and repeated its lookup. One line per cycle needs
       about 95% of tag SRAM cycles to be useful lookups, and the workload run
       reached 705 lines per 1,000 cycles.
     - serious
     - Hits take the data SRAMs first. The head beat waits in the R skid buffer
       and takes them after 15 cycles of waiting, and the hit it displaces
       repeats from L0 with a new tag and valid check.
     - ``+test=workload`` (three FIGURE lines), pipeline model
       (``FIX_HIT_REPEAT``), ``+test=basic`` (forced fills that displace hits)
   * - A2
     - A leaf line consumed while the completion queue was full was refused at
       L4, and the walker went back to lookup and fetched its leaf line again,
       599 times in the workload run.
     - serious
     - A leaf line or a bus error is consumed only with room, counted as free
       queue slots less the completions in L3 and L4. A leaf hit without room
       repeats from L0 and a beat without room waits in the R skid buffer. The
       queue holds four walks.
     - ``+test=workload``, ``+test=basic`` (a walk and its full merges read
       their leaf line once)
   * - A3
     - A follower waited until its leader had consumed the deepest shared level
       and then started at L0, about 20 cycles a walk, which held the workload
       run near 862 per 1,000 cycles.
     - serious
     - A follower looks up each level it shares with its leader as soon as the
       leader has consumed that level's line (for a fetched line, once its
       install completes or is dropped), and never before.
     - ``+test=workload``, ``+test=basic`` (followers at every level and
       followers of followers, leaf line read once)
   * - A4
     - Walker W is aborted, or ends and is given a new walk, while its install
       of line X waits in the install buffer. A miss follows the new walk of W
       at X's level, the old install completes and releases it, and the
       follower looks up and fetches its line before W has read it.
     - minor
     - An install of a walker that was aborted or given a new walk since its
       fill releases no follower. A leader that ends releases its followers at
       once, so none waits on such an install.
     - ``+test=abort`` (walks sharing upper levels aborted with reads
       outstanding), at random timing only
   * - A5
     - The filter way to evict was named by PA[14]. With old line X in way 0
       and line A, just installed by a walk, in way 1, an install of a line
       with PA[14] = 1 evicts A, and X stays while two lines in use evict each
       other.
     - minor
     - A full filter set evicts the way written less recently.
     - ``+test=basic`` (two fills to one set, found cached on a second pass),
       ``+test=abort`` (set still caches after repeated aborts)
   * - A6
     - A walk's L0, L1 and L2 lines share PA[13:6] (the case of R7). Evicting
       the way written less recently removes the line needed next, so every
       walk in that region fetches all three lines again.
     - minor
     - None. Replies stay correct and the reads are bounded. Any eviction
       choice misses on three lines used in turn in two ways.
     - ``+test=abort`` (VA 0 case, replies only). The read count is not yet
       covered.
   * - A7
     - An APB access whose access phase starts in the first ``pclk`` cycle after
       a core reset found the core-reset status still set, because the status
       clears on the APB side up to six ``pclk`` cycles after the release, and
       ended with ``apb_pslverr``.
     - serious
     - An access that finds the status set waits up to eight ``pclk`` cycles
       for it to clear, and ends with ``apb_pslverr`` only if it is still set.
     - ``+test=reset`` (APB read in the first ``pclk`` cycle after each core
       reset)
   * - A8
     - ``apb_pready`` was the AND of its flip-flop and the APB reset state, so
       the asynchronous assertion of ``presetn`` reached the output without a
       clocked path.
     - minor
     - ``apb_pready`` comes straight from its flip-flop, which the APB reset
       clears at the next ``pclk`` edge.
     - ``+test=reset`` (``apb_pready`` low in the APB reset)
   * - A9
     - Walker 1 reserves way 0, which holds line A, as its victim for B. Walker
       0's L2 finds A valid in way 0 in the cycle that B's fill writes way 0,
       and its L3 reads B's data as A.
     - serious
     - A fill never writes the data SRAMs in a cycle in which an L2 hit reads
       them, and the fill's valid clear is seen by the next L2 compare.
     - pipeline model (``FIX_FILL_BYPASS``), ``+test=snoop`` (fill into the
       victim way while walks hit the line it holds)
   * - A10
     - A snoop to A reads filter way 0 (A) in S1. In that cycle a fill that
       replaces A's cache way clears the filter entry, and in S2 the install of
       B writes B into filter way 0. S3 clears way 0, and B stays cached with no
       filter entry, so a later store to B is missed.
     - serious
     - An install does not write the filter or set its valid bits while a
       snoop to its filter set is in S1, S2 or S3.
     - pipeline model (``FIX_FILTER_WRITE_WINDOW``), ``+test=snoop`` (store to a
       cached line while a fill replaces its way)
   * - A11
     - A walk's L1 table lies in its own L0 line A. The L0 beat fills way 0 and
       waits in the install buffer, the L1 lookup misses and fetches A into way
       1, and both installs complete, so A is valid in two ways and the L2
       compare finds two hits.
     - serious
     - An install is dropped if the tag row shows its line valid in another way.
     - message model (``FIX_INSTALL_DROP``). No run builds such a table yet.
   * - A12
     - A beat with a bus error, or a fill that finds the install buffer full,
       kept its reserved way. Four such fills in one set leave it unable to
       cache.
     - minor
     - Such a fill writes no SRAM and releases its way. A way stays reserved
       only until its install completes, is dropped or cancelled, or the
       discarded beat returns.
     - message model, ``+test=faults`` (bus errors at each level, then mixed
       traffic)
   * - A13
     - A walk aborted with its read outstanding restarted and issued a new read
       with the same ARID. The old beat, with data from before the store,
       returned first and was taken as the new line.
     - serious
     - A walker with a discard pending issues no AR until the discarded beat
       has returned, so no ARID is outstanding twice.
     - message model, ``+test=abort``, ``+test=snoop`` (store swept around the
       beat)
   * - A14
     - A beat that arrived in its walker's abort cycle was filled for the walk
       being restarted, with data that may predate the store.
     - serious
     - A beat taken in its walker's abort cycle is discarded. An abort that
       reaches a walker given a new walk since S1 restarts it needlessly, which
       is harmless.
     - pipeline model, ``+test=snoop`` (store swept around the beat)
   * - A15
     - A read stays outstanding across four core reset releases. The generation
       is back at its value, and the beat is taken as the line of a new read by
       the same walker.
     - serious
     - None in the block. The fabric must return every read before the fourth
       core reset release after its AR, as stated in the integration notes.
     - not yet covered
   * - A16
     - A snoop in S1 every cycle, as in the virus run, leaves installs no filter
       SRAM cycle, and a follower that waits for its leader's install waits
       forever.
     - serious
     - An install that has not completed 31 cycles after reaching the head of
       the install buffer is dropped, which releases its way and its followers.
     - ``+test=virus`` (a snoop every cycle)
   * - A17
     - A full merge decided in the cycle in which its walk faulted was written
       to the list after the reply unit had taken the completion, so the miss
       was lost or answered with another walk's data. The faults run showed
       it.
     - serious
     - A walk takes no merge decided in the cycle in which it consumes its last
       line, faults included.
     - ``+test=faults`` (full merges and followers on faulting walks)
   * - A18
     - The generation flip-flops have no reset. In a four-state simulation they
       start unknown, every ARID is unknown, no beat is matched, and no walk
       completes.
     - minor
     - The generation is a module of its own (``ptw_generation``), which the
       four-state simulation starts from a random two-state value.
     - ``make four-state``
   * - A19
     - At power-on the AR valid flip-flop, which a reset holds, can come up at
       1. A read with an arbitrary address and ARID is then offered while the
       fabric is in reset, which AXI forbids, and its beat can be taken as the
       line of a later read with that ARID.
     - serious
     - A reset of both domains together clears an offered AR. A core reset
       alone still holds it until taken.
     - ``+test=reset`` (AR held through a core reset alone). The power-on case
       is not yet covered.
   * - A20
     - Both resets are applied together while the fabric runs (a reset of the
       block alone). The offered AR is withdrawn before ``m_axi_arready``,
       which AXI forbids outside reset.
     - minor
     - The integration notes allow both resets together only with the fabric's
       read port in reset as well.
     - not yet covered
   * - A21
     - Walk W fetches its L1 line and advances to L2 while that line waits in
       the install buffer. A miss that follows W at L2 counts L1 as consumed,
       looks it up at once, misses, and fetches it again.
     - minor
     - None in release 1.0, where the second install is dropped as a
       duplicate. ECO 1 fixed it in release 1.1, so a lookup of a line held by
       the install buffer parks until that install ends (specification,
       section Install wait). The rule is in the mainline RTL from release
       1.2.
     - ``+test=basic`` (install window rounds, which fail on release 1.0 with
       the duplicate read printed), ``make model``
   * - E1
     - An abort in the cycle of a park (a snoop whose S3 falls on the L2 miss)
       or of a wake (a partial match in S3 as the registered pop arrives) is
       lost if the park or the wake has priority. The walk then stays parked
       after its restart, or hits a line older than the snoop.
     - serious
     - An abort wins over both. ``parked`` is cleared by an abort before it is
       set by a park, the park event is squashed by an abort in its cycle as
       the miss event is, and the restart has priority over the wake.
     - ``+test=abort`` (a store and a ROOT write swept over every cycle of
       the wait, the park and the wake included)
   * - E2
     - The plan repeated from L0 a lookup that missed while its line's beat
       was at the head of the R skid buffer. A leaf beat can wait there as
       long as ``rsp_ready`` is low, so the repeating walk takes tag cycles
       that installs need.
     - minor
     - The repeat was removed. A same-key walk can look a line up only after
       the line is consumed, when its beat has entered the install buffer, so
       only walks under different keys meet a beat at the head, and the
       interface allows them a second read.
     - specification, section Install wait
   * - E3
     - Where installs time out, as in the virus run with a snoop in S1 every
       cycle, a parked walk waits up to 128 cycles and then reads the line
       anyway.
     - minor
     - None in the design. The wait bound is stated, and the workload and
       virus figures are measured with the install wait against their bounds.
     - ``+test=workload``, ``+test=virus``
   * - E4
     - With two entries for one line, parking on the lowest slot number can
       wait on the younger duplicate after the older install completed.
     - minor
     - The walk parks on the matching entry nearest the head.
     - ``+test=basic`` (two entries for one line)
   * - E5
     - The plan did not define REQUEST and LOOKUP, nor state that the full
       snoop compare covers REQUEST and that an abort leaves no discard mark
       for a parked walk with nothing in flight.
     - minor
     - Both stated in the ECO 1 plan, section RTL change. The snoop compare
       already covers REQUEST and LOOKUP, and an abort squashes a lookup only
       in the stage where it is in that cycle.
     - ``+test=snoop`` (store to a line hit at each level, swept over the
       lookup stages)
   * - E6
     - The plan's snoop case said both that the woken walk reads the new line
       and that the snoop aborts the parked walk.
     - minor
     - Restated: the snoop aborts a walk parked on the line, and only a
       restarted walk whose root reload was in flight at S1 is woken by the
       cancelled entry's drop.
     - ``+test=snoop`` (a store to the awaited line in every cycle of the
       wait, and after a timeout drop)
   * - E7
     - No test or model covered the new stall and wake.
     - minor
     - A bench case and a model rule were added with the ECO.
     - ``make model`` (``FIX_INSTALL_WAIT``), ``+test=basic``, ``abort``,
       ``snoop`` and ``reset`` (a core reset while a walk waits)
   * - E8
     - The plan said each chain grows by one or two, but the three pop
       registers join one chain, and the QN-only flip-flops change each chain's
       inversion count.
     - minor
     - Chain growth was taken from the stitched ECO netlist, and the scan
       shift check ran on it. From release 1.2 the new registers are stitched
       with the rest in the layout of the whole RTL.
     - ``make scan-shift`` on the final netlist
   * - E9
     - Repair by upsizing a released cell overlaps its locked neighbours, or
       moves a cell.
     - minor
     - Released cells are not moved or upsized. Repair uses new buffers and
       the sizes of new cells, and a released logic cell on a failing path may
       take the SLVT cell of the same footprint, which keeps its place, pins
       and wires. In release 1.1, 182 released cells took that cell, and no
       cell or wire moved for it (run record "ECO 1: install wait").
     - sign-off ``frozen`` on release 1.1 (placement kept, ``cells_moved`` 0,
       ``cells_resized`` 182). Not applicable from release 1.2, which builds
       its whole layout from the RTL with ECO 1 folded in.
   * - E10
     - A restarted walk's root lookup was thought to reach L2 uncompared by the
       snoop, since the S1 compare excludes a walk whose root reload is in
       flight.
     - no fault
     - None needed. The root reload reads only the root register and ends in L1,
       and the walk then requests its L0 lookup with its current line
       compared in full. The specification's Lookup table now says that the
       root reload ends its lookup.
     - ``+test=snoop``, ``+test=abort``
   * - G1
     - At 1.000 ns the bound on ``rst_n`` leaves 360 ps to ``snp_ready``
       (640 ps of output delay), and the input delay, counted from the mean
       clock arrival, adds the tree's 275 ps of insertion delay to the
       171 ps path through the reset bypass: -79 ps in shift mode at SS on
       the release 1.2 layout.
     - serious
     - The resets' input delays count from the pin, since an asynchronous
       input has no launching register and the bound ignores clock latency.
       The path then keeps +189 ps.
     - sign-off slack, shift mode, both configurations
   * - G2
     - ``m_axi_arready`` and ``rsp_ready`` are load enables by the
       specification and reach the walkers' state and the reply unit within
       the cycle; at 1.000 ns their internal budget falls from 671 and 551 ps
       to 495 and 375 ps, and the release 1.2 layout misses by 24.9 and
       8.7 ps.
     - serious
     - Repaired in the layout at the new period; registering the readies
       would break the one-transfer-per-cycle rule of the sending ports (R10).
     - sign-off slack, functional mode at SS
   * - G3
     - The SRAM read paths carry the 10% derate of the typical-only views,
       about 30 ps on a 300 ps clock-to-output; the miss buffer into the
       reply hold registers keeps +13.7 ps at 1.000 ns.
     - minor
     - None needed; the derate stays, and those figures are estimates.
     - sign-off slack, functional mode at SS
   * - G4
     - The bound on the crossings falls to 1.000 ns; the held APB data reach
       the core's read data registers in about 0.83 ns.
     - no fault
     - None needed (+171.4 ps).
     - sign-off slack, ``path delay`` group
   * - G5
     - Power and SRAM power rise by 1000/850, so the drop of release 1.2
       (1.59% and 1.25%) becomes about 1.87% and 1.47%.
     - no fault
     - None needed; the grid and bumps stay.
     - sign-off ir, configuration ``ptw_1000``
   * - G6
     - Release 1.2 keeps +1.5 ps of hold at FF, under the grade's +3 ps,
       because the flow's reading on its own extraction was 1.5 ps kinder.
     - minor
     - The hold repair on extracted wires aims at 6 ps.
     - sign-off goal ``hold_slack_ns``
