=======================
Loure-PTW specification
=======================

Loure-PTW walks the four-level page tables of one L2 quadrant of the GPU's
shared-virtual-memory MMU. The GPU carries four of them, one per quadrant. The
block accepts misses from the quadrant's L2 TLBs, coalesces misses that need
the same table lines, reads table lines from the coherent fabric over a 512-bit
AXI4 read port into a 256-line table-line cache, and returns one reply per miss.
Host stores to page tables arrive as snoops. A snoop that hits invalidates the
line and restarts every walk that used it.

The block is one flat level in ASAP7 (top module ``ptw``), of about 59,100
cells and nine SRAM macros. Its ports, formats, registers and the outcome of
colliding requests are given in Loure-PTW interface. Measured figures are kept
in the runs table, and none are quoted here.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - core clock ``clk``
     - 1.000 ns (1,000 MHz grade) and 1.176 ns (850 MHz grade) at SS, 0.63 V,
       100 C, from one layout, with hold also closed at FF
   * - clock uncertainty
     - 35 ps setup, 8 ps hold
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - modes
     - ``func`` and ``shift`` (both clocks at 10 ns in shift)
   * - core clock skew
     - 80 ps or less
   * - threshold voltage mix
     - LVT unrestricted, SLVT at most 35% of cells
   * - outline
     - 2.5:1 rectangle, long side south, 52% starting utilization, fixed at RTL freeze
   * - layers
     - M1 to M7 for signals, M8 and M9 for power
   * - static IR drop
     - 3% per rail at 1.25 times power-virus power (2.4% at the virus's power)
   * - throughput
     - 950 or more misses, table lines and replies per 1,000 cycles in the workload run
   * - size
     - about 59,100 cells at synthesis with ``WALKERS`` at 24 (first estimate 48,000)

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - unit
     - module
     - contents
   * - miss intake and coalescer
     - ``ptw_intake``
     - two-entry skid buffer at the port, key compare against every walker,
       merge-or-allocate decision in one cycle
   * - walkers
     - ``ptw_walker``
     - ``WALKERS`` copies, one walk each, with context, VPN, level, current line
       address, PA[21:6] of each consumed line, list flag and follow link
   * - table-line cache
     - ``ptw_line_cache``
     - lookup arbiter, tag SRAM, four data SRAMs, valid and way-reserved
       flip-flops, filter position of each line, install buffer, entry select
   * - fabric read
     - ``ptw_fabric_rd``
     - AR arbiter and output register, ARID generation, 512-bit R skid
       buffer, fill
   * - snoop filter
     - ``ptw_snoop_filter``
     - two way SRAMs, 512 valid flip-flops, the snoop pipeline, compare against
       every walker's lines
   * - miss buffer
     - ``ptw_miss_buffer``
     - two bank SRAMs, a free bitmap per bank, a linked list per walker
   * - reply
     - ``ptw_reply``
     - completion queue of leaf lines, list drain, output register at the port
   * - registers
     - ``ptw_regs``
     - APB slave on ``pclk``, request and acknowledge handshake to the core
       registers
   * - memory BIST
     - ``ptw_mbist``
     - March C- on all nine SRAMs at once
   * - wrappers
     - ``ptw_sram_*``, ``ptw_clock_gate``, ``ptw_sync``, ``ptw_reset_sync``
     - SRAM macro with its BIST multiplexer, clock gate cell, two-flop
       synchronizer, reset synchronizer

``WALKERS`` may be set from 24 to 48. It is 24, the value whose synthesized
cell count lies nearest the first estimate of 48,000: the first synthesis gave
63,024 cells at 32 walkers and 53,731 at 24 (run sizing in the runs table). The
frozen RTL synthesizes to 59,141 cells at 24 walkers (run trial8), and that
count is the planned size. The first estimate was 23% low. Nothing is padded
or cut to meet it. With the install wait, the RTL synthesizes to 59,396 cells
(run record "ECO 1: install wait"). Hold, scan and clock tree buffers come on
top of the count.

Operation
=========

Walks
-----

A walk reads one table line per level, L0 to L3, at the addresses given in
Loure-PTW interface, section Walk addresses, and ends at the leaf, at an entry
whose valid bit is 0, or at a line that returned a bus error. Each walk reads
its lines through the cache. A walker keeps its current line address in full
and bits PA[21:6] of every line it has consumed, for the snoop compare.

Intake
------

A miss is taken into a two-entry skid buffer at the port and decided in stage
I1, in arrival order. In I1 its merge key at each level (Loure-PTW interface,
section Walk addresses) is compared with that of every walker, each comparison
qualified by the walker's level, since a walk reads only the lines of its
current and deeper levels. The deepest qualified match decides, and among walks
that match at the same level the lowest walker index is taken.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - deepest match
     - decision
   * - L3, leaf line not yet consumed
     - full merge: the miss is prepended to the walk's list in the miss buffer
       and takes no walker
   * - L0, L1 or L2
     - a free walker is allocated and follows the matching walk at that level
   * - none
     - a free walker is allocated and starts at L0

A walker allocated in cycle *c* is compared from cycle *c* + 1 on. A follower
starts at L0 and looks up each level that it shares with its leader as soon as
the leader has consumed that level's line, and never before, so it finds the
shared lines in the cache. The leader has consumed a fetched line when its
install completes or is dropped, and a line from a hit at once. Levels that the
leader had passed at allocation count as consumed, and a lookup of such a line
while its install is pending waits for it (see Install wait). An install of a
walker that was aborted or given a new walk since its fill counts for no follower. The
leader releases its followers entirely when it faults, aborts or ends, and the
link is cleared then, and also when the follower is aborted. Past the followed
level the follower walks on its own. An event of the leader in the cycle in
which a follower is allocated counts for that follower. A walk accepts merges
decided before the cycle in which it consumes its leaf line or faults, because
the reply unit may start to drain its list in the next cycle.

``miss_ready`` is low while the head miss cannot be decided (no free walker for
an allocation, or no room in the miss buffer for a merge), while
``CTRL.ENABLE`` is 0 or BIST runs, and in core reset. Misses already in the
skid buffer are decided with ``CTRL.ENABLE`` at 0.

Lookup
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - action
   * - L0
     - round-robin choice among walkers requesting a lookup
   * - L1
     - tag SRAM read of row PA[11:6], or for a restarted walk the current root
       of its context, which ends that lookup
   * - L2
     - four tags (PA[43:12]) compared under the valid flip-flops, data SRAM
       address {set, way} presented on a hit, victim way reserved on a miss
   * - L3
     - line read from the four data SRAMs
   * - L4
     - entry selected and the walker updated

Lookups own the tag SRAM. Hits do not write it. Each consumed line takes one
data SRAM access, the read of a hit or the write of a fill, and one L4 cycle.
Hits have priority, so that a lookup is made once. The head beat of the R skid
buffer waits for a cycle in which no hit reads the data SRAMs. A fill that has
waited 15 cycles (counting only cycles with completion room, where it needs
room) takes the data SRAMs, and the hit that loses them in its L2 cycle repeats
from L0 with a new tag and valid check, because the fill may have replaced the
line that it matched. A hit and a fill therefore never share a data SRAM cycle,
and the valid clear of a fill is seen by the next L2 compare.

A leaf line, or a line that returned a bus error, is consumed only with room
for its completion. The room counted is the free slots of the completion queue
less the completions already in L3 and L4, so such a completion is never
refused at L4. A leaf hit without room repeats from L0, and a beat without room
waits in the R skid buffer. A walk that finds a not-present entry above the leaf
completes only into room that nothing in flight holds, and otherwise repeats its
lookup.

On a miss the victim is the way named by the row's round-robin pointer, skipping
ways already reserved. The reservation is a flip-flop per line and keeps two
fills off one way. With all four ways of the set reserved, the walk reads the
line without a reservation and the line is not installed.

Fetch and fill
--------------

A walk that misses issues a single-beat 64-byte read with ARID = {generation,
walker}. Each walker has at most one read outstanding. The R skid buffer takes a
beat in every cycle in which it has room, and its head beat is filled as
described in Lookup. In the fill cycle the walker consumes its entry from the
beat, the data SRAMs are written at the reserved way, and the valid flip-flop of
that way is cleared, together with the filter valid bit that the way's line
names. The line then waits in the install buffer. A fill without
a reservation, or one that finds the install buffer full, writes no SRAM and is
not installed, and any way it reserved is released. A line that returned a bus
error is consumed as a fault and is not installed.

Install
-------

The install buffer holds four lines and completes them one at a time, in fill
order.

#. The tag row is read in a cycle with no L1 lookup.
#. In one later cycle with no L1 lookup, no snoop in S1 (which reads both filter
   SRAMs) and no snoop to the line's filter set in S1, S2 or S3, the tag row is
   rewritten with the new tag and the advanced pointer, the filter entry
   (PA[43:14] and the cache way) is written in filter set PA[13:6], and the
   cache and filter valid bits are set. The tag SRAM has no write mask, so the
   whole row is written. An invalid filter way is taken first. In a full set
   the way written less recently is evicted, and the cache valid bit of the
   line it names is cleared.

The install is dropped instead if the row read in step 1 shows its line valid
in another way, if a snoop to the line cancels it (see Snoop), or if it has not
completed 31 cycles after reaching the head of the buffer. A cancelled or
dropped install releases its way. Because the tag, the filter entry and both
valid bits change in one cycle, no lookup or snoop sees a valid line without its
tag and filter entry.

The cache keeps, beside each valid flip-flop, PA[13:12] of its line and the
filter way that holds it. Whenever a cache valid bit is cleared or its way
refilled, the filter valid bit it names is cleared, so the filter holds exactly
the cached lines. No walk depends on a filter entry, so an install never waits
for a filter way and an eviction aborts nothing.

Install wait
------------

A lookup that misses in L2 reads its line only if no install buffer entry that
is not cancelled holds that line. Otherwise the walk parks. It reserves no way
and issues no read and no lookup, and it keeps the slot of the matching entry
nearest the head. One cycle after that entry leaves the buffer, by a write or a
drop, the walk requests its lookup again from L0, so it hits if the install was
written and otherwise reads the line as after any miss. An abort of a parked
walk restarts it as usual, also in the cycle of a park or a wake. A walk waits
at most four times the 32 cycles that an entry can spend at the head.

Without an abort, a walk can look a line up under the same key only after the
walk that fetched it has consumed it, in the cycle its beat enters the install
buffer, so such a line is read once. A walk restarted by an abort, or one that
needs the line under another key, may still decide to read a line whose beat is
in flight. Release 1.0 lacked the rule and read a line again from the fabric
when its lookup found it waiting in the install buffer (Design review, A21).

Snoop
-----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - action
   * - S0
     - handshake into the skid buffer
   * - S1
     - valid ways of filter set PA[13:6] read, line address PA[43:6] compared in
       full with every walker's current line, PA[21:6] compared with every
       walker's consumed lines
   * - S2
     - filter tags PA[43:14] compared
   * - S3
     - filter and cache valid bits of a hit cleared, installs of the line in the
       install buffer cancelled, dependent walks aborted
   * - S4
     - ``snp_ack_valid`` and ``snp_ack_id`` driven

A walker's current line is the line it is looking up or fetching. An install
of the snooped line cannot complete between S1 and S3, so S3 finds it in the
install buffer. A fill of the line in S1 or S2 is in the buffer by S3 and is
cancelled there, and a fill in S3 is discarded, because its walker is aborted in
that cycle. The snoop path uses only the filter SRAMs and
flip-flops, so ``snp_ready`` is never lowered for installs and the pipeline
takes one snoop per cycle. A partial match can abort a walk needlessly, but can
never miss one.

Abort
-----

An abort comes from a snoop (in S3) or from a write to a root register.

A snoop aborts, in its S3 cycle, exactly the walks whose walker matched the
snooped line in S1. A walker matches in either of two ways:

- its current line equals the snooped line in full (PA[43:6]) while the walk
  waits for a lookup of that line, looks it up or fetches it, and the walk is
  not a restarted one whose root reload (the L1 stage of its first lookup after
  the restart) is still in flight;
- PA[21:6] of the snooped line equal PA[21:6] of a line that the walker's
  records mark as consumed. The records are cleared when a walk is allocated
  and when it is aborted, and a level is marked when the walk consumes its line,
  from a hit or from a fill. They are not cleared when a walk ends.

The walk aborted is the one on the walker in S3, so a walk allocated in S1 or S2
is aborted when the records of the walker's previous walk matched. A walker
that is idle in S3 aborts nothing. No other walk is aborted. The PA[21:6]
compare can abort a walk that never used the snooped line, which costs a restart
and never gives a wrong reply, and it never misses a walk that used it.

The aborted walk restarts at L0 with its miss list intact, taking the root of its
context in L1 of a first lookup that reads no line, and then looks up its level
0 line as a new lookup. Its follow link is cleared, and its followers
are released. A completion of that walker queued or being drained in the
reply unit is dropped, and no reply of that walker is loaded into the output
register in or after the abort cycle. A walk aborted before its AR is offered
still makes that read. A walk aborted with a read outstanding makes no new read
until the beat of that read has returned, and then discards the beat, releases
its reserved way and restarts. A beat that arrives in its walker's abort cycle
is discarded too. A write to ``ROOT[c]`` aborts every walk of context *c*,
draining ones included, two cycles after the new root is stored, which includes
walks allocated with the old root, and before the APB access completes.

Reply
-----

When the leaf line is consumed, its eight entries and the walk's own miss go to
the completion queue, which holds four walks. The reply unit sends the walk's
own reply, then reads the walk's list one entry per cycle and sends each merged
miss the entry that its VPN[2:0] selects, with status computed from its own
access. The walker stays allocated until its list is drained, so that a snoop
to any of its lines restarts it with the undrained part of its list. A
restarted walk whose own reply was already loaded does not send it again.
Merges write the bank that the drain is not reading. When only that bank has
room, the merge takes it and the drain waits a cycle.

Registers and BIST
------------------

The registers live in the ``clk`` domain. The APB slave on ``pclk`` passes each
access across a request and acknowledge handshake. BIST may start only while
``CTRL.ENABLE`` is 0 and the block is idle. Once started, ``miss_ready`` and
``snp_ready`` are low, snoops already accepted complete, and March C- then runs
on all nine macros at once over 256 addresses. A macro shallower than 256 words
is enabled only below its depth. At the end every cache and filter valid bit and
every miss list is cleared.

Resets
------

Each clock domain has its own reset synchronizer, with asynchronous assertion
and synchronous release. All other flip-flops reset synchronously from it,
because ASAP7 scan flip-flops have no asynchronous reset. Datapath registers
that need no reset have none. A core reset alone clears walks, cache and filter
valid bits, miss lists, queues and registers. It keeps the acks of accepted
snoops, keeps the answer to an APB access up with its data until the APB side
drops the request, holds a presented AR until accepted, and advances the ARID generation
(flip-flops without reset) at the ``clk`` edge at which the readies rise after
it, so that beats of older reads are accepted and dropped. When the APB reset is asserted during a core reset, as
the chip's power-on reset always does, an offered AR is cleared instead,
because at power-on the AR register may hold any value and the fabric is in
reset too. The APB reset reaches the core domain for this through a two-flop
synchronizer. The generation counter is a module of its own
(``ptw_generation``, instance ``u_generation`` in the fabric read unit), so that
a four-state simulation can start it from a random two-state value, as silicon
powers up with some value. An APB reset alone returns the APB slave and its
side of the handshake to idle. Port behaviour in each reset is given in Loure-PTW
interface, section Resets.

Protocol models
---------------

The snoop, fill, install, abort and reset rules are model-checked in Murphi
before their RTL is written, in two models run by ``make model``. The message
model treats walks, reads, fills, installs, snoops and a core reset as atomic
messages on two lines that share one cache set and one filter set. The pipeline
model follows the intake, lookup, fill, install and snoop stages cycle by cycle
with the stalls and bypasses stated here. Both check that no reply after an ack
uses a line older than that snoop, that the filter holds exactly the cached
lines, that a line is cached in at most one way, that every miss gets one reply
and every snoop one ack in order, and that no state deadlocks. What each model
leaves out, and its results, are given in Protocol models.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - macro
     - count
     - footprint (um)
     - use
   * - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - line data, one 128-bit quarter of every line, address {set, way}
   * - fakeram7_64x256
     - 1
     - 33.25 x 46.8
     - line tags, one row per set with four tags PA[43:12] and the round-robin
       pointer
   * - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - miss buffer banks, entries 0 to 255 and 256 to 511, entry {tag, access,
       VPN[2:0], next}
   * - fakeram7_256x34
     - 2
     - 8.93 x 42.0
     - snoop filter, one SRAM per way, entry {PA[43:14], cache way}

The footprints, from the macros' LEF, add up to 9,329 um². The nine macros have
1,052 data, address and control inputs in total, with every pin of a macro on
one vertical edge on M4.

The macros' views are typical only, so their timing carries a 10% derate and
every macro timing figure is an estimate. Read data is registered in the macro
and valid in the cycle after the read, and a read during a write returns the old
word. The typical view gives 218 ps from clock to read data and 50 ps of setup
and of hold on every input. With the derate, a stage that starts at a macro read
has an estimated 1,176 - 35 - 240 = 901 ps for its logic and the setup of the
capturing flip-flop. Macro inputs need an estimated 55 ps of hold, which is met
with hold buffers in the pin channels.

The kit's macro Liberty carries its own power. The flow gives sign-off copies
without it, made at build time, so that SRAM power is the specification's figure
alone (see Power). The project writes behavioural models of all four macros,
because fakeram7_64x256 ships none.

Clocks, modes and crossings
===========================

.. list-table::
   :header-rows: 1
   :widths: 20 15 30 35

   * - clock
     - port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.000 ns (1,000 MHz grade), 1.176 ns (850 MHz grade)
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The ``clk`` tree is rooted at the north pin with a trunk to the centre of the
core. The core clock skew is the spread of the ``clk``
arrival over every core-clock register and SRAM clock pin, the latest late
arrival less the earliest early one, with the constraints' 5% derates and
propagated, extracted clocks. It must be 80 ps or less at SS, TT and FF. It is
taken over all sinks, whether or not a path joins them, so it bounds what a
chip-level tree sees at any pin of the block. The SRAM clock pins join the register tree rather than a separate macro
tree. Flip-flops and clock buffers are LVT, and SLVT is used only where a path
needs it. Clock gates are the kit's ICG cell behind ``ptw_clock_gate``, with
``scan_en`` as test enable. The layout copies each gate to every group of up to 24 of its
registers within 40 um and uses the LVT x4 gate cell, so that a gate drives
its group as a leaf buffer would, and each group of up to 16 gate test pins
gets a buffer of its own. The tree's leaf clusters hold up to 30 registers
within 60 um. The tree is balanced on the placement and again on the extracted
routes: a delay buffer goes ahead of the registers that the tree clocks more
than 23 ps before the latest one, and in the second repair round on extracted
routes more than 28 ps. Each register's arrival is its late arrival on the
later of the two clock edges, since the skew is judged on both. Each SRAM clock pin hangs
from a buffer whose level and size the timer picks so that it arrives about
mid-way among the balanced registers (12 ps after the earliest). The ``pclk`` domain is the APB slave and its side
of the handshake, near the north pins.

The crossings are the register handshake (request and acknowledge through
two-flop synchronizers, with data held while the request is up), the core-reset
status into the ``pclk`` domain, the APB reset state into the ``clk`` domain,
and the two resets. Each carries a ``set_max_delay`` of one core period
(1.000 ns in the 1,000 MHz grade, 1.176 ns in the 850 MHz grade) and no hold
check. The resets' input delays count from the pin, since they have no
launching register.

Speed grades
------------

The 1,000 MHz grade and the 850 MHz grade are signed off on one layout, which
is built and characterized at 1,000 MHz. The constraints take the core period
from the mode (1.000 ns unless the 850 MHz configuration passes 1.176 ns), and
the crossings' bound follows it. Port budgets stay in absolute time, since the
delay outside the block does not shrink with the period, so the internal
budgets below fall by 176 ps in the faster grade. The grade's plan is
Loure-PTW 1,000 MHz grade plan.

Floorplan
=========

Size
----

The outline is derived from the synthesized area at 52% starting utilization,
at 2.5:1 with the long side south. The core margin is four rows, and the row
count is rounded to an even number. The figures below come from the synthesis
of the frozen RTL (run trial6 in the runs table), which counts 8,557 um² of
cells. The plan's first estimate was 7,000 um² for 48,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - macro footprints
     - 9,329 um²
   * - synthesized cells
     - 8,557 um²
   * - core area needed at 52%
     - (9,329 + 8,557) / 0.52 = 34,396 um²
   * - rows
     - 432 rows of 0.27 um
   * - die
     - 297.0 x 118.8 um (2.5:1), 35,284 um²
   * - core
     - 294.84 x 116.64 um, 34,390 um², 1.08 um inside the die
   * - starting utilization
     - 17,886 / 34,390 = 52.0%

The outline is fixed at RTL freeze. Hold buffers on the SRAM inputs, scan
flip-flops and clock buffers are added after the count and raise the
utilization above the starting one.

Regions
-------

Macros obstruct M1 to M4 only, so M5 to M7 cross them. Each macro pair is
mirrored about a shared 16 um channel with its pins facing the channel, which
leaves room for the pin wires and about five hold buffers per input (a 10 um
channel overflowed global routing at the data SRAMs' pin edges). The tag SRAM
stands 10 um from the data SRAMs, and every macro keeps a 3 um halo. The rows
between the south pins and the macros (14 um) hold the port registers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - south, east 64%
     - R pins, the R skid buffer and entry select in the rows above them, the
       four data SRAMs above those as two mirrored pairs centred on the R pins
   * - centre
     - tag SRAM on the west side of the data SRAMs, the lookup pipeline, the
       walkers and coalescer between the data SRAMs and the intake
   * - south, middle
     - snoop and AR pins, the filter SRAMs as a mirrored pair above them, the
       snoop pipeline next to the walkers
   * - south-west
     - miss and reply pins, intake and reply unit, the miss buffer banks as a
       mirrored pair above them
   * - north
     - APB, clock, reset and scan pins, registers, BIST, synchronizers

The data SRAMs stand 84 um tall in a 116.64 um core. The south edge holds 822 pins
and the north edge 119, listed in Loure-PTW integration notes, section Pins.
South pins are spread evenly along the edge, so the R group takes its east 64%
and the other four groups the west 36%. R data enters in the fabric's bit
order, which interleaves the four 128-bit lanes pin by pin. The skid buffer and
entry select therefore gather each lane across the whole R span, and this area
has the densest switching and the most clock buffers in the block.

Port budgets
============

The internal budget of a port is the period less the external delay and the
35 ps setup uncertainty, counted from the mean clock arrival at the port
registers. Drivers are BUFx2_ASAP7_75t_L and loads 5 fF on every port.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - interface
     - clock
     - external delay
     - internal budget, 1,000 MHz
     - internal budget, 850 MHz
   * - miss in
     - ``clk``
     - 590 ps
     - 375 ps
     - 551 ps
   * - reply out
     - ``clk``
     - 590 ps
     - 375 ps
     - 551 ps
   * - snoop and ack
     - ``clk``
     - 640 ps
     - 325 ps
     - 501 ps
   * - AXI read
     - ``clk``
     - 470 ps
     - 495 ps
     - 671 ps
   * - APB
     - ``pclk``
     - 4,000 ps
     - 5,965 ps
     - 5,965 ps
   * - scan (``shift``)
     - both
     - 4,000 ps
     - 5,965 ps
     - 5,965 ps

Receiving ports (miss, snoop, R) have a two-entry skid buffer at the pins, so
their ready is a flip-flop output and their inputs go straight into flip-flops.
Sending ports (reply, AR) drive valid and data from flip-flops and take the
incoming ready (``rsp_ready``, ``m_axi_arready``) directly as the load enable of
those flip-flops, and the path from the ready pin to that enable must fit the
budget.

Power
=====

Grid
----

Signals use M1 to M7 and the mesh uses M8 and M9. Rails are on M1 and M2, with
straps on M5 and M6 brought up through M7 and M8 to M9. The SRAMs get M5 straps
over their M4 supply pins. Straps over the south half take M5 to M7 tracks from
the R bus, so their pitch there is set from the drop map of the virus run.

Bumps
-----

The bumps lie on a 50 um grid over the block, alternating VDD and VSS in both
directions, and feed M9. The grid is centred on the die with a VDD bump at its
south-west corner, which gives two rows of six, six bumps of each net, on the
frozen outline. Loure-PTW integration notes, section Power and bumps, lists
the positions. The drop
analysis is fed at the M9 straps of each bump's net under its pad, taken as 16
um square.

IR budget
---------

Static drop scales with current, so the specification's 3% at 1.25 times the
virus's power is held as 3% / 1.25 = 2.4% at the virus's own power. The analysis
runs at the typical corner (0.70 V), where 2.4% is 16.8 mV on each rail. The
block is one flat level, so the whole budget is its own.

SRAM power for the drop analysis is the specification's, with an access every
cycle, at 850 MHz and, for the 1,000 MHz grade, scaled by 1000/850 and
rounded up.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20

   * - macro
     - count
     - each, 850 MHz
     - each, 1,000 MHz
   * - fakeram_256x128
     - 4
     - 3.0 mW
     - 3.53 mW
   * - fakeram7_64x256
     - 1
     - 3.0 mW
     - 3.53 mW
   * - fakeram_256x64
     - 2
     - 1.5 mW
     - 1.77 mW
   * - fakeram7_256x34
     - 2
     - 1.0 mW
     - 1.18 mW
   * - all
     - 9
     - 20.0 mW
     - 23.55 mW

The 20.0 mW draw 28.6 mA at 0.70 V, and the 23.55 mW 33.6 mA. The virus run, which keeps the walkers
busy, offers a miss and a snoop in every cycle and returns lines that change
about half their bits, gives the activity for cell power (see Power virus under
Verification for its measured shares). Its power and drop figures are in
the runs table. Hot spots are cleared with added straps and vias and by
spreading clock buffers, and setup and hold are rechecked at both corners after
each change.

Scan
====

Scan is full, with 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``pclk`` domain, so no
chain crosses clocks. ``scan_en`` selects shift and is the clock gates' test
enable. It reaches the flip-flops through a buffer tree whose leaf buffers
each drive at most 32 scan enables within 40 um. ``test_mode`` bypasses the reset synchronizers, whose flip-flops stay
off the chains, and no chain ends on a synchronizer's first stage. The RTL ties
``scan_out`` low, and the flip-flops are swapped for scan flip-flops and
stitched by location in the layout. Once the clock tree is built, the chains
are ordered again by clock leaf and place. Each of chains 0 to 14 takes the
flip-flops of whole leaves from west to east, so that the 15 chains hold equal
counts, and runs from its northmost flip-flop to the nearest next one, where a
step into another leaf costs 2 um and a step into a leaf clocked over 3 ps
later costs 40 um. A scan hop inside one leaf meets hold with no delay cell,
and only a hop into a later leaf needs one. ASAP7's scan flip-flop has only an
inverted output, so a chain may invert its data.

Verification
============

The testbench ``ptw_tb`` checks the ports against a reference model written from
this specification and Loure-PTW interface. Its runs are selected by
``+test=<name>``, at most twelve, under 40 s together. The ``workload`` run
sustains traffic and prints ``FIGURE misses_per_kcycle``, ``FIGURE
lines_per_kcycle`` and ``FIGURE replies_per_kcycle``, each with a target of 950
or more. With lookups taking every tag SRAM cycle the workload reaches its line
rate from cache hits. The ``virus`` run gives the activity for power and is
described below. Each finding of the design review names the run that covers it
(Design review). The bench also asserts the snoop ack bound and valid and ready
stability on the reply and AR ports in every run.

The ``workload`` run offers a miss in every cycle, in groups of four that share
one leaf line, consecutive groups on distinct leaf lines of 32 L3 tables under
four cached L2 lines. The fabric returns each line 20 to 40 cycles after its AR,
and ``rsp_ready`` and ``m_axi_arready`` stay high. The target applies to the
rate that this traffic sustains.

Power virus
-----------

The ``virus`` run offers a miss and a snoop in every cycle of a 4,000-cycle
window, whose ends it prints as ``FIGURE virus_start_ns`` and ``FIGURE
virus_end_ns`` for the power analysis. Its 1,500 walk targets spread over 15
contexts, 40% of them sharing upper levels with an earlier target, and every
entry of their leaf lines holds random bits, so the fabric returns lines with
about half their bits changed from the line before. Of its misses, 70% take
the leaf line of one of the last eight walks allocated, with a random entry, and
merge where that walk has not yet consumed the leaf. Its snoops go to random
lines, and one in 25 is a store to a leaf line of a target. A snoop in S1 in
every cycle leaves installs no filter SRAM cycle, so each install is dropped and
the cache holds almost nothing.

Each figure is a share of the window's cycles (walker-cycles for the walkers,
beat pairs for the toggling), printed as ``FIGURE virus_<name>`` with three
decimals. The bench measures the first four at the ports and ends in BENCH FAIL
when one lies outside its bounds. The others are taken inside the block, at the
walkers' busy bits and at the chip enable of each macro instance. The sign-off
command's bench must not reach inside the design, so ``make virus-macros`` runs
the same ``virus`` run in the simulator under a probe
(``tests/virus_macros_tb.sv``), which fails the run through the bench's own
fail path. A macro access is a rising ``clk`` edge with the macro's ``ce_in``
high. The measured values come from the bench of commit ``d4dadba``, the first
four from the sign-off command's bench run and the others from ``make
virus-macros``. The two simulators start the window 180 ns apart, so the port
figures of the second run differ in the second decimal.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - figure
     - share of the window
     - bound
     - measured
   * - ``miss_rate``
     - cycles in which a miss is taken
     - 0.60 or more
     - 0.671
   * - ``snoop_rate``
     - cycles in which a snoop is taken
     - 0.99 or more
     - 1.000
   * - ``line_rate``
     - cycles in which an R beat is taken
     - 0.75 or more
     - 0.802
   * - ``toggle``
     - data bits that differ between successive beats taken, over 512 bits
       per pair
     - 0.40 to 0.60
     - 0.500
   * - ``walkers_busy``
     - walker-cycles with a walk allocated, over ``WALKERS`` per cycle
     - 0.90 or more
     - 0.942
   * - ``access_data0`` to ``access_data3``
     - accesses of each 256x128 data macro
     - 0.025 or more
     - 0.032 each
   * - ``access_tag``
     - accesses of the 64x256 tag macro
     - 0.75 or more
     - 0.822
   * - ``access_miss0``, ``access_miss1``
     - accesses of miss buffer bank 0 and bank 1 (256x64)
     - 0.50 and 0.20 or more
     - 0.658 and 0.320
   * - ``access_filter0``, ``access_filter1``
     - accesses of the filter SRAM of way 0 and way 1 (256x34)
     - 0.99 or more
     - 1.000 each

The design cannot take a miss, return a line and access every macro in every
cycle at once, and the bounds are what the virus reaches:

- A miss that needs a walker waits at the head of the intake while every walker
  is busy, and holds the misses behind it, merges included. The merges raise the
  rate from 0.22 without merges to about 0.67.
- Each consumed line takes one lookup, and the tag macro serves one lookup per
  cycle. Lines come from the fabric only, since nothing is cached, and a walk
  waits for each beat before its next lookup, so the walkers reach about 0.8
  lookups and 0.8 beats per cycle.
- The data macros are read by hits and written by fills that find room in the
  install buffer. The virus has no hits, and the install buffer frees an entry
  only when an install is dropped, 31 cycles after it reaches the head, so the
  data macros see about one write in 32 cycles. Hits would access them, but
  each hit takes the lookup and the L4 slot of a line, which then does not come
  from the fabric. The virus keeps the beats, because the R skid buffer, the
  fill path and the entry select carry the most switching.
- The tag macro is read by every lookup in L1 and by each install's row read in
  a cycle without one, and is written only by installs, which the virus drops.
- A merge writes bank 0 unless the drain reads bank 0 in that cycle or bank 0
  is full, and the drain reads the bank that holds the entry, so bank 1 sees
  about half the accesses of bank 0.
- Both filter macros are read by every snoop in S1 and written only by
  installs.

The SRAM power of the drop analysis is the specification's figure at an access
every cycle (see IR budget), so these rates do not lower it. Both checks are seen
to fail on a weakened stimulus: ``+virus_snoop_pct=50``, run by hand on the
bench, gives ``snoop_rate`` 0.497 and BENCH FAIL, and the bad case
``tests/cases/virus_macros_no_merges`` (``+virus_merge_pct=0``), run by ``make
check-cases-sim``, fails on ``access_miss0`` (0.003).

Aborts
------

A restart shows at the ports as a line read again, so the ``abort`` run counts
the reads of each line of a walk to check the abort rule (Abort). Each case
parks as many walks on held reads as the lowest walker index that has not yet
held a case's walk, which places the case's walk at or near that index, and the
cases go on until every walker index has held one (32 cases at commit
``d4dadba``, 48 at most). The walk waits at level L (the case number modulo
4) for a line that the fabric holds. For every line that an earlier walk of
these cases consumed, on any walker, a snoop then reaches the line with the same
PA[21:6] and every bit above them inverted. The walk must not be aborted, so
each of its four lines is read exactly once. From level 1 on, the walk then runs again with
its upper lines cached and its level-L line held, and one snoop to a line that
shares only PA[21:6] with its level L-1 line must abort it once, so the held
line is read exactly twice. The ``snoop`` run checks the full match on the
current line on every walker index, where the held line is read twice around a
store to it.

Mutants
-------

The mutant check of the whole sign-off run trial8 left four survivors. Three
are now caught and one changes no output. With the bench of commit ``d4dadba``
the mutant check catches 29 of the 30 mutants drawn over all modules, one more
being proved equivalent by the command (a clock gate's test enable), and 20 of
the 20 in control logic. Its one survivor is the leader record bit below.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - mutant
     - verdict
     - case
   * - ``u_apb_reset.test_mode`` stuck at 0 in the reset bypass
     - caught
     - ``reset`` run: with ``test_mode`` high, a core reset that starts 12 ns
       after an APB reset ends must keep an offered AR
   * - ``u_cache.u_filter_clear_fill.high_select[3]`` stuck at 0
     - caught
     - ``snoop`` run: the filter sweep below
   * - ``g_walker[3].leader_ready[0]`` stuck at 0
     - equivalent
     - proof below
   * - ``g_walker[23].consume_here`` inverted as the condition of the
       consumed-level update
     - caught
     - ``abort`` run: the abort rule cases above

The filter sweep reaches every filter entry. In each half of the cache sets, a
level-2 line points to eight leaf tables whose PA[13:12] are 0, 1, 2, 3, 0, 1,
2 and 3, so that every set has eight leaf lines, two in each of its four filter
sets, and the upper lines lie in the other half. The leaf lines are filled in the
groups of tables (0, 4, 1, 5), (2, 6, 3, 7) and (0, 4, 1, 5) again, one line per
set at a time and each group walked until it reads nothing, so that each group
replaces the four lines of every set, and both ways of all 256 filter sets are
cleared on refill. The replaced lines are then snooped. A filter entry left
valid would hit and clear the cache way that now holds a new line, so every
line of the new group must still be found in the cache.

The flip-flop ``leader_ready[0]`` of a walker is read only through
``ready_now[0]``, which decides the state only through ``start_free`` at level
0, because ``next_free`` reads it only at level 3, where no advance occurs. In
the allocation cycle ``ready_now`` takes ``initial_ready`` in place of the
flip-flop, so the flip-flop decides only in state FOLLOW at level 0 while the
walker is linked. A walker enters that state only at its allocation and only when
``ready_now[0]`` is 0 there, which loads the flip-flop with 0. The flip-flop
becomes 1 only in a cycle with ``ready_event[0]``, in which ``ready_now[0]`` is
already 1 through the event, so the walker leaves FOLLOW in that cycle, or
restarts, which clears its link. It does not return to FOLLOW at level 0 before
its next allocation, which loads the flip-flop again. A stored 1 is therefore
never read where it could change the state, and the flip-flop stuck at 0 changes
no output.

Own checks
----------

The project's own checks cover the rest: a scan shift simulation through every
chain (``make scan-shift``), a short four-state simulation in which no control
output is unknown after reset (``make four-state``), the virus figures of the
walkers and macros (``make virus-macros``), and a script that holds the
placed design to the floorplan and scan targets above.
