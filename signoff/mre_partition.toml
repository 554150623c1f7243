include = ["signoff/mre_partition.limits.toml", "signoff/mre_partition.common.toml"]

[files]
synth = "build/partition/synth.v"
def = "build/partition/final.def"
gds = "build/partition/final.gds"
