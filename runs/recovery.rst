Hold, area and power recovery
=============================

Release 1.2 is release 1.1's function, with ECO 1 folded into the RTL
(``1d4a857``), laid out again by the flow. This record follows the recovery
plan (Loure-PTW hold, area and power recovery plan): the classes of hold
buffer with their causes and fixes, the trial runs of the revised flow, the
release run of ``ffce32e`` and its figures against releases 1.0 and 1.1.

Classes, causes and fixes
=========================

The hold buffer check (``make hold-buffers``) follows each chain of hold
buffers, and any port buffer behind it, to the pin where it ends. The causes
were read on the database of release 1.0 after the clock tree and before any
hold repair (recovery plan, section Causes).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - class
     - cause
     - fix in the 1.2 flow
   * - scan input
     - chains stitched by place before the tree, so 524 hops went into a leaf
       clocked over 5 ps later; the repair padded every end under its 8 ps
       margin, on top of the constraints' 8 ps uncertainty (206 scan inputs
       failed hold before repair, 892 kept 0 to 8 ps)
     - chains ordered again after the tree by clock leaf and place (15 equal
       core chains from the leaves west to east, a hop into a leaf over 3 ps
       later costs a 40 um detour, chain 15 on ``pclk`` kept); repair to
       -1 ps before routing and 3 ps on extracted wires, no further
   * - flip-flop D input
     - input ports captured by the fabric slots (991), the intake (72) and the
       snoop stage (42), timed from a reference register with the early
       derate on its clock and the late one on the capture clock, up to
       -39.1 ps at SS before repair
     - the delay cells HB1xp67 to HB4xp67 freed for hold repair alone; one
       HB4xp67 after the port buffer of each input whose loads miss hold by
       over 10 ps
   * - logic gate input
     - the same port paths through a gate, and short paths between leaves of
       different clock gate copies
     - the delay cells and the repair margins
   * - SRAM input
     - the macros' 50 ps library hold at their write data, address and
       enables, against flops clocked as early as the macro
     - the SRAM clock taps set 12 ps ahead of the earliest register that
       they talk to, in place of the tree's arrival
   * - from the delay balance
     - the balance round on extracted wires delayed whole clock groups, which
       then needed hold at their inputs
     - the balance on the placement's tree as well, a second round on
       outliers only, a third only where hold or setup still fail

Trial runs
==========

Each trial ran the layout stage from the folded RTL's placement, which every
trial shares, with eight threads. Figures are the flow's own reports of its
last stage (setup at SS and hold at FF on extracted wires, in ps), the hold
buffer check on its final netlist, the own skew check at SS with derates, and
the design area (standard cells with fill and taps, um2).

.. list-table::
   :header-rows: 1
   :widths: 8 34 22 9 8 9 10

   * - run
     - change
     - hold buffers (scan input, D, logic, SRAM)
     - setup
     - hold
     - skew SS
     - design area
   * - base
     - the release 1.1 flow unchanged on the folded RTL
     - 6,862 (2,978, 2,273, 1,452, 157)
     - +122.2
     - +10.1
     - 70.2
     - 20,611
   * - r1
     - hold margins -1 and 3 ps, every delay cell free in hold repair, scan
       order after the tree
     - 2,317 (603, 1,061, 85, 568)
     - +139.6
     - +9.2
     - 73.2
     - 20,251
   * - r2
     - only HB3xp67 and HB4xp67, buffers barred before routing, the balance on
       the placement's tree (its repair round on extracted wires still used
       every delay cell)
     - 2,390 (562, 1,128, 104, 595)
     - +112.9
     - +8.8
     - 71.6
     - 20,191
   * - r3
     - every delay cell, the balance on the placement's tree and two rounds on
       extracted wires
     - 2,110 (649, 737, 101, 618)
     - +77.7
     - +8.6
     - 72.6
     - 20,196
   * - r4
     - one HB4xp67 at 504 port inputs, SRAM taps 4 ps ahead, one balance
       round on extracted wires
     - 1,515 (463, 633, 79, 340)
     - +65.7
     - +8.7
     - 74.9
     - 20,085
   * - r5
     - the repair to the margin and no further, setup margin 90 ps, a second
       balance round on outliers only
     - 1,033 (109, 624, 182, 118)
     - +141.8
     - -6.5
     - 80.9
     - 20,067
   * - r6
     - as r5 with the SRAM taps 12 ps ahead: the flow of ``2b81574``
     - 1,067 (91, 614, 189, 173)
     - +139.8
     - +3.1
     - 70.2
     - 20,102

What failed on the way:

- r1 ran the repair with every delay cell; it chose the smallest, HB1xp67,
  for 1,189 of its 2,317 cells, so long chains of weak cells stood where one
  strong cell would do, and the SRAM inputs took 568.
- r2 barred the small delay cells. At the tree's repair an HB3xp67 gave
  116 ps on the tag SRAM's ``ce_in`` and cost 43 ps of setup on the path from
  the tag SRAM; the scan and D counts did not fall.
- r3's second balance round cascaded: 521 clock groups were delayed after
  the first round had moved their neighbours, and setup fell to +77.7 ps.
- r4's port cells cut the D class but the balance round still delayed
  groups, and skew rose to 74.9 ps, over the 72 ps goal; setup fell to
  +65.7 ps where the repair padded the tag SRAM's inputs.
- The repair's overshoot: with its default it pads beyond the margin (432
  cells for 15 failing ends in one round, leaving +8.7 ps). Repairing to the
  margin and no further (r5) cut the count to 1,033, but with the SRAM taps
  4 ps ahead of the registers r5 ended with hold at -6.5 ps and skew at
  80.9 ps. With the taps 12 ps ahead (r6) hold is met at +3.1 ps and skew is
  back to 70.2 ps, for 34 more hold buffers.

First release run
=================

The first release run of 1.2 was one ``make signoff`` on a clean clone of
``ffce32e``, the flow of r6, in a build folder of its own. Its layout equals
r6 (setup +139.8 ps and hold +3.1 ps by the flow, 1,067 hold buffers), and
the sign-off command ended FAIL on two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 23 pins over; worst test_enable_buffer_13/A 0.3892 ns (at most 0.32)
         fail slew/shift/SS: 23 pins over; worst test_enable_buffer_13/A 0.3892 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
         fail output_setup/shift/SS: -0.09273 ns (at least 0), rst_n to snp_ready; 3 of 219 endpoints miss
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL ptw (not signed off): 26 passed; failed: slack, electrical

Every other check passed, the goals too (cell area 10,621 um2, power
44.98 mW, functional setup at SS +157.5 ps), and so did every own check
(skew 70.2 ps at SS, 1,067 hold buffers with 91 at scan inputs, scan shift
through 16 chains).

Causes, read from its database and reports:

- Shift mode, rst_n to snp_ready, miss_ready and m_axi_rready. In shift mode
  ``test_mode`` is 1 and the reset bypass passes ``rst_n`` to the core reset,
  whose nets reach these ready outputs through logic. The flow timed the
  functional setting alone, where ``test_mode`` is 0 and the bypass is
  constant, so no stage saw or repaired these paths; release 1.0 passed them
  by +23 ps without repair, and ECO 1's layout stage already timed with the
  bypass on for the same reason.
- Slew at the test enable buffers. Each group of clock gate test pins has a
  BUFx6f of its own, fed from the scan enable's net of that place, which the
  placement's repair drives by a BUFx12f. In the functional setting the scan
  enable is constant, so the later repairs see no path there: the setup
  repair removed buffers of the scan enable's tree, and the repairs sized two
  of those drivers (``rebuffer106`` and ``rebuffer128``) down to BUFx2 under
  ten enable buffers each. The router's timer reads that slew at about half
  of what the sign-off timer reads, as noted since release 1.0, so no repair
  mended it.

Second trial series
===================

From the same placement, to the final layout, with the sign-off command's
electrical and slack checks on each layout (``--only electrical,slack``).

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 12 30

   * - run
     - change
     - flow setup (func, rst_n) / hold
     - hold buffers (scan input)
     - sign-off electrical and slack
   * - s1
     - the repair stages time with ``test_mode`` at 1
     - stopped after the tree's repair (rst_n to snp_ready +37.8)
     -
     - not run
   * - s2
     - as s1, and the whole scan enable tree kept from every repair
     - +110.2 (rst_n) / +3.1
     - 1,071 (79)
     - slack 42 of 42; slew 37 pins over, worst ``scan_enable_trunk_0/A``
       0.475 ns at SS: the tree's own slew on routed wires was no longer
       mended
   * - s3
     - the tree kept from setup repair alone
     - +92.3, +86.8 / +3.2
     - 853 (84)
     - slack 42 of 42 (func +102.1, shift +79.2 at SS); slew 24 pins over,
       worst ``test_enable_buffer_25/A`` 0.441 ns: the global route stage's
       electrical repair sized the two drivers down again
   * - s4
     - as s3, the drivers of the enable buffers kept from every repair, and
       setup repaired to 110 ps, since s3's sign-off read only 10 ps better
       than the flow where release 1.0's read 18 ps better
     - +146.1, +99.6 / +1.6
     - 1,046 (65)
     - electrical 13 of 13, slack 42 of 42: func +152.3 ps and shift
       +89.4 ps at SS, hold +1.5 ps at FF

s4 is the flow of ``a9450d9``.

Release run
===========

The release run of 1.2 is one ``make signoff`` on a clean clone of
``a9450d9`` beside the lock, with an empty build folder. Its layout equals
trial s4's, byte for byte in the final netlist.

.. code-block:: text

   PASS     layout (319 s)
   PASS     views (105 s)
   PASS     macro-libs (0 s)
   PASS     signoff (3878 s)
   PASS     ir-maps (10 s)
   PASS     four-state (1 s)
   PASS     virus-macros (2 s)
   PASS     scan-shift (5 s)
   PASS     clock-skew (43 s)
   PASS     vt-mix (3 s)
   PASS     hold-buffers (8 s)
   PASS     model-compare (18 s)
   PASS     check-placed (177 s)
   PASS     check-cases (41 s)
   PASS     check-backend-cases (9 s)
   PASS     check-cases-sim (13 s)
   PASS     check-cases-hold (1 s)
   signoff: 17 passed, 0 failed, 0 pending

The sign-off command's verdict:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  electrical   13 of 13 items passed, 588 s
   PASS  rtl          6 of 6 items passed, 595 s
   PASS  slack        42 of 42 items passed, 600 s
   PASS  gatesim      24 of 24 items passed, 827 s
   PASS  power        4 of 4 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  clocks       16 of 16 items passed, 3868 s
   PASS  sdc          23 of 23 items passed, 3870 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The excerpt shows 13 of the 28 passing checks; the others (size, placement,
structure, design, bench, grid, coverage, crossings, macros, parasitics,
corners, lvs, routing, exceptions, constrained) passed too. The run took
78 minutes on 15 cores. Its figures, in ``signoff.csv`` beside this record
(rows ``ptw``; the rows ``ptw-eco1`` are release 1.1's, kept from its third
release run): cell area 10,580.9 um2, power 44.90 mW, wire length 783,633 um,
59,396 synthesized cells, setup +89.4 ps (the shift mode's; func +152.3 ps)
and hold +1.5 ps. The own checks read 65.8, 50.2 and 44.0 ps of skew with
derates at SS, TT and FF (288.8 ps insertion at SS), SLVT 9.9% of 69,292
cells, 1,046 hold buffers (65 at scan inputs, 633 at D inputs, 187 at gate
inputs, 161 at SRAM inputs; 541 HB4xp67, 62 HB3xp67, 48 HB2xp67, 38 HB1xp67,
187 BUFx4 and 170 BUFx2), a pattern shifted through each of the 16 chains of
the final netlist (chains 0 to 13 of 854 flip-flops, chain 14 of 855,
inverted, chain 15 of 88 on ``pclk``), and a worst static drop of 1.59% on
VDD and 1.25% on VSS at the virus's power (``ir_VDD.png``, ``ir_VSS.png``).
SLVT rose from 1.1% of the cells in release 1.1 and 2.1% in the first
release run, which repaired setup to 90 ps: the repair to 110 ps takes the
SLVT cell on more paths, well within the 35% limit, and power still fell.

Worst slack by mode and corner, in ns, from the run's timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.152
     - +0.007
   * - func
     - TT
     - +0.270
     - +0.007
   * - func
     - FF
     - +0.323
     - +0.002
   * - shift
     - SS
     - +0.089
     - +0.007
   * - shift
     - TT
     - +0.202
     - +0.007
   * - shift
     - FF
     - +0.265
     - +0.002

Before and after
================

Release 1.0 is the closing run (``e0605e2``) and release 1.1 the ECO layout
of its third release run (``97b3d8b``), whose hold buffers are release 1.0's;
release 1.2 is this release run. Hold buffers are counted by the hold buffer
check; power is the sign-off command's at the virus's activity at TT, split by
``scripts/power_groups.py`` from its instance table (for 1.0 and 1.1 from the
third release run of 1.1).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - hold buffers
     - 6,083
     - 6,083
     - 1,046
   * - of them at a scan input
     - 2,877
     - 2,877
     - 65
   * - at a flip-flop D input
     - 1,878
     - 1,878
     - 633
   * - at a logic gate input
     - 1,157
     - 1,157
     - 187
   * - at an SRAM input, output port or other pin
     - 171
     - 171
     - 161
   * - hold buffer area
     - 512 um2
     - 512 um2
     - 98 um2
   * - cell area (sign-off)
     - 10,977 um2
     - 11,053 um2
     - 10,581 um2
   * - power, registers
     - 10.50 mW
     - 10.52 mW
     - 10.45 mW
   * - power, clock tree
     - 5.66 mW
     - 5.68 mW
     - 5.42 mW
   * - power, hold buffers
     - 1.22 mW
     - 1.21 mW
     - 0.43 mW
   * - power, repair and port buffers
     - 4.13 mW
     - 4.24 mW
     - 3.99 mW
   * - power, other logic
     - 4.63 mW
     - 4.72 mW
     - 4.59 mW
   * - power, SRAM (specification's figure)
     - 20.02 mW
     - 20.02 mW
     - 20.02 mW
   * - power, total
     - 46.16 mW
     - 46.38 mW
     - 44.90 mW
   * - wire length (sign-off)
     - 764,602 um
     - 795,288 um
     - 783,633 um
   * - setup at SS, func / shift
     - +144.1 / +22.9 ps
     - +23.1 / +22.5 ps
     - +152.3 / +89.4 ps
   * - hold at FF / TT / SS
     - +9.4 / +16.2 / +27.3 ps
     - +9.2 / +14.4 / +19.8 ps
     - +1.5 / +6.6 / +6.5 ps
   * - own clock skew with derates, SS / TT / FF
     - 70.8 / 51.1 / 41.5 ps
     - 75.9 / 55.6 / 47.9 ps
     - 65.8 / 50.2 / 44.0 ps
   * - static drop at the virus's power, VDD / VSS
     - 1.66% / 1.45%
     - 1.66% / 1.45%
     - 1.59% / 1.25%

The hold buffers fell by 83%, 98% of those at scan inputs. Hold margin fell
with them: the repair no longer pads ends that meet hold, so each corner keeps
what the paths give (+1.5 ps at FF, on the data SRAMs' write data from the
fabric slots), against +9 to +27 ps of padding before.

Worst functional paths
======================

At SS in ``func``, release 1.0's worst setup path ran from
``u_intake.alloc_valid`` to a walker's state (+144 ps), and release 1.1's from
the tag SRAM to the enable of ``clock_gate_copy_373`` (+23.1 ps), through the
ECO's new compare logic, which its layout stage had placed into the holes of
the released placement. In release 1.2 the worst path runs from the input
``m_axi_arready`` to ``u_walkers.g_walker[14].u_walker.state[0]`` (+152.3 ps),
timed from the reference register of the port budgets, and the worst between
registers from ``u_intake.alloc_walker[3]`` to walker 7's state (+157.4 ps),
the same kind as release 1.0's.

The install buffer compare is now placed with the rest of the line cache.
``make install-compare`` on the release run's database gives:

.. code-block:: text

   install entry registers        152 cells  x   66.0 to   95.8  y   62.2 to   96.5  centre   79.7   76.4 um
   L2 line registers               38 cells  x   63.2 to   94.9  y   60.9 to   98.7  centre   83.5   78.0 um
   compare, first level            76 cells  x   68.0 to   92.9  y   64.4 to   85.5  centre   83.3   73.1 um
   worst path through the compare:
   worst setup slack through the compare at the slow corner: 288.8 ps
   worst path from the install entries:
   worst setup slack from the install entries at the slow corner: 183.4 ps

Its 76 first-level cells lie beside the 152 install entry registers and the
L2 line registers, at x 68 to 93 um and y 64 to 86 um, and its worst setup
path, to a walker's state, keeps 288.8 ps; it no longer bounds any path.

Against the targets
===================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - bound
     - estimate in the plan
     - release run
   * - hold buffers
     - at most 2,000
     - about 1,250
     - 1,046: met
   * - of them at a scan input
     - at most 300
     - about 150
     - 65: met
   * - cell area
     - at most 10,700 um2
     - about 10,650 um2
     - 10,581 um2: met
   * - power at the virus's activity
     - at most 45.6 mW
     - about 45.5 mW
     - 44.90 mW: met
   * - functional setup at SS
     - at least +100 ps
     - about +122 ps
     - +152.3 ps: met
   * - own clock skew with derates at SS
     - at most 72 ps
     -
     - 65.8 ps: met
   * - hold
     - met at every corner
     -
     - +1.5 ps at FF: met

Open
====

Nothing of the recovery targets is open. The weaknesses that remain are in
the README's known limits: hold keeps 1.5 ps at FF, and the flow's view of a
weak buffer's slew still needs the scan enable's tree to be kept from the
repairs.
