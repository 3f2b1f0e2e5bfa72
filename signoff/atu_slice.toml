# Sign-off of the translation slice, a hardened block placed four times
include = "signoff/atu_slice.limits.toml"
design = "designs/atu_slice.json"

[files]
synth = "build/atu_slice/synth.v"
def = "build/atu_slice/final.def"
gds = "build/atu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_slice_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/atu_slice_scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
