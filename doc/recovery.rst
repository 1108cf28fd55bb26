==============================================
Loure-PTW hold, area and power recovery plan
==============================================

Release 1.2 is release 1.1's function built from one RTL, with ECO 1 folded
into the sources, and laid out again by the flow. The rebuild is used to take
back the area and power that hold repair costs and the setup and skew margin
that ECO 1 used up. The function, the constraints, the floorplan and every
limit of the specification stay as they are.

Starting point
==============

The layout of release 1.0 holds 6,083 hold buffers (3,735 BUFx2 and 2,348
BUFx4, 512 um2, 4.7% of the cell area, 1.22 mW of the 46.2 mW at the virus's
activity). The ECO 1 layout keeps the same buffers. The counts below come
from the project's hold buffer check on the final netlist of release 1.0, which
follows each chain of hold buffers, and any port buffer behind it, to the pin
where it ends.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
   * - scan input (SI)
     - 2,877
   * - flip-flop D input
     - 1,878
   * - logic gate input
     - 1,157
   * - SRAM input and other pins
     - 171

The same flow on the folded RTL, unchanged, gives 6,862 (2,978, 2,273,
1,452 and 159): 3,990 at the clock tree repair, 1,647 at the global route
and 1,225 in the two repair rounds on extracted wires.

Causes
======

The causes were read from the database of release 1.0 after the clock tree
and before any hold repair, with the hold slack of every scan and data input,
the clock arrival of every register and the paths themselves.

Scan inputs. A scan hop is a QN to SI wire. Between two registers on one
clock leaf it meets hold by about 18 ps at FF, since the launch clock-to-QN
(33 ps) covers the SI hold time (7 ps) and the 8 ps uncertainty. The chains
were stitched by place after the first placement, before any tree existed, so
about half of the hops cross to another leaf, and 524 of them go into a leaf
clocked over 5 ps later than the launching one. The hop from
``u_reply.slot_entries[2][15]`` to ``u_reply.slot_entries[3][164]`` is one
of them: the capture clock comes
22 ps after the launch clock and the hop keeps 8.0 ps. Before any repair 206
scan inputs fail hold, 892 keep under 8 ps and 3,760 keep 8 to 16 ps. The
repair pads every end under its margin of 8 ps, on top of the 8 ps
uncertainty that the constraints already hold, so most scan buffers pad hops
that meet hold.

Flip-flop D inputs. Before any repair 1,110 D inputs fail hold, and all of
them capture an input port: the AXI read data in both fabric slots (991),
the miss intake (72) and the snoop stage (42). An input's minimum delay of 0
counts from the mean clock arrival through a reference register, and its path
carries the early derate on that register's clock and the late derate on the
capture clock with no common path credit. At SS this reads as up to 40 ps of
hold to make up (``m_axi_rdata[37]`` to ``u_fabric.slot1_data[37]``, -39.1 ps
at the tree), about two and a half BUFx4 or three BUFx2 at the fast corner,
where each gives 16 to 21 ps. The repair may use only BUFx2 and larger,
because the platform's dont-use pattern ``*xp*`` also bars the library's
delay cells (HB1xp67 to HB4xp67). The rest are register-to-register paths
between leaves, mostly leaves of different clock gate copies, whose arrivals
differ by up to the tree's skew.

Logic gate inputs. These chains end at a gate ahead of a register, on the
same kinds of path: port inputs whose cone passes a gate, and short
register-to-register paths. Their share that pads ends meeting hold follows
the margin.

SRAM inputs. The fakeram write data inputs need about 50 ps of hold at every
corner, and take 156 of the 171 other buffers, three to five BUFx2 an input.

Delay balance. The repair round on extracted wires delays clock groups that
arrive early (169 delay buffers in the unchanged flow on the folded RTL). A
delayed group needs more hold at its inputs, which that round repairs, and
less at its outputs, whose buffers from the earlier stages stay. Its share of
the count is small next to the margin, so the balance stays where it is, and
no hold margin is spent before it.

Fixes
=====

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - estimate after
   * - scan input
     - the chains are ordered again after the clock tree, by clock leaf and
       place: each core chain takes the registers of whole leaves from west to
       east, 15 chains of equal length with chain 15 on ``pclk`` as before,
       and runs as a nearest-neighbour path from its north end in which a hop
       into a leaf clocked over 3 ps later costs a 40 um detour; on the
       release 1.0 tree this leaves 18 hops into a leaf over 5 ps later and
       25 mm of scan wire, against 524 and 29 mm
     - 150
   * - every class
     - hold is mended before routing only where it fails (margin -1 ps, so
       that ends meeting hold are not padded), and on extracted wires with a
       margin of 3 ps, where the flow's reading agreed with the sign-off
       command's within 0.4 ps on release 1.0 (+9.8 and +9.4 ps at FF)
     - as below
   * - D input, logic gate input, SRAM input
     - the delay cells HB1xp67 to HB4xp67 (LVT) are allowed in hold repair
       alone; HB4xp67 gives 35 to 49 ps at FF for the area of a BUFx4, so one
       cell serves a port bit shared by both fabric slots
     - 700, 300 and 100
   * - register to register between leaves
     - the tree and its balance are unchanged; what is left is repaired as
       above
     - in the counts above

Estimated result: about 1,250 hold buffers, of which about 150 end at a scan
input, 120 um2 of cell area against 512 um2, and 0.3 mW against 1.2 mW. Cell
area then falls from 11,053 um2 (release 1.1) to about 10,650 um2, and power
at the virus's activity from 46.4 mW to about 45.5 mW. Functional setup at
SS should come back to the unchanged flow's 122 ps on the folded RTL, since
no released cell takes a threshold swap and no ECO logic is placed into holes.

Targets
=======

The targets are set before the first run of the revised flow, and are
measured on the release run of 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1
     - measured by
   * - cell area
     - at most 10,700 um2
     - 11,053 um2
     - sign-off goal ``cell_area_um2``
   * - power at the virus's activity
     - at most 45.6 mW
     - 46.38 mW
     - sign-off goal ``power_mw``
   * - hold buffers
     - at most 2,000, of them at most 300 at a scan input
     - 6,083, 2,877
     - hold buffer check on the final netlist
   * - functional setup at SS
     - at least +100 ps
     - +23.1 ps
     - sign-off goal ``setup_slack_func_SS_ns``
   * - clock skew with derates at SS
     - at most 72 ps
     - 75.9 ps
     - clock skew check
   * - hold
     - met at every corner
     - +9.2 ps at FF
     - sign-off slack

Every limit of the specification is unchanged: throughput, the virus's
bounds, static IR drop, the SLVT share, the outline, the routing layers and
both modes.

Revisions
=========

The trial runs and the first release run changed the fixes as follows; the
run record "Hold, area and power recovery" gives the figures of each.

- Input ports whose registers miss hold by over 10 ps after the tree get one
  HB4xp67 after the port's buffer, where the repair had chained small delay
  cells at each register.
- The hold repair stops at its margin (it pads no end past it and leaves ends
  that meet it), and takes all four delay cells; barring the two small ones
  cost setup at the tag SRAM.
- The SRAM clock pins are clocked 12 ps after the earliest register; with
  4 ps, the trial that repaired to the margin ended with hold at -6.5 ps and
  skew at 80.9 ps.
- The balance on extracted wires runs a second round on outliers alone, and a
  third only where hold or setup still fail; a second full round cascaded.
- The repair stages time with the reset bypass on (``test_mode`` at 1), so
  that the shift mode's paths from ``rst_n`` are repaired; the first release
  run missed one of them by 93 ps.
- The scan enable's nets and buffers are kept from setup repair, and the
  drivers of the test enable buffers from every repair, since the repairs see
  no path on that constant net; in the first release run two such drivers
  had been sized down to BUFx2 and broke the slew limit.
- Setup is repaired to 110 ps, against 90 ps before, since the sign-off slack
  read only 10 ps better than the flow's on a trial of 1.2.
