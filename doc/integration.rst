=============================
Loure-PTW integration notes
=============================

Loure-PTW is delivered as one hard block, ``ptw``, placed flat with its nine
SRAMs inside. Its outline is a 2.5:1 rectangle with the long side south, about
283.5 x 113.4 um until RTL freeze fixes it (Loure-PTW specification, section
Floorplan). The wide interfaces leave the south edge towards the fabric and the
L2 TLBs. APB, clocks, resets and scan leave the north edge. The block uses M1 to
M7 for signals and M8 and M9 for its power mesh, and takes its supply from
bumps over it. Port behaviour is given in Loure-PTW interface.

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
     - 1.176 ns (850 MHz)
     - 10 ns
     - all south ports are timed to it
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk``, times the APB ports and scan chain 15

The block builds its own ``clk`` tree from the north pin, with a skew target of
80 ps inside the block. Port timing in the Liberty views counts from the clock
pin, so the insertion delay of the block's tree is part of each arc. The two
clocks may be stopped independently, but a reset needs its clock running (see
Resets).

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is active
low, is asserted asynchronously and is released inside the block through a
two-flop synchronizer on its own clock. Either reset may be applied alone. The
minimum widths and the ports' behaviour in each reset are given in Loure-PTW
interface, section Resets.

The readies of the miss, snoop and R ports fall in the same cycle as ``rst_n``,
because they are gated by the synchronizer's output. The chip should assert
``rst_n`` from a register on ``clk``, or early enough in a cycle to reach the
neighbours within their input budget, so that the block and its neighbours
agree on the last transfer before the reset.

During a core reset the block still acks snoops taken before it and holds an
offered AR until the fabric takes it. After the release the block takes and
drops the beats of reads made before the reset, which it tells apart by the
generation in ARID. The generation has two bits, so the fabric must return
every read before the fourth core reset release after its AR. The L2 TLBs get
no reply for misses taken before a core reset, and must drop those misses with
the same reset.

With ``presetn`` also low during a core reset, as at power-on, an offered AR is
withdrawn without being taken, which AXI allows only while the fabric is in
reset. Both resets may therefore be low together only while the fabric's read
port is in reset too, and a reset of the block alone in a running chip uses
``rst_n`` alone.

In functional use ``scan_en`` and ``test_mode`` are tied to 0 and ``scan_in``
may be tied to 0.

Pins
====

The pin order file, ``flow/pin_order``, lists every pin one to a line, west to
east along each edge, and is held fixed. The south edge follows the fabric's
port list. The LEF abstract must match this file in names, edges and order.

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

The 822 south pins are spread evenly along the south edge on M5. The 119 north
pins are on M5 at a 0.96 um pitch, centred on the north edge. Pins keep clear
of the block's M5 power straps.

Port budgets
============

The block assumes the external delays below, measured from the mean clock
arrival at its port registers, and keeps its own paths within the internal
budget. The chip's side of each path must fit the external delay. Every input
is assumed driven by BUFx2_ASAP7_75t_L and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - ports
     - clock
     - period
     - external delay
     - internal budget
   * - ``miss_*``
     - ``clk``
     - 1,176 ps
     - 590 ps
     - 551 ps
   * - ``rsp_*``
     - ``clk``
     - 1,176 ps
     - 590 ps
     - 551 ps
   * - ``snp_*``
     - ``clk``
     - 1,176 ps
     - 640 ps
     - 501 ps
   * - ``m_axi_*``
     - ``clk``
     - 1,176 ps
     - 470 ps
     - 671 ps
   * - ``apb_*``
     - ``pclk``
     - 10,000 ps
     - 4,000 ps
     - 5,965 ps
   * - ``scan_in``, ``scan_out`` (``shift``)
     - both
     - 10,000 ps
     - 4,000 ps
     - 5,965 ps

Outputs come from flip-flops, the readies through an AND with the core reset
state and ``scan_out`` from the last flip-flop of its chain. The south inputs
go into skid buffers or port registers, except ``rsp_ready`` and
``m_axi_arready``, which drive the load enables of the reply and AR output
registers. The resets carry a bound of one core period (1.176 ns) and no hold
check.

Scan
====

The block has 16 scan chains. Chains 0 to 14 hold the ``clk`` domain and chain
15 the ``pclk`` domain, so no chain crosses clocks and no lockup latch is
needed. Both clocks shift at 10 ns. ``scan_en`` is 1 while shifting and is the
test enable of the clock gates. ``test_mode`` is held at 1 through scan test and
hands both resets straight to the tester, bypassing the synchronizers, whose
flip-flops are not on a chain. A chain may invert its data, because ASAP7's scan
flip-flop has only an inverted output. Chain lengths and order come from the
layout and are recorded with the routed block.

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
must be run again at the chip's positions. The positions below are for the
frozen 297.0 x 118.8 um outline, as ``make signoff-bumps`` writes them from the final
layout into the sign-off configuration.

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
specification's (20.0 mW in all at 850 MHz with an access on every cycle), not
the macro models' own, and is listed in Loure-PTW specification, section Power.
The IR map of the virus run is handed over with those figures.

Hand-off views
==============

``make views`` builds the views from the routed block into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - view
     - file
     - contents
   * - GDS
     - ``ptw.gds``
     - layout with the macros merged in
   * - LEF abstract
     - ``ptw.lef``
     - outline, pins in the pin order, obstructions on M1 to M7, VDD and VSS
       pins on M9
   * - Liberty
     - ``ptw_ss.lib``, ``ptw_tt.lib``, ``ptw_ff.lib``
     - timing model at each corner, written from the routed block with
       extracted parasitics, one corner at a time, with no driving cell on
       the inputs
   * - netlist
     - ``ptw.v``
     - routed netlist with scan, clock tree and hold buffers
   * - SPEF
     - ``ptw.spef``
     - parasitics of the routed block (the kit has one RC set)
   * - SDC
     - ``ptw_func.sdc``, ``ptw_shift.sdc``
     - the block's constraints for each mode, in ps and fF
   * - pin order
     - ``pin_order``
     - copy of ``flow/pin_order``
   * - IR map
     - ``ptw_ir.png``, ``ptw_ir.csv``
     - static drop of the virus run on each rail, with the SRAM power it
       assumed

Before it writes the views, ``make views`` checks that the LEF abstract's pins
match the pin order file. The block's figures at hand-off, and whether it is
signed off, are in the runs table and the README.
