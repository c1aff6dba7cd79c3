# Top level of Batik-FRB: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"               # the top owns M6 and M7 for signals
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_delay_ns = 0.952           # crossings are bounded by the faster clock's period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to the core clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets, counted from the mean clock arrival at the port registers

[[timing.port]]
name = "west_*"                # coalescer and micro-TLB, and the slot request
modes = ["func"]
input_ns = [0.030, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "east_*"                # L1 tag stage
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "south_*"               # wave scheduler
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "ahb_*"                 # AHB-Lite slave on the fabric clock
modes = ["func"]
input_ns = [0.100, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "irq_*"                 # interrupt on the fabric clock
modes = ["func"]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "scan_in*"              # tester, in scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"                     # every port, clocks included
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_requests_per_cycle"   # FIGURE requests_per_cycle of the sustained workload
min = 1.0                             # one request per cycle at 32 lanes per cycle

[[goal]]
figure = "die_area_um2"
max = 176600                   # five strips, 12 um channels at most, and the boundary-register columns
