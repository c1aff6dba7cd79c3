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
modes = ["func"]
from = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
to = ["u_quarter0.scan_in"]
reason = "scan data into quarter 0, whose setup the functional constraints leave out: with scan_en at 0 no flop takes it, as the quarter's equivalence run with scan_en held at 0 proves"

[[crossing]]
scheme = "synchroniser"
from = ["u_replay.ring_nonempty"]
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

# POWER
# The chip feeds the block through a bump array at 43.2 um, twice the M9 strap pitch, with VDD
# and VSS bumps alternating along each row and column. Each 16 um pad lands on one M9 strap of
# its own net and is given as three points along that strap. The points lie on the straps of the
# current floorplan and must move with them. The partitions draw their own runs' power at their pins.
[power]
mode = "func"
sources.VDD = [
  ["M9", 31.064, 15.6], ["M9", 31.064, 21.6], ["M9", 31.064, 27.6], ["M9", 117.464, 15.6], ["M9", 117.464, 21.6], ["M9", 117.464, 27.6], ["M9", 203.864, 15.6], ["M9", 203.864, 21.6], ["M9", 203.864, 27.6],
  ["M9", 74.264, 58.8], ["M9", 74.264, 64.8], ["M9", 74.264, 70.8], ["M9", 160.664, 58.8], ["M9", 160.664, 64.8], ["M9", 160.664, 70.8], ["M9", 247.064, 58.8], ["M9", 247.064, 64.8], ["M9", 247.064, 70.8],
  ["M9", 31.064, 102], ["M9", 31.064, 108], ["M9", 31.064, 114], ["M9", 117.464, 102], ["M9", 117.464, 108], ["M9", 117.464, 114], ["M9", 203.864, 102], ["M9", 203.864, 108], ["M9", 203.864, 114],
  ["M9", 74.264, 145.2], ["M9", 74.264, 151.2], ["M9", 74.264, 157.2], ["M9", 160.664, 145.2], ["M9", 160.664, 151.2], ["M9", 160.664, 157.2], ["M9", 247.064, 145.2], ["M9", 247.064, 151.2], ["M9", 247.064, 157.2],
  ["M9", 31.064, 188.4], ["M9", 31.064, 194.4], ["M9", 31.064, 200.4], ["M9", 117.464, 188.4], ["M9", 117.464, 194.4], ["M9", 117.464, 200.4], ["M9", 203.864, 188.4], ["M9", 203.864, 194.4], ["M9", 203.864, 200.4],
  ["M9", 74.264, 231.6], ["M9", 74.264, 237.6], ["M9", 74.264, 243.6], ["M9", 160.664, 231.6], ["M9", 160.664, 237.6], ["M9", 160.664, 243.6], ["M9", 247.064, 231.6], ["M9", 247.064, 237.6], ["M9", 247.064, 243.6],
  ["M9", 31.064, 274.8], ["M9", 31.064, 280.8], ["M9", 31.064, 286.8], ["M9", 117.464, 274.8], ["M9", 117.464, 280.8], ["M9", 117.464, 286.8], ["M9", 203.864, 274.8], ["M9", 203.864, 280.8], ["M9", 203.864, 286.8],
  ["M9", 74.264, 318], ["M9", 74.264, 324], ["M9", 74.264, 330], ["M9", 160.664, 318], ["M9", 160.664, 324], ["M9", 160.664, 330], ["M9", 247.064, 318], ["M9", 247.064, 324], ["M9", 247.064, 330],
  ["M9", 31.064, 361.2], ["M9", 31.064, 367.2], ["M9", 31.064, 373.2], ["M9", 117.464, 361.2], ["M9", 117.464, 367.2], ["M9", 117.464, 373.2], ["M9", 203.864, 361.2], ["M9", 203.864, 367.2], ["M9", 203.864, 373.2],
  ["M9", 74.264, 404.4], ["M9", 74.264, 410.4], ["M9", 74.264, 416.4], ["M9", 160.664, 404.4], ["M9", 160.664, 410.4], ["M9", 160.664, 416.4], ["M9", 247.064, 404.4], ["M9", 247.064, 410.4], ["M9", 247.064, 416.4],
  ["M9", 31.064, 447.6], ["M9", 31.064, 453.6], ["M9", 31.064, 459.6], ["M9", 117.464, 447.6], ["M9", 117.464, 453.6], ["M9", 117.464, 459.6], ["M9", 203.864, 447.6], ["M9", 203.864, 453.6], ["M9", 203.864, 459.6],
  ["M9", 74.264, 490.8], ["M9", 74.264, 496.8], ["M9", 74.264, 502.8], ["M9", 160.664, 490.8], ["M9", 160.664, 496.8], ["M9", 160.664, 502.8], ["M9", 247.064, 490.8], ["M9", 247.064, 496.8], ["M9", 247.064, 502.8],
  ["M9", 31.064, 534], ["M9", 31.064, 540], ["M9", 31.064, 546], ["M9", 117.464, 534], ["M9", 117.464, 540], ["M9", 117.464, 546], ["M9", 203.864, 534], ["M9", 203.864, 540], ["M9", 203.864, 546],
  ["M9", 74.264, 577.2], ["M9", 74.264, 583.2], ["M9", 74.264, 589.2], ["M9", 160.664, 577.2], ["M9", 160.664, 583.2], ["M9", 160.664, 589.2], ["M9", 247.064, 577.2], ["M9", 247.064, 583.2], ["M9", 247.064, 589.2],
  ["M9", 31.064, 620.4], ["M9", 31.064, 626.4], ["M9", 31.064, 632.4], ["M9", 117.464, 620.4], ["M9", 117.464, 626.4], ["M9", 117.464, 632.4], ["M9", 203.864, 620.4], ["M9", 203.864, 626.4], ["M9", 203.864, 632.4],
]
sources.VSS = [
  ["M9", 71.064, 15.6], ["M9", 71.064, 21.6], ["M9", 71.064, 27.6], ["M9", 157.464, 15.6], ["M9", 157.464, 21.6], ["M9", 157.464, 27.6], ["M9", 243.864, 15.6], ["M9", 243.864, 21.6], ["M9", 243.864, 27.6],
  ["M9", 27.864, 58.8], ["M9", 27.864, 64.8], ["M9", 27.864, 70.8], ["M9", 114.264, 58.8], ["M9", 114.264, 64.8], ["M9", 114.264, 70.8], ["M9", 200.664, 58.8], ["M9", 200.664, 64.8], ["M9", 200.664, 70.8],
  ["M9", 71.064, 102], ["M9", 71.064, 108], ["M9", 71.064, 114], ["M9", 157.464, 102], ["M9", 157.464, 108], ["M9", 157.464, 114], ["M9", 243.864, 102], ["M9", 243.864, 108], ["M9", 243.864, 114],
  ["M9", 27.864, 145.2], ["M9", 27.864, 151.2], ["M9", 27.864, 157.2], ["M9", 114.264, 145.2], ["M9", 114.264, 151.2], ["M9", 114.264, 157.2], ["M9", 200.664, 145.2], ["M9", 200.664, 151.2], ["M9", 200.664, 157.2],
  ["M9", 71.064, 188.4], ["M9", 71.064, 194.4], ["M9", 71.064, 200.4], ["M9", 157.464, 188.4], ["M9", 157.464, 194.4], ["M9", 157.464, 200.4], ["M9", 243.864, 188.4], ["M9", 243.864, 194.4], ["M9", 243.864, 200.4],
  ["M9", 27.864, 231.6], ["M9", 27.864, 237.6], ["M9", 27.864, 243.6], ["M9", 114.264, 231.6], ["M9", 114.264, 237.6], ["M9", 114.264, 243.6], ["M9", 200.664, 231.6], ["M9", 200.664, 237.6], ["M9", 200.664, 243.6],
  ["M9", 71.064, 274.8], ["M9", 71.064, 280.8], ["M9", 71.064, 286.8], ["M9", 157.464, 274.8], ["M9", 157.464, 280.8], ["M9", 157.464, 286.8], ["M9", 243.864, 274.8], ["M9", 243.864, 280.8], ["M9", 243.864, 286.8],
  ["M9", 27.864, 318], ["M9", 27.864, 324], ["M9", 27.864, 330], ["M9", 114.264, 318], ["M9", 114.264, 324], ["M9", 114.264, 330], ["M9", 200.664, 318], ["M9", 200.664, 324], ["M9", 200.664, 330],
  ["M9", 71.064, 361.2], ["M9", 71.064, 367.2], ["M9", 71.064, 373.2], ["M9", 157.464, 361.2], ["M9", 157.464, 367.2], ["M9", 157.464, 373.2], ["M9", 243.864, 361.2], ["M9", 243.864, 367.2], ["M9", 243.864, 373.2],
  ["M9", 27.864, 404.4], ["M9", 27.864, 410.4], ["M9", 27.864, 416.4], ["M9", 114.264, 404.4], ["M9", 114.264, 410.4], ["M9", 114.264, 416.4], ["M9", 200.664, 404.4], ["M9", 200.664, 410.4], ["M9", 200.664, 416.4],
  ["M9", 71.064, 447.6], ["M9", 71.064, 453.6], ["M9", 71.064, 459.6], ["M9", 157.464, 447.6], ["M9", 157.464, 453.6], ["M9", 157.464, 459.6], ["M9", 243.864, 447.6], ["M9", 243.864, 453.6], ["M9", 243.864, 459.6],
  ["M9", 27.864, 490.8], ["M9", 27.864, 496.8], ["M9", 27.864, 502.8], ["M9", 114.264, 490.8], ["M9", 114.264, 496.8], ["M9", 114.264, 502.8], ["M9", 200.664, 490.8], ["M9", 200.664, 496.8], ["M9", 200.664, 502.8],
  ["M9", 71.064, 534], ["M9", 71.064, 540], ["M9", 71.064, 546], ["M9", 157.464, 534], ["M9", 157.464, 540], ["M9", 157.464, 546], ["M9", 243.864, 534], ["M9", 243.864, 540], ["M9", 243.864, 546],
  ["M9", 27.864, 577.2], ["M9", 27.864, 583.2], ["M9", 27.864, 589.2], ["M9", 114.264, 577.2], ["M9", 114.264, 583.2], ["M9", 114.264, 589.2], ["M9", 200.664, 577.2], ["M9", 200.664, 583.2], ["M9", 200.664, 589.2],
  ["M9", 71.064, 620.4], ["M9", 71.064, 626.4], ["M9", 71.064, 632.4], ["M9", 157.464, 620.4], ["M9", 157.464, 626.4], ["M9", 157.464, 632.4], ["M9", 243.864, 620.4], ["M9", 243.864, 626.4], ["M9", 243.864, 632.4],
]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave decodes a 64-word register window from haddr[7:2], takes htrans[1] alone for NONSEQ and SEQ, and ignores size, burst, protection and lock (interface, AHB-Lite slave)"
