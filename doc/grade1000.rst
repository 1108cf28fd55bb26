====================================
Loure-PTW 1,000 MHz grade plan
====================================

The 1,000 MHz grade runs ``clk`` at 1.000 ns at the slow corner (SS, 0.63 V,
100 C), 176 ps shorter than the 850 MHz grade, in the same outline and
floorplan. One layout is signed off in both grades: configuration
``ptw_1000`` at 1.000 ns and configuration ``ptw`` at 1.176 ns. The port
budgets stay in absolute time, so the internal budget of a south port falls by
the same 176 ps (Loure-PTW specification, section Speed grades). Every other
limit of the specification is unchanged.

Constraints
===========

One set of constraints serves both grades. The core period and the bound on
crossings and asynchronous inputs are one value, 1.000 ns unless the mode
passes another (``CORE_PERIOD_PS``); the 850 MHz configuration passes 1176 in
both modes. The flow, the hand-off views and the timing model comparison use
the constraints as written, so the layout is built and characterized at
1,000 MHz.

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz grade
     - 1,000 MHz grade
   * - ``clk`` period, functional mode
     - 1.176 ns
     - 1.000 ns
   * - bound on crossings and on ``rst_n`` and ``presetn``
     - 1.176 ns
     - 1.000 ns
   * - internal budget, miss and reply
     - 551 ps
     - 375 ps
   * - internal budget, snoop
     - 501 ps
     - 325 ps
   * - internal budget, AXI
     - 671 ps
     - 495 ps
   * - scan ports in functional mode (carry nothing)
     - 588 ps
     - 500 ps
   * - SRAM power for the drop analysis, per 256x128 and 64x256 / 256x64 / 256x34
     - 3.0 / 1.5 / 1.0 mW
     - 3.53 / 1.77 / 1.18 mW

The testbench of the 1,000 MHz configuration runs ``clk`` at 0.995 ns. At
exactly 1.000 ns the APB period is ten core periods, and the testbench's
search for an APB start clear of the ``clk`` edges (the root writes of the
``snoop`` and ``abort`` runs) never ends, since every candidate start has the
same phase; the testbench is locked and is not changed for the grade. At
0.995 ns the phase moves by 0.05 of a cycle per APB period, every run passes,
and the power of the virus run is read at 1,005 MHz, 0.5% above the grade's.

The resets' input delays count from the pin. Through the mean clock arrival
they carried the tree's insertion delay (275 ps at SS) into a bound that
ignores clock latency, which left 360 ps for the 171 ps path from ``rst_n``
through the reset bypass to ``snp_ready`` in shift mode (design review, G1).

Starting point
==============

The release 1.2 layout (release run of ``a9450d9``) was timed at 1.000 ns
before any change, by the sign-off command's slack, clock and electrical
checks with the 1,000 MHz configuration. Electrical passes (13 of 13) and
41 of 42 slack items pass. Functional setup at SS fails: 13 of 27,319 ends
miss, worst -23.7 ps, 0.124 ns in all. Hold is as in release 1.2 (+1.5 ps
at FF), and shift mode passes at every corner.

The classes below come from the project's timing class report
(``scripts/timing_classes.tcl``) on the same layout with the sign-off
command's extraction at SS. It counts 23 failing ends, since it gives no
credit that the sign-off command's own setting of the timer takes; the worst
path is the same.

.. list-table::
   :header-rows: 1
   :widths: 24 9 10 57

   * - class
     - failing ends
     - worst (ps)
     - cause, read from the worst path
   * - input port, AXI read (``m_axi_arready``)
     - 7
     - -24.9
     - The ready is the load enable of the issuing walker's state. From the
       pin it passes 13 cells (456 ps) through the AR arbiter's grant
       decode to the state of all 24 walkers, against 495 ps less setup, and
       the capturing leaf is clocked 40 ps before the reference register.
   * - register to register, walkers
     - 12
     - -18.9
     - The intake's allocated walker index (``u_intake.alloc_walker``) is
       decoded into each walker's start and merged with its other state
       transitions, 26 cells deep.
   * - input port, reply (``rsp_ready``)
     - 2
     - -8.7
     - The ready enables the output register and advances the reply
       unit's own-reply state.
   * - register to register, reply
     - 2
     - -8.0
     - A walker's context selects its completion queue entry
       (``u_reply.cmp_free``).
   * - register to register, line cache
     - 0
     - +3.6
     - install head to the filter valid flip-flops
   * - output port, reply
     - 0
     - +3.8
     - output flip-flop to pin, with the port buffer
   * - SRAM output to register (reply, walkers)
     - 0
     - +13.7, +51.2
     - miss buffer read data into the reply hold registers; tag read into
       the walkers
   * - SRAM inputs (snoop filter, miss buffer, line cache)
     - 0
     - +32.9 to +42.0
     - chip enable, address and write enable from the install and walker state
   * - clock gate enables
     - 0
     - +56.3
     - ``u_cache.l2_line`` to the enables of the clock gate copies
   * - input ports, miss / snoop / AXI read data
     - 0
     - +67.4 / +81.2 / +76.2
     - skid buffer registers at the pins
   * - crossings, ``pclk`` to ``clk`` / ``clk`` to ``pclk``
     - 0
     - +171.4 / +817.9
     - held register data under the one-period bound
   * - resets
     - 0
     - +940.4
     - ``rst_n`` to the reset synchronizer

Every failing end lies within 25 ps, and every class has a known cause in
logic that the repair can size and swap. No path needs a change of the RTL.

Budget check
============

The plan was checked against the budgets before the first run. What the check
found stands in the design review as G1 to G6, with its fix.

- Port budgets. At 1.000 ns the worst port paths keep +67.4 ps (miss),
  +81.2 ps (snoop) and +76.2 ps (AXI read data) on the receiving ports, whose
  first stage is the skid buffer at the pin, and +3.8 ps and +68.8 ps on the
  reply and AR outputs, which leave from flip-flops. The two incoming readies
  (``rsp_ready``, ``m_axi_arready``) are load enables by the specification
  (section Ports) and fail; they are repaired in place (G2).
- SRAM paths with their 10% derate. The worst read path, the miss buffer into
  the reply hold registers, keeps +13.7 ps, and the worst SRAM input +32.9 ps.
  The derate costs about 30 ps on a macro's 300 ps clock-to-output, and is
  kept (G3).
- Crossings. The handshake's held data reach the core registers in 0.83 ns
  against the 1.000 ns bound (+171.4 ps); the resets and the status return
  keep more (G4).
- Resets. The bound of 1.000 ns, counted from the mean clock arrival, left
  the shift mode's ``rst_n`` to ``snp_ready`` at -79 ps; counted from the pin
  it keeps +189 ps (G1).
- Drop. Power scales with the clock: release 1.2's 44.9 mW becomes about
  52.8 mW at the virus's activity, and the SRAM power rises by the same
  ratio. Static drop follows current, so release 1.2's 1.59% (VDD) and
  1.25% (VSS) become about 1.87% and 1.47% against 2.4%; the grid stays (G5).
- Hold. Release 1.2 keeps +1.5 ps at FF, which is under this grade's
  target of +3 ps at every corner (G6).

Fixes
=====

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - class
     - fix
     - estimate
   * - every failing setup class
     - The flow repairs setup to a margin of 25 ps at the new period, in place
       of 110 ps at 1.176 ns, by sizing, threshold swap and buffering. At
       1.176 ns the release 1.2 flow stopped at +152 ps by sign-off, which is
       -24 ps at 1.000 ns, so the repair must find about 50 ps on these
       classes.
     - functional setup at SS +20 to +40 ps
   * - resets (shift mode)
     - input delay from the pin (constraints)
     - +189 ps
   * - hold at every corner
     - the hold repair on extracted wires aims at 6 ps in place of 3 ps,
       since sign-off read 1.5 ps less than the flow on release 1.2
     - about +4.5 ps at FF, 100 to 200 more hold buffers
   * - clock skew at SS
     - unchanged tree and balance (release 1.2: 65.8 ps against the goal of
       72 ps)
     - 66 to 70 ps

Cost
====

The estimates below were made before the first run and are checked in the
Revisions section.

- Cell area: the repair sizes and swaps more cells on the near-critical
  classes. Synthesis at the new period gives 59,436 cells (release 1.2:
  59,405). About +2% of cell area, 10,800 um2 against the target of 11,600.
- SLVT share: release 1.2 is at 9.9%. The swap to SLVT is the repair's first
  move on a path that misses by a few ps, so the share rises to about 11 to
  13%, within 35%.
- Power: 44.9 mW at 850 MHz scales to 52.8 mW; the larger and faster cells
  add about 1 mW, 53.8 mW against the target of 55.0.
- Drop: about 1.9% (VDD) and 1.5% (VSS) at that power, against 2.4%.

RTL
===

The RTL is not changed for the grade. Every failing class is within reach of
the repair, and the workload's figures (952, 953 and 952 per 1,000 cycles)
leave no cycle to spare for an added pipeline stage. The RTL is frozen for the
grade at release 1.2's sources (commit ``1d4a857``), as declared after the
first full pass at 1,000 MHz, the trial r1 of the run record
"1,000 MHz grade".

Targets
=======

The targets were set before the first run of the revised flow, as goals of
the 1,000 MHz configuration unless a check is named, and are measured on the
release run of 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.2 at 1.000 ns
     - measured by
   * - functional setup at SS
     - at least +10 ps, and slack met in every mode at every corner
     - -23.7 ps
     - sign-off goal ``setup_slack_func_SS_ns``, sign-off slack
   * - hold at every corner
     - at least +3 ps
     - +1.5 ps at FF
     - sign-off goal ``hold_slack_ns``
   * - cell area
     - at most 11,600 um2
     - 10,581 um2
     - sign-off goal ``cell_area_um2``
   * - power at the virus's activity at 1,000 MHz
     - at most 55.0 mW
     - about 52.8 mW (44.9 mW at 850 MHz)
     - sign-off goal ``power_mw``
   * - clock skew with derates
     - at most 72 ps at SS, 80 ps at every corner
     - 65.8 ps at SS
     - clock skew check
   * - hold buffers
     - at most 2,000, of them at most 300 at a scan input
     - 1,046 and 65
     - hold buffer check
   * - SLVT share
     - reported against 35%
     - 9.9%
     - Vt mix check
   * - 850 MHz grade
     - every limit, on the same layout
     - signed off (release 1.2)
     - sign-off run of configuration ``ptw``

A target that three different, well-founded attempts miss stays in the
pending list with its best figure and what limits it.

Revisions
=========

The runs changed the plan as follows; the run record "1,000 MHz grade" gives
the figures of each.

- The clock balance reads the later of the rising and falling arrival of
  each register. Trial r1 kept 63.9 ps of skew on the rising edge and
  71.4 ps on the falling one at SS, against the goal of 72 ps, because the
  balance read the rising edge alone.
- The 1,000 MHz configuration's testbench runs ``clk`` at 0.995 ns, since at
  1.000 ns the ``snoop`` and ``abort`` runs gave no verdict in 10 minutes
  (section Constraints).
- The scan enable leaves are split by place after placement, where a leaf
  spread over 78 um broke the slew limit at its far scan enables in sign-off
  (trial r1).
- The tree's leaf clusters are bounded at 30 registers within 60 um, which
  took the tree from 818 to 525 buffers on the grade's placement (trial r4).
- The repair round on extracted wires adds 4 ps of hold uncertainty at the
  SRAM clock pins, where sign-off read the data SRAMs' write data 3.7 ps below
  the flow (trials r2 and r5).
- The floorplan takes the frozen outline (432 rows, 297.0 x 118.8 um) from the
  settings. It had derived the rows from the netlist's area at the starting
  utilization, which the synthesis at 1.000 ns raised past a rounding step,
  so the first release run's die was 298.35 x 119.34 um and failed the die
  area goal. The floorplan check now holds the die to the frozen outline.
- The repair round on extracted wires also adds 4 ps of hold uncertainty at
  the clock pins of the registers and clock gates that an input port reaches
  (1,886 pins), where sign-off read the fabric slots' port inputs 3.5 ps below
  the flow on the frozen outline (trial r6: +2.6 ps at FF). A margin of 9 ps
  everywhere (trial r7) met hold but took the hold buffers at scan inputs to
  320, over the goal of 300.
- Measured against the estimates of section Cost, on trial r8: cell area
  10,770 um2 (estimate 10,800), SLVT 3.9% (11 to 13%; the repair sized more
  than it swapped), power 54.6 mW (53.8, the clock tree's delay buffers take
  the difference), drop 1.90% and 1.47% (1.9% and 1.5%), functional setup
  at SS +27.1 ps (+20 to +40 ps) and hold +4.3 ps at FF (+4.5 ps).
