add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine between the two rows of partitions
set block [ord::get_db_block]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set release_bottom $spine_top
set release_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mre_partition"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        set release_bottom [expr {min($release_bottom, [$box yMin])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
        set release_top [expr {max($release_top, [$box yMax])}]
    }
}
set core_bottom [[$block getCoreArea] yMin]
set core_top [[$block getCoreArea] yMax]
set spine_height [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]

# rails and M3 straps in the spine, M6 straps along it
# the M6 straps are few and narrow because they take tracks from the wires along the spine. The M3 straps tap every
# rail with single vias, so via stacks stand only where they cross the M6 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 0.126 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.128 -pitch [expr {$spine_height / 2}] \
    -offset [expr {[ord::dbu_to_microns [expr {$spine_bottom - $core_bottom}]] + $spine_height / 4}] -number_of_straps 2

# one M6 pair along each release strip, centred between the partitions and the core edge
set pair_height [expr {2 * 0.16 + 0.128}]
set lower_offset [expr {([ord::dbu_to_microns [expr {$release_bottom - $core_bottom}]] - $pair_height) / 2}]
set upper_offset [expr {[ord::dbu_to_microns [expr {$release_top - $core_bottom}]] \
    + ([ord::dbu_to_microns [expr {$core_top - $release_top}]] - $pair_height) / 2}]
foreach offset [list $lower_offset $upper_offset] {
    add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.128 -pitch 10.0 -offset $offset -number_of_straps 1
}

# M7 straps over the whole die, and the mesh for the bumps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 3.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
# pdngen's default V6, V7 and V8 arrays break the cut spacing rules of the kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mre_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
