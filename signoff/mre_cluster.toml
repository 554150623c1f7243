include = "signoff/mre_cluster.limits.toml"
design = "designs/mre_cluster.json"
patience = 4

# the early check before the top is laid out reads the placed partition's views (-D partition_views=build/partition)
[vars]
partition_views = "build/cluster/flow/partition"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

# the routed partition's views as the top's layout took them, with the abstract slotted to its pins
[[macro]]
name = "mre_partition"
lef = "$partition_views/mre_partition.lef"
gds = "$partition_views/mre_partition.gds"
lib = { slow = "$partition_views/mre_partition_slow.lib", typical = "$partition_views/mre_partition_typical.lib", fast = "$partition_views/mre_partition_fast.lib" }

# one VDD and one VSS bump every 50 um in each direction, 16 um pads, four feed points on every M9 strap under a pad
[power]
sources.VDD = [["M9", 20.860, 14.230], ["M9", 20.860, 18.230], ["M9", 20.860, 22.230], ["M9", 20.860, 26.230], ["M9", 20.860, 64.230], ["M9", 20.860, 68.230], ["M9", 20.860, 72.230], ["M9", 20.860, 76.230], ["M9", 20.860, 114.230], ["M9", 20.860, 118.230], ["M9", 20.860, 122.230], ["M9", 20.860, 126.230], ["M9", 20.860, 164.230], ["M9", 20.860, 168.230], ["M9", 20.860, 172.230], ["M9", 20.860, 176.230], ["M9", 70.860, 14.230], ["M9", 70.860, 18.230], ["M9", 70.860, 22.230], ["M9", 70.860, 26.230], ["M9", 70.860, 64.230], ["M9", 70.860, 68.230], ["M9", 70.860, 72.230], ["M9", 70.860, 76.230], ["M9", 70.860, 114.230], ["M9", 70.860, 118.230], ["M9", 70.860, 122.230], ["M9", 70.860, 126.230], ["M9", 70.860, 164.230], ["M9", 70.860, 168.230], ["M9", 70.860, 172.230], ["M9", 70.860, 176.230], ["M9", 120.860, 14.230], ["M9", 120.860, 18.230], ["M9", 120.860, 22.230], ["M9", 120.860, 26.230], ["M9", 120.860, 64.230], ["M9", 120.860, 68.230], ["M9", 120.860, 72.230], ["M9", 120.860, 76.230], ["M9", 120.860, 114.230], ["M9", 120.860, 118.230], ["M9", 120.860, 122.230], ["M9", 120.860, 126.230], ["M9", 120.860, 164.230], ["M9", 120.860, 168.230], ["M9", 120.860, 172.230], ["M9", 120.860, 176.230], ["M9", 170.860, 14.230], ["M9", 170.860, 18.230], ["M9", 170.860, 22.230], ["M9", 170.860, 26.230], ["M9", 170.860, 64.230], ["M9", 170.860, 68.230], ["M9", 170.860, 72.230], ["M9", 170.860, 76.230], ["M9", 170.860, 114.230], ["M9", 170.860, 118.230], ["M9", 170.860, 122.230], ["M9", 170.860, 126.230], ["M9", 170.860, 164.230], ["M9", 170.860, 168.230], ["M9", 170.860, 172.230], ["M9", 170.860, 176.230], ["M9", 220.860, 14.230], ["M9", 220.860, 18.230], ["M9", 220.860, 22.230], ["M9", 220.860, 26.230], ["M9", 220.860, 64.230], ["M9", 220.860, 68.230], ["M9", 220.860, 72.230], ["M9", 220.860, 76.230], ["M9", 220.860, 114.230], ["M9", 220.860, 118.230], ["M9", 220.860, 122.230], ["M9", 220.860, 126.230], ["M9", 220.860, 164.230], ["M9", 220.860, 168.230], ["M9", 220.860, 172.230], ["M9", 220.860, 176.230], ["M9", 270.860, 14.230], ["M9", 270.860, 18.230], ["M9", 270.860, 22.230], ["M9", 270.860, 26.230], ["M9", 270.860, 64.230], ["M9", 270.860, 68.230], ["M9", 270.860, 72.230], ["M9", 270.860, 76.230], ["M9", 270.860, 114.230], ["M9", 270.860, 118.230], ["M9", 270.860, 122.230], ["M9", 270.860, 126.230], ["M9", 270.860, 164.230], ["M9", 270.860, 168.230], ["M9", 270.860, 172.230], ["M9", 270.860, 176.230], ["M9", 320.860, 14.230], ["M9", 320.860, 18.230], ["M9", 320.860, 22.230], ["M9", 320.860, 26.230], ["M9", 320.860, 64.230], ["M9", 320.860, 68.230], ["M9", 320.860, 72.230], ["M9", 320.860, 76.230], ["M9", 320.860, 114.230], ["M9", 320.860, 118.230], ["M9", 320.860, 122.230], ["M9", 320.860, 126.230], ["M9", 320.860, 164.230], ["M9", 320.860, 168.230], ["M9", 320.860, 172.230], ["M9", 320.860, 176.230], ["M9", 370.860, 14.230], ["M9", 370.860, 18.230], ["M9", 370.860, 22.230], ["M9", 370.860, 26.230], ["M9", 370.860, 64.230], ["M9", 370.860, 68.230], ["M9", 370.860, 72.230], ["M9", 370.860, 76.230], ["M9", 370.860, 114.230], ["M9", 370.860, 118.230], ["M9", 370.860, 122.230], ["M9", 370.860, 126.230], ["M9", 370.860, 164.230], ["M9", 370.860, 168.230], ["M9", 370.860, 172.230], ["M9", 370.860, 176.230], ["M9", 420.860, 14.230], ["M9", 420.860, 18.230], ["M9", 420.860, 22.230], ["M9", 420.860, 26.230], ["M9", 420.860, 64.230], ["M9", 420.860, 68.230], ["M9", 420.860, 72.230], ["M9", 420.860, 76.230], ["M9", 420.860, 114.230], ["M9", 420.860, 118.230], ["M9", 420.860, 122.230], ["M9", 420.860, 126.230], ["M9", 420.860, 164.230], ["M9", 420.860, 168.230], ["M9", 420.860, 172.230], ["M9", 420.860, 176.230]]
sources.VSS = [["M9", 42.660, 39.230], ["M9", 42.660, 43.230], ["M9", 42.660, 47.230], ["M9", 42.660, 51.230], ["M9", 42.660, 89.230], ["M9", 42.660, 93.230], ["M9", 42.660, 97.230], ["M9", 42.660, 101.230], ["M9", 42.660, 139.230], ["M9", 42.660, 143.230], ["M9", 42.660, 147.230], ["M9", 42.660, 151.230], ["M9", 42.660, 189.230], ["M9", 42.660, 193.230], ["M9", 42.660, 197.230], ["M9", 42.660, 201.230], ["M9", 92.660, 39.230], ["M9", 92.660, 43.230], ["M9", 92.660, 47.230], ["M9", 92.660, 51.230], ["M9", 92.660, 89.230], ["M9", 92.660, 93.230], ["M9", 92.660, 97.230], ["M9", 92.660, 101.230], ["M9", 92.660, 139.230], ["M9", 92.660, 143.230], ["M9", 92.660, 147.230], ["M9", 92.660, 151.230], ["M9", 92.660, 189.230], ["M9", 92.660, 193.230], ["M9", 92.660, 197.230], ["M9", 92.660, 201.230], ["M9", 142.660, 39.230], ["M9", 142.660, 43.230], ["M9", 142.660, 47.230], ["M9", 142.660, 51.230], ["M9", 142.660, 89.230], ["M9", 142.660, 93.230], ["M9", 142.660, 97.230], ["M9", 142.660, 101.230], ["M9", 142.660, 139.230], ["M9", 142.660, 143.230], ["M9", 142.660, 147.230], ["M9", 142.660, 151.230], ["M9", 142.660, 189.230], ["M9", 142.660, 193.230], ["M9", 142.660, 197.230], ["M9", 142.660, 201.230], ["M9", 192.660, 39.230], ["M9", 192.660, 43.230], ["M9", 192.660, 47.230], ["M9", 192.660, 51.230], ["M9", 192.660, 89.230], ["M9", 192.660, 93.230], ["M9", 192.660, 97.230], ["M9", 192.660, 101.230], ["M9", 192.660, 139.230], ["M9", 192.660, 143.230], ["M9", 192.660, 147.230], ["M9", 192.660, 151.230], ["M9", 192.660, 189.230], ["M9", 192.660, 193.230], ["M9", 192.660, 197.230], ["M9", 192.660, 201.230], ["M9", 242.660, 39.230], ["M9", 242.660, 43.230], ["M9", 242.660, 47.230], ["M9", 242.660, 51.230], ["M9", 242.660, 89.230], ["M9", 242.660, 93.230], ["M9", 242.660, 97.230], ["M9", 242.660, 101.230], ["M9", 242.660, 139.230], ["M9", 242.660, 143.230], ["M9", 242.660, 147.230], ["M9", 242.660, 151.230], ["M9", 242.660, 189.230], ["M9", 242.660, 193.230], ["M9", 242.660, 197.230], ["M9", 242.660, 201.230], ["M9", 292.660, 39.230], ["M9", 292.660, 43.230], ["M9", 292.660, 47.230], ["M9", 292.660, 51.230], ["M9", 292.660, 89.230], ["M9", 292.660, 93.230], ["M9", 292.660, 97.230], ["M9", 292.660, 101.230], ["M9", 292.660, 139.230], ["M9", 292.660, 143.230], ["M9", 292.660, 147.230], ["M9", 292.660, 151.230], ["M9", 292.660, 189.230], ["M9", 292.660, 193.230], ["M9", 292.660, 197.230], ["M9", 292.660, 201.230], ["M9", 342.660, 39.230], ["M9", 342.660, 43.230], ["M9", 342.660, 47.230], ["M9", 342.660, 51.230], ["M9", 342.660, 89.230], ["M9", 342.660, 93.230], ["M9", 342.660, 97.230], ["M9", 342.660, 101.230], ["M9", 342.660, 139.230], ["M9", 342.660, 143.230], ["M9", 342.660, 147.230], ["M9", 342.660, 151.230], ["M9", 342.660, 189.230], ["M9", 342.660, 193.230], ["M9", 342.660, 197.230], ["M9", 342.660, 201.230], ["M9", 392.660, 39.230], ["M9", 392.660, 43.230], ["M9", 392.660, 47.230], ["M9", 392.660, 51.230], ["M9", 392.660, 89.230], ["M9", 392.660, 93.230], ["M9", 392.660, 97.230], ["M9", 392.660, 101.230], ["M9", 392.660, 139.230], ["M9", 392.660, 143.230], ["M9", 392.660, 147.230], ["M9", 392.660, 151.230], ["M9", 392.660, 189.230], ["M9", 392.660, 193.230], ["M9", 392.660, 197.230], ["M9", 392.660, 201.230]]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# scan pins in functional mode, which the specification gives no budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_fab_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the fabric reset gates ahb_hreadyout, timed from the mean fab_clk arrival
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/mre_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_cluster.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_fab_in", "scan_fab_out"]
stage = "layout"
reason = "every top flop is replaced by its scan twin after the floorplan, with SE on a buffer tree from scan_en; after global placement chain k is stitched by location from scan_in[k] through a top segment into partition k's four chains, and the fab_clk flops from scan_fab_in to scan_fab_out, with a lockup latch wherever a chain changes clock branch and a buffer at each scan port"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed where a chain passes from one clock branch to another and ahead of every partition's first chain"
