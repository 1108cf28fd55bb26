=============================
Loure-PTW integration notes
=============================

Loure-PTW is delivered as one hard block, ``ptw``, placed flat with its nine
SRAMs inside. Its outline is a 2.5:1 rectangle of 297.0 x 118.8 um with the
long side south, fixed at RTL freeze (Loure-PTW specification, section
Floorplan). The wide interfaces leave the south edge towards the fabric and the
L2 TLBs. APB, clocks, resets and scan leave the north edge. The block uses M1 to
M7 for signals and M8 and M9 for its power mesh, and takes its supply from
bumps over it. Port behaviour is given in Loure-PTW interface.

Releases
========

Release 1.0 (commit ``e0605e2``) was signed off by the closing run, one
``make signoff`` on a clean clone of that commit, which gave SIGNOFF PASS with
27 checks passed, and the project's scripted checks all passed on the same
layout. Release 1.1 (commit ``97b3d8b``) is release 1.0 with the install wait
(Loure-PTW specification, section Install wait), made as ECO 1 on the routed
database of release 1.0 (Loure-PTW ECO 1 plan). Its outline, pins, pin order,
macro places, power grid, bumps and port budgets are those of release 1.0, and
no released cell moved. Its views were built by its ECO layout stage in the
same way as release 1.0's, and the abstract check passes on them. Each of the
two releases is rebuilt from its own commit with ``make signoff``.

Release 1.2 (commit ``a9450d9``) is release 1.1's function built from the
mainline RTL, which holds the install wait, with its whole layout made again
by the mainline flow under the Loure-PTW hold, area and power recovery plan.
Its outline, pins, pin order, macro places, power grid, bumps and port budgets
are those of releases 1.0 and 1.1; its cells, clock tree, scan order and
routes are new. Its release run, one ``make signoff`` on a clean clone of that
commit, gave SIGNOFF PASS with 28 checks passed and every scripted check
passing (run record "Hold, area and power recovery", section Release run).

Release 1.3 (commit ``0ff9ab8``), the 1,000 MHz grade (Loure-PTW 1,000 MHz
grade plan), has release 1.2's RTL, and its flow builds the whole layout with
``clk`` at 1.000 ns. Its outline, pins, pin order, macro places, power grid,
bumps and port budgets in absolute time are those of the earlier releases.
The one layout is judged at 1.000 ns and at 1.176 ns, and its views are made
from the 1,000 MHz constraints. Its release run gave SIGNOFF OPEN in both
grades, open only by the sign-off command's netlist simulation of the reset
run, so it is built and not signed off.

Release 1.4 (commit ``6865832``), the mainline, is release 1.3 with two
reset handshake mends in the RTL (a snoop offered as ``rst_n`` falls is not
taken, and the answer to an APB access stays up through a core reset until
the APB side drops the request; Loure-PTW interface, sections Resets and
Collisions). The flow lays it out again from synthesis in the same way and
judges it in both grades, and its outline, pins, pin order, macro places,
power grid, bumps and port budgets are those of release 1.3. It is built and
not signed off for the same reason as release 1.3. The figures in this
document are release 1.2's from its release run, except where a sentence
names the release run of 1.3 (a clean build of ``0ff9ab8``) or of 1.4 (a
clean build of ``6865832``).

Release 1.1's own figures, from the third release run of the run record
"ECO 1: install wait", for a chip that still takes that release:

- Its layout is proved equal to its RTL and gave SIGNOFF PASS with every own
  check. 182 released cells on data paths carry the SLVT cell of the same
  footprint, and pins and places are those of release 1.0.
- Clock skew of the ECO layout with derates: 75.9, 55.6 and 47.9 ps at SS,
  TT and FF, with 298 ps of insertion delay at SS.
- Scan: 12,899 flip-flops; chain 8 has 874 and the chains load in 874 shift
  cycles.
- Worst hold inside the block: +9.2 ps at FF, +14.4 ps at TT and +19.8 ps at
  SS.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - port
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 1.000 ns (1,000 MHz grade), 1.176 ns (850 MHz grade)
     - 10 ns
     - all south ports are timed to it
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk``, times the APB ports and scan chain 15

The block builds its own ``clk`` tree from the north pin, with a skew target of
80 ps inside the block. Over every register and SRAM clock pin, the project's
own check reads 69.3, 61.0 and 57.4 ps of skew at SS, TT and FF with the 5%
derates on trial r6, and 42.7 ps at SS without derates, at an insertion delay
of 288 ps (release 1.2: 65.8, 50.2 and 44.0 ps, and 40.3 ps at 275 ps). The Liberty views count port timing from the clock pins, so
the insertion delay of the block's tree is part of each arc, and they carry the
tree itself as minimum and maximum clock tree path arcs on ``clk``.
The two clocks may be stopped independently, but a reset needs its clock
running (see Resets).

The table gives the ``clk`` arrival at the block's register clock pins (rising
edge) and the worst hold slack between the block's own registers, at each
corner, from trial r6 (``make model-compare`` on its routed layout).
Arrivals count from the pin driven by BUFx2_ASAP7_75t_L, as the constraints
assume. The reference arrival is that of the register from which the port
budgets count, early to late.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 15 15

   * - corner
     - arrival with the 5% derates (ps)
     - arrival without derates (ps)
     - model's clock tree path (ps)
     - reference arrival (ps)
     - worst hold inside (ps)
   * - SS
     - 233.2 to 299.7
     - 245.5 to 285.4
     - 246.7 to 286.8
     - 244.3 to 285.7
     - +7.9
   * - TT
     - 173.5 to 227.9
     - 182.6 to 217.1
     - 184.2 to 218.8
     - 183.2 to 211.6
     - +7.4
   * - FF
     - 137.9 to 188.5
     - 145.2 to 179.5
     - 146.7 to 181.1
     - 148.1 to 170.8
     - +6.1

The chip's tree should clock the registers that face the south ports at the
block's ``clk`` pin arrival plus the reference arrival, so that each port keeps
the budget given in Port budgets. The models' clock tree path arcs carry no
derate and arrive 1.2 to 1.7 ps later than the flat block without derates. The
worst hold inside the block lies on a scan input between two walker
flip-flops at every corner. It is the margin that the block keeps for a
slower clock edge at its pin and for flat timing at the chip, and it must stay
positive there. The 1,000 MHz flow repairs hold on extracted wires to 6 ps,
so this margin is +6.1 ps at FF on trial r6, against +3.2 ps in release 1.2
and +9.8 ps in release 1.0.
``make model-compare`` writes these figures again for any routed layout.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is active
low, is asserted asynchronously and is released inside the block through a
two-flop synchronizer on its own clock. Either reset may be applied alone. The
minimum widths and the ports' behaviour in each reset are given in Loure-PTW
interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n`` alone
     - walks, cached lines, filter entries, miss lists, queues, registers and
       BIST state. ``miss_ready``, ``snp_ready`` and ``m_axi_rready`` fall in the
       cycle in which ``rst_n`` falls, and misses taken before the reset get no
       reply.
     - the acks of snoops taken before the reset, and an offered AR until the
       fabric takes it. APB accesses to core registers end with
       ``apb_pslverr``.
   * - ``presetn`` alone
     - the APB slave and its side of the register handshake. ``apb_pready``,
       ``apb_pslverr`` and ``apb_prdata`` are 0 and the APB inputs are ignored.
     - every ``clk`` port and the core registers
   * - both
     - every flip-flop with a reset. An offered AR is withdrawn without being
       taken.
     - the ARID generation flip-flops, which have no reset

The readies of the miss, snoop and R ports fall in the same cycle as ``rst_n``,
because they are gated by the synchronizer's output. The chip should assert
``rst_n`` from a register on ``clk``, or early enough in a cycle to reach the
neighbours within their input budget, so that the block and its neighbours
agree on the last transfer before the reset.

After a core reset the block takes and drops the beats of reads made before
it, which it tells apart by the generation in ARID. The generation has two
bits, so the fabric must return every read before the fourth core reset
release after its AR. The L2 TLBs get no reply for misses taken before a core
reset, and must drop those misses with the same reset.

Withdrawing an offered AR is allowed by AXI only while the fabric is in reset.
Both resets may therefore be low together only while the fabric's read port is
in reset too, as at power-on, and a reset of the block alone in a running chip
uses ``rst_n`` alone.

The block bounds each reset pin's path to its synchronizer by one core period
(1.000 ns in the 1,000 MHz grade, 1.176 ns in the 850 MHz grade), counted
from the pin without clock latency. That bound is the block's own and
is checked on the block. At the chip, the release of each reset is timed by the
models' recovery arcs on ``clk`` and ``pclk``, which already subtract the
block's clock latency, so no bound that ignores clock latency may be put on a
path into the model.

In functional use ``scan_en`` and ``test_mode`` are tied to 0 and ``scan_in``
may be tied to 0.

Pins
====

The pin order file, ``flow/pin_order``, lists every pin one to a line, west to
east along each edge, and is held fixed. The south edge follows the fabric's
port list. The LEF abstract must match this file in names, edges and order,
which ``make views`` checks before it completes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - edge
     - group, west to east
     - pins
     - ports
   * - south
     - miss
     - 66
     - ``miss_valid``, ``miss_ready``, ``miss_data[63:0]``
   * - south
     - reply
     - 98
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data[95:0]``
   * - south
     - snoop
     - 59
     - ``snp_valid``, ``snp_ready``, ``snp_data[47:0]``, ``snp_ack_valid``,
       ``snp_ack_id[7:0]``
   * - south
     - AXI read address
     - 74
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr[43:0]``,
       ``m_axi_arid[7:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``,
       ``m_axi_arburst[1:0]``, ``m_axi_arcache[3:0]``, ``m_axi_arprot[2:0]``
   * - south
     - AXI read data
     - 525
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[7:0]``,
       ``m_axi_rresp[1:0]``, ``m_axi_rlast``, ``m_axi_rdata[511:0]`` in the
       fabric's lane interleave
   * - north
     - APB
     - 81
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
   * - north
     - clocks, resets, test
     - 38
     - ``pclk``, ``clk``, ``presetn``, ``rst_n``, ``scan_en``, ``test_mode``,
       then ``scan_in[k]`` and ``scan_out[k]`` in pairs for k = 0 to 15

In the lane interleave, R data pin *p*, counted from the west from 0, carries
``m_axi_rdata`` bit (*p* mod 4) x 128 + *p* / 4 in integer division. The 822
south pins are spread evenly along the south edge on M5. The 119 north pins are
on M5 at a 0.96 um pitch, centred on the north edge. Pins keep clear of the
block's M5 power straps.

Port budgets
============

The block assumes the external delays below, measured from the clock arrival at
its reference register (see Clocks), and keeps its own paths within the
internal budget. The chip's side of each path must fit the external delay.
Every input is assumed driven by BUFx2_ASAP7_75t_L and every output loaded with
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 19 19

   * - ports
     - clock
     - external delay
     - internal budget, 1,000 MHz
     - internal budget, 850 MHz
   * - ``miss_*``
     - ``clk``
     - 590 ps
     - 375 ps
     - 551 ps
   * - ``rsp_*``
     - ``clk``
     - 590 ps
     - 375 ps
     - 551 ps
   * - ``snp_*``
     - ``clk``
     - 640 ps
     - 325 ps
     - 501 ps
   * - ``m_axi_*``
     - ``clk``
     - 470 ps
     - 495 ps
     - 671 ps
   * - ``apb_*``
     - ``pclk``
     - 4,000 ps
     - 5,965 ps
     - 5,965 ps
   * - ``scan_in``, ``scan_out`` (``shift``)
     - both
     - 4,000 ps
     - 5,965 ps
     - 5,965 ps

Outputs come from flip-flops, the readies through an AND with the core reset
state and ``scan_out`` from the last flip-flop of its chain. The south inputs
go into skid buffers or port registers, except ``rsp_ready`` and
``m_axi_arready``, which drive the load enables of the reply and AR output
registers. The resets carry the one-period bound described in Resets and no
hold check.

Scan
====

The block has 16 scan chains. Chains 0 to 14 hold the ``clk`` domain and chain
15 the ``pclk`` domain, so no chain crosses clocks and no lockup latch is
needed. Both clocks shift at 10 ns. ``scan_en`` is 1 while shifting and is the
test enable of the clock gates. ``test_mode`` is held at 1 through scan test and
hands both resets straight to the tester, bypassing the synchronizers, whose
flip-flops are not on a chain. ASAP7's scan flip-flop has only an inverted
output, so a chain may invert its data. The layout orders the core chains again
after the clock tree, by clock leaf and place, so that a chain rarely hops into
a leaf clocked later. Chain lengths come from the layout. In the final netlists
of the release run of 1.2 and of trial r6 they are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - flip-flops each
     - data at ``scan_out``
   * - 0 to 13
     - 854
     - as shifted in
   * - 14
     - 855
     - inverted
   * - 15 (``pclk``)
     - 88
     - as shifted in

The 12,899 scan flip-flops load in 855 shift cycles.

Power and bumps
===============

The block has one supply net, VDD, and one ground net, VSS. VDD is 0.63 V at
the slow corner, 0.70 V at the typical and 0.77 V at the fast. There are no
power switches or level shifters. M9 carries the block's top straps, which the
bumps feed.

The block's drop analysis assumes bumps on a 50 um grid centred on the block,
alternating VDD and VSS in both directions, each feeding the M9 straps of its
net under a 16 um pad. The chip must place its bumps at these positions
relative to the block's origin (its south-west corner), or the drop analysis
must be run again at the chip's positions. ``make signoff-bumps`` writes these
positions from the final layout into the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - bump column x (um)
     - row y = 34.4 um
     - row y = 84.4 um
   * - 23.50
     - VDD
     - VSS
   * - 73.50
     - VSS
     - VDD
   * - 123.50
     - VDD
     - VSS
   * - 173.50
     - VSS
     - VDD
   * - 223.50
     - VDD
     - VSS
   * - 273.50
     - VSS
     - VDD

The static drop limit is 3% per rail at 1.25 times the power-virus power, held
as 2.4% (16.8 mV at 0.70 V) at the virus's power. This budget covers the block's
grid from the bumps down to the cells. The drop in the package and bumps is the
chip's and comes on top. The SRAM power used for the analysis is the
specification's (20.0 mW in all at 850 MHz and 23.55 mW at 1,000 MHz, with an
access on every cycle), not
the macro models' own, and is listed in Loure-PTW specification, section Power.

The sign-off command read the figures below in the release run of 1.2, at the
typical corner over the virus run's activity, with VDD at 0.70 V. They rest on
typical-only SRAM views and the specification's SRAM power, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - power
     - 44.9 mW, of which 20.0 mW SRAM and 5.4 mW clock
   * - static drop, VDD
     - 1.59% (11.10 mV), against 2.4%
   * - static drop, VSS
     - 1.25% (8.76 mV), against 2.4%

In the release run of 1.4 at 1,000 MHz, with the virus run's clock at
0.995 ns, the sign-off command read 54.6 mW, of which 23.57 mW SRAM and
8.3 mW clock, and a drop of 1.93% (13.49 mV) on VDD and 1.33% (9.34 mV) on
VSS. Its 850 MHz configuration read 46.4 mW, of which 20.02 mW SRAM and 7.0 mW clock, and a drop of 1.64% (11.45 mV) on VDD and 1.13% on VSS, on the same layout. Release
1.3's release run read 54.6 mW and 1.90% and 1.47% at 1,000 MHz, and 46.4 mW
and 1.61% and 1.25% at 850 MHz; its maps are kept as ``ir1000_VDD.png`` and
``ir1000_VSS.png``.

The drop map of each rail, drawn to the limit, comes from the release run's
voltage table (``make ir-maps`` after a whole sign-off run) and is kept with
the run records as ``ir_VDD.png`` and ``ir_VSS.png``, from the 1,000 MHz run
of release 1.4. The highest drop of both rails lies in the east half over the
R data path, at x = 250 to 275 um, within 25 um of the south edge for VDD and
50 to 75 um from it for VSS. The worst
regions of release 1.0 are listed in the run record "Power virus drop".

Hand-off views
==============

``make views`` builds the views from the routed block into ``build/views/``, or
into ``views/`` under the folder that ``BUILD`` names, and ``make signoff``
builds them as one of its steps. Each timing model is written in a session of
its own with one corner's libraries, because with several corners loaded the
fast model takes the slow clock-to-output delays. Before it completes,
``make views`` checks that the LEF abstract's pins match the pin order file in
names, edges and order.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - view
     - file
     - written from
     - leaves out
   * - GDS
     - ``ptw.gds``
     - the final DEF, merged with the cells' and macros' layouts (``make gds``,
       copied by ``make views``)
     - metal fill, which the flow does not add
   * - LEF abstract
     - ``ptw.lef``
     - the final database, in the typical session: the outline, 941 signal
       pins on M5, VDD and VSS pins on the M9 straps, and obstructions over the
       whole outline on M1 to M9
     - antenna figures, and any routing track over the block
   * - Liberty
     - ``ptw_ss.lib``, ``ptw_tt.lib``, ``ptw_ff.lib``
     - the final database with its extracted parasitics and the ``func``
       constraints without the driving cell, one corner a session, with the
       SRAMs' typical views at every corner. Setup and hold arcs carry the
       block's 5% derates, and clock-to-output arcs carry none, so the chip's
       derate applies to them.
     - the ``shift`` mode, clock uncertainty, port delays and loads, power,
       the clock reconvergence credit that flat timing gives outputs (5 to
       14 ps in the closing run, see Timing models), the reset pins'
       one-period bound, and arcs on the eighteen pins that are constant or
       reach no register
   * - netlist
     - ``ptw.v``
     - the final database, after fill, with the fill cells removed: scan
       chains, clock tree, hold buffers and tap cells
     - supply connections
   * - SPEF
     - ``ptw.spef``
     - extraction of the final database with coupling capacitance. The kit has
       one set of extraction rules, so this one file serves SS, TT and FF.
     - any corner-specific wire resistance or capacitance
   * - SDC
     - ``ptw_func.sdc``, ``ptw_shift.sdc``
     - each mode's constraints as the routed block reads them at SS with its
       parasitics, in ps and fF. The port delays count from a named reference
       register.
     - the per-corner choice of reference register, which sign-off makes at
       each corner
   * - pin order
     - ``pin_order``
     - a copy of ``flow/pin_order``
     -

The drop maps are not built by ``make views``. They come from a whole sign-off
run, as described in Power and bumps.

Timing models
=============

``make model-compare`` times each corner's Liberty model in a wrapper with the
block's ports and interface constraints against the routed block read flat,
and prints the worst setup and hold slack of every interface at SS, TT and FF.
On trial r6, inputs agree within 1.8 ps at every corner. Outputs read 5.3 to
40.2 ps less slack through the models, the most at the hold of
``m_axi_rready`` at SS. In the closing run of release 1.0, where outputs read
3.8 to 15.9 ps less, the flat block took a clock reconvergence credit of 5.2
to 13.7 ps on these paths, which a model cannot take, so the models err on
the safe side there; without that credit, every output agreed within 2.3 ps.
From the 1,000 MHz grade on, the resets' input delays count from the pin, so
the flat block times a reset's release from the pin with no clock latency,
while the wrapper's input delay counts from a clock that carries the
reference register's latency. The synchronizers' recovery checks therefore
read 170 to 285 ps less slack through the models (safe side), and the
one-period bound on the resets reads 63 to 99 ps more through the models,
which drop the wrapper's clock latency, so it is checked on the block alone
(see Resets).

The comparison was first made on the layout of run trial8, where the causes of
these differences were traced. The run record "Timing models against the routed block
(trial8)" gives them with every interface's figures. The closing layout's
comparison (``make model-compare`` in the closing run) gave differences of the
same kind, with inputs at -1.8 to +1.5 ps, outputs at -15.9 to -3.8 ps and
reset release at +1.1 to +1.5 ps (model less block).

Known limits
============

- The workload run reaches 952 misses, 953 lines and 952 replies per 1,000
  cycles with ``clk`` at 1.176 ns, and 956 of each at 0.995 ns, just above the
  950 target.
- The 1,000 MHz configuration runs the testbench with ``clk`` at 0.995 ns,
  because at exactly 1.000 ns the testbench's search for an APB start clear
  of the ``clk`` edges never ends (Loure-PTW 1,000 MHz grade plan, section
  Constraints). Its power is therefore read at 1,005 MHz.
- The project's skew check keeps 8.5 ps of margin to the 80 ps limit and
  0.5 ps to the 72 ps goal at SS in the release run of 1.4 (71.5 ps). The
  balance reads each register's later edge, and the latest leaves are driven
  by buffers whose falling edge comes about 7 ps after the rising one.
- Hold keeps +5.2 ps at FF at sign-off in the release run of 1.4, and the
  timing model comparison reads +6.1 ps inside the block at FF on that run's
  layout.
- The sign-off command's netlist simulation fails the reset run's bypass case
  on the netlists of releases 1.3 and 1.4, reading a NAND of ``test_mode``
  and ``presetn`` as 1 with both inputs at 1 (traced on release 1.3's); the
  project's simulator passes the run on the same netlists (``make
  reset-netlist``).
- SRAM timing and power rest on typical-only views, so the SS and FF models,
  the power and the drop are estimates at every path through a macro.
- A lookup of a line that waits in the install buffer parks until that
  install is written or dropped, for at most 128 cycles (Loure-PTW
  specification, section Install wait). A read decided before the line's fill
  can still reach the fabric after it, and the fabric then sees an occasional
  duplicate read, never wrong data. Release 1.0 did not wait, so a follower
  that counted a level its leader had already passed could read that line a
  second time (Design review, A21).
- A snoop can abort a walk that never used the snooped line: a walk allocated
  while the snoop is in S1 or S2, because of the walker's previous walk, and a
  walk that only shares PA[21:6] with a line it consumed. The walk restarts and
  its lines are read again, and no reply is wrong (Loure-PTW specification,
  section Abort).
- One mutant survives, and it is proved equivalent (Loure-PTW specification,
  section Verification, Mutants). The protocol models run with input budgets
  and do not check livelock (Protocol models).
