include = "signoff/mtt.limits.toml"
design = "designs/mtt_eco.json"
patience = 4

[vars]
flow = "build/flow_eco/mtt"
base = "build/flow/mtt"
bank = "build/flow/mtt_bank"
walker = "build/flow_eco/mtt_walker"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# ECO
# ECO 1 is made on the base revision's routed top, which holds the same partition outlines
# and pins. Cells are added, base logic left dead is swept and no cell of the base moves, so
# placement is not held (a swept cell counts as removed). The new flops join existing clock
# leaves, so the tree's own cells and places stay and only its sinks grow. The supply straps
# on M8 and M9 carry no signal and stay as they were.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_req_arbiter*.guest_wait_q*", "eco_gate_*"]
reason = "the wait count flops that ECO 1 adds in each request arbiter are new sinks of the frozen tree, and eco_gate_* is the clock gate that the ECO stage adds for them below an existing leaf net (a new cell in the frozen tree, listed in signoff/pending)"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300

# The longest wait of a guest-line lookup that its bank's arbiter passes over for host-leaf
# lookups, from the arbitration run (FIGURE guest_wait_max_cycles).
[[goal]]
figure = "bench_max_guest_wait_max_cycles"
max = 4

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/mtt.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mtt.sdc"]

# PARTITIONS
# The base revision's bank and the ECO revision's walker.
[[macro]]
name = "mtt_bank"
lef = "$bank/mtt_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/mtt_bank_slow.lib", typical = "$bank/mtt_bank_typ.lib", fast = "$bank/mtt_bank_fast.lib" }

[[macro]]
name = "mtt_walker"
lef = "$walker/mtt_walker.lef"
gds = "$walker/6_final.gds"
lib = { slow = "$walker/mtt_walker_slow.lib", typical = "$walker/mtt_walker_typ.lib", fast = "$walker/mtt_walker_fast.lib" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_araddr[4]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one beat of a line-aligned 32-byte line: ARLEN 0, ARSIZE 5, ARBURST INCR and address bits 4:0 at 0 (interface specification, AXI read port)"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rresp[0]"]
reason = "every read is one beat, so RLAST carries nothing, and only RRESP bit 1 marks an error (interface specification, AXI read port)"

# BENCH
# The design's bench holds twelve runs, two of them the ECO's own, so the two base runs that
# they displace run as an extra bench of the same top.
[[extra_bench]]
top = "mtt_tb"
files = [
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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, asserted and released at any time, each taken by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_station*req_q", "*u_ring_station*ack_q"]
reason = "the ring station's four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_q"]
reason = "the synchronized core reset, a level, carried into the ring domain so that the station answers core-in-reset"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_station*held_write_q", "*u_ring_station*held_addr_q", "*u_ring_station*held_data_q"]
reason = "access fields held by the ring side while its request is high, captured by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_station*core_status_q", "*u_ring_station*core_rdata_q"]
reason = "reply fields held by the core while its acknowledge is high, captured by the ring side on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_walker.glk_w_tag[5]", "u_walker.glk_w_tag[6]", "u_walker.glk_e_tag[5]",
  "u_walker.glk_e_tag[6]", "u_walker.hlk_w_tag[5]", "u_walker.hlk_w_tag[6]",
  "u_walker.hlk_e_tag[5]", "u_walker.hlk_e_tag[6]"]
reason = "tied to 0 inside the walker: a lookup tag is a slot index below 4 x WALK_CONTEXTS = 32 (interface specification, lookup ports), so these pins have no clock arc in the walker's timing view; the walker lists them as constant outputs"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
# Bumps on a 50 um grid per rail, VSS half a pitch east of VDD, each feeding the grid at
# points along the M9 straps of its rail under its 16 um pad. Written by the power grid
# stage (build/flow/mtt/reports/4_pdn_bump_sources.txt); make check-power-sources-mtt
# compares the two.
sources.VDD = [
  ["M9", 17.500, 9.620], ["M9", 17.500, 13.620], ["M9", 17.500, 17.620], ["M9", 17.500, 21.620], ["M9", 5.000, 9.620], ["M9", 5.000, 13.620], ["M9", 5.000, 17.620], ["M9", 5.000, 21.620],
  ["M9", 17.500, 59.620], ["M9", 17.500, 63.620], ["M9", 17.500, 67.620], ["M9", 17.500, 71.620], ["M9", 5.000, 59.620], ["M9", 5.000, 63.620], ["M9", 5.000, 67.620], ["M9", 5.000, 71.620],
  ["M9", 17.500, 109.620], ["M9", 17.500, 113.620], ["M9", 17.500, 117.620], ["M9", 17.500, 121.620], ["M9", 5.000, 109.620], ["M9", 5.000, 113.620], ["M9", 5.000, 117.620], ["M9", 5.000, 121.620],
  ["M9", 17.500, 159.620], ["M9", 17.500, 163.620], ["M9", 17.500, 167.620], ["M9", 17.500, 171.620], ["M9", 5.000, 159.620], ["M9", 5.000, 163.620], ["M9", 5.000, 167.620], ["M9", 5.000, 171.620],
  ["M9", 17.500, 209.620], ["M9", 17.500, 213.620], ["M9", 17.500, 217.620], ["M9", 17.500, 221.620], ["M9", 5.000, 209.620], ["M9", 5.000, 213.620], ["M9", 5.000, 217.620], ["M9", 5.000, 221.620],
  ["M9", 67.500, 9.620], ["M9", 67.500, 13.620], ["M9", 67.500, 17.620], ["M9", 67.500, 21.620], ["M9", 55.000, 9.620], ["M9", 55.000, 13.620], ["M9", 55.000, 17.620], ["M9", 55.000, 21.620],
  ["M9", 67.500, 59.620], ["M9", 67.500, 63.620], ["M9", 67.500, 67.620], ["M9", 67.500, 71.620], ["M9", 55.000, 59.620], ["M9", 55.000, 63.620], ["M9", 55.000, 67.620], ["M9", 55.000, 71.620],
  ["M9", 67.500, 109.620], ["M9", 67.500, 113.620], ["M9", 67.500, 117.620], ["M9", 67.500, 121.620], ["M9", 55.000, 109.620], ["M9", 55.000, 113.620], ["M9", 55.000, 117.620], ["M9", 55.000, 121.620],
  ["M9", 67.500, 159.620], ["M9", 67.500, 163.620], ["M9", 67.500, 167.620], ["M9", 67.500, 171.620], ["M9", 55.000, 159.620], ["M9", 55.000, 163.620], ["M9", 55.000, 167.620], ["M9", 55.000, 171.620],
  ["M9", 67.500, 209.620], ["M9", 67.500, 213.620], ["M9", 67.500, 217.620], ["M9", 67.500, 221.620], ["M9", 55.000, 209.620], ["M9", 55.000, 213.620], ["M9", 55.000, 217.620], ["M9", 55.000, 221.620],
  ["M9", 117.500, 9.620], ["M9", 117.500, 13.620], ["M9", 117.500, 17.620], ["M9", 117.500, 21.620], ["M9", 105.000, 9.620], ["M9", 105.000, 13.620], ["M9", 105.000, 17.620], ["M9", 105.000, 21.620],
  ["M9", 117.500, 59.620], ["M9", 117.500, 63.620], ["M9", 117.500, 67.620], ["M9", 117.500, 71.620], ["M9", 105.000, 59.620], ["M9", 105.000, 63.620], ["M9", 105.000, 67.620], ["M9", 105.000, 71.620],
  ["M9", 117.500, 109.620], ["M9", 117.500, 113.620], ["M9", 117.500, 117.620], ["M9", 117.500, 121.620], ["M9", 105.000, 109.620], ["M9", 105.000, 113.620], ["M9", 105.000, 117.620], ["M9", 105.000, 121.620],
  ["M9", 117.500, 159.620], ["M9", 117.500, 163.620], ["M9", 117.500, 167.620], ["M9", 117.500, 171.620], ["M9", 105.000, 159.620], ["M9", 105.000, 163.620], ["M9", 105.000, 167.620], ["M9", 105.000, 171.620],
  ["M9", 117.500, 209.620], ["M9", 117.500, 213.620], ["M9", 117.500, 217.620], ["M9", 117.500, 221.620], ["M9", 105.000, 209.620], ["M9", 105.000, 213.620], ["M9", 105.000, 217.620], ["M9", 105.000, 221.620],
  ["M9", 167.500, 9.620], ["M9", 167.500, 13.620], ["M9", 167.500, 17.620], ["M9", 167.500, 21.620], ["M9", 155.000, 9.620], ["M9", 155.000, 13.620], ["M9", 155.000, 17.620], ["M9", 155.000, 21.620],
  ["M9", 167.500, 59.620], ["M9", 167.500, 63.620], ["M9", 167.500, 67.620], ["M9", 167.500, 71.620], ["M9", 155.000, 59.620], ["M9", 155.000, 63.620], ["M9", 155.000, 67.620], ["M9", 155.000, 71.620],
  ["M9", 167.500, 109.620], ["M9", 167.500, 113.620], ["M9", 167.500, 117.620], ["M9", 167.500, 121.620], ["M9", 155.000, 109.620], ["M9", 155.000, 113.620], ["M9", 155.000, 117.620], ["M9", 155.000, 121.620],
  ["M9", 167.500, 159.620], ["M9", 167.500, 163.620], ["M9", 167.500, 167.620], ["M9", 167.500, 171.620], ["M9", 155.000, 159.620], ["M9", 155.000, 163.620], ["M9", 155.000, 167.620], ["M9", 155.000, 171.620],
  ["M9", 167.500, 209.620], ["M9", 167.500, 213.620], ["M9", 167.500, 217.620], ["M9", 167.500, 221.620], ["M9", 155.000, 209.620], ["M9", 155.000, 213.620], ["M9", 155.000, 217.620], ["M9", 155.000, 221.620],
  ["M9", 217.500, 9.620], ["M9", 217.500, 13.620], ["M9", 217.500, 17.620], ["M9", 217.500, 21.620], ["M9", 205.000, 9.620], ["M9", 205.000, 13.620], ["M9", 205.000, 17.620], ["M9", 205.000, 21.620],
  ["M9", 217.500, 59.620], ["M9", 217.500, 63.620], ["M9", 217.500, 67.620], ["M9", 217.500, 71.620], ["M9", 205.000, 59.620], ["M9", 205.000, 63.620], ["M9", 205.000, 67.620], ["M9", 205.000, 71.620],
  ["M9", 217.500, 109.620], ["M9", 217.500, 113.620], ["M9", 217.500, 117.620], ["M9", 217.500, 121.620], ["M9", 205.000, 109.620], ["M9", 205.000, 113.620], ["M9", 205.000, 117.620], ["M9", 205.000, 121.620],
  ["M9", 217.500, 159.620], ["M9", 217.500, 163.620], ["M9", 217.500, 167.620], ["M9", 217.500, 171.620], ["M9", 205.000, 159.620], ["M9", 205.000, 163.620], ["M9", 205.000, 167.620], ["M9", 205.000, 171.620],
  ["M9", 217.500, 209.620], ["M9", 217.500, 213.620], ["M9", 217.500, 217.620], ["M9", 217.500, 221.620], ["M9", 205.000, 209.620], ["M9", 205.000, 213.620], ["M9", 205.000, 217.620], ["M9", 205.000, 221.620],
  ["M9", 267.500, 9.620], ["M9", 267.500, 13.620], ["M9", 267.500, 17.620], ["M9", 267.500, 21.620], ["M9", 255.000, 9.620], ["M9", 255.000, 13.620], ["M9", 255.000, 17.620], ["M9", 255.000, 21.620],
  ["M9", 267.500, 59.620], ["M9", 267.500, 63.620], ["M9", 267.500, 67.620], ["M9", 267.500, 71.620], ["M9", 255.000, 59.620], ["M9", 255.000, 63.620], ["M9", 255.000, 67.620], ["M9", 255.000, 71.620],
  ["M9", 267.500, 109.620], ["M9", 267.500, 113.620], ["M9", 267.500, 117.620], ["M9", 267.500, 121.620], ["M9", 255.000, 109.620], ["M9", 255.000, 113.620], ["M9", 255.000, 117.620], ["M9", 255.000, 121.620],
  ["M9", 267.500, 159.620], ["M9", 267.500, 163.620], ["M9", 267.500, 167.620], ["M9", 267.500, 171.620], ["M9", 255.000, 159.620], ["M9", 255.000, 163.620], ["M9", 255.000, 167.620], ["M9", 255.000, 171.620],
  ["M9", 267.500, 209.620], ["M9", 267.500, 213.620], ["M9", 267.500, 217.620], ["M9", 267.500, 221.620], ["M9", 255.000, 209.620], ["M9", 255.000, 213.620], ["M9", 255.000, 217.620], ["M9", 255.000, 221.620],
  ["M9", 317.500, 9.620], ["M9", 317.500, 13.620], ["M9", 317.500, 17.620], ["M9", 317.500, 21.620], ["M9", 305.000, 9.620], ["M9", 305.000, 13.620], ["M9", 305.000, 17.620], ["M9", 305.000, 21.620],
  ["M9", 317.500, 59.620], ["M9", 317.500, 63.620], ["M9", 317.500, 67.620], ["M9", 317.500, 71.620], ["M9", 305.000, 59.620], ["M9", 305.000, 63.620], ["M9", 305.000, 67.620], ["M9", 305.000, 71.620],
  ["M9", 317.500, 109.620], ["M9", 317.500, 113.620], ["M9", 317.500, 117.620], ["M9", 317.500, 121.620], ["M9", 305.000, 109.620], ["M9", 305.000, 113.620], ["M9", 305.000, 117.620], ["M9", 305.000, 121.620],
  ["M9", 317.500, 159.620], ["M9", 317.500, 163.620], ["M9", 317.500, 167.620], ["M9", 317.500, 171.620], ["M9", 305.000, 159.620], ["M9", 305.000, 163.620], ["M9", 305.000, 167.620], ["M9", 305.000, 171.620],
  ["M9", 317.500, 209.620], ["M9", 317.500, 213.620], ["M9", 317.500, 217.620], ["M9", 317.500, 221.620], ["M9", 305.000, 209.620], ["M9", 305.000, 213.620], ["M9", 305.000, 217.620], ["M9", 305.000, 221.620],
]
sources.VSS = [
  ["M9", 40.500, 9.620], ["M9", 40.500, 13.620], ["M9", 40.500, 17.620], ["M9", 40.500, 21.620], ["M9", 28.000, 9.620], ["M9", 28.000, 13.620], ["M9", 28.000, 17.620], ["M9", 28.000, 21.620],
  ["M9", 40.500, 59.620], ["M9", 40.500, 63.620], ["M9", 40.500, 67.620], ["M9", 40.500, 71.620], ["M9", 28.000, 59.620], ["M9", 28.000, 63.620], ["M9", 28.000, 67.620], ["M9", 28.000, 71.620],
  ["M9", 40.500, 109.620], ["M9", 40.500, 113.620], ["M9", 40.500, 117.620], ["M9", 40.500, 121.620], ["M9", 28.000, 109.620], ["M9", 28.000, 113.620], ["M9", 28.000, 117.620], ["M9", 28.000, 121.620],
  ["M9", 40.500, 159.620], ["M9", 40.500, 163.620], ["M9", 40.500, 167.620], ["M9", 40.500, 171.620], ["M9", 28.000, 159.620], ["M9", 28.000, 163.620], ["M9", 28.000, 167.620], ["M9", 28.000, 171.620],
  ["M9", 40.500, 209.620], ["M9", 40.500, 213.620], ["M9", 40.500, 217.620], ["M9", 40.500, 221.620], ["M9", 28.000, 209.620], ["M9", 28.000, 213.620], ["M9", 28.000, 217.620], ["M9", 28.000, 221.620],
  ["M9", 90.500, 9.620], ["M9", 90.500, 13.620], ["M9", 90.500, 17.620], ["M9", 90.500, 21.620], ["M9", 78.000, 9.620], ["M9", 78.000, 13.620], ["M9", 78.000, 17.620], ["M9", 78.000, 21.620],
  ["M9", 90.500, 59.620], ["M9", 90.500, 63.620], ["M9", 90.500, 67.620], ["M9", 90.500, 71.620], ["M9", 78.000, 59.620], ["M9", 78.000, 63.620], ["M9", 78.000, 67.620], ["M9", 78.000, 71.620],
  ["M9", 90.500, 109.620], ["M9", 90.500, 113.620], ["M9", 90.500, 117.620], ["M9", 90.500, 121.620], ["M9", 78.000, 109.620], ["M9", 78.000, 113.620], ["M9", 78.000, 117.620], ["M9", 78.000, 121.620],
  ["M9", 90.500, 159.620], ["M9", 90.500, 163.620], ["M9", 90.500, 167.620], ["M9", 90.500, 171.620], ["M9", 78.000, 159.620], ["M9", 78.000, 163.620], ["M9", 78.000, 167.620], ["M9", 78.000, 171.620],
  ["M9", 90.500, 209.620], ["M9", 90.500, 213.620], ["M9", 90.500, 217.620], ["M9", 90.500, 221.620], ["M9", 78.000, 209.620], ["M9", 78.000, 213.620], ["M9", 78.000, 217.620], ["M9", 78.000, 221.620],
  ["M9", 140.500, 9.620], ["M9", 140.500, 13.620], ["M9", 140.500, 17.620], ["M9", 140.500, 21.620], ["M9", 128.000, 9.620], ["M9", 128.000, 13.620], ["M9", 128.000, 17.620], ["M9", 128.000, 21.620],
  ["M9", 140.500, 59.620], ["M9", 140.500, 63.620], ["M9", 140.500, 67.620], ["M9", 140.500, 71.620], ["M9", 128.000, 59.620], ["M9", 128.000, 63.620], ["M9", 128.000, 67.620], ["M9", 128.000, 71.620],
  ["M9", 140.500, 109.620], ["M9", 140.500, 113.620], ["M9", 140.500, 117.620], ["M9", 140.500, 121.620], ["M9", 128.000, 109.620], ["M9", 128.000, 113.620], ["M9", 128.000, 117.620], ["M9", 128.000, 121.620],
  ["M9", 140.500, 159.620], ["M9", 140.500, 163.620], ["M9", 140.500, 167.620], ["M9", 140.500, 171.620], ["M9", 128.000, 159.620], ["M9", 128.000, 163.620], ["M9", 128.000, 167.620], ["M9", 128.000, 171.620],
  ["M9", 140.500, 209.620], ["M9", 140.500, 213.620], ["M9", 140.500, 217.620], ["M9", 140.500, 221.620], ["M9", 128.000, 209.620], ["M9", 128.000, 213.620], ["M9", 128.000, 217.620], ["M9", 128.000, 221.620],
  ["M9", 190.500, 9.620], ["M9", 190.500, 13.620], ["M9", 190.500, 17.620], ["M9", 190.500, 21.620], ["M9", 178.000, 9.620], ["M9", 178.000, 13.620], ["M9", 178.000, 17.620], ["M9", 178.000, 21.620],
  ["M9", 190.500, 59.620], ["M9", 190.500, 63.620], ["M9", 190.500, 67.620], ["M9", 190.500, 71.620], ["M9", 178.000, 59.620], ["M9", 178.000, 63.620], ["M9", 178.000, 67.620], ["M9", 178.000, 71.620],
  ["M9", 190.500, 109.620], ["M9", 190.500, 113.620], ["M9", 190.500, 117.620], ["M9", 190.500, 121.620], ["M9", 178.000, 109.620], ["M9", 178.000, 113.620], ["M9", 178.000, 117.620], ["M9", 178.000, 121.620],
  ["M9", 190.500, 159.620], ["M9", 190.500, 163.620], ["M9", 190.500, 167.620], ["M9", 190.500, 171.620], ["M9", 178.000, 159.620], ["M9", 178.000, 163.620], ["M9", 178.000, 167.620], ["M9", 178.000, 171.620],
  ["M9", 190.500, 209.620], ["M9", 190.500, 213.620], ["M9", 190.500, 217.620], ["M9", 190.500, 221.620], ["M9", 178.000, 209.620], ["M9", 178.000, 213.620], ["M9", 178.000, 217.620], ["M9", 178.000, 221.620],
  ["M9", 240.500, 9.620], ["M9", 240.500, 13.620], ["M9", 240.500, 17.620], ["M9", 240.500, 21.620], ["M9", 228.000, 9.620], ["M9", 228.000, 13.620], ["M9", 228.000, 17.620], ["M9", 228.000, 21.620],
  ["M9", 240.500, 59.620], ["M9", 240.500, 63.620], ["M9", 240.500, 67.620], ["M9", 240.500, 71.620], ["M9", 228.000, 59.620], ["M9", 228.000, 63.620], ["M9", 228.000, 67.620], ["M9", 228.000, 71.620],
  ["M9", 240.500, 109.620], ["M9", 240.500, 113.620], ["M9", 240.500, 117.620], ["M9", 240.500, 121.620], ["M9", 228.000, 109.620], ["M9", 228.000, 113.620], ["M9", 228.000, 117.620], ["M9", 228.000, 121.620],
  ["M9", 240.500, 159.620], ["M9", 240.500, 163.620], ["M9", 240.500, 167.620], ["M9", 240.500, 171.620], ["M9", 228.000, 159.620], ["M9", 228.000, 163.620], ["M9", 228.000, 167.620], ["M9", 228.000, 171.620],
  ["M9", 240.500, 209.620], ["M9", 240.500, 213.620], ["M9", 240.500, 217.620], ["M9", 240.500, 221.620], ["M9", 228.000, 209.620], ["M9", 228.000, 213.620], ["M9", 228.000, 217.620], ["M9", 228.000, 221.620],
  ["M9", 290.500, 9.620], ["M9", 290.500, 13.620], ["M9", 290.500, 17.620], ["M9", 290.500, 21.620], ["M9", 278.000, 9.620], ["M9", 278.000, 13.620], ["M9", 278.000, 17.620], ["M9", 278.000, 21.620],
  ["M9", 290.500, 59.620], ["M9", 290.500, 63.620], ["M9", 290.500, 67.620], ["M9", 290.500, 71.620], ["M9", 278.000, 59.620], ["M9", 278.000, 63.620], ["M9", 278.000, 67.620], ["M9", 278.000, 71.620],
  ["M9", 290.500, 109.620], ["M9", 290.500, 113.620], ["M9", 290.500, 117.620], ["M9", 290.500, 121.620], ["M9", 278.000, 109.620], ["M9", 278.000, 113.620], ["M9", 278.000, 117.620], ["M9", 278.000, 121.620],
  ["M9", 290.500, 159.620], ["M9", 290.500, 163.620], ["M9", 290.500, 167.620], ["M9", 290.500, 171.620], ["M9", 278.000, 159.620], ["M9", 278.000, 163.620], ["M9", 278.000, 167.620], ["M9", 278.000, 171.620],
  ["M9", 290.500, 209.620], ["M9", 290.500, 213.620], ["M9", 290.500, 217.620], ["M9", 290.500, 221.620], ["M9", 278.000, 209.620], ["M9", 278.000, 213.620], ["M9", 278.000, 217.620], ["M9", 278.000, 221.620],
]
