include = ["signoff/mre_cluster.limits.toml", "signoff/mre_cluster.common.toml"]

[vars]
partition_report = "build/signoff/mre_partition_eco/report.json"
partition_views = "build/cluster/flow/partition_eco"

# the kit-update ECO: the stock sign-off's routed top, changed only by cell swaps, repair and routing, with the
# partition's ECO views
[files]
synth = "build/cluster/eco/synth.v"
def = "build/cluster/eco/final.def"
gds = "build/cluster/eco/final.gds"

# the changed kit has no view of a banned cell, so the start is the stock database with the one-for-one
# swaps applied, and the reference netlist is the synthesized one with the same swaps
[frozen]
start = "build/cluster/eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the kit-update ECO may swap banned cells, resize, buffer and route again, and must move no partition, pin or port"

# the changed kit copy that make kit builds: banned cells left out of its LEF and Liberty, M1 to M4 capacitance
# raised in its extraction rules
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef", "build/kit/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/kit/gds/asap7sc7p5t_28_*_220121a.gds"]

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_SS_nldm_2[12]*.lib*"]

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_TT_nldm_2[12]*.lib*"]

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_FF_nldm_2[12]*.lib*"]

# hand-off views of both levels after the ECO, committed under views/ and written again by make handoff-views
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.pins.csv"
built = "build/handoff/*.pins.csv"
