include = "signoff/ptw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/ptw.v"
def = "build/final/ptw.def"
gds = "build/final/ptw.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = "build/macros/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = "build/macros/fakeram7_64x256.lib"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = "build/macros/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]
lib = "build/macros/fakeram7_256x34.lib"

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
