include = "signoff/frb_top.limits.toml"
design = "designs/frb_top.json"
patience = 3

[files]
synth = "build/frb_top/synth.v"
def = "build/frb_top/pnr/final.def"
gds = "build/frb_top/pnr/final.gds"

# PARTITIONS
[[macro]]
name = "frb_quarter"
lef = "build/frb_quarter/pnr/frb_quarter.lef"
gds = "build/frb_quarter/pnr/final.gds"
lib = { slow = "build/frb_quarter/pnr/frb_quarter_ss.lib", typical = "build/frb_quarter/pnr/frb_quarter_tt.lib", fast = "build/frb_quarter/pnr/frb_quarter_ff.lib" }

[[macro]]
name = "frb_replay"
lef = "build/frb_replay/pnr/frb_replay.lef"
gds = "build/frb_replay/pnr/final.gds"
lib = { slow = "build/frb_replay/pnr/frb_replay_ss.lib", typical = "build/frb_replay/pnr/frb_replay_tt.lib", fast = "build/frb_replay/pnr/frb_replay_ff.lib" }

# SRAMS INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/frb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frb_top_shift.sdc"]
vars = { SCAN_EN = "1" }

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The resets take the budget of their edge, and chain 4 that of AHB-Lite. In
# shift the functional ports keep their functional delays.

[[timing.port]]
name = "core_rst_n"
input_ns = [0.030, 0.380]

[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.100, 1.250]

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.100, 1.250]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.030, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.030, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "south_*"
modes = ["shift"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.100, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 1.250]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake_fabric.request_q"]
reason = "command request of the four-phase handshake, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake_core.acknowledge_q"]
reason = "command acknowledge of the four-phase handshake, core to fabric"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_fabric.held_write_q", "u_handshake_fabric.held_index_q", "u_handshake_fabric.held_data_q", "u_handshake_fabric.held_mask_q"]
reason = "held command, loaded before the request rises and read by the core side only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_core.response_q"]
reason = "held response, loaded before the acknowledge rises and read by the fabric side only after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_pipe.core_reset_n_q"]
reason = "fabric copy of the core reset, which ends core-side accesses in an error response"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_reset_pipe.core_reset_n_q"]
reason = "in shift the synchroniser flops take their scan inputs on the fabric chain, so the core reset copy is not sampled"

[[crossing]]
scheme = "synchroniser"
from = ["ring_nonempty"]
reason = "ring level from the replay partition, synchronised for the interrupt"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# 16 LANES PER CYCLE
[[extra_bench]]
top = "frb_tb"
files = [
  "tb/frb_tb_page_table.sv",
  "tb/frb_ref_model.sv",
  "tb/frb_ref_registers.sv",
  "tb/frb_tb_traffic.sv",
  "tb/frb_tb_ahb_master.sv",
  "tb/frb_tb_coalescer.sv",
  "tb/frb_tb_scheduler.sv",
  "tb/frb_tb_scoreboard.sv",
  "tb/frb_tb.sv",
  "tb/cells/ICGx1_ASAP7_75t_R.sv"
]
defines = ["FRB_LANES_16"]
plusargs = ["+test=workload", "+test=replay", "+test=ecc", "+test=random +seed=1"]
