ECO 1: install wait
===================

ECO 1 removes the second read of a line that waits in the install buffer
(Design review, A21) from the routed database of release 1.0. Its plan, with
the rule, the size estimate and the targets, is the Loure-PTW ECO 1 plan. This
record covers the bench case on both RTLs, the patch computed from the
netlists and its proof, the layout stage, and three release runs, each one
``make signoff`` from a clean clone that built release 1.0 and then the ECO:
the first, of commit ``b685040``, whose ECO layout was not equivalent to the
patched RTL; the second, of commit ``c3a13ce``, with the proved patch, which
missed the plan's ceiling on nets rerouted; and the third, of commit
``97b3d8b``, with the revised layout stage, which gave SIGNOFF PASS on both
configurations with every own check passing.

The A21 case on release 1.0
---------------------------

The ECO's test patch adds install window rounds to the basic run. A leader's
line is held at the fabric while one pressure miss per cycle keeps the tag
SRAM busy, so the line waits in the install buffer after its fill; a second
miss then follows the leader past that level, or matches nothing because the
leader is already deeper. The rounds count the AR reads of each line. On the
frozen RTL, ``make eco1-a21-frozen`` (the patched bench's basic run in the
simulator, from a start at zero) fails with the second read printed, as it
must:

.. code-block:: text

   ERROR basic cycle 12344: A21 duplicate read of line 0x0a7ea688040 (2 reads)
   ERROR basic cycle 12658: A21 duplicate read of line 0x0a7ea688ac0 (2 reads)
   ...
   ERROR basic cycle 16081: A21 duplicate read of line 0xe806ee4ecc0 (2 reads)
   ERROR basic cycle 18282: two entries for line 27ec405cc3, pressure up to 31: 3 reads, expected 2 by the walks under two keys
   BENCH FAIL

All twelve rounds and the four rounds with two entries for one line read a line
once more than the rule allows. In the sign-off command's bench on the frozen
RTL the first of them is at cycle 13327 (line 0xe55ee0b54c0). On the patched
RTL every run passes, seeds 1 to 8, and the rounds that sweep a store and a
ROOT write over every cycle of the wait pass on both RTLs.

The patch
---------

Synthesis of the patched RTL restructures the netlist well beyond the change,
so the patch is not a difference of two netlists. The frozen and the patched
RTL are synthesized again with the anchor wires of ``eco/eco1/anchors`` kept
(``miss_event_valid``, ``lookup_retry_valid`` and each walker's
``retry_here``), and ``scripts/eco_patch.py`` matches nets of the released
layout to the new netlist by their values over biased random patterns, with
wide buses drawn from one class so that line and tag compares come out true.
Changed anchors are re-driven, every endpoint that still differs gets the new
logic copied down to nets the layout has, gates left without a load are
removed, and the patched layout is simulated against the new netlist on fresh
patterns.

A match by simulation is not a proof, and the first release run showed it
(below). Each round of the computation now ends with a proof: the patched
netlist is written out and compared with the anchored netlist of the patched
RTL by the equivalence checker, register by register, with the clock gates
read as enables and ``scan_en`` held at 0 (job and settings in the tool
notes). Where the proof finds a difference, it names the first point; the
values that it gives with it are not a whole case, so the SMT solver Z3 is
asked for one over both netlists' functions at that point (the register's next
state through its clock gates' enables). Patterns around that case, with the
index fields of walkers and slots swept, join the next round, so that the
nets matched only by simulation fall apart. Only a proved patch is written.

The released netlist has no exact ``retry_here`` net, since synthesis had
shaped it with don't-care cases. For 22 walkers the nearest net, 3 to 14
patterns apart, is joined with the new term by one gate and kept on a new net;
for walkers 0 and 15 the state registers are patched as endpoints. These joins
are what the proof judges: where the joined net was seen through a don't-care
case of the released logic, the proof fails and the next round's patterns
reject it.

Rounds of the patch computation of the second release run
(``build/eco1/patch/log``):

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - round
     - patch
     - outcome
   * - 1
     - 696 cells added, 152 removed
     - simulation passes on 64,512 fresh patterns; the proof fails at walker
       15's ``state[1]``; the solver's case (1,067 variables) adds 2,944
       patterns
   * - 2
     - 696 added, 146 removed
     - simulation fails at one endpoint on fresh patterns, whose failing
       patterns join
   * - 3
     - 698 added, 147 removed
     - simulation passes; the proof fails at walker 8's ``parked``; the
       solver's case (929 variables) adds 1,664 patterns
   * - 4
     - 699 added, 147 removed
     - simulation passes, and the proof finds the patched netlist equal to the
       new one

The first two points are two of the three registers at which the first
release run's ECO layout failed the sign-off command's equivalence check; the
third, walker 13's ``fetch_place_q[0]``, was mended by the patterns of those
cases. The whole computation took 689 s.

From the second release run's ``build/eco1/patch/report.txt``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - count
   * - anchors re-driven
     - 23 of 26 (``miss_event_valid`` exactly, ``retry_here`` of 22 walkers by
       a near match joined with the new term; ``lookup_retry_valid`` unchanged)
   * - endpoints still different after the anchors
     - 78: 24 walk clock gate enables and 54 register data pins
   * - driver nets re-driven, pins rewired
     - 83, 23
   * - new registers
     - 27 (24 ``parked``, ``pop_done_valid``, ``pop_done_slot[1:0]``)
   * - cells added
     - 699, of which 27 flip-flops, 218 AO32x1, 88 INVx1 and 66 AO221x1
   * - released cells removed
     - 147 (listed in ``signoff/ptw_eco1.except.toml``)
   * - nets created
     - 615
   * - nets copied for lack of a trustworthy signature
     - 39
   * - proof against the anchored netlist of the patched RTL
     - equal, in round 4

The proof fails on a bad input: the first release run's patch, written out
the same way, is found not equal at walker 15's ``state[1]`` in 6 s (the
excerpt of its log is in the tool notes).

Simulation alone could not find that case: with the 22 values that the checker
gave fixed, 32,768 random completions of the other 1,045 variables of that
register's cone showed no difference, while the solver's case differs in all
64 completions.

The layout stage
----------------

``flow/eco1.tcl`` reads the released database, sources the edits, swaps the 27
new registers to SDFHx1, hangs each on the clock leaf net and scan enable net
of the register it sits beside and stitches it after that register. A released
net that gains four or more data loads from new cells drives them through one
new buffer. Each new cell goes to a fill hole near the pins it connects, with
three free sites on either side, where the released M1 and M2 wiring over the
hole counts as distance (0.8 um for each wire or via and site, from
``scripts/eco_occupancy.py``) and at most 3% of each bin of 20 rows square is
taken by new cells before a hole counts as further away; released cells are
locked and untouched. The stage reroutes the nets whose pins changed, keeping
the wires of those that only gained pins, with every other net giving way last
in the router. It times with the reset bypass on (``test_mode`` at 1), which
adds the shift mode's paths from ``rst_n`` to the functional ones. On the
extracted routes, released logic cells on failing paths first take the SLVT
cell of the same footprint where that gains, and new cells are then repaired
with new buffers and sizes. It fills again at the end.

From the ``build/eco1/final`` reports of the second and third release runs
(the flow's own timing, extracted routes, before fill):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - second release run (``c3a13ce``)
     - third release run (``97b3d8b``)
   * - cells added
     - 944: the patch's 699 and 245 repair buffers
     - 851: the patch's 699, 114 buffers for new loads of released nets and
       38 repair buffers
   * - hold cells
     - none
     - none
   * - released cells removed, moved, resized
     - 147, 0, 0
     - 147, 0, 0; 182 took the SLVT cell of the same footprint
   * - fill
     - 15,415 fill cells taken out, 12,840 put back
     - 11,890 taken out, 9,754 put back
   * - nets whose wires the stage took off
     - 1,817
     - 878, and 502 more that only gained pins and kept theirs
   * - nets with changed wires by the stage's count (length and segments)
     - 3,794
     - 2,660 (2,426 after the first route)
   * - worst setup at SS by round
     - -415.4 after the first route, then -114.9, -62.1 and +16.1 ps
     - -275.8 after the first route, -259.7 after 160 threshold swaps,
       -4.0 after the second route, +8.6 after 22 more swaps
   * - worst hold
     - +27.0 ps at SS, +9.8 ps at FF
     - +20.3 ps at SS, +9.1 ps at FF
   * - detailed route violations
     - 0 after each of the four routes
     - 0 after each of the two routes
   * - step time on 8 threads, with the GDS
     - 975 s
     - 248 s
   * - scan chains
     - 3 grows from 853 to 856 (the pop registers), 7 from 853 to 855, 8
       from 852 to 874 (22 walkers' ``state[2]`` lie there); 12,899 flops
     - the same

The third release run's layout is byte for byte the one of the trial run of
the same commit (On the way).

First release run
-----------------

The first release run, of commit ``b685040`` (started at ``0698a4e`` and moved
forward during its first sign-off run by changes to files that no earlier step
had read), rebuilt release 1.0 exactly (SIGNOFF PASS with the closing run's
figures, every own check passed) and applied the patch of that time: 696 cells
from the patch, 152 removed, 965 added in all, setup +11.6 ps in the flow. Its
ECO sign-off run passed placement, routing, DRC, LVS, structure, crossings,
macros, electrical limits, slack (42 of 42 items), corners, parasitics and the
frozen check, but failed equivalence, RTL comparison and gate-level
simulation, and computed no power or drop, because the virus run hung on the
final netlist:

.. code-block:: text

   ERROR power        0 of 1 items passed, 728 s
           error run: the workload test=virus fails on the final netlist: BENCH FAIL, after: ERROR virus cycle 26000: watchdog: misses outstanding and no reply for 20000 cycles
   FAIL  gatesim      16 of 24 items passed, 926 s
           fail final/test=basic: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR basic cycle 69000: watchdog: misses outstanding and no reply for 20000 cycles
   FAIL  equiv        5 of 6 items passed, 1103 s
           fail registers: 3 of 12903 registers' next states differ from the synthesised netlist: u_walkers.g_walker[13].u_walker.fetch_place_q[0], u_walkers.g_walker[15].u_walker.state[1], u_walkers.g_walker[8].u_walker.parked

The patch computation's own check, run again on that ECO netlist, found every
one of 14,685 endpoints equal to the new netlist on 16,384 patterns: the
differences lay in cases that its biased patterns did not reach. That led to
the proof in each round of the patch computation (The patch).

Second release run
------------------

The second release run is one ``make signoff`` in a clean clone of the
project's repository beside which the sign-off command finds the lock, with an
empty build folder. It started at commit ``187c644`` and took 158 minutes on
15 cores; during its first sign-off run the clone was moved forward to
``c3a13ce``, whose one change, the pending list without the rows of checks
that the proved patch passes, touches no file that an earlier step had read.

.. code-block:: text

   PASS     layout (410 s)
   PASS     views (159 s)
   PASS     signoff (3364 s)
   ...      (every own check of release 1.0 passed)
   PASS     eco1-patch (744 s)
   PASS     eco1-check-except (0 s)
   PASS     eco1-layout (975 s)
   PASS     eco1-views (142 s)
   PASS     eco1-signoff (3201 s)
   PASS     eco1-ir-maps (8 s)
   PASS     eco1-four-state (3 s)
   PASS     eco1-virus-macros (1 s)
   PASS     eco1-a21-frozen (7 s)
   PASS     eco1-scan-shift (5 s)
   PASS     eco1-clock-skew (43 s)
   PASS     eco1-vt-mix (4 s)
   PASS     eco1-model-compare (15 s)
   PASS     eco1-check-placed (113 s)
   PASS     eco1-check-abstract (1 s)
   PASS     eco1-check-cases (7 s)
   PASS     eco1-check-cases-sim (12 s)
   signoff: 32 passed, 0 failed, 0 pending

Release 1.0 rebuilt exactly again: SIGNOFF PASS for ``ptw``, setup +144.1 ps
(func, SS), hold +9.4 ps (FF), drop 1.66% VDD and 1.45% VSS, 46.2 mW. The
patch, its except list and the ECO layout came out byte for byte as in the
trial runs of this session (the same edits and the same routed DEF).

The ECO's sign-off run passes every check and stops only at its own target on
nets rerouted, which is listed as open, so the verdict is OPEN, not PASS (the
step counts as passed because its one miss is in ``signoff/pending``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 605 s
   PASS  slack        42 of 42 items passed, 679 s
   PASS  frozen       6 of 6 items passed, 804 s
   PASS  rtl          6 of 6 items passed, 858 s
   PASS  gatesim      24 of 24 items passed, 861 s
   PASS  power        4 of 4 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  ir           2 of 2 items passed, 1565 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 4088 (at most 3000) [open: ...]
   SIGNOFF OPEN ptw-eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proves the next state, clock and reset of all 12,903 registers,
all 216 outputs and all 1,061 macro inputs equal to the resynthesized patched
RTL, and the RTL check the same against the patched RTL; every bench test
passes from each of four starts on the final netlist.

Third release run
-----------------

The third release run is one ``make signoff`` in a clean clone of commit
``97b3d8b`` beside which the sign-off command finds the lock, with an empty
build folder; nothing was changed in the clone during the run. It took 91
minutes on 15 cores:

.. code-block:: text

   PASS     layout (238 s)
   PASS     views (80 s)
   PASS     signoff (2086 s)
   ...      (every own check of release 1.0 passed)
   PASS     eco1-patch (492 s)
   PASS     eco1-check-except (0 s)
   PASS     eco1-layout (248 s)
   PASS     eco1-views (73 s)
   PASS     eco1-signoff (1900 s)
   ...      (every own check of the ECO layout passed)
   signoff: 32 passed, 0 failed, 0 pending

Release 1.0 rebuilt exactly once more: SIGNOFF PASS for ``ptw`` with the
closing run's figures. The patch came out as in the second release run (699
cells added, 147 removed, proved in round 4), and the ECO layout byte for byte
as in this session's trial of the same commit.

The ECO's sign-off run (excerpt):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 320 s
   PASS  slack        42 of 42 items passed, 394 s
   PASS  frozen       6 of 6 items passed, 465 s
           note: placement: frozen.except allows 147 changes
   PASS  rtl          6 of 6 items passed, 537 s
   PASS  gatesim      24 of 24 items passed, 638 s
   PASS  power        4 of 4 items passed, 931 s
   PASS  drc          3 of 3 items passed, 979 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ptw-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals: cells_added 851 (at most 1,100), cells_moved 0, nets_rerouted 2,893
(at most 3,000), and the specification's throughput, virus and outline bounds.
Equivalence proves the next state, clock and reset of all 12,903 registers, all
216 outputs and all 1,061 macro inputs equal to the resynthesized patched RTL,
and the RTL check the same against the patched RTL; every bench test passes
from each of four starts on the final netlist. The own checks on the ECO layout
passed: clock skew with derates 75.9, 55.6 and 47.9 ps at SS, TT and FF
(limit 80), SLVT 1.1% of 73,641 cells, the floorplan and scan check, a pattern
through each of the 16 chains, the four-state and virus activity runs, the
abstract against the pin order, the timing model comparison, and the bad-input
cases.

Before and after
----------------

Release 1.0 is the first half of the third release run, release 1.1 its
second half. Setup and hold are the sign-off command's worst slack; skew is the
own check with derates; drop and power are at the virus's activity and are
estimates (typical-only SRAM views and the specification's SRAM power).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, SS
     - +144.1 ps
     - +23.1 ps
   * - setup, shift, SS
     - +22.9 ps
     - +22.5 ps
   * - hold, func, FF / TT / SS
     - +9.4 / +16.2 / +27.3 ps
     - +9.2 / +14.4 / +19.8 ps
   * - clock skew with derates, SS / TT / FF
     - 70.8 / 51.1 / 41.5 ps
     - 75.9 / 55.6 / 47.9 ps
   * - placed cells, cell area
     - 72,937, 10,977 um2
     - 73,641, 11,053 um2
   * - utilization, wire length
     - 59.5%, 764,602 um
     - 59.7%, 795,288 um
   * - SLVT share
     - 0.8%
     - 1.1%
   * - drop VDD / VSS at the virus's power
     - 1.66% / 1.45%
     - 1.66% / 1.45%
   * - power at the virus's activity
     - 46.2 mW
     - 46.4 mW
   * - gate-level bench items passing
     - 24 of 24
     - 24 of 24

The setup margin of release 1.1 is 23 ps at SS in both modes. The worst
functional path runs from the tag SRAM (``u_cache.u_tag.u_macro``) to the
enable of ``clock_gate_copy_373``; the worst shift path from ``rst_n`` to
``snp_ready``, through the core reset's nets that now drive the new loads
through buffers. Skew rose by 5 to 6 ps at each corner and keeps 4.1 ps to its
limit at SS: the new registers hang on existing leaf nets, and 182 released
cells on data paths took the SLVT cell of the same footprint (no clock cell
changed).

Frozen check
------------

The sign-off command's frozen check of the third release run, against the
released routed DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 465 s
           note: placement: frozen.except allows 147 changes

Its figures: cells_added 851, cells_removed 147, cells_resized 182 (the
threshold swaps, same footprint and place), cells_moved 0, nets_rerouted 2,893
(4,088 in the second release run). A comparison of the two DEFs net by net,
written for this record, gives the same count: 2,063 released nets with other
wire geometry, 767 new nets and 63 removed. Fill is not compared by the
placement item, so the fill taken out and put back needs no exception. The
clock tree is not frozen: the 27 new registers hang on the clock leaf nets of
their neighbours.

On the way
----------

Runs of the patch computation and of the layout stage on the release 1.0
database, while the scripts were written; the figures are the scripts' own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - outcome
   * - patch, anchors by exact match only
     - 1,384 cells added and 554 removed: no walker's ``retry_here`` matched, so
       every state register's next-state logic was copied
   * - patch, near matches joined
     - 696 added, 152 removed, verification passed on 64,512 fresh patterns
   * - layout, plain centroid placement of a 1,328-cell draft patch
     - about 130 cells in one 10 um square; the detailed route did not
       converge and was stopped; placement then weighted nets by pin count and
       spread cells over fill holes
   * - layout, repair moving fill
     - stopped by the stage's own check: repair had moved 18 released fill
       cells; fill is now locked with the released cells
   * - layout, repair before the first route (805 cells added)
     - setup -61 and -75 ps at SS after three repair rounds
   * - layout, old wires of the changed nets kept
     - 3,373 nets with changed wires, setup -98 ps
   * - layout, route, then three repair rounds (965 cells added)
     - setup -415, -61, -48, then +11.6 ps at SS; hold +27.0 ps at SS and
       +9.8 ps at FF; no released cell moved or resized; DRC 0 after each
       detailed route; 4,047 nets rerouted by the sign-off command's count
   * - own floorplan and scan check on the final layouts
     - failed on 32 released flip-flops whose scan enable lies 17 buffers
       from ``scan_en``, past the search depth of 16; the depth is now 64
   * - proof of the placed netlist's kind (free registers, synthesis stages as
       hints) on the first release run's patch
     - 874 released registers left without a partner and 11,143 points
       reported as different: the hints describe the patched RTL's synthesis,
       not the released netlist, so this job cannot judge a patch
   * - proof register by register, clock gates as enables, same patch
     - not equal at walker 15's ``state[1]`` in 6 s, as the sign-off
       command's check had found
   * - patch without near joins, proof not yet in the loop
     - 1,263 cells added and 521 removed, and the simulation check still failed
       at two endpoints in round 1: above the plan's 1,100 cells with repair,
       so the near joins stay, under the proof
   * - patch with the proof in each round
     - proved equal in round 4 (699 cells added, 147 removed), 737 s
   * - layout of the proved patch, new cells up to 5% of a placement bin
     - the first detailed route oscillated between 43 and 123 violations, all on
       M6 at x 148 to 152 um, y 91 to 100 um, below about 200 new cells that
       had gathered at x 130 to 160 um, y 90 to 110 um; stopped after 43
       iterations. The global route's overflow after the incremental route
       barely moved with the cap (177 gcell edges at 5%, 153 at 3%, 175 at
       2%, 164 at 1%), so it could not judge the cap
   * - same, up to 3% of a bin
     - every route clean (round 1 at iteration 29), 944 cells added, setup
       -415.4, -114.9, -62.1, then +16.1 ps at SS, hold +9.8 ps at FF
   * - sign-off checks of that layout with ``--only`` (equiv, gatesim; rtl;
       power, ir, goals, frozen)
     - equivalence and RTL comparison proved, 24 of 24 gate-level runs, power
       46.4 mW, drop 1.66% VDD and 1.45% VSS, frozen passed; nets rerouted 4,088
   * - where the changed wires lie, second release run's layout against the
       release (DEF net by net)
     - 3,165 released nets with other geometry, 860 new and 63 removed: the
       4,088 of the frozen check. 2,208 of the 3,165 kept their pins; for
       1,283 of those the change lay within 1 um of a new cell and for 345
       more within 2 um, where a new cell's pins needed the M2 tracks of
       the released wires
   * - incremental global route with congestion allowed
     - the same layout as before, byte for byte: the global route took no
       wires off other nets (1,570 changed after it, the nets destroyed)
   * - nets not routed in a round held as dont_touch during the route
     - 3,126 changed after the first route (3,154 before); the router still
       moved them; setup -67.6 ps at the end
   * - the same nets passed to the router to give way last
     - 3,040 after the first route (3,154 without); setup -75.8 ps at the end
   * - three free sites on either side of a new cell
     - 2,987 after the first route; 3,307 at the end, setup -69.7 ps
   * - with released M1 and M2 wiring over a hole counted as 0.15 um a
       wire and site, and nets giving way last
     - 2,782 after the first route, 3,133 at the end (3,393 by the DEF
       comparison), setup -54.4 ps
   * - and nets that only gain pins keeping their wires
     - 2,698 after the first route, 3,003 at the end (3,240 by the DEF
       comparison); the repair with threshold swaps inside the timing repair
       swapped no cell, and setup ended at -49.2 ps
   * - wiring counted as 0.4 and 0.8 um, threshold swaps by the stage itself
     - 2,553 and 2,298 after the first route; at 0.8 um 2,565 at the end
       (2,816 by the DEF comparison), 569 released cells to SLVT, setup +6.2
       ps in the stage's functional timing. Runs at 0.4 um whose third round
       buffered 657 and 675 nets were stopped
   * - sign-off checks of that layout with ``--only`` (frozen, goals, slack)
     - frozen passed with 2,816 nets rerouted, but the shift mode's path from
       ``rst_n`` to ``snp_ready`` missed by 106 ps at SS: the patch hangs up to
       12 new loads on the core reset's nets, and the stage timed the
       functional setting, in which that path is off
   * - the stage timed with the reset bypass on
     - the path was seen, but repair stopped at -109.2 ps: it could not
       touch the released reset nets, and 1,085 released cells went to SLVT
   * - new loads of released nets that gain four or more driven through one
       new buffer (114 nets)
     - 851 cells added, 182 threshold swaps, setup +8.6 ps and hold +9.1 ps
       at FF in the stage; with ``--only`` frozen, goals and slack: frozen
       passed with 2,893 nets rerouted, setup +23.1 ps func and +22.5 ps
       shift at SS, hold +9.2 ps at FF

Open
----

Nothing of ECO 1 is left on the pending list. What stays weak:

- Setup keeps 23 ps at SS in each mode and skew 4.1 ps to its limit at SS;
  182 released cells took the SLVT cell of the same footprint to close setup
  without moving a wire.
- The layout stage times the functional mode with the reset bypass on, which
  covers the shift mode's paths through that bypass; other shift-mode paths
  are judged only by the sign-off command.
- The count of nets rerouted keeps 107 nets to the ceiling; most of the
  changed released wires still lie next to new cells.
- A read decided in L2 before the line's fill can still be issued after it
  when its AR waits (Protocol models, Install wait). The rule covers the
  decision, not the AR.
- The proof in the patch computation compares with the anchored netlist of the
  patched RTL, not with the RTL itself; the sign-off command's equivalence and
  RTL checks on the final layout do that.
