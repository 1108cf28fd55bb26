===================
Loure-PTW interface
===================

Loure-PTW takes TLB misses, walks the page tables through an AXI4 read port,
answers each miss with one reply, and takes host-store snoops that it acks in a
fixed number of cycles. The miss, reply, snoop and AXI ports are on ``clk``.
The register port is an APB slave on ``pclk``. All transfers use valid and
ready, and a transfer takes place at a rising clock edge at which both are high.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and clock gate test enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - both
     - bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, chain 15 on ``pclk``
   * - ``miss_valid``
     - in
     - 1
     - ``clk``
     - a miss is offered
   * - ``miss_ready``
     - out
     - 1
     - ``clk``
     - a miss can be taken, from a flip-flop, low in core reset
   * - ``miss_data``
     - in
     - 64
     - ``clk``
     - miss, see Miss format
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - a reply is offered, from a flip-flop
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - the reply is taken
   * - ``rsp_data``
     - out
     - 96
     - ``clk``
     - reply, see Reply format, from flip-flops
   * - ``snp_valid``
     - in
     - 1
     - ``clk``
     - a snoop is offered
   * - ``snp_ready``
     - out
     - 1
     - ``clk``
     - a snoop can be taken, from a flip-flop
   * - ``snp_data``
     - in
     - 48
     - ``clk``
     - snoop, see Snoop format
   * - ``snp_ack_valid``
     - out
     - 1
     - ``clk``
     - one-cycle ack of one snoop, from a flip-flop, no ready
   * - ``snp_ack_id``
     - out
     - 8
     - ``clk``
     - id of the acked snoop, from flip-flops
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - read request, from a flip-flop
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - read request taken
   * - ``m_axi_araddr``
     - out
     - 44
     - ``clk``
     - line address PA[43:6] followed by six zero bits
   * - ``m_axi_arid``
     - out
     - 8
     - ``clk``
     - {generation[1:0], walker[5:0]}
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - 0, one beat
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - 3'b110, 64 bytes
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - 2'b01, INCR
   * - ``m_axi_arcache``
     - out
     - 4
     - ``clk``
     - ``CTRL.ARCACHE``
   * - ``m_axi_arprot``
     - out
     - 3
     - ``clk``
     - ``CTRL.ARPROT``
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - read data offered
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - read data can be taken, from a flip-flop
   * - ``m_axi_rdata``
     - in
     - 512
     - ``clk``
     - table line, entry *k* in bits [64k+63:64k]
   * - ``m_axi_rid``
     - in
     - 8
     - ``clk``
     - ARID of the read
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - 0 OKAY, 1 EXOKAY (taken as OKAY), 2 SLVERR, 3 DECERR
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - 1 on each beat, a beat with 0 is a bus error
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; an access with bits [1:0] not 0 is to an unmapped offset
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access failed, valid with ``apb_pready``

The parameter ``WALKERS`` (24, range 24 to 48) sets the number of walks in
flight. The walker index is six bits wide wherever it appears.

Formats
=======

Miss format
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``miss_data`` bits
     - field
     - meaning
   * - [35:0]
     - vpn
     - VA[47:12]
   * - [39:36]
     - context
     - selects ``ROOT[context]``
   * - [43:40]
     - access
     - access being made, see Access and permission bits
   * - [63:44]
     - tag
     - returned unchanged in the reply

Access and permission bits
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bit
     - meaning
   * - [0]
     - read
   * - [1]
     - write
   * - [2]
     - execute
   * - [3]
     - user

Reply format
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``rsp_data`` bits
     - field
     - meaning
   * - [35:0]
     - vpn
     - the miss's vpn
   * - [67:36]
     - ppn
     - PA[43:12] of the page
   * - [71:68]
     - permissions
     - leaf entry bits [4:1], in the order of Access and permission bits
   * - [75:72]
     - status
     - see Results
   * - [95:76]
     - tag
     - the miss's tag

Page-table entry
----------------

Entries are 64 bits, eight to a 64-byte line. Bits not listed are ignored.
There are no superpages.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bit
     - meaning
   * - [0]
     - valid
   * - [1]
     - read
   * - [2]
     - write
   * - [3]
     - execute
   * - [4]
     - user
   * - [43:12]
     - PA[43:12] of the next table (levels 0 to 2) or of the page (level 3)

Levels 0 to 2 use only the valid bit and the address.

Walk addresses
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - level
     - index
     - table base
     - merge key
   * - 0
     - VPN[35:27]
     - ``ROOT[context]``
     - context, VPN[35:30]
   * - 1
     - VPN[26:18]
     - PA[43:12] of the level-0 entry
     - context, VPN[35:21]
   * - 2
     - VPN[17:9]
     - PA[43:12] of the level-1 entry
     - context, VPN[35:12]
   * - 3
     - VPN[8:0]
     - PA[43:12] of the level-2 entry
     - context, VPN[35:3]

The line read at level L has the address {table base, index[8:3]}, which is
PA[43:6], and the entry is index[2:0] within the line. ``m_axi_araddr`` is that
line address followed by six zero bits.

Snoop format
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``snp_data`` bits
     - field
     - meaning
   * - [39:0]
     - address
     - PA[43:4] of the store, of which PA[5:4] are ignored
   * - [47:40]
     - id
     - returned on ``snp_ack_id``

A snoop applies to the whole 64-byte line PA[43:6].

Results
=======

A walk reads its levels in order and stops at the first line that returned a
bus error or whose entry is not valid. Each miss's status is computed from the
walk's lines, the miss's leaf entry (selected by its VPN[2:0]) and its access.
The first row that holds gives the reply.

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - condition
     - status
     - ppn
     - permissions
   * - a line read for the walk returned SLVERR or DECERR, or ``m_axi_rlast``
       = 0
     - 4'h8
     - 0
     - 0
   * - the entry at level L has valid = 0 (for level 3, the miss's own entry)
     - 4'h4 + L
     - 0
     - 0
   * - (access & ~permissions) != 0
     - 4'h1
     - leaf entry
     - leaf entry
   * - otherwise
     - 4'h0
     - leaf entry
     - leaf entry

Other status codes are not used.

Miss port
=========

A miss is taken at each edge with ``miss_valid`` and ``miss_ready`` high, and
``miss_data`` is read only then. The block does not require ``miss_valid`` to
stay high until taken. ``miss_ready`` can stay high, so one miss
per cycle is taken while walkers and miss buffer entries are free. It is low
during core reset, while ``CTRL.ENABLE`` is 0, while BIST runs, and while the
two-entry skid buffer is full because the oldest miss needs a free walker or a
miss buffer entry that is not available. Misses are decided in the order taken.
Each miss taken gets one reply, unless a core reset comes first.

Reply port
==========

A reply is sent at each edge with ``rsp_valid`` and ``rsp_ready`` high. Once
``rsp_valid`` is high, it stays high and ``rsp_data`` stays unchanged until the
reply is taken, except in a core reset. A new reply can be offered in the cycle
after a reply is taken, so one reply per cycle can be sent. Replies come in any
order, and the tag identifies each one. No bound holds on the wait of one miss
while misses are offered faster than replies are taken, and each is answered
once that load stops.

Snoop port
==========

A snoop is taken at each edge with ``snp_valid`` and ``snp_ready`` high, and
``snp_data`` is read only then. Call that cycle S0. ``snp_ready`` is high in
all cycles except during core reset and while BIST runs, so one snoop per cycle
is taken. Each snoop taken is acked once, with ``snp_ack_valid`` high for one
cycle and ``snp_ack_id`` equal to its id, in cycle S0 + 4 at the latest. Acks
come in the order the snoops were taken, one per cycle at most.

A snoop whose line is cached, fetched, being installed or used by a walk
invalidates the cached copy and restarts the walks that depend on it. In S3 it
restarts exactly these walks:

- each walk that waits to look up, looks up or fetches the snooped line, except
  a restarted walk whose first lookup, which reloads its root, is still in
  flight;
- each walk that has consumed, since its allocation or its last restart, a line
  with the same PA[21:6] as the snooped line;
- a walk allocated in S1 or S2 whose walker's previous walk had consumed such a
  line.

Because consumed lines are compared on PA[21:6] alone, a walk that never used
the line can be restarted. A walk has no bound on its restarts while matching
snoops keep coming, and finishes once they stop. No other walk is restarted. A
restarted walk reads its lines again through the cache, so a restart shows at
the AXI port as a line read again, after the beat of an outstanding read has
been taken and dropped.
The effect on replies is given in Ordering.

AXI read port
=============

Each read is a single 64-byte beat. ``m_axi_arvalid`` stays high, and each AR
field unchanged, until ``m_axi_arready`` is high at an edge, also through a
core reset alone. A reset of both domains together withdraws it (see
Resets). A new read can be offered in the cycle after one is taken. Each walker
has at most one read outstanding, so no two outstanding reads of one generation
share an ARID, and the beats may return in any order.

A beat is taken at each edge with ``m_axi_rvalid`` and ``m_axi_rready`` high.
``m_axi_rready`` is high in each cycle in which the two-entry R skid buffer has
room, outside core reset. The head beat waits while cache hits read the data
SRAMs, for at most 15 cycles, and a leaf line or a bus error also waits for room
in the completion queue, so ``m_axi_rready`` can stay low for as long as
``rsp_ready`` is held low. The ARID generation is held in flip-flops without
reset and advances by one at the ``clk`` edge at which the readies rise after a
core reset, so a release that ``rst_n`` cuts short before that edge does not
advance it. A beat whose
``m_axi_rid`` has another generation, or names a walker with no read of the
current generation outstanding, is taken and dropped. A beat taken for an
aborted walk is dropped too, with its response.

Registers
=========

The APB slave has no ``pprot`` or ``pstrb``, and a write writes the whole
register. ``apb_pready`` is low in the access phase while the request crosses
to the ``clk`` domain and back, and is high for the one cycle in which the
access ends. With ``clk`` at its functional period, ``apb_pready`` rises within
6 ``pclk`` cycles of the first cycle of the access phase, or within 10 for an
access that starts in the first 6 ``pclk`` cycles after ``rst_n`` rises and for
the first access after an APB reset.
``apb_prdata`` is valid with ``apb_pready`` on a read and has no defined value
at other times.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - offset
     - name
     - access
     - function
   * - 0x000
     - ``CTRL``
     - RW
     - enable and AXI attributes
   * - 0x004
     - ``STATUS``
     - RO
     - idle and BIST state
   * - 0x008
     - ``BIST_CTRL``
     - W
     - BIST start, reads 0
   * - 0x00C
     - ``BIST_RESULT``
     - RO
     - failing macros of the last BIST
   * - 0x010
     - ``WALKERS``
     - RO
     - [5:0] the ``WALKERS`` parameter
   * - 0x100 + 4c
     - ``ROOT[c]``, c = 0 to 15
     - RW
     - [31:0] PA[43:12] of context c's level-0 table, reset 0

Unmapped offsets read 0 and ignore writes. Writes to read-only registers and
to unused bits are ignored, and unused bits read 0. None of these is an error.
All registers are in the ``clk`` domain and take their reset values in a core
reset. An APB reset alone leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - register
     - field
     - reset
     - function
   * - ``CTRL``
     - [0] ENABLE
     - 1
     - misses are taken while 1, walks in flight finish while 0
   * - ``CTRL``
     - [7:4] ARCACHE
     - 4'b0011
     - ``m_axi_arcache`` of reads offered after the write
   * - ``CTRL``
     - [10:8] ARPROT
     - 3'b000
     - ``m_axi_arprot`` of reads offered after the write
   * - ``STATUS``
     - [0] IDLE
     - 1
     - no walk allocated, no AR offered, no beat waiting in the R skid buffer,
       no lookup or install pending, no completion queued or reply offered, no
       miss waiting in the skid buffer
   * - ``STATUS``
     - [1] BIST_BUSY
     - 0
     - BIST is running
   * - ``STATUS``
     - [2] BIST_DONE
     - 0
     - BIST has finished, cleared by the next start
   * - ``STATUS``
     - [3] BIST_FAIL
     - 0
     - OR of ``BIST_RESULT``
   * - ``BIST_CTRL``
     - [0] START
     - 0
     - writing 1 starts BIST when ENABLE is 0 and IDLE is 1, and is ignored
       otherwise
   * - ``BIST_RESULT``
     - [3:0]
     - 0
     - data SRAMs 0 to 3 failed
   * - ``BIST_RESULT``
     - [4]
     - 0
     - tag SRAM failed
   * - ``BIST_RESULT``
     - [6:5]
     - 0
     - filter SRAMs of ways 0 and 1 failed
   * - ``BIST_RESULT``
     - [8:7]
     - 0
     - miss buffer banks 0 and 1 failed

A write to ``ROOT[c]`` aborts all walks of context c, draining ones included,
before ``apb_pready`` rises. Those walks restart from the new root. A write of
the value already held aborts them too.

BIST runs March C- on all nine SRAMs at once, over 256 addresses, which is
2,560 ``clk`` cycles. Once started, ``miss_ready`` and ``snp_ready`` go low and
snoops already taken are acked as usual. ``BIST_DONE`` is set within 2,600
``clk`` cycles of the start. At the end all cached lines and miss lists are
cleared, so the first walks after BIST read all their lines from the fabric.
``miss_ready`` and ``snp_ready`` then follow their usual rules.

Ordering
========

Snoops
------

Let a snoop to line X be taken in cycle S0. A reply first offered in cycle
S0 + 4 or later uses no copy of X that came from a read whose AR was taken in
cycle S0 or earlier. A reply first offered before S0 + 4 may carry the
translation from before the store, and may be taken after the ack.

Root writes
-----------

A reply of context c first offered after ``apb_pready`` of a write to
``ROOT[c]`` is computed from the new root. A reply offered before then may use
the old root and may be taken later.

Collisions
----------

The table gives the outcome where requests meet on one address or resource.
Where an outcome says that the order is free, either order is correct and the
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - collision
     - outcome
   * - two misses on one leaf line (same context, VPN[35:3])
     - If the first miss's walk has not consumed its leaf line, the second merges
       onto it, including in the cycle of that consumption. The walk reads each
       line once and both misses get their replies from the same leaf line, each
       with its own entry, access and tag. A second miss taken later gets a
       walk of its own and finds the lines in the cache where they were installed.
       Reply order is free. Identical misses, tags included, each get a reply.
   * - two misses on one line in consecutive cycles
     - The walk allocated for the first is compared with the second, so the
       second merges or follows.
   * - a miss on a line being fetched (deepest match at level 0, 1 or 2)
     - The miss gets a walker that follows the fetching walk. It looks up each
       line that it shares with that walk once that walk's install of the line
       completes or is dropped, or at once if that walk has already passed the
       level, and looks up all of them once that walk faults, aborts or ends.
       It finds the line in the cache, waits while the install is still
       pending, and reads it again if the install was dropped or cancelled, or
       the line has since left the cache (release 1.0 read it again while the
       install was pending). A miss that matches several walks follows the
       deepest match, and the lowest walker index among equals.
   * - a lookup of a line that waits in the install buffer (a follower of a
       walk past the level, or a walk that shares only the levels that walk
       has passed)
     - The walk waits until that install is written or dropped and then looks
       the line up again, so it reads each line once unless the install was
       dropped or cancelled. It waits at most 128 cycles, and a snoop to the
       line restarts it as any walk looking the line up (release 1.0 did not
       wait and read the line a second time).
   * - a miss that would follow a walk in the cycle that walk releases its
       followers
     - The new follower is released in the next cycle.
   * - misses that need one physical line under different keys (another
       context, or tables shared between VPNs)
     - No merge. Each walk reads the line through the cache, so two reads of
       the line may be outstanding at once. The line is cached at most once,
       because a later install of a line already valid in another way is
       dropped.
   * - a snoop to a line being fetched (AR not yet offered, offered, taken, or
       beat waiting in the R skid buffer)
     - Each walk whose current line it is is aborted in S3. An AR not yet
       offered is still offered, and an offered AR stays until taken. The beat
       is taken when it returns and dropped, and the walk then restarts and
       reads the line with a new AR. Followers of the walk are released. The
       ack follows the Snoop port rule.
   * - a snoop to a line being looked up (L0 to L4)
     - Each walk looking it up is aborted in S3 and its lookup result is
       discarded. A cached copy is invalidated in S3. The restarted walk misses
       in the cache and reads the line with a new AR.
   * - a snoop to a line being installed
     - The install is cancelled in S3. An install does not complete while a
       snoop to its filter set is in S1 to S3, so a line installed before S1 is
       seen by the filter read and cleared in S3. The walk that fetched the
       line has consumed it and is aborted. Followers waiting on the install
       are released. From S0 + 4 on, the line is not cached.
   * - a snoop to a line in the cycle of its fill (snoop taken from four
       cycles before the beat to two cycles after it)
     - A fill of the line in the snoop's S1 or S2 is cancelled in S3, and a
       fill in S3 is discarded. The walk that fetched the line is aborted. A
       beat that arrives after S3 belongs to a walk already aborted and is
       dropped. In all these cases the line is not
       installed from that beat, and the walk restarts and reads it again.
   * - a snoop to a line that walks have consumed, including walks draining
       their lists
     - Each such walk is aborted in S3. Its reply already offered stays until
       taken. The rest of its list is kept, and the restarted walk replies to
       the misses not yet sent. The walk's own reply, if already sent, is not sent
       again.
   * - a snoop to a line that no walk looks up, fetches or has consumed
     - A walk that has consumed a line with the same PA[21:6] is restarted as
       if it had used the snooped line, and so is a walk allocated in S1 or S2
       whose walker's previous walk had consumed such a line. Every other walk
       goes on as if the snoop had not come. Replies are unaffected.
   * - a reply already offered when a snoop hits its walk
     - The reply stays offered until taken, and may be taken after the ack. It
       is not sent again. Each miss gets one reply in all.
   * - a snoop and a merge onto the same walk in one cycle
     - The merge is kept on the walk's list and is answered after the restart.
   * - two snoops to one line, a cycle or more apart
     - Each is acked in order. The second aborts whatever walks it matches,
       including walks restarted by the first.
   * - a full filter set
     - The install evicts the filter way written less recently, and the line
       it names leaves the cache. No walk waits and none is aborted. A later
       lookup of that line misses and reads it again.
   * - an install while lookups take the tag SRAM
     - An install needs two cycles without a lookup in L1, one for its tag row
       read and a later one for its write. One not completed 31 cycles after
       reaching the head of the install buffer is dropped, and its line stays
       uncached.
   * - an install to a filter set held by a snoop in S1 to S3, or with a
       snoop in S1 every cycle
     - The install waits until the snoop has left S3, so the snoop clears only
       the entry it read. An install kept waiting this way is dropped as in the
       row above.
   * - an abort with an AXI read outstanding
     - The beat is taken when it returns and dropped with its response, so a
       bus error in it is not reported. The walk's cache way reservation is
       released, and the walk restarts after the beat is taken, with the same
       ARID on its next read.
   * - two fills to one cache set
     - Each read reserves a different way, and the fills complete in either
       order. With all four ways of the set reserved, a further read is made
       without a reservation and its line is not installed. Replies are
       unaffected.
   * - a cache hit and a fill waiting in the R skid buffer
     - The hit reads the data SRAMs first. A fill that has waited 15 cycles
       goes first, and the hit it displaces repeats from L0 with a new tag and
       valid check, so it never uses a replacing line for the line it hit.
   * - an APB access during a core reset
     - It waits up to eight ``pclk`` cycles for the core-reset status to
       clear, and otherwise ends with ``apb_pslverr`` = 1 and ``apb_prdata`` =
       0 in its ninth ``pclk`` cycle of access phase, with no effect. An access
       pending when the core reset starts ends with ``apb_pslverr`` = 1,
       unless its acknowledge had already left the core, in which case it ends
       normally. After the reset each register holds its
       reset value in both cases. An access whose access phase starts fewer
       than 8 ``pclk`` cycles before ``rst_n`` rises may instead be carried
       out after the release and end normally.
   * - an APB access during an APB reset
     - ``apb_pready`` stays low and the access is abandoned. A write already
       passed to the core takes effect or not (a ``ROOT`` write that takes
       effect aborts its walks as usual). The first access after the release
       completes normally, within 10 ``pclk`` cycles of the first cycle of its
       access phase.
   * - a root write while walks of that context are in flight
     - All walks of the context, including followers, draining walks and walks
       with a read outstanding, are aborted before ``apb_pready`` rises, and
       restart from the new root. Misses taken while the write is in progress
       are answered from the new root unless their reply was offered before
       ``apb_pready``. Replies already offered stay until taken. Walks of other
       contexts are unaffected.
   * - a ``CTRL`` write while an AR is offered
     - The offered AR keeps its ``m_axi_arcache`` and ``m_axi_arprot``. Reads
       offered later use the new values.
   * - ``CTRL.ENABLE`` cleared with walks in flight
     - ``miss_ready`` goes low. Misses already taken, walks and replies finish
       and snoops are still taken, so ``STATUS.IDLE`` rises once the walks are
       done.
   * - a BIST start while ENABLE is 1, IDLE is 0 or BIST is running
     - The write is ignored without an error and ``STATUS`` is unchanged.
   * - a beat with another generation, or for a walker with no read of the
       current generation outstanding
     - The beat is taken and dropped.
   * - no free walker, or no miss buffer entry for a merge
     - ``miss_ready`` goes low once the skid buffer is full. No miss is lost,
       and later misses wait behind the oldest.
   * - ``rsp_ready`` held low
     - Walks stay allocated until their lists are sent, so walkers run out and
       ``miss_ready`` falls. Snoops are still taken and acked in time.

Resets
======

A reset is asserted asynchronously and released through a two-flop
synchronizer. The core domain leaves reset at the second rising edge of ``clk``
after ``rst_n`` rises, or the third where ``rst_n`` rises close to an edge, and
the APB domain likewise on ``pclk``. ``miss_ready``, ``snp_ready`` and
``m_axi_rready`` rise at the next ``clk`` edge, and that cycle is the first
cycle after the core reset ends. Each reset must be held low for at least 2
cycles of its clock, with that clock running. An APB access made while ``clk``
is stopped within 4 ``pclk`` cycles after ``rst_n`` rises may end with
``apb_pslverr`` = 1 and no effect. No port takes a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - port
     - ``rst_n`` low, ``presetn`` high
     - first cycle after the core reset ends
   * - ``miss_ready``
     - low from the cycle in which ``rst_n`` falls
     - high, a miss is taken
   * - ``rsp_valid``
     - cleared at the first ``clk`` edge in reset, and a reply taken at that
       edge counts as sent. Misses taken before the reset get no reply.
     - low until a new miss is answered
   * - ``snp_ready``
     - low from the cycle in which ``rst_n`` falls
     - high, a snoop is taken
   * - ``snp_ack_valid``, ``snp_ack_id``
     - snoops taken before the reset are acked as usual
     - as usual
   * - ``m_axi_ar*``
     - an offered AR stays until taken (withdrawn if ``presetn`` is low too),
       no new AR
     - new reads carry the next generation
   * - ``m_axi_rready``
     - low from the cycle in which ``rst_n`` falls
     - high, beats of reads made before the reset are taken and dropped
   * - APB
     - accesses end with ``apb_pslverr`` = 1
     - an access whose access phase starts in any ``pclk`` cycle after
       ``rst_n`` rises ends normally, if the core reset lasted 3 ``pclk``
       cycles or more. After a shorter core reset, an access whose access phase
       starts within 3 ``pclk`` cycles of ``rst_n`` rising may instead end with
       ``apb_pslverr`` = 1 and no effect
   * - registers
     - reset values
     - reset values

A core reset clears all walks, cached lines, filter entries, miss lists,
queues and BIST state. The readies fall in the cycle in which ``rst_n`` falls,
because they are gated by the reset synchronizer's output.

With ``presetn`` low and ``rst_n`` high, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0 from the first rising edge of ``pclk`` after ``presetn``
falls, and the APB inputs are ignored. The ``clk`` ports and the
registers are unaffected. The first access may have its setup phase in
the ``pclk`` cycle that follows the edge at which the APB domain leaves reset,
and completes normally.

With both resets low, as at power-up, each flip-flop with a reset takes its
reset value. ``m_axi_arvalid`` is low from the third rising edge of ``clk``
at which both resets are low, so an AR offered before such a reset may be
withdrawn without being taken. With ``test_mode`` high each domain is in
reset exactly while its pin is low. With ``test_mode`` low the APB domain
leaves reset at the second or third ``pclk`` edge after ``presetn`` rises, and
the core domain sees that two or three ``clk`` cycles later. A core reset that
starts within three ``pclk`` cycles of ``presetn`` rising may therefore
withdraw an offered AR, and one that starts later keeps it until it is taken. The generation flip-flops hold whatever value
they power up with, which is any value in silicon and unknown in a four-state
simulation.
