# Lane quarter of Batik-FRB, placed four times: limits from the specification
kind = "block"
kit = "asap7"
cells = 90000                  # twice the planned 45,000 cells of one quarter

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"               # partitions route M1 to M5
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0 # estimate per 256x128 SRAM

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
max = 32210                    # outline at 56% utilisation of the frozen netlist: 252.720 x 127.440 um
