# Functional ECO: a timing repair round on the routed patch, from its extracted parasitics
#
# The route of the patched block moves the timing of paths that the patch
# did not touch by a few picoseconds, where release 1.1 had 3 ps of hold to
# spare. This round repairs what the extraction shows, as the flow's own
# rounds after its route did, in up to three rounds (PATCH_ECO_ROUND 1 to
# 3), each from the one before. Start cells stay locked in place; the
# patch's cells and the buffers that the repair adds are placed around
# them, and a start cell that the repair resized is set back if it
# overlaps a start cell beside it.

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/patch_common.tcl
set patch $::env(PATCH_DIR)

set round $::env(PATCH_ECO_ROUND)
if {$round ni {1 2 3}} {
    error "patch_eco: PATCH_ECO_ROUND must be 1, 2 or 3, not '$round'"
}
set input [lindex {7_2_route 7_3_eco 7_4_eco} [expr {$round - 1}]]
set step [lindex {7_3 7_4 7_5} [expr {$round - 1}]]
set output "${step}_eco"
read_db $patch/$input.odb
set block [ord::get_db_block]
set_project_rc
set_dont_use $dont_use_cells
source $project/flow/routing_layers.tcl

proc read_route_parasitics {} {
    read_spef -corner slow $::patch/$::input.spef
    read_spef -corner fast $::patch/$::input.spef
}
patch_read_parasitics $patch/$input.spef
puts "patch_eco: round $round, from $input, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A round after a clean one has nothing to repair, and its route would only
# cost the router's first passes over the whole block.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set previous_markers -1
if {$round > 1} {
    set previous_markers [patch_count_markers $patch/[lindex {7_2 7_3 7_4} [expr {$round - 1}]]_route_drc.rpt]
}
if {$previous_markers == 0 && $setup >= 0 && $hold >= 0 && $electrical == 0} {
    set summary [format "repair round %d: not run, %s has 0 markers, setup %.2f ps, hold %.2f ps and no slew, capacitance or fanout violation" \
                     $round $input $setup $hold]
    puts "patch_eco: $summary"
    file copy -force $patch/$input.odb $patch/$output.odb
    file copy -force $patch/$input.spef $patch/$output.spef
    file copy -force $patch/[lindex {7_2 7_3 7_4} [expr {$round - 1}]]_route_drc.rpt $patch/${step}_route_drc.rpt
    set out [open $patch/${step}_passes.txt w]
    puts $out $summary
    close $out
    exit
}

set pins_before [patch_net_pins $block 1]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                              [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental
estimate_parasitics -placement
read_route_parasitics
repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 3 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap

# start cells, from the start database's dump, in rows
set start_names [patch_start_cells $patch/dump/start.txt]
proc set_start_locked {locked} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_names $name] || ![dict exists $::cells_before $name]} continue
        $inst setPlacementStatus [expr {$locked ? "LOCKED" : [lindex [dict get $::cells_before $name] 4]}]
    }
}
proc set_back_overlaps {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_names [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set reverted {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_names $name] || ![dict exists $::cells_before $name]} continue
        set master_name [lindex [dict get $::cells_before $name] 0]
        if {[[$inst getMaster] getName] eq $master_name} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach item [dict get $rows [$box yMin]] {
            lassign $item low high other
            if {$other ne $name && $low < [$box xMax] && $high > [$box xMin]} {
                $inst swapMaster [[ord::get_db] findMaster $master_name]
                lappend reverted $name
                break
            }
        }
    }
    return $reverted
}
set reverted [set_back_overlaps]
puts "patch_eco: [llength $reverted] resized start cells set back where they overlapped a start cell beside them"

# A start cell that was upsized for slew or capacitance and had to be set
# back drives its net through a buffer at its own place instead. Only the
# extraction shows these nets, as the repair's estimate of them is
# optimistic.
proc electrical_violators {} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
estimate_parasitics -placement
read_route_parasitics
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffered {}
foreach pin_name [electrical_violators] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set net_name [get_full_name $net]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || $net_name in $buffered} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[$inst getName] ni $reverted} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net_name \
        -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name patch_drive
    lappend buffered $net_name
}
puts "patch_eco: [llength $buffered] nets of set-back start cells buffered: $buffered"
set_start_locked 1
detailed_placement
check_placement -verbose
set_start_locked 0

set moved 0
set resized 0
set patch_moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        if {[dict exists $start_names $name]} {
            puts "patch_eco: start cell $name moved"
            incr moved
        } else {
            incr patch_moved
        }
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
if {$moved} {
    error "patch_eco: $moved start cells moved"
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]

set pins_after [patch_net_pins $block 1]
set changed {}
dict for {name items} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
        set net [$block findNet $name]
        patch_destroy_wire $net
        lappend changed $name
    }
}
puts "patch_eco: $added cells added, $resized resized, $patch_moved cells of the patch moved, [llength $changed] nets changed"
set out [open $patch/${step}_eco_nets.txt w]
puts $out [join [lsort $changed] "\n"]
close $out
# The incremental route may leave a few units of overflow where the changed
# nets cross gcells that the unchanged wires fill (run 29's fourth version,
# round 3: 4 units, 2 on M2 and 2 on M5, with 23 nets changed), and without
# -allow_congestion it stops the round there (GRT-0116). The detailed route
# resolves such overflow or leaves markers, which the round counts and the
# next round or the sign-off's routing check judges.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $patch/${step}_congestion.rpt
global_connect

# Detailed route of the changed nets, with the iterations bounded. Markers
# that the router stops reducing were left alone by a clean-up in the same
# session (design review, AR-5), and the next round's route, in a session of
# its own, takes them up instead.
patch_detailed_route $block $patch/${step}_route_drc.rpt "repair round $round"
set markers [patch_count_markers $patch/${step}_route_drc.rpt]
patch_write_passes $patch/${step}_passes.txt [list "after repair round $round: $markers" \
    "repair round $round: $added cells added, $resized resized, $patch_moved of the patch moved, [llength $changed] nets changed, [llength [lsort -unique $::patch_extra_nets]] more for DRT-1231"]
puts "patch_eco: $markers router markers after the repair route"

write_db $patch/$output.odb

patch_extract $patch/$output
patch_timing "after repair round $round, extracted"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
