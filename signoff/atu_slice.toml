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

[[timing.port]]
name = "ft_req_in_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ft_rsp_out_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[allow]]
what = "constant_output"
names = ["cmd_data[4]", "cmd_data[3]", "cmd_data[2]", "cmd_data[1]", "cmd_data[0]"]
reason = "a slice never issues copy commands, and command bits 3:0 are reserved as 0"

[[allow]]
what = "unread_input"
names = ["tbl_inject[7]", "tbl_inject[15]"]
reason = "the table port's inject field keeps bits 7 and 15 reserved; the enables are bits 6 and 14"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Regression bounds on the onebank run, a margin below its measured 250
# writes and 3,503 translations per 1,000 cycles. The requirement is 4,000
# translations with 250 table writes, which the run misses (signoff/pending).
[[goal]]
figure = "bench_onebank_table_writes_per_kcycle"
min = 243

[[goal]]
figure = "bench_onebank_translations_per_kcycle"
min = 3480

# Release 1.2's table port, which waits for a free cycle before each entry
# write, must fail the onebank run's write rate.
[[fault]]
patch = "tests/faults/release_1_2_table_port.patch"
fails = "bench"
