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
sources.VDD = [["M9", 24.760, 2.810], ["M9", 24.760, 6.810], ["M9", 24.760, 10.810], ["M9", 24.760, 14.810], ["M9", 16.760, 2.810], ["M9", 16.760, 6.810], ["M9", 16.760, 10.810], ["M9", 16.760, 14.810], ["M9", 24.760, 52.810], ["M9", 24.760, 56.810], ["M9", 24.760, 60.810], ["M9", 24.760, 64.810], ["M9", 16.760, 52.810], ["M9", 16.760, 56.810], ["M9", 16.760, 60.810], ["M9", 16.760, 64.810], ["M9", 24.760, 102.810], ["M9", 24.760, 106.810], ["M9", 24.760, 110.810], ["M9", 24.760, 114.810], ["M9", 16.760, 102.810], ["M9", 16.760, 106.810], ["M9", 16.760, 110.810], ["M9", 16.760, 114.810], ["M9", 24.760, 152.810], ["M9", 24.760, 156.810], ["M9", 24.760, 160.810], ["M9", 24.760, 164.810], ["M9", 16.760, 152.810], ["M9", 16.760, 156.810], ["M9", 16.760, 160.810], ["M9", 16.760, 164.810], ["M9", 24.760, 202.810], ["M9", 24.760, 206.810], ["M9", 24.760, 210.810], ["M9", 24.760, 214.810], ["M9", 16.760, 202.810], ["M9", 16.760, 206.810], ["M9", 16.760, 210.810], ["M9", 16.760, 214.810], ["M9", 72.760, 2.810], ["M9", 72.760, 6.810], ["M9", 72.760, 10.810], ["M9", 72.760, 14.810], ["M9", 64.760, 2.810], ["M9", 64.760, 6.810], ["M9", 64.760, 10.810], ["M9", 64.760, 14.810], ["M9", 72.760, 52.810], ["M9", 72.760, 56.810], ["M9", 72.760, 60.810], ["M9", 72.760, 64.810], ["M9", 64.760, 52.810], ["M9", 64.760, 56.810], ["M9", 64.760, 60.810], ["M9", 64.760, 64.810], ["M9", 72.760, 102.810], ["M9", 72.760, 106.810], ["M9", 72.760, 110.810], ["M9", 72.760, 114.810], ["M9", 64.760, 102.810], ["M9", 64.760, 106.810], ["M9", 64.760, 110.810], ["M9", 64.760, 114.810], ["M9", 72.760, 152.810], ["M9", 72.760, 156.810], ["M9", 72.760, 160.810], ["M9", 72.760, 164.810], ["M9", 64.760, 152.810], ["M9", 64.760, 156.810], ["M9", 64.760, 160.810], ["M9", 64.760, 164.810], ["M9", 72.760, 202.810], ["M9", 72.760, 206.810], ["M9", 72.760, 210.810], ["M9", 72.760, 214.810], ["M9", 64.760, 202.810], ["M9", 64.760, 206.810], ["M9", 64.760, 210.810], ["M9", 64.760, 214.810], ["M9", 120.760, 2.810], ["M9", 120.760, 6.810], ["M9", 120.760, 10.810], ["M9", 120.760, 14.810], ["M9", 112.760, 2.810], ["M9", 112.760, 6.810], ["M9", 112.760, 10.810], ["M9", 112.760, 14.810], ["M9", 120.760, 52.810], ["M9", 120.760, 56.810], ["M9", 120.760, 60.810], ["M9", 120.760, 64.810], ["M9", 112.760, 52.810], ["M9", 112.760, 56.810], ["M9", 112.760, 60.810], ["M9", 112.760, 64.810], ["M9", 120.760, 102.810], ["M9", 120.760, 106.810], ["M9", 120.760, 110.810], ["M9", 120.760, 114.810], ["M9", 112.760, 102.810], ["M9", 112.760, 106.810], ["M9", 112.760, 110.810], ["M9", 112.760, 114.810], ["M9", 120.760, 152.810], ["M9", 120.760, 156.810], ["M9", 120.760, 160.810], ["M9", 120.760, 164.810], ["M9", 112.760, 152.810], ["M9", 112.760, 156.810], ["M9", 112.760, 160.810], ["M9", 112.760, 164.810], ["M9", 120.760, 202.810], ["M9", 120.760, 206.810], ["M9", 120.760, 210.810], ["M9", 120.760, 214.810], ["M9", 112.760, 202.810], ["M9", 112.760, 206.810], ["M9", 112.760, 210.810], ["M9", 112.760, 214.810], ["M9", 168.760, 2.810], ["M9", 168.760, 6.810], ["M9", 168.760, 10.810], ["M9", 168.760, 14.810], ["M9", 160.760, 2.810], ["M9", 160.760, 6.810], ["M9", 160.760, 10.810], ["M9", 160.760, 14.810], ["M9", 168.760, 52.810], ["M9", 168.760, 56.810], ["M9", 168.760, 60.810], ["M9", 168.760, 64.810], ["M9", 160.760, 52.810], ["M9", 160.760, 56.810], ["M9", 160.760, 60.810], ["M9", 160.760, 64.810], ["M9", 168.760, 102.810], ["M9", 168.760, 106.810], ["M9", 168.760, 110.810], ["M9", 168.760, 114.810], ["M9", 160.760, 102.810], ["M9", 160.760, 106.810], ["M9", 160.760, 110.810], ["M9", 160.760, 114.810], ["M9", 168.760, 152.810], ["M9", 168.760, 156.810], ["M9", 168.760, 160.810], ["M9", 168.760, 164.810], ["M9", 160.760, 152.810], ["M9", 160.760, 156.810], ["M9", 160.760, 160.810], ["M9", 160.760, 164.810], ["M9", 168.760, 202.810], ["M9", 168.760, 206.810], ["M9", 168.760, 210.810], ["M9", 168.760, 214.810], ["M9", 160.760, 202.810], ["M9", 160.760, 206.810], ["M9", 160.760, 210.810], ["M9", 160.760, 214.810], ["M9", 224.760, 2.810], ["M9", 224.760, 6.810], ["M9", 224.760, 10.810], ["M9", 224.760, 14.810], ["M9", 216.760, 2.810], ["M9", 216.760, 6.810], ["M9", 216.760, 10.810], ["M9", 216.760, 14.810], ["M9", 224.760, 52.810], ["M9", 224.760, 56.810], ["M9", 224.760, 60.810], ["M9", 224.760, 64.810], ["M9", 216.760, 52.810], ["M9", 216.760, 56.810], ["M9", 216.760, 60.810], ["M9", 216.760, 64.810], ["M9", 224.760, 102.810], ["M9", 224.760, 106.810], ["M9", 224.760, 110.810], ["M9", 224.760, 114.810], ["M9", 216.760, 102.810], ["M9", 216.760, 106.810], ["M9", 216.760, 110.810], ["M9", 216.760, 114.810], ["M9", 224.760, 152.810], ["M9", 224.760, 156.810], ["M9", 224.760, 160.810], ["M9", 224.760, 164.810], ["M9", 216.760, 152.810], ["M9", 216.760, 156.810], ["M9", 216.760, 160.810], ["M9", 216.760, 164.810], ["M9", 224.760, 202.810], ["M9", 224.760, 206.810], ["M9", 224.760, 210.810], ["M9", 224.760, 214.810], ["M9", 216.760, 202.810], ["M9", 216.760, 206.810], ["M9", 216.760, 210.810], ["M9", 216.760, 214.810], ["M9", 272.760, 2.810], ["M9", 272.760, 6.810], ["M9", 272.760, 10.810], ["M9", 272.760, 14.810], ["M9", 264.760, 2.810], ["M9", 264.760, 6.810], ["M9", 264.760, 10.810], ["M9", 264.760, 14.810], ["M9", 272.760, 52.810], ["M9", 272.760, 56.810], ["M9", 272.760, 60.810], ["M9", 272.760, 64.810], ["M9", 264.760, 52.810], ["M9", 264.760, 56.810], ["M9", 264.760, 60.810], ["M9", 264.760, 64.810], ["M9", 272.760, 102.810], ["M9", 272.760, 106.810], ["M9", 272.760, 110.810], ["M9", 272.760, 114.810], ["M9", 264.760, 102.810], ["M9", 264.760, 106.810], ["M9", 264.760, 110.810], ["M9", 264.760, 114.810], ["M9", 272.760, 152.810], ["M9", 272.760, 156.810], ["M9", 272.760, 160.810], ["M9", 272.760, 164.810], ["M9", 264.760, 152.810], ["M9", 264.760, 156.810], ["M9", 264.760, 160.810], ["M9", 264.760, 164.810], ["M9", 272.760, 202.810], ["M9", 272.760, 206.810], ["M9", 272.760, 210.810], ["M9", 272.760, 214.810], ["M9", 264.760, 202.810], ["M9", 264.760, 206.810], ["M9", 264.760, 210.810], ["M9", 264.760, 214.810], ["M9", 320.760, 2.810], ["M9", 320.760, 6.810], ["M9", 320.760, 10.810], ["M9", 320.760, 14.810], ["M9", 312.760, 2.810], ["M9", 312.760, 6.810], ["M9", 312.760, 10.810], ["M9", 312.760, 14.810], ["M9", 320.760, 52.810], ["M9", 320.760, 56.810], ["M9", 320.760, 60.810], ["M9", 320.760, 64.810], ["M9", 312.760, 52.810], ["M9", 312.760, 56.810], ["M9", 312.760, 60.810], ["M9", 312.760, 64.810], ["M9", 320.760, 102.810], ["M9", 320.760, 106.810], ["M9", 320.760, 110.810], ["M9", 320.760, 114.810], ["M9", 312.760, 102.810], ["M9", 312.760, 106.810], ["M9", 312.760, 110.810], ["M9", 312.760, 114.810], ["M9", 320.760, 152.810], ["M9", 320.760, 156.810], ["M9", 320.760, 160.810], ["M9", 320.760, 164.810], ["M9", 312.760, 152.810], ["M9", 312.760, 156.810], ["M9", 312.760, 160.810], ["M9", 312.760, 164.810], ["M9", 320.760, 202.810], ["M9", 320.760, 206.810], ["M9", 320.760, 210.810], ["M9", 320.760, 214.810], ["M9", 312.760, 202.810], ["M9", 312.760, 206.810], ["M9", 312.760, 210.810], ["M9", 312.760, 214.810], ["M9", 368.760, 2.810], ["M9", 368.760, 6.810], ["M9", 368.760, 10.810], ["M9", 368.760, 14.810], ["M9", 360.760, 2.810], ["M9", 360.760, 6.810], ["M9", 360.760, 10.810], ["M9", 360.760, 14.810], ["M9", 368.760, 52.810], ["M9", 368.760, 56.810], ["M9", 368.760, 60.810], ["M9", 368.760, 64.810], ["M9", 360.760, 52.810], ["M9", 360.760, 56.810], ["M9", 360.760, 60.810], ["M9", 360.760, 64.810], ["M9", 368.760, 102.810], ["M9", 368.760, 106.810], ["M9", 368.760, 110.810], ["M9", 368.760, 114.810], ["M9", 360.760, 102.810], ["M9", 360.760, 106.810], ["M9", 360.760, 110.810], ["M9", 360.760, 114.810], ["M9", 368.760, 152.810], ["M9", 368.760, 156.810], ["M9", 368.760, 160.810], ["M9", 368.760, 164.810], ["M9", 360.760, 152.810], ["M9", 360.760, 156.810], ["M9", 360.760, 160.810], ["M9", 360.760, 164.810], ["M9", 368.760, 202.810], ["M9", 368.760, 206.810], ["M9", 368.760, 210.810], ["M9", 368.760, 214.810], ["M9", 360.760, 202.810], ["M9", 360.760, 206.810], ["M9", 360.760, 210.810], ["M9", 360.760, 214.810], ["M9", 424.760, 2.810], ["M9", 424.760, 6.810], ["M9", 424.760, 10.810], ["M9", 424.760, 14.810], ["M9", 416.760, 2.810], ["M9", 416.760, 6.810], ["M9", 416.760, 10.810], ["M9", 416.760, 14.810], ["M9", 424.760, 52.810], ["M9", 424.760, 56.810], ["M9", 424.760, 60.810], ["M9", 424.760, 64.810], ["M9", 416.760, 52.810], ["M9", 416.760, 56.810], ["M9", 416.760, 60.810], ["M9", 416.760, 64.810], ["M9", 424.760, 102.810], ["M9", 424.760, 106.810], ["M9", 424.760, 110.810], ["M9", 424.760, 114.810], ["M9", 416.760, 102.810], ["M9", 416.760, 106.810], ["M9", 416.760, 110.810], ["M9", 416.760, 114.810], ["M9", 424.760, 152.810], ["M9", 424.760, 156.810], ["M9", 424.760, 160.810], ["M9", 424.760, 164.810], ["M9", 416.760, 152.810], ["M9", 416.760, 156.810], ["M9", 416.760, 160.810], ["M9", 416.760, 164.810], ["M9", 424.760, 202.810], ["M9", 424.760, 206.810], ["M9", 424.760, 210.810], ["M9", 424.760, 214.810], ["M9", 416.760, 202.810], ["M9", 416.760, 206.810], ["M9", 416.760, 210.810], ["M9", 416.760, 214.810]]
sources.VSS = [["M9", 45.160, 27.810], ["M9", 45.160, 31.810], ["M9", 45.160, 35.810], ["M9", 45.160, 39.810], ["M9", 37.160, 27.810], ["M9", 37.160, 31.810], ["M9", 37.160, 35.810], ["M9", 37.160, 39.810], ["M9", 45.160, 77.810], ["M9", 45.160, 81.810], ["M9", 45.160, 85.810], ["M9", 45.160, 89.810], ["M9", 37.160, 77.810], ["M9", 37.160, 81.810], ["M9", 37.160, 85.810], ["M9", 37.160, 89.810], ["M9", 45.160, 127.810], ["M9", 45.160, 131.810], ["M9", 45.160, 135.810], ["M9", 45.160, 139.810], ["M9", 37.160, 127.810], ["M9", 37.160, 131.810], ["M9", 37.160, 135.810], ["M9", 37.160, 139.810], ["M9", 45.160, 177.810], ["M9", 45.160, 181.810], ["M9", 45.160, 185.810], ["M9", 45.160, 189.810], ["M9", 37.160, 177.810], ["M9", 37.160, 181.810], ["M9", 37.160, 185.810], ["M9", 37.160, 189.810], ["M9", 93.160, 27.810], ["M9", 93.160, 31.810], ["M9", 93.160, 35.810], ["M9", 93.160, 39.810], ["M9", 85.160, 27.810], ["M9", 85.160, 31.810], ["M9", 85.160, 35.810], ["M9", 85.160, 39.810], ["M9", 93.160, 77.810], ["M9", 93.160, 81.810], ["M9", 93.160, 85.810], ["M9", 93.160, 89.810], ["M9", 85.160, 77.810], ["M9", 85.160, 81.810], ["M9", 85.160, 85.810], ["M9", 85.160, 89.810], ["M9", 93.160, 127.810], ["M9", 93.160, 131.810], ["M9", 93.160, 135.810], ["M9", 93.160, 139.810], ["M9", 85.160, 127.810], ["M9", 85.160, 131.810], ["M9", 85.160, 135.810], ["M9", 85.160, 139.810], ["M9", 93.160, 177.810], ["M9", 93.160, 181.810], ["M9", 93.160, 185.810], ["M9", 93.160, 189.810], ["M9", 85.160, 177.810], ["M9", 85.160, 181.810], ["M9", 85.160, 185.810], ["M9", 85.160, 189.810], ["M9", 149.160, 27.810], ["M9", 149.160, 31.810], ["M9", 149.160, 35.810], ["M9", 149.160, 39.810], ["M9", 141.160, 27.810], ["M9", 141.160, 31.810], ["M9", 141.160, 35.810], ["M9", 141.160, 39.810], ["M9", 149.160, 77.810], ["M9", 149.160, 81.810], ["M9", 149.160, 85.810], ["M9", 149.160, 89.810], ["M9", 141.160, 77.810], ["M9", 141.160, 81.810], ["M9", 141.160, 85.810], ["M9", 141.160, 89.810], ["M9", 149.160, 127.810], ["M9", 149.160, 131.810], ["M9", 149.160, 135.810], ["M9", 149.160, 139.810], ["M9", 141.160, 127.810], ["M9", 141.160, 131.810], ["M9", 141.160, 135.810], ["M9", 141.160, 139.810], ["M9", 149.160, 177.810], ["M9", 149.160, 181.810], ["M9", 149.160, 185.810], ["M9", 149.160, 189.810], ["M9", 141.160, 177.810], ["M9", 141.160, 181.810], ["M9", 141.160, 185.810], ["M9", 141.160, 189.810], ["M9", 197.160, 27.810], ["M9", 197.160, 31.810], ["M9", 197.160, 35.810], ["M9", 197.160, 39.810], ["M9", 189.160, 27.810], ["M9", 189.160, 31.810], ["M9", 189.160, 35.810], ["M9", 189.160, 39.810], ["M9", 197.160, 77.810], ["M9", 197.160, 81.810], ["M9", 197.160, 85.810], ["M9", 197.160, 89.810], ["M9", 189.160, 77.810], ["M9", 189.160, 81.810], ["M9", 189.160, 85.810], ["M9", 189.160, 89.810], ["M9", 197.160, 127.810], ["M9", 197.160, 131.810], ["M9", 197.160, 135.810], ["M9", 197.160, 139.810], ["M9", 189.160, 127.810], ["M9", 189.160, 131.810], ["M9", 189.160, 135.810], ["M9", 189.160, 139.810], ["M9", 197.160, 177.810], ["M9", 197.160, 181.810], ["M9", 197.160, 185.810], ["M9", 197.160, 189.810], ["M9", 189.160, 177.810], ["M9", 189.160, 181.810], ["M9", 189.160, 185.810], ["M9", 189.160, 189.810], ["M9", 245.160, 27.810], ["M9", 245.160, 31.810], ["M9", 245.160, 35.810], ["M9", 245.160, 39.810], ["M9", 237.160, 27.810], ["M9", 237.160, 31.810], ["M9", 237.160, 35.810], ["M9", 237.160, 39.810], ["M9", 245.160, 77.810], ["M9", 245.160, 81.810], ["M9", 245.160, 85.810], ["M9", 245.160, 89.810], ["M9", 237.160, 77.810], ["M9", 237.160, 81.810], ["M9", 237.160, 85.810], ["M9", 237.160, 89.810], ["M9", 245.160, 127.810], ["M9", 245.160, 131.810], ["M9", 245.160, 135.810], ["M9", 245.160, 139.810], ["M9", 237.160, 127.810], ["M9", 237.160, 131.810], ["M9", 237.160, 135.810], ["M9", 237.160, 139.810], ["M9", 245.160, 177.810], ["M9", 245.160, 181.810], ["M9", 245.160, 185.810], ["M9", 245.160, 189.810], ["M9", 237.160, 177.810], ["M9", 237.160, 181.810], ["M9", 237.160, 185.810], ["M9", 237.160, 189.810], ["M9", 293.160, 27.810], ["M9", 293.160, 31.810], ["M9", 293.160, 35.810], ["M9", 293.160, 39.810], ["M9", 285.160, 27.810], ["M9", 285.160, 31.810], ["M9", 285.160, 35.810], ["M9", 285.160, 39.810], ["M9", 293.160, 77.810], ["M9", 293.160, 81.810], ["M9", 293.160, 85.810], ["M9", 293.160, 89.810], ["M9", 285.160, 77.810], ["M9", 285.160, 81.810], ["M9", 285.160, 85.810], ["M9", 285.160, 89.810], ["M9", 293.160, 127.810], ["M9", 293.160, 131.810], ["M9", 293.160, 135.810], ["M9", 293.160, 139.810], ["M9", 285.160, 127.810], ["M9", 285.160, 131.810], ["M9", 285.160, 135.810], ["M9", 285.160, 139.810], ["M9", 293.160, 177.810], ["M9", 293.160, 181.810], ["M9", 293.160, 185.810], ["M9", 293.160, 189.810], ["M9", 285.160, 177.810], ["M9", 285.160, 181.810], ["M9", 285.160, 185.810], ["M9", 285.160, 189.810], ["M9", 349.160, 27.810], ["M9", 349.160, 31.810], ["M9", 349.160, 35.810], ["M9", 349.160, 39.810], ["M9", 341.160, 27.810], ["M9", 341.160, 31.810], ["M9", 341.160, 35.810], ["M9", 341.160, 39.810], ["M9", 349.160, 77.810], ["M9", 349.160, 81.810], ["M9", 349.160, 85.810], ["M9", 349.160, 89.810], ["M9", 341.160, 77.810], ["M9", 341.160, 81.810], ["M9", 341.160, 85.810], ["M9", 341.160, 89.810], ["M9", 349.160, 127.810], ["M9", 349.160, 131.810], ["M9", 349.160, 135.810], ["M9", 349.160, 139.810], ["M9", 341.160, 127.810], ["M9", 341.160, 131.810], ["M9", 341.160, 135.810], ["M9", 341.160, 139.810], ["M9", 349.160, 177.810], ["M9", 349.160, 181.810], ["M9", 349.160, 185.810], ["M9", 349.160, 189.810], ["M9", 341.160, 177.810], ["M9", 341.160, 181.810], ["M9", 341.160, 185.810], ["M9", 341.160, 189.810], ["M9", 397.160, 27.810], ["M9", 397.160, 31.810], ["M9", 397.160, 35.810], ["M9", 397.160, 39.810], ["M9", 389.160, 27.810], ["M9", 389.160, 31.810], ["M9", 389.160, 35.810], ["M9", 389.160, 39.810], ["M9", 397.160, 77.810], ["M9", 397.160, 81.810], ["M9", 397.160, 85.810], ["M9", 397.160, 89.810], ["M9", 389.160, 77.810], ["M9", 389.160, 81.810], ["M9", 389.160, 85.810], ["M9", 389.160, 89.810], ["M9", 397.160, 127.810], ["M9", 397.160, 131.810], ["M9", 397.160, 135.810], ["M9", 397.160, 139.810], ["M9", 389.160, 127.810], ["M9", 389.160, 131.810], ["M9", 389.160, 135.810], ["M9", 389.160, 139.810], ["M9", 397.160, 177.810], ["M9", 397.160, 181.810], ["M9", 397.160, 185.810], ["M9", 397.160, 189.810], ["M9", 389.160, 177.810], ["M9", 389.160, 181.810], ["M9", 389.160, 185.810], ["M9", 389.160, 189.810]]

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
