include = "signoff/mtt_walker.limits.toml"
design = "designs/mtt_walker_eco.json"
patience = 2

[vars]
flow = "build/flow_eco/mtt_walker"
base = "build/flow/mtt_walker"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# ECO
# ECO 2 is made on the base revision's routed walker. Cells are added, base logic left dead is
# swept and no cell of the base moves, so placement is not held (a swept cell counts as
# removed). The new flops join existing clock leaves and the new clock gate takes its clock
# from one, so the tree's own cells and places stay and only its sinks grow.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_merge.current_write*", "u_merge.u_records.flag*", "u_regs.fault_q*", "u_regs.fault_vf_q*",
  "u_response.u_host_port.hold_write*", "u_split.split_write*", "eco_gate_*"]
reason = "the flops that ECO 2 adds are new sinks of the frozen tree, and eco_gate_* is the clock gate that the ECO stage adds for them below an existing leaf net (a new cell in the frozen tree, listed in signoff/pending)"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/mtt_walker.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mtt_walker.sdc"]

# PORT BUDGETS
# The top takes 27% of the period and 3% is kept for clock spread, so the partition's own
# side of a boundary path gets 35% and its port delays are 65% of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# Only the banks hold these. The top's testbench builds the banks around the walker.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.v"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["glk_w_tag[5]", "glk_w_tag[6]", "glk_e_tag[5]", "glk_e_tag[6]",
  "hlk_w_tag[5]", "hlk_w_tag[6]", "hlk_e_tag[5]", "hlk_e_tag[6]"]
reason = "a lookup's tag is the index of its leading slot, 0 to 4 x WALK_CONTEXTS - 1 (interface specification, lookup ports); at WALK_CONTEXTS = 8 that is 0 to 31, so the two high bits of the 7-bit tag are 0"

[[allow]]
what = "unread_input"
names = [
  "grsp_w_data[1]", "grsp_w_data[2]", "grsp_w_data[3]", "grsp_w_data[4]", "grsp_w_data[5]",
  "grsp_w_data[6]", "grsp_w_data[7]", "grsp_w_data[8]", "grsp_w_data[9]", "grsp_w_data[10]",
  "grsp_w_data[11]", "grsp_w_data[52]", "grsp_w_data[53]", "grsp_w_data[54]",
  "grsp_w_data[55]", "grsp_w_data[56]", "grsp_w_data[57]", "grsp_w_data[58]",
  "grsp_w_data[59]", "grsp_w_data[60]", "grsp_w_data[61]", "grsp_w_data[62]",
  "grsp_w_data[63]", "grsp_w_data[65]", "grsp_w_data[66]", "grsp_w_data[67]",
  "grsp_w_data[68]", "grsp_w_data[69]", "grsp_w_data[70]", "grsp_w_data[71]",
  "grsp_w_data[72]", "grsp_w_data[73]", "grsp_w_data[74]", "grsp_w_data[75]",
  "grsp_w_data[116]", "grsp_w_data[117]", "grsp_w_data[118]", "grsp_w_data[119]",
  "grsp_w_data[120]", "grsp_w_data[121]", "grsp_w_data[122]", "grsp_w_data[123]",
  "grsp_w_data[124]", "grsp_w_data[125]", "grsp_w_data[126]", "grsp_w_data[127]",
  "grsp_w_data[129]", "grsp_w_data[130]", "grsp_w_data[131]", "grsp_w_data[132]",
  "grsp_w_data[133]", "grsp_w_data[134]", "grsp_w_data[135]", "grsp_w_data[136]",
  "grsp_w_data[137]", "grsp_w_data[138]", "grsp_w_data[139]", "grsp_w_data[180]",
  "grsp_w_data[181]", "grsp_w_data[182]", "grsp_w_data[183]", "grsp_w_data[184]",
  "grsp_w_data[185]", "grsp_w_data[186]", "grsp_w_data[187]", "grsp_w_data[188]",
  "grsp_w_data[189]", "grsp_w_data[190]", "grsp_w_data[191]", "grsp_w_data[193]",
  "grsp_w_data[194]", "grsp_w_data[195]", "grsp_w_data[196]", "grsp_w_data[197]",
  "grsp_w_data[198]", "grsp_w_data[199]", "grsp_w_data[200]", "grsp_w_data[201]",
  "grsp_w_data[202]", "grsp_w_data[203]", "grsp_w_data[244]", "grsp_w_data[245]",
  "grsp_w_data[246]", "grsp_w_data[247]", "grsp_w_data[248]", "grsp_w_data[249]",
  "grsp_w_data[250]", "grsp_w_data[251]", "grsp_w_data[252]", "grsp_w_data[253]",
  "grsp_w_data[254]", "grsp_w_data[255]"]
reason = "a response line holds four 64-bit entries; the walker reads bit 0 (valid) and bits 51:12 (page) of each, and the specification ignores the other bits (interface specification, page array and leaf table entries), the host leaf's W bit included, which this revision does not use"

[[allow]]
what = "unread_input"
names = [
  "grsp_e_data[1]", "grsp_e_data[2]", "grsp_e_data[3]", "grsp_e_data[4]", "grsp_e_data[5]",
  "grsp_e_data[6]", "grsp_e_data[7]", "grsp_e_data[8]", "grsp_e_data[9]", "grsp_e_data[10]",
  "grsp_e_data[11]", "grsp_e_data[52]", "grsp_e_data[53]", "grsp_e_data[54]",
  "grsp_e_data[55]", "grsp_e_data[56]", "grsp_e_data[57]", "grsp_e_data[58]",
  "grsp_e_data[59]", "grsp_e_data[60]", "grsp_e_data[61]", "grsp_e_data[62]",
  "grsp_e_data[63]", "grsp_e_data[65]", "grsp_e_data[66]", "grsp_e_data[67]",
  "grsp_e_data[68]", "grsp_e_data[69]", "grsp_e_data[70]", "grsp_e_data[71]",
  "grsp_e_data[72]", "grsp_e_data[73]", "grsp_e_data[74]", "grsp_e_data[75]",
  "grsp_e_data[116]", "grsp_e_data[117]", "grsp_e_data[118]", "grsp_e_data[119]",
  "grsp_e_data[120]", "grsp_e_data[121]", "grsp_e_data[122]", "grsp_e_data[123]",
  "grsp_e_data[124]", "grsp_e_data[125]", "grsp_e_data[126]", "grsp_e_data[127]",
  "grsp_e_data[129]", "grsp_e_data[130]", "grsp_e_data[131]", "grsp_e_data[132]",
  "grsp_e_data[133]", "grsp_e_data[134]", "grsp_e_data[135]", "grsp_e_data[136]",
  "grsp_e_data[137]", "grsp_e_data[138]", "grsp_e_data[139]", "grsp_e_data[180]",
  "grsp_e_data[181]", "grsp_e_data[182]", "grsp_e_data[183]", "grsp_e_data[184]",
  "grsp_e_data[185]", "grsp_e_data[186]", "grsp_e_data[187]", "grsp_e_data[188]",
  "grsp_e_data[189]", "grsp_e_data[190]", "grsp_e_data[191]", "grsp_e_data[193]",
  "grsp_e_data[194]", "grsp_e_data[195]", "grsp_e_data[196]", "grsp_e_data[197]",
  "grsp_e_data[198]", "grsp_e_data[199]", "grsp_e_data[200]", "grsp_e_data[201]",
  "grsp_e_data[202]", "grsp_e_data[203]", "grsp_e_data[244]", "grsp_e_data[245]",
  "grsp_e_data[246]", "grsp_e_data[247]", "grsp_e_data[248]", "grsp_e_data[249]",
  "grsp_e_data[250]", "grsp_e_data[251]", "grsp_e_data[252]", "grsp_e_data[253]",
  "grsp_e_data[254]", "grsp_e_data[255]"]
reason = "a response line holds four 64-bit entries; the walker reads bit 0 (valid) and bits 51:12 (page) of each, and the specification ignores the other bits (interface specification, page array and leaf table entries), the host leaf's W bit included, which this revision does not use"

[[allow]]
what = "unread_input"
names = [
  "hrsp_w_data[2]", "hrsp_w_data[3]", "hrsp_w_data[4]", "hrsp_w_data[5]",
  "hrsp_w_data[6]", "hrsp_w_data[7]", "hrsp_w_data[8]", "hrsp_w_data[9]", "hrsp_w_data[10]",
  "hrsp_w_data[11]", "hrsp_w_data[52]", "hrsp_w_data[53]", "hrsp_w_data[54]",
  "hrsp_w_data[55]", "hrsp_w_data[56]", "hrsp_w_data[57]", "hrsp_w_data[58]",
  "hrsp_w_data[59]", "hrsp_w_data[60]", "hrsp_w_data[61]", "hrsp_w_data[62]",
  "hrsp_w_data[63]", "hrsp_w_data[66]", "hrsp_w_data[67]",
  "hrsp_w_data[68]", "hrsp_w_data[69]", "hrsp_w_data[70]", "hrsp_w_data[71]",
  "hrsp_w_data[72]", "hrsp_w_data[73]", "hrsp_w_data[74]", "hrsp_w_data[75]",
  "hrsp_w_data[116]", "hrsp_w_data[117]", "hrsp_w_data[118]", "hrsp_w_data[119]",
  "hrsp_w_data[120]", "hrsp_w_data[121]", "hrsp_w_data[122]", "hrsp_w_data[123]",
  "hrsp_w_data[124]", "hrsp_w_data[125]", "hrsp_w_data[126]", "hrsp_w_data[127]",
  "hrsp_w_data[130]", "hrsp_w_data[131]", "hrsp_w_data[132]",
  "hrsp_w_data[133]", "hrsp_w_data[134]", "hrsp_w_data[135]", "hrsp_w_data[136]",
  "hrsp_w_data[137]", "hrsp_w_data[138]", "hrsp_w_data[139]", "hrsp_w_data[180]",
  "hrsp_w_data[181]", "hrsp_w_data[182]", "hrsp_w_data[183]", "hrsp_w_data[184]",
  "hrsp_w_data[185]", "hrsp_w_data[186]", "hrsp_w_data[187]", "hrsp_w_data[188]",
  "hrsp_w_data[189]", "hrsp_w_data[190]", "hrsp_w_data[191]",
  "hrsp_w_data[194]", "hrsp_w_data[195]", "hrsp_w_data[196]", "hrsp_w_data[197]",
  "hrsp_w_data[198]", "hrsp_w_data[199]", "hrsp_w_data[200]", "hrsp_w_data[201]",
  "hrsp_w_data[202]", "hrsp_w_data[203]", "hrsp_w_data[244]", "hrsp_w_data[245]",
  "hrsp_w_data[246]", "hrsp_w_data[247]", "hrsp_w_data[248]", "hrsp_w_data[249]",
  "hrsp_w_data[250]", "hrsp_w_data[251]", "hrsp_w_data[252]", "hrsp_w_data[253]",
  "hrsp_w_data[254]", "hrsp_w_data[255]"]
reason = "a response line holds four 64-bit entries; the walker reads bit 0 (valid), bit 1 (W) and bits 51:12 (page) of each host leaf entry, and the specification ignores the other bits (interface specification, page array and leaf table entries)"

[[allow]]
what = "unread_input"
names = [
  "hrsp_e_data[2]", "hrsp_e_data[3]", "hrsp_e_data[4]", "hrsp_e_data[5]",
  "hrsp_e_data[6]", "hrsp_e_data[7]", "hrsp_e_data[8]", "hrsp_e_data[9]", "hrsp_e_data[10]",
  "hrsp_e_data[11]", "hrsp_e_data[52]", "hrsp_e_data[53]", "hrsp_e_data[54]",
  "hrsp_e_data[55]", "hrsp_e_data[56]", "hrsp_e_data[57]", "hrsp_e_data[58]",
  "hrsp_e_data[59]", "hrsp_e_data[60]", "hrsp_e_data[61]", "hrsp_e_data[62]",
  "hrsp_e_data[63]", "hrsp_e_data[66]", "hrsp_e_data[67]",
  "hrsp_e_data[68]", "hrsp_e_data[69]", "hrsp_e_data[70]", "hrsp_e_data[71]",
  "hrsp_e_data[72]", "hrsp_e_data[73]", "hrsp_e_data[74]", "hrsp_e_data[75]",
  "hrsp_e_data[116]", "hrsp_e_data[117]", "hrsp_e_data[118]", "hrsp_e_data[119]",
  "hrsp_e_data[120]", "hrsp_e_data[121]", "hrsp_e_data[122]", "hrsp_e_data[123]",
  "hrsp_e_data[124]", "hrsp_e_data[125]", "hrsp_e_data[126]", "hrsp_e_data[127]",
  "hrsp_e_data[130]", "hrsp_e_data[131]", "hrsp_e_data[132]",
  "hrsp_e_data[133]", "hrsp_e_data[134]", "hrsp_e_data[135]", "hrsp_e_data[136]",
  "hrsp_e_data[137]", "hrsp_e_data[138]", "hrsp_e_data[139]", "hrsp_e_data[180]",
  "hrsp_e_data[181]", "hrsp_e_data[182]", "hrsp_e_data[183]", "hrsp_e_data[184]",
  "hrsp_e_data[185]", "hrsp_e_data[186]", "hrsp_e_data[187]", "hrsp_e_data[188]",
  "hrsp_e_data[189]", "hrsp_e_data[190]", "hrsp_e_data[191]",
  "hrsp_e_data[194]", "hrsp_e_data[195]", "hrsp_e_data[196]", "hrsp_e_data[197]",
  "hrsp_e_data[198]", "hrsp_e_data[199]", "hrsp_e_data[200]", "hrsp_e_data[201]",
  "hrsp_e_data[202]", "hrsp_e_data[203]", "hrsp_e_data[244]", "hrsp_e_data[245]",
  "hrsp_e_data[246]", "hrsp_e_data[247]", "hrsp_e_data[248]", "hrsp_e_data[249]",
  "hrsp_e_data[250]", "hrsp_e_data[251]", "hrsp_e_data[252]", "hrsp_e_data[253]",
  "hrsp_e_data[254]", "hrsp_e_data[255]"]
reason = "a response line holds four 64-bit entries; the walker reads bit 0 (valid), bit 1 (W) and bits 51:12 (page) of each host leaf entry, and the specification ignores the other bits (interface specification, page array and leaf table entries)"

[[allow]]
what = "unread_input"
names = ["wr_data[110]", "wr_data[111]", "wr_data[120]", "wr_data[121]", "wr_data[122]",
  "wr_data[123]", "wr_data[124]", "wr_data[125]", "wr_data[126]", "wr_data[127]"]
reason = "work request bits 111:110 are reserved and ignored, and only tag bits 7:0 (wr_data 119:112) come back on the run descriptors (interface specification, work request and run descriptor)"

# BENCH
# The design's bench holds twelve runs, two of them the ECO's own, so the two base runs that
# they displace run as an extra bench of the same top.
[[extra_bench]]
top = "mtt_tb"
files = [
  "build/eco/src/rtl/mtt_sram_32x46.sv",
  "build/eco/src/rtl/mtt_sram_64x256.sv",
  "build/eco/src/rtl/mtt_sync.sv",
  "build/eco/src/rtl/bank/mtt_bank.sv",
  "build/eco/src/rtl/bank/mtt_bank_cache.sv",
  "build/eco/src/rtl/bank/mtt_bank_mshr.sv",
  "build/eco/src/rtl/bank/mtt_bank_rsp_fifo.sv",
  "build/eco/src/rtl/top/mtt.sv",
  "build/eco/src/rtl/top/mtt_axi_port.sv",
  "build/eco/src/rtl/top/mtt_req_arbiter.sv",
  "build/eco/src/rtl/top/mtt_ring_station.sv",
  "build/eco/src/rtl/top/mtt_rsp_arbiter.sv",
  "build/eco/src/tb/mtt_tb_pkg.sv",
  "build/eco/src/tb/mtt_tb.sv",
  "build/eco/src/tb/mtt_tb_axi_memory.sv",
]
plusargs = ["+test=inval_drain", "+test=ring_pipelined"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains after synthesis, and scan_out is tied low in the RTL"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
