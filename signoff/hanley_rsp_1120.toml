# Hanley-RSP top, 1.12 GHz grade: the patched RTL (release 1.0 with the patches of eco/) built again
# with spare cells on the 1.1 partition, in the same outline. The power grid stage writes the bumps'
# feed points on M9 (power.sources) into build/hanley_rsp_1120/bumps.toml.
include = ["signoff/hanley_rsp.limits.toml", "build/hanley_rsp_1120/bumps.toml"]
design = "designs/hanley_rsp_eco.json"
# The level keeps its name, so the run is judged against the level's record in runs/signoff.csv
name = "hanley_rsp"

[files]
synth = "build/hanley_rsp_1120/1_synth.v"
def = "build/hanley_rsp_1120/final.def"
gds = "build/hanley_rsp_1120/final.gds"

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
lef = "build/hanley_rsp_1120/views/fakeregfile_128x64.lef"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "rsp_partition"
lef = "build/eco/rsp_partition/rsp_partition.lef"
gds = "build/eco/rsp_partition/final.gds"
lib = { slow = "build/eco/rsp_partition/rsp_partition.lib", typical = "build/hanley_rsp_1120/views/rsp_partition_typical.lib", fast = "build/eco/rsp_partition/rsp_partition_fast.lib" }
report = "build/eco/signoff/rsp_partition/report.json"

# Scan and the clamp of the region's chain
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "rsp_partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement and run on through the four partitions, whose scan inputs the RTL ties low, as it ties scan_out low"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out[18]"]
stage = "layout"
reason = "chain 18 leaves the peer region through u_clamp_scan, an AND gate that layout adds on the enable of the region's other clamps"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between partitions on chains 0 to 15, and between the fabric and L2 flops of chain 17"

# Reserved fields of the sync port words (interface specification, sync request and response): the
# request's upper bits are ignored and the response's are driven zero
[[allow]]
what = "unread_input"
names = ["sync_req_data[27]", "sync_req_data[28]", "sync_req_data[29]", "sync_req_data[30]", "sync_req_data[31]", "sync_req_data[32]", "sync_req_data[33]", "sync_req_data[34]", "sync_req_data[35]", "sync_req_data[36]", "sync_req_data[37]", "sync_req_data[38]", "sync_req_data[39]", "sync_req_data[40]", "sync_req_data[41]", "sync_req_data[42]", "sync_req_data[43]", "sync_req_data[44]", "sync_req_data[45]", "sync_req_data[46]", "sync_req_data[47]", "sync_req_data[48]", "sync_req_data[49]", "sync_req_data[50]", "sync_req_data[51]", "sync_req_data[52]", "sync_req_data[53]", "sync_req_data[54]", "sync_req_data[55]", "sync_req_data[56]", "sync_req_data[57]", "sync_req_data[58]", "sync_req_data[59]", "sync_req_data[60]", "sync_req_data[61]", "sync_req_data[62]", "sync_req_data[63]",
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]",
  "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "reserved request bits 63:27; the register slave decodes word addresses, takes a transfer on HTRANS[1] alone (NONSEQ and SEQ alike), answers every burst beat as a single access and has no use for the protection attributes"

[[allow]]
what = "constant_output"
names = ["sync_rsp_data[27]", "sync_rsp_data[30]", "sync_rsp_data[31]", "sync_rsp_data[32]", "sync_rsp_data[33]", "sync_rsp_data[34]", "sync_rsp_data[35]", "sync_rsp_data[36]", "sync_rsp_data[37]", "sync_rsp_data[38]", "sync_rsp_data[39]", "sync_rsp_data[40]", "sync_rsp_data[41]", "sync_rsp_data[42]", "sync_rsp_data[43]", "sync_rsp_data[44]", "sync_rsp_data[45]", "sync_rsp_data[46]", "sync_rsp_data[47]", "sync_rsp_data[48]", "sync_rsp_data[49]", "sync_rsp_data[50]", "sync_rsp_data[51]", "sync_rsp_data[52]", "sync_rsp_data[53]", "sync_rsp_data[54]", "sync_rsp_data[55]", "sync_rsp_data[56]", "sync_rsp_data[57]", "sync_rsp_data[58]", "sync_rsp_data[59]", "sync_rsp_data[60]", "sync_rsp_data[61]", "sync_rsp_data[62]", "sync_rsp_data[63]"]
reason = "reserved response bits 27 and 63:30, driven zero"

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
reason = "hold_write and hold_addr are written on the clk_fab edge that flips the request toggle for a read, and hold_wdata on the edge that flips it for a write. All three stay unchanged until the answer. The L2 side takes them on the synchronized toggle, no earlier than the third clk_l2 edge after the flip, and the crossing is bounded to one L2 period, so they have settled by then"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.answer_rdata*"]
reason = "answer_rdata is written on the clk_l2 edge that flips the answer toggle and stays unchanged until the next access. The fabric side takes it on the synchronized toggle, no earlier than the third clk_fab edge after the flip, and the crossing is bounded to one L2 period, so it has settled by then"

# Power, and the IR drop at it, over the workload run's peak phase (requirement 9), which the run marks
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
