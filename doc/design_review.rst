=============
Design review
=============

The plan was checked by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each fault below was shown with
a failing case and was fixed in the plan, or is noted where no fix is needed.
R1 to R10 and m1 to m7 come from the first check, and C1 to C5 from a second
check of the fixed plan. The cover names the testbench run (``+test=<name>``),
protocol model or report that shows the fix.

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
       cycle), ``+test=same_set`` (two fills to one set)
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
     - ``+test=snoop_sweep`` (store to a line hit at each level, swept over L0
       to L4)
   * - R4
     - A beat captured in cycle c, with a snoop to its line arriving in c - 2 or
       c - 1, was invalidated in S3, and the fill's late row write then set
       valid with pre-store data and no filter entry.
     - serious
     - Any snoop to the line cancels its install, fills arriving in S1 to S3
       included, and valid is set last.
     - pipeline model, ``+test=snoop_sweep`` (snoop from c - 4 to c + 2 around
       a fill)
   * - R5
     - A discarded beat never cleared its line's in-flight filter entry, so the
       way was lost, and after about twenty aborts with reads outstanding an
       insert waited forever.
     - serious
     - Lines in flight are no longer in the filter SRAMs, and a discarded beat
       releases its reserved cache way.
     - message model, ``+test=abort_reads`` (repeated aborts with reads
       outstanding, then full traffic)
   * - R6
     - A miss following a walk at L2 waited forever when that walk faulted at L1
       or ended early, and a reused walker index could make two followers wait
       on each other.
     - serious
     - The leader releases its followers when it consumes the shared level,
       faults, aborts or ends, and the link is cleared.
     - ``+test=followers`` (not-present and bus error at L0, L1 and L2, each
       with a follower waiting deeper)
   * - R7
     - A walk whose L0, L1 and L2 lines share PA[13:6] (tables in 16 KB-aligned
       frames, VA below 16 MB) filled both ways of one filter set, and its L2
       insert could take no way.
     - serious
     - No walk depends on a filter entry. An install into a full set evicts a
       way and invalidates the line it names, and nothing waits.
     - ``+test=filter_set`` (VA 0 with 16 KB-aligned tables), pipeline model
   * - R8
     - The walker was freed when the reply unit took its list, so a store to the
       leaf line during a long drain matched nothing, was acked, and the rest of
       the list replied with the old translation.
     - serious
     - The walker stays allocated until its list is drained, and a snoop to its
       lines restarts it with the undrained part. Only a reply already offered
       may leave after the ack.
     - ``+test=long_list`` (300 merges, a store to the leaf line mid-drain,
       ``rsp_ready`` held low)
   * - R9
     - After a core reset alone, a read outstanding at the reset returned with
       the same ARID as a new read and was consumed as the new line, and snoops
       in S1 to S4 lost their acks.
     - serious
     - ARID carries a generation from flip-flops without reset, advanced at each
       release, and older beats are dropped. Accepted snoops are acked and an
       offered AR is held through the reset.
     - ``+test=core_reset`` (every walker's read and four snoops outstanding,
       then a miss in the first cycle after release)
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
     - ``+test=long_list``
   * - m5
     - Evicting a filter way left its line cached with no filter entry.
     - minor
     - Each eviction clears the valid bit of the line it names.
     - ``+test=filter_set``, message model
   * - m6
     - BIST could start with reads, installs or replies pending, and left valid
       bits naming overwritten rows.
     - minor
     - BIST starts only when disabled and idle, and clears all valid bits and
       miss lists at its end.
     - ``+test=bist`` (start refused while enabled or busy, a planted stuck
       bit, walks after BIST)
   * - m7
     - An APB access pending at a core reset never completed, or ran after the
       release.
     - minor
     - It ends with ``apb_pslverr`` once the core-reset status reaches the APB
       side, and both sides of the handshake return to idle.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - C1
     - Replacing a cached line left its filter entry behind. The stale entry
       named a cache position that a later line took, so a later store could
       miss a cached copy.
     - serious
     - The cache keeps PA[13:12] and the filter way of each line. Whenever a
       cache valid bit is cleared or its way refilled, the filter valid bit it
       names is cleared.
     - message model, ``+test=same_set`` (refill of a cached line, then stores
       to the old and the new line)
   * - C2
     - After a root register write, new misses could merge onto walks that
       still used the old root.
     - serious
     - A ``ROOT`` write aborts every walk of that context, draining ones too,
       before the APB access completes. They restart from the new root.
     - ``+test=root_write`` (write with walks of the context in flight,
       draining and merging)
   * - C3
     - A snoop missed a line whose install finished between its S1 and S3.
     - serious
     - The cache and filter positions of the install matched in S1 travel to
       S3, where both valid bits are cleared and the install is cancelled.
     - pipeline model, ``+test=snoop_sweep`` (snoop one and two cycles before
       an install completes)
   * - C4
     - A cache hit delayed by a fill could read the line that had just replaced
       it.
     - serious
     - A lookup that loses the data SRAMs to a fill repeats from L0 with its tag
       and valid check.
     - pipeline model, ``+test=same_set`` (hit whose way is refilled in its L2
       cycle)
   * - C5
     - Followers released before the shared line was installed fetched it
       again and made duplicate copies.
     - serious
     - Followers are released only when the leader's install completes or is
       dropped. An install is dropped if the tag row shows the line valid in
       another way.
     - message model, ``+test=followers`` (followers of a leader whose install
       is pending, and two contexts sharing tables)
