# Andkhoy-MRE cluster top: limits from the requirements
kind = "block"
kit = "asap7"

# planned size of the top's own logic 8,000 cells, as corrected after the first synthesis
# (the requirements' estimate was 15,000); ceiling at twice that
cells = 16000

[limits]
# static drop per rail: 3% in all, 2% of it in the top
ir_drop_pct = 2.0

[timing]
# longest bound on a fab_clk and core_clk crossing or a reset input
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# descriptor interface: the ingress pipeline adjoins
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# release streams: the traffic manager is across the die
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AHB-Lite slave on fab_clk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# drivers and loads of the remaining ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained workload: groups of 8 to 32 ports spread uniformly
[[goal]]
figure = "bench_copies_per_cycle"
min = 6.0

# outline: partitions at 53% utilization, the 36.2 um spine and the channels, near 2.2:1
# (94,670 um2 at 2.00:1 derived at RTL freeze; about 95,400 um2 at 2.2:1 with the same spine and channels)
[[goal]]
figure = "die_area_um2"
max = 97500.0
