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
