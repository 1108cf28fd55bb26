=============================
Reset handshake repair (1.4)
=============================

Release 1.4 mends two handshake faults of release 1.3 at a core reset and lays
the block out again from the mended RTL in the same outline and floorplan. It
is judged in both grades, as release 1.3 was.

Faults and mends
================

Snoop taken while ``snp_ready`` was low. The snoop filter loaded S1 from
``snp_valid`` and its own ready flip-flop. The port's ``snp_ready`` is that
flip-flop gated by the core reset, which asserts before the flip-flop clears,
so a snoop offered in the cycle in which ``rst_n`` fell entered S1 at the next
edge, although the port had not taken it. The S1 to S4 stages have no reset,
so it was acked four cycles later inside the reset, and again after it was
taken after the reset. S1 now loads only with the core reset low. The miss
intake and the R skid buffer load with their own ready flip-flops in the same
way, but their entry flags clear at that edge, so no transfer is taken there.

Register answer reloaded during an APB capture. A core reset cleared the
acknowledge of the register handshake while the request was still up, and
the core then answered the same request again with ``core_error`` = 1 and
``core_rdata`` = 0. After a reset of 2 ``clk`` cycles the acknowledge was low
for about 4 ns, less than a ``pclk`` period, so the APB side could take the
data in the cycle in which they changed. The core now keeps its answer, with
its data, up through a core reset until the APB side drops the request, and
the APB side takes an answer it has seen ahead of the core-reset status.

Tests
=====

The testbench's reset run offers a snoop and a miss in the cycle in which
``rst_n`` falls, at ten points of that cycle and with the reset held 2, 5 and
10 cycles, and reads ``ROOT[1]`` across a core reset of 2 ``clk`` cycles whose
start is swept in 250 ps steps over the access. Before the mend the first
failed in all 30 cases (a second ack from inside the reset) and the second in
62 of 241 (``apb_pslverr`` for a read already answered); the miss cases pass
before and after. ``make regs-answer`` probes the register unit alone, with
both reset synchronizers, and fails on any change of ``core_rdata`` or
``core_error`` between the acknowledge and the end of the access: 92 of its
141 single-reset cases changed the data before the mend, and none after. Its
160 cases with a second reset while the first one's status is still returning
all end. Its two bad inputs (the unit before the mend, and one that lets the
reset status go ahead of a seen answer) fail as they must.

Targets
=======

The targets are those of release 1.3, set before the layout runs of this
release: every limit of both grades' locked files, and the goals of the
1,000 MHz configuration (functional setup at SS at least +10 ps, hold at least
+3 ps at every corner, cell area at most 11,600 um2, power at the virus's
activity at most 55.0 mW), with the own checks' bounds (skew with derates at
most 72 ps at SS and 80 ps at every corner, at most 2,000 hold buffers and 300
of them at scan inputs, the SLVT share reported against 35%).

Layout runs
===========

Each trial ran the flow with eight threads from the mended RTL, and sign-off
read it with the 1,000 MHz configuration's slack, electrical and power checks;
the own skew and hold buffer checks ran on the same layout.

t1 is release 1.3's flow unchanged. Sign-off failed the electrical check on
four scan enable pins under one BUFx2 that setup repair had left driving
eight enable buffers, and power missed the goal:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst rebuffer24/A 0.3235 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=55.523 period_ns=1 setup_slack_ns=0.032654 hold_slack_ns=0.004296

The cells took 31.96 mW, the clock tree 8.79 mW of it against 7.83 mW in
release 1.3. The placement had put the register unit in the south-east
corner, about 150 um from the APB pins (release 1.3's sat under them), the
``clk`` tree had 7 to 8 levels against 5 to 6, and the balance delayed 312
groups on the placement and 397 on the routes (199 and 293 in release 1.3),
709 delay buffers of 3.8 uW each. Skew with derates was 71.5 ps at SS.

t2 sizes every scan enable buffer below BUFx4 up to BUFx4 in the first routed
round (17 buffers), since the router's timer reads the slew under a weak
buffer at about half of sign-off's. Electrical passed in every later trial.

t3 fenced the register unit under the APB pins. The trees were 5 to 6 levels
deep again, but the fence moved the registers that the clock gates serve, the
gate copies rose from 528 to 630 and the delay buffers to 889: power 56.73 mW
(clock tree 9.70 mW), setup +48.9 ps and hold +3.9 ps. It was set aside.

t4 let the balance first resize the driver of the latest group (a gate copy's
root buffer from BUFx24 to BUFx6f or BUFx12f) and make the leaf buffer or
gate of an early group smaller where that reached the window. Five drivers
brought the latest register from 333.9 to 331.4 ps and the tree stage's
delays fell from 312 to 212, but the routed rounds added 409, and smaller
leaves slew more: power 55.33 mW, skew 75.4 ps at SS and hold +0.2 ps. It was
set aside. With the smaller leaves alone the global route ended with 2 gcell
edges over capacity.

t5 took the smallest delay cell that brings a group into the window at both
balances; the global route ended with one gcell edge over capacity at the
north edge, and the run stopped there. t6 takes it on the extracted routes
alone, where the arrival is read from the wires (192 BUFx2, 121 BUFx3 and 117
BUFx6f): power 55.01 mW, setup +36.8 ps, skew 72.0 ps, but hold +1.7 ps at
FF on ``scan_in[6]`` to the first register of a chain, where the flow read
+6.1 ps.

The flow's hold on input ports reads above sign-off's because the port
budgets count from the register nearest the mean clock arrival when the
constraints are read: the routed rounds read them before their balance and
sign-off on the final tree. On t6, reading the constraints again on the final
layout moved ``snp_data[30]`` from +2.5 to +8.2 ps. t7 gives the registers
that capture ``scan_in`` the extra hold uncertainty of the other input
ports: hold +4.9 ps, power 55.008 mW, skew 72.0 ps, 247 hold buffers at scan
inputs. Raising that uncertainty from 4 to 8 ps instead held hold at +4.9 ps
but took the scan input buffers to 347 and the skew to 72.5 ps.

t8 adds power recovery from the spare setup slack (``repair_timing
-recover_power``) in the first routed round, ahead of its repairs, with the
scan enable's tree kept. SLVT fell from 12.0% to 6.2%, and every target is
met:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=54.639 period_ns=1 setup_slack_ns=0.027973 hold_slack_ns=0.005215

Of the 31.07 mW of cells the registers take 12.41, the clock tree 8.27, hold
buffers 0.50, repair and port buffers 4.57 and other logic 5.32 mW. Skew with
derates is 71.5 ps at SS (59.3 and 55.4 ps at TT and FF), 1,245 hold buffers
(250 at scan inputs). t8 is the flow of the release run.

Release run
===========

The release run of 1.4 was one ``make signoff`` on a clean clone of
``6865832`` beside the lock, with ``build`` a link to an empty folder. It
took 88 min 43 s on 15 cores and every step passed (``make signoff``'s own
count: 7 of 7, and the own checks 17 of 17):

.. code-block:: text

   PASS     layout (258 s)
   PASS     views (40 s)
   PASS     signoff-1000 (2556 s)
   PASS     signoff-850 (2467 s)
   PASS     ir-maps (3 s)
   PASS     own-checks: four-state, virus-macros, regs-answer, scan-shift,
            clock-skew, vt-mix, hold-buffers, model-compare, check-placed,
            reset-synth (401 s), reset-final (947 s), check-cases,
            check-backend-cases, check-cases-sim, check-cases-hold,
            check-cases-reset, check-cases-regs
   own-checks: 17 passed, 0 failed, 0 pending

The verdicts of the two configurations:

.. code-block:: text

   signoff-1000: 27 passed, goals 9/9
   OPEN  gatesim      22 of 24 items passed, 458 s
         fail synth/test=reset: ... ERROR reset cycle 75357: m_axi_arvalid fell
         while m_axi_arready was low [open: tool: ...]
         fail final/test=reset: ... ERROR reset cycle 79434 ... [open: tool: ...]
   figures: power_mw=54.639 setup_slack_ns=0.027973 hold_slack_ns=0.005215
   SIGNOFF OPEN ptw_1000 (not signed off): 27 passed; open: gatesim

   signoff-850: 27 passed, goals 5/5
   OPEN  gatesim      22 of 24 items passed, 415 s
         fail synth/test=reset: ... ERROR reset cycle 69835 ... [open: tool: ...]
         fail final/test=reset: ... ERROR reset cycle 68169 ... [open: tool: ...]
   figures: power_mw=46.419 setup_slack_ns=0.183332 hold_slack_ns=0.005215
   SIGNOFF OPEN ptw (not signed off): 27 passed; open: gatesim

Each netlist of each configuration fails the reset run's bypass case alone,
with the same two errors as release 1.3's netlists (an AR withdrawn with
``test_mode`` high, 12 ns after ``presetn`` rose); the new reset edge cases
pass on both netlists in the command's netlist simulation. The fault was not
traced again in the new netlists. The project's simulator passes the whole
reset run on both (reset-synth and reset-final). Release 1.4 is therefore
built but not signed off.

The layout equals trial t8's by every figure. Worst functional setup at SS is
the crossing from ``u_regs.hold_addr[7]`` to ``u_regs.core_rdata[20]``
against its one-period bound; worst hold at FF is a scan hop from
``u_reply.slot_entries[3][108]`` to ``u_reply.slot_entries[2][109]``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``0ff9ab8``)
     - release 1.4 (``6865832``)
   * - synthesized cells
     - 59,427
     - 59,514
   * - setup, func SS / TT / FF at 1,000 MHz
     - +27.1 / +151.6 / +189.1 ps
     - +28.0 / +128.3 / +177.9 ps
   * - setup, shift SS
     - +125.7 ps
     - +82.7 ps
   * - setup, func SS at 850 MHz
     - +203.1 ps
     - +183.3 ps
   * - hold FF / TT / SS
     - +4.3 / +8.4 / +6.9 ps
     - +5.2 / +9.7 / +8.1 ps
   * - cell area
     - 10,770 um2
     - 10,703 um2
   * - power, 1,000 / 850 MHz
     - 54.61 / 46.40 mW
     - 54.64 / 46.42 mW
   * - clock tree power at 1,000 MHz
     - 7.83 mW
     - 8.27 mW
   * - drop VDD / VSS at 1,000 MHz
     - 1.90% / 1.47%
     - 1.93% / 1.33%
   * - drop VDD / VSS at 850 MHz
     - 1.61% / 1.25%
     - 1.64% / 1.13%
   * - skew with derates SS / TT / FF
     - 69.6 / 61.2 / 57.5 ps
     - 71.5 / 59.3 / 55.4 ps
   * - hold buffers (at scan inputs)
     - 1,186 (210)
     - 1,245 (250)
   * - SLVT
     - 3.9% of 70,504
     - 6.2% of 71,122
   * - wire length
     - 807,861 um
     - 819,372 um

The drop maps (``ir_VDD.png``, ``ir_VSS.png``) and the layout picture
(``ptw_routed.png``) come from this run. The 850 MHz run took 41 minutes this
time, against 97 in release 1.3's release run, with the same constraints.
CI (``.ci/run``) passed 14 of 14 steps on a clean clone of the same commit
with an empty home folder, beside the release run.

Not run or not checked: the fault of the command's netlist simulation was
not traced on the new netlists; the testbench offers no R beat at the core
reset's edge; the register probe runs one phase relation of the clocks and
one reset length.
