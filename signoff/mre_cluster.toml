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

# the routed partition's views as the top's layout took them
[[macro]]
name = "mre_partition"
lef = "$partition_views/mre_partition.lef"
gds = "$partition_views/mre_partition.gds"
lib = { slow = "$partition_views/mre_partition_slow.lib", typical = "$partition_views/mre_partition_typical.lib", fast = "$partition_views/mre_partition_fast.lib" }

# one VDD and one VSS bump every 50 um in each direction, 16 um pads, four feed points on every M9 strap under a pad;
# the two lists below are written by flow/cluster/bumps.tcl, and make cluster-signoff stops if they differ from its output
[power]
sources.VDD = [["M9", 20.860, 2.810], ["M9", 20.860, 6.810], ["M9", 20.860, 10.810], ["M9", 20.860, 14.810], ["M9", 20.860, 52.810], ["M9", 20.860, 56.810], ["M9", 20.860, 60.810], ["M9", 20.860, 64.810], ["M9", 20.860, 102.810], ["M9", 20.860, 106.810], ["M9", 20.860, 110.810], ["M9", 20.860, 114.810], ["M9", 20.860, 152.810], ["M9", 20.860, 156.810], ["M9", 20.860, 160.810], ["M9", 20.860, 164.810], ["M9", 20.860, 202.810], ["M9", 20.860, 206.810], ["M9", 20.860, 210.810], ["M9", 20.860, 214.810], ["M9", 70.860, 2.810], ["M9", 70.860, 6.810], ["M9", 70.860, 10.810], ["M9", 70.860, 14.810], ["M9", 70.860, 52.810], ["M9", 70.860, 56.810], ["M9", 70.860, 60.810], ["M9", 70.860, 64.810], ["M9", 70.860, 102.810], ["M9", 70.860, 106.810], ["M9", 70.860, 110.810], ["M9", 70.860, 114.810], ["M9", 70.860, 152.810], ["M9", 70.860, 156.810], ["M9", 70.860, 160.810], ["M9", 70.860, 164.810], ["M9", 70.860, 202.810], ["M9", 70.860, 206.810], ["M9", 70.860, 210.810], ["M9", 70.860, 214.810], ["M9", 120.860, 2.810], ["M9", 120.860, 6.810], ["M9", 120.860, 10.810], ["M9", 120.860, 14.810], ["M9", 120.860, 52.810], ["M9", 120.860, 56.810], ["M9", 120.860, 60.810], ["M9", 120.860, 64.810], ["M9", 120.860, 102.810], ["M9", 120.860, 106.810], ["M9", 120.860, 110.810], ["M9", 120.860, 114.810], ["M9", 120.860, 152.810], ["M9", 120.860, 156.810], ["M9", 120.860, 160.810], ["M9", 120.860, 164.810], ["M9", 120.860, 202.810], ["M9", 120.860, 206.810], ["M9", 120.860, 210.810], ["M9", 120.860, 214.810], ["M9", 170.860, 2.810], ["M9", 170.860, 6.810], ["M9", 170.860, 10.810], ["M9", 170.860, 14.810], ["M9", 170.860, 52.810], ["M9", 170.860, 56.810], ["M9", 170.860, 60.810], ["M9", 170.860, 64.810], ["M9", 170.860, 102.810], ["M9", 170.860, 106.810], ["M9", 170.860, 110.810], ["M9", 170.860, 114.810], ["M9", 170.860, 152.810], ["M9", 170.860, 156.810], ["M9", 170.860, 160.810], ["M9", 170.860, 164.810], ["M9", 170.860, 202.810], ["M9", 170.860, 206.810], ["M9", 170.860, 210.810], ["M9", 170.860, 214.810], ["M9", 220.860, 2.810], ["M9", 220.860, 6.810], ["M9", 220.860, 10.810], ["M9", 220.860, 14.810], ["M9", 220.860, 52.810], ["M9", 220.860, 56.810], ["M9", 220.860, 60.810], ["M9", 220.860, 64.810], ["M9", 220.860, 102.810], ["M9", 220.860, 106.810], ["M9", 220.860, 110.810], ["M9", 220.860, 114.810], ["M9", 220.860, 152.810], ["M9", 220.860, 156.810], ["M9", 220.860, 160.810], ["M9", 220.860, 164.810], ["M9", 220.860, 202.810], ["M9", 220.860, 206.810], ["M9", 220.860, 210.810], ["M9", 220.860, 214.810], ["M9", 270.860, 2.810], ["M9", 270.860, 6.810], ["M9", 270.860, 10.810], ["M9", 270.860, 14.810], ["M9", 270.860, 52.810], ["M9", 270.860, 56.810], ["M9", 270.860, 60.810], ["M9", 270.860, 64.810], ["M9", 270.860, 102.810], ["M9", 270.860, 106.810], ["M9", 270.860, 110.810], ["M9", 270.860, 114.810], ["M9", 270.860, 152.810], ["M9", 270.860, 156.810], ["M9", 270.860, 160.810], ["M9", 270.860, 164.810], ["M9", 270.860, 202.810], ["M9", 270.860, 206.810], ["M9", 270.860, 210.810], ["M9", 270.860, 214.810], ["M9", 320.860, 2.810], ["M9", 320.860, 6.810], ["M9", 320.860, 10.810], ["M9", 320.860, 14.810], ["M9", 320.860, 52.810], ["M9", 320.860, 56.810], ["M9", 320.860, 60.810], ["M9", 320.860, 64.810], ["M9", 320.860, 102.810], ["M9", 320.860, 106.810], ["M9", 320.860, 110.810], ["M9", 320.860, 114.810], ["M9", 320.860, 152.810], ["M9", 320.860, 156.810], ["M9", 320.860, 160.810], ["M9", 320.860, 164.810], ["M9", 320.860, 202.810], ["M9", 320.860, 206.810], ["M9", 320.860, 210.810], ["M9", 320.860, 214.810], ["M9", 370.860, 2.810], ["M9", 370.860, 6.810], ["M9", 370.860, 10.810], ["M9", 370.860, 14.810], ["M9", 370.860, 52.810], ["M9", 370.860, 56.810], ["M9", 370.860, 60.810], ["M9", 370.860, 64.810], ["M9", 370.860, 102.810], ["M9", 370.860, 106.810], ["M9", 370.860, 110.810], ["M9", 370.860, 114.810], ["M9", 370.860, 152.810], ["M9", 370.860, 156.810], ["M9", 370.860, 160.810], ["M9", 370.860, 164.810], ["M9", 370.860, 202.810], ["M9", 370.860, 206.810], ["M9", 370.860, 210.810], ["M9", 370.860, 214.810], ["M9", 420.860, 2.810], ["M9", 420.860, 6.810], ["M9", 420.860, 10.810], ["M9", 420.860, 14.810], ["M9", 420.860, 52.810], ["M9", 420.860, 56.810], ["M9", 420.860, 60.810], ["M9", 420.860, 64.810], ["M9", 420.860, 102.810], ["M9", 420.860, 106.810], ["M9", 420.860, 110.810], ["M9", 420.860, 114.810], ["M9", 420.860, 152.810], ["M9", 420.860, 156.810], ["M9", 420.860, 160.810], ["M9", 420.860, 164.810], ["M9", 420.860, 202.810], ["M9", 420.860, 206.810], ["M9", 420.860, 210.810], ["M9", 420.860, 214.810]]
sources.VSS = [["M9", 42.660, 27.810], ["M9", 42.660, 31.810], ["M9", 42.660, 35.810], ["M9", 42.660, 39.810], ["M9", 42.660, 77.810], ["M9", 42.660, 81.810], ["M9", 42.660, 85.810], ["M9", 42.660, 89.810], ["M9", 42.660, 127.810], ["M9", 42.660, 131.810], ["M9", 42.660, 135.810], ["M9", 42.660, 139.810], ["M9", 42.660, 177.810], ["M9", 42.660, 181.810], ["M9", 42.660, 185.810], ["M9", 42.660, 189.810], ["M9", 92.660, 27.810], ["M9", 92.660, 31.810], ["M9", 92.660, 35.810], ["M9", 92.660, 39.810], ["M9", 92.660, 77.810], ["M9", 92.660, 81.810], ["M9", 92.660, 85.810], ["M9", 92.660, 89.810], ["M9", 92.660, 127.810], ["M9", 92.660, 131.810], ["M9", 92.660, 135.810], ["M9", 92.660, 139.810], ["M9", 92.660, 177.810], ["M9", 92.660, 181.810], ["M9", 92.660, 185.810], ["M9", 92.660, 189.810], ["M9", 142.660, 27.810], ["M9", 142.660, 31.810], ["M9", 142.660, 35.810], ["M9", 142.660, 39.810], ["M9", 142.660, 77.810], ["M9", 142.660, 81.810], ["M9", 142.660, 85.810], ["M9", 142.660, 89.810], ["M9", 142.660, 127.810], ["M9", 142.660, 131.810], ["M9", 142.660, 135.810], ["M9", 142.660, 139.810], ["M9", 142.660, 177.810], ["M9", 142.660, 181.810], ["M9", 142.660, 185.810], ["M9", 142.660, 189.810], ["M9", 192.660, 27.810], ["M9", 192.660, 31.810], ["M9", 192.660, 35.810], ["M9", 192.660, 39.810], ["M9", 192.660, 77.810], ["M9", 192.660, 81.810], ["M9", 192.660, 85.810], ["M9", 192.660, 89.810], ["M9", 192.660, 127.810], ["M9", 192.660, 131.810], ["M9", 192.660, 135.810], ["M9", 192.660, 139.810], ["M9", 192.660, 177.810], ["M9", 192.660, 181.810], ["M9", 192.660, 185.810], ["M9", 192.660, 189.810], ["M9", 242.660, 27.810], ["M9", 242.660, 31.810], ["M9", 242.660, 35.810], ["M9", 242.660, 39.810], ["M9", 242.660, 77.810], ["M9", 242.660, 81.810], ["M9", 242.660, 85.810], ["M9", 242.660, 89.810], ["M9", 242.660, 127.810], ["M9", 242.660, 131.810], ["M9", 242.660, 135.810], ["M9", 242.660, 139.810], ["M9", 242.660, 177.810], ["M9", 242.660, 181.810], ["M9", 242.660, 185.810], ["M9", 242.660, 189.810], ["M9", 292.660, 27.810], ["M9", 292.660, 31.810], ["M9", 292.660, 35.810], ["M9", 292.660, 39.810], ["M9", 292.660, 77.810], ["M9", 292.660, 81.810], ["M9", 292.660, 85.810], ["M9", 292.660, 89.810], ["M9", 292.660, 127.810], ["M9", 292.660, 131.810], ["M9", 292.660, 135.810], ["M9", 292.660, 139.810], ["M9", 292.660, 177.810], ["M9", 292.660, 181.810], ["M9", 292.660, 185.810], ["M9", 292.660, 189.810], ["M9", 342.660, 27.810], ["M9", 342.660, 31.810], ["M9", 342.660, 35.810], ["M9", 342.660, 39.810], ["M9", 342.660, 77.810], ["M9", 342.660, 81.810], ["M9", 342.660, 85.810], ["M9", 342.660, 89.810], ["M9", 342.660, 127.810], ["M9", 342.660, 131.810], ["M9", 342.660, 135.810], ["M9", 342.660, 139.810], ["M9", 342.660, 177.810], ["M9", 342.660, 181.810], ["M9", 342.660, 185.810], ["M9", 342.660, 189.810], ["M9", 392.660, 27.810], ["M9", 392.660, 31.810], ["M9", 392.660, 35.810], ["M9", 392.660, 39.810], ["M9", 392.660, 77.810], ["M9", 392.660, 81.810], ["M9", 392.660, 85.810], ["M9", 392.660, 89.810], ["M9", 392.660, 127.810], ["M9", 392.660, 131.810], ["M9", 392.660, 135.810], ["M9", 392.660, 139.810], ["M9", 392.660, 177.810], ["M9", 392.660, 181.810], ["M9", 392.660, 185.810], ["M9", 392.660, 189.810]]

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
scheme = "synchroniser"
from = ["u_ahb_slave.cmd_req", "u_cfg_bridge.cmd_ack", "u_cfg_bridge.core_active", "u_cfg_bridge.core_errors", "u_cfg_bridge.core_ready"]
reason = "the command request, its acknowledge and the status flags are single levels from a flop, each through a two-flop synchronizer; the two error flags are sticky and independent of each other"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cmd_code", "u_ahb_slave.cmd_table", "u_ahb_slave.cmd_index", "u_ahb_slave.cmd_wdata"]
reason = "the command registers are written before the request rises and hold until it falls, and the core side copies them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.cmd_result"]
reason = "the read result is written before the acknowledge rises and holds until the next command, and the fabric side copies it through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_fab_in", "scan_fab_out"]
stage = "layout"
reason = "every top flop is replaced by its scan twin after the floorplan, with SE on a buffer tree from scan_en; after global placement chain k is stitched by location from partition k's four chains through a top segment to scan_out[k], and the fab_clk flops from scan_fab_in to scan_fab_out, with a lockup latch wherever a chain changes clock branch and a buffer at each scan port"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed where a chain passes from one clock branch to another and behind every partition's last chain"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves aligned single word transfers, so the byte address, the burst type and the protection attributes carry nothing it needs, and it serves NONSEQ and SEQ alike, which htrans[1] alone tells from IDLE and BUSY"
