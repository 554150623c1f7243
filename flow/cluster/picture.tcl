read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

set stage $::env(CLUSTER_STAGE)
set def [dict get {floorplan floorplan.def place place.def congestion place.def routed final.def} $stage]
read_def $::env(CLUSTER_BUILD)/$def

# the congestion map is OpenROAD's own global route of the placed DEF, with the same layers and adjustment
if {$stage eq "congestion"} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion -verbose
}

proc draw {stage} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$stage eq "congestion"} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
        gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv
        save_image -resolution 0.25 -area [spine_area 6.0] $::env(CLUSTER_BUILD)/$stage.png
    } else {
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        set group 0
        foreach unit {u_dispatch* {u_ahb_slave* u_cfg_bridge* u_*_reset_sync*} u_xbar_alloc* u_xbar.*} {
            foreach pattern $unit {
                select -type Inst -name $pattern -highlight $group
            }
            incr group
        }
        save_image -resolution 0.25 $::env(CLUSTER_BUILD)/$stage.png
    }
}

# the spine and a strip of the partitions on either side, in microns
proc spine_area {margin} {
    set block [ord::get_db_block]
    set bottom 0
    set top [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mre_partition"} {
            if {[$inst getOrient] eq "MX"} {
                set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
            } else {
                set top [expr {min($top, [[$inst getBBox] yMin])}]
            }
        }
    }
    set die [$block getDieArea]
    return [list [ord::dbu_to_microns [$die xMin]] [expr {[ord::dbu_to_microns $bottom] - $margin}] \
        [ord::dbu_to_microns [$die xMax]] [expr {[ord::dbu_to_microns $top] + $margin}]]
}

gui::show "draw $stage" false
