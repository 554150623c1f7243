include = ["signoff/mre_cluster.limits.toml", "signoff/mre_cluster.common.toml"]

# the early check before the top is laid out reads the placed partition's views (-D partition_views=build/partition)
[vars]
partition_report = "build/signoff/mre_partition/report.json"
partition_views = "build/cluster/flow/partition"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"
