# Hanley-RSP partition, 1.25 GHz grade: the 1.1 RTL (with the patches of eco/) implemented again at
# 800 ps in the same outline. The partition is tested where it stands, by the top's patched testbench.
include = "signoff/rsp_partition_1250.limits.toml"
design = "designs/rsp_partition_1250.json"

[files]
synth = "build/rsp_partition_1250/1_synth.v"
def = "build/rsp_partition_1250/final.def"
gds = "build/rsp_partition_1250/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsp_partition_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_partition.shift.sdc"]

# Port budgets, derived from the top's at 800 ps in the specification (timing budgets across the
# partition boundary)
[[timing.port]]
name = ["slc_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["prm_start_*", "cfg_*", "rst_l2_n"]
modes = ["func"]
input_ns = [0.0, 0.21]

[[timing.port]]
name = ["prm_done_num*"]
modes = ["func"]
output_ns = [0.0, 0.14]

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

# Bits 15:13 of each dirty event and 15:6 of each writeback completion are zero and ignored by the
# interface, and scan_mode has no load inside the partition: it is a port so that the top can hold it
[[allow]]
what = "unread_input"
names = ["scan_mode",
  "slc_dirty_event[13]", "slc_dirty_event[14]", "slc_dirty_event[15]", "slc_dirty_event[29]", "slc_dirty_event[30]", "slc_dirty_event[31]",
  "slc_dirty_event[45]", "slc_dirty_event[46]", "slc_dirty_event[47]", "slc_dirty_event[61]", "slc_dirty_event[62]", "slc_dirty_event[63]",
  "slc_dirty_event[77]", "slc_dirty_event[78]", "slc_dirty_event[79]", "slc_dirty_event[93]", "slc_dirty_event[94]", "slc_dirty_event[95]",
  "slc_dirty_event[109]", "slc_dirty_event[110]", "slc_dirty_event[111]", "slc_dirty_event[125]", "slc_dirty_event[126]", "slc_dirty_event[127]",
  "slc_wbc_data[6]", "slc_wbc_data[7]", "slc_wbc_data[8]", "slc_wbc_data[9]", "slc_wbc_data[10]", "slc_wbc_data[11]", "slc_wbc_data[12]", "slc_wbc_data[13]", "slc_wbc_data[14]", "slc_wbc_data[15]",
  "slc_wbc_data[22]", "slc_wbc_data[23]", "slc_wbc_data[24]", "slc_wbc_data[25]", "slc_wbc_data[26]", "slc_wbc_data[27]", "slc_wbc_data[28]", "slc_wbc_data[29]", "slc_wbc_data[30]", "slc_wbc_data[31]",
  "slc_wbc_data[38]", "slc_wbc_data[39]", "slc_wbc_data[40]", "slc_wbc_data[41]", "slc_wbc_data[42]", "slc_wbc_data[43]", "slc_wbc_data[44]", "slc_wbc_data[45]", "slc_wbc_data[46]", "slc_wbc_data[47]",
  "slc_wbc_data[54]", "slc_wbc_data[55]", "slc_wbc_data[56]", "slc_wbc_data[57]", "slc_wbc_data[58]", "slc_wbc_data[59]", "slc_wbc_data[60]", "slc_wbc_data[61]", "slc_wbc_data[62]", "slc_wbc_data[63]",
  "slc_wbc_data[70]", "slc_wbc_data[71]", "slc_wbc_data[72]", "slc_wbc_data[73]", "slc_wbc_data[74]", "slc_wbc_data[75]", "slc_wbc_data[76]", "slc_wbc_data[77]", "slc_wbc_data[78]", "slc_wbc_data[79]",
  "slc_wbc_data[86]", "slc_wbc_data[87]", "slc_wbc_data[88]", "slc_wbc_data[89]", "slc_wbc_data[90]", "slc_wbc_data[91]", "slc_wbc_data[92]", "slc_wbc_data[93]", "slc_wbc_data[94]", "slc_wbc_data[95]",
  "slc_wbc_data[102]", "slc_wbc_data[103]", "slc_wbc_data[104]", "slc_wbc_data[105]", "slc_wbc_data[106]", "slc_wbc_data[107]", "slc_wbc_data[108]", "slc_wbc_data[109]", "slc_wbc_data[110]", "slc_wbc_data[111]",
  "slc_wbc_data[118]", "slc_wbc_data[119]", "slc_wbc_data[120]", "slc_wbc_data[121]", "slc_wbc_data[122]", "slc_wbc_data[123]", "slc_wbc_data[124]", "slc_wbc_data[125]", "slc_wbc_data[126]", "slc_wbc_data[127]"]
reason = "reserved fields of the slice port words (interface specification, dirty event and writeback completion), and the scan test mode, which the partition does not use"

# The top's testbench holds the peer queues, whose register files need a model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

# Power, and the IR drop at it, over the workload run's peak phase (requirement 9), which the run marks
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
