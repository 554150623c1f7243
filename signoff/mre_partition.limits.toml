# Andkhoy-MRE engine partition: limits from the requirements
kind = "block"
kit = "asap7"

# planned size 11,500 cells, as corrected after the first synthesis at queue depth 6
# (the requirements' estimate was 22,000); ceiling at twice that
cells = 23000

[limits]
# static drop per rail: 3% in all, 1% of it inside the partition
ir_drop_pct = 1.0

# core_clk at 1.0 GHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for the static drop
[power]
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 3.5

# outline: the partition at 53% utilization (8,991 um2 derived at RTL freeze), at most 1% over it
[[goal]]
figure = "die_area_um2"
max = 9100.0
