# ECO on the routed database: repair the last setup, hold and slew misses and route the design again

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl

read_db $build/6_2_detail_route.odb
set block [ord::get_db_block]
set_project_rc
set_dont_use $dont_use_cells

# extracted parasitics of the routed database
# The constraints set the port loads, so the parasitics are read again
# after them.
set ::clock_tree_built 1
read_spef -corner slow $build/6_2_detail_route.spef
read_spef -corner fast $build/6_2_detail_route.spef
read_sdc $project/constraints/func.sdc
read_spef -corner slow $build/6_2_detail_route.spef
read_spef -corner fast $build/6_2_detail_route.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Each net is known by its pins, their cells and places, so that the nets
# that the repair touches can be found afterwards.
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair
# The repair estimates the nets it changes from their placement, and the
# timer keeps the extracted parasitics of the others.
estimate_parasitics -placement
read_spef -corner slow $build/6_2_detail_route.spef
read_spef -corner fast $build/6_2_detail_route.spef
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 3

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so the routed neighbourhood stays where it was.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets that the repair changed
set pins_after [net_pins]
set changed 0
dict for {name items} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
        incr changed
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $changed nets changed"

# route again
# An incremental global route of the changed nets among the detailed wires
# of the rest ran for over half an hour without an end on this route, whose
# markers leave the global router no room. So every signal wire is removed
# and the whole design is routed again with the global-route stage's
# settings, and the detailed router starts from those guides.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.00
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.25
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build/6_3_congestion.rpt
detailed_route -output_drc $build/6_3_route_drc.rpt -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1
check_antennas -report_file $build/6_3_antenna.rpt
global_connect

write_db $build/6_3_eco.odb
