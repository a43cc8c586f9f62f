# ECO on the routed database: repair the last setup, hold and slew misses and route the changed nets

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

# router markers of the detailed route
proc count_markers {report} {
    set markers 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    return $markers
}
puts "eco: [count_markers $build/6_2_route_drc.rpt] router markers before the repair"

# The global router takes the detailed wires as its starting state, so
# that only the nets that the repair changes are routed again.
source $project/flow/routing_layers.tcl
global_route -start_incremental

# repair
# The repair estimates the nets it changes from their placement, and the
# timer keeps the extracted parasitics of the others.
estimate_parasitics -placement
read_spef -corner slow $build/6_2_detail_route.spef
read_spef -corner fast $build/6_2_detail_route.spef
repair_design
# The changed nets are timed from placement here and routed afterwards:
# in run 17 the one path that the repair brought to +0.43 ps on this estimate
# read -2.55 ps at sign-off once routed (u_cpl/bin_q), so setup is
# repaired to a 10 ps margin.
repair_timing -setup -setup_margin 10 -repair_tns 100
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
# Their old wires are removed, so that the incremental global route and
# the detailed router route them again among the wires of the rest.
set pins_after [net_pins]
set changed 0
dict for {name items} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $changed nets changed"

# route the changed nets
global_route -end_incremental -congestion_report_file $build/6_3_congestion.rpt
set iterations {}
if {$::env(ECO_DROUTE_END_ITER) ne ""} {
    set iterations [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
# The router can stop with DRT-1231, a pin without an access point, on a
# net that the repair did not touch, when a legalized cell now stands where
# the net's old wire reached the pin (run 19: the SI pin of a flop in
# u_arbiter). The wires of every net on that pin's cell are then removed as
# well and the route runs again, at most five times.
set rerouted 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/6_3_route_drc.rpt {*}$iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || ![llength $pins] || [incr rerouted] > 5} {
        error $message
    }
    foreach {match pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name term
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name for DRT-1231"
        }
        set nets 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr nets
        }
        puts "eco: DRT-1231 on $pin: the wires of the $nets nets of its cell removed, routed again"
    }
}
puts "eco: [count_markers $build/6_3_route_drc.rpt] router markers after the route"
check_antennas -report_file $build/6_3_antenna.rpt
global_connect

write_db $build/6_3_eco.odb
