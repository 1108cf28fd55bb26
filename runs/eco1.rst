ECO 1: install wait
===================

ECO 1 removes the second read of a line that waits in the install buffer
(Design review, A21) from the routed database of release 1.0. Its plan, with
the rule, the size estimate and the targets, is the Loure-PTW ECO 1 plan. This
record covers the bench case on both RTLs, the patch computed from the
netlists, the layout stage, and the release run of commit ``b685040`` that
built release 1.0 and the ECO from a clean clone.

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
patterns before the edits are written.

From the release run's ``build/eco1/patch/report.txt``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - count
   * - anchors re-driven
     - 23 of 26 (``miss_event_valid`` exactly, ``retry_here`` of 22 walkers by
       a near match; ``lookup_retry_valid`` unchanged)
   * - endpoints still different after the anchors
     - 77: 24 walk clock gate enables and 53 register data pins
   * - driver nets re-driven, pins rewired
     - 82, 23
   * - new registers
     - 27 (24 ``parked``, ``pop_done_valid``, ``pop_done_slot[1:0]``)
   * - cells added
     - 696, of which 27 flip-flops, 217 AO32x1, 88 INVx1 and 66 AO221x1
   * - released cells removed
     - 152 (listed in ``signoff/ptw_eco1.except.toml``)
   * - nets created
     - 613
   * - nets copied for lack of a trustworthy signature
     - 46
   * - check against the new netlist
     - every one of 14,685 endpoints equal on 64,512 fresh patterns

The released netlist has no exact ``retry_here`` net, since synthesis had
shaped it with don't-care cases. For 22 walkers the nearest net, 4 to 11
patterns apart, is joined with the new term by one gate and kept on a new net;
for walkers 0 and 15 the state registers are patched as endpoints. The match
rests on simulation, and the sign-off command's equivalence check proves the
result.

The layout stage
----------------

``flow/eco1.tcl`` reads the released database, sources the edits, swaps the 27
new registers to SDFHx1, hangs each on the clock leaf net and scan enable net
of the register it sits beside and stitches it after that register, places
each new cell in the nearest fill hole near the pins it connects (released
cells locked and untouched), reroutes the nets whose pins changed, repairs on
the extracted routes with new buffers and new cells' sizes only, and fills
again.

From the release run's ``build/eco1/final`` reports (the flow's own timing,
extracted routes, before fill):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - cells added
     - 965: the patch's 696 and 269 repair buffers; no hold cell was needed
   * - released cells removed, moved, resized
     - 152, 0, 0
   * - fill
     - 14,382 fill cells taken out, 11,715 put back
   * - nets with their wires destroyed and rerouted
     - 1,885 (3,759 with changed wires by the stage's count)
   * - worst setup at SS by round
     - -415.0 after the first route, then -61.3, -47.8 and +11.6 ps
   * - worst hold
     - +27.0 ps at SS, +9.8 ps at FF
   * - detailed route violations
     - 0 after each of the four routes
   * - stage time
     - 844 s on 8 threads
   * - scan chains
     - 3 grows from 853 to 856 (the pop registers), 7 from 853 to 855, 8
       from 852 to 874 (22 walkers' ``state[2]`` lie there); 12,899 flops

Release run
-----------

The release run is one ``make signoff`` in a clean clone of the project's
repository, in the folder beside which the sign-off command finds the lock, with
an empty build folder. It started at commit ``0698a4e``; while its first
sign-off run was in progress the clone was moved forward to ``b685040``, whose
changes (the tool notes, the search depth of the floorplan and scan check, and
the pending row of the ECO's nets rerouted) touch no file that an earlier step
had read.

.. code-block:: text

   PASS     layout (419 s)
   PASS     views (125 s)
   PASS     signoff (3287 s)
   ...      (every own check of release 1.0 passed)
   PASS     eco1-patch (303 s)
   PASS     eco1-check-except (0 s)
   PASS     eco1-layout (844 s)
   PASS     eco1-views (110 s)
   FAIL     eco1-signoff (2519 s)
   FAIL     eco1-ir-maps (1 s)
   PASS     eco1-four-state (1 s)
   PASS     eco1-virus-macros (3 s)
   PASS     eco1-a21-frozen (9 s)
   PASS     eco1-scan-shift (6 s)
   PASS     eco1-clock-skew (41 s)
   PASS     eco1-vt-mix (3 s)
   PASS     eco1-model-compare (18 s)
   PASS     eco1-check-placed (129 s)
   PASS     eco1-check-abstract (0 s)
   PASS     eco1-check-cases (6 s)
   PASS     eco1-check-cases-sim (13 s)
   signoff: 30 passed, 2 failed, 0 pending

The drop maps of the ECO could not be drawn, because its sign-off run
computed no drop.

Release 1.0 rebuilt exactly: its sign-off run gave SIGNOFF PASS with the
closing run's figures, and every own check passed. ECO 1's patch, except list
and layout came out as in the trial runs (696 cells from the patch, 152
removed, 965 added in all, setup +11.6 ps in the flow).

ECO 1's sign-off run did not pass. Its checks of placement, routing, DRC, LVS,
structure, crossings, macros, electrical limits, slack (42 of 42 items),
corners and parasitics passed, and so did the frozen check with its
exceptions. It failed in equivalence, RTL comparison and gate-level simulation,
and could not compute power and drop, because the virus run hangs on the final
netlist:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 570 s
   PASS  frozen       6 of 6 items passed, 668 s
           note: placement: frozen.except allows 152 changes
   ERROR power        0 of 1 items passed, 728 s
           error run: the workload test=virus fails on the final netlist: BENCH FAIL, after: ERROR virus cycle 26000: watchdog: misses outstanding and no reply for 20000 cycles
   FAIL  gatesim      16 of 24 items passed, 926 s
           fail final/test=basic: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR basic cycle 69000: watchdog: misses outstanding and no reply for 20000 cycles
   FAIL  equiv        5 of 6 items passed, 1103 s
           fail registers: 3 of 12903 registers' next states differ from the synthesised netlist: u_walkers.g_walker[13].u_walker.fetch_place_q[0], u_walkers.g_walker[15].u_walker.state[1], u_walkers.g_walker[8].u_walker.parked
   FAIL  rtl          4 of 6 items passed, 1948 s
           fail registers: 3 of 12903 registers' next states differ from the RTL: (the same three)
           error macros: 2 of 1061 macro inputs are undecided, with differences elsewhere: u_snoop.g_way[1].u_way.u_macro/ce_in, u_snoop.g_way[0].u_way.u_macro/ce_in

The equivalence check lists three registers whose next state in the ECO layout
differs from the resynthesized patched RTL: ``parked`` of walker 8,
``state[1]`` of walker 15 and ``fetch_place_q[0]`` of walker 13. The gate-level
simulation agrees: on the ECO's final netlist 32 of 48 runs fail (every run but
the four BIST fault runs, from each start), with walks that never drain and
lines never read, while the resynthesized netlist passes all 48. The patch
computation's own check, run again afterwards on the release run's ECO
netlist, still finds every one of 14,685 endpoints equal to the new netlist on
16,384 patterns, so the differences lie in cases that its biased patterns do
not reach. Two of the three walkers had their ``retry_here`` joined from a near
match, which rests on simulation alone, and the third (walker 15) had its state
registers patched as endpoints. The patch has to be proved before the layout
stage, by the equivalence checker on the patched netlist, and the near matches
replaced by proved ones.

Before and after
----------------

Release 1.0 is the first half of the release run, release 1.1 its second half.
Setup and hold are the sign-off command's worst slack; skew is the own check
with derates; drop and power are at the virus's activity and are estimates
(typical-only SRAM views and the specification's SRAM power).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, SS
     - +144.1 ps
     - +15.9 ps
   * - setup, shift, SS
     - +22.9 ps
     - +7.3 ps
   * - hold, func, FF / TT / SS
     - +9.4 / +16.2 / +27.3 ps
     - +9.7 / +16.2 / +26.9 ps
   * - clock skew with derates, SS / TT / FF
     - 70.8 / 51.1 / 41.5 ps
     - 70.1 / 50.8 / 43.0 ps
   * - placed cells, cell area
     - 72,937, 10,977 um2
     - 73,750, 11,066 um2
   * - utilization, wire length
     - 59.5%, 764,602 um
     - 59.7%, 792,181 um
   * - SLVT share
     - 0.8%
     - 1.1%
   * - drop VDD / VSS at the virus's power
     - 1.66% / 1.45%
     - not computed (virus run hangs)
   * - power at the virus's activity
     - 46.2 mW
     - not computed
   * - gate-level bench runs passing
     - 48 of 48
     - 16 of 48

The setup margin of release 1.1 is small: the new logic joins the miss path
into the walker state registers, and repair could use only new cells.

Frozen check
------------

The sign-off command's frozen check, against the released routed DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 668 s
           note: placement: frozen.except allows 152 changes

Its figures: cells_added 965, cells_removed 152, cells_resized 0, cells_moved 0,
nets_rerouted 4,047. Fill is not compared by the placement item, so the fill
taken out and put back needs no exception. The clock tree is not frozen: the
27 new registers hang on the clock leaf nets of their neighbours.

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

Open
----

- ``nets_rerouted`` 4,047 against the plan's ceiling of 3,000 (signoff/pending).
  The router reroutes about 1,350 neighbouring nets while it routes the
  changed ones, and repair adds about 490. Holding the other nets' wires as
  fixed shapes during the route is not implemented.
- Setup closes by a thin margin, and only after the third repair round
  buffers the paths into the new logic.
- A read decided in L2 before the line's fill can still be issued after it
  when its AR waits (Protocol models, Install wait). The rule covers the
  decision, not the AR.
- The ECO layout is not equivalent to the patched RTL at three registers, and
  its gate-level simulation hangs (Release run). The patch computation needs a
  proof of its matches before the layout stage, and the stage then runs again
  on release 1.0's database.
