# Replay partition of Batik-FRB: limits from the specification
kind = "block"
kit = "asap7"
cells = 90000                  # twice the planned 45,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"               # partitions route M1 to M5
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0 # estimate for the header SRAM
macro_mw.fakeram7_256x32 = 1.2 # estimate for the link SRAM
macro_mw.fakeram7_128x64 = 1.0 # estimate for the fault report ring

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 13645                    # outline at 62% utilisation of the frozen netlist
