1,000 MHz grade
===============

Release 1.3 adds the 1,000 MHz grade. The RTL is release 1.2's, the
constraints take the core period from the grade, and the flow builds one
layout at 1.000 ns that the sign-off command judges at 1.000 ns (configuration
``ptw_1000``) and at 1.176 ns (configuration ``ptw``). This record follows
the Loure-PTW 1,000 MHz grade plan: the starting point, the trial runs of the
revised flow, the release run and its figures against release 1.2.

Starting point
==============

The release 1.2 layout (the release build of ``a9450d9``) was timed with the
1,000 MHz configuration by the sign-off command's slack, clock and electrical
checks. Its clock check was stopped after 45 minutes, before it ended, since
the slack and electrical items had been read.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 724 s
   FAIL  slack        41 of 42 items passed, 726 s
         fail setup/func/SS: -0.023668 ns (at least 0), m_axi_arready to
         u_walkers.g_walker[14].u_walker.state[0]$_SDFFE_PP0P_/D; 13 of 27319
         endpoints miss, by 0.124 ns in all

The timing class report (``make timing-classes``) on the same layout, with
the sign-off command's extraction at SS, gives the failing classes below; the
plan lists every class with its worst slack and cause.

.. code-block:: text

   setup at SS, ends with slack below 0.0 ps: 23
   class  input port m_axi_ar            7 ends  worst  -24.9 ps  m_axi_arready -> u_walkers.g_walker[14].u_walker.state[0]
   class  register to register in u_walkers  12 ends  worst  -18.9 ps  u_intake.alloc_walker[3] -> u_walkers.g_walker[7].u_walker.state[2]
   class  input port rsp                 2 ends  worst   -8.7 ps  rsp_ready -> u_reply.own_sent_valid
   class  register to register in u_reply     2 ends  worst   -8.0 ps  u_walkers.g_walker[1].u_walker.walk_context[3] -> u_reply.cmp_free[2]

The constraints were changed before any layout run: the grade's period, the
bound on crossings and resets at one core period, and the resets' input
delays counted from the pin. With the resets counted from the mean clock
arrival, ``rst_n`` to ``snp_ready`` in shift mode read -79 ps at SS on this
layout in the flow's own timer (release 1.2: +89.4 ps at 1.176 ns), and
+189 ps from the pin (design review, G1).

Trial runs
==========

Each trial ran the flow with eight threads: r1 from synthesis at 1.000 ns,
the others from r1's placement, which they share (r4 and r5 from r4's clock
tree). Figures are the flow's own report of its final stage (setup at SS and
hold at FF on extracted wires, in ps), the own checks on the final netlist,
and, where read, the sign-off command's slack, electrical and power checks of
the 1,000 MHz configuration. Design area is the flow's (standard cells, taps
and macros, um2). Every trial routed with no overflow and no DRC violation.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 10 10 12 11 11

   * - run
     - change
     - setup (sign-off)
     - hold (sign-off)
     - skew SS
     - hold buffers (scan)
     - SLVT
     - design area
   * - r1
     - the flow at 1.000 ns, setup repaired to 25 ps, hold on extracted
       wires to 6 ps
     - +62.6 (+71.9)
     - +6.1 (+4.2)
     - 71.4
     - 1,233 (222)
     - 9.8%
     - 20,210
   * - r2
     - r1, the balance on the later clock edge, scan enable leaves split by
       place
     - +64.6 (+60.2)
     - +6.0 (+2.3)
     - 65.3
     - 1,304 (285)
     - 12.1%
     - 20,244
   * - r3
     - r1 with the scan enable split, the balance on the rising edge with a
       window of 18 ps in place of 23
     - +65.5
     - +6.1
     - 71.3
     - 1,298 (263)
     - 10.4%
     - 20,252
   * - r4
     - r2, leaf clusters of up to 30 registers within 60 um
     - +70.0 (+77.0)
     - +6.1 (+3.3)
     - 68.5
     - 1,304 (272)
     - 8.9%
     - 20,229
   * - r5
     - r4, 4 ps more hold uncertainty at the SRAM clock pins on extracted
       wires
     - +69.9 (+78.4)
     - +6.1 (+4.1)
     - 68.5
     - 1,369 (272)
     - 8.9%
     - 20,233

r1 met setup with room: the repair took the failing classes of the starting
point from -24.9 ps to met, by threshold swaps and sizing on the AR ready and
walker state cones, and sign-off read +71.9 ps at SS. Three things failed or
came close. Sign-off's electrical check failed on the slew of 24 scan
enables (0.337 ns against 0.32 at SS, ``u_reply.hold[1][57]`` and walker 19's
``partial_line``), whose leaf buffers drive 32 flip-flops in the order of the
first stitch; the incremental placement after the stitch had moved them up to
78 um apart. The own skew check read 71.4 ps at SS against the 72 ps goal,
63.9 ps on the rising edge and 71.4 ps on the falling one: the latest leaves
are driven by BUFx24, whose falling edge comes 6.7 ps after its rising one on
average (0.5 ps for BUFx6f), and the balance read the rising edge alone.
Power was 54.5 mW against the 55.0 mW target; of the 30.95 mW of standard
cells the clock tree took 7.52 mW, 1.1 mW over release 1.2's scaled to
1,000 MHz, because the tree builder had clustered this placement's leaves 13
to 16 registers a leaf (715 leaf buffers, 818 in the tree) where release 1.2
had 28 to 32 (441 and 500).

r2 split every scan enable leaf wider than 40 um by place (69 leaves added)
and balanced on each register's later edge. Electrical passed and the skew
fell to 65.3 ps, but the balance delayed 209 groups in place of 87, the scan
hold buffers rose to 285 against the goal of 300, SLVT to 12.1%, and sign-off
read hold at +2.3 ps at FF, on the data SRAMs' write data, where the flow read
+6.0 ps. A second run of r2 gave the same database.

r3 tried the other way to the skew, a narrower window on the rising edge. It
left the falling-edge skew at 71.3 ps, since the spread comes from the late
leaves' own edge and not from the window, and was set aside.

r4 bounded the leaf clusters (30 registers within 60 um): 525 tree buffers
and 462 leaves, the tree stage's balance delayed 56 groups and the routed
rounds 217, skew 68.5 ps, SLVT 8.9%. Sign-off read +77.0 ps of setup and
+3.3 ps of hold at FF, again at a data SRAM's write data.

r5 added 4 ps of hold uncertainty at the SRAM clock pins in the repair round
on extracted wires (65 more hold buffers). Sign-off read hold at +4.1 ps at
FF, now on a register (walker 4's ``table_base[29]``), +12.5 ps at SS and
+9.6 ps at TT; setup +78.4 ps at SS; electrical 13 of 13; power 54.3 mW
(standard cells 30.77 mW, of which the clock tree 7.17 mW). r5 is the flow
of the first release run.

The clock checks of the sign-off runs on r1 to r4 were stopped before they
ended, since the check takes about an hour; slack, electrical, power and drop
were read from the same runs. The clock check was first read whole in the
release run.

What failed on the way
======================

The first bench run of the 1,000 MHz configuration, at ``clk`` 1.000 ns,
failed two runs with no verdict:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 2455 s
         fail run/test=snoop: no verdict after 10 minutes
         fail run/test=abort: no verdict after 10 minutes

Both runs write a root register in a window of cycles, and the locked
testbench searches for an APB start whose request reaches the core clear of
the ``clk`` edges, one APB period (10 ns) at a time. At 1.000 ns every
candidate has the same phase, so the search never ends. The run's figures
were 955 misses, lines and replies per 1,000 cycles. This was read only after
the first release run had started (commit ``71c514e``), which was stopped at
its sign-off step; its layout had been built and was byte for byte that of
trial r5. The 1,000 MHz configuration's design file now gives ``clk`` at
0.995 ns for the bench, where the bench passes 16 of 16 items (956, 956, 956)
and the virus's power is read at 1,005 MHz. The testbench stays as locked,
and the limit is listed in the README.

First release run
=================

The first release run of 1.3 was one ``make signoff`` on a clean clone of
``c5cfe73`` beside the lock. Its layout was byte for byte that of trial r5.
Both sign-off runs failed:

.. code-block:: text

   FAIL     signoff-1000 (4939 s)
   FAIL  gatesim      22 of 24 items passed, 745 s
         fail synth/test=reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
         ERROR reset cycle 27757: m_axi_arvalid fell while m_axi_arready was low
         fail final/test=reset: fails from seed1, seed2, seed3, ones: ...
   FAIL  goals        8 of 9 items passed, 0 s
         fail die_area_um2/max: 35605 (at most 35284)
   SIGNOFF FAIL ptw_1000 (not signed off): 26 passed; failed: gatesim, goals

The 850 MHz configuration's run printed the same gate-level failures and the
same goal failure (the die area limit is in both locked files), and was
stopped in its clock check once both causes were known, as were the own
checks after it. Every other check that the two runs finished passed: slack
42 of 42 in each, electrical 13 of 13, DRC, LVS, equivalence, the RTL
comparison, the bench, power (54.46 mW at the 1,000 MHz grade) and drop.

Die area. The floorplan derived the rows from the synthesized area at the
starting utilization. The synthesis at 1.000 ns gives 8,654 um2 of cells
against 8,631 um2 at 1.176 ns, which rounds to 434 rows in place of 432, so
the die came out 298.35 x 119.34 um against the frozen 297.0 x 118.8 um. The
project's floorplan check held the ratio and the utilization, not the
outline itself, so CI passed it. The floorplan now takes the frozen rows from
the settings and reports the netlist's, and the floorplan check holds the die
to 297.0 x 118.8 um; on the first release run's placement it fails:

.. code-block:: text

   FAIL  die 298.350 x 119.340 um is the frozen outline, 297.0 x 118.8 um
   FAIL  die height 119.340 um is the setting's 432 rows and margins, 118.800 um

Gate-level reset run. The bench's reset run ends with a case in which
``test_mode`` is high, ``presetn`` falls for three APB cycles and the core
reset starts 12 ns after it rises: through the reset bypass the APB domain is
out of reset by then and an offered AR must stay. In the sign-off command's
netlist simulation the AR is withdrawn from every start, on the synthesized
netlist at 0.995 and 1.176 ns (the two configurations) and on the final one
at every clock period tried (0.99, 0.995, 1.0 and 1.176 ns). A copy of that compiled bench with three lines of printing
added shows the cause at the gate ``_075790_``, a NAND of ``test_mode`` and
``presetn`` written in the flattened netlist as
``assign n_so27153 = (~n_so7 | ~n_so5)``:

.. code-block:: text

   DBG t=27638500 +6 apbq=1 meta=1 nand=1 and=1 arvalid=1 so7=1 so5=1 tmport=1

Both inputs read 1 and the output reads 1, so the bypass never opens and the
synchronizer keeps the APB reset in the core domain. The same bench passes on
the RTL and on release 1.2's netlist, whose bypass is one AO21 cell. The
project's simulator passes the reset run on the synthesized netlist and on
the final netlist of the same layout (``make reset-netlist``), and fails it,
as it must, once ``test_mode`` is cut from the netlist (``make
check-cases-reset``). The four items stand in the pending list with reasons
that start with 'tool:', and the reset run on both netlists joins ``make
signoff`` in their place. The design is not changed to step round the fault.

Trials on the frozen outline
============================

r6 is the flow of ``d6e49a1``: the frozen outline of 432 rows, from
synthesis on, otherwise as r5. The outline is release 1.2's, so the core is
0.54 um shorter and 1.35 um narrower than in r5, and the tree, the balance
and the repairs land differently: the tree stage delayed 199 groups and the
rounds on extracted wires 94 more, the flow ended at +25.3 ps of setup and
+6.1 ps of hold, skew 69.3 ps at SS, SLVT 3.9% and 1,117 hold buffers (183 at
scan inputs). One whole run of the 1,000 MHz configuration on r6, in 92 minutes,
gave SIGNOFF FAIL with 26 checks passed, the clock, SDC, constraint and
exception checks among them (16, 23, 19 and 3 items), gate-level simulation
open on the pending rows, the hold goal failed (+2.6 ps against +3 ps), and
the record check in error, since ``runs/signoff.csv`` has no row of the
1,000 MHz configuration until a run with ``--record``; the 850 MHz configuration's slack, electrical, power and drop
checks passed on r6 (+203.7 ps of setup, 46.39 mW), and its goal check, run
with them, could not judge the bench figures, which such a run does not
measure. Sign-off read hold at +2.6 ps at FF, on ``u_fabric.slot1_data[285]``, whose
input comes from ``m_axi_rdata`` through its port buffer, where the flow read
+6.1 ps.

r7 repaired hold on extracted wires to 9 ps everywhere. The flow read +9.1 ps
of hold, but the hold buffers at scan inputs rose to 320 against the goal of
300, since every scan hop was padded by 3 ps more, and r7 was set aside.

r8 keeps the 6 ps margin and adds 4 ps of hold uncertainty in that round at
the clock pins of the 1,886 registers and clock gates that an input port
reaches, as r5 did at the SRAM clock pins. The flow read +6.2 ps of hold and
+25.3 ps of setup, skew 69.6 ps at SS, SLVT 3.9%, 1,186 hold buffers (210 at
scan inputs).
Sign-off read r8 with the 1,000 MHz configuration's slack, electrical,
power, drop, placement and size checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 668 s
   PASS  slack        42 of 42 items passed, 670 s
   PASS  power        4 of 4 items passed, 826 s
   figures: power_mw=54.607 period_ns=1 setup_slack_ns=0.027143 hold_slack_ns=0.00426
   figures: synth_cells=59427 die_area_um2=35284 core_area_um2=34390 cell_area_um2=10770

Hold is +4.3 ps at FF (``u_fabric.fill_slot_entries[40]``), +8.4 ps at TT
and +6.9 ps at SS; functional setup +27.1 ps at SS, +151.6 ps at TT and
+189.1 ps at FF; shift mode +125.7 ps at SS. The drop at the virus's power is
1.90% on VDD and 1.47% on VSS (``ir1000_VDD.png``, ``ir1000_VSS.png``), the
highest regions at x 250 to 275 um for VDD and 200 to 225 um for VSS, in the
south 25 um over the R data path. Power is 54.61 mW: 23.55 mW of SRAM, and of
the 31.03 mW of cells, registers 12.42, clock tree 7.83, hold buffers 0.44,
repair and port buffers 4.85 and other logic 5.48 mW. The routing check of
the same run was killed by the machine at 262 s while three sign-off runs
shared its memory; it passed on r6 and on the first release run.

Second release run
==================

The second release run of 1.3 was one ``make signoff`` on a clean clone of
``5354398`` beside the lock, on a machine that had not built the design
before. Its layout gave trial r8's figures in every own check: skew with
derates 69.6, 61.2 and 57.5 ps at SS, TT and FF, SLVT 3.9% of 70,504 cells,
1,186 hold buffers with 210 at scan inputs; the flow's last timing read
+25.25 ps of setup and +6.16 ps of hold. Every own check passed on it (scan
shift through every chain of the final netlist, the floorplan and placement
check, four-state, virus activity, the timing model comparison, and the reset
run in the project's simulator on the synthesized and the final netlists),
run beside the 1,000 MHz configuration's sign-off run, which ended OPEN:

.. code-block:: text

   PASS     signoff-1000 (5976 s)
   PASS  lock 3/3, size 2/2, structure 7/7, design 14/14, placement 4/4,
         bench 16/16, coverage 3/3, grid 7/7, crossings 8/8, macros 19/19,
         equiv 6/6, lvs 7/7, electrical 13/13, parasitics 3/3, slack 42/42,
         corners 11/11, rtl 6/6, power 4/4, drc 3/3, mutants 2/2, ir 2/2,
         routing 6/6, clocks 16/16, sdc 23/23, exceptions 3/3,
         constrained 19/19, goals 9/9
   OPEN  gatesim      22 of 24 items passed, 1045 s
         fail final/test=reset: ... ERROR reset cycle 28500: m_axi_arvalid fell
         while m_axi_arready was low [open: tool: ...]
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ptw_1000 (not signed off): 27 passed; open: gatesim;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (report.json of that run, now the ``ptw_1000`` rows of
runs/signoff.csv): functional setup +27.1 ps at SS, +151.6 at TT and +189.1
at FF; shift +125.7, +193.1 and +231.7 ps; hold +6.9, +8.4 and +4.3 ps at
SS, TT and FF in both modes; cell area 10,769.5 um2; die 35,283.6 um2; power
54.61 mW (clock 7.83, registers 12.42, logic 10.78, SRAMs 23.58, leakage
0.12); drop 1.90%; wire 807,861 um. These equal trial r8's, and every goal of
the grade passes. The routing check, which ran out of memory in trial r8's
partial run, passes. The 850 MHz configuration's run had started and had not
ended when the run was stopped, so the release run of 1.3 is still to be made
whole.

The gate-level reset fault was tried again with sign-off command 1.6d: an
``--only gatesim`` run on the synthesized netlist of ``5354398`` fails the
bypass case at reset cycle 27757, as before, and the whole run fails it on
the final netlist at cycle 28500. The four 'tool:' rows stay.

In this run the own checks were started by hand with their make targets
beside the sign-off run, and ended 45 minutes after the layout, well inside
that run's 100 minutes. ``make signoff`` (``5ce703a``) now runs them so
itself, since the sign-off runs do not read their results, and lists each of
them before their count as one step.

Release run
===========

The release run of 1.3 was one ``make signoff`` on a clean clone of
``0ff9ab8`` beside the lock, on a machine that had not built the design
before, with ``build`` a link to an empty folder. It took 2 h 59 min on 15
cores and every step passed (``make signoff``'s own count: 7 of 7, and the
own checks 15 of 15):

.. code-block:: text

   PASS     layout (375 s)
   PASS     views (89 s)
   PASS     macro-libs (0 s)
   PASS     signoff-1000 (4414 s)
   PASS     signoff-850 (5830 s)
   PASS     ir-maps (8 s)
   PASS     own-checks (0 s)
   PASS     four-state, virus-macros, scan-shift, clock-skew, vt-mix,
            hold-buffers, model-compare, check-placed, reset-synth (662 s),
            reset-final (1027 s), check-cases, check-backend-cases,
            check-cases-sim, check-cases-hold, check-cases-reset
   own-checks: 15 passed, 0 failed, 0 pending
   signoff: 7 passed, 0 failed, 0 pending

A sign-off step passes when the command exits 0, which it does for SIGNOFF
OPEN too; the verdicts of the two configurations are:

.. code-block:: text

   signoff-1000: 27 passed (lock 3/3, size 2/2, structure 7/7, design 14/14,
         placement 4/4, bench 16/16, coverage 3/3, grid 7/7, crossings 8/8,
         macros 19/19, equiv 6/6, rtl 6/6, electrical 13/13, parasitics 3/3,
         corners 11/11, slack 42/42, lvs 7/7, power 4/4, drc 3/3, mutants 2/2,
         routing 6/6, ir 2/2, exceptions 3/3, constrained 19/19, clocks 16/16,
         sdc 23/23, goals 9/9)
   OPEN  gatesim      22 of 24 items passed, 801 s
         fail synth/test=reset: ... ERROR reset cycle 27757: m_axi_arvalid fell
         while m_axi_arready was low [open: tool: ...]
         fail final/test=reset: ... ERROR reset cycle 28500 ... [open: tool: ...]
   SIGNOFF OPEN ptw_1000 (not signed off): 27 passed; open: gatesim;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff-850: the same 27 checks passed, goals 5/5
   OPEN  gatesim      22 of 24 items passed, 737 s
         fail synth/test=reset: ... ERROR reset cycle 26910 ... [open: tool: ...]
         fail final/test=reset: ... ERROR reset cycle 25898 ... [open: tool: ...]
   SIGNOFF OPEN ptw (not signed off): 27 passed; open: gatesim;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Both configurations are open only by the four 'tool:' rows of
``signoff/pending``: the sign-off command 1.6d's netlist simulation fails the
reset run's bypass case on both netlists in both configurations, as in the
earlier release runs, and the project's simulator passes the same run on both
netlists (reset-synth and reset-final above). Release 1.3 is therefore built
but not signed off.

The layout equals trial r8's and the second release run's by every figure:
the flow's last timing read +25.25 ps of setup and +6.16 ps of hold; skew
with derates 69.6, 61.2 and 57.5 ps at SS, TT and FF (42.9, 40.7 and 40.5 ps
without derates); SLVT 2,781 of 70,504 cells (3.9%); 1,186 hold buffers, of
them 210 at scan inputs, 578 at register inputs, 298 at SRAM inputs and 100
at logic gates. The drop maps that ``make ir-maps`` drew from the 1,000 MHz
run are byte for byte ``ir1000_VDD.png`` and ``ir1000_VSS.png``, and the
layout picture that ``make routed-image`` drew from its final database equals
``ptw_routed.png`` pixel for pixel.

The 850 MHz configuration's run took 97 minutes, 24 more than the 1,000 MHz
one: its constraint audits at SS ran 86 minutes against 63 at 1,000 MHz.
Their logs hold STA-1010 (no common period of ``clk`` and ``pclk``, which
are 1.176 and 10 ns apart there) up to the timer's limit of 1,000 messages;
the 1,000 MHz audits print none. Its figures
(report.json, now the ``ptw`` rows of runs/signoff.csv): functional setup
+203.1, +318.2 and +365.1 ps at SS, TT and FF; shift +301.7, +369.1 and
+407.7 ps; hold +6.9, +8.4 and +4.3 ps at SS, TT and FF in both modes; power
46.40 mW (clock 6.63, registers 10.53, logic 9.20, SRAMs 20.03, leakage
0.12); drop 1.61% on VDD and 1.25% on VSS; throughput 952, 953 and 952. The
1,000 MHz configuration's figures equal the second release run's (section
Second release run), and its ``ptw_1000`` rows of runs/signoff.csv are
unchanged.

Before and after
================

Release 1.2 is its release run at 850 MHz (``a9450d9``). Release 1.3 is the
release run of ``0ff9ab8`` (section Release run): the same layout judged by
the 1,000 MHz and by the 850 MHz configuration, with the own checks on it.
Power by group is ``scripts/power_groups.py`` on each run's power table.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.2, 850 MHz
     - 1.3, 1,000 MHz
     - 1.3, 850 MHz
   * - setup, func SS / TT / FF (ps)
     - +152.3 / +270.0 / +323.3
     - +27.1 / +151.6 / +189.1
     - +203.1 / +318.2 / +365.1
   * - setup, shift SS / TT / FF (ps)
     - +89.4 at SS
     - +125.7 / +193.1 / +231.7
     - +301.7 / +369.1 / +407.7
   * - hold, FF / TT / SS (ps), both modes
     - +1.5 / +6.6 / +6.5
     - +4.3 / +8.4 / +6.9
     - +4.3 / +8.4 / +6.9
   * - skew with derates, SS / TT / FF (ps)
     - 65.8 / 50.2 / 44.0
     - 69.6 / 61.2 / 57.5
     - the same layout
   * - SLVT share
     - 9.9% of 69,292
     - 3.9% of 70,504
     - the same layout
   * - cell area (um2)
     - 10,581
     - 10,770
     - 10,770
   * - hold buffers (at scan inputs)
     - 1,046 (65)
     - 1,186 (210)
     - the same layout
   * - power at the virus's activity (mW)
     - 44.90
     - 54.61
     - 46.40
   * - power by group: registers, clock tree, hold, repair and port, other logic, SRAMs (mW)
     - 10.45, 5.42, 0.43, 3.99, 4.59, 20.02
     - 12.42, 7.83, 0.44, 4.85, 5.48, 23.58
     - 10.53, 6.63, 0.38, 4.15, 4.68, 20.03
   * - drop VDD / VSS
     - 1.59% / 1.25%
     - 1.90% / 1.47%
     - 1.61% / 1.25%
   * - wire length (um)
     - 783,633
     - 807,861
     - 807,861

Worst paths. In release 1.2 the worst functional setup path at SS ran from
the input ``m_axi_arready`` to walker 14's ``state[0]``, and the worst hold at
FF was at the data SRAMs' write data. In release 1.3 the worst functional
setup path at SS, in both grades, runs from walker 10's ``state[0]`` through
the AR request's arbitration (a chain of AND gates) and the address mux (an
AO22) to ``u_fabric.m_axi_araddr[43]``, 17 cells (+27.1 ps at 1,000 MHz,
+203.1 ps at 850 MHz); trial r8's report named walker 1's ``walk_level[1]``
to ``m_axi_araddr[7]``, now 1.4 ps behind it at 1,000 MHz. The worst shift
path is the feed-through from ``rst_n`` to ``snp_ready``, and the worst hold
at FF runs from ``u_reply.slot_entries[3][36]`` to
``u_fabric.fill_slot_entries[40]`` (+4.3 ps), with ``scan_in[7]`` to walker
18's ``fetch_place_q[2]`` next (+4.5 ps).

Against the targets
===================

On the release run every target of the grade is met: functional setup
+27.1 ps against +10 and slack met in every mode and corner of both grades,
hold +4.3 ps against +3, cell area 10,770 against 11,600 um2, power 54.61
against 55.0 mW, skew 69.6 ps against 72 ps at SS and 61.2 and 57.5 ps against
80 ps, 1,186 hold buffers with 210 at scan inputs against 2,000 and 300, SLVT
3.9% against 35%. Every limit of both locked files passes except the
netlist simulation's reset run, which stands in ``signoff/pending`` as a fault
of the sign-off command. Both verdicts are SIGNOFF OPEN, so release 1.3 is
built by ``0ff9ab8`` but not signed off.
