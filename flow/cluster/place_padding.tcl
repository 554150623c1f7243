# the crossbar allocator's logic is the densest wiring in the spine, and global route found its only overflow there,
# so its cells get a site of space on either side
set allocator [get_cells -quiet u_xbar_alloc.*]
if {[llength $allocator] == 0} {
    error "no cell of u_xbar_alloc to pad"
}
set_placement_padding -instances $allocator -left 1 -right 1
puts "placement padding: [llength $allocator] allocator cells"
