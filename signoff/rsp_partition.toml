# Hanley-RSP partition: implementation settings for the sign-off
include = "signoff/rsp_partition.limits.toml"
design = "designs/rsp_partition.json"

[files]
synth = "build/rsp_partition/1_synth.v"
def = "build/rsp_partition/final.def"
gds = "build/rsp_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsp_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_partition.shift.sdc"]

# Port budgets, derived from the top's in the specification (timing budgets across the partition boundary)
[[timing.port]]
name = ["slc_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["prm_start_*", "cfg_*", "rst_l2_n"]
modes = ["func"]
input_ns = [0.0, 0.22]

[[timing.port]]
name = ["prm_done_num*"]
modes = ["func"]
output_ns = [0.0, 0.15]

# Scan ports in every mode, and every port in shift: 30% of the clock period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low"
