=======================
Loure-PTW ECO 1 plan
=======================

ECO 1 stops the second read of a table line that is still waiting in the
install buffer (design review A21). It is made on the routed database of
release 1.0 as a functional ECO, and the result is release 1.1. The frozen
RTL, testbench, SRAM models, constraints and flow scripts stay as released, so
that the 1.0 database still rebuilds exactly.

Defect
======

A fetched line is consumed from its beat in the fill cycle, and then waits in
the install buffer until the tag row can be read and rewritten in cycles with
no L1 lookup. Until that install completes, the line is not valid in the
cache. Two kinds of walk look the line up in that window:

- A follower allocated while its leader is past the level counts the level as
  consumed (Loure-PTW specification, section Intake), looks the line up at
  once, misses, and reads it from the fabric.
- A walk that shares the line with a walk in flight but matched nothing at
  allocation, because that walk's level was already deeper than the shared
  one, starts at L0 on its own and does the same.

The second install of the line is then dropped as a duplicate. No reply is
wrong, but the fabric sees a second read of the line, and the second beat
takes a data SRAM write and a fill slot.

Rule
====

A lookup that misses in L2 reads its line only if no install buffer entry that
is not cancelled holds that line. Otherwise the walk parks: it reserves no way,
issues no read and no lookup, and keeps the slot of the oldest such entry. It
is woken one cycle after that entry leaves the buffer, whether the install was
written or dropped (cancel, duplicate or timeout), and then requests its lookup
again from L0. It hits if the install was written, and otherwise misses and
reads the line as after any miss. A walk waits at most four times the 32 cycles
that an entry can spend at the head of the buffer.

Parking instead of repeating the lookup matters: an install needs tag SRAM
cycles without an L1 lookup, and a walk that repeated its lookup every few
cycles would take the cycles that its own install needs, until the install
timed out after 31 cycles.

Without an abort, a walk can look a line up under the same key only once the
walk that fetched it has consumed it, and a line is consumed in the cycle its
beat enters the install buffer. So every such lookup of a fetched line finds it
in the cache or in the buffer, and the line is read once. A walk restarted by an
abort, or one that needs the line under another key (another context, or tables
shared between VPNs), may still decide to read the line while its beat is in
flight, as the interface allows; that read is decided before the line enters
the buffer.

RTL change
==========

The change touches three modules and their wiring in the top module.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - change
   * - ``ptw_line_cache``
     - In L2, the line is compared with the four install buffer entries that
       are used and not cancelled. A miss with a match raises ``park_valid``
       with the walker and the slot of the match nearest the head, instead of
       ``miss_valid``, and reserves no way. Every install pop (write or drop)
       is given out as ``pop_valid`` with the head slot.
   * - ``ptw_walker_array``
     - The pop is registered (``pop_done_valid``, ``pop_done_slot``) and
       broadcast to every walker, like the install and consume events.
   * - ``ptw_walker``
     - A ``parked`` register per walker. A parked walk stays in LOOKUP with no
       lookup in flight and keeps the slot in the two low bits of its fetch
       place, which hold nothing while it has no read outstanding. The
       registered pop of that slot counts as a repeat of the lookup and takes
       the walk to REQUEST. An abort clears ``parked``, also when a park or a
       wake comes in the same cycle, and restarts the walk as before.

The walker states that matter here are REQUEST (waiting for an L0 grant),
LOOKUP (granted, result pending, or parked) and RELOAD (a restarted walk
waiting for its root). The snoop compares the current line in full in REQUEST
and LOOKUP once the root is loaded. An abort squashes the walker's lookup in
whichever stage it is in that cycle and leaves no mark behind, so a parked walk,
which has none in flight, restarts like any other.

Because the pop reaches the walkers one cycle late, a walk that parks on an
entry that pops in the same cycle still sees that pop in the next one, and no
exclusion is needed in L2. A fill that enters the slot freed by the pop is seen
by L2 from the next cycle on, while the registered pop of the old entry has
already passed.

Size
====

The estimate is about 550 cells, of which 27 are registers:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - logic
     - cells
     - registers
   * - four 38-bit line compares and the oldest-slot select in L2
     - 215
     - none
   * - miss and park decision
     - 5
     - none
   * - registered pop in the walker array
     - 5
     - 3 (``pop_done_valid``, ``pop_done_slot[1:0]``)
   * - per walker: park decode, wake compare, ``parked`` next state,
       state change, fetch place select, walk gate enable (24 copies)
     - 300
     - 24 (``parked``)
   * - buffers on the new broadcasts to 24 walkers, hold buffers
     - 30
     - none

A trial synthesis of the change on the frozen flow gave 27 new registers
and a cell count within 1% of the released one, which confirms the register
count. The cell count of a whole new synthesis is not the size of the patch,
because the synthesized netlist is restructured wherever timing moved.

Registers and scan
==================

The 27 registers are on ``clk`` without a clock gate, like the walker state
and the install event registers they sit beside. Each is a scan flip-flop
(SDFHx1) with ``scan_en`` on its SE pin, and is hung on the clock leaf net of
the existing register it is placed next to: a walker's ``parked`` next to its
``state`` registers, the three pop registers next to ``install_done_valid``.
Each joins the scan chain of that register, directly after it, so the chains
keep their place order. The chain that holds ``install_done_valid`` grows by
three, and the others by one for each walker whose state registers they hold.
The inserted flip-flops have only QN, like the rest of the chain, so the
inversion count of each chain changes; the scan shift check runs through every
chain of the ECO netlist.

Layout
======

The ECO is a stage of its own on the routed 1.0 database. The patched RTL is
synthesized with the frozen synthesis script, and the patch is computed from
that netlist: registers, ports and SRAM pins are matched by name, and nets of
the released netlist by their simulated function. Every endpoint whose function
changed gets the new logic, built from cells of the new netlist down to nets
that the released netlist already has, and gates left without a load are
removed. Simulation alone does not make a match: each round of the computation
proves the patched netlist against the anchored netlist of the patched RTL,
register by register, with the equivalence checker. A difference that the proof
reports is turned into a whole failing case by an SMT solver (Z3) over the two
netlists' functions at that point, patterns around the case join the next
round, and only a proved patch is written for the layout stage. New cells are placed in free sites near their pins, with every
released cell locked, so that no released cell moves. Fill cells are taken
out only where new cells go. Only the nets whose pins changed are rerouted;
timing is then repaired on the extracted routes with new buffers and new cells'
sizes only, since a released cell that grew could not stay in place, and fill
is put back.

Revised after the second release run of release 1.1, whose ECO layout missed
the ceiling on nets rerouted (4,088): the router had moved the wires of about
2,200 released nets whose pins did not change, most of them within 2 um of a
new cell, where a new cell's pins needed the M2 tracks that those wires held.
The layout stage now

- prefers holes with little released M1 and M2 wiring over them, and keeps
  three free sites on either side of a new cell;
- keeps the wires of a net that only gains pins, so that the router joins the
  new pins to them;
- lets the nets that a route does not have to route give way last;
- lets a released logic cell on a path that misses setup take the SLVT cell of
  the same size, which keeps its pins, place and wires, before new cells are
  repaired. Registers, clock gates and clock cells keep their cells;
- drives the new loads of a released net that gains four or more of them
  through one new buffer, so that the released net gains one pin and little
  load (114 nets, among them the core reset's, which carry up to 12 new loads);
- times with the reset bypass on (``test_mode`` at 1, as in shift mode), which
  keeps every functional path and adds the shift mode's paths from ``rst_n``:
  timed in the functional setting alone, the new loads on the reset nets had
  left the shift mode's path from ``rst_n`` to ``snp_ready`` at -106 ps.

The cells added stay well within the target (851 of 1,100 on the trial), and
the targets below stay as they were set before the first run.

The start is the released routed database (``build/final``). The ECO keeps
ports, pins, pin order, outline and placement; the clock tree changes only by
the 27 new sinks on existing leaf nets.

Timing
======

The new paths at SS, from the released timing:

- The install entry compares run from registers to the L2 decision, in
  parallel with the tag SRAM read and compare, and join the existing miss
  path in one gate after ``l2_hit``. The miss path to the walker state
  registers, the tightest of the lookup, gains that gate (about 15 ps).
- The park event reaches the walkers by the same route as the miss event.
  The registered pop leaves a full cycle for the wake compare.

The released block has +144 ps of functional setup slack at SS, so the ECO is
expected to close without moving released cells. Hold on the new registers is
repaired with buffers.

Targets of the ECO
==================

Set before the run from the estimate above, as goals of the ECO's sign-off
configuration:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - bound
   * - ``cells_added``
     - at most 1,100 (twice the estimate)
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - at most 3,000

Every limit of the specification applies unchanged, with the workload and
virus bounds.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - the install of the parked walk's line waits for tag cycles
     - The parked walk takes no lookup, so lookups of other walks alone
       compete with the install; the walk is woken by the write or the
       timeout drop.
   * - a snoop to the line that a walk waits on
     - The parked walk is in LOOKUP for that line, so the snoop's S1 compare
       aborts it and it restarts from L0. S3 cancels the entry, which is
       dropped when it reaches the head. A restarted walk whose root reload
       was in flight at S1 and that parks on the entry before S3 is not
       aborted; the drop wakes it, and it misses and reads the new line.
   * - core reset while walks are parked
     - ``parked`` and the install buffer are cleared together.
   * - the parked walk is aborted
     - ``parked`` is cleared and the walk restarts as before; a later pop of
       its old slot finds it not parked.
   * - the walk whose install is waited on is aborted or reallocated
     - The install stays in the buffer and still completes or drops, so the
       parked walk is woken as usual.
   * - the leader of a parked follower is aborted
     - The follower was already released for the parked level and is not
       affected; its own lookup completes when it is woken.
   * - two entries hold the same line (reads under different keys before
       the first fill)
     - The walk parks on the entry nearest the head. If that install drops,
       it looks up again and parks on the other.
   * - the awaited install times out, as in the virus run where a snoop in S1
       every cycle leaves installs no filter cycle
     - The walk wakes at the drop and reads the line, up to 128 cycles later
       than in release 1.0. The workload and virus figures are measured on the
       ECO's patched RTL against their bounds.
