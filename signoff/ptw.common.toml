[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = "$build/macros/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = "$build/macros/fakeram7_64x256.lib"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = "$build/macros/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]
lib = "$build/macros/fakeram7_256x34.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched in the layout"

[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# scan ports carry nothing in functional mode, and the functional ports keep their budgets while shifting
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["miss_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "snp_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]


[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one 64-byte INCR beat, so length, size and burst are fixed by the AXI4 read port's definition"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "snp_data[0]", "snp_data[1]"]
reason = "EXOKAY is taken as OKAY, so only rresp[1] tells an error; snoops filter by line, so PA[5:4] of the store address are not used"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.held"]
reason = "the core reset pin asserts asynchronously and is released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta", "u_apb_reset.held"]
reason = "the APB reset pin asserts asynchronously and is released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.held"]
reason = "the synchronized APB reset enters the core domain through a two-flop synchronizer, where it clears a presented AR at power-on"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.reset_status", "u_regs.u_core_reset_sync.q"]
reason = "the register handshake's request and acknowledge, the core reset status and its return each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "held by the APB side while the request is up, and read by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "loaded only as the acknowledge rises, which then stays up, through a core reset too, until the synchronized request falls; read by the APB side only after the synchronized acknowledge, and the request falls only after that read"
