# Hanley-RSP top: implementation settings for the sign-off. The power grid stage writes the bumps'
# feed points on M9 (power.sources) into build/hanley_rsp/bumps.toml.
include = ["signoff/hanley_rsp.limits.toml", "build/hanley_rsp/bumps.toml"]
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

# The layout places a copy of the kit's LEF with the M4 supply rails pulled back from the pin edge
[[macro]]
name = "fakeregfile_128x64"
lef = "build/hanley_rsp/views/fakeregfile_128x64.lef"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "rsp_partition"
lef = "build/rsp_partition/rsp_partition.lef"
gds = "build/rsp_partition/final.gds"
lib = { slow = "build/rsp_partition/rsp_partition.lib", typical = "build/hanley_rsp/views/rsp_partition_typical.lib", fast = "build/rsp_partition/rsp_partition_fast.lib" }

# Scan and the clamp of the region's chain
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out[18]"]
stage = "layout"
reason = "chain 18 leaves the peer region through u_clamp_scan, an AND gate that layout adds on the enable of the region's other clamps"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between partitions on chains 0 to 15, and between the fabric and L2 flops of chain 17"

# Crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_l2_n", "rst_fab_n"]
modes = ["func", "peer_off"]
reason = "each reset enters a reset synchronizer in its own domain, and the register bridge synchronizes each into the other domain too"

[[crossing]]
scheme = "other"
from = ["rst_l2_n", "rst_fab_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are off the chains and hold their state; the chains carry only scan data"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_peer_ack"]
reason = "the package regulator's acknowledge, through u_pwr.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle*", "u_ahb.ack_toggle*"]
reason = "the register bridge's request and answer toggles, through u_ahb.u_req_sync and u_ahb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_write*", "u_ahb.hold_addr*", "u_ahb.hold_wdata*"]
reason = "the held access is stable from before the request toggle flips until its answer, and is taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.answer_rdata*"]
reason = "the read data is held from before the answer toggle flips, and the fabric side takes it on the synchronized toggle"
