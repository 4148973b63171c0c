include = "signoff/mtt.limits.toml"
design = "designs/mtt.json"
patience = 4

[vars]
flow = "build/flow/mtt"
bank = "build/flow/mtt_bank"
walker = "build/flow/mtt_walker"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/mtt.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mtt.sdc"]

# PARTITIONS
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

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
