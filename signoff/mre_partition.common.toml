design = "designs/mre_partition.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# port budgets derived from the assembled cluster (the design plan, Port budgets): each SDC budget is at
# least the maximum and at most the minimum given here, and every other port keeps half the cycle
[[timing.port]]
name = "deal_desc*"
modes = ["func"]
input_ns = [0.000, 0.740]

[[timing.port]]
name = "deal_seq*"
modes = ["func"]
input_ns = [0.000, 0.610]

[[timing.port]]
name = "cfg_index*"
modes = ["func"]
input_ns = [0.000, 0.680]

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [-0.005, 0.720]

[[timing.port]]
name = "cfg_table"
modes = ["func"]
input_ns = [0.000, 0.660]

[[timing.port]]
name = "cfg_valid"
modes = ["func"]
input_ns = [0.000, 0.670]

[[timing.port]]
name = "cfg_write"
modes = ["func"]
input_ns = [0.000, 0.650]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [-0.055, 0.500]

[[timing.port]]
name = "cfg_error*"
modes = ["func"]
output_ns = [0.000, 0.740]

[[timing.port]]
name = "cfg_init_done"
modes = ["func"]
output_ns = [0.000, 0.610]

[[timing.port]]
name = "push_dest*"
modes = ["func"]
output_ns = [0.000, 0.750]

[[timing.port]]
name = "push_valid"
modes = ["func"]
output_ns = [0.000, 0.720]

[[timing.port]]
name = "xo_flit*"
modes = ["func"]
output_ns = [0.000, 0.800]

[[timing.port]]
name = "xo_valid"
modes = ["func"]
output_ns = [0.000, 0.740]

[[timing.port]]
name = "xi_flit*"
modes = ["func"]
input_ns = [0.000, 0.540]

[[timing.port]]
name = "note_out_seq*"
modes = ["func"]
output_ns = [-0.025, 0.500]

[[timing.port]]
name = "note_out_valid"
modes = ["func"]
output_ns = [-0.005, 0.700]

[[timing.port]]
name = "note_in_seq*"
modes = ["func"]
input_ns = [0.000, 0.720]

[[timing.port]]
name = "note_in_valid*"
modes = ["func"]
input_ns = [0.000, 0.670]

[[timing.port]]
name = "retire_ptr*"
modes = ["func"]
output_ns = [-0.015, 0.600]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.000, 0.750]

[[timing.port]]
name = "rel0_ready"
modes = ["func"]
input_ns = [-0.045, 0.590]

[[timing.port]]
name = "rel1_ready"
modes = ["func"]
input_ns = [-0.045, 0.590]

[[timing.port]]
name = "rel0_data*"
modes = ["func"]
output_ns = [0.000, 0.650]

[[timing.port]]
name = "rel1_data*"
modes = ["func"]
output_ns = [0.000, 0.650]

[[timing.port]]
name = "rel0_valid"
modes = ["func"]
output_ns = [0.000, 0.680]

[[timing.port]]
name = "rel1_valid"
modes = ["func"]
output_ns = [0.000, 0.680]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/mre_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is replaced by its scan twin after the floorplan, with SE on scan_en; after global placement four chains from scan_in to scan_out are stitched by location, with a lockup latch wherever a chain passes from one clock gate's branch to another and a buffer at each scan port"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed where a chain passes from one clock gate's branch to another"
