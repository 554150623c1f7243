design = "designs/mre_cluster.json"
patience = 4

# the routed partition's views as the top's layout took them
[[macro]]
name = "mre_partition"
lef = "$partition_views/mre_partition.lef"
gds = "$partition_views/mre_partition.gds"
lib = { slow = "$partition_views/mre_partition_slow.lib", typical = "$partition_views/mre_partition_typical.lib", fast = "$partition_views/mre_partition_fast.lib" }
# the partition's own whole run on that GDS, stock or after the ECO
report = "$partition_report"

# one VDD and one VSS bump every 50 um in each direction, 16 um pads, four feed points on every M9 strap under a pad;
# the two lists below are written by flow/cluster/bumps.tcl, and make cluster-signoff stops if they differ from its output
[power]
sources.VDD = [["M9", 16.760, 11.260], ["M9", 16.760, 15.260], ["M9", 16.760, 19.260], ["M9", 16.760, 23.260], ["M9", 8.760, 11.260], ["M9", 8.760, 15.260], ["M9", 8.760, 19.260], ["M9", 8.760, 23.260], ["M9", 16.760, 61.260], ["M9", 16.760, 65.260], ["M9", 16.760, 69.260], ["M9", 16.760, 73.260], ["M9", 8.760, 61.260], ["M9", 8.760, 65.260], ["M9", 8.760, 69.260], ["M9", 8.760, 73.260], ["M9", 16.760, 111.260], ["M9", 16.760, 115.260], ["M9", 16.760, 119.260], ["M9", 16.760, 123.260], ["M9", 8.760, 111.260], ["M9", 8.760, 115.260], ["M9", 8.760, 119.260], ["M9", 8.760, 123.260], ["M9", 16.760, 161.260], ["M9", 16.760, 165.260], ["M9", 16.760, 169.260], ["M9", 16.760, 173.260], ["M9", 8.760, 161.260], ["M9", 8.760, 165.260], ["M9", 8.760, 169.260], ["M9", 8.760, 173.260], ["M9", 64.760, 11.260], ["M9", 64.760, 15.260], ["M9", 64.760, 19.260], ["M9", 64.760, 23.260], ["M9", 56.760, 11.260], ["M9", 56.760, 15.260], ["M9", 56.760, 19.260], ["M9", 56.760, 23.260], ["M9", 64.760, 61.260], ["M9", 64.760, 65.260], ["M9", 64.760, 69.260], ["M9", 64.760, 73.260], ["M9", 56.760, 61.260], ["M9", 56.760, 65.260], ["M9", 56.760, 69.260], ["M9", 56.760, 73.260], ["M9", 64.760, 111.260], ["M9", 64.760, 115.260], ["M9", 64.760, 119.260], ["M9", 64.760, 123.260], ["M9", 56.760, 111.260], ["M9", 56.760, 115.260], ["M9", 56.760, 119.260], ["M9", 56.760, 123.260], ["M9", 64.760, 161.260], ["M9", 64.760, 165.260], ["M9", 64.760, 169.260], ["M9", 64.760, 173.260], ["M9", 56.760, 161.260], ["M9", 56.760, 165.260], ["M9", 56.760, 169.260], ["M9", 56.760, 173.260], ["M9", 120.760, 11.260], ["M9", 120.760, 15.260], ["M9", 120.760, 19.260], ["M9", 120.760, 23.260], ["M9", 112.760, 11.260], ["M9", 112.760, 15.260], ["M9", 112.760, 19.260], ["M9", 112.760, 23.260], ["M9", 120.760, 61.260], ["M9", 120.760, 65.260], ["M9", 120.760, 69.260], ["M9", 120.760, 73.260], ["M9", 112.760, 61.260], ["M9", 112.760, 65.260], ["M9", 112.760, 69.260], ["M9", 112.760, 73.260], ["M9", 120.760, 111.260], ["M9", 120.760, 115.260], ["M9", 120.760, 119.260], ["M9", 120.760, 123.260], ["M9", 112.760, 111.260], ["M9", 112.760, 115.260], ["M9", 112.760, 119.260], ["M9", 112.760, 123.260], ["M9", 120.760, 161.260], ["M9", 120.760, 165.260], ["M9", 120.760, 169.260], ["M9", 120.760, 173.260], ["M9", 112.760, 161.260], ["M9", 112.760, 165.260], ["M9", 112.760, 169.260], ["M9", 112.760, 173.260], ["M9", 168.760, 11.260], ["M9", 168.760, 15.260], ["M9", 168.760, 19.260], ["M9", 168.760, 23.260], ["M9", 160.760, 11.260], ["M9", 160.760, 15.260], ["M9", 160.760, 19.260], ["M9", 160.760, 23.260], ["M9", 168.760, 61.260], ["M9", 168.760, 65.260], ["M9", 168.760, 69.260], ["M9", 168.760, 73.260], ["M9", 160.760, 61.260], ["M9", 160.760, 65.260], ["M9", 160.760, 69.260], ["M9", 160.760, 73.260], ["M9", 168.760, 111.260], ["M9", 168.760, 115.260], ["M9", 168.760, 119.260], ["M9", 168.760, 123.260], ["M9", 160.760, 111.260], ["M9", 160.760, 115.260], ["M9", 160.760, 119.260], ["M9", 160.760, 123.260], ["M9", 168.760, 161.260], ["M9", 168.760, 165.260], ["M9", 168.760, 169.260], ["M9", 168.760, 173.260], ["M9", 160.760, 161.260], ["M9", 160.760, 165.260], ["M9", 160.760, 169.260], ["M9", 160.760, 173.260], ["M9", 216.760, 11.260], ["M9", 216.760, 15.260], ["M9", 216.760, 19.260], ["M9", 216.760, 23.260], ["M9", 208.760, 11.260], ["M9", 208.760, 15.260], ["M9", 208.760, 19.260], ["M9", 208.760, 23.260], ["M9", 216.760, 61.260], ["M9", 216.760, 65.260], ["M9", 216.760, 69.260], ["M9", 216.760, 73.260], ["M9", 208.760, 61.260], ["M9", 208.760, 65.260], ["M9", 208.760, 69.260], ["M9", 208.760, 73.260], ["M9", 216.760, 111.260], ["M9", 216.760, 115.260], ["M9", 216.760, 119.260], ["M9", 216.760, 123.260], ["M9", 208.760, 111.260], ["M9", 208.760, 115.260], ["M9", 208.760, 119.260], ["M9", 208.760, 123.260], ["M9", 216.760, 161.260], ["M9", 216.760, 165.260], ["M9", 216.760, 169.260], ["M9", 216.760, 173.260], ["M9", 208.760, 161.260], ["M9", 208.760, 165.260], ["M9", 208.760, 169.260], ["M9", 208.760, 173.260], ["M9", 264.760, 11.260], ["M9", 264.760, 15.260], ["M9", 264.760, 19.260], ["M9", 264.760, 23.260], ["M9", 256.760, 11.260], ["M9", 256.760, 15.260], ["M9", 256.760, 19.260], ["M9", 256.760, 23.260], ["M9", 264.760, 61.260], ["M9", 264.760, 65.260], ["M9", 264.760, 69.260], ["M9", 264.760, 73.260], ["M9", 256.760, 61.260], ["M9", 256.760, 65.260], ["M9", 256.760, 69.260], ["M9", 256.760, 73.260], ["M9", 264.760, 111.260], ["M9", 264.760, 115.260], ["M9", 264.760, 119.260], ["M9", 264.760, 123.260], ["M9", 256.760, 111.260], ["M9", 256.760, 115.260], ["M9", 256.760, 119.260], ["M9", 256.760, 123.260], ["M9", 264.760, 161.260], ["M9", 264.760, 165.260], ["M9", 264.760, 169.260], ["M9", 264.760, 173.260], ["M9", 256.760, 161.260], ["M9", 256.760, 165.260], ["M9", 256.760, 169.260], ["M9", 256.760, 173.260], ["M9", 320.760, 11.260], ["M9", 320.760, 15.260], ["M9", 320.760, 19.260], ["M9", 320.760, 23.260], ["M9", 312.760, 11.260], ["M9", 312.760, 15.260], ["M9", 312.760, 19.260], ["M9", 312.760, 23.260], ["M9", 320.760, 61.260], ["M9", 320.760, 65.260], ["M9", 320.760, 69.260], ["M9", 320.760, 73.260], ["M9", 312.760, 61.260], ["M9", 312.760, 65.260], ["M9", 312.760, 69.260], ["M9", 312.760, 73.260], ["M9", 320.760, 111.260], ["M9", 320.760, 115.260], ["M9", 320.760, 119.260], ["M9", 320.760, 123.260], ["M9", 312.760, 111.260], ["M9", 312.760, 115.260], ["M9", 312.760, 119.260], ["M9", 312.760, 123.260], ["M9", 320.760, 161.260], ["M9", 320.760, 165.260], ["M9", 320.760, 169.260], ["M9", 320.760, 173.260], ["M9", 312.760, 161.260], ["M9", 312.760, 165.260], ["M9", 312.760, 169.260], ["M9", 312.760, 173.260], ["M9", 368.760, 11.260], ["M9", 368.760, 15.260], ["M9", 368.760, 19.260], ["M9", 368.760, 23.260], ["M9", 360.760, 11.260], ["M9", 360.760, 15.260], ["M9", 360.760, 19.260], ["M9", 360.760, 23.260], ["M9", 368.760, 61.260], ["M9", 368.760, 65.260], ["M9", 368.760, 69.260], ["M9", 368.760, 73.260], ["M9", 360.760, 61.260], ["M9", 360.760, 65.260], ["M9", 360.760, 69.260], ["M9", 360.760, 73.260], ["M9", 368.760, 111.260], ["M9", 368.760, 115.260], ["M9", 368.760, 119.260], ["M9", 368.760, 123.260], ["M9", 360.760, 111.260], ["M9", 360.760, 115.260], ["M9", 360.760, 119.260], ["M9", 360.760, 123.260], ["M9", 368.760, 161.260], ["M9", 368.760, 165.260], ["M9", 368.760, 169.260], ["M9", 368.760, 173.260], ["M9", 360.760, 161.260], ["M9", 360.760, 165.260], ["M9", 360.760, 169.260], ["M9", 360.760, 173.260], ["M9", 416.760, 11.260], ["M9", 416.760, 15.260], ["M9", 416.760, 19.260], ["M9", 416.760, 23.260], ["M9", 408.760, 11.260], ["M9", 408.760, 15.260], ["M9", 408.760, 19.260], ["M9", 408.760, 23.260], ["M9", 416.760, 61.260], ["M9", 416.760, 65.260], ["M9", 416.760, 69.260], ["M9", 416.760, 73.260], ["M9", 408.760, 61.260], ["M9", 408.760, 65.260], ["M9", 408.760, 69.260], ["M9", 408.760, 73.260], ["M9", 416.760, 111.260], ["M9", 416.760, 115.260], ["M9", 416.760, 119.260], ["M9", 416.760, 123.260], ["M9", 408.760, 111.260], ["M9", 408.760, 115.260], ["M9", 408.760, 119.260], ["M9", 408.760, 123.260], ["M9", 416.760, 161.260], ["M9", 416.760, 165.260], ["M9", 416.760, 169.260], ["M9", 416.760, 173.260], ["M9", 408.760, 161.260], ["M9", 408.760, 165.260], ["M9", 408.760, 169.260], ["M9", 408.760, 173.260]]
sources.VSS = [["M9", 45.160, 36.260], ["M9", 45.160, 40.260], ["M9", 45.160, 44.260], ["M9", 45.160, 48.260], ["M9", 37.160, 36.260], ["M9", 37.160, 40.260], ["M9", 37.160, 44.260], ["M9", 37.160, 48.260], ["M9", 45.160, 86.260], ["M9", 45.160, 90.260], ["M9", 45.160, 94.260], ["M9", 45.160, 98.260], ["M9", 37.160, 86.260], ["M9", 37.160, 90.260], ["M9", 37.160, 94.260], ["M9", 37.160, 98.260], ["M9", 45.160, 136.260], ["M9", 45.160, 140.260], ["M9", 45.160, 144.260], ["M9", 45.160, 148.260], ["M9", 37.160, 136.260], ["M9", 37.160, 140.260], ["M9", 37.160, 144.260], ["M9", 37.160, 148.260], ["M9", 45.160, 186.260], ["M9", 45.160, 190.260], ["M9", 45.160, 194.260], ["M9", 45.160, 198.260], ["M9", 37.160, 186.260], ["M9", 37.160, 190.260], ["M9", 37.160, 194.260], ["M9", 37.160, 198.260], ["M9", 93.160, 36.260], ["M9", 93.160, 40.260], ["M9", 93.160, 44.260], ["M9", 93.160, 48.260], ["M9", 85.160, 36.260], ["M9", 85.160, 40.260], ["M9", 85.160, 44.260], ["M9", 85.160, 48.260], ["M9", 93.160, 86.260], ["M9", 93.160, 90.260], ["M9", 93.160, 94.260], ["M9", 93.160, 98.260], ["M9", 85.160, 86.260], ["M9", 85.160, 90.260], ["M9", 85.160, 94.260], ["M9", 85.160, 98.260], ["M9", 93.160, 136.260], ["M9", 93.160, 140.260], ["M9", 93.160, 144.260], ["M9", 93.160, 148.260], ["M9", 85.160, 136.260], ["M9", 85.160, 140.260], ["M9", 85.160, 144.260], ["M9", 85.160, 148.260], ["M9", 93.160, 186.260], ["M9", 93.160, 190.260], ["M9", 93.160, 194.260], ["M9", 93.160, 198.260], ["M9", 85.160, 186.260], ["M9", 85.160, 190.260], ["M9", 85.160, 194.260], ["M9", 85.160, 198.260], ["M9", 141.160, 36.260], ["M9", 141.160, 40.260], ["M9", 141.160, 44.260], ["M9", 141.160, 48.260], ["M9", 133.160, 36.260], ["M9", 133.160, 40.260], ["M9", 133.160, 44.260], ["M9", 133.160, 48.260], ["M9", 141.160, 86.260], ["M9", 141.160, 90.260], ["M9", 141.160, 94.260], ["M9", 141.160, 98.260], ["M9", 133.160, 86.260], ["M9", 133.160, 90.260], ["M9", 133.160, 94.260], ["M9", 133.160, 98.260], ["M9", 141.160, 136.260], ["M9", 141.160, 140.260], ["M9", 141.160, 144.260], ["M9", 141.160, 148.260], ["M9", 133.160, 136.260], ["M9", 133.160, 140.260], ["M9", 133.160, 144.260], ["M9", 133.160, 148.260], ["M9", 141.160, 186.260], ["M9", 141.160, 190.260], ["M9", 141.160, 194.260], ["M9", 141.160, 198.260], ["M9", 133.160, 186.260], ["M9", 133.160, 190.260], ["M9", 133.160, 194.260], ["M9", 133.160, 198.260], ["M9", 197.160, 36.260], ["M9", 197.160, 40.260], ["M9", 197.160, 44.260], ["M9", 197.160, 48.260], ["M9", 189.160, 36.260], ["M9", 189.160, 40.260], ["M9", 189.160, 44.260], ["M9", 189.160, 48.260], ["M9", 197.160, 86.260], ["M9", 197.160, 90.260], ["M9", 197.160, 94.260], ["M9", 197.160, 98.260], ["M9", 189.160, 86.260], ["M9", 189.160, 90.260], ["M9", 189.160, 94.260], ["M9", 189.160, 98.260], ["M9", 197.160, 136.260], ["M9", 197.160, 140.260], ["M9", 197.160, 144.260], ["M9", 197.160, 148.260], ["M9", 189.160, 136.260], ["M9", 189.160, 140.260], ["M9", 189.160, 144.260], ["M9", 189.160, 148.260], ["M9", 197.160, 186.260], ["M9", 197.160, 190.260], ["M9", 197.160, 194.260], ["M9", 197.160, 198.260], ["M9", 189.160, 186.260], ["M9", 189.160, 190.260], ["M9", 189.160, 194.260], ["M9", 189.160, 198.260], ["M9", 245.160, 36.260], ["M9", 245.160, 40.260], ["M9", 245.160, 44.260], ["M9", 245.160, 48.260], ["M9", 237.160, 36.260], ["M9", 237.160, 40.260], ["M9", 237.160, 44.260], ["M9", 237.160, 48.260], ["M9", 245.160, 86.260], ["M9", 245.160, 90.260], ["M9", 245.160, 94.260], ["M9", 245.160, 98.260], ["M9", 237.160, 86.260], ["M9", 237.160, 90.260], ["M9", 237.160, 94.260], ["M9", 237.160, 98.260], ["M9", 245.160, 136.260], ["M9", 245.160, 140.260], ["M9", 245.160, 144.260], ["M9", 245.160, 148.260], ["M9", 237.160, 136.260], ["M9", 237.160, 140.260], ["M9", 237.160, 144.260], ["M9", 237.160, 148.260], ["M9", 245.160, 186.260], ["M9", 245.160, 190.260], ["M9", 245.160, 194.260], ["M9", 245.160, 198.260], ["M9", 237.160, 186.260], ["M9", 237.160, 190.260], ["M9", 237.160, 194.260], ["M9", 237.160, 198.260], ["M9", 293.160, 36.260], ["M9", 293.160, 40.260], ["M9", 293.160, 44.260], ["M9", 293.160, 48.260], ["M9", 285.160, 36.260], ["M9", 285.160, 40.260], ["M9", 285.160, 44.260], ["M9", 285.160, 48.260], ["M9", 293.160, 86.260], ["M9", 293.160, 90.260], ["M9", 293.160, 94.260], ["M9", 293.160, 98.260], ["M9", 285.160, 86.260], ["M9", 285.160, 90.260], ["M9", 285.160, 94.260], ["M9", 285.160, 98.260], ["M9", 293.160, 136.260], ["M9", 293.160, 140.260], ["M9", 293.160, 144.260], ["M9", 293.160, 148.260], ["M9", 285.160, 136.260], ["M9", 285.160, 140.260], ["M9", 285.160, 144.260], ["M9", 285.160, 148.260], ["M9", 293.160, 186.260], ["M9", 293.160, 190.260], ["M9", 293.160, 194.260], ["M9", 293.160, 198.260], ["M9", 285.160, 186.260], ["M9", 285.160, 190.260], ["M9", 285.160, 194.260], ["M9", 285.160, 198.260], ["M9", 341.160, 36.260], ["M9", 341.160, 40.260], ["M9", 341.160, 44.260], ["M9", 341.160, 48.260], ["M9", 333.160, 36.260], ["M9", 333.160, 40.260], ["M9", 333.160, 44.260], ["M9", 333.160, 48.260], ["M9", 341.160, 86.260], ["M9", 341.160, 90.260], ["M9", 341.160, 94.260], ["M9", 341.160, 98.260], ["M9", 333.160, 86.260], ["M9", 333.160, 90.260], ["M9", 333.160, 94.260], ["M9", 333.160, 98.260], ["M9", 341.160, 136.260], ["M9", 341.160, 140.260], ["M9", 341.160, 144.260], ["M9", 341.160, 148.260], ["M9", 333.160, 136.260], ["M9", 333.160, 140.260], ["M9", 333.160, 144.260], ["M9", 333.160, 148.260], ["M9", 341.160, 186.260], ["M9", 341.160, 190.260], ["M9", 341.160, 194.260], ["M9", 341.160, 198.260], ["M9", 333.160, 186.260], ["M9", 333.160, 190.260], ["M9", 333.160, 194.260], ["M9", 333.160, 198.260], ["M9", 397.160, 36.260], ["M9", 397.160, 40.260], ["M9", 397.160, 44.260], ["M9", 397.160, 48.260], ["M9", 389.160, 36.260], ["M9", 389.160, 40.260], ["M9", 389.160, 44.260], ["M9", 389.160, 48.260], ["M9", 397.160, 86.260], ["M9", 397.160, 90.260], ["M9", 397.160, 94.260], ["M9", 397.160, 98.260], ["M9", 389.160, 86.260], ["M9", 389.160, 90.260], ["M9", 389.160, 94.260], ["M9", 389.160, 98.260], ["M9", 397.160, 136.260], ["M9", 397.160, 140.260], ["M9", 397.160, 144.260], ["M9", 397.160, 148.260], ["M9", 389.160, 136.260], ["M9", 389.160, 140.260], ["M9", 389.160, 144.260], ["M9", 389.160, 148.260], ["M9", 397.160, 186.260], ["M9", 397.160, 190.260], ["M9", 397.160, 194.260], ["M9", 397.160, 198.260], ["M9", 389.160, 186.260], ["M9", 389.160, 190.260], ["M9", 389.160, 194.260], ["M9", 389.160, 198.260], ["M9", 445.160, 36.260], ["M9", 445.160, 40.260], ["M9", 445.160, 44.260], ["M9", 445.160, 48.260], ["M9", 437.160, 36.260], ["M9", 437.160, 40.260], ["M9", 437.160, 44.260], ["M9", 437.160, 48.260], ["M9", 445.160, 86.260], ["M9", 445.160, 90.260], ["M9", 445.160, 94.260], ["M9", 445.160, 98.260], ["M9", 437.160, 86.260], ["M9", 437.160, 90.260], ["M9", 437.160, 94.260], ["M9", 437.160, 98.260], ["M9", 445.160, 136.260], ["M9", 445.160, 140.260], ["M9", 445.160, 144.260], ["M9", 445.160, 148.260], ["M9", 437.160, 136.260], ["M9", 437.160, 140.260], ["M9", 437.160, 144.260], ["M9", 437.160, 148.260], ["M9", 445.160, 186.260], ["M9", 445.160, 190.260], ["M9", 445.160, 194.260], ["M9", 445.160, 198.260], ["M9", 437.160, 186.260], ["M9", 437.160, 190.260], ["M9", 437.160, 194.260], ["M9", 437.160, 198.260]]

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
reason = "asynchronous reset pins, each synchronized by two flops in its own domain; fab_rst_n also passes two flops on core_clk, where it withdraws the command request"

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
