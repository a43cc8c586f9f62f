# Functional ECO: a timing repair round on the routed patch, from its extracted parasitics
#
# The route of the patched block moves the timing of paths that the patch
# did not touch by a few picoseconds, where release 1.1 had 3 ps of hold to
# spare. This round repairs what the extraction shows, as the flow's own
# rounds after its route did, in two rounds (PATCH_ECO_ROUND 1 and 2), the
# second from the first one's route. Start cells stay locked in place; the
# patch's cells and the buffers that the repair adds are placed around
# them, and a start cell that the repair resized is set back if it
# overlaps a start cell beside it.

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/patch_common.tcl
set patch $::env(PATCH_DIR)

set round $::env(PATCH_ECO_ROUND)
if {$round ni {1 2}} {
    error "patch_eco: PATCH_ECO_ROUND must be 1 or 2, not '$round'"
}
set input [lindex {7_2_route 7_3_eco} [expr {$round - 1}]]
set step [lindex {7_3 7_4} [expr {$round - 1}]]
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
set ::clock_tree_built 1
read_route_parasitics
read_sdc $project/constraints/func.sdc
read_route_parasitics
puts "patch_eco: round $round, from $input, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend items [$bterm getName]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}
set pins_before [net_pins]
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
set start_names [dict create]
set dump [open $patch/dump/start.txt r]
while {[gets $dump line] >= 0} {
    if {[string match "inst\t*" $line]} {
        dict set start_names [lindex [split $line "\t"] 1] 1
    }
}
close $dump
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
    set reverted 0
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
                incr reverted
                break
            }
        }
    }
    return $reverted
}
puts "patch_eco: [set_back_overlaps] resized start cells set back where they overlapped a start cell beside them"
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

set pins_after [net_pins]
set changed {}
dict for {name items} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
    }
}
puts "patch_eco: $added cells added, $resized resized, $patch_moved cells of the patch moved, [llength $changed] nets changed"
set out [open $patch/${step}_eco_nets.txt w]
puts $out [join [lsort $changed] "\n"]
close $out
global_route -end_incremental -congestion_report_file $patch/${step}_congestion.rpt
global_connect

# detailed route of the changed nets
set passes {}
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
set iterations {}
if {$::env(ECO_DROUTE_END_ITER) ne ""} {
    set iterations [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
set extra_nets {}
proc route_changed {title} {
    set attempt 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::patch/${::step}_route_drc.rpt {*}$::iterations -verbose 1} message]
        set output [utl::teeStringEnd]
        set trail {}
        foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $output] {
            lappend trail $count
        }
        lappend ::passes [list "$title, attempt [incr attempt]" $trail]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt > 5} {
            error $message
        }
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name term
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "patch_eco: no instance $inst_name for DRT-1231"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend ::extra_nets [$net getName]
            }
            puts "patch_eco: DRT-1231 on $pin: the wires of its cell's nets removed, routed again"
        }
    }
}
route_changed "repair round $round"
set markers [count_markers $patch/${step}_route_drc.rpt]
set out [open $patch/${step}_passes.txt w]
foreach pass $passes {
    puts $out "[lindex $pass 0]: [join [lindex $pass 1] { }]"
}
puts $out "after repair round $round: $markers"
puts $out "repair round $round: $added cells added, $resized resized, $patch_moved of the patch moved, [llength $changed] nets changed, [llength [lsort -unique $extra_nets]] more for DRT-1231"
close $out
puts "patch_eco: $markers router markers after the repair route"

write_db $patch/$output.odb

set_project_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $patch/$output.spef
read_spef -corner slow $patch/$output.spef
read_spef -corner fast $patch/$output.spef
read_sdc $project/constraints/func.sdc
read_spef -corner slow $patch/$output.spef
read_spef -corner fast $patch/$output.spef
patch_timing "after repair round $round, extracted"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
