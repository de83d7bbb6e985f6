# Hanley-RSP top: implementation settings for the sign-off
include = "signoff/hanley_rsp.limits.toml"
design = "designs/hanley_rsp.json"

[files]
synth = "build/hanley_rsp/1_synth.v"
def = "build/hanley_rsp/final.def"
gds = "build/hanley_rsp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hanley_rsp.func.sdc"]

[[mode]]
name = "peer_off"
sdc = ["constraints/hanley_rsp.peer_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hanley_rsp.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "rsp_partition"
lef = "build/rsp_partition/rsp_partition.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low"
