Core clock skew
===============

The core clock skew is the spread of the ``clk`` arrival over every core-clock
register and SRAM clock pin, with the constraints' 5% derates, at SS, TT and FF
(the specification, section Clocks, modes and crossings). Run trial8 measured
94.4 ps at SS against 80 ps. All attempts below start from the detailed
placement of trial8 (frozen RTL ``86956dc``) and run the clock tree, repair,
routing, the repair round on extracted wires and the final extraction, at five
threads. Figures come from the own check (``make clock-skew``) and from a
per-pin listing of arrivals at SS with extracted wires.

Cause
-----

Trial1 (44.9 ps raw, 72.7 ps with derates) and trial8 (67.1 ps raw) have nearly
the same netlist. What moved is the free part of the tree: in trial1 the free
registers sat five to seven buffers deep with a mean late arrival of 293 ps,
close to the gated ones (300 ps); in trial8 they sat five or six deep at 275 ps
while the gated ones stayed at 292 ps. The earliest pins of trial8 are the
free ``leader`` flops of several walkers (225 ps early, under
``clkbuf_leaf_36_clk``), the latest the gated ``fetch_place_q`` flops of walker
23 (316 ps late).

The gated branches were the coarse part. Each of the 52 clock gates (the x1 RVT
cell of the RTL) drove one BUFx24 and a subtree of its own. A walker's gated
registers are spread over most of the die's width, since the intake, snoop
and fabric logic all read them.

.. list-table::
   :header-rows: 1

   * - tree
     - gates
     - registers per gate (mean, max)
     - gate to the centroid of its registers (mean, max)
     - half-perimeter of a gate's registers (mean, max)
   * - trial8
     - 52
     - 109, 521
     - 38.2, 95.2 um
     - 189, 280 um
   * - r2
     - 498
     - 11, 19
     - 1.6, 17.8 um
     - 18, 59 um

The gate cell added about 40 ps ahead of its subtree (36 to 51 ps at SS), and
the tree builder balanced these branches against the free ones by whole
levels. Routing then moved whole quadrants of the tree against the placement
estimate: on e2 the west branches came out 8 to 9 ps earlier and the east ones
8 to 11 ps later than the tree builder had planned.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew SS with derates / raw (ps)
     - insertion SS raw (ps)
     - hold buffers
     - setup / hold (ps)
   * - trial8
     - as frozen
     - 94.4 / 67.1
     - 306.8
     - 11,515
     - +153.2 / +9.2
   * - e1
     - tree built for skew alone (no data-path timing)
     - 99.3 / 70.4
     - 325.9
     - 10,551
     - +122.3 / +9.7
   * - e2
     - e1, with each gate copied to every group of its registers within 60 um,
       copies in the x1 RVT cell
     - 87.5 / 59.5
     - 310.7
     - 10,348
     - +147.3 / +9.0
   * - e4
     - e2, with the router's own tree retune on the extracted routes
     - 87.5 / 59.5
     - 310.7
     - 10,348
     - +147.3 / +9.0
   * - e5
     - e1, with copies for groups of at most 24 registers within 40 um, every
       gate in the x4 LVT cell, driving its group as a leaf buffer would
     - 72.9 / 47.3
     - 280.6
     - 7,147
     - +103.0 / +10.1
   * - e6
     - e5, each SRAM clock buffer one level above the leaf
     - 79.6 / 54.5
     - 278.1
     - 6,498
     - +144.1 / +10.3
   * - r2
     - e5, each SRAM clock buffer hung and sized by the timer to arrive
       mid-way among the registers, no global-route reserve on M4 to M7
     - 66.0 / 40.2
     - 278.5
     - 7,362
     - +108.0 / +10.0

The tree builder's own option to copy clock gates made no copies on this
design (52 gates before and after), and its retune of the routed tree (e4)
undid its only round, which had raised the skew from 56.9 to 57.6 ps by its
own measure.

In e5 the SRAM clock pins were the latest pins (tag SRAM 293.3 ps late, against
283.0 ps for the latest register), since each hung from the leaf level in a
BUFx6f. One level higher (e6) they came 25 to 40 ps early. The tap is now
chosen by the timer at the tree step: for each SRAM, the leaf level or the
level above it and each clock buffer size are tried, and the one whose arrival
lies nearest the middle of the registers' arrivals is kept.

In r2 the earliest pins are gated ``fetch_place_q`` flops of walkers 16 and
17 (220.8 ps early), three to a gate copy, and the latest are gated
``partial_line`` flops of walker 20 (281.5 ps late). The derates add about
26 ps on 279 ps of insertion delay.

Test enables and the balance on extracted routes
------------------------------------------------

The layout of r2, rebuilt from synthesis at eight threads as trial9, gave the
same figures (66.0 ps). Its sign-off run failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 649 s
           fail slew/func/SS: 7 pins over; worst u_walkers.g_walker[3].u_walker.u_walk_gate.u_icg/SE 0.3265 ns (at most 0.32)

The copies multiply the loads of the test enable, and timing repair had built
its nets with BUFx2 cells driving about 40 fF over 110 um. The sign-off timer
reads 276 ps at such a driver and 334 ps at its far pins; the router's timer
reads 157 to 166 ps on the same parasitics (the two extractions agree within
4% in resistance and capacitance on that net), so a slew margin in repair
(trial10, 10%) changed nothing at sign-off: 13 pins, up to 333.9 ps. A
resistance on the cut layers was tried for the router's extraction as well, and
left its SPEF unchanged (trial11), so it was dropped. The tree step now gives
each group of up to 16 gate test pins within 40 um a BUFx6f of its own, and
the sign-off electrical check then passed (trial15: 13 of 13 items).

The extra cells moved the tree that the builder made: trial12 came out with
paths four to six buffers deep and 83.1 ps. The earliest registers were those
of gate copies that the builder had hung two levels higher than the rest. The
repair round on the extracted routes now balances the clock first: every leaf
group whose registers are clocked (late arrival) more than a window before the
latest register gets a delay buffer, ahead of its driver if the whole group is
early and the driver drives nothing else, otherwise on the early registers
alone. The buffer size is the one of BUFx2, BUFx3, BUFx4 and BUFx6f whose
result lies nearest the window and keeps the group at least 6 ps ahead of the
latest register, since the new wires are not yet extracted. Two rounds run,
since the rerouted nets of the first move the arrivals. The check's early
arrival lies 10 to 15% below the late one at SS (derates and minimum slews),
so the window is taken narrow.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew SS with derates / raw (ps)
     - insertion SS raw (ps)
     - hold buffers
     - setup / hold (ps)
   * - trial9
     - r2 rebuilt at eight threads
     - 66.0 / 40.2
     - 278.5
     - 7,362
     - +108.0 / +10.0
   * - trial10
     - 10% slew margin in repair after the tree
     - 66.4 / 40.6
     - 278.4
     - 7,264
     - +113.5 / +10.1
   * - trial12
     - test enable buffers
     - 83.1 / 58.3
     - 277.1
     - 5,802
     - +136.3 / +9.8
   * - trial13
     - balance ahead of early drivers, window 32 ps, one round
     - 81.8 / 56.9
     - 277.1
     - 5,821
     - +136.3 / +8.5
   * - trial15
     - balance also on early registers alone, two rounds
     - 78.5 / 53.4
     - 277.1
     - 5,899
     - +131.3 / +9.8
   * - trial16
     - window 25 ps
     - 82.2 / 56.2
     - 288.1
     - 6,042
     - +126.8 / +9.8
   * - trial17
     - window 28 ps, delayed groups kept 6 ps ahead of the latest
     - 80.1 / 54.4
     - 283.9
     - 5,945
     - +132.0 / +9.8
   * - trial18
     - window 23 ps, no delay ahead of a driver that feeds an earlier delay
     - 70.8 / 45.3
     - 277.1
     - 6,083
     - +126.5 / +9.8

In trial16 delayed groups came out later than the latest register once their
new nets were routed, and insertion delay rose by 11 ps. In trial17 the second
round put a delay ahead of walker 10's miss gate, whose early registers already
had one from the first round, so they were delayed twice (292.2 ps, the
latest). Trial18 added 118 delay buffers, held the insertion delay at the
tree's 277 ps, and routed with no violation.

Result
------

The flow copies the clock gates, buffers their test enables and chooses the
SRAM taps in the tree step (``flow/cts.tcl``), and balances the routed tree in
the repair round (``flow/eco.tcl``), with the settings ``clock_gate_*``,
``test_enable_*`` and ``clock_balance_*``. The closing run's figures are in the
runs table. The balance works on the router's late arrivals, since one session
holds both corners, and its window is set from the measured ratio of early to
late arrivals, so the own check keeps about 9 ps of margin on trial18.
