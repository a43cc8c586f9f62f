# ECO on the routed database: repair the last setup, hold and slew misses, route the changed nets, extract
# usage: ECO_ROUND=1 reads the detailed route and writes 6_3_eco, ECO_ROUND=2 reads that and writes 6_4_eco

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl

# Two rounds: the repair times the nets that it changes from their
# placement, which read 3, 11 and 20 ps better than routed in runs 17 to 19
# (run 19's ECO left -9.15 ps on u_cpl/ret_data_q[10]). The second round
# starts from the first one's route and extraction, so it sees what the
# first one's wires really did.
set round $::env(ECO_ROUND)
if {$round ni {1 2}} {
    error "eco: ECO_ROUND must be 1 or 2, not '$round'"
}
set input [lindex {6_2_detail_route 6_3_eco} [expr {$round - 1}]]
set input_markers [lindex {6_2_route_drc 6_3_route_drc} [expr {$round - 1}]]
set step [lindex {6_3 6_4} [expr {$round - 1}]]

read_db $build/$input.odb
set block [ord::get_db_block]
set_project_rc
set_dont_use $dont_use_cells

# extracted parasitics of the routed database
# The constraints set the port loads, so the parasitics are read again
# after them.
set ::clock_tree_built 1
read_spef -corner slow $build/$input.spef
read_spef -corner fast $build/$input.spef
read_sdc $project/constraints/func.sdc
read_spef -corner slow $build/$input.spef
read_spef -corner fast $build/$input.spef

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
puts "eco: [count_markers $build/$input_markers.rpt] router markers before the repair"

# The global router takes the detailed wires as its starting state, so
# that only the nets that the repair changes are routed again.
source $project/flow/routing_layers.tcl
global_route -start_incremental

# repair
# The repair estimates the nets it changes from their placement, and the
# timer keeps the extracted parasitics of the others.
estimate_parasitics -placement
read_spef -corner slow $build/$input.spef
read_spef -corner fast $build/$input.spef

# client input groups balanced on the extracted tree, ahead of the repair,
# which then mends the hold that the moved registers need
source $project/flow/eco_balance.tcl

# Slews are repaired to 5% under their limits: the nets that the repair
# changes are estimated from placement, and in run 19 three of them came
# out up to 6 ps over the 320 ps limit once routed.
repair_design -slew_margin 5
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
# A round that changes no net routes nothing, and its markers are those of
# its input.
global_route -end_incremental -congestion_report_file $build/${step}_congestion.rpt
set iterations {}
if {$::env(ECO_DROUTE_END_ITER) ne ""} {
    set iterations [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
# The router can stop with DRT-1231, a pin without an access point, on a
# net that the repair did not touch, when a legalized cell now stands where
# the net's old wire reached the pin (run 19: the SI pin of a flop in
# u_arbiter). The wires of every net on that pin's cell are then removed as
# well and the route runs again, at most five times.
proc route_changed {} {
    set rerouted 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::build/${::step}_route_drc.rpt {*}$::iterations -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || ![llength $pins] || [incr rerouted] > 5} {
            error $message
        }
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name term
            set inst [$::block findInst $inst_name]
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
}

# the signal nets that the router's markers name
proc marker_nets {report} {
    set nets {}
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {![string match "srcs:*" [string trim $line]]} continue
        foreach token [lrange [split [string trim $line]] 1 end] {
            if {[string match "net:*" $token]} {
                set name [string range $token 4 end]
                if {$name ni $nets} {
                    lappend nets $name
                }
            }
        }
    }
    close $file
    return $nets
}

if {$changed} {
    route_changed
    # The router can end with markers that it no longer reduces: run 23's
    # first round kept 69 on the nets of its new buffers for 40 iterations.
    # The wires of every net that a marker names are then removed and those
    # nets routed again, as long as the count falls, at most three times.
    set markers [count_markers $build/${step}_route_drc.rpt]
    for {set cleanup 1} {$markers > 0 && $cleanup <= 3} {incr cleanup} {
        set names [marker_nets $build/${step}_route_drc.rpt]
        set removed 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "eco: a router marker names $name, which is not a net"
            }
            if {[$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr removed
        }
        if {$removed == 0} break
        puts "eco: $markers router markers on $removed signal nets: their wires removed, routed again ($cleanup of 3)"
        file copy -force $build/${step}_route_drc.rpt $build/${step}_route_drc_$cleanup.rpt
        route_changed
        set before $markers
        set markers [count_markers $build/${step}_route_drc.rpt]
        if {$markers >= $before} break
    }
}
if {!$changed} {
    file copy -force $build/$input_markers.rpt $build/${step}_route_drc.rpt
}
puts "eco: [count_markers $build/${step}_route_drc.rpt] router markers after the route"
check_antennas -report_file $build/${step}_antenna.rpt
global_connect

# The extraction below drops the router's patches, so the database is
# written first.
write_db $build/${step}_eco.odb

# extracted timing at both corners, for the next round and the record
set_project_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/${step}_eco.spef
read_spef -corner slow $build/${step}_eco.spef
read_spef -corner fast $build/${step}_eco.spef
read_sdc $project/constraints/func.sdc
read_spef -corner slow $build/${step}_eco.spef
read_spef -corner fast $build/${step}_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
