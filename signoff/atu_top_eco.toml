# Sign-off of release 1.3's translator: release 1.2's routed top with the
# four ECO slices in it
include = "signoff/atu_top.limits.toml"
design = "designs/atu_top_eco.json"

# The port audit of the timing checks traces some 2,300 ports twice and took
# over an hour at the default.
patience = 6

[files]
synth = "build/atu_top/synth.v"
def = "build/atu_top_eco/final.def"
gds = "build/atu_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/atu_top_scan.sdc"]

# Port budgets from the mean clock arrival, in both modes: fabric ports,
# reset and the clk chains 0.35 ns, media ports 0.44 ns, the AXI4-Lite port
# and the axi_clk chain 0.80 ns against axi_clk, and every chain 3.0 ns in
# the scan mode's shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "med*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "s_axil_*"
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*[8]"
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
modes = ["scan"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "atu_slice"
lef = "build/atu_slice_eco/views/atu_slice.lef"
gds = "build/atu_slice_eco/final.gds"
lib = { slow = "build/atu_slice_eco/views/atu_slice_slow.lib", fast = "build/atu_slice_eco/views/atu_slice_fast.lib", typical = "build/atu_slice_eco/views/atu_slice_typical.lib" }
report = "build/signoff/atu_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "registers are 32-bit words, so address bits 1:0 are not decoded; protection and strobes are accepted and ignored, and every write takes all 32 bits"

# The top's layout is release 1.2's routed top, copied unchanged: only the
# slices inside it are the ECO's.
[frozen]
start = "build/atu_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
